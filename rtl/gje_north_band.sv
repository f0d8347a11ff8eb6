// Crossbar register, victim band stages and port registers of one bank.
// The crossbar register takes the victim of the slice that was granted this bank in
// the previous cycle, or a build key from the input stage during setup. Two band
// stages follow, the second of which drives the bank's inputs, so a victim reaches
// the bank's pins three cycles after it leaves its slice. Nothing here stalls.
module gje_north_band
  import gje_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // from u_combine and the matcher
  input  logic [LANES-1:0]              grant,
  input  logic [LANES-1:0]              slice_vic_valid,
  input  logic [LANES*VICTIM_WIDTH-1:0] slice_vic_data,

  // from the input stage
  input  logic                          build_valid,
  input  logic [KEY_WIDTH-1:0]          build_key,
  input  logic [COLUMNS*2-1:0]          ops,
  input  logic                          drain,
  input  logic                          clear,

  // to the input stage
  output logic                          build_credit,
  output logic                          outcome_valid,
  output logic [1:0]                    outcome,

  // bank ports
  output logic                          bank_vic_valid,
  output logic                          bank_vic_build,
  output logic [VICTIM_WIDTH-1:0]       bank_vic_data,
  input  logic                          bank_vic_credit,
  output logic [COLUMNS*2-1:0]          bank_cfg_ops,
  output logic                          bank_cfg_drain,
  output logic                          bank_cfg_clear,
  input  logic                          bank_sts_build_valid,
  input  logic [1:0]                    bank_sts_build_outcome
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

  logic [LANES-1:0]        steer;
  logic                    xbar_valid_next;
  logic [VICTIM_WIDTH-1:0] xbar_data_next;
  logic                    xbar_valid;
  logic                    xbar_build;
  logic [VICTIM_WIDTH-1:0] xbar_data;
  logic                    band_valid;
  logic                    band_build;
  logic [VICTIM_WIDTH-1:0] band_data;

  // The slice granted this bank drives its victim two cycles after the grant. This
  // copy of the grant sits beside the crossbar register and drives its wide select.
  logic [LANES-1:0] steer_early;

  always_ff @(posedge clk) begin
    if (reset) begin
      steer_early <= '0;
      steer <= '0;
    end else begin
      steer_early <= grant;
      steer <= steer_early;
    end
  end

  // crossbar select
  always_comb begin
    xbar_valid_next = build_valid;
    xbar_data_next = '0;
    xbar_data_next[KEY_WIDTH-1:0] = build_valid ? build_key : '0;
    for (int s = 0; s < LANES; s++) begin
      if (steer[s] && slice_vic_valid[s]) begin
        xbar_valid_next = 1'b1;
      end
      if (steer[s]) begin
        xbar_data_next = xbar_data_next | slice_vic_data[VICTIM_WIDTH*s +: VICTIM_WIDTH];
      end
    end
  end

  // crossbar register
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_valid <= 1'b0;
      xbar_build <= 1'b0;
    end else begin
      xbar_valid <= xbar_valid_next;
      xbar_build <= build_valid;
    end
  end

  gje_data_register #(.WIDTH(VICTIM_WIDTH)) u_xbar_data (
    .clk(clk),
    .scan_en(scan_en),
    .load(xbar_valid_next),
    .d(xbar_data_next),
    .q(xbar_data)
  );

  // band stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      band_valid <= 1'b0;
      band_build <= 1'b0;
    end else begin
      band_valid <= xbar_valid;
      band_build <= xbar_build;
    end
  end

  gje_data_register #(.WIDTH(VICTIM_WIDTH)) u_band_data (
    .clk(clk),
    .scan_en(scan_en),
    .load(xbar_valid),
    .d(xbar_data),
    .q(band_data)
  );

  // band stage 2, driving the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_vic_valid <= 1'b0;
      bank_vic_build <= 1'b0;
    end else begin
      bank_vic_valid <= band_valid;
      bank_vic_build <= band_build;
    end
  end

  gje_data_register #(.WIDTH(VICTIM_WIDTH)) u_port_data (
    .clk(clk),
    .scan_en(scan_en),
    .load(band_valid),
    .d(band_data),
    .q(bank_vic_data)
  );

  // configuration port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_cfg_ops <= '0;
      bank_cfg_drain <= 1'b0;
      bank_cfg_clear <= 1'b0;
    end else begin
      bank_cfg_ops <= ops;
      bank_cfg_drain <= drain;
      bank_cfg_clear <= clear;
    end
  end

  // status capture
  always_ff @(posedge clk) begin
    if (reset) begin
      build_credit <= 1'b0;
      outcome_valid <= 1'b0;
      outcome <= '0;
    end else begin
      build_credit <= bank_vic_credit;
      outcome_valid <= bank_sts_build_valid;
      outcome <= bank_sts_build_outcome;
    end
  end

  // a build key and a victim never meet in the crossbar register
  assert property (@(posedge clk) disable iff (checks_off) build_valid |-> !(|(steer & slice_vic_valid)));

  // at most one slice steered into this bank
  assert property (@(posedge clk) disable iff (checks_off) $onehot0(steer));

  // slice boundary to crossbar register: one cycle
  assert property (@(posedge clk) disable iff (checks_off)
    (|(steer & slice_vic_valid)) |=> xbar_valid && !xbar_build);

  // crossbar register to bank pins: two cycles, data unchanged
  assert property (@(posedge clk) disable iff (checks_off) bank_vic_valid == $past(xbar_valid, 2));

  assert property (@(posedge clk) disable iff (checks_off)
    bank_vic_valid |-> (bank_vic_build == $past(xbar_build, 2)) && (bank_vic_data == $past(xbar_data, 2)));

endmodule
