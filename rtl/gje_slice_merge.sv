// One column of the slice merge: both outcomes in parallel, selected late by the hit
module gje_slice_merge
  import gje_pkg::*;
(
  input  logic [PARTIAL_WIDTH-1:0] stored,
  input  logic [MEASURE_WIDTH-1:0] operand,
  input  logic                     add_kind,
  input  logic                     take_merged,
  output logic                     near_overflow,
  output logic [PARTIAL_WIDTH-1:0] next_partial
);

  localparam int HIGH = PARTIAL_WIDTH - MEASURE_WIDTH;

  logic [MEASURE_WIDTH-1:0] stored_low;
  logic [HIGH-1:0] stored_high;
  logic [MEASURE_WIDTH:0] low_sum;
  logic carry;
  logic [HIGH-1:0] high_plus_one;
  logic [PARTIAL_WIDTH-1:0] sum;
  logic stored_below;
  logic select_sum;
  logic select_stored;
  logic select_operand;
  logic [PARTIAL_WIDTH-1:0] merged;

  assign stored_low = stored[MEASURE_WIDTH-1:0];
  assign stored_high = stored[PARTIAL_WIDTH-1:MEASURE_WIDTH];

  // carry-select add
  assign low_sum = {1'b0, stored_low} + {1'b0, operand};
  assign carry = low_sum[MEASURE_WIDTH];
  assign high_plus_one = stored_high + 1'b1;
  assign sum = {carry ? high_plus_one : stored_high, low_sum[MEASURE_WIDTH-1:0]};

  // The sum's upper bits are all ones exactly when the stored upper bits are
  // all ones without a carry or one below with it, which avoids waiting for
  // the upper half of the adder.
  assign near_overflow = add_kind && (carry ? (stored_high == {{(HIGH-1){1'b1}}, 1'b0})
                                            : (stored_high == {HIGH{1'b1}}));

  // Partials of a maximum never exceed 32 bits, so the low halves decide.
  assign stored_below = (stored_low < operand);

  // merged value by one-hot selects
  assign select_sum = add_kind;
  assign select_stored = !add_kind && !stored_below;
  assign select_operand = !add_kind && stored_below;

  assign merged = ({PARTIAL_WIDTH{select_sum}} & sum)
                | ({PARTIAL_WIDTH{select_stored}} & stored)
                | ({PARTIAL_WIDTH{select_operand}} & {{HIGH{1'b0}}, operand});

  // The hit decision comes last, so it selects between two finished values.
  assign next_partial = take_merged ? merged : {{HIGH{1'b0}}, operand};

endmodule
