// ==========================================================================
// mf_latency_tb.sv : port latencies and cycles per tree step
// ==========================================================================

`timescale 1ns/1ps

module mf_latency_tb;

  // ========================================================================
  // Settings and limits
  // ========================================================================

  localparam int CONTEXTS  = 16;
  localparam int ENGINES   = 4;
  localparam int MAX_BEATS = 4096;

  localparam int  INGRESS_LIMIT = 8;
  localparam int  EGRESS_LIMIT  = 6;
  localparam real STEP_LIMIT    = 8.0;

  // Context 4 is alone in engine 1 in the conflict case
  localparam int STEP_CONTEXT = 4;
  localparam int STEP_ENGINE  = STEP_CONTEXT / 4;

  localparam int BEAT_DEADLINE   = 1000;
  localparam int JOB_DEADLINE    = 400000;
  localparam int WATCHDOG_CYCLES = 2000000;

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

  logic         rst_n         = 1'b0;
  logic [255:0] s_axis_tdata  = '0;
  logic [31:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic [3:0]   s_axis_tdest  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [15:0]  s_axis_ctx_ready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [3:0]   m_axis_tdest;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         apb_presetn   = 1'b0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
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
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_pstrb        (4'd0),
    .apb_pprot        (3'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (37'd0),
    .scan_out         (scan_out)
  );

  // ========================================================================
  // Probes inside the design
  // ========================================================================

  // History write at the macros: the enables on the u_hist<b> wrapper pins
  logic [ENGINES-1:0]       history_write;
  logic [ENGINES-1:0]       engine_record;
  logic [ENGINES-1:0][3:0]  engine_busy;
  logic [ENGINES-1:0][31:0] engine_steps;
  logic [ENGINES-1:0][31:0] engine_cycles;

  assign history_write[0] = |(dut.u_engine0.hist_ce & dut.u_engine0.hist_we);
  assign history_write[1] = |(dut.u_engine1.hist_ce & dut.u_engine1.hist_we);
  assign history_write[2] = |(dut.u_engine2.hist_ce & dut.u_engine2.hist_we);
  assign history_write[3] = |(dut.u_engine3.hist_ce & dut.u_engine3.hist_we);

  assign engine_record[0] = dut.u_engine0.out_valid & dut.u_engine0.out_ready;
  assign engine_record[1] = dut.u_engine1.out_valid & dut.u_engine1.out_ready;
  assign engine_record[2] = dut.u_engine2.out_valid & dut.u_engine2.out_ready;
  assign engine_record[3] = dut.u_engine3.out_valid & dut.u_engine3.out_ready;

  assign engine_busy[0] = dut.u_engine0.sts_busy;
  assign engine_busy[1] = dut.u_engine1.sts_busy;
  assign engine_busy[2] = dut.u_engine2.sts_busy;
  assign engine_busy[3] = dut.u_engine3.sts_busy;

  assign engine_steps[0] = dut.u_engine0.sts_steps;
  assign engine_steps[1] = dut.u_engine1.sts_steps;
  assign engine_steps[2] = dut.u_engine2.sts_steps;
  assign engine_steps[3] = dut.u_engine3.sts_steps;

  assign engine_cycles[0] = dut.u_engine0.sts_cycles;
  assign engine_cycles[1] = dut.u_engine1.sts_cycles;
  assign engine_cycles[2] = dut.u_engine2.sts_cycles;
  assign engine_cycles[3] = dut.u_engine3.sts_cycles;

  // ========================================================================
  // Latency monitors
  // ========================================================================

  // Cycle numbers count clock edges, and an event is dated by the edge that
  // samples it
  longint cycle = 0;

  // Ingress: one beat in flight at a time
  logic   beat_pending   = 1'b0;
  int     beat_engine    = 0;
  longint beat_accepted  = 0;
  int     ingress_max    = -1;
  int     ingress_beats  = 0;
  int     ingress_by_engine [ENGINES] = '{default: -1};

  // Egress: records of each engine in order
  longint record_left [ENGINES][$];
  int     egress_max      = -1;
  int     egress_records  = 0;
  int     egress_by_engine [ENGINES] = '{default: -1};
  int     job_ends [CONTEXTS] = '{default: 0};
  longint last_job_end = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (s_axis_tvalid && s_axis_tready) begin
      beat_pending  <= 1'b1;
      beat_engine   <= int'(s_axis_tdest[3:2]);
      beat_accepted <= cycle;
    end
    if (beat_pending && history_write[beat_engine]) begin
      int latency;
      latency = int'(cycle - beat_accepted);
      beat_pending <= 1'b0;
      ingress_beats++;
      if (latency > ingress_max)
        ingress_max = latency;
      if (latency > ingress_by_engine[beat_engine])
        ingress_by_engine[beat_engine] = latency;
    end

    for (int k = 0; k < ENGINES; k++) begin
      if (engine_record[k] === 1'b1)
        record_left[k].push_back(cycle);
    end
    if (m_axis_tvalid && m_axis_tready) begin
      int engine;
      int latency;
      engine = int'(m_axis_tdest[3:2]);
      if (record_left[engine].size() == 0) begin
        fail($sformatf("record of engine %0d at the south port without one leaving the engine", engine));
      end else begin
        latency = int'(cycle - record_left[engine].pop_front());
        egress_records++;
        if (latency > egress_max)
          egress_max = latency;
        if (latency > egress_by_engine[engine])
          egress_by_engine[engine] = latency;
      end
      if (m_axis_tlast) begin
        job_ends[m_axis_tdest]++;
        last_job_end = cycle;
      end
    end
  end

  // ========================================================================
  // Failures
  // ========================================================================

  string failure = "";

  task automatic fail(input string message);
    if (failure == "")
      failure = message;
    $display("LATENCY %s", message);
  endtask

  task automatic finish_run();
    if (failure == "") begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %s", failure);
      $error("latency check failed");
    end
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("run stopped by the watchdog after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // ========================================================================
  // Case files
  // ========================================================================

  // Beat line: context in bits 267:264, last in 263, byte count in 262:257
  logic [267:0] beat_file [MAX_BEATS];
  logic [31:0]  step_file [ENGINES];
  int           beat_total;

  task automatic load_case(input string name);
    for (int i = 0; i < MAX_BEATS; i++)
      beat_file[i] = 'x;
    $readmemh({"tests/cases/", name, "/beats.hex"}, beat_file);
    $readmemh({"tests/cases/", name, "/steps.hex"}, step_file);
    beat_total = 0;
    while (beat_total < MAX_BEATS && !$isunknown(beat_file[beat_total]))
      beat_total++;
  endtask

  // ========================================================================
  // Ingress driver
  // ========================================================================

  // Offers beat i and returns after the edge that accepts it
  task automatic offer_beat(input int i);
    logic [5:0] count;
    longint     start;

    count = beat_file[i][262:257];
    s_axis_tdata  <= beat_file[i][255:0];
    s_axis_tkeep  <= count >= 6'd32 ? 32'hFFFF_FFFF : (32'd1 << count) - 32'd1;
    s_axis_tlast  <= beat_file[i][263];
    s_axis_tdest  <= beat_file[i][267:264];
    s_axis_tvalid <= 1'b1;
    start = cycle;
    @(posedge clk);
    while (s_axis_tready !== 1'b1 && cycle - start < BEAT_DEADLINE)
      @(posedge clk);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("beat %0d not accepted in %0d cycles", i, BEAT_DEADLINE));
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic wait_job_end(input int context_id, input int count);
    longint start;

    start = cycle;
    while (job_ends[context_id] < count && cycle - start < JOB_DEADLINE)
      @(posedge clk);
    if (job_ends[context_id] < count)
      fail($sformatf("no job end of context %0d in %0d cycles", context_id, JOB_DEADLINE));
  endtask

  task automatic wait_idle();
    longint start;

    start = cycle;
    while ((engine_busy !== '0 || beat_pending) && cycle - start < JOB_DEADLINE)
      @(posedge clk);
    if (engine_busy !== '0 || beat_pending)
      fail("engines still busy");
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  initial begin
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (8) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
  end

  initial begin
    longint start;
    longint first_beat;
    longint span;
    int     selected;
    int     steps_model;
    int     steps_engine;
    int     cycles_busy;
    real    per_step;

    wait (rst_n === 1'b1 && apb_presetn === 1'b1);
    start = cycle;
    while (s_axis_tready !== 1'b1 && cycle - start < 10000)
      @(posedge clk);
    if (s_axis_tready !== 1'b1) begin
      fail("stream not open");
      finish_run();
    end
    repeat (20) @(posedge clk);

    // Ingress and egress: one job to each engine in turn, one beat in
    // flight, egress always ready
    load_case("reset_after");
    for (int k = 0; k < ENGINES && failure == ""; k++) begin
      int context_id;
      context_id = 4 * k + 1;
      for (int i = 0; i < beat_total && failure == ""; i++) begin
        if (int'(beat_file[i][267:264]) == context_id) begin
          wait (s_axis_ctx_ready[context_id] === 1'b1);
          @(posedge clk);
          offer_beat(i);
          @(posedge clk);
          start = cycle;
          while (beat_pending && cycle - start < BEAT_DEADLINE)
            @(posedge clk);
          if (beat_pending)
            fail($sformatf("beat %0d of context %0d never written to history", i, context_id));
        end
      end
      wait_job_end(context_id, 1);
      wait_idle();
      $display("LATENCY engine %0d ingress %0d egress %0d", k, ingress_by_engine[k],
               egress_by_engine[k]);
    end
    $display("LATENCY %0d beats, %0d records", ingress_beats, egress_records);

    // Cycles per step: one context alone, fed while it has credit
    if (failure == "") begin
      load_case("conflict");
      steps_model  = int'(step_file[STEP_ENGINE]);
      steps_engine = int'(engine_steps[STEP_ENGINE]);
      cycles_busy  = int'(engine_cycles[STEP_ENGINE]);
      selected     = 0;
      first_beat   = 0;
      for (int i = 0; i < beat_total && failure == ""; i++) begin
        if (int'(beat_file[i][267:264]) == STEP_CONTEXT) begin
          while (s_axis_ctx_ready[STEP_CONTEXT] !== 1'b1)
            @(posedge clk);
          offer_beat(i);
          if (selected == 0)
            first_beat = cycle;
          selected++;
        end
      end
      wait_job_end(STEP_CONTEXT, 1);
      wait_idle();
      repeat (4) @(posedge clk);
      steps_engine = int'(engine_steps[STEP_ENGINE]) - steps_engine;
      cycles_busy  = int'(engine_cycles[STEP_ENGINE]) - cycles_busy;
      span         = last_job_end - first_beat;
      $display("LATENCY context %0d: %0d beats, model steps %0d, engine steps %0d",
               STEP_CONTEXT, selected, steps_model, steps_engine);
      $display("LATENCY context %0d: %0d busy cycles, %0d cycles from first beat to job end",
               STEP_CONTEXT, cycles_busy, span);
      if (steps_engine != steps_model)
        $display("LATENCY note: engine step count differs from the model");
      per_step = real'(cycles_busy) / real'(steps_model);
    end

    // Figures
    $display("FIGURE ingress_latency %0d", ingress_max);
    $display("FIGURE egress_latency %0d", egress_max);
    if (failure == "")
      $display("FIGURE cycles_per_step %0.2f", per_step);
    if (ingress_beats == 0 || ingress_max > INGRESS_LIMIT)
      fail($sformatf("ingress latency %0d, limit %0d", ingress_max, INGRESS_LIMIT));
    if (egress_records == 0 || egress_max > EGRESS_LIMIT)
      fail($sformatf("egress latency %0d, limit %0d", egress_max, EGRESS_LIMIT));
    if (failure == "" && per_step > STEP_LIMIT)
      fail($sformatf("cycles per step %0.2f, limit %0.1f", per_step, STEP_LIMIT));
    finish_run();
  end

endmodule
