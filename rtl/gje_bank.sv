// Join bank: a four-way hash table of 1,024 dimension keys with 64-bit accumulators per column.
// A victim reads its set from the key RAM, compares the four ways, reads the hit slot's
// accumulators and writes the merged value back four cycles after the input register, with
// forwarding from the two writes ahead. Build keys wait in a FIFO and each takes the key RAM
// for a read and a row write. The drain reader walks all slots in order under result credits
// and ends with a summary record of the bank's counters.
module gje_bank
  import gje_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out,

  input  logic                       vic_valid,
  input  logic                       vic_build,
  input  logic [VICTIM_WIDTH-1:0]    vic_data,
  output logic                       vic_credit,

  input  logic [2*COLUMNS-1:0]       cfg_ops,
  input  logic                       cfg_drain,
  input  logic                       cfg_clear,

  output logic                       sts_build_valid,
  output logic [1:0]                 sts_build_outcome,

  output logic                       res_valid,
  output logic                       res_summary,
  output logic [RESULT_WIDTH-1:0]    res_data,
  input  logic                       res_credit
);

  localparam int MACROS = 2 * BANK_WAYS;
  localparam int WAY_WIDTH = 2;
  localparam int SLOT_WIDTH = BANK_SET_WIDTH + WAY_WIDTH;
  localparam int ROW_WIDTH = BANK_SET_WIDTH - 1;
  localparam int FIFO_POINTER_WIDTH = $clog2(BUILD_CREDITS);
  localparam int FIFO_COUNT_WIDTH = $clog2(BUILD_CREDITS + 1);
  localparam int CREDIT_WIDTH = $clog2(RESULT_CREDITS + 1);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // input registers
  logic input_valid;
  logic input_build;
  logic [VICTIM_WIDTH-1:0] input_data;
  logic [2*COLUMNS-1:0] ops;
  logic drain_start;
  logic clear;
  logic credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_build <= 1'b0;
      ops <= '0;
      drain_start <= 1'b0;
      clear <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      input_valid <= vic_valid;
      input_build <= vic_build;
      ops <= cfg_ops;
      drain_start <= cfg_drain;
      clear <= cfg_clear;
      credit_return <= res_credit;
    end
  end

  // The input register loads in every cycle: an enable from vic_valid would
  // leave no room inside the partition's input budget for a clock gate's setup.
  always_ff @(posedge clk) begin
    input_data <= vic_data;
  end

  logic input_victim;
  logic input_build_key;
  logic [KEY_WIDTH-1:0] input_key;
  logic [BANK_SET_WIDTH-1:0] input_set;

  assign input_victim = input_valid & ~input_build;
  assign input_build_key = input_valid & input_build;
  assign input_key = input_data[KEY_WIDTH-1:0];
  assign input_set = bank_set(input_key);

  // build FIFO
  logic [BUILD_CREDITS-1:0][KEY_WIDTH-1:0] fifo_keys;
  logic [FIFO_POINTER_WIDTH-1:0] fifo_head;
  logic [FIFO_POINTER_WIDTH-1:0] fifo_tail;
  logic [FIFO_COUNT_WIDTH-1:0] fifo_count;
  logic fifo_pop;

  for (genvar e = 0; e < BUILD_CREDITS; e++) begin : fifo_entry
    logic entry_clk;
    logic [KEY_WIDTH-1:0] key;

    gje_clock_gate u_gate (
      .clk(clk),
      .enable(input_build_key && fifo_tail == FIFO_POINTER_WIDTH'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= input_key;
    end

    assign fifo_keys[e] = key;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (input_build_key) begin
        fifo_tail <= (fifo_tail == FIFO_POINTER_WIDTH'(BUILD_CREDITS - 1)) ? '0 : fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= (fifo_head == FIFO_POINTER_WIDTH'(BUILD_CREDITS - 1)) ? '0 : fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + FIFO_COUNT_WIDTH'(input_build_key) - FIFO_COUNT_WIDTH'(fifo_pop);
    end
  end

  // build control
  // A held key reads its set, then compares and writes in the next cycle. A victim in the
  // input register or in B3 takes the ports first, and the key then reads its set again.
  logic build_held;
  logic build_read_done;
  logic [KEY_WIDTH-1:0] build_key;
  logic [BANK_SET_WIDTH-1:0] build_set;
  logic build_read;
  logic build_try;
  logic build_commit;
  logic build_load;
  logic build_clk;
  logic b3_valid;

  assign build_read = build_held & ~build_read_done & ~input_victim;
  assign build_try = build_held & build_read_done;
  assign build_commit = build_try & ~input_victim & ~b3_valid;
  assign build_load = (fifo_count != '0) & (~build_held | build_commit);
  assign fifo_pop = build_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      build_held <= 1'b0;
      build_read_done <= 1'b0;
    end else begin
      if (build_load) begin
        build_held <= 1'b1;
      end else if (build_commit) begin
        build_held <= 1'b0;
      end
      build_read_done <= build_read;
    end
  end

  gje_clock_gate u_build_gate (
    .clk(clk),
    .enable(build_load),
    .test_enable(scan_en),
    .gated_clk(build_clk)
  );

  always_ff @(posedge build_clk) begin
    build_key <= fifo_keys[fifo_head];
    build_set <= bank_set(fifo_keys[fifo_head]);
  end

  // key RAM and valid flops
  logic [BANK_SLOTS-1:0] valid;
  logic [BANK_WAYS-1:0] valid_row;
  logic [BANK_WAYS*KEY_WIDTH-1:0] key_row;
  logic [BANK_WAYS*KEY_WIDTH-1:0] key_write_row;
  logic key_enable;
  logic key_write;
  logic [BANK_SET_WIDTH-1:0] key_address;
  logic [SLOT_WIDTH-1:0] drain_slot;
  logic drain_port;
  logic drain_read;

  always_comb begin
    if (input_victim) begin
      key_address = input_set;
    end else if (build_held) begin
      key_address = build_set;
    end else begin
      key_address = drain_slot[SLOT_WIDTH-1:WAY_WIDTH];
    end
  end

  assign key_enable = input_victim | build_read | key_write | drain_port;

  gje_sram_ram256x128 u_key_sram (
    .clk(clk),
    .enable(key_enable),
    .write_enable(key_write),
    .row(key_address),
    .write_data(key_write_row),
    .read_data(key_row)
  );

  // valid bits of the set on the key RAM address, for B0 and for the build compare
  // The lookup is split over two cycles: the high address bits pick a group of sixteen
  // sets with the RAM read, and the low bits pick the set while the RAM data arrives.
  // Only a build commit sets a valid bit, and never in a cycle with a victim in the input
  // register, so the group cannot go stale between the two steps.
  localparam int GROUP_SETS = 16;
  localparam int GROUP_BITS = GROUP_SETS * BANK_WAYS;
  localparam int GROUP_INDEX_WIDTH = $clog2(GROUP_SETS);

  logic [GROUP_BITS-1:0] valid_group;
  logic [GROUP_INDEX_WIDTH-1:0] valid_group_index;

  always_ff @(posedge clk) begin
    valid_group <= valid[key_address[BANK_SET_WIDTH-1:GROUP_INDEX_WIDTH]*GROUP_BITS +: GROUP_BITS];
    valid_group_index <= key_address[GROUP_INDEX_WIDTH-1:0];
  end

  assign valid_row = valid_group[valid_group_index*BANK_WAYS +: BANK_WAYS];

  // build compare and write
  logic [BANK_WAYS-1:0] build_match;
  logic build_duplicate;
  logic build_free;
  logic [WAY_WIDTH-1:0] free_way;
  logic build_stored;
  logic [1:0] build_outcome;
  logic build_zero_write;

  always_comb begin
    for (int w = 0; w < BANK_WAYS; w++) begin
      build_match[w] = valid_row[w] && key_row[w*KEY_WIDTH +: KEY_WIDTH] == build_key;
    end
  end

  always_comb begin
    free_way = '0;
    for (int w = BANK_WAYS - 1; w >= 0; w--) begin
      if (!valid_row[w]) begin
        free_way = WAY_WIDTH'(w);
      end
    end
  end

  assign build_duplicate = |build_match;
  assign build_free = ~&valid_row;
  assign build_stored = ~build_duplicate & build_free;

  always_comb begin
    if (build_duplicate) begin
      build_outcome = BUILD_DUPLICATE;
    end else if (build_free) begin
      build_outcome = BUILD_STORED;
    end else begin
      build_outcome = BUILD_REJECTED;
    end
  end

  // The key and zero accumulators go into the free way even for a duplicate. That way
  // stays invalid, so nothing changes, and the write enables do not wait for the compare.
  assign key_write = build_commit & build_free;
  assign build_zero_write = key_write;

  // row with the new key in the free way, built way by way with constant indices
  for (genvar w = 0; w < BANK_WAYS; w++) begin : g_key_write
    assign key_write_row[w*KEY_WIDTH +: KEY_WIDTH] =
      (free_way == WAY_WIDTH'(w)) ? build_key : key_row[w*KEY_WIDTH +: KEY_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid <= '0;
    end else if (build_commit && build_stored) begin
      valid[{build_set, free_way}] <= 1'b1;
    end
  end

  // B0: key compare
  logic b0_valid;
  logic [KEY_WIDTH-1:0] b0_key;
  logic [BANK_SET_WIDTH-1:0] b0_set;
  logic b0_clk;
  logic [BANK_WAYS-1:0] hit_match;
  logic victim_hit;
  logic [WAY_WIDTH-1:0] hit_way;

  gje_clock_gate u_b0_gate (
    .clk(clk),
    .enable(input_victim),
    .test_enable(scan_en),
    .gated_clk(b0_clk)
  );

  always_ff @(posedge b0_clk) begin
    b0_key <= input_key;
    b0_set <= input_set;
  end

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < BANK_WAYS; w++) begin
      hit_match[w] = valid_row[w] && key_row[w*KEY_WIDTH +: KEY_WIDTH] == b0_key;
      if (hit_match[w]) begin
        hit_way = WAY_WIDTH'(w);
      end
    end
  end

  assign victim_hit = |hit_match;

  // B1: accumulator read
  logic b1_valid;
  logic b1_hit;
  logic [SLOT_WIDTH-1:0] b1_slot;
  logic victim_read;

  always_ff @(posedge clk) begin
    if (b0_valid) begin
      b1_hit <= victim_hit;
      b1_slot <= {b0_set, hit_way};
    end
  end

  assign victim_read = b1_valid & b1_hit;

  // B2: merge, B3: write
  logic b2_valid;
  logic [SLOT_WIDTH-1:0] b2_slot;
  logic [SLOT_WIDTH-1:0] b3_slot;
  logic near_match;
  logic far_match;
  logic [MACROS-1:0] read_enable;
  logic [ROW_WIDTH-1:0] read_row;
  logic [MACROS-1:0] read_select_next;
  logic forward_near_next;
  logic forward_far_next;

  assign near_match = b2_valid && b2_slot == b1_slot;
  assign far_match = b3_valid && b3_slot == b1_slot;

  always_ff @(posedge clk) begin
    if (b1_valid) begin
      b2_slot <= b1_slot;
    end
    if (b2_valid) begin
      b3_slot <= b2_slot;
    end
  end

  // accumulator read port, shared by victims and the drain reader
  function automatic logic [MACROS-1:0] macro_select(input logic [SLOT_WIDTH-1:0] slot);
    macro_select = '0;
    macro_select[{slot[WAY_WIDTH-1:0], slot[SLOT_WIDTH-1]}] = 1'b1;
  endfunction

  always_comb begin
    if (victim_read) begin
      read_enable = macro_select(b1_slot);
      read_row = b1_slot[SLOT_WIDTH-2:WAY_WIDTH];
    end else if (drain_port) begin
      read_enable = macro_select(drain_slot);
      read_row = drain_slot[SLOT_WIDTH-2:WAY_WIDTH];
    end else begin
      read_enable = '0;
      read_row = b1_slot[SLOT_WIDTH-2:WAY_WIDTH];
    end
  end

  assign read_select_next = (victim_read && (near_match || far_match)) ? '0 : read_enable;
  assign forward_near_next = victim_read & near_match;
  assign forward_far_next = victim_read & far_match & ~near_match;

  // victim valids
  always_ff @(posedge clk) begin
    if (reset) begin
      b0_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
    end else begin
      b0_valid <= input_victim;
      b1_valid <= b0_valid;
      b2_valid <= victim_read;
      b3_valid <= b2_valid;
    end
  end

  // accumulator write port, shared by B3 and the starting values of a build
  logic [MACROS-1:0] write_enable;
  logic [ROW_WIDTH-1:0] write_row;

  always_comb begin
    if (b3_valid) begin
      write_enable = macro_select(b3_slot);
      write_row = b3_slot[SLOT_WIDTH-2:WAY_WIDTH];
    end else if (build_zero_write) begin
      write_enable = macro_select({build_set, free_way});
      write_row = build_set[ROW_WIDTH-1:0];
    end else begin
      write_enable = '0;
      write_row = b3_slot[SLOT_WIDTH-2:WAY_WIDTH];
    end
  end

  // accumulator columns
  logic [COLUMNS-1:0][ACCUMULATOR_WIDTH-1:0] drain_values;

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    gje_bank_column u_column (
      .clk(clk),
      .scan_en(scan_en),
      .take_maximum(ops[2*c+1]),
      .complement_output(ops[2*c+1:2*c] == OP_MIN),
      .victim_partial(input_data[KEY_WIDTH+PARTIAL_WIDTH*c +: PARTIAL_WIDTH]),
      .load_b0(input_victim),
      .load_b1(b0_valid),
      .load_b2(victim_read),
      .load_b3(b2_valid),
      .load_b4(b3_valid),
      .read_enable(read_enable),
      .read_row(read_row),
      .read_select_next(read_select_next),
      .forward_near_next(forward_near_next),
      .forward_far_next(forward_far_next),
      .write_enable(write_enable),
      .write_row(write_row),
      .write_zero(~b3_valid),
      .drain_value(drain_values[c])
    );
  end

  // drain reader
  logic drain_active;
  logic drain_walked;
  logic [CREDIT_WIDTH-1:0] credits;
  logic slot_valid;
  logic port_free;
  logic drain_skip;
  logic summary_issue;

  assign slot_valid = valid[drain_slot];
  assign port_free = ~input_victim & ~build_held & ~victim_read;
  // The reader takes the ports whether or not the slot is valid, which keeps the slot's
  // valid bit off the RAM enables. Only a valid slot sends a record and takes a credit.
  assign drain_port = drain_active & ~drain_walked & (credits != '0) & port_free;
  assign drain_read = drain_port & slot_valid;
  assign drain_skip = drain_active & ~drain_walked & ~slot_valid;
  assign summary_issue = drain_active & drain_walked & (credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_walked <= 1'b0;
      drain_slot <= '0;
    end else if (drain_start && !drain_active) begin
      drain_active <= 1'b1;
      drain_walked <= 1'b0;
      drain_slot <= '0;
    end else begin
      if (drain_read || drain_skip) begin
        drain_slot <= drain_slot + 1'b1;
        if (drain_slot == SLOT_WIDTH'(BANK_SLOTS - 1)) begin
          drain_walked <= 1'b1;
        end
      end
      if (summary_issue) begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_WIDTH'(RESULT_CREDITS);
    end else begin
      credits <= credits + CREDIT_WIDTH'(credit_return) - CREDIT_WIDTH'(drain_read | summary_issue);
    end
  end

  // counters
  logic [31:0] victims_merged;
  logic [31:0] victims_dropped;
  logic [15:0] keys_stored;
  logic [15:0] keys_duplicate;
  logic [15:0] keys_rejected;
  logic [15:0] results_sent;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      victims_merged <= '0;
      victims_dropped <= '0;
      keys_stored <= '0;
      keys_duplicate <= '0;
      keys_rejected <= '0;
      results_sent <= '0;
    end else begin
      if (b1_valid && b1_hit) begin
        victims_merged <= victims_merged + 1'b1;
      end
      if (b1_valid && !b1_hit) begin
        victims_dropped <= victims_dropped + 1'b1;
      end
      if (build_commit && build_outcome == BUILD_STORED) begin
        keys_stored <= keys_stored + 1'b1;
      end
      if (build_commit && build_outcome == BUILD_DUPLICATE) begin
        keys_duplicate <= keys_duplicate + 1'b1;
      end
      if (build_commit && build_outcome == BUILD_REJECTED) begin
        keys_rejected <= keys_rejected + 1'b1;
      end
      if (drain_read) begin
        results_sent <= results_sent + 1'b1;
      end
    end
  end

  // D1: result register
  logic record_result;
  logic record_summary;
  logic [WAY_WIDTH-1:0] record_way;
  logic [RESULT_WIDTH-1:0] record;
  logic result_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_result <= 1'b0;
      record_summary <= 1'b0;
    end else begin
      record_result <= drain_read;
      record_summary <= summary_issue;
    end
    if (drain_read) begin
      record_way <= drain_slot[WAY_WIDTH-1:0];
    end
  end

  always_comb begin
    if (record_summary) begin
      record = '0;
      record[127:0] = {results_sent, keys_rejected, keys_duplicate, keys_stored, victims_dropped, victims_merged};
    end else begin
      record = {drain_values, key_row[record_way*KEY_WIDTH +: KEY_WIDTH]};
    end
  end

  gje_clock_gate u_result_gate (
    .clk(clk),
    .enable(record_result | record_summary),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= record;
  end

  // status and credit outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_summary <= 1'b0;
      vic_credit <= 1'b0;
      sts_build_valid <= 1'b0;
      sts_build_outcome <= BUILD_STORED;
    end else begin
      res_valid <= record_result | record_summary;
      res_summary <= record_summary;
      vic_credit <= fifo_pop;
      sts_build_valid <= build_commit;
      sts_build_outcome <= build_outcome;
    end
  end

  // assertions
  // Checks start once reset has been seen and the pipeline has refilled from it,
  // because the state before that is arbitrary. Only checks read these flags.
  logic reset_seen;
  logic [4:0] reset_history;

  initial reset_seen = 1'b0;
  initial reset_history = '1;

  always @(posedge clk) begin
    reset_history <= {reset_history[3:0], reset};
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  logic checks_off;

  assign checks_off = !reset_seen || (|reset_history) || reset;

  // A victim that hits is written exactly four cycles after the input register.
  assert property (@(posedge clk) disable iff (checks_off) b3_valid == ($past(input_victim, 4) && $past(victim_hit, 3)));

  // build keys arrive under credit, and every key that enters leaves with one outcome
  assert property (@(posedge clk) disable iff (checks_off) input_build_key |-> fifo_count < FIFO_COUNT_WIDTH'(BUILD_CREDITS) || fifo_pop);
  assert property (@(posedge clk) disable iff (checks_off)
    32'(fifo_count) + 32'(build_held) == $past(32'(fifo_count) + 32'(build_held) + 32'(input_build_key) - 32'(build_commit)));

  // no record without a result credit, and never more credits than places
  assert property (@(posedge clk) disable iff (checks_off) (drain_read || summary_issue) |-> credits != '0);
  assert property (@(posedge clk) disable iff (checks_off) credits <= CREDIT_WIDTH'(RESULT_CREDITS));

endmodule
