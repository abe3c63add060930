.. ==========================================================================
.. plan.rst : specification and implementation plan of Altmuhl-MF
.. ==========================================================================

==================================
Altmuhl-MF design specification
==================================

Altmuhl-MF is the binary-tree match finder of a Zstandard high-ratio
compression accelerator. It takes jobs for 16 independent compression
contexts from the input DMA, inserts every position of every job into a
binary tree per context, and sends the match candidates of each position to
the optimal parser. The die holds two such blocks. This document is the
specification of one block: its operation, memories, pipeline, top level,
floorplan, clocks and power, with the sizes and margins derived. The ports,
registers and records are specified in the interface specification, which
is the reference for verification.

1. Organisation
===============

The block is built in two levels in ASAP7 at 1.2 GHz. The levels are listed
in the following table.

=========== ============== ======================================================= ============
Level       Module         Contents                                                Planned cells
=========== ============== ======================================================= ============
Top         ``altmuhl_mf`` distributor, merger, APB register file, crossings,      35,000 own
                           reset synchronizers, four engine instances
Partition   ``mf_engine``  stager, four walkers, four compare datapaths, bank      60,000
                           arbiter and crossbar, packer, 18 SRAMs
=========== ============== ======================================================= ============

The engine instances are ``u_engine0`` to ``u_engine3``. Engine ``k`` serves
contexts ``4k`` to ``4k+3``, so TDEST[3:2] selects the engine and TDEST[1:0]
the local context. The partition is hardened once and placed four times, two
copies mirrored.

The compare width ``COMPARE_BYTES`` is the sizing parameter (16 planned, 8 to
32 accepted). It is set in the ``mf_engine`` source and never overridden at
instantiation, because the hardened block is built from its default. Trial
synthesis of the engine gave the cell counts in the following table (run
``runs/synth-sizing.rst``).

============= ============ ===================================
Compare bytes Engine cells Model steps, workload engine 0
============= ============ ===================================
8             66,858       24,303
16            74,448       23,977
32            87,471       not run
============= ============ ===================================

The design uses 8 bytes, which comes nearest the planned 60,000 cells. On
text-like data a narrower compare costs about 1% more steps, because few
matches run longer than 8 bytes.

2. Operation
============

2.1 Jobs
--------

A job is one AXI4-Stream packet for one context. Its first byte lies at a
position that is a multiple of 32, since every beat occupies 32 positions of
its context. The matching rules are given exactly in section 3 of the
interface specification. In short, every position ``p`` of a job with at
least four bytes left is inserted in its context's tree, in order, as the
binary-tree match finder of the reference encoder does:

1. The stager hashes the four bytes at ``p`` to 10 bits, reads the head word,
   writes ``p`` into its slot and returns the old head to the walker.
2. The walker tests the three repeat offsets. A test continues like a tree
   node while all compared bytes match.
3. The walker walks the tree from the old head. Each step compares
   ``COMPARE_BYTES`` bytes at ``cand + len`` and ``p + len``. The first
   mismatching byte gives both the new common length and the direction, as in
   the byte comparator of Le and Prasanna, "A Memory-Efficient and Modular
   Approach for Large-Scale String Pattern Matching", section 7.2.
4. Each step re-links one child pointer and follows the other. The walk ends
   at the search depth, at a candidate beyond the window or before the job
   start, or at the length limit. The open pointers are then written as null.
5. Every match of at least four bytes that is longer than all earlier ones is
   recorded, the seven longest are kept, and one record per position with a
   match is sent, followed by one job-end record per job.

Distances and the job start are judged with a saturating count of positions
since the job start, never by comparing 16-bit positions, so a job longer
than 65,536 bytes behaves like a short one. The repeat offsets follow the
engine's own greedy parse with the update rule of the interface specification,
section 3.8.

2.2 Configuration and job start
-------------------------------

A job takes its context's configuration when the walker starts its first
position. Jobs can queue in history behind a running job, so a configuration
written while a context holds queued jobs applies to the first job that the
walker has not yet started. The register file shows ``CFG_PENDING`` per
context until the core has taken a write, and the snapshot shows
``CTX_BUSY`` per context, so software can tell when a new configuration will
reach a particular job. A job that starts while its context is disabled is
read and discarded, its credit is returned, and it gets one job-end record, so
the parser never waits for a job that has vanished. The enable bit resets to
1.

3. Memories
===========

Every SRAM is ``fakeram_256x128``: 256 words of 128 bits, one port, no write
mask, 16.72 x 84 um, pins on the west edge in M4, and a typical timing view
only. Each sits in a wrapper (``mf_sram``) that turns the enable off in test
mode and registers the read word at the macro. A history bank's wrapper
rotates the word by the request's byte offset and masks it to the bank's
part of the window before that register, in the cycle of the SRAM access,
and a link bank's wrapper clears its word in every cycle that follows no
read, so that the return bus is a plain OR of the banks. The wrapper has no
input register, because the macro samples its own inputs at the clock
edge.

The mapping per partition is given in the following table. Positions are
16-bit counters per context.

========== ========= ======================================= ===================================================
Memory     Macros    Word                                    Bank and row
========== ========= ======================================= ===================================================
History    hist0-7   16 bytes                                ``a = p[12:0]``, ``w = a[12:4]``, bank ``w[2:0]``,
                                                             row ``{ctx, w[8:3]}``
Links      link0-7   four nodes of two 16-bit links          ``n = p[10:0]``, bank ``n[4:2]``, row
                                                             ``{ctx, n[10:5]}``, slot ``n[1:0]``
Heads      head0-1   eight 16-bit heads                      hash ``h[9:0]``, bank ``ctx[1]``, row
                                                             ``{ctx[0], h[9:3]}``, slot ``h[2:0]``
========== ========= ======================================= ===================================================

Each context has 8 KB of history (512 words), 2,048 link nodes and 1,024
heads. The sizes follow from the macro count: 8 history banks of 256 rows
hold 4 contexts of 64 rows of 8 words, and 8 link banks hold 4 contexts of 64
rows of 4 nodes in 8 banks.

3.1 History window and credit
-----------------------------

The window register is at most 7,168 bytes. The remaining 1,024 bytes of each
context's history (32 beats) hold the beats that the walker has not yet
searched. A beat may be written at position ``W`` only when
``W + 32 <= P + 1024``, where ``P`` is the walker's position rounded down to
a beat, because writing ``W`` overwrites ``W - 8192`` and the oldest byte that
a repeat test can still read is ``P - 7168``. This is the credit of 32 beats
per context that the distributor keeps at the south port.

A candidate window of ``COMPARE_BYTES`` bytes touches one or two consecutive
words (three at 32 bytes), which lie in different banks, so it completes in one
access. Each history bank rotates its word by the request's byte offset and
returns only its part of the window, so the return path and the compare scale
with ``COMPARE_BYTES``. The current position's bytes come from a buffer of
eight 16-byte words in each walker, refilled from history as ``p`` advances.
The largest compare reaches ``p + 63 + COMPARE_BYTES``, which is at most 111
bytes beyond the word that holds ``p`` at 32 bytes, so at most seven of the
eight words are in use and one is being refilled. A step therefore reads only the candidate's words and never
conflicts with itself.

3.2 Read-modify-write hazards
-----------------------------

A link or head update rewrites a whole word, because the macros have no write
mask. Only the owning walker writes a context's link words and only the
stager writes heads, so each hazard has one owner.

- Each walker keeps a buffer of open link words: the word of ``p``, and the
  words that hold the open smaller and larger pointers. Every link read checks
  it first and every write merges into it, so two updates to one word are
  never lost.
- The stager forwards a head word that it is still writing to the next read
  of the same word.
- After a core reset the stager writes an invalid value (``0xF800``, which is
  position 0 less 2,048) into every head, 256 cycles with both head macros at
  once, before any beat is accepted.
- Heads can alias after 65,536 positions, so the stager also sweeps each
  context's heads in the background, one word every 256 positions. A head
  whose distance from the walker, modulo 65,536, lies between 4,096 and
  61,439 is replaced by the walker's position less 2,048. A full sweep takes
  128 x 256 = 32,768 positions, so every head is replaced before its age
  reaches 4,096 + 32,768 = 36,864 positions, well before it could alias at
  65,536.
- Links need no sweep. A node is followed only while it lies within 2,047
  positions of ``p``, and its links were written by a walker within 2,047
  positions of the node, so a link value is never more than 4,095 positions
  old when it is read.

4. Engine pipeline
==================

4.1 Step loop
-------------

The bank arbiter serves the four walkers and the stager at each of the 16
history and link macros. The stager owns the two head macros. The crossbar
returns read data by a tag that follows the grant. The step loop is planned
at seven cycles against the bound of eight, as the following table shows.

===== ========= ================================================================
Cycle Stage     Work
===== ========= ================================================================
0     issue     next candidate and length, link and history addresses
1     grant     arbitration and crossbar, the macro samples address and enable
2     read      SRAM access (218 ps typical, 240 ps derated), history banks
                rotate and mask their part of the window, word registered
3     return    OR of the banks' parts, return bus to the walker
4     compare   byte equality of ``COMPARE_BYTES`` lanes
5     order     first mismatch, order byte, new common length
6     decide    direction, re-link write, next candidate, match record
===== ========= ================================================================

The grant stage carries about 120 ps of arbitration and selection and up to
300 um of wire to the macro. Its mux and wire delay also cover the macro's
hold requirement of about 50 ps.

4.2 Arbitration
---------------

One rotating priority order over the four walkers is shared by all history
and link banks in each cycle, and a walker is granted only when it wins every
bank that its request needs. The first walker in the order therefore always
completes, so two walkers that need the same two banks cannot hold each other
off. The stager's history write takes its two banks first, so a beat is
written in the cycle after it reaches the stager, and the walkers retry.

4.3 Throughput
--------------

At seven cycles a step, four walkers reach 4/7 = 0.57 steps a cycle when no
conflicts occur. The target is 0.40 steps a cycle per partition on the
throughput workload, which leaves 30% of the cycles for bank conflicts between
walkers and for the work between positions. The throughput workload is the
case generator's ``workload`` case (1,500 bytes of word-list text per
context, in two jobs on every third context) on all 16 contexts with their
reset configuration, sent round-robin to the contexts whose
``s_axis_ctx_ready`` bit is high, with ``m_axis_tready`` always high. The reference model estimates
the conflicts (``model/throughput.py``), and the testbench measures the
figure on the RTL (``FIGURE steps_per_kcycle``).

5. Top level
============

5.1 Distributor
---------------

The distributor registers the ingress stream at the south edge, converts
TKEEP to a byte count, decodes TDEST at the foot of the spine and carries each
beat up the spine to the spine-side edge of its engine. It keeps the credit
counter of every context (section 3.1) and drives ``s_axis_ctx_ready``.

The bit of a context is registered and is high while its credit is at least
8 beats. The counter takes an accepted beat one cycle late, from registers,
because the input pins arrive 330 ps into the cycle, and the bit is a
register after the counter. A source that reacts within four cycles can
therefore add six beats to the credit that the bit last showed: the beats of
the two cycles that the counter and the bit lag, and four more. Six beats
against a credit of at least 8 leave 2 to spare. Every stage uses a
registered ready.

5.2 Merger
----------

The merger takes records from the four engines round-robin, keeps each
context's records in order, writes the engine number into context bits 3:2
and TDEST, and registers the records at the south edge.

5.3 Latency budgets
-------------------

The latency budgets are counted in core cycles, as the following table shows.

=========================================== ============================================================== ======= =====
Path                                        Stages                                                         Planned Bound
=========================================== ============================================================== ======= =====
Ingress beat to history write               port register, spine foot, spine stage (north row), engine     6       8
                                            input, stager, write at the macro
Record leaving an engine to the south edge  spine stage, spine stage (north row), merger, merger output,   5       6
                                            port register
=========================================== ============================================================== ======= =====

5.4 Register file and crossings
-------------------------------

The APB register file runs on ``apb_clk`` and holds the configuration of
every context and the snapshot of core status (interface specification,
section 5). Configuration crosses to the core by a level request and
acknowledge per context, with the data held stable until the core has taken
it. Status comes back through a snapshot handshake. Every crossing uses a
two-flop synchronizer (``mf_sync``) on the request or acknowledge, and the
multi-bit data is held while it is sampled.

5.5 Resets
----------

Each domain has its own reset synchronizer in the top. A core reset aborts
every job, drops buffered beats and records and clears the head tables, and
the register file then sends every context's configuration again. The stream
stays closed until the heads are cleared and every context has taken its
configuration. An APB reset returns the registers to their reset values,
which are then sent to the core and apply from each context's next job. After
an APB reset the register file waits for every acknowledge to be low before it
starts a request, so an acknowledge of an interrupted handshake is never taken
for a new one. Functional flops use synchronous reset, because no ASAP7 scan
flop has an asynchronous one.

6. Interfaces
=============

The ports, registers and records are specified in the interface
specification. Both streams use the south edge, ingress then egress from west
to east, each in ascending bit order with its sideband alongside, with
``clk`` and ``rst_n`` between the streams. APB and scan pins use the west
edge. Every engine port is registered inside the engine and lies on its
spine-side edge, which is east for ``u_engine0`` and ``u_engine2`` (R0) and
west for the mirrored ``u_engine1`` and ``u_engine3`` (MY). One set of engine
port budgets (``signoff/mf_engine.toml``) therefore serves all four
placements.

7. Clocks, modes and scan
=========================

The SDC clocks and modes are given in the following table.

====== ============= ============ ==================================
Mode   Clock         Port         Period
====== ============= ============ ==================================
func   ``core_clk``  ``clk``      0.8333 ns
func   ``apb_clk``   ``apb_pclk`` 5.0 ns, asynchronous to core_clk
shift  both          both         10.0 ns
====== ============= ============ ==================================

Uncertainty is 25 ps for setup and 8 ps for hold, with 5% OCV, and 10% on the
SRAM, which has only a typical view. Crossings between the two clocks are
bounded with ``set_max_delay -ignore_clock_latency`` and have no hold check.

The core clock enters at the foot of the spine and runs up it as a trunk to a
clock pin on each engine's spine-side edge. Each engine's tree is built to an
insertion budget of 300 ps at the slow corner, the same for all four copies.
The top's tree reaches each engine's clock pin earlier than its own spine
registers by the latency that the engine's timing views give at each corner,
so the registered engine ports see little skew. The engine keeps 5 ps of hold
margin of its own, because flat timing reads hold inside a block 4 to 6 ps
worse than the block alone.

Scan is full scan with chains per clock domain and no lockup latches: eight
chains per engine, four in the top's core domain and one in the APB domain,
37 in all. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, clock gates
pass the clock, SRAM enables are off and the reset synchronizers are
bypassed.

8. Floorplan
============

8.1 Engine
----------

The engine's area at the planned 62% utilization is derived in the following
table. The cell area is the estimate of the plan and is replaced by the
synthesized figure in ``runs/``.

================================= ======================= =========================
Item                              Plan                    Layout (run engine-route-1)
================================= ======================= =========================
18 macros of 16.72 x 84 um        25,281 um2              25,281 um2
Standard cells with scan flops    8,200 um2 (estimate)    11,886 um2
Sum                               33,481 um2              37,167 um2
Core at 62%                       54,000 um2, 270 x 200   61,260 um2, 291.3 x 210.3
Band between the macro rows       30 um                   40 um
================================= ======================= =========================

The band was widened from 30 to 40 um because global routing overflowed
with 30 um (69,779 overflows): the band carries the read and write buses of
all 16 history and link macros and the return bus to the walkers. The cells
came out 45% above the plan's estimate, because registers are kept one to
one with the RTL for the equivalence checks and every flop is a scan flop.

The macros stand in a north row and a south row of nine. History banks fill
one row and link banks the other, and the head banks stand nearest the
spine-side edge beside the stager. Macros are paired back to back, one R0 and
one MY, so that each pin channel serves two macros. Two 84 um rows leave a
band of 40 um, which holds only the arbiters, the crossbar, the macro-side
read registers and the return bus. The walkers, compare
datapaths, stager and packer fill the full-height region on the spine side.
No region is placed above 65% density.

8.2 Top
-------

The die is derived from the engine's outline as laid out, as the following
table shows. Each figure is an edge of the routed top (run top-route-3,
unchanged by the post-route ECO stage). The plan first derived 2 x 270 um
engines, a 100 um spine and a 660 x 440 um die; the engines came out at
291.4 x 210.3 um (section 8.1), and the die grew with them.

=============================== =========== ===========================================
Item                            Size (um)   Origin
=============================== =========== ===========================================
West margin                     10.368      6 sites of 1.728 um, for the west pin band
Engine, west column             291.438     engine die (section 8.1)
Spine                           100.818     centre logic and clock trunk; the east
                                            column starts on the 1.728 um grid
Engine, east column (mirrored)  291.438     engine die
East margin                     10.962      to the 1.728 um grid (408 sites in all)
**Width**                       **705.024**
South band                      34.560      4 x 8.64 um: stream pins and their
                                            registers up to the foot of the spine
Engine, south row               210.330     engine die
Channel                         5.670       north row starts on the 8.64 um grid
Engine, north row               210.330     engine die; flush with the north edge
**Height**                      **460.890**
**Area**                        **324,939** goal at most 330,000 um2 (1.5% to spare)
Aspect ratio                    1.53        about 1.5 wide by 1 high
=============================== =========== ===========================================

The goal on the die area (330,000 um2) is the four engines at 62% about
the spine, 1.5 wide by 1 high, which is about 703 x 461 um. The engine's own
goal is 62,200 um2: its 18 macros (25,281 um2) and 13,263 um2 of cells at
62%, against a die of 291.438 x 210.330 = 61,298 um2.

The engines sit in two rows either side of the spine: ``u_engine0``
south-west, ``u_engine1`` south-east, ``u_engine2`` north-west and
``u_engine3`` north-east. The channel between the rows is 12 um at most. The
south band carries the streams from their pins to the foot of the spine.

Each engine stands on a grid of 1.728 um in x (sites and the M5 and M7
tracks) and 8.64 um in y. In y the grid is a multiple of the M4 and M6 track
pitch (0.192 um), so that the engine's pins meet the top's tracks, and of two
rows (0.54 um), so that the engine's rows lie on the top's rows with the same
orientation. The engine rows are then 5.67 um apart, and the die is
705.0 x 460.9 um. Rows stop 1.08 um from each engine, so the channel holds 13
rows. The channel and the side strips are kept free of logic and hold only
repeaters and port buffers, which stand at their pins. The APB and scan nets
cross about 300 um from the west edge to the spine, and their repeaters
stand in the channel.

9. Power
========

Engines route on M1 to M6 and the top on M1 to M7, with M8 and M9 for power
only. The engines carry M5 and M6 straps over the macros, and their supply
pins are the M6 straps. The top joins them with M7 straps and a M8 and M9
mesh fed from a bump array. The bumps of each rail stand 50 um apart in both
directions, with 16 um pads, and the VSS array is offset by half a pitch.
Each bump feeds the M9 strap under its pad at three points, 7 um apart. The
floorplan generator writes these points, and the sign-off configuration
includes a committed copy (``signoff/altmuhl_mf.sources.toml``), which the
top's floorplan stage compares with its own. Both the sign-off command and
the project's drop check feed the grid only there. The static IR limit of 3%
per rail is split as 1.0% in the engine and 2.0% in the top, because the
drops of the two levels add. Each macro is taken at 4 mW, so an engine's
SRAMs draw 72 mW. In the top's run each engine is a macro whose power is the
engine's own figure from its sign-off run (SRAMs and logic), which the
sign-off command takes by default for a hardened block, so the top's grid
carries the current of all four engines and not only that of its own cells.
The command draws that power at the centre of each of an engine's 20 M6
supply pins per net, where the cells draw it along the 289 um straps, which
the top's M7 straps cross every 10.8 um. The project's own check (``make
ir-spread``) therefore cuts the pins into 3.6 um pieces, one for each of the
engine's M5 crossings, and solves the top's grid again. SLVT cells stay
under 35% of cells at each level.

10. Verification
================

The reference model (``model/mfmodel.py``) gives the exact records and steps
of every job. The self-checking testbench of ``altmuhl_mf`` is written from
this specification and the interface specification. It compares every
record with the model's, tests each engine where it stands, and measures the
throughput on the workload run. Each finding of the design review has a directed run. Scan shift through every
chain, a four-state run with no unknown control output after reset, flat
timing across both levels and the targets that the sign-off command does not
measure are covered by the project's own scripts.

The RTL is frozen at commit ``ff81e45``. The testbench, its coverage (at
least 90% of lines and branches) and the mutant bars passed at both levels
on that RTL. A later change to it needs a reason from a report, a review
finding or a failing test.

11. Releases
============

Release 1.0 is commit ``a6bed12``. It was built from a clean checkout of
that commit with ``make signoff`` and ``make handoff``, and judged at each
level with the sign-off command's release bars (Altmuhl-MF run records,
release 1.0). The engine passed them. The top failed them on one item, the
static drop, whose row in ``signoff/pending`` is a fault of the sign-off
command (section 9), so the top is not signed off at this release. Its
layouts are those of runs so-engine-5 and so-top-5, and the figures of the
README come from the release's runs.

Release 1.1 is commit ``14e95ba``. It adds the 1300 MHz grade of section 12
and keeps release 1.0's design and build. In a clean checkout of that
commit, ``make GRADE=1300 signoff`` and ``make GRADE=1300 handoff`` built
and judged the grade, and the sign-off command's release bars judged each
of its levels (Altmuhl-MF run records, release 1.1). The grade's engine
passed them, and its top failed them on the static drop alone, as release
1.0's does. Release 1.0's layouts were built again in the same checkout
with the same checksums, and its ``make signoff`` there gave every figure
of release 1.0's runs again, its engine SIGNOFF PASS and its top SIGNOFF
OPEN on the static drop row alone.

Release 1.2 is commit ``588971a``. It adds functional ECO 1 of section 13
to the routed tops of both grades and keeps their design, build and
engines. A clean clone rebuilt release 1.0's layouts with the checksums
recorded for release 1.1 and both ECO tops with the checksums of the build
in which they were judged. The grade's ECO gave SIGNOFF OPEN on the static
drop alone, and the release's failed on the same items alone, which its
row in ``signoff/pending`` now lists. A clean clone of the commit passed
both engines and gave release 1.0's top SIGNOFF OPEN on its drop row; the
ECO's whole runs and release bars there were stopped before DRC, so they are
still open (Altmuhl-MF run records, release 1.2).

12. 1300 MHz grade
==================

Parts with a DDR5-5200 channel run the core at half of 2.6 GHz, which is
1300 MHz or a period of 769.2 ps, so that jobs still arrive from the DMA
without a crossing. The grade is built from release 1.0's design. Function,
interfaces, SRAMs, outline and the south-edge pin order are those of the
release, and the RTL is the same.

12.1 Build
----------

The make variable ``GRADE`` selects the grade. ``GRADE=1300`` builds it in
``build/grade-1300``, judges it with ``signoff/mf_engine-1300.toml`` and
``signoff/altmuhl_mf-1300.toml``, and writes its pictures and views apart
from the release's. Without ``GRADE``, or with ``GRADE=1200``, make builds
release 1.0 as before. The constraints take the grade from ``MF_GRADE``,
which make exports and the grade's configurations set in each mode. The
grade's configurations include the same locked limits as the release's, and
add a goal of ``period_ns`` at most 0.7693 ns.

12.2 Targets
------------

The grade's targets differ from release 1.0's only as the following table
shows.

=============================== ============== ================
Target                          Release 1.0    1300 MHz grade
=============================== ============== ================
``core_clk`` period, ``func``   833.3 ps       769.2 ps
Engine input and output budget  500.0 ps       461.5 ps
Scan port budget (30%)          250.0 ps       230.8 ps
Crossing bound (one period)     833.3 ps       769.2 ps
=============================== ============== ================

The APB clock (5 ns), the shift mode (10 ns), uncertainty, derates, the
stream and APB port delays, the latencies in cycles, the throughput goal,
the outline goals, the SLVT limit, the layers and the drop split hold as
for the release. The drop is measured at the grade's power.

12.3 Release layouts at 769.2 ps
--------------------------------

The release's routed layouts were timed at 769.2 ps with the grade's
constraints (run g1300-triage), by the sign-off command's timing group at
each level and by flat timing, and the worst paths were sorted into classes
by ``scripts/timing_triage.py``. The misses fall into five classes, which
the following table gives with their worst slack.

============================================ ========= ================
Class                                        Worst     Where timed
============================================ ========= ================
Walker to history SRAM address, crossbar     -33.7 ps  flat
Walker's own position and end compares       -32.1 ps  flat
Stager to walker                             -24.2 ps  engine sign-off
Stager's head-table write data               -23.1 ps  engine sign-off
South-edge input to distributor register     -3.5 ps   top sign-off
============================================ ========= ================

The engine missed at 68 of 40,019 endpoints (-714 ps in all) and the top at
one. Every path across an engine's edge met, by at least 56.7 ps out of an
engine and 106.0 ps into one. No path missed by more than 5% of the period,
and each class is a register-to-register path of the release's own logic
depth, so none needs more than the implementation can give, and no register
stage was added.

12.4 Engine port budgets
------------------------

At 1200 MHz the top takes 500 ps of each cycle outside an engine's pins and
the engine keeps 333 ps inside, 60% and 40% of the period. The grade keeps
that split: 461.5 ps outside and 307.7 ps inside, one set for all four
placements and both modes, with the fastest launch 20 ps after the mean
clock as before. Both sides then keep margin at the grade. Inside the
engine, the worst port paths meet with 23.1 ps (inputs) and 24.3 ps
(outputs) at the slow corner on the grade's ECO layout. Across the
boundary, flat timing of the grade's layouts meets by at least 81.3 ps out
of an engine and 165.6 ps into one (run g1300-flat-1).

12.5 Threshold mix
------------------

At the slow corner an SLVT cell switches in about 0.83 times the time of
its LVT twin, and an LVT cell in about 0.78 times that of the RVT one
(BUFx2, NAND2x1 and AO21x1 at a mid-range load and slew). The SLVT limit
of 35% of cells allows about 29,500 SLVT cells in an engine and 14,300 in
the top (of 84,356 and 40,776 logic cells in the grade's layouts). Release 1.0 uses 6.1% in the engine and none in the top. The grade
needs no more: synthesized at 769.2 ps and repaired by slack in the flow,
the engine uses 6.1% SLVT again, with LVT up from 8.0% to 11.3%, and the
top none, so the limit leaves headroom for later grades.

12.6 Implementation
-------------------

The grade's first layout (run g1300-layout-1), synthesis and layout at
769.2 ps with the release's floorplan generator, macro and channel
placement, clock tree targets and flow settings, closed both levels, so no
threshold, placement or buffering idea had to be judged. Synthesis at the
shorter period gave 67,986 engine cells (67,652 at the release) and 30,021
top cells (30,106). The engine's ECO stage added 3,032 hold buffers and the
top's 1,748, as at the release. The workload of the power check runs at
the grade's period, which the grade's configurations pass to the
testbench.

The floorplan generator sizes the engine from its synthesized cell area, so
the grade's first engine was two sites (0.54 um) wider than the release's,
the spine as much narrower, and every south-edge pin stood 0.288 um east
of the release's. The grade's build therefore holds the engine's core to
the release's 289.278 um (``ENGINE_CORE_WIDTH`` of the engine's layout
makefile), which puts the spine at a density of 0.5033 against 0.5005. The
engine abstract, the top's abstract and every pin of the grade are then the
release's (runs g1300-layout-2 and g1300-layout-3). The flat hold miss of
the first such layout (2.3 ps at ``m_axis_tdata``) came from flat timing,
which counted the top's port delays from a register at the mean clock
arrival of all registers, the engines' included. Flat timing now takes the
top's own reference register, as the top's sign-off does (run flat-4).

13. Functional ECO 1
====================

ECO 1 adds the credit-stall flags of the interface specification (section
5.4) to the routed top of release 1.0 and of its 1300 MHz grade, and
changes the ID register's revision to 2. Both releases are taped out, so
their RTL, testbench and scripts stay as they are and make rebuilds their
databases. The RTL change and the new tests are patches in ``eco/``, which
make applies to a copy in the build folder. No port, pin, clock or engine
changes, and the engines' databases, GDS and abstracts are the releases'.

13.1 Logic
----------

The distributor keeps one flag per context. It is set in the cycle in which
the context's credit counter counts a beat and falls below zero, from the
counter and the accepted beat's registers, so the flag's input is two gate
levels from registers. The status crossing copies the flags with the busy
flags and counters on the edge that the snapshot's clock gate opens, and the
same edge clears them in the distributor, with the event of that cycle set
again. The APB side copies them on the snapshot's other clock gate, behind
the same synchronized acknowledge as the counters, so the crossing is the
qualified one of section 5.4 with one more word. The register file reads
them at 0x00C.

The core holds its copy until the APB side confirms that a SNAPSHOT read
returned it. The register file marks the cycle in which the master samples
``apb_pready`` of such a read without error, and a level set there crosses
to the core through a two-flop synchronizer. It stays high until the
acknowledge falls, at least one APB cycle, so the core sees it even when an
APB reset follows at once, and the next request waits until it has fallen.
A copy that is not confirmed, because an APB reset cut the read, joins the
next copy, and a core reset clears it with the flags. The change adds 52
flops: 16 flags on ``core_clk``, 16 held copies on the snapshot's gated core
clock, 16 APB copies on the APB side's gated clock, the confirmation on
``apb_clk``, and its synchronizer and the held marker on ``core_clk``.

13.2 Method
-----------

The ECO stage ``patch1`` (``flow/patch1.tcl``) works on each grade's routed
top as the released flow leaves it, after its post-route stage.

1. The patched RTL is synthesized with the released script and settings,
   so that registers keep their names.
2. The equivalence checker compares the released and the patched netlist
   register by register. The changed registers are those whose data
   differ, 16 bits of ``prdata``, ``pslverr`` and the snapshot request at
   both grades, and the new ones are those without a partner.
3. The data cone of each such register is copied from the patched netlist,
   back to register outputs and ports. A cone net whose function equals a
   net that the routed top still has, on every assignment of its inputs
   where they are 20 or fewer, is taken from the routed top instead.
4. Changed registers take their new data, and every gate that then drives
   nothing is removed.
5. New flops are scan flops on the clock net of an existing flop with the
   same clock, and each joins that flop's chain just ahead of it.
6. New cells are legalised around locked start cells. Repair may buffer or
   size only new cells and the nets that gained loads. The touched nets are
   routed again, and a second round runs on the extracted layout if setup,
   hold or slew miss.

The stage fails if a start cell moved or changed its master, or if the
router leaves a violation. The list of removed cells becomes the
``[frozen]`` table's exceptions (``make patch1-frozen``), and CI holds the
committed table to the stage's list.

13.3 Frozen result
------------------

Each grade's ECO has its own sign-off configuration with the top's locked
limits, ``signoff/altmuhl_mf-patch1.toml`` and
``signoff/altmuhl_mf-1300-patch1.toml``. Its ``[frozen]`` table starts from
the grade's routed top and keeps ports, pins, pin order, outline and the
placement of every start cell but the swept ones. Its goals were set from
the patch's size before the first run of release 1.2, and they hold for the
mended patch. The results of run patch1-2 are given in the following table.

=================== ================= ================== ==================
Figure              Goal              Release 1.0        1300 MHz grade
=================== ================= ================== ==================
Cells added         650, 710          591                635
Cells removed       150, 180          105                121
Start cells moved   0                 0                  0
Nets routed again   1,600, 1,700      1,357              1,430
Setup after the ECO                   +62.6 ps           +15.1 ps
Hold after the ECO                    +18.5 ps           +18.1 ps
=================== ================= ================== ==================

The nets routed again are the stage's own count. The sign-off command's
``[frozen]`` check passed at both grades (runs patch1-so-6 and
patch1-1300-so-4): 591 and 635 cells added, 105 and 121 removed, none moved
or resized, and 1,581 and 1,688 nets rerouted by its own count. Release 1.2
as tagged is commit ``588971a`` (Altmuhl-MF run records, release 1.2), whose
ECO cleared the flags before the APB side had confirmed the copy.
