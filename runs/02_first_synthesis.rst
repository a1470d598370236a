02, 03: first synthesis of both levels
======================================

Both levels were synthesized from the flow constraints, which leave scan_en
and test_mode free, on slow_1p08V_125C with the technology LEF for wire
estimates. The top takes mcf_station as a black box.

============ ======= ======= ================== ================== ==============
level        cells   flops   flop area um2      other area um2     clock gates
============ ======= ======= ================== ================== ==============
mcf_station  17,783  4,579   224,325            121,510            176
mcf_top      12,261  3,090   151,375            84,917             47
============ ======= ======= ================== ================== ==============

The four stations and the top together hold 4 x 17,783 + 12,261 = 83,393
cells before scan, clock tree and repair. The top comes within the 13,000-cell
estimate. It has 3,090 flops against the plan's 1,950, mostly the landing
registers of the record beats and the four replay buffers.

With ideal clocks and wires by fanout, the station's worst path is in the
labeling loop, u_sweep.parent[31] to u_sweep.parent[46], at -0.642 ns (TNS
-19.0 ns). The synthesis tool's own layout estimate meets the clock with
0.04 ns to spare, on u_frame.slot[3] to u_sweep.lo[36]. Synthesis trades
slack for area here: the same RTL met 8.48 ns at 17,771 cells, so the loop has
about 1.5 ns of margin before placement.

The top's estimate missed by 0.24 ns on one path, presetn to
u_bridge.prdata[0]/RESET_B, which the constraints bound at 9.0 ns. OpenSTA on
the same netlist gives that path 8.77 ns of slack, so the tool's estimate is
wrong for it. The next worst is u_input.hit_data_q[25] to
u_router.lane_data[112] at +1.24 ns.

The sky130 reference netlist of the whole design has 66,970 cells with 21,062
flops, 751 clock gates and 16 SRAM macros. Its timing is not judged.
