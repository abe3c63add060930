.. ==========================================================================
.. so-top-1.rst : whole sign-off run of the top level
.. ==========================================================================

==========================
Run so-top-1: top sign-off
==========================

The sign-off command ran every check on the routed top of commit
``7253d50`` (the engine of commit ``90f9680`` placed four times), with the
RTL of ``ff81e45``. An earlier attempt on ``be0479a`` was stopped, because
its crossing and structure entries were already known to be wrong; this run
carries their fixes. The excerpt of its report is
``signoff/reports/altmuhl_mf.full-1.txt``. The results are given in the
following table.

============ ============================================================
Check        Result
============ ============================================================
slack        36 of 36 items passed, every mode and corner
electrical   failed: 12 pins over the 320 ps slew limit at SS, worst
             435 ps at a buffer input and 357 ps at the input buffer of
             ``apb_pwdata[12]``
crossings    9 of 9 items passed
bench        15 of 15 items passed, 652 steps per 1,000 cycles
coverage     3 of 3 items passed
mutants      2 of 2 items passed
gatesim      22 of 22 items passed
equiv, rtl   passed
ir           passed: 0.77% on VDD and 0.70% on VSS against 2.0%
drc          3 of 3 items passed
lvs          failed: 6,036 n-wells inside ``u_engine3`` reach no tap
levels       failed: no whole run of the engine has judged its current GDS
============ ============================================================

The run took 56 minutes, 41 of them in DRC, and ended in SIGNOFF FAIL with
26 checks passed. Its main figures were setup +34.8 ps and hold +12.0 ps
over every mode and corner, 30,102 synthesized cells and a core of
324,750 um2. They are recorded in ``runs/signoff.csv``.

The slew misses sit on nets from the west-edge APB and scan pins. Their
input buffers were placed beside their loads in the spine, about 300 um
from the pins. A rerun of the layout with a 20% slew margin in repair gave
11 pins over (456 ps worst), so the margin is not the fix. The buffers must
be placed at the pins, which is the next change to the top's flow. The
wells miss lies in the band of ``u_engine3`` in the merged GDS. The
engine's own placement and LVS checks passed on the same engine GDS in a
separate run (so-engine-lvs2, ``--only placement,lvs``), so the merge of
the mirrored copy is the suspect. It is not yet diagnosed. The IR figure of the top includes each engine's power from the
engine's own sign-off run, which the command takes by default for a
hardened block (design review S3).
