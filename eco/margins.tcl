# MARGINS OF THE ECO'S REPAIRS
# The same as the frozen top's own ECO stage. The routed wires of a long new
# net can still break the slew limit at the slow corner by a few ps where a
# repair met it on its estimate (run 62: 2.517 ns against 2.507 ns), and an
# electrical repair alone then cost setup (-0.099 ns); so repairs on
# extracted wires take a wider electrical margin.
set eco_setup_margin 0.1
set eco_hold_margin  0.03
set eco_electrical_margin 10               ;# percent under the slew and capacitance limits
set eco_electrical_margin_again 20         ;# the same, on extracted wires
