26: station sign-off after the finish stage gained its ECO hook
================================================================

The finish stage now reads a level's ECO database where the level has one
(the top), and the station's finish was run again with it. The station's
routed DEF came out byte for byte the same as in run 25, but its GDS was
written anew, so the top's levels check needed a sign-off run of this GDS.
The whole run, with ``--record``, took about 15 minutes with 8 jobs and gave
the same figures as run 25, so runs/signoff.csv did not change:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 471 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcf_station: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The verdict lines are in runs/excerpts/26_station_signoff.txt.
