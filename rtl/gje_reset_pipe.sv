// Top reset register and the input release delay
module gje_reset_pipe #(
  parameter int RELEASE_CYCLES = 6
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_q,
  output logic reset,
  output logic released
);

  localparam int COUNT_WIDTH = $clog2(RELEASE_CYCLES + 1);

  logic [COUNT_WIDTH-1:0] release_count;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // The partitions register rst_n again before their own trees, so the input
  // stays closed for a few cycles after this register releases.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_count <= '0;
    end else if (!released) begin
      release_count <= release_count + 1'b1;
    end
  end

  assign released = (release_count == COUNT_WIDTH'(RELEASE_CYCLES));

endmodule
