// Receive reorder engine, top level
module reorder_engine
  import reorder_pkg::*;
#(
  parameter int MISS_ENTRIES = 18
) (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,

  // links from the RX MACs
  input  logic link0_valid,
  output logic link0_ready,
  input  logic [95:0] link0_desc,
  input  logic link1_valid,
  output logic link1_ready,
  input  logic [95:0] link1_desc,
  input  logic link2_valid,
  output logic link2_ready,
  input  logic [95:0] link2_desc,

  // release port to the host DMA
  output logic rel_valid,
  input  logic rel_ready,
  output logic [127:0] rel_desc,

  // AXI4 master, single beats of 128 bits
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
  input  logic [1:0] axi_rresp,

  // AHB-Lite slave on the fabric clock
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic irq,

  // test
  input  logic test_mode,
  input  logic scan_enable,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset registers
  logic core_reset_first_n;
  logic fabric_reset_first_n;

  always_ff @(posedge core_clk) begin
    core_reset_first_n <= core_rst_n;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_reset_first_n <= fabric_rst_n;
  end

  // link ingress
  logic [2:0] head_valid;
  logic [2:0] head_take;
  link_desc_t head_desc [3];
  logic links_open;

  link_ingress #(.LINK(0)) link0 (
    .clk(core_clk),
    .rst_n(core_reset_first_n),
    .test_enable(scan_enable),
    .link_valid(link0_valid),
    .link_ready(link0_ready),
    .link_desc(link0_desc),
    .open(links_open),
    .head_valid(head_valid[0]),
    .head_desc(head_desc[0]),
    .head_take(head_take[0])
  );

  link_ingress #(.LINK(1)) link1 (
    .clk(core_clk),
    .rst_n(core_reset_first_n),
    .test_enable(scan_enable),
    .link_valid(link1_valid),
    .link_ready(link1_ready),
    .link_desc(link1_desc),
    .open(links_open),
    .head_valid(head_valid[1]),
    .head_desc(head_desc[1]),
    .head_take(head_take[1])
  );

  link_ingress #(.LINK(2)) link2 (
    .clk(core_clk),
    .rst_n(core_reset_first_n),
    .test_enable(scan_enable),
    .link_valid(link2_valid),
    .link_ready(link2_ready),
    .link_desc(link2_desc),
    .open(links_open),
    .head_valid(head_valid[2]),
    .head_desc(head_desc[2]),
    .head_take(head_take[2])
  );

  // configuration and events
  logic [39:0] context_base;
  logic [39:0] spill_base;
  logic [3:0] spill_size_log2;
  logic [15:0] spill_tail;
  logic [15:0] spill_head;
  logic [15:0] tick_prescale;
  logic [11:0] reorder_timeout;
  logic [11:0] idle_timeout;
  logic sweep_enable;
  logic timeout_enable;
  logic [15:0] events;

  // hold command
  logic [14:0] hold_key;
  logic hold_evicting;
  logic hold_waiting;
  logic key_on_hold;
  logic hold_evicted;
  logic hold_write_pending;
  logic hold_written;

  // timer
  logic tick;
  logic [14:0] now;
  logic sweep_valid;
  logic [5:0] sweep_set;
  logic sweep_grant;
  logic sweep_clk;

  timer timer (
    .clk(core_clk),
    .sweep_clk(sweep_clk),
    .rst_n(core_reset_first_n),
    .tick_prescale(tick_prescale),
    .tick(tick),
    .now(now),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .sweep_grant(sweep_grant)
  );

  // lookup side: arbiter, pipeline, miss table, park queue, frame table
  logic direct_valid;
  release_desc_t direct_desc;
  logic [4:0] release_credit;
  logic slot_write_valid;
  logic [3:0] slot_write_bank;
  logic [7:0] slot_write_row;
  slot_t slot_write_data;
  logic walk_valid;
  walk_job_t walk_job;
  logic engine_valid;
  engine_op_t engine_op;
  logic engine_grant;
  logic bitmap_valid;
  bitmap_result_t bitmap_result;
  logic drain_valid;
  drain_run_t drain_run;
  logic [2:0] drain_count;
  drain_span_t drain_spans [DRAIN_SPANS];
  logic read_valid;
  logic read_ready;
  logic [4:0] read_id;
  logic [39:0] read_addr;
  logic fill_valid;
  logic [4:0] fill_id;
  logic [127:0] fill_data;
  logic fill_error;

  engine_core #(.MISS_ENTRIES(MISS_ENTRIES)) engine (
    .clk(core_clk),
    .rst_n(core_reset_first_n),
    .test_enable(scan_enable),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_take(head_take),
    .links_open(links_open),
    .direct_valid(direct_valid),
    .direct_desc(direct_desc),
    .release_credit(release_credit),
    .slot_write_valid(slot_write_valid),
    .slot_write_bank(slot_write_bank),
    .slot_write_row(slot_write_row),
    .slot_write_data(slot_write_data),
    .walk_valid(walk_valid),
    .walk_job(walk_job),
    .engine_valid(engine_valid),
    .engine_op(engine_op),
    .engine_grant(engine_grant),
    .bitmap_valid(bitmap_valid),
    .bitmap_result(bitmap_result),
    .drain_valid(drain_valid),
    .drain_run(drain_run),
    .drain_count(drain_count),
    .drain_spans(drain_spans),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_id(read_id),
    .read_addr(read_addr),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .context_base(context_base),
    .reorder_timeout(reorder_timeout),
    .idle_timeout(idle_timeout),
    .timeout_enable(timeout_enable),
    .sweep_enable(sweep_enable),
    .tick(tick),
    .now(now),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .sweep_grant(sweep_grant),
    .sweep_clk(sweep_clk),
    .events(events[11:0]),
    .hold_key(hold_key),
    .hold_evicting(hold_evicting),
    .hold_waiting(hold_waiting),
    .key_on_hold(key_on_hold),
    .hold_evicted(hold_evicted),
    .hold_write_pending(hold_write_pending),
    .hold_written(hold_written)
  );

  // release side: release and spill engines, crossbar and slot banks
  logic write_valid;
  logic write_ready;
  logic [4:0] write_id;
  logic [39:0] write_addr;
  logic [127:0] write_data;
  logic response_valid;
  logic [4:0] response_id;
  logic response_error;

  release_path releases (
    .clk(core_clk),
    .rst_n(core_reset_first_n),
    .test_enable(scan_enable),
    .test_mode(test_mode),
    .direct_valid(direct_valid),
    .direct_desc(direct_desc),
    .release_credit(release_credit),
    .slot_write_valid(slot_write_valid),
    .slot_write_bank(slot_write_bank),
    .slot_write_row(slot_write_row),
    .slot_write_data(slot_write_data),
    .walk_valid(walk_valid),
    .walk_job(walk_job),
    .engine_valid(engine_valid),
    .engine_op(engine_op),
    .engine_grant(engine_grant),
    .bitmap_valid(bitmap_valid),
    .bitmap_result(bitmap_result),
    .drain_valid(drain_valid),
    .drain_run(drain_run),
    .drain_count(drain_count),
    .drain_spans(drain_spans),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_desc(rel_desc),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_id(write_id),
    .write_addr(write_addr),
    .write_data(write_data),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_error(response_error),
    .context_base(context_base),
    .spill_base(spill_base),
    .spill_size_log2(spill_size_log2),
    .spill_tail(spill_tail),
    .spill_head(spill_head),
    .events(events[15:12])
  );

  // AXI4 master
  axi_master axi (
    .clk(core_clk),
    .rst_n(core_reset_first_n),
    .test_enable(scan_enable),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_id(read_id),
    .read_addr(read_addr),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_id(write_id),
    .write_addr(write_addr),
    .write_data(write_data),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_error(response_error),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // register access from the bridge
  logic register_valid;
  logic register_write;
  logic [9:0] register_addr;
  logic [31:0] register_wdata;
  logic register_done;
  logic [31:0] register_rdata;
  logic register_error;
  logic irq_core;

  csr_block registers (
    .clk(core_clk),
    .rst_n(core_reset_first_n),
    .test_enable(scan_enable),
    .register_valid(register_valid),
    .register_write(register_write),
    .register_addr(register_addr),
    .register_wdata(register_wdata),
    .register_done(register_done),
    .register_rdata(register_rdata),
    .register_error(register_error),
    .context_base(context_base),
    .spill_base(spill_base),
    .spill_size_log2(spill_size_log2),
    .spill_tail(spill_tail),
    .spill_head(spill_head),
    .tick_prescale(tick_prescale),
    .reorder_timeout(reorder_timeout),
    .idle_timeout(idle_timeout),
    .sweep_enable(sweep_enable),
    .timeout_enable(timeout_enable),
    .hold_key(hold_key),
    .hold_evicting(hold_evicting),
    .hold_waiting(hold_waiting),
    .key_on_hold(key_on_hold),
    .hold_evicted(hold_evicted),
    .hold_write_pending(hold_write_pending),
    .hold_written(hold_written),
    .events(events),
    .irq(irq_core)
  );

  ahb_bridge bridge (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_reset_first_n),
    .fabric_rst_raw_n(fabric_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_first_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .register_valid(register_valid),
    .register_write(register_write),
    .register_addr(register_addr),
    .register_wdata(register_wdata),
    .register_done(register_done),
    .register_rdata(register_rdata),
    .register_error(register_error),
    .irq_core(irq_core),
    .irq(irq)
  );

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
