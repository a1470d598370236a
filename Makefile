# Rhodizite-MCF build

.PHONY: all
all: place-station place-top

-include tools/*.mk
-include flow/*.mk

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
# Every level from the RTL to GDS, the whole sign-off run of each (the
# station first, since the top's levels check reads its run), then the
# hand-off views and the project's own checks. Each check runs even when one
# before it fails, and the target fails if any did.
SIGNOFF_CHECKS = antenna-strict handoff handoff-timing liberty-views sim-hitlist port-checks sim-wrap check-kit verify

.PHONY: signoff signoff-station signoff-top
signoff: signoff-station signoff-top
	@status=0; for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "CHECK FAILED: $$check"; status=1; }; \
	done; exit $$status

signoff-station: finish-station
	signoff run signoff/mcf_station.toml -j 8

signoff-top: signoff-station finish-top
	signoff run signoff/mcf_top.toml -j 8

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
antenna-strict: $(PNR_DIR)/mcf_top/final.gds scripts/strict_antenna_deck.py scripts/antenna_bad_case.py scripts/count_markers.py
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	python3 scripts/strict_antenna_deck.py $(KIT_DECK_DIR) $(ANTENNA_DIR)/strict.drc
	klayout -b -r scripts/antenna_bad_case.py -rd cells=$(KIT_CELL_GDS) -rd out=$(ANTENNA_DIR)/bad.gds
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_DIR)/bad.gds) -rd topcell=antenna_bad \
		-rd report=$(abspath $(ANTENNA_DIR)/bad.lyrdb) > $(ANTENNA_DIR)/bad.log 2>&1
	python3 scripts/count_markers.py $(ANTENNA_DIR)/bad.lyrdb some "bad case"
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(PNR_DIR)/mcf_top/final.gds) -rd topcell=mcf_top \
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
