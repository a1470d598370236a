# LAYOUT TOOLS

include flow/kit/kit.mk

LAYPNR = laypnr -threads 4 -no_splash -exit
OPENROAD = openroad -threads 4 -no_splash -exit
PNR_DIR = build/pnr

PNR_ENV = KIT_DIR=$(KIT_DIR) KIT_DONT_USE="$(KIT_DONT_USE)" \
	KIT_CELL_LIB_SLOW=$(KIT_CELL_LIB_SLOW) KIT_CELL_LIB_TYP=$(KIT_CELL_LIB_TYP) KIT_CELL_LIB_FAST=$(KIT_CELL_LIB_FAST) \
	KIT_SRAM_LIB_SLOW=$(KIT_SRAM_LIB_SLOW) KIT_SRAM_LIB_TYP=$(KIT_SRAM_LIB_TYP) KIT_SRAM_LIB_FAST=$(KIT_SRAM_LIB_FAST) \
	DESIGN_NAME=$(1) RESULTS_DIR=$(PNR_DIR)/$(1) REPORTS_DIR=$(PNR_DIR)/$(1)/reports \
	NETLIST=$(NETLIST_$(1)) SDC_FILE=constraints/$(1).flow.sdc REPORT_SDC_FILE=constraints/$(1).func.sdc \
	PARTITION_DIR=$(PNR_DIR)/mcf_station

# Each stage runs in a session of its own, reads the database of the stage
# before it and writes its own, so make restarts from any stage.
# run_stage: level, stage script, stage name
define run_stage
	@mkdir -p $(PNR_DIR)/$(1)/logs $(PNR_DIR)/$(1)/reports
	@echo "$(1): $(3)"
	@$(call PNR_ENV,$(1)) /usr/bin/time -f "$(1) $(3): %e s, %M kB" -o $(PNR_DIR)/$(1)/logs/$(3).time \
		$(LAYPNR) -log $(PNR_DIR)/$(1)/logs/$(3).log flow/lib/$(2).tcl > /dev/null \
		|| { tail -30 $(PNR_DIR)/$(1)/logs/$(3).log; exit 1; }
	@cat $(PNR_DIR)/$(1)/logs/$(3).time
endef

# Each timing view is written in a session that loads its corner alone.
# run_view: level, corner
define run_view
	@echo "$(1): views at $(2)"
	@$(call PNR_ENV,$(1)) VIEW_CORNER=$(2) $(LAYPNR) -log $(PNR_DIR)/$(1)/logs/views_$(2).log flow/lib/views.tcl > /dev/null \
		|| { tail -30 $(PNR_DIR)/$(1)/logs/views_$(2).log; exit 1; }
endef

# The router draws no picture, so the placed DEF is drawn by OpenROAD.
# run_picture: level
define run_picture
	@$(call PNR_ENV,$(1)) PICTURE_DEF=$(PNR_DIR)/$(1)/7_place.def PICTURE=$(PNR_DIR)/$(1).png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/lib/picture.tcl > $(PNR_DIR)/$(1)/logs/picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/$(1)/logs/picture.log; exit 1; }
	@echo "$(1): $(PNR_DIR)/$(1).png"
endef

# check_level: level
define check_level
	@$(call PNR_ENV,$(1)) START_DEF=$(PNR_DIR)/$(1)/2_scan.def PLACED_DEF=$(PNR_DIR)/$(1)/7_place.def \
		$(OPENROAD) scripts/check_floorplan.tcl > $(PNR_DIR)/$(1)/reports/check_floorplan.rpt 2>&1; \
		status=$$?; grep -E '^(check|MISS|     |FLOORPLAN)' $(PNR_DIR)/$(1)/reports/check_floorplan.rpt; exit $$status
endef

PNR_COMMON = flow/lib/area.tcl flow/lib/cells.tcl flow/lib/open.tcl flow/lib/timing.tcl flow/lib/save.tcl $(KIT_OUTPUTS)

# STATION

NETLIST_mcf_station ?= build/synth/mcf_station/synth.v
STATION_DIR = $(PNR_DIR)/mcf_station
STATION_FLOW = $(PNR_COMMON) flow/mcf_station/setup.tcl constraints/mcf_station.flow.sdc
STATION_VIEWS = $(addprefix $(STATION_DIR)/mcf_station,.lef _slow.lib _typ.lib _fast.lib)

.PHONY: floorplan-station global-station place-station views-station
floorplan-station: $(STATION_DIR)/3_grid.odb
global-station: $(STATION_DIR)/4_global.odb
place-station: $(STATION_DIR)/7_place.odb $(PNR_DIR)/mcf_station.png
views-station: $(STATION_VIEWS)

$(STATION_DIR)/1_floorplan.odb: $(NETLIST_mcf_station) $(STATION_FLOW) flow/lib/floorplan.tcl flow/lib/pins.tcl flow/mcf_station/floorplan.tcl
	$(call run_stage,mcf_station,floorplan,1_floorplan)

$(STATION_DIR)/2_scan.odb: $(STATION_DIR)/1_floorplan.odb flow/lib/scan_swap.tcl
	$(call run_stage,mcf_station,scan_swap,2_scan)

$(STATION_DIR)/3_grid.odb: $(STATION_DIR)/2_scan.odb flow/lib/grid.tcl flow/mcf_station/grid.tcl
	$(call run_stage,mcf_station,grid,3_grid)

$(STATION_DIR)/4_global.odb: $(STATION_DIR)/3_grid.odb flow/lib/global_place.tcl constraints/mcf_station.func.sdc
	$(call run_stage,mcf_station,global_place,4_global)

$(STATION_DIR)/5_stitch.odb: $(STATION_DIR)/4_global.odb flow/lib/scan_stitch.tcl
	$(call run_stage,mcf_station,scan_stitch,5_stitch)

$(STATION_DIR)/6_resize.odb: $(STATION_DIR)/5_stitch.odb flow/lib/resize.tcl
	$(call run_stage,mcf_station,resize,6_resize)

$(STATION_DIR)/7_place.odb: $(STATION_DIR)/6_resize.odb flow/lib/detail_place.tcl constraints/mcf_station.func.sdc
	$(call run_stage,mcf_station,detail_place,7_place)

$(STATION_DIR)/mcf_station.lef $(STATION_DIR)/mcf_station_slow.lib &: $(STATION_DIR)/7_place.odb flow/lib/views.tcl
	$(call run_view,mcf_station,slow)

$(STATION_DIR)/mcf_station_typ.lib: $(STATION_DIR)/7_place.odb flow/lib/views.tcl
	$(call run_view,mcf_station,typ)

$(STATION_DIR)/mcf_station_fast.lib: $(STATION_DIR)/7_place.odb flow/lib/views.tcl
	$(call run_view,mcf_station,fast)

$(PNR_DIR)/mcf_station.png: $(STATION_DIR)/7_place.odb flow/lib/picture.tcl
	$(call run_picture,mcf_station)

# TOP

NETLIST_mcf_top ?= build/synth/mcf_top/synth.v
TOP_DIR = $(PNR_DIR)/mcf_top
TOP_FLOW = $(PNR_COMMON) flow/mcf_top/setup.tcl constraints/mcf_top.flow.sdc $(STATION_VIEWS)

.PHONY: floorplan-top global-top place-top
floorplan-top: $(TOP_DIR)/3_grid.odb
global-top: $(TOP_DIR)/4_global.odb
place-top: $(TOP_DIR)/7_place.odb $(PNR_DIR)/mcf_top.png

$(TOP_DIR)/1_floorplan.odb: $(NETLIST_mcf_top) $(TOP_FLOW) flow/lib/floorplan.tcl flow/lib/pins.tcl flow/mcf_top/floorplan.tcl
	$(call run_stage,mcf_top,floorplan,1_floorplan)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/1_floorplan.odb flow/lib/scan_swap.tcl
	$(call run_stage,mcf_top,scan_swap,2_scan)

$(TOP_DIR)/3_grid.odb: $(TOP_DIR)/2_scan.odb flow/lib/grid.tcl flow/mcf_top/grid.tcl
	$(call run_stage,mcf_top,grid,3_grid)

$(TOP_DIR)/4_global.odb: $(TOP_DIR)/3_grid.odb flow/lib/global_place.tcl constraints/mcf_top.func.sdc
	$(call run_stage,mcf_top,global_place,4_global)

$(TOP_DIR)/5_stitch.odb: $(TOP_DIR)/4_global.odb flow/lib/scan_stitch.tcl
	$(call run_stage,mcf_top,scan_stitch,5_stitch)

$(TOP_DIR)/6_resize.odb: $(TOP_DIR)/5_stitch.odb flow/lib/resize.tcl flow/mcf_top/resize.tcl
	$(call run_stage,mcf_top,resize,6_resize)

$(TOP_DIR)/7_place.odb: $(TOP_DIR)/6_resize.odb flow/lib/detail_place.tcl constraints/mcf_top.func.sdc
	$(call run_stage,mcf_top,detail_place,7_place)

$(PNR_DIR)/mcf_top.png: $(TOP_DIR)/7_place.odb flow/lib/picture.tcl
	$(call run_picture,mcf_top)

# FLOORPLAN AND SCAN TARGETS

.PHONY: check-floorplan check-floorplan-station check-floorplan-top
check-floorplan: check-floorplan-station check-floorplan-top
check-floorplan-station: $(STATION_DIR)/7_place.odb scripts/check_floorplan.tcl
	$(call check_level,mcf_station)
check-floorplan-top: $(TOP_DIR)/7_place.odb scripts/check_floorplan.tcl
	$(call check_level,mcf_top)
