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
