// ==========================================================================
// mf_sram.sv : wrapper of one 256x128 SRAM macro
// ==========================================================================

module mf_sram #(
  parameter int READ_BYTES = 16,
  parameter bit CLEAR      = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    ce,
  input  logic                    we,
  input  logic [7:0]              addr,
  input  logic [127:0]            wdata,
  input  logic [3:0]              read_rotate,
  input  logic [READ_BYTES-1:0]   read_keep,
  output logic [READ_BYTES*8-1:0] rdata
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

  // --------------------------------------------------------------------------
  // Read alignment
  // --------------------------------------------------------------------------

  // The word is rotated and masked before the read register, in the cycle of
  // the access, so that the return stage carries only aligned bytes. The
  // rotation is an AND-OR of one-hot byte selects, because the selects settle
  // long before the macro's data, which then passes only the OR tree.
  logic [15:0]                 rotate_hot;
  logic [READ_BYTES-1:0][15:0] source_select;
  logic [READ_BYTES*8-1:0]     aligned;

  always_comb begin
    for (int k = 0; k < 16; k++)
      rotate_hot[k] = read_rotate == 4'(k);
    for (int i = 0; i < READ_BYTES; i++) begin
      aligned[8*i +: 8] = 8'b0;
      for (int k = 0; k < 16; k++) begin
        source_select[i][k] = rotate_hot[(k - i) & 15] & read_keep[i];
        aligned[8*i +: 8]   = aligned[8*i +: 8] | (macro_rdata[8*k +: 8] & {8{source_select[i][k]}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= macro_enable & ~we;
  end

  // With CLEAR the word shows for the one cycle after the read and is zero
  // otherwise, so that a return bus can OR its banks without a select.
  logic read_enable;

  if (CLEAR) begin : g_clear
    logic read_shown;

    always_ff @(posedge clk) begin
      if (!rst_n)
        read_shown <= 1'b0;
      else
        read_shown <= read_pending;
    end

    assign read_enable = read_pending | read_shown | ~rst_n;
  end else begin : g_hold
    assign read_enable = read_pending;
  end

  mf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (CLEAR && !read_pending)
      rdata <= '0;
    else
      rdata <= aligned;
  end

endmodule
