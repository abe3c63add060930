// ==========================================================================
// mf_scan_tb_engine.sv : scan shift through the engine's eight chains
// ==========================================================================

`timescale 1ns/1ps

module mf_scan_tb_engine;

  localparam int CHAINS = 8;

  // ========================================================================
  // Design under test
  // ========================================================================

  // Functional inputs stay unknown, so that shift may depend only on the
  // clock, test_mode, scan_en and scan_in
  logic               clk;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic               in_ready;
  logic [3:0]         in_free;
  logic               out_valid;
  logic [255:0]       out_data;
  logic               out_last;
  logic               sts_ready;
  logic [3:0]         sts_busy;
  logic [31:0]        sts_steps;
  logic [31:0]        sts_cycles;

  mf_engine dut (
    .clk        (clk),
    .rst_n      (1'bx),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'bx),
    .in_ready   (in_ready),
    .in_ctx     (2'bx),
    .in_data    (256'bx),
    .in_bytes   (6'bx),
    .in_last    (1'bx),
    .in_free    (in_free),
    .out_valid  (out_valid),
    .out_ready  (1'bx),
    .out_data   (out_data),
    .out_last   (out_last),
    .cfg_valid  (1'bx),
    .cfg_ctx    (2'bx),
    .cfg_enable (1'bx),
    .cfg_window (13'bx),
    .cfg_depth  (5'bx),
    .cfg_target (7'bx),
    .cfg_rep0   (13'bx),
    .cfg_rep1   (13'bx),
    .cfg_rep2   (13'bx),
    .sts_ready  (sts_ready),
    .sts_busy   (sts_busy),
    .sts_steps  (sts_steps),
    .sts_cycles (sts_cycles)
  );

  // ========================================================================
  // Shift and verdict
  // ========================================================================

  logic done;
  int   failures;
  int   unchained;

  mf_scan_tb_chains #(
    .FIRST  (0),
    .CHAINS (CHAINS)
  ) u_chains (
    .clk       (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .done      (done),
    .failures  (failures),
    .unchained (unchained)
  );

  initial begin
    wait (done);
    if (failures == 0 && unchained == 0)
      $display("CHECK PASS scan shift, %0d chains, every scan flop on a chain", CHAINS);
    else
      $display("CHECK FAIL scan shift, %0d of %0d chains failed, %0d scan flops on no chain",
               failures, CHAINS, unchained);
    $finish;
  end

endmodule
