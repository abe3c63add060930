diff -ru a/rtl/altmuhl_mf.sv b/rtl/altmuhl_mf.sv
--- a/rtl/altmuhl_mf.sv
+++ b/rtl/altmuhl_mf.sv
@@ -109,8 +109,10 @@
   // Core side
   // ------------------------------------------------------------------------
 
-  logic core_up;
-  logic stream_open;
+  logic        core_up;
+  logic        stream_open;
+  logic [15:0] stall_flags;
+  logic        stall_clear;
 
   mf_distributor u_distributor (
     .clk              (clk),
@@ -123,6 +125,8 @@
     .s_axis_tvalid    (s_axis_tvalid),
     .s_axis_tready    (s_axis_tready),
     .s_axis_ctx_ready (s_axis_ctx_ready),
+    .stall_flags      (stall_flags),
+    .stall_clear      (stall_clear),
     .in_valid         (in_valid),
     .in_ready         (in_ready),
     .in_ctx           (in_ctx),
@@ -157,9 +161,11 @@
   logic [15:0]       cfg_pending;
   logic              snap_request;
   logic              snap_done;
+  logic              snap_taken;
   logic [15:0]       snap_busy;
   logic [3:0][31:0]  snap_steps;
   logic [3:0][31:0]  snap_cycles;
+  logic [15:0]       snap_stall;
 
   mf_apb_regs u_apb_regs (
     .clk          (apb_pclk),
@@ -181,9 +187,11 @@
     .cfg_pending  (cfg_pending),
     .snap_request (snap_request),
     .snap_done    (snap_done),
+    .snap_taken   (snap_taken),
     .snap_busy    (snap_busy),
     .snap_steps   (snap_steps),
-    .snap_cycles  (snap_cycles)
+    .snap_cycles  (snap_cycles),
+    .snap_stall   (snap_stall)
   );
 
   mf_cfg_cross u_cfg_cross (
@@ -211,9 +219,11 @@
     .apb_stream_open (apb_stream_open),
     .snap_request    (snap_request),
     .snap_done       (snap_done),
+    .snap_taken      (snap_taken),
     .snap_busy       (snap_busy),
     .snap_steps      (snap_steps),
     .snap_cycles     (snap_cycles),
+    .snap_stall      (snap_stall),
     .clk             (clk),
     .rst_n           (core_reset[3]),
     .stream_open     (stream_open),
@@ -221,6 +231,8 @@
     .sts_busy        (sts_busy),
     .sts_steps       (sts_steps),
     .sts_cycles      (sts_cycles),
+    .sts_stall       (stall_flags),
+    .stall_clear     (stall_clear),
     .core_up         (core_up)
   );
 
diff -ru a/rtl/mf_apb_regs.sv b/rtl/mf_apb_regs.sv
--- a/rtl/mf_apb_regs.sv
+++ b/rtl/mf_apb_regs.sv
@@ -26,12 +26,14 @@
 
   output logic              snap_request,
   input  logic              snap_done,
+  output logic              snap_taken,
   input  logic [15:0]       snap_busy,
   input  logic [3:0][31:0]  snap_steps,
-  input  logic [3:0][31:0]  snap_cycles
+  input  logic [3:0][31:0]  snap_cycles,
+  input  logic [15:0]       snap_stall
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D46_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D46_0002;
 
   // Field positions in a context word: lowest bit and width
   localparam int FIELDS = 7;
@@ -50,6 +52,7 @@
   logic       is_id;
   logic       is_status;
   logic       is_snapshot;
+  logic       is_stall;
   logic       is_counter;
   logic       is_context;
   logic [3:0] context_index;
@@ -63,6 +66,7 @@
   assign is_id          = aligned && paddr[11:2] == 10'h000;
   assign is_status      = aligned && paddr[11:2] == 10'h001;
   assign is_snapshot    = aligned && paddr[11:2] == 10'h002;
+  assign is_stall       = aligned && paddr[11:2] == 10'h003;
   assign is_counter     = aligned && paddr[11:5] == 7'h02;
   assign is_context     = aligned && paddr[11:10] == 2'b00 && paddr[9] != paddr[8] && paddr[4:2] != 3'd7;
   assign context_index  = {paddr[9], paddr[7:5]};
@@ -81,9 +85,13 @@
   logic error;
 
   assign context_stall = is_context && cfg_pending[context_index] && core_up;
-  assign status_error  = (is_snapshot || is_counter) && !core_up;
+  assign status_error  = (is_snapshot || is_stall || is_counter) && !core_up;
   assign snap_request  = access && !pwrite && is_snapshot && core_up;
 
+  // A SNAPSHOT read returns its data in the cycle that the master samples
+  // apb_pready, without error
+  assign snap_taken = psel && penable && pready && !pslverr && !pwrite && is_snapshot;
+
   always_comb begin
     complete = 1'b1;
     error    = 1'b0;
@@ -124,6 +132,8 @@
       read_value = {cfg_pending, 14'd0, stream_open, core_up};
     if (is_snapshot)
       read_value = {16'd0, snap_busy};
+    if (is_stall)
+      read_value = {16'd0, snap_stall};
     if (is_counter)
       read_value = paddr[2] ? snap_cycles[counter_engine] : snap_steps[counter_engine];
     if (is_context)
diff -ru a/rtl/mf_distributor.sv b/rtl/mf_distributor.sv
--- a/rtl/mf_distributor.sv
+++ b/rtl/mf_distributor.sv
@@ -14,6 +14,8 @@
   input  logic                s_axis_tvalid,
   output logic                s_axis_tready,
   output logic [15:0]         s_axis_ctx_ready,
+  output logic [15:0]         stall_flags,
+  input  logic                stall_clear,
 
   output logic [3:0]          in_valid,
   input  logic [3:0]          in_ready,
@@ -199,6 +201,27 @@
   end
 
   // ------------------------------------------------------------------------
+  // Credit-stall flags
+  // ------------------------------------------------------------------------
+
+  // A beat counted while its context has no credit sets the context's flag.
+  // A snapshot copies the flags and clears them in the same edge, and an
+  // event of that cycle sets its flag again for the next snapshot.
+  logic [15:0] stall_event;
+
+  always_comb begin
+    for (int c = 0; c < 16; c++)
+      stall_event[c] = accept_take[c] && taken_credit[c][6];
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      stall_flags <= '0;
+    else
+      stall_flags <= (stall_clear ? 16'd0 : stall_flags) | stall_event;
+  end
+
+  // ------------------------------------------------------------------------
   // Byte count and spine foot
   // ------------------------------------------------------------------------
 
diff -ru a/rtl/mf_status_cross.sv b/rtl/mf_status_cross.sv
--- a/rtl/mf_status_cross.sv
+++ b/rtl/mf_status_cross.sv
@@ -10,9 +10,11 @@
   output logic             apb_stream_open,
   input  logic             snap_request,
   output logic             snap_done,
+  input  logic             snap_taken,
   output logic [15:0]      snap_busy,
   output logic [3:0][31:0] snap_steps,
   output logic [3:0][31:0] snap_cycles,
+  output logic [15:0]      snap_stall,
 
   input  logic             clk,
   input  logic             rst_n,
@@ -21,6 +23,8 @@
   input  logic [15:0]      sts_busy,
   input  logic [3:0][31:0] sts_steps,
   input  logic [3:0][31:0] sts_cycles,
+  input  logic [15:0]      sts_stall,
+  output logic             stall_clear,
   output logic             core_up
 );
 
@@ -59,16 +63,17 @@
   logic ack;
   logic apb_ack;
   logic capture;
+  logic taken;
 
   // A request is dropped when the core goes down, which ends the read with
-  // an error
+  // an error. A new one waits until the confirmation of the last has fallen.
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n || !apb_core_up)
       request <= 1'b0;
     else if (request)
       request <= !apb_ack;
     else
-      request <= snap_request && !apb_ack;
+      request <= snap_request && !apb_ack && !taken;
   end
 
   assign capture = request && apb_ack && apb_core_up;
@@ -84,6 +89,17 @@
     .q     (apb_ack)
   );
 
+  // A SNAPSHOT read that returns its data confirms the copy to the core.
+  // The level stays until the acknowledge falls, at least one APB cycle,
+  // so that the core sees it even when an APB reset follows at once, and it
+  // falls before the next request rises.
+  always_ff @(posedge apb_clk) begin
+    if (!apb_rst_n)
+      taken <= 1'b0;
+    else
+      taken <= snap_taken || (taken && apb_ack);
+  end
+
   // ------------------------------------------------------------------------
   // Snapshot, core side
   // ------------------------------------------------------------------------
@@ -95,6 +111,9 @@
   logic [15:0]      hold_busy;
   logic [3:0][31:0] hold_steps;
   logic [3:0][31:0] hold_cycles;
+  logic [15:0]      hold_stall;
+  logic             core_taken;
+  logic             held;
 
   mf_sync #(
     .RESET_VAL (1'b1)
@@ -105,7 +124,25 @@
     .q     (core_request)
   );
 
-  assign serve = core_request && armed && core_up;
+  assign serve       = core_request && armed && core_up;
+  assign stall_clear = serve;
+
+  mf_sync u_taken_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (taken),
+    .q     (core_taken)
+  );
+
+  // The flags clear when they are served, and their copy stays held in the
+  // core until the APB side confirms it. A copy that an APB reset kept
+  // from software joins the next one.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      held <= 1'b0;
+    else
+      held <= serve || (held && !core_taken);
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -128,6 +165,7 @@
     hold_busy   <= sts_busy;
     hold_steps  <= sts_steps;
     hold_cycles <= sts_cycles;
+    hold_stall  <= sts_stall | (hold_stall & {16{held}});
   end
 
   // ------------------------------------------------------------------------
@@ -149,10 +187,12 @@
       snap_busy   <= '0;
       snap_steps  <= '0;
       snap_cycles <= '0;
+      snap_stall  <= '0;
     end else begin
       snap_busy   <= hold_busy;
       snap_steps  <= hold_steps;
       snap_cycles <= hold_cycles;
+      snap_stall  <= hold_stall;
     end
   end
 
