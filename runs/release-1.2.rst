.. ==========================================================================
.. release-1.2.rst : release 1.2, functional ECO 1 at both grades
.. ==========================================================================

===========
Release 1.2
===========

Release 1.2 is commit ``2f1aa01``. It adds functional ECO 1, the
credit-stall flags (interface specification, section 5.4; plan section
13), to the routed tops of release 1.0 and of its 1300 MHz grade, and keeps
both releases' RTL, testbench, scripts, engines and layouts. The ECO's
sign-off runs and the release's clean build are described below, with what
the procedure asked for and was not run.

1. Clean build
==============

A fresh clone of commit ``6198b1c`` with an empty build folder ran the CI
target (run ci-12, 55 minutes on a machine shared with three sign-off
runs). Commit ``2f1aa01`` differs from it only by the pending rows of the
two ECO configurations, the target of the own drop check on the ECO's top
and run records, none of which any layout reads. The clone built release 1.0's
levels, the grade's levels and the release's ECO, and then the grade's ECO
(``make GRADE=1300 patch1-layout``). The DEF checksums of the clone equal
those of the working build in which the sign-off runs below were made, and
release 1.0's equal those recorded for release 1.1, as the following table
gives (first eight hexadecimal digits of SHA-256).

============================== ============ ============ =================
Layout                         Clean clone  Working      Release 1.1 record
============================== ============ ============ =================
Release 1.0 engine, ECO DEF    ``a9f3a6f0`` ``a9f3a6f0`` ``a9f3a6f0``
Release 1.0 top, ECO DEF       ``b37e8c3e`` ``b37e8c3e`` ``b37e8c3e``
Grade engine, ECO DEF          ``66450065`` ``66450065`` (new width)
Grade top, ECO DEF             ``e539e5d8`` ``e539e5d8`` (new width)
Release ECO 1 top DEF          ``96ff4597`` ``96ff4597`` new
Grade ECO 1 top DEF            ``8985deb2`` ``8985deb2`` new
============================== ============ ============ =================

The grade's layouts are those of run g1300-layout-3, at release 1.0's
engine width. CI's ECO steps passed in the clone: the patched bench, the
ECO stage (559 cells added, 102 removed, none moved, setup +63.6 ps, hold
+18.3 ps), the flow check, the committed frozen table and equivalence with
the patched RTL.

2. Sign-off runs
================

The sign-off runs of the release were made in the working build at commit
``5fb6eb2``, whose layouts have the clean clone's checksums (section 1), one
or two at a time on up to 10 cores each. That commit lacked the release
ECO's drop row, which the release commit adds. They are given in the following
table, with the records that describe them (``patch1-signoff.rst``).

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
============================== ======== ===================================================

The grade's engine is that of run g1300-so-engine-4 (SIGNOFF PASS), whose
report the grade's ECO configuration reads for the engine's power.

3. Not run
==========

The following steps of the release procedure were not run in this
session, because the whole runs above took its time on the machine's
memory, which holds two top runs at most.

- ``make signoff`` of both grades in the clean clone itself. The clone
  rebuilt every layout with the working build's checksums, and the whole
  runs were made on the working build.
- The release bars (``--release``) of the two ECO configurations. Each would
  fail on its 'tool:' drop row alone, as the releases' tops do, unless
  another check failed too.
- The hand-off views of the ECO's tops (``make handoff`` builds the
  released tops' views). The engines' views are unchanged.
- Release 1.0's ``make signoff`` in the clean clone. Its layouts were
  rebuilt there with the checksums recorded for release 1.1, and its engine
  was judged again in the working build (rel12-so-engine).
