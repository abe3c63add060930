// ==========================================================================
// mf_head_unit.sv : head table read-modify-write for one bank
// ==========================================================================

module mf_head_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [1:0]        hq_valid,
  output logic [1:0]        hq_ready,
  input  logic [1:0][15:0]  hq_pos,
  input  logic [1:0][31:0]  hq_bytes,
  output logic [1:0]        hs_valid,
  output logic [1:0][15:0]  hs_head,
  input  logic [1:0]        free,

  output logic              head_ce,
  output logic              head_we,
  output logic [7:0]        head_addr,
  output logic [127:0]      head_wdata,
  input  logic [127:0]      head_rdata,

  output logic              cleared
);

  localparam logic [15:0]  NULL_HEAD  = 16'hF800;
  localparam logic [127:0] CLEAR_WORD = {8{NULL_HEAD}};

  // ------------------------------------------------------------------------
  // Clearing after reset
  // ------------------------------------------------------------------------

  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
      cleared   <= 1'b0;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == 8'hFF)
          clearing <= 1'b0;
      end
      cleared <= ~clearing;
    end
  end

  // ------------------------------------------------------------------------
  // Sweep bookkeeping
  // ------------------------------------------------------------------------

  logic [1:0][10:0] free_count;
  logic [1:0][6:0]  sweep_row;
  logic [1:0][1:0]  sweep_pending;
  logic             sweep_slot;
  logic             sweep_ctx;

  for (genvar ctx = 0; ctx < 2; ctx++) begin : g_sweep
    logic sweep_due;
    logic sweep_done;

    assign sweep_due  = free[ctx] & (free_count[ctx][2:0] == 3'd7);
    assign sweep_done = sweep_slot & (sweep_ctx == ctx[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count[ctx]    <= '0;
        sweep_row[ctx]     <= '0;
        sweep_pending[ctx] <= '0;
      end else begin
        if (free[ctx])
          free_count[ctx] <= free_count[ctx] + 1'b1;
        if (sweep_done)
          sweep_row[ctx] <= sweep_row[ctx] + 1'b1;
        if (sweep_due & ~sweep_done)
          sweep_pending[ctx] <= sweep_pending[ctx] + 1'b1;
        else if (sweep_done & ~sweep_due)
          sweep_pending[ctx] <= sweep_pending[ctx] - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slot grant
  // ------------------------------------------------------------------------

  // Every operation uses the port twice, reading 3 cycles after its slot
  // and writing 6 cycles after it. Slots are kept at least 2 cycles apart
  // and never exactly 3 apart, which would put a read on the previous write.
  // Slots 2 apart need the previous word forwarded.
  logic       slot_now;
  logic       slot_delay1;
  logic       slot_delay2;
  logic       slot_allowed;
  logic       last_ctx;
  logic       request_pick;
  logic       sweep_wanted;
  logic       sweep_urgent;
  logic       grant_sweep;
  logic       grant_request;
  logic [1:0] take;

  assign slot_now     = (|hq_ready) | sweep_slot;
  assign slot_allowed = cleared & ~slot_now & ~slot_delay2;
  assign request_pick = (&hq_valid) ? ~last_ctx : hq_valid[1];

  // Sweeps wait for requests, unless one has been pending for 8 frees
  assign sweep_wanted  = (|sweep_pending[0]) | (|sweep_pending[1]);
  assign sweep_urgent  = sweep_pending[0][1] | sweep_pending[1][1];
  assign grant_sweep   = slot_allowed & sweep_wanted & (sweep_urgent | ~(|hq_valid));
  assign grant_request = slot_allowed & (|hq_valid) & ~grant_sweep;

  assign take = hq_ready & hq_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hq_ready    <= '0;
      sweep_slot  <= 1'b0;
      sweep_ctx   <= 1'b0;
      slot_delay1 <= 1'b0;
      slot_delay2 <= 1'b0;
      last_ctx    <= 1'b0;
    end else begin
      hq_ready[0] <= grant_request & ~request_pick;
      hq_ready[1] <= grant_request & request_pick;
      sweep_slot  <= grant_sweep;
      sweep_ctx   <= ~(|sweep_pending[0]);
      slot_delay1 <= slot_now;
      slot_delay2 <= slot_delay1;
      if (|take)
        last_ctx <= take[1];
    end
  end

  // ------------------------------------------------------------------------
  // Pipeline: slot, hash, hash, read, wait, modify, write
  // ------------------------------------------------------------------------

  logic [15:0] sweep_base;
  logic [9:0]  hash;

  // Null for a sweep of context c is 32 * (frees of c) - 2048
  assign sweep_base = {free_count[sweep_ctx][10:6] - 5'd1, free_count[sweep_ctx][5:0], 5'd0};

  mf_hash u_hash (
    .clk       (clk),
    .test_mode (test_mode),
    .key_valid (|take),
    .key       (hq_bytes[take[1]]),
    .hash      (hash)
  );

  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        valid5;
  logic        sweep1;
  logic        sweep2;
  logic        sweep3;
  logic        sweep4;
  logic        sweep5;
  logic        ctx1;
  logic        ctx2;
  logic        ctx3;
  logic        ctx4;
  logic        ctx5;
  logic [15:0] pos1;
  logic [15:0] pos2;
  logic [15:0] pos3;
  logic [15:0] pos4;
  logic [15:0] pos5;
  logic [6:0]  sweep_row1;
  logic [6:0]  sweep_row2;
  logic [7:0]  row2;
  logic [7:0]  row3;
  logic [7:0]  row4;
  logic [7:0]  row5;
  logic [2:0]  slot3;
  logic [2:0]  slot4;
  logic [2:0]  slot5;
  logic [7:0]  slot_hot4;
  logic [7:0]  slot_hot5;
  logic        forward4;
  logic        forward5;
  logic [15:0] bound5;

  assign row2 = sweep2 ? {ctx2, sweep_row2} : {ctx2, hash[9:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= (|take) | sweep_slot;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    sweep1     <= sweep_slot;
    ctx1       <= sweep_slot ? sweep_ctx : take[1];
    pos1       <= sweep_slot ? sweep_base : hq_pos[take[1]];
    sweep_row1 <= sweep_row[sweep_ctx];

    sweep2     <= sweep1;
    ctx2       <= ctx1;
    pos2       <= pos1;
    sweep_row2 <= sweep_row1;

    sweep3     <= sweep2;
    ctx3       <= ctx2;
    pos3       <= pos2;
    row3       <= row2;
    slot3      <= hash[2:0];

    sweep4     <= sweep3;
    ctx4       <= ctx3;
    pos4       <= pos3;
    row4       <= row3;
    slot4      <= slot3;
    slot_hot4  <= 8'd1 << slot3;
    forward4   <= valid3 & valid5 & (row3 == row5);

    sweep5     <= sweep4;
    ctx5       <= ctx4;
    pos5       <= pos4;
    row5       <= row4;
    slot5      <= slot4;
    slot_hot5  <= slot_hot4;
    forward5   <= forward4;
    bound5     <= 16'd2047 - pos4;
  end

  // ------------------------------------------------------------------------
  // Modify
  // ------------------------------------------------------------------------

  // The previous operation writes its word one cycle after this read, so a
  // word of the same row is taken from the write register instead.
  logic [7:0][15:0] word;
  logic [7:0][15:0] new_word;
  logic [15:0]      old_head;

  assign word     = forward5 ? head_wdata : head_rdata;
  assign old_head = word[slot5];

  // A sweep keeps heads from P - 4095 to P + 4096 and nulls the rest
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [15:0] distance;
    logic        replace;

    assign distance       = word[slot] + bound5;
    assign replace        = sweep5 ? (distance >= 16'd8192) : slot_hot5[slot];
    assign new_word[slot] = replace ? pos5 : word[slot];
  end

  // ------------------------------------------------------------------------
  // Macro port and response
  // ------------------------------------------------------------------------

  logic wdata_clk;

  mf_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (valid5 | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    head_wdata <= rst_n ? new_word : CLEAR_WORD;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ce   <= 1'b0;
      head_we   <= 1'b0;
      head_addr <= '0;
    end else if (clearing) begin
      head_ce   <= 1'b1;
      head_we   <= 1'b1;
      head_addr <= clear_row;
    end else if (valid5) begin
      head_ce   <= 1'b1;
      head_we   <= 1'b1;
      head_addr <= row5;
    end else begin
      head_ce   <= valid2;
      head_we   <= 1'b0;
      head_addr <= row2;
    end
  end

  logic [15:0] old_head_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hs_valid <= '0;
    else begin
      hs_valid[0] <= valid5 & ~sweep5 & ~ctx5;
      hs_valid[1] <= valid5 & ~sweep5 & ctx5;
    end
  end

  always_ff @(posedge clk) begin
    old_head_q <= old_head;
  end

  assign hs_head[0] = old_head_q;
  assign hs_head[1] = old_head_q;

endmodule
