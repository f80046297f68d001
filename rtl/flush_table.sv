// Flush table of the four flush entries that lock a key while the walker runs its drain, flush or eviction job
module flush_table
  import reorder_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // L4 changes
  input  logic allocate,
  input  logic [14:0] allocate_key,
  input  logic [7:0] allocate_context,
  input  logic allocate_eviction,
  input  logic allocate_group_valid,
  input  logic [3:0] allocate_group,
  input  logic [1:0] allocate_class,
  input  logic rearm,
  input  logic [FLUSH_BITS-1:0] rearm_entry,
  input  logic retry,
  input  logic [FLUSH_BITS-1:0] retry_entry,
  input  logic replays_in_flight,
  input  logic done,
  input  logic [FLUSH_BITS-1:0] done_entry,
  input  logic done_empty,
  input  logic release_entry,
  input  logic [FLUSH_BITS-1:0] release_id,

  // entry state
  output logic free_valid,
  output logic [FLUSH_BITS-1:0] free_entry,
  output logic [FLUSH_ENTRIES-1:0] busy,
  output logic [FLUSH_ENTRIES-1:0] replaying,
  output logic any_waiting,
  output logic [FLUSH_ENTRIES-1:0] eviction,
  output logic [14:0] key [FLUSH_ENTRIES],
  output logic [7:0] context_index [FLUSH_ENTRIES],
  output logic [FLUSH_ENTRIES-1:0] group_valid,
  output logic [3:0] group [FLUSH_ENTRIES],
  output logic [1:0] group_class [FLUSH_ENTRIES]
);

  // first free entry
  always_comb begin
    free_valid = 1'b0;
    free_entry = '0;
    for (int e = FLUSH_ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_valid = 1'b1;
        free_entry = FLUSH_BITS'(e);
      end
    end
  end

  // Done ends an eviction at once. Any other job replays its parked descriptors first, if it has some. A replay
  // whose slot still has a drain read pending stops the replays, and the entry starts them again once none is in
  // flight.
  logic [FLUSH_ENTRIES-1:0] waiting;

  assign any_waiting = waiting != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      replaying <= '0;
      waiting <= '0;
    end else begin
      for (int e = 0; e < FLUSH_ENTRIES; e++) begin
        if (allocate && free_entry == FLUSH_BITS'(e)) begin
          busy[e] <= 1'b1;
          replaying[e] <= 1'b0;
          waiting[e] <= 1'b0;
        end else if (rearm && rearm_entry == FLUSH_BITS'(e)) begin
          replaying[e] <= 1'b0;
          waiting[e] <= 1'b0;
        end else if (retry && retry_entry == FLUSH_BITS'(e)) begin
          replaying[e] <= 1'b0;
          waiting[e] <= 1'b1;
        end else if (done && done_entry == FLUSH_BITS'(e)) begin
          busy[e] <= !(eviction[e] || done_empty);
          replaying[e] <= !(eviction[e] || done_empty);
        end else if (release_entry && release_id == FLUSH_BITS'(e)) begin
          busy[e] <= 1'b0;
          replaying[e] <= 1'b0;
        end else if (waiting[e] && !replays_in_flight) begin
          replaying[e] <= 1'b1;
          waiting[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FLUSH_ENTRIES; e++) begin
      if (allocate && free_entry == FLUSH_BITS'(e)) begin
        key[e] <= allocate_key;
        context_index[e] <= allocate_context;
        eviction[e] <= allocate_eviction;
        group_valid[e] <= allocate_group_valid;
        group[e] <= allocate_group;
        group_class[e] <= allocate_class;
      end
    end
  end

endmodule
