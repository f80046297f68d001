// Simulation model of the 64x64 two-port register file, with the pins of its Liberty view

// Clock edges and reads of every instance, which the testbench reads to check that quiet RAMs are not clocked
package fakeregfile_64x64_activity;
  localparam int MAXIMUM = 32;
  int instances = 0;
  string names [MAXIMUM];
  int unsigned clock_edges [MAXIMUM];
  int unsigned reads [MAXIMUM];

  function automatic int enroll(string name);
    names[instances] = name;
    instances++;
    return instances - 1;
  endfunction
endpackage

module fakeregfile_64x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import fakeregfile_64x64_activity::*;

  logic [63:0] words [64];

  // registered read; a word written in the same cycle reads as its old value
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

  // masked write replaces only the bits whose mask is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // activity on the read port, whose clock is the write port's in every instance
  int index;

  initial index = enroll($sformatf("%m"));

  always @(posedge rclk) begin
    clock_edges[index] <= clock_edges[index] + 1;
    if (ren_in === 1'b1) reads[index] <= reads[index] + 1;
  end

endmodule
