// GJE engine top level
module gje_top
  import gje_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [255:0]            s_axis_tdata,
  input  logic [31:0]             s_axis_tkeep,
  input  logic [7:0]              s_axis_tuser,
  // tlast is not used: every configuration packet is one beat
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    s_axis_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  output logic [RESULT_PORT_WIDTH-1:0] m_axis_tdata,
  output logic [3:0]              m_axis_tuser,
  output logic                    m_axis_tlast,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,

  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int REPLY_DEPTH = 4;
  localparam int REPLY_WIDTH = 17 + $clog2(BANKS * BANK_SLOTS + 1);
  localparam int RECORD_WIDTH = RESULT_WIDTH + 5;

  // reset
  logic partition_rst_n;
  logic reset;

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

  logic released;

  gje_reset_pipe u_reset_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_q(partition_rst_n),
    .reset(reset),
    .released(released)
  );

  // The stream handshakes close at the first edge that samples rst_n low, one cycle
  // ahead of the reset register.
  logic port_reset;

  assign port_reset = reset || !rst_n;

  // input stream and phase control
  logic                   head_valid;
  logic [3:0]             head_type;
  logic [LANES-1:0]       head_present;
  logic [LANES-1:0]       head_null;
  logic [LANES*64-1:0]    head_data;
  logic                   head_pop;

  gje_input_stage u_input_stage (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .released(released),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_present(head_present),
    .head_null(head_null),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  logic [LANES-1:0]                   lane_valid;
  logic [LANES*KEY_WIDTH-1:0]         lane_key;
  logic [LANES*MEASURE_WIDTH-1:0]     lane_measure;
  logic [LANES-1:0]                   lane_null;
  logic [LANES-1:0]                   lane_credit;
  logic [COLUMNS*OP_WIDTH-1:0]        combine_cfg_ops;
  logic                               combine_cfg_flush;
  logic                               cfg_clear;
  logic                               cfg_drain;
  logic [LANES-1:0]                   sts_active;
  logic [LANES-1:0]                   sts_queued;
  logic [BANKS-1:0]                   build_valid;
  logic [KEY_WIDTH-1:0]               build_key;
  logic [BANKS-1:0]                   build_credit;
  logic [BANKS-1:0]                   outcome_valid;
  logic [BANKS*2-1:0]                 outcome;
  logic                               drain_quiet;
  logic                               reply_push;
  logic [REPLY_WIDTH-1:0]             reply_data;
  logic                               reply_taken;
  logic                               sent;
  logic [3:0]                         sent_user;

  gje_phase_control #(
    .REPLY_DEPTH(REPLY_DEPTH),
    .REPLY_WIDTH(REPLY_WIDTH)
  ) u_phase_control (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_present(head_present),
    .head_null(head_null),
    .head_data(head_data),
    .head_pop(head_pop),
    .lane_valid(lane_valid),
    .lane_key(lane_key),
    .lane_measure(lane_measure),
    .lane_null(lane_null),
    .lane_credit(lane_credit),
    .cfg_ops(combine_cfg_ops),
    .cfg_flush(combine_cfg_flush),
    .cfg_clear(cfg_clear),
    .sts_active(sts_active),
    .sts_queued(sts_queued),
    .cfg_drain(cfg_drain),
    .build_valid(build_valid),
    .build_key(build_key),
    .build_credit(build_credit),
    .outcome_valid(outcome_valid),
    .outcome(outcome),
    .drain_quiet(drain_quiet),
    .reply_push(reply_push),
    .reply_data(reply_data),
    .reply_taken(reply_taken),
    .sent(sent),
    .sent_user(sent_user)
  );

  // combining partition
  logic [LANES*BANKS-1:0]        vic_request;
  logic [WAITING_WIDTH*LANES*BANKS-1:0] vic_waiting;
  logic [LANES*BANKS-1:0]        vic_grant;
  logic [LANES-1:0]              vic_valid;
  logic [LANES*VICTIM_WIDTH-1:0] vic_data;
  logic [SCAN_CHAINS-1:0]        combine_scan_out;

  gje_combine u_combine (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(combine_scan_out),
    .lane_valid(lane_valid),
    .lane_key(lane_key),
    .lane_measure(lane_measure),
    .lane_null(lane_null),
    .lane_credit(lane_credit),
    .cfg_ops(combine_cfg_ops),
    .cfg_flush(combine_cfg_flush),
    .cfg_clear(cfg_clear),
    .sts_active(sts_active),
    .sts_queued(sts_queued),
    .vic_request(vic_request),
    .vic_waiting(vic_waiting),
    .vic_grant(vic_grant),
    .vic_valid(vic_valid),
    .vic_data(vic_data)
  );

  // crossbar and drain timing
  gje_xbar_matcher u_xbar_matcher (
    .clk(clk),
    .reset(reset),
    .vic_request(vic_request),
    .vic_waiting(vic_waiting),
    .vic_grant(vic_grant)
  );

  gje_drain_timer u_drain_timer (
    .clk(clk),
    .reset(reset),
    .vic_valid(vic_valid),
    .quiet(drain_quiet)
  );

  // a slice drives a victim exactly two cycles after its grant
  for (genvar s = 0; s < LANES; s++) begin : g_slice_check
    assert property (@(posedge clk) disable iff (checks_off) vic_valid[s] == $past(|vic_grant[BANKS*s +: BANKS], 2));
  end

  // bank-side wires, index b for u_bank<b>
  logic [BANKS-1:0]              bank_vic_valid;
  logic [BANKS-1:0]              bank_vic_build;
  logic [VICTIM_WIDTH-1:0]       bank_vic_data [BANKS];
  logic [BANKS-1:0]              bank_vic_credit;
  logic [COLUMNS*2-1:0]          bank_cfg_ops [BANKS];
  logic [BANKS-1:0]              bank_cfg_drain;
  logic [BANKS-1:0]              bank_cfg_clear;
  logic [BANKS-1:0]              bank_sts_build_valid;
  logic [1:0]                    bank_sts_build_outcome [BANKS];
  logic [BANKS-1:0]              bank_res_valid;
  logic [BANKS-1:0]              bank_res_summary;
  logic [RESULT_WIDTH-1:0]       bank_res_data [BANKS];
  logic [BANKS-1:0]              bank_res_credit;
  logic [SCAN_CHAINS-1:0]        bank_scan_out [BANKS];

  // column codes for the banks: the two low bits of each column
  logic [COLUMNS*2-1:0] bank_ops;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      bank_ops[2*c +: 2] = combine_cfg_ops[OP_WIDTH*c +: 2];
    end
  end

  // result path wires
  logic [BANKS-1:0]              band_res_valid;
  logic [BANKS-1:0]              band_res_summary;
  logic [RESULT_WIDTH-1:0]       band_res_data [BANKS];
  logic [BANKS-1:0]              buffer_valid;
  logic [BANKS-1:0]              buffer_summary;
  logic [BANKS*RESULT_WIDTH-1:0] buffer_data;
  logic [BANKS-1:0]              buffer_pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_band
    logic [LANES-1:0] bank_grant;

    for (genvar s = 0; s < LANES; s++) begin : g_grant
      assign bank_grant[s] = vic_grant[BANKS*s+b];
    end

    gje_north_band u_north_band (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .grant(bank_grant),
      .slice_vic_valid(vic_valid),
      .slice_vic_data(vic_data),
      .build_valid(build_valid[b]),
      .build_key(build_key),
      .ops(bank_ops),
      .drain(cfg_drain),
      .clear(cfg_clear),
      .build_credit(build_credit[b]),
      .outcome_valid(outcome_valid[b]),
      .outcome(outcome[2*b +: 2]),
      .bank_vic_valid(bank_vic_valid[b]),
      .bank_vic_build(bank_vic_build[b]),
      .bank_vic_data(bank_vic_data[b]),
      .bank_vic_credit(bank_vic_credit[b]),
      .bank_cfg_ops(bank_cfg_ops[b]),
      .bank_cfg_drain(bank_cfg_drain[b]),
      .bank_cfg_clear(bank_cfg_clear[b]),
      .bank_sts_build_valid(bank_sts_build_valid[b]),
      .bank_sts_build_outcome(bank_sts_build_outcome[b])
    );

    gje_south_band u_south_band (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .bank_res_valid(bank_res_valid[b]),
      .bank_res_summary(bank_res_summary[b]),
      .bank_res_data(bank_res_data[b]),
      .bank_res_credit(bank_res_credit[b]),
      .res_valid(band_res_valid[b]),
      .res_summary(band_res_summary[b]),
      .res_data(band_res_data[b]),
      .freed(buffer_pop[b])
    );

    gje_fifo #(
      .WIDTH(RESULT_WIDTH + 1),
      .DEPTH(RESULT_CREDITS)
    ) u_result_buffer (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .push(band_res_valid[b]),
      .push_data({band_res_summary[b], band_res_data[b]}),
      .pop(buffer_pop[b]),
      .head_valid(buffer_valid[b]),
      .head_data({buffer_summary[b], buffer_data[RESULT_WIDTH*b +: RESULT_WIDTH]})
    );
  end

  // join banks, west to east scan order bank0 to bank3
  gje_bank u_bank0 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(combine_scan_out),
    .scan_out(bank_scan_out[0]),
    .vic_valid(bank_vic_valid[0]),
    .vic_build(bank_vic_build[0]),
    .vic_data(bank_vic_data[0]),
    .vic_credit(bank_vic_credit[0]),
    .cfg_ops(bank_cfg_ops[0]),
    .cfg_drain(bank_cfg_drain[0]),
    .cfg_clear(bank_cfg_clear[0]),
    .sts_build_valid(bank_sts_build_valid[0]),
    .sts_build_outcome(bank_sts_build_outcome[0]),
    .res_valid(bank_res_valid[0]),
    .res_summary(bank_res_summary[0]),
    .res_data(bank_res_data[0]),
    .res_credit(bank_res_credit[0])
  );

  gje_bank u_bank1 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[0]),
    .scan_out(bank_scan_out[1]),
    .vic_valid(bank_vic_valid[1]),
    .vic_build(bank_vic_build[1]),
    .vic_data(bank_vic_data[1]),
    .vic_credit(bank_vic_credit[1]),
    .cfg_ops(bank_cfg_ops[1]),
    .cfg_drain(bank_cfg_drain[1]),
    .cfg_clear(bank_cfg_clear[1]),
    .sts_build_valid(bank_sts_build_valid[1]),
    .sts_build_outcome(bank_sts_build_outcome[1]),
    .res_valid(bank_res_valid[1]),
    .res_summary(bank_res_summary[1]),
    .res_data(bank_res_data[1]),
    .res_credit(bank_res_credit[1])
  );

  gje_bank u_bank2 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[1]),
    .scan_out(bank_scan_out[2]),
    .vic_valid(bank_vic_valid[2]),
    .vic_build(bank_vic_build[2]),
    .vic_data(bank_vic_data[2]),
    .vic_credit(bank_vic_credit[2]),
    .cfg_ops(bank_cfg_ops[2]),
    .cfg_drain(bank_cfg_drain[2]),
    .cfg_clear(bank_cfg_clear[2]),
    .sts_build_valid(bank_sts_build_valid[2]),
    .sts_build_outcome(bank_sts_build_outcome[2]),
    .res_valid(bank_res_valid[2]),
    .res_summary(bank_res_summary[2]),
    .res_data(bank_res_data[2]),
    .res_credit(bank_res_credit[2])
  );

  gje_bank u_bank3 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[2]),
    .scan_out(bank_scan_out[3]),
    .vic_valid(bank_vic_valid[3]),
    .vic_build(bank_vic_build[3]),
    .vic_data(bank_vic_data[3]),
    .vic_credit(bank_vic_credit[3]),
    .cfg_ops(bank_cfg_ops[3]),
    .cfg_drain(bank_cfg_drain[3]),
    .cfg_clear(bank_cfg_clear[3]),
    .sts_build_valid(bank_sts_build_valid[3]),
    .sts_build_outcome(bank_sts_build_outcome[3]),
    .res_valid(bank_res_valid[3]),
    .res_summary(bank_res_summary[3]),
    .res_data(bank_res_data[3]),
    .res_credit(bank_res_credit[3])
  );

  assign scan_out = bank_scan_out[BANKS-1];

  // banks start reading out no earlier than DRAIN_WAIT cycles after the last victim
  // The check looks up to DRAIN_WAIT cycles back, past the lint limit for $past.
  /* verilator lint_off TICKCOUNT */
  for (genvar age = 0; age < DRAIN_WAIT; age++) begin : g_drain_check
    assert property (@(posedge clk) disable iff (checks_off) (|bank_cfg_drain) |-> !$past(|vic_valid, age + 1));
  end
  /* verilator lint_on TICKCOUNT */

  // reply queue
  logic                   reply_valid;
  logic [REPLY_WIDTH-1:0] reply_head;
  logic                   reply_pop;

  gje_fifo #(
    .WIDTH(REPLY_WIDTH),
    .DEPTH(REPLY_DEPTH)
  ) u_reply_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(reply_push),
    .push_data(reply_data),
    .pop(reply_pop),
    .head_valid(reply_valid),
    .head_data(reply_head)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_taken <= 1'b0;
    end else begin
      reply_taken <= reply_pop;
    end
  end

  // output arbiter and stream
  logic                    space;
  logic                    issue;
  logic [RECORD_WIDTH-1:0] record;

  gje_output_arbiter #(
    .REPLY_WIDTH(REPLY_WIDTH),
    .RECORD_WIDTH(RECORD_WIDTH)
  ) u_output_arbiter (
    .clk(clk),
    .reset(reset),
    .bank_valid(buffer_valid),
    .bank_summary(buffer_summary),
    .bank_data(buffer_data),
    .bank_pop(buffer_pop),
    .reply_valid(reply_valid),
    .reply_data(reply_head),
    .reply_pop(reply_pop),
    .space(space),
    .issue(issue),
    .record(record)
  );

  gje_output_stage #(
    .RECORD_WIDTH(RECORD_WIDTH)
  ) u_output_stage (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .scan_en(scan_en),
    .issue(issue),
    .record(record),
    .space(space),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .sent(sent),
    .sent_user(sent_user)
  );

endmodule
