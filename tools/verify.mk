# PROJECT CHECKS
# Bad inputs that must make each check fail:
#   make scan-shift-station SCAN_ARGS="+flip_chain=1 +flip_cycle=100"   expects one bit inverted
#   make scan-shift-station SCAN_CUT=1000                               ties the 1001st scan data pin of a netlist copy low
#   make four-state FOUR_STATE_ARGS=+skip_resets                        never asserts either reset
#   make compare-ref COMPARE_ARGS=+flip_trigger=5                       inverts a bit of the reference's sixth trigger word
#   make compare-ref REF_NETLIST=build/ref/mcf_top.sky130.v             compares with a reference built from older RTL
#   make compare-ref-mask REF_NETLIST=build/ref/release-1.0/mcf_top.sky130.v   a reference without the register
#   make compare-ref-1.0 COMPARE_FLIP='trig_word[5]'                    inverts one output bit of a copy of the routed top
#   make compare-ref-1.0 COMPARE_FLIP='ro_data[3]'                      the same for a readout bit, which the events compare
#   make flat-timing FLAT_TOP=build/pnr/mcf_top/7_place.v FLAT_PROPAGATED=1   propagates clocks through a top without its tree
#   make clock-report CLOCK_STATION_DB=build/pnr/mcf_station/7_place.odb   measures the station before its tree

VERIFY_DIR = build/verify
VERIFY_CELLS = $(SIM_CELLS) $(SIM_IHP_MODELS)
VERIFY_SKY_CELLS = $(SIM_SKY)/sky130_fd_sc_hd/verilog/primitives.v $(SIM_SKY)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(SIM_SKY_MODELS)
VERIFY_BENCH = $(TB_SRC)/mcf_model.sv $(TB_SRC)/mcf_tb.sv $(TEST_SRC)/mcf_drive.svh
VERIFY_VERDICT = grep -v -e ': warning: ' -e '^poppy: ' $(1) | tail -1 | grep -qx '$(2)' || { grep -v ': warning: ' $(1) | tail -25; exit 1; }

# Netlists, databases and reports of the flow are read as they stand and
# never rebuilt from here, so a check fails at once where one is missing.
VERIFY_INPUTS = @for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# The released top's layout and synthesis: the Makefile names them
RELEASED_TOP_DIR ?= build/pnr/mcf_top
RELEASED_SYNTH ?= $(SYNTH_DIR)/mcf_top/synth.v
STATION_FINAL = build/pnr/mcf_station/final.v
TOP_STAGES = 7_place 8_cts 9_groute 10_droute final
TOP_LATEST = $(or $(lastword $(wildcard $(TOP_STAGES:%=$(RELEASED_TOP_DIR)/%.v))),$(RELEASED_TOP_DIR)/final.v)
STATION_CHAINS = build/pnr/mcf_station/reports/scan_chains.rpt
TOP_CHAINS = $(RELEASED_TOP_DIR)/reports/scan_chains.rpt

.PHONY: verify scan-shift-station scan-shift-top four-state compare-ref compare-ref-mask compare-ref-1.0 flat-timing clock-report
verify: scan-shift-station scan-shift-top four-state compare-ref compare-ref-mask compare-ref-1.0 flat-timing clock-report

# SCAN SHIFT

SCAN_ARGS ?=
SCAN_CUT ?=
SCAN_STATION = $(if $(SCAN_CUT),$(VERIFY_DIR)/scan_station/cut.v,$(STATION_FINAL))

scan-shift-station: $(TEST_SRC)/scan_shift_tb.sv
	$(call VERIFY_INPUTS,$(STATION_FINAL) $(STATION_CHAINS))
	mkdir -p $(VERIFY_DIR)/scan_station
	$(if $(SCAN_CUT),python3 scripts/cut_scan_link.py $(STATION_FINAL) $(SCAN_STATION) $(SCAN_CUT))
	$(SIM) sim $(TEST_SRC)/scan_shift_tb.sv $(SCAN_STATION) $(VERIFY_CELLS) --top scan_shift_tb -nospecify --threads $(THREADS) \
		$$(python3 scripts/scan_lengths.py $(STATION_CHAINS)) $(SCAN_ARGS) > $(VERIFY_DIR)/scan_station/shift.log 2>&1 || true
	@grep -E '^chain|compared' $(VERIFY_DIR)/scan_station/shift.log
	@$(call VERIFY_VERDICT,$(VERIFY_DIR)/scan_station/shift.log,SCAN PASS)

scan-shift-top: $(TEST_SRC)/scan_shift_tb.sv
	$(call VERIFY_INPUTS,$(TOP_LATEST) $(STATION_FINAL) $(STATION_CHAINS) $(TOP_CHAINS))
	mkdir -p $(VERIFY_DIR)/scan_top
	$(if $(SCAN_CUT),python3 scripts/cut_scan_link.py $(TOP_LATEST) $(VERIFY_DIR)/scan_top/cut.v $(SCAN_CUT))
	$(SIM) sim +define+SCAN_TOP $(TEST_SRC)/scan_shift_tb.sv $(if $(SCAN_CUT),$(VERIFY_DIR)/scan_top/cut.v,$(TOP_LATEST)) \
		$(STATION_FINAL) $(VERIFY_CELLS) --top scan_shift_tb -nospecify --threads $(THREADS) \
		$$(python3 scripts/scan_lengths.py $(STATION_CHAINS) $(TOP_CHAINS)) $(SCAN_ARGS) > $(VERIFY_DIR)/scan_top/shift.log 2>&1 || true
	@grep -E '^chain|compared' $(VERIFY_DIR)/scan_top/shift.log
	@$(call VERIFY_VERDICT,$(VERIFY_DIR)/scan_top/shift.log,SCAN PASS)

# FOUR-STATE RESET CHECK

FOUR_STATE_ARGS ?=
FOUR_STATE_NETLISTS = $(RELEASED_SYNTH) $(SYNTH_DIR)/mcf_station/synth.v

four-state: $(TEST_SRC)/four_state_tb.sv $(VERIFY_BENCH) $(SIM_RTL)
	$(call VERIFY_INPUTS,$(FOUR_STATE_NETLISTS))
	mkdir -p $(VERIFY_DIR)/four_state
	$(SIM) sim -I$(TEST_SRC) $(VERIFY_BENCH:%.svh=) $(TEST_SRC)/four_state_tb.sv $(SIM_RTL) $(VERIFY_CELLS) --top four_state_tb \
		-nospecify $(FOUR_STATE_ARGS) > $(VERIFY_DIR)/four_state/rtl.log 2>&1 || true
	@echo "RTL: $$(grep 'cycles checked' $(VERIFY_DIR)/four_state/rtl.log)"
	@$(call VERIFY_VERDICT,$(VERIFY_DIR)/four_state/rtl.log,FOUR-STATE PASS)
	$(SIM) sim -I$(TEST_SRC) $(VERIFY_BENCH:%.svh=) $(TEST_SRC)/four_state_tb.sv $(FOUR_STATE_NETLISTS) $(VERIFY_CELLS) --top four_state_tb \
		-nospecify --threads $(THREADS) $(FOUR_STATE_ARGS) > $(VERIFY_DIR)/four_state/synth.log 2>&1 || true
	@echo "synthesized: $$(grep 'cycles checked' $(VERIFY_DIR)/four_state/synth.log)"
	@$(call VERIFY_VERDICT,$(VERIFY_DIR)/four_state/synth.log,FOUR-STATE PASS)

# SKY130 REFERENCE AGAINST THE IHP NETLISTS

REF_NETLIST ?= $(VERIFY_DIR)/ref/mcf_top.sky130.v
COMPARE_ARGS ?=
COMPARE_TOP ?= $(TOP_LATEST)
COMPARE_STATION ?= $(STATION_FINAL)
COMPARE_FLIP ?=

# The reference is the one that synth-ref builds, copied beside the checks.
$(VERIFY_DIR)/ref/mcf_top.sky130.v: $(REF_DIR)/mcf_top.sky130.v
	mkdir -p $(dir $@)
	cp $< $@

# compare-ref-1.0 takes the reference of release 1.0. With COMPARE_FLIP set to
# an output bit (trig_word[5], ro_data[3]) it compares a copy of the routed top with that
# bit inverted, in a folder of its own.
compare-ref: $(filter $(VERIFY_DIR)/%,$(REF_NETLIST))
compare-ref: COMPARE_REFERENCE = $(REF_NETLIST)
compare-ref: COMPARE_LOGS = $(VERIFY_DIR)/compare
# compare-ref-mask writes STATION_MASK = 2 in both designs before the
# workload, so that station 1 takes no part in the match.
compare-ref-mask: $(filter $(VERIFY_DIR)/%,$(REF_NETLIST))
compare-ref-mask: COMPARE_REFERENCE = $(REF_NETLIST)
compare-ref-mask: COMPARE_LOGS = $(VERIFY_DIR)/compare-mask
compare-ref-mask: COMPARE_ARGS += +mask=2
compare-ref-1.0: $(RELEASE_DIR)/mcf_top.sky130.v
compare-ref-1.0: COMPARE_REFERENCE = $(RELEASE_DIR)/mcf_top.sky130.v
compare-ref-1.0: COMPARE_LOGS = $(VERIFY_DIR)/$(if $(COMPARE_FLIP),compare-flip,compare-1.0)
compare-ref-1.0: COMPARE_FLIPPED = $(if $(COMPARE_FLIP),$(VERIFY_DIR)/compare-flip/mcf_top.v)
# Release 1.0 asks the stations for a queued event only at its header, so its
# readout is compared event by event (tests/compare_ref_tb.sv).
compare-ref-1.0: COMPARE_ARGS += +readout_events

# The reference's own modules get a prefix so that both designs stand side
# by side, and its SRAMs are taken through the sampling shell.
compare-ref compare-ref-mask compare-ref-1.0: $(TEST_SRC)/compare_ref_tb.sv $(TEST_SRC)/sky130_sram_sampled.v $(VERIFY_BENCH)
	$(call VERIFY_INPUTS,$(COMPARE_REFERENCE) $(COMPARE_TOP) $(COMPARE_STATION))
	mkdir -p $(COMPARE_LOGS)
	$(if $(COMPARE_FLIPPED),python3 scripts/flip_output_bit.py $(COMPARE_TOP) $(COMPARE_FLIPPED) '$(COMPARE_FLIP)')
	python3 scripts/prefix_netlist.py $(COMPARE_REFERENCE) $(COMPARE_LOGS)/reference.v --prefix ref_ \
		--map sky130_sram_2kbyte_1rw1r_32x512_8=sky130_sram_sampled
	$(SIM) sim -I$(TEST_SRC) +define+FUNCTIONAL +define+UNIT_DELAY= $(VERIFY_BENCH:%.svh=) $(TEST_SRC)/compare_ref_tb.sv \
		$(or $(COMPARE_FLIPPED),$(COMPARE_TOP)) $(COMPARE_STATION) $(VERIFY_CELLS) \
		$(COMPARE_LOGS)/reference.v $(TEST_SRC)/sky130_sram_sampled.v $(VERIFY_SKY_CELLS) \
		--top compare_ref_tb -nospecify --threads $(THREADS) $(COMPARE_ARGS) > $(COMPARE_LOGS)/compare.log 2>&1 || true
	@grep -E -A2 '^FIRST DIFFERENCE|cycles compared' $(COMPARE_LOGS)/compare.log
	@$(call VERIFY_VERDICT,$(COMPARE_LOGS)/compare.log,COMPARE PASS)

# FLAT TIMING

FLAT_CORNERS = slow fast
FLAT_MODES = func shift
FLAT_TOP ?= $(TOP_LATEST)
FLAT_STATION ?= $(STATION_FINAL)
FLAT_PROPAGATED ?=
VERIFY_CORNER_slow = slow_1p08V_125C
VERIFY_CORNER_fast = fast_1p32V_m40C
VERIFY_CELL_LIB_slow = $(KIT_CELL_LIB_SLOW)
VERIFY_CELL_LIB_fast = $(KIT_CELL_LIB_FAST)
VERIFY_SRAM_LIB_slow = $(KIT_SRAM_LIB_SLOW)
VERIFY_SRAM_LIB_fast = $(KIT_SRAM_LIB_FAST)

flat-timing: scripts/flat_timing.tcl
	$(call VERIFY_INPUTS,$(FLAT_TOP) $(FLAT_STATION) $(KIT_OUTPUTS))
	@mkdir -p $(VERIFY_DIR)/flat
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
		log=$(VERIFY_DIR)/flat/$$corner.$$mode.log; \
		case $$corner in slow) cells=$(VERIFY_CELL_LIB_slow); sram=$(VERIFY_SRAM_LIB_slow); name=$(VERIFY_CORNER_slow);; \
			*) cells=$(VERIFY_CELL_LIB_fast); sram=$(VERIFY_SRAM_LIB_fast); name=$(VERIFY_CORNER_fast);; esac; \
		FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_CELL_LIB=$$cells FLAT_SRAM_LIB=$$sram \
			FLAT_TOP_NETLIST=$(FLAT_TOP) FLAT_STATION_NETLIST=$(FLAT_STATION) \
			FLAT_TOP_SPEF=build/signoff/mcf_top/parasitics/$$name.spef \
			FLAT_STATION_SPEF=build/signoff/mcf_station/parasitics/$$name.spef \
			$(if $(FLAT_PROPAGATED),FLAT_PROPAGATED=1) \
			$(LAYPNR) -log $$log scripts/flat_timing.tcl > /dev/null 2>&1 || status=1; \
		grep -E '^(note|setup|hold|boundary|FLAT)' $$log || { tail -20 $$log; status=1; }; \
		tail -1 $$log | grep -q '^FLAT TIMING PASS' || status=1; \
	done; done; exit $$status

# CLOCK REPORT

CLOCK_STATION_DB ?= build/pnr/mcf_station/final.odb
CLOCK_TOP_DB ?= $(or $(lastword $(wildcard $(TOP_STAGES:%=$(RELEASED_TOP_DIR)/%.odb))),$(RELEASED_TOP_DIR)/final.odb)
CLOCK_CORNERS = slow fast

# Each level and the flat top at the slow and the fast corner, on sign-off's
# parasitics of that corner, against the targets in the design plan.
clock-report: scripts/clock_report.tcl
	$(call VERIFY_INPUTS,$(CLOCK_STATION_DB) $(CLOCK_TOP_DB) $(FLAT_TOP) $(FLAT_STATION) build/pnr/mcf_station/final/mcf_station_slow.lib build/pnr/mcf_station/final/mcf_station_fast.lib $(KIT_OUTPUTS))
	@mkdir -p $(VERIFY_DIR)/clock
	@status=0; for corner in $(CLOCK_CORNERS); do \
		case $$corner in slow) cells=$(VERIFY_CELL_LIB_slow); sram=$(VERIFY_SRAM_LIB_slow); name=$(VERIFY_CORNER_slow);; \
			*) cells=$(VERIFY_CELL_LIB_fast); sram=$(VERIFY_SRAM_LIB_fast); name=$(VERIFY_CORNER_fast);; esac; \
		env="KIT_DIR=$(KIT_DIR) CLOCK_CORNER=$$corner CLOCK_CELL_LIB=$$cells CLOCK_SRAM_LIB=$$sram"; \
		env $$env CLOCK_LEVEL=mcf_station CLOCK_DB=$(CLOCK_STATION_DB) CLOCK_SDC=constraints/mcf_station.func.sdc \
			CLOCK_SPEF=build/signoff/mcf_station/parasitics/$$name.spef \
			$(LAYPNR) -log $(VERIFY_DIR)/clock/mcf_station.$$corner.log scripts/clock_report.tcl > /dev/null 2>&1 || status=1; \
		env $$env CLOCK_LEVEL=mcf_top CLOCK_DB=$(CLOCK_TOP_DB) CLOCK_SDC=constraints/mcf_top.func.sdc \
			CLOCK_PARTITION_LIB=build/pnr/mcf_station/final/mcf_station_$$corner.lib CLOCK_SPEF=build/signoff/mcf_top/parasitics/$$name.spef \
			$(LAYPNR) -log $(VERIFY_DIR)/clock/mcf_top.$$corner.log scripts/clock_report.tcl > /dev/null 2>&1 || status=1; \
		env $$env CLOCK_LEVEL=flat CLOCK_TOP_NETLIST=$(FLAT_TOP) CLOCK_STATION_NETLIST=$(FLAT_STATION) \
			CLOCK_SDC=constraints/mcf_top.func.sdc CLOCK_SPEF=build/signoff/mcf_top/parasitics/$$name.spef \
			CLOCK_STATION_SPEF=build/signoff/mcf_station/parasitics/$$name.spef \
			$(LAYPNR) -log $(VERIFY_DIR)/clock/flat.$$corner.log scripts/clock_report.tcl > /dev/null 2>&1 || status=1; \
		for level in mcf_station mcf_top flat; do \
			echo "== $$level at $$corner"; \
			grep -E '^(mcf_|flat|top |u_station|SRAM|pclk|port |utilization|largest|offset|note|MISS|CLOCK)' $(VERIFY_DIR)/clock/$$level.$$corner.log; \
			tail -1 $(VERIFY_DIR)/clock/$$level.$$corner.log | grep -q '^CLOCK REPORT PASSED' || status=1; \
		done; \
	done; exit $$status
