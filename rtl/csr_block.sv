// Configuration registers, event counters, interrupt status and the hold command
// The bridge presents one access at a time and gets register_done with the read data, or an error for
// an unmapped address or a refused command in the next cycle. Events arrive as one-cycle pulses and are registered
// before they count.
module csr_block (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // access from the bridge
  input  logic register_valid,
  input  logic register_write,
  input  logic [9:0] register_addr,
  input  logic [31:0] register_wdata,
  output logic register_done,
  output logic [31:0] register_rdata,
  output logic register_error,

  // configuration
  output logic [39:0] context_base,
  output logic [39:0] spill_base,
  output logic [3:0] spill_size_log2,
  output logic [15:0] spill_tail,
  input  logic [15:0] spill_head,
  output logic [15:0] tick_prescale,
  output logic [11:0] reorder_timeout,
  output logic [11:0] idle_timeout,
  output logic sweep_enable,
  output logic timeout_enable,

  // hold command
  output logic [14:0] hold_key,
  output logic hold_evicting,
  output logic hold_waiting,
  output logic key_on_hold,
  input  logic hold_evicted,
  input  logic hold_write_pending,
  input  logic hold_written,

  // events and interrupt
  input  logic [15:0] events,
  output logic irq
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_CONTEXT_BASE_LO = 10'h002;
  localparam logic [9:0] ADDR_CONTEXT_BASE_HI = 10'h003;
  localparam logic [9:0] ADDR_SPILL_BASE_LO = 10'h004;
  localparam logic [9:0] ADDR_SPILL_BASE_HI = 10'h005;
  localparam logic [9:0] ADDR_SPILL_SIZE = 10'h006;
  localparam logic [9:0] ADDR_SPILL_HEAD = 10'h007;
  localparam logic [9:0] ADDR_SPILL_TAIL = 10'h008;
  localparam logic [9:0] ADDR_TICK_PRESCALE = 10'h009;
  localparam logic [9:0] ADDR_REORDER_TIMEOUT = 10'h00A;
  localparam logic [9:0] ADDR_IDLE_TIMEOUT = 10'h00B;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h00C;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00D;
  localparam logic [9:0] ADDR_HOLD = 10'h024;
  localparam logic [9:0] ADDR_HOLD_RELEASE = 10'h025;
  localparam logic [5:0] COUNTER_WINDOW = 6'h01;
  localparam logic [31:0] BLOCK_ID = 32'h5245_0001;

  // event bits that set interrupt status
  localparam int EVENT_NO_BUFFER = 5;
  localparam int EVENT_FILL_ERROR = 9;
  localparam int EVENT_WRITE_ERROR = 14;

  // reset copy
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // clock gate
  logic [15:0] events_seen;
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = !reset_n || register_valid || register_done || (|events) || (|events_seen) || hold_evicted
                        || hold_written;

  clock_gate gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // access decode
  logic write_access;
  logic [3:0] status;
  logic [3:1] status_held;
  logic [3:0] irq_enable;
  logic [39:4] context_base_held;
  logic [39:4] spill_base_held;
  logic [2:0] status_clear;
  logic [2:0] status_set;
  logic [31:0] counter [16];

  assign write_access = register_valid && register_write;
  assign status_clear = (write_access && register_addr == ADDR_IRQ_STATUS) ? register_wdata[3:1] : 3'b000;
  assign status_set = {events_seen[EVENT_NO_BUFFER], events_seen[EVENT_FILL_ERROR], events_seen[EVENT_WRITE_ERROR]};

  // Status bit 0 follows the spill ring level and is not stored, so a write cannot clear it.
  assign status = {status_held, spill_head != spill_tail};

  // configuration registers
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      sweep_enable <= 1'b0;
      timeout_enable <= 1'b0;
      context_base_held <= '0;
      spill_base_held <= '0;
      spill_size_log2 <= 4'd4;
      spill_tail <= '0;
      tick_prescale <= 16'd899;
      reorder_timeout <= 12'd100;
      idle_timeout <= 12'd1000;
      irq_enable <= '0;
    end else if (write_access) begin
      case (register_addr)
        ADDR_CTRL: begin
          sweep_enable <= register_wdata[0];
          timeout_enable <= register_wdata[1];
        end
        ADDR_CONTEXT_BASE_LO: context_base_held[31:4] <= register_wdata[31:4];
        ADDR_CONTEXT_BASE_HI: context_base_held[39:32] <= register_wdata[7:0];
        ADDR_SPILL_BASE_LO: spill_base_held[31:4] <= register_wdata[31:4];
        ADDR_SPILL_BASE_HI: spill_base_held[39:32] <= register_wdata[7:0];
        ADDR_SPILL_SIZE: spill_size_log2 <= register_wdata[3:0];
        ADDR_SPILL_TAIL: spill_tail <= register_wdata[15:0];
        ADDR_TICK_PRESCALE: tick_prescale <= register_wdata[15:0];
        ADDR_REORDER_TIMEOUT: reorder_timeout <= register_wdata[11:0];
        ADDR_IDLE_TIMEOUT: idle_timeout <= register_wdata[11:0];
        ADDR_IRQ_ENABLE: irq_enable <= register_wdata[3:0];
        default: ;
      endcase
    end
  end

  assign context_base = {context_base_held, 4'd0};
  assign spill_base = {spill_base_held, 4'd0};

  // hold command
  typedef enum logic [1:0] {
    HOLD_IDLE,
    HOLD_EVICTING,
    HOLD_WAITING,
    HOLD_ON
  } hold_state_t;

  hold_state_t hold_state;
  logic hold_start;
  logic hold_release;
  logic refused;

  assign hold_start = write_access && register_addr == ADDR_HOLD && hold_state == HOLD_IDLE;
  assign hold_release = write_access && register_addr == ADDR_HOLD_RELEASE && hold_state == HOLD_ON;
  assign refused = write_access && ((register_addr == ADDR_HOLD && hold_state != HOLD_IDLE)
                                    || (register_addr == ADDR_HOLD_RELEASE && hold_state != HOLD_ON));

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      hold_state <= HOLD_IDLE;
      hold_key <= '0;
    end else begin
      case (hold_state)
        HOLD_IDLE: begin
          if (hold_start) begin
            hold_state <= HOLD_EVICTING;
            hold_key <= register_wdata[14:0];
          end
        end
        HOLD_EVICTING: begin
          if (hold_evicted) begin
            hold_state <= hold_write_pending ? HOLD_WAITING : HOLD_ON;
          end
        end
        HOLD_WAITING: begin
          if (hold_written) begin
            hold_state <= HOLD_ON;
          end
        end
        default: begin
          if (hold_release) begin
            hold_state <= HOLD_IDLE;
          end
        end
      endcase
    end
  end

  assign hold_evicting = hold_state == HOLD_EVICTING;
  assign hold_waiting = hold_state == HOLD_WAITING;
  assign key_on_hold = hold_state == HOLD_ON;

  // interrupt status, set wins over clear
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      status_held <= '0;
    end else begin
      status_held <= (status_held & ~status_clear) | status_set;
    end
  end

  // event counters
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  for (genvar index = 0; index < 16; index++) begin : counters
    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        counter[index] <= '0;
      end else if (events_seen[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // read data
  logic [31:0] read_data;
  logic unmapped;

  always_comb begin
    read_data = '0;
    unmapped = 1'b0;
    case (register_addr)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_CTRL: read_data = {30'd0, timeout_enable, sweep_enable};
      ADDR_CONTEXT_BASE_LO: read_data = {context_base[31:4], 4'd0};
      ADDR_CONTEXT_BASE_HI: read_data = {24'd0, context_base[39:32]};
      ADDR_SPILL_BASE_LO: read_data = {spill_base[31:4], 4'd0};
      ADDR_SPILL_BASE_HI: read_data = {24'd0, spill_base[39:32]};
      ADDR_SPILL_SIZE: read_data = {28'd0, spill_size_log2};
      ADDR_SPILL_HEAD: read_data = {16'd0, spill_head};
      ADDR_SPILL_TAIL: read_data = {16'd0, spill_tail};
      ADDR_TICK_PRESCALE: read_data = {16'd0, tick_prescale};
      ADDR_REORDER_TIMEOUT: read_data = {20'd0, reorder_timeout};
      ADDR_IDLE_TIMEOUT: read_data = {20'd0, idle_timeout};
      ADDR_IRQ_STATUS: read_data = {28'd0, status};
      ADDR_IRQ_ENABLE: read_data = {28'd0, irq_enable};
      ADDR_HOLD: read_data = {14'd0, key_on_hold, hold_evicting || hold_waiting, 1'b0, hold_key};
      ADDR_HOLD_RELEASE: read_data = '0;
      default: begin
        if (register_addr[9:4] == COUNTER_WINDOW) begin
          read_data = counter[register_addr[3:0]];
        end else begin
          unmapped = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      register_done <= 1'b0;
    end else begin
      register_done <= register_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (register_valid) begin
      register_rdata <= read_data;
      register_error <= unmapped || refused;
    end
  end

  // interrupt
  // The interrupt flop is not gated because status bit 0 follows spill_head, which moves without any access.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

endmodule
