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
``eco``). The figures in this draft come from the routed databases of the
route stage (``make handoff HANDOFF_STAGE=route``), made before the ECO stage
existed, and are to be repeated on the ECO stage's databases.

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
so both levels of the set come from the same databases. The route stage
writes no fast-corner SPEF of the engine, and that file is then the view
session's own extraction with the kit's rules, as the flow extracts the
slow one.

The top's SPEF holds the top's nets only. Flat timing of the block reads the
engine SPEF once for each instance (``read_spef -path u_engine0`` to
``u_engine3``). The model writer leaves out path exceptions with ``-through``
or ``-to``, so the top's bounds on the clock crossings and on the scan
outputs are absent from the top's model, which may be tighter there than
the block.

2. Outline and placement
========================

To be written.

3. South-edge pin map
=====================

Both streams leave the top on its south edge, ingress then egress from west
to east, each in ascending bit order with its sideband alongside, and
``clk`` and ``rst_n`` between them (plan, section 6). The pins are M5 shapes
of 0.024 x 0.192 um on a pitch of 0.576 um. ``south_pins.txt`` lists every
south pin with its x position, generated from the routed DEF by
``scripts/pin_order.py``. The spans of the ports on the route stage's layout
are given in the following table. Each x position is the pin's centre.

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
pins. The check passed on the route stage's DEF (576 pins).
``make handoff-pins-swapped`` exchanges the positions of
``s_axis_tdata[3]`` and ``s_axis_tdata[4]`` in a scratch copy of the DEF,
and the check fails on it as follows::

    pin_order: s_axis_tdata is not in ascending bit order (4>3)
    pin_order: FAIL, 1 faults in .../scratch/altmuhl_mf_swapped.def

4. Power
========

To be written.

5. Clocks
=========

To be written.

6. Resets
=========

To be written.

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

To be written.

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
following table. Every arc of each level and corner is listed in
``build/handoff/arcs.txt``.

=========== ======= ================ ====================== ======================
Level       Corner  Setup and hold   Clock to output, late  Clock to output, early
=========== ======= ================ ====================== ======================
mf_engine   slow    0.0              -20.7 to -25.8         +15.8 to +17.9
mf_engine   typical 0.0              -15.1 to -18.9         +11.7 to +13.1
mf_engine   fast    0.0              -12.0 to -15.1         +9.5 to +10.6
altmuhl_mf  slow    0.0              -29.6 to -33.9         +26.6 to +30.5
altmuhl_mf  typical 0.0              -21.0 to -23.8         +19.3 to +21.9
altmuhl_mf  fast    0.0              -16.5 to -18.7         +15.0 to +17.0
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

To be written.

11. Not signed off
==================

To be written.
