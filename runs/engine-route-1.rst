.. ==========================================================================
.. engine-route-1.rst : first engine layout through routing
.. ==========================================================================

==========================================
Run engine-route-1: engine through routing
==========================================

The engine was taken from its synthesized netlist (66,427 cells at 8
compare bytes) through floorplan, scan insertion, placement, clock tree and
routing, and its views were written from the routed database. The floorplan
derived by ``flow/floorplan.py`` is given in the following table.

=========================== =====================================
Item                        Value
=========================== =====================================
Cell area with scan flops   11,886 um2
Macro area                  25,281 um2
Core                        291.3 x 210.3 um, band 40 um
Spine-side region           96.5 um wide
Utilization                 61.8% at the floorplan
=========================== =====================================

Five problems were found and fixed on the way, in this order.

1. With only the spine-side units fenced, the port buffers were placed
   outside the fence, about 100 um from the pins, and ``out_*`` missed by
   524 ps. The band's units (arbiter, crossbar, read registers) are fenced
   instead, which leaves the spine side to the walkers, stager and packer.
2. With the fences in place during clock tree synthesis, the tree's buffers
   stayed out of them and the latency spread from 303 to 731 ps. The fences
   now come off after global placement, and the tree uses
   ``BUFx12f_ASAP7_75t_SL``, which brings the register tree to 259 to 292 ps.
3. SRAM clock pins hung on leaf nets broke the 60 ps clock-slew limit at
   13 pins. Each macro now gets its own twin of the nearest leaf buffer.
4. A 30 um band overflowed global routing (69,779). A 40 um band, with the
   M6 straps at twice the pitch, brought it to 12,124, and to 10 on the final
   netlist. The engine is therefore 291.3 um wide, not 270 um.
5. The scan stitch now buffers the bare scan ports and ends each chain on the
   flop nearest its ``scan_out`` pin.

The results of the final run are given in the following table (slow
corner for setup, the flow's own reports).

========= ======== ===== ========= ================================================
Stage     WNS (ps) TNS   Hold (ps) Other
========= ======== ===== ========= ================================================
Place     +46.5    0     +32.5     utilization 63.2%, spine region 52.5%, band 16.9%
CTS       +2.1     0     +11.5     register latency 247 to 272 ps, skew 25 ps
Route     +8.1     0     +6.2      overflow 10 (M6), 0 router DRC violations
========= ======== ===== ========= ================================================

The sign-off command's ``slack`` and ``electrical`` checks passed on the
routed engine, with extracted parasitics: setup +18.8 ps and hold +8.1 ps,
36 of 36 slack items and 13 of 13 electrical items. The early checks passed
on the placed DEF. One SRAM clock pin (``u_hist1``) is reached at 323 ps,
over the 300 ps insertion budget, while the register tree stays within it.
IR drop, the power grid, DRC and LVS were not run in this run. The netlist
of this run was the synthesis of 07:53, before the read-return change.
