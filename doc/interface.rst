.. ==========================================================================
.. interface.rst : ports, registers and records of Altmuhl-MF
.. ==========================================================================

=====================================
Altmuhl-MF interface specification
=====================================

Altmuhl-MF finds Zstandard match candidates for 16 independent compression
contexts. Jobs arrive as AXI4-Stream packets on the ingress port, candidate
records leave on the egress port, and an APB4 register file on its own clock
holds the configuration of every context. This document gives everything that
is visible at the ports of the top level ``altmuhl_mf`` and of the hardened
partition ``mf_engine``, fully enough to verify the design from it.

Release 1.0 and its 1300 MHz grade (release 1.1) are described as built.
Functional ECO 1 (release 1.2) adds the credit-stall flags of section 5.4 and
changes the ID register. Its additions are marked "ECO 1" where they appear.
No port, pin or timing of the ports changes with it.

1. Top-level ports
==================

Both streams run on ``clk`` (SDC clock ``core_clk``, 1.2 GHz). The APB port
runs on ``apb_pclk`` (SDC clock ``apb_clk``, 200 MHz), which is asynchronous to
``clk``. The ports of ``altmuhl_mf`` are listed in the following table.

===================== ====== ===== ====================================================
Port                  Dir    Width Description
===================== ====== ===== ====================================================
clk                   in     1     core clock
rst_n                 in     1     core reset, active low, asynchronous to ``clk``
s_axis_tdata          in     256   ingress data, byte 0 in bits 7:0
s_axis_tkeep          in     32    ingress byte enables, contiguous from byte 0
s_axis_tlast          in     1     last beat of a job
s_axis_tdest          in     4     context of the beat
s_axis_tvalid         in     1     ingress valid
s_axis_tready         out    1     ingress ready (registered)
s_axis_ctx_ready      out    16    per-context room for beats (registered)
m_axis_tdata          out    256   candidate record (section 4)
m_axis_tlast          out    1     job-end record
m_axis_tdest          out    4     context of the record
m_axis_tvalid         out    1     egress valid (registered)
m_axis_tready         in     1     egress ready
apb_pclk              in     1     APB clock
apb_presetn           in     1     APB reset, active low, asynchronous to ``apb_pclk``
apb_psel              in     1     APB select
apb_penable           in     1     APB enable
apb_pwrite            in     1     APB write
apb_paddr             in     12    APB byte address
apb_pwdata            in     32    APB write data
apb_pstrb             in     4     APB write strobes
apb_pprot             in     3     APB protection (ignored)
apb_prdata            out    32    APB read data
apb_pready            out    1     APB ready
apb_pslverr           out    1     APB error
test_mode             in     1     test mode, 0 in functional operation
scan_en               in     1     scan shift enable
scan_in               in     37    scan chain inputs
scan_out              out    37    scan chain outputs
===================== ====== ===== ====================================================

Scan chains 0 to 31 lie in the engines (chains ``8k`` to ``8k+7`` in
``u_engine<k>``), chains 32 to 35 in the top's core domain and chain 36 in the
APB domain. The chains are stitched after synthesis, so ``scan_out`` is driven
low in the RTL.

2. Ingress stream
=================

2.1 Jobs and beats
------------------

A job is one packet for one context, from its first beat to the beat with
``s_axis_tlast`` set. ``s_axis_tdest`` selects the context: bits 3:2 give the
engine and bits 1:0 the engine's local context. Beats of different contexts can
be interleaved freely, one beat at a time. ``s_axis_tkeep`` is contiguous from
byte 0. It is all ones on every beat but the last, which carries 0 to 32 bytes.
A beat with a partial ``s_axis_tkeep`` and no ``s_axis_tlast`` is treated as a
full beat.

Every beat occupies 32 positions of its context, whatever its byte count. A
job therefore starts at a position that is a multiple of 32, directly after the
previous job's last beat. Positions are counted per context from 0 after a
core reset. The bytes of a job are positions ``S`` to ``E-1``, where ``S`` is
the job's first position and ``E - S`` the number of bytes carried.

2.2 Credit and ``s_axis_ctx_ready``
-----------------------------------

Each context owns 8 KB of history. Of these, 7,168 bytes form the match window
and 1,024 bytes (32 beats) take the beats that have not yet been searched. The
distributor keeps a credit counter per context, in beats. It starts at 32 after
a core reset, falls by one in the cycle after a beat is accepted at the south
port, and rises by one each time the context's walker has finished the 32
positions of a beat.

``s_axis_ctx_ready[c]`` is registered. It is high in cycle ``t+1`` exactly when
the credit of context ``c`` at the end of cycle ``t`` is at least 8 beats and
the stream is open (section 6). If the bit is last high in cycle ``h``, the
credit at the end of cycle ``h-1`` was at least 8 and counted every beat
accepted up to cycle ``h-2``. A source that sends a beat for context ``c`` in
cycle ``u`` only when ``s_axis_ctx_ready[c]`` was high in one of the cycles
``u-4`` to ``u`` can add at most the beats of cycles ``h-1`` to ``h+4``, which
are 6, so the credit never runs out and ``s_axis_tready`` never falls for lack
of history.

A beat sent for a context whose credit is zero is still taken in order. It
waits at the south port register until the context has credit. One more beat,
of any context, is still taken behind it, and ``s_axis_tready`` is then low
until the waiting beat leaves, which holds up every context.

2.3 Ready
---------

``s_axis_tready`` is low from a core reset until the stream opens (section 6).
While the stream is open it falls only when a beat for a context without
credit waits at the south port register and one more beat has been taken
behind it (section 2.2). Every stage between the port and the history write
has a registered ready.

2.4 Latency
-----------

A beat accepted at the south port in cycle 0 is written into its context's
history by cycle 8 at the latest when no bank conflict occurs. The stager's
history write has priority over the walkers' reads, so a beat is written in
the cycle after it reaches the stager.

3. Matching rules
=================

The walker of each context processes the positions of its jobs in order. Its
results depend only on the bytes of the job, the job's configuration and the
rules of this section, never on timing. The reference model
(``model/mfmodel.py``) implements these rules exactly.

3.1 Configuration of a job
--------------------------

A job takes the configuration of its context (enable, window, depth, target
length and the three repeat offsets) at job start, which is the cycle in which
the walker starts the job's first position. Until then a job can wait in
history behind the running job of its context, and a configuration write that
reaches the core before the walker starts the job applies to it. At the
engine's ports, an update on ``cfg_valid`` applies to the next job of an idle
context when it comes no later than the cycle after the one in which that
job's first beat is taken, and not when it comes later. At the top, a write
whose crossing meets the first beat of a job applies to that job or not, and
the job takes one version whole. Software that needs a new configuration for
one particular job writes it while the context is idle (``CTX_BUSY`` clear)
and waits for ``CFG_PENDING`` to clear. A running job keeps the configuration
that it took.

A job that starts while its context is disabled is read and discarded: no
position is inserted, no step is counted, its credit is returned, and one
job-end record (section 4) is sent once its last beat is in history. Its
beats are freed one a cycle as they arrive, or from the job start for beats
that arrived before it.

3.2 Insertion
-------------

Every position ``p`` with ``p + 4 <= E`` is inserted into the context's tree.
The last three positions of a job, and every position of a job shorter than 4
bytes, are not inserted and never give a record.

The hash of position ``p`` is computed from the four bytes at ``p`` taken as a
little-endian 32-bit word ``x``::

    h = ((x * 0x9E3779B1) mod 2**32) >> 22        (10 bits)

The head table holds, for every hash value, the last inserted position with
that hash. Inserting ``p`` reads the old head ``h0`` and makes ``p`` the new
head. Each node ``n`` has a smaller link and a larger link.

3.3 Validity of a candidate
---------------------------

Let ``L = min(target, E - p)`` be the length limit of position ``p``. A
position ``c`` is a valid tree candidate of ``p`` when its distance
``d = p - c`` satisfies ``1 <= d <= min(window, 2047, p - S)``. A repeat offset
``r`` is tested when ``1 <= r <= min(window, p - S)``. Links and heads that
hold no valid position (after a reset, or written as null) never give a valid
candidate.

3.4 Steps and compares
----------------------

A step compares up to ``COMPARE_BYTES`` bytes (8 in this design) of the
candidate, starting at ``c + len``, with the bytes of ``p`` starting at
``p + len``, where ``len`` is the length already proved. A step compares
``min(COMPARE_BYTES, L - len)`` bytes. If they all match, ``len`` grows by that
count, and a further step follows unless ``len = L``. Otherwise ``len`` grows
by the index of the first mismatching byte and the compare ends. That byte also
gives the order: the candidate is smaller when its byte is lower than the byte
of ``p`` (bytes unsigned). Every step counts, whether it belongs to a repeat
test, a tree node or a continued compare.

3.5 Repeat tests
----------------

Each position first tests the repeat offsets ``rep0``, ``rep1`` and ``rep2`` in
that order. A test of offset ``r`` compares ``p`` with candidate ``p - r``
from ``len = 0`` until a mismatch or ``len = L``. When a repeat test reaches
``L``, the remaining repeat tests and the whole tree walk are skipped, and the
walk ends as in section 3.6 with both links of ``p`` written as null.

3.6 Tree walk
-------------

The tree walk follows the binary-tree insertion of the reference encoder. It
starts from the old head with ``lenS = lenL = 0`` and with the open smaller and
larger pointers on the smaller and larger links of ``p``. For each candidate:

1. The walk ends if the candidate is not valid (section 3.3) or if ``depth``
   nodes have already been visited.
2. The compare runs from ``len = min(lenS, lenL)`` as in section 3.4.
3. If ``len = L``, the match is recorded if it qualifies (section 3.7) and the
   walk ends. The candidate is not linked.
4. If the candidate is smaller, it is written into the open smaller pointer,
   ``lenS = len``, the open smaller pointer moves to the candidate's larger
   link, and the walk continues with the candidate's larger link. Otherwise it
   is written into the open larger pointer, ``lenL = len``, the open larger
   pointer moves to the candidate's smaller link, and the walk continues with
   the candidate's smaller link.

When the walk ends, both open pointers are written as null. Null is a value
that never forms a valid candidate (in the design: the writer's position less
2,048). Only the links of nodes within 2,047 positions of ``p`` are ever
followed, so a node's slot can be reused by the position 2,048 later.

3.7 Matches and records
-----------------------

A match found at length ``len`` is recorded when ``len >= 4`` and ``len`` is
longer than every match recorded before it at this position, repeat tests
included. A match holds the length, the offset (``r`` or ``d``) and the repeat
code (1 to 3 for ``rep0`` to ``rep2``, 0 for a tree match). When an eighth
match is recorded, the shortest is dropped, so a record carries at most the
seven longest, in ascending order of length. A position with at least one
match gives one record.

3.8 Repeat offsets and the greedy parse
---------------------------------------

At job start ``rep0``, ``rep1`` and ``rep2`` are loaded from the context's
registers. The engine then follows its own greedy parse. The parse point
starts at ``S``. When the walker finishes the position ``p`` at the parse
point, it takes the last (longest) match of that position's record, if any, and
moves the parse point to ``p + len``; without a match it moves it to ``p + 1``.
The repeat offsets are updated only at the parse point, by the following rule.

========================== ================================
Longest match              New (rep0, rep1, rep2)
========================== ================================
tree match, offset ``d``   (d, rep0, rep1)
repeat code 1              unchanged
repeat code 2              (rep1, rep0, rep2)
repeat code 3              (rep2, rep0, rep1)
========================== ================================

4. Egress records
=================

Each record is one 256-bit beat. A context's records leave in position order,
and its job-end record leaves last. The order between contexts is free. The
fields are given in the following table. Unused bits are 0.

============ ========= =====================================================
Bits         Field     Content
============ ========= =====================================================
3:0          context   context of the job (``m_axis_tdest`` is equal)
6:4          count     number of pairs, 0 to 7 (0 only in a job-end record)
7            end       1 in the job-end record
39:8         position  ``p - S`` (job-end record: ``E - S``, the job length)
63:40        pair 0    shortest match of the record
...          ...       pair ``i`` in bits ``40 + 24*i + 23 : 40 + 24*i``
207:184      pair 6    longest match when the count is 7
255:208      reserved  0
============ ========= =====================================================

Each 24-bit pair holds the fields in the following table.

======== ============== ==============================================
Bits     Field          Content
======== ============== ==============================================
7:0      length         4 to 64
20:8     offset         1 to 7,168
22:21    repeat code    0 tree, 1 to 3 for ``rep0`` to ``rep2``
23       reserved       0
======== ============== ==============================================

Pairs at and above the count are 0. ``m_axis_tlast`` is set on the job-end
record alone, which is sent for every job, after its last position record.

A record leaving an engine reaches the south port register in at most 6
cycles when ``m_axis_tready`` is high and no other engine competes.
``m_axis_tvalid`` stays high until the record is taken.

5. Register map
===============

The register file is on ``apb_pclk``. Addresses are byte addresses, and every
access is a 32-bit word. Writes use ``apb_pstrb``: bytes that are not strobed
keep their stored value. Unlisted addresses read 0 and ignore writes. The
registers are listed in the following table.

============== ============= ==== ========== =============================================
Address        Name          Type Reset      Content
============== ============= ==== ========== =============================================
0x000          ID            RO   see below  identification
0x004          STATUS        RO   0          [0] core up, [1] stream open, [31:16] CFG_PENDING
0x008          SNAPSHOT      RO   0          [15:0] CTX_BUSY; a read takes a new snapshot
0x00C          STALL         RO   0          [15:0] CTX_STALL at the last snapshot (ECO 1)
0x040 + 8k     STEPS(k)      RO   0          steps of engine ``k`` at the last snapshot
0x044 + 8k     CYCLES(k)     RO   0          busy cycles of engine ``k`` at the last snapshot
0x100 + 32c    CTX_CTRL(c)   RW   0x1        [0] enable of context ``c``
0x104 + 32c    WINDOW(c)     RW   7168       [12:0] window, 1 to 7,168
0x108 + 32c    DEPTH(c)      RW   16         [4:0] search depth, 1 to 16
0x10C + 32c    TARGET(c)     RW   64         [6:0] target length, 4 to 64
0x110 + 32c    REP0(c)       RW   1          [12:0] initial repeat offset 0, 1 to 8,191
0x114 + 32c    REP1(c)       RW   4          [12:0] initial repeat offset 1, 1 to 8,191
0x118 + 32c    REP2(c)       RW   8          [12:0] initial repeat offset 2, 1 to 8,191
============== ============= ==== ========== =============================================

ID reads 0x4D460001 in release 1.0 and its 1300 MHz grade, and 0x4D460002
with ECO 1. Bits 15:0 are the revision. Without ECO 1, address 0x00C is
unlisted and reads 0.

5.1 Saturation
--------------

A write first merges the strobed bytes into the stored value, zero-extended to
32 bits. The result, read as an unsigned number, is then clamped to the
field's range and stored. A read returns the stored value. For example, writing
0 to WINDOW stores 1, and writing 0x00010000 to TARGET stores 64.

5.2 Configuration crossing
--------------------------

A write to any configuration register of context ``c`` sets
``CFG_PENDING[c]`` and sends the seven fields of that context to the core
together, by a level request and acknowledge with the data held stable. The
bit clears when the core has taken the values. While the core is up, at the
rated clocks, the core takes a write's values at most 4 APB cycles after the
write completes. A write to a context whose previous values are still
crossing waits with ``apb_pready`` low until the core has taken them, at most
4 APB cycles. After an APB reset the values of every context are sent again,
and a write to a context waits until its values have been sent: no write
waits past the 11th rising edge of ``apb_pclk`` after ``apb_presetn`` rises.
While the core is in reset the write completes at once, and the values are
sent when the core is up again. ``CFG_PENDING[c]`` is also set while the core
is not up, and after either reset until the values of context ``c`` have been
sent again.

5.3 Status and snapshot
-----------------------

STATUS is held in the APB domain and can always be read. A read of SNAPSHOT
waits with ``apb_pready`` low while the core copies its busy flags and counters
into the snapshot registers, and returns the busy flags. STEPS and CYCLES
return the values of the last snapshot. ``CTX_BUSY[c]`` is set while context
``c`` has a job in its engine, until the job-end record has left the engine
and every beat of the job has been freed (``sts_busy``, section 8). STEPS
counts the engine's steps since the core reset. CYCLES counts the cycles
since the core reset in which any of the engine's contexts was busy.

A read of SNAPSHOT, STEPS or CYCLES while the core is not up completes with
``apb_pslverr`` set and read data 0. A snapshot that is in progress when a
core reset starts completes in the same way. The copies then hold either the
last completed snapshot or the values that the cut one took. With ECO 1, a
read of STALL while the core is not up completes with the same error. Every
other access, writes included, completes without ``apb_pslverr``. The
register file
sees the core go down and up through a two-flop synchronizer, as
``STATUS[0]`` shows it, so a read in the first APB cycles of a core reset
can still complete normally.

5.4 Credit-stall flags (ECO 1)
------------------------------

A beat sent for a context without credit holds up every context at the south
port (section 2.2). The flags ``CTX_STALL`` show which context did so. The
core keeps one flag per context. Flag ``c`` is set when the credit counter of
context ``c`` counts a beat, in the cycle after the beat is accepted (section
2.2), and the count falls below zero. That is, the beat was accepted while the
context's credit was zero or below, after any credit returned in the same
cycle. Such a beat waits at the south port register until the context has
credit again. A source that sends only as section 2.2 allows never sets a
flag. Flags of several events between two snapshots simply stay set. Bits
31:16 of STALL read 0.

A read of SNAPSHOT copies the core flags in the same core clock edge as the
busy flags and counters, and clears in that edge the flags that it copied.
A flag whose event falls in the cycle of the copy is set again in that edge,
so the event appears in the next snapshot. Every event therefore appears in
exactly one snapshot, the first whose copy is taken after the event, and is
never lost or counted twice. STALL returns the flags of the last snapshot,
and reading it takes no new snapshot.

A core reset clears the core flags. The copy on the APB side keeps the last
snapshot, as STEPS and CYCLES do, and STALL completes with ``apb_pslverr`` and
read data 0 while the core is not up. An APB reset clears the copy to 0 and
leaves the core flags as they are, so the first snapshot after it returns
every event since the last snapshot before it.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` resets the core domain: the distributor, the merger and all four
engines. It aborts every job and drops every buffered beat and record. The APB
registers keep their values. After the reset the stager of every engine writes
an invalid value into all head-table entries, which takes 256 cycles. When all
four engines are done the core is up (``STATUS[0]``), and the register file
sends the configuration of every context again. The stream opens
(``STATUS[1]``) once every context has taken it. Until then
``s_axis_tready``, ``s_axis_ctx_ready`` and ``m_axis_tvalid`` are low.
Positions restart at 0 and credits at 32.

6.2 APB reset
-------------

``apb_presetn`` returns every register to its reset value. ``apb_pready`` is
low during the reset. The reset values are then sent to the core, where they
apply from each context's next job start. Jobs that are running keep the
configuration that they took. The stream stays open, and no beat or record is
lost.

6.3 Access after reset
----------------------

An APB access in the first cycle after ``apb_presetn`` rises completes
normally. A beat offered in the first cycle after ``rst_n`` rises waits until
the stream opens.

6.4 Reset tests
---------------

Each reset is tested alone, in mid-traffic, with an access in the first cycle
after it ends, and with the ports checked while the logic behind them is in
reset. The runs of the top-level testbench that do so are listed in the
following table. Each is selected with ``+test=NAME``, and the Altmuhl-MF
top-level testbench description gives their steps.

========= ======================= ============== =============================================
Reset     Test                    Run            What is checked
========= ======================= ============== =============================================
core      alone in mid-traffic    ``core_reset`` Jobs on all 16 contexts are aborted while APB
                                                 accesses go on. Section 5.3 errors and
                                                 ``STATUS`` during the reset, registers kept,
                                                 every later record against the model.
core      first-cycle access      ``core_reset`` A beat offered from the first cycle after
                                                 ``rst_n`` rises is taken when the stream opens,
                                                 and its job matches the model. An APB read
                                                 starts in the first APB cycle after it.
core      no transfer in reset    ``core_reset`` Stream ports closed during the reset and until
                                                 the head tables are cleared and ``STATUS``
                                                 shows the stream open, then every
                                                 ``s_axis_ctx_ready`` bit high.
APB       alone in mid-traffic    ``apb_reset``  Jobs run through the reset without a lost
                                                 record. Registers return to their reset values.
                                                 A second reset falls while an update is
                                                 crossing, and the next jobs run on the reset
                                                 values.
APB       first-cycle access      ``apb_reset``  A write in the first cycle after the first
                                                 reset is read back and its effect reaches the
                                                 core. A read in the first cycle after the second
                                                 reset returns the reset value.
APB       no transfer in reset    ``apb_reset``  ``apb_pready`` low during the reset. A write
                                                 taken before the register file left reset would
                                                 be lost, which the first-cycle write shows.
========= ======================= ============== =============================================

The engine's ``rst_n`` follows the core reset, so ``core_reset`` also resets
every engine in mid-traffic. The first input that an engine sees after its
reset is a configuration update, once every engine has cleared its head
tables, and its first beat comes only after the stream opens.

ECO 1 adds the runs ``stall_flags`` and ``snapshot_cut`` for the flags of
section 5.4 and their resets. Their checks are listed in the following
table.

========= ======================= ================ ===========================================
Reset     Test                    Run              What is checked
========= ======================= ================ ===========================================
none      flag set and copied     ``stall_flags``  A beat without credit sets the flag of its
                                                   context, for several contexts, and contexts
                                                   sent within their credit stay clear.
none      copy and clear          ``stall_flags``  An event in the cycle of a snapshot's copy
                                                   appears in exactly one of two snapshots.
core      alone in mid-traffic    ``stall_flags``  The reset clears the core flags, and STALL
                                                   completes with ``apb_pslverr`` meanwhile.
APB       alone in mid-traffic    ``stall_flags``  The core flags are kept, and the first
                                                   snapshot after the reset returns them.
both      first-cycle access      ``stall_flags``  A read of STALL in the first cycle after
                                                   each reset.
APB       cut snapshot read       ``snapshot_cut`` An event before a SNAPSHOT read that the
                                                   reset cuts, in each access cycle. The event
                                                   appears in the first snapshot after the
                                                   reset, and only there.
========= ======================= ================ ===========================================

7. Shared resources and ordering
================================

The places where requests can meet on one address or resource, and their
outcome, are as follows.

- History banks: a walker's read and the stager's write of one bank in one
  cycle. The stager wins. The walker retries in a later cycle, so the outcome
  is only later.
- History banks between walkers: one rotating priority order is shared by all
  eight history banks in each cycle, and a walker is granted only when it wins
  every bank that its window needs. The first requester in the order always
  completes, so no pair of walkers can hold each other off.
- Link banks: each walker reads and writes only its own context's rows, and
  every link write merges into the walker's open-word buffer, which every link
  read checks first. Two updates to one word are never lost, and a read always
  returns the latest value. The order between walkers at one link bank is free.
- Head banks: two contexts share each head bank, and the stager serves their
  requests in arrival order, with the word being written forwarded to the next
  read of the same word. The background sweep is served after them.
- TDEST interleaving: beats of different contexts keep their relative order
  per context. The order between contexts is free except at the south port,
  where one beat without credit holds up all that follow.
- Merger: the four engines are served round-robin. Each context's records keep
  their order, and the order between contexts is free.
- APB during a crossing: a configuration write waits (section 5.2), and a
  snapshot read waits (section 5.3). Two writes to one context never merge.
- Credit-stall flags (ECO 1): a stall event and a snapshot's copy in one
  cycle. The copy takes the flags as they were before the cycle and the event
  sets its flag after the clear, so it appears in the next snapshot (section
  5.4). A core reset in the same cycle clears the flag.

8. Engine ports
===============

The hardened partition ``mf_engine`` serves four local contexts. Every port is
registered inside the engine: an input goes straight to a flip-flop and an
output comes straight from one. The ports are listed in the following table.

=============== ====== ===== ===========================================================
Port            Dir    Width Description
=============== ====== ===== ===========================================================
clk             in     1     core clock
rst_n           in     1     synchronized core reset, active low, synchronous
test_mode       in     1     test mode
scan_en         in     1     scan shift enable
scan_in         in     8     scan chain inputs
scan_out        out    8     scan chain outputs (0 in the RTL)
in_valid        in     1     beat valid
in_ready        out    1     beat ready (low until the head tables are cleared)
in_ctx          in     2     local context of the beat
in_data         in     256   beat bytes
in_bytes        in     6     bytes carried, 0 to 32 (32 on every beat but the last)
in_last         in     1     last beat of the job
in_free         out    4     one beat of history freed for each local context (pulse)
out_valid       out    1     record valid
out_ready       in     1     record ready
out_data        out    256   record, local context in bits 1:0, bits 3:2 zero
out_last        out    1     job-end record
cfg_valid       in     1     configuration update (one cycle, section 3.1)
cfg_ctx         in     2     local context of the update
cfg_enable      in     1     enable
cfg_window      in     13    window
cfg_depth       in     5     search depth
cfg_target      in     7     target length
cfg_rep0        in     13    initial repeat offset 0
cfg_rep1        in     13    initial repeat offset 1
cfg_rep2        in     13    initial repeat offset 2
sts_ready       out    1     head tables cleared after the last reset
sts_busy        out    4     local context has a job in the engine (below)
sts_steps       out    32    steps since reset
sts_cycles      out    32    cycles since reset with any local context busy
=============== ====== ===== ===========================================================

``in_ready`` and ``out_ready`` follow the skid-buffer rule: a transfer takes
place in every cycle where valid and ready are both high, and ready depends
only on registers. The top accepts a beat for the engine only with credit, so
``in_ready`` is low only until ``sts_ready`` rises. ``sts_ready`` and
``in_ready`` rise 260 cycles after ``rst_n`` rises at the engine's port.

``sts_busy`` of a local context is set 5 cycles after the first beat of its
job is taken. It is cleared 2 cycles after the job-end record is taken or 1
cycle after the job's last ``in_free`` pulse, whichever is later.
