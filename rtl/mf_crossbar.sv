// ==========================================================================
// mf_crossbar.sv : bank request mux and tagged read return
// ==========================================================================

module mf_crossbar #(
  parameter int COMPARE_BYTES = 16,
  parameter int PART_BYTES    = (COMPARE_BYTES < 16) ? COMPARE_BYTES : 16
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
  output logic [7:0][3:0]                      hist_rotate,
  output logic [7:0][PART_BYTES-1:0]           hist_keep,
  input  logic [7:0][PART_BYTES*8-1:0]         hist_rdata,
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

  // Every bank keeps its own copy of the granted walker's offset and tag, so
  // no register drives the alignment or return muxes of more than one bank.
  logic [7:0][3:0] grant_owner;
  logic [7:0][3:0] grant_offset;
  logic [7:0][1:0] grant_word;
  logic [7:0][3:0] read_owner;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        grant_owner[b] <= 4'b0;
        read_owner[b]  <= 4'b0;
      end else begin
        grant_owner[b] <= hist_select[b] & {4{~write_mask[b]}};
        read_owner[b]  <= grant_owner[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      grant_offset[b] <= 4'b0;
      grant_word[b]   <= 2'b0;
      for (int w = 0; w < 4; w++) begin
        if (hist_select[b][w]) begin
          grant_offset[b] <= hist_offset[w];
          grant_word[b]   <= 2'(3'(b) - hist_first_bank[w]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // History alignment at the macro
  // --------------------------------------------------------------------------

  // Lane i of the window is byte (offset + i) of the words from the first
  // bank on. After the bank's rotation it sits in byte i mod 16 of the part,
  // so the part is kept to 16 bytes and a wider window marks its upper lanes.
  logic [7:0][PART_BYTES-1:0] lower_lanes;
  logic [7:0][PART_BYTES-1:0] upper_lanes;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      hist_rotate[b] = grant_offset[b];
      for (int j = 0; j < PART_BYTES; j++) begin
        lower_lanes[b][j] = (6'(grant_offset[b]) + 6'(j)) >> 4 == 6'(grant_word[b]);
        upper_lanes[b][j] = (j + 16 < LANES) && ((6'(grant_offset[b]) + 6'(j + 16)) >> 4 == 6'(grant_word[b]));
      end
      hist_keep[b] = lower_lanes[b] | upper_lanes[b];
    end
  end

  // --------------------------------------------------------------------------
  // History return
  // --------------------------------------------------------------------------

  logic [7:0][LANES*8-1:0] bank_part;

  if (LANES > 16) begin : g_wide
    logic [7:0][PART_BYTES-1:0] read_upper;

    always_ff @(posedge clk) begin
      read_upper <= upper_lanes;
    end

    always_comb begin
      for (int b = 0; b < 8; b++)
        for (int i = 0; i < LANES; i++)
          bank_part[b][8*i +: 8] = hist_rdata[b][8*(i % 16) +: 8]
                                   & {8{read_upper[b][i % 16] == (i >= 16)}};
    end
  end else begin : g_narrow
    assign bank_part = hist_rdata;
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      return_hist[w] = '0;
      for (int b = 0; b < 8; b++)
        return_hist[w] = return_hist[w] | (bank_part[b] & {(LANES*8){read_owner[b][w]}});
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

  // At most one link read is granted per cycle, and a link bank clears its
  // read word after the one cycle that it is due, so the bus needs no select.
  always_comb begin
    return_link = 128'b0;
    for (int b = 0; b < 8; b++)
      return_link = return_link | link_rdata[b];
  end

endmodule
