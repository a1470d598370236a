32: flow extraction against sign-off's
=====================================

Up to run 31 the flow read about 0.5 ns more setup slack than sign-off on the
top's worst path, and the top's ECO aimed at 1.0 ns to cover it. We compared
the two extractions of the same routed layouts (station run 26, top run 31)
net by net and endpoint by endpoint, and found two causes:

- Sign-off extracts once with the kit's rules and writes one SPEF for each
  corner whose capacitance unit is scaled: ``*C_UNIT 1.12 PF`` at
  slow_1p08V_125C, ``1 PF`` at typ_1p20V_25C and ``0.88 PF`` at
  fast_1p32V_m40C (its SPEF headers). The flow read one extraction at every
  corner, so the slow corner saw 12% less wire load than sign-off.
- The flow's parasitic setup took the via resistances of the platform's RC
  script, a tenth of the technology LEF's resistance per cut (2 ohm for Via1
  against 20 ohm). Extraction reads these from the database, so every via was
  a tenth of what sign-off, which reads the LEF's values, counts. Wire
  resistance per net came out 2.3 to 2.8 times lower on long nets.

Fixes: the kit setup takes the via resistances from the technology LEF, and
flow/lib/extract.tcl writes the same three scaled copies of the flow's
extraction and reads each at its corner, in the detailed route, the ECO, the
finish and the partition's timing views.

Per net, on the top of run 31, the new extraction's resistance is within
0.5% of sign-off's (median of 12,879 nets over 100 ohm). Its capacitance is
0.2 to 0.4 fF a net higher (median ratio 0.96 on nets of 2 to 20 fF, 0.99 on
nets over 20 fF, and up to 12% on clock nets). The extraction's coupling
reach, context depth and coupling threshold options do not change that
figure. It leaves the flow slightly pessimistic.

Slack of the 100 worst endpoints of each check and corner in sign-off's
tables (func mode), flow minus sign-off, on the same layouts, with
scripts/slack_correlation.tcl and scripts/slack_correlation.py:

.. code-block:: text

   level        check  corner  before: largest  median   after: largest  median  most optimistic
   mcf_top      setup  slow            +0.657   +0.396           -0.285  -0.098   +0.001
   mcf_top      hold   slow            -0.082   -0.068           -0.039  -0.033   -0.024
   mcf_top      setup  fast            +0.133   +0.004           -0.029  -0.004   +0.004
   mcf_top      hold   fast            -0.033   -0.022           -0.007  -0.005   -0.002
   mcf_station  setup  slow            +0.455   +0.122           -0.096  -0.052   +0.002
   mcf_station  hold   slow            -0.035   -0.008           -0.012  -0.001   +0.007
   mcf_station  setup  fast            -0.132   -0.007           -0.018  -0.001   +0.004
   mcf_station  hold   fast            +0.025   +0.010           -0.003  +0.000   +0.003

After the fix the flow never reads more than 7 ps above sign-off on these
endpoints, and hold agrees within 7 ps at the fast corner at both levels and
within 39 ps at the slow corner. Setup at the slow corner is still read up to
0.285 ns low on the top (median 0.098 ns). The largest gap is on
u_router.lane_data[163], whose path drives two nets with slews of 1.8 and
2.4 ns (a 0.14 pF and a 0.26 pF load on small drivers), where the extraction's
extra 5 to 7% of capacitance counts most, and on a launch clock that arrives
0.116 ns later in the flow (its clock nets read up to 12% more capacitance).
Sign-off's figure for this path was reproduced to 0.1 ps by OpenROAD's own
extraction of the same DEF, so the rest of the gap lies in the flow's
extraction engine, not in the constraints or the layout.

A single nominal extraction at every corner, as repair on extracted wires
sees it when it extracts for itself, read up to 0.55 ns (top) and 0.42 ns
(station) more setup slack than sign-off at the slow corner. That is why the
ECO now reads the scaled copies instead (design plan, Flow and sign-off
extraction).

Left open: the flow's extraction is pessimistic on setup at the slow corner
by up to 0.285 ns on the top. It costs repair effort, not a sign-off miss.
The after figures on the layouts of the closure runs are in run 40.
