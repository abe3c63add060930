.. ==========================================================================
.. design_review.rst : review findings of the plan and their coverage
.. ==========================================================================

=======================
Design review findings
=======================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second review of the plan was then
worked through in the same way. Each finding below gives the failing case,
its severity, the fix now in the specification and the test or run that
covers it. Bench runs are named by their ``+test=`` argument, and their
results are recorded in ``runs/``.

1. First review
===============

The findings of the first review are listed in the following table.

==== ========= ============================================= ================================================ ========================================
ID   Severity  Failing case                                  Fix                                              Test or run
==== ========= ============================================= ================================================ ========================================
R1   serious   A wrapper input register made the step loop 8 No wrapper input register, the macro samples the bench ``conflict`` (context 4 alone, cycles per step at most
               cycles, and reads of ``cand+len`` and         crossbar's output. The current position's bytes  8). Placed timing of the grant stage at the slow corner
               ``p+len`` from one context's history collided come from a walker buffer, so a step reads only  (engine placement run).
               3 steps in 8 (p = 1000, cand = 872), giving 9 the candidate's words.
               cycles.
R2   serious   Walkers, crossbar and compare in the 32 um    Walkers, compare datapaths, stager and packer in Floorplan check (``scripts/check_floorplan.py``) reports
               band between the macro rows reached 80% at    the spine-side region. The band keeps only       density per region and fails above 65%. Congestion map of
               the floorplan and about 90% after the tree.   arbiters, read registers and the return bus. No  the first placement.
                                                             region above 65% density.
R3   serious   One TREADY for 16 contexts: a 64 KB job for   Per-context credit and ``s_axis_ctx_ready``.     bench ``credit``.
               context 0 filled its history and starved      Window at most 7,168 bytes, 1 KB left for
               contexts 1 to 15.                             lookahead and beats in flight.
R4   serious   A 100-byte job whose end repeats its start    Every compare stops at ``E``, reaching ``E``     bench ``short_jobs`` (every length 1 to 40 bytes, junk in
               compared past ``E`` into null lanes, and the  ends the walk, positions with fewer than four    the null lanes).
               last positions hashed bytes past ``E``.       bytes left are not inserted.
R5   serious   Repeat offsets reached the previous job,      Repeats tested only when ``1 <= r <= min(window, bench ``repeats``, and run ``long_job`` of the testbench in
               window 1,024 emitted distance 1,500, and a    p - S)``, tree candidates bounded by             ``make long-job``.
               16-bit job-start compare broke jobs over 64   ``min(window, 2047)`` and a saturating count
               KB.                                           since the job start.
R6   serious   Window 8,192 deadlocked the stream and target Every field saturates on write, reads return the bench ``extremes`` (APB limits and a job at each extreme).
               128 read the previous lap of history.         stored value.
R7   serious   After a core reset alone the configuration    After either reset every context's configuration bench ``core_reset`` and ``apb_reset``.
               was never sent again, and after an APB reset  is sent again, and the stream stays closed until
               the core kept values that no read showed.     every acknowledge returns.
R8   serious   A fixed null code looked valid near the       Null is the writer's position less 2,048. Every  bench ``wrap`` (16-bit wrap by a disabled 64 KB job between
               16-bit wrap, and stale heads after reset gave head is cleared after a core reset, and heads    two equal jobs), ``core_reset``, and the four-state reset
               false candidates.                             are swept in the background.                     run.
R9   serious   Nine improving matches: keeping the first     Matches only from 4 bytes. When an eighth        bench ``repeats`` (chain of nine improving matches).
               seven dropped the two longest, and a hash     arrives the shortest is dropped.
               collision recorded a 1-byte match.
R10  moderate  A zero run with rep0 = 1: the repeat test     A repeat test continues like a tree node up to   bench ``repeats`` (run of 100 zero bytes).
               stopped at 16 bytes and the tree returned the the limit, and its steps count.
               same offset without the repeat flag.
R11  moderate  Registered engine ports behind a late engine  Engine insertion budget of 300 ps, the top's     Flat timing across both levels at both corners, hold buffer
               tree needed 4 to 7 hold buffers on each of    tree reaches each engine early by the view       count at the top. Run flat-1: every boundary path of all
               about 2,260 engine inputs.                    latency, 5 ps of hold margin in the engine.      four copies met.
R12  moderate  Each window returned two whole words, so 8    History banks return only their aligned part of  Cells per unit at 8, 16 and 32 bytes from trial synthesis
               bytes saved about 5% of the cells, not 40%.   the window.                                      (``runs/``).
==== ========= ============================================= ================================================ ========================================

2. Second review
================

The cases of the second review are listed in the following table. Each held
for the plan as first written, except S3, which the sign-off command already
covers.

==== ========= ============================================= ================================================ ========================================
ID   Severity  Failing case                                  Fix                                              Test or run
==== ========= ============================================= ================================================ ========================================
S1   serious   Round-robin per bank: walkers A and B both    One rotating priority order shared by every      bench ``conflict`` (contexts 0 and 1 on the same banks must
               need banks 3 and 4, each bank favours a       history and link bank, and a grant only when a   both finish).
               different walker, and each gets half its      walker wins all its banks.
               window forever.
S2   serious   Four beats of credit: a source that saw the   ``s_axis_ctx_ready`` needs at least 8 beats of   bench ``credit`` (back-to-back beats to one stalled context,
               bit high may send five more beats, six with   credit, which covers 5 beats after the last      TREADY never falls).
               the register's lag, and TREADY falls.         observation plus the register.
S3   moderate  The top's IR run had no power for the         Each engine counts with its own sign-off run's   Static IR drop of the top (sign-off ``ir`` at
               engines, so 2.0% could pass on the top's own  power (SRAMs and logic), which is the sign-off   ``altmuhl_mf``). Run so-top-1 read 0.77% on 14 mW,
               cells while the real grid missed 3%.          command's default for a hardened block. It       without the engines, before the engine's
                                                             takes that power from a whole engine run on      passing run so-engine-2. Run so-top-2 counts
                                                             the same GDS.                                    622 mW and reads 6.79% with each engine's
                                                                                                              current at its pins' centres (a tool row in
                                                                                                              ``signoff/pending``). Run ir-spread-1 reads
                                                                                                              0.91% with it along the pins. Fed at the
                                                                                                              bumps, so-top-3 reads 9.68% and ir-spread-2
                                                                                                              1.13%.
S4   moderate  A job for a disabled context: holding its     Such a job is read and discarded, its credit     bench ``disabled_and_cfg``.
               beats stalls the stream, dropping them loses  returned, and one job-end record is sent. The
               the parser's job end.                         enable bit resets to 1.
S5   moderate  Job start was ambiguous when jobs queue, so a Job start is the walker's start of the job's     bench ``disabled_and_cfg`` and ``apb_reset``.
               queued job could take a later job's           first position. ``CFG_PENDING`` and ``CTX_BUSY``
               configuration.                                show when a write will apply.
==== ========= ============================================= ================================================ ========================================

3. Findings on the releases
===========================

Findings made on a released design are worked through in the same way and
listed in the following table.

==== ========= ============================================= ================================================ ========================================
ID   Severity  Failing case                                  Fix                                              Test or run
==== ========= ============================================= ================================================ ========================================
P1   serious   The 1300 MHz grade sized its engine from its  The grade's engine keeps release 1.0's core      ``make checks`` (``release-pins``) holds
               cells, two sites wider than release 1.0's, so width of 289.278 um. Flat timing counts the      the hand-off pin list, the top's DEF
               every south pin stood 0.288 um east and the   top's port delays from the top's own reference   pins and the engine abstract to release
               grade was no drop-in at its neighbours. At    register, as the top's sign-off and the hand-off 1.0's, and flat timing prints its
               the release's width flat timing missed hold   constraints do (integration notes, section       reference per clock. Runs flat-4 and
               by 2.3 ps at ``m_axis_tdata``, counted from   8.1).                                            g1300-layout-3.
               an engine register picked at the mean of all
               registers before the parasitics were read.
==== ========= ============================================= ================================================ ========================================
