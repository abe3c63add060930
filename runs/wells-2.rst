.. ==========================================================================
.. wells-2.rst : the top's LVS wells item with the engine's taps changed
.. ==========================================================================

=================================================
Run wells-2: the wells item follows the tap cell
=================================================

Run wells-1 left one property of the engine untested: its taps are the
low-threshold tap ``TAPCELL_ASAP7_75t_L``, the flow's default for the
engine's first threshold, while the top's own taps are
``TAPCELL_ASAP7_75t_R``. Renaming the taps in the merged GDS alone had
failed the check's comparison of the merged engine cell with the engine's
GDS. This run changed both GDS files alike.

1. Set-up
=========

A scratch build took the layouts of runs so-engine-4 and so-top-4 (the ECO
stage of commit ``671ba82``) and, in the engine's GDS and in the merged
top GDS, turned all 8,349 references to ``TAPCELL_ASAP7_75t_L`` into
references to ``TAPCELL_ASAP7_75t_R``, taken from the kit's GDS of the
regular-threshold cells. Compared layer by layer in the kit's GDS, the two
tap cells differ only in the low-threshold marker (layer 98/0), which the
low-threshold tap carries over its whole outline; well, diffusion, metal
and pins are the same. The DEF, netlist and views were the build's own. The
check ran from a clone of that commit::

    signoff run signoff/altmuhl_mf.toml --only lvs -j 4 --out SCRATCH/so-rtap

2. Result
=========

Every item of the check passed, the wells item among them, in 12.5
minutes::

    PASS  lvs          7 of 7 items passed, 748 s
            note: nothing fails under the pending row altmuhl_mf:lvs:wells in signoff 1.6d: remove the row if its fault is mended

On the same layout with the low-threshold taps (so-top-4) the item failed
6,036 n-wells, 1,509 in each copy (wells-1). The miss therefore follows the
engine's tap cell, which the project chooses. The engine's flow now names
the regular-threshold tap (``TAP_CELL_NAME`` in ``flow/engine/config.mk``),
as the top does. A tap carries no transistor, so the choice changes
neither timing nor power; the layouts are rebuilt with it and signed off
again in runs so-engine-5 and so-top-5.

3. Not checked
==============

Why the top's check takes the low-threshold tap for no tap, while the
engine's own check accepts it, was not found. The scratch GDS was not run
through DRC; the rebuilt layouts are.
