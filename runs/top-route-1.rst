.. ==========================================================================
.. top-route-1.rst : first top layout through routing and GDS
.. ==========================================================================

====================================
Run top-route-1: top through routing
====================================

The top was taken through clock tree, routing and the GDS merge with the
engine's routed views of 08:37 (before the engine outline grew to
291.3 um). The results are given in the following table (slow corner for
setup, fast corner for hold, extracted parasitics).

======================== ================
Path kind                Worst slack (ps)
======================== ================
registers                +118.2
into the engines         +255.9
out of the engines       +131.2
inputs                   +87.1
outputs                  +153.8
reset                    +458.1
test inputs              -1468.0
hold, fast corner        +12.8
======================== ================

The router left 0 DRC and 0 antenna violations, with an overflow of one
track on one edge, and 2,212 hold buffers went in. The engines' clock pins
were reached 166.6 to 173.0 ps after the root at the slow corner and the
spine registers 386 to 415 ps after it, so the engine pins lead by about
230 ps, within the range of insertion that the engine views give (204 to
250 ps). The paths across the engine boundary met setup and hold with
margin, so no buffer was added to move the engine pins' clock.

The failing test inputs were ``scan_en`` and ``test_mode`` to the engine
pins. Their input delays against ``apb_clk`` placed them under the crossing
bound of 833 ps, which overrides a multicycle path. The flow now bounds every
test port by the 10 ns shift period with ``set_max_delay``, and sign-off's
functional mode releases the scan data ports, because ``scan_en`` is 0 there
and the engine views carry no condition on their scan pins. The flow's own
IR analysis read 14.4 mV (about 2.3%) on VDD with feed points that are not
the planned bumps. That figure is not the sign-off figure and is not used.
