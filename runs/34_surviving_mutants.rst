34: surviving mutants of runs 26 and 31
=======================================

Sign-off's mutants check passed its bars in run 26 (mcf_station) and run 31
(mcf_top), with four survivors at each level. We followed each survivor from
its RTL line to what the interface note and the design plan specify at the
top's ports and registers. None of the eight changes an output under the
stated operating conditions, so no bench check can catch one, and the bench
was left as it was. This record gives the reason for each survivor, lists
the mutants that sign-off proved equivalent or set aside, and gives the rerun
of the check.

The station's draw runs through the top-level bench, with the mutated
station in all four places. An output is therefore always a port of mcf_top.

Station draw
------------

===== ======= ========== ======================== ==============================
no.   draw    sign-off   RTL line                 finding
===== ======= ========== ======================== ==============================
19    all     survived   station_hitlist.v:74     equivalent at the ports
27    all     survived   station_totals.v:181     equivalent at the ports
94    control survived   station_sweep.v:280      equivalent at the ports
105   control survived   station_sweep.v:101      equivalent at the ports
103   control equivalent station_occupancy.v:45   proved by sign-off
99    control set aside  station_totals.v:128     shows in scan shift only
===== ======= ========== ======================== ==============================

Mutant 19 takes the reset off lane 1's count-table entry for region 40.
After a core reset in mid-traffic the entry keeps the fill of the last
window 40 until slot 0 of the next window 40, where hit_first opens its clock
gate and the entry is cleared. Only a replay reads the count table, at the
request. The accept decoder serves a window only when its age is at least 2
and at most the number of windows since the reset, so window 40 is requested
only after it has started again.

Mutant 27 makes slot 5's size saturate at 62 instead of 63. Between two loads
of the records each lane returns at most 16 re-read hits (slots 0 to 15 of
the read port frame), so a size never passes 32 and the saturation is never
reached.

Mutant 94 writes the sweep's phi_lo registers (``lo``) in slots 18 and 19 as
well. In those slots the pair links hold the non-existent column pairs 18 and
19, which the occupancy map reads as empty. THRESHOLD is at least 1, so no
cell is dense, no component is present and no slot is named, and every write
of ``lo`` is masked.

Mutant 105 runs the wrap step again in slot 19. The resolve registers load at
the edge that ends slot 19, from the state that the wrap step of slot 18 left,
so the window's records do not change. The next window writes the parent of
each slot when it takes it, and node_value and node_root again in its own
slot 18. Only the parents of slots that it does not take can differ. They
reach res_root alone, which the totals read only through the labels of taken
slots. We tried to prove this on the sweep alone, with a frame of 20 slots, a
free window start and every other input free, comparing all outputs and the
roots of the slots taken by the resolved window. PDR had not finished after
7 minutes, and k-induction with the invariants of this paragraph passed its
base case at depth 4 but had not decided the induction step after 6 minutes.
The proof is therefore undecided, and the mutant rests on the argument.

Mutant 103 opens pair 8's clock gate on every lane 1 hit. The cells of the
pair then load their own counts again, which sign-off proved changes no
output. Mutant 99 holds the records' load condition at 1 inside a block on
the fields clock, whose gate opens only on load unless scan_en drives its test
enable. Sign-off sets such mutants aside, since [[inserted]] holds scan_en at
0.

Top draw
--------

===== ======= ========== ========================== ============================
no.   draw    sign-off   RTL line                   finding
===== ======= ========== ========================== ============================
9     all     survived   station_hitlist.v:69       equivalent at the ports
16    all     survived   sync_cell.v:14             equivalent in func mode
19    all     survived   top_apb_bridge.v:111       equivalent at the stated
                                                    clocks
21    all     survived   station_records.v:42       equivalent at the ports
3     all     equivalent station_pair_links.v:69    proved by sign-off
90    control equivalent station_occupancy.v:50     proved by sign-off
97    control set aside  station_totals.v:160       shows in scan shift only
105   control set aside  station_totals.v:160       shows in scan shift only
===== ======= ========== ========================== ============================

Mutant 9 inverts hit_first in the enable of the count-table gate for
region 57 of lane 0 in u_station1. In window 57 the gate then stays shut in
slot 0 when the lane has no hit there, and opens in every later slot. Slot 0
still clears the lane's fill and slot 1 writes it into the entry, so the
entry is stale for one cycle of window 57. A replay request would have to
name window 57 in that cycle, when window 57 is 64 windows old.
Accepts are served at most 36 windows old, and a request waits behind at
most three events, which the replay budget in the design plan puts at about
6.5 windows of readout each. A request therefore names a window at most
about 56 windows old.

Mutant 16 takes the reset off the second flop of the register file's request
synchronizer. The core reset that the register file sees is asserted at once
and released at the second clk_core edge after rst_n rises. At every edge
while it is asserted, the first flop is held at 1 and the second, now a plain
flop, takes that 1, so it holds 1 at the release as in the design. Before the
first such edge only flops that are themselves in reset read it. The flop
could keep an old 0 only with test_mode at 1, where the synchronizer is
bypassed and a reset pulse may fall between two edges. That is scan test, in
which no functional behaviour is specified.

We also proved this one. A miter holds the core reset synchronizer with
test_mode at 0, driving the request synchronizer once as designed and once
with the mutant. From a free start state in which a flop under an asserted
reset holds its reset value, sby (abc pdr, asynchronous resets modelled
between clock edges) proved that both give the same synchronized request in
every cycle in which the register file is out of reset after its first reset.
With test_mode at 1 the same miter fails at step 6:

.. code-block:: text

   test_mode 0:  summary: engine_0 (abc pdr) returned PASS    DONE (PASS, rc=0)
   test_mode 1:  failed assertion miter16.sv:49.13-49.40 step 6    DONE (FAIL, rc=2)

Mutant 19 drops the bridge's request after one pclk cycle instead of holding
it until the acknowledge is seen. The register file passes the request
through two flops and raises the acknowledge at most three clk_core cycles
(29.94 ns) after the request rises. It holds the acknowledge for as many
cycles as it saw the request, so at least one pclk period less one clk_core
cycle. With pclk at 40 ns the bridge's acknowledge synchronizer samples it
high at the next pclk edge, which is the edge at which the design sees it
too, and from there both run the same states. A request lost in a core reset
ends with pslverr in both, because the core reset flag ends any outstanding
transfer. The mutant can show only when pclk is faster than three clk_core
periods (above 33.4 MHz).

Mutant 21 lets rec_data of u_station1 carry the second beat's records outside
the two beats, where the plan gives 0. The combiner's landing registers load
rec_data only in the two beat slots, and a landed beat is read only with
rec_valid high. No output changes.

Mutant 3 sticks low_rows[3] at 0 where swap selects it. Swap needs a dense
even-column cell in the high run, so the low run then ends below row 3, and
the bit is already 0. Mutant 90 opens pair 12's clock gate in every cycle,
and the cells reload counts that do not change. Sign-off proved both. Mutants
97 and 105 are the same load condition as the station's 99, on the slot
registers, and were set aside for the same reason.

Checks by hand
--------------

Each survivor was applied by hand to a scratch copy of the committed RTL,
built in Verilator with sign-off's options and run with the committed bench:
the twelve runs of the design's list, then the random run with seeds 1 to 10
from random start states (``+verilator+rand+reset+2``). Where a mutant names
one region, slot or station (the station's 19 and 27, the top's 9 and 21),
the copy changed every one of them, which covers more than sign-off's single
mutant.

======================= =========================================
RTL                     runs passed
======================= =========================================
committed (e0b6474)     22 of 22
station 19, 27, 94, 105 22 of 22 each
top 9, 16, 19, 21       22 of 22 each
======================= =========================================

For mutant 19 we also ran a scratch copy of the bench (not in the project)
with pclk's period as a plusarg and 100 back-to-back transfers that write
and read SPREAD. At 40, 32 and 30 ns the design and the mutant both pass. At
29 ns the mutant hangs, while the design still completes each transfer but in
9 pclk cycles, which the bench's 8-cycle check flags because it assumes
40 ns:

.. code-block:: text

   pclk 29 ns, design:  MISMATCH write of 00c: access phase of 9 pclk cycles
   pclk 29 ns, mutant:  MISMATCH APB write of 00c hangs after 65 pclk cycles

A run of 400 such transfers at 40 ns, with seeds 1 to 5, also passed on both.
This bounds the argument above but is no bench run, since the interface note
specifies pclk at 25 MHz.

Sign-off rerun
--------------

In the working copy the check could not run at either level. Its bench held
an unfinished check in the bridge_reset run (a read from its access phase
after presetn took 10 pclk cycles), and the mutants check needs every run to
pass with no mutant on. The top's lines were:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 43 s
   ERROR mutants      0 of 1 items passed, 88 s
           error run: with no mutant on, run test=bridge_reset of mcf_tb does not pass on the RTL as Yosys reads it

We therefore ran it in a clean checkout of e0b6474, whose bench and RTL are
those of runs 26 and 31, with
``signoff run signoff/NAME.toml --only design,bench,mutants -j 4``. The lock
check was left out there, because it compares against files outside the
checkout. The draws and verdicts came out as in runs 26 and 31:

.. code-block:: text

   mcf_station  PASS  mutants  2 of 2 items passed, 190 s
                all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   mcf_top      PASS  mutants  2 of 2 items passed, 486 s
                all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
                control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)

============ ===================== ===================== =====================
level        bar                   runs 26 and 31        this run
============ ===================== ===================== =====================
mcf_station  85% all, 70% control  93.3%, 90.0%          93.3%, 90.0%
mcf_top      85% all, 70% control  86.7%, 100%           86.7%, 100%
============ ===================== ===================== =====================

Open
----

- Seven of the eight equivalences rest on the arguments above, and only
  mutant 16 of the top also on a proof. The proof of the station's 105 was
  left undecided. Sign-off still counts all eight as survivors.
- The miters and the scratch benches stand outside the project.
- The top's draw catches 26 of 30, the least that passes its bar. A change
  of the RTL that redraws it, such as the register file's, can fail the check
  if it draws one more mutant that changes no output.
- Partition port rules that the top does not pass on, such as rec_data being
  0 outside the beats, cannot be seen by the top-level bench.
- Behaviour with test_mode at 1 outside scan shift is not checked.
