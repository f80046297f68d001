// Link ingress skid buffer
module link_ingress
  import reorder_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic link_valid,
  output logic link_ready,
  input  logic [95:0] link_desc,
  input  logic open,
  output logic head_valid,
  output link_desc_t head_desc,
  input  logic head_take
);

  // Reset copy. The ready flop is also cleared by rst_n itself, so that it is low from the second core edge with
  // the core reset low, a cycle before the rest of the unit.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // clock gate
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = !rst_n || !reset_n || link_valid || head_valid || (open != link_ready);

  clock_gate gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // buffer control
  logic second_valid;
  logic push;
  logic pop;
  logic head_valid_next;
  logic second_valid_next;
  logic [86:0] head_body;
  logic [86:0] second_body;

  assign push = link_valid && link_ready;
  assign pop = head_take && head_valid;
  assign head_valid_next = push || second_valid || (head_valid && !pop);
  assign second_valid_next = (second_valid && !pop) || (push && head_valid && !pop);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      link_ready <= rst_n && open && !second_valid_next;
    end
  end

  // buffer data
  always_ff @(posedge gated_clk) begin
    if (pop && second_valid) begin
      head_body <= second_body;
    end else if (push && (!head_valid || pop)) begin
      head_body <= link_desc[86:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push && head_valid && !pop) begin
      second_body <= link_desc[86:0];
    end
  end

  // Reserved bits are not stored because they are released as zero.
  assign head_desc = {9'd0, head_body};

endmodule
