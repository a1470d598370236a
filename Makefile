# Rhodizite-MCF build

.PHONY: all
all: place-station place-top

# RELEASED DESIGN
# Both levels are built by the whole flow from the sources in rtl/. The
# station's RTL, scripts and layout are release 1.2's, unchanged; the top is
# rebuilt from synthesis to GDS. The scripts and patch of release 1.3's
# station mask ECO stay in eco/ and tools/eco.mk, outside the build.
-include $(filter-out tools/eco.mk,$(wildcard tools/*.mk))

# CONTINUOUS INTEGRATION

CI_DIR = build/ci

.PHONY: ci-place-station ci-eq-station ci-place-top ci-check-floorplan ci-early-station ci-early-top
ci-place-station: place-station

# The last netlist of the station flow against the RTL
ci-eq-station: place-station
	$(MAKE) eq-station NETLIST=build/pnr/mcf_station/7_place.v

ci-place-top: place-top

ci-check-floorplan: check-floorplan

ci-early-station: place-station
	signoff run signoff/mcf_station.toml --early build/pnr/mcf_station/7_place.def --out $(CI_DIR)/early_station

ci-early-top: place-top
	signoff run signoff/mcf_top.toml --early build/pnr/mcf_top/7_place.def -D station_views=build/pnr/mcf_station --out $(CI_DIR)/early_top

# SIGN-OFF
# Every level from the RTL to GDS, the whole
# sign-off run of each (the station first, since the top's levels check reads
# its run), then the hand-off views and the project's own checks. Each check runs even when one
# before it fails, and the target fails if any did.
SIGNOFF_CHECKS = check-start eq-top eq-mutants antenna-strict handoff handoff-timing liberty-views sim-hitlist port-checks sim-wrap check-kit verify

.PHONY: signoff signoff-station signoff-top
signoff: signoff-station signoff-top
	@status=0; for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "CHECK FAILED: $$check"; status=1; }; \
	done; exit $$status

signoff-station: finish-station
	signoff run signoff/mcf_station.toml -j 8

signoff-top: signoff-station finish-top
	signoff run signoff/mcf_top.toml -j 8

# UNCHANGED STATION
# The station's routed DEF against the digest of the one that release 1.2's
# commit (5434d90) built, so that a change to its RTL, scripts or the kit
# setup that moves its layout shows here. Bad input that must make it fail:
#   make check-start START_DIGEST=00000000000000000000000000000000
START_DIGEST ?= b27c4ca89dfbf1c05f50dd3467bf8a51
.PHONY: check-start
check-start: $(STATION_DIR)/final.def
	@test -s $< || { echo "missing $<"; exit 1; }
	@actual=$$(md5sum < $< | cut -d' ' -f1); \
	if [ "$$actual" = "$(START_DIGEST)" ]; then echo "equal    $< (release 1.2's)"; echo "START CHECK PASS"; \
	else echo "DIFFERS  $< ($$actual, release 1.2's $(START_DIGEST))"; echo "START CHECK FAIL"; exit 1; fi

# The pictures in doc/images are the routed levels' pictures, scaled to 600
# pixels wide by ImageMagick.
.PHONY: doc-images
doc-images: $(PNR_DIR)/mcf_top_final.png $(PNR_DIR)/mcf_station_final.png
	convert -resize 600x $(PNR_DIR)/mcf_top_final.png doc/images/mcf_top.png
	convert -resize 600x $(PNR_DIR)/mcf_station_final.png doc/images/mcf_station.png

# STRICT ANTENNA CHECK
# Sign-off reads the partitions as abstracts with no antenna values, so it
# cannot judge nets that cross their edges. A stricter copy of the kit's
# antenna deck, written at build time, judges the top's GDS with the
# partitions in it. It must first flag a bad case, an inverter whose input
# hangs on 600 um of Metal2 with no diode.
ANTENNA_DIR = build/verify/antenna
KIT_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict
antenna-strict: $(RELEASED_TOP_DIR)/final.gds scripts/strict_antenna_deck.py scripts/antenna_bad_case.py scripts/count_markers.py
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	python3 scripts/strict_antenna_deck.py $(KIT_DECK_DIR) $(ANTENNA_DIR)/strict.drc
	klayout -b -r scripts/antenna_bad_case.py -rd cells=$(KIT_CELL_GDS) -rd out=$(ANTENNA_DIR)/bad.gds
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_DIR)/bad.gds) -rd topcell=antenna_bad \
		-rd report=$(abspath $(ANTENNA_DIR)/bad.lyrdb) > $(ANTENNA_DIR)/bad.log 2>&1
	python3 scripts/count_markers.py $(ANTENNA_DIR)/bad.lyrdb some "bad case"
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(RELEASED_TOP_DIR)/final.gds) -rd topcell=mcf_top \
		-rd report=$(abspath $(ANTENNA_DIR)/mcf_top.lyrdb) > $(ANTENNA_DIR)/mcf_top.log 2>&1
	python3 scripts/count_markers.py $(ANTENNA_DIR)/mcf_top.lyrdb zero mcf_top
	@echo "ANTENNA STRICT PASS"

# KIT CHECK
# The generated setup and both sign-off configurations against the
# installed kit. Copies of the setup that drop TopMetal1, that take the flow
# platform's track script, or that read the platform's older cell views
# (revision 0.1.3), must fail first.
KIT_CHECK_DIR = build/verify/kit
KIT_SIGNOFF_CONFIGS = signoff/mcf_station.toml signoff/mcf_top.toml
KIT_PLATFORM_VIEWS = -e 's|$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/|$(FLOW_HOME)/platforms/ihp-sg13g2/lef/|' \
	-e 's|$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/|$(FLOW_HOME)/platforms/ihp-sg13g2/lib/|'

.PHONY: check-kit
check-kit: $(KIT_OUTPUTS) scripts/check_kit.py $(KIT_SIGNOFF_CONFIGS)
	rm -rf $(KIT_CHECK_DIR)
	mkdir -p $(KIT_CHECK_DIR)/bad $(KIT_CHECK_DIR)/platform_tracks $(KIT_CHECK_DIR)/platform_views
	cp $(KIT_OUTPUTS) $(KIT_CHECK_DIR)/bad/
	sed -i -e '/^make_tracks TopMetal1 /d' $(KIT_CHECK_DIR)/bad/tracks.tcl
	sed -i -e 's/-TopMetal1/-Metal5/g' $(KIT_CHECK_DIR)/bad/route_top.tcl
	! python3 scripts/check_kit.py $(KIT_CHECK_DIR)/bad > $(KIT_CHECK_DIR)/bad.log
	grep 'DIFF .*TopMetal1' $(KIT_CHECK_DIR)/bad.log
	cp $(KIT_OUTPUTS) $(KIT_CHECK_DIR)/platform_tracks/
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl $(KIT_CHECK_DIR)/platform_tracks/tracks.tcl
	! python3 scripts/check_kit.py $(KIT_CHECK_DIR)/platform_tracks > $(KIT_CHECK_DIR)/platform_tracks.log
	grep 'DIFF .*tracks Metal3' $(KIT_CHECK_DIR)/platform_tracks.log
	cp $(KIT_OUTPUTS) $(KIT_CHECK_DIR)/platform_views/
	sed -i $(KIT_PLATFORM_VIEWS) $(KIT_CHECK_DIR)/platform_views/setup.tcl $(KIT_CHECK_DIR)/platform_views/kit.mk
	! python3 scripts/check_kit.py $(KIT_CHECK_DIR)/platform_views > $(KIT_CHECK_DIR)/platform_views.log
	grep 'DIFF *LEF:' $(KIT_CHECK_DIR)/platform_views.log
	grep 'DIFF *Liberty slow cells' $(KIT_CHECK_DIR)/platform_views.log
	python3 scripts/check_kit.py $(KIT_DIR) $(KIT_SIGNOFF_CONFIGS)

# MUTANTS OF THE CHANGED MODULES
# Sign-off's mutants check with the top's modules that release 1.2 left
# unchanged kept free of mutants, which tries to draw over the modules of the
# station mask and the replay overlap alone. The extra bench counts here, as
# it does outside a release. Sign-off cannot keep the top itself, and finds
# no instance by name of the stations' modules or of top_replay_buffer, so it
# cannot keep those either (run 62 drew 43 of 52 mutants in the stations'
# modules). The target is therefore not part of make signoff.
CHANGED_MUTANT_MODULES = mcf_top top_regfile top_combiner top_accept top_readout
CHANGED_KEPT_MODULES = $(filter-out $(CHANGED_MUTANT_MODULES) top_replay_buffer,$(basename $(notdir $(TOP_RTL) rtl/sync_cell.v rtl/ihp/clock_gate.v)))

.PHONY: mutants-changed
mutants-changed:
	mkdir -p build/mutants-changed
	{ echo 'include = ["signoff/mcf_top.toml"]'; \
	  for module in $(CHANGED_KEPT_MODULES); do \
		printf '[[mutants.keep]]\nmodule = "%s"\nreason = "unchanged since release 1.2"\n' $$module; done; \
	} > build/mutants-changed/mcf_top_changed.toml
	signoff run build/mutants-changed/mcf_top_changed.toml --only mutants -j 8 --out build/mutants-changed/run
