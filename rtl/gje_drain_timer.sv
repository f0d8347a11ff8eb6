// Cycles since the last victim left a slice
module gje_drain_timer
  import gje_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic [LANES-1:0] vic_valid,
  output logic       quiet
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

  localparam int COUNT_WIDTH = $clog2(DRAIN_WAIT + 1);

  logic victim_seen;
  logic [COUNT_WIDTH-1:0] elapsed;

  // port capture
  always_ff @(posedge clk) begin
    if (reset) begin
      victim_seen <= 1'b0;
    end else begin
      victim_seen <= |vic_valid;
    end
  end

  // A victim seen in this cycle left its slice one cycle ago, so the count
  // restarts at 2 and reads the true age from then on.
  always_ff @(posedge clk) begin
    if (reset) begin
      elapsed <= COUNT_WIDTH'(DRAIN_WAIT);
    end else if (victim_seen) begin
      elapsed <= COUNT_WIDTH'(2);
    end else if (elapsed != COUNT_WIDTH'(DRAIN_WAIT)) begin
      elapsed <= elapsed + 1'b1;
    end
  end

  assign quiet = !victim_seen && (elapsed == COUNT_WIDTH'(DRAIN_WAIT));

  // the age never runs past the wait
  assert property (@(posedge clk) disable iff (checks_off) elapsed <= COUNT_WIDTH'(DRAIN_WAIT));

  // the age restarts on every victim and then counts one per cycle
  assert property (@(posedge clk) disable iff (checks_off) victim_seen == $past(|vic_valid));

  assert property (@(posedge clk) disable iff (checks_off) victim_seen |=> elapsed == COUNT_WIDTH'(2));

  assert property (@(posedge clk) disable iff (checks_off)
    !victim_seen && (elapsed != COUNT_WIDTH'(DRAIN_WAIT)) |=> elapsed == $past(elapsed) + 1'b1);

endmodule
