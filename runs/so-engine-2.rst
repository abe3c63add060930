.. ==========================================================================
.. so-engine-2.rst : whole sign-off run of the engine, recorded
.. ==========================================================================

==========================================
Run so-engine-2: engine sign-off, recorded
==========================================

The sign-off command ran every check, with ``--record``, on the routed engine
of commit ``0e438af`` (M5 straps 3.6 um apart, run engine-route-2). It took
45 minutes on 8 cores. The verdict was SIGNOFF PASS with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable. The
excerpt of its report is ``signoff/reports/mf_engine.full-2.txt``, and its
figures are the ``mf_engine`` rows of ``runs/signoff.csv``.

The main figures are given in the following table, with those of
so-engine-1 beside them.

============================ ===================== =====================
Figure                       so-engine-1           so-engine-2
============================ ===================== =====================
Verdict                      FAIL (ir, mutants)    PASS
Setup slack, all modes       +30.2 ps              +28.9 ps
Hold slack, all modes        +9.6 ps               +6.3 ps
IR drop, VDD and VSS         1.036%, not judged    0.72%, 0.75% (1.0%)
Mutants, all and control     25 of 30, -           26 of 30, 16 of 20
Lines and branches covered   -                     99.8%, 99.1%
Power, workload              151.5 mW              152.0 mW
============================ ===================== =====================

The denser grid cost 1.3 ps of setup and 3.3 ps of hold. The worst hold
slack of 6.3 ps lies inside the engine, and flat timing across both levels
is repeated on the current top (run flat-2) to see it in place.

LVS traced the GDS's metal and vias to the cells' pins, because the kit has
no LVS deck, and DRC ran on 132 of the die's 660 windows. The SRAMs have
only a typical view, so every path through them, their power and the static
drop are estimates. The mutation check passed its bars with eight survivors,
which the report names. Each of them needs a better test, which is open work
under the testbench.
