// Result band stages of one bank and the credit return toward it
module gje_south_band
  import gje_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // bank ports
  input  logic                    bank_res_valid,
  input  logic                    bank_res_summary,
  input  logic [RESULT_WIDTH-1:0] bank_res_data,
  output logic                    bank_res_credit,

  // toward the result buffer
  output logic                    res_valid,
  output logic                    res_summary,
  output logic [RESULT_WIDTH-1:0] res_data,
  input  logic                    freed
);

  logic                    capture_valid;
  logic                    capture_summary;
  logic [RESULT_WIDTH-1:0] capture_data;
  logic                    credit_stage;

  // band stage 1, capturing the bank's outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_summary <= 1'b0;
    end else begin
      capture_valid <= bank_res_valid;
      capture_summary <= bank_res_summary;
    end
  end

  gje_data_register #(.WIDTH(RESULT_WIDTH)) u_capture_data (
    .clk(clk),
    .scan_en(scan_en),
    .load(bank_res_valid),
    .d(bank_res_data),
    .q(capture_data)
  );

  // band stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_summary <= 1'b0;
    end else begin
      res_valid <= capture_valid;
      res_summary <= capture_summary;
    end
  end

  gje_data_register #(.WIDTH(RESULT_WIDTH)) u_band_data (
    .clk(clk),
    .scan_en(scan_en),
    .load(capture_valid),
    .d(capture_data),
    .q(res_data)
  );

  // credit return, two stages
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_stage <= 1'b0;
      bank_res_credit <= 1'b0;
    end else begin
      credit_stage <= freed;
      bank_res_credit <= credit_stage;
    end
  end

endmodule
