.. ==========================================================================
.. wells-1.rst : scratch variants of the top for the LVS wells item
.. ==========================================================================

=============================================
Run wells-1: the top's LVS wells item located
=============================================

In runs so-top-1 to so-top-3 the lvs check of the top failed its wells item
with 6,036 n-wells. The report names five of them, all on the centre line of
``u_engine3``, and the miss was read as one of that copy alone. This run
holds the same layout to the item in scratch variants, so that the instance,
its place on the die and the merged GDS can be told apart.

1. Set-up
=========

Every variant starts from the inputs of run so-top-3: the routed DEF
(sha256 ``42204a09``), the merged GDS (``3f554e7f``) and the engine's GDS,
LEF and views of run so-engine-3. ``scripts/wells_variant.py`` writes each
variant into a scratch build folder outside the project's build. It edits
the DEF and the GDS together, record by record, so that the GDS stays the
database's and every other byte stays as the merge wrote it. The merged GDS
names each reference by a property, which the variants keep. Each variant
was judged from a clone of commit ``c99ac7b`` whose ``build`` points at its
folder::

    python3 scripts/wells_variant.py --def DEF --gds GDS --out DIR --swap u_engine1 u_engine3
    python3 scripts/wells_variant.py --def DEF --gds GDS --out DIR --orient u_engine3 N
    python3 scripts/wells_variant.py --def DEF --gds GDS --out DIR --orient u_engine2 FN
    python3 scripts/wells_variant.py --def DEF --gds GDS --out DIR --move u_engine3 0 -540
    python3 scripts/wells_variant.py --def DEF --gds GDS --out DIR --remove u_engine3
    signoff run signoff/altmuhl_mf.toml --only lvs --out DIR

The dedup variant was written by a short KLayout script that removes every
repeated shape from the library cells of the merged GDS. Each lvs run took
10 to 13 minutes on four cores.

2. Results
==========

The variants and the wells item of each are given in the following table.
The opens and shorts of the moved and turned copies are expected, since the
top's wires still end where the copy stood.

======= =========================================== ====== ========================================= ==================
Run     Variant                                     Wells  Points listed first (um)                  Other items
======= =========================================== ====== ========================================= ==================
base    layout of so-top-3, unchanged               6,036  548.343 at y 372.87, 370.17, 369.09,      passed
                                                           368.01, 362.07
swap    ``u_engine1`` and ``u_engine3`` exchange    6,036  as base                                   1,274 opens
        places, names, nets and order kept                                                           and shorts
flip3   ``u_engine3`` turned to N in place          6,036  548.343 at y 372.87, 371.79, 371.25,      637 opens
                                                           370.17, 369.09
flip2   ``u_engine2`` turned to FN in place         6,036  548.343 at y 372.87, 370.17, 369.09,      637 opens
                                                           368.01, 366.93
shift3  ``u_engine3`` moved 0.54 um south           6,036  as base                                   638 opens,
                                                                                                     1 short
remove3 ``u_engine3`` removed from DEF and GDS      4,527  156.087 at y 339.93, 362.07, 338.31,      passed
                                                           340.47, 341.01
dedup   no shape twice in a library cell            6,036  as base                                   passed
======= =========================================== ====== ========================================= ==================

The base run repeats so-top-3 exactly, so the scratch set-up judges as the
project's build does. The report of remove3 reads::

    fail wells: 4527 n-wells reach no tap (fill every row): 156.087,339.93 um,
                156.087,362.07 um, 156.087,338.31 um, 156.087,340.47 um, ...

3. Diagnosis
============

The count does not follow ``u_engine3``. It stays at 6,036 when the copy
trades places with ``u_engine1``, is turned or is moved by a row pair, and
it falls by exactly 1,509 when the copy is removed. The 6,036 misses are
therefore 1,509 n-wells in each of the four copies (of 1,662 in each), in
either orientation and at any place. The five points are only the first
five of the item's list. They lie on an engine's centre line because the
engine's 67 full-width n-wells are centred there, and which copy they come
from changed with edits elsewhere. Turning ``u_engine2`` changed the points
listed in ``u_engine3``, and without ``u_engine3`` the list starts in
``u_engine2``. The earlier reading rested on that list, not on the count.

The merged GDS is not the cause either. The merge reads the platform's GDS
of the RVT and LVT cells and then the engine's GDS, which carries its own
copies of the same cells, and KLayout adds the shapes of a cell read twice.
In the merged GDS, 210 library cells hold each shape twice (22,874 shapes),
among them ``TAPCELL_ASAP7_75t_L``, the engine's only tap cell. With every
second copy removed (dedup), the count stayed at 6,036. The check itself
holds the engine cell of the merged GDS to the engine's own GDS, and passed
gds/cells in every variant of the table, so it sees the same engine drawing
that passes the item in the engine's own run.

The miss therefore follows the engine as a hardened block in the top's
check, wherever and however it is placed, and nothing that the top builds
(the merge, its rows, fill, taps, shapes near the centre line or the
north-east corner) changes it. One property of the engine remained
untested, and run wells-2 found the cause there: its taps are the LVT tap, ``TAPCELL_ASAP7_75t_L``
(the flow's default for the engine's first threshold), while the top uses
``TAPCELL_ASAP7_75t_R``. A variant with the engine's taps renamed in the
merged GDS failed gds/cells (``mf_engine is not drawn as in its library``);
run wells-2 changed the taps in both GDS files alike, and every LVS item
passed.

4. Not checked
==============

The taps variant above did not reach the wells item. Two earlier variants
edited the GDS alone (``u_engine3`` left out, and the top cell stripped to
its engines). Their folders took the DEF from the shared build, which a
later rebuild had replaced, so the check found 306,484 and 310,562 cells
differing and judged no wells. They are void. A variant with ``u_engine3``
on a renamed copy of the engine cell was not made, because the database
would then name a macro that has no LEF and no run of its own. The
project's well check (``make well-taps``) finds every n-well of the merged
GDS on a tap, and a flat KLayout count of n-wells against tap diffusion
agrees, so the item's own rule was not reproduced.
