// ==========================================================================
// mf_sync.sv : multi-flop synchronizer for one level signal
// ==========================================================================

module mf_sync #(
  parameter int          STAGES    = 2,
  parameter logic        RESET_VAL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage <= {STAGES{RESET_VAL}};
    else
      stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
