// ==========================================================================
// mf_xcheck_tb.sv : four-state power-up and reset check
// ==========================================================================

`timescale 1ns/1ps

module mf_xcheck_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int CONTEXTS  = 16;
  localparam int MAX_BEATS = 4096;

  // Reset synchronizer depth in the top, plus a margin, before the outputs
  // of a domain are judged
  localparam int RESET_STAGES = 2;
  localparam int CHECK_MARGIN = 4;
  localparam int CHECK_AFTER  = RESET_STAGES + CHECK_MARGIN;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int OPEN_DEADLINE     = 6000;
  localparam int DRAIN_DEADLINE    = 200000;
  localparam int WATCHDOG_CYCLES   = 400000;
  localparam int STATUS_DEADLINE   = 100;

  localparam logic [11:0] ADDR_STATUS = 12'h004;

  // ========================================================================
  // Clocks
  // ========================================================================

  logic clk      = 1'b0;
  logic apb_pclk = 1'b0;

  always #0.41665 clk = ~clk;
  always #2.5 apb_pclk = ~apb_pclk;

  // ========================================================================
  // Design under test
  // ========================================================================

  // Data inputs stay unknown whenever their valid or select is low
  logic         rst_n         = 1'b0;
  logic [255:0] s_axis_tdata  = 'x;
  logic [31:0]  s_axis_tkeep  = 'x;
  logic         s_axis_tlast  = 1'bx;
  logic [3:0]   s_axis_tdest  = 'x;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [15:0]  s_axis_ctx_ready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [3:0]   m_axis_tdest;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         apb_presetn   = 1'b0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'bx;
  logic         apb_pwrite    = 1'bx;
  logic [11:0]  apb_paddr     = 'x;
  logic [31:0]  apb_pwdata    = 'x;
  logic [3:0]   apb_pstrb     = 'x;
  logic [2:0]   apb_pprot     = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [36:0]  scan_in       = 'x;
  logic [36:0]  scan_out;

  altmuhl_mf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_ctx_ready (s_axis_ctx_ready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tdest     (m_axis_tdest),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ========================================================================
  // Engine boundary probes
  // ========================================================================

  logic [3:0]        engine_in_ready;
  logic [3:0][3:0]   engine_in_free;
  logic [3:0]        engine_out_valid;
  logic [3:0]        engine_out_last;
  logic [3:0][255:0] engine_out_data;
  logic [3:0]        engine_sts_ready;
  logic [3:0][3:0]   engine_sts_busy;
  logic [3:0][31:0]  engine_sts_steps;
  logic [3:0][31:0]  engine_sts_cycles;
  logic [3:0][7:0]   engine_scan_out;

  assign engine_in_ready[0]   = dut.u_engine0.in_ready;
  assign engine_in_free[0]    = dut.u_engine0.in_free;
  assign engine_out_valid[0]  = dut.u_engine0.out_valid;
  assign engine_out_last[0]   = dut.u_engine0.out_last;
  assign engine_out_data[0]   = dut.u_engine0.out_data;
  assign engine_sts_ready[0]  = dut.u_engine0.sts_ready;
  assign engine_sts_busy[0]   = dut.u_engine0.sts_busy;
  assign engine_sts_steps[0]  = dut.u_engine0.sts_steps;
  assign engine_sts_cycles[0] = dut.u_engine0.sts_cycles;
  assign engine_scan_out[0]   = dut.u_engine0.scan_out;

  assign engine_in_ready[1]   = dut.u_engine1.in_ready;
  assign engine_in_free[1]    = dut.u_engine1.in_free;
  assign engine_out_valid[1]  = dut.u_engine1.out_valid;
  assign engine_out_last[1]   = dut.u_engine1.out_last;
  assign engine_out_data[1]   = dut.u_engine1.out_data;
  assign engine_sts_ready[1]  = dut.u_engine1.sts_ready;
  assign engine_sts_busy[1]   = dut.u_engine1.sts_busy;
  assign engine_sts_steps[1]  = dut.u_engine1.sts_steps;
  assign engine_sts_cycles[1] = dut.u_engine1.sts_cycles;
  assign engine_scan_out[1]   = dut.u_engine1.scan_out;

  assign engine_in_ready[2]   = dut.u_engine2.in_ready;
  assign engine_in_free[2]    = dut.u_engine2.in_free;
  assign engine_out_valid[2]  = dut.u_engine2.out_valid;
  assign engine_out_last[2]   = dut.u_engine2.out_last;
  assign engine_out_data[2]   = dut.u_engine2.out_data;
  assign engine_sts_ready[2]  = dut.u_engine2.sts_ready;
  assign engine_sts_busy[2]   = dut.u_engine2.sts_busy;
  assign engine_sts_steps[2]  = dut.u_engine2.sts_steps;
  assign engine_sts_cycles[2] = dut.u_engine2.sts_cycles;
  assign engine_scan_out[2]   = dut.u_engine2.scan_out;

  assign engine_in_ready[3]   = dut.u_engine3.in_ready;
  assign engine_in_free[3]    = dut.u_engine3.in_free;
  assign engine_out_valid[3]  = dut.u_engine3.out_valid;
  assign engine_out_last[3]   = dut.u_engine3.out_last;
  assign engine_out_data[3]   = dut.u_engine3.out_data;
  assign engine_sts_ready[3]  = dut.u_engine3.sts_ready;
  assign engine_sts_busy[3]   = dut.u_engine3.sts_busy;
  assign engine_sts_steps[3]  = dut.u_engine3.sts_steps;
  assign engine_sts_cycles[3] = dut.u_engine3.sts_cycles;
  assign engine_scan_out[3]   = dut.u_engine3.scan_out;

  // ========================================================================
  // Unknown-value monitors
  // ========================================================================

  int     failures    = 0;
  longint cycle       = 0;
  longint apb_cycle   = 0;
  logic   core_judged = 1'b0;
  logic   apb_judged  = 1'b0;
  int     unknown_count [string];
  longint unknown_first [string];

  task automatic unknown(input string name, input logic [511:0] value, input longint at);
    if ($isunknown(value)) begin
      failures++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = at;
      end
      unknown_count[name]++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_judged) begin
      unknown("s_axis_tready", 512'(s_axis_tready), cycle);
      unknown("s_axis_ctx_ready", 512'(s_axis_ctx_ready), cycle);
      unknown("m_axis_tvalid", 512'(m_axis_tvalid), cycle);
      unknown("m_axis_tlast", 512'(m_axis_tlast), cycle);
      unknown("m_axis_tdest", 512'(m_axis_tdest), cycle);
      unknown("scan_out", 512'(scan_out), cycle);
      if (m_axis_tvalid === 1'b1)
        unknown("m_axis_tdata", 512'(m_axis_tdata), cycle);

      for (int k = 0; k < 4; k++) begin
        string prefix;
        prefix = $sformatf("u_engine%0d.", k);
        unknown({prefix, "in_ready"}, 512'(engine_in_ready[k]), cycle);
        unknown({prefix, "in_free"}, 512'(engine_in_free[k]), cycle);
        unknown({prefix, "out_valid"}, 512'(engine_out_valid[k]), cycle);
        unknown({prefix, "out_last"}, 512'(engine_out_last[k]), cycle);
        unknown({prefix, "sts_ready"}, 512'(engine_sts_ready[k]), cycle);
        unknown({prefix, "sts_busy"}, 512'(engine_sts_busy[k]), cycle);
        unknown({prefix, "sts_steps"}, 512'(engine_sts_steps[k]), cycle);
        unknown({prefix, "sts_cycles"}, 512'(engine_sts_cycles[k]), cycle);
        unknown({prefix, "scan_out"}, 512'(engine_scan_out[k]), cycle);
        if (engine_out_valid[k] === 1'b1)
          unknown({prefix, "out_data"}, 512'(engine_out_data[k]), cycle);
      end
    end
  end

  always @(posedge apb_pclk) begin
    apb_cycle <= apb_cycle + 1;
    if (apb_judged) begin
      unknown("apb_pready", 512'(apb_pready), apb_cycle);
      unknown("apb_pslverr", 512'(apb_pslverr), apb_cycle);
    end
  end

  // ========================================================================
  // Case file
  // ========================================================================

  // Beat line: context in bits 267:264, last in 263, byte count in 262:257
  logic [267:0] beat_file [MAX_BEATS];
  int           beat_total;

  task automatic load_case(input string name);
    for (int i = 0; i < MAX_BEATS; i++)
      beat_file[i] = 'x;
    $readmemh({"tests/cases/", name, "/beats.hex"}, beat_file);
    beat_total = 0;
    while (beat_total < MAX_BEATS && !$isunknown(beat_file[beat_total]))
      beat_total++;
  endtask

  // ========================================================================
  // Ingress driver
  // ========================================================================

  // +inject_x drives an unknown TVALID for one cycle, to show that the
  // check fails
  task automatic send_beats();
    bit inject;

    inject = $test$plusargs("inject_x");
    for (int i = 0; i < beat_total; i++) begin
      logic [3:0] context_id;
      logic [5:0] count;

      context_id = beat_file[i][267:264];
      count      = beat_file[i][262:257];
      while (s_axis_ctx_ready[context_id] !== 1'b1)
        @(posedge clk);
      s_axis_tdata  <= beat_file[i][255:0];
      s_axis_tkeep  <= count >= 6'd32 ? 32'hFFFF_FFFF : (32'd1 << count) - 32'd1;
      s_axis_tlast  <= beat_file[i][263];
      s_axis_tdest  <= context_id;
      s_axis_tvalid <= 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1)
        @(posedge clk);
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= 'x;
      s_axis_tkeep  <= 'x;
      s_axis_tlast  <= 1'bx;
      s_axis_tdest  <= 'x;
      if (inject && i == beat_total / 2) begin
        s_axis_tvalid <= 1'bx;
        @(posedge clk);
        s_axis_tvalid <= 1'b0;
      end
    end
  endtask

  // ========================================================================
  // Egress monitor
  // ========================================================================

  int records  = 0;
  int job_ends = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      records <= records + 1;
      if (m_axis_tlast === 1'b1)
        job_ends <= job_ends + 1;
    end
  end

  // ========================================================================
  // APB read
  // ========================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error);
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1)
      @(posedge apb_pclk);
    data  = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'bx;
    apb_pwrite  <= 1'bx;
    apb_paddr   <= 'x;
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  string failure = "";

  task automatic note(input string message);
    if (failure == "")
      failure = message;
    $display("XCHECK %s", message);
  endtask

  task automatic report();
    foreach (unknown_count[name])
      $display("XCHECK unknown %s in %0d cycles, first in cycle %0d",
               name, unknown_count[name], unknown_first[name]);
    $display("XCHECK %0d unknown control values after reset", failures);
    if (failures > 0)
      note("unknown control output after reset");
    if (failure == "") begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %s", failure);
      $error("xcheck failed");
    end
    $finish;
  endtask

  // Core reset from power-up
  initial begin
    repeat (CHECK_AFTER) @(posedge clk);
    core_judged <= 1'b1;
    repeat (CORE_RESET_CYCLES - CHECK_AFTER) @(posedge clk);
    rst_n <= 1'b1;
  end

  // APB reset from power-up
  initial begin
    repeat (CHECK_AFTER) @(posedge apb_pclk);
    apb_judged <= 1'b1;
    repeat (APB_RESET_CYCLES - CHECK_AFTER) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
  end

  initial begin
    logic [31:0] status;
    logic        error;
    longint      start;

    load_case("reset_after");
    $display("XCHECK case reset_after, %0d beats", beat_total);

    wait (rst_n === 1'b1 && apb_presetn === 1'b1);

    // Stream opening
    start = cycle;
    while ((s_axis_tready !== 1'b1 || s_axis_ctx_ready !== '1) && cycle - start < OPEN_DEADLINE)
      @(posedge clk);
    if (s_axis_tready !== 1'b1 || s_axis_ctx_ready !== '1)
      note($sformatf("stream not open %0d cycles after reset", OPEN_DEADLINE));
    else
      $display("XCHECK stream open %0d cycles after reset", cycle - start);

    // STATUS follows through the status crossing
    if (failure == "") begin
      start = apb_cycle;
      apb_read(ADDR_STATUS, status, error);
      while (status[1:0] !== 2'b11 && error === 1'b0 && apb_cycle - start < STATUS_DEADLINE)
        apb_read(ADDR_STATUS, status, error);
      if (status[1:0] !== 2'b11 || error !== 1'b0)
        note($sformatf("STATUS 0x%08h pslverr %b after the stream opened", status, error));
      else
        $display("XCHECK STATUS 0x%08h %0d APB cycles after the stream opened",
                 status, apb_cycle - start);
    end

    // One job per context through every engine
    if (failure == "") begin
      send_beats();
      start = cycle;
      while (job_ends < CONTEXTS && cycle - start < DRAIN_DEADLINE)
        @(posedge clk);
      repeat (20) @(posedge clk);
      if (job_ends != CONTEXTS)
        note($sformatf("%0d job ends of %0d after %0d cycles", job_ends, CONTEXTS, DRAIN_DEADLINE));
      else
        $display("XCHECK %0d records and %0d job ends received", records, job_ends);
    end

    report();
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    note($sformatf("run stopped by the watchdog after %0d cycles", WATCHDOG_CYCLES));
    report();
  end

endmodule
