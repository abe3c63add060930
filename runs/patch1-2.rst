.. ==========================================================================
.. patch1-2.rst : ECO 1 mended for a snapshot cut by an APB reset
.. ==========================================================================

=====================================================
Run patch1-2: ECO 1 mended, and hold judged in CI
=====================================================

ECO 1 as released in 1.2 (commit ``588971a``) could lose a credit-stall
event when an APB reset cut a read of SNAPSHOT, and CI judged the engine's
hold at the slow corner. This record gives the mend of both, the ECO stage
at both grades on the mended patch, the new bench run, the sign-off runs
and the CI runs.

1. Stall events lost by a cut SNAPSHOT read
===========================================

The core cleared its flags on the edge that served the snapshot request
(``stall_clear = serve``), while the APB side captured the copy only when
the acknowledge had crossed back, two to three APB cycles later. An APB
reset in that window dropped the request, so the copy was never taken, and
cleared the APB copy, so the event was gone. Section 5.4 of the interface
specification counts a snapshot only for a read that completes.

In the mended patch (commit ``fb02d6b``) the flags still clear when they
are served, but the core keeps the served copy until the APB side confirms
a SNAPSHOT read that returned it. The register file marks the cycle in
which the master samples ``apb_pready`` of the read without error, a level
set there crosses to the core through a two-flop synchronizer and holds
until the acknowledge falls, and a copy that is not confirmed joins the
next one. The next request waits until the confirmation has fallen. A
first form of the mend, committed as ``3616b72``, raised the confirmation
when ``apb_pready`` rose, one cycle too early, which the new run found.

The patched bench's run ``snapshot_cut`` (the testbench description,
section 4.2) cuts a SNAPSHOT read with an APB reset in each of its five
access cycles after a stall event of context 11. Its results in the
four-state simulator on the three forms of the ECO are given in the
following table (run cut-1).

=============================== ================================================
ECO 1 RTL                       ``+test=snapshot_cut``
=============================== ================================================
release 1.2 (``588971a``)       5 errors: ``STALL 0x0000 in the first snapshot
                                after a SNAPSHOT read cut in access cycle 1``
                                to 5, ``expected 0x0800``
first form of the mend          1 error, access cycle 5
mended patch                    ``BENCH PASS``, 24,388 cycles
=============================== ================================================

2. ECO stage on the mended patch
================================

Run patch1-2 rebuilt both grades' routed tops with the released scripts
(DEF checksums ``b37e8c3e`` and ``e539e5d8``, as recorded for release 1.1)
and ran the ECO stage with the mended patch. The changed registers are 16
bits of ``prdata``, ``pslverr`` and the snapshot request, and 52 registers
are new. The stage's figures against those of release 1.2's ECO (run
patch1-1) are given in the following table. Setup and hold are the worst of
both corners after the stage.

=================== ============ ============ ============ ============
Figure              Release 1.2  Mended       Grade, 1.2   Grade,
                                                           mended
=================== ============ ============ ============ ============
Gates copied        464          499          510          530
Registers added     48           52           48           52
Cells added         559          591          648          635
Cells removed       102          105          118          121
Start cells moved   0            0            0            0
Nets routed again   1,313        1,357        1,432        1,430
Router violations   0            0            0            0
Setup after         +63.6 ps     +62.6 ps     +15.1 ps     +15.1 ps
Hold after          +18.3 ps     +18.5 ps     +16.6 ps     +18.1 ps
=================== ============ ============ ============ ============

The ``[frozen]`` tables were written again from the stage's lists (three
more swept gates at each grade). The goals set from the patch's size
before the first run of release 1.2 still hold, and no goal was changed.

3. Hold judged at the fast corner in CI
=======================================

CI's layout check read the engine's hold from the report that the engine
writes after each layout stage, which loaded the slow libraries alone, and
the top's from its fast-corner report. The engine was therefore judged at
the slow corner, where release 1.0's engine shows +28.6 ps, while sign-off
measures +11.9 ps at the fast corner. The engine now reports its routed
stages at the fast corner in a session of its own, with the project's
constraints, and the check takes the worse corner's hold of a routed stage
and fails without a fast figure (commit ``5825282``). The check on the
release's engine reports, with the fast report's hold edited to -3.2 ps,
and then as written (run ci-hold-1)::

    mf_engine   eco    hold         -3.2 ps FAIL  (slow 28.6 ps, fast -3.2 ps)
    FAIL  mf_engine eco: hold -3.2 ps, and signoff/pending has no row flow-mf_engine-hold
    FLOW CHECK FAIL
    mf_engine   eco    hold         12.4 ps ok  (slow 28.6 ps, fast 12.4 ps)
    FLOW CHECK PASS

Run ci-13 is CI on commit ``3616b72``, which holds the change, in a clean
clone on 10 cores beside the two sign-off runs of section 4. It passed in
49 minutes, with the layout check at both grades as follows::

    mf_engine   eco    hold         12.4 ps ok  (slow 28.6 ps, fast 12.4 ps)
    altmuhl_mf  eco    hold         18.8 ps ok  (slow 41.4 ps, fast 18.8 ps)
    mf_engine   eco    hold         12.5 ps ok  (slow 31.9 ps, fast 12.5 ps)
    altmuhl_mf  eco    hold         18.1 ps ok  (slow 45.3 ps, fast 18.1 ps)

The clone holds the first form of the mend, whose ECO stage CI ran as well
(setup +34.4 ps, hold +18.7 ps, no router violation).

4. Sign-off of the mended ECO
=============================

Both engines were judged again in the working build before the tops, since
the ECO configurations read their reports (runs mend-so-engine and
mend-1300-so-engine): SIGNOFF PASS with 29 checks and the figures of
release 1.2 (+30.5 ps and +11.9 ps, 152.0 mW; +11.6 ps and +12.1 ps,
158.5 mW at the grade).

The first whole runs of the mended ECO, patch1-so-5 and patch1-1300-so-3,
were stopped after 5 minutes, when the crossing check found the new
confirmation level without an entry::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_status_cross.taken (apb_clk)
      to u_status_cross.u_taken_sync.stage[0] (core_clk).

Both configurations now list it among the levels that two core flops sample
(commit ``22a6d4c``). Runs patch1-so-6 and patch1-1300-so-4 (``make
patch1-signoff``, on 8 and 7 cores side by side, 108 and 115 minutes for the
command; ``signoff/reports/altmuhl_mf-patch1.full-6.txt`` and
``altmuhl_mf-1300-patch1.full-4.txt``) passed 29 checks each, left the drop
items open on their 'tool:' rows, and failed the record item alone::

    fail excepted_endpoints: 2448, recorded as 2444 (within 0.02)
    SIGNOFF FAIL altmuhl_mf-patch1 (not signed off): 29 passed; failed: record; open: ir

The mended ECO has four more excepted endpoints than the committed record,
which was written for release 1.2's ECO, so the record no longer fits. The make target then stopped at the
project's slack check, because the working build's engine had no
fast-corner report yet (section 3). The engine's reports were written again
(the layout's DEF checksums ``a9f3a6f0`` and ``66450065`` unchanged), and
``make patch1-checks`` ran again at both grades: the slack check, flat
timing, scan shift through every chain and the four-state reset run all
passed. The figures of release 1.2's ECO runs and of the mended ones are
given in the following table. Timing is the worst of every mode and corner.

=========================== =============== =============== =============== ===============
Figure                      Release, 1.2    Release, mended Grade, 1.2      Grade, mended
=========================== =============== =============== =============== ===============
Setup slack                 +60.7 ps        +60.6 ps        +17.5 ps        +16.9 ps
Hold slack                  +17.7 ps        +17.7 ps        +16.2 ps        +17.6 ps
Synthesized cells           30,457          30,394          30,315          30,496
Cell area                   6,361.7 um2     6,364.3 um2     6,276.6 um2     6,276.5 um2
Wire length                 648,530 um      648,970 um      662,250 um      663,280 um
Timed endpoints             41,036          41,052          41,036          41,052
Excepted endpoints          2,444           2,448           2,444           2,448
Block power, workload       622.1 mW        622.1 mW        649.3 mW        649.3 mW
Cells added (goal)          559 (650)       591 (650)       648 (710)       635 (710)
Cells removed (goal)        102 (150)       105 (150)       118 (180)       121 (180)
Nets rerouted (goal)        1,528 (1,600)   1,581 (1,600)   1,697 (1,700)   1,688 (1,700)
Coverage, lines, branches   99.8%, 99.1%    99.8%, 99.1%    99.8%, 99.1%    99.8%, 99.1%
Mutants, all, control       27/30, 20/20    27/30, 20/20    27/30, 20/20    27/30, 20/20
Static drop, command        9.68%, 9.21%    9.68%, 9.21%    10.09%, 9.61%   10.09%, 9.61%
Static drop, own check      0.95%, 0.93%    0.95%, 0.93%    1.14%, 1.23%    1.13%, 1.23%
Flat setup, hold            +30.4, +12.4 ps +30.4, +12.4 ps +4.9, +12.5 ps  +4.9, +12.5 ps
=========================== =============== =============== =============== ===============

The mutant survivors are the released top's 14, 18 and 26. The twelve bench
runs took 37.0 s and 42.3 s of the simulator's time, and at the grade the
command noted that over 40 s makes its gate-level and mutant runs slow. The
scan chains 33, 34 and 35 hold 1,725, 1,721 and 1,734 flops and chain 36
2,480 (1,721, 1,725, 1,734 and 2,480 at the grade), and the four-state run
found 0 unknown control values.

Runs patch1-so-7 and patch1-1300-so-5 ran the same configurations again
with ``--record`` (101 and 110 minutes, side by side;
``signoff/reports/altmuhl_mf-patch1.full-7.txt`` and
``altmuhl_mf-1300-patch1.full-5.txt``), which writes their figures into
``runs/signoff.csv``. Every figure equals that of the run before, and each
gave the verdict OPEN on the drop items alone::

    SIGNOFF OPEN altmuhl_mf-patch1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN altmuhl_mf-1300-patch1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

5. Hand-off views
=================

Runs patch1-handoff-2 and patch1-1300-handoff-2 wrote the mended ECO's
views (``make patch1-handoff-views``) beside the released sets of the same
grades (``make handoff-views``). The engine's files, the top's LEF and
``south_pins.txt`` are the released files byte for byte, the pin order
check passed on 576 south pins, the port arcs of the timing models lie
within 2.1 ps (1200 MHz, clock to ``s_axis_tready``) and 1.7 ps (1300 MHz)
of the released ones, and the constraints differ only in the reference
register of the port delays.

6. Not run
==========

The release bars (``--release``) of the mended ECO were not run. A clean
clone of the commit that holds the mend was not built; the working build's
start layouts have the checksums of release 1.1's clean clone.
