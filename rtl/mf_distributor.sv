// ==========================================================================
// mf_distributor.sv : ingress port, context credit and spine stages
// ==========================================================================

module mf_distributor (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stream_open,

  input  logic [255:0]        s_axis_tdata,
  input  logic [31:0]         s_axis_tkeep,
  input  logic                s_axis_tlast,
  input  logic [3:0]          s_axis_tdest,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  output logic [15:0]         s_axis_ctx_ready,

  output logic [3:0]          in_valid,
  input  logic [3:0]          in_ready,
  output logic [3:0][1:0]     in_ctx,
  output logic [3:0][255:0]   in_data,
  output logic [3:0][5:0]     in_bytes,
  output logic [3:0]          in_last,
  input  logic [3:0][3:0]     in_free
);

  localparam int BEAT_WIDTH  = 256 + 6 + 1 + 2;
  localparam int FOOT_WIDTH  = BEAT_WIDTH + 2;
  localparam int CREDIT_INIT = 32;
  localparam int READY_LEVEL = 8;

  // ------------------------------------------------------------------------
  // South port register
  // ------------------------------------------------------------------------

  logic         port_valid;
  logic [255:0] port_data;
  logic [31:0]  port_keep;
  logic         port_last;
  logic [3:0]   port_dest;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic [31:0]  hold_keep;
  logic         hold_last;
  logic [3:0]   hold_dest;
  logic         accept;
  logic         port_offer;
  logic         port_pass;
  logic         port_free;
  logic         hold_next;
  logic         foot_in_ready;
  logic [15:0]  pass_nonzero;

  assign accept     = s_axis_tvalid && s_axis_tready;
  assign port_offer = port_valid && pass_nonzero[port_dest];
  assign port_pass  = port_offer && foot_in_ready;
  assign port_free  = !port_valid || port_pass;
  assign hold_next  = port_free ? 1'b0 : (hold_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid    <= 1'b0;
      hold_valid    <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (port_free)
        port_valid <= hold_valid || accept;
      hold_valid    <= hold_next;
      s_axis_tready <= stream_open && !hold_next;
    end
  end

  // The data registers load without looking at TVALID, which keeps the
  // input pins off the enables of about 600 flops
  always_ff @(posedge clk) begin
    if (port_free && hold_valid) begin
      port_data <= hold_data;
      port_keep <= hold_keep;
      port_last <= hold_last;
      port_dest <= hold_dest;
    end else if (port_free) begin
      port_data <= s_axis_tdata;
      port_keep <= s_axis_tkeep;
      port_last <= s_axis_tlast;
      port_dest <= s_axis_tdest;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free && !hold_valid) begin
      hold_data <= s_axis_tdata;
      hold_keep <= s_axis_tkeep;
      hold_last <= s_axis_tlast;
      hold_dest <= s_axis_tdest;
    end
  end

  // ------------------------------------------------------------------------
  // Context credit
  // ------------------------------------------------------------------------

  // Two counts per context. The pass count limits the beats that leave the
  // port register. The ready count falls in the cycle after a beat is
  // accepted, goes negative (two's complement) for beats taken without
  // credit, and drives s_axis_ctx_ready.
  logic [15:0]              free_pulse;
  logic [15:0][5:0]         pass_credit;
  logic [15:0][5:0]         pass_credit_next;
  logic [15:0][6:0]         ready_credit;
  logic [15:0][6:0]         ready_credit_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_pulse <= '0;
    else
      free_pulse <= in_free;
  end

  // The take of a context uses its own nonzero flag, not the one selected by
  // the port register, to keep the select out of the counter path
  logic [15:0] port_take;
  logic [15:0] accept_take;
  logic [15:0] pass_nonzero_next;
  logic [15:0] ready_next;

  // The ready count takes an accepted beat one cycle late, from registers,
  // because the input pins arrive 330 ps into the cycle
  logic       accept_seen;
  logic [3:0] accept_dest;

  always_ff @(posedge clk) begin
    if (!rst_n)
      accept_seen <= 1'b0;
    else
      accept_seen <= accept;
  end

  always_ff @(posedge clk) begin
    accept_dest <= s_axis_tdest;
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      port_take[c]    = port_valid && foot_in_ready && pass_nonzero[c] && port_dest == 4'(c);
      accept_take[c]  = accept_seen && accept_dest == 4'(c);
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      case ({free_pulse[c], port_take[c]})
        2'b10: begin
          pass_credit_next[c]  = pass_credit[c] + 6'd1;
          pass_nonzero_next[c] = 1'b1;
        end
        2'b01: begin
          pass_credit_next[c]  = pass_credit[c] - 6'd1;
          pass_nonzero_next[c] = pass_credit[c] != 6'd1;
        end
        default: begin
          pass_credit_next[c]  = pass_credit[c];
          pass_nonzero_next[c] = pass_nonzero[c];
        end
      endcase
    end
  end

  // Both outcomes of an accept are prepared from the counts
  logic [15:0][6:0] taken_credit;
  logic [15:0][6:0] kept_credit;
  logic [15:0]      taken_ready;
  logic [15:0]      kept_ready;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      taken_credit[c]      = free_pulse[c] ? ready_credit[c] : ready_credit[c] - 7'd1;
      kept_credit[c]       = free_pulse[c] ? ready_credit[c] + 7'd1 : ready_credit[c];
      taken_ready[c]       = !ready_credit[c][6] && ready_credit[c] >= (free_pulse[c] ? 7'(READY_LEVEL) : 7'(READY_LEVEL + 1));
      kept_ready[c]        = !ready_credit[c][6] && ready_credit[c] >= (free_pulse[c] ? 7'(READY_LEVEL - 1) : 7'(READY_LEVEL));
      ready_credit_next[c] = accept_take[c] ? taken_credit[c] : kept_credit[c];
      ready_next[c]        = accept_take[c] ? taken_ready[c] : kept_ready[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        pass_credit[c]  <= 6'(CREDIT_INIT);
        ready_credit[c] <= 7'(CREDIT_INIT);
      end
      pass_nonzero     <= '1;
      s_axis_ctx_ready <= '0;
    end else begin
      pass_credit      <= pass_credit_next;
      ready_credit     <= ready_credit_next;
      pass_nonzero     <= pass_nonzero_next;
      s_axis_ctx_ready <= ready_next & {16{stream_open}};
    end
  end

  // ------------------------------------------------------------------------
  // Byte count and spine foot
  // ------------------------------------------------------------------------

  // TKEEP is contiguous from byte 0, so the highest kept byte gives the count
  logic [5:0]            port_bytes;
  logic [FOOT_WIDTH-1:0] foot_in;
  logic                  foot_valid;
  logic                  foot_ready;
  logic [FOOT_WIDTH-1:0] foot_beat;
  logic [1:0]            foot_engine;
  logic [3:0]            engine_ready;
  logic [1:0]            north_in_ready;

  always_comb begin
    port_bytes = 6'd32;
    if (port_last) begin
      port_bytes = 6'd0;
      for (int i = 0; i < 32; i++) begin
        if (port_keep[i])
          port_bytes = 6'(i + 1);
      end
    end
  end

  assign foot_in = {port_dest, port_last, port_bytes, port_data};

  mf_skid #(
    .WIDTH (FOOT_WIDTH)
  ) u_foot (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (port_offer),
    .in_ready  (foot_in_ready),
    .in_data   (foot_in),
    .out_valid (foot_valid),
    .out_ready (foot_ready),
    .out_data  (foot_beat)
  );

  assign foot_engine  = foot_beat[FOOT_WIDTH-1 -: 2];
  assign engine_ready = {north_in_ready, in_ready[1:0]};
  assign foot_ready   = engine_ready[foot_engine];

  // ------------------------------------------------------------------------
  // Engine inputs
  // ------------------------------------------------------------------------

  // South row engines take the beat straight from the foot
  for (genvar k = 0; k < 2; k++) begin : g_south
    assign in_valid[k] = foot_valid && foot_engine == 2'(k);
    assign in_ctx[k]   = foot_beat[BEAT_WIDTH-1 -: 2];
    assign in_last[k]  = foot_beat[262];
    assign in_bytes[k] = foot_beat[261:256];
    assign in_data[k]  = foot_beat[255:0];
  end

  // North row engines take it from a spine stage
  for (genvar k = 2; k < 4; k++) begin : g_north
    logic [BEAT_WIDTH-1:0] north_beat;

    mf_skid #(
      .WIDTH (BEAT_WIDTH)
    ) u_north (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (foot_valid && foot_engine == 2'(k)),
      .in_ready  (north_in_ready[k-2]),
      .in_data   (foot_beat[BEAT_WIDTH-1:0]),
      .out_valid (in_valid[k]),
      .out_ready (in_ready[k]),
      .out_data  (north_beat)
    );

    assign in_ctx[k]   = north_beat[BEAT_WIDTH-1 -: 2];
    assign in_last[k]  = north_beat[262];
    assign in_bytes[k] = north_beat[261:256];
    assign in_data[k]  = north_beat[255:0];
  end

endmodule
