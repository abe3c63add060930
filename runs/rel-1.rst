.. ==========================================================================
.. rel-1.rst : the release bars at both levels, before release 1.0
.. ==========================================================================

=========================================
Run rel-1: release bars at both levels
=========================================

Release 1.0 is to be made from a clean checkout of its commit, with ``make
signoff``, ``make handoff`` and ``signoff run --release`` at each level.
Before that procedure was started, the release bars were tried on the
layouts of runs so-engine-5 and so-top-5, from a clone of commit
``f98b8a2`` (engine) and ``0f5739e`` (top), whose layouts are the same, to
learn whether a release could pass. The release itself was not made.

1. Results
==========

The verdicts are given in the following table.

=========== =============================== =========== ================================
Level       Command                         Time        Verdict
=========== =============================== =========== ================================
mf_engine   ``--release``, 4 cores          61 min      SIGNOFF PASS, 29 checks passed
altmuhl_mf  ``--release``, 11 cores         51 min      SIGNOFF FAIL, 29 passed, ir failed
=========== =============================== =========== ================================

At the engine the release bars add the record check, which held all 17 of
the engine's recorded figures within 2% of ``runs/signoff.csv``; every
other check passed as in so-engine-5. The excerpt is
``signoff/reports/mf_engine.release-1.txt``.

At the top an open item fails under the release bars, and the drop row of
``signoff/pending`` turned the ir check from open to failed::

    FAIL  ir           0 of 2 items passed, 1126 s
            fail drop/VDD: 9.6766 % (at most 2), 67.7 mV at u_engine3 (548.343, 356.024) [open: tool: ...]
            fail drop/VSS: 9.2116 % (at most 2), 64.5 mV at u_engine2 (156.087, 355.64) [open: tool: ...]

Every other check of the top passed, the record check among them (18 of
18 figures within 2% of ``runs/signoff.csv``). The excerpt is
``signoff/reports/altmuhl_mf.release-1.txt``.

2. What follows
===============

A release of the top cannot pass while the drop row stands, and the row
stands while the command draws each engine's current at its pin centres
(so-top-5, ir-spread-4). Release 1.0 is therefore not made, and the clean
checkout's ``make signoff`` and ``make handoff`` were not run for it;
``make handoff`` from a clean clone was run by CI (run ci-5).
