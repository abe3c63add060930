// ==========================================================================
// mf_reset_sync.sv : reset synchronizer with scan bypass
// ==========================================================================

module mf_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  // Assertion and release are both taken on the clock, because no ASAP7
  // scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_raw};
  end

  // In test mode the raw reset pin drives the domain directly
  assign rst_n = test_mode ? rst_n_raw : stage[STAGES-1];

endmodule
