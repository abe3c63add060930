// ==========================================================================
// mf_crossbar.sv : bank request mux and tagged read return
// ==========================================================================

module mf_crossbar #(
  parameter int COMPARE_BYTES = 16
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Walker requests
  input  logic [3:0]                           grant,
  input  logic [3:0][7:0]                      hist_mask,
  input  logic [3:0][5:0]                      hist_row,
  input  logic [3:0][5:0]                      hist_next_row,
  input  logic [3:0][2:0]                      hist_first_bank,
  input  logic [3:0][3:0]                      hist_offset,
  input  logic [3:0][7:0]                      link_read_mask,
  input  logic [3:0][5:0]                      link_read_row,
  input  logic [3:0][7:0]                      link_write_mask,
  input  logic [3:0][5:0]                      link_write_row,
  input  logic [3:0][127:0]                    link_write_data,

  // History write of the stager
  input  logic                                 hw_valid,
  input  logic [1:0]                           hw_ctx,
  input  logic [8:0]                           hw_word,
  input  logic [255:0]                         hw_data,
  output logic [7:0]                           write_mask,
  output logic [7:0]                           link_busy,

  // Macros
  output logic [7:0]                           hist_ce,
  output logic [7:0]                           hist_we,
  output logic [7:0][7:0]                      hist_addr,
  output logic [7:0][127:0]                    hist_wdata,
  input  logic [7:0][127:0]                    hist_rdata,
  output logic [7:0]                           link_ce,
  output logic [7:0]                           link_we,
  output logic [7:0][7:0]                      link_addr,
  output logic [7:0][127:0]                    link_wdata,
  input  logic [7:0][127:0]                    link_rdata,

  // Returns
  output logic [3:0][COMPARE_BYTES*8-1:0]      return_hist,
  output logic [127:0]                         return_link
);

  localparam int LANES = COMPARE_BYTES;

  // --------------------------------------------------------------------------
  // History banks
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 8; b++)
      write_mask[b] = hw_valid & ((hw_word[2:0] == 3'(b)) | (hw_word[2:0] + 3'd1 == 3'(b)));
  end

  logic [7:0][3:0] hist_select;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [5:0] row;
      row = 6'b0;
      hist_addr[b] = 8'b0;
      for (int w = 0; w < 4; w++) begin
        hist_select[b][w] = grant[w] & hist_mask[w][b];
        row = (hist_first_bank[w] > 3'(b)) ? hist_next_row[w] : hist_row[w];
        hist_addr[b] = hist_addr[b] | ({8{hist_select[b][w]}} & {2'(w), row});
      end
      if (write_mask[b])
        hist_addr[b] = {hw_ctx, hw_word[8:3]};
      hist_ce[b]    = write_mask[b] | |hist_select[b];
      hist_we[b]    = write_mask[b];
      hist_wdata[b] = b[0] ? hw_data[255:128] : hw_data[127:0];
    end
  end

  // --------------------------------------------------------------------------
  // History read tags
  // --------------------------------------------------------------------------

  logic [7:0]            grant_valid;
  logic [7:0][1:0]       grant_walker;
  logic [7:0][3:0]       grant_offset;
  logic [7:0][1:0]       grant_word;
  logic [7:0]            read_valid;
  logic [7:0][1:0]       read_walker;
  logic [7:0][3:0]       read_offset;
  logic [7:0][LANES-1:0] read_lanes;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        grant_valid[b] <= 1'b0;
        read_valid[b]  <= 1'b0;
      end else begin
        grant_valid[b] <= |hist_select[b] & ~write_mask[b];
        read_valid[b]  <= grant_valid[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      grant_walker[b] <= 2'b0;
      grant_offset[b] <= 4'b0;
      grant_word[b]   <= 2'b0;
      for (int w = 0; w < 4; w++) begin
        if (hist_select[b][w]) begin
          grant_walker[b] <= 2'(w);
          grant_offset[b] <= hist_offset[w];
          grant_word[b]   <= 2'(3'(b) - hist_first_bank[w]);
        end
      end
    end
  end

  // Lanes of the window held by each bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      read_walker[b] <= grant_walker[b];
      read_offset[b] <= grant_offset[b];
      for (int i = 0; i < LANES; i++)
        read_lanes[b][i] <= (6'(grant_offset[b]) + 6'(i)) >> 4 == 6'(grant_word[b]);
    end
  end

  // --------------------------------------------------------------------------
  // History return
  // --------------------------------------------------------------------------

  logic [7:0][LANES*8-1:0] bank_part;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [255:0] doubled;
      logic [127:0] rotated;
      doubled = {hist_rdata[b], hist_rdata[b]};
      rotated = 128'(doubled >> {read_offset[b], 3'b000});
      for (int i = 0; i < LANES; i++)
        bank_part[b][8*i +: 8] = rotated[8*(i % 16) +: 8] & {8{read_lanes[b][i] & read_valid[b]}};
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      return_hist[w] = '0;
      for (int b = 0; b < 8; b++)
        return_hist[w] = return_hist[w] | (bank_part[b] & {(LANES*8){read_walker[b] == 2'(w)}});
    end
  end

  // --------------------------------------------------------------------------
  // Link banks
  // --------------------------------------------------------------------------

  // The arbiter grants at most one link write per cycle. Its bank, row and
  // data are registered and reach the macro one cycle after the grant, so the
  // grant never steers the 128-bit data. The arbiter keeps that bank free of
  // reads for the cycle (link_busy).
  logic [7:0][3:0] link_read_select;
  logic [3:0]      write_select;
  logic [7:0]      write_bank;
  logic [7:0]      write_address;
  logic [127:0]    write_data;

  always_comb begin
    for (int w = 0; w < 4; w++)
      write_select[w] = grant[w] & |link_write_mask[w];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 8'b0;
    end else begin
      write_bank <= 8'b0;
      for (int w = 0; w < 4; w++)
        if (write_select[w])
          write_bank <= link_write_mask[w];
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (write_select[w]) begin
        write_address <= {2'(w), link_write_row[w]};
        write_data    <= link_write_data[w];
      end
    end
  end

  assign link_busy = write_bank;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      link_addr[b] = write_bank[b] ? write_address : 8'b0;
      for (int w = 0; w < 4; w++) begin
        link_read_select[b][w] = grant[w] & link_read_mask[w][b];
        link_addr[b] = link_addr[b] | ({8{link_read_select[b][w]}} & {2'(w), link_read_row[w]});
      end
      link_wdata[b] = write_data;
      link_ce[b]    = |link_read_select[b] | write_bank[b];
      link_we[b]    = write_bank[b];
    end
  end

  // --------------------------------------------------------------------------
  // Link read return
  // --------------------------------------------------------------------------

  // At most one link read is granted per cycle, so its bank number follows
  // the grant and selects the word on the one return bus.
  logic [7:0] link_grant_bank;
  logic [7:0] link_read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_grant_bank <= 8'b0;
      link_read_bank  <= 8'b0;
    end else begin
      for (int b = 0; b < 8; b++)
        link_grant_bank[b] <= |link_read_select[b];
      link_read_bank <= link_grant_bank;
    end
  end

  always_comb begin
    return_link = 128'b0;
    for (int b = 0; b < 8; b++)
      return_link = return_link | (link_rdata[b] & {128{link_read_bank[b]}});
  end

endmodule
