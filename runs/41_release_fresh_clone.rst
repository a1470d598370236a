41: make signoff from a fresh clone for release 1.0
==================================================

A fresh clone of commit 2093d21, with an empty build folder and an empty
HOME, ran ``make signoff``: both levels from the RTL to GDS, the whole
sign-off run of each, then every project check. It took 44 minutes
(2,665 s) and ended with an error only from ``make check-kit``, which is
listed in signoff/pending. The routed DEF files of both levels came out byte
for byte the same as those of run 40.

.. code-block:: text

   SIGNOFF PASS mcf_station: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mcf_top: 31 passed; not applicable: frozen, rebuilt, faults
   ANTENNA STRICT PASS
   HANDOFF CHECK PASS
   HANDOFF TIMING PASS func slow / shift slow / func fast / shift fast
   BENCH PASS (hit-list wrapper, IHP and sky130, 3,740 reads each)
   KIT CHECK FAIL: 5 differences from the kit
   CHECK FAILED: check-kit
   COMPARE PASS
   FLAT TIMING PASS at slow and fast, func and shift
   CLOCK REPORT PASSED (six reports)

The record check compared each level's figures with runs/signoff.csv and
passed. The README's table against this run:

============================================ ============================ ============================ =====
README row                                   README (run 40)              fresh clone                  same
============================================ ============================ ============================ =====
setup, slow                                  +0.975 / +0.911 ns           +0.9755 / +0.9111 ns         yes
hold, fast                                   +0.053 / +0.034 ns           +0.0535 / +0.0339 ns         yes
flat timing                                  setup +0.911, hold +0.041 ns setup +0.911, hold +0.041 ns yes
trigger latency, window                      56, 20 cycles                56, 20 cycles                yes
cells at synthesis, placed                   17,769 / 12,796;             17,769 / 12,796;             yes
                                             22,893 / 18,711              22,893 / 18,711
outline                                      6,162,922 um2 top,           6,162,922 um2 top,           yes
                                             1,345,748 um2 station        1,345,748 um2 station
static IR drop                               0.12% / 0.08%                0.117% / 0.076%              yes
DRC and router                               0 / 0                        drc, routing, antenna pass   yes
clock skew, slow / fast                      station 0.177 / 0.093,       station 0.177 / 0.093,       yes
                                             top 0.168 / 0.111,           top 0.168 / 0.111,
                                             flat 0.273 / 0.142 ns        flat 0.273 / 0.142 ns
offset, slow / fast                          -0.079 / -0.026 ns           -0.079 / -0.026 ns           yes
reference comparison                         4,119 cycles, 0 differ       COMPARE PASS, 0 differ       yes
power                                        17.23 / 81.33 mW             17.23 / 81.33 mW             yes
sign-off                                     PASS, PASS                   PASS, PASS                   yes
============================================ ============================ ============================ =====

Scan shift: 4,661 bits over 4,620 shifts in the station and 27,256 bits over
5,436 shifts in the top, 0 mismatches. Four-state reset: 0 unknown.

Not rerun here: the flow-against-sign-off correlation (run 40's figures
stand, on identical layouts) and the cell breakdown (run 33).
