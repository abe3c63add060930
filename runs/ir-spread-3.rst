.. ==========================================================================
.. ir-spread-3.rst : own static drop check of the top after the ECO stage
.. ==========================================================================

=======================================================
Run ir-spread-3: top drop after the ECO stage, bad feed
=======================================================

This run is ``make ir-spread`` on the top of the post-route ECO stage (run
eco-1), with the instance powers of run so-top-4 and each engine at
151.98 mW (so-engine-4), fed at the 378 bump points of each net as in
ir-spread-2. It took 6.8 minutes. The results are given in the following
table beside the sign-off command's and ir-spread-2's.

================================= ====================== ======================
Case                              VDD worst              VSS worst
================================= ====================== ======================
Command, bumps (so-top-3)         9.675%, u_engine3      9.210%, u_engine2
Own, 3.6 um pieces (ir-spread-2)  1.131%, spine          1.103%, spine
Command, bumps (so-top-4)         9.677%, u_engine3      9.212%, u_engine2
Own, 3.6 um pieces, this run      0.952%, spine          0.930%, spine
================================= ====================== ======================

The worst points are again clock buffers of the spine::

    PASS  VDD worst 0.952% (share 2.0%)
    INFO  VDD worst terminal clkbuf_5_4_0_clk at (399.708, 140.670) um 6.66 mV 0.952%
    PASS  VSS worst 0.930% (share 2.0%)
    INFO  VSS worst terminal clkbuf_leaf_172_clk at (319.842, 129.600) um 6.51 mV 0.930%

The engines' pins read 0.508% to 0.656% on VDD and 0.588% to 0.614% on VSS.
With the engine's own 0.717% and 0.746% (so-engine-4), an engine's cells
see at most 1.373% on VDD and 1.360% on VSS, and the top's own cells at
most 0.952% and 0.930%, within the 3% of the specification. The spine's
figure fell by about 0.18 points from ir-spread-2. The top was placed and
its clock tree built again when the engine's timing views changed with the
ECO stage, and the worst buffer is another one (ir-spread-2:
``clkbuf_leaf_105_clk`` at (330.372, 105.570) um); the engines' pins read
as before. The command's
figure at the engine pin centres did not change, and the 'tool:' row of
``signoff/pending`` stands with it.

Run ir-spread-4 repeated the check on the layouts with the engine's
regular-threshold taps, with the instance powers of run so-top-5 (622.01 mW),
and gave the same figures to the last digit, in 6.1 minutes.

1. Bad input
============

The check was run once with one VDD feed point moved off its strap, from
(10.0, 3.0) to (12.5, 3.0) um in a scratch copy of the bump file
(``build/checks/ir-bad/sources.toml``). The M9 straps of VDD stand 10 um
apart, 1.6 um wide, so 12.5 um lies between a VDD and a VSS strap. The
check failed before the analysis::

    FAIL  ir spread: the solver exited with 1 after 'ir_spread: error feed point M9 12.5 3.0 of VDD lies on no M9 strap of VDD'

The same input with the check of commit ``096cc76``, before feed points
were held to their straps, failed too, but only in the solver's
connectivity check, 103 s into the analysis::

    [WARNING PSM-0038] Unconnected shape on net VDD at (11.700um, 2.200um) - (13.300um, 3.800um), layer: M9.
    [ERROR PSM-0069] Check connectivity failed on VDD.
    FAIL  ir spread: the solver exited with 1 after 'ir_spread: analysis VDD'

A first try moved the point to (20.0, 3.0) um, which is on the next VDD
strap: that input is not bad, and the check passed with the figures above.

2. Not checked
==============

A removed M7 strap was not tried. The check's weaknesses are those of
ir-spread-1: the solver joins the pieces of one pin and takes their current
in at the M7 crossings, and a bump is modelled as three squares on its M9
strap with no resistance of its own. The SRAMs' share of the engine power
rests on their typical views, so every drop figure is an estimate.
