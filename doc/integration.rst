.. ==========================================================================
.. integration.rst : views and notes for chip integration of Altmuhl-MF
.. ==========================================================================

============================
Altmuhl-MF integration notes
============================

Altmuhl-MF is handed to chip integration as the hard block ``altmuhl_mf``,
which holds four hardened copies of the partition ``mf_engine``. The die
places two such blocks, and the integrator places the top only. Both levels
are still handed off with a full set of views, so that the partition can be
timed and checked inside the top without this repository's flow.

``make handoff`` builds the set in ``build/handoff`` from the results of the
last layout stage, which is the ECO stage (``HANDOFF_STAGE``, default
``eco``). The hand-off figures below come from ``make handoff`` on the ECO
stage's databases (run eco-1) at commit ``7793c24``; the set took 93 s on
3 threads.

The set to use is that of release 1.0, commit ``a6bed12`` (Altmuhl-MF run
records, release 1.0, which lists each view's checksum). The figures of
these notes name the runs on the final layouts (so-engine-5, so-top-5,
ir-spread-4 and flat-3). Release 1.0 built the same layouts again from a
clean checkout, with the same checksums of the ECO stage's DEF, and its
whole runs (so-engine-6 and so-top-6) read every item and every figure as
so-engine-5 and so-top-5 did, the simulation's run time aside; its drop
and flat timing checks gave the figures of ir-spread-4 and flat-3.

The block also comes in a 1300 MHz grade for parts with a DDR5-5200
channel, whose views and differences from release 1.0 are given in
section 12. Release 1.2 adds functional ECO 1 to the tops of both grades;
its views and what they change are given in section 13.

1. Views
========

Each level has a folder of its own in the hand-off set, whose files are
listed in the following table. ``LEVEL`` stands for ``mf_engine`` or
``altmuhl_mf``.

=========================== ================================================ =============================================
File                        Content                                          Made by
=========================== ================================================ =============================================
``LEVEL.gds``               merged layout: cells, SRAMs, and for the top     layout stage, copied
                            the four engine layouts
``LEVEL.lef``               abstract: size, signal pins, supply pins,        ``write_abstract_lef -bloat_occupied_layers``
                            every used layer blocked over the block          in the slow-corner view session
``LEVEL_slow.lib``          timing model of the whole level as one cell      ``write_timing_model``, one session a corner
``LEVEL_typical.lib``
``LEVEL_fast.lib``
``LEVEL.v``                 routed netlist                                   layout stage, copied
``LEVEL_slow.spef``         parasitics of the level's own nets               layout stage, copied, else extracted in the
``LEVEL_fast.spef``                                                          view session
``LEVEL_func.sdc``          constraints of the functional mode               section 7
``LEVEL_shift.sdc``         constraints of the scan shift mode               section 7
``mf_engine_budgets.toml``  engine port budgets as sign-off reads them       ``signoff/mf_engine.toml``, copied
``south_pins.txt``          top's south-edge pins with x positions           section 3
=========================== ================================================ =============================================

``SHA256SUMS`` beside the two folders lists a checksum of every file. The
corners of the views are given in the following table.

======== ================== ================================================
Corner   Cell libraries     Parasitics of the views
======== ================== ================================================
slow     SS, 0.63 V, 100 C  hand-off SPEF of the slow corner
typical  TT, 0.70 V, 25 C   extracted in the view session
fast     FF, 0.77 V, 0 C    hand-off SPEF of the fast corner
======== ================== ================================================

Each timing model is written in a session with one corner loaded, because a
session with several corners gives the fast model the slow corner's
clock-to-output times. The constraints are read without port driving
cells, because the model would count the clock port's driver into every
arc. The engine's constraints leave their drivers out when ``SDC_VIEWS`` is
set. The top's constraints have no such switch, so its view session reads a
copy without the one ``set_driving_cell`` line and fails if it finds any
other number of such lines. The clock's source latency is set to 0, so the
model holds only the tree's own latency, in its clock tree path arcs.

The engine's views come from the engine's own view script, run again on the
hand-off stage's database. The top's view sessions read these engine views,
so both levels of the set come from the same databases. The kit's
extraction rules hold one set of values for every corner, so the slow and
fast SPEF of a level are the same file (the routing stage, which writes no
fast SPEF of the engine, takes the view session's own extraction).

The top's SPEF holds the top's nets only. Flat timing of the block reads the
engine SPEF once for each instance (``read_spef -path u_engine0`` to
``u_engine3``). The model writer leaves out path exceptions with ``-through``
or ``-to``, so the top's bounds on the clock crossings and on the scan
outputs are absent from the top's model, which may be tighter there than
the block.

2. Outline and placement
========================

2.1 Outline
-----------

The block is a rectangle of 705.024 x 460.890 um (324,939 um2) with its
origin at the lower left corner. The four engines fill most of it, and the
top's own cells stand in the spine, the south band and the strips between
the engines. The engine boxes of the post-route ECO stage's layout (run
eco-1, ``report_slow.log``) are given in the following table, in block
coordinates.

=========== =========== ================ ================
Instance    Orientation Lower left (um)  Upper right (um)
=========== =========== ================ ================
u_engine0   R0          10.368, 34.560   301.806, 244.890
u_engine1   MY          402.624, 34.560  694.062, 244.890
u_engine2   R0          10.368, 250.560  301.806, 460.890
u_engine3   MY          402.624, 250.560 694.062, 460.890
=========== =========== ================ ================

The spine between the engine columns is 100.818 um wide, and the channel
between the engine rows is 5.670 um high. The derivation of these sizes is
given in the Altmuhl-MF design specification, section 8.2.

2.2 Orientation and grid
------------------------

The block is placed in R0 only. Both streams must face the south
neighbours, and the bit order along the south edge follows their pins, so
a mirrored copy (MY) would reverse every bus and a flipped copy (MX) would
put the streams on the north edge. The two blocks of the die are therefore
two R0 copies.

The origin should stand on a multiple of 0.432 um in x and 2.16 um in y.
In x this is a whole number of sites (0.054 um) and of M5 tracks
(0.048 um), so the south pins stay on the die's M5 tracks. In y it is a
whole number of row pairs (0.54 um) and of M4 tracks (0.048 um), so the
block's first row (N) lies on a die row of the same orientation and the
west pins stay on the die's M4 tracks. The bump array of the die must also
meet the block's feed points (section 4.1).

2.3 Pins by edge
----------------

Signal pins stand on the south and west edges only. The north and east
edges carry no signal pin. The south edge holds both streams, ``clk`` and
``rst_n``, as section 3 gives. The west edge holds the scan and test pins
in the south band and the APB pins beside the channel between the engine
rows. Every pin is 0.024 x 0.192 um, M5 on the south edge at a pitch of
0.576 um and M4 on the west edge at a pitch of 0.288 um (test pins) and
0.096 um (APB pins). The west-edge pins are given in the following table,
in y from south to north. The table was generated from the routed DEF of
the post-route ECO stage by ``scripts/pin_map.py --edge west``, which
gives the south-edge positions of section 3 unchanged on the same DEF.

==== =============== ==== ===== ============== ============= =========
Edge Port            Bits Layer First bit (um) Last bit (um) Bit order
==== =============== ==== ===== ============== ============= =========
west ``test_mode``   1    M4    6.348
west ``scan_en``     1    M4    6.636
west ``scan_in``     37   M4    6.924          17.292        ascending
west ``scan_out``    37   M4    17.580         27.948        ascending
west ``apb_pclk``    1    M4    243.420
west ``apb_presetn`` 1    M4    243.516
west ``apb_psel``    1    M4    243.612
west ``apb_penable`` 1    M4    243.708
west ``apb_pwrite``  1    M4    243.804
west ``apb_paddr``   12   M4    243.900        244.956       ascending
west ``apb_pwdata``  32   M4    245.052        248.028       ascending
west ``apb_pstrb``   4    M4    248.124        248.412       ascending
west ``apb_pprot``   3    M4    248.508        248.700       ascending
west ``apb_prdata``  32   M4    248.796        251.772       ascending
west ``apb_pready``  1    M4    251.868
west ``apb_pslverr`` 1    M4    251.964
==== =============== ==== ===== ============== ============= =========

The supply pins are the top's M9 straps, which run the full height of the
block (section 4.1). Every strap and rail of M1 to M8 also ends in a pin
shape at the edges of the block, on the net that it carries.

2.4 Layers
----------

The engines route signals on M2 to M6 and the top on M2 to M7, and neither
level routes a signal on M1, M8 or M9 (wire lengths of runs so-engine-5
and so-top-5). The use of each layer is given in the following table.
Strap pitches are between two straps of one net. In the top the VSS
straps stand half a pitch beside the VDD straps.

===== ============================================= ============================================== ==========
Layer Engine                                        Top                                            Abstract
===== ============================================= ============================================== ==========
M1    rails                                         rails                                          blocked
M2    signals, rails                                signals, rails                                 blocked
M3    signals                                       signals                                        blocked
M4    signals, half of the engine pins, SRAM pins   signals, west pins                             blocked
M5    signals, upright straps 0.120 um at 3.6 um    signals, south pins, upright straps 0.120 um   blocked
                                                    at 11.52 um
M6    signals, half of the engine pins, level       signals, level straps 0.288 um at 10.8 um      blocked
      straps 0.288 um at 10.8 um (supply pins)
M7    not used                                      signals, upright straps 0.544 um at 10.8 um    blocked
M8    not used                                      level straps 1.6 um at 10 um                   blocked
M9    not used                                      upright straps 1.6 um at 10 um (supply pins)   blocked
===== ============================================= ============================================== ==========

The top's abstract blocks every layer from M1 to M9 over the whole outline
(section 1), so no wire of the die may cross the block. The die reaches
the block through the signal pins and through the bumps over the M9
straps.

2.5 Keep-out at the edges
-------------------------

The block keeps its own margins inside the outline. The west strip
(10.368 um), the east strip (10.962 um) and the channel hold only
repeaters and port buffers beside the wires. The south band (34.560 um)
holds the stream pins and their port registers. The north engines reach
the north edge, and their cells stand 1.08 um inside it. The top's own
rows reach the west, east and south edges.

The block sets no halo of its own. Around each engine the top keeps its
rows 2 um away in x and 1.08 um away in y (``MACRO_ROWS_HALO_X`` and
``MACRO_ROWS_HALO_Y``), and the same halo is recommended for the die's
rows around the block. A die row that abuts the block must have the
orientation of the block row beside it, because the M1 and M2 rails of
every block row end in pin shapes at the west and east edges.

3. South-edge pin map
=====================

Both streams leave the top on its south edge, ingress then egress from west
to east, each in ascending bit order with its sideband alongside, and
``clk`` and ``rst_n`` between them (plan, section 6). The pins are M5 shapes
of 0.024 x 0.192 um on a pitch of 0.576 um. ``south_pins.txt`` lists every
south pin with its x position, generated from the routed DEF by
``scripts/pin_order.py``. The spans of the ports on the ECO stage's layout,
which are those of the routing stage, are given in the following table. Each x position is the pin's centre.

==================== ===== ============ ============
Port                 Bits  West x (um)  East x (um)
==================== ===== ============ ============
``s_axis_tdata``     256   172.812      319.692
``s_axis_tkeep``     32    320.268      338.124
``s_axis_tlast``     1     338.700
``s_axis_tdest``     4     339.276      341.004
``s_axis_tvalid``    1     341.580
``s_axis_tready``    1     342.156
``s_axis_ctx_ready`` 16    342.732      351.372
``clk``              1     351.948
``rst_n``            1     352.524
``m_axis_tvalid``    1     353.100
``m_axis_tready``    1     353.676
``m_axis_tlast``     1     354.252
``m_axis_tdest``     4     354.828      356.556
``m_axis_tdata``     256   357.132      504.012
==================== ===== ============ ============

The hand-off holds the DEF to this order with ``pin_order.py --check``,
which fails on a stream port found off the south edge or another port on
it, on a stream pin east of a pin of a later group (ingress, then ``clk``
and ``rst_n``, then egress), on a bus split into two runs or out of
ascending order, and on a data bus that is not at one end of its stream's
pins. The check passed on the ECO stage's DEF (576 pins).
``make handoff-pins-swapped`` exchanges the positions of
``s_axis_tdata[3]`` and ``s_axis_tdata[4]`` in a scratch copy of the DEF,
and the check fails on it as follows::

    pin_order: s_axis_tdata is not in ascending bit order (4>3)
    pin_order: FAIL, 1 faults in .../scratch/altmuhl_mf_swapped.def

4. Power
========

4.1 Bumps and straps
--------------------

The block has one supply, ``VDD`` at 0.70 V, and its ground ``VSS``. Both
are fed from bumps of the die over the block. The grid runs from the M1
and M2 rails through M5 to M7 straps to a mesh of M8 (level) and M9
(upright) straps, 1.6 um wide at a pitch of 10 um for each net (section
2.4). The engines' M6 straps are their supply pins, 20 per net, and the
top's M7 straps join them from above every 10.8 um.

The bumps of each net stand 50 um apart in both directions, with pads of
16 um, and the VSS array is offset by half a pitch. Each bump feeds the M9
strap under its pad at three points, 7 um apart. The bump centres are
given in the following table, in block coordinates. The feed points are
listed in ``signoff/altmuhl_mf.sources.toml``, which the floorplan
generator writes (378 points for each net).

===== ================================ ================================ =====
Net   x (um)                           y (um)                           Bumps
===== ================================ ================================ =====
VDD   10 to 660, every 50 (14)         10 to 410, every 50 (9)          126
VSS   35 to 685, every 50 (14)         35 to 435, every 50 (9)          126
===== ================================ ================================ =====

The drop figures of section 4.3 hold only for bumps at these points. A die
whose bump array cannot meet them must give the block its own feed points
and repeat the drop checks of both levels.

4.2 Current
-----------

Power was taken at the typical corner (TT, 0.70 V, 25 C) on the testbench's
throughput workload (32.07 us at the 1.2 GHz clock), with activity from a
simulation without cell delays, so glitch power is left out. Each SRAM
counts with the power of its typical view and a further 4 mW, which the
engine's sign-off configuration adds to every macro. The power and the
current per rail at 0.70 V are given in the following table.

=========================== ========== =============== ===================================
Part                        Power      Current a rail  Run and figure
=========================== ========== =============== ===================================
Engine, 18 SRAMs            132.6 mW   189.4 mA        so-engine-5, ``macro_power_mw``
Engine, cells               19.4 mW    27.7 mA         so-engine-5, the rest of ``power_mw``
Engine, whole               152.0 mW   217.1 mA        so-engine-5, ``power_mw``
Top's own cells             14.1 mW    20.2 mA         so-top-5, the rest of ``power_mw``
Block, four engines and top 622.0 mW   888.6 mA        so-top-5, ``power_mw``
Two blocks of the die       1,244.0 mW 1,777.2 mA      twice the block
=========================== ========== =============== ===================================

A block's current is spread over 126 bumps of each net, about 7.1 mA a
bump on average. Current density is not judged by sign-off.

4.3 Static drop
---------------

The specification allows a static drop of 3% of the supply per rail, with
4 mW a macro. Because the drops of the two levels add, the limit is split
as 1.0% in the engine and 2.0% in the top (Altmuhl-MF design
specification, section 9). The readings of each check are given in the
following table. The top's own check and the sum were run with
``make ir-spread``.

======================== ====== ======================================== ================== ==================
Check and run            Share  How it feeds and draws                   VDD                VSS
======================== ====== ======================================== ================== ==================
Engine, so-engine-5      1.0%   fed over its 20 M6 pins of each net,     0.72% (5.0 mV),    0.75% (5.2 mV),
                                cells and SRAMs drawn where they stand   passed             passed
Top, so-top-5            2.0%   fed at the bump points, each engine's    9.68% (67.7 mV),   9.21% (64.5 mV),
                                152 mW drawn at the centres of its M6    open               open
                                pins
Top own, ir-spread-4     2.0%   fed at the bump points, each engine's    0.95% (6.7 mV),    0.93% (6.5 mV),
                                pins cut into 3.6 um pieces and drawn    passed             passed
                                along them
Sum, ir-spread-4         3.0%   engine pins in the top (0.51% to 0.66%   at most 1.37%      at most 1.36%
                                VDD, 0.59% to 0.61% VSS) plus the
                                engine's own drop
======================== ====== ======================================== ================== ==================

The top's sign-off check draws a whole engine's current at 20 points, one
in the middle of each 289 um supply pin, where the engine's cells draw it
along the pin. Its 9.68% is the drop at those points. It is listed as a
fault of the sign-off command in ``signoff/pending`` (section 11), and the
project's check stands in for it. With the current drawn along the pins,
the worst drop of the top lies at the clock buffers of the spine.

5. Clocks
=========

The block has two clock ports, which are given in the following table.
The core clock is half the DDR5-4800 channel clock, so jobs arrive from the
DMA without a crossing. The APB clock is asynchronous to it, and the block
crosses between them itself.

============ ============ ============================ =========== ===========
Port         SDC clock    Pin                          ``func``    ``shift``
============ ============ ============================ =========== ===========
``clk``      ``core_clk`` south edge, x = 351.948 um   833.3 ps    10.0 ns
``apb_pclk`` ``apb_clk``  west edge, y = 243.420 um    5.0 ns      10.0 ns
============ ============ ============================ =========== ===========

The block was timed with an uncertainty of 25 ps for setup and 8 ps for
hold on both clocks, and 5% on-chip variation. The die's clock jitter
belongs in its own constraints.

Each clock pin drives a tree inside the block. The port budgets of section
8 count from the mean arrival of the clock at the top's own registers
(section 8.1), not from the pin. The die must therefore clock the
neighbours' registers about one insertion delay after it clocks the
block's pin. The mean arrival at
the top's registers and the skew of the port registers about that mean are
given in the following table, in ps, at the three corners of sign-off run
so-top-5. The skew is the largest distance of a port register's clock
from the mean. Its limit is 5% of the period.

=========== ================ ========== ========== ========== ===========================
Clock       Figure           SS         TT         FF         Limit
=========== ================ ========== ========== ========== ===========================
core_clk    mean arrival     435.6      323.2      257.1
core_clk    port skew        13.2       10.3       8.5        41.7 (1,031 port registers)
apb_clk     mean arrival     353.1      261.9      208.1
apb_clk     port skew        23.4       16.6       12.7       250 (1,091 port registers)
=========== ================ ========== ========== ========== ===========================

The arrivals and skews are the same in the ``shift`` mode. The worst clock
slew at a register is 30.7 ps at the typical corner, against 60 ps. The
engines' own trees are inside their timing views. Each engine's clock pin
is reached about 205 ps after ``clk`` at the slow corner, and the engine's
tree adds 202 to 278 ps to its registers (run eco-1, slow-corner report of
the top).

Both clocks must run while their resets are asserted, because every
functional flop has a synchronous reset (section 6). The block gates its
own clocks, and in test mode every clock gate passes the clock.
``apb_pclk`` may stop between APB accesses. The configuration is sent to the
core only while it runs, so after a core reset the stream opens only once
``apb_pclk`` runs.

6. Resets
=========

Each clock domain has its own reset pin, active low and asynchronous to
its clock. Each pin enters a two-stage synchronizer on its own clock, and
a register after it drives the domain, so both assertion and release take
effect three clock edges after the pin changes. The stream ports close at the
fourth rising edge of ``clk`` after ``rst_n`` falls (two synchronizer
stages, the domain's reset register and the port register), and the
register file returns to its reset values at the fourth rising edge of
``apb_pclk`` after ``apb_presetn`` falls. Until then the domain runs on, so
a beat or record can still be transferred in those cycles and belongs to
the jobs that the reset aborts, and an APB access can still complete. No
ASAP7 scan flop has an
asynchronous reset, so the clock must run while the reset is low. The
resets are given in the following table, and the Altmuhl-MF interface
specification, section 6, gives their effect at the ports.

=============== ========== ============================================ ===============================================
Pin             Domain     While low                                    After release
=============== ========== ============================================ ===============================================
``rst_n``       core       Every job is aborted, buffered beats and     The engines clear their head tables (256
                           records are dropped. ``s_axis_tready``,      cycles), then every context takes its
                           ``s_axis_ctx_ready`` and ``m_axis_tvalid``   configuration again. The stream opens when
                           are low. The APB registers keep their        ``s_axis_tready`` and the ``s_axis_ctx_ready``
                           values.                                      bits rise.
``apb_presetn`` APB        Every register returns to its reset value,   An access in the first cycle after release
                           and ``apb_pready`` is low. The stream stays  completes. The reset values apply from each
                           open and no beat or record is lost.          context's next job.
=============== ========== ============================================ ===============================================

The resets need no order. Either can be asserted alone, in mid-traffic, and
they can be released in either order. A configuration write while the core
is in reset completes at once and is sent when the core is up. At power-up
both resets should be held low with both clocks running. The testbenches
hold ``rst_n`` for 16 core cycles and ``apb_presetn`` for 8 APB cycles, and
shorter pulses have not been simulated. The input DMA must wait for
``s_axis_tready`` and the ``s_axis_ctx_ready`` bits after a core reset and
not count cycles, because the head clearing and the configuration crossing
set the time.

The control fields of the egress port registers (``m_axis_tlast``,
``m_axis_tdest``) are reset, and the four-state reset run finds no unknown
value on them from the sixth core cycle after power-up (``make xcheck``).
The record data ``m_axis_tdata`` is not reset and is valid only with
``m_axis_tvalid``, as AXI4-Stream requires.

Neither pin has an input delay. Each is bounded from the pin to its
synchronizer by one period of its clock (833.3 ps and 5.0 ns), without
hold, and ``rst_n`` met that bound by 621.4 ps at the slow corner (run
so-top-5). In test mode (``test_mode`` at 1) each pin bypasses its
synchronizer and drives its domain directly, so a tester controls both
resets from the pins.

7. Constraints
==============

The hand-off constraints are one file per level and mode, written with
``write_sdc`` from the working constraints (``constraints/LEVEL.sdc``) with
``SIGNOFF_MODE`` set to the mode, in a session that holds the routed
database, the hand-off SPEF of the slow and the fast corner and propagated
clocks. Every value is resolved there, so the files read in any timer that
reads SDC, without the sign-off command installed. The differences from the
working constraints are listed in the following table.

========================== ================================================ ================================================
Item                       Working constraints                              Hand-off constraints
========================== ================================================ ================================================
Mode                       chosen when read, from ``SIGNOFF_MODE``; the     one file per mode, ``func`` or ``shift``
                           flow reads ``func`` with the test ports free
Periods and budgets        Tcl variables and expressions                    numbers, in ps
Port budget reference      ``at_mean_arrival``, a procedure of the          a named register clock pin (below)
                           sign-off installation, chooses the register
                           nearest the mean clock arrival when read
Test ports, flow only      ``set_max_delay`` of 10,000 ps on every path     absent; ``func`` holds ``test_mode`` and
                           from or to a test port                           ``scan_en`` at 0 and releases the scan data
                                                                            ports, ``shift`` holds both at 1
Clock propagation          only once the clock tree is built                always propagated
Port lists                 name patterns                                    one line for each port bit
SRAM derate (engine)       ``[get_lib_cells */fakeram_256x128]``            library and cell named, once for each
                                                                            corner's library
Reasons                    a comment at each exception                      none, the working constraints hold them
========================== ================================================ ================================================

The reference registers were chosen with the routed parasitics at both
corners loaded, as the register whose clock arrival stands nearest the mean
at both. They are given in the following table. Sign-off chooses its own in
each corner's session, and the flow's last stage chose others before
extraction, so a port budget in the hand-off file can stand some
picoseconds from the one that sign-off timed.

=========== ============ ============================================================
Level       Clock        Reference pin
=========== ============ ============================================================
mf_engine   ``core_clk`` ``g_walker[2].u_walker.u_compare.g_segment[14].bytes[38]$_DFF_P_/CLK``
altmuhl_mf  ``core_clk`` ``u_merger.g_north[3].u_spine.skid_data[116]$_DFFE_PP_/CLK``
altmuhl_mf  ``apb_clk``  ``u_cfg_cross.g_held[6].held_value[36]$_DFF_P_/CLK``
=========== ============ ============================================================

A second session reads the hand-off file alone and times the same database.
It must give the working constraints' worst setup and hold slack at both
corners, for the design and for every port, or ``make handoff`` fails. Both
gave equal figures at every level and mode. The design's figures are given
in the following table, in ps. They rest on the SRAM's typical-only view
and, for the top, on the engine's timing views, and are estimates beside
sign-off's.

=========== ====== ============ =========== ============ ===========
Level       Mode   Slow setup   Slow hold   Fast setup   Fast hold
=========== ====== ============ =========== ============ ===========
mf_engine   func   26.9         10.9        159.6        7.3
mf_engine   shift  9183.1       10.9        9326.3       7.3
altmuhl_mf  func   68.5         35.5        257.1        13.4
altmuhl_mf  shift  5869.4       35.5        6401.4       13.4
=========== ====== ============ =========== ============ ===========

With both files the constraint check of the timer reports the same gaps at
the top: ``rst_n`` and ``apb_presetn`` have no input delay, because their
paths are bounded by ``set_max_delay`` alone, and the scan inputs of the
flops in ``func`` (42) and the reset synchronizers' data pins in ``shift``
(16) are unconstrained.

8. Port timing
==============

8.1 Budgets
-----------

Every port delay of the top counts from the clock pin of one reference
register of its clock. It is the top's own register whose clock arrival,
midway between early and late, stands nearest the mean arrival of that
clock over the top's own registers at the corner timed. The engines'
registers and the clock gates are not counted. The top's sign-off, where
the engines are macros, and flat timing, where they are not, choose it in
each corner's session. The hand-off constraints hold one file for both
corners and name the register nearest the mean at both (section 7). The
budgets are given in the following table. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF, which is what the
block was timed and signed off with. A larger load must be
checked against the output slew, which is 283.6 ps at
``m_axis_tdata[208]`` at the slow corner with 4 fF, against a limit of
320 ps (run so-top-5).

=============== ================================================ ========= ============= =============
Group           Ports                                            Clock     Input delay   Output delay
=============== ================================================ ========= ============= =============
Stream inputs   ``s_axis_tdata``, ``s_axis_tkeep``,              core_clk  330 ps, 0
                ``s_axis_tlast``, ``s_axis_tdest``,
                ``s_axis_tvalid``, ``m_axis_tready``
Stream outputs  ``s_axis_tready``, ``s_axis_ctx_ready``,         core_clk                375 ps, 0
                ``m_axis_tdata``, ``m_axis_tlast``,
                ``m_axis_tdest``, ``m_axis_tvalid``
APB inputs      ``apb_psel``, ``apb_penable``, ``apb_pwrite``,   apb_clk   2.5 ns, 0
                ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``,
                ``apb_pprot``
APB outputs     ``apb_prdata``, ``apb_pready``, ``apb_pslverr``  apb_clk                 2.5 ns, 0
Test inputs     ``test_mode``, ``scan_en``, ``scan_in``          see below 30% of the
                                                                           period, 0
Scan outputs    ``scan_out``                                     see below               30% of the
                                                                                         period, 0
=============== ================================================ ========= ============= =============

Each delay is given as its maximum and its minimum. An input budget is the
time that the neighbour and the wire may take after the clock edge, so the
stream inputs must be valid at the pins 330 ps after it at the latest. An
output budget is the time left to the neighbour before the next edge, so
the stream outputs are valid at the pins 458.3 ps (833.3 less 375) after
the edge. A minimum of 0 assumes, on both sides, that data launched by an
edge do not reach a pin before that edge reaches the registers.

The test ports take 30% of the period of the mode, which is 3.0 ns at the
shift period of 10 ns. ``scan_in[0]`` to ``scan_in[35]`` and the matching
``scan_out`` bits count from ``core_clk``, bit 36 from ``apb_clk``, and
``test_mode`` and ``scan_en`` from both. In the ``func`` mode
``test_mode`` and ``scan_en`` are held at 0 and the scan data ports are not
timed. The reset pins are described in section 6.

8.2 Slack at the ports
----------------------

The worst slack of the endpoints whose worst path starts or ends at a port
of each group, in the ``func`` mode of run so-top-5, is given in the
following table, in ps. A dash marks a group none of whose endpoints has
its worst path through a port.

====================== ============ ============ ============ =========== =========== ===========
Ports                  Setup SS     Setup TT     Setup FF     Hold SS     Hold TT     Hold FF
====================== ============ ============ ============ =========== =========== ===========
Stream inputs          60.6         187.0        246.1        57.1        39.7        25.2
Stream outputs         133.1        231.8        283.2        124.3       82.7        54.6
APB inputs             961.3        1,406.3      1,655.4      279.3       233.1       -
APB outputs            1,803.4      2,030.2      2,152.9      434.7       307.1       223.5
====================== ============ ============ ============ =========== =========== ===========

8.3 Engine port budgets
-----------------------

The engine is handed off as a partition too, and its ports are held to one
set of budgets in every copy. Every engine port is registered inside the
engine, and the top takes 500 ps of each cycle outside it, so the engine
keeps 333 ps between its pin and its flop. The budgets of
``constraints/mf_engine.sdc`` are given in the following table; each
counts from the mean arrival of ``core_clk`` at the engine's registers.

=================== ============================================== ============= =============
Group               Ports                                          Input delay   Output delay
=================== ============================================== ============= =============
Beats in            ``in_valid``, ``in_ctx``, ``in_data``,         500 ps, 20 ps
                    ``in_bytes``, ``in_last``
Beat flow control   ``in_ready``, ``in_free``                                    500 ps, 0
Records out         ``out_valid``, ``out_data``, ``out_last``                    500 ps, 0
Record flow control ``out_ready``                                  500 ps, 20 ps
Configuration       ``cfg_*``                                      500 ps, 20 ps
Status              ``sts_*``                                                    500 ps, 0
Core reset          ``rst_n`` (synchronized at the top)            500 ps, 20 ps
Test                ``test_mode``, ``scan_en``, ``scan_in``        500 ps, 20 ps
Scan out            ``scan_out``                                                 500 ps, 0
=================== ============================================== ============= =============

The engine's sign-off holds every port to the same windows, 20 to 500 ps
in and 0 to 500 ps out, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load
(``mf_engine_budgets.toml`` of the hand-off set).

The same set closes in all four placements, mirrored copies included:
flat timing of both levels (run flat-3) timed every path across each
copy's boundary in both modes at both corners. The worst of them are given
in the following table, in ps, setup at the slow corner and hold at the
fast corner.

=========== ====== ============ ============== =========== =============
Instance    Mode   Setup into   Setup out of   Hold into   Hold out of
=========== ====== ============ ============== =========== =============
u_engine0   func   +195.4       +120.8         +55.3       +52.9
u_engine1   func   +170.1       +122.2         +55.9       +51.5
u_engine2   func   +172.0       +131.9         +32.5       +65.4
u_engine3   func   +193.4       +122.0         +37.8       +71.1
u_engine0   shift  +6,278.2     +6,244.0       +55.3       +52.9
u_engine1   shift  +6,255.0     +6,214.8       +55.9       +51.5
u_engine2   shift  +5,898.5     +6,031.8       +32.5       +65.4
u_engine3   shift  +5,899.9     +5,897.2       +37.8       +71.1
=========== ====== ============ ============== =========== =============

9. Timing views against the routed database
===========================================

Arcs of each view were compared with the routed database timed at the same
corner, with that corner's SPEF and the constraints that the view was
written from (no port drivers, a 4 fF load on the outputs). The clock
uncertainty was taken off, because it belongs to the integrator's
constraints and not to the view. Setup and hold were compared at three
stream inputs of each level and clock to output at three stream outputs
(``in_valid``, ``in_data[0]``, ``out_ready`` and ``out_valid``,
``out_data[0]``, ``in_ready`` at the engine, ``s_axis_tvalid``,
``s_axis_tdata[0]``, ``m_axis_tready`` and ``m_axis_tvalid``,
``m_axis_tdata[0]``, ``s_axis_tready`` at the top). The view was read at a
clock and data slew of 0. The database's setup is the period less the
slack less the arrival at the port, and its hold is the arrival at the port
less the slack. The differences, view less database in ps, are given in the
following table, for the ECO stage's databases (the engine's arcs are
those of the routing stage too, to 0.1 ps). Every arc of each level and
corner is listed in ``build/handoff/arcs.txt``.

=========== ======= ================ ====================== ======================
Level       Corner  Setup and hold   Clock to output, late  Clock to output, early
=========== ======= ================ ====================== ======================
mf_engine   slow    0.0              -20.7 to -25.8         +15.8 to +17.9
mf_engine   typical 0.0              -15.1 to -18.9         +11.7 to +13.1
mf_engine   fast    0.0              -12.0 to -15.1         +9.5 to +10.6
altmuhl_mf  slow    0.0              -30.6 to -35.5         +27.8 to +32.7
altmuhl_mf  typical 0.0              -21.7 to -24.9         +20.2 to +23.8
altmuhl_mf  fast    0.0              -16.9 to -19.5         +15.6 to +18.3
=========== ======= ================ ====================== ======================

The setup and hold arcs equal the database to 0.05 ps. The database's late
clock-to-output times are 1.049 to 1.059 times the view's, and its early
ones 0.951 to 0.959 times, which is the 5% derate of the constraints. The
model leaves the derate out of its delay arcs and keeps it in its check
arcs. With the derate taken off
the database, the engine's slow clock-to-output arcs came within 4 ps of the
view, and its setup and hold arcs then differed by 10 to 20 ps. A chip-level
session must therefore derate the block's delay arcs by its own OCV, and
must not derate its check arcs again.

10. Test
========

The block has full scan with 37 chains, stitched by location after
placement. Each chain lies in one clock domain and needs no lockup latch.
The test pins stand on the west edge (section 2.3). The two modes are given
in the following table.

======== ============= =========== ===================================================
Mode     ``test_mode`` ``scan_en`` Effect
======== ============= =========== ===================================================
func     0             0           functional operation
shift    1             1           every flop loads its scan input, clock gates pass
                                   the clock, SRAM enables are off, reset pins bypass
                                   their synchronizers
======== ============= =========== ===================================================

Both clocks shift at 100 MHz (10 ns). Chains 0 to 35 shift on ``clk`` and
chain 36 on ``apb_pclk``. The kit's scan flop has only an inverted output,
so a chain whose count of inverting cells is odd returns each bit
inverted. The chains are given in the following table, traced from the
ECO stage's netlists of both levels (``make scan``). Chain ``8k + i`` of
the block is chain ``i`` of ``u_engine<k>``, so the engine rows stand for
all four copies.

============================= ========= ========= ========== ==========
Chains                        Where     Clock     Flops      Inverted
============================= ========= ========= ========== ==========
8k, 8k + 2, 8k + 5            engine    clk       2,336      no
8k + 1, 3, 4, 6 and 7         engine    clk       2,337      yes
32 to 35                      top       clk       1,715      yes
36                            top       apb_pclk  2,463      yes
============================= ========= ========= ========== ==========

The chains hold 84,095 scan flops, and none lies outside a chain. The
longest chain takes 2,463 shift cycles, 24.6 us at 10 ns. The scan shift
simulation of every chain passed on these netlists, with every functional input, the resets included, held unknown
(Altmuhl-MF project checks, section 5).

The ``shift`` mode was signed off with 5,894.7 ps of setup slack at the
slow corner and 17.8 ps of hold slack at the fast corner (run so-top-5).
Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a mode of the
constraints and has not been timed. The SRAMs are not tested by scan,
because their enables are off in test mode, and the block has no memory
test logic.

11. Not signed off
==================

These notes describe release 1.0, commit ``a6bed12`` (Altmuhl-MF run
records, release 1.0), whose views ``make handoff`` writes. The engine is
signed off on the layout of its post-route ECO stage: under the release
bars it gave SIGNOFF PASS (run rel-2). The top's whole run on its layout
(run so-top-6) gave SIGNOFF OPEN, and its release run SIGNOFF FAIL (rel-2):
it passed 29 checks, timing in every mode and corner and LVS among them,
and failed one check, which ``signoff/pending`` lists as a fault of the
sign-off command. The block is therefore not signed off. The open item is
given in the following table.

======================== ============================== ==================================================
Item                     Figure                         Reason, and what stands in
======================== ============================== ==================================================
Top static drop          9.68% VDD, 9.21% VSS, against  The command draws each engine's current at the
                         2.0% (so-top-6, rel-2)         centres of its supply pins (section 4.3). The
                                                        project's check reads 0.95% and 0.93% (run
                                                        ir-spread-4), and both levels at most 1.37% and
                                                        1.36% against 3%.
======================== ============================== ==================================================

The top's LVS wells item failed up to run so-top-4, with 1,509 n-wells in
each engine copy. It follows the engine's tap cell (runs wells-1 and
wells-2), and passes since the engine's taps are the regular-threshold
cell, as the top's are.

Some checks ran in part, or not at all, on both levels:

- DRC ran on drawn samples of windows: on the final layouts three draws
  each, of 668 of the top's 3,337 windows and of 132 of the engine's 660
  (the release runs and runs so-engine-drc and so-top-drc3, seeds 2 and 3).
  Draws may overlap, and the windows covered in all were not counted.
- LVS traced the metal and vias of the GDS to the cells' pins, because the
  kit has no LVS deck, so no device was extracted. The SRAMs are black
  boxes taken as their LEF pins.
- The kit has no antenna rules, and current density was not judged.
- Flat timing across both levels (run flat-3, +30.4 ps of setup and
  +12.4 ps of hold) covered both modes at the slow and fast corners; the
  typical corner was not timed flat. Run flat-4, with the port reference of
  section 8.1, gave the same worst figures and engine boundary slacks.
- Scan capture was not timed, no test patterns were generated, and the
  SRAMs have no memory test (section 10).
- Power leaves out glitches (section 4.2).

The SRAM has a typical view only, and the following figures rest on it and
are estimates:

- every timing path that touches an SRAM, which the engine's constraints
  derate by 10% both ways, and with them the engine's timing views, the
  top's timing that reads those views, and flat timing;
- the power and current of section 4.2;
- the static drop of both levels in section 4.3.

12. 1300 MHz grade
==================

Parts with a DDR5-5200 channel take the 1300 MHz grade of the block, whose
core clock is half of the 2.6 GHz channel clock. ``make GRADE=1300
handoff`` writes its views to ``build/grade-1300/handoff``, with the files
and corners of section 1. The grade has release 1.0's outline, pins,
bumps, resets, registers and test structure, so sections 2, 3, 6 and 10
hold for it as written. Its engines keep release 1.0's core width
(289.278 um), so every south-edge pin stands where section 3 gives it. The
grade's ``south_pins.txt``, ``mf_engine.lef`` and ``altmuhl_mf.lef`` are
the same files as release 1.0's, and ``make checks`` holds the pin list,
the top's DEF pins and the engine abstract to the release's (run
g1300-layout-3). The first layout of the grade, in release 1.1, had engines
two sites wider and every south-edge pin 0.288 um east of section 3. The
figures that differ from the release are given in the following table,
from the grade's runs g1300-so-engine-4, g1300-so-top-5 and
g1300-ir-spread-2 (Altmuhl-MF run records, run g1300-layout-3).

=================================== ===================== =====================
Figure                              Release 1.0           1300 MHz grade
=================================== ===================== =====================
``core_clk`` period, ``func``       833.3 ps              769.2 ps
Stream outputs valid after the edge 458.3 ps              394.2 ps
Test port budget, ``func``          250.0 ps              230.8 ps
Engine port budgets                 500.0 ps outside      461.5 ps outside
core_clk mean arrival, SS/TT/FF     435.6, 323.2, 257.1   445.5, 326.9, 258.7
core_clk port skew, SS/TT/FF        13.2, 10.3, 8.5       17.2, 13.6, 19.3
apb_clk mean arrival, SS/TT/FF      353.1, 261.9, 208.1   372.0, 280.3, 224.8
Engine power, workload              152.0 mW              158.5 mW
Block power, workload               622.0 mW              649.3 mW
Block current a rail at 0.70 V      888.6 mA              927.6 mA
Top static drop, own check          0.95%, 0.93%          1.10%, 1.23%
Both levels, own check and engine   1.37%, 1.36%          1.39%, 1.40%
=================================== ===================== =====================

The port skew limit is 5% of the period, 38.5 ps at the grade. The stream
and APB port delays, loads and drivers of section 8 are the release's. The
top's static drop in the sign-off command reads 10.09% on VDD and 9.61% on
VSS, and stays open for the reason of section 11, so the grade's top is not
signed off either. Its engine gave SIGNOFF PASS at 769.2 ps.

13. Release 1.2: functional ECO 1
=================================

Release 1.2 adds functional ECO 1, the credit-stall flags of the STALL
register (Altmuhl-MF interface specification, section 5.4, whose ID
register then reads 0x4D460002), to the routed top of release 1.0 and of
the 1300 MHz grade (Altmuhl-MF implementation plan, section 13). The ECO
changes no port, pin, clock, bump or engine. ``make patch1-handoff`` writes
the ECO'd top's views to ``build/patch1/handoff`` (``make GRADE=1300
patch1-handoff`` to ``build/grade-1300/patch1/handoff``), with the files,
corners and view scripts of section 1, from the ECO stage's layout. The
engine's views are written again from the engine's unchanged database. The
views of both grades were compared with the released sets of the same
grade, as the following table gives (runs patch1-handoff-2 and
patch1-1300-handoff-2, Altmuhl-MF run records, run patch1-2).

=========================== ===================================================
File                        ECO 1 against the released set of its grade
=========================== ===================================================
``mf_engine/*``             the same files, every byte
``altmuhl_mf.lef``          the same file: outline, pins and blockages unchanged
``south_pins.txt``          the same file, and the pin order check passes
``altmuhl_mf.gds``,         the ECO's layout and netlist
``altmuhl_mf.v``,
``altmuhl_mf_*.spef``
``altmuhl_mf_*.lib``        the ECO's timing models: the port arcs of section 9
                            within 2.1 ps of the released ones at 1200 MHz and
                            1.7 ps at 1300 MHz
``altmuhl_mf_func.sdc``,    the same delays, loads and drivers; the port delays
``altmuhl_mf_shift.sdc``    name another reference register, since the ECO's
                            flops move the mean arrival that picks it (section
                            8.1)
=========================== ===================================================

The ECO adds 52 flops to the top, each a scan flop stitched into an
existing chain of its own clock: chains 33, 34 and 35 grow to 1,725, 1,721
and 1,734 flops at 1200 MHz (1,721, 1,725 and 1,734 at the grade), and
chain 36 on ``apb_pclk`` to 2,480, so that the longest chain takes 2,480
shift cycles, 24.8 us at 10 ns. The block then holds 84,147 scan flops,
none outside a chain, and the scan shift simulation of every chain passed
on both ECO'd netlists. Sections 2 to 8 and 10 hold for the ECO'd tops as
written otherwise. Their sign-off status is that of section 11: the
command's static drop item stays open on the reason given there, and every
other check passed (Altmuhl-MF run records, run patch1-2).
