.. ==========================================================================
.. so-top-2.rst : second whole sign-off run of the top level
.. ==========================================================================

==========================
Run so-top-2: top sign-off
==========================

The sign-off command ran every check, with ``--record``, on the routed top
of commit ``0688136`` (layout of run top-route-3) with the engine of run
so-engine-2 placed four times. It took 83 minutes on 8 cores, about 45 of them
in DRC. The verdict was SIGNOFF FAIL with 27 checks passed and ir and lvs
failed. The excerpt of its report is
``signoff/reports/altmuhl_mf.full-2.txt``, and its figures are the
``altmuhl_mf`` rows of ``runs/signoff.csv``. The results are given in the
following table beside those of so-top-1.

============ ============================== ==============================
Check        so-top-1                       so-top-2
============ ============================== ==============================
slack        passed, +34.8 ps, +12.0 ps     passed, +77.2 ps, +12.5 ps
electrical   failed, 12 slew misses         passed
levels       failed, no engine run passed   passed
ir           passed, 0.77% on 14 mW         failed, 6.79% (VDD), 6.13% (VSS)
lvs          failed, wells                  failed, wells
drc          passed                         passed
others       passed                         passed
============ ============================== ==============================

1. IR drop
==========

The drop rose because the engines' power is now counted. so-top-1 read a
total of 14 mW, the top's own cells alone, because no whole engine run on
the engine's GDS of then had passed. With so-engine-2 passing, each copy
counts with its 152 mW, and the total is 622 mW.

::

    fail drop/VDD: 6.7904 % (at most 2), 47.5 mV at u_engine3 (548.343, 356.024)
    fail drop/VSS: 6.13 % (at most 2), 42.9 mV at u_engine0 (156.087, 139.64)

The current file (``ir/VDD.current.csv``) shows where the drop arises. The
command draws each engine copy's current at one node of each of its 20 M6
supply pins, at the pin's centre (x = 156.087 um in the west copies and
548.343 um in the east). From there 9.7 mA crosses 2.2 um of the 0.288 um
M6 strap to the nearest M7 strap at x = 153.900 um, about 28 mV of the
47.5 mV by the layer's 0.38 ohm a square, and the rest lies in the via and
in the M7 and M8 straps next to that point. In the layout, the engine's
cells draw that current along the whole 289 um strap, which the top's M7
straps cross every 10.8 um. The project's own check (run ir-spread-1)
reproduces the command's figures with whole pins and reads 0.911% on VDD
and 0.801% on VSS with the current drawn along the pins. The item stands in
``signoff/pending`` as a row of the command's, with that check in its
place.

2. Wells
========

The wells item failed again with the same count as in so-top-1, although
every engine now stands on the top's row pairs.

::

    fail wells: 6036 n-wells reach no tap (fill every row): 548.343,372.87 um,
                548.343,370.17 um, 548.343,369.09 um, 548.343,368.01 um, ...

Every point lies on the centre line of ``u_engine3``. The merged GDS holds
one ``mf_engine`` cell, placed four times, and ``u_engine1`` has the same
transform (``m90``) as ``u_engine3``. Their regions of the merged GDS were
compared shape for shape on n-well, active, implant, threshold and M1
layers, with no difference, and the engine's own LVS passes on the same
GDS. The project's check ``scripts/well_taps.py`` finds every one of the
1,662 n-wells of each copy and the top's own 2,424 on a tap cell. The miss
therefore does not follow the layout, and it stands in
``signoff/pending`` as a row of the command's, with that check in its
place.

Correction (runs wells-1 and wells-2): the wells item's 6,036 n-wells are
1,509 in each of the four engine copies, not in ``u_engine3`` alone; the
five points printed are only the head of the item's list. The miss follows
the engine's low-threshold tap cell.
