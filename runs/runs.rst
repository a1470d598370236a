Runs
====

Each row is one run of the flow that decided something. Figures are at
slow_1p08V_125C in func mode, with 5% derates and 0.3 ns setup uncertainty,
unless the record says otherwise. Placed figures use estimated wires and ideal
clocks. "n/a" marks a stage that the run did not reach. The record of each run
gives the paths behind its figures.

===== ============================ ============ ======= ========= ========= ======== ====== =========== ================
run   level                        stage        WNS ns  TNS ns    hold ns   overflow DRC    cells       cell area um2
===== ============================ ============ ======= ========= ========= ======== ====== =========== ================
01    mcf_station, N_SLOTS 6 to 12 synthesis    n/a     n/a       n/a       n/a      n/a    16,659 to   n/a
                                                                                            24,699
02    mcf_station                  synthesis    -0.642  -19.0     n/a       n/a      n/a    17,783      345,834
03    mcf_top                      synthesis    +1.24   0         n/a       n/a      n/a    12,261      236,292
04    mcf_station                  placement    +1.128  0         -0.309    n/a      n/a    21,533      n/a
05    mcf_top                      placement    -5.90   -220.5    n/a       n/a      n/a    n/a         n/a
===== ============================ ============ ======= ========= ========= ======== ====== =========== ================
