.. ==========================================================================
.. eco-1.rst : first run of the post-route ECO stage at both levels
.. ==========================================================================

=======================================
Run eco-1: post-route ECO, both levels
=======================================

The post-route ECO stage (``flow/common/eco.tcl``, targets ``eco-engine``
and ``eco-top``) ran for the first time on the routed layouts of runs
so-engine-3 and so-top-3, at commit ``6c19ac5``. Each level took under a
minute on 4 threads, GDS stream included; the top's flow was redone before
its ECO, because the engine's timing views changed with the engine's ECO.

1. What the stage does
======================

The stage reads the routed database, extracts it with the kit's rules and
loads the slow and fast corners in one session, the same SPEF for both. The
constraints are read after the parasitics, so that the port budgets take
the registers' mean clock arrival from the extracted clock tree, as
sign-off does. They are read as the flow reads them: ``scan_en`` and
``test_mode`` free and the functional periods, which holds every path of
the ``func`` and ``shift`` modes, shift paths at the core period.

Each repair runs only where its figure misses: slew, capacitance and fanout
(any violation), setup (below 0 ps at either corner) and hold (below the
level's margin at either corner). The margin is each level's flow margin
(``HOLD_SLACK_MARGIN``): 10 ps at the engine, which keeps the 5 ps of the
plan (section 7) for flat timing and 5 ps that routing and extraction took
from the clock-tree stage's figures, and 15 ps at the top.

Fill comes out before the repair, so that new cells find room in the rows,
and goes back after routing. Unchanged cells are locked during
legalisation, so only new and resized cells move, and the router routes
only nets without wires.

2. Results
==========

The stage's own figures (``build/LEVEL/eco/eco.rpt``), in ps, are given in
the following table.

=========== ====== ============ ============ =========== =========== ================
Level       When   Setup slow   Setup fast   Hold slow   Hold fast   Slew, cap, fanout
=========== ====== ============ ============ =========== =========== ================
mf_engine   before +26.9        +159.6       +10.9       +7.3        0, 0, 0
mf_engine   after  +26.9        +159.6       +28.6       +12.4       0, 0, 0
altmuhl_mf  before +70.9        +238.0       +33.4       +8.4        0, 0, 0
altmuhl_mf  after  +70.6        +237.9       +43.7       +18.8       0, 0, 0
=========== ====== ============ ============ =========== =========== ================

Only the hold repair ran at either level::

    eco: level mf_engine, hold margin 10 ps, setup margin 0 ps, corners slow and fast
    eco: repair: hold below its margin of 10 ps
    eco:   added 2989 x BUFx2_ASAP7_75t_R
    eco:   added 14 x BUFx4_ASAP7_75t_R
    eco: nets on changed cells: 6710, nets without wires to route: 6710
    eco: router violations after the ECO: 0

    eco: level altmuhl_mf, hold margin 15 ps, setup margin 0 ps, corners slow and fast
    eco: repair: hold below its margin of 15 ps
    eco:   added 22 x BUFx4_ASAP7_75t_R
    eco:   added 1732 x BUFx2_ASAP7_75t_R
    eco: nets on changed cells: 3799, nets without wires to route: 3799
    eco: router violations after the ECO: 0

The engine's hold repair also resized 449 cells and the top's 232, mostly
port and repair buffers from BUFx2 to BUFx4. The engine's cell area grew
from 38,787 to 39,019 um2 (64% to 65% of the core), and the top's own cells
from 6,579 to 6,712 um2. The router left no violations at either level.

Few endpoints missed the margin (8 at the engine, at scan inputs and the
stager's port registers), but the repair also pads every endpoint that
meets hold narrowly, and that took most of the buffers: at the engine,
2,725 endpoints met hold by less than the repair keeps for coupling and
variation, and it padded them within its bound of 0.6% of the area. A run
with a margin of 7 ps, just under the engine's worst hold, still added
2,352 buffers for that reason, which is why the stage runs the hold repair
only when the margin is missed.

3. Before the stage
===================

A first version read the constraints before the parasitics. The port
budgets then took the clock arrival of the unextracted tree, hold at the
fast corner read 9.2 ps against sign-off's 6.3 ps for the same layout, and
a different reference register was chosen. With the parasitics first, the
stage read 7.3 ps, within 1 ps of sign-off. The same version left the
fill in the rows, and the hold repair stopped with no room in the rows
for its cells; fill now comes out first.

4. Not checked here
===================

The stage judges its own figures only. The layouts after it are judged by
the whole sign-off runs so-engine-4 and so-top-4 and by flat timing
(flat-3).
