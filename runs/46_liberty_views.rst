46: the top's timing views against the routed netlist
=====================================================

The top's hand-off Liberty views had never been timed against the design.
``make liberty-views`` now times each mode and corner twice with the
hand-off SDC, once as the view alone in a generated wrapper and once as the
routed netlist with its SPEF and the stations by their views, and compares
the two slacks of every arc (integration notes, Timing views against the
netlist). This run used run 44's layouts and hand-off folder. No flow stage
was run.

With the SDC's driving cell left on the clock ports, every clk_core arc of
the functional view at the slow corner was 31 to 44 ps off, and every pclk
arc 5 to 10 ps, all in the direction of a later clock in the view. The
driving cell sees the view's clock pin as a lumped 0.2019 pF and the routed
clock net as its RC:

.. code-block:: text

   view      0.2019    0.3326    0.2255   10.2055 ^ clk_core (in)
   netlist   0.2019    0.3317    0.1931   10.1731 ^ clk_core (in)

The check now drives the clock ports ideally, at time zero, with the slew
that the driving cell gives into the view's pin. The functional views then
agree within 6.4 ps on every arc.

Scan shift was first timed against the functional views, which were the
only ones, and failed at every corner:

.. code-block:: text

   MISS shift slow: presetn pclk max rise: the view's slack is +1.8095 ns from the netlist's, +0.4529 ns beyond the 1.3566 ns of clock latency that the bound leaves out
   MISS shift slow: rst_n clk_core max rise: the view's slack is +4.6627 ns from the netlist's (34.4536 against 29.7909 ns)
   LIBERTY VIEWS FAIL shift slow

In scan test rst_n and presetn reach the resets of their registers past the
synchronizers, so their recovery arcs are far longer than in the functional
mode. The hand-off view script now writes a view for each mode in a session
of its own (``mcf_top_shift_CORNER.lib``). A shift session reads the SPEF
that the functional session of its corner extracted, so that sessions
running side by side never write one file twice. The functional views that
it writes are the same as before, byte for byte, at all three corners, and
so are the SPEF files and the abstract.

========= ====== ================= ================= ================
mode      corner rst_n recovery,   presetn, rest     largest other
                 func view         func view /       arc, shift view
                 / shift view      shift view
========= ====== ================= ================= ================
shift     slow   +4.663 / -0.001   +0.453 / -0.001   -0.006
shift     typ    +2.973 / -0.001   +0.288 / -0.002   -0.003
shift     fast   +2.075 / -0.001   +0.192 / -0.001   -0.002
========= ====== ================= ================= ================

Figures are the view's slack less the netlist's, in ns. The presetn arc and
the rst_n arc into the bridge's flag stand under a bound that ignores clock
latency, so their rest is the difference less the early clock arrival at
their register, which the view counts and the bound leaves out (1.355 and
1.250 ns at the slow corner). Every mode and corner now passes with 1892
arcs compared.

A copy of ``mcf_top_slow.lib`` whose setup table of hit_data[100] for a
rising input was 50 ps larger made the check fail, and so did a copy of the
hand-off folder without ``mcf_top_shift_fast.lib``, before any session ran:

.. code-block:: text

   MISS func slow: hit_data[100] clk_core max rise: the view's slack is -0.0501 ns from the netlist's (4.0383 against 4.0884 ns)
   LIBERTY VIEWS FAIL func slow

``make handoff`` itself was not run, since in this working copy it would
have rebuilt the flow. The shift views were written by its recipe with the
functional views taken as up to date, copied into the hand-off folder, and
``make check-handoff`` passed on it with 25 views. The views are compared at
one point of their tables only, the slews of the SDC's driving cell and its
10 fF load.
