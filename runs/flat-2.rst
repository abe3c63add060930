.. ==========================================================================
.. flat-2.rst : flat timing of the current top and engines
.. ==========================================================================

=================================================
Run flat-2: flat timing across both levels
=================================================

1. Run
======

``make flat-timing`` (``scripts/flat_timing.tcl``, one session a corner)
timed the routed top of commit ``ee4b075`` flat, with the routed engine of
run so-engine-2 in each of the four instances. The method is that of run
flat-1: the top's SPEF for the top, the engine's SPEF once for each instance
with ``read_spef -path``, the top's functional constraints with propagated
clocks and 5% OCV, and the SRAM derated by 10%. Every driver with a load was
annotated at both corners, and each session took about 20 s.

2. Results
==========

The check passed with ``FIGURE flat_setup_ns 0.0320`` and
``FIGURE flat_hold_ns 0.0090``. The worst slack across the engine boundary,
per engine copy, is given in the following table (setup at the slow corner,
hold at the fast corner, in ps).

=========== ============ ============== =========== =============
Instance    Setup into   Setup out of   Hold into   Hold out of
=========== ============ ============== =========== =============
u_engine0   +216.8       +94.9          +33.3       +53.3
u_engine1   +203.3       +80.5          +49.6       +51.5
u_engine2   +175.5       +68.6          +23.1       +63.8
u_engine3   +193.7       +100.7         +15.6       +70.6
=========== ============ ============== =========== =============

Paths inside the engines read +32.0 ps of setup and +9.2 ps of hold in
every copy, so the worst setup path now lies inside the engine and no longer
in the top (+26.5 ps at ``u_distributor.port_data[68]`` in flat-1). Every
path of the top's own is above +32 ps. The engine's port
budgets close in all four placements, the mirrored ``u_engine1`` and
``u_engine3`` included.

Hold into ``u_engine3`` is the smallest boundary figure, +15.6 ps against
+19.2 ps in flat-1. The engine's own sign-off run reads +6.3 ps of hold
inside the engine, against +9.2 ps here, because the command times every
mode and both corners with its own derates and the flat script times the
functional mode alone.
