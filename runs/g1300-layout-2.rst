.. ==========================================================================
.. g1300-layout-2.rst : grade layout at release 1.0's engine width
.. ==========================================================================

=======================================================
Run g1300-layout-2: the grade at the release's engine width
=======================================================

1. Cause
========

The grade's hand-off views of run g1300-layout-1 wrote a
``south_pins.txt`` whose checksum differed from release 1.0's. Every pin
was in its place in the order, and passed the pin order check, but stood
0.288 um east of the release's::

    release 1.0      172.812  s_axis_tdata[0]
    grade, layout 1  173.100  s_axis_tdata[0]

The floorplan generator sizes the engine's core width from its synthesized
cell area. The grade's engine has 334 more cells, so its core came out two
sites (0.54 um) wider, the spine between the engine columns as much
narrower, and the south pins, which are placed about the spine's centre,
moved by half of that, rounded to the M5 track.

2. Run
======

The generator was given an option for the core width, and the grade's
build held the engine to release 1.0's 289.278 um. Its die, core and macro
placement then equalled the release's, with a spine density of 0.5033
against 0.5005. Both levels were laid out again to the ECO stage (6.6
minutes on 8 threads). The top's pins section of the DEF and its
``south_pins.txt`` then equalled release 1.0's.

3. Result
=========

The figures of the two layouts are given in the following table.

================================ ================ ================
Figure                           g1300-layout-1   g1300-layout-2
================================ ================ ================
Engine core width                289.818 um       289.278 um
South pins against release 1.0   0.288 um east    equal
Engine setup, flow after the ECO +24.4 ps         +4.9 ps
Engine setup, sign-off timing    +25.6 ps         +11.6 ps
Engine hold, sign-off timing     +12.3 ps         +12.1 ps
Top setup, flow after the ECO    +36.8 ps         +15.6 ps
Top hold, flow after the ECO     +18.3 ps         +18.1 ps
Flat setup                       +11.3 ps         +4.9 ps
Flat hold                        +3.0 ps          -2.3 ps
================================ ================ ================

Flat timing missed hold at the fast corner in both modes (-23.0 ps in
all), from the merger's output registers to ``m_axis_tdata`` pins::

    flat: clock core_clk hold -2.3 ps from u_merger.u_port.main_data[29]$_DFFE_PP_/QN to m_axis_tdata[31]

The output delay counts from the register that the constraints pick at the
mean clock arrival. In the flat session that mean is taken over all
registers, the engines' included, and the register picked is inside
``u_engine2``, clocked 308.8 ps after the edge, where the merger's register
is clocked at 234.8 ps. The top's own timing takes its own registers' mean,
and meets this output by more than 60 ps.

4. Decision
===========

The grade keeps layout 1, whose sign-off and flat timing pass, and the
option and the grade's width setting were taken out again. Its south pins
keep release 1.0's order, which the specification fixes, and stand 0.288
um east of the release's, which the integration notes state. A pin-equal
grade needs the flat output hold met against the engines' later mean, by a
delay on the merger's output paths or by counting the top's port delays
from the top's own registers in flat timing. Neither was tried.
