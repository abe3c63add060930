// ==========================================================================
// mf_packer.sv : record queue from the walkers to the engine output
// ==========================================================================

module mf_packer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [3:0]        rec_valid,
  output logic [3:0]        rec_ready,
  input  logic [3:0][255:0] rec_data,
  input  logic [3:0]        rec_last,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [255:0]      out_data,
  output logic              out_last,

  output logic [3:0]        pk_holds
);

  // Three records fit, so one can enter per cycle while the walkers' ready
  // is decided without out_ready
  localparam int DEPTH = 3;

  logic [1:0] grant_ctx;
  logic [1:0] last_served;
  logic [1:0] held;
  logic       push;
  logic       taken;
  logic [1:0] out_ctx;

  assign push    = |(rec_valid & rec_ready);
  assign taken   = out_valid & out_ready;
  assign out_ctx = out_data[1:0];

  // ------------------------------------------------------------------------
  // Round-robin grant
  // ------------------------------------------------------------------------

  logic [1:0] first_after;
  logic [1:0] pick;
  logic       pick_found;
  logic       room;

  assign first_after = push ? grant_ctx : last_served;
  assign room        = ({1'b0, held} + {2'b00, push}) < 3'(DEPTH);

  always_comb begin
    pick       = first_after;
    pick_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_found && rec_valid[2'(first_after + 2'(step))]) begin
        pick       = 2'(first_after + 2'(step));
        pick_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready   <= '0;
      grant_ctx   <= '0;
      last_served <= '0;
    end else begin
      rec_ready   <= (room & pick_found) ? (4'd1 << pick) : 4'd0;
      grant_ctx   <= pick;
      last_served <= first_after;
    end
  end

  // ------------------------------------------------------------------------
  // Record queue, its head is the output register
  // ------------------------------------------------------------------------

  // The job-end flag drives out_last, so it is cleared on reset
  mf_fifo #(
    .WIDTH      (257),
    .DEPTH      (DEPTH),
    .RESET_MASK ({1'b1, 256'd0})
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (push),
    .push_data ({rec_last[grant_ctx], rec_data[grant_ctx]}),
    .pop       (out_ready),
    .out_valid (out_valid),
    .out_data  ({out_last, out_data})
  );

  // ------------------------------------------------------------------------
  // Held records per context
  // ------------------------------------------------------------------------

  logic [3:0][1:0] held_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= '0;
    else if (push & ~taken)
      held <= held + 1'b1;
    else if (taken & ~push)
      held <= held - 1'b1;
  end

  for (genvar ctx = 0; ctx < 4; ctx++) begin : g_held
    logic enter;
    logic leave;

    assign enter = push & (grant_ctx == 2'(ctx));
    assign leave = taken & (out_ctx == 2'(ctx));

    always_ff @(posedge clk) begin
      if (!rst_n)
        held_ctx[ctx] <= '0;
      else if (enter & ~leave)
        held_ctx[ctx] <= held_ctx[ctx] + 1'b1;
      else if (leave & ~enter)
        held_ctx[ctx] <= held_ctx[ctx] - 1'b1;
    end

    assign pk_holds[ctx] = (held_ctx[ctx] != 2'd0);
  end

endmodule
