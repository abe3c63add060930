.. ==========================================================================
.. ir-spread-2.rst : own static drop check of the top, fed at the bumps
.. ==========================================================================

=======================================================
Run ir-spread-2: top drop fed at the bumps
=======================================================

Runs so-top-2 and ir-spread-1 fed each net over the whole of the top's M9
straps, which is the sign-off command's default and not the plan's bump
array. From commit ``efebcf9`` the floorplan generator writes three feed
points a bump (``signoff/altmuhl_mf.sources.toml``), the top's sign-off
configuration includes them, and ``make ir-spread`` turns them into the
only block pins of each net, as 1.6 um squares on the M9 strap under each
pad. This run is ``make ir-spread`` on the routed top of that commit, with
the instance powers of run so-top-3 and each engine at 151.95 mW.

The results are given in the following table beside those of ir-spread-1
and of the sign-off command.

=============================== ====================== ======================
Case                            VDD worst              VSS worst
=============================== ====================== ======================
Command, M9 straps (so-top-2)   6.790%, u_engine3      6.130%, u_engine0
Own, whole pins, M9 straps      6.786%, u_engine3      6.129%, u_engine0
Own, 3.6 um pieces, M9 straps   0.911%, spine          0.801%, spine
Command, bumps (so-top-3)       9.675%, u_engine3      9.210%, u_engine2
Own, whole pins, bumps          9.671%, u_engine3      9.204%, u_engine2
Own, 3.6 um pieces, bumps       1.131%, spine          1.103%, spine
=============================== ====================== ======================

The whole-pin run fed at the bumps finds the command's worst points,
(548.343, 356.024) um on VDD and (156.087, 355.640) um on VSS, to within
0.006 points of its figures, so the solver set-up still matches. With the
current along the pins the worst drop lies at the spine's clock buffers::

    PASS  VDD worst 1.131% (share 2.0%)
    INFO  VDD worst terminal clkbuf_leaf_105_clk at (330.372, 105.570) um 7.91 mV 1.131%
    PASS  VSS worst 1.103% (share 2.0%)
    INFO  VSS worst terminal clkbuf_leaf_98_clk at (325.458, 118.800) um 7.72 mV 1.103%

The engines' pins read 0.51% to 0.66% on VDD and 0.59% to 0.61% on VSS,
so the engine's own 0.72% and 0.75% (so-engine-3) bring the sum at an
engine to at most 1.38% on VDD and 1.36% on VSS, within the 3% of the
specification. The solve of both nets took 7.7 minutes.

The bumps cost about 0.2 points at the spine and 0.4 points at the
engines. The own check's weaknesses are unchanged from ir-spread-1: the
solver joins the pieces of one pin and takes their current in at the M7
crossings, and a bump is modelled as three squares on its M9 strap with no
resistance of its own.
