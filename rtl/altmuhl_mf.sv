// ==========================================================================
// altmuhl_mf.sv : top level of the match finder
// ==========================================================================

module altmuhl_mf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tdest,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [15:0]  s_axis_ctx_ready,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [3:0]   m_axis_tdest,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [36:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [36:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_rst_n;

  mf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // One reset register for each core unit and engine, so that no single
  // net carries the reset to every core flop within one cycle
  logic [7:0] core_reset;

  always_ff @(posedge clk) begin
    core_reset <= {8{core_rst_n}};
  end

  logic apb_rst_sync_n;

  mf_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_raw (apb_presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_sync_n)
  );

  // The APB units open their clock gates during reset, so their reset comes
  // from a register, as the core units' does, and not from the
  // synchronizer's bypass mux
  logic [2:0] apb_reset;

  always_ff @(posedge apb_pclk) begin
    apb_reset <= {3{apb_rst_sync_n}};
  end

  // ------------------------------------------------------------------------
  // Engine connections
  // ------------------------------------------------------------------------

  logic [3:0]          in_valid;
  logic [3:0]          in_ready;
  logic [3:0][1:0]     in_ctx;
  logic [3:0][255:0]   in_data;
  logic [3:0][5:0]     in_bytes;
  logic [3:0]          in_last;
  logic [3:0][3:0]     in_free;
  logic [3:0]          out_valid;
  logic [3:0]          out_ready;
  logic [3:0][255:0]   out_data;
  logic [3:0]          out_last;
  logic [3:0]          cfg_valid;
  logic [3:0][1:0]     cfg_ctx;
  logic [3:0][64:0]    cfg_data;
  logic [3:0]          sts_ready;
  logic [3:0][3:0]     sts_busy;
  logic [3:0][31:0]    sts_steps;
  logic [3:0][31:0]    sts_cycles;

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------

  logic core_up;
  logic stream_open;

  mf_distributor u_distributor (
    .clk              (clk),
    .rst_n            (core_reset[0]),
    .stream_open      (stream_open),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_ctx_ready (s_axis_ctx_ready),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_ctx           (in_ctx),
    .in_data          (in_data),
    .in_bytes         (in_bytes),
    .in_last          (in_last),
    .in_free          (in_free)
  );

  mf_merger u_merger (
    .clk           (clk),
    .rst_n         (core_reset[1]),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ------------------------------------------------------------------------
  // Register file and crossings
  // ------------------------------------------------------------------------

  logic              apb_core_up;
  logic              apb_stream_open;
  logic [15:0]       cfg_write;
  logic [15:0][64:0] cfg_value;
  logic [15:0]       cfg_pending;
  logic              snap_request;
  logic              snap_done;
  logic [15:0]       snap_busy;
  logic [3:0][31:0]  snap_steps;
  logic [3:0][31:0]  snap_cycles;

  mf_apb_regs u_apb_regs (
    .clk          (apb_pclk),
    .rst_n        (apb_reset[0]),
    .test_mode    (test_mode),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .pstrb        (apb_pstrb),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .core_up      (apb_core_up),
    .stream_open  (apb_stream_open),
    .cfg_write    (cfg_write),
    .cfg_value    (cfg_value),
    .cfg_pending  (cfg_pending),
    .snap_request (snap_request),
    .snap_done    (snap_done),
    .snap_busy    (snap_busy),
    .snap_steps   (snap_steps),
    .snap_cycles  (snap_cycles)
  );

  mf_cfg_cross u_cfg_cross (
    .apb_clk     (apb_pclk),
    .apb_rst_n   (apb_reset[1]),
    .test_mode   (test_mode),
    .apb_core_up (apb_core_up),
    .cfg_write   (cfg_write),
    .cfg_value   (cfg_value),
    .cfg_pending (cfg_pending),
    .clk         (clk),
    .rst_n       (core_reset[2]),
    .core_up     (core_up),
    .stream_open (stream_open),
    .cfg_valid   (cfg_valid),
    .cfg_ctx     (cfg_ctx),
    .cfg_data    (cfg_data)
  );

  mf_status_cross u_status_cross (
    .apb_clk         (apb_pclk),
    .apb_rst_n       (apb_reset[2]),
    .test_mode       (test_mode),
    .apb_core_up     (apb_core_up),
    .apb_stream_open (apb_stream_open),
    .snap_request    (snap_request),
    .snap_done       (snap_done),
    .snap_busy       (snap_busy),
    .snap_steps      (snap_steps),
    .snap_cycles     (snap_cycles),
    .clk             (clk),
    .rst_n           (core_reset[3]),
    .stream_open     (stream_open),
    .sts_ready       (sts_ready),
    .sts_busy        (sts_busy),
    .sts_steps       (sts_steps),
    .sts_cycles      (sts_cycles),
    .core_up         (core_up)
  );

  // ------------------------------------------------------------------------
  // Engines
  // ------------------------------------------------------------------------

  // Configuration word: {rep2, rep1, rep0, target, depth, window, enable}
  mf_engine u_engine0 (
    .clk        (clk),
    .rst_n      (core_reset[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0]),
    .in_valid   (in_valid[0]),
    .in_ready   (in_ready[0]),
    .in_ctx     (in_ctx[0]),
    .in_data    (in_data[0]),
    .in_bytes   (in_bytes[0]),
    .in_last    (in_last[0]),
    .in_free    (in_free[0]),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .out_data   (out_data[0]),
    .out_last   (out_last[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_ctx    (cfg_ctx[0]),
    .cfg_enable (cfg_data[0][0]),
    .cfg_window (cfg_data[0][13:1]),
    .cfg_depth  (cfg_data[0][18:14]),
    .cfg_target (cfg_data[0][25:19]),
    .cfg_rep0   (cfg_data[0][38:26]),
    .cfg_rep1   (cfg_data[0][51:39]),
    .cfg_rep2   (cfg_data[0][64:52]),
    .sts_ready  (sts_ready[0]),
    .sts_busy   (sts_busy[0]),
    .sts_steps  (sts_steps[0]),
    .sts_cycles (sts_cycles[0])
  );

  mf_engine u_engine1 (
    .clk        (clk),
    .rst_n      (core_reset[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8]),
    .in_valid   (in_valid[1]),
    .in_ready   (in_ready[1]),
    .in_ctx     (in_ctx[1]),
    .in_data    (in_data[1]),
    .in_bytes   (in_bytes[1]),
    .in_last    (in_last[1]),
    .in_free    (in_free[1]),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .out_data   (out_data[1]),
    .out_last   (out_last[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_ctx    (cfg_ctx[1]),
    .cfg_enable (cfg_data[1][0]),
    .cfg_window (cfg_data[1][13:1]),
    .cfg_depth  (cfg_data[1][18:14]),
    .cfg_target (cfg_data[1][25:19]),
    .cfg_rep0   (cfg_data[1][38:26]),
    .cfg_rep1   (cfg_data[1][51:39]),
    .cfg_rep2   (cfg_data[1][64:52]),
    .sts_ready  (sts_ready[1]),
    .sts_busy   (sts_busy[1]),
    .sts_steps  (sts_steps[1]),
    .sts_cycles (sts_cycles[1])
  );

  mf_engine u_engine2 (
    .clk        (clk),
    .rst_n      (core_reset[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16]),
    .in_valid   (in_valid[2]),
    .in_ready   (in_ready[2]),
    .in_ctx     (in_ctx[2]),
    .in_data    (in_data[2]),
    .in_bytes   (in_bytes[2]),
    .in_last    (in_last[2]),
    .in_free    (in_free[2]),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .out_data   (out_data[2]),
    .out_last   (out_last[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_ctx    (cfg_ctx[2]),
    .cfg_enable (cfg_data[2][0]),
    .cfg_window (cfg_data[2][13:1]),
    .cfg_depth  (cfg_data[2][18:14]),
    .cfg_target (cfg_data[2][25:19]),
    .cfg_rep0   (cfg_data[2][38:26]),
    .cfg_rep1   (cfg_data[2][51:39]),
    .cfg_rep2   (cfg_data[2][64:52]),
    .sts_ready  (sts_ready[2]),
    .sts_busy   (sts_busy[2]),
    .sts_steps  (sts_steps[2]),
    .sts_cycles (sts_cycles[2])
  );

  mf_engine u_engine3 (
    .clk        (clk),
    .rst_n      (core_reset[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24]),
    .in_valid   (in_valid[3]),
    .in_ready   (in_ready[3]),
    .in_ctx     (in_ctx[3]),
    .in_data    (in_data[3]),
    .in_bytes   (in_bytes[3]),
    .in_last    (in_last[3]),
    .in_free    (in_free[3]),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .out_data   (out_data[3]),
    .out_last   (out_last[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_ctx    (cfg_ctx[3]),
    .cfg_enable (cfg_data[3][0]),
    .cfg_window (cfg_data[3][13:1]),
    .cfg_depth  (cfg_data[3][18:14]),
    .cfg_target (cfg_data[3][25:19]),
    .cfg_rep0   (cfg_data[3][38:26]),
    .cfg_rep1   (cfg_data[3][51:39]),
    .cfg_rep2   (cfg_data[3][64:52]),
    .sts_ready  (sts_ready[3]),
    .sts_busy   (sts_busy[3]),
    .sts_steps  (sts_steps[3]),
    .sts_cycles (sts_cycles[3])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[36:32] = 5'd0;

endmodule
