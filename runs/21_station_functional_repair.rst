21: setup repair behind the tree in the functional mode
=======================================================

Run 20 spent its setup repair behind the tree on paths from test_mode through
the reset bypass to the reset pins of the totals and the sweep. Sign-off never
times these, because both modes hold test_mode by case analysis. The repair
resized 1,470 cells, and its worst endpoint was one of them, at
a WNS of -0.700 ns, TNS of -458.5 ns over 1,838 endpoints, the worst at
u_totals.g_slot[4].valid's RESET_B (the repair's table row is in
tools/logs/21_station_repair.txt).

The flow now reads its constraints after the tree and holds scan_en and
test_mode at 0 for setup repair, which is then the functional mode. For hold
repair both are set free again, so that the scan links and the reset bypass,
which the shift mode times, are padded in the same pass. Buffer removal is
left out of setup repair, as in the placement repair, because it can drive
scan links through inverter pairs.

The placement under this run also changed, since setup repair with a 0.1 ns
margin now runs before detailed placement (+1.39 ns with ideal clocks, where
run 20 started from +0.45 ns). The figures below therefore compare the two
runs as a whole and do not isolate the repair mode.

=============================== ============= =============
figure                          run 20        run 21
=============================== ============= =============
clock buffers                   843           886
setup repair behind the tree    1,470 resized no violation
hold buffers behind the tree    135           125
hold buffers on global routes   318           48
overflow                        0             0
router violations, first pass   181           221
router violations, end          0             0
antenna jumpers and diodes      31 and 4      26 and 4
setup, slow, extracted          +1.248 ns     +1.064 ns
hold, fast, extracted           +0.071 ns     +0.071 ns
hold, slow, extracted           +0.260 ns     +0.242 ns
=============================== ============= =============

The stages took 10.8 s (clock tree), 3.0 s (global route), 3.2 s (detailed
route, 8 threads) and 1.8 s (finish), each under 0.5 GB.

The shift mode's hold is covered by the repair but was not reported by the
flow. The sign-off run of this layout is run 22.
