22: first whole sign-off run of the station
===========================================

The layout of run 21 went through every check of the station's sign-off
configuration. It took 13 minutes with 8 jobs, most of it in DRC (783 s).
The verdict was SIGNOFF FAIL, with 25 checks passed and four failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 17 s
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
   FAIL  rtl          6 of 7 items passed, 189 s
           fail sync/rst_core_n: the design's JSON says "sync": true, but rst_core_n resets registers only asynchronously
   FAIL  gatesim      0 of 24 items passed, 240 s
           fail synth/test=workload: fails from seed2: %Error: top_combiner.v:611: Assertion failed in mcf_tb.dut.u_combiner: 'assert' failed.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mcf_station: run once with --record, and commit it

Layout and timing
-----------------

Every layout, deck and timing check passed: placement, macros, grid,
routing (no marker), antenna, DRC (main and extra rules, no marker), LVS,
power, IR drop, parasitics, corners, slack, clocks, electrical, sdc,
constrained and exceptions. Sign-off read less setup slack than the flow,
because it scales the nominal extraction by 1.12 at the slow corner.

==================================== ========== ==========
figure                               flow       sign-off
==================================== ========== ==========
setup, func, slow                    +1.064 ns  +0.804 ns
setup, func, typical                 +2.280 ns  +2.282 ns
setup, func, fast                    +2.768 ns  +2.833 ns
hold, func, slow                     +0.242 ns  +0.225 ns
hold, func, fast                     +0.071 ns  +0.058 ns
hold, shift, fast                    n/a        +0.058 ns
clock skew                           n/a        0.176 ns
port skew                            n/a        0.104 ns
clock latency, slow                  n/a        1.614 ns
static IR drop                       n/a        0.09% (1.1 mV)
power on the workload                n/a        17.24 mW
router violations, DRC markers       0          0
==================================== ========== ==========

The IR drop was taken with ideal supplies on all 150 VDD and 153 VSS pin
shapes on TopMetal1, which is how the chip's TopMetal2 feeds the partition.

Causes
------

- structure: the scan stitching moves each scan output port onto the end of
  its chain, and the placement-time buffer that drove the port before
  stitching stays behind on a net that still bears the port's name. Sign-off
  reads that net as a second driver of the port. The clock tree stage now
  removes every cell whose outputs drive nothing, which took out these two
  buffers and two more that repair had left without loads.
- rtl: the design description calls rst_core_n synchronous, but it reaches
  the registers only through asynchronous reset pins (the retime flop and the
  bypass). The description, not the layout, needs the change.
- gatesim: every run fails at 5 ns from the second random start, on the
  assertion in the combiner that checks the record beats, before the bench's
  first reset has acted. The same happens on the synthesized netlist, so the
  layout is not the cause. The assertion needs to wait for reset, as the
  region assertion in the station already does.
- record: no row of sign-off figures has been recorded for the station yet.

Unchecked
---------

Density rules were not run, since the configuration does not ask for them.
The SRAM is a black box in DRC and LVS. The fast corner uses the SRAM's
-55 C view.
