include = "signoff/mcf_top.limits.toml"
design = "designs/mcf_top.json"
patience = 3

[files]
synth = "build/synth/mcf_top/synth.v"
def = "build/pnr/mcf_top/final.def"
gds = "build/pnr/mcf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "mcf_station"
lef = "build/pnr/mcf_station/mcf_station.lef"
gds = "build/pnr/mcf_station/final.gds"
lib = { slow = "build/pnr/mcf_station/mcf_station_slow.lib", typical = "build/pnr/mcf_station/mcf_station_typ.lib", fast = "build/pnr/mcf_station/mcf_station_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
