// AXI4 master for context fills, record write-backs and the spill ring
// Reads pass through a two-entry buffer whose head drives the AR channel, so the miss table sees a registered ready
// and can issue one read a cycle. A write raises AW and W together from one register set, each drops on its own
// handshake, and the next write is taken once both have gone. R and B are registered before they reach the engine.
module axi_master
  import reorder_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // reads from the miss table
  input  logic read_valid,
  output logic read_ready,
  input  logic [4:0] read_id,
  input  logic [39:0] read_addr,
  output logic fill_valid,
  output logic [4:0] fill_id,
  output logic [127:0] fill_data,
  output logic fill_error,

  // writes from the spill engine
  input  logic write_valid,
  output logic write_ready,
  input  logic [4:0] write_id,
  input  logic [39:0] write_addr,
  input  logic [127:0] write_data,
  output logic response_valid,
  output logic [4:0] response_id,
  output logic response_error,

  // AXI4
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [4:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [127:0] axi_wdata,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [4:0] axi_bid,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [4:0] axi_arid,
  output logic [39:0] axi_araddr,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [4:0] axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0] axi_rresp
);

  // Reset copy. The valid and ready flops of the AXI channels are also cleared by rst_n itself, so that they are low
  // from the second core edge with the core reset low, a cycle before the rest of the unit.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // clock gate
  // The gate also runs while axi_rready is low, which covers the first cycle after reset when the readies rise.
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = !rst_n
                     || !reset_n
                     || !axi_rready
                     || read_valid
                     || axi_arvalid
                     || axi_rvalid
                     || fill_valid
                     || write_valid
                     || axi_awvalid
                     || axi_wvalid
                     || axi_bvalid
                     || response_valid;

  clock_gate gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // read buffer control
  logic read_second_valid;
  logic read_push;
  logic read_pop;
  logic read_head_next;
  logic read_second_next;
  logic [4:0] read_second_id;
  logic [39:0] read_second_addr;

  assign read_push = read_valid && read_ready;
  assign read_pop = axi_arvalid && axi_arready;
  assign read_head_next = read_push || read_second_valid || (axi_arvalid && !read_pop);
  assign read_second_next = (read_second_valid && !read_pop) || (read_push && axi_arvalid && !read_pop);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      axi_arvalid <= 1'b0;
      read_second_valid <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      axi_arvalid <= rst_n && read_head_next;
      read_second_valid <= read_second_next;
      read_ready <= !read_second_next;
    end
  end

  // read buffer data
  always_ff @(posedge gated_clk) begin
    if (read_pop && read_second_valid) begin
      axi_arid <= read_second_id;
      axi_araddr <= read_second_addr;
    end else if (read_push && (!axi_arvalid || read_pop)) begin
      axi_arid <= read_id;
      axi_araddr <= read_addr;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_push && axi_arvalid && !read_pop) begin
      read_second_id <= read_id;
      read_second_addr <= read_addr;
    end
  end

  // write address and data
  logic write_take;
  logic aw_pending_next;
  logic w_pending_next;

  assign write_take = write_valid && write_ready;
  assign aw_pending_next = write_take || (axi_awvalid && !axi_awready);
  assign w_pending_next = write_take || (axi_wvalid && !axi_wready);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      axi_awvalid <= rst_n && aw_pending_next;
      axi_wvalid <= rst_n && w_pending_next;
      write_ready <= !aw_pending_next && !w_pending_next;
    end
  end

  // write ID
  // Record and spill IDs differ only in bit 0, so only that bit is stored. A register for the upper bits
  // would hold a constant that synthesis removes, which leaves the netlist comparison without a partner for it.
  logic write_id_low;

  assign axi_awid = {AXI_ID_RECORD[4:1], write_id_low};

  always_ff @(posedge gated_clk) begin
    if (write_take) begin
      write_id_low <= write_id[0];
      axi_awaddr <= write_addr;
      axi_wdata <= write_data;
    end
  end

  // read data and write responses
  // One register drives both readies. Synthesis merges two equal registers, which leaves the netlist
  // comparison without a partner for the ready whose register went.
  logic channel_ready;

  assign axi_rready = channel_ready;
  assign axi_bready = channel_ready;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      channel_ready <= 1'b0;
      fill_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      channel_ready <= rst_n;
      fill_valid <= axi_rvalid && axi_rready;
      response_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (axi_rvalid && axi_rready) begin
      fill_id <= axi_rid;
      fill_data <= axi_rdata;
      fill_error <= axi_rresp != 2'b00;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (axi_bvalid && axi_bready) begin
      response_id <= axi_bid;
      response_error <= axi_bresp != 2'b00;
    end
  end

endmodule
