// Victim crossbar matcher.
// Each cycle every bank offers its grant to one eligible slice and every slice
// accepts one offer, both in round-robin order, and a second pass does the same
// among the banks and slices that the first left unmatched. The accepted pairs are
// registered as vic_grant. The queue levels that we see are two cycles old, so a
// pair stays eligible only while its level exceeds its grants still in flight.
module gje_xbar_matcher
  import gje_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANES*BANKS-1:0]   vic_request,
  input  logic [WAITING_WIDTH*LANES*BANKS-1:0] vic_waiting,
  output logic [LANES*BANKS-1:0]   vic_grant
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
  logic [WAITING_WIDTH*LANES*BANKS-1:0] waiting_q;
  logic [LANES*BANKS-1:0] grant_last;
  logic [LANES*BANKS-1:0] grant_before_last;
  logic [LANES*BANKS-1:0] eligible;
  logic [LANES*BANKS-1:0] offer;
  logic [LANES*BANKS-1:0] accept_first;
  logic [LANES*BANKS-1:0] eligible_second;
  logic [LANES*BANKS-1:0] offer_second;
  logic [LANES*BANKS-1:0] accept_second;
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
      waiting_q <= '0;
    end else begin
      request_q <= vic_request;
      waiting_q <= vic_waiting;
    end
  end

  // eligibility
  // vic_waiting holds a thermometer per pair (at least two victims, three, four),
  // beside the request bit for at least one. A match sees the level of the cycle
  // before, which still counts the victims of the grants in vic_grant, grant_last
  // and grant_before_last. A queue holds up to five victims, so a pair with all
  // three in flight is granted again while its level reads four, and one slice
  // can feed one bank in every cycle.
  always_comb begin
    for (int p = 0; p < LANES*BANKS; p++) begin
      case ({1'b0, vic_grant[p]} + {1'b0, grant_last[p]} + {1'b0, grant_before_last[p]})
        2'd0: eligible[p] = request_q[p];
        2'd1: eligible[p] = waiting_q[WAITING_WIDTH*p];
        2'd2: eligible[p] = waiting_q[WAITING_WIDTH*p+1];
        default: eligible[p] = waiting_q[WAITING_WIDTH*p+2];
      endcase
    end
  end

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
      accept_first[BANKS*s +: BANKS] = pick_after(offer[BANKS*s +: BANKS], slice_above[s]);
    end
  end

  // second pass among the unmatched
  always_comb begin
    logic [LANES-1:0] column;
    logic [LANES-1:0] chosen;
    logic [BANKS-1:0] bank_taken;
    bank_taken = '0;
    for (int s = 0; s < LANES; s++) begin
      bank_taken = bank_taken | accept_first[BANKS*s +: BANKS];
    end
    for (int s = 0; s < LANES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        eligible_second[BANKS*s+b] = eligible[BANKS*s+b] && !(|accept_first[BANKS*s +: BANKS]) && !bank_taken[b];
      end
    end
    offer_second = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < LANES; s++) begin
        column[s] = eligible_second[BANKS*s+b];
      end
      chosen = pick_after(column, bank_above[b]);
      for (int s = 0; s < LANES; s++) begin
        offer_second[BANKS*s+b] = chosen[s];
      end
    end
    for (int s = 0; s < LANES; s++) begin
      accept_second[BANKS*s +: BANKS] = pick_after(offer_second[BANKS*s +: BANKS], slice_above[s]);
    end
  end

  assign accept = accept_first | accept_second;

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
  // path. A pair that the lag favours again is granted only while it is eligible.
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

  // never more grants in flight than victims waiting
  assert property (@(posedge clk) disable iff (checks_off) (vic_grant & ~$past(eligible)) == '0);

  // The same rule by count, apart from the level-bit select above. It is checked
  // on the match itself, because $past of these nets read one cycle late in the
  // bench's Verilator build.
  for (genvar p = 0; p < LANES*BANKS; p++) begin : g_level_check
    logic [2:0] level_seen;
    logic [2:0] in_flight;
    assign level_seen = 3'(request_q[p]) + 3'($countones(waiting_q[WAITING_WIDTH*p +: WAITING_WIDTH]));
    assign in_flight = 3'(vic_grant[p]) + 3'(grant_last[p]) + 3'(grant_before_last[p]);
    a_level_covers: assert property (@(posedge clk) disable iff (checks_off) accept[p] |-> level_seen > in_flight);
  end

endmodule
