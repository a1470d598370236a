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

# The station mask runs. The main bench holds the twelve runs that sign-off
# allows, so these stand apart.
[[extra_bench]]
top = "mcf_tb"
files = ["tb/mcf_model.sv", "tb/mcf_tb.sv"]
plusargs = ["+test=mask_each", "+test=mask_many", "+test=mask_change", "+test=mask_core_reset", "+test=mask_bridge_reset"]

# The specification's trigger latency
[[goal]]
figure = "bench_trigger_latency"
max = 58

# Deliberate faults: the combiner ignoring the mask, a readout that asks for
# each event only at its header, and the east window timer stepping from
# crossing 4 to 5 one slot late or one slot early must fail the bench, and a
# mask gate of the routed netlist with one input tied off must fail
# equivalence with the synthesis.
[[fault]]
patch = "tests/faults/mask_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_request_ahead.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/crossing_step_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/crossing_step_early.patch"
fails = "bench"

[[fault]]
name = "mask_gate_tied"
build = "python3 scripts/tie_mask_gate.py build/pnr/mcf_top/final.def"
fails = "equiv"

# The installed kit's own cell views, the same files that the flow's setup
# reads (make check-kit compares them)
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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
hold = { scan_en = 0, "u_station*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the stations' scan inputs, which the RTL ties, take the top's chains then, and are held at 0 here as scan_en = 0 leaves them unread"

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte-lane bits of the APB address are ignored, as the interface note's register map says"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the start of the clk_core chains, inserted with the scan chains after global placement"

# Crossings between pclk and clk_core, and the asynchronous resets (the plan,
# Clocks, resets and modes).
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_regfile.acknowledge"]
reason = "request and acknowledge of the bridge's four-phase handshake, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_bridge.u_core_flag.stage1", "u_bridge.u_core_flag.stage2"]
modes = ["func"]
reason = "the raw core reset clears the bridge's flag of a core in reset, a two-flop pclk synchronizer whose release follows rst_n"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.stage1", "u_apb_reset.u_sync.stage2"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_bridge.address", "u_bridge.write", "u_bridge.write_data"]
reason = "held by the bridge from before its request rises until the acknowledge; the register file registers them every cycle and acts on them only once its request synchronizer has passed the request, two or more cycles after they settled (bench runs registers and reset_apb)"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data", "u_regfile.error"]
reason = "held by the register file from its acknowledge until the next request; the bridge takes them behind its acknowledge synchronizer"

# Synthesis merges the combiner's station match vectors and recodes its group
# registers, which the register-by-register check cannot follow (these are
# the registers that it finds unmatched without this entry). The synthesized
# top is proved equal to the whole RTL by the equivalence checker, with the
# stations as black boxes (make eq-top, run by make signoff).
[[retimed]]
registers = ["u_combiner.match", "u_combiner.match_next", "u_combiner.group_count", "u_combiner.group_members", "u_combiner.group_size"]
reason = "synthesis merges the match vectors and recodes the group registers; make eq-top proves the synthesized top equal to the RTL"
