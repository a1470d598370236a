include = "signoff/mcf_top.limits.toml"
design = "designs/mcf_top.json"
patience = 3

# The routed station's views; the early check of a placed top takes the
# placed station's with -D station_views=build/pnr/mcf_station.
[vars]
station_views = "build/pnr/mcf_station/final"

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
lef = "$station_views/mcf_station.lef"
gds = "build/pnr/mcf_station/final.gds"
lib = { slow = "$station_views/mcf_station_slow.lib", typical = "$station_views/mcf_station_typ.lib", fast = "$station_views/mcf_station_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Budgets the specification leaves to the design: rst_n is timed like the hits
# because its release sets the window frame, the scan ports keep 40% of the
# period in functional mode, and the functional ports keep their budgets in
# shift mode.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "l1a_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ro_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts a transfer on apb_psel, and its handshake takes at least seven wait states, so the access phase has always begun when apb_pready rises"
