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
# project's own checks.

.PHONY: signoff signoff-station signoff-top
signoff: signoff-station signoff-top verify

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
