66: the top's tree of larger buffers, and the ECO's clock figures on the clock report's measure
=================================================================================================

Run 65's top met every sign-off check, but the project's clock report read
a flat clk_core skew of 0.154 ns at the fast corner on sign-off's
parasitics, against the design plan's 0.150 ns (Clock distribution). The
stations' earliest registers arrived at 1.029 ns and the top's latest at
1.183 ns. The top's own skew there was 0.122 ns, its latest registers
behind the inverters of gated clocks and sg13g2_buf_2 leaves.

Cause
-----

The tree stage's estimate against the routed wires, on run 65's own
layout (each register's late arrival without derates, the tree stage's
estimate from the extraction rules against the detailed route's
extraction, less the mean shift of 0.212 ns at the slow corner and
0.048 ns at the fast one):

================ ============== ======== ============ ============
leaf driver      behind a gate  registers slow, mean   fast, mean
================ ============== ======== ============ ============
sg13g2_buf_1     no             13       +0.056 ns    +0.023 ns
sg13g2_buf_8     yes            48       +0.049 ns    +0.026 ns
sg13g2_inv_2     yes            284      +0.026 ns    +0.015 ns
sg13g2_buf_2     no             787      +0.025 ns    +0.013 ns
sg13g2_buf_4     no             127      +0.009 ns    +0.007 ns
sg13g2_inv_8     yes            169      -0.014 ns    -0.011 ns
sg13g2_inv_4     yes            1,818    -0.015 ns    -0.008 ns
================ ============== ======== ============ ============

The top's own skew was 0.126 ns (slow) and 0.080 ns (fast) at the tree
stage and 0.282 and 0.141 ns after detailed routing. Registers behind cells
of drive 1 and 2 and behind the sg13g2_inv_2 leaves of gated branches came
out latest. The ECO stage's trim took
the top's earliest register as the low end of the flat span, so on the
flow's extraction it read 0.126 ns and did nothing, and it could only make
the top's earliest register later. Its balance read the top's registers
midway between their early and late arrivals with the derates on, where
the clock report reads late arrivals without them.

Trials
------

Each trial rebuilt the top from its placement (run 65's) with the station
of release 1.2. The flat figures are the project's clock report script on
the flow's own extraction after the ECO stage, with the station's sign-off
parasitics; on run 65's layout it reads 0.288 ns (slow) and 0.154 ns
(fast), the latter as on sign-off's.

======================================== ============= ============= ======================================
tree and ECO                             top skew      flat skew     notes
                                         slow / fast   slow / fast
======================================== ============= ============= ======================================
run 65: builder's cells, run 65's ECO    0.256 / 0.125 0.288 / 0.154 misses at fast
leaves at 60 ps slew, run 65's ECO       0.228 / 0.126 0.260 / 0.136 detailed route 618 s (run 65: 64 s);
                                                                     station pins 16 ps apart
buffers 4/8/16, run 65's ECO             0.183 / 0.096 0.194 / 0.149 offset at fast +0.055 ns; 1 ps under
buffers 4/8/16 and inverters 4/8/16      1.118 / 0.783 1.118 / 0.783 the ECO moved one late single-register
                                                                     leaf beside its branch's driver, and
                                                                     a register came 1.0 ns late
buffers 4/8/16, ECO figures as below     0.192 / 0.155 0.376 / 0.155 one gated branch (the router's lane 0
                                                                     data, 32 registers) 0.1 ns after the
                                                                     top's mean at fast; no resize helps
                                                                     behind its gate of drive 1
builder's cells, ECO as below            0.256 / 0.138 0.288 / 0.187 misses at fast
leaves at 60 ps slew, ECO as below       0.231 / 0.125 0.279 / 0.125 detailed route 598 s; one capacitance
                                                                     violation after the ECO
buffers 4/8/16, leaves at 60 ps, ECO as  0.150 / 0.112 0.252 / 0.112 this run's layout; detailed route
below                                                                52 s
======================================== ============= ============= ======================================

Three other edits were tried on the routed tree and not kept:

- The router's own repair of a routed clock tree, in the ECO stage with a
  skew bound of 0.08 ns: it undid its round on clk_core, whose skew with
  the stations' pins went from 346 to 469 ps.
- Every leaf later than the top's mean by the leaf lag at both corners
  taking its clock one level up: 146 leaves moved, the flow's flat figure
  went to 0.449 / 0.365 ns, and hold at the fast corner to -0.096 ns.
- Late clock gates and leaves taking their clock one level up where that
  brings them nearer the mean: 25 taps of 314 registers moved, and the
  detailed router ended with 1,270 violations.

Fix
---

- The top's tree is built of sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16
  alone, and its leaves aim at 60 ps of slew (flow/mcf_top/clock.tcl; the
  tree stage's hook passes both, 82bf8a9).
- The balance judges by the clock report's measure: late arrivals without
  derates, each station's registers spanning its pin's arrival plus its
  view's smallest and largest clock tree paths at the pin's slew. On this
  layout the views' paths came within 0.022 ns of the stations' registers
  on the flow's extraction (slow 2.513 to 2.742 ns against 2.528 to
  2.720 ns; fast 1.053 to 1.143 ns against 1.071 to 1.137 ns).
- The trim's flat figure includes the stations' earliest registers. It
  works on the end of the flat span at the fast corner that lies in the
  top, sizes a driver on that register's clock path one size either way,
  and runs ahead of the balance (b77c59b).

On this layout the ECO put 17 leaf buffers ahead of 100 early registers
(run 65: 81 ahead of 551), the trim resized four drivers of gated branches
(0.205 to 0.203 ns on its figure before the balance), and the balance put
two stages ahead of the stations. The station is release 1.2's, and its DEF
equals release 1.2's digest.

The layout was built twice by ``make finish-station finish-top`` at commit
b77c59b, on two machines, and once more with the detailed router at 5
threads instead of 8: the top's DEF after the ECO stage had the digest
592b0ea78692157aaf267a4a67ce3e27 each time, and its final DEF
350cf05e3e63d27bc8a47212ba351d5f. The station's DEF is
b27c4ca89dfbf1c05f50dd3467bf8a51, release 1.2's.

Sign-off
--------

Both levels pass sign-off with ``--record`` (commit 7ba9267; excerpts
66_signoff_station.txt and 66_signoff_top.txt), and ``signoff run
--release``, each level with its own ``--out``, gives SIGNOFF PASS at
both: the station with 30 checks, the top with 32 (excerpt
66_release.txt). ``signoff/pending`` holds no row.

========================================== ============================= =============================
figure                                     run 65                        run 66
========================================== ============================= =============================
top verdict                                SIGNOFF PASS, 31 passed       SIGNOFF PASS, 31 passed
top cells placed                           18,681                        18,398
top clock tree cells                       725 (buffers of drive 1 to    801 (sg13g2_buf_4 105,
                                           16, inverters of drive 1 to   sg13g2_buf_8 587,
                                           16)                           sg13g2_buf_16 109)
top setup slow / hold fast                 +0.684 / +0.027 ns            +0.976 / +0.030 ns
worst setup path                           hit_data_q[59] to             request_address[6] to
                                           u_router.g_lane[5].data[5]    read_data[3]
worst hold path                            hit_data[99] to               hit_data[147] to
                                           hit_data_q[99]                hit_data_q[147]
flat setup / hold, between registers       +0.683 / +0.033 ns            +0.974 / +0.058 ns
flat hold with the ports, fast             -0.003 ns                     +0.024 ns
skew top, slow / fast                      0.241 / 0.122 ns              0.140 / 0.113 ns
skew flat, slow / fast                     0.275 / 0.154 ns              0.265 / 0.113 ns
offset top against stations, slow / fast   -0.081 / +0.047 ns            -0.097 / +0.012 ns
pclk skew, slow / fast                     0.297 / 0.211 ns              0.079 / 0.069 ns
power, block / top cells                   67.84 / 11.68 mW              69.04 / 12.88 mW
sign-off's clock group, top                3.32 mW                       4.50 mW
IR drop, top                               0.12% (1.47 mV)               0.10% (1.21 mV)
wire length, top                           1.947 m                       1.945 m
hand-off port hold, fast, no credit        +0.024 ns (trig_word[50])     +0.033 ns (apb_paddr[8])
========================================== ============================= =============================

The skew and flat figures are the project's clock report and flat timing
on sign-off's parasitics (``make verify``). The station's figures are run
65's: setup +1.090 ns, hold +0.082 ns, 14.04 mW, skew 0.192 / 0.066 ns.

Run 65's clock group was read on run 65's layout rebuilt from commit
3a16ec5 (final DEF 3a5c85f7735116c8c1e774e53562f75f, run 65's digest),
with sign-off's power check alone at each level; its top figure, 11.68 mW,
is the one that run 65's sign-off gave. The larger tree costs 1.18 mW in
the clock group, 1.7% of the block's figure.

Checks
------

Every project check of ``make signoff`` passed on this layout (excerpt
66_checks.txt): the station's start check, ``make eq-top``, ``make
eq-mutants``, the strict antenna check (0 markers, 12 on the bad case), the
hand-off views and their port timing (credit at most 0.160 ns slow and
0.034 ns fast), the top's timing views against the routed netlist (largest
difference 6.0 ps), the hit-list wrapper, the port checks, the wrap bench,
the kit check and ``make verify``: scan shift, four-state reset, the sky130
references at STATION_MASK 0, with station 1 masked and of release 1.0,
flat timing, and the clock report, which passes at both corners.

Fresh clone
-----------

``git clone`` of commit a8cbf81 into an empty folder, and ``make signoff``
under ``env -i`` with an empty HOME and no build folder: 2,556 s, exit 0
(excerpt 66_fresh_clone.txt). The DEFs are identical to this run's (top
350cf05e3e63d27bc8a47212ba351d5f, station
b27c4ca89dfbf1c05f50dd3467bf8a51). Both levels give SIGNOFF PASS; the
sign-off command lists its lock check as not applicable in that folder.
Every project check passed, the clock report at both corners among them
(flat 0.265 / 0.113 ns).

Not done
--------

- ``make mutants-changed`` was not run; the top's mutant 91 stays a
  survivor without a proof, as in run 65.
- The typical corner's clock arrivals were not measured.
- The ECO's move of a late leaf beside its branch's driver is not timed
  after the move; it moved none here, but moved one in the trial with
  inverters of drive 4 to 16 and left a register 1.0 ns late.
