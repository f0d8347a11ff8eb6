// Victim crossbar matcher.
// Each cycle every bank offers its grant to one requesting slice and every slice
// accepts one offer, both in round-robin order, and the accepted pairs are
// registered as vic_grant. A slice registers the grant, pops the next cycle, and
// its request register shows the pop a cycle later, which we capture once more,
// so a pair is kept out of the match for the three cycles that follow its grant.
module gje_xbar_matcher
  import gje_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANES*BANKS-1:0] vic_request,
  output logic [LANES*BANKS-1:0] vic_grant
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

  logic [LANES*BANKS-1:0] request_q;
  logic [LANES*BANKS-1:0] grant_last;
  logic [LANES*BANKS-1:0] grant_before_last;
  logic [LANES*BANKS-1:0] eligible;
  logic [LANES*BANKS-1:0] offer;
  logic [LANES*BANKS-1:0] accept;
  logic [3:0] bank_above [BANKS];
  logic [3:0] slice_above [LANES];

  // round-robin pick: the lowest request above the last winner, else the lowest
  function automatic logic [3:0] pick_after(input logic [3:0] request, input logic [3:0] above);
    logic [3:0] candidates;
    candidates = (|(request & above)) ? (request & above) : request;
    pick_after = candidates & ~(candidates - 4'd1);
  endfunction

  // positions above a one-hot winner
  function automatic logic [3:0] above_of(input logic [2:0] winner);
    above_of[0] = 1'b0;
    above_of[1] = winner[0];
    above_of[2] = |winner[1:0];
    above_of[3] = |winner[2:0];
  endfunction

  // request capture
  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= '0;
    end else begin
      request_q <= vic_request;
    end
  end

  assign eligible = request_q & ~vic_grant & ~grant_last & ~grant_before_last;

  // bank offers
  always_comb begin
    logic [3:0] column;
    logic [3:0] chosen;
    offer = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < LANES; s++) begin
        column[s] = eligible[BANKS*s+b];
      end
      chosen = pick_after(column, bank_above[b]);
      for (int s = 0; s < LANES; s++) begin
        offer[BANKS*s+b] = chosen[s];
      end
    end
  end

  // slice accepts
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      accept[BANKS*s +: BANKS] = pick_after(offer[BANKS*s +: BANKS], slice_above[s]);
    end
  end

  // grant registers
  always_ff @(posedge clk) begin
    if (reset) begin
      vic_grant <= '0;
      grant_last <= '0;
      grant_before_last <= '0;
    end else begin
      vic_grant <= accept;
      grant_last <= vic_grant;
      grant_before_last <= grant_last;
    end
  end

  // Pointers move on registered grants, one cycle late, to keep them off the match
  // path. A granted pair is masked for three cycles anyway, so the lag repeats no grant.
  always_ff @(posedge clk) begin
    logic [3:0] column;
    if (reset) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_above[b] <= '0;
      end
      for (int s = 0; s < LANES; s++) begin
        slice_above[s] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < LANES; s++) begin
          column[s] = vic_grant[BANKS*s+b];
        end
        if (|column) begin
          bank_above[b] <= above_of(column[2:0]);
        end
      end
      for (int s = 0; s < LANES; s++) begin
        if (|vic_grant[BANKS*s +: BANKS]) begin
          slice_above[s] <= above_of(vic_grant[BANKS*s +: 3]);
        end
      end
    end
  end

  // one grant per slice and per bank, only on a request
  for (genvar s = 0; s < LANES; s++) begin : g_slice_check
    assert property (@(posedge clk) disable iff (checks_off) $onehot0(vic_grant[BANKS*s +: BANKS]));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (checks_off)
      $onehot0({vic_grant[BANKS*3+b], vic_grant[BANKS*2+b], vic_grant[BANKS*1+b], vic_grant[b]}));
  end

  assert property (@(posedge clk) disable iff (checks_off) (vic_grant & ~$past(request_q)) == '0);

  // never the same pair within four cycles
  assert property (@(posedge clk) disable iff (checks_off) (vic_grant & (grant_last | grant_before_last)) == '0);

endmodule
