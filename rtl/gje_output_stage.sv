// Output stream stage.
// A record picked by the arbiter passes a plain register stage and then the output
// register, which holds it until m_axis_tready. The plain stage cannot stall, so a
// two-entry hold queue sits between them and the arbiter issues only while at most
// two records are in the stage. This keeps m_axis_tready out of the arbiter and
// still gives one record per cycle.
module gje_output_stage
  import gje_pkg::*;
#(
  parameter int RECORD_WIDTH = RESULT_WIDTH + 5
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    port_reset,
  input  logic                    scan_en,

  input  logic                    issue,
  input  logic [RECORD_WIDTH-1:0] record,
  output logic                    space,

  output logic [RESULT_PORT_WIDTH-1:0] m_axis_tdata,
  output logic [3:0]              m_axis_tuser,
  output logic                    m_axis_tlast,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,

  output logic                    sent,
  output logic [3:0]              sent_user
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

  logic                    pre_valid;
  logic [RECORD_WIDTH-1:0] pre_record;
  logic [1:0]              hold_count;
  logic [1:0]              hold_count_next;
  logic                    hold0_load;
  logic                    hold1_load;
  logic [RECORD_WIDTH-1:0] hold0_d;
  logic [RECORD_WIDTH-1:0] hold0;
  logic [RECORD_WIDTH-1:0] hold1;
  logic                    out_free;
  logic                    out_load;
  logic [RECORD_WIDTH-1:0] out_d;
  logic [RECORD_WIDTH-1:0] out_record;

  // plain stage
  always_ff @(posedge clk) begin
    if (reset) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= issue;
    end
  end

  gje_data_register #(.WIDTH(RECORD_WIDTH)) u_pre_record (
    .clk(clk),
    .scan_en(scan_en),
    .load(issue),
    .d(record),
    .q(pre_record)
  );

  // hold queue and output register moves
  assign out_free = !m_axis_tvalid || m_axis_tready;
  assign out_load = out_free && ((hold_count != 2'd0) || pre_valid);
  assign out_d = (hold_count != 2'd0) ? hold0 : pre_record;

  // Data selects depend on the queue state alone, so that m_axis_tready, which arrives
  // late, only drives clock gate enables.
  assign hold0_d = (hold_count == 2'd2) ? hold1 : pre_record;

  always_comb begin
    hold0_load = 1'b0;
    hold1_load = 1'b0;
    hold_count_next = hold_count;
    if (out_free) begin
      if (hold_count == 2'd2) begin
        hold0_load = 1'b1;
        hold1_load = pre_valid;
        hold_count_next = pre_valid ? 2'd2 : 2'd1;
      end else if (hold_count == 2'd1) begin
        hold0_load = pre_valid;
        hold_count_next = pre_valid ? 2'd1 : 2'd0;
      end
    end else if (pre_valid) begin
      if (hold_count == 2'd0) begin
        hold0_load = 1'b1;
      end else begin
        hold1_load = 1'b1;
      end
      hold_count_next = hold_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_count_next;
    end
  end

  gje_data_register #(.WIDTH(RECORD_WIDTH)) u_hold0 (
    .clk(clk),
    .scan_en(scan_en),
    .load(hold0_load),
    .d(hold0_d),
    .q(hold0)
  );

  gje_data_register #(.WIDTH(RECORD_WIDTH)) u_hold1 (
    .clk(clk),
    .scan_en(scan_en),
    .load(hold1_load),
    .d(pre_record),
    .q(hold1)
  );

  // output register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= (hold_count != 2'd0) || pre_valid;
    end
  end

  gje_data_register #(.WIDTH(RECORD_WIDTH)) u_out_record (
    .clk(clk),
    .scan_en(scan_en),
    .load(out_load),
    .d(out_d),
    .q(out_record)
  );

  assign m_axis_tdata = RESULT_PORT_WIDTH'(out_record[RESULT_WIDTH-1:0]);
  assign m_axis_tuser = out_record[RESULT_WIDTH +: 4];
  assign m_axis_tlast = out_record[RESULT_WIDTH+4];

  // issue only while the stage can take the record whatever m_axis_tready does
  assign space = (3'(pre_valid) + 3'(hold_count) + 3'(m_axis_tvalid)) <= 3'd2;

  // handshake report
  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= 1'b0;
      sent_user <= '0;
    end else begin
      sent <= m_axis_tvalid && m_axis_tready;
      sent_user <= m_axis_tuser;
    end
  end

  assert property (@(posedge clk) disable iff (checks_off) !(pre_valid && !out_free && hold_count == 2'd2));

  // AXI hold
  assert property (@(posedge clk) disable iff (checks_off)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(out_record));

endmodule
