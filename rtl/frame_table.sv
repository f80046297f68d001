// Frame table of sixteen 256-slot frames shared out in aligned groups, with one reorder timer per group
//
// A window that holds frames owns an aligned group of 1, 2 or 4 frames, recorded at its base frame with the owner's key
// and size. L1 finds a key's group here to address its bitmap row, and L4 allocates, frees and restarts groups. Each
// owned group keeps the tick of its last start movement and raises a timeout request once the reorder timeout has
// passed. A timeout that reaches L4 while its key is locked does nothing there, and its group waits without asking
// again until a lock has ended, so that a due timer cannot take the arbiter's cycles from the replays that end the
// lock. The table runs on the pipeline's gated clock, which also opens on every tick so that the timers run while the
// links are quiet.
module frame_table
  import reorder_pkg::*;
#(
  parameter int LOCKS = 22
) (
  input  logic clk,
  input  logic rst_n,

  // group lookup at L1
  input  logic [14:0] lookup_key,
  output logic lookup_found,
  output logic [3:0] lookup_base,
  output logic [2:0] lookup_size,

  // free groups of 1, 2 and 4 frames, and whether each is clear of pending drain reads
  output logic [2:0] free_valid,
  output logic [3:0] free_base [3],
  output logic [2:0] free_clear,

  // L4 changes
  input  logic allocate,
  input  logic [1:0] allocate_class,
  input  logic [14:0] allocate_key,
  input  logic [2:0] allocate_size,
  input  logic release_group,
  input  logic [3:0] release_base,
  input  logic [1:0] release_class,
  input  logic [FRAMES-1:0] reserved,
  input  logic [FRAMES-1:0] reserved_other,
  input  logic restart,
  input  logic [3:0] restart_base,
  input  logic disown,
  input  logic [3:0] disown_base,

  // reorder timers
  input  logic tick,
  input  logic [11:0] now,
  input  logic [11:0] reorder_timeout,
  input  logic timeout_enable,
  output logic timeout_valid,
  output logic [3:0] timeout_group,
  output logic [14:0] timeout_key,
  input  logic timeout_grant,

  // locks, miss and flush entries, and a timeout that found its group's key locked at L4
  input  logic [LOCKS-1:0] lock_busy,
  input  logic timeout_locked,
  input  logic [3:0] timeout_locked_group
);

  // frames and owners, kept at each group's base frame
  logic [FRAMES-1:0] allocated;
  logic [FRAMES-1:0] owned;
  logic [FRAMES-1:0] expired;
  logic [14:0] owner_key [FRAMES];
  logic [2:0] owner_size [FRAMES];
  logic [11:0] stamp [FRAMES];
  logic [1:0] stamp_epochs [FRAMES];

  // A timer is due once more than the reorder timeout has passed since the tick count at the last start movement,
  // which is between REORDER_TIMEOUT and REORDER_TIMEOUT + 1 ticks after the movement. A timer that has run 4,096
  // ticks or more is due, so a timer that ran past the timeout while timeouts were off expires at the next tick.
  logic epoch;
  logic [11:0] timer_age [FRAMES];
  logic [FRAMES-1:0] timer_due;

  assign epoch = epoch_of(tick, now);

  always_comb begin
    for (int f = 0; f < FRAMES; f++) begin
      timer_age[f] = now - stamp[f];
      timer_due[f] = age_beyond(epochs_after(stamp_epochs[f], epoch), timer_age[f]) || timer_age[f] > reorder_timeout;
    end
  end

  function automatic logic [FRAMES-1:0] group_mask(logic [3:0] base, logic [1:0] group_class);
    logic [FRAMES-1:0] span;
    case (group_class)
      2'd0: span = 16'h0001;
      2'd1: span = 16'h0003;
      default: span = 16'h000f;
    endcase
    return span << base;
  endfunction

  // key lookup
  logic [FRAMES-1:0] key_match;

  always_comb begin
    lookup_found = 1'b0;
    lookup_base = '0;
    for (int f = 0; f < FRAMES; f++) begin
      key_match[f] = owned[f] && owner_key[f] == lookup_key;
    end
    for (int f = FRAMES - 1; f >= 0; f--) begin
      if (key_match[f]) begin
        lookup_found = 1'b1;
        lookup_base = 4'(f);
      end
    end
  end

  assign lookup_size = owner_size[lookup_base];

  // Single frames are taken from the top, pairs and quads from the bottom. A frame that a row drain has freed is
  // reserved until its slot reads are granted, so no other window writes a slot before its read. The key at L4 may
  // take back a group with pending reads of its own, but only when no group clear of every pending read is free.
  function automatic logic [2:0] find_free(logic [FRAMES-1:0] taken);
    logic [2:0] found;
    found = '0;
    for (int f = 0; f < FRAMES; f++) begin
      if (!taken[f]) begin
        found[0] = 1'b1;
      end
    end
    for (int p = 0; p < FRAMES / 2; p++) begin
      if (taken[2*p +: 2] == 2'b00) begin
        found[1] = 1'b1;
      end
    end
    for (int q = 0; q < FRAMES / 4; q++) begin
      if (taken[4*q +: 4] == 4'b0000) begin
        found[2] = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic [11:0] bases_of(logic [FRAMES-1:0] taken);
    logic [3:0] single;
    logic [3:0] pair;
    logic [3:0] quad;
    single = '0;
    pair = '0;
    quad = '0;
    for (int f = 0; f < FRAMES; f++) begin
      if (!taken[f]) begin
        single = 4'(f);
      end
    end
    for (int p = FRAMES / 2 - 1; p >= 0; p--) begin
      if (taken[2*p +: 2] == 2'b00) begin
        pair = 4'(2 * p);
      end
    end
    for (int q = FRAMES / 4 - 1; q >= 0; q--) begin
      if (taken[4*q +: 4] == 4'b0000) begin
        quad = 4'(4 * q);
      end
    end
    return {quad, pair, single};
  endfunction

  logic [FRAMES-1:0] taken_clear;
  logic [FRAMES-1:0] taken_own;
  logic [2:0] found_own;
  logic [11:0] bases_clear;
  logic [11:0] bases_own;

  assign taken_clear = allocated | reserved;
  assign taken_own = allocated | reserved_other;
  assign found_own = find_free(taken_own);
  assign bases_clear = bases_of(taken_clear);
  assign bases_own = bases_of(taken_own);
  assign free_clear = find_free(taken_clear);
  assign free_valid = found_own;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      free_base[c] = free_clear[c] ? bases_clear[4*c +: 4] : bases_own[4*c +: 4];
    end
  end

  // timeout request, lowest expired group first
  always_comb begin
    timeout_valid = 1'b0;
    timeout_group = '0;
    for (int f = FRAMES - 1; f >= 0; f--) begin
      if (expired[f]) begin
        timeout_valid = 1'b1;
        timeout_group = 4'(f);
      end
    end
  end

  assign timeout_key = owner_key[timeout_group];

  // A lock has ended when an entry that was busy at the last clock edge is free now. The register holds through
  // cycles in which the clock is gated, so an end is seen at the next edge, and at the latest at the next tick. A
  // timeout at L4 reads the locks as its L3 found them, one cycle earlier, so a lock that ended in that cycle is seen
  // here in the same cycle and wins over the report.
  logic [LOCKS-1:0] lock_busy_last;
  logic lock_ended;
  logic [FRAMES-1:0] waiting;
  logic [FRAMES-1:0] timeout_waits;

  assign lock_ended = (lock_busy_last & ~lock_busy) != '0;

  always_comb begin
    for (int f = 0; f < FRAMES; f++) begin
      timeout_waits[f] = timeout_locked && timeout_locked_group == 4'(f) && !lock_ended;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_busy_last <= '0;
    end else begin
      lock_busy_last <= lock_busy;
    end
  end

  // allocation and release
  logic [3:0] allocate_base;
  logic [FRAMES-1:0] allocate_frames;
  logic [FRAMES-1:0] release_frames;

  assign allocate_base = free_base[allocate_class];
  assign allocate_frames = allocate ? group_mask(allocate_base, allocate_class) : '0;
  assign release_frames = release_group ? group_mask(release_base, release_class) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      allocated <= (allocated & ~release_frames) | allocate_frames;
    end
  end

  // owners and timers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= '0;
      expired <= '0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        if (allocate && allocate_base == 4'(f)) begin
          owned[f] <= 1'b1;
          expired[f] <= 1'b0;
        end else if ((release_group && release_base == 4'(f)) || (disown && disown_base == 4'(f))) begin
          owned[f] <= 1'b0;
          expired[f] <= 1'b0;
        end else if (restart && restart_base == 4'(f)) begin
          expired[f] <= 1'b0;
        end else if (timeout_grant && timeout_group == 4'(f)) begin
          expired[f] <= 1'b0;
        end else if (timeout_waits[f]) begin
          expired[f] <= 1'b0;
        end else if (tick && timeout_enable && owned[f] && timer_due[f] && (!waiting[f] || lock_ended)) begin
          expired[f] <= 1'b1;
        end
      end
    end
  end

  // a group waits from a timeout that found its key locked until a lock ends or the group changes owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        if ((allocate && allocate_base == 4'(f)) || (release_group && release_base == 4'(f))
            || (disown && disown_base == 4'(f)) || lock_ended) begin
          waiting[f] <= 1'b0;
        end else if (timeout_waits[f]) begin
          waiting[f] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      if (allocate && allocate_base == 4'(f)) begin
        owner_key[f] <= allocate_key;
        owner_size[f] <= allocate_size;
        stamp[f] <= now;
        stamp_epochs[f] <= 2'd0;
      end else if (restart && restart_base == 4'(f)) begin
        stamp[f] <= now;
        stamp_epochs[f] <= 2'd0;
      end else begin
        stamp_epochs[f] <= epochs_after(stamp_epochs[f], epoch);
      end
    end
  end

endmodule
