// ==========================================================================
// mf_cfg_cross.sv : context configuration crossing to the core
// ==========================================================================

module mf_cfg_cross (
  input  logic              apb_clk,
  input  logic              apb_rst_n,
  input  logic              test_mode,
  input  logic              apb_core_up,
  input  logic [15:0]       cfg_write,
  input  logic [15:0][64:0] cfg_value,
  output logic [15:0]       cfg_pending,

  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_up,
  output logic              stream_open,
  output logic [3:0]        cfg_valid,
  output logic [3:0][1:0]   cfg_ctx,
  output logic [3:0][64:0]  cfg_data
);

  // ------------------------------------------------------------------------
  // APB side
  // ------------------------------------------------------------------------

  logic [15:0]       request;
  logic [15:0]       ack;
  logic [15:0]       dirty;
  logic [15:0]       apb_ack;
  logic [15:0]       raise;
  logic [15:0][64:0] held;

  // A new request waits for the acknowledge of the last one to fall
  assign raise       = dirty & ~request & ~apb_ack & {16{apb_core_up}};
  assign cfg_pending = dirty | request;

  // Every context is sent again after either reset, so both set dirty
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n || !apb_core_up) begin
      request <= '0;
      dirty   <= '1;
    end else begin
      request <= (request & ~apb_ack) | raise;
      dirty   <= (dirty & ~raise) | cfg_write;
    end
  end

  // Held values, stable from the rise of a request until the next one. They
  // keep no reset, so an APB reset cannot change data that the core may
  // still be taking.
  for (genvar c = 0; c < 16; c++) begin : g_held
    logic        held_clk;
    logic [64:0] held_value;

    mf_clock_gate u_gate (
      .clk       (apb_clk),
      .enable    (raise[c]),
      .test_mode (test_mode),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_value <= cfg_value[c];
    end

    assign held[c] = held_value;

    // Reset to 1 so that an acknowledge still high from before an APB reset
    // is seen before it falls
    mf_sync #(
      .RESET_VAL (1'b1)
    ) u_ack_sync (
      .clk   (apb_clk),
      .rst_n (apb_rst_n),
      .d     (ack[c]),
      .q     (apb_ack[c])
    );
  end

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------

  logic [15:0] core_request;
  logic [15:0] armed;
  logic [15:0] taken;
  logic [15:0] offer;
  logic [15:0] serve;

  // A context is served once per rising request. After a core reset it is
  // armed only when its request has been seen low, so a request left over
  // from before the reset is never taken.
  for (genvar c = 0; c < 16; c++) begin : g_request
    mf_sync #(
      .RESET_VAL (1'b1)
    ) u_request_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (request[c]),
      .q     (core_request[c])
    );
  end

  assign offer = core_request & armed & {16{core_up}};

  // Lowest local context first, one update per engine and cycle
  for (genvar k = 0; k < 4; k++) begin : g_engine
    logic [3:0]  engine_offer;
    logic [3:0]  engine_serve;
    logic [1:0]  serve_ctx;
    logic [64:0] serve_data;
    logic        engine_clk;
    logic [1:0]  update_ctx;
    logic [64:0] update_data;

    assign engine_offer = offer[4*k +: 4];

    always_comb begin
      engine_serve = 4'd0;
      serve_ctx    = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (engine_offer[i]) begin
          engine_serve = 4'd0;
          engine_serve[i] = 1'b1;
          serve_ctx    = 2'(i);
        end
      end
    end

    always_comb begin
      serve_data = 65'd0;
      for (int i = 0; i < 4; i++) begin
        if (engine_serve[i])
          serve_data = serve_data | held[4*k + i];
      end
    end

    assign serve[4*k +: 4] = engine_serve;

    mf_clock_gate u_gate (
      .clk       (clk),
      .enable    (|engine_offer),
      .test_mode (test_mode),
      .gated_clk (engine_clk)
    );

    always_ff @(posedge engine_clk) begin
      update_ctx  <= serve_ctx;
      update_data <= serve_data;
    end

    assign cfg_ctx[k]  = update_ctx;
    assign cfg_data[k] = update_data;

    always_ff @(posedge clk) begin
      if (!rst_n)
        cfg_valid[k] <= 1'b0;
      else
        cfg_valid[k] <= |engine_offer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack         <= '0;
      armed       <= '0;
      taken       <= '0;
      stream_open <= 1'b0;
    end else begin
      ack         <= (ack | serve) & core_request;
      armed       <= (armed & ~serve) | ~core_request;
      taken       <= taken | serve;
      stream_open <= core_up && &taken;
    end
  end

endmodule
