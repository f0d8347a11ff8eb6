// Combining slice: a direct-mapped cache of 64 partials for one lane.
// A tuple that may evict waits in S0 until the queue of the bank that its entry
// would evict to has room, then reads the entry. S1 merges the tuple into the
// entry or replaces it, and S2 writes the row back, with a row that has not yet
// reached the SRAM taken from S2 or from the cycle after the write. Evicted
// partials wait in a queue per bank, in a store that the four queues share, until
// the top grants them, and a flush walks all 64 entries into the queues.
module gje_slice
  import gje_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         lane_valid,
  input  logic [KEY_WIDTH-1:0]         lane_key,
  input  logic [MEASURE_WIDTH-1:0]     lane_measure,
  input  logic                         lane_null,
  output logic                         lane_credit,
  input  logic [COLUMNS*OP_WIDTH-1:0]  cfg_ops,
  input  logic                         cfg_flush,
  input  logic                         cfg_clear,
  output logic                         sts_active,
  output logic                         sts_queued,
  output logic [BANKS-1:0]             vic_request,
  output logic [WAITING_WIDTH*BANKS-1:0] vic_waiting,
  input  logic [BANKS-1:0]             vic_grant,
  output logic                         vic_valid,
  output logic [VICTIM_WIDTH-1:0]      vic_data
);

  localparam int INDEX_WIDTH = SLICE_INDEX_WIDTH;
  localparam int BANK_WIDTH = $clog2(BANKS);
  localparam int ROW_WIDTH = VICTIM_WIDTH;
  localparam int SRAM_WIDTH = 64;
  localparam int SRAM_COUNT = 4;
  localparam int TUPLE_WIDTH = 1 + MEASURE_WIDTH + KEY_WIDTH + BANK_WIDTH + INDEX_WIDTH;
  localparam int FIELDS = 1 + COLUMNS;

  // boundary input registers
  logic input_valid;
  logic [KEY_WIDTH-1:0] input_key;
  logic [MEASURE_WIDTH-1:0] input_measure;
  // The null flags and code bit 2 are unread in this revision. Their flops
  // are kept so that the null-skipping revision finds them in the netlist.
  (* keep *) logic input_null;
  (* keep *) logic [COLUMNS*OP_WIDTH-1:0] ops;
  logic flush_request;
  logic clear_request;
  logic [BANKS-1:0] grant;

  // The lane registers load in every cycle: an enable from lane_valid would
  // leave no room inside the partition's input budget for a clock gate's setup.
  always_ff @(posedge clk) begin
    input_key <= lane_key;
    input_measure <= lane_measure;
    input_null <= lane_null;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      grant <= '0;
      ops <= '0;
      flush_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      input_valid <= lane_valid;
      grant <= vic_grant;
      ops <= cfg_ops;
      flush_request <= cfg_flush;
      clear_request <= cfg_clear;
    end
  end

  // tuple FIFO
  logic fifo_not_empty;
  logic [TUPLE_WIDTH-1:0] fifo_tuple;
  logic [INDEX_WIDTH-1:0] fifo_index;
  logic [KEY_WIDTH-1:0] fifo_key;
  logic load_s0;

  gje_slice_fifo #(
    .WIDTH(TUPLE_WIDTH),
    .DEPTH(LANE_CREDITS)
  ) u_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(input_valid),
    .push_data({input_null, input_measure, input_key, bank_of(input_key), slice_index(input_key)}),
    .pop(load_s0),
    .head_data(fifo_tuple),
    .not_empty(fifo_not_empty)
  );

  assign fifo_index = fifo_tuple[INDEX_WIDTH-1:0];
  assign fifo_key = fifo_tuple[INDEX_WIDTH+BANK_WIDTH +: KEY_WIDTH];

  // entry state
  logic [SLICE_ENTRIES-1:0] entry_valid;
  logic [BANK_WIDTH-1:0] entry_bank [SLICE_ENTRIES];

  // flush walk
  logic flush_pending;
  logic walking;
  logic [INDEX_WIDTH-1:0] walk_index;
  logic walk_start;
  logic walk_step;

  // pipeline registers
  logic s0_valid;
  (* keep *) logic s0_null;
  logic [MEASURE_WIDTH-1:0] s0_measure;
  logic [KEY_WIDTH-1:0] s0_key;
  logic [BANK_WIDTH-1:0] s0_bank;
  logic [INDEX_WIDTH-1:0] s0_index;
  logic s0_entry_valid;
  logic s0_repeat;
  logic s0_may_evict;
  logic [BANK_WIDTH-1:0] s0_entry_bank;
  logic s1_valid;
  logic s1_walk;
  logic [BANKS-1:0] s1_reserve;
  logic [INDEX_WIDTH-1:0] s1_index;
  logic s1_entry_valid;
  logic [FIELDS-1:0] forward_merge;
  logic [FIELDS:0] forward_none;
  logic forward_match;
  logic [KEY_WIDTH-1:0] s1_key;
  logic [MEASURE_WIDTH-1:0] s1_measure;
  (* keep *) logic s1_null;
  logic s2_valid;
  logic [INDEX_WIDTH-1:0] s2_index;
  logic [ROW_WIDTH-1:0] merge_row;
  logic [ROW_WIDTH-1:0] write_row;

  // victim queues
  logic [BANKS-1:0] queue_occupied;
  logic [BANKS-1:0] queue_last_free;
  logic [BANKS-1:0] queue_full;
  logic [VICTIM_QUEUE_DEPTH-1:0] queue_level [BANKS];
  logic [ROW_WIDTH-1:0] granted_head;
  logic place_free;
  logic take_place;

  // issue rule
  logic [BANKS-1:0] bank_blocked;
  logic overflow_watch;
  logic walk_valid;
  logic [BANK_WIDTH-1:0] walk_bank;
  logic issue_tuple;
  logic issue_walk;
  logic issue;
  logic [INDEX_WIDTH-1:0] read_index;
  logic read_enable;

  // A queue counts as full when it holds its limit of victims, or when one is left
  // and the operation in S1 holds a reservation on it, unless the queue pops in
  // this cycle. Every bank is blocked while the store has no free place.
  assign bank_blocked = {BANKS{!place_free}} | (~grant & (queue_full | (queue_last_free & s1_reserve)));

  assign walk_valid = entry_valid[walk_index];
  assign walk_bank = entry_bank[walk_index];

  // A tuple with the key of the tuple issued before it is sure to hit, so it
  // needs no queue place unless a partial may be near overflow.
  assign s0_may_evict = s0_entry_valid && (!s0_repeat || overflow_watch);
  assign issue_tuple = s0_valid && (!s0_may_evict || !bank_blocked[s0_entry_bank]);
  assign issue_walk = walking && walk_valid && !bank_blocked[walk_bank];
  assign walk_step = walking && (!walk_valid || !bank_blocked[walk_bank]);
  assign issue = issue_tuple || issue_walk;
  assign take_place = issue_walk || (issue_tuple && s0_may_evict);
  assign read_index = walking ? walk_index : s0_index;
  assign read_enable = (issue_tuple && s0_entry_valid) || issue_walk;

  // entry valid and bank flops, updated as the operation enters S1
  always_ff @(posedge clk) begin
    if (!reset_n || clear_request) begin
      entry_valid <= '0;
    end else if (issue_tuple) begin
      entry_valid[s0_index] <= 1'b1;
    end else if (issue_walk) begin
      entry_valid[walk_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_tuple) begin
      entry_bank[s0_index] <= s0_bank;
    end
  end

  // S0 register
  // The tuple takes a copy of its entry's valid and bank flops as it loads,
  // with the tuple entering S1 in the same cycle forwarded. Only the tuple in
  // S0 issues and no walk runs while it waits, so the copy stays current.
  logic s0_clk;
  logic fifo_hit_s0;

  assign load_s0 = fifo_not_empty && !walking && (!s0_valid || issue_tuple);
  assign fifo_hit_s0 = issue_tuple && (s0_index == fifo_index);

  gje_clock_gate u_s0_gate (
    .clk(clk),
    .enable(load_s0),
    .test_enable(scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    {s0_null, s0_measure, s0_key, s0_bank, s0_index} <= fifo_tuple;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
      s0_entry_valid <= 1'b0;
    end else begin
      if (load_s0) begin
        s0_valid <= 1'b1;
      end else if (issue_tuple) begin
        s0_valid <= 1'b0;
      end
      if (clear_request) begin
        s0_entry_valid <= 1'b0;
      end else if (load_s0) begin
        s0_entry_valid <= fifo_hit_s0 || entry_valid[fifo_index];
      end
    end
  end

  // s1_key holds the key of the last tuple issued. A walk in between clears
  // the entry, so a stale match only meets an invalid entry.
  always_ff @(posedge clk) begin
    if (load_s0) begin
      s0_repeat <= issue_tuple ? (fifo_key == s0_key) : (fifo_key == s1_key);
    end
  end

  always_ff @(posedge clk) begin
    if (load_s0) begin
      s0_entry_bank <= fifo_hit_s0 ? s0_bank : entry_bank[fifo_index];
    end
  end

  // flush walk control
  assign walk_start = flush_pending && !walking && !input_valid && !fifo_not_empty && !s0_valid && !s1_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_pending <= 1'b0;
      walking <= 1'b0;
      walk_index <= '0;
    end else begin
      if (flush_request) begin
        flush_pending <= 1'b1;
      end else if (walk_start) begin
        flush_pending <= 1'b0;
      end
      if (walk_start) begin
        walking <= 1'b1;
        walk_index <= '0;
      end else if (walk_step) begin
        walk_index <= walk_index + 1'b1;
        if (walk_index == {INDEX_WIDTH{1'b1}}) begin
          walking <= 1'b0;
        end
      end
    end
  end

  // S0 to S1
  logic s1_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_walk <= 1'b0;
      s1_reserve <= '0;
    end else begin
      s1_valid <= issue;
      s1_walk <= issue_walk;
      if (issue_walk) begin
        s1_reserve <= BANKS'(1) << walk_bank;
      end else if (issue_tuple && s0_may_evict) begin
        s1_reserve <= BANKS'(1) << s0_entry_bank;
      end else begin
        s1_reserve <= '0;
      end
    end
  end

  // The forwarding source is chosen here, one cycle ahead: S2 holds next
  // cycle what S1 holds now, and a row written at this edge is read old.
  // The keys of both sources are compared here too, off the S1 path.
  logic hit_s1;
  logic hit_s2;

  assign hit_s1 = s1_valid && !s1_walk && (s1_index == read_index);
  assign hit_s2 = s2_valid && (s2_index == read_index);

  // Each field of the row gets its own copy of the selects to keep their
  // fan-out low, because they gate the start of the S1 path.
  always_ff @(posedge clk) begin
    if (issue) begin
      s1_index <= read_index;
      s1_entry_valid <= issue_walk || s0_entry_valid;
      forward_merge <= {FIELDS{hit_s1}};
      forward_none <= {(FIELDS+1){!hit_s1 && !hit_s2}};
      forward_match <= hit_s1 ? (s0_key == s1_key) : (s0_key == merge_row[KEY_WIDTH-1:0]);
    end
  end

  gje_clock_gate u_s1_gate (
    .clk(clk),
    .enable(issue_tuple),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_key <= s0_key;
    s1_measure <= s0_measure;
    s1_null <= s0_null;
  end

  // partial SRAMs
  // The top 32 bits of each row are spare.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SRAM_COUNT*SRAM_WIDTH-1:0] read_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SRAM_COUNT*SRAM_WIDTH-1:0] write_data;

  assign write_data = {{(SRAM_COUNT*SRAM_WIDTH-ROW_WIDTH){1'b0}}, merge_row};

  gje_sram_rf64x64 u_sram0 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_index),
    .read_data(read_row[0*SRAM_WIDTH +: SRAM_WIDTH]),
    .write_enable(s2_valid),
    .write_address(s2_index),
    .write_data(write_data[0*SRAM_WIDTH +: SRAM_WIDTH])
  );

  gje_sram_rf64x64 u_sram1 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_index),
    .read_data(read_row[1*SRAM_WIDTH +: SRAM_WIDTH]),
    .write_enable(s2_valid),
    .write_address(s2_index),
    .write_data(write_data[1*SRAM_WIDTH +: SRAM_WIDTH])
  );

  gje_sram_rf64x64 u_sram2 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_index),
    .read_data(read_row[2*SRAM_WIDTH +: SRAM_WIDTH]),
    .write_enable(s2_valid),
    .write_address(s2_index),
    .write_data(write_data[2*SRAM_WIDTH +: SRAM_WIDTH])
  );

  gje_sram_rf64x64 u_sram3 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_index),
    .read_data(read_row[3*SRAM_WIDTH +: SRAM_WIDTH]),
    .write_enable(s2_valid),
    .write_address(s2_index),
    .write_data(write_data[3*SRAM_WIDTH +: SRAM_WIDTH])
  );

  // S1: forwarding mux
  logic [ROW_WIDTH-1:0] sram_row;
  logic [ROW_WIDTH-1:0] forwarded_row;
  logic [ROW_WIDTH-1:0] stored_row;
  logic key_match;

  assign sram_row = read_row[ROW_WIDTH-1:0];

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam int LOW = (f == 0) ? 0 : KEY_WIDTH + (f - 1) * PARTIAL_WIDTH;
    localparam int WIDTH = (f == 0) ? KEY_WIDTH : PARTIAL_WIDTH;

    assign forwarded_row[LOW +: WIDTH] = forward_merge[f] ? merge_row[LOW +: WIDTH] : write_row[LOW +: WIDTH];
    assign stored_row[LOW +: WIDTH] = forward_none[f] ? sram_row[LOW +: WIDTH] : forwarded_row[LOW +: WIDTH];
  end

  // Only the SRAM key is compared here. The forwarded keys were compared in S0.
  assign key_match = forward_none[FIELDS] ? (sram_row[KEY_WIDTH-1:0] == s1_key) : forward_match;

  // S1: operands and merge
  logic [COLUMNS*MEASURE_WIDTH-1:0] operand;
  logic [COLUMNS-1:0] add_kind;
  logic [COLUMNS-1:0] near_overflow;
  logic take_merged;
  logic [COLUMNS*PARTIAL_WIDTH-1:0] next_partials;

  gje_slice_operand u_operand (
    .measure(s1_measure),
    .null_flag(s1_null),
    .ops(ops),
    .operand(operand),
    .add_kind(add_kind)
  );

  // A merge that would bring a sum or count within one tuple of overflow
  // evicts the stored partial instead and starts the entry afresh.
  assign take_merged = s1_entry_valid && key_match && !(|near_overflow);

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    gje_slice_merge u_merge (
      .stored(stored_row[KEY_WIDTH + c*PARTIAL_WIDTH +: PARTIAL_WIDTH]),
      .operand(operand[c*MEASURE_WIDTH +: MEASURE_WIDTH]),
      .add_kind(add_kind[c]),
      .take_merged(take_merged),
      .near_overflow(near_overflow[c]),
      .next_partial(next_partials[c*PARTIAL_WIDTH +: PARTIAL_WIDTH])
    );
  end

  // S2: merge register
  logic merge_clk;
  logic merge_load;

  assign merge_load = s1_valid && !s1_walk;

  gje_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_row <= {next_partials, s1_key};
    s2_index <= s1_index;
  end

  // near-overflow watch
  // The top 16 bits of a partial grow by at most one a merge, and the flag can
  // trail the partial that a repeated key meets by two merges. Raising it at
  // 0xFFFC (bits [47:34] all ones) therefore comes before any hit can reach
  // 0xFFFF. It stays set until the entries are cleared.
  always_ff @(posedge clk) begin
    if (!reset_n || clear_request) begin
      overflow_watch <= 1'b0;
    end else if (s2_valid) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (&merge_row[KEY_WIDTH + c*PARTIAL_WIDTH + 34 +: PARTIAL_WIDTH - 34]) begin
          overflow_watch <= 1'b1;
        end
      end
    end
  end

  // row of the write cycle after S2
  logic write_clk;

  gje_clock_gate u_write_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= merge_row;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= merge_load;
    end
  end

  // victim queues
  logic evict;

  assign evict = s1_walk || !take_merged;

  gje_slice_queue u_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .take(take_place),
    .load(s1_reserve),
    .push(s1_reserve & {BANKS{evict}}),
    .load_data(stored_row),
    .pop(grant),
    .pop_data(granted_head),
    .place_free(place_free),
    .occupied(queue_occupied),
    .level(queue_level),
    .last_free(queue_last_free),
    .full(queue_full)
  );

  assign vic_request = queue_occupied;

  for (genvar b = 0; b < BANKS; b++) begin : g_waiting
    assign vic_waiting[WAITING_WIDTH*b +: WAITING_WIDTH] = queue_level[b][WAITING_WIDTH:1];
  end

  // boundary victim register
  // The grant port is registered before it selects a queue head, because the
  // 224-bit select does not fit in the part of the period that an input has
  // inside the partition. The victim therefore leaves two cycles after the
  // grant reaches the pin. The register takes the AND-OR of the places in every
  // cycle and holds zero while no grant comes.
  always_ff @(posedge clk) begin
    vic_data <= granted_head;
  end

  // status and credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vic_valid <= 1'b0;
      lane_credit <= 1'b0;
      sts_active <= 1'b0;
      sts_queued <= 1'b0;
    end else begin
      vic_valid <= |grant;
      lane_credit <= load_s0;
      sts_active <= input_valid || fifo_not_empty || s0_valid || s1_valid || s2_valid
                 || flush_request || flush_pending || walking;
      sts_queued <= (|queue_occupied) || vic_valid || (|s1_reserve);
    end
  end

  // handshake checks
  // Checks start once reset has been seen, and stay off for four cycles after
  // every reset, because the state before it is arbitrary: from a random start,
  // reset_n comes through two registers and may read low and then high again
  // before the bench's reset reaches it. The start values are for simulation, and
  // only checks read these flags.
  logic       reset_seen;
  logic [3:0] reset_history;

  initial reset_seen = 1'b0;
  initial reset_history = '1;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_walk_alone: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    !(walking && s0_valid));
  a_grant_answered: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    $past(|vic_grant, 2) |-> vic_valid);
  a_one_grant: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    $onehot0(vic_grant));

  // Status is raised within the lag and held past it: a lone tuple keeps the
  // slice active until it leaves S2, a flush until its walk ends, and a
  // victim keeps it queued until it has left the boundary register.
  a_active_lag: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    $past(lane_valid, STATUS_LAG) |-> sts_active);
  a_flush_lag: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    $past(cfg_flush, STATUS_LAG) |-> sts_active);
  a_queued_lag: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    $past(|s1_reserve && evict, STATUS_LAG) |-> sts_queued);

  // every victim has a reserved place
  a_victim_reserved: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    (s1_valid && (s1_walk || (s1_entry_valid && !take_merged))) |-> (|s1_reserve));

  for (genvar b = 0; b < BANKS; b++) begin : g_grant_check
    a_grant_requested: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
      vic_grant[b] |-> vic_request[b]);
    // A new grant must find a victim beyond the one that the grant register
    // pops in this cycle, without counting on a push.
    a_grant_covered: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
      vic_grant[b] |-> (grant[b] ? queue_level[b][1] : queue_level[b][0]));
    // S0 issues into a full queue only while it pops, so S1 never holds a
    // reservation on one.
    a_reserve_not_full: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
      !(s1_reserve[b] && queue_full[b]));
  end

endmodule
