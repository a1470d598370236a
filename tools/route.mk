# ROUTING TOOLS

include flow/kit/kit.mk

PNR_DIR ?= build/pnr
STAGE_THREADS ?= 4
ROUTE_THREADS ?= 8
KIT_CELL_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_SRAM_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(KIT_SRAM).gds

RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Each stage from the clock tree on runs as run_stage does, with the
# extraction rules and a thread count of its own, since detailed routing takes
# more threads than the other stages.
# run_route_stage: level, stage script, stage name, threads
define run_route_stage
	@mkdir -p $(PNR_DIR)/$(1)/logs $(PNR_DIR)/$(1)/reports
	@echo "$(1): $(3)"
	@$(call PNR_ENV,$(1)) RC_RULES=$(RC_RULES) ROUTED_STAGE=10_eco /usr/bin/time -f "$(1) $(3): %e s, %M kB" -o $(PNR_DIR)/$(1)/logs/$(3).time \
		laypnr -threads $(4) -no_splash -exit -log $(PNR_DIR)/$(1)/logs/$(3).log flow/lib/$(2).tcl > /dev/null \
		|| { tail -30 $(PNR_DIR)/$(1)/logs/$(3).log; exit 1; }
	@cat $(PNR_DIR)/$(1)/logs/$(3).time
endef

# The cells and the SRAMs come from the kit's own GDS, and the routed DEF
# gives the wires, vias and pins.
# run_stream: level
define run_stream
	@echo "$(1): GDS"
	@strm2gds --lefdef-map $(KIT_LAYER_MAP) --lefdef-no-implicit-lef \
		--lefdef-lefs $(KIT_TECH_LEF),$(KIT_CELL_LEF),$(KIT_SRAM_LEF) \
		--lefdef-macro-resolution-mode 2 --lefdef-lef-layouts $(KIT_CELL_GDS),$(KIT_SRAM_GDS) \
		$(PNR_DIR)/$(1)/final.def $(PNR_DIR)/$(1)/final.gds > $(PNR_DIR)/$(1)/logs/stream.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/$(1)/logs/stream.log; exit 1; }
endef

# Each timing view of the routed partition is written in a session that loads
# its corner alone.
# run_final_view: level, corner
define run_final_view
	@echo "$(1): routed views at $(2)"
	@mkdir -p $(PNR_DIR)/$(1)/final
	@$(call PNR_ENV,$(1)) RC_RULES=$(RC_RULES) VIEW_CORNER=$(2) VIEW_DIR=$(PNR_DIR)/$(1)/final \
		laypnr -threads $(STAGE_THREADS) -no_splash -exit -log $(PNR_DIR)/$(1)/logs/final_view_$(2).log flow/lib/finish.tcl > /dev/null \
		|| { tail -30 $(PNR_DIR)/$(1)/logs/final_view_$(2).log; exit 1; }
endef

# STATION

STATION_DIR ?= $(PNR_DIR)/mcf_station
STATION_FINAL_VIEWS = $(addprefix $(STATION_DIR)/final/mcf_station,.lef _slow.lib _typ.lib _fast.lib)

.PHONY: cts-station route-station finish-station
cts-station: $(STATION_DIR)/8_cts.odb
route-station: $(STATION_DIR)/10_droute.odb
finish-station: $(STATION_DIR)/final.gds $(STATION_FINAL_VIEWS) $(PNR_DIR)/mcf_station_final.png

$(STATION_DIR)/8_cts.odb: $(STATION_DIR)/7_place.odb flow/lib/cts.tcl tools/hooks/cts.tcl tools/hooks/estimate.tcl tools/hooks/hold.tcl flow/mcf_station/clock.tcl constraints/mcf_station.func.sdc
	$(call run_route_stage,mcf_station,cts,8_cts,$(STAGE_THREADS))

$(STATION_DIR)/9_groute.odb: $(STATION_DIR)/8_cts.odb flow/lib/groute.tcl tools/hooks/estimate.tcl tools/hooks/hold.tcl flow/mcf_station/route.tcl
	$(call run_route_stage,mcf_station,groute,9_groute,$(STAGE_THREADS))

$(STATION_DIR)/10_droute.odb: $(STATION_DIR)/9_groute.odb flow/lib/droute.tcl flow/lib/extract.tcl
	$(call run_route_stage,mcf_station,droute,10_droute,$(ROUTE_THREADS))

$(STATION_DIR)/10_eco.odb: $(STATION_DIR)/10_droute.odb flow/lib/eco.tcl tools/hooks/hold.tcl flow/lib/extract.tcl flow/mcf_station/eco.tcl
	$(call run_route_stage,mcf_station,eco,10_eco,$(ROUTE_THREADS))

$(STATION_DIR)/final.odb $(STATION_DIR)/final.def &: $(STATION_DIR)/10_eco.odb flow/lib/finish.tcl flow/lib/extract.tcl
	$(call run_route_stage,mcf_station,finish,11_finish,$(STAGE_THREADS))

$(STATION_DIR)/final.gds: $(STATION_DIR)/final.def
	$(call run_stream,mcf_station)

$(STATION_DIR)/final/mcf_station.lef $(STATION_DIR)/final/mcf_station_slow.lib &: $(STATION_DIR)/final.odb
	$(call run_final_view,mcf_station,slow)

$(STATION_DIR)/final/mcf_station_typ.lib: $(STATION_DIR)/final.odb
	$(call run_final_view,mcf_station,typ)

$(STATION_DIR)/final/mcf_station_fast.lib: $(STATION_DIR)/final.odb
	$(call run_final_view,mcf_station,fast)

$(PNR_DIR)/mcf_station_final.png: $(STATION_DIR)/final.def flow/lib/picture.tcl
	@$(call PNR_ENV,mcf_station) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/lib/picture.tcl > $(STATION_DIR)/logs/final_picture.log 2>&1 \
		|| { tail -20 $(STATION_DIR)/logs/final_picture.log; exit 1; }
	@echo "mcf_station: $@"

# TOP

# The top's stages from the clock tree on read the routed station's views,
# and its GDS takes the station's own layout for the four instances.
TOP_DIR ?= $(PNR_DIR)/mcf_top
TOP_PARTITION_DIR = $(STATION_DIR)/final
TOP_ROUTE_DEPS = flow/mcf_top/setup.tcl flow/mcf_top/clock.tcl flow/mcf_top/route.tcl tools/hooks/trunk.tcl $(STATION_FINAL_VIEWS)

# run_top_stage: stage script, stage name, threads
define run_top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "mcf_top: $(2)"
	@$(call PNR_ENV,mcf_top) PARTITION_DIR=$(TOP_PARTITION_DIR) RC_RULES=$(RC_RULES) ROUTED_STAGE=10_eco \
		/usr/bin/time -f "mcf_top $(2): %e s, %M kB" -o $(TOP_DIR)/logs/$(2).time \
		laypnr -threads $(3) -no_splash -exit -log $(TOP_DIR)/logs/$(2).log flow/lib/$(1).tcl > /dev/null \
		|| { tail -30 $(TOP_DIR)/logs/$(2).log; exit 1; }
	@cat $(TOP_DIR)/logs/$(2).time
endef

.PHONY: cts-top route-top finish-top
cts-top: $(TOP_DIR)/8_cts.odb
route-top: $(TOP_DIR)/10_droute.odb
finish-top: $(TOP_DIR)/final.gds $(PNR_DIR)/mcf_top_final.png

$(TOP_DIR)/8_cts.odb: $(TOP_DIR)/7_place.odb flow/lib/cts.tcl tools/hooks/cts.tcl tools/hooks/estimate.tcl tools/hooks/hold.tcl constraints/mcf_top.flow.sdc constraints/mcf_top.func.sdc $(TOP_ROUTE_DEPS)
	$(call run_top_stage,cts,8_cts,$(STAGE_THREADS))

$(TOP_DIR)/9_groute.odb: $(TOP_DIR)/8_cts.odb flow/lib/groute.tcl tools/hooks/estimate.tcl tools/hooks/hold.tcl $(TOP_ROUTE_DEPS)
	$(call run_top_stage,groute,9_groute,$(STAGE_THREADS))

$(TOP_DIR)/10_droute.odb: $(TOP_DIR)/9_groute.odb flow/lib/droute.tcl flow/lib/extract.tcl $(TOP_ROUTE_DEPS)
	$(call run_top_stage,droute,10_droute,$(ROUTE_THREADS))

$(TOP_DIR)/10_eco.odb: $(TOP_DIR)/10_droute.odb flow/lib/eco.tcl tools/hooks/hold.tcl flow/lib/extract.tcl flow/mcf_top/eco.tcl constraints/mcf_top.eco.sdc $(TOP_ROUTE_DEPS)
	$(call run_top_stage,eco,10_eco,$(ROUTE_THREADS))

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/10_eco.odb flow/lib/finish.tcl flow/lib/extract.tcl $(TOP_ROUTE_DEPS)
	$(call run_top_stage,finish,11_finish,$(STAGE_THREADS))

# The station's GDS is read first, and the routed DEF after it with blend
# mode 2, which skips the cells that the station already holds. Every kit
# cell then stands once under its own name, where a plain merge adds renamed
# copies ($$1) of those inside the station.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(STATION_DIR)/final.gds $(TOP_PARTITION_DIR)/mcf_station.lef
	@echo "mcf_top: GDS"
	@strm2gds --blend-mode=2 --lefdef-map $(KIT_LAYER_MAP) --lefdef-no-implicit-lef \
		--lefdef-lefs $(KIT_TECH_LEF),$(KIT_CELL_LEF),$(KIT_SRAM_LEF),$(TOP_PARTITION_DIR)/mcf_station.lef \
		--lefdef-macro-resolution-mode 2 --lefdef-lef-layouts $(KIT_CELL_GDS),$(KIT_SRAM_GDS) \
		$(STATION_DIR)/final.gds+$(TOP_DIR)/final.def $@ > $(TOP_DIR)/logs/stream.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/logs/stream.log; exit 1; }

$(PNR_DIR)/mcf_top_final.png: $(TOP_DIR)/final.def flow/lib/picture.tcl
	@$(call PNR_ENV,mcf_top) PARTITION_DIR=$(TOP_PARTITION_DIR) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/lib/picture.tcl > $(TOP_DIR)/logs/final_picture.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/logs/final_picture.log; exit 1; }
	@echo "mcf_top: $@"

# HAND-OFF
# The top's own views for the chip, each corner and mode in a session of its
# own, and the hand-off folder with GDS, LEF, Liberty, netlist, SPEF and
# constraints. The functional views keep the corner's name alone.
HANDOFF_TOP_DIR ?= $(PNR_DIR)/mcf_top
TOP_FINAL_VIEWS = $(addprefix $(HANDOFF_TOP_DIR)/final/mcf_top,.lef _slow.lib _typ.lib _fast.lib)
TOP_SHIFT_VIEWS = $(addprefix $(HANDOFF_TOP_DIR)/final/mcf_top_shift,_slow.lib _typ.lib _fast.lib)
HANDOFF_DIR ?= build/handoff

# run_handoff_view: corner, mode
define run_handoff_view
	@echo "mcf_top: hand-off views at $(1), $(2) mode"
	@mkdir -p $(HANDOFF_TOP_DIR)/final
	@$(call PNR_ENV,mcf_top) RESULTS_DIR=$(HANDOFF_TOP_DIR) REPORTS_DIR=$(HANDOFF_TOP_DIR)/reports \
		PARTITION_DIR=$(TOP_PARTITION_DIR) RC_RULES=$(RC_RULES) VIEW_CORNER=$(1) VIEW_MODE=$(2) \
		REPORT_SDC_FILE=constraints/mcf_top.$(2).sdc VIEW_DIR=$(HANDOFF_TOP_DIR)/final \
		laypnr -threads $(STAGE_THREADS) -no_splash -exit -log $(HANDOFF_TOP_DIR)/logs/handoff_view_$(2)_$(1).log flow/lib/handoff_views.tcl > /dev/null \
		|| { tail -30 $(HANDOFF_TOP_DIR)/logs/handoff_view_$(2)_$(1).log; exit 1; }
endef

$(HANDOFF_TOP_DIR)/final/mcf_top.lef $(HANDOFF_TOP_DIR)/final/mcf_top_slow.lib &: $(HANDOFF_TOP_DIR)/final.odb flow/lib/handoff_views.tcl
	$(call run_handoff_view,slow,func)

$(HANDOFF_TOP_DIR)/final/mcf_top_typ.lib: $(HANDOFF_TOP_DIR)/final.odb flow/lib/handoff_views.tcl
	$(call run_handoff_view,typ,func)

$(HANDOFF_TOP_DIR)/final/mcf_top_fast.lib: $(HANDOFF_TOP_DIR)/final.odb flow/lib/handoff_views.tcl
	$(call run_handoff_view,fast,func)

# A shift view reads the parasitics that the functional session of its
# corner wrote.
$(TOP_SHIFT_VIEWS): $(HANDOFF_TOP_DIR)/final/mcf_top_shift_%.lib: $(HANDOFF_TOP_DIR)/final/mcf_top_%.lib flow/lib/handoff_views.tcl constraints/mcf_top.shift.sdc
	$(call run_handoff_view,$*,shift)

# HAND-OFF CONSTRAINTS
# One stand-alone SDC for each mode and corner, in which the port delays that
# the committed constraints take from the clock tree stand as numbers.
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/final/mcf_top_$(mode)_$(corner).sdc))

# run_handoff_sdc: mode, corner
define run_handoff_sdc
	@echo "mcf_top: hand-off constraints, $(1) at $(2)"
	@$(call PNR_ENV,mcf_top) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE_SDC=constraints/mcf_top.$(1).sdc \
		HANDOFF_SDC=$(HANDOFF_TOP_DIR)/final/mcf_top_$(1)_$(2).sdc HANDOFF_DB=$(HANDOFF_TOP_DIR)/final.odb \
		HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/final/mcf_top_$(2).spef HANDOFF_PARTITION_LIB=$(TOP_PARTITION_DIR)/mcf_station_$(2).lib \
		laypnr -threads $(STAGE_THREADS) -no_splash -exit -log $(HANDOFF_TOP_DIR)/logs/handoff_sdc_$(1)_$(2).log scripts/handoff_sdc.tcl > /dev/null \
		|| { tail -30 $(HANDOFF_TOP_DIR)/logs/handoff_sdc_$(1)_$(2).log; exit 1; }
endef

$(HANDOFF_TOP_DIR)/final/mcf_top_func_%.sdc: $(HANDOFF_TOP_DIR)/final/mcf_top_%.lib $(HANDOFF_TOP_DIR)/final.odb constraints/mcf_top.func.sdc scripts/handoff_sdc.tcl
	$(call run_handoff_sdc,func,$*)

$(HANDOFF_TOP_DIR)/final/mcf_top_shift_%.sdc: $(HANDOFF_TOP_DIR)/final/mcf_top_%.lib $(HANDOFF_TOP_DIR)/final.odb constraints/mcf_top.shift.sdc scripts/handoff_sdc.tcl
	$(call run_handoff_sdc,shift,$*)

# HAND-OFF CHECKS
# Bad inputs that must make each check fail:
#   make check-handoff HANDOFF_DIR=DIR      with one view removed from a copy, or one emptied
#   make handoff-timing HANDOFF_DIR=DIR     with one port delay of a copied hand-off SDC changed
#   make liberty-views HANDOFF_DIR=DIR      with one arc's table 50 ps larger in a copied view
HANDOFF_CHECK_DIR ?= build/verify/handoff

.PHONY: check-handoff handoff-timing
check-handoff: scripts/check_handoff.py doc/interface.rst
	python3 scripts/check_handoff.py $(HANDOFF_DIR) --interface doc/interface.rst \
		--layer-map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# Each mode and corner is timed twice, port by port: the routed top's
# database with the committed constraints, and the hand-off views alone with
# the hand-off SDC.
HANDOFF_TIMING_CORNERS ?= slow fast
handoff-timing: scripts/port_slacks.tcl scripts/compare_port_slacks.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; for corner in $(HANDOFF_TIMING_CORNERS); do for mode in $(HANDOFF_MODES); do \
		run=$(HANDOFF_CHECK_DIR)/$${mode}_$$corner; \
		for view in mcf_top.v mcf_top_$$corner.spef mcf_station_$$corner.lib mcf_top_$${mode}_$$corner.sdc; do \
			test -s $(HANDOFF_DIR)/$$view || { echo "missing $(HANDOFF_DIR)/$$view"; status=1; }; done; \
		test -s $(HANDOFF_TOP_DIR)/final.odb || { echo "missing $(HANDOFF_TOP_DIR)/final.odb"; status=1; }; \
		test $$status = 0 || break 2; \
		$(call PNR_ENV,mcf_top) PORT_CORNER=$$corner PORT_PARTITION_LIB=$(TOP_PARTITION_DIR)/mcf_station_$$corner.lib \
			PORT_SPEF=$(HANDOFF_DIR)/mcf_top_$$corner.spef PORT_SESSION=committed PORT_DB=$(HANDOFF_TOP_DIR)/final.odb \
			PORT_SDC=constraints/mcf_top.$$mode.sdc PORT_TABLE=$$run.committed.tsv \
			laypnr -threads $(STAGE_THREADS) -no_splash -exit -log $$run.committed.log scripts/port_slacks.tcl > /dev/null 2>&1 \
			|| { tail -20 $$run.committed.log; status=1; continue; }; \
		$(call PNR_ENV,mcf_top) PORT_CORNER=$$corner PORT_PARTITION_LIB=$(HANDOFF_DIR)/mcf_station_$$corner.lib \
			PORT_SPEF=$(HANDOFF_DIR)/mcf_top_$$corner.spef PORT_SESSION=handoff PORT_NETLIST=$(HANDOFF_DIR)/mcf_top.v \
			PORT_SDC=$(HANDOFF_DIR)/mcf_top_$${mode}_$$corner.sdc PORT_TABLE=$$run.handoff.tsv \
			laypnr -threads $(STAGE_THREADS) -no_splash -exit -log $$run.handoff.log scripts/port_slacks.tcl > /dev/null 2>&1 \
			|| { tail -20 $$run.handoff.log; status=1; continue; }; \
		python3 scripts/compare_port_slacks.py $$run.committed.tsv $$run.handoff.tsv --label "$$mode $$corner" || status=1; \
	done; done; exit $$status

# Each mode and corner is timed twice with the hand-off SDC, arc by arc: the
# top's Liberty view of that mode in a generated wrapper, and the routed
# netlist with its SPEF and the partitions by their Liberty views.
LIBERTY_VIEW_DIR ?= build/verify/views
LIBERTY_VIEW_CORNERS ?= slow typ fast
# liberty_view: mode, corner
liberty_view = $(HANDOFF_DIR)/mcf_top$(if $(filter func,$(1)),,_$(1))_$(2).lib
LIBERTY_VIEW_INPUTS = $(HANDOFF_DIR)/mcf_top.v \
	$(foreach corner,$(LIBERTY_VIEW_CORNERS),$(HANDOFF_DIR)/mcf_top_$(corner).spef $(HANDOFF_DIR)/mcf_station_$(corner).lib \
		$(foreach mode,$(HANDOFF_MODES),$(call liberty_view,$(mode),$(corner)) $(HANDOFF_DIR)/mcf_top_$(mode)_$(corner).sdc))

.PHONY: liberty-views
liberty-views: scripts/view_wrapper.py scripts/view_slacks.tcl scripts/compare_view_slacks.py
	$(call VERIFY_INPUTS,$(LIBERTY_VIEW_INPUTS))
	rm -rf $(LIBERTY_VIEW_DIR)
	mkdir -p $(LIBERTY_VIEW_DIR)
	python3 scripts/view_wrapper.py $(HANDOFF_DIR)/mcf_top.v $(LIBERTY_VIEW_DIR)/wrapper.v
	@status=0; for corner in $(LIBERTY_VIEW_CORNERS); do for mode in $(HANDOFF_MODES); do \
		run=$(LIBERTY_VIEW_DIR)/$${mode}_$$corner; \
		case $$mode in func) view=$(HANDOFF_DIR)/mcf_top_$$corner.lib;; *) view=$(HANDOFF_DIR)/mcf_top_$${mode}_$$corner.lib;; esac; \
		$(call PNR_ENV,mcf_top) VIEW_SESSION=view VIEW_CORNER=$$corner VIEW_LIB=$$view \
			VIEW_WRAPPER=$(LIBERTY_VIEW_DIR)/wrapper.v VIEW_SDC=$(HANDOFF_DIR)/mcf_top_$${mode}_$$corner.sdc \
			VIEW_CLOCK_SLEWS=$$run.slews VIEW_TABLE=$$run.view.tsv \
			laypnr -threads $(STAGE_THREADS) -no_splash -exit -log $$run.view.log scripts/view_slacks.tcl > /dev/null 2>&1 \
			|| { tail -20 $$run.view.log; status=1; continue; }; \
		$(call PNR_ENV,mcf_top) VIEW_SESSION=netlist VIEW_CORNER=$$corner VIEW_NETLIST=$(HANDOFF_DIR)/mcf_top.v \
			VIEW_PARTITION_LIB=$(HANDOFF_DIR)/mcf_station_$$corner.lib VIEW_SPEF=$(HANDOFF_DIR)/mcf_top_$$corner.spef \
			VIEW_SDC=$(HANDOFF_DIR)/mcf_top_$${mode}_$$corner.sdc VIEW_CLOCK_SLEWS=$$run.slews VIEW_TABLE=$$run.netlist.tsv \
			laypnr -threads $(STAGE_THREADS) -no_splash -exit -log $$run.netlist.log scripts/view_slacks.tcl > /dev/null 2>&1 \
			|| { tail -20 $$run.netlist.log; status=1; continue; }; \
		python3 scripts/compare_view_slacks.py $$run.netlist.tsv $$run.view.tsv --label "$$mode $$corner" || status=1; \
	done; done; exit $$status

.PHONY: handoff
handoff: $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_TOP_DIR)/final.v $(TOP_FINAL_VIEWS) $(TOP_SHIFT_VIEWS) $(STATION_FINAL_VIEWS) $(HANDOFF_SDCS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_DIR)/mcf_top.gds
	cp $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_DIR)/mcf_top.v
	cp $(STATION_DIR)/final.v $(HANDOFF_DIR)/mcf_station.v
	cp $(TOP_FINAL_VIEWS) $(TOP_SHIFT_VIEWS) $(HANDOFF_TOP_DIR)/final/mcf_top_*.spef $(STATION_DIR)/final/mcf_station_*.spef $(HANDOFF_DIR)/
	cp $(filter %.lib,$(STATION_FINAL_VIEWS)) $(HANDOFF_SDCS) $(HANDOFF_DIR)/
	python3 scripts/check_handoff.py $(HANDOFF_DIR) --interface doc/interface.rst \
		--layer-map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
	@ls $(HANDOFF_DIR)
