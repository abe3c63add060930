// ==========================================================================
// mf_compare.sv : current-position buffer and byte compare of one walker
// ==========================================================================

module mf_compare #(
  parameter int COMPARE_BYTES = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Return bus of the walker
  input  logic [COMPARE_BYTES*8-1:0]   return_bytes,
  input  logic                         fill_load,
  input  logic [6:0]                   fill_index,
  input  logic                         candidate_load,

  // Extraction of current bytes and head bytes
  input  logic                         extract_start,
  input  logic                         extract_head,
  input  logic [6:0]                   extract_index,
  output logic [31:0]                  head_bytes,

  // Step parameters, held for the whole step
  input  logic [6:0]                   step_length,
  input  logic [6:0]                   step_count,
  input  logic [COMPARE_BYTES-1:0]     step_beyond,

  // Order stage results
  output logic [6:0]                   new_length,
  output logic                         all_match,
  output logic                         smaller
);

  localparam int LANES    = COMPARE_BYTES;
  localparam int SEGMENTS = 128 / LANES;
  localparam int INDEX_W  = 6;

  // --------------------------------------------------------------------------
  // Current-position buffer
  // --------------------------------------------------------------------------

  logic [127:0][7:0] buffer;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic                  segment_clk;
    logic [LANES-1:0][7:0] bytes;

    mf_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_load & (fill_index / 7'(LANES) == 7'(s))),
      .test_mode (test_mode),
      .gated_clk (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      bytes <= return_bytes;
    end

    assign buffer[s*LANES +: LANES] = bytes;
  end

  // --------------------------------------------------------------------------
  // Extraction
  // --------------------------------------------------------------------------

  logic       extract_busy;
  logic       extract_to_head;
  logic [6:0] extract_at;

  always_ff @(posedge clk) begin
    if (!rst_n)
      extract_busy <= 1'b0;
    else
      extract_busy <= extract_start;
  end

  always_ff @(posedge clk) begin
    if (extract_start) begin
      extract_to_head <= extract_head;
      extract_at      <= extract_index;
    end
  end

  // Rotate from the largest shift down, keeping only the bytes still needed
  logic [LANES+62:0][7:0] shift64;
  logic [LANES+30:0][7:0] shift32;
  logic [LANES+14:0][7:0] shift16;
  logic [LANES+6:0][7:0]  shift8;
  logic [LANES+2:0][7:0]  shift4;
  logic [LANES:0][7:0]    shift2;
  logic [LANES-1:0][7:0]  shift1;

  always_comb begin
    for (int j = 0; j < LANES + 63; j++) begin
      logic [6:0] index;
      index      = 7'(j) + (extract_at[6] ? 7'd64 : 7'd0);
      shift64[j] = buffer[index];
    end
    for (int j = 0; j < LANES + 31; j++)
      shift32[j] = shift64[j + (extract_at[5] ? 32 : 0)];
    for (int j = 0; j < LANES + 15; j++)
      shift16[j] = shift32[j + (extract_at[4] ? 16 : 0)];
    for (int j = 0; j < LANES + 7; j++)
      shift8[j] = shift16[j + (extract_at[3] ? 8 : 0)];
    for (int j = 0; j < LANES + 3; j++)
      shift4[j] = shift8[j + (extract_at[2] ? 4 : 0)];
    for (int j = 0; j < LANES + 1; j++)
      shift2[j] = shift4[j + (extract_at[1] ? 2 : 0)];
    for (int j = 0; j < LANES; j++)
      shift1[j] = shift2[j + (extract_at[0] ? 1 : 0)];
  end

  logic                   current_clk;
  logic [LANES-1:0][7:0]  current;

  mf_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (extract_busy & ~extract_to_head),
    .test_mode (test_mode),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= shift1;
  end

  always_ff @(posedge clk) begin
    if (extract_busy & extract_to_head)
      head_bytes <= {shift1[3], shift1[2], shift1[1], shift1[0]};
  end

  // --------------------------------------------------------------------------
  // Candidate bytes
  // --------------------------------------------------------------------------

  logic                  candidate_clk;
  logic [LANES-1:0][7:0] candidate;

  mf_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (candidate_load),
    .test_mode (test_mode),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate <= return_bytes;
  end

  // --------------------------------------------------------------------------
  // Compare stage
  // --------------------------------------------------------------------------

  logic [LANES-1:0] equal;
  logic [LANES-1:0] lower;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      equal[i] <= (candidate[i] == current[i]) | step_beyond[i];
      lower[i] <= candidate[i] < current[i];
    end
  end

  // --------------------------------------------------------------------------
  // Order stage
  // --------------------------------------------------------------------------

  logic [INDEX_W-1:0] mismatch;
  logic               mismatch_lower;

  always_comb begin
    mismatch       = INDEX_W'(LANES);
    mismatch_lower = 1'b0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (!equal[i]) begin
        mismatch       = INDEX_W'(i);
        mismatch_lower = lower[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    all_match  <= &equal;
    smaller    <= mismatch_lower;
    new_length <= step_length + (&equal ? step_count : 7'(mismatch));
  end

endmodule
