// Slot bank wrapper around the 256x64 SRAM macro
module bank_ram (
  input  logic clk,
  input  logic test_mode,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // test mode holds the macro idle
  logic macro_enable;
  logic macro_write;

  assign macro_enable = chip_enable && !test_mode;
  assign macro_write = write_enable && !test_mode;

  fakeram_256x64 sram (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
