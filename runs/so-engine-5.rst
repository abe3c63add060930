.. ==========================================================================
.. so-engine-5.rst : whole sign-off run of the engine with its new taps
.. ==========================================================================

===========================================
Run so-engine-5: engine sign-off, new taps
===========================================

The sign-off command ran every check, with ``--record``, on the engine of
commit ``4160675``, whose taps are the regular-threshold tap cell
(``TAP_CELL_NAME`` in ``flow/engine/config.mk``, runs wells-1 and wells-2).
The engine was rebuilt from its floorplan, through the ECO stage, in 3
minutes on 8 threads. The run took 34 minutes on 7 cores, and the verdict
was SIGNOFF PASS with 28 checks passed. The excerpt of its report is
``signoff/reports/mf_engine.full-5.txt``.

Every recorded figure equals that of so-engine-4, so ``runs/signoff.csv``
did not change: setup +30.5 ps, hold +11.9 ps, 151.98 mW, 13,495 um2 of
cells, and a drop of 0.717% on VDD and 0.746% on VSS. The placement, the
clock tree, the ECO stage's 3,003 hold buffers and the routing came out as
before, because the two tap cells have the same outline and pins; the ECO
stage's summary lines (cells added, nets routed again, figures before and
after) repeat those of eco-1. The mutant check left the
survivors 3, 102 and 105.

Not checked: DRC ran on the command's default draw of 132 of the 660
windows. Paths that touch the SRAMs, and the SRAMs' share of power and
drop, rest on their typical views only and are estimates.
