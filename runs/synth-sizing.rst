.. ==========================================================================
.. synth-sizing.rst : trial synthesis of the engine at three compare widths
.. ==========================================================================

=====================================
Run synth-sizing: compare width
=====================================

The engine was synthesized at the slow corner (SS, RVT and LVT, 833 ps) with
``COMPARE_BYTES`` at 8, 16 and 32, with the project's synthesis script and
registers kept one to one with the RTL. The 16-byte run is the flow's own
``make synth-engine``. The 8 and 32-byte runs passed the parameter to the
RTL reader from a scratch copy of the same script. The cells per unit are
listed in the following table.

====================== ======== ======== ========
Unit                   8 bytes  16 bytes 32 bytes
====================== ======== ======== ========
walker 0               10,743   11,453   13,588
walker 1               10,385   11,413   13,483
walker 2               10,322   11,732   13,376
walker 3               10,466   11,282   13,520
crossbar               6,624    10,285   15,194
arbiter                218      214      236
stager                 10,000   9,971    9,996
packer                 2,288    2,271    2,270
18 SRAM wrappers       4,752    4,752    4,752
engine level           1,060    1,075    1,056
total                  66,858   74,448   87,471
====================== ======== ======== ========

The plan expected 8 bytes to save about 40% of the cells (design review
R12). It saves 10%. The compare lanes and the history return path do scale
with the width, as the crossbar shows (6,624 against 10,285 cells), but most
of a walker is the width-independent control: repeat offsets, the link
buffer, the current-position buffer of eight 16-byte words, record assembly
and the parse state. The stager's four 32-deep job-end FIFOs are another
3,900 cells that do not scale.

Decision: ``COMPARE_BYTES`` is 8, the width nearest the planned 60,000
cells. The reference model gives 24,303 steps for engine 0 on the workload at
8 bytes against 23,977 at 16, so the narrower compare costs about 1% of the
steps on text-like data. The 32-byte run missed 833 ps by an estimated 284 ps
in synthesis, the 8 and 16-byte runs by 172 and 161 ps before any repair.

The top's own logic synthesized to 24,162 cells with the engines as black
boxes, 31% under the 35,000 of the plan. The largest units are the merger
(3,767 registers), the distributor (2,448 registers), the configuration
crossing (1,457 registers) and the register file (1,074 registers).
