include = "signoff/mcf_station.limits.toml"
design = "designs/mcf_station.json"

[files]
synth = "build/synth/mcf_station/synth.v"
def = "build/pnr/mcf_station/final.def"
gds = "build/pnr/mcf_station/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_station.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf_station.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Partition budgets, derived in the design plan under Partition ports
[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
