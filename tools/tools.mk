# TOOLS

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQCHECK = eqcheck
THREADS = 4

include flow/kit/kit.mk

# SOURCES

SIGNOFF_SDC_DIR = /opt/signoff
STATION_RTL ?= $(sort $(wildcard rtl/mcf_station.v rtl/station_*.v))
TOP_RTL ?= $(sort $(wildcard rtl/mcf_top.v rtl/top_*.v))
STATION_SOURCES ?= $(STATION_RTL) rtl/sync_cell.v rtl/ihp/hitlist_ram.v rtl/ihp/clock_gate.v
TOP_SOURCES ?= $(TOP_RTL) $(STATION_RTL) rtl/sync_cell.v rtl/ihp/clock_gate.v

# IHP SYNTHESIS

SYNTH_DIR = build/synth
SYNTH_IHP_ENV = SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF)" \
	SYNTH_DONT_USE="$(KIT_DONT_USE)" \
	SYNTH_RC=$(KIT_DIR)/rc.tcl \
	SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR)

.PHONY: synth-station synth-top
synth-station: $(SYNTH_DIR)/mcf_station/synth.v
synth-top: $(SYNTH_DIR)/mcf_top/synth.v

$(SYNTH_DIR)/mcf_station/synth.v: $(STATION_SOURCES) constraints/mcf_station.flow.sdc tools/synth.tcl $(KIT_OUTPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_IHP_ENV) SYNTH_TOP=mcf_station SYNTH_OUT=$(@D) SYNTH_RESETS=rst_core_n \
		SYNTH_SOURCES="$(STATION_SOURCES)" SYNTH_SDC=constraints/mcf_station.flow.sdc \
		$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' $(@D)/synth.log || true; cat $(@D)/area.rpt

# The stations are hardened apart, so the top sees mcf_station as a black box.
$(SYNTH_DIR)/mcf_top/synth.v: $(TOP_SOURCES) constraints/mcf_top.flow.sdc tools/synth.tcl $(KIT_OUTPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_IHP_ENV) SYNTH_TOP=mcf_top SYNTH_OUT=$(@D) SYNTH_RESETS="rst_n presetn" \
		SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_BLACKBOXES=mcf_station SYNTH_SDC=constraints/mcf_top.flow.sdc \
		$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' $(@D)/synth.log || true; cat $(@D)/area.rpt
