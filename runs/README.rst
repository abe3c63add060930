.. ==========================================================================
.. README.rst : table of Altmuhl-MF runs
.. ==========================================================================

==============
Run records
==============

Every run that decided something is listed in the following table, failed
ones included, with a record of its own where the table is not enough.
Slack figures are in ps at the slow corner unless stated, hold at the fast
corner. A dash marks a figure that the stage does not produce.

============== ========== ============ ======== ======= ======= ========== ====== ============= ==========================
Run            Level      Stage        WNS      TNS     Hold    Overflow   DRC    Area (um2)    Record
============== ========== ============ ======== ======= ======= ========== ====== ============= ==========================
synth-sizing   mf_engine  synthesis    -161     -       -       -          -      -             ``synth-sizing.rst``
top-place-1    altmuhl_mf placement    -835     -       +36     -          -      329,697 core  ``top-place-1.rst``
============== ========== ============ ======== ======= ======= ========== ====== ============= ==========================
