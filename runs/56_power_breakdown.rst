56: where the power of release 1.1 goes
=======================================

Release 1.1 signs off at 81.42 mW for the block on the workload (top of run
54): four stations at 17.11 mW each, as the station of run 50 measured
itself, and 12.99 mW in the top's own cells. This run splits both figures by
unit, by kind of cell, by register group, by SRAM port and by clock tree
level, to find what the power is spent on and what could be saved. It reads
what sign-off left behind (per-instance power at the typical corner on
sign-off's parasitics, and the activity of the workload that it used) and the
routed DEF of each level. Nothing was placed or routed for the figures. One
placement experiment on the station's repair buffers is described further
down.

How the power is split
----------------------

``scripts/power_breakdown.py`` reads sign-off's instance table and activity
file, its report.json, the routed DEF and the cell, SRAM and partition LEF
files, and the SRAM's typical Liberty view:

.. code-block:: sh

   python3 scripts/power_breakdown.py --level mcf_station --groups 25 --out station.rst
   python3 scripts/power_breakdown.py --level mcf_top --groups 25 --out top.rst

Each run takes about 3 seconds. The script checks its own sums against
sign-off. The instance table adds up to sign-off's power_mw (17.106 mW in the
station, and 12.992 mW of top cells plus 68.425 mW that sign-off adds for the
four stations). The routed wire in the DEF equals sign-off's wire_length_um
(1,457,061 and 1,841,699 um), and the clock tree cells and clock gates found
by walking the tree add up to sign-off's clock_power_mw (3.380 and 3.519 mW).

Cells are put into classes in this order:

- SRAMs by master, and fill, antenna and tie cells by master
- clock tree cells, which are the buffers, inverters and delay cells reached
  from a clock port through buffers, inverters and clock gates, whatever
  their name
- clock gates (sg13g2_slgcp_1) and registers (scan flops and lockup latches)
- hold cells (``hold*`` names and every delay cell), port buffers
  (``input*``, ``output*``) and repair buffers (``rebuffer*``, ``fanout*``,
  ``load_slew*``, ``max_cap*``, ``split*``, ``wire*``, ``scan_link_*``, and
  the top's ``reset_leaf_*`` and ``reset_trunk_*``)
- logic, which is the synthesis cells (``_N_``) and the logic that repair
  rebuilt (``remap*``, ``clone*``)

A cell that meets no rule stops the script with its name. The names present
in release 1.1 are ``rebuffer``, ``fanout``, ``load_slew`` and ``max_cap``
(no ``split`` or ``wire``), so the top's 3,153 repair buffers appear here as
3,203 with its 50 reset tree buffers.

A cell whose name carries a unit prefix (``u_sweep.``,
``g_lane[0].u_hitlist.`` and so on) belongs to that unit, and named cells
without one (the station's input registers ``in_*``, fill) to the level's own
row. An unnamed cell belongs to the unit whose cells its output reaches
through other unnamed cells, counting scan pins only where nothing else is
reached. Where that is several units, a cell other than a clock tree cell
goes to the unit whose cells drive it. Clock tree cells that feed several
units (the upper levels of the tree) and other cells with several units on
both sides are listed as unattributed, and cells fed from ports alone (the
scan enable tree) as unattributed ports.

A register is gated when its clock pin toggles less often than its clock
port. The clock share is the clock pin's toggles over the port's, and the
change share is the output's toggles per bit and cycle. The clock pin's share
of register power is an estimate. The 167 ungated station registers whose D
and Q never toggle spend 4.33 uW each (4.27 to 4.90), which is 21.6 fJ a
clock toggle (21.9 fJ from the top's 123 such registers), and each register
is given that energy for each toggle of its clock pin. For a few groups the
estimate is a little above the group's own power (u_sweep.parent 0.212
against 0.207 mW), so it is good to a few percent.

Station (run 50)
----------------

Power by unit and class, in mW:

============================ ========== =========== ========= ===== ===== ============== ========== ============ ======================= ====== =====
unit                         clock tree clock gates registers  SRAM logic repair buffers hold cells port buffers fill, tap, antenna, tie  total     %
============================ ========== =========== ========= ===== ===== ============== ========== ============ ======================= ====== =====
u_sweep                           0.510       0.000     1.944 0.000 0.060          0.062      0.000        0.000                   0.000  2.576  15.1
u_records                         0.170       0.000     0.689 0.000 0.011          0.028      0.004        0.005                   0.000  0.906   5.3
u_totals                          0.180       0.006     0.600 0.000 0.170          0.113      0.000        0.000                   0.000  1.069   6.3
u_replay                          0.011       0.012     0.608 0.000 0.097          0.092      0.000        0.001                   0.000  0.822   4.8
u_occupancy                       0.189       0.044     0.377 0.000 0.064          0.073      0.000        0.000                   0.000  0.748   4.4
u_label_map                       0.165       0.038     0.307 0.000 0.017          0.011      0.000        0.000                   0.000  0.537   3.1
u_pair_links                      0.025       0.000     0.208 0.000 0.024          0.058      0.000        0.000                   0.000  0.315   1.8
u_frame                           0.000       0.000     0.102 0.000 0.034          0.068      0.000        0.000                   0.000  0.204   1.2
g_lane[0].u_hitlist               0.007       0.098     0.774 2.602 0.030          0.096      0.072        0.000                   0.000  3.679  21.5
g_lane[1].u_hitlist               0.052       0.098     0.845 2.613 0.030          0.123      0.071        0.000                   0.000  3.831  22.4
u_reset                           0.000       0.000     0.004 0.000 0.000          0.000      0.000        0.000                   0.000  0.004   0.0
own registers and cells           0.031       0.000     0.505 0.000 0.013          0.014      0.029        0.067                   0.000  0.658   3.8
unattributed (ports only)         0.000       0.000     0.000 0.000 0.000          0.000      0.000        0.000                   0.000  0.000   0.0
unattributed (several units)      1.742       0.000     0.000 0.000 0.011          0.002      0.000        0.000                   0.000  1.755  10.3
total                             3.083       0.297     6.964 5.214 0.559          0.740      0.176        0.073                   0.000 17.106 100.0
============================ ========== =========== ========= ===== ===== ============== ========== ============ ======================= ====== =====

Cells by unit and class:

============================ ========== =========== ========= ==== ====== ============== ========== ============ ======================= ======
unit                         clock tree clock gates registers SRAM  logic repair buffers hold cells port buffers fill, tap, antenna, tie  total
============================ ========== =========== ========= ==== ====== ============== ========== ============ ======================= ======
u_sweep                              55           0       475    0  3,996            853          0            0                       0  5,379
u_records                            19           0       155    0    276             99         93          156                       0    798
u_totals                             56           2       332    0  2,208            423          1            1                       0  3,023
u_replay                             48           8       341    0  1,451            453         22           36                       0  2,359
u_occupancy                         193          19     1,120    0  2,626            559          0            0                       0  4,517
u_label_map                         215          19     1,152    0     32            477         26            0                       0  1,921
u_pair_links                          3           0        43    0    573            202          0            0                       0    821
u_frame                               0           0        25    0     66             81          1            0                       0    173
g_lane[0].u_hitlist                 136          64       421    1    135            206        125            0                     258  1,346
g_lane[1].u_hitlist                 152          64       421    1    134            222         98            0                     258  1,350
u_reset                               0           0         1    0      0              1          1            0                       1      4
own registers and cells               4           0        93    0    119             47         75           54                  33,019 33,411
unattributed (ports only)             0           0         0    0      0            310          0            3                       0    313
unattributed (several units)        115           0         0    0    172            378          0            0                       0    665
total                               996         176     4,579    2 11,788          4,311        442          250                  33,536 56,080
============================ ========== =========== ========= ==== ====== ============== ========== ============ ======================= ======

The two hit lists take 44% of the station, most of it in their SRAMs. The
sweep is next at 15%, three quarters of it in 475 registers at the full clock
rate. The upper levels of the clock tree feed several units and take 1.74 mW
(10%). Logic takes only 0.56 mW.

Register groups by power (generate loop indices merged as ``[*]``):

===================================== ======== ===== ===== =========== ============ ===== ============
group                                    clock cells gated clock share change share    mW clock pin mW
===================================== ======== ===== ===== =========== ============ ===== ============
u_records.rec_data                    clk_core   153    no       1.000       0.0253 0.680        0.662
in_data                               clk_core    64    no       1.000       0.2708 0.381        0.277
u_replay.g_entry[*].word              clk_core   256   yes       0.003       0.0015 0.258        0.004
g_lane[1].u_hitlist.write_data        clk_core    32    no       1.000       0.2706 0.233        0.139
g_lane[1].u_hitlist.g_region[*].count clk_core   320   yes       0.007       0.0026 0.227        0.010
g_lane[0].u_hitlist.g_region[*].count clk_core   320   yes       0.007       0.0026 0.224        0.010
g_lane[0].u_hitlist.write_data        clk_core    32    no       1.000       0.2710 0.218        0.139
u_sweep.parent                        clk_core    49    no       1.000       0.0002 0.207        0.212
g_lane[1].u_hitlist.u_ram.read_data   clk_core    32    no       1.000       0.2421 0.206        0.139
u_occupancy.g_pair[*].g_cell[*].count clk_core   432   yes       0.092       0.0038 0.190        0.172
g_lane[0].u_hitlist.u_ram.read_data   clk_core    32    no       1.000       0.2403 0.178        0.139
u_label_map.g_pair[*].entry           clk_core   576   yes       0.050       0.0011 0.173        0.124
u_sweep.res_phi_hi                    clk_core    42    no       1.000       0.0093 0.165        0.182
u_sweep.res_phi_lo                    clk_core    42    no       1.000       0.0094 0.165        0.182
u_sweep.lo                            clk_core    42    no       1.000       0.0076 0.150        0.182
u_sweep.hi                            clk_core    42    no       1.000       0.0095 0.150        0.182
u_replay.replay_data                  clk_core    32    no       1.000       0.0194 0.146        0.139
u_label_map.read_buffer               clk_core   576   yes       0.050       0.0011 0.134        0.124
u_occupancy.sweep_state               clk_core   544   yes       0.050       0.0020 0.130        0.118
u_sweep.prev_label                    clk_core    28    no       1.000       0.0064 0.122        0.121
u_sweep.edge_label                    clk_core    28    no       1.000       0.0004 0.120        0.121
u_sweep.node_root                     clk_core    28    no       1.000       0.0014 0.119        0.121
u_sweep.node_value                    clk_core    28    no       1.000       0.0014 0.119        0.121
u_sweep.map_label                     clk_core    24    no       1.000       0.0114 0.105        0.104
u_sweep.rows                          clk_core    28    no       1.000       0.0073 0.102        0.121
106 other groups                                 797                                2.063        1.991
ungated registers                     clk_core 1,143                                5.291        4.948
gated registers                       clk_core 3,436                                1.673        0.885
all registers                                  4,579                                6.964        5.833
===================================== ======== ===== ===== =========== ============ ===== ============

In the station 1,143 registers are ungated (5.29 mW) and 3,436 gated (1.67
mW). The ungated ones spend an estimated 4.95 mW on their clock pins, 94% of
their power. Some gated groups spend their power on data pins instead. The
replay queue's 256 entry registers
(u_replay.g_entry[*].word) clock in 0.3% of cycles but their D pins toggle in
28% of cycles, since every entry hangs on the hit lists' read data, and the
count tables of the hit lists (640 registers, 0.45 mW) see the next fill
value on every hit.

SRAM ports:

=================== ========= ============= ============ =========== ============= =================== ===========
hit list                 port enabled share needed share estimate mW % of estimate independent pins mW sign-off mW
=================== ========= ============= ============ =========== ============= =================== ===========
g_lane[0].u_hitlist A (write)         0.421        0.421       2.559          49.1               1.133       2.602
g_lane[0].u_hitlist  B (read)         0.548        0.548       2.653          50.9               1.464
g_lane[1].u_hitlist A (write)         0.421        0.421       2.562          49.0               1.136       2.613
g_lane[1].u_hitlist  B (read)         0.550        0.550       2.661          51.0               1.473
=================== ========= ============= ============ =========== ============= =================== ===========

Writes are enabled in the 42% of cycles that store a valid hit, and reads in
the 42% that re-read the last window plus the 13% that serve replay, so both
ports are enabled exactly when an access is needed. In 24.1% of windows the sweep found no
cluster. The share is read from u_sweep.res_valid[0], which holds slot 0's
result for a whole window, and slot 0 is taken as standing for any cluster.

The estimate takes each port's energy from the typical Liberty view (58.92
pJ for a write, 48.27 pJ for a read, at the clock's rising edge, plus the
address and data pins) and the enable duties, with A_MEN and A_WEN (and
B_MEN and B_REN) as the one signal that drives both. It gives 5.21 mW a
macro, twice sign-off's 2.60 mW. Sign-off's figure is matched within 0.2% when
every pin is taken as an independent signal (column "independent pins"), so
that a write counts in 0.421 x 0.421 of cycles instead of 0.421. If the
estimate holds, each station draws about 5.2 mW more than sign-off reports,
and the block about 102 mW instead of 81.42. This rests on the typical-only
figures of the macro's Liberty view and was not checked against any other
model of the macro.

Clock tree of clk_core by level (level 1 is driven by the clock port's net):

===== ======= ========= ===== ===== ======= ========= =========== ===============
level buffers full rate gates    mW wire um registers clock gates SRAM clock pins
===== ======= ========= ===== ===== ======= ========= =========== ===============
port        0         0     0 0.000      34         0           0               0
1           1         1     0 0.030     561         0           0               0
2           1         1     0 0.025     720         0           0               0
3           1         1     0 0.037   1,816         0           0               0
4           3         3     0 0.083   2,241         0           2               0
5           8         8     2 0.164   2,328         0           2               0
6          16        14     2 0.311   5,531         0          44               0
7          30        23    44 0.533   8,843         0         128               0
8          97        23   128 0.637  23,535         0           0               0
9         604       148     0 1.525  53,476     3,427           0               4
10        235         0     0 0.033  17,826     1,152           0               0
total     996       222   176 3.380 116,910     4,579         176               4
===== ======= ========= ===== ===== ======= ========= =========== ===============

The tree holds 996 buffers and inverters and 176 clock gates. The 222 cells
at the full clock rate take 2.74 mW, of which 220 buffers take 2.68 mW and
two inverters at the root 0.06 mW. Level 9 holds most of the power. Its 148
full-rate leaf buffers drive all 1,143 ungated registers, and its other 456
cells run behind clock gates.

Top (run 54)
------------

Power by unit and class of the top's own cells, in mW (the stations are
counted by sign-off at their own run's power, 68.425 mW):

============================ ========== =========== ========= ===== ===== ============== ========== ============ ======================= ====== =====
unit                         clock tree clock gates registers  SRAM logic repair buffers hold cells port buffers fill, tap, antenna, tie  total     %
============================ ========== =========== ========= ===== ===== ============== ========== ============ ======================= ====== =====
u_router                          0.246       0.000     1.948 0.000 0.851          0.420      0.000        0.000                   0.000  3.465  26.7
u_input                           0.291       0.000     1.726 0.000 0.000          0.000      0.377        0.406                   0.000  2.801  21.6
u_readout                         0.331       0.025     1.252 0.000 0.050          0.040      0.004        0.005                   0.000  1.707  13.1
u_combiner                        0.178       0.016     0.909 0.000 0.079          0.020      0.032        0.003                   0.000  1.237   9.5
u_accept                          0.052       0.006     0.469 0.000 0.007          0.008      0.000        0.000                   0.000  0.542   4.2
u_regfile                         0.113       0.028     0.375 0.000 0.004          0.016      0.000        0.000                   0.000  0.536   4.1
u_bridge                          0.052       0.001     0.057 0.000 0.003          0.001      0.001        0.001                   0.000  0.116   0.9
u_timer                           0.008       0.000     0.058 0.000 0.005          0.001      0.000        0.000                   0.000  0.072   0.6
u_east_timer                      0.000       0.000     0.186 0.000 0.031          0.000      0.000        0.000                   0.000  0.217   1.7
u_core_reset                      0.000       0.000     0.010 0.000 0.000          0.000      0.000        0.000                   0.000  0.010   0.1
u_apb_reset                       0.000       0.000     0.002 0.000 0.000          0.000      0.000        0.000                   0.000  0.002   0.0
own registers and cells           0.146       0.000     0.032 0.000 0.000          0.058      0.000        0.000                   0.000  0.237   1.8
unattributed (ports only)         0.000       0.000     0.000 0.000 0.000          0.020      0.000        0.003                   0.000  0.024   0.2
unattributed (several units)      2.025       0.000     0.000 0.000 0.000          0.001      0.000        0.000                   0.000  2.027  15.6
total                             3.444       0.076     7.024 0.000 1.030          0.586      0.414        0.418                   0.000 12.992 100.0
============================ ========== =========== ========= ===== ===== ============== ========== ============ ======================= ====== =====

Cells by unit and class:

============================ ========== =========== ========= ==== ===== ============== ========== ============ ======================= ======
unit                         clock tree clock gates registers SRAM logic repair buffers hold cells port buffers fill, tap, antenna, tie  total
============================ ========== =========== ========= ==== ===== ============== ========== ============ ======================= ======
u_router                             33           0       330    0 2,173            652          5            0                       8  3,201
u_input                              37           0       277    0     0             82        582          276                       0  1,254
u_readout                           142          16       787    0   898            350         49           35                       0  2,277
u_combiner                          206           8     1,168    0 3,813            639        653           71                       0  6,558
u_accept                             33           4       250    0   245            147         68            1                       0    748
u_regfile                            74          18       392    0 1,353            550         18            0                      74  2,479
u_bridge                             32           1        89    0    80             75        147           76                      44    544
u_timer                               1           0        12    0    25              4          0            0                       1     43
u_east_timer                          0           0        43    0   156             13          1            0                       1    214
u_core_reset                          0           0         2    0     0              1          3            0                       1      7
u_apb_reset                           0           0         2    0     0              1          0            0                       1      4
own registers and cells              16           0         8    0     4             76          2            1                  24,628 24,735
unattributed (ports only)             0           0         0    0     0            377          1           13                       0    391
unattributed (several units)        143           0         0    0     1            236          0            0                       0    380
total                               717          47     3,360    0 8,748          3,203      1,529          473                  24,758 42,835
============================ ========== =========== ========= ==== ===== ============== ========== ============ ======================= ======

Register groups by power:

================================================ ======== ===== ===== =========== ============ ===== ============
group                                               clock cells gated clock share change share    mW clock pin mW
================================================ ======== ===== ===== =========== ============ ===== ============
u_router.lane_data                               clk_core   256    no       1.000       0.2835 1.619        1.125
u_input.hit_data_q                               clk_core   256    no       1.000       0.2974 1.613        1.125
u_readout.g_buffer[*].u_buffer.landed_data       clk_core   128    no       1.000       0.0258 0.572        0.562
u_combiner.landed_data                           clk_core   612   yes       0.099       0.0245 0.396        0.267
u_combiner.trig_word                             clk_core    64    no       1.000       0.0332 0.291        0.281
u_readout.ro_data                                clk_core    32    no       1.000       0.0950 0.153        0.141
u_regfile.value_read                             clk_core    32    no       1.000       0.0056 0.127        0.141
u_router.win_number                              clk_core    24    no       1.000       0.0163 0.086        0.105
u_readout.replay_window                          clk_core    24    no       1.000       0.0048 0.081        0.105
u_readout.g_buffer[*].u_buffer.g_entry[*].stored clk_core   512   yes       0.009       0.0037 0.080        0.020
u_east_timer.window                              clk_core    16    no       1.000       0.0062 0.064        0.070
u_combiner.first_best                            clk_core   148   yes       0.050       0.0167 0.058        0.032
u_input.l1a_bx_q                                 clk_core    12    no       1.000       0.0104 0.054        0.053
u_accept.landed_bx                               clk_core    12    no       1.000       0.0104 0.054        0.053
u_input.hit_valid_q                              clk_core     8    no       1.000       0.3571 0.054        0.035
u_router.excess_inc                              clk_core    12    no       1.000       0.0018 0.054        0.053
u_combiner.candidate                             clk_core   148   yes       0.050       0.0167 0.054        0.032
u_router.station_threshold                       clk_core    12    no       1.000       0.0000 0.053        0.053
u_accept.decode_bx                               clk_core    12    no       1.000       0.0104 0.052        0.053
u_router.lane_valid                              clk_core     8    no       1.000       0.3512 0.052        0.035
u_readout.g_buffer[*].u_buffer.count             clk_core    12    no       1.000       0.0181 0.052        0.053
u_regfile.excess_landed                          clk_core    12    no       1.000       0.0018 0.052        0.053
u_east_timer.g_bunches.bunch_count               clk_core    12    no       1.000       0.0662 0.048        0.053
u_accept.decode_age                              clk_core    12    no       1.000       0.0754 0.047        0.053
u_accept.landed_bunch                            clk_core    12    no       1.000       0.0662 0.045        0.053
136 other groups                                            972                                1.211        1.218
ungated registers                                clk_core 1,221                                6.286        5.365
gated registers                                  clk_core 2,048                                0.679        0.402
ungated registers                                    pclk    48                                0.055        0.053
gated registers                                      pclk    43                                0.004        0.004
all registers                                             3,360                                7.024        5.824
================================================ ======== ===== ===== =========== ============ ===== ============

At the top 1,214 flops on clk_core are ungated (6.25 mW). The table's 1,221
adds seven scan lockup latches (0.03 mW), and 48 pclk registers at pclk's
full rate are listed on their own. The router's
lane data and the input registers of the hit streams, 256 each, take 3.23 mW,
a quarter of the top. u_input also carries 582 hold cells (0.38 mW) and 276
port buffers (0.41 mW) on the same inputs.

Clock tree by level:

===== ======= ========= ===== ===== ======= ========= =========== ==================== ==============
level buffers full rate gates    mW wire um registers clock gates partition clock pins antenna diodes
===== ======= ========= ===== ===== ======= ========= =========== ==================== ==============
port        0         0     0 0.000      26         0           0                    0              0
1           1         1     0 0.036   1,046         0           0                    0              0
2           1         1     0 0.049   1,557         0           0                    0              0
3           3         3     0 0.063   1,336         0           0                    0              0
4           3         3     0 0.060   1,892         0           0                    0              0
5           5         5     0 0.076   1,814         0           0                    0              0
6           7         7     0 0.061     312         0           0                    0              4
7           8         8     0 0.089     846         0           0                    4              0
8           4         4     0 0.036     741         0           2                    0              0
9           4         4     2 0.077   1,957         0           1                    0              0
10         11         9     1 0.076   1,793         0           5                    0              0
11         11         8     5 0.178   5,738         0          21                    0              0
12         18         7    21 0.311  10,766         0          17                    0              0
13         69        25    17 0.575  23,321         0           0                    0              0
14        369       162     0 1.538  33,260     2,067           0                    0              0
15        160        17     0 0.187  12,636     1,202           0                    0              0
total     674       264    46 3.414  99,041     3,269          46                    4              4
===== ======= ========= ===== ===== ======= ========= =========== ==================== ==============

===== ======= ========= ===== ===== ======= ========= ===========
level buffers full rate gates    mW wire um registers clock gates
===== ======= ========= ===== ===== ======= ========= ===========
port        0         0     0 0.000      16         0           0
1           1         1     0 0.005     118         0           1
2           1         1     1 0.009   1,040         0           0
3           2         1     0 0.015   3,413         0           0
4           3         2     0 0.005   1,059         0           0
5           3         2     0 0.009   1,621         0           0
6           4         2     0 0.008   2,689         0           0
7           4         2     0 0.009     714         0           0
8           6         2     0 0.012     872         0           0
9          10         2     0 0.011   1,060        43           0
10          9         9     0 0.023     477        48           0
total      43        24     1 0.106  13,079        91           1
===== ======= ========= ===== ===== ======= ========= ===========

At the full rate of clk_core there are 264 buffers at 3.16 mW. Eight of them
are the stations' balance buffers (0.08 mW), and the other 256 take 3.08 mW.
With the four tree buffers ahead of them that feed nothing else, 12 cells
(0.16 mW) only carry the clock to the stations. The top has no SRAM, so it has no port table.

Repair buffers
--------------

A station holds 4,311 repair buffers (32,868 um2) and the top 3,153 (34,127
um2 with its 50 reset tree buffers). We traced each one back through every
buffer and inverter to the signal it repeats, counted the loads of that
signal behind all its buffers, and took the stage from the first stage
database that holds the cell:

=============================== ======= ========= ===== ==================================
signal                          cells   um2       mW    stage that put them in
=============================== ======= ========= ===== ==================================
station reset (4,578 loads)     1,002   7,508     0.002 global placement 898, resize 87,
                                                        clock tree 17
station scan_en (4,755 loads)   935     8,422     0.000 global placement 881, resize 54
station logic, over 8 loads     1,900   13,080    0.497 global placement 1,578, resize 298,
                                                        clock tree 24
station logic, 8 loads or fewer 464     3,761     0.238 global placement 317, resize 143,
                                                        clock tree 4
station other ports             10      96        0.002 global placement 5, resize 5
top scan_en (3,407 loads)       800     7,247     0.000 global placement 730, resize 28,
                                                        global route 42
top resets (3,202 and 44 loads) 676     13,588    0.003 global placement 91, resize 562,
                                                        clock tree 19, global route 4
top logic, over 8 loads         996     6,548     0.319 global placement 838, resize 130,
                                                        clock tree 28
top logic, 8 loads or fewer     624     4,919     0.261 global placement 425, resize 192,
                                                        clock tree 3, global route 4
top test_mode and other ports   107     1,825     0.002 global placement 29, resize 77,
                                                        clock tree 1
=============================== ======= ========= ===== ==================================

The causes:

- Most of them come from the timing-driven global placement. Its first
  timing pass removes the buffers and inverters that synthesis built (1,058 in
  the station, 745 at the top) and buffers the design again on the rough
  placement of that moment (in the station at an overflow of 0.34) for the
  Liberty fanout limit of 8, slew and capacitance (station log below). The
  station gains 3,777 ``rebuffer`` cells there and the top 2,848.
- The reset and scan enable nets reach every register, 4,578 and 4,755 loads
  in a station, so the fanout limit of 8 alone needs at least 654 and 680
  buffers for them. They hold 1,002 and 935. Both nets are held still on the
  workload, so these trees cost area (15,930 um2, 48% of the station's
  repair buffer area) and no measurable power.
- Logic nets with more than 8 loads are mostly selects of wide multiplexers
  built from sg13g2_a22oi_1 cells (in_start reaches 660 loads, another
  select 324) and broadcast data such as the hit lists' next fill (65 loads
  each, into the count table). They hold 1,900 buffers in the station at
  0.50 mW, which is most of the repair buffers' power.
- The 464 buffers on nets of 8 loads or fewer in the station cannot come
  from the fanout limit, so they are slew, capacitance or setup repair. We
  did not split them further. The resize stage's
  setup repair put in 404 buffers and resized 2,434 cells for 4 endpoints
  that missed by at most 0.041 ns, and ended at +1.556 ns.
- At the top, global placement put 792 buffers on the core reset. The top's
  resize script takes them off and builds its own tree of 7 trunk and 43 leaf
  buffers, so each leaf drives about 74 registers, over the fanout limit.
  The electrical repair then found 38 fanout, 66 capacitance and 43 slew
  violations, and 510 of its buffers went under that tree. The core reset
  ends with 660 cells (the script's 50, those 510 and 100 from other stages)
  where global placement's tree had 792.

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 32934.990 um^2 (+8.15%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: -901.757 um^2 (-0.21%)
   [INFO GPL-1013] Total timing-driven delta area: 32033.23 (+7.92%)

Placement experiment
~~~~~~~~~~~~~~~~~~~~

If global placement buffered too much on its rough placement, leaving the
netlist to the resize stage's electrical repair on the final global placement
should need fewer buffers. We ran the station's stages 4 to 7 twice at 4
threads in a scratch folder, from the release's floorplan database. The
first run, unchanged, gave the release's DEF files byte for byte. The second
added ``-keep_resize_below_overflow 0`` to global_placement, which keeps the
placer from changing the netlist.

=================================== ============== =====================
figure after detailed placement     release        no placement repair
=================================== ============== =====================
repair buffers                      4,365          3,928
synthesis buffers and inverters     1,956          3,060
cells                               21,726         22,637
cell area                           442,392 um2    452,025 um2
utilization                         55.8%          57.0%
setup, slow corner                  +1.380 ns      +0.274 ns
hold, fast corner (before the tree) -0.328 ns      -0.349 ns
global placement, worst setup       +0.45 ns       -307.76 ns
resize, electrical repair           289 buffers    3,027 buffers
resize, setup repair                404 buffers    1,205 buffers
=================================== ============== =====================

Without the repair in placement, global placement times the design with its
high-fanout nets unbuffered (worst setup -307.76 ns), the resize stage's
repairs then put in more cells than they save, and 1.1 ns of setup slack is
lost. The setting is not worth taking. We tried no other setting. The
largest groups follow from the Liberty fanout limit of 8, which sign-off
checks, so we see no placement or fanout setting that could remove them
without a violation. The static reset and scan enable trees spend no power,
so area is all that a leaner tree there could save.

Candidates for saving power
---------------------------

Each saving is estimated at its cause, on sign-off's accounting, from the
register's clock pin estimate above plus its share of the full-rate leaf
buffers that drive it (split by sink count), times the share of cycles in
which it would no longer be clocked. The load shares come from the RTL. A new
clock gate costs about 2 uW at the full rate, which is left out. The
figures are estimates, and none of these changes was made or simulated.

==== ======= ======================================= ============ ============ =========
rank level   cause                                   measured     saving       block
                                                     now (mW)     (mW)         saving
                                                                               (mW)
==== ======= ======================================= ============ ============ =========
1    station the hit lists re-read every window,     2.25 to 4.07 0.54 to 0.98 2.2 to 3.9
             also the 24% of windows in which the
             sweep found no cluster
2    station u_records.rec_data, 153 ungated         0.68 + 0.17  0.70         2.8
             registers that load in 2 of 20 cycles   leaf
             and clear in the next
3    station u_sweep.res_*, 149 ungated registers    0.59 + 0.16  0.70         2.8
             that load only in slot 19               leaf
4    station in_data and both write_data, 128        0.83 + 0.16  0.41         1.6
             ungated registers for hits that are     leaf
             valid in 42% of cycles
5    top     u_input.hit_data_q, 256 ungated         1.61 + 0.29  0.79         0.8
             registers for hits valid in 43 to 44%   leaf
             of cycles
6    top     u_router.lane_data, 256 ungated         1.62 + 0.28  0.78         0.8
             registers for lanes valid in 42 to 45%  leaf
             of cycles
7    station replay queue entries whose D pins       0.26         about 0.2    0.8
             follow the read data in 28% of cycles
             while they load in 0.3%
8    top     u_readout landed_data, 128 ungated      0.57 + 0.16  0.70         0.7
             registers for replay words in 3 to 4%   leaf
             of cycles
9    station the hit lists' read_data, 64 ungated    0.38 + 0.09  0.17         0.7
             registers, data returns in 55% of       leaf
             cycles
10   station u_replay.replay_data, 32 ungated        0.15 + 0.04  0.17         0.7
             registers that load on a dequeue (3 to  leaf
             4% of cycles) and clear after it
11   top     hold cells on the hit inputs (582 in    0.38         up to 0.38   0.4
             u_input)
12   top     u_combiner.trig_word, 64 ungated        0.29 + 0.09  0.34         0.3
             registers that load in 1 of 20 cycles   leaf
             and clear in the next
13   top     u_regfile.value_read, 32 registers that 0.13 + 0.04  0.15         0.2
             load every cycle for APB reads          leaf
==== ======= ======================================= ============ ============ =========

The station's savings count once a station and four times on the block.
Measured figures of rank 1 are the re-reads' power on sign-off's accounting
and by the per-access estimate.

Notes on the candidates:

- The re-read of a window (rank 1) runs during the sweep of the next window,
  so the sweep of the re-read window has resolved before the frame starts
  (design plan, Totals). A window with no cluster can then skip its re-reads,
  since the totals skip hits in cells without a label. The saving is 0.49 mW
  a macro from the per-access estimate above and 0.27 mW on sign-off's
  accounting. Windows without a cluster probably hold fewer hits than the
  mean, so the average re-read rate makes both figures upper bounds. The
  timing of the gating signal was not checked in the RTL or the bench.
- For ranks 2, 3, 10 and 12 the enables are already in the RTL (slots 1 and 2
  of the records, slot 19 of the sweep, the dequeue, the trigger slot).
  Synthesis infers no clock gates here (every gate in both netlists is one
  that the RTL places), so these registers hold their values through
  multiplexers at the full clock rate. rec_data and trig_word drive ports, so
  a gate adds clock latency on a port register, which the port budgets and
  skew checks must allow.
- The registers of ranks 4, 5, 6 and 8 load every cycle, and their data is
  only used with its valid bit. Gating them by that bit keeps the old value
  where the RTL now loads zeros or stale data, so every reader must be
  checked to use the data with its valid bit alone. The input registers at
  the top would take their enable from the hit inputs in the same cycle, 4.0
  ns after the clock. Gating lane_data would also quiet the stations' input
  registers.
- The queue entries of rank 7 take their data straight from the read data of both
  hit lists. A landing register that changes only on a replay return would
  keep the entries' D pins still.
- Rank 11 depends on hold at the fast corner, and the earlier work on the
  top's hold cells (run 54) did not find why repair picks so many.
- The hit lists' count tables (640 gated registers, 0.45 mW, nearly all on D
  pins) follow the next fill value, which every write needs, so we found no
  cheap fix there. The upper levels of the clock trees (1.74 mW in a station
  and 2.03 mW at the top) stay as they are under all of these changes.

Together the logic candidates save about 2.4 mW a station and 2.8 mW at the
top, about 12 mW on the block, and the re-read skip another 2.2 to 3.9 mW.

Bad inputs
----------

The script exits with 1 and names the fault when an input is missing, when
a line of the activity file cannot be read, or when a field of the instance
table is not a number. On a copy of the station's activity file with one
value removed from line 5000, on a missing instance table, and on a cut copy
of the instance table with a bad field:

.. code-block:: text

   power_breakdown: cannot read line 5000 of .../activity.tcl: set "::so::activity(u_sweep.parent\[0\]\$_DFFE_PP0P_.CLK)" {2.004e+08}
   power_breakdown: missing input .../missing.tsv
   power_breakdown: .../instances.tsv line 101 has a field that is not a number

The script also stops on a cell that fits no class, a pin without
activity, a register without a clock from a clock port, and a component of
the power table that the DEF lacks. These were not tried on a bad input.

Not checked
-----------

- The power figures are sign-off's, at the typical corner on the workload
  alone. No other workload was run.
- The clock pin share and all savings are estimates. None of the candidate
  changes was made, simulated or timed.
- The SRAM estimate rests on the macro's typical Liberty view alone. Which
  of the two readings (shared or independent enables) the macro's real
  consumption follows was not measured.
- The share of windows without a cluster uses res_valid[0] as a proxy, and
  no per-window count of hits or re-reads was taken.
- Unit attribution of unnamed cells follows the netlist's connections, not
  the RTL. 665 cells of the station (1.76 mW, mostly clock tree) and 380 of
  the top (2.03 mW) feed several units and are left unattributed, as are
  313 and 391 cells fed from ports alone (under 0.03 mW).
- The placement experiment was judged after detailed placement, not after
  the clock tree or routing, and was run on the station only.
