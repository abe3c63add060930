.. ==========================================================================
.. patch1-1.rst : first runs of the ECO 1 stage at both grades
.. ==========================================================================

===============================================
Run patch1-1: the ECO 1 stage on the routed top
===============================================

ECO 1 adds the credit-stall flags (interface specification, section 5.4) to
the routed top of release 1.0 and of its 1300 MHz grade. The RTL change is
``eco/rtl.patch``, and the stage ``patch1`` (``flow/patch1.tcl``,
``make patch1-layout``) applies it to each grade's routed top as make
rebuilds it with the released scripts. The runs below were made on the
release's top (ECO DEF ``b37e8c3e``, the checksum of release 1.0) and on the
grade's top rebuilt at release 1.0's engine width, on 4 threads, at commits
``733d7fc`` to ``95f481e``.

1. Method
=========

The patched RTL is synthesized with the released script and settings, so
every register keeps its name. The equivalence checker then compares the
released and the patched netlist register by register, and lists every
register whose next state differs and every register that only the patched
netlist has (``scripts/patch_registers.py``). At both grades these are the
16 low bits of ``prdata`` and ``pslverr`` of the register file, whose read
multiplexer and error decode take the new address, and 48 new flops: 16
flags in the distributor, 16 held copies in the core side of the status
crossing and 16 snapshot copies on its APB side.

``scripts/patch_cones.py`` walks each such register's data cone in the
patched netlist back to register outputs, ports and macro pins. A cone net
whose function equals that of a net that the routed top still has is taken
from the routed top instead of being copied, and an inverter is added where
it equals the complement. Candidates are found by simulating both netlists
on 8,192 random patterns, and each is kept only if both nets depend on at
most 20 register outputs and ports together and agree on every assignment
of them. The rest of the cone is copied gate for gate.

The stage removes the fill, builds the copied gates and the new flops as
scan flops, gives the changed registers their new data and sweeps every
gate that then drives nothing. Each new flop hangs on the clock net of an
existing flop that shares its clock in the patched netlist, and joins that
flop's scan chain just ahead of it. New cells start at the mean of the cells
that they connect to and are legalised with every start cell locked. Repair
may buffer and size only new cells and the nets that gained loads. The nets
of the new cells are routed again, and a second repair round runs on the
extracted layout where setup, hold or slew miss. Fill goes back last, and
the stage fails if a start cell moved or changed its master.

2. Attempts
===========

The first three attempts at 1200 MHz decided the method.

=========== =========================================== ========================================================
Attempt     Change                                      Outcome
=========== =========================================== ========================================================
1           every cone copied whole                     1,255 gates copied; incremental global routing of 2,840
                                                        nets left an overflow of 10,293 around the register file
                                                        and stopped (GRT-0232)
2           nets reused on equal random words, repair   401 gates copied, routed with no violation, but setup
            held to new nets                            -94.0 ps and 19 slew misses
3           repair also on nets that gained loads, and  setup +28.5 ps, hold +18.2 ps; the register-paired
            a round after routing                       comparison with the patched netlist failed on
                                                        ``stall_flags[6]`` to ``[15]``
=========== =========================================== ========================================================

In attempt 2 the worst path ran from ``u_distributor.free_pulse[11]`` to the
new ``stall_flags[11]``. The flop's output had gained the loads of the new
cones, and since the repair could not buffer a start net, its slew was
319.5 ps against 320 ps and its clock-to-output 215 ps::

    u_distributor.free_pulse[11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)  319.5  215.1  667.7 ^
    u_distributor.stall_flags[11]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)          1304.4 v
                                                                     -94.0   slack (VIOLATED)

The comparison of attempt 3 found that ten flags took the wrong data. The
word simulation had read Liberty's negation with the wrong precedence: a
function such as ``!A * B`` was evaluated as the complement of ``A * B``.
Two different nets then looked equal, and the cone of those flags reused
the wrong one. The project's cell model script had the same reading, which
was harmless there because it evaluates single-input cells and a scan flop
with its data input at 0. Both now use the operator's own precedence, and
each reused net passes an exhaustive check on its support. The netlist of
the next run was proved equal to the patched RTL.

3. Results
==========

The stage's figures (``build/patch1/layout/patch1.rpt`` and
``build/grade-1300/patch1/layout/patch1.rpt``) are given in the following
table, in ps, setup at the slow corner and hold at the fast corner, with the
stage's own extraction.

================================ ================ ================
Figure                           Release 1.0      1300 MHz grade
================================ ================ ================
Changed registers                17               17
New registers                    48               48
Gates copied                     464              510
Released nets reused             433              403
Random matches refused           51               79
Inverters on reused nets         14               10
Cells added                      559              648
Dead cells removed               102              118
Start cells moved or resized     0                0
Nets routed again                1,313            1,432
Router violations                0                0
Setup before and after           +70.6, +63.6     +15.2, +15.1
Hold before and after            +18.8, +18.3     +18.1, +16.6
Slew, capacitance, fanout after  0, 0, 0          0, 0, 0
================================ ================ ================

The sign-off command's frozen check on the release's ECO passed with 559
cells added, 102 removed, none moved or resized, once its except list
named the 102 swept cells (``signoff/altmuhl_mf-patch1.frozen.toml``,
written by ``make patch1-frozen``). The fill comes back on the same sites,
so it shows no change. The equivalence checker proved the release's ECO
netlist equal to the patched RTL in 7.5 s. The scan shift simulation passed
on all 37 chains of the ECO's top, and the four-state reset run found no
unknown control output (0 unknown values) once its patched copy left the
scan outputs out on a netlist. With ``+inject_x`` the same run fails.
