.. ==========================================================================
.. so-top-3.rst : third whole sign-off run of the top level
.. ==========================================================================

==========================
Run so-top-3: top sign-off
==========================

The sign-off command ran every check, with ``--record``, on the top of
commit ``efebcf9``, rebuilt from an empty build folder together with the
engine of run so-engine-3. The layouts of both levels came out as those of
so-engine-2 and top-route-3, and the routed picture did not change. New in
this run, the top's drop check was fed at the planned bumps
(``signoff/altmuhl_mf.sources.toml``) and no longer over the whole of the
M9 straps. The run took 84 minutes on 8 cores, and DRC ran for 71 of them
beside the other checks. The
verdict was SIGNOFF OPEN with 27 checks passed, and ir and lvs open on the
two 'tool:' rows of ``signoff/pending``. The excerpt of its report is
``signoff/reports/altmuhl_mf.full-3.txt``. Its recorded figures equal those
of so-top-2, so ``runs/signoff.csv`` did not change.

The results are given in the following table beside those of so-top-2.

============ ============================== ==============================
Check        so-top-2                       so-top-3
============ ============================== ==============================
slack        passed, +77.2 ps, +12.5 ps     passed, +77.2 ps, +12.5 ps
power        passed, 621.8 mW               passed, 621.8 mW
ir           failed, 6.79% (VDD), 6.13%     open, 9.68% (VDD), 9.21%
lvs          failed, wells                  open, wells (6,036 n-wells)
drc          passed, 668 of 3337 windows    passed, the same windows
mutants      27 of 30, 20 of 20             27 of 30, 20 of 20 (14, 18, 26 live)
verdict      SIGNOFF FAIL                   SIGNOFF OPEN
============ ============================== ==============================

1. IR drop
==========

Fed at the bumps, the drop at each engine's pin centres rose by about 2.9
points on both nets::

    fail drop/VDD: 9.6751 % (at most 2), 67.7 mV at u_engine3 (548.343, 356.024)
    fail drop/VSS: 9.2101 % (at most 2), 64.5 mV at u_engine2 (156.087, 355.64)

The worst points are still the centres of engine supply pins, where the
command draws each copy's current. The project's check (run ir-spread-2)
gives the same figures with whole pins fed at the same bumps, and 1.131% on
VDD and 1.103% on VSS with the current along the pins, so the 'tool:' row
stands with the new figures.

2. Wells
========

The wells item was retried on the rebuilt GDS and failed as before, with the
same 6,036 n-wells on the centre line of ``u_engine3`` alone::

    fail wells: 6036 n-wells reach no tap (fill every row): 548.343,372.87 um,
                548.343,370.17 um, 548.343,369.09 um, 548.343,368.01 um, ...

The project's well check (``make well-taps``) passed on the same GDS, with
all 1,662 n-wells of each engine copy and the top's own 2,424 on a tap.

3. Not checked
==============

DRC ran on the command's default draw of 668 of the die's 3,337 windows,
the same draw as in so-top-2. A second draw of 668 windows on the same
layout (run so-top-drc2, ``--seed 2``) passed too, so at most 1,336 of the
windows have been checked. Paths that touch the SRAMs rest on their
typical views only.

Correction (runs wells-1 and wells-2): the wells item's 6,036 n-wells are
1,509 in each of the four engine copies, not in ``u_engine3`` alone; the
five points printed are only the head of the item's list. The miss follows
the engine's low-threshold tap cell.
