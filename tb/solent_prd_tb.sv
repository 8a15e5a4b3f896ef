module solent_prd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS AND CODES
  localparam int STIM_WORDS = 262144;
  localparam int EXPECT_WORDS = 8193;             // count word and 8,192 reports
  localparam int RING_SLOTS = 4096;
  localparam int REPORT_CYCLE_LIMIT = 70000;
  localparam int BIST_CYCLES = 7680;               // three passes of 2,560
  localparam int BIST_CYCLES_MAX = 8200;
  localparam int STALL_CYCLES = 200000;
  localparam int QUIET_CYCLES = 400;
  localparam int ERROR_LIMIT = 12;
  localparam int BUSY_WINDOW_EDGES = 10;           // ring edges from one request to the next that may still see it
  localparam int NO_BIST = -100000;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_RESET_NS = 120.0;
  localparam real DRIVE_NS = 1.0;                  // inputs change this long after a rising clk edge
  localparam real RING_DRIVE_SHARE = 0.125;        // and this share of a ring period after a rising ring_clk edge

  localparam logic [7:0] STATUS_PASSED = 8'h00;   // frame for another node
  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_ERROR = 8'h03;
  localparam logic [7:0] STATUS_LATE = 8'h04;
  localparam logic [7:0] STATUS_LOST = 8'hFF;     // frame cut by a ring reset

  localparam logic [7:0] BIST_CTRL = 8'h0F;
  localparam logic [7:0] BIST_FAIL_LO = 8'h2F;
  localparam logic [7:0] BIST_FAIL_HI = 8'h3F;
  localparam logic [7:0] LANES_REGISTER = 8'h4F;

  // DESIGN UNDER TEST
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tuser = '0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_rx_data = '0;
  logic        ring_rx_frame = 1'b0;
  logic [7:0]  ring_tx_data;
  logic        ring_tx_frame;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  solent_prd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_frame (ring_rx_frame),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_frame (ring_tx_frame),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // OPTIONS
  string       test_name = "workload";
  string       case_folder = "tests/cases";
  string       small_case = "errors";
  real         period_ns = 7.14;
  int unsigned seed = 0;

  function automatic void read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("small=%s", small_case));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed)) begin
      for (int index = 0; index < test_name.len(); index++)
        seed = seed * 31 + test_name[index];
    end
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0)
      random_state = 1;
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    return random_word() % bound;
  endfunction

  // CLOCKS
  longint cycle = 0;
  real    ring_stretch_ns = 0.0;
  real    ring_period_ns = RING_PERIOD_NS;

  always @(posedge clk)
    cycle++;

  // Edge n of clk, the one that sets cycle to n, comes half a period into the run's period n.
  function automatic real clk_edge_ns(longint number);
    return (number - 0.5) * period_ns;
  endfunction

  // Sample outputs at the falling edge and drive inputs just after the rising one. Verilator may resume the bench
  // after the design's flops have updated at a rising edge.
  task automatic clock_step();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #(ring_period_ns * RING_DRIVE_SHARE);
  endtask

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  endtask

  // A stretched low phase moves the ring clock against clk, so one run sees several phases.
  task automatic run_ring_clock();
    #(random_below(40000) / 1000.0);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
      if (ring_stretch_ns > 0.0) begin
        #(ring_stretch_ns);
        ring_stretch_ns = 0.0;
      end
    end
  endtask

  task automatic shift_ring_phase();
    ring_stretch_ns = 1.0 + random_below(38000) / 1000.0;
    ring_step();
    ring_step();
  endtask

  // VERDICT AND WATCHDOG
  int     error_count = 0;
  string  first_error = "";
  bit     run_over = 1'b0;
  longint progress_cycle = 0;
  longint cycle_limit = 3000000;
  string  waiting_for = "the first reset";

  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (error_count > 0) begin
      $display("FAIL %s (%0d failures)", first_error, error_count);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(string text);
    if (run_over)
      return;
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= ERROR_LIMIT)
      $display("%t  FAIL %s", $realtime, text);
    if (error_count == ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void note_progress();
    progress_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    if (cycle - progress_cycle > STALL_CYCLES) begin
      fail($sformatf("time-out: no progress for %0d cycles, waiting for %s", STALL_CYCLES, waiting_for));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("time-out: run passed %0d cycles, waiting for %s", cycle_limit, waiting_for));
      finish_run();
    end
  end

  // RESETS
  bit      core_checks_armed = 1'b0;
  bit      ring_checks_armed = 1'b0;
  realtime core_reset_low_time = -1.0e9;

  always @(posedge clk, negedge rst_n)
    if (!rst_n)
      core_reset_low_time = $realtime;

  // The bench releases rst_n between clk edges, so the synchronizer still holds the core at the first edge.
  int release_edges = 2;

  always @(posedge rst_n)
    release_edges = 0;

  always @(posedge clk)
    if (release_edges < 2)
      release_edges++;

  always @(negedge clk)
    if (core_checks_armed && !test_mode && rst_n && release_edges == 1
        && (s_axis_tready !== 1'b0 || rpt_valid !== 1'b0))
      fail("s_axis_tready or rpt_valid high at the first clk edge after the release of rst_n");

  task automatic pulse_core_reset();
    clock_step();
    rst_n = 1'b0;
    core_checks_armed = 1'b1;
    repeat (4) clock_step();
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    ring_step();
    ring_rst_n = 1'b0;
    ring_checks_armed = 1'b1;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    waiting_for = "the resets";
    fork
      pulse_core_reset();
      pulse_ring_reset();
    join
    wait_ring_ready();
    repeat (4) clock_step();
    note_progress();
  endtask

  // Returns in time for a frame queued now to start on the first ring edge that the node takes.
  task automatic wait_ring_ready();
    do
      ring_step();
    while (!(ring_rst_n && ring_release_edges >= ring_release_needed - 1));
  endtask

  // CASES
  logic [63:0] stim [STIM_WORDS];
  logic [63:0] expected [EXPECT_WORDS];
  int          expected_count = 0;
  int          measured_count = 0;        // words up to the end of the measured search
  int          case_beats = 0;
  int          last_beat_index = -1;
  string       case_name = "";

  task automatic load_case(string name);
    string stim_file;
    string expect_file;
    int    handle;
    stim_file = {case_folder, "/", name, ".stim.hex"};
    expect_file = {case_folder, "/", name, ".expect.hex"};
    case_name = name;

    // files present
    handle = $fopen(stim_file, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", stim_file));
      finish_run();
    end
    $fclose(handle);
    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", expect_file));
      finish_run();
    end
    $fclose(handle);

    // contents
    for (int index = 0; index < STIM_WORDS; index++)
      stim[index] = '0;
    for (int index = 0; index < EXPECT_WORDS; index++)
      expected[index] = '0;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    expected_count = int'(expected[0]);
    case_beats = 0;
    for (int index = 0; index < STIM_WORDS && stim[index][63:60] != 4'hF; index++)
      if (stim[index][63:60] == 4'h1) begin
        case_beats++;
        last_beat_index = index;
      end
    measured_count = measured_search_end();
    if (expected_count >= EXPECT_WORDS) begin
      fail($sformatf("%s expects %0d words, more than the bench holds", expect_file, expected_count));
      finish_run();
    end
    taken_count = 0;
    final_take_cycle = -1;
    measured_take_cycle = -1;
    mark_cycle = -1;
    beats_accepted = 0;
    user_take_cycle = -1;
  endtask

  // The measured search ends with the last search-end word before a cell and level is searched a second time.
  function automatic int measured_search_end();
    logic [63:0] searched;
    int          last_end;
    searched = '0;
    last_end = expected_count;
    for (int index = 1; index <= expected_count; index++) begin
      if (expected[index][63:62] != 2'b10)
        continue;
      if (searched[expected[index][61:56]])
        return last_end;
      searched[expected[index][61:56]] = 1'b1;
      last_end = index;
    end
    return last_end;
  endfunction

  // REPORT MONITOR
  int     taken_count = 0;
  longint final_take_cycle = -1;
  longint measured_take_cycle = -1;
  bit     monitor_on = 1'b0;
  int     ready_low_percent = 0;
  int     preamble_cycles = 0;             // ceil(256 / LANES) once LANES is read, else no spacing check
  longint user_take_cycle = -1;            // last user 1 word of the running job
  logic [11:0] user_place = '0;            // its cell, level and slot

  function automatic string describe(logic [63:0] word);
    case (word[63:62])
      2'b01: return $sformatf("user c%0d l%0d p%0d u%0d f%0d k%0d M%0d", word[61:58], word[57:56], word[55:50],
                              word[49], word[48], word[47:40], $signed(word[39:10]));
      2'b10: return $sformatf("end c%0d l%0d users %0d", word[61:58], word[57:56], word[55:49]);
      default: return "no such kind";
    endcase
  endfunction

  function automatic void take_report(logic [63:0] word);
    note_progress();
    if (taken_count >= expected_count)
      fail($sformatf("%s: unexpected report %h (%s) after %0d words", case_name, word, describe(word), expected_count));
    else if (word !== expected[taken_count + 1])
      fail($sformatf("%s: report %0d of %0d mismatch: expected %h (%s), got %h (%s)", case_name, taken_count + 1,
                     expected_count, expected[taken_count + 1], describe(expected[taken_count + 1]), word,
                     describe(word)));
    check_preamble_spacing(word);
    taken_count++;
    if (taken_count == measured_count)
      measured_take_cycle = cycle + 1;
    if (taken_count == expected_count)
      final_take_cycle = cycle + 1;
  endfunction

  // With rpt_ready held high a job's preambles start back to back, so the user 1 words of two
  // neighbouring slots are taken exactly one preamble time apart.
  function automatic void check_preamble_spacing(logic [63:0] word);
    if (preamble_cycles == 0 || ready_low_percent != 0)
      return;
    if (word[63:62] == 2'b10) begin
      user_take_cycle = -1;
      return;
    end
    if (word[63:62] != 2'b01 || word[49])
      return;
    if (user_take_cycle >= 0 && word[61:56] == user_place[11:6] && word[55:50] == user_place[5:0] + 6'd1
        && cycle + 1 - user_take_cycle != preamble_cycles)
      fail($sformatf("%s: user words of slots %0d and %0d taken %0d cycles apart, expected %0d", case_name,
                     user_place[5:0], word[55:50], cycle + 1 - user_take_cycle, preamble_cycles));
    user_take_cycle = cycle + 1;
    user_place = word[61:50];
  endfunction

  // Words of a clean replay are kept as the expected words of the run that follows.
  bit          recording = 1'b0;
  bit          reports_held = 1'b0;
  logic [63:0] recorded [$];
  int          recorded_ends = 0;

  function automatic void record_report(logic [63:0] word);
    note_progress();
    recorded.push_back(word);
    if (word[63:62] == 2'b10)
      recorded_ends++;
  endfunction

  // A word seen with rpt_ready at the falling edge is taken at the next rising edge.
  always @(negedge clk)
    if (monitor_on && rst_n && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      if (recording)
        record_report(rpt_data);
      else
        take_report(rpt_data);
    end

  always @(posedge clk) begin
    #(DRIVE_NS);
    rpt_ready = monitor_on && !reports_held && (ready_low_percent == 0 || random_below(100) >= ready_low_percent);
  end

  task automatic finish_reports(int generation);
    waiting_for = $sformatf("%s report words (%0d expected)", case_name, expected_count);
    while (taken_count < expected_count && generation == stream_generation)
      clock_step();
    repeat (QUIET_CYCLES) clock_step();
  endtask

  // STREAM DRIVER
  int     stream_generation = 0;       // raised to abandon a running case
  int     beats_accepted = 0;
  longint last_accept_cycle = 0;
  longint mark_cycle = -1;
  longint first_offer_cycle = -1;
  int     gap_percent = 0;
  int     last_beat_delay = NO_BIST;       // cycles from a BIST start frame to the last beat

  task automatic idle_cycles(longint count, int generation);
    s_axis_tvalid = 1'b0;
    for (longint index = 0; index < count && generation == stream_generation; index++) begin
      clock_step();
      note_progress();
    end
  endtask

  // Called at a drive point, and returns at the one after the beat was taken.
  task automatic offer_beat(logic [15:0] user, logic [31:0] data, int generation);
    bit taken;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tdata = data;
    waiting_for = $sformatf("beat %0d of %s to be taken", beats_accepted + 1, case_name);
    forever begin
      @(negedge clk);
      taken = s_axis_tready === 1'b1;
      clock_step();
      if (taken) begin
        beats_accepted++;
        last_accept_cycle = cycle;
        note_progress();
        break;
      end
      if (generation != stream_generation)
        break;
    end
    s_axis_tvalid = 1'b0;
  endtask

  function automatic int extra_gap();
    if (gap_percent == 0 || random_below(100) >= gap_percent)
      return 0;
    return 1 + random_below(4);
  endfunction

  task automatic run_stream(int generation, int bist_offset);
    int          index = 0;
    bit          first_beat = 1'b1;
    logic [63:0] command;
    while (generation == stream_generation) begin
      command = stim[index];
      index++;
      case (command[63:60])
        4'h1: begin
          idle_cycles(command[59:48] + extra_gap(), generation);
          if (first_beat && bist_offset != NO_BIST)
            start_bist_near_burst(bist_offset);
          if (first_beat)
            first_offer_cycle = cycle;
          first_beat = 1'b0;
          if (index - 1 == last_beat_index && last_beat_delay != NO_BIST)
            start_bist_near_last_beat(last_beat_delay);
          offer_beat(command[47:32], command[31:0], generation);
        end
        4'h2: begin
          ring_write_checked(command[15:8], command[7:0], generation);
          clock_step();
        end
        4'h3: begin
          ring_read_checked(command[15:8], command[7:0], generation);
          clock_step();
        end
        4'h4: idle_cycles(command[31:0], generation);
        4'h5: if (command[31:0] == 1) mark_cycle = last_accept_cycle;
        4'h6: begin
          waiting_for = $sformatf("%s report %0d for a drain", case_name, command[31:0]);
          while (taken_count < int'(command[31:0]) && generation == stream_generation)
            clock_step();
        end
        4'hF: return;
        default: begin
          fail($sformatf("%s: stimulus word %0d is %h, which is no command", case_name, index - 1, command));
          return;
        end
      endcase
    end
  endtask

  task automatic run_case(string name, int gaps, int ready_low, int bist_offset);
    int generation;
    clock_step();
    load_case(name);
    generation = stream_generation;
    gap_percent = gaps;
    ready_low_percent = ready_low;
    monitor_on = 1'b1;
    run_stream(generation, bist_offset);
    finish_reports(generation);
    if (generation == stream_generation)
      $display("%t  %s: %0d beats and %0d of %0d report words taken", $realtime, name, beats_accepted, taken_count,
               expected_count);
  endtask

  // RING DRIVER
  typedef struct {
    int         frame;      // -1 between frames, -2 before the first byte
    int         position;
    logic [7:0] value;
    logic       start;
    bit         reset_hit;  // sampled or forwarded while the node was in reset
  } ring_byte_t;

  logic [7:0] frame_byte [RING_SLOTS][7];
  logic [7:0] frame_status [RING_SLOTS];
  logic [7:0] frame_read [RING_SLOTS];
  bit         frame_hit [RING_SLOTS];
  int         frame_done [RING_SLOTS];
  longint     frame_b2_cycle [RING_SLOTS];
  longint     frame_b2_edge [RING_SLOTS];
  realtime    frame_b2_time [RING_SLOTS];
  int         ring_queue [$];
  int         ring_submitted = 0;
  int         ring_started = 0;
  int         ring_completed = 0;
  int         ring_current = -1;
  int         ring_position = 0;
  bit         ring_pause = 1'b0;
  bit         ring_idle_random = 1'b0;
  int         ring_release_edges = 3;
  int         ring_release_needed = 3;   // the first ring edge after the release that takes a byte
  longint     ring_edge = 0;
  longint     last_access_edge = -1000;
  int         busy_count = 0;
  int         late_count = 0;
  int         busy_window_edges = BUSY_WINDOW_EDGES;
  ring_byte_t ring_stage;             // driven at the last falling edge
  bit         ring_fell_for_sample = 1'b0;
  bit         ring_fell_for_forward = 1'b0;

  initial begin
    ring_stage = '{frame: -2, position: 0, value: 8'h00, start: 1'b0, reset_hit: 1'b0};
    for (int slot = 0; slot < RING_SLOTS; slot++)
      frame_done[slot] = -1;
  end

  always @(negedge ring_rst_n) begin
    ring_fell_for_sample = 1'b1;
    ring_fell_for_forward = 1'b1;
  end

  function automatic int ring_submit(logic write, logic [6:0] hop, logic [7:0] address, logic [7:0] data);
    int id;
    int slot;
    id = ring_submitted;
    slot = id % RING_SLOTS;
    ring_submitted++;
    frame_byte[slot][0] = {write, hop};
    frame_byte[slot][1] = address;
    frame_byte[slot][2] = write ? data : 8'(random_word());
    for (int position = 3; position < 7; position++)
      frame_byte[slot][position] = 8'(random_word());
    frame_status[slot] = STATUS_LOST;
    frame_read[slot] = 8'h00;
    frame_hit[slot] = 1'b0;
    frame_done[slot] = -1;
    frame_b2_cycle[slot] = -1;
    ring_queue.push_back(id);
    return id;
  endfunction

  function automatic ring_byte_t next_ring_byte();
    ring_byte_t next;
    next.reset_hit = 1'b0;
    if (ring_current < 0 && !ring_pause && ring_queue.size() > 0) begin
      ring_current = ring_queue.pop_front();
      ring_position = 0;
      ring_started++;
    end
    if (ring_current >= 0) begin
      next.frame = ring_current;
      next.position = ring_position;
      next.value = frame_byte[ring_current % RING_SLOTS][ring_position];
      next.start = ring_position == 0;
      ring_position++;
      if (ring_position == 7)
        ring_current = -1;
    end else begin
      next.frame = -1;
      next.position = 0;
      next.value = ring_idle_random ? 8'(random_word()) : 8'h00;
      next.start = 1'b0;
    end
    return next;
  endfunction

  function automatic void check_frame_byte(ring_byte_t sent, int slot, logic [7:0] data, logic frame_bit);
    logic       taken;
    logic [7:0] wanted;
    taken = frame_byte[slot][0][6:0] == 7'd0;
    wanted = sent.value;
    if (sent.position == 0)
      wanted = {sent.value[7], sent.value[6:0] - 7'd1};
    if (taken && sent.position == 5)
      frame_read[slot] = data;
    if (taken && sent.position == 6)
      frame_status[slot] = data;
    if (taken && sent.position >= 5) begin
      if (frame_bit !== 1'b0)
        fail($sformatf("ring frame %0d B%0d forwarded with the frame bit set", sent.frame, sent.position));
      return;
    end
    if (data !== wanted || frame_bit !== (sent.position == 0))
      fail($sformatf("ring frame %0d B%0d: sent %02h, expected %02h frame %0b forwarded, got %02h frame %0b",
                     sent.frame, sent.position, sent.value, wanted, sent.position == 0, data, frame_bit));
  endfunction

  function automatic void finish_frame(int id, int slot);
    logic       taken;
    logic       read;
    logic [7:0] status;
    taken = frame_byte[slot][0][6:0] == 7'd0;
    read = !frame_byte[slot][0][7];
    status = frame_status[slot];
    if (frame_hit[slot]) begin
      frame_status[slot] = STATUS_LOST;
      if (taken && frame_b2_cycle[slot] >= 0)
        last_access_edge = frame_b2_edge[slot];
    end else if (!taken)
      frame_status[slot] = STATUS_PASSED;
    else begin
      case (status)
        STATUS_OK:
          last_access_edge = frame_b2_edge[slot];
        STATUS_ERROR: begin
          if (core_reset_low_time < frame_b2_time[slot] - 60.0)
            fail($sformatf("ring frame %0d to %02h: ERROR with the core out of reset", id, frame_byte[slot][1]));
          last_access_edge = frame_b2_edge[slot];
        end
        STATUS_BUSY: begin
          busy_count++;
          if (frame_b2_edge[slot] - last_access_edge > busy_window_edges)
            fail($sformatf("ring frame %0d to %02h: BUSY, but the last access began %0d ring cycles earlier", id,
                           frame_byte[slot][1], frame_b2_edge[slot] - last_access_edge));
        end
        STATUS_LATE: begin
          late_count++;
          if (ring_period_ns == RING_PERIOD_NS)
            fail($sformatf("ring frame %0d to %02h: LATE at the rated clocks", id, frame_byte[slot][1]));
          last_access_edge = frame_b2_edge[slot];
        end
        default:
          fail($sformatf("ring frame %0d to %02h: status %02h is no code", id, frame_byte[slot][1], status));
      endcase
      if (!(read && status == STATUS_OK) && frame_read[slot] !== frame_byte[slot][5])
        fail($sformatf("ring frame %0d: B5 changed from %02h to %02h with status %02h", id, frame_byte[slot][5],
                       frame_read[slot], status));
    end
    frame_done[slot] = id;
    ring_completed++;
    note_progress();
  endfunction

  function automatic void check_forwarded(ring_byte_t sent, logic [7:0] data, logic frame_bit);
    int slot;
    if (sent.frame == -2)
      return;
    if (sent.frame == -1) begin
      if (!sent.reset_hit && (data !== sent.value || frame_bit !== 1'b0))
        fail($sformatf("ring byte between frames: sent %02h, forwarded %02h frame %0b", sent.value, data, frame_bit));
      return;
    end
    slot = sent.frame % RING_SLOTS;
    if (sent.reset_hit)
      frame_hit[slot] = 1'b1;
    if (!frame_hit[slot])
      check_frame_byte(sent, slot, data, frame_bit);
    if (sent.position == 6)
      finish_frame(sent.frame, slot);
  endfunction

  // The node samples at the rising edge and leaves reset on the third rising edge after ring_rst_n rises, or on the
  // first in test_mode.
  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n || ring_fell_for_sample)
      ring_release_edges = 0;
    else if (ring_release_edges < 3)
      ring_release_edges++;
    ring_fell_for_sample = 1'b0;
    if (ring_release_edges < ring_release_needed)
      ring_stage.reset_hit = 1'b1;

    // request edge
    if (ring_stage.frame >= 0 && ring_stage.position == 2) begin
      frame_b2_cycle[ring_stage.frame % RING_SLOTS] = cycle;
      frame_b2_edge[ring_stage.frame % RING_SLOTS] = ring_edge;
      frame_b2_time[ring_stage.frame % RING_SLOTS] = $realtime;
    end
  end

  // forwarded byte, then the next one
  always @(negedge ring_clk) begin
    if (!ring_rst_n || ring_fell_for_forward)
      ring_stage.reset_hit = 1'b1;
    ring_fell_for_forward = 1'b0;
    check_forwarded(ring_stage, ring_tx_data, ring_tx_frame);
    ring_stage = next_ring_byte();
    ring_rx_data = ring_stage.value;
    ring_rx_frame = ring_stage.start;
  end

  task automatic ring_wait(int id);
    waiting_for = $sformatf("ring frame %0d", id);
    while (frame_done[id % RING_SLOTS] != id)
      @(posedge ring_clk);
  endtask

  task automatic ring_wait_request(int id);
    waiting_for = $sformatf("B2 of ring frame %0d", id);
    while (frame_b2_cycle[id % RING_SLOTS] < 0)
      clock_step();
  endtask

  task automatic ring_idle();
    waiting_for = "the ring to empty";
    while (ring_completed < ring_submitted)
      @(posedge ring_clk);
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] status, output logic [7:0] value);
    int id;
    id = ring_submit(write, 7'd0, address, data);
    ring_wait(id);
    status = frame_status[id % RING_SLOTS];
    value = frame_read[id % RING_SLOTS];
  endtask

  task automatic ring_write_checked(logic [7:0] address, logic [7:0] data, int generation);
    logic [7:0] status;
    logic [7:0] value;
    for (int attempt = 0; attempt < 16; attempt++) begin
      ring_access(1'b1, address, data, status, value);
      if (status != STATUS_BUSY)
        break;
    end
    if (status != STATUS_OK && generation == stream_generation)
      fail($sformatf("ring write %02h <= %02h: status %02h", address, data, status));
  endtask

  task automatic ring_read_checked(logic [7:0] address, logic [7:0] data, int generation);
    logic [7:0] status;
    logic [7:0] value;
    for (int attempt = 0; attempt < 16; attempt++) begin
      ring_access(1'b0, address, 8'h00, status, value);
      if (status != STATUS_BUSY)
        break;
    end
    if (generation != stream_generation)
      return;
    if (status != STATUS_OK)
      fail($sformatf("ring read %02h: status %02h", address, status));
    else if (value !== data)
      fail($sformatf("ring read %02h mismatch: expected %02h, got %02h", address, data, value));
  endtask

  function automatic logic [7:0] register_mask(logic [7:0] address);
    case (address[3:0])
      4'd0, 4'd3, 4'd7, 4'd11: return 8'hFF;
      4'd1: return 8'h01;
      4'd2, 4'd6, 4'd10: return 8'h7F;
      4'd4, 4'd8, 4'd12: return 8'h0F;
      4'd5, 4'd9, 4'd13: return 8'h1F;
      default: return 8'h00;
    endcase
  endfunction

  // PROTOCOL CHECKS
  report_held: assert property (@(negedge clk) disable iff (!core_checks_armed || !rst_n)
                                rpt_valid && !rpt_ready |=> rpt_valid && $stable(rpt_data))
    else fail("rpt_valid fell or rpt_data changed before the word was taken");

  core_reset_quiet: assert property (@(negedge clk) disable iff (!core_checks_armed)
                                     !rst_n |-> !s_axis_tready && !rpt_valid)
    else fail("s_axis_tready or rpt_valid high while rst_n is low");

  ring_reset_quiet: assert property (@(negedge ring_clk) disable iff (!ring_checks_armed)
                                     !ring_rst_n |-> ring_tx_data == 8'h00 && !ring_tx_frame)
    else fail("ring_tx_data or ring_tx_frame not 0 while ring_rst_n is low");

  core_outputs_known: assert property (@(negedge clk) disable iff (!core_checks_armed)
                                       !$isunknown({s_axis_tready, rpt_valid}) && (!rpt_valid || !$isunknown(rpt_data)))
    else fail("unknown value on s_axis_tready, rpt_valid or rpt_data");

  ring_outputs_known: assert property (@(negedge ring_clk) disable iff (!ring_checks_armed)
                                       !$isunknown({ring_tx_frame, ring_tx_data}))
    else fail("unknown value on ring_tx_frame or ring_tx_data");

  beat_held: assert property (@(negedge clk) disable iff (!rst_n)
                              s_axis_tvalid && !s_axis_tready && !$changed(stream_generation) |=>
                              s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tuser)
                              || $changed(stream_generation))
    else fail("bench stream source dropped or changed a beat before it was taken");

  // BIST
  int     bist_frame = -1;
  longint bist_request_cycle = -1;
  int     bist_latency = 6;               // clk cycles from B2 to s_axis_tready falling, measured in the BIST run
  longint bist_window_violation = -1;
  logic [11:0] planted_faults = '0;       // macros with a stuck-at cell from tb/sram_fault.sv

  // s_axis_tready must stay low from shortly after the start until shortly before the earliest end.
  task automatic watch_bist_window(longint request);
    bist_window_violation = -1;
    while (cycle < request + 24)
      clock_step();
    while (cycle < request + BIST_CYCLES - 16) begin
      @(negedge clk);
      if (s_axis_tready === 1'b1 && bist_window_violation < 0)
        bist_window_violation = cycle + 1 - request;
      clock_step();
    end
  endtask

  task automatic send_bist_start();
    bist_frame = ring_submit(1'b1, 7'd0, BIST_CTRL, 8'h01);
    ring_wait_request(bist_frame);
    bist_request_cycle = frame_b2_cycle[bist_frame % RING_SLOTS];
    fork
      watch_bist_window(bist_request_cycle);
    join_none
  endtask

  // The offset counts clk cycles from the burst's first offered beat to the estimated BIST start.
  task automatic start_bist_near_burst(int offset);
    if (offset < 40) begin
      send_bist_start();
      while (cycle < bist_request_cycle + bist_latency - offset)
        clock_step();
    end else begin
      fork
        begin
          longint target;
          target = cycle + offset - bist_latency - 16;
          while (cycle < target)
            clock_step();
          send_bist_start();
        end
      join_none
    end
  endtask

  // The delay counts clk cycles from the first byte of the start frame to the offer of the last beat, which lands
  // the start from about 17 cycles after the beat at no delay to well before it at the longest.
  task automatic start_bist_near_last_beat(int delay);
    bist_frame = ring_submit(1'b1, 7'd0, BIST_CTRL, 8'h01);
    fork
      begin
        ring_wait_request(bist_frame);
        bist_request_cycle = frame_b2_cycle[bist_frame % RING_SLOTS];
      end
    join_none
    waiting_for = "the first byte of the BIST start frame";
    while (ring_stage.frame != bist_frame)
      clock_step();
    repeat (delay) clock_step();
  endtask

  // Polls BIST_CTRL until BIST stops, then checks how it ended and when.
  task automatic finish_bist(int offset, output bit ran);
    string      label;
    logic [7:0] status;
    logic [7:0] value;
    logic [7:0] running_levels;
    int         id;
    longint     running_cycle;
    longint     stop_cycle;
    ran = 1'b0;
    running_cycle = -1;
    waiting_for = "the BIST start frame";
    while (bist_frame < 0)
      clock_step();
    ring_wait(bist_frame);
    label = "bist alone";
    if (last_beat_delay != NO_BIST)
      label = $sformatf("last beat %0d cycles after the start frame", last_beat_delay);
    if (offset != NO_BIST)
      label = $sformatf("offset %0d (measured %0d)", offset, bist_request_cycle + bist_latency - first_offer_cycle);
    if (frame_status[bist_frame % RING_SLOTS] != STATUS_OK) begin
      fail($sformatf("%s: BIST start got status %02h", label, frame_status[bist_frame % RING_SLOTS]));
      return;
    end

    // poll
    do begin
      id = ring_submit(1'b0, 7'd0, BIST_CTRL, 8'h00);
      ring_wait(id);
      status = frame_status[id % RING_SLOTS];
      value = frame_read[id % RING_SLOTS];
      if (status != STATUS_OK) begin
        fail($sformatf("%s: BIST_CTRL read got status %02h", label, status));
        return;
      end
      if (value[0])
        running_cycle = frame_b2_cycle[id % RING_SLOTS] - bist_request_cycle;
    end while (value[0]);
    stop_cycle = frame_b2_cycle[id % RING_SLOTS] - bist_request_cycle;

    // outcome
    if (value[3]) begin
      if (value != 8'h08)
        fail($sformatf("%s: BIST_CTRL %02h after a refused start, expected 08", label, value));
      $display("%t  %s: BIST refused", $realtime, label);

      // refused on an idle core
      if (final_take_cycle < 0 || bist_request_cycle < final_take_cycle + 64)
        return;
      running_levels = 8'h00;
      for (int index = 0; index < 16; index++) begin
        ring_access(1'b0, {4'(index), 4'd14}, 8'h00, status, value);
        running_levels = running_levels | value;
      end
      if (running_levels == 8'h00)
        fail($sformatf("%s: BIST refused %0d cycles after the last report, with no occasion running",
                       label, bist_request_cycle - final_take_cycle));
      return;
    end
    ran = 1'b1;
    if (value != {5'd0, |planted_faults, 2'b10})
      fail($sformatf("%s: BIST_CTRL %02h after BIST, expected %02h", label, value, {5'd0, |planted_faults, 2'b10}));
    ring_read_checked(BIST_FAIL_LO, planted_faults[7:0], stream_generation);
    ring_read_checked(BIST_FAIL_HI, {4'd0, planted_faults[11:8]}, stream_generation);
    if (stop_cycle < BIST_CYCLES)
      fail($sformatf("%s: BIST done %0d cycles after its request, under %0d", label, stop_cycle, BIST_CYCLES));
    if (running_cycle > BIST_CYCLES_MAX)
      fail($sformatf("%s: BIST still running %0d cycles after its request, over %0d", label, running_cycle,
                     BIST_CYCLES_MAX));
    if (bist_window_violation >= 0)
      fail($sformatf("%s: s_axis_tready high %0d cycles after the BIST request", label, bist_window_violation));
    $display("%t  %s: BIST ran with fail flags %03h expected, running at %0d and done at %0d cycles after its request",
             $realtime, label, planted_faults, running_cycle, stop_cycle);
  endtask

  // TESTS
  task automatic test_workload();
    longint report_cycles;
    cycle_limit = 1000000;
    run_case("workload", 0, 0, NO_BIST);
    if (mark_cycle < 0 || measured_take_cycle < 0) begin
      fail("workload: no marker 1 or the measured search not taken, so no report_cycles");
      return;
    end
    report_cycles = measured_take_cycle - mark_cycle;
    $display("%t  workload: measured search ends at word %0d of %0d", $realtime, measured_count, expected_count);
    $display("FIGURE report_cycles %0d", report_cycles);

    // power window, the measured search while the next occasion is offered
    $display("FIGURE search_start_ns %0.2f", clk_edge_ns(mark_cycle));
    $display("FIGURE search_end_ns %0.2f", clk_edge_ns(measured_take_cycle));
    if (report_cycles > REPORT_CYCLE_LIMIT)
      fail($sformatf("workload: report_cycles %0d over %0d", report_cycles, REPORT_CYCLE_LIMIT));
  endtask

  // The peak run adds a case of equal and near-equal maxima.
  task automatic test_search_cases(string name);
    logic [7:0] lanes;
    ring_read_lanes(lanes);
    preamble_cycles = (256 + lanes - 1) / lanes;
    run_case(name, 0, 0, NO_BIST);
    if (name == "peak")
      run_case("ties", 0, 0, NO_BIST);
  endtask

  task automatic test_levels();
    run_case("levels", 0, 0, NO_BIST);
    unfinished_occasion();
  endtask

  // Offers symbols 0 to 5 of one group on the lowest tones of block 0, antenna 0 then 1 for each tone.
  task automatic send_group(logic [3:0] cell_id, logic first, int tones, bit silent);
    for (int symbol = 0; symbol < 6; symbol++)
      for (int tone = 0; tone < tones; tone++)
        for (int antenna = 0; antenna < 2; antenna++)
          offer_beat({cell_id, 1'(antenna), 6'(tone), 1'b0, first, 3'(symbol)},
                     silent ? 32'h0000_0000 : random_word() & 32'h0FFF_0FFF, stream_generation);
  endtask

  // An occasion whose last group lacks the highest tone ends without a job at the first pair of the group after it,
  // and that group is dropped. A silent occasion of the same level then gives exactly one search-end word with no
  // user, which also shows that its first update overwrote the words of the abandoned one.
  task automatic unfinished_occasion();
    logic [3:0] cell_id;
    cell_id = 4'd12;
    clock_step();
    case_name = "unfinished occasion";
    expected_count = 0;
    taken_count = 0;

    // level 0 on block 0, one repetition, ETA 0, levels 1 and 2 off
    ring_write_checked({cell_id, 4'd2}, 8'h01, stream_generation);
    ring_write_checked({cell_id, 4'd3}, 8'h00, stream_generation);
    ring_write_checked({cell_id, 4'd4}, 8'h00, stream_generation);
    ring_write_checked({cell_id, 4'd5}, 8'h03, stream_generation);
    ring_write_checked({cell_id, 4'd6}, 8'h00, stream_generation);
    ring_write_checked({cell_id, 4'd10}, 8'h00, stream_generation);

    // four groups without tone 11
    for (int group = 0; group < 4; group++)
      send_group(cell_id, group == 0, 11, 1'b0);
    idle_cycles(64, stream_generation);
    ring_read_checked({cell_id, 4'd14}, 8'h01, stream_generation);

    // the next group ends the occasion and is dropped, tone 11 included
    send_group(cell_id, 1'b0, 12, 1'b0);
    idle_cycles(64, stream_generation);
    ring_read_checked({cell_id, 4'd14}, 8'h00, stream_generation);

    // a silent occasion
    expected_count = 1;
    expected[1] = {2'b10, cell_id, 2'd0, 7'd0, 49'd0};
    for (int group = 0; group < 4; group++)
      send_group(cell_id, group == 0, 12, 1'b1);
    finish_reports(stream_generation);
    if (taken_count != expected_count)
      fail($sformatf("unfinished occasion: %0d of %0d report words taken", taken_count, expected_count));
    ring_read_checked({cell_id, 4'd14}, 8'h00, stream_generation);
    $display("%t  unfinished occasion: no job, and one search-end word for the next occasion", $realtime);
  endtask

  // The passes lie one cycle inside the edges at which s_axis_tready falls and rises again.
  longint bist_fall_edge = -1;
  longint bist_rise_edge = -1;

  task automatic watch_bist_passes();
    bist_fall_edge = -1;
    bist_rise_edge = -1;
    do
      @(negedge clk);
    while (s_axis_tready === 1'b1);
    bist_fall_edge = cycle;
    do
      @(negedge clk);
    while (s_axis_tready !== 1'b1);
    bist_rise_edge = cycle;
  endtask

  // JOB QUEUE AND SHARED BLOCKS
  localparam int JOB_QUIET_CYCLES = 4000;          // a silent one-block job ends every 1,032 cycles
  localparam int JOB_HOLD_CYCLES = 5000;           // the longest group-end hold here is about 2,700 cycles

  int hold_limit = 0;                              // 0 turns the stream hold check off
  int hold_cycles = 0;

  // A beat that waits longer than the limit is held for good, so the stream is abandoned.
  always @(negedge clk) begin
    if (s_axis_tvalid && s_axis_tready !== 1'b1)
      hold_cycles++;
    else
      hold_cycles = 0;
    if (hold_limit > 0 && hold_cycles == hold_limit) begin
      fail($sformatf("%s: beat %0d (tuser %h) offered for %0d cycles with s_axis_tready low", case_name,
                     beats_accepted + 1, s_axis_tuser, hold_limit));
      stream_generation++;
    end
  end

  // Fixed samples for each key and beat, so that a replay sends the same occasion again.
  function automatic logic [31:0] occasion_sample(int unsigned key, int unsigned index);
    int unsigned value;
    value = key ^ (index * 32'h9E37_79B9);
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    value = value ^ (value >> 16);
    return value & 32'h0FFF_0FFF;
  endfunction

  // One repetition on the given blocks, tones ascending in each symbol. Key 0 sends a silent occasion.
  task automatic send_occasion(logic [3:0] cell_id, logic [3:0] blocks, int unsigned key, int generation);
    send_occasion_beats(cell_id, blocks, key, 0, 4 * 6 * 48 * 2, generation);
  endtask

  // Beats `first` to `stop` - 1 of that occasion, counted in the order sent.
  task automatic send_occasion_beats(logic [3:0] cell_id, logic [3:0] blocks, int unsigned key, int first, int stop,
                                     int generation);
    int unsigned index = 0;
    for (int group = 0; group < 4; group++)
      for (int symbol = 0; symbol < 6; symbol++)
        for (int tone = 0; tone < 48; tone++)
          for (int antenna = 0; antenna < 2; antenna++) begin
            if (!blocks[tone / 12])
              continue;
            if (generation != stream_generation || index >= stop)
              return;
            if (index >= first)
              offer_beat({cell_id, 1'(antenna), 6'(tone), 1'b0, 1'(group == 0), 3'(symbol)},
                         key == 0 ? 32'h0000_0000 : occasion_sample(key, index), generation);
            index++;
          end
  endtask

  task automatic start_recording();
    recorded.delete();
    recorded_ends = 0;
    recording = 1'b1;
  endtask

  task automatic wait_recorded(int jobs);
    waiting_for = $sformatf("%0d search-end words of the %s replay", jobs, case_name);
    note_progress();
    while (recorded_ends < jobs && cycle - progress_cycle <= JOB_QUIET_CYCLES)
      clock_step();
    if (recorded_ends < jobs)
      fail($sformatf("%s replay: %0d of %0d search-end words, then none for %0d cycles", case_name, recorded_ends, jobs,
                     JOB_QUIET_CYCLES));
  endtask

  // Appends job `job` of the replay, its search-end word included.
  function automatic void expect_recorded_job(int job);
    int ends = 0;
    foreach (recorded[index]) begin
      if (ends == job) begin
        expected_count++;
        expected[expected_count] = recorded[index];
      end
      if (recorded[index][63:62] == 2'b10)
        ends++;
    end
  endfunction

  // A silent occasion leaves a flat metric with no local maximum, so its job gives the search-end word alone.
  function automatic void expect_silent_job(logic [3:0] cell_id, logic [1:0] level);
    expected_count++;
    expected[expected_count] = {2'b10, cell_id, level, 7'd0, 49'd0};
  endfunction

  // Waits until `count` words are taken. A search that gives nothing for JOB_QUIET_CYCLES has lost its jobs.
  task automatic wait_job_reports(int count);
    int ends_expected = 0;
    int ends_taken = 0;
    waiting_for = $sformatf("%s report words (%0d expected)", case_name, count);
    note_progress();
    while (taken_count < count && cycle - progress_cycle <= JOB_QUIET_CYCLES)
      clock_step();
    if (taken_count >= count)
      return;
    for (int index = 1; index <= count; index++)
      if (expected[index][63:62] == 2'b10) begin
        ends_expected++;
        if (index <= taken_count)
          ends_taken++;
      end
    fail($sformatf("%s: %0d of %0d search-end words (%0d of %0d words) taken, then none for %0d cycles", case_name,
                   ends_taken, ends_expected, taken_count, count, JOB_QUIET_CYCLES));
  endtask

  task automatic test_jobs();
    cycle_limit = 300000;
    hold_limit = JOB_HOLD_CYCLES;
    full_queue();
    reset_both();
    shared_block();
    reset_both();
    raise_window();
    hold_limit = 0;
  endtask

  // Job 1 stays running behind rpt_ready low while 47 silent jobs queue, one on every other cell and level, and
  // three more come on block 3 of cells 0 to 2, which no pending job names. That gives 50 jobs waiting behind
  // job 1. The words of the four jobs with data come from a replay with rpt_ready high.
  task automatic full_queue();
    int unsigned keys [4];
    int          errors_before;
    int          generation;
    int          first_words;
    int          jobs;
    longint      release_cycle;
    longint      first_end_delay;
    errors_before = error_count;
    case_name = "jobs queue";
    generation = stream_generation;
    foreach (keys[index])
      keys[index] = random_word() | 32'd1;

    // level l on block l, one repetition, cells 0 to 2 level 0 with a seed and SHIFT 13
    for (int cell_index = 0; cell_index < 16; cell_index++)
      for (int level = 0; level < 3; level++)
        ring_write_checked({4'(cell_index), 4'(2 + 4 * level)}, 8'(1 << level), generation);
    for (int cell_index = 0; cell_index < 3; cell_index++) begin
      ring_write_checked({4'(cell_index), 4'd0}, 8'(random_word()), generation);
      ring_write_checked({4'(cell_index), 4'd1}, 8'(random_below(2)), generation);
      ring_write_checked({4'(cell_index), 4'd5}, 8'd13, generation);
    end

    // replay of the jobs with data
    start_recording();
    send_occasion(4'd0, 4'b0001, keys[0], generation);
    for (int cell_index = 0; cell_index < 3; cell_index++) begin
      ring_write_checked({4'(cell_index), 4'd2}, 8'h08, generation);
      send_occasion(4'(cell_index), 4'b1000, keys[cell_index + 1], generation);
    end
    wait_recorded(4);
    recording = 1'b0;
    for (int cell_index = 0; cell_index < 3; cell_index++)
      ring_write_checked({4'(cell_index), 4'd2}, 8'h01, generation);

    // expected words in the order raised
    taken_count = 0;
    expected_count = 0;
    expect_recorded_job(0);
    first_words = expected_count;
    for (int cell_index = 0; cell_index < 16; cell_index++)
      for (int level = 0; level < 3; level++)
        if (cell_index != 0 || level != 0)
          expect_silent_job(4'(cell_index), 2'(level));
    for (int job = 1; job < 4; job++)
      expect_recorded_job(job);
    jobs = 51;

    // job 1 pauses on the full report queue, then 47 jobs queue behind it
    reports_held = 1'b1;
    send_occasion(4'd0, 4'b0001, keys[0], generation);
    for (int cell_index = 0; cell_index < 16; cell_index++)
      for (int level = 0; level < 3; level++)
        if (cell_index != 0 || level != 0)
          send_occasion(4'(cell_index), 4'(1 << level), 0, generation);

    // jobs 49 to 51 on block 3
    for (int cell_index = 0; cell_index < 3; cell_index++) begin
      ring_write_checked({4'(cell_index), 4'd2}, 8'h08, generation);
      send_occasion(4'(cell_index), 4'b1000, keys[cell_index + 1], generation);
    end
    idle_cycles(64, generation);
    reports_held = 1'b0;
    release_cycle = cycle;

    // Had job 1 ended before the release, its search-end word would follow its other words at once.
    wait_job_reports(first_words);
    first_end_delay = cycle - release_cycle;
    if (taken_count >= first_words && first_end_delay <= first_words + 8)
      fail($sformatf("%s: job 1 ended %0d cycles after rpt_ready rose, so it was not held running", case_name,
                     first_end_delay));
    wait_job_reports(expected_count);

    // an occasion of cell 1 on block 3 passes its group ends
    expect_silent_job(4'd1, 2'd0);
    jobs++;
    send_occasion(4'd1, 4'b1000, 0, generation);
    if (generation == stream_generation)
      wait_job_reports(expected_count);
    repeat (QUIET_CYCLES) clock_step();
    if (error_count == errors_before)
      $display("%t  jobs: %0d jobs with 50 waiting at once gave all %0d words, and block 3 of cell 1 streams on",
               $realtime, jobs, expected_count);
  endtask

  // Cell 6 has level 0 on block 1 and level 1 on blocks 1 and 2, so both jobs of one occasion name block 1, and
  // level 1 reads the words that level 0's pairs left there. The next occasion of level 0 follows at once, behind
  // a long job of cell 9. The replay sends it only after every report.
  task automatic shared_block();
    int unsigned keys [3];
    int          errors_before;
    int          generation;
    int          shared_users;
    errors_before = error_count;
    case_name = "jobs shared block";
    generation = stream_generation;
    foreach (keys[index])
      keys[index] = random_word() | 32'd1;

    // cell 9 level 0 on blocks 0 and 1; cell 6 level 0 on block 1 and level 1 on blocks 1 and 2
    ring_write_checked(8'h90, 8'(random_word()), generation);
    ring_write_checked(8'h92, 8'h03, generation);
    ring_write_checked(8'h95, 8'd13, generation);
    ring_write_checked(8'h60, 8'(random_word()), generation);
    ring_write_checked(8'h61, 8'(random_below(2)), generation);
    ring_write_checked(8'h62, 8'h02, generation);
    ring_write_checked(8'h65, 8'd13, generation);
    ring_write_checked(8'h66, 8'h06, generation);
    ring_write_checked(8'h69, 8'd13, generation);

    // replay
    start_recording();
    send_occasion(4'd9, 4'b0011, keys[0], generation);
    send_occasion(4'd6, 4'b0110, keys[1], generation);
    wait_recorded(3);
    send_occasion(4'd6, 4'b0010, keys[2], generation);
    wait_recorded(4);
    recording = 1'b0;
    shared_users = 0;
    foreach (recorded[index])
      if (recorded[index][63:56] == {2'b01, 4'd6, 2'd1} && recorded[index][55:50] < 6'd24)
        shared_users++;
    if (shared_users == 0)
      fail($sformatf("%s replay: no user of level 1 on block 1", case_name));

    // the next occasion at once
    taken_count = 0;
    expected_count = 0;
    for (int job = 0; job < 4; job++)
      expect_recorded_job(job);
    send_occasion(4'd9, 4'b0011, keys[0], generation);
    send_occasion(4'd6, 4'b0110, keys[1], generation);
    send_occasion(4'd6, 4'b0010, keys[2], generation);
    if (generation == stream_generation)
      wait_job_reports(expected_count);
    repeat (QUIET_CYCLES) clock_step();
    if (error_count == errors_before)
      $display("%t  jobs: level 1 read block 1 before the next occasion wrote it (%0d words as the replay)", $realtime,
               expected_count);
  endtask

  // Cell 3 is set up as in the shared block, but level 1's job is raised close to the cycle at which level 0's job
  // reads block 1's last preamble, about 70 cycles after its word of slot 20 is taken. A raised job reaches search
  // control about 15 cycles after its raise, so each pass offers level 1's raising pair, the last of the occasion, one
  // cycle later than the pass before, from 46 to 66 cycles after that word. The next occasion of level 0 then sends
  // tone 12 alone, so that its first group end reaches the scheduler before level 1's job reaches search control.
  localparam logic [3:0] WINDOW_CELL = 4'd3;
  localparam int         WINDOW_RAISE_BEAT = 4 * 6 * 24 * 2 - 2;   // the pair of tone 35 at symbol 5 of group 3
  localparam logic [5:0] WINDOW_SLOT = 6'd20;
  localparam int         WINDOW_FIRST_WAIT = 46;
  localparam int         WINDOW_LAST_WAIT = 66;

  task automatic raise_window();
    int unsigned keys [2];
    int          errors_before;
    int          generation;
    int          reference;
    errors_before = error_count;
    case_name = "jobs raise window";
    generation = stream_generation;
    foreach (keys[index])
      keys[index] = random_word() | 32'd1;

    // level 0 on block 1 and level 1 on blocks 1 and 2, ETA 0
    ring_write_checked({WINDOW_CELL, 4'd0}, 8'(random_word()), generation);
    ring_write_checked({WINDOW_CELL, 4'd1}, 8'(random_below(2)), generation);
    ring_write_checked({WINDOW_CELL, 4'd2}, 8'h02, generation);
    ring_write_checked({WINDOW_CELL, 4'd5}, 8'd13, generation);
    ring_write_checked({WINDOW_CELL, 4'd6}, 8'h06, generation);
    ring_write_checked({WINDOW_CELL, 4'd9}, 8'd13, generation);

    // replay, with the two jobs raised 24 beats apart and no occasion after them
    start_recording();
    send_occasion(WINDOW_CELL, 4'b0110, keys[0], generation);
    wait_recorded(2);
    recording = 1'b0;
    reference = 0;
    foreach (recorded[index])
      if (recorded[index][63:49] == {2'b01, WINDOW_CELL, 2'd0, WINDOW_SLOT, 1'b0})
        reference = index + 1;
    if (reference == 0) begin
      fail($sformatf("%s replay: no user of level 0 in slot %0d", case_name, WINDOW_SLOT));
      return;
    end

    for (int wait_cycles = WINDOW_FIRST_WAIT; wait_cycles <= WINDOW_LAST_WAIT; wait_cycles++) begin
      case_name = $sformatf("jobs raise window, wait %0d", wait_cycles);
      taken_count = 0;
      expected_count = 0;
      expect_recorded_job(0);
      expect_recorded_job(1);
      send_occasion_beats(WINDOW_CELL, 4'b0110, keys[0], 0, WINDOW_RAISE_BEAT, generation);
      wait_job_reports(reference);
      idle_cycles(wait_cycles, generation);
      send_occasion_beats(WINDOW_CELL, 4'b0110, keys[0], WINDOW_RAISE_BEAT, WINDOW_RAISE_BEAT + 2, generation);

      // group 0 of the next occasion of level 0 on tone 12, which the next pass restarts
      for (int symbol = 0; symbol < 6; symbol++)
        for (int antenna = 0; antenna < 2; antenna++)
          offer_beat({WINDOW_CELL, 1'(antenna), 6'd12, 1'b0, 1'b1, 3'(symbol)},
                     occasion_sample(keys[1], 2 * symbol + antenna), generation);
      if (generation == stream_generation)
        wait_job_reports(expected_count);
      if (generation != stream_generation || error_count != errors_before)
        break;
    end
    repeat (QUIET_CYCLES) clock_step();
    if (error_count == errors_before)
      $display("%t  jobs: level 1 raised %0d to %0d cycles after level 0's slot %0d word read block 1 %s", $realtime,
               WINDOW_FIRST_WAIT, WINDOW_LAST_WAIT, WINDOW_SLOT, "before the next occasion wrote it");
  endtask

  // OCCASION STARTS
  localparam int         STORED_GROUPS = 8;
  localparam logic [3:0] SWEEP_CELL = 4'd6;          // level 1 of this cell
  localparam logic [7:0] SWEEP_CONTROL = {SWEEP_CELL, 4'd6};
  localparam logic [7:0] OLD_CONTROL = 8'h0F;         // REPS 0, blocks 0 to 3
  localparam logic [7:0] NEW_CONTROL = 8'h15;         // REPS 1, blocks 0 and 2
  localparam int         FIRST_OFFSET = 6;
  localparam int         LAST_OFFSET = 19;
  localparam logic [3:0] RESTART_CELL = 4'd9;

  logic [31:0] stored_samples [STORED_GROUPS][6][48][2];
  realtime     clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  function automatic void make_stored_samples();
    foreach (stored_samples[group, symbol, tone, antenna])
      stored_samples[group][symbol][tone][antenna] = random_word() & 32'h0FFF_0FFF;
  endfunction

  // Offers stored groups on every tone of the given blocks, with the first-group flag on group 0.
  task automatic send_stored_groups(logic [3:0] cell_id, int first_group, int last_group, logic [3:0] blocks);
    for (int group = first_group; group <= last_group; group++)
      for (int symbol = 0; symbol < 6; symbol++)
        for (int tone = 0; tone < 48; tone++)
          if (blocks[tone / 12])
            for (int antenna = 0; antenna < 2; antenna++)
              offer_beat({cell_id, 1'(antenna), 6'(tone), 1'b0, group == 0, 3'(symbol)},
                         stored_samples[group][symbol][tone][antenna], stream_generation);
  endtask

  task automatic stop_recording(int ends, output logic [63:0] words [$]);
    waiting_for = $sformatf("%s: search-end word %0d", case_name, ends);
    while (recorded_ends < ends)
      clock_step();
    repeat (QUIET_CYCLES) clock_step();
    recording = 1'b0;
    words = recorded;
  endtask

  function automatic bit same_words(logic [63:0] first [$], logic [63:0] second [$]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[index])
      if (first[index] !== second[index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string summary(logic [63:0] words [$]);
    logic [3:0] blocks;
    blocks = '0;
    if (words.size() == 0)
      return "no word";
    foreach (words[index])
      if (words[index][63:62] == 2'b01)
        blocks[words[index][55:50] / 12] = 1'b1;
    return $sformatf("%0d words with users in BLOCKS 0x%h, %s", words.size(), blocks, describe(words[words.size() - 1]));
  endfunction

  // Returns after a rising ring_clk edge whose next falling edge, where a frame queued now puts out B0, lies 30% to
  // 80% of a clk period after a rising clk edge. B2 is sampled 100 ns later at nearly the same phase, so the write
  // then reaches the registers a fixed number of clk edges after B0 in every pass.
  task automatic align_ring_phase();
    real share;
    waiting_for = "a ring edge at the wanted clk phase";
    for (int attempt = 0; attempt < 64; attempt++) begin
      @(posedge ring_clk);
      share = ($realtime + ring_period_ns / 2.0 - clk_rise_time) / period_ns;
      share = share - $floor(share);
      if (share > 0.3 && share < 0.8)
        return;
    end
    fail("write at an occasion start: no ring edge at the wanted clk phase");
  endtask

  // One occasion of the sweep level: four groups on all blocks, then, if the level still runs as it does with
  // REPS 1, four more on blocks 0 and 2, the blocks that it then owns.
  task automatic sweep_occasion(output logic [63:0] words [$], output int groups);
    logic [7:0] status;
    logic [7:0] state;
    start_recording();
    send_stored_groups(SWEEP_CELL, 0, 3, 4'hF);
    groups = 4;
    ring_access(1'b0, {SWEEP_CELL, 4'd14}, 8'h00, status, state);
    if (status != STATUS_OK)
      fail($sformatf("%s: CELL_STATE read got status %02h", case_name, status));
    if (state[1]) begin
      send_stored_groups(SWEEP_CELL, 4, 7, 4'h5);
      groups = 8;
    end
    stop_recording(1, words);
  endtask

  // A write of LEVEL_CTRL from 0x0F to 0x15 while the start pair of an occasion goes through the scheduler. Each
  // occasion must report exactly as under the old value or as under the new one.
  task automatic write_meets_start();
    logic [63:0] old_words [$];
    logic [63:0] new_words [$];
    logic [63:0] words [$];
    int          groups;
    int          old_seen;
    int          new_seen;
    int          errors_before;
    case_name = "write at an occasion start";
    errors_before = error_count;
    old_seen = 0;
    new_seen = 0;
    make_stored_samples();
    reset_both();
    cycle_limit = cycle + 60000;

    // seed, SHIFT 13 and ETA 0 on level 1
    ring_write_checked({SWEEP_CELL, 4'd0}, 8'h5B, stream_generation);
    ring_write_checked({SWEEP_CELL, 4'd1}, 8'h01, stream_generation);
    ring_write_checked({SWEEP_CELL, 4'd9}, 8'd13, stream_generation);

    // references without a write during the occasion
    ring_write_checked(SWEEP_CONTROL, OLD_CONTROL, stream_generation);
    sweep_occasion(old_words, groups);
    ring_write_checked(SWEEP_CONTROL, NEW_CONTROL, stream_generation);
    sweep_occasion(new_words, groups);
    if (old_words.size() < 2 || new_words.size() < 2 || same_words(old_words, new_words))
      fail($sformatf("%s: the old value gives %s and the new one %s, expected distinct users", case_name,
                     summary(old_words), summary(new_words)));

    // The ring phase is fixed, so the write reaches the registers at one clk edge after B0 in every pass, and the
    // start pair reaches the lookup stage a fixed number of cycles after its first beat. The outcome then turns from
    // the old value to the new one at a single offset, where the write meets the lookup stage. At the rated clocks
    // that is offset 12, the last one that may take the old value, so offsets 6 to 19 keep six either side in place
    // of 0 to 45, and the run fails unless both outcomes occur among them.
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      int id;
      cycle_limit = cycle + 30000;
      ring_write_checked(SWEEP_CONTROL, OLD_CONTROL, stream_generation);
      ring_idle();
      align_ring_phase();
      id = ring_submit(1'b1, 7'd0, SWEEP_CONTROL, NEW_CONTROL);
      waiting_for = "B0 of the LEVEL_CTRL write";
      while (ring_stage.frame != id)
        clock_step();
      repeat (offset) clock_step();
      sweep_occasion(words, groups);
      ring_wait(id);
      if (frame_status[id % RING_SLOTS] != STATUS_OK)
        fail($sformatf("%s: LEVEL_CTRL write got status %02h", case_name, frame_status[id % RING_SLOTS]));
      if (same_words(words, old_words))
        old_seen++;
      else if (same_words(words, new_words))
        new_seen++;
      else
        fail($sformatf("%s: beats %0d cycles after B0 give a job after %0d groups and %s, neither value's reports",
                       case_name, offset, groups, summary(words)));
    end

    if (old_seen == 0 || new_seen == 0)
      fail($sformatf("%s: %0d offsets took the old value and %0d the new one, expected both", case_name, old_seen,
                     new_seen));
    if (error_count == errors_before)
      $display("%t  %s: offsets %0d to %0d, %0d as the old value and %0d as the new one", $realtime, case_name,
               FIRST_OFFSET, LAST_OFFSET, old_seen, new_seen);
  endtask

  // Level 0 leaves an occasion on block 0 after two groups. Its blocks then move to block 2 and level 2 takes
  // block 0, and the next occasion on block 0 starts while level 0 still runs there. Level 2 must report exactly
  // as in a replay with nothing running.
  task automatic restart_without_block();
    logic [63:0] clean_words [$];
    int          errors_before;
    case_name = "restart without its block";
    errors_before = error_count;

    // clean replay
    reset_both();
    cycle_limit = cycle + 20000;
    ring_write_checked({RESTART_CELL, 4'd0}, 8'hA7, stream_generation);
    ring_write_checked({RESTART_CELL, 4'd2}, 8'h04, stream_generation);
    ring_write_checked({RESTART_CELL, 4'd10}, 8'h01, stream_generation);
    ring_write_checked({RESTART_CELL, 4'd13}, 8'd13, stream_generation);
    start_recording();
    send_stored_groups(RESTART_CELL, 0, 3, 4'h1);
    stop_recording(1, clean_words);
    if (clean_words.size() < 2)
      fail($sformatf("%s: the clean replay gives %s, expected users", case_name, summary(clean_words)));

    // two groups of level 0 on block 0
    reset_both();
    cycle_limit = cycle + 20000;
    ring_write_checked({RESTART_CELL, 4'd0}, 8'hA7, stream_generation);
    ring_write_checked({RESTART_CELL, 4'd2}, 8'h01, stream_generation);
    ring_write_checked({RESTART_CELL, 4'd5}, 8'd13, stream_generation);
    ring_write_checked({RESTART_CELL, 4'd13}, 8'd13, stream_generation);
    send_group(RESTART_CELL, 1'b1, 12, 1'b0);
    send_group(RESTART_CELL, 1'b0, 12, 1'b0);
    ring_read_checked({RESTART_CELL, 4'd14}, 8'h01, stream_generation);

    // new blocks, then the replayed occasion
    ring_write_checked({RESTART_CELL, 4'd2}, 8'h04, stream_generation);
    ring_write_checked({RESTART_CELL, 4'd10}, 8'h01, stream_generation);
    foreach (clean_words[index])
      expected[index + 1] = clean_words[index];
    expected_count = clean_words.size();
    taken_count = 0;
    send_stored_groups(RESTART_CELL, 0, 3, 4'h1);
    finish_reports(stream_generation);
    if (taken_count != expected_count)
      fail($sformatf("%s: %0d of %0d report words taken", case_name, taken_count, expected_count));
    if (error_count == errors_before)
      $display("%t  %s: level 2 reports as in the clean replay, %s", $realtime, case_name, summary(clean_words));
  endtask

  task automatic test_occasions();
    write_meets_start();
    restart_without_block();
  endtask

  task automatic test_bist();
    int     offsets [4] = '{-2, 0, 2, 2562};
    bit     ran;
    longint low_cycle;

    // BIST alone
    clock_step();
    @(negedge clk);
    if (s_axis_tready !== 1'b1)
      fail("bist: s_axis_tready low while the core is idle");
    send_bist_start();
    fork
      watch_bist_passes();
    join_none
    low_cycle = -1;
    while (cycle < bist_request_cycle + 64 && low_cycle < 0) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b1)
        low_cycle = cycle + 1;
      clock_step();
    end
    if (low_cycle < 0)
      fail("bist: s_axis_tready did not fall after the BIST start");
    else
      bist_latency = int'(low_cycle - bist_request_cycle);
    fork
      begin
        repeat (64) clock_step();
        offer_spare_pair(stream_generation);
      end
    join_none
    finish_bist(NO_BIST, ran);
    if (!ran)
      fail("bist alone: BIST did not run on an idle core");
    waiting_for = "the spare pair after BIST";
    while (beats_accepted < 2)
      clock_step();

    // power window, the three passes of this first BIST
    if (bist_fall_edge < 0 || bist_rise_edge < 0)
      fail("bist alone: no fall and rise of s_axis_tready around BIST, so no power window");
    else begin
      $display("%t  bist alone: s_axis_tready low for %0d cycles", $realtime, bist_rise_edge - bist_fall_edge);
      $display("FIGURE bist_start_ns %0.2f", clk_edge_ns(bist_fall_edge));
      $display("FIGURE bist_end_ns %0.2f", clk_edge_ns(bist_rise_edge));
    end

    // second run on the same memories
    repeat (64) clock_step();
    send_bist_start();
    finish_bist(NO_BIST, ran);
    if (!ran)
      fail("bist again: a second BIST did not run on an idle core");

    // starts around a burst
    foreach (offsets[index]) begin
      reset_both();
      bist_frame = -1;
      run_case(small_case, 0, 0, offsets[index]);
      finish_bist(offsets[index], ran);
    end

    // starts while the last pair and its search are in flight
    for (int delay = 0; delay <= 24; delay++) begin
      reset_both();
      bist_frame = -1;
      last_beat_delay = delay;
      run_case(small_case, 0, 0, NO_BIST);
      finish_bist(NO_BIST, ran);
      if (ran)
        fail($sformatf("bist: start with the last beat %0d cycles after its frame ran with a pair or search in flight",
                       delay));
      last_beat_delay = NO_BIST;
    end
  endtask

  // The stuck-at cells come from tb/sram_fault.sv, which only the fault bench binds in, so this run fails without it.
  task automatic test_bist_fault();
    bit ran;
    if (!$value$plusargs("fault_macros=%h", planted_faults) || planted_faults == '0) begin
      fail("bist_fault: no macro named by +fault_macros");
      return;
    end
    clock_step();
    send_bist_start();
    finish_bist(NO_BIST, ran);
    if (!ran)
      fail("bist_fault: BIST did not run on an idle core");
  endtask

  task automatic test_ring();
    logic [7:0] shadow [256];
    logic [7:0] lanes;
    int         ids [$];
    int         retry [$];
    int         frames_before;
    ring_idle_random = 1'b1;
    frames_before = ring_submitted;
    foreach (shadow[address])
      shadow[address] = 8'h00;

    // LANES
    ring_read_lanes(lanes);

    // reset values
    for (int address = 0; address < 256; address++)
      ids.push_back(ring_submit(1'b0, 7'd0, 8'(address), 8'h00));
    check_mixed(ids, shadow, lanes);

    for (int round = 0; round < 1; round++) begin

      // every register written in back-to-back frames
      shift_ring_phase();
      for (int address = 0; address < 256; address++) begin
        logic [7:0] data;
        data = 8'(random_word());
        if (address == BIST_CTRL)
          data[0] = 1'b0;
        ids.push_back(ring_submit(1'b1, 7'd0, 8'(address), data));
      end
      apply_writes(ids, shadow, retry);
      while (retry.size() > 0) begin
        foreach (retry[index])
          ids.push_back(ring_submit(1'b1, 7'd0, frame_byte[retry[index] % RING_SLOTS][1],
                                    frame_byte[retry[index] % RING_SLOTS][2]));
        retry.delete();
        apply_writes(ids, shadow, retry);
      end

      // read back in back-to-back frames
      shift_ring_phase();
      for (int address = 0; address < 256; address++)
        ids.push_back(ring_submit(1'b0, 7'd0, 8'(address), 8'h00));
      check_mixed(ids, shadow, lanes);

      // write then read of one register, back to back
      shift_ring_phase();
      for (int address = 0; address < 256; address++) begin
        if (address[3:0] > 4'd13)
          continue;
        ids.push_back(ring_submit(1'b1, 7'd0, 8'(address), 8'(random_word())));
        ids.push_back(ring_submit(1'b0, 7'd0, 8'(address), 8'h00));
      end
      check_mixed(ids, shadow, lanes);

      // frames for other nodes between own ones
      shift_ring_phase();
      for (int index = 0; index < 96; index++) begin
        logic [7:0] address;
        address = {4'(random_word()), 4'(random_below(14))};
        ids.push_back(ring_submit(1'(random_word()), 7'(1 + random_below(127)), address, 8'(random_word())));
        if (index % 3 == 0)
          ids.push_back(ring_submit(1'b0, 7'd0, address, 8'h00));
      end
      check_mixed(ids, shadow, lanes);
    end

    // ring clock below and above its rating
    ring_off_rating(shadow, lanes);

    // every register read back at the rated clock
    for (int address = 0; address < 256; address++)
      ids.push_back(ring_submit(1'b0, 7'd0, 8'(address), 8'h00));
    check_mixed(ids, shadow, lanes);
    ring_idle_random = 1'b0;
    $display("%t  ring: %0d frames, %0d BUSY, %0d LATE", $realtime, ring_submitted - frames_before, busy_count,
             late_count);
  endtask

  // Mixed frames with the ring clock off its rating. Below it the acknowledge comes earlier, so every frame ends OK.
  // Above it acknowledges come late, and a LATE access is still made once while a BUSY one never is. At 5 ns B5
  // follows B2 by 15 ns, within the two clk edges of the request synchronizer, so no frame can end OK there.
  task automatic ring_off_rating(ref logic [7:0] shadow [256], input logic [7:0] lanes);
    real periods [5] = '{160.0, 80.0, 20.0, 12.0, 5.0};
    foreach (periods[index]) begin
      int ids [$];
      int ok_count;
      int busy_before;
      int late_before;
      ring_idle();
      ring_period_ns = periods[index];
      busy_window_edges = BUSY_WINDOW_EDGES + int'($ceil(20.0 * period_ns / ring_period_ns));
      busy_before = busy_count;
      late_before = late_count;
      for (int frame = 0; frame < 48; frame++) begin
        logic [7:0] address;
        address = {4'(random_word()), 4'(random_below(14))};
        ids.push_back(ring_submit(1'(random_word()), 7'd0, address, 8'(random_word())));
      end

      // outcome of each frame, in frame order
      ok_count = 0;
      while (ids.size() > 0) begin
        int         slot;
        logic [7:0] address;
        slot = ids[0] % RING_SLOTS;
        ring_wait(ids.pop_front());
        address = frame_byte[slot][1];
        case (frame_status[slot])
          STATUS_OK: begin
            ok_count++;
            if (frame_byte[slot][0][7])
              shadow[address] = frame_byte[slot][2];
            else if (frame_read[slot] !== register_value(address, shadow, lanes))
              fail($sformatf("ring at %0.1f ns: read %02h mismatch: expected %02h, got %02h", ring_period_ns, address,
                             register_value(address, shadow, lanes), frame_read[slot]));
          end
          STATUS_LATE:
            if (frame_byte[slot][0][7])
              shadow[address] = frame_byte[slot][2];
          STATUS_BUSY: ;
          default: fail($sformatf("ring at %0.1f ns: frame to %02h got status %02h", ring_period_ns, address,
                                  frame_status[slot]));
        endcase
      end
      $display("%t  ring at %0.1f ns: %0d OK, %0d BUSY, %0d LATE", $realtime, ring_period_ns, ok_count,
               busy_count - busy_before, late_count - late_before);
      if (ring_period_ns > RING_PERIOD_NS && ok_count != 48)
        fail($sformatf("ring at %0.1f ns: %0d of 48 frames OK, expected all", ring_period_ns, ok_count));
      if (index == 4 && (ok_count > 0 || busy_count == busy_before || late_count == late_before))
        fail($sformatf("ring at %0.1f ns: %0d OK, %0d BUSY and %0d LATE, expected no OK and some of both",
                       ring_period_ns, ok_count, busy_count - busy_before, late_count - late_before));
    end
    ring_idle();
    ring_period_ns = RING_PERIOD_NS;
    busy_window_edges = BUSY_WINDOW_EDGES;
  endtask

  task automatic ring_read_lanes(output logic [7:0] lanes);
    logic [7:0] status;
    ring_access(1'b0, LANES_REGISTER, 8'h00, status, lanes);
    if (status != STATUS_OK)
      fail($sformatf("LANES read: status %02h", status));
    else if (lanes < 3 || lanes > 6)
      fail($sformatf("LANES reads %0d, expected 3 to 6", lanes));
  endtask

  function automatic logic [7:0] register_value(logic [7:0] address, logic [7:0] shadow [256], logic [7:0] lanes);
    if (address == LANES_REGISTER)
      return lanes;
    return shadow[address] & register_mask(address);
  endfunction

  task automatic apply_writes(ref int ids [$], ref logic [7:0] shadow [256], ref int retry [$]);
    while (ids.size() > 0) begin
      int id;
      int slot;
      id = ids.pop_front();
      slot = id % RING_SLOTS;
      ring_wait(id);
      if (frame_status[slot] == STATUS_OK)
        shadow[frame_byte[slot][1]] = frame_byte[slot][2];
      else if (frame_status[slot] == STATUS_BUSY)
        retry.push_back(id);
      else
        fail($sformatf("ring write %02h: status %02h", frame_byte[slot][1], frame_status[slot]));
    end
  endtask

  // Results are taken in frame order, so a read sees exactly the writes answered OK before it.
  task automatic check_mixed(ref int ids [$], ref logic [7:0] shadow [256], input logic [7:0] lanes);
    while (ids.size() > 0) begin
      int         id;
      int         slot;
      logic [7:0] address;
      logic [7:0] status;
      id = ids.pop_front();
      slot = id % RING_SLOTS;
      ring_wait(id);
      address = frame_byte[slot][1];
      status = frame_status[slot];
      if (status == STATUS_PASSED || status == STATUS_BUSY)
        continue;
      if (status != STATUS_OK) begin
        fail($sformatf("ring frame %0d to %02h: status %02h", id, address, status));
        continue;
      end
      if (frame_byte[slot][0][7])
        shadow[address] = frame_byte[slot][2];
      else if (frame_read[slot] !== register_value(address, shadow, lanes))
        fail($sformatf("ring read %02h mismatch: expected %02h, got %02h", address,
                       register_value(address, shadow, lanes), frame_read[slot]));
    end
  endtask

  // A pair of a tone that no occasion owns: taken, then dropped without an error.
  task automatic offer_spare_pair(int generation);
    offer_beat({4'd15, 1'b0, 6'd47, 1'b0, 1'b0, 3'd1}, 32'h0000_0000, generation);
    offer_beat({4'd15, 1'b1, 6'd47, 1'b0, 1'b0, 3'd1}, 32'h0000_0000, generation);
  endtask

  // Offered from the release of rst_n, the first beat must be taken within four cycles.
  task automatic spare_pair_after_release(string label, longint release_cycle);
    offer_beat({4'd15, 1'b0, 6'd47, 1'b0, 1'b0, 3'd1}, 32'h0000_0000, stream_generation);
    if (last_accept_cycle - release_cycle > 5)
      fail($sformatf("%s: beat offered at the release of rst_n taken %0d cycles later", label,
                     last_accept_cycle - release_cycle));
    offer_beat({4'd15, 1'b1, 6'd47, 1'b0, 1'b0, 3'd1}, 32'h0000_0000, stream_generation);
  endtask

  // A running case is abandoned: words taken before the reset were checked, and none may follow it.
  task automatic assert_core_reset();
    stream_generation++;
    clock_step();
    rst_n = 1'b0;
    expected_count = taken_count;
  endtask

  // rst_n in mid-traffic, then a beat and a ring read from the first cycle after it.
  task automatic core_reset_mid_run(string label);
    logic [7:0] status;
    logic [7:0] lanes;
    longint     release_cycle;
    assert_core_reset();
    repeat (4) clock_step();
    rst_n = 1'b1;
    release_cycle = cycle;

    // first cycle after the release
    fork
      spare_pair_after_release(label, release_cycle);
      begin
        ring_access(1'b0, LANES_REGISTER, 8'h00, status, lanes);
        if (status == STATUS_OK && (lanes < 3 || lanes > 6))
          fail($sformatf("%s: LANES reads %0d after the reset", label, lanes));
        else if (status != STATUS_OK && status != STATUS_ERROR)
          fail($sformatf("%s: ring read after the reset got status %02h", label, status));
      end
    join

    // no word after the reset
    waiting_for = $sformatf("a quiet report port after the reset %s", label);
    repeat (1000) clock_step();
    $display("%t  resets: rst_n %s done", $realtime, label);
  endtask

  task automatic start_case_behind(string name);
    fork
      run_case(name, 0, 0, NO_BIST);
    join_none
    repeat (2) clock_step();
  endtask

  // ring_rst_n after each byte of a write frame, then a write starting on the third edge after the release.
  task automatic ring_reset_sweep();
    for (int position = 0; position < 9; position++) begin
      logic [7:0] target;
      logic [7:0] other;
      logic [7:0] old_value;
      logic [7:0] new_value;
      logic [7:0] other_value;
      logic [7:0] status;
      logic [7:0] value;
      int         id;
      int         follow;
      target = {4'(random_word()), 4'd0};
      other = {target[7:4] + 4'd1, 4'd3};
      old_value = 8'(random_word());
      new_value = ~old_value;
      other_value = 8'(random_word());
      ring_write_checked(target, old_value, stream_generation);
      ring_write_checked(other, 8'(~other_value), stream_generation);
      ring_idle();

      // reset once byte `position` has been sampled
      id = ring_submit(1'b1, 7'd0, target, new_value);
      do
        ring_step();
      while (!(ring_stage.frame == id && ring_stage.position == (position < 6 ? position : 6)));
      for (int extra = 6; extra < position; extra++)
        ring_step();
      ring_rst_n = 1'b0;
      #(RING_RESET_NS);
      ring_rst_n = 1'b1;

      // write on the third edge after the release
      wait_ring_ready();
      follow = ring_submit(1'b1, 7'd0, other, other_value);
      ring_wait(follow);
      if (frame_status[follow % RING_SLOTS] == STATUS_BUSY)
        ring_write_checked(other, other_value, stream_generation);
      else if (frame_status[follow % RING_SLOTS] != STATUS_OK)
        fail($sformatf("resets: write on the third ring edge after ring_rst_n got status %02h",
                       frame_status[follow % RING_SLOTS]));
      ring_wait(id);

      // read back
      ring_access(1'b0, target, 8'h00, status, value);
      if (status != STATUS_OK)
        fail($sformatf("resets: read back after ring_rst_n got status %02h", status));
      else if (frame_status[id % RING_SLOTS] == STATUS_OK && value !== new_value)
        fail($sformatf("resets: write answered OK before ring_rst_n, but %02h reads %02h, expected %02h", target, value,
                       new_value));
      else if (value !== old_value && value !== new_value)
        fail($sformatf("resets: ring_rst_n after B%0d of a write left %02h at %02h, neither %02h nor %02h", position,
                       target, value, old_value, new_value));
      ring_read_checked(other, other_value, stream_generation);
    end
    $display("%t  resets: ring_rst_n after each byte of a write done", $realtime);
  endtask

  // rst_n alone in each clk cycle from a request's rise (B2) to past its acknowledge's fall.
  task automatic core_reset_sweep(int kind);
    string      label;
    logic [7:0] address;
    logic [7:0] preset;
    int         ok_count = 0;
    int         error_seen = 0;
    label = kind == 0 ? "write" : kind == 1 ? "read" : "BIST start";
    for (int offset = 0; offset < 48; offset++) begin
      logic [7:0] status;
      logic [7:0] value;
      int         id;
      address = kind == 2 ? BIST_CTRL : {4'(random_word()), 4'd3};
      preset = 8'h01 + 8'(random_below(254));
      if (kind == 1)
        ring_write_checked(address, preset, stream_generation);
      ring_idle();

      // reset a fixed number of cycles after the request
      id = ring_submit(kind != 1, 7'd0, address, kind == 2 ? 8'h01 : ~preset);
      ring_wait_request(id);
      while (cycle < frame_b2_cycle[id % RING_SLOTS] + offset + 1)
        clock_step();
      rst_n = 1'b0;
      repeat (4) clock_step();
      rst_n = 1'b1;
      ring_wait(id);
      status = frame_status[id % RING_SLOTS];
      value = frame_read[id % RING_SLOTS];

      // outcome, and the register afterwards
      if (status == STATUS_OK)
        ok_count++;
      else if (status == STATUS_ERROR)
        error_seen++;
      else
        fail($sformatf("resets: %s with rst_n %0d cycles after its request got status %02h", label, offset, status));
      if (kind == 1 && status == STATUS_OK && value !== preset)
        fail($sformatf("resets: read with rst_n %0d cycles after its request returned %02h, expected %02h", offset,
                       value, preset));
      repeat (8) clock_step();
      ring_read_checked(address, 8'h00, stream_generation);
    end
    if (ok_count == 0 || error_seen == 0)
      fail($sformatf("resets: %s sweep saw %0d OK and %0d ERROR, expected both", label, ok_count, error_seen));
    $display("%t  resets: rst_n across a %s: %0d OK, %0d ERROR", $realtime, label, ok_count, error_seen);
  endtask

  task automatic both_resets_mid_run();
    logic [7:0] status;
    int         follow;
    int         stop_beat;
    start_case_behind(small_case);
    stop_beat = 1 + random_below(case_beats);
    waiting_for = "beats before both resets";
    while (beats_accepted < stop_beat)
      clock_step();
    repeat (random_below(64)) clock_step();
    ring_pause = 1'b1;
    ring_rst_n = 1'b0;
    assert_core_reset();
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (4) clock_step();
        rst_n = 1'b1;
        spare_pair_after_release("both resets", cycle);
      end
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
        wait_ring_ready();
        follow = ring_submit(1'b0, 7'd0, LANES_REGISTER, 8'h00);
        void'(ring_queue.pop_back());
        ring_queue.push_front(follow);
        ring_pause = 1'b0;
        ring_wait(follow);
        status = frame_status[follow % RING_SLOTS];
        if (status != STATUS_OK && status != STATUS_BUSY)
          fail($sformatf("resets: read on the third ring edge after both resets got status %02h", status));
      end
    join
    ring_idle();
    repeat (1000) clock_step();
    $display("%t  resets: both resets together done", $realtime);
  endtask

  task automatic test_resets();
    int stop_beat;
    cycle_limit = 1500000;

    // rst_n during a stream
    start_case_behind(small_case);
    stop_beat = 1 + random_below(case_beats / 2 + 1);
    waiting_for = "beats before the reset during the stream";
    while (beats_accepted < stop_beat)
      clock_step();
    core_reset_mid_run("during a stream");

    // rst_n during a search
    start_case_behind(small_case);
    waiting_for = "a report before the reset during a search";
    while (taken_count < 1)
      clock_step();
    core_reset_mid_run("during a search");

    // ring_rst_n during ring traffic
    ring_reset_sweep();

    // both resets from a random point of a case
    both_resets_mid_run();

    // rst_n across ring accesses
    for (int kind = 0; kind < 3; kind++)
      core_reset_sweep(kind);

    // ring_rst_n while a case runs, then the case matches
    reset_both();
    fork
      begin
        repeat (500 + random_below(3000)) clock_step();
        ring_pause = 1'b1;
        while (ring_started > ring_completed)
          ring_step();
        pulse_ring_reset();
        wait_ring_ready();
        ring_pause = 1'b0;
        $display("%t  resets: ring_rst_n while %s runs", $realtime, small_case);
      end
    join_none
    run_case(small_case, 0, 0, NO_BIST);

    // both synchronizers bypassed
    test_mode_resets();
  endtask

  // In test_mode the reset pins reach the logic directly. The stream is ready after the first clk edge past the
  // release of rst_n, and a frame on the first ring_clk edge past the release of ring_rst_n is taken.
  task automatic test_mode_resets();
    logic [7:0] lanes;
    int         id;
    ring_idle();
    test_mode = 1'b1;
    ring_release_needed = 1;

    // rst_n
    clock_step();
    rst_n = 1'b0;
    repeat (4) clock_step();
    rst_n = 1'b1;
    @(negedge clk);
    if (s_axis_tready !== 1'b0)
      fail("test_mode: s_axis_tready high before a clk edge after the release of rst_n");
    @(negedge clk);
    if (s_axis_tready !== 1'b1)
      fail("test_mode: s_axis_tready low after the first clk edge past the release of rst_n");

    // ring_rst_n, then a frame on the first edge
    ring_read_lanes(lanes);
    ring_pause = 1'b1;
    id = ring_submit(1'b0, 7'd0, LANES_REGISTER, 8'h00);
    ring_step();
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    ring_pause = 1'b0;
    ring_wait(id);
    if (frame_status[id % RING_SLOTS] != STATUS_OK || frame_read[id % RING_SLOTS] !== lanes)
      fail($sformatf("test_mode: frame on the first ring edge after ring_rst_n got %02h, %02h, expected 01, %02h",
                     frame_status[id % RING_SLOTS], frame_read[id % RING_SLOTS], lanes));

    // a case in test_mode
    run_case(small_case, 0, 0, NO_BIST);
    ring_idle();
    test_mode = 1'b0;
    ring_release_needed = 3;
    $display("%t  resets: test_mode bypass done", $realtime);
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 2, " ns", 12);
    read_options();
    fork
      run_core_clock();
      run_ring_clock();
    join_none
    reset_both();
    monitor_on = 1'b1;
    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "ring": test_ring();
      "resets": test_resets();
      "backpressure": run_case("random", 30, 30, NO_BIST);
      "levels": test_levels();
      "jobs": test_jobs();
      "occasions": test_occasions();
      "sweep", "peak": test_search_cases(test_name);
      "scaling", "errors", "random": run_case(test_name, 0, 0, NO_BIST);
      default: fail($sformatf("no test named %s", test_name));
    endcase
    ring_idle();
    finish_run();
  end

endmodule
