47 to 50: the installed kit's own cell views, clock roots and port buffers
=========================================================================

Run 42 had kept the flow platform's copies of the cell views (revision
0.1.3), because sign-off read the platform's technology LEF and could not
read a layout made on the kit's. Both sign-off configurations now name the
kit's own views: the technology and cell LEF, cell GDS and CDL netlist under
``[platform]``, and the cell Liberty of each locked corner in a second
``[[corner]]`` entry. The setup reads the same files from the kit's libs.ref
(revision 0.1.4), and the layer estimates from the kit's flow set-up, whose
values equal the platform's. ``make check-kit`` passes, and fails on a copy
of the setup that reads the platform's 0.1.3 views:

.. code-block:: text

   DIFF    LEF: kit ['.../libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef', ...], setup ['.../platforms/ihp-sg13g2/lef/sg13g2_tech.lef', ...]
   DIFF    Liberty slow cells: kit .../libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib, setup .../platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

The cell GDS of both revisions is the same file, byte for byte. The cell LEF
differs in BUSBITCHARS only. The technology LEF differs in the TopMetal1
pitch (3.28 against 2.28 um), a TopMetal1 spacing table, the names and
enclosures of the TopVia1 and TopVia2 rules, and one WIREEXTENSION line.

Run 47: both levels on the kit's views
--------------------------------------

Both levels were rebuilt from synthesis with the RTL unchanged. Sign-off
read the station's layout on the kit's views and passed, LVS on the kit's
CDL netlist included:

.. code-block:: text

   SIGNOFF PASS mcf_station: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top also got a root buffer beside each clock pin (below). Its routed
layout had 0 router violations and +1.115 ns of setup in the flow. The new
check of the top's timing views against the routed netlist
(``make liberty-views``, run 46) then failed at apb_paddr[2] and [4]:

.. code-block:: text

   MISS func slow: apb_paddr[2] pclk max rise: the view's slack is -0.0707 ns from the netlist's (18.2194 against 18.2901 ns)
   LIBERTY VIEWS FAIL func slow

Timing-driven global placement had buffered both ports with a buffer 1 mm
away in the channel, so each pin drove 997 and 976 um of wire. The view
lumps that wire into the pin's capacitance, so the SDC's driving cell reads
70 ps more delay than on the routed RC net. The top now moves every port
buffer that stands more than 50 um from its pin to the pin before repair,
and keeps the port nets and buffers from repair (dont_touch, set again in
the tree stage, which reads DEF).

Run 48: every port buffer onto its pin
--------------------------------------

A first version moved every port buffer onto its pin. Global routing then
had 3,239 tracks of overflow on 2,260 gcell edges, 287 of them short of
tracks, most in the west strip behind the 256 hit inputs (run 47: 383
tracks on 316 edges, none short). Only the far buffers are moved since.

Run 49: the far port buffers
----------------------------

Two port buffers moved (apb_paddr[2] and [4]), global routing had no edge
short of tracks, and every arc of the timing views agreed within 4 ps. But
the top took 1,851 hold delay cells, against 844 in run 44. Global routing's
hold repair had started at -0.536 ns at apb_pready:

.. code-block:: text

   Startpoint: u_bridge.pready$_DFF_PP0_ ...  1.065 ^ u_bridge.pready$_DFF_PP0_/CLK
   reference   u_bridge.u_core_flag.stage1 ...  1.789 ^ u_bridge.u_core_flag.stage1$_DFF_PN0_/CLK
            -0.536   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read. The global route stage read
them before any wire was estimated, and picked a pclk register whose leaf
net is long, 0.95 ns later on the global routes than on the placement
estimate. Every pclk output then had to wait for it. Read again on the
global routes' wires, the constraints pick u_bridge.prdata[18] (1.210 ns),
and apb_pready meets hold by +0.133 ns before any repair. The stage now
reads them again after the global routes are estimated.

Run 50: constraints read on the global routes
---------------------------------------------

The station's global route stage also reads its constraints again, which
moved its hold repair, so the station was routed and signed off again:

.. code-block:: text

   SIGNOFF PASS mcf_station: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup path is new, from the hit list's read register
g_lane[1].u_hitlist.u_ram.read_data[22] to u_totals.label_stage[4]
(+0.712 ns), through a sg13g2_nand4_1 that drives 85 fF with a 1.54 ns slew.
The next paths are in the sweep (+0.932 ns), as in run 44.

The top's hold delay cells fell to 1,522. The hand-off timing check then
showed the hold of trig_word[14] at -0.006 ns at the fast corner. The
hand-off SDC gives the output delays as numbers and so loses the common-path
credit (0.049 ns at most at the fast corner), which the committed
constraints give. Run 51 repairs output hold with that credit in hand.

================================ ============ ============ ============ ============
figure                           run 44       run 47       run 49       run 50
================================ ============ ============ ============ ============
cell views                       0.1.3        0.1.4        0.1.4        0.1.4
station setup, sign-off slow     +0.975 ns    +0.938 ns    n/a          +0.712 ns
station hold, sign-off fast      +0.053 ns    +0.054 ns    n/a          +0.069 ns
station placed cells             22,893       23,056       23,056       23,064
station hold delay cells         428          433          433          442
top setup, flow slow             +1.130 ns    +1.115 ns    +1.386 ns    +1.187 ns
top hold, flow fast              +0.053 ns    +0.057 ns    +0.051 ns    +0.057 ns
top global route overflow        0 short      0 short      0 short      0 short
top hold delay cells             844          n/a          1,851        1,522
top placed cells                 18,706       n/a          19,443       19,311
================================ ============ ============ ============ ============

Run 44's top flow figures are its ECO stage's after extraction. Hold delay
cells are the cell breakdown's class (scripts/cell_breakdown.py). Run 47's
top cell breakdown was not taken.

Clock roots
-----------

The top's clock script places a sg13g2_buf_16 beside the clk_core and pclk
pins (found by query, dont_touch), and the tree is built behind it. At the
tree step of run 47 the pins drove their root buffers 15.4 and 9.9 um away,
and the tree's clk_core latency read 0.569 to 2.242 ns, against 0.656 to
2.286 ns for the same placement without the roots. The routed figures are in
run 51.
