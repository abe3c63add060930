// ==========================================================================
// mf_fifo.sv : FIFO with registered head and gated entries
// ==========================================================================

module mf_fifo #(
  parameter int               WIDTH      = 16,
  parameter int               DEPTH      = 32,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // The head register is the first entry, so the array holds DEPTH-1
  localparam int ENTRIES    = DEPTH - 1;
  localparam int PTR_BITS   = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH);

  logic [ENTRIES-1:0][WIDTH-1:0] entry;
  logic [PTR_BITS-1:0]           write_ptr;
  logic [PTR_BITS-1:0]           read_ptr;
  logic [COUNT_BITS-1:0]         stored;

  logic taken;
  logic load_head;
  logic array_empty;
  logic bypass;
  logic array_push;
  logic array_pop;
  logic head_enable;
  logic head_clk;

  // Flow control
  assign taken       = out_valid & pop;
  assign load_head   = ~out_valid | taken;
  assign array_empty = (stored == '0);
  assign bypass      = push & array_empty & load_head;
  assign array_push  = push & ~bypass;
  assign array_pop   = load_head & ~array_empty;
  assign head_enable = array_pop | bypass;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
      out_valid <= 1'b0;
    end else begin
      if (array_push)
        write_ptr <= (write_ptr == PTR_BITS'(ENTRIES - 1)) ? '0 : write_ptr + 1'b1;
      if (array_pop)
        read_ptr <= (read_ptr == PTR_BITS'(ENTRIES - 1)) ? '0 : read_ptr + 1'b1;
      if (array_push & ~array_pop)
        stored <= stored + 1'b1;
      else if (array_pop & ~array_push)
        stored <= stored - 1'b1;
      if (load_head)
        out_valid <= ~array_empty | push;
    end
  end

  // Array entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    mf_clock_gate u_gate (
      .clk       (clk),
      .enable    (array_push & (write_ptr == PTR_BITS'(index))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  // Head register, with the bits in RESET_MASK cleared by reset. The gate
  // opens during reset so that those bits see the clock.
  logic             head_reset;
  logic [WIDTH-1:0] head_next;

  assign head_reset = (RESET_MASK != '0) & ~rst_n;
  // The read pointer never passes ENTRIES - 1, so an index beyond the array
  // is given a value rather than left open
  logic [WIDTH-1:0] entry_out;

  always_comb begin
    entry_out = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_ptr == PTR_BITS'(index))
        entry_out = entry[index];
    end
  end

  assign head_next  = array_empty ? push_data : entry_out;

  mf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable | head_reset),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_head
    if (RESET_MASK[bit_index]) begin : g_reset
      always_ff @(posedge head_clk) begin
        if (!rst_n)
          out_data[bit_index] <= 1'b0;
        else
          out_data[bit_index] <= head_next[bit_index];
      end
    end else begin : g_plain
      always_ff @(posedge head_clk) begin
        out_data[bit_index] <= head_next[bit_index];
      end
    end
  end

endmodule
