// Behavioural model of the kit's 256 x 128 single-port RAM
module fakeram_256x128 (
  input  logic         clk,
  output logic [127:0] rd_out,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in
);

  logic [127:0] memory [256];

  // A write replaces the whole row, and the read on a write cycle returns the old row.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
