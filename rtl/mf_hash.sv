// ==========================================================================
// mf_hash.sv : pipelined multiplicative hash of four bytes
// ==========================================================================

module mf_hash (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        key_valid,
  input  logic [31:0] key,
  output logic [9:0]  hash
);

  // Key 32'h9E3779B1 in signed digits:
  // 2^31 + 2^29 - 2^25 + 2^22 - 2^19 - 2^15 - 2^11 + 2^9 - 2^6 - 2^4 + 2^0.
  // Each negative term is (~x << i) + 2^i, and the 2^i parts form one constant.
  localparam logic [31:0] NEGATIVE_ONES = 32'h0208_8850;

  logic        key_clk;
  logic        sum_clk;
  logic        sum_valid;
  logic [31:0] x;
  logic [31:0] x_inv;

  // Key register
  mf_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (key_valid),
    .test_mode (test_mode),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    x <= key;
  end

  always_ff @(posedge clk) begin
    sum_valid <= key_valid;
  end

  assign x_inv = ~x;

  // Partial products
  logic [31:0] term_p0;
  logic [31:0] term_n4;
  logic [31:0] term_n6;
  logic [31:0] term_p9;
  logic [31:0] term_n11;
  logic [31:0] term_n15;
  logic [31:0] term_n19;
  logic [31:0] term_p22;
  logic [31:0] term_n25;
  logic [31:0] term_p29;
  logic [31:0] term_p31;

  assign term_p0  = x;
  assign term_n4  = x_inv << 4;
  assign term_n6  = x_inv << 6;
  assign term_p9  = x << 9;
  assign term_n11 = x_inv << 11;
  assign term_n15 = x_inv << 15;
  assign term_n19 = x_inv << 19;
  assign term_p22 = x << 22;
  assign term_n25 = x_inv << 25;
  assign term_p29 = x << 29;
  assign term_p31 = x << 31;

  // Carry-save tree, twelve rows down to two
  logic [31:0] s1a;
  logic [31:0] c1a;
  logic [31:0] s1b;
  logic [31:0] c1b;
  logic [31:0] s1c;
  logic [31:0] c1c;
  logic [31:0] s1d;
  logic [31:0] c1d;
  logic [31:0] s2a;
  logic [31:0] c2a;
  logic [31:0] s2b;
  logic [31:0] c2b;
  logic [31:0] s3a;
  logic [31:0] c3a;
  logic [31:0] s3b;
  logic [31:0] c3b;
  logic [31:0] s4;
  logic [31:0] c4;

  assign s1a = csa_sum(term_p0, term_n4, term_n6);
  assign c1a = csa_carry(term_p0, term_n4, term_n6);
  assign s1b = csa_sum(term_p9, term_n11, term_n15);
  assign c1b = csa_carry(term_p9, term_n11, term_n15);
  assign s1c = csa_sum(term_n19, term_p22, term_n25);
  assign c1c = csa_carry(term_n19, term_p22, term_n25);
  assign s1d = csa_sum(term_p29, term_p31, NEGATIVE_ONES);
  assign c1d = csa_carry(term_p29, term_p31, NEGATIVE_ONES);

  assign s2a = csa_sum(s1a, c1a, s1b);
  assign c2a = csa_carry(s1a, c1a, s1b);
  assign s2b = csa_sum(c1b, s1c, c1c);
  assign c2b = csa_carry(c1b, s1c, c1c);

  assign s3a = csa_sum(s2a, c2a, s2b);
  assign c3a = csa_carry(s2a, c2a, s2b);
  assign s3b = csa_sum(c2b, s1d, c1d);
  assign c3b = csa_carry(c2b, s1d, c1d);

  assign s4 = csa_sum(s3a, c3a, s3b);
  assign c4 = csa_carry(s3a, c3a, s3b);

  // Sum and carry register
  // The last carry row is 0 in bits 5:0 and 7 for every key, so the sum's
  // bits 5:0 never carry upward. Only bits 31:6 are registered.
  logic [25:0] sum_q;
  logic [23:0] carry_high_q;
  logic        carry_six_q;

  mf_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q        <= 26'(csa_sum(s4, c4, c3b) >> 6);
    carry_high_q <= 24'(csa_carry(s4, c4, c3b) >> 8);
    carry_six_q  <= 1'(csa_carry(s4, c4, c3b) >> 6);
  end

  // Final add, top ten bits
  assign hash = 10'((sum_q + {carry_high_q, 1'b0, carry_six_q}) >> 16);

  function automatic logic [31:0] csa_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

endmodule
