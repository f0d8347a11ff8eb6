// Victim queues of one slice, one per bank, in a shared store of places.
// An operation that may evict takes a free place as it issues from S0, S1 loads
// the place whether or not it evicts, and a place that gets no victim is free
// again after S1. Each bank keeps the order of its places, up to
// VICTIM_QUEUE_DEPTH of them, and the grant pops the oldest. A burst for one bank
// can so use more places than an even share of the store.
module gje_slice_queue
  import gje_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    take,
  input  logic [BANKS-1:0]        load,
  input  logic [BANKS-1:0]        push,
  input  logic [VICTIM_WIDTH-1:0] load_data,
  input  logic [BANKS-1:0]        pop,
  output logic [VICTIM_WIDTH-1:0] pop_data,
  output logic                    place_free,
  output logic [BANKS-1:0]        occupied,
  output logic [VICTIM_QUEUE_DEPTH-1:0] level [BANKS],
  output logic [BANKS-1:0]        last_free,
  output logic [BANKS-1:0]        full
);

  localparam int PLACES = VICTIM_STORE_PLACES;
  localparam int PLACE_WIDTH = $clog2(PLACES);
  localparam int DEPTH = VICTIM_QUEUE_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [PLACES-1:0] free;
  logic [PLACE_WIDTH-1:0] next_place;
  logic [PLACE_WIDTH-1:0] load_place;
  logic [PLACE_WIDTH-1:0] order [BANKS][DEPTH];
  logic [POINTER_WIDTH-1:0] head [BANKS];
  logic [POINTER_WIDTH-1:0] tail [BANKS];
  logic [PLACES-1:0] head_place [BANKS];
  logic [PLACES-1:0] pop_place;
  logic [VICTIM_WIDTH-1:0] slot [PLACES];

  // lowest free place
  always_comb begin
    next_place = '0;
    for (int k = PLACES - 1; k >= 0; k--) begin
      if (free[k]) begin
        next_place = PLACE_WIDTH'(k);
      end
    end
  end

  assign place_free = |free;

  always_ff @(posedge clk) begin
    if (take) begin
      load_place <= next_place;
    end
  end

  // places
  for (genvar k = 0; k < PLACES; k++) begin : g_place
    logic place_clk;
    logic [VICTIM_WIDTH-1:0] value;

    gje_clock_gate u_gate (
      .clk(clk),
      .enable((|load) && (load_place == PLACE_WIDTH'(k))),
      .test_enable(scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      value <= load_data;
    end

    assign slot[k] = value;
  end

  // free places
  // A place is taken as the operation issues, and given back after S1 when it
  // gets no victim, or when the grant pops its victim.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= '1;
    end else begin
      for (int k = 0; k < PLACES; k++) begin
        if (take && next_place == PLACE_WIDTH'(k)) begin
          free[k] <= 1'b0;
        end else if ((|load) && !(|push) && load_place == PLACE_WIDTH'(k)) begin
          free[k] <= 1'b1;
        end else if (pop_place[k]) begin
          free[k] <= 1'b1;
        end
      end
    end
  end

  // order of each bank's places, and its level as a thermometer, so that the
  // request port is a flop
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (push[b]) begin
        order[b][tail[b]] <= load_place;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head[b] <= '0;
        tail[b] <= '0;
        level[b] <= '0;
      end else begin
        if (pop[b]) begin
          head[b] <= (head[b] == POINTER_WIDTH'(DEPTH - 1)) ? '0 : head[b] + 1'b1;
        end
        if (push[b]) begin
          tail[b] <= (tail[b] == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail[b] + 1'b1;
        end
        if (push[b] && !pop[b]) begin
          level[b] <= {level[b][DEPTH-2:0], 1'b1};
        end else if (pop[b] && !push[b]) begin
          level[b] <= {1'b0, level[b][DEPTH-1:1]};
        end
      end
    end

    always_comb begin
      head_place[b] = '0;
      head_place[b][order[b][head[b]]] = 1'b1;
    end

    assign occupied[b] = level[b][0];
    assign full[b] = level[b][DEPTH-1];
    assign last_free[b] = level[b][DEPTH-2] && !level[b][DEPTH-1];
  end

  // victim of the popped bank
  always_comb begin
    pop_place = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop_place = pop_place | ({PLACES{pop[b]}} & head_place[b]);
    end
    pop_data = '0;
    for (int k = 0; k < PLACES; k++) begin
      pop_data = pop_data | ({VICTIM_WIDTH{pop_place[k]}} & slot[k]);
    end
  end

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

  a_take_free: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    take |-> place_free);
  a_one_load: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    $onehot0(load));
  a_push_loaded: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    (push & ~load) == '0);
  a_one_pop: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    $onehot0(pop));
  // The place being loaded is taken, and a place that holds a victim is taken.
  a_load_taken: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    (|load) |-> !free[load_place]);
  // Taken places are those in S1 and those in the queues.
  a_places_counted: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    $countones(~free) == (|load) + $countones(level[0]) + $countones(level[1])
                                 + $countones(level[2]) + $countones(level[3]));

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    a_no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
      !(push[b] && full[b] && !pop[b]));
    a_no_underflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
      !(pop[b] && !occupied[b]));
    // The request bit is high exactly while the bank has a victim.
    a_request_nonempty: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
      occupied[b] == (full[b] || (head[b] != tail[b])));
    a_level_thermometer: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
      (level[b] & (level[b] + 1'b1)) == '0);
  end

endmodule
