// Accumulator register file, 128 rows of 64 bits, write mask tied to all ones
module gje_sram_rf128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .raddr_in(read_row),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
