// ==========================================================================
// mf_skid.sv : pipeline stage with a registered ready
// ==========================================================================

module mf_skid #(
  parameter int               WIDTH      = 8,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;
  logic             take;
  logic             skid_next;

  assign main_free = out_ready || !main_valid;
  assign take      = in_valid && in_ready;
  assign skid_next = main_free ? 1'b0 : (skid_valid || take);

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free)
        main_valid <= skid_valid || take;
      skid_valid <= skid_next;
      in_ready   <= !skid_next;
    end
  end

  // Main register, with the bits in RESET_MASK cleared by reset so that
  // control fields at the ports are never unknown while valid is low
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_main
    if (RESET_MASK[bit_index]) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n)
          main_data[bit_index] <= 1'b0;
        else if (main_free && skid_valid)
          main_data[bit_index] <= skid_data[bit_index];
        else if (main_free && take)
          main_data[bit_index] <= in_data[bit_index];
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (main_free && skid_valid)
          main_data[bit_index] <= skid_data[bit_index];
        else if (main_free && take)
          main_data[bit_index] <= in_data[bit_index];
      end
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (!main_free && take)
      skid_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
