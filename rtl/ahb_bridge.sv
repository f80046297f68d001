// AHB-Lite slave on the fabric clock and its crossing to the register block on the core clock
// A word transfer is held in the data phase while a four-phase request and acknowledge handshake carries it to the
// core through two-flop synchronizers. The address, data and response buses are launched from flops that stay stable
// while they cross. The fabric side also sees the core reset level, and irq is synchronized into the fabric domain.
module ahb_bridge (
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic fabric_rst_raw_n,
  input  logic core_clk,
  input  logic core_rst_n,

  // AHB-Lite slave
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

  // register access in the core domain
  output logic register_valid,
  output logic register_write,
  output logic [9:0] register_addr,
  output logic [31:0] register_wdata,
  input  logic register_done,
  input  logic [31:0] register_rdata,
  input  logic register_error,

  // interrupt
  input  logic irq_core,
  output logic irq
);

  // crossing registers
  logic request;
  logic [9:0] cross_addr;
  logic cross_write;
  logic [31:0] cross_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;

  // fabric side synchronizers
  // These two are never reset, so a request raised before a fabric reset still sees its acknowledge and the core
  // reset level during that reset, and completes its handshake.
  logic acknowledge_seen;
  logic core_running;

  sync_cell acknowledge_sync (
    .clk(fabric_clk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_cell core_reset_sync (
    .clk(fabric_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_running)
  );

  sync_cell irq_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(irq_core),
    .q(irq)
  );

  // address phase
  // The address phase is taken when the raw pin is high, and the response flops leave reset with it so that
  // ahb_hreadyout drops for the data phase, because the first register of fabric_rst_n still holds the bridge in
  // reset for one cycle after the pin rises, and the bus may start a transfer in that cycle.
  logic take_enable;
  logic address_taken;
  logic word_access;
  logic [9:0] address_held;
  logic write_held;

  assign take_enable = fabric_rst_n || fabric_rst_raw_n;
  assign address_taken = take_enable && ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign word_access = ahb_hsize == 3'd2;

  always_ff @(posedge fabric_clk) begin
    if (address_taken) begin
      address_held <= ahb_haddr[11:2];
      write_held <= ahb_hwrite;
    end
  end

  // data phase state, held in the response flops
  logic waiting;
  logic error_first;
  logic issued;
  logic issue;
  logic served;
  logic refused;
  logic [1:0] reset_wait;

  assign waiting = !ahb_hreadyout && !ahb_hresp;
  assign error_first = !ahb_hreadyout && ahb_hresp;
  assign issue = fabric_rst_n && waiting && !issued && !request && !acknowledge_seen && core_running;
  assign served = waiting && issued && acknowledge_seen;
  assign refused = waiting && !served && !core_running && (issued || reset_wait == 2'd2);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n && !address_taken) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (address_taken) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= !word_access;
    end else if (served) begin
      ahb_hreadyout <= !response_error;
      ahb_hresp <= response_error;
    end else if (refused) begin
      ahb_hresp <= 1'b1;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
    end else if (ahb_hreadyout) begin
      ahb_hresp <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (served) begin
      ahb_hrdata <= response_rdata;
    end
  end

  // core reset filter
  // The core reset level reaches this side two or three cycles late. A transfer not yet issued is refused only after
  // the core has been seen in reset for three cycles of its data phase, so an access that starts in the first cycle
  // after a core reset ends is served rather than refused on a stale level.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || !waiting || core_running) begin
      reset_wait <= '0;
    end else if (reset_wait != 2'd2) begin
      reset_wait <= reset_wait + 2'd1;
    end
  end

  // fabric handshake
  // The request is not cleared by a fabric reset, so a raised request completes its handshake. It drops when the
  // core is seen in reset, which also clears it at power-up.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      issued <= 1'b0;
    end else if (issue) begin
      issued <= 1'b1;
    end else if (served || refused) begin
      issued <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (acknowledge_seen || !core_running) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (issue) begin
      cross_addr <= address_held;
      cross_write <= write_held;
      cross_wdata <= ahb_hwdata;
    end
  end

  // core handshake
  // After a core reset the request synchronizer reads high until the real level arrives, and no request is taken
  // until it has been seen low, so a request already answered with an error is never replayed.
  logic request_seen;
  logic armed;
  logic busy;
  logic accept;

  sync_cell #(.RESET_VALUE(1'b1)) request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign accept = armed && request_seen && !busy && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      register_valid <= 1'b0;
    end else begin
      register_valid <= accept;
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (accept) begin
        busy <= 1'b1;
      end else if (register_done) begin
        busy <= 1'b0;
      end
      if (busy && register_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      register_addr <= cross_addr;
      register_write <= cross_write;
      register_wdata <= cross_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy && register_done) begin
      response_rdata <= register_rdata;
      response_error <= register_error;
    end
  end

endmodule
