.. ==========================================================================
.. release-1.1.rst : release 1.1, the 1300 MHz grade
.. ==========================================================================

=====================================
Release 1.1
=====================================

Release 1.1 is commit ``14e95ba`` (``14e95baac64073c83c77a6008263a6f3023ba17e``). It adds the
1300 MHz grade (plan section 12) to release 1.0, whose design and build it
keeps. It was made in a fresh clone of the repository at that commit, with
an empty build folder linked under ``/var/cache``. Nothing was copied into
the build folder from an earlier build.

The grade's engine passed the release bars. The grade's top did not: its
one open item, the static drop row of ``signoff/pending``, fails under the
release bars, as release 1.0's does. The top is therefore not signed off at
this grade either, and the project's drop check stands in for the
command's.

Release 1.0's ``make signoff`` ran last, in the same clone at the same
commit with no file changed, once the grade's steps had ended. Whole runs of
the two levels cannot share the machine's 48 GB (runs g1300-so-top-1 and
-2), so the procedure's whole runs went one after another, and this last
step could not start within the session that ran the others. Its engine
gave SIGNOFF PASS and its top SIGNOFF OPEN on the drop row alone, with
every figure equal to release 1.0's (section 2).

1. Steps, times and verdicts
============================

The steps are given in the following table, in the order in which they ran.
Times are wall-clock, on up to 14 cores.

========================================= ======== =============================================
Step                                      Time     Result
========================================= ======== =============================================
``make GRADE=1300 signoff``               80 min   both levels built and judged, see below
- synthesis and layout, both levels       6 min    to the post-route ECO stage and merged GDS
- engine whole run (g1300-so-engine-3)    23 min   SIGNOFF PASS, 29 checks passed
- top whole run (g1300-so-top-4)          43 min   SIGNOFF OPEN, 29 passed, ir open
- project checks, split, spread           8 min    checks pass; ``ir-split`` fails;
                                                   ``ir-spread`` passes
release 1.0 layout, beside the first step 7 min    both levels to the ECO stage
``make GRADE=1300 handoff``               1.3 min  every view of both levels, exit 0
``--release``, ``mf_engine-1300``         20 min   SIGNOFF PASS, 29 checks passed
``--release``, ``altmuhl_mf-1300``        42 min   SIGNOFF FAIL, 29 passed, ir failed
release 1.0 engine, partial record run    15 min   SIGNOFF PARTIAL, 7 passed, 11 figures equal
release 1.0 top, partial record run       -        stopped unfinished at the session's end
``make signoff`` (release 1.0)            69 min   both levels judged, see section 2
- layouts up to date                      0 min    the layouts built beside the first step
- engine whole run (rel11-so-engine)      21 min   SIGNOFF PASS, 29 checks passed
- top whole run (rel11-so-top)            40 min   SIGNOFF OPEN, 29 passed, ir open
- project checks, split, spread           8 min    checks pass; ``ir-split`` fails;
                                                   ``ir-spread`` passes
========================================= ======== =============================================

``make GRADE=1300 signoff`` ended with exit status 2, because its ``make
ir-split`` step holds the command's top figure to the top's 2.0% share and
fails on 10.00%, as it is meant to; every other step passed. The record
check passed at both levels under the release bars (17 of 17 and 18 of 18
figures within 2% of ``runs/signoff.csv``). The excerpts are
``signoff/reports/mf_engine-1300.full-3.txt``, ``altmuhl_mf-1300.full-4.txt``,
``mf_engine-1300.release-1.txt`` and ``altmuhl_mf-1300.release-1.txt``.

2. Figures
==========

The grade's layouts are those of runs g1300-layout-1 and g1300-so-engine-2
(ECO DEF checksums ``73e0959c`` for the engine and ``7ba60e2d`` for the
top), and the whole runs read the same figures as g1300-so-engine-2 and
g1300-so-top-3: engine setup +25.6 ps, hold +12.3 ps, 158.1 mW, drop 0.66%
and 0.83%; top setup +31.2 ps, hold +17.6 ps, 647.8 mW, drop 10.00% and
9.40% in the command. The project's checks gave flat timing +11.3 ps of
setup and +3.0 ps of hold in both modes at both corners, latencies of 5
and 5 cycles and 5.28 cycles a step, SLVT 6.1% and 0.0%, scan shift
through all 8 and 37 chains, every n-well on a tap, and the drop check
1.156% on VDD and 1.255% on VSS, at most 1.42% and 1.40% with the engine's
own.

Release 1.0's layouts, built in the same clone without ``GRADE``, have
release 1.0's checksums: ECO DEF ``a9f3a6f0`` (engine) and ``b37e8c3e``
(top), netlists ``e366033d`` and ``5ce16819``. Before its ``make signoff``
ran, the engine's release configuration was run on those layouts with the
constraints that now also hold the grade (``--only
size,placement,slack,sdc,exceptions,constrained,record``, 15 minutes):
every check passed, and all 11 figures that these checks give equalled
release 1.0's rows (``signoff/reports/mf_engine.rel11-record.txt``). The
same run of the top was stopped unfinished at the end of that session.

Release 1.0's ``make signoff`` in the clone then gave the figures of
release 1.0's runs so-engine-5, so-top-5 and flat-3 without a change
(``signoff/reports/mf_engine.full-7.txt`` and ``altmuhl_mf.full-7.txt``):

=========================== ============================== ===================================
Figure                      mf_engine (rel11-so-engine)    altmuhl_mf (rel11-so-top)
=========================== ============================== ===================================
Verdict                     SIGNOFF PASS, 29 passed        SIGNOFF OPEN, 29 passed, ir open
Record check                17 of 17 rows                  18 of 18 rows
Setup slack, slow corner    +30.5 ps                       +60.6 ps
Hold slack, fast corner     +11.9 ps                       +17.8 ps
Power, workload             152.0 mW (estimate)            622.0 mW (estimate)
Static drop, command        0.72% VDD, 0.75% VSS           9.68% VDD, 9.21% VSS (open)
Static drop, own check      -                              0.952% VDD, 0.930% VSS (estimate)
Cells after synthesis       67,634                         30,102
=========================== ============================== ===================================

Its project checks passed: script self-tests, four-state reset run,
latencies of 5 and 5 cycles and 5.28 cycles a step, SLVT 6.1% and 0.0%,
scan shift through all 8 engine and 37 top chains, flat timing in both
modes at both corners (setup +30.4 ps, hold +12.4 ps) and the well check.
``make ir-split`` failed on the command's top figure, as it is meant to, so
``make signoff`` ended with exit status 2, as it does at the grade. The
mutant survivors were engine 3, 102 and 105 and top 14, 18 and 26, as in
release 1.0. The top's static drop row is the 'tool:' row of release 1.0,
which this run tried again with the same command: the fault holds.

``make GRADE=1300 handoff`` wrote the grade's views with the following
SHA-256 checksums (``build/grade-1300/handoff/SHA256SUMS``). Every view but
the GDS files equals the one that a build of the same layouts wrote in the
working tree before the release.

::

    db17d3bb08130453631f19a277df24e6ff4336656f81147232c4738974423c65  altmuhl_mf/altmuhl_mf.gds
    2196b53c988720a543b79779d5f472ceadc53239b253711b2a19e726402ede14  altmuhl_mf/altmuhl_mf.lef
    3b764349b86cb445310d3dd9d4e4c52df493f433bb67c7f722c01e0e0da45eec  altmuhl_mf/altmuhl_mf.v
    532a2464b2d80151e1eabb4661c6f2bd1cbb5c8e02c5e043ccd61055215032ea  altmuhl_mf/altmuhl_mf_fast.lib
    a909b3d01ecabae78d13f6dc3e657e1b3979661523b6991ef5c76fa8f7f2b5c9  altmuhl_mf/altmuhl_mf_fast.spef
    40248a0e9f49779684e03c81b17b5a6c00aec20250857bbbc27d20cbf909af71  altmuhl_mf/altmuhl_mf_func.sdc
    8c7e0dfa0bc4b0a77f13caaa8058c41005cbaf014eb32a1b60625e4d3c58af0e  altmuhl_mf/altmuhl_mf_shift.sdc
    7446dae90aa9e7a07ffbd047b36afa116948640e7750fc9ce32eb504ba84fbee  altmuhl_mf/altmuhl_mf_slow.lib
    0836cf1789de5e32dd078f9aad638864a27506299bb508286f31598ec9344ae8  altmuhl_mf/altmuhl_mf_slow.spef
    c25db36c27b26b956364d6959f33c9969624ede44cc5f5c7df7428cc88544e1b  altmuhl_mf/altmuhl_mf_typical.lib
    ed52c2d8e183da2471f1cd6845baeae58939f94688494093eab7f4ae85db5084  altmuhl_mf/south_pins.txt
    eb4c0ed581f5e7ea6e582dfecd24c0a5ab5d55f5016c58949bd21f445f07f83c  mf_engine/mf_engine.gds
    a442823fe1650eedb94d9e5b8a5c6af9f1b5db59991512a02726a5c563003567  mf_engine/mf_engine.lef
    0b7a8ce3da37ce8dc311a6cfeb504180d6df0db1afa5fec7a769ba0499a00792  mf_engine/mf_engine.v
    2263db4992270e6a967a7017740f2730909e62421ca4077dde41c27a3b3d16fb  mf_engine/mf_engine_budgets.toml
    590ca827bffea6be209c67ed46394e08ded9d47b0eaf0b6e64c07cdfa402b099  mf_engine/mf_engine_fast.lib
    d921c13fa3cb4e7b8df3b6f49a858d7356d5de41ad9cb77dffaa6539ea30896a  mf_engine/mf_engine_fast.spef
    1d6ac1d943b1a658bf6de7f47b465962f7cd06c2c51085ab8c22decd57d5fe96  mf_engine/mf_engine_func.sdc
    dd1c71428fc73ec995d729bdf59251c85cda9b0ce4717a054945928387b42837  mf_engine/mf_engine_shift.sdc
    3afc2707553eb180c0695f8568e2ca942f895f6ec30e8294752a0a55fd4d608c  mf_engine/mf_engine_slow.lib
    4d4392598a29a2a3cd13d77c48f77abddada2049087148a923991e9c67b2d577  mf_engine/mf_engine_slow.spef
    c3c777e7748bba014f9f897844a881128ba0196de0bb0e491b977054d9ca0195  mf_engine/mf_engine_typical.lib

3. Not run
==========

- The top's partial record run of release 1.0 was stopped unfinished; the
  whole run rel11-so-top took its place.
- DRC ran on the command's default draw of windows at each level, in each
  whole run.
