// One accumulator column of a join bank: eight register files, the partial pipeline and the merge
module gje_bank_column
  import gje_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,

  input  logic                         take_maximum,
  input  logic                         complement_output,

  input  logic [PARTIAL_WIDTH-1:0]     victim_partial,
  input  logic                         load_b0,
  input  logic                         load_b1,
  input  logic                         load_b2,
  input  logic                         load_b3,
  input  logic                         load_b4,

  input  logic [2*BANK_WAYS-1:0]       read_enable,
  input  logic [6:0]                   read_row,
  input  logic [2*BANK_WAYS-1:0]       read_select_next,
  input  logic                         forward_near_next,
  input  logic                         forward_far_next,

  input  logic [2*BANK_WAYS-1:0]       write_enable,
  input  logic [6:0]                   write_row,
  input  logic                         write_zero,

  output logic [ACCUMULATOR_WIDTH-1:0] drain_value
);

  localparam int MACROS = 2 * BANK_WAYS;
  localparam int HIGH_WIDTH = ACCUMULATOR_WIDTH - PARTIAL_WIDTH;

  logic [PARTIAL_WIDTH-1:0] b0_partial;
  logic [PARTIAL_WIDTH-1:0] b1_partial;
  logic [PARTIAL_WIDTH-1:0] b2_partial;
  logic [ACCUMULATOR_WIDTH-1:0] b3_accumulator;
  logic [ACCUMULATOR_WIDTH-1:0] b4_accumulator;
  logic [MACROS-1:0][ACCUMULATOR_WIDTH-1:0] read_data;
  logic [ACCUMULATOR_WIDTH-1:0] write_data;

  // partial pipeline
  logic b0_clk;
  logic b1_clk;
  logic b2_clk;

  gje_clock_gate u_b0_gate (
    .clk(clk),
    .enable(load_b0),
    .test_enable(scan_en),
    .gated_clk(b0_clk)
  );

  gje_clock_gate u_b1_gate (
    .clk(clk),
    .enable(load_b1),
    .test_enable(scan_en),
    .gated_clk(b1_clk)
  );

  gje_clock_gate u_b2_gate (
    .clk(clk),
    .enable(load_b2),
    .test_enable(scan_en),
    .gated_clk(b2_clk)
  );

  always_ff @(posedge b0_clk) begin
    b0_partial <= victim_partial;
  end

  always_ff @(posedge b1_clk) begin
    b1_partial <= b0_partial;
  end

  always_ff @(posedge b2_clk) begin
    b2_partial <= b1_partial;
  end

  // accumulator register files, macro index way * 2 + half
  assign write_data = b3_accumulator & {ACCUMULATOR_WIDTH{~write_zero}};

  for (genvar w = 0; w < BANK_WAYS; w++) begin : way
    for (genvar h = 0; h < 2; h++) begin : half
      gje_sram_rf128x64 u_accumulator (
        .clk(clk),
        .read_enable(read_enable[2*w+h]),
        .read_row(read_row),
        .read_data(read_data[2*w+h]),
        .write_enable(write_enable[2*w+h]),
        .write_row(write_row),
        .write_data(write_data)
      );
    end
  end

  // stored value and forwarding
  // The one-hot selects are registered in every column and again for each quarter of the
  // word, so that they reach the AND-OR ahead of the read data. The forward terms are two
  // more inputs of that AND-OR.
  localparam int GROUPS = 4;
  localparam int GROUP_WIDTH = ACCUMULATOR_WIDTH / GROUPS;

  logic [GROUPS-1:0][MACROS-1:0] read_select;
  logic [GROUPS-1:0] forward_near;
  logic [GROUPS-1:0] forward_far;
  logic [ACCUMULATOR_WIDTH-1:0] stored;
  logic [ACCUMULATOR_WIDTH-1:0] base;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      read_select[g] <= read_select_next;
      forward_near[g] <= forward_near_next;
      forward_far[g] <= forward_far_next;
    end
  end

  always_comb begin
    stored = '0;
    base = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < MACROS; m++) begin
        stored[g*GROUP_WIDTH +: GROUP_WIDTH] = stored[g*GROUP_WIDTH +: GROUP_WIDTH]
            | (read_data[m][g*GROUP_WIDTH +: GROUP_WIDTH] & {GROUP_WIDTH{read_select[g][m]}});
      end
      base[g*GROUP_WIDTH +: GROUP_WIDTH] = stored[g*GROUP_WIDTH +: GROUP_WIDTH]
          | (b3_accumulator[g*GROUP_WIDTH +: GROUP_WIDTH] & {GROUP_WIDTH{forward_near[g]}})
          | (b4_accumulator[g*GROUP_WIDTH +: GROUP_WIDTH] & {GROUP_WIDTH{forward_far[g]}});
    end
  end

  // merge: add and maximum side by side, late select
  logic [PARTIAL_WIDTH:0] low_sum;
  logic [HIGH_WIDTH-1:0] high_increment;
  logic [ACCUMULATOR_WIDTH-1:0] sum;
  logic partial_greater;
  logic [ACCUMULATOR_WIDTH-1:0] maximum;
  logic [ACCUMULATOR_WIDTH-1:0] merged;

  assign low_sum = {1'b0, base[PARTIAL_WIDTH-1:0]} + {1'b0, b2_partial};
  assign high_increment = base[ACCUMULATOR_WIDTH-1:PARTIAL_WIDTH] + HIGH_WIDTH'(1);
  assign sum[PARTIAL_WIDTH-1:0] = low_sum[PARTIAL_WIDTH-1:0];
  assign sum[ACCUMULATOR_WIDTH-1:PARTIAL_WIDTH] = low_sum[PARTIAL_WIDTH] ? high_increment : base[ACCUMULATOR_WIDTH-1:PARTIAL_WIDTH];

  assign partial_greater = (base[ACCUMULATOR_WIDTH-1:PARTIAL_WIDTH] == '0) && (b2_partial > base[PARTIAL_WIDTH-1:0]);
  assign maximum = partial_greater ? {{HIGH_WIDTH{1'b0}}, b2_partial} : base;

  assign merged = take_maximum ? maximum : sum;

  // merge register and the cycle after the write
  logic b3_clk;
  logic b4_clk;

  gje_clock_gate u_b3_gate (
    .clk(clk),
    .enable(load_b3),
    .test_enable(scan_en),
    .gated_clk(b3_clk)
  );

  gje_clock_gate u_b4_gate (
    .clk(clk),
    .enable(load_b4),
    .test_enable(scan_en),
    .gated_clk(b4_clk)
  );

  always_ff @(posedge b3_clk) begin
    b3_accumulator <= merged;
  end

  always_ff @(posedge b4_clk) begin
    b4_accumulator <= b3_accumulator;
  end

  // drain readout, MIN kept as the maximum of complements
  assign drain_value = complement_output ? {{(ACCUMULATOR_WIDTH-MEASURE_WIDTH){1'b0}}, ~stored[MEASURE_WIDTH-1:0]} : stored;

endmodule
