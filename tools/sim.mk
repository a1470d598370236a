# SIMULATION

SIM_DIR = build/tb
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SKY = $(PDK_ROOT)/sky130A/libs.ref
SIM_IHP_MODELS = $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_CELLS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SKY_MODELS = $(SIM_SKY)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
# The sources under test: the Makefile names the released design's
SIM_DESIGN ?= designs/mcf_top.json
RTL_SRC ?= rtl
TB_SRC ?= tb
TEST_SRC ?= tests
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')
TB_FILES = $(TB_SRC)/mcf_model.sv $(TB_SRC)/mcf_tb.sv
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 9.98
HITLIST_LATENCY ?= 2

# The last line of a run decides it, after the simulators' own warnings and
# run summaries
SIM_LAST = grep -v -e ': warning: ' -e '^- ' $(1) | tail -1
SIM_VERDICT = $(SIM_LAST) | grep -qx 'BENCH PASS' || { grep -E 'MISMATCH|FAIL|mismatches' $(1) | head -20; exit 1; }

.PHONY: sim sim-bench sim-hitlist sim-model

$(SIM_DIR)/mcf_tb.f: $(SIM_DESIGN) tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' $(TB_FILES) $(SIM_RTL) $(SIM_IHP_MODELS) $(SIM_CELLS) > $@

# One run of the top-level bench: make sim TEST=workload
sim: $(SIM_DIR)/mcf_tb.f
	$(SIM) sim -f $< --top mcf_tb -nospecify --seed $(SEED) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) \
		> $(SIM_DIR)/$(TEST).log 2>&1 || true
	@$(call SIM_VERDICT,$(SIM_DIR)/$(TEST).log)
	@grep FIGURE $(SIM_DIR)/$(TEST).log || true

# Every run of the design's bench list, built once, as the sign-off check does
$(SIM_DIR)/verilator/Vmcf_tb: $(SIM_DIR)/mcf_tb.f $(TB_FILES) $(SIM_RTL)
	rm -rf $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module mcf_tb \
		--Mdir $(@D) -f $< > $(SIM_DIR)/verilator.log 2>&1 || { tail -20 $(SIM_DIR)/verilator.log; exit 1; }

sim-bench: $(SIM_DIR)/verilator/Vmcf_tb
	@status=0; for run in $(SIM_RUNS); do \
		log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
		$< $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		if $(call SIM_LAST,$$log) | grep -qx 'BENCH PASS'; then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; exit $$status

# Read timing of the hit-list wrapper in both builds
sim-hitlist:
	mkdir -p $(SIM_DIR)
	$(SIM) sim $(TB_SRC)/hitlist_ram_tb.sv rtl/ihp/hitlist_ram.v $(SIM_IHP_MODELS) --top hitlist_ram_tb \
		+latency=$(HITLIST_LATENCY) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/hitlist_ihp.log 2>&1 || true
	@$(call SIM_VERDICT,$(SIM_DIR)/hitlist_ihp.log)
	$(SIM) sim $(TB_SRC)/hitlist_ram_tb.sv rtl/sky130/hitlist_ram.v $(SIM_SKY_MODELS) --top hitlist_ram_tb \
		+latency=$(HITLIST_LATENCY) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/hitlist_sky130.log 2>&1 || true
	@$(call SIM_VERDICT,$(SIM_DIR)/hitlist_sky130.log)

# Hand-worked cases of the reference model alone
sim-model:
	mkdir -p $(SIM_DIR)
	$(SIM) sim $(TB_SRC)/mcf_model.sv $(TB_SRC)/mcf_model_check.sv --top mcf_model_check > $(SIM_DIR)/model_check.log 2>&1 || true
	@tail -1 $(SIM_DIR)/model_check.log | grep -qx 'MODEL CHECK PASS' || { cat $(SIM_DIR)/model_check.log; exit 1; }

# PORT CHECKS
# Bad inputs that must make the check fail:
#   make port-checks PORT_MUTANT=records   rec_data's clock enable without rec_valid, in a copy of the RTL
#   make port-checks PORT_MUTANT=replay    replay_data's clock enable without replay_valid
#   make port-checks PORT_MUTANT=word      trig_word's clock enable without trig_valid

PORT_MUTANT ?=
PORT_TIMEOUT = 600
PORT_DIR = $(if $(PORT_MUTANT),$(SIM_DIR)/port_mutant/$(PORT_MUTANT),$(SIM_DIR)/port_checks)
PORT_RTL = $(if $(PORT_MUTANT),$(addprefix $(PORT_DIR)/,$(SIM_RTL)),$(SIM_RTL))

# Each mutant removes the term that clears a register in the cycle after its
# valid beat
PORT_FILE_records = $(RTL_SRC)/station_records.v
PORT_EDIT_records = s/(first_beat || second_beat || rec_valid)/(first_beat || second_beat)/
PORT_FILE_replay = $(RTL_SRC)/station_replay.v
PORT_EDIT_replay = s/(dequeue || replay_valid)/(dequeue)/
PORT_FILE_word = $(RTL_SRC)/top_combiner.v
PORT_EDIT_word = s/(word_due || trig_valid)/(word_due)/

.PHONY: port-checks

ifneq ($(PORT_MUTANT),)
ifeq ($(PORT_FILE_$(PORT_MUTANT)),)
$(error unknown PORT_MUTANT $(PORT_MUTANT))
endif
endif

# Every run of the bench list with the port checker bound into the design. A
# run passes with the bench's verdict, the checker's as its last line and a
# clean exit of the simulator.
port-checks: $(TEST_SRC)/port_checks.sv $(TB_FILES) $(SIM_RTL)
	rm -rf $(PORT_DIR)
	mkdir -p $(PORT_DIR)
ifneq ($(PORT_MUTANT),)
	mkdir -p $(dir $(PORT_DIR)/$(RTL_SRC))
	cp -r $(RTL_SRC) $(PORT_DIR)/$(RTL_SRC)
	sed -i '$(PORT_EDIT_$(PORT_MUTANT))' $(PORT_DIR)/$(PORT_FILE_$(PORT_MUTANT))
	@diff $(PORT_FILE_$(PORT_MUTANT)) $(PORT_DIR)/$(PORT_FILE_$(PORT_MUTANT)) || true
	@changed=$$(diff $(PORT_FILE_$(PORT_MUTANT)) $(PORT_DIR)/$(PORT_FILE_$(PORT_MUTANT)) | grep -c '^>'); \
		test $$changed -eq 1 || { echo "mutant $(PORT_MUTANT) changed $$changed lines, 1 expected"; exit 1; }
endif
	printf '%s\n' $(TB_FILES) $(PORT_RTL) $(SIM_IHP_MODELS) $(SIM_CELLS) $(TEST_SRC)/port_checks.sv > $(PORT_DIR)/port_checks.f
	@status=0; for run in $(SIM_RUNS); do \
		log=$(PORT_DIR)/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
		seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
		timeout $(PORT_TIMEOUT) $(SIM) sim -f $(PORT_DIR)/port_checks.f --top mcf_tb -nospecify --threads $(THREADS) \
			--seed $${seed:-1} $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		exit_code=$$?; \
		bench=FAIL; grep -qx 'BENCH PASS' $$log && bench=PASS; \
		checks=FAIL; grep -v -e ': warning: ' -e '^poppy: ' $$log | tail -1 | grep -qx 'PORT CHECKS PASS' && checks=PASS; \
		echo "$$run bench $$bench, port checks $$checks, exit $$exit_code"; \
		grep -h -e 'PORT CHECKS FAIL' -e '^port checks:' $$log | cut -c1-240; \
		test $$bench$$checks$$exit_code = PASSPASS0 || status=1; \
	done; exit $$status

# WRAP CLUSTERS
# Bad inputs that must make the run fail:
#   make sim-wrap WRAP_MUTANT=label     the wrap step loads no parent, in a copy of the RTL
#   make sim-wrap WRAP_MUTANT=member    a wrap group's phi_hi also takes node 3 when it is not a member
#   make sim-wrap WRAP_ARGS=+hold_reset nothing is checked

WRAP_MUTANT ?=
WRAP_ARGS ?=
WRAP_DIR = $(if $(WRAP_MUTANT),$(SIM_DIR)/wrap_mutant/$(WRAP_MUTANT),$(SIM_DIR)/wrap)
WRAP_RTL = $(if $(WRAP_MUTANT),$(addprefix $(WRAP_DIR)/,$(SIM_RTL)),$(SIM_RTL))
WRAP_FILE_label = $(RTL_SRC)/station_sweep.v
WRAP_EDIT_label = s/end else if (label_step) begin/end else if (1'b1) begin/
WRAP_FILE_member = $(RTL_SRC)/station_sweep.v
WRAP_EDIT_member = s/if (member\[2\] && member\[3\])/if (1'b1)/

.PHONY: sim-wrap

ifneq ($(WRAP_MUTANT),)
ifeq ($(WRAP_FILE_$(WRAP_MUTANT)),)
$(error unknown WRAP_MUTANT $(WRAP_MUTANT))
endif
endif

# Clusters closed only by the wrap step, against the model and words worked
# out by hand. A run passes with a clean exit and BENCH PASS as its last line.
sim-wrap: $(TEST_SRC)/wrap_clusters_tb.sv $(TEST_SRC)/mcf_drive.svh $(TB_FILES) $(SIM_RTL)
	rm -rf $(WRAP_DIR)
	mkdir -p $(WRAP_DIR)
ifneq ($(WRAP_MUTANT),)
	mkdir -p $(dir $(WRAP_DIR)/$(RTL_SRC))
	cp -r $(RTL_SRC) $(WRAP_DIR)/$(RTL_SRC)
	sed -i "$(WRAP_EDIT_$(WRAP_MUTANT))" $(WRAP_DIR)/$(WRAP_FILE_$(WRAP_MUTANT))
	@diff $(WRAP_FILE_$(WRAP_MUTANT)) $(WRAP_DIR)/$(WRAP_FILE_$(WRAP_MUTANT)) || true
	@changed=$$(diff -r $(RTL_SRC) $(WRAP_DIR)/$(RTL_SRC) | grep -c '^>'); \
		test $$changed -eq 1 || { echo "mutant $(WRAP_MUTANT) changed $$changed lines, 1 expected"; exit 1; }
endif
	printf '%s\n' $(TB_FILES) $(TEST_SRC)/wrap_clusters_tb.sv $(WRAP_RTL) $(SIM_IHP_MODELS) $(SIM_CELLS) > $(WRAP_DIR)/wrap_clusters_tb.f
	$(SIM) sim -I$(TEST_SRC) -f $(WRAP_DIR)/wrap_clusters_tb.f --top wrap_clusters_tb -nospecify --seed $(SEED) \
		+period_ns=$(PERIOD_NS) $(WRAP_ARGS) > $(WRAP_DIR)/wrap_clusters.log 2>&1 \
		|| { grep -e MISMATCH -e 'BENCH FAIL' $(WRAP_DIR)/wrap_clusters.log | cut -c1-160 | head -20; exit 1; }
	@grep -e 'trigger words checked' -e 'readout hits checked' $(WRAP_DIR)/wrap_clusters.log
	@$(call SIM_VERDICT,$(WRAP_DIR)/wrap_clusters.log)
