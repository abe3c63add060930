// ==========================================================================
// mf_walker.sv : context walker of the match-finder engine
// ==========================================================================

module mf_walker #(
  parameter int         COMPARE_BYTES = 16,
  parameter logic [1:0] CONTEXT       = 2'd0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Configuration of the context
  input  logic                         cfg_enable,
  input  logic [12:0]                  cfg_window,
  input  logic [4:0]                   cfg_depth,
  input  logic [6:0]                   cfg_target,
  input  logic [12:0]                  cfg_rep0,
  input  logic [12:0]                  cfg_rep1,
  input  logic [12:0]                  cfg_rep2,

  // Stager
  input  logic [15:0]                  wr_pos,
  input  logic                         je_valid,
  input  logic [15:0]                  je_pos,
  input  logic                         je_empty,
  output logic                         je_pop,
  output logic                         free,
  output logic                         hq_valid,
  input  logic                         hq_ready,
  output logic [15:0]                  hq_pos,
  output logic [31:0]                  hq_bytes,
  input  logic                         hs_valid,
  input  logic [15:0]                  hs_head,

  // Bank request
  output logic                         request,
  output logic [7:0]                   hist_mask,
  output logic [5:0]                   hist_row,
  output logic [5:0]                   hist_next_row,
  output logic [2:0]                   hist_first_bank,
  output logic [3:0]                   hist_offset,
  output logic [7:0]                   link_read_mask,
  output logic [5:0]                   link_read_row,
  output logic [7:0]                   link_write_mask,
  output logic [5:0]                   link_write_row,
  output logic [127:0]                 link_write_data,
  input  logic                         grant,
  input  logic [COMPARE_BYTES*8-1:0]   return_hist,
  input  logic [127:0]                 return_link,

  // Records
  output logic                         rec_valid,
  input  logic                         rec_ready,
  output logic [255:0]                 rec_data,
  output logic                         rec_last,

  // Status
  output logic                         step,
  output logic                         busy
);

  localparam int LANES = COMPARE_BYTES;

  typedef enum logic [4:0] {
    IDLE,
    DISABLED,
    POS_NEXT,
    POS_WAIT,
    SETUP,
    NEXT_REP,
    ISSUE,
    WAIT,
    POS_DONE,
    JOB_END,
    JUMP
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Job state
  // --------------------------------------------------------------------------

  logic [15:0] position;
  logic [31:0] job_offset;
  logic [12:0] since_start;
  logic [15:0] parse_point;
  logic [2:0][12:0] rep;
  logic [12:0] job_window;
  logic [4:0]  job_depth;
  logic [6:0]  job_target;
  logic [15:0] jump_target;
  logic        job_start;
  logic        job_enabled;

  // Buffer fill and head request pointers
  logic [15:0] fill_request;
  logic [15:0] fill_pointer;
  logic [15:0] head_position;
  logic [2:0]  head_count;

  // Distances registered every cycle
  logic [15:0] fill_ahead;
  logic [15:0] request_ahead;
  logic [15:0] end_ahead;
  logic        end_known;
  logic [15:0] head_fill_ahead;
  logic [15:0] head_end_ahead;

  always_ff @(posedge clk) begin
    fill_ahead      <= fill_pointer - position;
    request_ahead   <= fill_request - position;
    end_ahead       <= je_pos - position;
    end_known       <= je_valid;
    head_fill_ahead <= fill_pointer - head_position;
    head_end_ahead  <= je_pos - head_position;
  end

  logic [6:0] length_needed;

  assign length_needed = (end_known && end_ahead < 16'(job_target)) ? end_ahead[6:0] : job_target;

  // --------------------------------------------------------------------------
  // Position state
  // --------------------------------------------------------------------------

  logic [6:0]       length_limit;
  logic [10:0]      limit_tree;
  logic [2:0][15:0] rep_candidate;
  logic [2:0]       rep_pending;
  logic [15:0]      head_candidate;
  logic [15:0]      head_distance;
  logic             tree_pending;

  // Record, kept until the packer takes it
  logic             record_fresh;
  logic [2:0]       pair_count;
  logic [6:0][23:0] pairs;
  logic [6:0]       best_length;
  logic [12:0]      best_offset;
  logic [1:0]       best_code;
  logic [31:0]      rec_position;
  logic             rec_end;

  // Open pointers and their link words
  logic [6:0]   length_smaller;
  logic [6:0]   length_larger;
  logic [4:0]   depth_count;
  logic [8:0]   smaller_address;
  logic [2:0]   smaller_half;
  logic [127:0] smaller_word;
  logic [8:0]   larger_address;
  logic [2:0]   larger_half;
  logic [127:0] larger_word;
  logic         same_smaller_larger;

  // Step to issue next, and the steps in flight. Code 0 is a tree node and
  // codes 1 to 3 are the repeat tests.
  logic             step_link_read;
  logic [15:0]      step_candidate;
  logic [6:0]       step_length;
  logic [1:0]       step_code;
  logic [12:0]      tree_offset;
  logic [3:0]       issued;
  logic             continuing;
  logic             tree_walk;
  logic [3:0][1:0]  flight_code;
  logic [2:0]       flight_count;
  logic [2:0]       squash_count;
  logic [6:0]       step_count;
  logic             step_last;
  logic [LANES-1:0] step_beyond;
  logic             candidate_same_smaller;
  logic             candidate_same_larger;

  // Link word of the position still being read
  logic group_pending;

  // Writes that close a walk, sent while the next position starts
  logic         null_smaller_due;
  logic         null_larger_due;
  logic [15:0]  null_link;
  logic         closing;

  // Link write waiting for the request port
  logic         write_pending;
  logic [8:0]   write_address;
  logic [127:0] write_data;

  // --------------------------------------------------------------------------
  // Request port
  // --------------------------------------------------------------------------

  logic       request_step;
  logic       request_fill;
  logic       request_link;
  logic       request_group;
  logic [6:0] request_fill_index;
  logic       port_free;

  // A new request is loaded the cycle after a grant, which keeps the grant
  // out of the wide load enables. Only the narrow closing writes follow a
  // grant in the same cycle.
  logic write_port_free;

  assign port_free       = ~request;
  assign write_port_free = ~request | grant;

  // Window address of a step or a fill
  logic        load_step;
  logic        load_write;
  logic        load_fill;
  logic        load_group;
  logic [12:0] window_address;
  logic [5:0]  window_next_row;
  logic [7:0]  window_mask;

  always_comb begin
    logic [1:0]  span;
    logic [7:0]  words;
    logic [15:0] spread;
    if (load_step) begin
      window_address  = step_candidate[12:0] + 13'(step_length);
      window_next_row = 6'((step_candidate[12:0] + 13'(step_length) + 13'd128) >> 7);
    end else begin
      window_address  = fill_request[12:0];
      window_next_row = fill_request[12:7] + 6'd1;
    end
    span   = 2'((6'(window_address[3:0]) + 6'(LANES - 1)) >> 4);
    case (span)
      2'd0:    words = 8'b0000_0001;
      2'd1:    words = 8'b0000_0011;
      default: words = 8'b0000_0111;
    endcase
    spread = {8'b0, words} << window_address[6:4];
    window_mask = spread[7:0] | spread[15:8];
  end

  // Step length and count
  logic [6:0]       rest;
  logic [6:0]       count;
  logic [LANES-1:0] beyond;

  always_comb begin
    rest  = length_limit - step_length;
    count = (rest > 7'(LANES)) ? 7'(LANES) : rest;
    for (int i = 0; i < LANES; i++)
      beyond[i] = 7'(i) >= count;
  end

  // --------------------------------------------------------------------------
  // Return pipeline
  // --------------------------------------------------------------------------

  logic       grant_step;
  logic       grant_fill;
  logic       grant_link;
  logic       grant_group;
  logic [6:0] grant_fill_index;
  logic       read_step;
  logic       read_fill;
  logic       read_link;
  logic       read_group;
  logic [6:0] read_fill_index;
  logic       compare_valid;
  logic       order_valid;
  logic       decide_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_step    <= 1'b0;
      grant_fill    <= 1'b0;
      grant_link    <= 1'b0;
      grant_group   <= 1'b0;
      read_step     <= 1'b0;
      read_fill     <= 1'b0;
      read_link     <= 1'b0;
      read_group    <= 1'b0;
      compare_valid <= 1'b0;
      order_valid   <= 1'b0;
      decide_valid  <= 1'b0;
    end else begin
      grant_step    <= request & grant & request_step;
      grant_fill    <= request & grant & request_fill;
      grant_link    <= request & grant & request_link;
      grant_group   <= request & grant & request_group;
      read_step     <= grant_step;
      read_fill     <= grant_fill;
      read_link     <= grant_link;
      read_group    <= grant_group;
      compare_valid <= read_step;
      order_valid   <= compare_valid;
      decide_valid  <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_fill_index <= request_fill_index;
    read_fill_index  <= grant_fill_index;
  end

  logic         link_clk;
  logic [127:0] link_word;
  logic         forward_write;

  mf_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (read_link | forward_write),
    .test_mode (test_mode),
    .gated_clk (link_clk)
  );

  // Links of the candidate, taken from its word as it arrives
  logic [127:0] link_source;
  logic [15:0]  link_smaller;
  logic [15:0]  link_larger;

  assign link_source = forward_write ? write_data : return_link;

  always_ff @(posedge link_clk) begin
    link_word    <= link_source;
    link_smaller <= link_source[32*step_candidate[1:0] +: 16];
    link_larger  <= link_source[32*step_candidate[1:0] + 16 +: 16];
  end

  // Distances of the links
  logic [15:0] distance_smaller;
  logic [15:0] distance_larger;
  logic        valid_smaller;
  logic        valid_larger;

  always_ff @(posedge clk) begin
    distance_smaller <= position - link_smaller;
    distance_larger  <= position - link_larger;
    valid_smaller    <= distance_smaller != 16'd0 && distance_smaller[15:11] == 5'd0
                        && distance_smaller[10:0] <= limit_tree;
    valid_larger     <= distance_larger != 16'd0 && distance_larger[15:11] == 5'd0
                        && distance_larger[10:0] <= limit_tree;
  end

  // --------------------------------------------------------------------------
  // Compare datapath
  // --------------------------------------------------------------------------

  logic        extract_start;
  logic        extract_head;
  logic [6:0]  extract_index;
  logic [31:0] head_bytes;
  logic [6:0]  new_length;
  logic        all_match;
  logic        smaller;

  mf_compare #(
    .COMPARE_BYTES (COMPARE_BYTES)
  ) u_compare (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .return_bytes   (return_hist),
    .fill_load      (read_fill),
    .fill_index     (read_fill_index),
    .candidate_load (read_step),
    .extract_start  (extract_start),
    .extract_head   (extract_head),
    .extract_index  (extract_index),
    .head_bytes     (head_bytes),
    .step_length    (step_length),
    .step_count     (step_count),
    .step_beyond    (step_beyond),
    .new_length     (new_length),
    .all_match      (all_match),
    .smaller        (smaller)
  );

  // --------------------------------------------------------------------------
  // Head requests
  // --------------------------------------------------------------------------

  logic             job_running;
  logic             head_extracting;
  logic             head_start;
  logic [3:0][15:0] head_fifo;
  logic [1:0]       head_read;
  logic [1:0]       head_write;
  logic [2:0]       head_stored;
  logic             head_pop;

  assign job_running = state != IDLE && state != DISABLED && state != JOB_END && state != JUMP;

  assign head_start = job_running & ~load_step & ~head_extracting & ~hq_valid
                      & (head_count != 3'd4)
                      & (head_fill_ahead >= 16'd4) & (head_fill_ahead[15] == 1'b0)
                      & (~end_known | (head_end_ahead >= 16'd4));

  assign extract_start = load_step | head_start;
  assign extract_head  = ~load_step;
  assign extract_index = load_step ? 7'(position[6:0] + step_length) : head_position[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_extracting <= 1'b0;
      hq_valid        <= 1'b0;
    end else begin
      head_extracting <= head_start;
      if (head_extracting)
        hq_valid <= 1'b1;
      else if (hq_ready)
        hq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_start)
      hq_pos <= head_position;
  end

  assign hq_bytes = head_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write  <= 2'd0;
      head_read   <= 2'd0;
      head_stored <= 3'd0;
    end else begin
      if (hs_valid)
        head_write <= head_write + 2'd1;
      if (head_pop)
        head_read <= head_read + 2'd1;
      head_stored <= head_stored + 3'(hs_valid) - 3'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (hs_valid)
      head_fifo[head_write] <= hs_head;
  end

  // Candidates of the position, also registered every cycle. The position
  // and the repeat offsets hold still for a whole position, and they change
  // at least two cycles before the next one starts.
  logic [15:0] head_ahead;

  always_ff @(posedge clk) begin
    head_ahead <= position - head_fifo[head_read];
    for (int k = 0; k < 3; k++)
      rep_candidate[k] <= position - 16'(rep[k]);
  end

  // --------------------------------------------------------------------------
  // Buffer fill
  // --------------------------------------------------------------------------

  logic fill_allowed;
  logic fill_issued;

  assign fill_allowed = state != DISABLED && state != JOB_END && state != JUMP
                        && ~fill_issued && fill_request != wr_pos
                        && request_ahead[15] == 1'b0 && request_ahead <= 16'(128 - LANES);

  // Fills keep out of the cycles just before a step issues
  assign load_fill = fill_allowed & port_free & ~load_step & ~load_write & ~load_group
                     & ~order_valid & ~decide_valid & (state != ISSUE);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_issued <= 1'b0;
    else
      fill_issued <= load_fill;
  end

  // --------------------------------------------------------------------------
  // Link word update
  // --------------------------------------------------------------------------

  // One insertion serves the re-link at a decision and the nulls at the end
  logic         insert_larger;
  logic         insert_null;
  logic [127:0] insert_base;
  logic [15:0]  insert_value;
  logic [2:0]   insert_half;
  logic         insert_both;
  logic [127:0] inserted;

  assign insert_base  = insert_larger ? larger_word : smaller_word;
  assign insert_value = insert_null ? null_link : step_candidate;
  assign insert_half  = insert_larger ? larger_half : smaller_half;
  assign insert_both  = insert_null & ~insert_larger & same_smaller_larger;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      if (3'(h) == insert_half)
        inserted[16*h +: 16] = insert_value;
      else if (insert_both && 3'(h) == larger_half)
        inserted[16*h +: 16] = null_link;
      else
        inserted[16*h +: 16] = insert_base[16*h +: 16];
    end
  end

  assign insert_null   = null_smaller_due | null_larger_due;
  assign insert_larger = insert_null ? ~null_smaller_due : ~smaller;

  // --------------------------------------------------------------------------
  // Next repeat test or first tree node
  // --------------------------------------------------------------------------

  // The repeat tests and the first tree node do not depend on each other, so
  // they are issued back to back and their results taken in order.
  logic        head_valid;
  logic [1:0]  decide_code;
  logic [3:0]  decide_bit;
  logic [3:0]  step_bit;
  logic [3:0]  choice_open;
  logic        choice_found;
  logic [1:0]  choice_code;
  logic [15:0] choice_candidate;

  assign head_valid  = head_distance != 16'd0 && head_distance[15:11] == 5'd0
                       && head_distance[10:0] <= limit_tree;
  assign decide_code = flight_code[0];
  assign decide_bit  = (decide_code == 2'd0) ? 4'b1000 : 4'(4'd1 << (decide_code - 2'd1));
  assign step_bit    = (step_code == 2'd0) ? 4'b1000 : 4'(4'd1 << (step_code - 2'd1));

  always_comb begin
    if (state == NEXT_REP)
      choice_open = {head_valid, rep_pending};
    else if (state == ISSUE)
      choice_open = {tree_pending, rep_pending} & ~issued & ~step_bit;
    else
      choice_open = {tree_pending, rep_pending} & ~decide_bit;
    choice_found     = |choice_open;
    choice_code      = 2'd0;
    choice_candidate = head_candidate;
    if (choice_open[0]) begin
      choice_code      = 2'd1;
      choice_candidate = rep_candidate[0];
    end else if (choice_open[1]) begin
      choice_code      = 2'd2;
      choice_candidate = rep_candidate[1];
    end else if (choice_open[2]) begin
      choice_code      = 2'd3;
      choice_candidate = rep_candidate[2];
    end
  end

  // Codes of the steps in flight, oldest first
  logic [2:0] younger;

  assign younger = flight_count - 3'd1 + 3'(load_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_count <= 3'd0;
    end else begin
      flight_count <= flight_count + 3'(load_step) - 3'(decide_valid);
      if (decide_valid)
        for (int i = 0; i < 3; i++)
          flight_code[i] <= flight_code[i + 1];
      if (load_step)
        flight_code[2'(flight_count - 3'(decide_valid))] <= step_code;
    end
  end

  // --------------------------------------------------------------------------
  // Decide
  // --------------------------------------------------------------------------

  logic reached;
  logic qualifies;
  logic continues;

  assign reached   = all_match & step_last;
  assign continues = all_match & ~step_last;
  assign qualifies = ~continues && new_length >= 7'd4 && new_length > best_length;

  // A step whose link word is the one being written takes the word from the
  // write instead of reading it, because the write reaches the macro only
  // after the read. Other words of the same bank go in one request.
  assign forward_write = load_step & write_pending & step_link_read
                         & (write_address == step_candidate[10:2]);

  // The first request of a position waits until the packer has the record
  logic record_hold;

  assign record_hold = record_fresh & rec_valid;

  // Closing writes in order: the last re-link, the smaller null, the larger
  logic walking;
  logic load_pending;
  logic load_null_smaller;
  logic load_null_larger;

  assign walking           = state == NEXT_REP || state == ISSUE || state == WAIT;
  assign closing           = write_pending | null_smaller_due | null_larger_due;
  assign load_pending      = write_port_free & ~walking & write_pending;
  assign load_null_smaller = write_port_free & ~walking & ~write_pending & null_smaller_due & ~group_pending;
  assign load_null_larger  = write_port_free & ~walking & ~write_pending & ~null_smaller_due & null_larger_due;

  always_comb begin
    load_step  = 1'b0;
    load_write = load_pending | load_null_smaller | load_null_larger;
    load_group = 1'b0;
    case (state)
      SETUP:   load_group = port_free & ~closing;
      ISSUE:   load_step  = port_free & ~record_hold;
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (load_step | load_write | load_fill | load_group)
      request <= 1'b1;
    else if (grant)
      request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_step | load_write | load_fill | load_group) begin
      request_step       <= load_step;
      request_fill       <= load_fill;
      request_link       <= load_step & step_link_read & ~forward_write;
      request_group      <= load_group;
      request_fill_index <= fill_request[6:0];
      hist_mask          <= (load_step | load_fill) ? window_mask : 8'b0;
      hist_row           <= window_address[12:7];
      hist_next_row      <= window_next_row;
      hist_first_bank    <= window_address[6:4];
      hist_offset        <= window_address[3:0];
      if (load_group) begin
        link_read_mask   <= 8'(8'd1 << position[4:2]);
        link_read_row    <= position[10:5];
      end else begin
        link_read_mask   <= (load_step & step_link_read & ~forward_write)
                            ? 8'(8'd1 << step_candidate[4:2]) : 8'b0;
        link_read_row    <= step_candidate[10:5];
      end
      link_write_mask    <= 8'b0;
      if (load_null_smaller) begin
        link_write_mask <= 8'(8'd1 << smaller_address[2:0]);
        link_write_row  <= smaller_address[8:3];
      end else if (load_null_larger) begin
        link_write_mask <= 8'(8'd1 << larger_address[2:0]);
        link_write_row  <= larger_address[8:3];
      end else begin
        if ((load_step | load_write) & write_pending)
          link_write_mask <= 8'(8'd1 << write_address[2:0]);
        link_write_row  <= write_address[8:3];
      end
    end
  end

  // Write data of the request
  logic end_write;
  logic request_data_clk;

  assign end_write = load_null_smaller | load_null_larger;

  mf_clock_gate u_request_data_gate (
    .clk       (clk),
    .enable    ((load_step | load_write) & (write_pending | end_write)),
    .test_mode (test_mode),
    .gated_clk (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    link_write_data <= end_write ? inserted : write_data;
  end

  // Step parameters registered with the request
  always_ff @(posedge clk) begin
    if (load_step) begin
      step_count             <= count;
      step_last              <= rest <= 7'(LANES);
      step_beyond            <= beyond;
      candidate_same_smaller <= step_candidate[10:2] == smaller_address;
      candidate_same_larger  <= step_candidate[10:2] == larger_address;
    end
  end

  // --------------------------------------------------------------------------
  // Open link words
  // --------------------------------------------------------------------------

  logic decide_link;
  logic smaller_load;
  logic larger_load;
  logic smaller_clk;
  logic larger_clk;
  logic write_clk;

  assign decide_link  = decide_valid & (squash_count == 3'd0) & (decide_code == 2'd0) & ~all_match;
  assign smaller_load = read_group | (decide_link & (smaller | same_smaller_larger));
  assign larger_load  = read_group | (decide_link & (~smaller | same_smaller_larger));

  mf_clock_gate u_smaller_gate (
    .clk       (clk),
    .enable    (smaller_load),
    .test_mode (test_mode),
    .gated_clk (smaller_clk)
  );

  mf_clock_gate u_larger_gate (
    .clk       (clk),
    .enable    (larger_load),
    .test_mode (test_mode),
    .gated_clk (larger_clk)
  );

  mf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (decide_link),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // The word that took the candidate moves on to the candidate's word
  always_ff @(posedge smaller_clk) begin
    if (read_group)
      smaller_word <= return_link;
    else if (smaller && !candidate_same_smaller)
      smaller_word <= link_word;
    else
      smaller_word <= inserted;
  end

  always_ff @(posedge larger_clk) begin
    if (read_group)
      larger_word <= return_link;
    else if (!smaller && !candidate_same_larger)
      larger_word <= link_word;
    else
      larger_word <= inserted;
  end

  always_ff @(posedge write_clk) begin
    write_data <= inserted;
  end

  // --------------------------------------------------------------------------
  // Record pairs
  // --------------------------------------------------------------------------

  logic [12:0] decide_offset;
  logic [15:0] decide_candidate;
  logic [23:0] new_pair;

  always_comb begin
    case (decide_code)
      2'd1:    decide_offset = rep[0];
      2'd2:    decide_offset = rep[1];
      2'd3:    decide_offset = rep[2];
      default: decide_offset = tree_offset;
    endcase
    case (decide_code)
      2'd2:    decide_candidate = rep_candidate[1];
      2'd3:    decide_candidate = rep_candidate[2];
      default: decide_candidate = rep_candidate[0];
    endcase
  end

  assign new_pair = {1'b0, decide_code, decide_offset, 1'b0, new_length};

  logic job_end_ready;
  logic record_clear;
  logic record_push;
  logic pairs_clk;

  // The job-end record waits until the last request and fill have left
  assign job_end_ready = state == JOB_END && !rec_valid && !request && !closing
                         && !grant_fill && !read_fill;
  assign record_clear  = (load_step & record_fresh) | job_end_ready;
  assign record_push   = decide_valid & (squash_count == 3'd0) & qualifies;

  mf_clock_gate u_pairs_gate (
    .clk       (clk),
    .enable    (record_clear | record_push),
    .test_mode (test_mode),
    .gated_clk (pairs_clk)
  );

  always_ff @(posedge pairs_clk) begin
    if (record_clear) begin
      pairs <= '0;
    end else if (pair_count == 3'd7) begin
      for (int i = 0; i < 6; i++)
        pairs[i] <= pairs[i + 1];
      pairs[6] <= new_pair;
    end else begin
      pairs[pair_count] <= new_pair;
    end
  end

  // --------------------------------------------------------------------------
  // Walker control
  // --------------------------------------------------------------------------

  logic [6:0]  other_length;
  logic [6:0]  next_length;

  assign other_length = smaller ? length_larger : length_smaller;
  assign next_length  = (new_length < other_length) ? new_length : other_length;

  assign head_pop = load_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      position         <= 16'd0;
      fill_request     <= 16'd0;
      fill_pointer     <= 16'd0;
      head_position    <= 16'd0;
      head_count       <= 3'd0;
      write_pending    <= 1'b0;
      group_pending    <= 1'b0;
      squash_count     <= 3'd0;
      null_smaller_due <= 1'b0;
      null_larger_due  <= 1'b0;
      record_fresh     <= 1'b0;
      rec_valid        <= 1'b0;
      free             <= 1'b0;
      je_pop           <= 1'b0;
      step             <= 1'b0;
      pair_count       <= 3'd0;
    end else begin
      free   <= 1'b0;
      je_pop <= 1'b0;
      step   <= 1'b0;

      if (rec_valid && rec_ready)
        rec_valid <= 1'b0;

      // Buffer fill pointers
      if (load_fill)
        fill_request <= fill_request + 16'(LANES);
      if (read_fill)
        fill_pointer <= fill_pointer + 16'(LANES);

      // Head requests in flight
      if (head_start)
        head_position <= head_position + 16'd1;
      head_count <= head_count + 3'(head_start) - 3'(head_pop);

      // Link word of the position
      if (load_group)
        group_pending <= 1'b1;
      if (read_group)
        group_pending <= 1'b0;

      // Pending link write leaves with the next request
      if ((load_step | load_write) && !end_write)
        write_pending <= 1'b0;
      if (load_null_smaller)
        null_smaller_due <= 1'b0;
      if (load_null_larger)
        null_larger_due <= 1'b0;

      // Record of the previous position is taken, so this one starts empty
      if (load_step && record_fresh) begin
        record_fresh <= 1'b0;
        pair_count   <= 3'd0;
        rec_end      <= 1'b0;
      end

      case (state)

        // Job start
        IDLE: begin
          if (wr_pos != position) begin
            job_window  <= cfg_window;
            job_depth   <= cfg_depth;
            job_target  <= cfg_target;
            rep[0]      <= cfg_rep0;
            rep[1]      <= cfg_rep1;
            rep[2]      <= cfg_rep2;
            job_offset  <= 32'd0;
            job_start   <= 1'b1;
            since_start <= 13'd0;
            parse_point <= position;
            job_enabled <= cfg_enable;
            state       <= cfg_enable ? POS_NEXT : DISABLED;
          end
        end

        // Disabled job: free beats as they arrive
        DISABLED: begin
          if (je_valid) begin
            state <= JOB_END;
          end else if (wr_pos != position) begin
            position   <= position + 16'd32;
            job_offset <= job_offset + 32'd32;
            job_start  <= 1'b0;
            free       <= 1'b1;
          end
        end

        POS_NEXT: state <= POS_WAIT;

        POS_WAIT: begin
          if (end_known && end_ahead < 16'd4)
            state <= JOB_END;
          else if (head_stored != 3'd0 && fill_ahead[15] == 1'b0 && fill_ahead >= 16'(length_needed))
            state <= SETUP;
        end

        // Position start, with the read of its link word
        SETUP: begin
          if (load_group) begin
            length_limit     <= length_needed;
            limit_tree       <= (job_window < since_start)
                                ? ((job_window > 13'd2047) ? 11'd2047 : job_window[10:0])
                                : ((since_start > 13'd2047) ? 11'd2047 : since_start[10:0]);
            for (int k = 0; k < 3; k++)
              rep_pending[k] <= rep[k] <= job_window && rep[k] <= since_start;
            head_candidate   <= head_fifo[head_read];
            head_distance    <= head_ahead;
            record_fresh     <= 1'b1;
            best_length      <= 7'd0;
            length_smaller   <= 7'd0;
            length_larger    <= 7'd0;
            depth_count      <= 5'd0;
            smaller_address  <= position[10:2];
            larger_address   <= position[10:2];
            smaller_half     <= {position[1:0], 1'b0};
            larger_half      <= {position[1:0], 1'b1};
            same_smaller_larger <= 1'b1;
            state            <= NEXT_REP;
          end
        end

        // First repeat test, or the first tree node
        NEXT_REP: begin
          tree_pending   <= head_valid;
          tree_offset    <= 13'(head_distance[10:0]);
          issued         <= 4'b0;
          continuing     <= 1'b0;
          tree_walk      <= 1'b0;
          step_length    <= 7'd0;
          step_candidate <= choice_candidate;
          step_code      <= choice_code;
          step_link_read <= choice_code == 2'd0;
          state          <= choice_found ? ISSUE : POS_DONE;
        end

        // A burst issues every independent step, a continued compare or a
        // tree node issues alone
        ISSUE: begin
          if (load_step) begin
            if (continuing || tree_walk) begin
              state <= WAIT;
            end else begin
              issued <= issued | step_bit;
              if (choice_found) begin
                step_candidate <= choice_candidate;
                step_code      <= choice_code;
                step_link_read <= choice_code == 2'd0;
              end else begin
                state <= WAIT;
              end
            end
          end
        end

        // Results are taken below, in any state
        WAIT: ;

        // Greedy parse, record and next position, while the closing writes
        // of the walk go out
        POS_DONE: begin
          null_smaller_due <= 1'b1;
          null_larger_due  <= ~same_smaller_larger;
          null_link        <= position - 16'd2048;
          if (position == parse_point) begin
            if (best_length != 7'd0) begin
              parse_point <= position + 16'(best_length);
              case (best_code)
                2'd0: begin
                  rep[0] <= best_offset;
                  rep[1] <= rep[0];
                  rep[2] <= rep[1];
                end
                2'd2: begin
                  rep[0] <= rep[1];
                  rep[1] <= rep[0];
                end
                2'd3: begin
                  rep[0] <= rep[2];
                  rep[1] <= rep[0];
                  rep[2] <= rep[1];
                end
                default: ;
              endcase
            end else begin
              parse_point <= position + 16'd1;
            end
          end
          if (!record_fresh && pair_count != 3'd0) begin
            rec_valid    <= 1'b1;
            rec_position <= job_offset;
          end
          position     <= position + 16'd1;
          job_offset   <= job_offset + 32'd1;
          job_start    <= 1'b0;
          if (since_start != 13'h1FFF)
            since_start <= since_start + 13'd1;
          free         <= position[4:0] == 5'h1F;
          state        <= POS_NEXT;
        end

        // Job-end record
        JOB_END: begin
          if (job_end_ready) begin
            record_fresh <= 1'b0;
            pair_count   <= 3'd0;
            rec_end      <= 1'b1;
            rec_valid    <= 1'b1;
            rec_position <= job_offset + 32'(end_ahead);
            je_pop       <= 1'b1;
            // A last beat without bytes still takes its 32 positions
            if (je_pos[4:0] != 5'd0 || je_empty || (job_start && end_ahead == 16'd0))
              jump_target <= {je_pos[15:5] + 11'd1, 5'd0};
            else
              jump_target <= je_pos;
            state        <= JUMP;
          end
        end

        // Advance to the next job, one freed beat per cycle. The fill
        // pointers stop during a disabled job, which can span a whole lap of
        // the 16-bit positions, so they are always restarted after one.
        JUMP: begin
          position <= {position[15:5] + 11'd1, 5'd0};
          free     <= 1'b1;
          if ({position[15:5] + 11'd1, 5'd0} == jump_target) begin
            head_position <= jump_target;
            if (!job_enabled || fill_request - jump_target >= 16'h8000) begin
              fill_request <= jump_target;
              fill_pointer <= jump_target;
            end
            state <= IDLE;
          end
        end

        default: state <= IDLE;

      endcase

      // Results, in issue order
      if (decide_valid) begin
        if (squash_count != 3'd0) begin
          squash_count <= squash_count - 3'd1;
        end else begin
          step <= 1'b1;

          // Record
          if (qualifies) begin
            best_length <= new_length;
            best_offset <= decide_offset;
            best_code   <= decide_code;
            if (pair_count != 3'd7)
              pair_count <= pair_count + 3'd1;
          end

          if (decide_code != 2'd0) begin
            // Repeat test: a continued compare or a full match drops the
            // younger steps, which are issued again later if still needed
            if (continues) begin
              squash_count   <= younger;
              issued         <= 4'b0;
              continuing     <= 1'b1;
              step_candidate <= decide_candidate;
              step_code      <= decide_code;
              step_link_read <= 1'b0;
              step_length    <= new_length;
              state          <= ISSUE;
            end else if (reached) begin
              squash_count <= younger;
              state        <= POS_DONE;
            end else begin
              rep_pending <= rep_pending & ~decide_bit[2:0];
              issued      <= (issued | ((state == ISSUE && load_step) ? step_bit : 4'b0)) & ~decide_bit;
              if (continuing || (younger == 3'd0 && state != ISSUE)) begin
                continuing     <= 1'b0;
                step_length    <= 7'd0;
                step_candidate <= choice_candidate;
                step_code      <= choice_code;
                step_link_read <= choice_code == 2'd0;
                state          <= choice_found ? ISSUE : POS_DONE;
              end
            end
          end else begin
            // Tree node
            tree_pending <= 1'b0;
            if (continues) begin
              continuing     <= 1'b1;
              step_length    <= new_length;
              step_link_read <= 1'b0;
              state          <= ISSUE;
            end else if (reached) begin
              state <= POS_DONE;
            end else begin
              continuing    <= 1'b0;
              tree_walk     <= 1'b1;
              depth_count   <= depth_count + 5'd1;
              write_pending <= 1'b1;
              if (smaller) begin
                // Candidate goes into the open smaller pointer
                write_address       <= smaller_address;
                smaller_address     <= step_candidate[10:2];
                smaller_half        <= {step_candidate[1:0], 1'b1};
                same_smaller_larger <= candidate_same_larger;
                length_smaller      <= new_length;
                step_candidate      <= link_larger;
                tree_offset         <= 13'(distance_larger[10:0]);
                if (!valid_larger || depth_count + 5'd1 == job_depth)
                  state <= POS_DONE;
                else
                  state <= ISSUE;
              end else begin
                // Candidate goes into the open larger pointer
                write_address       <= larger_address;
                larger_address      <= step_candidate[10:2];
                larger_half         <= {step_candidate[1:0], 1'b0};
                same_smaller_larger <= candidate_same_smaller;
                length_larger       <= new_length;
                step_candidate      <= link_smaller;
                tree_offset         <= 13'(distance_smaller[10:0]);
                if (!valid_smaller || depth_count + 5'd1 == job_depth)
                  state <= POS_DONE;
                else
                  state <= ISSUE;
              end
              step_length    <= next_length;
              step_link_read <= 1'b1;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record and status outputs
  // --------------------------------------------------------------------------

  always_comb begin
    rec_data         = 256'b0;
    rec_data[3:0]    = {2'b00, CONTEXT};
    rec_data[6:4]    = pair_count;
    rec_data[7]      = rec_end;
    rec_data[39:8]   = rec_position;
    for (int i = 0; i < 7; i++)
      rec_data[40 + 24*i +: 24] = pairs[i];
  end

  assign rec_last = rec_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= state != IDLE || rec_valid || wr_pos != position;
  end

endmodule
