// ==========================================================================
// mf_merger.sv : egress spine stages and round-robin merge
// ==========================================================================

module mf_merger (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          out_valid,
  output logic [3:0]          out_ready,
  input  logic [3:0][255:0]   out_data,
  input  logic [3:0]          out_last,

  output logic [255:0]        m_axis_tdata,
  output logic                m_axis_tlast,
  output logic [3:0]          m_axis_tdest,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready
);

  // Records carry bits 207:4 and 1:0 of the engine word. Bits 3:2 take the
  // engine number, and bits 255:208 are reserved and always zero.
  localparam int RECORD_WIDTH = 1 + 204 + 2;
  localparam int MERGE_WIDTH  = RECORD_WIDTH + 2;

  // Engine number, job end and local context drive m_axis_tdest and
  // m_axis_tlast, so the port register clears them on reset
  localparam logic [MERGE_WIDTH-1:0] PORT_RESET_MASK = {3'b111, {(RECORD_WIDTH-3){1'b0}}, 2'b11};

  // ------------------------------------------------------------------------
  // Spine stages
  // ------------------------------------------------------------------------

  logic [3:0]                    head_valid;
  logic [3:0]                    head_ready;
  logic [3:0][RECORD_WIDTH-1:0]  head_record;

  // South row engines: one spine stage
  for (genvar k = 0; k < 2; k++) begin : g_south
    mf_skid #(
      .WIDTH (RECORD_WIDTH)
    ) u_spine (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (out_valid[k]),
      .in_ready  (out_ready[k]),
      .in_data   ({out_last[k], out_data[k][207:4], out_data[k][1:0]}),
      .out_valid (head_valid[k]),
      .out_ready (head_ready[k]),
      .out_data  (head_record[k])
    );
  end

  // North row engines: a second stage at the row boundary
  for (genvar k = 2; k < 4; k++) begin : g_north
    logic                    spine_valid;
    logic                    spine_ready;
    logic [RECORD_WIDTH-1:0] spine_record;

    mf_skid #(
      .WIDTH (RECORD_WIDTH)
    ) u_spine (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (out_valid[k]),
      .in_ready  (out_ready[k]),
      .in_data   ({out_last[k], out_data[k][207:4], out_data[k][1:0]}),
      .out_valid (spine_valid),
      .out_ready (spine_ready),
      .out_data  (spine_record)
    );

    mf_skid #(
      .WIDTH (RECORD_WIDTH)
    ) u_row (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (spine_valid),
      .in_ready  (spine_ready),
      .in_data   (spine_record),
      .out_valid (head_valid[k]),
      .out_ready (head_ready[k]),
      .out_data  (head_record[k])
    );
  end

  // ------------------------------------------------------------------------
  // Round-robin merge
  // ------------------------------------------------------------------------

  // Each context lives in one engine, so any order between engines keeps
  // every context's records in order
  logic [1:0]             last_grant;
  logic [3:0]             grant;
  logic [1:0]             grant_engine;
  logic                   merge_in_ready;
  logic [MERGE_WIDTH-1:0] merge_in;
  logic                   merge_valid;
  logic                   merge_ready;
  logic [MERGE_WIDTH-1:0] merge_record;

  always_comb begin
    grant        = 4'd0;
    grant_engine = 2'd0;
    for (int i = 4; i >= 1; i--) begin
      if (head_valid[2'(last_grant + 2'(i))]) begin
        grant        = 4'd0;
        grant[2'(last_grant + 2'(i))] = 1'b1;
        grant_engine = 2'(last_grant + 2'(i));
      end
    end
  end

  always_comb begin
    merge_in = {grant_engine, RECORD_WIDTH'(0)};
    for (int k = 0; k < 4; k++) begin
      if (grant[k])
        merge_in[RECORD_WIDTH-1:0] = merge_in[RECORD_WIDTH-1:0] | head_record[k];
    end
  end

  assign head_ready = grant & {4{merge_in_ready}};

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= 2'd3;
    else if (|head_valid && merge_in_ready)
      last_grant <= grant_engine;
  end

  mf_skid #(
    .WIDTH (MERGE_WIDTH)
  ) u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (|head_valid),
    .in_ready  (merge_in_ready),
    .in_data   (merge_in),
    .out_valid (merge_valid),
    .out_ready (merge_ready),
    .out_data  (merge_record)
  );

  // ------------------------------------------------------------------------
  // Merger output and south port register
  // ------------------------------------------------------------------------

  logic                   output_valid;
  logic                   output_ready;
  logic [MERGE_WIDTH-1:0] output_record;
  logic [MERGE_WIDTH-1:0] port_record;

  mf_skid #(
    .WIDTH (MERGE_WIDTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   (merge_record),
    .out_valid (output_valid),
    .out_ready (output_ready),
    .out_data  (output_record)
  );

  mf_skid #(
    .WIDTH      (MERGE_WIDTH),
    .RESET_MASK (PORT_RESET_MASK)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (output_valid),
    .in_ready  (output_ready),
    .in_data   (output_record),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  (port_record)
  );

  assign m_axis_tdest = {port_record[MERGE_WIDTH-1 -: 2], port_record[1:0]};
  assign m_axis_tlast = port_record[RECORD_WIDTH-1];
  assign m_axis_tdata = {48'd0, port_record[205:2], m_axis_tdest};

endmodule
