// Victim crossbar matcher.
// Each cycle every bank offers its grant to one requesting slice and every slice
// accepts one offer, both in round-robin order, and the accepted pairs are
// registered as vic_grant. A slice's request register shows a pop two cycles after
// its grant has reached us, so a pair is kept out of the match for the two cycles
// that follow its grant. The grant of the previous cycle steers each bank's
// crossbar register, because the slice drives the victim one cycle after its grant.
module gje_xbar_matcher
  import gje_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANES*BANKS-1:0] vic_request,
  output logic [LANES*BANKS-1:0] vic_grant,
  output logic [LANES*BANKS-1:0] steer
);

  logic [LANES*BANKS-1:0] request_q;
  logic [LANES*BANKS-1:0] eligible;
  logic [LANES*BANKS-1:0] offer;
  logic [LANES*BANKS-1:0] accept;
  logic [1:0] bank_last [BANKS];
  logic [1:0] slice_last [LANES];

  // round-robin pick, starting after the last winner
  function automatic logic [3:0] pick_after(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] index;
    pick_after = '0;
    for (int step = 4; step >= 1; step--) begin
      index = last + 2'(step);
      if (request[index]) begin
        pick_after = '0;
        pick_after[index] = 1'b1;
      end
    end
  endfunction

  function automatic logic [1:0] onehot_index(input logic [3:0] onehot);
    onehot_index = '0;
    for (int position = 0; position < 4; position++) begin
      if (onehot[position]) begin
        onehot_index = 2'(position);
      end
    end
  endfunction

  // request capture
  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= '0;
    end else begin
      request_q <= vic_request;
    end
  end

  assign eligible = request_q & ~vic_grant & ~steer;

  // bank offers
  always_comb begin
    logic [3:0] column;
    logic [3:0] chosen;
    offer = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < LANES; s++) begin
        column[s] = eligible[BANKS*s+b];
      end
      chosen = pick_after(column, bank_last[b]);
      for (int s = 0; s < LANES; s++) begin
        offer[BANKS*s+b] = chosen[s];
      end
    end
  end

  // slice accepts
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      accept[BANKS*s +: BANKS] = pick_after(offer[BANKS*s +: BANKS], slice_last[s]);
    end
  end

  // grant registers
  always_ff @(posedge clk) begin
    if (reset) begin
      vic_grant <= '0;
      steer <= '0;
    end else begin
      vic_grant <= accept;
      steer <= vic_grant;
    end
  end

  // pointers move on accepted pairs only
  always_ff @(posedge clk) begin
    logic [3:0] column;
    if (reset) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_last[b] <= 2'd3;
      end
      for (int s = 0; s < LANES; s++) begin
        slice_last[s] <= 2'd3;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < LANES; s++) begin
          column[s] = accept[BANKS*s+b];
        end
        if (|column) begin
          bank_last[b] <= onehot_index(column);
        end
      end
      for (int s = 0; s < LANES; s++) begin
        if (|accept[BANKS*s +: BANKS]) begin
          slice_last[s] <= onehot_index(accept[BANKS*s +: BANKS]);
        end
      end
    end
  end

  // one grant per slice and per bank, only on a request
  for (genvar s = 0; s < LANES; s++) begin : g_slice_check
    assert property (@(posedge clk) disable iff (reset) $onehot0(vic_grant[BANKS*s +: BANKS]));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (reset)
      $onehot0({vic_grant[BANKS*3+b], vic_grant[BANKS*2+b], vic_grant[BANKS*1+b], vic_grant[b]}));
  end

  assert property (@(posedge clk) disable iff (reset) (vic_grant & ~$past(request_q)) == '0);

  // never the same pair in two consecutive cycles
  assert property (@(posedge clk) disable iff (reset) (vic_grant & steer) == '0);

endmodule
