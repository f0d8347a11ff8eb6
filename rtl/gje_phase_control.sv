// Packet decode and query phase control.
// The head beat of the input queue is taken in order: tuples go to the slices under
// a credit per lane, column operations and unknown packets are answered at once, and
// a build sends its keys one per cycle to their banks under a credit per bank and is
// answered when every key has an outcome. Flush and drain hold the head until they
// are complete. Status from the slices is trusted only STATUS_LAG cycles after the
// last tuple, flush or clear was sent, because it may still be on its way.
module gje_phase_control
  import gje_pkg::*;
#(
  parameter int REPLY_DEPTH = 4,
  parameter int REPLY_WIDTH = 17 + $clog2(BANKS * BANK_SLOTS + 1)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // input queue head
  input  logic                       head_valid,
  input  logic [3:0]                 head_type,
  input  logic [LANES-1:0]           head_present,
  input  logic [LANES-1:0]           head_null,
  input  logic [LANES*64-1:0]        head_data,
  output logic                       head_pop,

  // u_combine ports
  output logic [LANES-1:0]           lane_valid,
  output logic [LANES*KEY_WIDTH-1:0] lane_key,
  output logic [LANES*MEASURE_WIDTH-1:0] lane_measure,
  output logic [LANES-1:0]           lane_null,
  input  logic [LANES-1:0]           lane_credit,
  output logic [COLUMNS*OP_WIDTH-1:0] cfg_ops,
  output logic                       cfg_flush,
  output logic                       cfg_clear,
  input  logic [LANES-1:0]           sts_active,
  input  logic [LANES-1:0]           sts_queued,

  // banks, through the north band
  output logic                       cfg_drain,
  output logic [BANKS-1:0]           build_valid,
  output logic [KEY_WIDTH-1:0]       build_key,
  input  logic [BANKS-1:0]           build_credit,
  input  logic [BANKS-1:0]           outcome_valid,
  input  logic [BANKS*2-1:0]         outcome,
  input  logic                       drain_quiet,

  // replies and the output stream
  output logic                       reply_push,
  output logic [REPLY_WIDTH-1:0]     reply_data,
  input  logic                       reply_taken,
  input  logic                       sent,
  input  logic [3:0]                 sent_user
);

  // Checks start once reset has been seen, because the state before it is
  // arbitrary. The start value is for simulation, and only checks read the flag.
  logic reset_seen;
  logic checks_off;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_off = reset || !reset_seen;

  typedef enum logic [2:0] {
    STATE_RUN,
    STATE_BUILD_SEND,
    STATE_BUILD_WAIT,
    STATE_FLUSH,
    STATE_DRAIN_IDLE,
    STATE_DRAIN_READOUT,
    STATE_DRAIN_CLEAR
  } state_t;

  localparam int LANE_CREDIT_WIDTH = $clog2(LANE_CREDITS + 1);
  localparam int BUILD_CREDIT_WIDTH = $clog2(BUILD_CREDITS + 1);
  localparam int OUTSTANDING_WIDTH = $clog2(BANKS * BUILD_CREDITS + 1);
  localparam int REPLY_CREDIT_WIDTH = $clog2(REPLY_DEPTH + 1);
  localparam int SETTLE_WIDTH = $clog2(STATUS_LAG + 1);
  localparam int RESULT_COUNT_WIDTH = $clog2(BANKS * BANK_SLOTS + 1);

  state_t state;
  state_t state_next;
  logic   probe;
  logic   probe_next;
  logic   keys_built;
  logic   keys_built_next;

  // port captures
  logic [LANES-1:0] lane_credit_q;
  logic [LANES-1:0] sts_active_q;
  logic [LANES-1:0] sts_queued_q;

  // credits and counts
  logic [LANE_CREDIT_WIDTH-1:0]  lane_credits [LANES];
  logic [LANE_CREDIT_WIDTH-1:0]  lane_credits_next [LANES];
  logic [LANES-1:0]              lane_open;
  logic [LANES-1:0]              lane_left;
  logic [LANES-1:0]              lane_spare;
  logic [BUILD_CREDIT_WIDTH-1:0] build_credits [BANKS];
  logic [BUILD_CREDIT_WIDTH-1:0] build_credits_next [BANKS];
  logic [BANKS-1:0]              bank_open;
  logic [BANKS-1:0]              bank_left;
  logic [BANKS-1:0]              bank_spare;
  logic [OUTSTANDING_WIDTH-1:0]  outstanding;
  logic [REPLY_CREDIT_WIDTH-1:0] reply_credits;
  logic [SETTLE_WIDTH-1:0]       settle;
  logic [LANES-1:0]              pending;
  logic [LANES-1:0]              pending_next;
  logic [2:0]                    beat_keys;
  logic [2:0]                    beat_keys_next;
  logic [2:0]                    stored;
  logic [2:0]                    duplicate;
  logic [2:0]                    rejected;
  logic [2:0]                    stored_in;
  logic [2:0]                    duplicate_in;
  logic [2:0]                    rejected_in;
  logic                          beat_clear;
  logic [RESULT_COUNT_WIDTH-1:0] results;
  logic [BANKS-1:0]              summaries;
  logic                          readout_start;

  // decisions of this cycle
  logic                          settled;
  logic                          reply_room;
  logic                          lanes_ready;
  logic [LANES-1:0]              send_lanes;
  logic [BANKS-1:0]              send_build;
  logic [KEY_WIDTH-1:0]          send_key;
  logic                          reply_next;
  logic [3:0]                    reply_status;
  logic                          reply_build;
  logic                          reply_drain;
  logic                          ops_load;
  logic                          flush_next;
  logic                          drain_next;
  logic                          clear_next;
  logic [REPLY_WIDTH-1:0]        reply_data_next;
  logic [1:0]                    lane_bank [LANES];
  logic [1:0]                    pending_bank [LANES];
  logic [2:0]                    answered;
  logic                          build_done;
  logic [LANES*(KEY_WIDTH+MEASURE_WIDTH)-1:0] tuple_d;
  logic [LANES*(KEY_WIDTH+MEASURE_WIDTH)-1:0] tuple_q;

  // port captures
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_credit_q <= '0;
      sts_active_q <= '0;
      sts_queued_q <= '0;
    end else begin
      lane_credit_q <= lane_credit;
      sts_active_q <= sts_active;
      sts_queued_q <= sts_queued;
    end
  end

  // status settling
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else if ((|lane_valid) || cfg_flush || cfg_clear) begin
      settle <= SETTLE_WIDTH'(STATUS_LAG);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  assign settled = (settle == '0) && !(|lane_valid) && !cfg_flush && !cfg_clear;
  assign reply_room = (reply_credits != '0);

  // lane credits cover every present lane
  always_comb begin
    lanes_ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_present[lane] && !lane_open[lane]) begin
        lanes_ready = 1'b0;
      end
    end
  end

  // bank of each lane's build key
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane] = bank_of(head_data[64*lane +: KEY_WIDTH]);
    end
  end

  // build outcomes of this cycle
  always_comb begin
    stored_in = '0;
    duplicate_in = '0;
    rejected_in = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (outcome_valid[b]) begin
        case (outcome[2*b +: 2])
          BUILD_STORED: stored_in = stored_in + 3'd1;
          BUILD_DUPLICATE: duplicate_in = duplicate_in + 3'd1;
          default: rejected_in = rejected_in + 3'd1;
        endcase
      end
    end
  end

  assign build_done = (answered == beat_keys);

  // phase and packet decisions
  always_comb begin
    state_next = state;
    probe_next = probe;
    keys_built_next = keys_built;
    head_pop = 1'b0;
    send_lanes = '0;
    send_build = '0;
    send_key = '0;
    pending_next = pending;
    beat_keys_next = beat_keys;
    beat_clear = 1'b0;
    reply_next = 1'b0;
    reply_status = STATUS_OK;
    reply_build = 1'b0;
    reply_drain = 1'b0;
    ops_load = 1'b0;
    flush_next = 1'b0;
    drain_next = 1'b0;
    clear_next = 1'b0;
    readout_start = 1'b0;

    case (state)
      STATE_RUN: begin
        if (head_valid) begin
          case (head_type)
            PACKET_TUPLES: begin
              if (!probe) begin
                // the first tuple beat waits for every build outcome
                if (outstanding == '0) begin
                  probe_next = 1'b1;
                  if (lanes_ready) begin
                    send_lanes = head_present;
                    head_pop = 1'b1;
                  end
                end
              end else if (lanes_ready) begin
                send_lanes = head_present;
                head_pop = 1'b1;
              end
            end
            PACKET_COLUMN_OPS: begin
              if (reply_room) begin
                reply_next = 1'b1;
                head_pop = 1'b1;
                if (!probe && !keys_built) begin
                  ops_load = 1'b1;
                end else begin
                  reply_status = STATUS_OUT_OF_PHASE;
                end
              end
            end
            PACKET_BUILD: begin
              if (!probe) begin
                pending_next = head_present;
                beat_keys_next = 3'($countones(head_present));
                beat_clear = 1'b1;
                keys_built_next = keys_built || (|head_present);
                state_next = STATE_BUILD_SEND;
              end else if (reply_room) begin
                reply_next = 1'b1;
                reply_status = STATUS_OUT_OF_PHASE;
                head_pop = 1'b1;
              end
            end
            PACKET_FLUSH: begin
              flush_next = 1'b1;
              state_next = STATE_FLUSH;
            end
            PACKET_DRAIN: begin
              state_next = STATE_DRAIN_IDLE;
            end
            default: begin
              if (reply_room) begin
                reply_next = 1'b1;
                reply_status = STATUS_UNKNOWN_PACKET;
                head_pop = 1'b1;
              end
            end
          endcase
        end
      end

      STATE_BUILD_SEND: begin
        // lowest pending lane first, one key per cycle
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (pending[lane]) begin
            send_key = head_data[64*lane +: KEY_WIDTH];
            send_build = '0;
            pending_next = pending;
            if (bank_open[pending_bank[lane]]) begin
              send_build[pending_bank[lane]] = 1'b1;
              pending_next[lane] = 1'b0;
            end
          end
        end
        if (pending_next == '0) begin
          state_next = STATE_BUILD_WAIT;
        end
      end

      STATE_BUILD_WAIT: begin
        if (build_done && reply_room) begin
          reply_next = 1'b1;
          reply_build = 1'b1;
          head_pop = 1'b1;
          state_next = STATE_RUN;
        end
      end

      STATE_FLUSH: begin
        if (settled && (sts_active_q == '0) && reply_room) begin
          reply_next = 1'b1;
          head_pop = 1'b1;
          state_next = STATE_RUN;
        end
      end

      STATE_DRAIN_IDLE: begin
        // slices idle, queues empty, builds answered, earlier replies out, victims landed
        if (settled && (sts_active_q == '0) && (sts_queued_q == '0) && (outstanding == '0) &&
            (reply_credits == REPLY_CREDIT_WIDTH'(REPLY_DEPTH)) && !reply_push && drain_quiet) begin
          drain_next = 1'b1;
          readout_start = 1'b1;
          state_next = STATE_DRAIN_READOUT;
        end
      end

      STATE_DRAIN_READOUT: begin
        if (&summaries) begin
          reply_next = 1'b1;
          reply_drain = 1'b1;
          clear_next = 1'b1;
          state_next = STATE_DRAIN_CLEAR;
        end
      end

      STATE_DRAIN_CLEAR: begin
        if (settled) begin
          head_pop = 1'b1;
          probe_next = 1'b0;
          keys_built_next = 1'b0;
          state_next = STATE_RUN;
        end
      end

      default: begin
        state_next = STATE_RUN;
      end
    endcase
  end

  // reply record, packed without the stream format's gaps
  always_comb begin
    reply_data_next = '0;
    reply_data_next[3:0] = head_type;
    reply_data_next[7:4] = reply_status;
    if (reply_build) begin
      reply_data_next[10:8] = stored;
      reply_data_next[13:11] = duplicate;
      reply_data_next[16:14] = rejected;
    end
    if (reply_drain) begin
      reply_data_next[REPLY_WIDTH-1:17] = results;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_RUN;
      probe <= 1'b0;
      keys_built <= 1'b0;
      pending <= '0;
      beat_keys <= '0;
      cfg_flush <= 1'b0;
      cfg_drain <= 1'b0;
      cfg_clear <= 1'b0;
      lane_valid <= '0;
      build_valid <= '0;
      reply_push <= 1'b0;
    end else begin
      state <= state_next;
      probe <= probe_next;
      keys_built <= keys_built_next;
      pending <= pending_next;
      beat_keys <= beat_keys_next;
      cfg_flush <= flush_next;
      cfg_drain <= drain_next;
      cfg_clear <= clear_next;
      lane_valid <= send_lanes;
      build_valid <= send_build;
      reply_push <= reply_next;
    end
  end

  // column codes reset to SUM
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ops <= '0;
    end else if (ops_load) begin
      cfg_ops <= head_data[COLUMNS*OP_WIDTH-1:0];
    end
  end

  // tuple registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_null <= '0;
    end else if (|send_lanes) begin
      lane_null <= head_null;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tuple_d[KEY_WIDTH*lane +: KEY_WIDTH] = head_data[64*lane +: KEY_WIDTH];
      tuple_d[LANES*KEY_WIDTH + MEASURE_WIDTH*lane +: MEASURE_WIDTH] = head_data[64*lane+32 +: MEASURE_WIDTH];
    end
  end

  gje_data_register #(.WIDTH(LANES*(KEY_WIDTH+MEASURE_WIDTH))) u_tuple (
    .clk(clk),
    .scan_en(scan_en),
    .load(|send_lanes),
    .d(tuple_d),
    .q(tuple_q)
  );

  assign lane_key = tuple_q[LANES*KEY_WIDTH-1:0];
  assign lane_measure = tuple_q[LANES*KEY_WIDTH +: LANES*MEASURE_WIDTH];

  gje_data_register #(.WIDTH(KEY_WIDTH)) u_build_key (
    .clk(clk),
    .scan_en(scan_en),
    .load(|send_build),
    .d(send_key),
    .q(build_key)
  );

  gje_data_register #(.WIDTH(REPLY_WIDTH)) u_reply (
    .clk(clk),
    .scan_en(scan_en),
    .load(reply_next),
    .d(reply_data_next),
    .q(reply_data)
  );

  // Credits, with a registered flag for a credit left. The flag is chosen by the send
  // at the last gate, which keeps the counters' adders out of the send decision.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_left[lane] = (lane_credits[lane] != '0) || lane_credit_q[lane];
      lane_spare[lane] = (lane_credits[lane] > LANE_CREDIT_WIDTH'(1)) ||
                         ((lane_credits[lane] == LANE_CREDIT_WIDTH'(1)) && lane_credit_q[lane]);
      lane_credits_next[lane] = lane_credits[lane] + LANE_CREDIT_WIDTH'(lane_credit_q[lane]);
      if (send_lanes[lane]) begin
        lane_credits_next[lane] = lane_credits[lane] - LANE_CREDIT_WIDTH'(!lane_credit_q[lane]);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_left[b] = (build_credits[b] != '0) || build_credit[b];
      bank_spare[b] = (build_credits[b] > BUILD_CREDIT_WIDTH'(1)) ||
                      ((build_credits[b] == BUILD_CREDIT_WIDTH'(1)) && build_credit[b]);
      build_credits_next[b] = build_credits[b] + BUILD_CREDIT_WIDTH'(build_credit[b]);
      if (send_build[b]) begin
        build_credits_next[b] = build_credits[b] - BUILD_CREDIT_WIDTH'(!build_credit[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        lane_credits[lane] <= LANE_CREDIT_WIDTH'(LANE_CREDITS);
        lane_open[lane] <= 1'b1;
      end else begin
        lane_credits[lane] <= lane_credits_next[lane];
        lane_open[lane] <= send_lanes[lane] ? lane_spare[lane] : lane_left[lane];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        build_credits[b] <= BUILD_CREDIT_WIDTH'(BUILD_CREDITS);
        bank_open[b] <= 1'b1;
      end else begin
        build_credits[b] <= build_credits_next[b];
        bank_open[b] <= send_build[b] ? bank_spare[b] : bank_left[b];
      end
    end
  end

  // Keys without an outcome count from the registered send, which still leads any
  // outcome by several cycles, so the credit check stays off this adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_WIDTH'(|build_valid)
                     - OUTSTANDING_WIDTH'($countones(outcome_valid));
    end
  end

  // outcomes of the current build beat
  always_ff @(posedge clk) begin
    if (reset || beat_clear) begin
      stored <= '0;
      duplicate <= '0;
      rejected <= '0;
      answered <= '0;
    end else begin
      stored <= stored + stored_in;
      duplicate <= duplicate + duplicate_in;
      rejected <= rejected + rejected_in;
      answered <= answered + 3'($countones(outcome_valid));
    end
  end

  // The bank of each build key is hashed once, when the beat is taken, to keep the
  // hash out of the credit check.
  always_ff @(posedge clk) begin
    if (beat_clear) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pending_bank[lane] <= lane_bank[lane];
      end
    end
  end

  // reply queue credits
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_credits <= REPLY_CREDIT_WIDTH'(REPLY_DEPTH);
    end else begin
      reply_credits <= reply_credits - REPLY_CREDIT_WIDTH'(reply_next) + REPLY_CREDIT_WIDTH'(reply_taken);
    end
  end

  // drain readout tally
  always_ff @(posedge clk) begin
    if (reset || readout_start) begin
      results <= '0;
      summaries <= '0;
    end else if (sent && (state == STATE_DRAIN_READOUT)) begin
      if (sent_user[3:2] == RECORD_RESULT) begin
        results <= results + 1'b1;
      end
      if (sent_user[3:2] == RECORD_SUMMARY) begin
        summaries[sent_user[1:0]] <= 1'b1;
      end
    end
  end

  // credits stay within their range
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (checks_off)
      lane_credits[lane] <= LANE_CREDIT_WIDTH'(LANE_CREDITS));
    assert property (@(posedge clk) disable iff (checks_off)
      send_lanes[lane] |-> lane_credits[lane] != '0);
    assert property (@(posedge clk) disable iff (checks_off)
      lane_open[lane] == (lane_credits[lane] != '0));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (checks_off)
      build_credits[b] <= BUILD_CREDIT_WIDTH'(BUILD_CREDITS));
    assert property (@(posedge clk) disable iff (checks_off)
      send_build[b] |-> build_credits[b] != '0);
    assert property (@(posedge clk) disable iff (checks_off)
      bank_open[b] == (build_credits[b] != '0));
  end

  assert property (@(posedge clk) disable iff (checks_off)
    reply_credits <= REPLY_CREDIT_WIDTH'(REPLY_DEPTH));

  assert property (@(posedge clk) disable iff (checks_off) reply_next |-> reply_room);

  // an outcome never arrives for a key that was not sent
  assert property (@(posedge clk) disable iff (checks_off)
    OUTSTANDING_WIDTH'($countones(outcome_valid)) <= outstanding);

endmodule
