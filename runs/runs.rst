Runs
====

Each row is one run of the flow that decided something. Figures are at
slow_1p08V_125C in func mode, with 5% derates and 0.3 ns setup uncertainty,
unless the record says otherwise. Placed figures use estimated wires and ideal
clocks. "n/a" marks a stage that the run did not reach. The record of each run
gives the paths behind its figures. Hold from the clock tree on is the worst
of all corners; the record names its corner.

===== ============================ ============ ======= ========= ========= ======== ====== =========== ================
run   level                        stage        WNS ns  TNS ns    hold ns   overflow DRC    cells       cell area um2
===== ============================ ============ ======= ========= ========= ======== ====== =========== ================
01    mcf_station, N_SLOTS 6 to 12 synthesis    n/a     n/a       n/a       n/a      n/a    16,659 to   n/a
                                                                                            24,699
02    mcf_station                  synthesis    -0.642  -19.0     n/a       n/a      n/a    17,783      345,834
03    mcf_top                      synthesis    +1.24   0         n/a       n/a      n/a    12,261      236,292
04    mcf_station                  placement    +1.128  0         -0.309    n/a      n/a    21,533      n/a
05    mcf_top                      placement    -5.90   -220.5    n/a       n/a      n/a    n/a         n/a
10    mcf_station                  placement    +0.446  0         -0.408    n/a      n/a    21,849      448,407
10    mcf_top                      placement    -0.082  -0.082    +0.087    n/a      n/a    15,678      321,953
11    mcf_station                  placement    +1.392  0         -0.375    n/a      n/a    22,026      444,671
11    mcf_top                      placement    +0.589  0         +0.087    n/a      n/a    16,034      329,669
12    mcf_top, landing fixed       placement    -2.809  -260.8    +0.087    n/a      n/a    17,999      353,314
12    mcf_top, both ends fixed     placement    -4.796  -425.9    +0.088    n/a      n/a    20,243      380,505
20    mcf_station                  finish       +1.25   0         +0.07     0        0      n/a         n/a
24    mcf_station                  sign-off     +0.774  0         +0.059    0        0      n/a         n/a
25    mcf_station                  sign-off     +0.774  0         +0.059    0        0      23,117      464,018
26    mcf_station                  sign-off     +0.774  0         +0.059    0        0      23,117      464,018
30    mcf_top                      clock tree   +0.459  0         +0.051    n/a      n/a    n/a         n/a
30    mcf_top                      global route n/a     n/a       n/a       24,820   n/a    n/a         n/a
30    mcf_top, trial floorplan     finish       -1.153  -2.306    -0.007    0 short  0      n/a         n/a
31    mcf_top, router fence        global route n/a     n/a       n/a       31,723   n/a    n/a         n/a
31    mcf_top, hit pins bit by bit global route n/a     n/a       n/a       670      n/a    n/a         n/a
31    mcf_top                      placement    +2.653  0         +0.091    n/a      n/a    n/a         n/a
31    mcf_top                      global route +0.161  0         +0.044    0 short  n/a    n/a         n/a
31    mcf_top                      detail route -0.368  -0.889    -0.037    0        0      n/a         n/a
31    mcf_top, ECO margin 0.6 ns   ECO          +0.646  0         +0.042    0        0      n/a         n/a
31    mcf_top, ECO margin 0.6 ns   sign-off     +0.040  0         +0.065    0        0      19,202      373,050
31    mcf_top                      ECO          +1.068  0         +0.042    0        0      n/a         n/a
31    mcf_top                      sign-off     +0.573  0         +0.065    0        0      19,201      373,003
32    mcf_station, run 26 layout,  finish       +0.725  0         +0.058    n/a      n/a    n/a         n/a
      extraction by corner
32    mcf_top, run 31 layout,      finish       +0.558  0         +0.059    n/a      n/a    n/a         n/a
      extraction by corner
40    mcf_station                  ECO          +0.915  0         +0.053    0        0      22,893      461,819
40    mcf_station                  sign-off     +0.975  0         +0.053    0        0      22,893      461,819
40    mcf_top                      global route +1.426  0         +0.012    0 short  n/a    n/a         n/a
40    mcf_top                      ECO          +0.821  0         +0.033    0        0      18,711      367,920
40    mcf_top                      sign-off     +0.911  0         +0.034    0        0      18,711      367,920
41    mcf_station, fresh clone     sign-off     +0.975  0         +0.053    0        0      22,893      461,819
41    mcf_top, fresh clone         sign-off     +0.911  0         +0.034    0        0      18,711      367,920
42    mcf_station, kit's own cell  sign-off     n/a     n/a       n/a       n/a      n/a    n/a         n/a
      views
42    mcf_top, kit's own cell      global route n/a     n/a       n/a       2,101    n/a    n/a         n/a
      views                                                                 short
42    mcf_station, kit's grid      sign-off     +0.975  0         +0.053    0        0      22,893      461,819
42    mcf_top, kit's grid          sign-off     +1.061  0         +0.044    0        0      18,708      366,672
43    mcf_top, buf_8 balance       sign-off     +1.254  0         +0.069    0        0      18,705      369,007
44    mcf_station                  sign-off     +0.975  0         +0.053    0        0      22,893      461,819
44    mcf_top, ECO electrical      sign-off     +1.258  0         +0.068    0        0      18,706      369,022
      repair
45    mcf_station, fresh clone     sign-off     +0.975  0         +0.053    0        0      22,893      461,819
45    mcf_top, fresh clone         sign-off     +1.258  0         +0.068    0        0      18,706      369,022
47    mcf_station, kit's own cell  sign-off     +0.938  0         +0.054    0        0      23,056      459,930
      views (0.1.4)
47    mcf_top, kit's own cell      ECO          +1.115  0         +0.057    0 short  0      n/a         n/a
      views, clock roots
48    mcf_top, every port buffer   global route n/a     n/a       n/a       287      n/a    n/a         n/a
      on its pin                                                            short
49    mcf_top, far port buffers    ECO          +1.386  0         +0.051    0 short  0      19,443      363,025
50    mcf_station, constraints     sign-off     +0.712  0         +0.069    0        0      23,064      459,981
      read on the global routes
50    mcf_top, constraints read on ECO          +1.187  0         +0.057    0 short  0      19,311      366,935
      the global routes
51    mcf_top, output hold for the sign-off     +1.233  0         +0.089    0        0      19,421      367,741
      hand-off
52    mcf_top, clock balance on    sign-off     +0.940  0         +0.079    0        0      19,371      375,301
      both corners
53    mcf_station, fresh clone     sign-off     +0.712  0         +0.069    0        0      23,064      459,981
53    mcf_top, fresh clone         sign-off     +0.940  0         +0.079    0        0      19,371      375,301
54    mcf_top, fast-corner clock   sign-off     +0.939  0         +0.079    0        0      19,389      375,280
      trim
55    mcf_station, fresh clone     sign-off     +0.712  0         +0.069    0        0      23,064      459,981
55    mcf_top, fresh clone         sign-off     +0.939  0         +0.079    0        0      19,389      375,280
59    mcf_station, clock gates     sign-off     +1.090  0         +0.082    0        0      22,317      457,833
59    mcf_top, clock gates         sign-off     +0.314  0         +0.083    0        0      19,283      361,897
60    mcf_top, hold repair         sign-off,    +0.754  0         +0.031    0        n/a    n/a         n/a
      at its cause                 part
61    mcf_station, same DEF, new   sign-off     +1.090  0         +0.082    0        0      22,317      457,833
      GDS
61    mcf_top, station trunk       sign-off     +1.595  0         +0.040    0        0      17,808      346,231
62    mcf_station, release 1.2's   sign-off     +1.090  0         +0.082    0        0      22,317      457,833
62    mcf_top, station mask ECO    sign-off     +1.053  0         +0.036    0        0      17,978      348,380
63    mcf_top, ECO with the        sign-off     +0.458  0         +0.031    0        0      17,983      348,430
      start's wires held (trial)
64    mcf_top, ECO with the        sign-off     +0.255  0         +0.036    0        0      17,992      348,505
      start's wires held
      (release 1.3)
65    mcf_station, release 1.2's   sign-off     +1.090  0         +0.082    0        0      22,317      457,833
65    mcf_top, whole flow, the     sign-off     +0.684  0         +0.027    0        0      18,681      355,053
      readout asking ahead
      (release 1.4)
66    mcf_station, release 1.2's   sign-off     +1.090  0         +0.082    0        0      22,317      457,833
66    mcf_top, tree of buffers of  sign-off     +0.976  0         +0.030    0        0      18,398      360,842
      drive 4 to 16, ECO on the
      flat clock skew (release
      1.4)
===== ============================ ============ ======= ========= ========= ======== ====== =========== ================

Runs 33 (what the added cells are), 34 (the surviving mutants), 46 (the
top's timing views against the routed netlist) and 56 (where the power of
release 1.1 goes) placed or routed nothing and have records but no rows.
Runs 57 (a trunk of its own for the stations' clock pins) and 58 (where the
top's hold cells come from) are scratch trials from run 54's placement, and
their records give their figures. Runs 47 to 50 share one record,
and runs 51 and 52 another.
The station of run 50 is release 1.1's station, and runs 51, 52 and 54
reuse it. Run 60 ran sign-off's slack, electrical, clocks and power
checks alone, and its clock report failed the flat skew; its record gives
why. Run 61 is release 1.2, and its record also lists the trials of the
station trunk, which are not rows.
Run 62 is release 1.3: the station mask ECO on release 1.2's top, with
release 1.2's station unchanged; its record also gives the layouts of the
ECO that were tried before it. Run 63 routed run 62's edit again among
release 1.2's own wires, as a trial. Run 64 found why run 63's clock came
later, mended the held-wire stage, and is release 1.3; it replaces run 62's
layout. Run 65 is release 1.4: the readout asks the stations
ahead, the station mask is part of the RTL, and the top is built by the
whole flow, with release 1.2's station unchanged. Run 66 builds release
1.4's top again, to run 65's placement, with a clock tree of larger buffers and an ECO
that balances and trims by the flat clock skew, which run 65 missed at the
fast corner; it replaces run 65's top layout. Its record also lists the
trials of the tree and the ECO, which are not rows.
Run 67 rebuilt run 66's layout unchanged and ran sign-off on it with the
bench's new accepts of the current and next crossing in every slot of the
orbit run and two more sign-off faults; it has a record but no row, as its
figures are run 66's.
