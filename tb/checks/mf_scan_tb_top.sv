// ==========================================================================
// mf_scan_tb_top.sv : scan shift through every chain of the top
// ==========================================================================

`timescale 1ns/1ps

module mf_scan_tb_top;

  // Chains 0 to 35 shift on the core clock, chain 36 on the APB clock
  localparam int CORE_CHAINS = 36;
  localparam int APB_CHAINS  = 1;
  localparam int CHAINS      = CORE_CHAINS + APB_CHAINS;

  // ========================================================================
  // Design under test
  // ========================================================================

  // Functional inputs stay unknown, so that shift may depend only on the
  // clocks, test_mode, scan_en and scan_in
  logic               clk;
  logic               apb_pclk;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic               s_axis_tready;
  logic [15:0]        s_axis_ctx_ready;
  logic [255:0]       m_axis_tdata;
  logic               m_axis_tlast;
  logic [3:0]         m_axis_tdest;
  logic               m_axis_tvalid;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;

  altmuhl_mf dut (
    .clk              (clk),
    .rst_n            (1'bx),
    .s_axis_tdata     (256'bx),
    .s_axis_tkeep     (32'bx),
    .s_axis_tlast     (1'bx),
    .s_axis_tdest     (4'bx),
    .s_axis_tvalid    (1'bx),
    .s_axis_tready    (s_axis_tready),
    .s_axis_ctx_ready (s_axis_ctx_ready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tdest     (m_axis_tdest),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'bx),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (1'bx),
    .apb_psel         (1'bx),
    .apb_penable      (1'bx),
    .apb_pwrite       (1'bx),
    .apb_paddr        (12'bx),
    .apb_pwdata       (32'bx),
    .apb_pstrb        (4'bx),
    .apb_pprot        (3'bx),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ========================================================================
  // Shift in both domains
  // ========================================================================

  logic core_done;
  logic apb_done;
  int   core_failures;
  int   apb_failures;
  int   unchained;
  int   apb_unchained;

  mf_scan_tb_chains #(
    .FIRST  (0),
    .CHAINS (CORE_CHAINS)
  ) u_core_chains (
    .clk       (clk),
    .scan_in   (scan_in[CORE_CHAINS-1:0]),
    .scan_out  (scan_out[CORE_CHAINS-1:0]),
    .done      (core_done),
    .failures  (core_failures),
    .unchained (unchained)
  );

  // The APB clock runs at the same shift period, a quarter period behind
  mf_scan_tb_chains #(
    .FIRST  (CORE_CHAINS),
    .CHAINS (APB_CHAINS),
    .OFFSET (2.5)
  ) u_apb_chains (
    .clk       (apb_pclk),
    .scan_in   (scan_in[CHAINS-1:CORE_CHAINS]),
    .scan_out  (scan_out[CHAINS-1:CORE_CHAINS]),
    .done      (apb_done),
    .failures  (apb_failures),
    .unchained (apb_unchained)
  );

  // ========================================================================
  // Verdict
  // ========================================================================

  initial begin
    wait (core_done && apb_done);
    if (core_failures + apb_failures == 0 && unchained == 0)
      $display("CHECK PASS scan shift, %0d chains, every scan flop on a chain", CHAINS);
    else
      $display("CHECK FAIL scan shift, %0d of %0d chains failed, %0d scan flops on no chain",
               core_failures + apb_failures, CHAINS, unchained);
    $finish;
  end

endmodule
