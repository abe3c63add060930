// ==========================================================================
// mf_sram.sv : wrapper of one 256x128 SRAM macro
// ==========================================================================

module mf_sram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         macro_enable;
  logic         read_pending;
  logic         data_clk;

  assign macro_enable = ce & ~test_mode;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // Read word register
  always_ff @(posedge clk) begin
    read_pending <= macro_enable & ~we;
  end

  mf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata <= macro_rdata;
  end

endmodule
