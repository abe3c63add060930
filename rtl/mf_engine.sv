// ==========================================================================
// mf_engine.sv : match-finder partition with four context walkers
// ==========================================================================

module mf_engine #(
  parameter int COMPARE_BYTES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Beats
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_ctx,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_bytes,
  input  logic         in_last,
  output logic [3:0]   in_free,

  // Records
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,

  // Configuration
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_ctx,
  input  logic         cfg_enable,
  input  logic [12:0]  cfg_window,
  input  logic [4:0]   cfg_depth,
  input  logic [6:0]   cfg_target,
  input  logic [12:0]  cfg_rep0,
  input  logic [12:0]  cfg_rep1,
  input  logic [12:0]  cfg_rep2,

  // Status
  output logic         sts_ready,
  output logic [3:0]   sts_busy,
  output logic [31:0]  sts_steps,
  output logic [31:0]  sts_cycles
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'b0;

  // --------------------------------------------------------------------------
  // Reset registers
  // --------------------------------------------------------------------------

  // The port register takes the reset from the top, and one register per
  // unit then carries it, so that no net reaches every flop in one cycle
  logic       reset_port;
  logic [8:0] unit_reset;
  logic       engine_reset;

  always_ff @(posedge clk) begin
    reset_port <= rst_n;
    unit_reset <= {9{reset_port}};
  end

  assign engine_reset = unit_reset[0];

  // --------------------------------------------------------------------------
  // Configuration port register
  // --------------------------------------------------------------------------

  logic        config_valid;
  logic [1:0]  config_ctx;
  logic [64:0] config_value;

  always_ff @(posedge clk) begin
    if (!engine_reset)
      config_valid <= 1'b0;
    else
      config_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    config_ctx   <= cfg_ctx;
    config_value <= {cfg_rep2, cfg_rep1, cfg_rep0, cfg_target, cfg_depth, cfg_window, cfg_enable};
  end

  // --------------------------------------------------------------------------
  // Per-context configuration
  // --------------------------------------------------------------------------

  // Reset values: enable 1, window 7168, depth 16, target 64, repeats 1, 4, 8
  localparam logic [64:0] CONFIG_RESET = {13'd8, 13'd4, 13'd1, 7'd64, 5'd16, 13'd7168, 1'b1};

  logic [3:0][64:0] context_config;

  for (genvar c = 0; c < 4; c++) begin : g_config
    logic        config_clk;
    logic [64:0] value;

    mf_clock_gate u_gate (
      .clk       (clk),
      .enable    (~engine_reset | (config_valid & (config_ctx == 2'(c)))),
      .test_mode (test_mode),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!engine_reset)
        value <= CONFIG_RESET;
      else
        value <= config_value;
    end

    assign context_config[c] = value;
  end

  // --------------------------------------------------------------------------
  // Stager
  // --------------------------------------------------------------------------

  logic             hw_valid;
  logic [1:0]       hw_ctx;
  logic [8:0]       hw_word;
  logic [255:0]     hw_data;
  logic [3:0][15:0] wr_pos;
  logic [3:0]       je_valid;
  logic [3:0][15:0] je_pos;
  logic [3:0]       je_empty;
  logic [3:0]       je_pop;
  logic [3:0]       free;
  logic [3:0]       hq_valid;
  logic [3:0]       hq_ready;
  logic [3:0][15:0] hq_pos;
  logic [3:0][31:0] hq_bytes;
  logic [3:0]       hs_valid;
  logic [3:0][15:0] hs_head;
  logic [1:0]        head_ce;
  logic [1:0]        head_we;
  logic [1:0][7:0]   head_addr;
  logic [1:0][127:0] head_wdata;
  logic [1:0][127:0] head_rdata;

  mf_stager u_stager (
    .clk        (clk),
    .rst_n      (unit_reset[1]),
    .test_mode  (test_mode),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_ctx     (in_ctx),
    .in_data    (in_data),
    .in_bytes   (in_bytes),
    .in_last    (in_last),
    .in_free    (in_free),
    .hw_valid   (hw_valid),
    .hw_ctx     (hw_ctx),
    .hw_word    (hw_word),
    .hw_data    (hw_data),
    .wr_pos     (wr_pos),
    .je_valid   (je_valid),
    .je_pos     (je_pos),
    .je_empty   (je_empty),
    .je_pop     (je_pop),
    .free       (free),
    .hq_valid   (hq_valid),
    .hq_ready   (hq_ready),
    .hq_pos     (hq_pos),
    .hq_bytes   (hq_bytes),
    .hs_valid   (hs_valid),
    .hs_head    (hs_head),
    .head_ce    (head_ce),
    .head_we    (head_we),
    .head_addr  (head_addr),
    .head_wdata (head_wdata),
    .head_rdata (head_rdata),
    .sts_ready  (sts_ready)
  );

  mf_sram u_head0 (
    .clk         (clk),
    .rst_n       (unit_reset[1]),
    .test_mode   (test_mode),
    .ce          (head_ce[0]),
    .we          (head_we[0]),
    .addr        (head_addr[0]),
    .wdata       (head_wdata[0]),
    .read_rotate (4'd0),
    .read_keep   (16'hffff),
    .rdata       (head_rdata[0])
  );

  mf_sram u_head1 (
    .clk         (clk),
    .rst_n       (unit_reset[1]),
    .test_mode   (test_mode),
    .ce          (head_ce[1]),
    .we          (head_we[1]),
    .addr        (head_addr[1]),
    .wdata       (head_wdata[1]),
    .read_rotate (4'd0),
    .read_keep   (16'hffff),
    .rdata       (head_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Walkers
  // --------------------------------------------------------------------------

  logic [3:0]                        request;
  logic [3:0][7:0]                   hist_mask;
  logic [3:0][5:0]                   hist_row;
  logic [3:0][5:0]                   hist_next_row;
  logic [3:0][2:0]                   hist_first_bank;
  logic [3:0][3:0]                   hist_offset;
  logic [3:0][7:0]                   link_read_mask;
  logic [3:0][5:0]                   link_read_row;
  logic [3:0][7:0]                   link_write_mask;
  logic [3:0][5:0]                   link_write_row;
  logic [3:0][127:0]                 link_write_data;
  logic [3:0]                        grant;
  logic [3:0][COMPARE_BYTES*8-1:0]   return_hist;
  logic [127:0]                      return_link;
  logic [3:0]                        rec_valid;
  logic [3:0]                        rec_ready;
  logic [3:0][255:0]                 rec_data;
  logic [3:0]                        rec_last;
  logic [3:0]                        walker_step;
  logic [3:0]                        walker_busy;

  for (genvar c = 0; c < 4; c++) begin : g_walker
    mf_walker #(
      .COMPARE_BYTES (COMPARE_BYTES),
      .CONTEXT       (2'(c))
    ) u_walker (
      .clk             (clk),
      .rst_n           (unit_reset[2 + c]),
      .test_mode       (test_mode),
      .cfg_enable      (context_config[c][0]),
      .cfg_window      (context_config[c][13:1]),
      .cfg_depth       (context_config[c][18:14]),
      .cfg_target      (context_config[c][25:19]),
      .cfg_rep0        (context_config[c][38:26]),
      .cfg_rep1        (context_config[c][51:39]),
      .cfg_rep2        (context_config[c][64:52]),
      .wr_pos          (wr_pos[c]),
      .je_valid        (je_valid[c]),
      .je_pos          (je_pos[c]),
      .je_empty        (je_empty[c]),
      .je_pop          (je_pop[c]),
      .free            (free[c]),
      .hq_valid        (hq_valid[c]),
      .hq_ready        (hq_ready[c]),
      .hq_pos          (hq_pos[c]),
      .hq_bytes        (hq_bytes[c]),
      .hs_valid        (hs_valid[c]),
      .hs_head         (hs_head[c]),
      .request         (request[c]),
      .hist_mask       (hist_mask[c]),
      .hist_row        (hist_row[c]),
      .hist_next_row   (hist_next_row[c]),
      .hist_first_bank (hist_first_bank[c]),
      .hist_offset     (hist_offset[c]),
      .link_read_mask  (link_read_mask[c]),
      .link_read_row   (link_read_row[c]),
      .link_write_mask (link_write_mask[c]),
      .link_write_row  (link_write_row[c]),
      .link_write_data (link_write_data[c]),
      .grant           (grant[c]),
      .return_hist     (return_hist[c]),
      .return_link     (return_link),
      .rec_valid       (rec_valid[c]),
      .rec_ready       (rec_ready[c]),
      .rec_data        (rec_data[c]),
      .rec_last        (rec_last[c]),
      .step            (walker_step[c]),
      .busy            (walker_busy[c])
    );
  end

  // --------------------------------------------------------------------------
  // Bank arbiter and crossbar
  // --------------------------------------------------------------------------

  // Bytes of the window that one history bank returns
  localparam int PART_BYTES = (COMPARE_BYTES < 16) ? COMPARE_BYTES : 16;

  logic [7:0]                   write_mask;
  logic [7:0]                   link_busy;
  logic [7:0]                   hist_ce;
  logic [7:0]                   hist_we;
  logic [7:0][7:0]              hist_addr;
  logic [7:0][127:0]            hist_wdata;
  logic [7:0][3:0]              hist_rotate;
  logic [7:0][PART_BYTES-1:0]   hist_keep;
  logic [7:0][PART_BYTES*8-1:0] hist_rdata;
  logic [7:0]                   link_ce;
  logic [7:0]                   link_we;
  logic [7:0][7:0]              link_addr;
  logic [7:0][127:0]            link_wdata;
  logic [7:0][127:0]            link_rdata;

  mf_bank_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (unit_reset[6]),
    .request    (request),
    .hist_mask  (hist_mask),
    .link_read_mask  (link_read_mask),
    .link_write_mask (link_write_mask),
    .write_mask (write_mask),
    .link_busy  (link_busy),
    .grant      (grant)
  );

  mf_crossbar #(
    .COMPARE_BYTES (COMPARE_BYTES),
    .PART_BYTES    (PART_BYTES)
  ) u_crossbar (
    .clk             (clk),
    .rst_n           (unit_reset[7]),
    .grant           (grant),
    .hist_mask       (hist_mask),
    .hist_row        (hist_row),
    .hist_next_row   (hist_next_row),
    .hist_first_bank (hist_first_bank),
    .hist_offset     (hist_offset),
    .link_read_mask  (link_read_mask),
    .link_read_row   (link_read_row),
    .link_write_mask (link_write_mask),
    .link_write_row  (link_write_row),
    .link_write_data (link_write_data),
    .hw_valid        (hw_valid),
    .hw_ctx          (hw_ctx),
    .hw_word         (hw_word),
    .hw_data         (hw_data),
    .write_mask      (write_mask),
    .link_busy       (link_busy),
    .hist_ce         (hist_ce),
    .hist_we         (hist_we),
    .hist_addr       (hist_addr),
    .hist_wdata      (hist_wdata),
    .hist_rotate     (hist_rotate),
    .hist_keep       (hist_keep),
    .hist_rdata      (hist_rdata),
    .link_ce         (link_ce),
    .link_we         (link_we),
    .link_addr       (link_addr),
    .link_wdata      (link_wdata),
    .link_rdata      (link_rdata),
    .return_hist     (return_hist),
    .return_link     (return_link)
  );

  // --------------------------------------------------------------------------
  // History and link macros
  // --------------------------------------------------------------------------

  mf_sram #(
    .READ_BYTES (PART_BYTES)
  ) u_hist0 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (hist_ce[0]),
    .we          (hist_we[0]),
    .addr        (hist_addr[0]),
    .wdata       (hist_wdata[0]),
    .read_rotate (hist_rotate[0]),
    .read_keep   (hist_keep[0]),
    .rdata       (hist_rdata[0])
  );

  mf_sram #(
    .READ_BYTES (PART_BYTES)
  ) u_hist1 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (hist_ce[1]),
    .we          (hist_we[1]),
    .addr        (hist_addr[1]),
    .wdata       (hist_wdata[1]),
    .read_rotate (hist_rotate[1]),
    .read_keep   (hist_keep[1]),
    .rdata       (hist_rdata[1])
  );

  mf_sram #(
    .READ_BYTES (PART_BYTES)
  ) u_hist2 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (hist_ce[2]),
    .we          (hist_we[2]),
    .addr        (hist_addr[2]),
    .wdata       (hist_wdata[2]),
    .read_rotate (hist_rotate[2]),
    .read_keep   (hist_keep[2]),
    .rdata       (hist_rdata[2])
  );

  mf_sram #(
    .READ_BYTES (PART_BYTES)
  ) u_hist3 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (hist_ce[3]),
    .we          (hist_we[3]),
    .addr        (hist_addr[3]),
    .wdata       (hist_wdata[3]),
    .read_rotate (hist_rotate[3]),
    .read_keep   (hist_keep[3]),
    .rdata       (hist_rdata[3])
  );

  mf_sram #(
    .READ_BYTES (PART_BYTES)
  ) u_hist4 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (hist_ce[4]),
    .we          (hist_we[4]),
    .addr        (hist_addr[4]),
    .wdata       (hist_wdata[4]),
    .read_rotate (hist_rotate[4]),
    .read_keep   (hist_keep[4]),
    .rdata       (hist_rdata[4])
  );

  mf_sram #(
    .READ_BYTES (PART_BYTES)
  ) u_hist5 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (hist_ce[5]),
    .we          (hist_we[5]),
    .addr        (hist_addr[5]),
    .wdata       (hist_wdata[5]),
    .read_rotate (hist_rotate[5]),
    .read_keep   (hist_keep[5]),
    .rdata       (hist_rdata[5])
  );

  mf_sram #(
    .READ_BYTES (PART_BYTES)
  ) u_hist6 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (hist_ce[6]),
    .we          (hist_we[6]),
    .addr        (hist_addr[6]),
    .wdata       (hist_wdata[6]),
    .read_rotate (hist_rotate[6]),
    .read_keep   (hist_keep[6]),
    .rdata       (hist_rdata[6])
  );

  mf_sram #(
    .READ_BYTES (PART_BYTES)
  ) u_hist7 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (hist_ce[7]),
    .we          (hist_we[7]),
    .addr        (hist_addr[7]),
    .wdata       (hist_wdata[7]),
    .read_rotate (hist_rotate[7]),
    .read_keep   (hist_keep[7]),
    .rdata       (hist_rdata[7])
  );

  mf_sram #(
    .CLEAR (1'b1)
  ) u_link0 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (link_ce[0]),
    .we          (link_we[0]),
    .addr        (link_addr[0]),
    .wdata       (link_wdata[0]),
    .read_rotate (4'd0),
    .read_keep   (16'hffff),
    .rdata       (link_rdata[0])
  );

  mf_sram #(
    .CLEAR (1'b1)
  ) u_link1 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (link_ce[1]),
    .we          (link_we[1]),
    .addr        (link_addr[1]),
    .wdata       (link_wdata[1]),
    .read_rotate (4'd0),
    .read_keep   (16'hffff),
    .rdata       (link_rdata[1])
  );

  mf_sram #(
    .CLEAR (1'b1)
  ) u_link2 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (link_ce[2]),
    .we          (link_we[2]),
    .addr        (link_addr[2]),
    .wdata       (link_wdata[2]),
    .read_rotate (4'd0),
    .read_keep   (16'hffff),
    .rdata       (link_rdata[2])
  );

  mf_sram #(
    .CLEAR (1'b1)
  ) u_link3 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (link_ce[3]),
    .we          (link_we[3]),
    .addr        (link_addr[3]),
    .wdata       (link_wdata[3]),
    .read_rotate (4'd0),
    .read_keep   (16'hffff),
    .rdata       (link_rdata[3])
  );

  mf_sram #(
    .CLEAR (1'b1)
  ) u_link4 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (link_ce[4]),
    .we          (link_we[4]),
    .addr        (link_addr[4]),
    .wdata       (link_wdata[4]),
    .read_rotate (4'd0),
    .read_keep   (16'hffff),
    .rdata       (link_rdata[4])
  );

  mf_sram #(
    .CLEAR (1'b1)
  ) u_link5 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (link_ce[5]),
    .we          (link_we[5]),
    .addr        (link_addr[5]),
    .wdata       (link_wdata[5]),
    .read_rotate (4'd0),
    .read_keep   (16'hffff),
    .rdata       (link_rdata[5])
  );

  mf_sram #(
    .CLEAR (1'b1)
  ) u_link6 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (link_ce[6]),
    .we          (link_we[6]),
    .addr        (link_addr[6]),
    .wdata       (link_wdata[6]),
    .read_rotate (4'd0),
    .read_keep   (16'hffff),
    .rdata       (link_rdata[6])
  );

  mf_sram #(
    .CLEAR (1'b1)
  ) u_link7 (
    .clk         (clk),
    .rst_n       (unit_reset[7]),
    .test_mode   (test_mode),
    .ce          (link_ce[7]),
    .we          (link_we[7]),
    .addr        (link_addr[7]),
    .wdata       (link_wdata[7]),
    .read_rotate (4'd0),
    .read_keep   (16'hffff),
    .rdata       (link_rdata[7])
  );


  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------

  logic [3:0] pk_holds;

  mf_packer u_packer (
    .clk       (clk),
    .rst_n     (unit_reset[8]),
    .test_mode (test_mode),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .pk_holds  (pk_holds)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [2:0] step_sum;
  logic       any_busy;

  always_ff @(posedge clk) begin
    if (!engine_reset) begin
      step_sum   <= 3'd0;
      any_busy   <= 1'b0;
      sts_busy   <= 4'd0;
      sts_steps  <= 32'd0;
      sts_cycles <= 32'd0;
    end else begin
      step_sum   <= 3'(walker_step[0]) + 3'(walker_step[1]) + 3'(walker_step[2]) + 3'(walker_step[3]);
      any_busy   <= |(walker_busy | pk_holds);
      sts_busy   <= walker_busy | pk_holds;
      sts_steps  <= sts_steps + 32'(step_sum);
      sts_cycles <= sts_cycles + 32'(any_busy);
    end
  end

endmodule
