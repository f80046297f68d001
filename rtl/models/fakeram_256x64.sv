// Simulation model of the 256x64 single-port SRAM macro

// Clock edges and reads of every instance, which the testbench reads to check that quiet SRAMs are not clocked
package fakeram_256x64_activity;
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

module fakeram_256x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import fakeram_256x64_activity::*;

  logic [63:0] memory [256];

  // A write replaces the whole word and reads the old one out. The output holds while the chip is not enabled.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

  // activity
  int index;

  initial index = enroll($sformatf("%m"));

  always @(posedge clk) begin
    clock_edges[index] <= clock_edges[index] + 1;
    if (ce_in === 1'b1 && we_in === 1'b0) reads[index] <= reads[index] + 1;
  end

endmodule
