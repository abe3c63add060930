.. ==========================================================================
.. top-place-1.rst : first placement of the top level
.. ==========================================================================

====================================
Run top-place-1: first top placement
====================================

The top was placed at full size on its synthesized netlist (30,783 cells,
the engines as macros) with the engine's views written at the engine's
placement stage. The die came out at 748.2 x 440.6 um, with 11.82 um
channels between the engine rows and 78.0% utilization of the core. The
placed slow-corner timing after the flow's repair is given in the following
table.

====================== =========== ================================================
Path group             Worst setup Cause
====================== =========== ================================================
register to register   +21.7       merger spine stage
outputs                +158.9
functional inputs      -58.0       ``s_axis_tvalid`` to the distributor's ready credit
reset                  -117.1      core reset to every core flop and engine in one cycle
test inputs            -835.1      ``scan_en`` to the engine pins, timed at 833 ps
test outputs           -198.6      engine ``scan_out`` to the ports, timed at 833 ps
====================== =========== ================================================

Three fixes followed. The ready credit now takes an accepted beat one cycle
late from registered copies of TVALID and TDEST, which the credit rule of
the interface specification (section 2.2) absorbs. The core reset now has
one register for each top unit and each engine, and the engine registers its
reset at the port and again per unit. The flow now times the test ports as
shift paths (12 core periods), which they are, because functional operation
holds them at 0. The die's aspect ratio of 1.70 against the target of about
1.5 follows from the engine's width of 312.8 um against the planned 270 um,
which the engine's floorplan must bring down.
