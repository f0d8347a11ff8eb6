// Self-checking top-level testbench of the GJE engine
`timescale 1ns / 1ps

module gje_tb;

  localparam int BEAT_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int BEAT_BITS = 320;
  localparam int EXPECT_BITS = 304;

  localparam logic [3:0] COMMAND_BEAT = 4'd0;
  localparam logic [3:0] COMMAND_RESET = 4'd1;
  localparam logic [3:0] COMMAND_REPEAT = 4'd2;
  localparam logic [3:0] COMMAND_HOLD_READY = 4'd3;
  localparam logic [3:0] COMMAND_END = 4'd15;
  localparam logic [3:0] EXPECT_RECORD = 4'd0;
  localparam logic [3:0] EXPECT_SEGMENT_END = 4'd1;
  localparam logic [3:0] EXPECT_END = 4'd15;

  localparam int REPLY_STREAM = 4;
  localparam int INITIAL_RESET = 16;
  localparam int RESET_SETTLE = 2;
  localparam int RELEASE_HOLD = 5;
  localparam int IDLE_AFTER_END = 400;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MAX_ERRORS = 8;

  // driver states
  localparam int DRIVE_FETCH = 0;
  localparam int DRIVE_GAP = 1;
  localparam int DRIVE_OFFER = 2;
  localparam int DRIVE_RESET_WAIT = 3;
  localparam int DRIVE_RESET = 4;
  localparam int DRIVE_DONE = 5;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [287:0] m_axis_tdata;
  logic [3:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  gje_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [BEAT_BITS-1:0] beats [BEAT_DEPTH];
  logic [EXPECT_BITS-1:0] expect_records [EXPECT_DEPTH];
  int need_replies [EXPECT_DEPTH];
  int need_bank [EXPECT_DEPTH][4];
  int stream_of [EXPECT_DEPTH];

  string test_name;
  string next_case;
  string run_label;
  string ready_mode;
  string figure_name;
  int seed;
  bit trace;
  real period_ns;
  longint unsigned random_state;
  bit loaded = 1'b0;
  longint reference_cycle = -1;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int range_random(int low, int high);
    longint unsigned value;
    value = next_random();
    return low + int'(value % longint'(high - low + 1));
  endfunction

  // loading
  function automatic string figure_of(string name);
    case (name)
      "workload": return "tuples_per_cycle";
      "one_bank": return "tuples_per_cycle_one_bank";
      "all_miss": return "tuples_per_cycle_all_miss";
      "miss_spread": return "tuples_per_cycle_miss_spread";
      default: return "";
    endcase
  endfunction

  function automatic void seed_random();
    random_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  // Returns an empty string, or what is wrong with the case files.
  function automatic string load_case(string name);
    int replies;
    int bank_counts [4];
    bit found_end;
    logic [3:0] command;

    test_name = name;
    figure_name = figure_of(name);
    reference_cycle = -1;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beats[i] = '0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_records[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".beats.hex"}, beats);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_records);

    found_end = 1'b0;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      if (beats[i][315:312] == COMMAND_END) begin
        found_end = 1'b1;
        break;
      end
    end
    if (!found_end) begin
      return $sformatf("tests/cases/%s.beats.hex is missing or has no end", name);
    end

    // Each record may arrive only once the records it follows have arrived.
    found_end = 1'b0;
    replies = 0;
    bank_counts = '{0, 0, 0, 0};
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      command = expect_records[i][299:296];
      stream_of[i] = -1;
      if (command == EXPECT_END) begin
        found_end = 1'b1;
        if (expect_records[i][32]) begin
          reference_cycle = longint'(expect_records[i][31:0]);
        end
        break;
      end else if (command == EXPECT_SEGMENT_END) begin
        replies = 0;
        bank_counts = '{0, 0, 0, 0};
      end else if (expect_records[i][291:290] == 2'd2) begin
        stream_of[i] = REPLY_STREAM;
        for (int b = 0; b < 4; b++) begin
          need_bank[i][b] = bank_counts[b];
        end
        replies++;
      end else begin
        stream_of[i] = int'(expect_records[i][289:288]);
        need_replies[i] = replies;
        bank_counts[stream_of[i]]++;
      end
    end
    if (!found_end) begin
      return $sformatf("tests/cases/%s.expect.hex is missing or has no end", name);
    end
    $display("gje_tb: test %s, ready %s, seed %0d", name, ready_mode, seed);
    return "";
  endfunction

  initial begin
    string first_case;
    string problem;

    trace = $test$plusargs("trace") != 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random();
    if (!$value$plusargs("ready=%s", ready_mode)) begin
      ready_mode = "always";
    end
    if (!$value$plusargs("test=%s", first_case)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    run_label = first_case;
    if ($value$plusargs("then=%s", next_case)) begin
      run_label = {first_case, " then ", next_case};
    end else begin
      next_case = "";
    end
    problem = load_case(first_case);
    if (problem != "") begin
      $display("BENCH FAIL %s", problem);
      $finish;
    end
    loaded = 1'b1;
  end

  // bench state
  longint cycle = 0;
  int errors = 0;
  int drive_state = DRIVE_FETCH;
  int beat_index = 0;
  logic [BEAT_BITS-1:0] current_beat = '0;
  int gap_left = 0;
  int repeat_left = 0;
  int repeat_gap = 0;
  int reset_left = INITIAL_RESET;
  bit reset_quiet = 1'b0;
  bit reset_offer = 1'b0;
  int reset_age = 0;
  int released_age = 0;
  int idle_left = IDLE_AFTER_END;
  longint last_progress = 0;
  int ready_left = 0;
  int ready_hold = 0;
  bit ready_level = 1'b1;

  int segment_start = 0;
  int segment_end = 0;
  int next_record [5];
  int seen_replies = 0;
  int seen_bank [4];
  int segment_number = 0;

  longint timed_first = -1;
  longint timed_last = -1;
  longint timed_tuples = 0;
  longint records_seen = 0;
  longint last_record_cycle = -1;
  longint beats_taken = 0;
  longint case_start = 0;
  int case_errors_start = 0;
  bit case_over = 1'b0;

  logic held_valid = 1'b0;
  logic [287:0] held_tdata = '0;
  logic [3:0] held_tuser = '0;
  logic held_tlast = 1'b0;
  logic last_tready = 1'b0;

  function automatic int record_stream(logic [3:0] tuser);
    if (tuser[3:2] == 2'd2) begin
      return REPLY_STREAM;
    end
    return int'(tuser[1:0]);
  endfunction

  function automatic int find_record(int stream, int from);
    for (int i = from; i < segment_end; i++) begin
      if (stream_of[i] == stream) begin
        return i;
      end
    end
    return segment_end;
  endfunction

  function automatic void open_segment(int start);
    segment_start = start;
    segment_end = start;
    while (segment_end < EXPECT_DEPTH && expect_records[segment_end][299:296] == EXPECT_RECORD) begin
      segment_end++;
    end
    for (int s = 0; s < 5; s++) begin
      next_record[s] = find_record(s, start);
    end
    seen_replies = 0;
    seen_bank = '{0, 0, 0, 0};
  endfunction

  function automatic bit segment_complete();
    for (int s = 0; s < 5; s++) begin
      if (next_record[s] != segment_end) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Cycles in a case's own report count from the start of its first reset, as
  // in a run of that case alone, so its reference cycle holds in either place.
  function automatic void report_case();
    longint milli;
    if (timed_last >= 0) begin
      // Figures are truncated to three decimals, never rounded up.
      milli = (timed_tuples * 1000) / (timed_last - timed_first + 1);
      $display("gje_tb: %0d timed tuples from cycle %0d to %0d", timed_tuples,
               timed_first - case_start, timed_last - case_start);
      if (figure_name != "") begin
        $display("FIGURE %s %0d.%03d", figure_name, milli / 1000, milli % 1000);
      end
      $display("FIGURE timed_start_ns %.1f", real'(timed_first) * period_ns);
      $display("FIGURE timed_end_ns %.1f", real'(timed_last + 1) * period_ns);
    end
    $display("gje_tb: last record taken in cycle %0d", last_record_cycle);

    // Revisions must keep the output streams cycle for cycle, so a case may fix the
    // cycle of its last record, as the revision that the case was written for gave it.
    if (reference_cycle >= 0 && last_record_cycle != reference_cycle) begin
      fail($sformatf("last record taken in cycle %0d, the reference revision took it in cycle %0d",
                     last_record_cycle, reference_cycle));
    end
    $display("gje_tb: test %s: %0d beats taken, %0d records checked, %0d errors",
             test_name, beats_taken, records_seen, errors - case_errors_start);
  endfunction

  function automatic void finish_run();
    report_case();
    finish_verdict();
  endfunction

  function automatic void finish_verdict();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, run_label);
    end
    $finish;
  endfunction

  // The next case starts from the same reset and bench state as a run of its own.
  function automatic void start_next_case();
    string problem;
    report_case();
    problem = load_case(next_case);
    next_case = "";
    if (problem != "") begin
      fail(problem);
      finish_verdict();
      return;
    end

    case_start = cycle;
    case_errors_start = errors;
    seed_random();
    ready_left = 0;
    ready_hold = 0;
    ready_level = 1'b1;
    beat_index = 0;
    current_beat = '0;
    gap_left = 0;
    repeat_left = 0;
    repeat_gap = 0;
    reset_quiet = 1'b0;
    reset_offer = 1'b0;
    idle_left = IDLE_AFTER_END;
    segment_number = 0;
    timed_first = -1;
    timed_last = -1;
    timed_tuples = 0;
    records_seen = 0;
    last_record_cycle = -1;
    beats_taken = 0;

    rst_n <= 1'b0;
    reset_age = 0;
    reset_left = INITIAL_RESET;
    drive_state = DRIVE_FETCH;
    last_progress = cycle;
  endfunction

  function automatic void check_record();
    int stream;
    int index;
    logic [EXPECT_BITS-1:0] wanted;
    stream = record_stream(m_axis_tuser);
    if (trace) begin
      $display("TRACE m %0d %h %b %h", cycle, m_axis_tuser, m_axis_tlast, m_axis_tdata);
    end
    records_seen++;
    last_record_cycle = cycle - case_start;
    if (m_axis_tuser[3:2] == 2'd3) begin
      fail($sformatf("record of kind 3, tuser %h tdata %h", m_axis_tuser, m_axis_tdata));
      return;
    end
    index = next_record[stream];
    if (index == segment_end) begin
      fail($sformatf("unexpected record on stream %0d (segment %0d): tuser %h tlast %b tdata %h",
                     stream, segment_number, m_axis_tuser, m_axis_tlast, m_axis_tdata));
      return;
    end
    wanted = expect_records[index];
    if (wanted[287:0] !== m_axis_tdata || wanted[291:288] !== m_axis_tuser || wanted[292] !== m_axis_tlast) begin
      fail($sformatf("record %0d of stream %0d (segment %0d) differs\n  expected tuser %h tlast %b tdata %h\n  received tuser %h tlast %b tdata %h",
                     index - segment_start, stream, segment_number, wanted[291:288], wanted[292], wanted[287:0],
                     m_axis_tuser, m_axis_tlast, m_axis_tdata));
    end
    if (stream == REPLY_STREAM) begin
      for (int b = 0; b < 4; b++) begin
        if (seen_bank[b] != need_bank[index][b]) begin
          fail($sformatf("reply %0d after %0d records of bank %0d, expected after %0d",
                         seen_replies, seen_bank[b], b, need_bank[index][b]));
        end
      end
      seen_replies++;
    end else begin
      if (seen_replies != need_replies[index]) begin
        fail($sformatf("bank %0d record after %0d replies, expected after %0d",
                       stream, seen_replies, need_replies[index]));
      end
      seen_bank[stream]++;
    end
    next_record[stream] = find_record(stream, index + 1);
  endfunction

  function automatic void drive_idle();
    longint unsigned junk;
    junk = next_random();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= {4{junk}};
    s_axis_tkeep <= junk[31:0];
    s_axis_tuser <= junk[39:32];
    s_axis_tlast <= junk[40];
  endfunction

  function automatic void drive_offer();
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= current_beat[255:0];
    s_axis_tkeep <= current_beat[287:256];
    s_axis_tuser <= current_beat[295:288];
    s_axis_tlast <= current_beat[296];
  endfunction

  // Next command: start its gap, or offer it at once when the gap is zero.
  function automatic void fetch();
    logic [BEAT_BITS-1:0] word;
    word = beats[beat_index];
    case (word[315:312])
      COMMAND_BEAT, COMMAND_REPEAT: begin
        if (word[315:312] == COMMAND_BEAT) begin
          current_beat = word;
          repeat_left = 0;
        end else begin
          repeat_left = int'(word[31:0]) - 1;
          repeat_gap = int'(word[311:304]);
          current_beat[297] = word[297];
        end
        beat_index++;
        gap_left = int'(word[311:304]);
        if (gap_left == 0) begin
          drive_state = DRIVE_OFFER;
          drive_offer();
        end else begin
          drive_state = DRIVE_GAP;
          drive_idle();
        end
      end
      COMMAND_RESET: begin
        reset_left = int'(word[15:0]);
        reset_quiet = word[16];
        reset_offer = word[17];
        gap_left = int'(word[311:304]);
        beat_index++;
        drive_state = DRIVE_RESET_WAIT;
        drive_idle();
      end
      COMMAND_HOLD_READY: begin
        ready_hold = int'(word[31:0]);
        beat_index++;
        drive_state = DRIVE_FETCH;
        drive_idle();
      end
      COMMAND_END: begin
        drive_state = DRIVE_DONE;
        drive_idle();
      end
      default: begin
        fail($sformatf("bad command %h at line %0d of the case", word[315:312], beat_index));
        finish_run();
      end
    endcase
  endfunction

  function automatic void take_beat();
    int lanes;
    beats_taken++;
    if (current_beat[295:292] == 4'd0 && current_beat[297]) begin
      lanes = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (current_beat[256 + 8 * lane +: 8] == 8'hFF) begin
          lanes++;
        end
      end
      if (timed_first < 0) begin
        timed_first = cycle;
      end
      timed_last = cycle;
      timed_tuples += lanes;
    end
  endfunction

  function automatic logic next_ready();
    if (ready_hold > 0) begin
      ready_hold--;
      return 1'b0;
    end
    case (ready_mode)
      "always": return 1'b1;
      "random": return next_random() % 2 == 0;
      "stretch": begin
        if (ready_left == 0) begin
          ready_level = !ready_level;
          ready_left = ready_level ? range_random(1, 60) : range_random(40, 700);
        end
        ready_left--;
        return ready_level;
      end
      default: begin
        if (ready_left == 0) begin
          ready_level = !ready_level;
          ready_left = ready_level ? range_random(20, 400) : range_random(100, 500);
        end
        ready_left--;
        return ready_level && next_random() % 4 != 0;
      end
    endcase
  endfunction

  // every cycle
  always @(posedge clk) begin
    if (loaded) begin
      cycle++;

      // reset and the first cycles after it
      if (!rst_n) begin
        reset_age++;
        released_age = 0;
        if (reset_age >= RESET_SETTLE) begin
          if (s_axis_tready !== 1'b0) begin
            fail($sformatf("s_axis_tready is not low %0d cycles into reset", reset_age - 1));
          end
          if (m_axis_tvalid !== 1'b0) begin
            fail($sformatf("m_axis_tvalid is not low %0d cycles into reset", reset_age - 1));
          end
        end
      end else begin
        released_age++;
        if (released_age <= RELEASE_HOLD && s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is high %0d cycles after the reset register released", released_age - 1));
        end
      end

      // m_axis
      if (rst_n && (cycle > INITIAL_RESET)) begin
        if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)) begin
          fail($sformatf("unknown handshake: m_axis_tvalid %b s_axis_tready %b", m_axis_tvalid, s_axis_tready));
        end else if (m_axis_tvalid && ($isunknown(m_axis_tdata) || $isunknown(m_axis_tuser) || $isunknown(m_axis_tlast))) begin
          fail("unknown bits in a valid m_axis record");
        end
        if (held_valid) begin
          if (m_axis_tvalid !== 1'b1) begin
            fail("m_axis_tvalid fell without m_axis_tready");
          end else if (m_axis_tdata !== held_tdata || m_axis_tuser !== held_tuser || m_axis_tlast !== held_tlast) begin
            fail("m_axis record changed without m_axis_tready");
          end
        end
        if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
          check_record();
          last_progress = cycle;
        end
        held_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
        held_tdata = m_axis_tdata;
        held_tuser = m_axis_tuser;
        held_tlast = m_axis_tlast;
      end else begin
        held_valid = 1'b0;
      end
      if (trace && cycle > RESET_SETTLE && s_axis_tready !== last_tready) begin
        $display("TRACE r %0d %b", cycle, s_axis_tready);
      end
      last_tready = s_axis_tready;

      // s_axis
      case (drive_state)
        DRIVE_FETCH: begin
          if (reset_left > 0) begin
            reset_left--;
            if (reset_left == 0) begin
              rst_n <= 1'b1;
              open_segment(0);
              fetch();
            end
          end else begin
            fetch();
          end
        end

        DRIVE_GAP: begin
          gap_left--;
          if (gap_left <= 0) begin
            drive_state = DRIVE_OFFER;
            drive_offer();
          end else begin
            drive_idle();
          end
        end

        DRIVE_OFFER: begin
          if (rst_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
            take_beat();
            last_progress = cycle;
            if (repeat_left > 0) begin
              repeat_left--;
              gap_left = repeat_gap;
              if (gap_left == 0) begin
                drive_offer();
              end else begin
                drive_state = DRIVE_GAP;
                drive_idle();
              end
            end else begin
              fetch();
            end
          end
        end

        DRIVE_RESET_WAIT: begin
          if (!reset_quiet || (segment_complete() && m_axis_tvalid !== 1'b1)) begin
            if (gap_left > 0) begin
              gap_left--;
            end else begin
              if (reset_quiet && !segment_complete()) begin
                fail("reset started before the segment was complete");
              end
              rst_n <= 1'b0;
              reset_age = 0;

              // Offer the next beat at the first edge of reset. If it is taken
              // there it must be discarded, and it is offered again afterwards.
              if (reset_offer && beats[beat_index][315:312] == COMMAND_BEAT) begin
                current_beat = beats[beat_index];
                drive_offer();
              end
              drive_state = DRIVE_RESET;
              last_progress = cycle;
              open_segment(segment_end + 1);
              segment_number++;
            end
          end
        end

        DRIVE_RESET: begin
          if (reset_age == 1 && s_axis_tvalid && s_axis_tready === 1'b1) begin
            $display("gje_tb: a beat was taken at the first edge of reset, cycle %0d", cycle);
          end
          drive_idle();
          reset_left--;
          if (reset_left <= 0) begin
            rst_n <= 1'b1;
            fetch();
          end
        end

        default: begin
          if (segment_complete()) begin
            idle_left--;
            case_over = idle_left <= 0;
          end
        end
      endcase

      m_axis_tready <= rst_n ? next_ready() : next_random() % 2 == 0;

      // end of a case
      // The next case starts after this cycle's ready value is drawn, so that it
      // draws the same values from its first reset cycle on as a run of its own.
      if (case_over) begin
        case_over = 1'b0;
        if (next_case != "") begin
          start_next_case();
        end else begin
          finish_run();
        end
      end

      // watchdog
      if (errors >= MAX_ERRORS) begin
        $display("gje_tb: stopping after %0d errors", errors);
        finish_run();
      end
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d cycles; command %0d, driver state %0d, %0d records left in segment %0d",
                       WATCHDOG_CYCLES, beat_index, drive_state,
                       (next_record[0] != segment_end) + (next_record[1] != segment_end) + (next_record[2] != segment_end)
                       + (next_record[3] != segment_end) + (next_record[4] != segment_end), segment_number));
        finish_run();
      end
    end
  end

endmodule
