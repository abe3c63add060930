.. ==========================================================================
.. release-1.2.rst : release 1.2, functional ECO 1 at both grades
.. ==========================================================================

===========
Release 1.2
===========

Release 1.2 is commit ``588971a``. It adds functional ECO 1, the
credit-stall flags (interface specification, section 5.4; plan section
13), to the routed tops of release 1.0 and of its 1300 MHz grade, and keeps
both releases' RTL, testbench, scripts, engines and layouts. Its records are
the runs of a clean clone of that commit (section 1), the earlier runs on
the same layouts in the working build (section 2), the tries of the clean
build that ended early (section 3), and the steps of the release procedure
that were not run (section 4).

1. Clean clone of commit 588971a
================================

A fresh clone of commit ``588971a`` with an empty build folder ran
``make signoff`` at 1200 MHz on 8 cores and ``make GRADE=1300 signoff`` on
the other 7 (``taskset``, so that the sign-off command's job count follows
the cores it was given), with an empty home folder. Both built every layout
from the checkout in about 15 minutes. The DEF checksums equal those
recorded for release 1.1 and for the ECO runs of section 2, as the
following table gives (first eight hexadecimal digits of SHA-256).

============================== ============ =====================================
Layout                         Clean clone  Record
============================== ============ =====================================
Release 1.0 engine, ECO DEF    ``a9f3a6f0`` ``a9f3a6f0``, release 1.1
Release 1.0 top, ECO DEF       ``b37e8c3e`` ``b37e8c3e``, release 1.1
Grade engine, ECO DEF          ``66450065`` ``66450065``, g1300-layout-3
Grade top, ECO DEF             ``e539e5d8`` ``e539e5d8``, g1300-layout-3
Release ECO 1 top DEF          ``96ff4597`` ``96ff4597``, patch1-1 and ci-12
Grade ECO 1 top DEF            ``8985deb2`` ``8985deb2``, patch1-1 and ci-12
============================== ============ =====================================

The runs of the clone are given in the following table. Times are wall
clock with the two grades side by side.

=========================== ======== ======================================================
Run                         Time     Result
=========================== ======== ======================================================
rel12d-so-engine            62 min   SIGNOFF PASS, 29 checks, setup +30.5 ps, hold +11.9 ps,
                                     152.0 mW: release 1.0's figures
rel12d-1300-so-engine       74 min   SIGNOFF PASS, 29 checks, setup +11.6 ps, hold +12.1 ps,
                                     158.5 mW: the grade's figures
rel12d-so-top               149 min  SIGNOFF OPEN, 29 passed, open: ir on its 'tool:' row at
                                     9.6766% and 9.2116%, release 1.0's figures
rel12d-1300-so-top          stopped  stopped after 116 min, in its DRC windows, to make
                                     room for the ECO's runs (section 4)
rel12d-patch1-so            stopped  release ECO 1, ``make patch1-signoff`` on 7 cores:
                                     27 checks passed, frozen among them, ir open; stopped
                                     after 140 min at 382 of 668 DRC windows
rel12d-1300-rel             stopped  grade ECO 1, ``--release``: 27 checks passed, ir
                                     failed as the release bars count its open row;
                                     stopped after 111 min before DRC
=========================== ======== ======================================================

The excerpts are ``signoff/reports/mf_engine.rel12d.txt``,
``mf_engine-1300.rel12d.txt`` and ``altmuhl_mf.rel12d.txt``. Release 1.0's
top tried its 'tool:' drop row again on the same command, signoff 1.6d, and
read the row's figures, so its cause holds. At the ECO's tops every check
that finished passed but the drop items, which are open on their 'tool:'
rows (in the release bars they count as failed); their DRC windows and
record did not run, so neither run gave a verdict.

2. Runs in the working build
============================

The first sign-off runs of the release's ECO were made in the working build
at commit ``5fb6eb2``, whose layouts have the clean clone's checksums, one
or two at a time on up to 10 cores each (``patch1-signoff.rst``).

============================== ======== ===================================================
Run                            Time     Result
============================== ======== ===================================================
rel12-so-engine, release 1.0   38 min   SIGNOFF PASS, 29 checks, setup +30.5 ps, hold
engine                                  +11.9 ps, 152.0 mW, as release 1.0
patch1-so-4, release ECO 1     75 min   SIGNOFF FAIL, 29 passed, ir failed: the drop row
                                        was added while it ran
patch1-ir-1, release ECO 1     16 min   power and drop only, with the row: drop items open
patch1-1300-so-2, grade ECO 1  78 min   SIGNOFF OPEN, 29 passed, ir open
project checks, both ECOs      20 min   flow figures, flat timing in both modes at both
                                        corners, scan shift through 37 chains and the
                                        four-state reset run pass at both grades
patch1-handoff-1, release      2 min    ``make patch1-handoff-views`` at commit ``e6a0fa8``:
ECO 1 views                             engine views, top LEF and ``south_pins.txt`` equal
                                        release 1.0's, port arcs within 1.9 ps, pin order
                                        check passed on 576 south pins
patch1-1300-handoff-1, grade   4.5 min  the same at the grade: equal engine views, LEF and
ECO 1 views                             south pins, port arcs within 1.7 ps
============================== ======== ===================================================

The grade's engine of these runs is that of run g1300-so-engine-4 (SIGNOFF
PASS), whose report the grade's ECO configuration reads for the engine's
power. The hand-off views of both ECOs are described in the integration
notes, section 13; their constraints name another reference register than
the released ones, since the ECO's flops move the mean arrival that picks
it, with the same delays.

3. Tries of the clean build that ended early
============================================

Two clean clones of commit ``4cf3450``, which differs from ``588971a`` by
the hand-off targets of the ECO and the integration notes' section 13, ran
before the clone of section 1.

- rel12c-try-1 ran both grades' ``make signoff`` at once, each on all 15
  cores. The kernel's out-of-memory handler stopped the 1200 MHz engine's
  whole run at 47 GB, with both engines' runs and their simulations side by
  side. The layouts had been built with the checksums of section 1.
- rel12c-try-2 ran them again on 8 and 7 cores. Both engines gave SIGNOFF
  PASS with the figures of section 1, and both tops' whole runs were under
  way when the machine was restarted, which ended every run. Nothing of it
  was kept.

4. Not run
==========

The following steps of the release procedure were not run, because a whole
run of a top took about two hours with two runs side by side on the
machine's 15 cores and 47 GB, which hold two top runs at most, and the
session's time did not hold the six whole runs that the procedure asks for.

- The whole run of each ECO'd top from the clean clone (``make signoff``
  and ``make GRADE=1300 signoff``, ECO part): stopped before DRC and the
  record, so no verdict. The last whole runs with a verdict are those of
  section 2 on the same layouts.
- The release bars of both ECO configurations: the grade's was stopped
  before DRC, the release's not started.
- The project's checks after the released tops' runs (``make checks``,
  ``ir-split``, ``ir-spread``) and the ECO's checks (``patch1-checks``,
  ``patch1-frozen-check``, ``patch1-ir-spread``) in the clone; they ran in
  the working build on the same layouts (section 2).
- The hand-off views in the clone; they were written in the working build
  (section 2).
