45: make signoff from a fresh clone, and the release runs
=========================================================

A fresh clone of commit 1f3aaf2, with an empty build folder and an empty
HOME, ran ``make signoff``: both levels from the RTL to GDS, the whole
sign-off run of each, then every project check. It took 40 minutes (real
time 40m04s) and ended with exit status 0. The routed DEF files of both
levels came out byte for byte the same as those of run 44.

.. code-block:: text

   SIGNOFF PASS mcf_station: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mcf_top: 31 passed; not applicable: frozen, rebuilt, faults
   ANTENNA STRICT PASS
   HANDOFF CHECK PASS
   HANDOFF TIMING PASS func slow / shift slow / func fast / shift fast
   KIT CHECK PASS
   4661 bits compared over 4620 shifts, 0 mismatches
   27256 bits compared over 5436 shifts, 0 mismatches
   COMPARE PASS
   FLAT TIMING PASS at slow and fast, func and shift
   CLOCK REPORT PASSED (six reports)

The hit-list bench passes silently when both builds print BENCH PASS, and
the command went on past it. The record check compared each level's figures
with runs/signoff.csv (written by run 44) and passed.

Both levels then passed ``signoff run signoff/NAME.toml -j 8 --release`` in
the same clone, on the same layouts, with nothing pending:

.. code-block:: text

   SIGNOFF PASS mcf_station: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mcf_top: 31 passed; not applicable: frozen, rebuilt, faults

The README's table against this run:

============================================ ============================ ============================ =====
README row                                   README (run 44)              fresh clone                  same
============================================ ============================ ============================ =====
setup, slow                                  +0.975 / +1.258 ns           +0.9755 / +1.2583 ns         yes
hold, fast                                   +0.053 / +0.068 ns           +0.0535 / +0.0683 ns         yes
trigger latency, window                      56, 20 cycles                56, 20 cycles                yes
cells at synthesis                           17,769 / 12,796              17,769 / 12,796              yes
outline                                      6,162,922 um2 top,           6,162,922 um2 top,           yes
                                             1,345,748 um2 station        1,345,748 um2 station
DRC and router                               0 / 0                        drc, routing, antenna pass   yes
power                                        17.23 / 81.48 mW             17.232 / 81.483 mW           yes
reference comparison                         4,119 cycles, 0 differ       COMPARE PASS, 0 differ       yes
sign-off                                     PASS, PASS                   PASS, PASS                   yes
============================================ ============================ ============================ =====

The placed cell counts, IR drop, clock skew and flat timing rows rest on
the same DEF files and extraction as run 44, whose figures the README gives.
The clock report and flat timing passed here with the scripts of commit
1f3aaf2. Commit 18ea426 later made both fail on a missing extraction, and
they were run again on run 44's layouts with it and passed.

Not rerun here: the flow-against-sign-off correlation and the cell
breakdown, which run 44's record gives for the same layouts.
