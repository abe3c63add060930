// ==========================================================================
// mf_apb_regs.sv : APB4 register file of configuration and status
// ==========================================================================

module mf_apb_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  input  logic [3:0]        pstrb,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,

  input  logic              core_up,
  input  logic              stream_open,

  output logic [15:0]       cfg_write,
  output logic [15:0][64:0] cfg_value,
  input  logic [15:0]       cfg_pending,

  output logic              snap_request,
  input  logic              snap_done,
  input  logic [15:0]       snap_busy,
  input  logic [3:0][31:0]  snap_steps,
  input  logic [3:0][31:0]  snap_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h4D46_0001;

  // Field positions in a context word: lowest bit and width
  localparam int FIELDS = 7;
  localparam int FIELD_LOW   [FIELDS] = '{0, 1, 14, 19, 26, 39, 52};
  localparam int FIELD_WIDTH [FIELDS] = '{1, 13, 5, 7, 13, 13, 13};
  localparam int FIELD_MIN   [FIELDS] = '{0, 1, 1, 4, 1, 1, 1};
  localparam int FIELD_MAX   [FIELDS] = '{1, 7168, 16, 64, 8191, 8191, 8191};
  localparam int FIELD_RESET [FIELDS] = '{1, 7168, 16, 64, 1, 4, 8};

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  logic       access;
  logic       aligned;
  logic       is_id;
  logic       is_status;
  logic       is_snapshot;
  logic       is_counter;
  logic       is_context;
  logic [3:0] context_index;
  logic [2:0] field_index;
  logic [1:0] counter_engine;

  // An access is open from its setup phase until pready is returned.
  // Byte addresses that are not word aligned are unlisted.
  assign access         = psel && (!penable || !pready);
  assign aligned        = paddr[1:0] == 2'b00;
  assign is_id          = aligned && paddr[11:2] == 10'h000;
  assign is_status      = aligned && paddr[11:2] == 10'h001;
  assign is_snapshot    = aligned && paddr[11:2] == 10'h002;
  assign is_counter     = aligned && paddr[11:5] == 7'h02;
  assign is_context     = aligned && paddr[11:10] == 2'b00 && paddr[9] != paddr[8] && paddr[4:2] != 3'd7;
  assign context_index  = {paddr[9], paddr[7:5]};
  assign field_index    = paddr[4:2];
  assign counter_engine = paddr[4:3];

  // ------------------------------------------------------------------------
  // Completion
  // ------------------------------------------------------------------------

  // A context write waits while the previous values of that context are
  // still crossing, except while the core is down
  logic context_stall;
  logic status_error;
  logic complete;
  logic error;

  assign context_stall = is_context && cfg_pending[context_index] && core_up;
  assign status_error  = (is_snapshot || is_counter) && !core_up;
  assign snap_request  = access && !pwrite && is_snapshot && core_up;

  always_comb begin
    complete = 1'b1;
    error    = 1'b0;
    if (pwrite) begin
      complete = !context_stall;
    end else if (status_error) begin
      error = 1'b1;
    end else if (is_snapshot) begin
      complete = snap_done;
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  logic [64:0] context_word;
  logic [31:0] field_value;
  logic [31:0] read_value;

  assign context_word = cfg_value[context_index];

  always_comb begin
    field_value = 32'd0;
    for (int f = 0; f < FIELDS; f++) begin
      if (field_index == 3'(f)) begin
        for (int b = 0; b < FIELD_WIDTH[f]; b++)
          field_value[b] = context_word[FIELD_LOW[f] + b];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_id)
      read_value = ID_VALUE;
    if (is_status)
      read_value = {cfg_pending, 14'd0, stream_open, core_up};
    if (is_snapshot)
      read_value = {16'd0, snap_busy};
    if (is_counter)
      read_value = paddr[2] ? snap_cycles[counter_engine] : snap_steps[counter_engine];
    if (is_context)
      read_value = field_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= access && complete;
      pslverr <= access && complete && error;
      prdata  <= (access && complete && !pwrite && !error) ? read_value : 32'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Write merge and saturation
  // ------------------------------------------------------------------------

  logic [31:0] strobe_mask;
  logic [31:0] merged;
  logic [12:0] clamped;

  assign strobe_mask = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
  assign merged      = (field_value & ~strobe_mask) | (pwdata & strobe_mask);

  always_comb begin
    clamped = 13'd0;
    for (int f = 0; f < FIELDS; f++) begin
      if (field_index == 3'(f)) begin
        if (merged < 32'(FIELD_MIN[f]))
          clamped = 13'(FIELD_MIN[f]);
        else if (merged > 32'(FIELD_MAX[f]))
          clamped = 13'(FIELD_MAX[f]);
        else
          clamped = merged[12:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Context registers
  // ------------------------------------------------------------------------

  // One clock gate per field of every context, opened by a write to that
  // field or by the reset
  logic write_commit;

  assign write_commit = access && pwrite && is_context && !context_stall;

  for (genvar c = 0; c < 16; c++) begin : g_context
    assign cfg_write[c] = write_commit && context_index == 4'(c);

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      logic                      field_clk;
      logic [FIELD_WIDTH[f]-1:0] field_reg;

      mf_clock_gate u_gate (
        .clk       (clk),
        .enable    ((cfg_write[c] && field_index == 3'(f)) || !rst_n),
        .test_mode (test_mode),
        .gated_clk (field_clk)
      );

      always_ff @(posedge field_clk) begin
        if (!rst_n)
          field_reg <= FIELD_WIDTH[f]'(FIELD_RESET[f]);
        else
          field_reg <= clamped[FIELD_WIDTH[f]-1:0];
      end

      assign cfg_value[c][FIELD_LOW[f] +: FIELD_WIDTH[f]] = field_reg;
    end
  end

endmodule
