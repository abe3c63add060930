.. ==========================================================================
.. so-top-5.rst : whole sign-off run of the top with the engine's new taps
.. ==========================================================================

=======================================
Run so-top-5: top sign-off, new taps
=======================================

The sign-off command ran every check, with ``--record``, on the top of
commit ``f98b8a2``, with the engine of run so-engine-5, whose taps are the
regular-threshold tap cell. The engine's timing views and LEF came out
byte for byte as before, so the top's own layout was not redone: only its
ECO stage ran again, with the same result, and the GDS merge took the new
engine GDS. The run took 51 minutes on 11 cores. The verdict was SIGNOFF
OPEN with 28 checks passed, and one item open, the static drop, on its
'tool:' row of ``signoff/pending``. The excerpt of its report is
``signoff/reports/altmuhl_mf.full-5.txt``.

Every recorded figure equals that of so-top-4, so ``runs/signoff.csv`` did
not change: setup +60.6 ps and hold +17.8 ps (func, slow and fast corners;
shift alike), 622.0 mW, 6,303 um2 of the top's own cells. The LVS check now
passes every item::

    PASS  lvs          7 of 7 items passed, 1156 s

The drop check failed as in so-top-4, at the engines' pin centres::

    fail drop/VDD: 9.6766 % (at most 2), 67.7 mV at u_engine3 (548.343, 356.024)
    fail drop/VSS: 9.2116 % (at most 2), 64.5 mV at u_engine2 (156.087, 355.64)

The project's check on this layout, with so-top-5's instance powers (run
ir-spread-4), reads 0.952% on VDD and 0.930% on VSS, and an engine's cells
see at most 1.373% and 1.360% with the engine's own drop. The mutant check
left the survivors 14, 18 and 26, which ``tb/README.rst`` section 7
answers.

Not checked: DRC ran on the command's default draw of 668 of the 3,337
windows. Paths that touch the SRAMs, and the engines' power and drop, rest
on the SRAM's typical views only and are estimates.
