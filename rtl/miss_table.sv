// Miss table of outstanding context misses, with one AXI read per entry and the fill install request
//
// An entry locks its key from the L4 that finds the miss until its parked descriptors have replayed. It reads the
// host record, and a fill with an agreement waits to be installed by a fill install operation through the pipeline.
// A fill error or a record without an agreement goes straight to replay and is not cached.
module miss_table
  import reorder_pkg::*;
#(
  parameter int MISS_ENTRIES = 16,
  localparam int MISS_BITS = $clog2(MISS_ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,

  // L4 changes
  input  logic allocate,
  input  logic allocate_retry,
  input  logic [14:0] allocate_key,
  input  logic [7:0] allocate_context,
  input  logic install_done,
  input  logic install_fail,
  input  logic [MISS_BITS-1:0] install_entry,
  input  logic [7:0] install_context,
  input  logic retry,
  input  logic [MISS_BITS-1:0] retry_entry,
  input  logic release_entry,
  input  logic [MISS_BITS-1:0] release_id,
  input  logic flush_free_valid,
  input  logic replays_in_flight,

  // entry state
  output logic [MISS_BITS-1:0] free_entry,
  output logic [5:0] free_count,
  output logic [MISS_ENTRIES-1:0] busy,
  output logic [MISS_ENTRIES-1:0] replaying,
  output logic [MISS_ENTRIES-1:0] context_valid,
  output logic [MISS_ENTRIES-1:0] fill_failed,
  output logic [MISS_ENTRIES-1:0] no_agreement,
  output logic [14:0] key [MISS_ENTRIES],
  output logic [7:0] context_index [MISS_ENTRIES],

  // fill install request
  output logic install_valid,
  output logic [MISS_BITS-1:0] install_id,
  output logic [14:0] install_key,
  output logic [11:0] install_start,
  output logic [2:0] install_size,
  input  logic install_grant,

  // host record reads
  input  logic [39:0] context_base,
  output logic read_valid,
  input  logic read_ready,
  output logic [4:0] read_id,
  output logic [39:0] read_addr,
  input  logic fill_valid,
  input  logic [4:0] fill_id,
  input  logic [127:0] fill_data,
  input  logic fill_error,
  output logic fill_error_event
);

  typedef enum logic [2:0] {
    MISS_FREE,
    MISS_READ,
    MISS_SENT,
    MISS_FILLED,
    MISS_INSTALLING,
    MISS_RETRY,
    MISS_REPLAY
  } miss_state_t;

  miss_state_t state [MISS_ENTRIES];
  logic [11:0] record_start [MISS_ENTRIES];
  logic [2:0] record_size [MISS_ENTRIES];
  logic [3:0] backoff;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      busy[e] = state[e] != MISS_FREE;
      replaying[e] = state[e] == MISS_REPLAY;
    end
  end

  // first free entry
  always_comb begin
    free_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_entry = MISS_BITS'(e);
      end
    end
  end

  // next read to issue
  logic read_pick_valid;
  logic [MISS_BITS-1:0] read_pick;
  logic read_load;

  always_comb begin
    read_pick_valid = 1'b0;
    read_pick = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == MISS_READ) begin
        read_pick_valid = 1'b1;
        read_pick = MISS_BITS'(e);
      end
    end
  end

  assign read_load = read_pick_valid && (!read_valid || read_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // the AXI master registers the address, so it is formed here from registered values
  logic [14:0] read_key;

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_id <= 5'(read_pick);
      read_key <= key[read_pick];
    end
  end

  assign read_addr = context_base + {21'd0, read_key, 4'd0};

  // fill install request, held back for a while after an install that found no way
  always_comb begin
    install_valid = 1'b0;
    install_id = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == MISS_FILLED && backoff == 4'd0) begin
        install_valid = 1'b1;
        install_id = MISS_BITS'(e);
      end
    end
  end

  assign install_key = key[install_id];
  assign install_start = record_start[install_id];
  assign install_size = record_size[install_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backoff <= '0;
    end else if (install_fail) begin
      backoff <= 4'd15;
    end else if (backoff != 4'd0) begin
      backoff <= backoff - 4'd1;
    end
  end

  // fill decode
  host_record_t record;
  logic fill_taken;

  assign record = fill_data;
  assign fill_taken = fill_valid && 32'(fill_id) < MISS_ENTRIES;

  // entry states
  // An entry may also lock a cached key whose drain or flush found no free flush entry, or whose hold found its slot
  // still to be read by a row drain. Such an entry replays once a flush entry is free and no replay is in flight, and
  // waits again if the slot is still to be read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        state[e] <= MISS_FREE;
      end
      context_valid <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        case (state[e])
          MISS_FREE: begin
            if (allocate && free_entry == MISS_BITS'(e)) begin
              state[e] <= allocate_retry ? MISS_RETRY : MISS_READ;
              context_valid[e] <= allocate_retry;
            end
          end
          MISS_READ: begin
            if (read_load && read_pick == MISS_BITS'(e)) begin
              state[e] <= MISS_SENT;
            end
          end
          MISS_SENT: begin
            if (fill_taken && fill_id == 5'(e)) begin
              state[e] <= (fill_error || !record.agreement) ? MISS_REPLAY : MISS_FILLED;
            end
          end
          MISS_FILLED: begin
            if (install_grant && install_id == MISS_BITS'(e)) begin
              state[e] <= MISS_INSTALLING;
            end
          end
          MISS_INSTALLING: begin
            if (install_done && install_entry == MISS_BITS'(e)) begin
              state[e] <= MISS_REPLAY;
              context_valid[e] <= 1'b1;
            end else if (install_fail && install_entry == MISS_BITS'(e)) begin
              state[e] <= MISS_FILLED;
            end
          end
          MISS_RETRY: begin
            if (flush_free_valid && !replays_in_flight) begin
              state[e] <= MISS_REPLAY;
            end
          end
          default: begin
            if (retry && retry_entry == MISS_BITS'(e)) begin
              state[e] <= MISS_RETRY;
            end else if (release_entry && release_id == MISS_BITS'(e)) begin
              state[e] <= MISS_FREE;
              context_valid[e] <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // entry contents
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (allocate && !busy[e] && free_entry == MISS_BITS'(e)) begin
        key[e] <= allocate_key;
        context_index[e] <= allocate_context;
        fill_failed[e] <= 1'b0;
        no_agreement[e] <= 1'b0;
      end
      if (fill_taken && state[e] == MISS_SENT && fill_id == 5'(e)) begin
        fill_failed[e] <= fill_error;
        no_agreement[e] <= !fill_error && !record.agreement;
        record_start[e] <= record.start;
        record_size[e] <= record.size_code > SIZE_1024 ? SIZE_1024 : record.size_code;
      end
      if (install_done && install_entry == MISS_BITS'(e)) begin
        context_index[e] <= install_context;
      end
    end
  end

  // free entry count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 6'(MISS_ENTRIES);
    end else begin
      free_count <= free_count + 6'(release_entry) - 6'(allocate);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_error_event <= 1'b0;
    end else begin
      fill_error_event <= fill_taken && fill_error;
    end
  end

endmodule
