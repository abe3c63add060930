// ==========================================================================
// mf_tb.sv : self-checking top-level testbench of altmuhl_mf
// ==========================================================================

`timescale 1ns/1ps

module mf_tb;

  // ========================================================================
  // Sizes and register map
  // ========================================================================

  localparam int CONTEXTS    = 16;
  localparam int ENGINES     = 4;
  localparam int FIELDS      = 7;
  localparam int MAX_BEATS   = 16384;
  localparam int MAX_RECORDS = 131072;
  localparam int MAX_ERRORS  = 10;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h008;
  localparam logic [11:0] ADDR_STEPS    = 12'h040;
  localparam logic [11:0] ADDR_CYCLES   = 12'h044;
  localparam logic [11:0] ADDR_CONTEXT  = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4D46_0001;

  // Core reset cycles before the ports are judged closed
  localparam int RESET_GRACE = 6;

  // Cycles of head-table clearing after a core reset
  localparam int HEAD_CLEAR_CYCLES = 256;

  // ========================================================================
  // Clocks
  // ========================================================================

  real core_period_ns = 0.8333;
  real apb_period_ns  = 5.0;

  logic clk      = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
  end

  // ========================================================================
  // Design under test
  // ========================================================================

  logic         rst_n            = 1'b0;
  logic [255:0] s_axis_tdata     = '0;
  logic [31:0]  s_axis_tkeep     = '0;
  logic         s_axis_tlast     = 1'b0;
  logic [3:0]   s_axis_tdest     = '0;
  logic         s_axis_tvalid    = 1'b0;
  logic         s_axis_tready;
  logic [15:0]  s_axis_ctx_ready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [3:0]   m_axis_tdest;
  logic         m_axis_tvalid;
  logic         m_axis_tready    = 1'b0;
  logic         apb_presetn      = 1'b0;
  logic         apb_psel         = 1'b0;
  logic         apb_penable      = 1'b0;
  logic         apb_pwrite       = 1'b0;
  logic [11:0]  apb_paddr        = '0;
  logic [31:0]  apb_pwdata       = '0;
  logic [3:0]   apb_pstrb        = '0;
  logic [2:0]   apb_pprot        = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode        = 1'b0;
  logic         scan_en          = 1'b0;
  logic [36:0]  scan_in          = '0;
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

  logic core_checks_on = 1'b0;
  logic apb_checks_on  = 1'b0;

  mf_tb_protocol u_protocol (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_checks_on   (core_checks_on),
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
    .apb_checks_on    (apb_checks_on),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // ========================================================================
  // Failures and watchdog
  // ========================================================================

  string  test_name = "workload";
  int     errors    = 0;
  longint cycle     = 0;
  longint deadline  = 200000;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
    if (errors >= MAX_ERRORS)
      $finish;
  endtask

  task automatic set_deadline(input longint budget);
    deadline = cycle + budget;
  endtask

  // ========================================================================
  // Case files
  // ========================================================================

  logic [267:0] beat_file   [MAX_BEATS];
  logic [255:0] record_file [MAX_RECORDS];
  logic [31:0]  config_file [CONTEXTS * FIELDS];
  logic [31:0]  count_file  [CONTEXTS];
  logic [31:0]  step_file   [ENGINES];
  int           beat_total;
  int           record_total;

  task automatic load_case(input string name);
    string folder;
    int    per_context [CONTEXTS];

    folder = {"tests/cases/", name, "/"};

    // Every unused line keeps a marker that no real line can hold
    for (int i = 0; i < MAX_BEATS; i++)
      beat_file[i] = '1;
    for (int i = 0; i < MAX_RECORDS; i++)
      record_file[i] = '1;
    for (int i = 0; i < CONTEXTS * FIELDS; i++)
      config_file[i] = '1;
    for (int i = 0; i < CONTEXTS; i++)
      count_file[i] = '1;
    for (int i = 0; i < ENGINES; i++)
      step_file[i] = '1;

    $readmemh({folder, "beats.hex"}, beat_file);
    $readmemh({folder, "expect.hex"}, record_file);
    $readmemh({folder, "config.hex"}, config_file);
    $readmemh({folder, "counts.hex"}, count_file);
    $readmemh({folder, "steps.hex"}, step_file);

    beat_total = 0;
    while (beat_total < MAX_BEATS && beat_file[beat_total][256] === 1'b0)
      beat_total++;
    if (beat_total == 0)
      fail($sformatf("case %s: no beats read", name));
    if (beat_total == MAX_BEATS)
      fail($sformatf("case %s: more than %0d beats", name, MAX_BEATS));

    record_total = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if ($isunknown(count_file[c]) || count_file[c] == '1)
        fail($sformatf("case %s: counts.hex line %0d missing", name, c));
      else
        record_total += count_file[c];
      per_context[c] = 0;
    end
    if (record_total >= MAX_RECORDS)
      fail($sformatf("case %s: more than %0d records", name, MAX_RECORDS - 1));
    else if (record_file[record_total] !== '1)
      fail($sformatf("case %s: expect.hex longer than counts.hex", name));
    for (int i = 0; i < record_total && i < MAX_RECORDS; i++) begin
      if (record_file[i][255:208] !== '0)
        fail($sformatf("case %s: expect.hex line %0d unreadable", name, i));
      else
        per_context[record_file[i][3:0]]++;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (per_context[c] != count_file[c])
        fail($sformatf("case %s: context %0d has %0d records, counts.hex says %0d",
                       name, c, per_context[c], count_file[c]));
    end
    for (int i = 0; i < CONTEXTS * FIELDS; i++) begin
      if ($isunknown(config_file[i]) || config_file[i] == '1)
        fail($sformatf("case %s: config.hex line %0d missing", name, i));
    end
    for (int k = 0; k < ENGINES; k++) begin
      if ($isunknown(step_file[k]) || step_file[k] == '1)
        fail($sformatf("case %s: steps.hex line %0d missing", name, k));
    end
    $display("case %s: %0d beats, %0d records, steps %0d %0d %0d %0d", name, beat_total,
             record_total, step_file[0], step_file[1], step_file[2], step_file[3]);
  endtask

  // Cycle budget of a case: 16 cycles per step of the busiest engine
  function automatic longint case_budget();
    longint most_steps;
    most_steps = 0;
    for (int k = 0; k < ENGINES; k++) begin
      if (step_file[k] > most_steps)
        most_steps = step_file[k];
    end
    return 16 * most_steps + 64 * beat_total + 40000;
  endfunction

  function automatic logic [15:0] case_contexts();
    logic [15:0] mask;
    mask = '0;
    for (int i = 0; i < beat_total; i++)
      mask[beat_file[i][267:264]] = 1'b1;
    return mask;
  endfunction

  // ========================================================================
  // Traffic queues
  // ========================================================================

  logic [267:0] beat_queue   [CONTEXTS][$];
  logic [255:0] expect_queue [CONTEXTS][$];
  longint       model_steps  [ENGINES];
  bit           steps_known      = 1'b1;
  bit           engine_used      [ENGINES];
  bit           record_seen      [CONTEXTS];

  // Queues the beats and records of the contexts in the mask. Steps are
  // added for an engine only when all of its contexts with beats are in it.
  task automatic queue_case(input logic [15:0] mask, input bit first_job_only);
    bit job_ended  [CONTEXTS];
    bit has_beats  [CONTEXTS];
    bit whole      [ENGINES];

    for (int c = 0; c < CONTEXTS; c++) begin
      job_ended[c] = 1'b0;
      has_beats[c] = 1'b0;
    end
    for (int i = 0; i < beat_total; i++) begin
      int c;
      c = beat_file[i][267:264];
      has_beats[c] = 1'b1;
      if (mask[c] && !job_ended[c]) begin
        beat_queue[c].push_back(beat_file[i]);
        engine_used[c / 4] = 1'b1;
        if (first_job_only && beat_file[i][263])
          job_ended[c] = 1'b1;
      end
    end

    for (int c = 0; c < CONTEXTS; c++)
      job_ended[c] = 1'b0;
    for (int i = 0; i < record_total; i++) begin
      int c;
      c = record_file[i][3:0];
      if (mask[c] && !job_ended[c]) begin
        expect_queue[c].push_back(record_file[i]);
        if (first_job_only && record_file[i][7])
          job_ended[c] = 1'b1;
      end
    end

    for (int k = 0; k < ENGINES; k++) begin
      whole[k] = !first_job_only;
      for (int c = 4 * k; c < 4 * k + 4; c++) begin
        if (has_beats[c] && !mask[c])
          whole[k] = 1'b0;
      end
      if (whole[k])
        model_steps[k] += step_file[k];
      else
        steps_known = 1'b0;
    end
  endtask

  // Queues jobs first to first + count - 1 of one context of the loaded
  // case. The caller adds the case's steps once all its jobs are queued.
  task automatic queue_jobs(input int ctx, input int first, input int count);
    int job;
    job = 0;
    for (int i = 0; i < beat_total; i++) begin
      if (beat_file[i][267:264] == 4'(ctx)) begin
        if (job >= first && job < first + count)
          beat_queue[ctx].push_back(beat_file[i]);
        if (beat_file[i][263])
          job++;
      end
    end
    job = 0;
    for (int i = 0; i < record_total; i++) begin
      if (record_file[i][3:0] == 4'(ctx)) begin
        if (job >= first && job < first + count)
          expect_queue[ctx].push_back(record_file[i]);
        if (record_file[i][7])
          job++;
      end
    end
    engine_used[ctx / 4] = 1'b1;
  endtask

  // One job of the bench's own: random bytes, then its job-end record
  task automatic queue_job(input int ctx, input int beats, input int last_bytes);
    logic [267:0] beat;
    logic [255:0] record;
    for (int i = 0; i < beats; i++) begin
      for (int w = 0; w < 8; w++)
        beat[32 * w +: 32] = $urandom;
      beat[256]     = 1'b0;
      beat[262:257] = (i == beats - 1) ? 6'(last_bytes) : 6'd32;
      beat[263]     = (i == beats - 1);
      beat[267:264] = 4'(ctx);
      beat_queue[ctx].push_back(beat);
    end
    engine_used[ctx / 4] = 1'b1;
    record        = '0;
    record[3:0]   = 4'(ctx);
    record[7]     = 1'b1;
    record[39:8]  = 32'(32 * (beats - 1) + last_bytes);
    expect_queue[ctx].push_back(record);
  endtask

  function automatic int beats_left();
    int total;
    total = 0;
    for (int c = 0; c < CONTEXTS; c++)
      total += beat_queue[c].size();
    return total;
  endfunction

  function automatic int records_left();
    int total;
    total = 0;
    for (int c = 0; c < CONTEXTS; c++)
      total += expect_queue[c].size();
    return total;
  endfunction

  task automatic flush_queues();
    for (int c = 0; c < CONTEXTS; c++) begin
      beat_queue[c].delete();
      expect_queue[c].delete();
    end
  endtask

  task automatic clear_core_counts();
    for (int k = 0; k < ENGINES; k++) begin
      model_steps[k] = 0;
      engine_used[k] = 1'b0;
    end
    steps_known = 1'b1;
  endtask

  // ========================================================================
  // Ingress driver
  // ========================================================================

  typedef enum int {
    SEND_NONE,      // no new beats
    SEND_READY,     // only to contexts whose ready bit is high now
    SEND_LAGGED,    // ready bit high in any of the last five cycles
    SEND_ANY        // ready bits ignored
  } send_policy_t;

  send_policy_t send_policy      = SEND_NONE;
  int           priority_context = -1;
  int           round_robin      = 0;
  logic [15:0]  ready_history [5];
  bit           beat_held        = 1'b0;
  logic [267:0] held_beat        = '0;
  bit           offer_first      = 1'b0;
  int           reset_hold       = 0;
  longint       release_cycle    = 0;
  longint       beats_accepted   = 0;
  longint       first_accept     = -1;
  longint       first_beat       [CONTEXTS];
  longint       lagged_beats     = 0;

  task automatic pick_context(output int chosen);
    bit allowed [CONTEXTS];
    chosen = -1;
    for (int c = 0; c < CONTEXTS; c++) begin
      allowed[c] = 1'b0;
      if (beat_queue[c].size() != 0) begin
        case (send_policy)
          SEND_READY:  allowed[c] = ready_history[0][c];
          SEND_LAGGED: allowed[c] = ready_history[0][c] | ready_history[1][c] |
                                    ready_history[2][c] | ready_history[3][c] |
                                    ready_history[4][c];
          SEND_ANY:    allowed[c] = 1'b1;
          default:     allowed[c] = 1'b0;
        endcase
        if (offer_first)
          allowed[c] = 1'b1;
      end
    end
    if (priority_context >= 0 && allowed[priority_context]) begin
      chosen = priority_context;
    end else begin
      for (int i = 1; i <= CONTEXTS && chosen < 0; i++) begin
        int c;
        c = (round_robin + i) % CONTEXTS;
        if (allowed[c]) begin
          chosen      = c;
          round_robin = c;
        end
      end
    end
  endtask

  // Inputs change a quarter period after the rising edge, so the ready bits
  // of the current cycle are known when a beat is offered
  always @(posedge clk) begin
    int chosen;
    #(core_period_ns / 4.0);

    for (int i = 4; i > 0; i--)
      ready_history[i] = ready_history[i - 1];
    ready_history[0] = s_axis_ctx_ready;

    // Core reset
    if (reset_hold > 0) begin
      rst_n = 1'b0;
      reset_hold--;
      if (reset_hold == 0) begin
        rst_n         = 1'b1;
        release_cycle = cycle;
        beat_held     = 1'b0;
        offer_first   = 1'b1;
      end
    end

    // Next beat
    if (!beat_held && reset_hold == 0) begin
      pick_context(chosen);
      if (chosen >= 0) begin
        held_beat = beat_queue[chosen].pop_front();
        beat_held = 1'b1;
      end
      offer_first = 1'b0;
    end

    s_axis_tvalid <= beat_held;
    s_axis_tdata  <= held_beat[255:0];
    s_axis_tkeep  <= 32'((33'd1 << held_beat[262:257]) - 33'd1);
    s_axis_tlast  <= held_beat[263];
    s_axis_tdest  <= held_beat[267:264];
  end

  // ========================================================================
  // Egress driver
  // ========================================================================

  typedef enum int {
    TAKE_ALWAYS,
    TAKE_RANDOM,
    TAKE_NONE
  } take_policy_t;

  take_policy_t take_policy = TAKE_ALWAYS;
  int           stall_left  = 0;

  // Records are taken only once the first reset has been applied
  always @(posedge clk) begin
    #(core_period_ns / 4.0);
    if (!core_checks_on) begin
      m_axis_tready <= 1'b0;
    end else if (take_policy == TAKE_ALWAYS) begin
      m_axis_tready <= 1'b1;
    end else if (take_policy == TAKE_NONE) begin
      m_axis_tready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
    end else if ($urandom_range(1999) == 0) begin
      stall_left = $urandom_range(1000, 100);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= ($urandom_range(99) < 60);
    end
  end

  // ========================================================================
  // Scoreboard and port monitors
  // ========================================================================

  longint records_taken = 0;
  longint last_record   [ENGINES];
  longint last_end      [CONTEXTS];
  bit     tready_watch  = 1'b0;
  bit     closed_watch  = 1'b0;
  realtime open_time    = 0.0;
  longint credit_cycle  = -1;
  logic   rst_n_before  = 1'b0;
  bit     order_watch   = 1'b0;
  int     engine_order  [$];

  function automatic string describe(input logic [255:0] record);
    return $sformatf("ctx %0d pos %0d count %0d end %0d pairs %h", record[3:0], record[39:8],
                     record[6:4], record[7], record[207:40]);
  endfunction

  task automatic take_record();
    logic [255:0] record;
    logic [255:0] expected;
    int           c;

    record = m_axis_tdata;
    if ($isunknown(record[3:0])) begin
      fail("record with an unknown context");
      return;
    end
    c = record[3:0];
    if (m_axis_tdest !== record[3:0])
      fail($sformatf("m_axis_tdest %0d with record of context %0d", m_axis_tdest, c));
    if (m_axis_tlast !== record[7])
      fail($sformatf("m_axis_tlast %b with record end bit %b", m_axis_tlast, record[7]));
    if (expect_queue[c].size() == 0) begin
      fail($sformatf("unexpected record: %s", describe(record)));
    end else begin
      expected = expect_queue[c].pop_front();
      if (record !== expected)
        fail($sformatf("record mismatch\n  got      %s\n  expected %s", describe(record),
                       describe(expected)));
    end
    records_taken++;
    if (order_watch)
      engine_order.push_back(c / 4);
    record_seen[c]     = 1'b1;
    last_record[c / 4] = cycle;
    if (record[7])
      last_end[c] = cycle;
  endtask

  // Transfers are judged with the values held before the rising edge
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (priority_context >= 0 && s_axis_tdest == 4'(priority_context) &&
          !s_axis_ctx_ready[priority_context])
        lagged_beats++;
      beat_held = 1'b0;
      beats_accepted++;
      if (first_accept < 0)
        first_accept = cycle;
      if (first_beat[s_axis_tdest] < 0)
        first_beat[s_axis_tdest] = cycle;
    end

    if (m_axis_tvalid && m_axis_tready)
      take_record();

    if (tready_watch && !s_axis_tready)
      fail("s_axis_tready fell although every beat obeyed s_axis_ctx_ready");

    if (closed_watch && rst_n && !rst_n_before && s_axis_tvalid !== 1'b1)
      fail("no beat offered in the first cycle after the core reset");
    rst_n_before = rst_n;

    if (closed_watch && (s_axis_tready || s_axis_ctx_ready != 0 || m_axis_tvalid)) begin
      if (rst_n == 1'b0 || cycle < release_cycle + HEAD_CLEAR_CYCLES)
        fail("a stream port opened before the head tables could be cleared");
      closed_watch = 1'b0;
      open_time    = $realtime;
      credit_cycle = cycle + 2;
    end

    // Every credit restarts at 32, so every ready bit is high once open
    if (cycle == credit_cycle && s_axis_ctx_ready !== 16'hFFFF)
      fail($sformatf("s_axis_ctx_ready 0x%04h after the core reset", s_axis_ctx_ready));

    if (cycle > deadline) begin
      $display("watchdog: beats left %0d, records left %0d, held %0d", beats_left(),
               records_left(), beat_held);
      for (int c = 0; c < CONTEXTS; c++) begin
        if (beat_queue[c].size() != 0 || expect_queue[c].size() != 0)
          $display("  context %0d: %0d beats and %0d records left", c, beat_queue[c].size(),
                   expect_queue[c].size());
      end
      fail("watchdog expired");
      $finish;
    end

    cycle++;
  end

  // ========================================================================
  // APB master
  // ========================================================================

  logic [31:0] config_shadow [CONTEXTS][FIELDS];

  realtime apb_drive_point = -1.0;

  // APB inputs change a quarter period after the rising edge
  task automatic apb_align();
    @(posedge apb_pclk);
    #(apb_period_ns / 4.0);
    apb_drive_point = $realtime;
  endtask

  // An access that follows another one, or an alignment, starts at once
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data,
                            output logic error);
    int waits;
    if ($realtime != apb_drive_point)
      apb_align();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : $urandom;
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = 3'($urandom);
    apb_align();
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 4000) begin
        fail($sformatf("apb_pready stuck low at address 0x%03h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    #(apb_period_ns / 4.0);
    apb_drive_point = $realtime;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, strobe, unused, error);
    if (error !== 1'b0)
      fail($sformatf("apb_pslverr on a write to 0x%03h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, 4'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("apb_pslverr on a read of 0x%03h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------

  function automatic logic [11:0] field_address(input int ctx, input int index);
    return ADDR_CONTEXT + 12'(32 * ctx + 4 * index);
  endfunction

  function automatic logic [31:0] field_low(input int index);
    case (index)
      0:       return 32'd0;
      3:       return 32'd4;
      default: return 32'd1;
    endcase
  endfunction

  function automatic logic [31:0] field_high(input int index);
    case (index)
      0:       return 32'd1;
      1:       return 32'd7168;
      2:       return 32'd16;
      3:       return 32'd64;
      default: return 32'd8191;
    endcase
  endfunction

  function automatic logic [31:0] field_reset(input int index);
    case (index)
      0:       return 32'd1;
      1:       return 32'd7168;
      2:       return 32'd16;
      3:       return 32'd64;
      4:       return 32'd1;
      5:       return 32'd4;
      default: return 32'd8;
    endcase
  endfunction

  // Strobed bytes merge into the stored value, which is then clamped
  function automatic logic [31:0] field_store(input int index, input logic [31:0] stored,
                                              input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    merged = stored;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b])
        merged[8 * b +: 8] = data[8 * b +: 8];
    end
    if (merged < field_low(index))
      return field_low(index);
    if (merged > field_high(index))
      return field_high(index);
    return merged;
  endfunction

  task automatic reset_shadow();
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int f = 0; f < FIELDS; f++)
        config_shadow[c][f] = field_reset(f);
    end
  endtask

  task automatic write_field(input int ctx, input int index, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF);
    apb_write(field_address(ctx, index), data, strobe);
    config_shadow[ctx][index] = field_store(index, config_shadow[ctx][index], data,
                                                strobe);
  endtask

  task automatic check_field(input int ctx, input int index);
    apb_expect(field_address(ctx, index), config_shadow[ctx][index]);
  endtask

  // Writes the fields of the loaded case that differ from the registers
  task automatic apply_config();
    for (int c = 0; c < CONTEXTS; c++) begin
      bit changed;
      changed = 1'b0;
      for (int f = 0; f < FIELDS; f++) begin
        if (field_store(f, 32'h0, config_file[FIELDS * c + f], 4'hF) !== config_shadow[c][f]) begin
          write_field(c, f, config_file[FIELDS * c + f]);
          changed = 1'b1;
        end
      end
      if (changed) begin
        for (int f = 0; f < FIELDS; f++)
          check_field(c, f);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  realtime closed_status_time = 0.0;

  task automatic wait_config_idle();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (polls > 2000) begin
        fail($sformatf("CFG_PENDING stuck at 0x%04h", status[31:16]));
        break;
      end
    end while (status[31:16] != 16'h0000);
  endtask

  task automatic wait_stream_open();
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[1:0] == 2'b11)
        break;
      closed_status_time = $realtime;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("stream not open, STATUS 0x%08h", status));
        break;
      end
    end
  endtask

  task automatic wait_core_ready();
    int waits;
    waits = 0;
    while (s_axis_tready !== 1'b1 && waits < 4000) begin
      @(negedge clk);
      waits++;
    end
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low after the stream opened");
  endtask

  // A snapshot after all traffic: no context busy, model steps, sane cycles
  task automatic check_counters();
    logic [31:0] busy;
    logic [31:0] steps;
    logic [31:0] busy_cycles;
    apb_read(ADDR_SNAPSHOT, busy);
    if (busy[15:0] !== 16'h0000)
      fail($sformatf("CTX_BUSY 0x%04h after every job ended", busy[15:0]));
    for (int k = 0; k < ENGINES; k++) begin
      apb_read(ADDR_STEPS + 12'(8 * k), steps);
      apb_read(ADDR_CYCLES + 12'(8 * k), busy_cycles);
      $display("engine %0d: STEPS %0d (model %0d), CYCLES %0d", k, steps, model_steps[k],
               busy_cycles);
      if (steps_known && steps !== 32'(model_steps[k]))
        fail($sformatf("engine %0d: STEPS %0d, model %0d", k, steps, model_steps[k]));
      if (longint'(busy_cycles) > cycle - release_cycle)
        fail($sformatf("engine %0d: CYCLES %0d exceeds the cycles since reset", k, busy_cycles));
      if (engine_used[k] && busy_cycles == 0)
        fail($sformatf("engine %0d: CYCLES 0 although it had jobs", k));
    end
  endtask

  // ========================================================================
  // Common sequences
  // ========================================================================

  task automatic start_up();
    logic [31:0] id;
    for (int i = 0; i < 5; i++)
      ready_history[i] = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      record_seen[c] = 1'b0;
      last_end[c]    = 0;
      first_beat[c]  = -1;
    end
    for (int k = 0; k < ENGINES; k++)
      last_record[k] = 0;
    clear_core_counts();
    reset_shadow();

    // Both resets together, with both clocks running
    reset_hold  = 48;
    apb_presetn = 1'b0;
    repeat (8) apb_align();
    apb_presetn   = 1'b1;
    apb_checks_on = 1'b1;
    wait (rst_n == 1'b1);
    core_checks_on = 1'b1;
    apb_align();

    apb_read(ADDR_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID 0x%08h", id));
    wait_stream_open();
    wait_config_idle();
    wait_core_ready();
  endtask

  task automatic drain(input string phase);
    while (beats_left() != 0 || beat_held || records_left() != 0)
      @(negedge clk);
    $display("%s: done at cycle %0d", phase, cycle);
  endtask

  // One whole case with its own configuration
  task automatic run_case(input string name, input send_policy_t policy, input bit watch);
    load_case(name);
    apply_config();
    wait_config_idle();
    wait_core_ready();
    set_deadline(case_budget());
    queue_case(16'hFFFF, 1'b0);
    @(negedge clk);
    tready_watch = watch;
    send_policy  = policy;
    drain(name);
    send_policy  = SEND_NONE;
    tready_watch = 1'b0;
  endtask

  // ========================================================================
  // Runs
  // ========================================================================

  task automatic run_workload();
    longint steps_per_kcycle;
    load_case("workload");
    apply_config();
    wait_config_idle();
    wait_core_ready();
    set_deadline(case_budget());
    queue_case(16'hFFFF, 1'b0);
    first_accept = -1;
    @(negedge clk);
    tready_watch = 1'b1;
    send_policy  = SEND_READY;
    drain("workload");
    send_policy  = SEND_NONE;
    tready_watch = 1'b0;

    steps_per_kcycle = -1;
    for (int k = 0; k < ENGINES; k++) begin
      longint span;
      longint rate;
      span = last_record[k] - first_accept;
      if (span < 1)
        span = 1;
      rate = 1000 * model_steps[k] / span;
      $display("engine %0d: %0d steps in %0d cycles", k, model_steps[k], span);
      if (steps_per_kcycle < 0 || rate < steps_per_kcycle)
        steps_per_kcycle = rate;
    end
    $display("FIGURE steps_per_kcycle %0d", steps_per_kcycle);
    check_counters();
  endtask

  task automatic run_backpressure();
    int    closed_cycles;
    int    waits;
    int    served [ENGINES];
    string order_text;

    take_policy = TAKE_RANDOM;
    run_case("reset_after", SEND_READY, 1'b1);

    // Egress held while beats ignore the ready bits, until the south port
    // has stalled on a context without credit
    load_case("stalls");
    apply_config();
    wait_config_idle();
    wait_core_ready();
    set_deadline(case_budget());
    queue_case(16'hFFFF, 1'b0);
    take_policy = TAKE_NONE;
    @(negedge clk);
    send_policy   = SEND_ANY;
    closed_cycles = 0;
    waits         = 0;
    while (closed_cycles < 300 && waits < 20000) begin
      @(negedge clk);
      closed_cycles = s_axis_tready ? 0 : closed_cycles + 1;
      waits++;
    end
    if (closed_cycles < 300)
      fail("the south port never stalled with the egress held");
    $display("stalls: south port stalled at cycle %0d with %0d beats left", cycle, beats_left());

    // Every engine has records waiting, so the merger must rotate over all
    // four. Records merged before the stall leave first and are skipped.
    engine_order.delete();
    order_watch = 1'b1;
    take_policy = TAKE_ALWAYS;
    while (engine_order.size() < 24)
      @(negedge clk);
    order_watch = 1'b0;
    for (int k = 0; k < ENGINES; k++)
      served[k] = 0;
    order_text = "";
    for (int i = 0; i < 24; i++) begin
      order_text = {order_text, $sformatf("%0d", engine_order[i])};
      if (i >= 8)
        served[engine_order[i]]++;
    end
    $display("stalls: engines of the first 24 records after the release: %s", order_text);
    for (int k = 0; k < ENGINES; k++) begin
      if (served[k] != 4)
        fail($sformatf("engine %0d gave %0d of 16 records with every engine waiting", k,
                       served[k]));
    end

    take_policy = TAKE_RANDOM;
    drain("stalls");
    send_policy = SEND_NONE;
    take_policy = TAKE_ALWAYS;
    check_counters();
  endtask

  // Every field below, at and above its limits, then with single strobes
  task automatic register_test();
    logic [31:0] data;
    int          contexts [3] = '{0, 7, 15};
    logic [11:0] unlisted [6] = '{12'h00C, 12'h03C, 12'h060, 12'h0FC, 12'h300, 12'hFFC};

    foreach (contexts[i]) begin
      int c;
      c = contexts[i];
      for (int f = 0; f < FIELDS; f++) begin
        logic [31:0] values [7];
        values[0] = field_low(f) - 1;
        values[1] = field_low(f);
        values[2] = field_high(f);
        values[3] = field_high(f) + 1;
        values[4] = 32'hFFFF_FFFF;
        values[5] = 32'h0001_0000;
        values[6] = 32'h0000_0000;
        foreach (values[v]) begin
          write_field(c, f, values[v]);
          check_field(c, f);
        end
        write_field(c, f, field_high(f) >> 1);
        for (int b = 0; b < 4; b++) begin
          write_field(c, f, 32'h5A5A_5A5A ^ (32'h0F << (8 * b)), 4'(1 << b));
          check_field(c, f);
        end
        write_field(c, f, 32'h0000_0003, 4'h0);
        check_field(c, f);
        write_field(c, f, field_reset(f));
        check_field(c, f);
      end
    end

    // Read-only and unlisted addresses ignore writes
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE);
    foreach (contexts[i]) begin
      int c;
      c = contexts[i];
      apb_write(field_address(c, 7), 32'hFFFF_FFFF);
      apb_expect(field_address(c, 7), 32'h0);
    end
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], 32'hFFFF_FFFF);
      apb_expect(unlisted[i], 32'h0);
    end
    apb_read(ADDR_STATUS, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS 0x%08h after register writes", data));
    wait_config_idle();
  endtask

  task automatic run_extremes();
    register_test();
    run_case("extremes", SEND_READY, 1'b1);
    check_counters();
  endtask

  // A disabled job of 65,024 bytes after the 512 of wrap_a puts wrap_b on
  // the same 16-bit positions. Every head that wrap_a left would then be a
  // valid candidate of wrap_b, unless the sweep has replaced it.
  task automatic run_wrap();
    run_case("wrap_a", SEND_READY, 1'b1);

    write_field(9, 0, 32'h0);
    wait_config_idle();
    set_deadline(64 * 2032 + 40000);
    queue_job(9, 2032, 32);
    @(negedge clk);
    tready_watch = 1'b1;
    send_policy  = SEND_READY;
    drain("disabled 64 KB job");
    send_policy  = SEND_NONE;
    tready_watch = 1'b0;
    write_field(9, 0, 32'h1);
    wait_config_idle();

    run_case("wrap_b", SEND_READY, 1'b1);
    check_counters();
  endtask

  // Context 0 is served first at the limit of the ready rule
  task automatic run_credit();
    priority_context = 0;
    run_case("credit", SEND_LAGGED, 1'b1);
    priority_context = -1;
    $display("credit: %0d beats to context 0 taken while its ready bit was low", lagged_beats);
    if (lagged_beats == 0)
      fail("the ready rule was never used to its limit");
    check_counters();
  endtask

  // Contexts 0 and 1 share banks in engine 0 while context 4 runs alone in
  // engine 1, where its cycles per step are measured. Contexts 11 and 12
  // run one job alone in engines 2 and 3, in walkers 3 and 0, which must
  // take the same time and stay within the same bound.
  task automatic run_conflict();
    real    cycles_per_step;
    longint walker_cycles [2];

    load_case("conflict");
    for (int i = 0; i < beat_total; i++) begin
      if (beat_file[i][267:264] inside {4'd5, 4'd6, 4'd7})
        fail("conflict case: context 4 must be alone in engine 1");
      if (beat_file[i][267:264] inside {4'd8, 4'd9, 4'd10, 4'd13, 4'd14, 4'd15})
        fail("conflict case: contexts 11 and 12 must be alone in engines 2 and 3");
    end
    apply_config();
    wait_config_idle();
    wait_core_ready();
    set_deadline(case_budget());
    queue_case(16'hFFFF, 1'b0);
    @(negedge clk);
    tready_watch = 1'b1;
    send_policy  = SEND_READY;
    drain("conflict");
    send_policy  = SEND_NONE;
    tready_watch = 1'b0;

    cycles_per_step = real'(last_end[4] - first_beat[4]) / real'(step_file[1]);
    $display("context 4: %0d steps in %0d cycles", step_file[1], last_end[4] - first_beat[4]);
    $display("FIGURE cycles_per_step %0.2f", cycles_per_step);
    if (cycles_per_step > 8.0)
      fail($sformatf("%0.2f cycles per step alone, above 8", cycles_per_step));

    walker_cycles[0] = last_end[11] - first_beat[11];
    walker_cycles[1] = last_end[12] - first_beat[12];
    $display("contexts 11 and 12: %0d steps each in %0d and %0d cycles", step_file[2],
             walker_cycles[0], walker_cycles[1]);
    if (step_file[2] != step_file[3])
      fail("conflict case: contexts 11 and 12 must run the same job");
    for (int i = 0; i < 2; i++) begin
      if (walker_cycles[i] > 8 * longint'(step_file[2]))
        fail($sformatf("context %0d: %0d cycles for %0d steps alone, above 8 per step",
                       11 + i, walker_cycles[i], step_file[2]));
    end
    if (100 * (walker_cycles[0] - walker_cycles[1]) > walker_cycles[1] ||
        100 * (walker_cycles[1] - walker_cycles[0]) > walker_cycles[0])
      fail($sformatf("one job alone took %0d cycles in context 11 and %0d in context 12",
                     walker_cycles[0], walker_cycles[1]));
    check_counters();
  endtask

  // Traffic of cfg_a on its own contexts and reset_after on the others
  task automatic queue_mixed(input bit first_job_only, output logic [15:0] cfg_mask,
                             output longint budget);
    load_case("cfg_a");
    apply_config();
    wait_config_idle();
    wait_core_ready();
    cfg_mask = case_contexts();
    budget   = case_budget();
    queue_case(cfg_mask, first_job_only);
    load_case("reset_after");
    budget += case_budget();
    queue_case(~cfg_mask, 1'b0);
  endtask

  // Core reset alone in mid-traffic. The registers keep cfg_a, which the
  // first case after the reset must use.
  task automatic run_core_reset();
    logic [31:0] data;
    logic        error;
    logic [15:0] cfg_mask;
    longint      budget;
    int          queued;

    queue_mixed(1'b0, cfg_mask, budget);
    set_deadline(budget);
    queued = beats_left();
    @(negedge clk);
    send_policy = SEND_READY;
    while (beats_accepted < queued / 3 || records_taken < 100)
      @(negedge clk);

    // Records taken until the reset has acted must still match
    reset_hold = 320;
    wait (rst_n == 1'b0);
    repeat (RESET_GRACE) @(negedge clk);
    closed_watch = 1'b1;
    flush_queues();
    clear_core_counts();
    load_case("cfg_a");
    queue_case(16'hFFFF, 1'b0);
    $display("core reset at cycle %0d after %0d beats and %0d records", cycle, beats_accepted,
             records_taken);

    // Core status reads fail while the core is in reset
    apb_align();
    apb_access(1'b0, ADDR_SNAPSHOT, 32'h0, 4'h0, data, error);
    if (error !== 1'b1 || data !== 32'h0)
      fail($sformatf("SNAPSHOT in core reset: pslverr %b data 0x%08h", error, data));
    apb_access(1'b0, ADDR_STEPS, 32'h0, 4'h0, data, error);
    if (error !== 1'b1 || data !== 32'h0)
      fail($sformatf("STEPS(0) in core reset: pslverr %b data 0x%08h", error, data));
    apb_access(1'b0, ADDR_CYCLES + 12'(8 * 3), 32'h0, 4'h0, data, error);
    if (error !== 1'b1 || data !== 32'h0)
      fail($sformatf("CYCLES(3) in core reset: pslverr %b data 0x%08h", error, data));
    apb_read(ADDR_STATUS, data);
    if (data[1:0] !== 2'b00)
      fail($sformatf("STATUS 0x%08h during core reset", data));

    // Writes complete during the reset, and the last value is sent
    write_field(2, 3, 32'd5);
    write_field(2, 3, config_file[FIELDS * 2 + 3]);
    if (rst_n !== 1'b0)
      fail("core reset ended before the APB checks");

    // The driver offers a beat in the first cycle after release
    wait (rst_n == 1'b1);
    apb_align();
    apb_expect(field_address(2, 1), config_shadow[2][1]);
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int f = 0; f < FIELDS; f++)
        check_field(c, f);
    end
    wait_stream_open();
    repeat (64) begin
      if (closed_watch)
        @(negedge clk);
    end
    if (closed_watch)
      fail("STATUS shows the stream open while the ports stay closed");
    else if (open_time < closed_status_time - 40.0)
      fail("a stream port opened well before STATUS showed the stream open");
    wait_config_idle();
    wait_core_ready();
    set_deadline(case_budget());
    tready_watch = 1'b1;
    drain("cfg_a after the core reset");
    send_policy  = SEND_NONE;
    tready_watch = 1'b0;

    run_case("reset_after", SEND_READY, 1'b1);
    check_counters();
  endtask

  // APB reset alone while the first jobs of cfg_a run, then again while an
  // update of context 2 is crossing to the core
  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] steps_before;
    logic [31:0] steps;
    logic [15:0] cfg_mask;
    longint      budget;
    bit          running;

    queue_mixed(1'b1, cfg_mask, budget);
    if (!cfg_mask[2])
      fail("case cfg_a must have a job on context 2");
    set_deadline(budget);
    @(negedge clk);
    tready_watch = 1'b1;
    send_policy  = SEND_READY;

    // A job has started once its context has given a record
    do begin
      @(negedge clk);
      running = 1'b1;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (cfg_mask[c] && !record_seen[c])
          running = 1'b0;
      end
    end while (!running);
    if (records_left() == 0)
      fail("cfg_a jobs ended before the APB reset");

    apb_align();
    apb_presetn = 1'b0;
    repeat (8) apb_align();
    apb_presetn = 1'b1;
    reset_shadow();

    // First access after the reset. The running job of context 2 keeps its
    // enable, and its next job must be discarded.
    write_field(2, 0, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE);
    $display("APB reset ended at cycle %0d with %0d records left", cycle, records_left());

    for (int c = 0; c < CONTEXTS; c++) begin
      for (int f = 0; f < FIELDS; f++)
        check_field(c, f);
    end
    apb_read(ADDR_STATUS, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS 0x%08h after an APB reset", data));
    drain("traffic across the APB reset");
    send_policy  = SEND_NONE;
    tready_watch = 1'b0;
    wait_config_idle();

    // Disabled job: only its job-end record, and no step counted
    apb_read(ADDR_SNAPSHOT, data);
    apb_read(ADDR_STEPS, steps_before);
    queue_job(2, 8, 32);
    @(negedge clk);
    send_policy = SEND_READY;
    drain("disabled job on context 2");
    send_policy = SEND_NONE;
    apb_read(ADDR_SNAPSHOT, data);
    apb_read(ADDR_STEPS, steps);
    if (steps !== steps_before)
      fail($sformatf("STEPS(0) went from %0d to %0d over a disabled job", steps_before, steps));

    // The reset falls while the update is crossing. The core must end up
    // with the reset values, which reset_after checks on context 2.
    write_field(2, 2, 32'd1);
    apb_presetn = 1'b0;
    repeat (8) apb_align();
    apb_presetn = 1'b1;
    reset_shadow();
    for (int f = 0; f < FIELDS; f++)
      check_field(2, f);
    apb_read(ADDR_STATUS, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS 0x%08h after an APB reset", data));
    wait_config_idle();

    // The next jobs take the reset values
    load_case("reset_after");
    for (int i = 0; i < CONTEXTS * FIELDS; i++) begin
      if (config_file[i] !== field_reset(i % FIELDS))
        fail("case reset_after does not use the reset configuration");
    end
    set_deadline(case_budget());
    queue_case(16'hFFFF, 1'b0);
    @(negedge clk);
    tready_watch = 1'b1;
    send_policy  = SEND_READY;
    drain("reset_after");
    send_policy  = SEND_NONE;
    tready_watch = 1'b0;
    check_counters();
  endtask

  task automatic run_disabled_and_cfg();
    logic [31:0] busy;
    logic [31:0] steps;
    longint      start;
    int          waits;

    // A disabled job sent regardless of credit stalls the stream until the
    // walker has discarded enough of it
    write_field(5, 0, 32'h0);
    wait_config_idle();
    set_deadline(100000);
    queue_job(5, 40, 17);
    @(negedge clk);
    send_policy = SEND_ANY;
    drain("disabled job");
    send_policy = SEND_NONE;
    waits = 0;
    while (!s_axis_ctx_ready[5] && waits < 2000) begin
      @(negedge clk);
      waits++;
    end
    if (!s_axis_ctx_ready[5])
      fail("credit of the disabled job not returned");
    apb_read(ADDR_SNAPSHOT, busy);
    apb_read(ADDR_STEPS + 12'(8 * 1), steps);
    if (busy[15:0] !== 16'h0 || steps !== 32'h0)
      fail($sformatf("disabled job: CTX_BUSY 0x%04h STEPS %0d", busy[15:0], steps));
    write_field(5, 0, 32'h1);
    wait_config_idle();

    // A three-byte job gives only its job-end record
    first_beat[5] = -1;
    queue_job(5, 1, 3);
    @(negedge clk);
    send_policy = SEND_READY;
    drain("three-byte job");
    send_policy = SEND_NONE;
    $display("FIGURE short_job_latency %0d", last_end[5] - first_beat[5]);

    // Configuration written while idle applies to the next job. Meanwhile
    // the enable of context 4 is cleared while its first job runs, so the
    // second job, whose first bytes the walker has already fetched, is
    // discarded. The third job runs enabled again, beside cfg_b.
    load_case("enable_switch");
    apply_config();
    wait_config_idle();
    queue_jobs(4, 0, 2);
    model_steps[1] += step_file[1];
    record_seen[4] = 1'b0;
    fork
      run_case("cfg_a", SEND_READY, 1'b1);
      begin
        wait (record_seen[4]);
        write_field(4, 0, 32'h0);
        wait_config_idle();
        $display("enable of context 4 cleared at cycle %0d with %0d records left", cycle,
                 expect_queue[4].size());
        if (expect_queue[4].size() < 10)
          fail($sformatf("only %0d records of context 4 left when its enable was cleared",
                         expect_queue[4].size()));
      end
    join
    write_field(4, 0, 32'h1);
    wait_config_idle();
    load_case("enable_switch");
    queue_jobs(4, 2, 1);
    run_case("cfg_b", SEND_READY, 1'b1);
    check_counters();
  endtask

  // ========================================================================
  // Main sequence
  // ========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, core period %0.4f ns", test_name, core_period_ns);
    start_up();

    case (test_name)
      "workload":         run_workload();
      "short_jobs":       begin run_case("short_jobs", SEND_READY, 1'b1); check_counters(); end
      "repeats":          begin run_case("repeats", SEND_READY, 1'b1); check_counters(); end
      "extremes":         run_extremes();
      "long_job":         begin run_case("long_job", SEND_READY, 1'b1); check_counters(); end
      "wrap":             run_wrap();
      "credit":           run_credit();
      "core_reset":       run_core_reset();
      "apb_reset":        run_apb_reset();
      "backpressure":     run_backpressure();
      "conflict":         run_conflict();
      "disabled_and_cfg": run_disabled_and_cfg();
      default:            fail($sformatf("unknown run %s", test_name));
    endcase

    repeat (20) @(negedge clk);
    if (records_left() != 0)
      fail($sformatf("%0d expected records never arrived", records_left()));
    $display("%0d beats, %0d records, %0d cycles", beats_accepted, records_taken, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
