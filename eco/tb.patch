diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,7 +22,7 @@
 File                  Content
 ===================== ========================================================
 ``mf_tb.sv``          clocks, ingress and egress drivers, scoreboard, APB
-                      master, register model and the twelve runs
+                      master, register model and the thirteen runs
 ``mf_tb_protocol.sv`` assertions on the port protocol
 ===================== ========================================================
 
@@ -39,6 +39,8 @@
 The APB clock runs at 5.0 ns. Every run starts with both resets applied
 together for 40 ns while both clocks run, reads ``ID`` and waits until
 ``STATUS`` shows the core up, the stream open and no ``CFG_PENDING`` bit.
+The bench expects the ``ID`` of ECO 1 (0x4D460002), so it runs on the design
+with ECO 1 applied and not on release 1.0.
 
 Before traffic, each run writes the fields of ``config.hex`` that differ from
 the registers and reads all seven fields of each written context back against
@@ -234,6 +236,13 @@
                                                    already in history, must give only its job-end
                                                    record. The enable is then set again, and the
                                                    third job runs beside cfg_b.
+``stall_flags``      reset_after                   Credit-stall flags of ECO 1, in the steps of
+                                                   section 4.2. Bursts two beats over the credit
+                                                   on four contexts and exactly at it on three,
+                                                   events of context 6 placed around the copy of
+                                                   a snapshot, then a core reset and an APB reset
+                                                   alone, each with flags pending and a read of
+                                                   ``STALL`` in the first cycle after it.
 ==================== ============================= ==============================================
 
 4.1 Reset runs
@@ -242,34 +251,47 @@
 The requirement to test each reset alone, in mid-traffic, and with an access
 in the first cycle after it ends is met by the runs in the following table.
 
-========= ===================== ============== ===================================================
-Reset     Test                  Run            What it checks
-========= ===================== ============== ===================================================
-core      alone in mid-traffic  ``core_reset`` After 137 beats and 100 records, with the APB port
-                                               in use. Section 5.3 errors and ``STATUS`` during the
-                                               reset, every register kept, cfg_a rerun whole on
-                                               the same positions (stale heads would change its
-                                               records), ``STEPS`` since the reset.
-core      first-cycle access    ``core_reset`` Beat offered in the first cycle after ``rst_n``
-                                               rises, taken when the stream opens, its job's
-                                               records against the model. APB read in the first
-                                               APB cycle after release.
-core      no transfer in reset  ``core_reset`` ``core_reset_closed``, then no port open before
-                                               256 cycles after release and ``STATUS``, then all
-                                               ready bits high.
-APB       alone in mid-traffic  ``apb_reset``  Reset while cfg_a jobs run on contexts 2 and 6 and
-                                               reset_after on the others. Records against the
-                                               model, ``s_axis_tready`` never falls, registers at
-                                               their reset values. Second reset while an update
-                                               of context 2 crosses, then reset_after on the
-                                               reset values.
-APB       first-cycle access    ``apb_reset``  Write of ``CTX_CTRL(2)`` after the first reset,
-                                               read back and seen by the core (discarded job, no
-                                               step). Read of ``CTX_CTRL(2)`` after the second.
-APB       no transfer in reset  ``apb_reset``  ``apb_reset_not_ready``, and the first-cycle
-                                               write, which is lost if the register file takes
-                                               it while still in reset.
-========= ===================== ============== ===================================================
+========= ===================== ================= ===================================================
+Reset     Test                  Run               What it checks
+========= ===================== ================= ===================================================
+core      alone in mid-traffic  ``core_reset``    After 137 beats and 100 records, with the APB port
+                                                  in use. Section 5.3 errors and ``STATUS`` during the
+                                                  reset, every register kept, cfg_a rerun whole on
+                                                  the same positions (stale heads would change its
+                                                  records), ``STEPS`` since the reset.
+core      first-cycle access    ``core_reset``    Beat offered in the first cycle after ``rst_n``
+                                                  rises, taken when the stream opens, its job's
+                                                  records against the model. APB read in the first
+                                                  APB cycle after release.
+core      no transfer in reset  ``core_reset``    ``core_reset_closed``, then no port open before
+                                                  256 cycles after release and ``STATUS``, then all
+                                                  ready bits high.
+APB       alone in mid-traffic  ``apb_reset``     Reset while cfg_a jobs run on contexts 2 and 6 and
+                                                  reset_after on the others. Records against the
+                                                  model, ``s_axis_tready`` never falls, registers at
+                                                  their reset values. Second reset while an update
+                                                  of context 2 crosses, then reset_after on the
+                                                  reset values.
+APB       first-cycle access    ``apb_reset``     Write of ``CTX_CTRL(2)`` after the first reset,
+                                                  read back and seen by the core (discarded job, no
+                                                  step). Read of ``CTX_CTRL(2)`` after the second.
+APB       no transfer in reset  ``apb_reset``     ``apb_reset_not_ready``, and the first-cycle
+                                                  write, which is lost if the register file takes
+                                                  it while still in reset.
+core      alone in mid-traffic  ``stall_flags``   ECO 1. After 50 records of reset_after, with one
+                                                  flag copied and one only in the core. ``STALL``
+                                                  ends with ``apb_pslverr`` and data 0 once
+                                                  ``STATUS`` shows the core down, returns the copy
+                                                  when it is up, and the next snapshot is 0.
+core      first-cycle access    ``stall_flags``   ECO 1. ``STALL`` read in the first APB cycle
+                                                  after release, with ``apb_pslverr`` and data 0.
+APB       alone in mid-traffic  ``stall_flags``   ECO 1. Reset while reset_after runs, with one
+                                                  flag copied, one only in the core and one set
+                                                  during the reset. The first snapshot after it
+                                                  returns the last two.
+APB       first-cycle access    ``stall_flags``   ECO 1. ``STALL`` read in the first APB cycle
+                                                  after release, 0 without error.
+========= ===================== ================= ===================================================
 
 Both resets are also applied together at the start of every run. The
 engine-level sign-off (``designs/mf_engine.json``) takes the same eleven runs
@@ -280,6 +302,67 @@
 cycle after its reset, because the top sends it beats only once the stream is
 open. ``in_ready`` of an engine cannot be seen at the top's ports.
 
+4.2 Credit-stall flags (ECO 1)
+------------------------------
+
+ECO 1 adds the ``STALL`` register at 0x00C and changes ``ID``, as section 5.4
+and the register map of the specification give. The released runs change only
+where the register map does. Every run expects ``ID`` to read 0x4D460002, and
+``extremes`` writes ``STALL``, which must still read 0 because no snapshot has
+been taken, and tries 0x010 in place of 0x00C among the unlisted addresses.
+The ECO 1 sign-off (``signoff/altmuhl_mf-patch1.toml``) takes the eleven
+sign-off runs and ``stall_flags``, which checks the flags in the following
+steps.
+
+1. Bursts. Contexts 0, 5, 10 and 15, one in each engine, each receive 34
+   beats back to back, two more than their credit, and contexts 3, 9 and 12
+   receive 32. A burst is a job of two full beats of random bytes followed by
+   empty one-beat jobs. Beat 33 must hold up the port. ``STALL`` must read 0
+   until the first snapshot, and each snapshot after a burst of 34 must
+   return that context alone, twice. Once the port moves on, one more beat of
+   the context, still without credit, must set the flag again, which the
+   next snapshot returns. After the bursts have ended a snapshot must return
+   0.
+2. Copy and clear. Context 6 takes 34 beats, so that two beats without credit
+   wait at the south port. Each credit that returns then lets one more beat
+   of context 6 in, without credit, in a cycle that the bench chooses after
+   the APB edge before a ``SNAPSHOT`` read. A second snapshot follows, and the
+   flag must be in exactly one of the two. ``CYCLES(1)`` of the first
+   snapshot, which counts every cycle while context 6 is busy, places each
+   event against the copy. A coarse pass of events 4 cycles apart finds where
+   the flag moves to the second snapshot, and a fine pass takes every cycle
+   in between. The run fails unless one event fell in the cycle of the copy,
+   every event before it appeared in the first snapshot and every later one
+   in the second.
+3. Core reset. One more event of context 6 is copied by a snapshot and
+   another is left in the core flags. reset_after then runs on the other
+   contexts, and after 50 records a core reset of 320 cycles falls. Once
+   ``STATUS`` shows the core down, and again in the first APB cycle after
+   ``rst_n`` rises, ``STALL`` must end with ``apb_pslverr`` and data 0. Once
+   the core is up it must return the last snapshot (0x0040), and the next
+   snapshot must return 0.
+4. APB reset. reset_after runs again on all contexts but 2, 7 and 13. A burst
+   of 34 beats on context 2 is copied by a snapshot, one on context 7
+   follows, and an APB reset of 40 ns falls with one on context 13, whose
+   events must fall inside the reset. ``STALL`` must read 0 without error in the first APB
+   cycle after the reset, and the first snapshot must return 0x2080. After
+   the traffic, which obeys the ready bits, a last snapshot must return 0.
+
+The records of reset_after are compared with the model, and each job of
+random bytes must give only its job-end record. ``STEPS`` is not compared,
+because the model has no steps for these jobs.
+
+The steps rely on the walker taking at most one step a cycle. The first beat
+of a job of random bytes then takes at least 83 cycles, for the repeat tests
+of its positions 1 to 31, so a burst of 34 beats ends before a credit
+returns. A later full beat takes at least 96 cycles, so a beat taken within
+90 cycles of the port moving on is still without credit. The bench fails a
+burst that does not run back to back up to beat 33, a late beat outside that
+window and an event that is not in the cycle where it was placed. The port
+may take beat 34 behind beat 33 or hold it back, and both pass. On the ECO 1
+RTL a credit of context 6 returns about every 540 cycles, and the events
+fall 3 to 44 cycles after the port moves on.
+
 5. Figures
 ==========
 
@@ -356,6 +439,42 @@
 model, as if the crossing update had won
 ====================================================== ================ ===========================================
 
+The checks of ``stall_flags`` were made to fail on a stand-in for ECO 1,
+written from section 5.4 of the specification so that the faults do not depend
+on the ECO 1 RTL that the bench checks. It is the released RTL with the event
+taken from the credit count of the distributor, the core flags and both copies
+in the status crossing, and ``STALL`` in the register file. The stand-in
+passes all twelve runs. Each fault in the following table, made in a copy of
+it, failed ``stall_flags`` in the four-state simulator.
+
+================================================ ================================================
+Fault                                            Caught by
+================================================ ================================================
+flags never cleared by a snapshot                ``STALL`` 0x0021 after the burst on context 5
+flags cleared one cycle after the copy, so that  event in the cycle of the copy lost, 8 cycles
+an event in the cycle of the copy is lost        into the ``SNAPSHOT`` read
+clear of the copy wins over an event in the      event in the cycle of the copy lost
+same cycle
+core flags not cleared by a core reset           ``STALL`` 0x0040 in the first snapshot after it
+``STALL`` copy not cleared by an APB reset       ``STALL`` 0x0004 in the first APB cycle after it
+``STALL`` read without error while the core is   ``apb_pslverr`` 0 and data 0x0040 during the
+down                                             core reset
+flag set when the count reaches zero             ``STALL`` 0x0028 after the burst on context
+                                                 5, with 32-beat context 3 flagged
+``STALL`` returns the core flags, not the copy   ``STALL`` 0x0001 before the first snapshot
+core flags cleared by an APB reset               first snapshot after the APB reset 0x0000
+pass count of context 5 with bit 1 stuck at 1,   beat 33 of context 5 did not hold up the port
+so that it never reaches 0
+ready count of context 5 cleared in bit 6 when a ``STALL`` 0x0000 after the late beat on
+credit returns, so that -2 becomes 63            context 5
+================================================ ================================================
+
+A copy that takes the flags together with the events of its own cycle, and
+clears them, passes. The event then appears once, in the snapshot being taken
+rather than the next one. The ports show the copy only through ``CYCLES``,
+whose offset to the bench's cycle count is not specified, so no run can tell
+this from the specified order.
+
 The sign-off mutant check left the changes in the following table uncaught
 by the runs as they stood before. Each of them now fails the run given, which
 passes on the RTL.
@@ -374,6 +493,11 @@
 its second context
 ============================================= ================ ============================================
 
+On the ECO 1 RTL with the twelve runs, the sign-off coverage check reaches
+99.8% of lines and 99.1% of branches, and the mutant check catches 27 of 30
+mutants and 20 of 20 in control logic. Its three survivors are the first
+three changes of the following table.
+
 The sign-off mutant check leaves the changes in the following table
 uncaught. None of them can be seen at the ports.
 
@@ -426,7 +550,10 @@
 before the reset runs gained their first-cycle checks, which added 342
 cycles to ``apb_reset``. In the last whole sign-off runs the command took
 27.7 s for the eleven runs at the top level (so-top-5) and 32.5 s at the
-engine level (so-engine-5).
+engine level (so-engine-5). The ECO 1 sign-off adds ``stall_flags``, and its
+twelve runs took 29.8 s together on the ECO 1 RTL, four at a time, on a
+machine that was also busy with other work. With ECO 1, ``extremes`` takes 24
+cycles more for its write and read of ``STALL``.
 
 ==================== =========== =============
 Run                  Cycles      Verilator (s)
@@ -444,6 +571,7 @@
 disabled_and_cfg     36,235      2.7
 total                311,438     23.2
 long_job             820,953     58.1
+stall_flags (ECO 1)  17,542      1.5
 ==================== =========== =============
 
 Most cycles go to single long jobs, because one context walks its positions
diff -ru a/tb/mf_tb.sv b/tb/mf_tb.sv
--- a/tb/mf_tb.sv
+++ b/tb/mf_tb.sv
@@ -20,11 +20,12 @@
   localparam logic [11:0] ADDR_ID       = 12'h000;
   localparam logic [11:0] ADDR_STATUS   = 12'h004;
   localparam logic [11:0] ADDR_SNAPSHOT = 12'h008;
+  localparam logic [11:0] ADDR_STALL    = 12'h00C;
   localparam logic [11:0] ADDR_STEPS    = 12'h040;
   localparam logic [11:0] ADDR_CYCLES   = 12'h044;
   localparam logic [11:0] ADDR_CONTEXT  = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D46_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D46_0002;
 
   // Core reset cycles before the ports are judged closed
   localparam int RESET_GRACE = 6;
@@ -426,6 +427,7 @@
   longint       first_accept     = -1;
   longint       first_beat       [CONTEXTS];
   longint       lagged_beats     = 0;
+  logic [15:0]  send_anyway      = '0;
 
   task automatic pick_context(output int chosen);
     bit allowed [CONTEXTS];
@@ -441,7 +443,7 @@
           SEND_ANY:    allowed[c] = 1'b1;
           default:     allowed[c] = 1'b0;
         endcase
-        if (offer_first)
+        if (offer_first || send_anyway[c])
           allowed[c] = 1'b1;
       end
     end
@@ -545,6 +547,10 @@
   logic   rst_n_before  = 1'b0;
   bit     order_watch   = 1'b0;
   int     engine_order  [$];
+  longint context_beats [CONTEXTS];
+  longint last_accept   [CONTEXTS];
+  longint tready_rise   = -1;
+  logic   tready_before = 1'b0;
 
   function automatic string describe(input logic [255:0] record);
     return $sformatf("ctx %0d pos %0d count %0d end %0d pairs %h", record[3:0], record[39:8],
@@ -595,8 +601,14 @@
         first_accept = cycle;
       if (first_beat[s_axis_tdest] < 0)
         first_beat[s_axis_tdest] = cycle;
+      context_beats[s_axis_tdest]++;
+      last_accept[s_axis_tdest] = cycle;
     end
 
+    if (s_axis_tready === 1'b1 && tready_before !== 1'b1)
+      tready_rise = cycle;
+    tready_before = s_axis_tready;
+
     if (m_axis_tvalid && m_axis_tready)
       take_record();
 
@@ -641,6 +653,10 @@
   logic [31:0] config_shadow [CONTEXTS][FIELDS];
 
   realtime apb_drive_point = -1.0;
+  longint  apb_edge_cycle  = 0;
+
+  always @(posedge apb_pclk)
+    apb_edge_cycle = cycle;
 
   // APB inputs change a quarter period after the rising edge
   task automatic apb_align();
@@ -876,9 +892,11 @@
     for (int i = 0; i < 5; i++)
       ready_history[i] = '0;
     for (int c = 0; c < CONTEXTS; c++) begin
-      record_seen[c] = 1'b0;
-      last_end[c]    = 0;
-      first_beat[c]  = -1;
+      record_seen[c]   = 1'b0;
+      last_end[c]      = 0;
+      first_beat[c]    = -1;
+      context_beats[c] = 0;
+      last_accept[c]   = -1;
     end
     for (int k = 0; k < ENGINES; k++)
       last_record[k] = 0;
@@ -1026,7 +1044,7 @@
   task automatic register_test();
     logic [31:0] data;
     int          contexts [3] = '{0, 7, 15};
-    logic [11:0] unlisted [6] = '{12'h00C, 12'h03C, 12'h060, 12'h0FC, 12'h300, 12'hFFC};
+    logic [11:0] unlisted [6] = '{12'h010, 12'h03C, 12'h060, 12'h0FC, 12'h300, 12'hFFC};
 
     foreach (contexts[i]) begin
       int c;
@@ -1059,6 +1077,8 @@
     // Read-only and unlisted addresses ignore writes
     apb_write(ADDR_ID, 32'hFFFF_FFFF);
     apb_expect(ADDR_ID, ID_VALUE);
+    apb_write(ADDR_STALL, 32'hFFFF_FFFF);
+    apb_expect(ADDR_STALL, 32'h0);
     foreach (contexts[i]) begin
       int c;
       c = contexts[i];
@@ -1428,6 +1448,404 @@
     check_counters();
   endtask
 
+  // ------------------------------------------------------------------------
+  // Credit-stall flags
+  // ------------------------------------------------------------------------
+
+  localparam int CREDIT_BEATS  = 32;
+  localparam int TRIAL_CONTEXT = 6;
+  localparam int TRIAL_ENGINE  = TRIAL_CONTEXT / 4;
+
+  // A full beat of random bytes needs at least 96 walker steps, one a
+  // cycle at most, so the credits of a context return at least 96 cycles
+  // apart. A beat taken within 90 cycles of the port moving on, which a
+  // returned credit caused, is therefore still without credit.
+  localparam int TRIAL_WINDOW = 90;
+
+  function automatic logic [15:0] context_bit(input int ctx);
+    return 16'(1) << ctx;
+  endfunction
+
+  function automatic logic [267:0] open_beat(input int ctx);
+    logic [267:0] beat;
+    for (int w = 0; w < 8; w++)
+      beat[32 * w +: 32] = $urandom;
+    beat[256]     = 1'b0;
+    beat[262:257] = 6'd32;
+    beat[263]     = 1'b0;
+    beat[267:264] = 4'(ctx);
+    return beat;
+  endfunction
+
+  task automatic read_stall(output logic [15:0] flags);
+    logic [31:0] data;
+    apb_read(ADDR_STALL, data);
+    flags = data[15:0];
+  endtask
+
+  task automatic expect_stall(input logic [15:0] expected, input string when);
+    logic [15:0] flags;
+    read_stall(flags);
+    if (flags !== expected)
+      fail($sformatf("STALL 0x%04h %s, expected 0x%04h", flags, when, expected));
+  endtask
+
+  task automatic expect_snapshot_stall(input logic [15:0] expected, input string when);
+    logic [31:0] busy;
+    apb_read(ADDR_SNAPSHOT, busy);
+    expect_stall(expected, when);
+  endtask
+
+  task automatic expect_stall_error(input string when);
+    logic [31:0] data;
+    logic        error;
+    apb_access(1'b0, ADDR_STALL, 32'h0, 4'h0, data, error);
+    if (error !== 1'b1 || data !== 32'h0)
+      fail($sformatf("STALL %s: pslverr %b data 0x%08h", when, error, data));
+  endtask
+
+  task automatic wait_port_moved();
+    while (s_axis_tready !== 1'b1)
+      @(negedge clk);
+  endtask
+
+  // A job of two full beats of random bytes, then empty one-beat jobs up to
+  // the given count, sent back to back ahead of other traffic. The walker
+  // needs at least 83 steps for the first beat, so no credit of the context
+  // returns before the burst ends, and beat 33 is taken without credit.
+  // Only the first beat can wait in the port behind an earlier beat. Beat
+  // 33 must then hold up the port, two cycles after it is taken at the
+  // latest, because the ready output is registered.
+  task automatic send_burst(input int ctx, input int beats);
+    longint taken;
+    longint second;
+    int     timed;
+    queue_job(ctx, 2, 32);
+    for (int i = 2; i < beats; i++)
+      queue_job(ctx, 1, 0);
+    timed            = (beats > CREDIT_BEATS) ? CREDIT_BEATS + 1 : beats;
+    taken            = context_beats[ctx];
+    priority_context = ctx;
+    send_anyway[ctx] = 1'b1;
+    while (context_beats[ctx] < taken + 2)
+      @(negedge clk);
+    second = last_accept[ctx];
+    while (context_beats[ctx] < taken + timed)
+      @(negedge clk);
+    if (last_accept[ctx] != second + timed - 2)
+      fail($sformatf("burst of context %0d held up: beats 2 to %0d took %0d cycles", ctx, timed,
+                     last_accept[ctx] - second + 1));
+    if (beats > CREDIT_BEATS) begin
+      @(negedge clk);
+      if (s_axis_tready !== 1'b0)
+        fail($sformatf("beat %0d of context %0d, without credit, did not hold up the port",
+                       timed, ctx));
+    end
+    while (context_beats[ctx] < taken + beats)
+      @(negedge clk);
+    priority_context = -1;
+    send_anyway[ctx] = 1'b0;
+  endtask
+
+  // One beat in an empty job, taken once the port has moved on after a
+  // burst of 34 beats. The count of the context is still below zero.
+  task automatic late_beat(input int ctx);
+    longint taken;
+    wait_port_moved();
+    queue_job(ctx, 1, 0);
+    taken            = context_beats[ctx];
+    priority_context = ctx;
+    send_anyway[ctx] = 1'b1;
+    while (context_beats[ctx] == taken)
+      @(negedge clk);
+    priority_context = -1;
+    send_anyway[ctx] = 1'b0;
+    if (last_accept[ctx] - tready_rise >= TRIAL_WINDOW)
+      fail($sformatf("late beat of context %0d taken %0d cycles after the port moved on", ctx,
+                     last_accept[ctx] - tready_rise));
+  endtask
+
+  // One more beat of the trial context, taken without credit in the cycle
+  // before the given event cycle. The port must have moved on.
+  task automatic offer_trial_beat(input longint event_cycle);
+    do
+      @(negedge clk);
+    while (cycle < event_cycle - 2);
+    beat_queue[TRIAL_CONTEXT].push_back(open_beat(TRIAL_CONTEXT));
+  endtask
+
+  task automatic check_trial_beat(input longint event_cycle);
+    if (last_accept[TRIAL_CONTEXT] != event_cycle - 1)
+      fail($sformatf("trial beat taken in cycle %0d, not %0d", last_accept[TRIAL_CONTEXT],
+                     event_cycle - 1));
+    if (event_cycle - tready_rise > TRIAL_WINDOW)
+      fail($sformatf("trial event %0d cycles after the port moved on, a credit may have returned",
+                     event_cycle - tready_rise));
+  endtask
+
+  // An event of the trial context with no snapshot near it
+  task automatic trial_event();
+    longint event_cycle;
+    wait_port_moved();
+    event_cycle = cycle + 3;
+    offer_trial_beat(event_cycle);
+    while (last_accept[TRIAL_CONTEXT] < event_cycle - 1)
+      @(negedge clk);
+    check_trial_beat(event_cycle);
+  endtask
+
+  // An event of the trial context placed the given number of core cycles
+  // after the APB edge before the setup phase of a SNAPSHOT read, then a
+  // second snapshot. The flag must be in exactly one of the two. The
+  // distance is the event cycle less the engine's busy cycles at the first
+  // copy. The engine stays busy, so this differs from the cycles from the
+  // copy to the event by a constant.
+  task automatic copy_trial(input int offset, output bit in_first, output longint distance);
+    logic [31:0] busy;
+    logic [31:0] busy_cycles;
+    logic [15:0] first;
+    logic [15:0] second;
+    longint      event_cycle;
+
+    wait_port_moved();
+    apb_align();
+    event_cycle = apb_edge_cycle + offset;
+    fork
+      apb_read(ADDR_SNAPSHOT, busy);
+      offer_trial_beat(event_cycle);
+    join
+    read_stall(first);
+    apb_read(ADDR_CYCLES + 12'(8 * TRIAL_ENGINE), busy_cycles);
+    apb_read(ADDR_SNAPSHOT, busy);
+    read_stall(second);
+    check_trial_beat(event_cycle);
+
+    in_first = first[TRIAL_CONTEXT];
+    distance = event_cycle - longint'(busy_cycles);
+    $display("copy trial: event %0d cycles into the read, distance %0d, %s snapshot", offset,
+             distance, in_first ? "first" : "second");
+    if (((first | second) & ~context_bit(TRIAL_CONTEXT)) != 16'h0)
+      fail($sformatf("copy trial: STALL 0x%04h then 0x%04h, only context %0d had an event",
+                     first, second, TRIAL_CONTEXT));
+    if (first[TRIAL_CONTEXT] === second[TRIAL_CONTEXT])
+      fail($sformatf("event %0d cycles into a SNAPSHOT read %s", offset,
+                     first[TRIAL_CONTEXT] ? "appeared in two snapshots" : "was lost"));
+  endtask
+
+  // Events at every distance around the copy of a SNAPSHOT read: a coarse
+  // pass over the read until two events in a row fall in the second
+  // snapshot, a fine pass between the last event in the first snapshot and
+  // the first in the second, then trials aimed at a gap
+  task automatic copy_trials(input longint read_cycles);
+    longint first_distances  [$];
+    longint second_distances [$];
+    int     last_first;
+    int     first_second;
+    int     offset;
+    bit     in_first;
+    longint distance;
+    longint shift;
+    longint last_in_first;
+    longint first_in_second;
+    int     trials;
+
+    last_first   = -1;
+    first_second = -1;
+    trials       = 0;
+    for (offset = 4; offset <= read_cycles + 4 && second_distances.size() < 2; offset += 4) begin
+      copy_trial(offset, in_first, distance);
+      trials++;
+      if (in_first) begin
+        first_distances.push_back(distance);
+        last_first = offset;
+      end else begin
+        second_distances.push_back(distance);
+        if (first_second < 0)
+          first_second = offset;
+      end
+    end
+    if (last_first < 0 || first_second < 0 || last_first > first_second) begin
+      fail($sformatf("coarse copy trials found no single boundary (%0d, %0d)", last_first,
+                     first_second));
+      return;
+    end
+    for (offset = last_first + 1; offset < first_second; offset++) begin
+      copy_trial(offset, in_first, distance);
+      trials++;
+      shift = distance - offset;
+      if (in_first)
+        first_distances.push_back(distance);
+      else
+        second_distances.push_back(distance);
+    end
+
+    // The clocks drift against each other, so a distance can be skipped
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      last_in_first   = first_distances.max()[0];
+      first_in_second = second_distances.min()[0];
+      if (last_in_first + 1 >= first_in_second)
+        break;
+      offset = int'(last_in_first + 1 - shift);
+      copy_trial(offset, in_first, distance);
+      trials++;
+      shift = distance - offset;
+      if (in_first)
+        first_distances.push_back(distance);
+      else
+        second_distances.push_back(distance);
+    end
+
+    last_in_first   = first_distances.max()[0];
+    first_in_second = second_distances.min()[0];
+    $display("copy trials: %0d, distance up to %0d in the first snapshot, from %0d in the second",
+             trials, last_in_first, first_in_second);
+    if (last_in_first >= first_in_second)
+      fail("an event appeared in an earlier snapshot than an event before it");
+    else if (last_in_first + 1 != first_in_second)
+      fail("no trial event fell in the cycle of a copy");
+  endtask
+
+  // Flags set and cleared, copied at an event, and both resets alone
+  task automatic run_stall_flags();
+    int          burst_contexts [7] = '{0, 3, 5, 9, 10, 12, 15};
+    longint      base;
+    longint      start;
+    longint      read_cycles;
+    longint      reset_start;
+    longint      reset_end;
+    logic [31:0] busy;
+    logic [31:0] data;
+    logic [15:0] reset_mask;
+    bit          burst_done;
+
+    steps_known = 1'b0;
+    expect_stall(16'h0, "after reset");
+
+    // Bursts of 34 beats on contexts 0, 5, 10 and 15, one in each engine,
+    // each followed by one more beat once a credit has returned, and of 32
+    // beats, exactly their credit, on contexts 3, 9 and 12
+    set_deadline(30000);
+    foreach (burst_contexts[i]) begin
+      int c;
+      c = burst_contexts[i];
+      if (c % 5 == 0) begin
+        send_burst(c, CREDIT_BEATS + 2);
+        if (i == 0)
+          expect_stall(16'h0, "before the first snapshot");
+        expect_snapshot_stall(context_bit(c), $sformatf("after a burst on context %0d", c));
+        expect_stall(context_bit(c), "read again");
+        late_beat(c);
+        expect_snapshot_stall(context_bit(c), $sformatf("after a late beat on context %0d", c));
+      end else begin
+        send_burst(c, CREDIT_BEATS);
+      end
+    end
+    drain("bursts");
+    expect_snapshot_stall(16'h0, "after the bursts ended");
+
+    // The trial context takes its credit and two beats more, so the port
+    // holds one beat and the register behind it another. Each credit that
+    // returns then lets the port move on by one beat.
+    set_deadline(40000);
+    base = context_beats[TRIAL_CONTEXT];
+    for (int i = 0; i < CREDIT_BEATS + 2; i++)
+      beat_queue[TRIAL_CONTEXT].push_back(open_beat(TRIAL_CONTEXT));
+    send_anyway[TRIAL_CONTEXT] = 1'b1;
+    while (context_beats[TRIAL_CONTEXT] < base + CREDIT_BEATS + 2)
+      @(negedge clk);
+    while (s_axis_tready !== 1'b0)
+      @(negedge clk);
+    apb_align();
+    start = cycle;
+    apb_read(ADDR_SNAPSHOT, busy);
+    read_cycles = cycle - start;
+    expect_stall(context_bit(TRIAL_CONTEXT), "after two beats without credit");
+    $display("stall flags: SNAPSHOT read of %0d core cycles", read_cycles);
+    copy_trials(read_cycles);
+
+    // Core reset alone while the trial context is stalled and other
+    // contexts run. One event is in the last snapshot, another only in the
+    // core flags, which the reset must clear.
+    trial_event();
+    expect_snapshot_stall(context_bit(TRIAL_CONTEXT), "after one more event");
+    trial_event();
+    load_case("reset_after");
+    queue_case(~context_bit(TRIAL_CONTEXT), 1'b0);
+    send_policy = SEND_READY;
+    base = records_taken;
+    while (records_taken < base + 50)
+      @(negedge clk);
+    reset_hold = 320;
+    wait (rst_n == 1'b0);
+    repeat (RESET_GRACE) @(negedge clk);
+    send_policy = SEND_NONE;
+    send_anyway = '0;
+    flush_queues();
+    clear_core_counts();
+    steps_known = 1'b0;
+    $display("stall flags: core reset at cycle %0d after %0d records", cycle, records_taken - base);
+    // The core counts as down once STATUS shows it
+    do
+      apb_read(ADDR_STATUS, data);
+    while (data[0] !== 1'b0 && rst_n === 1'b0);
+    expect_stall_error("during a core reset");
+    if (rst_n !== 1'b0)
+      fail("core reset ended before the STALL read");
+    wait (rst_n == 1'b1);
+    apb_align();
+    expect_stall_error("in the first APB cycle after a core reset");
+    wait_stream_open();
+    expect_stall(context_bit(TRIAL_CONTEXT), "after a core reset, from the last snapshot");
+    expect_snapshot_stall(16'h0, "in the first snapshot after a core reset");
+    wait_config_idle();
+    wait_core_ready();
+
+    // APB reset alone while reset_after runs. Context 2 has an event that
+    // a snapshot copies, context 7 one before the reset and context 13 one
+    // during it.
+    reset_mask = context_bit(2) | context_bit(7) | context_bit(13);
+    load_case("reset_after");
+    set_deadline(case_budget());
+    queue_case(~reset_mask, 1'b0);
+    @(negedge clk);
+    send_policy = SEND_READY;
+    base = records_taken;
+    while (records_taken < base + 30)
+      @(negedge clk);
+    send_burst(2, CREDIT_BEATS + 2);
+    expect_snapshot_stall(context_bit(2), "after a burst on context 2");
+    send_burst(7, CREDIT_BEATS + 2);
+    while (!s_axis_ctx_ready[7])
+      @(negedge clk);
+
+    apb_align();
+    apb_presetn = 1'b0;
+    reset_start = cycle;
+    burst_done  = 1'b0;
+    fork
+      begin
+        send_burst(13, CREDIT_BEATS + 2);
+        burst_done = 1'b1;
+      end
+    join_none
+    repeat (8) apb_align();
+    apb_presetn = 1'b1;
+    reset_end   = cycle;
+    reset_shadow();
+    expect_stall(16'h0, "in the first APB cycle after an APB reset");
+    wait (burst_done);
+    if (last_accept[13] + 1 < reset_start || last_accept[13] + 1 >= reset_end)
+      fail($sformatf("event of context 13 in cycle %0d, outside the APB reset (%0d to %0d)",
+                     last_accept[13] + 1, reset_start, reset_end));
+    expect_snapshot_stall(context_bit(7) | context_bit(13), "in the first snapshot after an APB reset");
+    expect_stall(context_bit(7) | context_bit(13), "read again");
+    drain("traffic across the APB reset");
+    send_policy = SEND_NONE;
+    wait_config_idle();
+    check_counters();
+    expect_stall(16'h0, "after traffic within the ready rule");
+  endtask
+
   // ========================================================================
   // Main sequence
   // ========================================================================
@@ -1450,6 +1868,7 @@
       "backpressure":     run_backpressure();
       "conflict":         run_conflict();
       "disabled_and_cfg": run_disabled_and_cfg();
+      "stall_flags":      run_stall_flags();
       default:            fail($sformatf("unknown run %s", test_name));
     endcase
 
