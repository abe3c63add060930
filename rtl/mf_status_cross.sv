// ==========================================================================
// mf_status_cross.sv : core status and snapshot crossing to APB
// ==========================================================================

module mf_status_cross (
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             test_mode,
  output logic             apb_core_up,
  output logic             apb_stream_open,
  input  logic             snap_request,
  output logic             snap_done,
  output logic [15:0]      snap_busy,
  output logic [3:0][31:0] snap_steps,
  output logic [3:0][31:0] snap_cycles,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             stream_open,
  input  logic [3:0]       sts_ready,
  input  logic [15:0]      sts_busy,
  input  logic [3:0][31:0] sts_steps,
  input  logic [3:0][31:0] sts_cycles,
  output logic             core_up
);

  // ------------------------------------------------------------------------
  // Core state
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_up <= 1'b0;
    else
      core_up <= &sts_ready;
  end

  // These two keep running through an APB reset, so that an access in the
  // first cycle after it sees the core as it is
  mf_sync u_core_up_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (apb_core_up)
  );

  mf_sync u_stream_open_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (stream_open),
    .q     (apb_stream_open)
  );

  // ------------------------------------------------------------------------
  // Snapshot request, APB side
  // ------------------------------------------------------------------------

  logic request;
  logic ack;
  logic apb_ack;
  logic capture;

  // A request is dropped when the core goes down, which ends the read with
  // an error
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n || !apb_core_up)
      request <= 1'b0;
    else if (request)
      request <= !apb_ack;
    else
      request <= snap_request && !apb_ack;
  end

  assign capture = request && apb_ack && apb_core_up;

  // Reset to 1 so that an acknowledge still high from before an APB reset
  // is seen before it falls
  mf_sync #(
    .RESET_VAL (1'b1)
  ) u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (apb_ack)
  );

  // ------------------------------------------------------------------------
  // Snapshot, core side
  // ------------------------------------------------------------------------

  logic             core_request;
  logic             armed;
  logic             serve;
  logic             hold_clk;
  logic [15:0]      hold_busy;
  logic [3:0][31:0] hold_steps;
  logic [3:0][31:0] hold_cycles;

  mf_sync #(
    .RESET_VAL (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (core_request)
  );

  assign serve = core_request && armed && core_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack   <= 1'b0;
      armed <= 1'b0;
    end else begin
      ack   <= (ack || serve) && core_request;
      armed <= (armed && !serve) || !core_request;
    end
  end

  mf_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (serve),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_busy   <= sts_busy;
    hold_steps  <= sts_steps;
    hold_cycles <= sts_cycles;
  end

  // ------------------------------------------------------------------------
  // Snapshot copies, APB side
  // ------------------------------------------------------------------------

  // The read of SNAPSHOT ends one cycle after the capture, from the copy
  logic copy_clk;

  mf_clock_gate u_copy_gate (
    .clk       (apb_clk),
    .enable    (capture || !apb_rst_n),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!apb_rst_n) begin
      snap_busy   <= '0;
      snap_steps  <= '0;
      snap_cycles <= '0;
    end else begin
      snap_busy   <= hold_busy;
      snap_steps  <= hold_steps;
      snap_cycles <= hold_cycles;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n)
      snap_done <= 1'b0;
    else
      snap_done <= capture;
  end

endmodule
