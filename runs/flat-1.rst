.. ==========================================================================
.. flat-1.rst : first flat timing of top and engines
.. ==========================================================================

=================================================
Run flat-1: flat timing across both levels
=================================================

1. Run
======

The routed top was timed flat, with each of the four engine instances
replaced by the routed engine netlist, by ``make flat-timing``
(``scripts/flat_timing.tcl``, one session a corner). The top's SPEF was read
for the top and the engine's SPEF once for each instance with
``read_spef -path``. The constraints were the top's in the functional mode
as sign-off reads them, with propagated clocks and 5% OCV, and the SRAM was
derated by 10% because its view is typical only. The inputs are listed in
the following table.

=========================== ================================================
Input                       File
=========================== ================================================
Checkout                    commit ``7253d50``
Top netlist                 ``altmuhl_mf/route/altmuhl_mf.v`` of 11:04
Top parasitics              ``altmuhl_mf/route/altmuhl_mf_slow.spef``, ``_fast.spef`` of 11:04
Engine netlist              ``mf_engine/route/mf_engine.v`` of 10:38
Engine parasitics           ``mf_engine/views/mf_engine_slow.spef``, ``_fast.spef`` of 10:38 and 10:39
Constraints                 ``constraints/altmuhl_mf.sdc``, mode ``func``
Cell libraries              SS (slow) and FF (fast), RVT, LVT and SLVT
=========================== ================================================

Every driver with a load was annotated at both corners. The 156
unannotated drivers are unused CON and SN outputs of adder cells, whose
nets have no load. Each session took 15 s and the whole target 30 s.

2. Results
==========

Both figures are positive, and the check passed with
``FIGURE flat_setup_ns 0.0265`` and ``FIGURE flat_hold_ns 0.0092``. The worst
slack across the engine boundary, per engine copy, is given in the following
table (setup at the slow corner, hold at the fast corner, in ps).

=========== ============ ============== =========== =============
Instance    Setup into   Setup out of   Hold into   Hold out of
=========== ============ ============== =========== =============
u_engine0   +242.6       +54.8          +35.2       +59.0
u_engine1   +217.5       +35.3          +57.4       +43.8
u_engine2   +192.3       +62.4          +26.6       +67.6
u_engine3   +173.0       +67.8          +19.2       +66.6
=========== ============ ============== =========== =============

The worst setup path overall (+26.5 ps) lies in the top, at
``u_distributor.port_data[68]``. Paths inside the engines read +32.0 ps of
setup and +9.2 ps of hold in every copy, and the worst hold endpoint is the
scan input of ``u_head0.rdata[3]``, which the functional mode still times.

The worst crossing setup path leaves ``u_engine1`` for the merger's spine
stage.

::

    u_merger.g_south[1].u_spine.main_data[138]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1219.24 1183.92   35.33 (MET)

The worst crossing hold path runs from the distributor's north stage into
the stager of ``u_engine3``.

::

    Startpoint: u_distributor.g_north[3].u_north.main_data[199]$_DFFE_PP_
    Endpoint: u_engine3/u_stager.beat_data[199]$_DFF_P_
                   233.8  233.8   clock network delay (propagated)
       1.2    7.4   26.3  314.4 v u_engine3/input489/Y (BUFx2_ASAP7_75t_R)
                   297.6  297.6   clock network delay (propagated)
                          19.2   slack (MET)

3. Flat timing against the engine views
=======================================

The same top netlist, SPEF and constraints were also timed in a scratch
session with the engine's Liberty views in place of its netlist. The
boundary slacks agree within 3 ps, so the views represent the engine ports
in all four placements. The comparison is given in the following table
(worst over the four copies, in ps).

====================== ============ ========
Figure                 Views        Flat
====================== ============ ========
Setup into engines     +173.0       +173.0
Setup out of engines   +34.6        +35.3
Hold into engines      +20.7        +19.2
Hold out of engines    +43.8        +43.8
Worst setup overall    +28.5        +26.5
Worst hold overall     +10.2        +9.2
====================== ============ ========

The overall figures differ because the views leave out the paths inside the
engines. Hold inside the engine read +11.0 ps flat at the slow corner,
against +10.9 ps in the engine's own route report, so no loss of hold margin
was seen in the flat run.

4. Not checked
==============

The shift mode and the typical corner were not run. Paths through the SRAMs
rest on the typical-only SRAM view with a 10% derate, so their slacks are
estimates. Fill, decap and tap cells are read as empty cells, which carry no
timing.
