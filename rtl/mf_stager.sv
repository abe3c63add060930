// ==========================================================================
// mf_stager.sv : ingress beats, history writes and head tables
// ==========================================================================

module mf_stager (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [1:0]          in_ctx,
  input  logic [255:0]        in_data,
  input  logic [5:0]          in_bytes,
  input  logic                in_last,
  output logic [3:0]          in_free,

  output logic                hw_valid,
  output logic [1:0]          hw_ctx,
  output logic [8:0]          hw_word,
  output logic [255:0]        hw_data,
  output logic [3:0][15:0]    wr_pos,

  output logic [3:0]          je_valid,
  output logic [3:0][15:0]    je_pos,
  output logic [3:0]          je_empty,
  input  logic [3:0]          je_pop,

  input  logic [3:0]          free,

  input  logic [3:0]          hq_valid,
  output logic [3:0]          hq_ready,
  input  logic [3:0][15:0]    hq_pos,
  input  logic [3:0][31:0]    hq_bytes,
  output logic [3:0]          hs_valid,
  output logic [3:0][15:0]    hs_head,

  output logic [1:0]          head_ce,
  output logic [1:0]          head_we,
  output logic [1:0][7:0]     head_addr,
  output logic [1:0][127:0]   head_wdata,
  input  logic [1:0][127:0]   head_rdata,

  output logic                sts_ready
);

  // ------------------------------------------------------------------------
  // Beat register
  // ------------------------------------------------------------------------

  logic         accept;
  logic         beat_clk;
  logic         beat_valid;
  logic [1:0]   beat_ctx;
  logic [5:0]   beat_bytes;
  logic         beat_last;
  logic [255:0] beat_data;

  assign accept = in_valid & in_ready;

  mf_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_ctx   <= in_ctx;
    beat_bytes <= in_bytes;
    beat_last  <= in_last;
    beat_data  <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  // ------------------------------------------------------------------------
  // Beat positions
  // ------------------------------------------------------------------------

  // Positions are counted in beats of 32 bytes, so only bits 15:5 are kept
  logic [3:0][10:0] next_beat;
  logic [10:0]      beat_pos;
  logic [10:0]      beat_pos_next;

  assign beat_pos      = next_beat[beat_ctx];
  assign beat_pos_next = beat_pos + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_beat <= '0;
    else if (beat_valid)
      next_beat[beat_ctx] <= beat_pos_next;
  end

  // ------------------------------------------------------------------------
  // History write
  // ------------------------------------------------------------------------

  logic        write_clk;
  logic [7:0]  hw_beat;
  logic [10:0] hw_next;
  logic        hw_last;
  logic [15:0] hw_end;
  logic        hw_empty;

  mf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // A full last beat ends the job at the next beat boundary
  always_ff @(posedge write_clk) begin
    hw_ctx   <= beat_ctx;
    hw_beat  <= beat_pos[7:0];
    hw_next  <= beat_pos_next;
    hw_last  <= beat_last;
    hw_end   <= {(beat_bytes[5] ? beat_pos_next : beat_pos), beat_bytes[4:0]};
    hw_empty <= (beat_bytes == 6'd0);
    hw_data  <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hw_valid <= 1'b0;
    else
      hw_valid <= beat_valid;
  end

  assign hw_word = {hw_beat, 1'b0};

  // ------------------------------------------------------------------------
  // Written positions and job ends
  // ------------------------------------------------------------------------

  logic [3:0][10:0] written_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      written_beat <= '0;
    else if (hw_valid)
      written_beat[hw_ctx] <= hw_next;
  end

  for (genvar ctx = 0; ctx < 4; ctx++) begin : g_ctx
    assign wr_pos[ctx] = {written_beat[ctx], 5'd0};

    // An empty last beat still takes a beat slot after E, so the walker
    // needs the flag to find the next job's start
    mf_fifo #(
      .WIDTH (17),
      .DEPTH (32)
    ) u_job_end (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (hw_valid & hw_last & (hw_ctx == 2'(ctx))),
      .push_data ({hw_empty, hw_end}),
      .pop       (je_pop[ctx]),
      .out_valid (je_valid[ctx]),
      .out_data  ({je_empty[ctx], je_pos[ctx]})
    );
  end

  // ------------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_free <= '0;
    else
      in_free <= free;
  end

  // ------------------------------------------------------------------------
  // Head tables, contexts 0 and 1 on bank 0, 2 and 3 on bank 1
  // ------------------------------------------------------------------------

  logic [1:0] bank_cleared;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mf_head_unit u_head_unit (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .hq_valid   (hq_valid[2*bank +: 2]),
      .hq_ready   (hq_ready[2*bank +: 2]),
      .hq_pos     (hq_pos[2*bank +: 2]),
      .hq_bytes   (hq_bytes[2*bank +: 2]),
      .hs_valid   (hs_valid[2*bank +: 2]),
      .hs_head    (hs_head[2*bank +: 2]),
      .free       (free[2*bank +: 2]),
      .head_ce    (head_ce[bank]),
      .head_we    (head_we[bank]),
      .head_addr  (head_addr[bank]),
      .head_wdata (head_wdata[bank]),
      .head_rdata (head_rdata[bank]),
      .cleared    (bank_cleared[bank])
    );
  end

  // Port opens after clearing
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= &bank_cleared;
  end

  assign sts_ready = in_ready;

endmodule
