// Key RAM, 256 rows of 128 bits, one port without write mask
module gje_sram_ram256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk(clk),
    .rd_out(read_data),
    .we_in(write_enable),
    .ce_in(enable),
    .addr_in(row),
    .wd_in(write_data)
  );

endmodule
