.. ==========================================================================
.. flat-4.rst : flat timing with the top's own port reference
.. ==========================================================================

=====================================================
Run flat-4: flat timing with the top's port reference
=====================================================

1. Cause
========

The top's constraints count every port delay from a reference register
that ``at_mean_arrival`` of the sign-off installation picks, the register
nearest the mean clock arrival. In the top's sign-off and in the hand-off
constraints the engines are macros, so that mean covers the top's own
6,860 ``core_clk`` registers. Flat timing links the engines' netlists, and
the same call took the mean over all 81,704 registers, 74,844 of them in
the engines. The session also read the constraints before the parasitics,
so the register was picked from clock arrivals without wires. Flat timing
therefore timed the top's ports against another reference than sign-off.

On the grade's layout at release 1.0's engine width (runs g1300-layout-2
and g1300-layout-3) this gave the flat hold miss at ``m_axis_tdata``. The
register picked at the fast corner was inside ``u_engine2``. In the hold
check its clock arrived at 308.8 ps (late), where the merger's register was
clocked at 234.8 ps. The mean arrival at that corner is 277.9 ps over all
registers and 254.4 ps over the top's own::

    flat: clock core_clk hold -2.3 ps from u_merger.u_port.main_data[29]$_DFFE_PP_/QN to m_axis_tdata[31]
       234.8  clock network delay (propagated)          launch, merger register
       308.8  clock network delay (propagated)          reference
       301.8 ^ u_engine2/g_walker[1].u_walker.pairs[0]$_DFFE_PP_/CLK

2. Fix
======

``scripts/flat_timing.tcl`` now reads the parasitics of both levels before
the constraints, and defines ``top_port_reference``. That procedure takes
the rising-edge registers of a clock, leaves out macros, clock gates and
every register inside an engine copy, and returns the register whose clock
arrival, midway between early and late, stands nearest the mean of the
rest at the session's corner. The top's constraints call it where the
session defines it and ``at_mean_arrival`` otherwise, so sign-off, the flow
and the hand-off read the same constraints as before. Each flat session
prints the register that it took, with both means::

    flat: reference core_clk u_distributor.ready_credit[73]$_SDFFE_PP0P_/CLK at 432.9 ps, top mean 432.9 ps of 6860 registers, mean of all 81704 419.0 ps
    flat: reference core_clk u_distributor.g_north[2].u_north.main_data[136]$_DFFE_PP_/CLK at 254.1 ps, top mean 254.1 ps of 6860 registers, mean of all 81704 269.1 ps

The flat check fails when a session gives no such register for a clock,
or one inside an engine. The mode check now follows the parasitics.

3. Release 1.0
==============

``make flat-timing`` ran on release 1.0's layouts at commit ``7c21c0e``
(build ``build/altmuhl_mf`` and ``build/mf_engine``, ECO stage, which were
only read) in 2 minutes, its 4 threads held to one core beside a sign-off
run. Every driver with a load was
annotated. The check passed. The figures are given in the following table,
in ps, before the fix (run flat-3, repeated on the same layouts) and after
it.

======= ======= ============ ============ ============ ============
Mode    Corner  Setup before Setup after  Hold before  Hold after
======= ======= ============ ============ ============ ============
func    slow    +30.4        +30.4        +23.9        +28.6
func    fast    +220.9       +237.5       +12.4        +12.4
shift   slow    +5,897.2     +5,879.3     +23.9        +28.6
shift   fast    +6,432.0     +6,422.2     +12.4        +12.4
======= ======= ============ ============ ============ ============

The worst figures stay +30.4 ps of setup and +12.4 ps of hold, on paths
inside the engines, so release 1.0's flat timing result holds. Only the
port paths moved. Their worst slack in the ``func`` mode is given in the
following table, in ps.

======================== ============ ============ ============ ============
Paths                    Slow before  Slow after   Fast before  Fast after
======================== ============ ============ ============ ============
Stream inputs, setup     +90.2        +70.9        +220.9       +237.5
Outputs, setup           +66.1        +116.4       +275.6       +271.6
Inputs, hold             +23.9        +43.7        +34.0        +21.8
Outputs, hold            +102.6       +90.2        +16.6        +37.5
======================== ============ ============ ============ ============

4. Reference against the top's own session
==========================================

The register that flat timing takes was compared with the one that a
session of the top alone takes, in which the engines are macros with
their timing views and ``at_mean_arrival`` chooses (the top's ECO
database, its SPEF of the corner and the hand-off's view libraries, in a
scratch session outside the repository). Both sessions chose the same
register for each clock at each corner, on release 1.0 and on the grade
(run g1300-layout-3), as the following table gives.

========= ======= ======== ======================================================= =========
Layouts   Corner  Clock    Register in flat timing and in the top alone            Same
========= ======= ======== ======================================================= =========
1.0       slow    core_clk ``u_distributor.ready_credit[73]$_SDFFE_PP0P_``         yes
1.0       slow    apb_clk  ``u_cfg_cross.g_held[8].held_value[44]$_DFF_P_``        yes
1.0       fast    core_clk ``u_distributor.g_north[2].u_north.main_data[136]``     yes
1.0       fast    apb_clk  ``u_cfg_cross.g_held[14].held_value[14]$_DFF_P_``       yes
grade     slow    core_clk ``u_merger.u_port.main_data[191]$_DFFE_PP_``            yes
grade     slow    apb_clk  ``u_cfg_cross.g_held[2].held_value[18]$_DFF_P_``        yes
grade     fast    core_clk ``u_distributor.g_north[2].u_north.main_data[206]``     yes
grade     fast    apb_clk  ``u_apb_regs.g_context[9].g_field[6].field_reg[1]``     yes
========= ======= ======== ======================================================= =========

The grade's sign-off run g1300-so-top-5 extracts the layout afresh, and
with its own parasitics it chose other registers near the same mean. Timed
in the flat session, their clock arrivals stand within 0.7 ps of the flat
session's mean, as the following table gives (ps, midway arrival). The
hand-off constraints, one file for both corners, name
``u_merger.u_port.main_data[191]`` and
``u_apb_regs.g_context[0].g_field[4].field_reg[0]``, which stand within
0.05 ps of it at both corners.

====== ======== ========= ===================================================== =======
Corner Clock    Flat mean Register of the sign-off session                      Arrival
====== ======== ========= ===================================================== =======
slow   core_clk 441.22    ``u_distributor.g_north[3].u_north.main_data[75]``    440.89
slow   apb_clk  347.25    ``u_apb_regs.g_context[15].g_field[2].field_reg[3]``  347.95
fast   core_clk 254.44    ``u_distributor.hold_keep[30]``                       254.85
fast   apb_clk  205.76    ``u_apb_regs.g_context[13].g_field[4].field_reg[11]`` 206.05
====== ======== ========= ===================================================== =======

The three timings therefore count the top's port delays from the same
reference, the mean over the top's own registers, to within a picosecond.
Release 1.0's sign-off was not run again for this comparison.

5. Not checked
==============

The typical corner is not timed flat, as before.

The top's constraints are an input of its synthesis and layout stages, so
a release 1.0 build redoes the top from synthesis after this change.
Release 1.0's top synthesis was repeated in a scratch build folder with
the changed constraints and gave the same netlist byte for byte (30,106
cells). Release 1.0's layouts were not rebuilt, and their flow is expected
to give the same results from the same netlist, as its earlier rebuilds
did, but that was not run.
