# STATION MASK ECO
# The frozen design's RTL, scripts and database stay as they are. The change
# is a patch in eco/, applied to a copy of the sources, and the layout is
# edited from the frozen top's routed database in stages of its own.

ECO_PATCH = eco/station_mask.patch
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_STAMP = $(ECO_SRC)/applied
ECO_SYNTH_DIR = $(ECO_DIR)/synth/mcf_top
ECO_TOP_DIR = $(PNR_DIR)/mcf_top_eco
ECO_TOP_SOURCES = $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))
ECO_REF_SOURCES = $(addprefix $(ECO_SRC)/,$(REF_SOURCES))

.PHONY: eco-sources eco-synth eco-top
eco-sources: $(ECO_STAMP)
eco-synth: $(ECO_SYNTH_DIR)/synth.v
eco-top: $(ECO_TOP_DIR)/final.gds $(PNR_DIR)/mcf_top_eco_final.png $(PNR_DIR)/mcf_top_eco_cells.png

# Every file of the copy comes with the stamp
$(ECO_SRC)/%: $(ECO_STAMP) ;

$(ECO_STAMP): $(ECO_PATCH) $(wildcard rtl/*.v rtl/*/*.v tb/*.sv tests/*.sv tests/*.svh tests/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

# SYNTHESIS OF THE CHANGED RTL
$(ECO_SYNTH_DIR)/synth.v: $(ECO_STAMP) constraints/mcf_top.flow.sdc tools/synth.tcl $(KIT_OUTPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_IHP_ENV) SYNTH_TOP=mcf_top SYNTH_OUT=$(@D) SYNTH_RESETS="rst_n presetn" \
		SYNTH_SOURCES="$(ECO_TOP_SOURCES)" SYNTH_BLACKBOXES=mcf_station SYNTH_SDC=constraints/mcf_top.flow.sdc \
		$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' $(@D)/synth.log || true; cat $(@D)/area.rpt

# NETLIST PATCH
# Registers whose next state changed, and their input logic cut at
# registers, ports and partition pins
$(ECO_DIR)/changed.txt: $(SYNTH_DIR)/mcf_top/synth.v $(ECO_SYNTH_DIR)/synth.v scripts/eco_changed.py scripts/eco_cones.py
	python3 scripts/eco_changed.py $(SYNTH_DIR)/mcf_top/synth.v $(SYNTH_DIR)/mcf_top/registers.tsv \
		$(ECO_SYNTH_DIR)/synth.v $(ECO_SYNTH_DIR)/registers.tsv $@ \
		--liberty $(KIT_CELL_LIB_TYP) --macro mcf_station=$(SYNTH_DIR)/mcf_station/synth.v

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/changed.txt scripts/eco_cones.py
	python3 scripts/eco_cones.py $(ECO_SYNTH_DIR)/synth.v $(ECO_SYNTH_DIR)/registers.tsv $(SYNTH_DIR)/mcf_top/registers.tsv \
		$< $@ --macro mcf_station=$(SYNTH_DIR)/mcf_station/synth.v

# LAYOUT STAGES
# run_eco_stage: script, stage name, threads, routed stage that it reads (12_eco if none)
define run_eco_stage
	@mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	@echo "mcf_top_eco: $(2)"
	@$(call PNR_ENV,mcf_top) RESULTS_DIR=$(ECO_TOP_DIR) REPORTS_DIR=$(ECO_TOP_DIR)/reports \
		PARTITION_DIR=$(TOP_PARTITION_DIR) RC_RULES=$(RC_RULES) ECO_PATCH=$(ECO_DIR)/patch.tcl \
		ECO_START_DB=$(TOP_DIR)/final.odb ECO_START_CHAINS=$(TOP_DIR)/reports/scan_chains.rpt ROUTED_STAGE=$(or $(4),12_eco) \
		/usr/bin/time -f "mcf_top_eco $(2): %e s, %M kB" -o $(ECO_TOP_DIR)/logs/$(2).time \
		laypnr -threads $(3) -no_splash -exit -log $(ECO_TOP_DIR)/logs/$(2).log $(1) > /dev/null \
		|| { tail -30 $(ECO_TOP_DIR)/logs/$(2).log; exit 1; }
	@cat $(ECO_TOP_DIR)/logs/$(2).time
endef

ECO_DEPS = $(TOP_ROUTE_DEPS) flow/lib/open.tcl flow/lib/save.tcl flow/lib/cells.tcl

# The edit, its repair and the routing of the touched nets run in one
# session, since the router's incremental mode follows the edit as it is
# made. The finish stage is the flow's own.
$(ECO_TOP_DIR)/12_eco.odb: $(TOP_DIR)/final.odb $(ECO_DIR)/patch.tcl eco/eco.tcl eco/edit.tcl tools/hooks/hold.tcl flow/lib/extract.tcl $(ECO_DEPS)
	$(call run_eco_stage,eco/eco.tcl,12_eco,$(ROUTE_THREADS))

# THE START'S WIRES HELD
# The ECO stage's router moves neighbours' wires too (run 62: 1,147 nets
# rerouted for 267 touched). The touched nets are routed again among the
# start's own wires, held as fixed shapes, and every other net takes the
# start's wiring byte for byte (scripts/eco_wires.py, eco/wires.tcl,
# eco/held.tcl); the held clock wires are widened piece by piece by their
# rule's extra spacing, so that routed nets keep it from them (run 64). A
# pass whose extracted timing misses the
# ECO's margins repairs the ECO's own cells, and the next pass routes only
# the nets that the repair changed, among the wires of the pass before; the
# last pass reports, and stops the stage if it still misses. ECO_CELLS and ECO_NETS list all that the ECO added and
# routed, for the picture and the paths through the new cells. Bad inputs
# that must make a pass fail (each seen to, run 63):
#   prepare with a touched net left out of its list    (its pins differ)
#   splice with a held net added to the routed list    (it has no wiring)
#   held.tcl on a DEF with one net's wire copied onto another's (a short)
ECO_HELD_PASSES = 4
HELD_DIR = $(PNR_DIR)/mcf_top_held
ECO_CELLS = $(HELD_DIR)/eco_cells.txt
ECO_NETS = $(HELD_DIR)/eco_nets.txt

.PHONY: eco-held
eco-held: $(HELD_DIR)/12_held.odb

# run_held_session: script, log name, extra environment
define run_held_session
	$(call PNR_ENV,mcf_top) RESULTS_DIR=$(HELD_DIR) REPORTS_DIR=$(HELD_DIR)/reports \
		PARTITION_DIR=$(TOP_PARTITION_DIR) RC_RULES=$(RC_RULES) $(3) \
		laypnr -threads $(ROUTE_THREADS) -no_splash -exit -log $(HELD_DIR)/logs/$(2).log $(1) > /dev/null \
		|| { tail -30 $(HELD_DIR)/logs/$(2).log; exit 1; }; \
	grep -E '^(wires|held)' $(HELD_DIR)/logs/$(2).log
endef

$(HELD_DIR)/12_held.odb $(ECO_CELLS) $(ECO_NETS) &: $(ECO_TOP_DIR)/12_eco.odb $(TOP_DIR)/final.def scripts/eco_wires.py \
		eco/wires.tcl eco/held.tcl eco/margins.tcl tools/hooks/hold.tcl flow/lib/extract.tcl $(ECO_DEPS)
	@echo "mcf_top_held: 12_held"
	@rm -rf $(HELD_DIR)
	@mkdir -p $(HELD_DIR)/logs $(HELD_DIR)/reports
	@set -e; base=$(TOP_DIR)/final.def; def=$(ECO_TOP_DIR)/12_eco.def; nets=$(ECO_TOP_DIR)/touched_nets.txt; \
	cells=$(ECO_TOP_DIR)/new_cells.txt; changed=$$cells; : > $(ECO_NETS); \
	for pass in $$(seq 1 $(ECO_HELD_PASSES)); do \
		out=$(HELD_DIR)/held_$$pass; \
		python3 scripts/eco_wires.py prepare $$base $$def $$nets $${out}_start.def; \
		$(call run_held_session,eco/wires.tcl,12_wires_$$pass,HELD_PASS=$$pass WIRES_DEF=$${out}_start.def \
			WIRES_NETS=$$nets WIRES_CELLS=$$changed WIRES_OUT=$${out}_routed.def WIRES_RELEASED=$${out}_nets.txt); \
		python3 scripts/eco_wires.py splice $${out}_start.def $${out}_routed.def $${out}_nets.txt $${out}.def \
			$$cells $${out}_cells.txt; \
		$(call run_held_session,eco/held.tcl,12_held_$$pass,HELD_PASS=$$pass HELD_PASSES=$(ECO_HELD_PASSES) \
			HELD_DEF=$${out}.def HELD_CELLS=$${out}_cells.txt HELD_ROUTED="$(ECO_NETS) $${out}_nets.txt" \
			HELD_FIX_DEF=$${out}_fix.def HELD_FIX_NETS=$${out}_fix_nets.txt HELD_FIX_CELLS=$${out}_fix_cells.txt \
			HELD_FIX_CHANGED=$${out}_fix_changed.txt); \
		cp $${out}_cells.txt $(ECO_CELLS); sort -u -o $(ECO_NETS) $(ECO_NETS) $${out}_nets.txt; \
		test -f $${out}_fix.def || break; \
		base=$${out}.def; def=$${out}_fix.def; nets=$${out}_fix_nets.txt; cells=$${out}_fix_cells.txt; \
		changed=$${out}_fix_changed.txt; \
	done; test -f $(HELD_DIR)/12_held.odb

# The finish stage is the flow's own, from the held stage's database
$(ECO_TOP_DIR)/12_held.odb: $(HELD_DIR)/12_held.odb
	cp $< $@

$(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v &: $(ECO_TOP_DIR)/12_held.odb flow/lib/finish.tcl flow/lib/extract.tcl $(ECO_DEPS)
	$(call run_eco_stage,flow/lib/finish.tcl,13_finish,$(STAGE_THREADS),12_held)

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(STATION_DIR)/final.gds $(TOP_PARTITION_DIR)/mcf_station.lef
	@echo "mcf_top_eco: GDS"
	@strm2gds --blend-mode=2 --lefdef-map $(KIT_LAYER_MAP) --lefdef-no-implicit-lef \
		--lefdef-lefs $(KIT_TECH_LEF),$(KIT_CELL_LEF),$(KIT_SRAM_LEF),$(TOP_PARTITION_DIR)/mcf_station.lef \
		--lefdef-macro-resolution-mode 2 --lefdef-lef-layouts $(KIT_CELL_GDS),$(KIT_SRAM_GDS) \
		$(STATION_DIR)/final.gds+$(ECO_TOP_DIR)/final.def $@ > $(ECO_TOP_DIR)/logs/stream.log 2>&1 \
		|| { tail -20 $(ECO_TOP_DIR)/logs/stream.log; exit 1; }

# The new cells alone, with the wires of the nets that the ECO routed
$(PNR_DIR)/mcf_top_eco_cells.png: $(ECO_TOP_DIR)/final.def $(ECO_CELLS) $(ECO_NETS) eco/picture.tcl
	@$(call PNR_ENV,mcf_top) PARTITION_DIR=$(TOP_PARTITION_DIR) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		PICTURE_CELLS=$(ECO_CELLS) PICTURE_NETS=$(ECO_NETS) \
		$(OPENROAD) eco/picture.tcl > $(ECO_TOP_DIR)/logs/cells_picture.log 2>&1 \
		|| { tail -20 $(ECO_TOP_DIR)/logs/cells_picture.log; exit 1; }
	@echo "mcf_top_eco: $@"

$(PNR_DIR)/mcf_top_eco_final.png: $(ECO_TOP_DIR)/final.def flow/lib/picture.tcl
	@$(call PNR_ENV,mcf_top) PARTITION_DIR=$(TOP_PARTITION_DIR) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/lib/picture.tcl > $(ECO_TOP_DIR)/logs/final_picture.log 2>&1 \
		|| { tail -20 $(ECO_TOP_DIR)/logs/final_picture.log; exit 1; }
	@echo "mcf_top_eco: $@"

# RELEASE 1.2 FROM ITS COMMIT
# The frozen design is rebuilt from release 1.2's own commit in a folder of
# its own, as the start that sign-off's frozen checks compare with. The stamp
# is named after the commit, so only another commit builds it again.
RELEASE_12_COMMIT = 5434d90
RELEASE_12_DIR = build/release-1.2
RELEASE_12_STAMP = $(RELEASE_12_DIR)/built.$(RELEASE_12_COMMIT)

.PHONY: release-1.2 check-start
release-1.2: $(RELEASE_12_STAMP)

$(RELEASE_12_STAMP):
	@git rev-parse --quiet --verify '$(RELEASE_12_COMMIT)^{commit}' > /dev/null || \
		{ echo "commit $(RELEASE_12_COMMIT) of release 1.2 is not in this checkout, so it cannot be rebuilt"; exit 1; }
	rm -rf $(RELEASE_12_DIR)
	mkdir -p $(RELEASE_12_DIR)/tree
	git archive --output=$(RELEASE_12_DIR)/tree.tar $(RELEASE_12_COMMIT)
	tar -x -f $(RELEASE_12_DIR)/tree.tar -C $(RELEASE_12_DIR)/tree
	rm $(RELEASE_12_DIR)/tree.tar
	$(MAKE) -C $(RELEASE_12_DIR)/tree finish-station finish-top > $(RELEASE_12_DIR)/make.log 2>&1 \
		|| { tail -30 $(RELEASE_12_DIR)/make.log; exit 1; }
	touch $@

# The routed DEFs of both levels, from release 1.2's commit and from this
# checkout's frozen design, against the digests in eco/start.md5, and the
# station's GDS, LEF and Liberty views of the two builds against each other.
# The digests are those of the DEFs that commit 5434d90 gave when it was
# rebuilt on this machine, since run 61's own files are not kept. Bad input
# that must make it fail:
#   make check-start START_DIGESTS=FILE    with one digest of a copy changed
START_DIGESTS ?= eco/start.md5
check-start: $(RELEASE_12_STAMP) $(STATION_DIR)/final.gds $(STATION_FINAL_VIEWS) $(TOP_DIR)/final.def
	@status=0; while read digest name; do \
		for file in $(RELEASE_12_DIR)/tree/build/pnr/$$name $(PNR_DIR)/$$name; do \
			test -s $$file || { echo "missing $$file"; status=1; continue; }; \
			actual=$$(md5sum < $$file | cut -d' ' -f1); \
			if [ "$$actual" = "$$digest" ]; then echo "equal    $$file"; else echo "DIFFERS  $$file ($$actual)"; status=1; fi; \
		done; \
	done < $(START_DIGESTS); \
	for view in mcf_station.lef mcf_station_slow.lib mcf_station_typ.lib mcf_station_fast.lib; do \
		if cmp -s $(RELEASE_12_DIR)/tree/build/pnr/mcf_station/final/$$view $(STATION_DIR)/final/$$view; then echo "equal    $$view"; \
		else echo "DIFFERS  $$view"; status=1; fi; \
	done; \
	if strmcmp $(RELEASE_12_DIR)/tree/build/pnr/mcf_station/final.gds $(STATION_DIR)/final.gds > $(RELEASE_12_DIR)/strmcmp.log 2>&1; \
		then echo "equal    mcf_station/final.gds"; else echo "DIFFERS  mcf_station/final.gds"; status=1; fi; \
	test $$status = 0 && echo "START CHECK PASS" || { echo "START CHECK FAIL"; exit 1; }

# PATHS THROUGH THE NEW CELLS
# The worst setup paths at the slow corner and hold paths at the fast one, on
# sign-off's parasitics, each corner in a session of its own
.PHONY: eco-paths
eco-paths: eco/paths.tcl
	$(call VERIFY_INPUTS,$(ECO_TOP_DIR)/final.v $(ECO_CELLS))
	@mkdir -p $(ECO_DIR)/paths
	@status=0; for corner in slow fast; do \
		case $$corner in slow) cells=$(KIT_CELL_LIB_SLOW); sram=$(KIT_SRAM_LIB_SLOW); name=slow_1p08V_125C;; \
			*) cells=$(KIT_CELL_LIB_FAST); sram=$(KIT_SRAM_LIB_FAST); name=fast_1p32V_m40C;; esac; \
		PATHS_CORNER=$$corner PATHS_CELL_LIB=$$cells PATHS_SRAM_LIB=$$sram \
			PATHS_PARTITION_LIB=$(TOP_PARTITION_DIR)/mcf_station_$$corner.lib PATHS_NETLIST=$(ECO_TOP_DIR)/final.v \
			PATHS_SPEF=build/signoff/mcf_top/parasitics/$$name.spef PATHS_CELLS=$(ECO_CELLS) \
			PATHS_REPORT=$(ECO_DIR)/paths/$$corner.rpt \
			$(LAYPNR) -log $(ECO_DIR)/paths/$$corner.log eco/paths.tcl > /dev/null 2>&1 || status=1; \
		grep -E '^(paths|PATHS)' $(ECO_DIR)/paths/$$corner.log || status=1; \
	done; exit $$status
