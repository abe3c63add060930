// ==========================================================================
// mf_bank_arbiter.sv : all-or-nothing grants of the history and link banks
// ==========================================================================

module mf_bank_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      request,
  input  logic [3:0][7:0] hist_mask,
  input  logic [3:0][7:0] link_read_mask,
  input  logic [3:0][7:0] link_write_mask,
  input  logic [7:0]      write_mask,
  input  logic [7:0]      link_busy,
  output logic [3:0]      grant
);

  // --------------------------------------------------------------------------
  // Rotating priority
  // --------------------------------------------------------------------------

  // Row w of the order holds the walkers ahead of walker w in this cycle. It
  // is registered for the next order, so the grant path has no mux.
  logic [1:0]      first;
  logic [3:0][3:0] ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 2'd1;
      for (int w = 0; w < 4; w++)
        ahead[w] <= 4'((4'd1 << w) - 4'd1);
    end else begin
      first <= first + 2'd1;
      for (int w = 0; w < 4; w++)
        for (int v = 0; v < 4; v++)
          ahead[w][v] <= 2'(v - first) < 2'(w - first);
    end
  end

  // --------------------------------------------------------------------------
  // Conflicts
  // --------------------------------------------------------------------------

  // The link banks share one read return bus and one write data bus, so two
  // link reads or two link writes in one cycle also conflict.
  logic [3:0]      eligible;
  logic [3:0]      written;
  logic [3:0]      link_read;
  logic [3:0]      link_write;
  logic [3:0][7:0] link_mask;
  logic [3:0][3:0] conflict;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      link_read[w]  = |link_read_mask[w];
      link_write[w] = |link_write_mask[w];
      link_mask[w]  = link_read_mask[w] | link_write_mask[w];
      eligible[w]   = request[w] & ~|(link_mask[w] & link_busy);
      written[w]    = |(hist_mask[w] & write_mask);
    end
    for (int w = 0; w < 4; w++) begin
      for (int v = 0; v < 4; v++)
        conflict[w][v] = |(hist_mask[w] & hist_mask[v]) | |(link_mask[w] & link_mask[v])
                         | (link_read[w] & link_read[v]) | (link_write[w] & link_write[v]);
    end
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  // A walker is held off by any requester ahead of it that needs one of its
  // resources, granted or not. The first requester always completes. The
  // history write of the stager comes late, so it only removes grants at the
  // end, and a walker that it stops still holds off the walkers behind it.
  always_comb begin
    for (int w = 0; w < 4; w++)
      grant[w] = eligible[w] & ~|(ahead[w] & eligible & conflict[w]) & ~written[w];
  end

endmodule
