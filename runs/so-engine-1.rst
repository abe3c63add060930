.. ==========================================================================
.. so-engine-1.rst : first whole sign-off run of the engine
.. ==========================================================================

================================
Run so-engine-1: engine sign-off
================================

The sign-off command ran every check on the routed engine of commit
``7220e18`` (the layout of run engine-route-1 rebuilt on the current RTL,
with the read-return change). It took 28 minutes. The excerpt of its report
is ``signoff/reports/mf_engine.full-1.txt``. The verdict was SIGNOFF FAIL
with 26 checks passed, and the misses are given in the following table.

========== ============================================ ==========================================
Check      Figure                                       Cause and action
========== ============================================ ==========================================
ir         1.036% on VDD against 1.0%, 7.25 mV          rail segments between M5 straps 5.4 um
                                                        apart in the band; M5 pitch now 3.6 um
mutants    25 of 30 caught, bar 26 (open, listed)       survivors in the fill pointer after a
                                                        jump, a window bit, a FIFO entry enable,
                                                        the hash and the disabled state
record     no row in ``runs/signoff.csv``               the next run is made with ``--record``
========== ============================================ ==========================================

The main figures of the run are given in the following table.

============================ ===========================================
Figure                       Value
============================ ===========================================
Setup slack, all modes       +30.2 ps
Hold slack, all modes        +9.6 ps
Synthesized cells            67,634
Core area                    60,219 um2
Power, workload              151.5 mW (SRAMs at 4 mW each, estimate)
Testbench figure             652 steps per 1,000 cycles
============================ ===========================================

LVS traced the GDS's metal and vias to the cells' pins, because the kit has
no LVS deck, and DRC ran on 132 of the die's 660 windows. The command notes
53,330 DRC markers in 11 rules that stock blocks break too, which it does
not judge. The SRAMs have only a typical view, so every path through them,
their power and the static drop are estimates.

After the M5 straps were set 3.6 um apart, a run of the power and IR checks
alone (so-engine-ir2) passed: 0.72% on VDD and 0.75% on VSS against 1.0%.
A run of the placement and LVS checks alone (so-engine-lvs2) passed as
well. A whole run on that layout, which would also write the engine's row
of ``runs/signoff.csv``, was started and stopped to keep memory for the
top's whole run.
