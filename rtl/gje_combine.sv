// Combining partition: four slices, lane i into slice i
module gje_combine
  import gje_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]              scan_out,
  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES*KEY_WIDTH-1:0]          lane_key,
  input  logic [LANES*MEASURE_WIDTH-1:0]      lane_measure,
  input  logic [LANES-1:0]                    lane_null,
  output logic [LANES-1:0]                    lane_credit,
  input  logic [COLUMNS*OP_WIDTH-1:0]         cfg_ops,
  input  logic                                cfg_flush,
  input  logic                                cfg_clear,
  output logic [LANES-1:0]                    sts_active,
  output logic [LANES-1:0]                    sts_queued,
  output logic [LANES*BANKS-1:0]              vic_request,
  output logic [WAITING_WIDTH*LANES*BANKS-1:0] vic_waiting,
  input  logic [LANES*BANKS-1:0]              vic_grant,
  output logic [LANES-1:0]                    vic_valid,
  output logic [LANES*VICTIM_WIDTH-1:0]       vic_data
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // partition reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  gje_slice u_slice0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_valid(lane_valid[0]),
    .lane_key(lane_key[0*KEY_WIDTH +: KEY_WIDTH]),
    .lane_measure(lane_measure[0*MEASURE_WIDTH +: MEASURE_WIDTH]),
    .lane_null(lane_null[0]),
    .lane_credit(lane_credit[0]),
    .cfg_ops(cfg_ops),
    .cfg_flush(cfg_flush),
    .cfg_clear(cfg_clear),
    .sts_active(sts_active[0]),
    .sts_queued(sts_queued[0]),
    .vic_request(vic_request[0*BANKS +: BANKS]),
    .vic_waiting(vic_waiting[0*WAITING_WIDTH*BANKS +: WAITING_WIDTH*BANKS]),
    .vic_grant(vic_grant[0*BANKS +: BANKS]),
    .vic_valid(vic_valid[0]),
    .vic_data(vic_data[0*VICTIM_WIDTH +: VICTIM_WIDTH])
  );

  gje_slice u_slice1 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_valid(lane_valid[1]),
    .lane_key(lane_key[1*KEY_WIDTH +: KEY_WIDTH]),
    .lane_measure(lane_measure[1*MEASURE_WIDTH +: MEASURE_WIDTH]),
    .lane_null(lane_null[1]),
    .lane_credit(lane_credit[1]),
    .cfg_ops(cfg_ops),
    .cfg_flush(cfg_flush),
    .cfg_clear(cfg_clear),
    .sts_active(sts_active[1]),
    .sts_queued(sts_queued[1]),
    .vic_request(vic_request[1*BANKS +: BANKS]),
    .vic_waiting(vic_waiting[1*WAITING_WIDTH*BANKS +: WAITING_WIDTH*BANKS]),
    .vic_grant(vic_grant[1*BANKS +: BANKS]),
    .vic_valid(vic_valid[1]),
    .vic_data(vic_data[1*VICTIM_WIDTH +: VICTIM_WIDTH])
  );

  gje_slice u_slice2 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_valid(lane_valid[2]),
    .lane_key(lane_key[2*KEY_WIDTH +: KEY_WIDTH]),
    .lane_measure(lane_measure[2*MEASURE_WIDTH +: MEASURE_WIDTH]),
    .lane_null(lane_null[2]),
    .lane_credit(lane_credit[2]),
    .cfg_ops(cfg_ops),
    .cfg_flush(cfg_flush),
    .cfg_clear(cfg_clear),
    .sts_active(sts_active[2]),
    .sts_queued(sts_queued[2]),
    .vic_request(vic_request[2*BANKS +: BANKS]),
    .vic_waiting(vic_waiting[2*WAITING_WIDTH*BANKS +: WAITING_WIDTH*BANKS]),
    .vic_grant(vic_grant[2*BANKS +: BANKS]),
    .vic_valid(vic_valid[2]),
    .vic_data(vic_data[2*VICTIM_WIDTH +: VICTIM_WIDTH])
  );

  gje_slice u_slice3 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_valid(lane_valid[3]),
    .lane_key(lane_key[3*KEY_WIDTH +: KEY_WIDTH]),
    .lane_measure(lane_measure[3*MEASURE_WIDTH +: MEASURE_WIDTH]),
    .lane_null(lane_null[3]),
    .lane_credit(lane_credit[3]),
    .cfg_ops(cfg_ops),
    .cfg_flush(cfg_flush),
    .cfg_clear(cfg_clear),
    .sts_active(sts_active[3]),
    .sts_queued(sts_queued[3]),
    .vic_request(vic_request[3*BANKS +: BANKS]),
    .vic_waiting(vic_waiting[3*WAITING_WIDTH*BANKS +: WAITING_WIDTH*BANKS]),
    .vic_grant(vic_grant[3*BANKS +: BANKS]),
    .vic_valid(vic_valid[3]),
    .vic_data(vic_data[3*VICTIM_WIDTH +: VICTIM_WIDTH])
  );

endmodule
