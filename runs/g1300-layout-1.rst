.. ==========================================================================
.. g1300-layout-1.rst : first layout of the 1300 MHz grade
.. ==========================================================================

=================================================
Run g1300-layout-1: both levels laid out at 769.2 ps
=================================================

1. Run
======

After run g1300-triage, both levels were synthesized and laid out from
scratch at 769.2 ps with ``make GRADE=1300 eco-engine views-engine eco-top``
on 8 threads (commit ``b077845``). The floorplan generator, macro and
channel placement, the clock tree targets, the threshold flavors that each
level may use and every flow setting are the release's. Only the
constraints differ: ``core_clk`` at 769.2 ps and the engine's budgets at
461.5 ps. Synthesis maps for the shorter period, and the flow's repair
works to it. Both levels reached the ECO stage in 4.5 minutes, synthesis
aside, and a second build (8 minutes with synthesis) gave the same ECO DEF
checksums.

2. Result
=========

The following table gives the flow's own figures at the ECO stage (slow
corner for setup, fast corner for hold, the flow's extraction), against
those of the release at 833.3 ps.

================================ ============== ==============
Figure                           Release 1.0    Grade
================================ ============== ==============
Engine synthesized cells         67,652         67,986
Engine setup after the ECO       +26.9 ps       +22.2 ps
Engine hold after the ECO        +12.4 ps       +12.9 ps
Engine hold buffers of the ECO   3,003          3,032
Engine SLVT and LVT share        6.1%, 8.0%     6.1%, 11.3%
Engine die                       291.4 x 210.3  292.0 x 210.3
Top synthesized cells            30,106         30,021
Top setup after the ECO          +70.6 ps       +28.3 ps
Top hold after the ECO           +18.8 ps       +18.3 ps
Top hold buffers of the ECO      1,754          1,748
Router violations                0              0
================================ ============== ==============

The floorplan generator sizes the engine from its synthesized cell area,
so the grade's engine is two sites (0.54 um) wider than the release's and
the spine between the engine columns is as much narrower. The top's die,
its signal pins and the bumps are the release's.

The sign-off command's timing of the grade's layouts (run
g1300-so-engine-2 and the top's runs) and flat timing (run g1300-flat-1)
sorted by ``scripts/timing_triage.py`` give the following classes, the
worst of each (setup, functional mode, slow corner). Every class of
g1300-triage now meets.

========= ===================== ===================== ========= ===================
Timing    Start                 End                   Before    After
========= ===================== ===================== ========= ===================
flat      walker                history SRAM          -33.7 ps  meets, not in worst
flat      walker                same walker           -32.1 ps  +24.9 ps
engine    walker                same walker           -26.0 ps  +28.8 ps
engine    u_stager              walker                -24.2 ps  meets, not in worst
engine    u_stager              u_stager              -23.1 ps  +32.0 ps
top       port                  u_distributor         -3.5 ps   +11.3 ps (flat)
engine    port                  u_packer              meets     +25.6 ps
========= ===================== ===================== ========= ===================

3. Decision
===========

Both levels closed with the release's implementation once synthesis and
repair worked to the grade's period. No threshold, placement, buffering or
clock tree change was needed, so none was made, and none was judged. The
engine's SLVT share stayed at 6.1% and the top's at 0%, far below the 35%
limit. The RTL is unchanged.
