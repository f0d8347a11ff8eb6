// Victim queue of one slice for one bank
module gje_slice_queue
  import gje_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic                    push,
  input  logic [VICTIM_WIDTH-1:0] load_data,
  input  logic                    pop,
  output logic [VICTIM_WIDTH-1:0] head_data,
  output logic                    occupied,
  output logic [VICTIM_QUEUE_DEPTH-1:0] level,
  output logic                    last_free,
  output logic                    full
);

  localparam int DEPTH = VICTIM_QUEUE_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [VICTIM_WIDTH-1:0] slot [DEPTH];

  // Slots load whenever a victim may come, and only push advances the tail.
  // The free slot at the tail is reserved before the tuple issues, so an
  // unused load overwrites nothing.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic slot_clk;
    logic [VICTIM_WIDTH-1:0] value;

    gje_clock_gate u_gate (
      .clk(clk),
      .enable(load && (tail == POINTER_WIDTH'(k))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= load_data;
    end

    assign slot[k] = value;
  end

  assign head_data = slot[head];

  // occupancy as a thermometer, so that the request port is a flop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      level <= '0;
    end else begin
      if (pop) begin
        head <= (head == POINTER_WIDTH'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (push) begin
        tail <= (tail == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (push && !pop) begin
        level <= {level[DEPTH-2:0], 1'b1};
      end else if (pop && !push) begin
        level <= {1'b0, level[DEPTH-1:1]};
      end
    end
  end

  assign occupied = level[0];
  assign full = level[DEPTH-1];
  assign last_free = level[DEPTH-2] && !level[DEPTH-1];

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

  a_no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    !(push && full && !pop));
  a_no_underflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    !(pop && !occupied));
  a_push_loaded: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    push |-> load);
  // The request bit is high exactly while a slot holds a victim.
  a_request_nonempty: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    occupied == (full || (head != tail)));
  a_level_thermometer: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    (level & (level + 1'b1)) == '0);

endmodule
