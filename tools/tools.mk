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

# SKY130 REFERENCE

SKY130_HD = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
REF_SOURCES ?= $(TOP_RTL) $(STATION_RTL) rtl/sync_cell.v rtl/sky130/hitlist_ram.v rtl/sky130/clock_gate.v
REF_DIR = build/ref

# The SRAM has a typical view only, so the cells are taken at the same corner.
# The IHP flow constraints serve here too, where their sg13g2 driving cell is
# not found and only gives a warning.
.PHONY: synth-ref
synth-ref: $(REF_DIR)/mcf_top.sky130.v

# Release 1.0 is synthesized from the RTL of its commit with the current
# libraries, script and constraints. The stamp is named after the commit, so
# only another commit extracts the RTL again. Its source names are patterns,
# which the shell of the synthesis step expands after the extraction.
RELEASE_COMMIT = 53e01d5
RELEASE_DIR = $(REF_DIR)/release-1.0
RELEASE_STAMP = $(RELEASE_DIR)/extracted.$(RELEASE_COMMIT)
RELEASE_SOURCES = $(addprefix $(RELEASE_DIR)/rtl/,mcf_top.v top_*.v mcf_station.v station_*.v sync_cell.v sky130/hitlist_ram.v sky130/clock_gate.v)

$(RELEASE_STAMP):
	@git rev-parse --quiet --verify '$(RELEASE_COMMIT)^{commit}' > /dev/null || \
		{ echo "commit $(RELEASE_COMMIT) of release 1.0 is not in this checkout, so its reference cannot be built"; exit 1; }
	rm -rf $(RELEASE_DIR)/rtl $(RELEASE_DIR)/extracted.*
	mkdir -p $(RELEASE_DIR)
	git archive --output=$(RELEASE_DIR)/rtl.tar $(RELEASE_COMMIT) rtl
	tar -x -f $(RELEASE_DIR)/rtl.tar -C $(RELEASE_DIR)
	rm $(RELEASE_DIR)/rtl.tar
	touch $@

$(REF_DIR)/mcf_top.sky130.v: $(REF_SOURCES)
$(REF_DIR)/mcf_top.sky130.v: REF_SYNTH_SOURCES = $(REF_SOURCES)
$(RELEASE_DIR)/mcf_top.sky130.v: $(RELEASE_STAMP)
$(RELEASE_DIR)/mcf_top.sky130.v: REF_SYNTH_SOURCES = $$(echo $(RELEASE_SOURCES))

$(REF_DIR)/mcf_top.sky130.v $(RELEASE_DIR)/mcf_top.sky130.v: constraints/mcf_top.flow.sdc tools/synth.tcl
	rm -rf $(@D)/mcf_top
	mkdir -p $(@D)/mcf_top
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=mcf_top SYNTH_OUT=$(@D)/mcf_top SYNTH_RESETS="rst_n presetn" \
		SYNTH_LIBS="$(SKY130_HD)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SKY130_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
		SYNTH_LEFS="$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SKY130_SRAM)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
		SYNTH_DONT_USE="sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*" \
		SYNTH_RC=$(SKY130_PLATFORM)/setRC.tcl SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_1 SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
		SYNTH_SOURCES="$(REF_SYNTH_SOURCES)" SYNTH_SDC=constraints/mcf_top.flow.sdc \
		$(SYNTH) tools/synth.tcl > $(@D)/mcf_top/synth.log 2>&1 || { tail -20 $(@D)/mcf_top/synth.log; exit 1; }
	cp $(@D)/mcf_top/synth.v $@
	grep -E 'FLOW-040|ERROR' $(@D)/mcf_top/synth.log || true; cat $(@D)/mcf_top/area.rpt

# EQUIVALENCE

# The checker refuses inputs reached through a link or lying in its working
# folder, so it runs in the real folder with the inputs in in/ below it.
# test_mode is held at 0 as in the functional mode, because the reset bypass
# mux is built of gates whose select never moves there.
EQ_DIR = build/eq
NETLIST ?= $(SYNTH_DIR)/mcf_station/synth.v
EQ_STAGES ?= $(SYNTH_DIR)/mcf_station/stages
EQ_BUDGET = 3600
EQ_IHP_LIBS = $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW)

.PHONY: eq-station
eq-station: $(NETLIST) tools/eqcheck/job.yaml.in tools/eqcheck/strip_ports.tcl $(KIT_OUTPUTS)
	rm -rf $(EQ_DIR)/mcf_station
	mkdir -p $(EQ_DIR)/mcf_station/in
	$(SYNTH) ref --top mcf_station $(addprefix --lib ,$(EQ_IHP_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/mcf_station/in/ref.findings -o $(EQ_DIR)/mcf_station/in/ref.v $(STATION_SOURCES) \
		> $(EQ_DIR)/mcf_station/ref.log 2>&1 || { tail -20 $(EQ_DIR)/mcf_station/ref.log; exit 1; }
	tclsh tools/eqcheck/strip_ports.tcl $(NETLIST) $(EQ_DIR)/mcf_station/in/net.v mcf_station scan_out
	cp -rL $(EQ_STAGES) $(EQ_DIR)/mcf_station/in/stages
	sed -e "s|@TOP@|mcf_station|" -e "s|@CLOCKS@|'clk_core'|" -e "s|@CONSTANTS@|scan_en: 0, test_mode: 0|" \
		-e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBS@|$(foreach lib,$(EQ_IHP_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
		tools/eqcheck/job.yaml.in > $(EQ_DIR)/mcf_station/job.yaml
	cd $$(realpath $(EQ_DIR)/mcf_station) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; tail -3 eqcheck.out; echo "equivalence exit $$status"; exit $$status

# The top is proved with the stations as black boxes on both sides, and with
# both clocks listed; crossings between them are left to sign-off.
.PHONY: eq-top
eq-top: $(SYNTH_DIR)/mcf_top/synth.v tools/eqcheck/job.yaml.in tools/eqcheck/strip_ports.tcl $(KIT_OUTPUTS)
	rm -rf $(EQ_DIR)/mcf_top
	mkdir -p $(EQ_DIR)/mcf_top/in
	$(SYNTH) ref --top mcf_top --blackbox mcf_station $(addprefix --lib ,$(EQ_IHP_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/mcf_top/in/ref.findings -o $(EQ_DIR)/mcf_top/in/ref.v $(TOP_SOURCES) \
		> $(EQ_DIR)/mcf_top/ref.log 2>&1 || { tail -20 $(EQ_DIR)/mcf_top/ref.log; exit 1; }
	tclsh tools/eqcheck/strip_ports.tcl $(SYNTH_DIR)/mcf_top/synth.v $(EQ_DIR)/mcf_top/in/net.v mcf_top scan_out
	cp -rL $(SYNTH_DIR)/mcf_top/stages $(EQ_DIR)/mcf_top/in/stages
	sed -e "s|@TOP@|mcf_top|" -e "s|@CLOCKS@|'clk_core', 'pclk'|" -e "s|@CONSTANTS@|scan_en: 0, test_mode: 0|" \
		-e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBS@|$(foreach lib,$(EQ_IHP_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
		tools/eqcheck/job.yaml.in > $(EQ_DIR)/mcf_top/job.yaml
	echo "control_rule: off" >> $(EQ_DIR)/mcf_top/job.yaml
	cd $$(realpath $(EQ_DIR)/mcf_top) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; tail -3 eqcheck.out; echo "equivalence exit $$status"; exit $$status

# SURVIVING STATION MUTANTS
# Mutants 94 and 105 of the station's mutation check change registers only in
# states that the reset never reaches, so no bench catches them. Each is a
# patch in tests/cases applied to a copy of the RTL, synthesized as the
# station is, and proved equal to the station's RTL from a reset of
# rst_core_n held for 4 cycles. Bad input that must make it fail:
#   make eq-mutants EQ_MUTANTS=mutant_30_all     phi_hi of a wrap group in every slot
EQ_MUTANTS ?= mutant_94 mutant_105
EQ_MUTANT_DIR = $(EQ_DIR)/mutants

.PHONY: eq-mutants
eq-mutants: tools/eqcheck/job.yaml.in tools/eqcheck/strip_ports.tcl $(KIT_OUTPUTS) $(STATION_SOURCES)
	rm -rf $(EQ_MUTANT_DIR)
	mkdir -p $(EQ_MUTANT_DIR)/ref
	$(SYNTH) ref --top mcf_station $(addprefix --lib ,$(EQ_IHP_LIBS)) --remove-port scan_out \
		--findings $(EQ_MUTANT_DIR)/ref/ref.findings -o $(EQ_MUTANT_DIR)/ref/ref.v $(STATION_SOURCES) \
		> $(EQ_MUTANT_DIR)/ref.log 2>&1 || { tail -20 $(EQ_MUTANT_DIR)/ref.log; exit 1; }
	@status=0; for mutant in $(EQ_MUTANTS); do \
		dir=$(EQ_MUTANT_DIR)/$$mutant; \
		mkdir -p $$dir/synth $$dir/eq/in; \
		cp -r rtl $$dir/rtl; \
		patch -d $$dir -p1 --quiet < tests/cases/$$mutant.patch || { status=1; continue; }; \
		$(SYNTH_IHP_ENV) SYNTH_TOP=mcf_station SYNTH_OUT=$$dir/synth SYNTH_RESETS=rst_core_n \
			SYNTH_SOURCES="$(addprefix $$dir/,$(STATION_SOURCES))" SYNTH_SDC=constraints/mcf_station.flow.sdc \
			$(SYNTH) tools/synth.tcl > $$dir/synth/synth.log 2>&1 || { tail -20 $$dir/synth/synth.log; status=1; continue; }; \
		cp $(EQ_MUTANT_DIR)/ref/ref.* $$dir/eq/in/; \
		tclsh tools/eqcheck/strip_ports.tcl $$dir/synth/synth.v $$dir/eq/in/net.v mcf_station scan_out; \
		cp -rL $$dir/synth/stages $$dir/eq/in/stages; \
		sed -e "s|@TOP@|mcf_station|" -e "s|@CLOCKS@|'clk_core'|" -e "s|@CONSTANTS@|scan_en: 0, test_mode: 0|" \
			-e "s|@BUDGET@|1200|" -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBS@|$(foreach lib,$(EQ_IHP_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
			-e "s|^mode: replace|mode: reset\nreset: {rst_core_n: 0}\nreset_cycles: 4|" \
			tools/eqcheck/job.yaml.in > $$dir/eq/job.yaml; \
		( cd $$(realpath $$dir/eq) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); \
		result=$$?; echo "$$mutant: equivalence exit $$result"; tail -2 $$dir/eq/eqcheck.out | cut -c1-200; \
		test $$result = 0 || status=1; \
	done; exit $$status
