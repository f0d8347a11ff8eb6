// Round-robin pick among the four result buffers and the reply queue
module gje_output_arbiter
  import gje_pkg::*;
#(
  parameter int REPLY_WIDTH = 17 + $clog2(BANKS * BANK_SLOTS + 1),
  parameter int RECORD_WIDTH = RESULT_WIDTH + 5
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [BANKS-1:0]              bank_valid,
  input  logic [BANKS-1:0]              bank_summary,
  input  logic [BANKS*RESULT_WIDTH-1:0] bank_data,
  output logic [BANKS-1:0]              bank_pop,

  input  logic                          reply_valid,
  input  logic [REPLY_WIDTH-1:0]        reply_data,
  output logic                          reply_pop,

  input  logic                          space,
  output logic                          issue,
  output logic [RECORD_WIDTH-1:0]       record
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

  localparam int SOURCES = BANKS + 1;
  localparam int REPLY_SOURCE = BANKS;

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] chosen;
  logic [SOURCES-1:0] taken;
  logic [2:0]         last;
  logic [RESULT_WIDTH-1:0] reply_tdata;

  assign request = {reply_valid, bank_valid};

  // round-robin pick: the lowest requester above the last winner, else the lowest
  always_comb begin
    logic [SOURCES-1:0] above;
    logic [SOURCES-1:0] candidates;
    for (int source = 0; source < SOURCES; source++) begin
      above[source] = (3'(source) > last);
    end
    candidates = (|(request & above)) ? (request & above) : request;
    chosen = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (candidates[source]) begin
        chosen = '0;
        chosen[source] = 1'b1;
      end
    end
  end

  // Only the pops wait for space. The record mux follows the pick alone, so that
  // space, which depends on the output stage, drives no wide select.
  assign taken = space ? chosen : '0;
  assign issue = |taken;
  assign bank_pop = taken[BANKS-1:0];
  assign reply_pop = taken[REPLY_SOURCE];

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= 3'(SOURCES - 1);
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (taken[source]) begin
          last <= 3'(source);
        end
      end
    end
  end

  // reply fields at their stream positions
  always_comb begin
    reply_tdata = '0;
    reply_tdata[10:0] = reply_data[10:0];
    reply_tdata[14:12] = reply_data[13:11];
    reply_tdata[18:16] = reply_data[16:14];
    reply_tdata[32 +: REPLY_WIDTH-17] = reply_data[REPLY_WIDTH-1:17];
  end

  // record: tlast, tuser (kind, bank), tdata
  always_comb begin
    record = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (chosen[b]) begin
        record = record | {1'b0, (bank_summary[b] ? RECORD_SUMMARY : RECORD_RESULT), 2'(b),
                           bank_data[RESULT_WIDTH*b +: RESULT_WIDTH]};
      end
    end
    if (chosen[REPLY_SOURCE]) begin
      record = record | {1'b1, RECORD_REPLY, 2'd0, reply_tdata};
    end
  end

  assert property (@(posedge clk) disable iff (checks_off) $onehot0(chosen));

endmodule
