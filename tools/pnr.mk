# LAYOUT TOOLS

include flow/kit/kit.mk

LAYPNR = laypnr -threads 4 -no_splash -exit
PICTURE_TOOL = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit
PNR_DIR = build/pnr

PNR_ENV = KIT_DIR=$(KIT_DIR) KIT_DONT_USE="$(KIT_DONT_USE)" \
	KIT_CELL_LIB_SLOW=$(KIT_CELL_LIB_SLOW) KIT_CELL_LIB_TYP=$(KIT_CELL_LIB_TYP) KIT_CELL_LIB_FAST=$(KIT_CELL_LIB_FAST) \
	KIT_SRAM_LIB_SLOW=$(KIT_SRAM_LIB_SLOW) KIT_SRAM_LIB_TYP=$(KIT_SRAM_LIB_TYP) KIT_SRAM_LIB_FAST=$(KIT_SRAM_LIB_FAST) \
	DESIGN_NAME=$(1) RESULTS_DIR=$(PNR_DIR)/$(1) REPORTS_DIR=$(PNR_DIR)/$(1)/reports \
	NETLIST=$(NETLIST_$(1)) SDC_FILE=constraints/$(1).flow.sdc REPORT_SDC_FILE=constraints/$(1).func.sdc \
	$(PNR_ENV_$(1))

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

# The router draws no picture, so the placed DEF is drawn by OpenROAD.
# run_picture: level
define run_picture
	@$(call PNR_ENV,$(1)) PICTURE_DEF=$(PNR_DIR)/$(1)/7_place.def PICTURE=$(PNR_DIR)/$(1).png \
		$(PICTURE_TOOL) flow/lib/picture.tcl > $(PNR_DIR)/$(1)/logs/picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/$(1)/logs/picture.log; exit 1; }
	@echo "$(1): $(PNR_DIR)/$(1).png"
endef

PNR_COMMON = flow/lib/cells.tcl flow/lib/open.tcl flow/lib/timing.tcl flow/lib/save.tcl $(KIT_OUTPUTS)

# STATION

NETLIST_mcf_station ?= build/synth/mcf_station/synth.v
STATION_DIR = $(PNR_DIR)/mcf_station
STATION_FLOW = $(PNR_COMMON) flow/mcf_station/setup.tcl constraints/mcf_station.flow.sdc

.PHONY: floorplan-station global-station place-station views-station
floorplan-station: $(STATION_DIR)/3_grid.odb
global-station: $(STATION_DIR)/4_global.odb
place-station: $(STATION_DIR)/7_place.odb $(PNR_DIR)/mcf_station.png
views-station: $(STATION_DIR)/mcf_station.lef

$(STATION_DIR)/1_floorplan.odb: $(NETLIST_mcf_station) $(STATION_FLOW) flow/lib/floorplan.tcl flow/mcf_station/floorplan.tcl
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

$(STATION_DIR)/7_place.odb: $(STATION_DIR)/6_resize.odb flow/lib/detail_place.tcl
	$(call run_stage,mcf_station,detail_place,7_place)

$(PNR_DIR)/mcf_station.png: $(STATION_DIR)/7_place.odb flow/lib/picture.tcl
	$(call run_picture,mcf_station)
