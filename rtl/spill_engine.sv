// Spill engine for eviction flushes to the spill ring and the host record write-back
//
// The walker queues each evicted frame as a release descriptor, then a closing marker for the job. Descriptors are
// written to the spill ring while it has room, the marker writes the host record when the context needs it, and once
// every write of the job has its response the engine asks for the closing operation through the release engine.
module spill_engine
  import reorder_pkg::*;
#(
  parameter int QUEUE_BITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // from the walker
  input  logic spill_push,
  input  logic spill_marker,
  input  release_desc_t spill_desc,
  input  engine_op_t spill_close,
  input  host_record_t spill_record,
  input  logic spill_record_write,
  output logic spill_pop,

  // closing operation
  output logic done_request,
  output engine_op_t done_op,
  input  logic done_taken,

  // AXI writes
  output logic write_valid,
  input  logic write_ready,
  output logic [4:0] write_id,
  output logic [39:0] write_addr,
  output logic [127:0] write_data,
  input  logic response_valid,
  input  logic [4:0] response_id,
  input  logic response_error,

  // configuration
  input  logic [39:0] context_base,
  input  logic [39:0] spill_base,
  input  logic [3:0] spill_size_log2,
  input  logic [15:0] spill_tail,
  output logic [15:0] spill_head,

  // events
  output logic spill_written,
  output logic write_error,
  output logic record_written
);

  localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;
  localparam int OUTSTANDING_LIMIT = 16;

  typedef enum logic [1:0] {
    SPILL_RUN,
    SPILL_WAIT,
    SPILL_DONE
  } spill_state_t;

  // reset copy
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // state
  // A queue entry is a compact release descriptor, or for a marker the closing operation, the low 32 bits of the
  // host record and its write flag.
  logic [101:0] queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0] queue_count;
  spill_state_t spill_state;
  logic [15:0] spill_next;
  logic [4:0] outstanding;

  // clock gate
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = !reset_n
                      || spill_push
                      || response_valid
                      || queue_count != '0
                      || spill_state != SPILL_RUN
                      || write_valid
                      || outstanding != 5'd0
                      || spill_written
                      || write_error
                      || record_written;

  clock_gate engine_gate (
    .clk(clk),
    .enable(engine_enable),
    .test_enable(test_enable),
    .gated_clk(engine_clk)
  );

  // queue, one clock gate per entry
  logic [101:0] push_entry;

  assign push_entry = spill_marker
                    ? {1'b1, 6'd0, spill_record_write, spill_record[31:0], spill_close}
                    : {1'b0, spill_desc.context_index, spill_desc.status, spill_desc.link, spill_desc.desc[86:0]};

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : queue_slot
    logic entry_clk;
    logic [101:0] stored;

    clock_gate gate (
      .clk(clk),
      .enable(!reset_n || (spill_push && queue_write == QUEUE_BITS'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign queue[e] = stored;
  end

  // queue head
  logic [101:0] head;
  logic head_marker;
  engine_op_t head_close;
  host_record_t head_record;
  logic head_record_write;

  assign head = queue[queue_read];
  assign head_marker = head[101];
  assign head_close = head[61:0];
  assign head_record = {96'd0, head[93:62]};
  assign head_record_write = head[94];

  // spill ring room and addresses
  logic [15:0] ring_used;
  logic ring_full;
  logic [15:0] ring_mask;
  logic [15:0] ring_index;
  logic [16:0] ring_offset;
  logic [15:0] record_offset;

  assign ring_used = spill_next - spill_tail;
  assign ring_full = {1'b0, ring_used} >= (17'd1 << spill_size_log2);
  assign ring_mask = (16'd1 << spill_size_log2) - 16'd1;
  assign ring_index = spill_next & ring_mask;
  assign ring_offset = {1'b0, spill_base[19:4]} + {1'b0, ring_index};
  assign record_offset = {1'b0, context_base[18:4]} + {1'b0, head_record.key};

  // The ring check and both addresses are registered ahead of the write, the spill address in two steps, so a write
  // is issued only once the head has stayed in place for two cycles. The check therefore sees a new tail one cycle
  // later, which only delays a write.
  logic [1:0] stable;
  logic prepared;
  logic ring_full_held;
  logic [16:0] ring_offset_held;
  logic [15:0] record_offset_held;
  logic [39:0] spill_addr_held;
  logic [39:0] record_addr_held;

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      stable <= '0;
    end else if (queue_count == '0 || spill_pop) begin
      stable <= '0;
    end else if (!prepared) begin
      stable <= stable + 2'd1;
    end
  end

  assign prepared = stable == 2'd2;

  always_ff @(posedge engine_clk) begin
    ring_full_held <= ring_full;
    ring_offset_held <= ring_offset;
    spill_addr_held <= {spill_base[39:20] + 20'(ring_offset_held[16]), ring_offset_held[15:0], 4'd0};
    record_offset_held <= record_offset;
    record_addr_held <= {context_base[39:19] + 21'(record_offset_held[15]), record_offset_held[14:0], 4'd0};
  end

  // write issue
  // A write is loaded only while the register is empty, so write_ready drives nothing but the valid flop.
  logic can_issue;
  logic spill_issue;
  logic marker_take;
  logic record_issue;
  logic write_load;
  logic response_ours;

  assign can_issue = spill_state == SPILL_RUN
                  && prepared
                  && !write_valid
                  && outstanding < 5'(OUTSTANDING_LIMIT);
  assign spill_issue = can_issue && !head_marker && !ring_full_held;
  assign marker_take = can_issue && head_marker;
  assign record_issue = marker_take && head_record_write;
  assign spill_pop = spill_issue || marker_take;
  assign write_load = spill_issue || record_issue;
  assign response_ours = response_valid && (response_id == AXI_ID_SPILL || response_id == AXI_ID_RECORD);

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else if (write_load) begin
      write_valid <= 1'b1;
    end else if (write_ready) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (write_load) begin
      write_id <= record_issue ? AXI_ID_RECORD : AXI_ID_SPILL;
      write_addr <= record_issue ? record_addr_held : spill_addr_held;
      write_data <= record_issue ? head_record : {18'd0, head[100:87], 9'd0, head[86:0]};
    end
  end

  // queue pointers, ring counters and responses
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      spill_next <= '0;
      spill_head <= '0;
      outstanding <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_BITS'(spill_push);
      queue_read <= queue_read + QUEUE_BITS'(spill_pop);
      queue_count <= queue_count + (QUEUE_BITS + 1)'(spill_push) - (QUEUE_BITS + 1)'(spill_pop);
      spill_next <= spill_next + 16'(spill_issue);
      spill_head <= spill_head + 16'(response_valid && response_id == AXI_ID_SPILL);
      outstanding <= outstanding + 5'(write_load) - 5'(response_ours);
    end
  end

  // job close after every response
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      spill_state <= SPILL_RUN;
    end else begin
      case (spill_state)
        SPILL_RUN: begin
          if (marker_take) begin
            spill_state <= SPILL_WAIT;
          end
        end
        SPILL_WAIT: begin
          if (outstanding == 5'd0) begin
            spill_state <= SPILL_DONE;
          end
        end
        SPILL_DONE: begin
          if (done_taken) begin
            spill_state <= SPILL_RUN;
          end
        end
        default: begin
          spill_state <= SPILL_RUN;
        end
      endcase
    end
  end

  assign done_request = spill_state == SPILL_DONE;

  always_ff @(posedge engine_clk) begin
    if (marker_take) begin
      done_op <= head_close;
    end
  end

  // events
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      spill_written <= 1'b0;
      write_error <= 1'b0;
      record_written <= 1'b0;
    end else begin
      spill_written <= response_valid && response_id == AXI_ID_SPILL;
      write_error <= response_valid && response_error;
      record_written <= response_valid && response_id == AXI_ID_RECORD;
    end
  end

endmodule
