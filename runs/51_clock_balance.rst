51 and 52: output hold for the hand-off, and the clock balance on the 0.1.4 views
=================================================================================

Run 51: output hold for the hand-off
------------------------------------

The hand-off SDC gives output delays as numbers and loses the common-path
credit that the committed constraints give, so on run 50 the hand-off views
read trig_word[14] at -0.006 ns of hold at the fast corner. The top's ECO
now reads constraints of its own (constraints/mcf_top.eco.sdc) after the
functional ones, with a minimum output delay of -0.06 ns on every output,
and repaired hold behind them:

.. code-block:: text

   eco_before fast: setup 3.453 ns, tns 0.000 ns, hold 0.004 ns, tns 0.000 ns
   [INFO RSZ-0046] Found 21 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 110 hold buffers.
   func fast: worst hold slack at a port 0.0190 ns (ro_data[7])

The top then signed off:

.. code-block:: text

   SIGNOFF PASS mcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

But the project's clock report missed the flat skew target at the fast
corner:

.. code-block:: text

   mcf_top        3261 registers, insertion delay 1.106 to 1.237 ns (mean 1.178), skew 0.132 ns
   u_station0     4579 registers, insertion delay 1.268 to 1.332 ns (mean 1.299), skew 0.063 ns
   flat          21577 registers, insertion delay 1.106 to 1.335 ns (mean 1.283), skew 0.229 ns
   offset of the top's mean arrival from the stations' at fast: -0.124 ns (target 0.150 ns)
   MISS clk_core skew 0.229 ns flat at fast is over the target of 0.150 ns

Two causes, both new with the 0.1.4 views and the root at the pin:

- The stations' own tree scales differently between the corners. Its mean
  arrival is 1.502 ns at the slow corner and 0.699 ns at the fast one, 0.465
  of it, where run 44's was 1.638 and 0.700 ns, 0.427. The top's registers
  scale to 0.424. The balance ahead of the station clock pins was chosen at
  the slow corner alone (offset -0.029 ns), which left the top 0.124 ns
  early at the fast corner.
- On the routed wires the top's tree reaches the west strip about 0.14 ns
  before the east strip at the slow corner (means of 2.68 and 2.82 ns by
  region), where the tree builder's estimate had a skew of 0.097 ns. Run 44
  had a gap of 0.08 ns.

A root buffer at the middle of the sinks (a trunk from the pin) did not help:
top skew 0.244 and 0.140 ns, flat 0.244 and 0.221 ns, with 0.5 ns more
insertion delay. The router's own tree repair on the routed top brought the
top's skew to 0.204 ns at the slow corner but moved the top 0.26 ns later,
and the flat skew went to 0.333 ns at the slow corner. Neither was taken.

Run 52: balance on both corners, leaf buffers on the routed wires
-----------------------------------------------------------------

- The tree stage chooses the balance steps against the offsets at both
  corners, each over its target, and stops where the next step would not
  lower the larger of the two (flow/mcf_top/clock.tcl).
- The ECO puts a sg13g2_buf_2 at the centre of the registers of each leaf
  clock net that arrives before the top's mean by more than 0.045 ns at the
  slow corner and 0.022 ns at the fast one, half of what the buffer adds, on
  the extracted wires. It then takes the station balance further a measured
  step at a time, and takes a step out again if it raises the larger offset
  (flow/mcf_top/eco.tcl).

.. code-block:: text

   balance: top registers +0.187 ns (slow) and +0.026 ns (fast) from the stations' mean arrival, step 0
   balance: top registers +0.078 ns (slow) and -0.019 ns (fast) from the stations' mean arrival, step 1
   eco: 21 clock leaf buffers ahead of 152 registers early at both corners, top's mean arrival 2.794 ns (slow) and 1.182 ns (fast)
   balance: top registers +0.225 ns (slow) and -0.012 ns (fast) from the stations' mean arrival, step 0
   balance: top registers +0.126 ns (slow) and -0.055 ns (fast) from the stations' mean arrival, step 1
   balance: step 2 would raise the larger offset over its target, and is taken out

On sign-off's parasitics (make clock-report):

============ ============ ============ ============ ============
corner       station skew top skew     flat skew    top offset
============ ============ ============ ============ ============
slow         0.140 ns     0.225 ns     0.255 ns     +0.079 ns
fast         0.063 ns     0.088 ns     0.152 ns     -0.077 ns
============ ============ ============ ============ ============

.. code-block:: text

   flat          21577 registers, insertion delay 1.159 to 1.311 ns (mean 1.260), skew 0.152 ns
   MISS clk_core skew 0.152 ns flat at fast is over the target of 0.150 ns

The flat skew at the fast corner is still 2 ps over the plan's target. The
flow's own extraction read 0.148 ns. The earliest registers at the fast
corner are the readout merge's gated entries in the east strip (1.159 ns),
which are at the top's mean at the slow corner, and the latest are in
stations 2 and 3 (1.311 ns), which are the earliest stations at the slow
corner. Three further trials on run 52's routed top were not taken: leaf
buffers on leaves early at the fast corner alone (one gated leaf 317 um tall
went 0.37 ns later at the slow corner), the same limited to compact leaves
(flat 0.329 ns at the slow corner), and buffers ahead of the clock gates of
early gated branches (flat 0.295 and 0.147 ns in the flow, one more step
from the slow target than it gained at the fast one). The target of 0.15 ns
was rounded down from 0.163 ns, the skew at which a direct register link
meets hold without a delay cell (design plan, Clock distribution). That
bound was not derived again from the 0.1.4 tables. Sign-off's hold, which
counts the skew, passes at +0.079 ns. The miss is listed as open.

Figures
-------

Both levels signed off with ``--record``, the station on run 50's layout
(unchanged since) and the top on run 52's:

.. code-block:: text

   SIGNOFF PASS mcf_station: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================== ================ ================
figure                          run 44 (0.1.3)   runs 50 and 52
                                                 (0.1.4)
=============================== ================ ================
station setup, slow             +0.975 ns        +0.712 ns
station hold, fast              +0.053 ns        +0.069 ns
station placed cells            22,893           23,064
station hold delay cells        428              442
station repair buffers          n/a              4,311
station power                   17.23 mW         17.11 mW
station IR drop                 0.117%           0.089%
top setup, slow                 +1.258 ns        +0.940 ns
top hold, fast                  +0.068 ns        +0.079 ns
top placed cells                18,706           19,371
top cell area                   369,022 um2      375,301 um2
top hold delay cells            844              1,511
top repair buffers              n/a              3,153
top clock tree cells            n/a              717
top power                       81.48 mW         81.42 mW
top IR drop                     0.094%           0.113%
flat setup, slow func           +0.975 ns        +0.714 ns
flat hold between registers     +0.106 ns        +0.077 ns
=============================== ================ ================

The top's worst setup path is now the register file's read, from
u_regfile.request_address[7] to u_regfile.error (+0.940 ns; run 44 +1.643
ns). The request address registers arrive first of all top registers at the
slow corner (2.766 ns against a mean of 2.806 ns). The worst hold is at an
input port (apb_pwdata[7] to u_bridge.write_data[7], +0.079 ns, fast).

Hold delay cells by the endpoints they pad, chains counted once (top):
u_combiner.landed_data 456 endpoints (612 in run 44), u_input.hit_data_q 257
(143), u_accept.g_entry 29 (0), u_bridge.write_data 27 (0), the rest 215.
1,511 cells in 984 chains, against 844 in 831. The cause of the rise was not
found in full. The first row of the fast corner's delay table of
sg13g2_dlygate4sd3_1 and of the hold table of sg13g2_sdfrbpq_1 read the same
in both revisions (no other table was compared), and the top's tree and its
port budgets have changed (roots at the pins, leaf buffers, constraints read
on the global routes).

Clock ports, sign-off parasitics:

======== ========== ============ ================ ================
port     run        wire         capacitance slow capacitance fast
======== ========== ============ ================ ================
clk_core 44         1,338.6 um   0.165 pF wire,   0.130 pF wire,
                                 0.174 pF total   0.140 pF total
clk_core 52         25.8 um      0.0046 pF wire,  0.0036 pF wire,
                                 0.0191 pF total  0.0201 pF total
pclk     44         242.0 um     0.034 pF wire,   0.027 pF wire,
                                 0.050 pF total   0.045 pF total
pclk     52         16.1 um      0.0024 pF wire,  0.0019 pF wire,
                                 0.0169 pF total  0.0184 pF total
======== ========== ============ ================ ================

Insertion delay of the top's registers, sign-off parasitics, no derates:

======== ====== ======================== ========================
clock    corner run 44                   run 52
======== ====== ======================== ========================
clk_core slow   2.771 to 2.954 (2.884)   2.670 to 2.895 (2.806)
clk_core fast   1.124 to 1.197 (1.166)   1.159 to 1.247 (1.195)
pclk     slow   1.313 to 1.441 (1.387)   1.536 to 1.782 (1.595)
pclk     fast   0.556 to 0.683 (0.625)   0.712 to 0.865 (0.747)
======== ====== ======================== ========================

Times are in ns, means in parentheses. pclk's tree behind its root has nine
levels for 91 registers and more skew (0.246 ns at the slow corner); pclk has
no skew target in the plan.

Other checks on these layouts
-----------------------------

- make liberty-views: 1892 arcs a mode and corner, largest difference
  -5.7 ps (scan_out[3], clk_core, latest, rising, slow).
- make handoff-timing: 947 port paths a mode and corner agree within 0.1 ps
  before the common-path credit (up to 0.328 ns at the slow corner and
  0.095 ns at the fast one); worst port hold +0.010 ns (trig_word[10], fast),
  worst port setup +1.463 ns (rst_n, slow).
- flat timing passes at both corners in both modes. With the ports it reads
  -0.032 ns of hold at the fast corner, because a flat run counts the port
  budgets from the flat mean arrival (1.260 ns), 0.065 ns later than the
  top's (1.195 ns); its verdict rests on the paths between registers.
- scan shift (4,661 and 27,256 bits, 0 mismatches), four-state reset (0
  unknown), reference comparison (4,119 cycles, 0 differ), strict antenna (0
  markers), hit-list bench and kit check: pass.
- Flow against sign-off, 100 worst endpoints a check and corner, flow minus
  sign-off:

  .. code-block:: text

     level        check  corner  largest  median  most optimistic
     mcf_station  setup  slow    -0.113   -0.076  -0.001
     mcf_station  hold   slow    +0.019   -0.001  +0.019
     mcf_station  setup  fast    -0.031   -0.001  +0.007
     mcf_station  hold   fast    +0.004   -0.001  +0.004
     mcf_top      setup  slow    -0.140   -0.084  -0.015
     mcf_top      hold   slow    -0.012   -0.001  +0.007
     mcf_top      setup  fast    -0.020   -0.002  +0.006
     mcf_top      hold   fast    -0.013   +0.000  +0.005

  The ECO margins of 0.03 ns cover the most optimistic figure (19 ps).
