58: where the top's hold cells come from
=======================================

Release 1.1 has 1,529 hold cells at the top against 844 in release 1.0. Run
55 counts 353 put in at the tree stage, 979 at global route and 175 in the
ECO. We reran the tree and global route stages from run 54's placement in a
scratch folder, with the routed station's views of run 50, and got the same
counts (367 by the end of the tree stage, 1,354 by the end of global route).
Before each hold repair the failing paths at the fast corner were written
out and sorted by endpoint and cause, and the routed database of run 54
(10_droute, before the ECO) was timed on the flow's extraction.

Paths at the tree stage
-----------------------

357 endpoints are under the 0.05 ns margin, 205 of them failing. 239 are
the hit inputs' first registers (u_input.hit_data_q), 25 the bridge's write
data, 10 l1a_bx_q and 8 hit_valid_q. All of these start at an input port.
The worst:

.. code-block:: text

   Startpoint: hit_data[95] (input port clocked by clk_core)
   Endpoint: u_input.hit_data_q[95]$_DFF_PP0_
     1.1935 ^ u_accept.landed_bunch[7]$_DFF_PP0_/CLK   (reference, early)
     1.2340 v u_input.hit_data_q[95]$_DFF_PP0_/D       (port buffer only)
     1.4304 ^ u_input.hit_data_q[95]$_DFF_PP0_/CLK     (capture, late)
     0.0500   clock uncertainty
     0.0000   clock reconvergence pessimism
    -0.0923   library hold time
    -0.1541   slack (VIOLATED)

The input delay counts from the reference register, the register nearest
the mean arrival (u_accept.landed_bunch[7] in the east strip). The 0.237 ns
between the reference's early arrival and the capture's late arrival is:

=========================================== ========
part                                        ns
=========================================== ========
the 5% derates on both whole clock paths    0.131
capture register after the reference        0.106
=========================================== ========

The common path is the root buffer and the first tree buffer, and an input
port gets no credit for it (the reconvergence line reads 0). With the hold
uncertainty (0.05 ns), the flow's margin (0.05 ns) and the flop's hold
(-0.092 ns), a hit input needs about 0.14 ns of data delay even where its
register arrives with the reference, and the port buffer gives 0.04 ns. So
every hit input takes a cell, and those behind late leaves take two. The
derate term grows with insertion delay, which the tree takes from the
stations' largest clock tree path: the top's registers arrive at 1.30 ns at
the fast corner on the estimate.

Paths at global route
---------------------

629 endpoints are under the margin: 233 hit_data_q (worst -0.182 ns), 228
combiner landing registers fed by the stations (worst -0.023 ns), and
smaller groups. The worst path, with the same path on run 54's routed
wires:

================================= ============= =============
hit_data[212] to hit_data_q[212]  global route  extracted
================================= ============= =============
reference clock, early            1.503         1.102
capture clock, late               1.971         1.238
hold cells on the path            1             4
slack                             -0.182        +0.558
================================= ============= =============

The global-route estimate makes the top's tree late and uneven. Over the
top's 3,261 registers, late arrivals without derates:

=============================== ============= =============
estimate                        mean          skew
                                slow / fast   slow / fast
=============================== ============= =============
placement (tree stage)          2.706 / 1.301 0.097 / 0.150
global route                    3.262 / 1.636 0.436 / 0.400
flow's extraction, run 54       2.822 / 1.200 0.241 / 0.108
global route, extraction rules  2.607 / 1.194 0.184 / 0.087
=============================== ============= =============

The estimate takes each clock net's global route, one gcell longer a wire,
and prices it with the per-layer values of the kit's RC script. One leaf
net of the hit registers (clknet_leaf_64) shows both: 338 um of global
route and 0.065 pF of wire on the estimate, against 244 um and about
0.020 pF on the extraction. The stations' pins, which hang on a few long
trunk nets, move far less than the top's leaves, so the estimate also
opens an offset between them (+0.31 ns at the slow corner), and the
combiner's landing registers fail with it.

On run 54's routed wires, 851 endpoints carry hold cells, 1,282 cells on
their worst paths at the fast corner. 1,013 of those could go with 0.05 ns
left at both corners (1,074 with 0.03 ns), counting each endpoint's worst
path alone.

The repair also pads ends that meet the margin. With the estimate taken
from the extraction rules, 6 endpoints were under 0.05 ns at global route,
all above 0 ns, and the repair still put 737 cells in. With the repair's
option to pad only the ends that miss the margin, it put in 6.

Trials
------

The estimate from the extraction rules is the router's own command and
would go into a hook under tools/, read at the global route stage. The
trials ran it in a scratch copy of the flow, from run 54's tree stage.

=============================== ===== ====== ===== ===== ======== ========
trial                           tree  global ECO   total hold     setup
                                stage route                fast     slow
=============================== ===== ====== ===== ===== ======== ========
release 1.1 (run 54, sign-off)  367   987    175   1,529 +0.079   +0.939
estimate from extraction rules  367   737    308   1,412 +0.083   +0.903
the same, missed ends only      367   6      984   1,357 +0.079   +1.034
=============================== ===== ====== ===== ===== ======== ========

Slacks of the trials are the flow's after the ECO, in ns.

Better estimates at global route save 250 cells there, and the ECO then
puts back about half of them on the extracted wires, 117 fewer in all. The
second trial stops the global route repair from padding ends that meet the
margin, and the ECO's repair, with the same default, then pads them on the
extracted wires instead. No constraint, budget or margin was changed in
either trial. Whether the repair's padding beyond the margin is wanted is a
question of margins, so the second trial is not proposed as it stands.

The estimate from the rules reads the slow corner early (2.607 ns mean
against 2.822 ns extracted), since it does not carry the 12% of capacitance
that the flow and sign-off add there. Setup at global route then reads
better than it will be. The top's setup after the ECO stayed at +0.90 ns in
the flow.

Causes, in order of cells
-------------------------

- The global-route estimate of the clock wires, which makes the top's tree
  0.44 ns late at the fast corner and 0.40 ns uneven where the routed wires
  give 0.11 ns. Most of the 987 global route cells pad that.
- The repair's padding of ends that already meet the margin, at global
  route and in the ECO.
- At the inputs, the 5% derates on the whole clock path with no common-path
  credit, about 0.13 ns at 1.3 ns of insertion delay, together with the
  capture register arriving after the reference register.

Not done
--------

- None of these layouts went through sign-off, and the 0.05 ns margin's
  cover of the new estimate against sign-off was not measured.
- Release 1.0's flow was not rerun, so the rise from 844 is explained by
  the causes above only as far as they were read on release 1.1.
- The count of removable cells takes each endpoint's worst path at the fast
  corner and at the slow one, not every path through the shared cells.
