.. ==========================================================================
.. patch1-signoff.rst : sign-off runs of ECO 1 at both grades
.. ==========================================================================

=========================================
Runs patch1-so: sign-off of ECO 1's tops
=========================================

The ECO's tops of run patch1-1 were judged by the sign-off command with
their own configurations (``signoff/altmuhl_mf-patch1.toml`` and
``signoff/altmuhl_mf-1300-patch1.toml``), whole runs with the patched
design, bench and RTL, on 7 to 10 cores beside other runs. The patched
sources are those of commit ``2388e53`` (``eco/rtl.patch``,
``eco/tb.patch``, ``eco/checks.patch``).

1. First run at 1200 MHz: names of the new flops
=================================================

Run patch1-so-1 was stopped after 25 minutes. Its parasitics check found
179 of 42,888 loaded nets without parasitics, every one on a pin of a new
flop, and its power check could not read the SPEF::

    fail SS: 179 of 42888 loaded nets have no or partial parasitics (unrouted or open?):
      clknet_leaf_0_u_status_cross__0558_, clknet_leaf_154_clk, ...
    error run: the parasitics do not fit the layout (net u_status_cross.hold_stall\[0\]$_DFF_P_ not found)

The layout database holds the brackets of a released register's name
escaped (``prdata\[0\]``), because they are part of the name and not a bus
index. The stage had created the new flops with plain brackets, so the DEF
named them as bus bits and the netlist and SPEF did not. The stage now
escapes them as the released names are (commit ``959e9e8``). Every other
check that had run passed, the ECO's equivalence and the frozen table
among them.

2. Second run at 1200 MHz: the engine's power
==============================================

Run patch1-so-2 on the rebuilt stage passed 29 checks and failed two
(``signoff/reports/altmuhl_mf-patch1.full-2.txt``)::

    FAIL  levels       fail mf_engine: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for altmuhl_mf-patch1
    SIGNOFF FAIL altmuhl_mf-patch1 (not signed off): 29 passed; failed: levels, record

The release's engine had not been judged in this build folder since its
records were cleaned, so the run found no engine report. Its power check
therefore counted each engine copy with what its Liberty view states, the
block drew 14.1 mW in place of about 622 mW, and its drop check passed on
that. The pass says nothing, and the configuration now names the engine's
report, so that a run without it fails. Setup (+60.7 ps) and hold
(+17.7 ps) in every mode and corner, equivalence with the patched RTL, the
frozen table (559 cells added, 102 removed, none moved), LVS, DRC on 668 of
3,337 windows, the patched bench, coverage and mutants (27 of 30, the
released top's three survivors 14, 18 and 26) passed.

3. First run at 1300 MHz
========================

Run patch1-1300-so-1 judged the grade's ECO with the grade engine's report
of run g1300-so-engine-4. Its drop check read the grade top's figures, the
fault of the command for which the grade's top has its 'tool:' row::

    fail drop/VDD: 10.092 % (at most 2), 70.6 mV at u_engine3 (548.343, 356.024)
    fail drop/VSS: 9.6066 % (at most 2), 67.2 mV at u_engine2 (156.087, 355.64)

The row ``altmuhl_mf-1300-patch1:ir:drop/*`` now stands in
``signoff/pending`` for it.

4. Runs with the engine's report and a record row
=================================================

The release's engine was judged again in the working build (run
rel12-so-engine, 38 minutes beside other runs): SIGNOFF PASS with 29 checks,
setup +30.5 ps, hold +11.9 ps and 152.0 mW, release 1.0's figures. Each
grade's ECO then ran once more with ``--record``, which gives the
configuration its row in ``runs/signoff.csv``.

Run patch1-so-3 was killed by the kernel's out-of-memory handler 6 minutes
in, when the two whole runs of the tops met the project's flat timing and
scan simulations of both grades on the machine's 48 GB. Nothing of the
layout was involved, and it was started again as patch1-so-4 with nothing
else running beside the grade's run.

Run patch1-so-4 (``signoff/reports/altmuhl_mf-patch1.full-4.txt``, 75
minutes) passed 29 checks and failed the two items of the static drop alone,
at release 1.0's figures. The configuration's drop row was added to
``signoff/pending`` while the run was under way, so the run still counts
them as failed::

    fail drop/VDD: 9.6766 % (at most 2), 67.7 mV at u_engine3 (548.343, 356.024)
    fail drop/VSS: 9.2116 % (at most 2), 64.5 mV at u_engine2 (156.087, 355.64)
    SIGNOFF FAIL altmuhl_mf-patch1 (not signed off): 29 passed; failed: ir

With the row in place, run patch1-ir-1 (``--only power,ir``, 16 minutes)
on the same layout gave the two items as open, with the same figures and
block power of 622.05 mW (``SIGNOFF PARTIAL altmuhl_mf-patch1: 1 passed;
open: ir``). No whole run of the release's ECO has given the verdict OPEN,
because none has run since the row was added.

Run patch1-1300-so-2 (``signoff/reports/altmuhl_mf-1300-patch1.full-2.txt``,
78 minutes) gave ``SIGNOFF OPEN altmuhl_mf-1300-patch1 (not signed off): 29
passed; open: ir``. Both runs wrote their rows into ``runs/signoff.csv``.

The figures of the released tops' last whole runs (so-top-5 and
g1300-so-top-5, on the same start layouts) and of the ECO's runs are given
in the following table. Timing is the worst of every mode and corner.

=========================== =============== =============== =============== ===============
Figure                      Release 1.0 top with ECO 1      Grade top       with ECO 1
=========================== =============== =============== =============== ===============
Setup slack                 +60.6 ps        +60.7 ps        +17.8 ps        +17.5 ps
Hold slack                  +17.8 ps        +17.7 ps        +17.6 ps        +16.2 ps
Synthesized cells           30,102          30,457          30,017          30,315
Cell area                   6,303.2 um2     6,361.7 um2     6,211.2 um2     6,276.6 um2
Wire length                 624,580 um      648,530 um      634,680 um      662,250 um
Timed endpoints             40,844          41,036          40,844          41,036
Block power, workload       622.0 mW        622.1 mW        649.3 mW        649.3 mW
Static drop, VDD and VSS    9.68%, 9.21%    9.68%, 9.21%    10.09%, 9.61%   10.09%, 9.61%
=========================== =============== =============== =============== ===============

The ``[frozen]`` figures of the two runs are given in the following table,
against the goals that were set from the patch's size before the first run.

=================== ============ ============ ============ ============
Figure              Release goal Release      Grade goal   Grade
=================== ============ ============ ============ ============
cells_added         650          559          710          648
cells_removed       150          102          180          118
cells_resized       none         0            none         0
cells_moved         0            0            0            0
nets_rerouted       1,600        1,528        1,700        1,697
=================== ============ ============ ============ ============

The grade's ECO routed 1,697 nets again against a goal of 1,700, so its
goal held by 3 nets. The ECO's nets add 3.8% and 4.3% to the tops' wire
length.
