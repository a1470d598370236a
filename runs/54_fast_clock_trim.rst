54: a fast-corner clock trim on the routed top
=============================================

Run 52 left the flat clk_core skew at the fast corner at 0.152 ns, 2 ps over
the design plan's target of 0.150 ns. This run closes it in the top's ECO,
on run 52's routed database, with the station of run 50 unchanged.

Cause
-----

The flat skew at the fast corner is the stations' latest register against
the top's earliest one. On sign-off's parasitics in run 52:

- The latest registers are in stations 2 and 3 (1.311 ns). Their clock pins
  arrive 16 ps after those of stations 0 and 1 at the fast corner (0.595
  against 0.579 ns) and 20 ps before them at the slow corner (1.254 against
  1.269 ns). The tree feeds stations 2 and 3 from one sg13g2_buf_16 whose net
  runs 1,516 um up and down the west strip, and stations 0 and 1 through a
  sg13g2_buf_1 on 57 um. Wire delay keeps more of its slow-corner value at
  the fast corner than cell delay, so the two branches trade places between
  the corners.
- The earliest registers are the gated entries of the readout merge
  (g_buffer[3] entries 1 and 2, g_buffer[1] entry 1) and of the accept
  buffer in the east strip (1.159 to 1.166 ns). At the slow corner the same
  registers arrive at 2.79 to 2.85 ns, near the top's mean (2.806 ns).

Trials on run 52's layout, each timed on sign-off's parasitics:

- A smaller or larger last balance buffer ahead of station 2: sg13g2_buf_8 is
  the fastest cell on the 73 fF clock pin (buf_16 +2 ps, buf_4 and buf_2
  +14 ps at the fast corner), so no resize moves stations 2 and 3 earlier.
- A buffer ahead of each early clock gate: the gate of the accept buffer's
  entry 0 also drives the top's latest register at the slow corner (2.895
  ns), and the early registers of g_buffer[1] entry 1 share their gate with
  registers at 2.855 ns, so a whole gate cannot move.
- A smaller driver on one clock leaf moves only that leaf. On the first
  leaves tried it added 2 to 25 ps at the fast corner and about twice that at
  the slow one, and the wires stay as they are, so the step can be timed on
  the extracted wires before it is kept.

Fix
---

The top's ECO (flow/mcf_top/eco.tcl, trim_clock_drivers) now ends its clock
edits with a trim. It finds the top's earliest register at the fast corner
and makes one driver on its clock path one size smaller (sg13g2_buf_16 down
to sg13g2_buf_1), trying the leaf driver first and up to four drivers up the
path. A step is kept if that register moves later, the top's latest register
at the slow corner stays within 0.02 ns of where it started, the clock pins
on the resized net stay under 0.12 ns of slew at the typical corner
(sign-off's limit is 0.150 ns), and the top's own skew stays within its
targets. The trim stops at a flat estimate of 0.14 ns, 0.01 ns under the
target, and ends on the best state it reached. It reads late arrivals
without derates, as the clock report does, and reads the constraints again
afterwards. The stations' latest register is estimated from each clock pin's
arrival and the largest clock tree path of the station's view.

.. code-block:: text

   eco: 21 clock leaf buffers ahead of 152 registers early at both corners, top's mean arrival 2.794 ns (slow) and 1.182 ns (fast)
   eco: trim clkbuf_leaf_5__00814_ sg13g2_buf_4 -> sg13g2_buf_2, flat skew at the fast corner 0.1502 ns
   eco: trim clkbuf_0__00814_ sg13g2_buf_8 -> sg13g2_buf_4, flat skew at the fast corner 0.1485 ns
   eco: trim clkbuf_leaf_0__00815_ sg13g2_buf_8 -> sg13g2_buf_4, flat skew at the fast corner 0.1459 ns
   ...
   eco: trim clkbuf_leaf_36_clock_root_clk_core2 sg13g2_buf_4 -> sg13g2_buf_2, flat skew at the fast corner 0.1400 ns
   eco: trim made 19 clock drivers smaller, flat skew at the fast corner 0.150 -> 0.140 ns, top's latest register at the slow corner 2.925 -> 2.926 ns
   [INFO RSZ-0032] Inserted 175 hold buffers.
   eco: 0 router violations, 0 antenna violations

The trim takes under a second a step. The ECO run again from the same
routed database gave the same DEF, byte for byte.

Figures
-------

Sign-off passed at the top with ``--record``:

.. code-block:: text

   SIGNOFF PASS mcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Project clock report on sign-off's parasitics:

.. code-block:: text

   flat          21577 registers, insertion delay 1.166 to 1.311 ns (mean 1.260), skew 0.145 ns
   offset of the top's mean arrival from the stations' at fast: -0.077 ns (target 0.150 ns)
   CLOCK REPORT PASSED

=================================== ============= =============
figure                              run 52        run 54
=================================== ============= =============
flat skew, slow / fast              0.255 / 0.152 0.259 / 0.145
top skew, slow / fast               0.225 / 0.088 0.228 / 0.081
top clk_core insertion, slow        2.670 to      2.671 to
                                    2.895 (2.806) 2.899 (2.809)
top clk_core insertion, fast        1.159 to      1.166 to
                                    1.247 (1.195) 1.247 (1.195)
offset, slow / fast                 +0.079 /      +0.081 /
                                    -0.077        -0.077
top setup, slow                     +0.940 ns     +0.939 ns
top hold, fast                      +0.079 ns     +0.079 ns
top hold delay cells                1,511         1,529
top placed cells                    19,371        19,389
top cell area                       375,301 um2   375,280 um2
top clock tree cell area            13,218 um2    13,064 um2
top power                           81.42 mW      81.42 mW
sign-off clock-pin slew (typical)   94.6 ps       105.0 ps
=================================== ============= =============

Times are in ns, means in parentheses. The flow's own extraction read the
flat skew at the fast corner as 0.139 ns, 6 ps under sign-off's.

Other checks on this layout
---------------------------

- Flat timing passes at both corners in both modes: setup +0.714 ns (slow,
  func), hold +0.077 ns between registers (fast). With the ports it reads
  -0.016 ns of hold at the fast corner, from the flat mean arrival, as in run
  52 (-0.032 ns there).
- make handoff-timing: worst port hold +0.026 ns (trig_word[0], fast), worst
  port setup +1.450 ns (rst_n, slow); common-path credit up to 0.197 ns at
  the slow corner and 0.095 ns at the fast one.
- make liberty-views: 1892 arcs a mode and corner, largest difference
  -5.6 ps (scan_out[3], slow).
- Scan shift (4,661 and 27,256 bits, 0 mismatches), four-state reset (0
  unknown), reference comparison (4,119 cycles, 0 differ), strict antenna (0
  markers), hit-list bench and kit check: pass.
- Flow against sign-off on the top, 100 worst endpoints a check and corner,
  flow minus sign-off: setup slow largest -0.140 ns (most optimistic
  -0.016), hold slow +0.010 ns at most, setup fast 0.000, hold fast +0.005
  ns at most. The ECO margins of 0.03 ns still cover them.
- The station's timing views are written one corner a session (views and
  finish stages); its fast view gives 0.176 ns of clock-to-output on
  rec_first at the smallest load, against 0.425 ns in the slow view.

Hold delay cells
----------------

The trim's later clocks at the readout entries took 18 more hold cells in
the ECO (175 against 157). The top's rise from release 1.0 (844 cells) is
still not explained in full. The stage logs give where the cells go in:

============ ================================== ==================================
stage        run 44 (0.1.3)                     run 54 (0.1.4)
============ ================================== ==================================
clock tree   177 endpoints, worst -0.044 ns,    357 endpoints, worst -0.154 ns,
             84 hold buffers                    353 hold buffers
global route 630 endpoints, worst -0.202 ns,    629 endpoints, worst -0.182 ns,
             total -69.8 ns, 638 hold buffers   total -9.2 ns, 979 hold buffers
ECO          none                               22 endpoints, 175 hold buffers
============ ================================== ==================================

At the global route the repair now spends about 1.5 cells an endpoint on a
total miss about an eighth of run 44's, and the worst ends behind the tree are
the hit inputs' first registers (u_input.hit_data_q). Why the repair picks
more and smaller cells was not found.

Not checked
-----------

- The trim bounds the slew only at the clock pins of each resized net. Sign-off's
  clock check, which passed, read 105.0 ps at the typical corner over the
  whole tree.
- The stations' branch of the tree, which causes most of the skew at the
  fast corner, is unchanged. A trunk that gives all four stations the same
  wire and cells was not tried.
