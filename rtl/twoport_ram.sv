// Two-port 64x64 register file: one read and one bit-masked write port on one clock
module twoport_ram (
  input  logic clk,
  input  logic test_mode,
  input  logic read_enable,
  input  logic [5:0] read_addr,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 memory (
    .rclk(clk),
    .ren_in(read_enable & ~test_mode),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable & ~test_mode),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
