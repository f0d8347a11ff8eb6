// Input stream stage.
// Accepted beats enter a two-entry queue whose head the phase control works on.
// s_axis_tready is a register, set from the queue's next state, so a beat is taken
// only when a place is sure to be free. A build, flush or drain beat closes the
// input until the phase control pops it, which makes these packets barriers.
module gje_input_stage
  import gje_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         port_reset,
  input  logic                         released,
  input  logic                         scan_en,

  input  logic [LANES*64-1:0]          s_axis_tdata,
  input  logic [LANES*8-1:0]           s_axis_tkeep,
  input  logic [7:0]                   s_axis_tuser,
  input  logic                         s_axis_tvalid,
  output logic                         s_axis_tready,

  output logic                         head_valid,
  output logic [3:0]                   head_type,
  output logic [LANES-1:0]             head_present,
  output logic [LANES-1:0]             head_null,
  output logic [LANES*64-1:0]          head_data,
  input  logic                         head_pop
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

  localparam int BEAT_WIDTH = LANES * 64 + 8 + LANES;

  logic                  push;
  logic [LANES-1:0]      present;
  logic [BEAT_WIDTH-1:0] beat;
  logic [BEAT_WIDTH-1:0] head;
  logic [BEAT_WIDTH-1:0] tail;
  logic                  tail_valid;
  logic                  head_free;
  logic                  head_load;
  logic                  tail_load;
  logic                  head_valid_next;
  logic                  tail_valid_next;
  logic                  barrier;
  logic                  barrier_next;
  logic                  beat_is_barrier;
  logic                  head_is_barrier;

  // lane presence
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      present[lane] = &s_axis_tkeep[8*lane +: 8];
    end
  end

  assign push = s_axis_tvalid && s_axis_tready;
  assign beat = {present, s_axis_tuser, s_axis_tdata};

  // queue moves
  assign head_free = !head_valid || head_pop;
  assign head_load = head_free && (tail_valid || push);
  assign tail_load = push && !head_free;
  assign head_valid_next = head_free ? (tail_valid || push) : 1'b1;
  assign tail_valid_next = head_free ? (tail_valid && push) : (tail_valid || push);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  gje_data_register #(.WIDTH(BEAT_WIDTH)) u_head (
    .clk(clk),
    .scan_en(scan_en),
    .load(head_load),
    .d(tail_valid ? tail : beat),
    .q(head)
  );

  gje_data_register #(.WIDTH(BEAT_WIDTH)) u_tail (
    .clk(clk),
    .scan_en(scan_en),
    .load(tail_load || (head_free && tail_valid && push)),
    .d(beat),
    .q(tail)
  );

  assign head_data = head[LANES*64-1:0];
  assign head_null = head[LANES*64 +: LANES];
  assign head_type = head[LANES*64+4 +: 4];
  assign head_present = head[LANES*64+8 +: LANES];

  // barriers
  assign beat_is_barrier = (s_axis_tuser[7:4] == PACKET_BUILD) ||
                           (s_axis_tuser[7:4] == PACKET_FLUSH) ||
                           (s_axis_tuser[7:4] == PACKET_DRAIN);
  assign head_is_barrier = (head_type == PACKET_BUILD) ||
                           (head_type == PACKET_FLUSH) ||
                           (head_type == PACKET_DRAIN);
  assign barrier_next = (barrier && !(head_valid && head_pop && head_is_barrier)) ||
                        (push && beat_is_barrier);

  always_ff @(posedge clk) begin
    if (reset) begin
      barrier <= 1'b0;
    end else begin
      barrier <= barrier_next;
    end
  end

  // registered ready
  always_ff @(posedge clk) begin
    if (port_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= released && !(head_valid_next && tail_valid_next) && !barrier_next;
    end
  end

  // no beat taken while a barrier is open
  assert property (@(posedge clk) disable iff (checks_off) barrier |-> !push);

  assert property (@(posedge clk) disable iff (checks_off) tail_valid |-> head_valid);

  assert property (@(posedge clk) disable iff (checks_off) push |-> !tail_valid);

endmodule
