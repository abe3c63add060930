.. ==========================================================================
.. g1300-triage.rst : release layouts timed at 769.2 ps
.. ==========================================================================

==============================================
Run g1300-triage: release layouts at 769.2 ps
==============================================

1. Run
======

The routed layouts of release 1.0 (the ECO stage's DEF of each level, with
the checksums of runs so-engine-6 and so-top-6) were timed at the 1300 MHz
grade's period of 769.2 ps with the grade's constraints, before any layout
of the grade existed. Three timings were run at commit ``d980274``.

================= ======================================================== ============
Timing            Command                                                  Time
================= ======================================================== ============
Engine sign-off   ``signoff run signoff/mf_engine-1300.toml --only timing  4 min, 7 cores
                  -D build=build``
Top sign-off      ``signoff run signoff/altmuhl_mf-1300.toml --only        2 min, 7 cores
                  timing -D build=build``
Flat timing       ``make flat-timing GRADE=1300 BUILD=build``              6 min, 6 threads
================= ======================================================== ============

``-D build=build`` points the grade's configurations at the release's build
folder. The engine's budgets were the grade's 461.5 ps, and the top read
the release engine's timing views. ``scripts/timing_triage.py`` sorted the
worst paths of every report into classes.

2. Result
=========

Only setup missed, in the functional mode at the slow corner. The sign-off
command's slack items read as follows.

::

    engine  fail setup/func/SS: -0.025988 ns (at least 0), g_walker[1].u_walker.fill_pointer[0]$_SDFFE_PP0P_/QN
            to g_walker[1].u_walker.head_fill_ahead[15]$_DFF_P_/D; 68 of 40019 endpoints miss, by 0.7142 ns in all
    top     fail setup/func/SS: -0.003513 ns (at least 0), s_axis_tdata[19] to u_distributor.port_data[19]$_DFFE_PP_/D;
            1 of 20121 endpoints miss, by 0.003513 ns in all
    top     fail min_period/func/SS: -0.033722 ns (at least 0), u_engine0/clk; 4 of 4 endpoints miss

The top's ``min_period`` item is the release engine's view, whose shortest
period is its own worst internal path. Flat timing gave -33.7 ps of setup
and +12.4 ps of hold. The classes of the misses are given in the following
table (setup, functional mode, slow corner).

======== ===================== ===================== ========= ===== ========
Timing   Start                 End                   Copy      Macro Worst
======== ===================== ===================== ========= ===== ========
flat     g_walker[2].u_walker  u_hist3               all four  sram  -33.7 ps
flat     g_walker[1].u_walker  g_walker[1].u_walker  u_engine2 -     -32.1 ps
engine   g_walker[1].u_walker  g_walker[1].u_walker  -         -     -26.0 ps
engine   u_stager              g_walker[0].u_walker  -         -     -24.2 ps
engine   u_stager              u_stager              -         -     -23.1 ps
top      port                  u_distributor         -         -     -3.5 ps
======== ===================== ===================== ========= ===== ========

Across the engines' edges every path met: out of an engine by at least
56.7 ps and into one by at least 106.0 ps (flat, slow corner).

3. Diagnosis
============

Every class is a register-to-register path inside a unit, or the south
edge's input register, that misses by at most 34 ps, 4.4% of the period.
The walker-to-SRAM class runs from a walker's link mask through the
crossbar to a history macro's address pin, and the SRAM's own timing is a
derated typical view. None of the classes has more logic than the release
closed at 833.3 ps, and the release had been synthesized, placed and
repaired for that period. The next step was therefore to synthesize and lay
out at 769.2 ps with the release's floorplan and settings (run
g1300-layout-1), before any threshold, placement or RTL change. The
engine's budgets were kept at 60% of the period outside the pins (plan
section 12.4), since the boundary paths met with margin on both sides.

4. Not checked
==============

The sign-off command's reports hold the five worst paths of each mode,
corner and check, so the classes above cover those paths and the worst of
flat timing, not all 68 failing endpoints. The flow's own report of the
engine at the slow corner (its extraction, 400 endpoints) listed 54 misses:
39 inside the stager's head units, 11 inside walkers and 4 from a walker to
a history macro.
