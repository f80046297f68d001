// Context pipeline for lookup, window update and write-back in stages L1 to L5
//
// L1 addresses the way RAMs and the bitmap RAM, L2 reads them, and L3 matches the tag and forwards the context and
// bitmap row written by the four grants ahead (L5 and the last two completed writes here, L4 through a flag). L4
// applies the window rules and every change to the miss, flush, park and frame tables, and L5 writes the RAMs and
// drives the release side. The pipeline never stalls, because a lookup whose key is locked parks and a replay whose
// key was locked again stays parked and is issued again.
module context_pipeline
  import reorder_pkg::*;
#(
  parameter int MISS_ENTRIES = 16,
  localparam int MISS_BITS = $clog2(MISS_ENTRIES),
  localparam int LISTS = MISS_ENTRIES + FLUSH_ENTRIES,
  localparam int LIST_BITS = $clog2(LISTS)
) (
  input  logic clk,
  input  logic rst_n,
  output logic links_open,
  output logic busy,
  output logic work_busy,

  // granted candidates
  input  logic [2:0] head_valid,
  input  link_desc_t head_desc [3],
  input  logic [2:0] head_take,
  input  engine_op_t engine_op,
  input  logic engine_grant,
  input  logic [MISS_BITS-1:0] install_id,
  input  logic [14:0] install_key,
  input  logic [11:0] install_start,
  input  logic [2:0] install_size,
  input  logic install_grant,
  input  logic [3:0] timeout_group,
  input  logic [14:0] timeout_key,
  input  logic timeout_grant,
  input  link_desc_t replay_desc,
  input  logic [1:0] replay_link,
  input  logic replay_moved,
  input  logic replay_grant,
  input  logic [5:0] sweep_set,
  input  logic sweep_grant,
  input  logic hold_grant,

  // hold command
  input  logic [14:0] hold_key,
  input  logic hold_waiting,
  input  logic key_on_hold,
  output logic hold_busy,
  output logic hold_evicted,
  output logic hold_write_pending,
  output logic hold_written,

  // state for the arbiter
  output logic [2:0] release_in_flight,
  output logic [2:0] lookup_in_flight,
  output logic replays_in_flight,
  output logic pending_valid,
  output logic [14:0] pending_key,

  // way RAMs
  output logic way_read_enable,
  output logic [5:0] way_read_addr,
  input  logic [63:0] way_read_data [WAYS],
  output logic [WAYS-1:0] way_write_enable,
  output logic [WAYS-1:0] way_write_mark,
  output logic [5:0] way_write_addr,
  output logic [63:0] way_write_data,

  // bitmap RAM
  output logic bitmap_read_enable,
  output logic [5:0] bitmap_read_addr,
  input  logic [63:0] bitmap_read_data,
  output logic bitmap_write_enable,
  output logic [5:0] bitmap_write_addr,
  output logic [63:0] bitmap_write_data,
  output logic [63:0] bitmap_write_mask,

  // frame table
  output logic [14:0] frame_lookup_key,
  input  logic frame_lookup_found,
  input  logic [3:0] frame_lookup_base,
  input  logic [2:0] frame_lookup_size,
  input  logic [2:0] frame_free_valid,
  input  logic [3:0] frame_free_base [3],
  input  logic [2:0] frame_free_clear,
  output logic frame_allocate,
  output logic [1:0] frame_allocate_class,
  output logic [14:0] frame_allocate_key,
  output logic [2:0] frame_allocate_size,
  output logic frame_release,
  output logic [3:0] frame_release_base,
  output logic [1:0] frame_release_class,
  output logic frame_restart,
  output logic [3:0] frame_restart_base,
  output logic frame_disown,
  output logic [3:0] frame_disown_base,
  output logic timeout_locked,
  output logic [3:0] timeout_locked_group,

  // locks: miss entries first, then flush entries
  input  logic [LISTS-1:0] lock_busy,
  input  logic [LISTS-1:0] lock_replaying,
  input  logic [LISTS-1:0] lock_context_valid,
  input  logic [14:0] lock_key [LISTS],
  input  logic [7:0] lock_context [LISTS],
  input  logic [MISS_ENTRIES-1:0] miss_fill_failed,
  input  logic [MISS_ENTRIES-1:0] miss_no_agreement,
  input  logic [MISS_BITS-1:0] miss_free_entry,

  // miss table changes
  output logic miss_allocate,
  output logic miss_allocate_retry,
  output logic [14:0] miss_allocate_key,
  output logic [7:0] miss_allocate_context,
  output logic miss_install_done,
  output logic miss_install_fail,
  output logic [MISS_BITS-1:0] miss_install_entry,
  output logic [7:0] miss_install_context,
  output logic miss_retry,
  output logic [MISS_BITS-1:0] miss_retry_entry,
  output logic miss_release,
  output logic [MISS_BITS-1:0] miss_release_entry,

  // flush table
  input  logic flush_free_valid,
  input  logic [FLUSH_BITS-1:0] flush_free_entry,
  input  logic [FLUSH_ENTRIES-1:0] flush_group_valid,
  input  logic [3:0] flush_group [FLUSH_ENTRIES],
  input  logic [1:0] flush_group_class [FLUSH_ENTRIES],
  output logic flush_allocate,
  output logic [14:0] flush_allocate_key,
  output logic [7:0] flush_allocate_context,
  output logic flush_allocate_eviction,
  output logic flush_allocate_group_valid,
  output logic [3:0] flush_allocate_group,
  output logic [1:0] flush_allocate_class,
  output logic flush_rearm,
  output logic [FLUSH_BITS-1:0] flush_rearm_entry,
  output logic flush_retry,
  output logic [FLUSH_BITS-1:0] flush_retry_entry,
  output logic flush_done,
  output logic [FLUSH_BITS-1:0] flush_done_entry,
  output logic flush_done_empty,
  output logic flush_release,
  output logic [FLUSH_BITS-1:0] flush_release_entry,

  // park queue
  input  logic [LISTS-1:0] list_empty,
  input  logic [LISTS-1:0] list_single,
  output logic park_write,
  output link_desc_t park_desc,
  output logic [1:0] park_link,
  output logic park_append,
  output logic park_append_new,
  output logic [LIST_BITS-1:0] park_append_list,
  output logic park_append_moved,
  output logic [LIST_BITS-1:0] park_own_list,
  output logic park_pop,
  output logic park_mark_moved,
  output logic park_rewind,
  output logic park_transfer,
  output logic [LIST_BITS-1:0] park_transfer_list,

  // release side
  output logic direct_valid,
  output release_desc_t direct_desc,
  output logic slot_write_valid,
  output logic [3:0] slot_write_bank,
  output logic [7:0] slot_write_row,
  output slot_t slot_write_data,
  output logic walk_valid,
  output walk_job_t walk_job,
  output logic bitmap_valid,
  output bitmap_result_t bitmap_result,

  // row drains and the drain reads not yet granted
  output logic drain_valid,
  output drain_run_t drain_run,
  input  logic [2:0] drain_count,
  input  drain_span_t drain_spans [DRAIN_SPANS],
  output logic [FRAMES-1:0] drain_frames,
  output logic [FRAMES-1:0] drain_frames_other,

  // configuration and events
  input  logic tick,
  input  logic [14:0] now,
  input  logic sweep_enable,
  input  logic [11:0] idle_timeout,
  output logic [11:0] events
);

  localparam logic [2:0] SOURCE_LINK = 3'd0;
  localparam logic [2:0] SOURCE_REPLAY = 3'd1;
  localparam logic [2:0] SOURCE_TAKE = 3'd2;
  localparam logic [2:0] SOURCE_DONE = 3'd3;
  localparam logic [2:0] SOURCE_INSTALL = 3'd4;
  localparam logic [2:0] SOURCE_TIMEOUT = 3'd5;
  localparam logic [2:0] SOURCE_SWEEP = 3'd6;
  localparam logic [2:0] SOURCE_HOLD = 3'd7;

  localparam logic [2:0] START_KEPT = 3'd0;
  localparam logic [2:0] START_NEXT = 3'd1;
  localparam logic [2:0] START_MOVED = 3'd2;
  localparam logic [2:0] START_BAR = 3'd3;
  localparam logic [2:0] START_DRAIN = 3'd4;

  // engine operation, fill install, timeout and sweep fields, in place of the descriptor
  localparam int CONTROL_BITS = $bits(engine_op_t) + 27 + MISS_BITS;

  typedef struct packed {
    logic [95-CONTROL_BITS:0] spare;
    engine_op_t engine;
    logic [7:0] context_index;
    logic [3:0] group;
    logic [MISS_BITS-1:0] entry;
    logic [11:0] record_start;
    logic [2:0] record_size;
  } control_t;

  typedef union packed {
    link_desc_t desc;
    control_t control;
  } body_t;

  typedef struct packed {
    logic [2:0] source;
    logic [1:0] link;
    logic moved;
    logic [14:0] key;
    body_t body;
  } operation_t;

  // context write as it lands in a way RAM
  typedef struct packed {
    logic valid;
    logic [7:0] index;
    context_t value;
    logic valid_after;
  } context_write_t;

  // The bitmap row write is bit-masked. It sets for a hold and clears for a take or a row drain. A hold or a row
  // drain also records its key and the row bits of its sequence number, so a later lookup can find it before it
  // knows the row of a newly allocated group. A row drain from a row's last position writes the next row instead.
  typedef struct packed {
    logic valid;
    logic next_row;
    logic [5:0] row;
    logic [63:0] mask;
    logic set;
    logic keyed;
    logic [14:0] key;
    logic [3:0] sn_row;
    logic [3:0] row_mask;
  } bitmap_write_t;

  function automatic logic lookup_of(logic [2:0] source, logic no_reorder);
    return (source == SOURCE_LINK || source == SOURCE_REPLAY) && !no_reorder;
  endfunction

  function automatic logic releasing_of(logic [2:0] source);
    return source == SOURCE_LINK || source == SOURCE_REPLAY;
  endfunction

  function automatic logic [9:0] slot_mask(logic [2:0] size_code);
    return {size_code >= 3'd4, size_code >= 3'd3, size_code >= 3'd2, size_code >= 3'd1, 6'h3f};
  endfunction

  function automatic logic [1:0] class_of(logic [2:0] size_code);
    if (size_code <= SIZE_256) begin
      return 2'd0;
    end else if (size_code == SIZE_512) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  function automatic logic [63:0] overlay(logic [63:0] row, logic [63:0] mask, logic set, logic hit);
    if (hit) begin
      return set ? row | mask : row & ~mask;
    end
    return row;
  endfunction

  // positions at and above the window size
  function automatic logic [11:0] high_mask_of(logic [2:0] size_code);
    logic [2:0] code;
    code = size_code > SIZE_1024 ? SIZE_1024 : size_code;
    return ~(12'(window_size(code)) - 12'd1);
  endfunction

  // zero, inside the window, behind the window
  function automatic logic [2:0] classify(logic [11:0] distance, logic [11:0] high_mask);
    return {distance == 12'd0, (distance & high_mask) == 12'd0, distance[11]};
  endfunction

  // The upper part of a 12-bit value less a late 6-bit one is chosen by the borrow of the lower part, so the late
  // value passes a 6-bit subtraction and a select instead of a 12-bit carry chain.
  function automatic logic [11:0] less_low(logic [11:0] value, logic [5:0] low);
    logic [6:0] lower;
    lower = {1'b0, value[5:0]} - {1'b0, low};
    return {lower[6] ? value[11:6] - 6'd1 : value[11:6], lower[5:0]};
  endfunction

  // whether the first gap lies at a target position of the row
  function automatic logic gap_at(logic [63:0] gaps, logic [5:0] target);
    logic [63:0] below;
    for (int i = 0; i < 64; i++) begin
      below[i] = 6'(i) < target;
    end
    return gaps[target] && (gaps & below) == '0;
  endfunction

  // Run prefix in two parts, so that a mapping for area cannot chain it across the row: an OR prefix inside each
  // group of eight bits, and over the groups an OR of the groups below.
  function automatic logic [63:0] group_prefix(logic [63:0] bits);
    logic [63:0] result;
    for (int g = 0; g < 8; g++) begin
      result[8*g] = bits[8*g];
      for (int i = 1; i < 8; i++) begin
        result[8*g+i] = result[8*g+i-1] | bits[8*g+i];
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] groups_of(logic [63:0] bits);
    logic [7:0] result;
    for (int g = 0; g < 8; g++) begin
      result[g] = bits[8*g +: 8] != 8'd0;
    end
    return result;
  endfunction

  // position within first to last of a row, which wraps past bit 63 when last is below first
  function automatic logic in_span(logic [5:0] position, logic [5:0] first, logic [5:0] last);
    if (first <= last) begin
      return position >= first && position <= last;
    end
    return position >= first || position <= last;
  endfunction

  // lowest set bit, by group of eight and then within the group
  function automatic logic [5:0] lowest_of(logic [63:0] bits);
    logic [2:0] group_index;
    logic [7:0] members;
    logic [2:0] position;
    group_index = '0;
    for (int g = 7; g >= 0; g--) begin
      if (bits[8*g +: 8] != 8'd0) begin
        group_index = 3'(g);
      end
    end
    members = bits[8*group_index +: 8];
    position = '0;
    for (int i = 7; i >= 0; i--) begin
      if (members[i]) begin
        position = 3'(i);
      end
    end
    return {group_index, position};
  endfunction

  // positions below the lowest set bit, with the prefix in two parts as above
  function automatic logic [63:0] before_first(logic [63:0] bits);
    logic [63:0] prefix;
    logic [7:0] groups;
    logic [7:0] below;
    logic [63:0] result;
    prefix = group_prefix(bits);
    groups = groups_of(bits);
    below[0] = 1'b0;
    for (int g = 1; g < 8; g++) begin
      below[g] = below[g-1] | groups[g-1];
    end
    for (int i = 0; i < 64; i++) begin
      result[i] = !below[i/8] && !prefix[i];
    end
    return result;
  endfunction

  function automatic logic [63:0] range_of(logic [5:0] first, logic [5:0] last);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = 6'(i) >= first && 6'(i) <= last;
    end
    return result;
  endfunction

  // valid bits of the 256 contexts
  logic [255:0] valid_bits;

  // stage registers
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  operation_t s1_op;
  operation_t s2_op;
  operation_t s3_op;
  operation_t s4_op;

  // lookups in each stage
  logic s1_lookup;
  logic s2_lookup;
  logic s3_lookup;
  logic s4_lookup;

  assign s1_lookup = lookup_of(s1_op.source, s1_op.body.desc.kind[1]);
  assign s2_lookup = lookup_of(s2_op.source, s2_op.body.desc.kind[1]);
  assign s3_lookup = lookup_of(s3_op.source, s3_op.body.desc.kind[1]);
  assign s4_lookup = lookup_of(s4_op.source, s4_op.body.desc.kind[1]);

  // L5 and the two completed writes before it
  context_write_t context5;
  context_write_t context_h1;
  context_write_t context_h2;
  bitmap_write_t bitmap5;
  bitmap_write_t bitmap_h1;
  bitmap_write_t bitmap_h2;
  logic lock5_set;
  logic [LIST_BITS-1:0] lock5_id;
  logic lock5_flush;
  logic [2:0] start5_choice;
  logic held5_any;

  // L4 context after forwarding, also read by L3 for the next operation
  logic l4_forward;
  context_t l4_context;
  logic [11:0] l4_drain_start;

  // target context of the operation in L4, which L2 and L3 compare against
  logic [7:0] s4_target;
  logic s4_target_valid;
  logic release5;

  // Granted operation at A

  operation_t granted;
  logic granted_valid;

  always_comb begin
    granted = '0;
    granted_valid = 1'b1;
    if (engine_grant) begin
      granted.source = engine_op.opcode == OP_BITMAP_TAKE ? SOURCE_TAKE : SOURCE_DONE;
      granted.body.control.engine = engine_op;
      granted.body.control.context_index = engine_op.context_index;
    end else if (install_grant) begin
      granted.source = SOURCE_INSTALL;
      granted.key = install_key;
      granted.body.control.entry = install_id;
      granted.body.control.record_start = install_start;
      granted.body.control.record_size = install_size;
    end else if (timeout_grant) begin
      granted.source = SOURCE_TIMEOUT;
      granted.key = timeout_key;
      granted.body.control.group = timeout_group;
    end else if (replay_grant) begin
      granted.source = SOURCE_REPLAY;
      granted.body.desc = replay_desc;
      granted.link = replay_link;
      granted.moved = replay_moved;
      granted.key = key_of(replay_desc);
    end else if (hold_grant) begin
      granted.source = SOURCE_HOLD;
      granted.key = hold_key;
    end else if (head_take != 3'b000) begin
      granted.source = SOURCE_LINK;
      for (int k = 0; k < 3; k++) begin
        if (head_take[k]) begin
          granted.body.desc = head_desc[k];
          granted.link = 2'(k);
          granted.key = key_of(head_desc[k]);
        end
      end
      granted.body.desc.reserved = '0;
    end else if (sweep_grant) begin
      granted.source = SOURCE_SWEEP;
      granted.body.control.context_index = {sweep_set, 2'b00};
    end else begin
      granted_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= granted_valid && links_open;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= granted;
  end

  // A reorder timeout whose group is restarted or freed at L4 between its grant and its own L4 is stale, because an
  // operation of its key ahead of it moved the start. The timer raises the timeout again if it expires anew.
  logic s1_stale;
  logic s2_stale;
  logic s3_stale;
  logic s4_stale;

  function automatic logic timer_touched(logic [3:0] group, logic restart, logic [3:0] restart_base,
                                         logic release_group, logic [3:0] release_base);
    return (restart && restart_base == group) || (release_group && release_base == group);
  endfunction

  always_ff @(posedge clk) begin
    s1_stale <= timer_touched(timeout_group, frame_restart, frame_restart_base, frame_release, frame_release_base);
    s2_stale <= s1_stale || timer_touched(s1_op.body.control.group, frame_restart, frame_restart_base, frame_release,
                                          frame_release_base);
    s3_stale <= s2_stale || timer_touched(s2_op.body.control.group, frame_restart, frame_restart_base, frame_release,
                                          frame_release_base);
    s4_stale <= s3_stale || timer_touched(s3_op.body.control.group, frame_restart, frame_restart_base, frame_release,
                                          frame_release_base);
  end

  // L1 RAM addresses, group of the key and valid bits of the set

  logic [5:0] l1_set;
  logic [3:0] l1_mask;
  logic [3:0] l1_slot;
  logic [5:0] l1_row;
  logic [3:0] l1_valid_bits;

  always_comb begin
    if (s1_op.source == SOURCE_DONE || s1_op.source == SOURCE_SWEEP) begin
      l1_set = s1_op.body.control.context_index[7:2];
    end else begin
      l1_set = set_of(s1_op.key);
    end
  end

  assign frame_lookup_key = s1_op.key;
  assign l1_mask = 4'(slot_mask(frame_lookup_size) >> 6);
  assign l1_slot = s1_op.body.desc.sn[9:6] & l1_mask;
  assign l1_row = frame_lookup_found ? {frame_lookup_base | {2'b00, l1_slot[3:2]}, l1_slot[1:0]} : 6'd0;
  assign l1_valid_bits = valid_bits[{l1_set, 2'b00} +: 4];

  assign way_read_enable = s1_valid && s1_op.source != SOURCE_TAKE;
  assign way_read_addr = l1_set;
  assign bitmap_read_enable = s1_valid && (s1_op.source == SOURCE_TAKE || s1_lookup);
  assign bitmap_read_addr = s1_op.source == SOURCE_TAKE ? s1_op.body.control.engine.bitmap_row : l1_row;

  logic [5:0] s2_set;
  logic s2_row_known;
  logic [3:0] s2_group_base;
  logic [5:0] s2_row;
  logic [3:0] s2_valid_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_set <= l1_set;
    s2_row_known <= s1_op.source == SOURCE_TAKE || frame_lookup_found;
    s2_group_base <= frame_lookup_base;
    s2_row <= bitmap_read_addr;
    s2_valid_bits <= l1_valid_bits;
  end

  // Epochs of 4,096 ticks begun since each set was last read, one and two or more. A read's marks are in the RAM
  // from the cycle after its L5, and only then does its set's count restart. The gate may shut with a mark or a
  // restart still to come, which then takes the next edge, before any read can see the set.
  logic epoch;
  logic [63:0] set_idle_once;
  logic [63:0] set_idle_twice;
  logic read5;
  logic read_h1;

  assign epoch = tick && now[11:0] == 12'd0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (!rst_n || (read_h1 && context_h1.index[7:2] == 6'(s))) begin
        set_idle_once[s] <= 1'b0;
        set_idle_twice[s] <= 1'b0;
      end else if (epoch) begin
        set_idle_once[s] <= 1'b1;
        set_idle_twice[s] <= set_idle_once[s];
      end
    end
  end

  // L2 RAM read, ages and window classes of the four ways
  //
  // The writes that L3 forwards are known a cycle early. The operation now in L4 fills L5, and L5 and the first
  // history move down one place. L2 compares their indexes, so L3 only selects.

  // A context's stamp holds 15 bits of the tick count, and every read of a set marks the ways that it finds 4,096
  // ticks idle or more. A set unread for two epochs holds only such ways, so all of them read as old. A marked or
  // older context reads as 4,095 ticks idle.
  context_t l2_way [WAYS];
  logic [14:0] l2_age_long [WAYS];
  logic l2_quiet;
  logic [WAYS-1:0] l2_old;
  logic [WAYS-1:0] l2_unmarked;
  logic [11:0] l2_age [WAYS];
  logic [2:0] l2_class [WAYS];
  logic [WAYS-1:0] l2_held;
  logic [WAYS-1:0] l2_from5;
  logic [WAYS-1:0] l2_from_h1;
  logic [WAYS-1:0] l2_from_h2;
  logic [WAYS-1:0] l2_locked;
  logic [WAYS-1:0] l2_idle;
  logic [WAYS-1:0] l2_beats [WAYS];

  assign l2_quiet = set_idle_twice[s2_set];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      l2_way[w] = way_read_data[w];
      l2_age_long[w] = now - l2_way[w].last_activity;
      l2_old[w] = l2_age_long[w][14:12] != 3'd0 || l2_quiet;
      l2_unmarked[w] = l2_old[w] && !l2_way[w].idle_mark;
      l2_age[w] = (l2_old[w] || l2_way[w].idle_mark) ? 12'hfff : l2_age_long[w][11:0];
      l2_idle[w] = l2_age[w] >= idle_timeout;
      l2_locked[w] = 1'b0;
      for (int l = 0; l < LISTS; l++) begin
        if (lock_context_valid[l] && lock_context[l] == {s2_set, 2'(w)}) begin
          l2_locked[w] = 1'b1;
        end
      end
      l2_class[w] = classify(s2_op.body.desc.sn - l2_way[w].start, high_mask_of(l2_way[w].size_code));
      l2_held[w] = l2_way[w].held != '0;
      l2_from5[w] = s4_valid && s4_target_valid && s4_target == {s2_set, 2'(w)};
      l2_from_h1[w] = context5.valid && context5.index == {s2_set, 2'(w)};
      l2_from_h2[w] = context_h1.valid && context_h1.index == {s2_set, 2'(w)};
    end
  end

  // way w idler than way v, the lower way on a tie
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int v = 0; v < WAYS; v++) begin
        l2_beats[w][v] = v < w ? l2_age[w] > l2_age[v] : l2_age[w] >= l2_age[v];
      end
    end
  end

  logic [5:0] s3_set;
  logic s3_row_known;
  logic [3:0] s3_group_base;
  logic [5:0] s3_row_index;
  logic [3:0] s3_valid_bits;
  context_t s3_way [WAYS];
  logic [WAYS-1:0] s3_locked;
  logic [WAYS-1:0] s3_idle;
  logic [WAYS-1:0] s3_unmarked;
  logic [WAYS-1:0] s3_beats [WAYS];
  logic [2:0] s3_class [WAYS];
  logic [WAYS-1:0] s3_held;
  logic [WAYS-1:0] s3_from5;
  logic [WAYS-1:0] s3_from_h1;
  logic [WAYS-1:0] s3_from_h2;
  logic [63:0] s3_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_op <= s2_op;
    s3_set <= s2_set;
    s3_row_known <= s2_row_known;
    s3_group_base <= s2_group_base;
    s3_row_index <= s2_row;
    s3_valid_bits <= s2_valid_bits;
    s3_way <= l2_way;
    s3_locked <= l2_locked;
    s3_idle <= l2_idle;
    s3_unmarked <= l2_unmarked;
    s3_beats <= l2_beats;
    s3_class <= l2_class;
    s3_held <= l2_held;
    s3_from5 <= l2_from5;
    s3_from_h1 <= l2_from_h1;
    s3_from_h2 <= l2_from_h2;
    s3_row <= bitmap_read_data;
  end

  // L3 tag match, way choice for installs and sweeps, forwarding and lock lookup

  // L4 state that L3 compares against
  logic s4_lock_key_valid;
  logic s4_row_known;
  logic [5:0] s4_row_index;
  logic [3:0] s4_row_mask;

  // tag match
  logic [WAYS-1:0] l3_tag_hit;
  logic l3_hit;
  logic [1:0] l3_hit_way;


  always_comb begin
    l3_hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      l3_tag_hit[w] = s3_valid_bits[w] && s3_way[w].key == s3_op.key;
      if (l3_tag_hit[w]) begin
        l3_hit_way = 2'(w);
      end
    end
  end

  assign l3_hit = s3_lookup && l3_tag_hit != '0;

  // A way written by one of the four grants ahead is neither free nor a victim, so the RAM copy of every way that can
  // be chosen is current. A way whose key is in L1, L2 or at a link head is not a victim either. Only the grant one
  // ahead is compared here, and L2 compared the other three.
  logic [WAYS-1:0] l3_named_ahead;
  logic [WAYS-1:0] l3_named_behind;
  logic [WAYS-1:0] l3_free;
  logic [WAYS-1:0] l3_candidate;
  logic [WAYS-1:0] l3_pick;
  logic l3_free_found;
  logic [1:0] l3_free_way;
  logic l3_victim_found;
  logic [1:0] l3_victim_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      l3_named_ahead[w] = (s4_valid && s4_target_valid && s4_target == {s3_set, 2'(w)})
                          || s3_from5[w] || s3_from_h1[w] || s3_from_h2[w];
      l3_named_behind[w] = (s2_valid && s2_lookup && s2_op.key == s3_way[w].key)
                           || (s1_valid && s1_lookup && s1_op.key == s3_way[w].key);
      for (int k = 0; k < 3; k++) begin
        if (head_valid[k] && !head_desc[k].kind[1] && key_of(head_desc[k]) == s3_way[w].key) begin
          l3_named_behind[w] = 1'b1;
        end
      end
      l3_free[w] = !s3_valid_bits[w] && !l3_named_ahead[w];
      l3_candidate[w] = s3_valid_bits[w] && !l3_named_ahead[w] && !l3_named_behind[w] && !s3_locked[w]
                        && (s3_op.source != SOURCE_SWEEP || (sweep_enable && s3_idle[w]));
    end
  end

  // Ways to mark idle. A write in flight to a way may carry a newer stamp than the RAM copy, so the way is left to it.
  logic [WAYS-1:0] l3_mark;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      l3_mark[w] = s3_op.source != SOURCE_TAKE && s3_valid_bits[w] && s3_unmarked[w] && !l3_named_ahead[w];
    end
  end

  // A walker step writes its way back whole, so it carries the way's mark itself. The operation ahead of it may mark
  // the way and write nothing else, after the step read it, so the step sets the mark whenever its RAM copy shows the
  // way old and unmarked and no real write was forwarded to it: here from L5 or the two completed writes, and at L4
  // through the loop.
  logic [WAYS-1:0] l3_own_mark;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      l3_own_mark[w] = s3_valid_bits[w] && s3_unmarked[w] && !(s3_from5[w] && context5.valid) && !s3_from_h1[w]
                       && !s3_from_h2[w];
    end
  end

  // idlest candidate
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      l3_pick[w] = l3_candidate[w];
      for (int v = 0; v < WAYS; v++) begin
        if (v != w && l3_candidate[v] && !s3_beats[w][v]) begin
          l3_pick[w] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    l3_free_found = 1'b0;
    l3_free_way = '0;
    l3_victim_found = 1'b0;
    l3_victim_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (l3_free[w]) begin
        l3_free_found = 1'b1;
        l3_free_way = 2'(w);
      end
      if (l3_pick[w]) begin
        l3_victim_found = 1'b1;
        l3_victim_way = 2'(w);
      end
    end
  end

  // Context forwarding, youngest first. The way comes from the tag match or the operation itself. A fill install
  // or a sweep takes its way from the RAM copy, which no write in flight can touch.
  logic [1:0] l3_way;
  logic [7:0] l3_index;
  context_t l3_context;
  logic l3_context_valid;
  logic l3_k1_context;

  always_comb begin
    if (s3_op.source == SOURCE_DONE) begin
      l3_way = s3_op.body.control.context_index[1:0];
    end else begin
      l3_way = l3_hit_way;
    end
  end

  assign l3_index = {s3_set, l3_way};

  // each way is forwarded in parallel with the tag match, which then only selects
  context_t l3_way_context [WAYS];
  logic [WAYS-1:0] l3_way_valid;
  logic [2:0] l3_way_class [WAYS];
  logic [WAYS-1:0] l3_way_held;

  // window classes of the three writes
  logic [2:0] l3_class5;
  logic [2:0] l3_class_h1;
  logic [2:0] l3_class_h2;

  assign l3_class5 = classify(s3_op.body.desc.sn - context5.value.start, high_mask_of(context5.value.size_code));
  assign l3_class_h1 = classify(s3_op.body.desc.sn - context_h1.value.start, high_mask_of(context_h1.value.size_code));
  assign l3_class_h2 = classify(s3_op.body.desc.sn - context_h2.value.start, high_mask_of(context_h2.value.size_code));

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (s3_from5[w] && context5.valid) begin
        l3_way_context[w] = context5.value;
        l3_way_valid[w] = context5.valid_after;
        l3_way_class[w] = l3_class5;
        l3_way_held[w] = context5.value.held != '0;
      end else if (s3_from_h1[w]) begin
        l3_way_context[w] = context_h1.value;
        l3_way_valid[w] = context_h1.valid_after;
        l3_way_class[w] = l3_class_h1;
        l3_way_held[w] = context_h1.value.held != '0;
      end else if (s3_from_h2[w]) begin
        l3_way_context[w] = context_h2.value;
        l3_way_valid[w] = context_h2.valid_after;
        l3_way_class[w] = l3_class_h2;
        l3_way_held[w] = context_h2.value.held != '0;
      end else begin
        l3_way_context[w] = s3_way[w];
        l3_way_valid[w] = s3_valid_bits[w];
        l3_way_class[w] = s3_class[w];
        l3_way_held[w] = s3_held[w];
      end
    end
  end

  assign l3_context = l3_way_context[l3_way];
  assign l3_context_valid = l3_way_valid[l3_way];

  // target context of the operation
  logic [1:0] l3_target_way;
  logic l3_target_valid;
  logic l3_chosen;

  always_comb begin
    l3_chosen = 1'b0;
    case (s3_op.source)
      SOURCE_DONE: begin
        l3_target_way = l3_way;
        l3_target_valid = !s3_op.body.control.engine.evicted;
      end
      SOURCE_TIMEOUT: begin
        l3_target_way = l3_way;
        l3_target_valid = l3_tag_hit != '0;
      end
      SOURCE_INSTALL: begin
        l3_chosen = 1'b1;
        l3_target_way = l3_free_found ? l3_free_way : l3_victim_way;
        l3_target_valid = l3_free_found || l3_victim_found;
      end
      SOURCE_SWEEP: begin
        l3_chosen = 1'b1;
        l3_target_way = l3_victim_way;
        l3_target_valid = l3_victim_found;
      end
      SOURCE_TAKE: begin
        l3_target_way = '0;
        l3_target_valid = 1'b0;
      end
      SOURCE_HOLD: begin
        l3_target_way = l3_way;
        l3_target_valid = l3_tag_hit != '0;
      end
      default: begin
        l3_target_way = l3_way;
        l3_target_valid = l3_hit;
      end
    endcase
  end

  assign l3_k1_context = s4_valid && s4_target_valid && !l3_chosen && s4_target == l3_index;

  // window of the context
  logic [2:0] l3_size;
  logic [9:0] l3_mask;
  logic [10:0] l3_window;
  logic [9:0] l3_slot;
  logic [11:0] l3_high_mask;

  assign l3_size = l3_context.size_code > SIZE_1024 ? SIZE_1024 : l3_context.size_code;
  assign l3_mask = slot_mask(l3_size);
  assign l3_window = window_size(l3_size);
  assign l3_slot = s3_op.body.desc.sn[9:0] & l3_mask;
  assign l3_high_mask = high_mask_of(l3_size);

  // start after a window move, taken for every size while the size is selected
  logic [11:0] l3_move_start;

  always_comb begin
    case (l3_size)
      SIZE_64: l3_move_start = s3_op.body.desc.sn - 12'd63;
      SIZE_128: l3_move_start = s3_op.body.desc.sn - 12'd127;
      SIZE_256: l3_move_start = s3_op.body.desc.sn - 12'd255;
      SIZE_512: l3_move_start = s3_op.body.desc.sn - 12'd511;
      default: l3_move_start = s3_op.body.desc.sn - 12'd1023;
    endcase
  end

  // Bitmap row forwarding. When L1 found the key's group, the row it read is the lookup's row and writes in flight
  // match by row index. Otherwise any group the context names now was allocated since L1, so the row starts from
  // zero and only holds and row drains of the same key can have written it.
  logic [3:0] l3_sn_row;
  logic [63:0] l3_row;
  logic l3_k1_row;
  logic l3_same_rows;

  assign l3_sn_row = s3_op.body.desc.sn[9:6];

  bitmap_write_t l3_writes [3];
  logic [2:0] l3_write_hit;

  assign l3_writes[0] = bitmap_h2;
  assign l3_writes[1] = bitmap_h1;
  assign l3_writes[2] = bitmap5;

  // The row that L1 read stays the lookup's only while the context names the group that L1 found. A row drain may
  // free that group and a hold allocate another before L3, and the row then comes from the key's writes alone.
  logic l3_row_usable;

  assign l3_row_usable = s3_row_known && (s3_op.source == SOURCE_TAKE
                                          || (l3_context.group_valid && l3_context.group == s3_group_base));

  // oldest write first
  always_comb begin
    l3_row = l3_row_usable ? s3_row : '0;
    for (int i = 0; i < 3; i++) begin
      if (l3_row_usable) begin
        l3_write_hit[i] = l3_writes[i].valid && l3_writes[i].row == s3_row_index;
      end else begin
        l3_write_hit[i] = l3_writes[i].valid && s3_lookup && l3_writes[i].keyed && l3_writes[i].key == s3_op.key
                          && ((l3_writes[i].sn_row ^ l3_sn_row) & l3_writes[i].row_mask) == 4'd0;
      end
      l3_row = overlay(l3_row, l3_writes[i].mask, l3_writes[i].set, l3_write_hit[i]);
    end
  end

  assign l3_same_rows = ((s3_op.body.desc.sn[9:6] ^ s4_op.body.desc.sn[9:6]) & s4_row_mask) == 4'd0;
  assign l3_k1_row = s4_valid && (s4_lookup || s4_op.source == SOURCE_TAKE)
                     && ((s3_lookup && s4_lookup && s4_op.key == s3_op.key
                          && l3_same_rows)
                         || (l3_row_usable && s4_row_known && s4_row_index == s3_row_index));

  // A row drain from the last position of a row writes the next row, so the L4 loop then matches that row instead
  logic l3_k1_next;

  assign l3_k1_next = s4_valid && s4_lookup && s3_lookup && s4_op.key == s3_op.key
                      && (s3_op.body.desc.sn[9:6] & s4_row_mask) == s4_next_slot;

  // A walker take uses the set bits of the range in the forwarded row, and the clear bits of the range as group
  // prefixes for a run. L4 adds the bits that a take one grant ahead cleared. A hold never sets a bit in a row
  // being taken one grant later, because its key is locked.
  logic [63:0] l3_range;
  logic [63:0] l3_cleared;

  assign l3_range = range_of(s3_op.body.control.engine.first_bit, s3_op.body.control.engine.last_bit);
  assign l3_cleared = ~l3_row & l3_range;

  // lock lookup on the key
  // A key has at most one lock, so the match vector selects by AND-OR.
  logic l3_lock_key_valid;
  logic [LISTS-1:0] l3_lock_match;
  logic l3_lock_found;
  logic [LIST_BITS-1:0] l3_lock_id;
  logic l3_lock_replaying;
  logic l3_lock_error;
  logic l3_lock_no_agreement;
  logic l3_k1_lock;

  assign l3_lock_key_valid = s3_lookup || s3_op.source == SOURCE_TIMEOUT || s3_op.source == SOURCE_HOLD;

  always_comb begin
    l3_lock_id = '0;
    l3_lock_error = 1'b0;
    l3_lock_no_agreement = 1'b0;
    for (int l = 0; l < LISTS; l++) begin
      l3_lock_match[l] = lock_busy[l] && lock_key[l] == s3_op.key;
      l3_lock_id = l3_lock_id | (l3_lock_match[l] ? LIST_BITS'(l) : '0);
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      l3_lock_error = l3_lock_error || (l3_lock_match[e] && miss_fill_failed[e]);
      l3_lock_no_agreement = l3_lock_no_agreement || (l3_lock_match[e] && miss_no_agreement[e]);
    end
  end

  assign l3_lock_found = l3_lock_match != '0;
  assign l3_lock_replaying = (l3_lock_match & lock_replaying) != '0;
  assign l3_k1_lock = s4_valid && s4_lock_key_valid && l3_lock_key_valid && s4_op.key == s3_op.key;

  // lookup of the held key
  logic l3_on_hold;

  assign l3_on_hold = key_on_hold && s3_op.key == hold_key;

  // key that L4 may lock in the next cycle, held back at the arbiter
  logic l3_pending;
  logic [14:0] l3_pending_key;

  always_comb begin
    l3_pending = 1'b0;
    l3_pending_key = s3_op.key;
    case (s3_op.source)
      SOURCE_LINK: begin
        l3_pending = s3_lookup && !l3_lock_found && !l3_on_hold && (!l3_hit || s3_op.body.desc.kind == TYPE_BAR);
      end
      SOURCE_TIMEOUT: begin
        l3_pending = l3_context_valid && l3_tag_hit != '0;
      end
      SOURCE_INSTALL: begin
        l3_pending = !l3_free_found && l3_victim_found;
        l3_pending_key = s3_way[l3_victim_way].key;
      end
      SOURCE_SWEEP: begin
        l3_pending = l3_victim_found;
        l3_pending_key = s3_way[l3_victim_way].key;
      end
      default: begin
        l3_pending = 1'b0;
      end
    endcase
  end

  // L4 state
  context_t s4_context;
  logic s4_context_valid;
  logic s4_k1_context;
  logic [63:0] s4_take;
  logic [63:0] s4_cleared_prefix;
  logic [7:0] s4_cleared_groups;
  logic s4_k1_row;
  logic s4_k1_next;
  logic s4_bit;
  logic s4_hit;
  logic s4_free_found;
  logic [WAYS-1:0] s4_mark;
  logic s4_own_mark;
  logic s4_lock_found;
  logic [LIST_BITS-1:0] s4_lock_id;
  logic s4_lock_replaying;
  logic s4_lock_error;
  logic s4_lock_no_agreement;
  logic s4_k1_lock;
  logic s4_pending;
  logic [14:0] s4_pending_key;
  logic [2:0] s4_class_own;
  logic [2:0] s4_class_kept;
  logic [2:0] s4_class_next;
  logic [2:0] s4_class_moved;
  logic [2:0] s4_class_bar;
  logic [2:0] s4_class_drain;
  logic [3:0] s4_next_slot;
  logic s4_held_any;
  logic s4_lock_flush;
  logic [11:0] s4_high_mask;
  logic [11:0] s4_move_start;
  logic [11:0] s4_next_sn;
  logic [10:0] s4_window;
  logic [9:0] s4_slot;
  logic [2:0] s4_size;
  logic [1:0] s4_class;
  logic s4_on_hold;
  logic s4_k1_victim;

  // A fill or sweep one grant ahead of a hold eviction may evict the hold's key with a job. Its flush entry is taken
  // in the same cycle and is not among the locks that L3 reads, so the hold eviction counts it as a lock of its own.
  logic l3_k1_victim;

  assign l3_k1_victim = s3_op.source == SOURCE_HOLD && s4_valid && s4_target_valid
                        && (s4_op.source == SOURCE_INSTALL || s4_op.source == SOURCE_SWEEP)
                        && s4_context.key == s3_op.key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_op <= s3_op;
    s4_target <= {s3_set, l3_target_way};
    s4_target_valid <= l3_target_valid;
    s4_context <= l3_chosen ? s3_way[l3_target_way] : l3_context;
    s4_context_valid <= l3_context_valid;
    s4_k1_context <= l3_k1_context;
    s4_take <= s3_op.source == SOURCE_TAKE ? l3_row & l3_range : l3_row;
    s4_cleared_prefix <= group_prefix(l3_cleared);
    s4_cleared_groups <= groups_of(l3_cleared);
    s4_row_known <= l3_row_usable;
    s4_row_index <= s3_row_index;
    s4_row_mask <= l3_mask[9:6];
    s4_k1_row <= l3_k1_row;
    s4_k1_next <= l3_k1_next;
    s4_bit <= l3_row[s3_op.body.desc.sn[5:0]];
    s4_hit <= l3_hit;
    s4_free_found <= l3_free_found;
    s4_mark <= l3_mark;
    s4_own_mark <= l3_own_mark[l3_way];
    s4_lock_key_valid <= l3_lock_key_valid;
    s4_lock_found <= l3_lock_found;
    s4_lock_id <= l3_lock_id;
    s4_lock_replaying <= l3_lock_replaying;
    s4_lock_error <= l3_lock_error;
    s4_lock_no_agreement <= l3_lock_no_agreement;
    s4_k1_lock <= l3_k1_lock;
    s4_pending <= l3_pending;
    s4_pending_key <= l3_pending_key;
    s4_class_own <= l3_way_class[l3_way];
    s4_class_kept <= classify(s3_op.body.desc.sn - l4_context.start, s4_high_mask);
    s4_class_next <= classify(s3_op.body.desc.sn - s4_next_sn, s4_high_mask);
    s4_class_moved <= classify(s3_op.body.desc.sn - s4_move_start, s4_high_mask);
    s4_class_bar <= classify(s3_op.body.desc.sn - s4_op.body.desc.sn, s4_high_mask);
    s4_class_drain <= classify(less_low(l4_gap_found ? l4_distance_same : l4_distance_next, l4_drain_low), s4_high_mask);
    s4_next_slot <= (s3_op.body.desc.sn[9:6] + 4'd1) & l3_mask[9:6];
    s4_held_any <= l3_way_held[l3_way];
    s4_high_mask <= l3_high_mask;
    s4_lock_flush <= 32'(l3_lock_id) >= MISS_ENTRIES;
    s4_move_start <= l3_move_start;
    s4_next_sn <= s3_op.body.desc.sn + 12'd1;
    s4_window <= l3_window;
    s4_slot <= l3_slot;
    s4_size <= l3_size;
    s4_class <= class_of(l3_size);
    s4_on_hold <= l3_on_hold;
    s4_k1_victim <= l3_k1_victim;
  end

  assign pending_valid = s4_valid && s4_pending;
  assign pending_key = s4_pending_key;

  // L4 window update and action

  // inputs forwarded from the operation one grant ahead, now in L5
  logic l4_context_valid;
  logic [2:0] l4_class;
  logic [63:0] l4_overlay;
  logic l4_bit;
  logic l4_lock_new;
  logic l4_lock_found;
  logic [LIST_BITS-1:0] l4_lock_id;
  logic l4_lock_replaying;

  // The forward select reaches every bit of the context, so results on the critical path are taken from both
  // candidate contexts in parallel and selected last.
  assign l4_forward = s4_k1_context && context5.valid;
  assign l4_context = l4_forward ? context5.value : s4_context;
  assign l4_context_valid = l4_forward ? context5.valid_after : s4_context_valid;
  // The start left by the operation one grant ahead is one of four candidates, and L3 already classified the
  // distance to each, so the one-cycle loop selects instead of subtracting and comparing.
  always_comb begin
    if (!l4_forward) begin
      l4_class = s4_class_own;
    end else begin
      case (start5_choice)
        START_NEXT: l4_class = s4_class_next;
        START_MOVED: l4_class = s4_class_moved;
        START_BAR: l4_class = s4_class_bar;
        START_DRAIN: l4_class = s4_class_drain;
        default: l4_class = s4_class_kept;
      endcase
    end
  end
  logic l4_overlay_hit;

  assign l4_overlay_hit = bitmap5.valid && (bitmap5.next_row ? s4_k1_next : s4_k1_row);
  assign l4_overlay = l4_overlay_hit ? bitmap5.mask : '0;
  assign l4_bit = l4_overlay[s4_op.body.desc.sn[5:0]] ? bitmap5.set : s4_bit;
  assign l4_lock_new = s4_k1_lock && lock5_set;
  assign l4_lock_found = l4_lock_new || s4_lock_found;
  assign l4_lock_id = l4_lock_new ? lock5_id : s4_lock_id;
  assign l4_lock_replaying = !l4_lock_new && s4_lock_replaying;

  // lookup outcome
  logic l4_lookup;
  logic l4_replay;
  logic l4_data;
  logic l4_bar;
  logic l4_no_reorder;
  logic l4_park;
  logic l4_uncached;
  logic l4_cached;
  logic l4_miss;
  logic l4_on_hold;

  assign l4_lookup = s4_valid && s4_lookup;
  assign l4_replay = s4_op.source == SOURCE_REPLAY;
  assign l4_data = s4_op.body.desc.kind == TYPE_DATA;
  assign l4_bar = s4_op.body.desc.kind == TYPE_BAR;
  assign l4_no_reorder = s4_valid && s4_op.source == SOURCE_LINK && s4_op.body.desc.kind[1];
  assign l4_on_hold = l4_lookup && !l4_replay && s4_on_hold;
  assign l4_park = l4_lookup && !l4_replay && l4_lock_found && !s4_on_hold;
  assign l4_uncached = l4_lookup && l4_replay && l4_lock_found && l4_lock_replaying
                       && (s4_lock_error || s4_lock_no_agreement);
  assign l4_cached = l4_lookup && s4_hit
                     && (l4_replay ? (l4_lock_found && l4_lock_replaying && !s4_lock_error && !s4_lock_no_agreement)
                                   : !l4_lock_found);
  assign l4_miss = l4_lookup && !l4_replay && !l4_lock_found && !s4_hit && !s4_on_hold;

  // window rules
  logic l4_zero;
  logic l4_late;
  logic l4_inside;
  logic l4_held_any;
  logic l4_agreement;
  logic l4_no_agreement;
  logic l4_in_order;
  logic l4_in_window;
  logic l4_move;
  logic l4_late_frame;
  logic l4_duplicate;
  logic l4_hold_request;
  logic l4_need_group;
  logic l4_no_buffer;
  logic l4_hold;
  logic l4_move_flush;
  logic l4_bar_move;
  logic l4_bar_ignored;
  logic l4_bar_flush;
  logic l4_need_flush;
  logic l4_own_flush;
  logic l4_retry;
  logic l4_act;

  assign l4_zero = l4_class[2];
  assign l4_inside = l4_class[1];
  assign l4_late = l4_class[0];
  assign l4_held_any = l4_forward ? held5_any : s4_held_any;
  assign l4_agreement = l4_context.agreement;
  assign l4_no_agreement = l4_cached && l4_data && !l4_agreement;
  assign l4_in_order = l4_cached && l4_data && l4_agreement && l4_zero;
  assign l4_in_window = l4_cached && l4_data && l4_agreement && !l4_zero && l4_inside;
  assign l4_move = l4_cached && l4_data && l4_agreement && !l4_inside && !l4_late;
  assign l4_late_frame = l4_cached && l4_data && l4_agreement && l4_late;
  assign l4_duplicate = l4_in_window && l4_bit;
  assign l4_hold_request = (l4_in_window && !l4_bit) || (l4_move && !l4_held_any);
  assign l4_need_group = l4_hold_request && !l4_context.group_valid;
  assign l4_no_buffer = l4_need_group && !frame_free_valid[s4_class];
  assign l4_hold = l4_hold_request && !l4_no_buffer;
  assign l4_move_flush = l4_move && l4_held_any;
  assign l4_bar_move = l4_cached && l4_bar && l4_agreement && !l4_zero && !l4_late;
  assign l4_bar_ignored = l4_cached && l4_bar && l4_agreement && l4_late;
  assign l4_bar_flush = l4_bar_move && l4_held_any;

  // A row drain takes the held frames after an in-order descriptor, up to the first clear bit of the row it read or
  // the row's end. A window of 64 is one row, so its run goes on from bit 0 up to the descriptor's own position. Only
  // the row's own bits and the write one grant ahead feed the run, so it is ready early in L4. The descriptor drains
  // this run itself, and L5 hands it to the release engine's drain read queue.
  logic [63:0] l4_row;
  logic [63:0] l4_above;
  logic [63:0] l4_gaps;
  logic [63:0] l4_wrap_gaps;
  logic [63:0] l4_run_bits;
  logic l4_gap_found;
  logic [5:0] l4_gap;
  logic [5:0] l4_wrap_gap;
  logic l4_wrap;
  logic [6:0] l4_run_length;
  logic l4_run_found;
  logic [10:0] l4_drain_held;
  logic [5:0] l4_drain_last;
  logic [5:0] l4_drain_low;
  logic l4_row_end;

  // From a row's last position in a larger window, the only run L4 drains is the next row's first frame
  assign l4_row_end = s4_op.body.desc.sn[5:0] == 6'd63 && s4_size != SIZE_64;
  assign l4_row = bitmap5.set ? s4_take | l4_overlay : s4_take & ~l4_overlay;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      l4_above[i] = 6'(i) > s4_op.body.desc.sn[5:0];
    end
  end

  assign l4_gaps = l4_above & ~l4_row;
  assign l4_wrap_gaps = ~l4_above & (~l4_row | (64'd1 << s4_op.body.desc.sn[5:0]));
  assign l4_gap_found = l4_gaps != '0;
  assign l4_gap = lowest_of(l4_gaps);
  assign l4_wrap_gap = lowest_of(l4_wrap_gaps);
  assign l4_wrap = !l4_gap_found && s4_size == SIZE_64;
  assign l4_run_bits = (l4_above & before_first(l4_gaps)) | (l4_wrap ? before_first(l4_wrap_gaps) : '0);

  always_comb begin
    if (l4_gap_found) begin
      l4_run_length = {1'b0, l4_gap} - {1'b0, s4_op.body.desc.sn[5:0]} - 7'd1;
      l4_drain_low = l4_gap;
      l4_drain_start = {s4_op.body.desc.sn[11:6], l4_gap};
      l4_drain_last = l4_gap - 6'd1;
    end else if (l4_wrap) begin
      l4_run_length = 7'd63 - {1'b0, s4_op.body.desc.sn[5:0]} + {1'b0, l4_wrap_gap};
      l4_drain_low = l4_wrap_gap;
      l4_drain_start = {s4_op.body.desc.sn[11:6] + 6'd1, l4_wrap_gap};
      l4_drain_last = l4_wrap_gap - 6'd1;
    end else if (l4_row_end) begin
      l4_run_length = 7'd0;
      l4_drain_low = 6'd1;
      l4_drain_start = {s4_op.body.desc.sn[11:6] + 6'd1, 6'd1};
      l4_drain_last = 6'd0;
    end else begin
      l4_run_length = 7'd63 - {1'b0, s4_op.body.desc.sn[5:0]};
      l4_drain_low = 6'd0;
      l4_drain_start = {s4_op.body.desc.sn[11:6] + 6'd1, 6'd0};
      l4_drain_last = 6'd63;
    end
  end

  // The gap's position comes late in L4, so the decisions below avoid the run length and are checked against it by
  // the assertion. A drain empties the window when the first gap lies at the target position + 1 + held.
  logic [5:0] l4_next_position;
  logic l4_next_bit;
  logic [11:0] l4_target_own;
  logic [11:0] l4_target_ahead;
  logic [11:0] l4_run_target;
  logic l4_empty_own;
  logic l4_empty_ahead;
  logic l4_drain_empty;
  logic [11:0] l4_distance_same;
  logic [11:0] l4_distance_next;

  assign l4_next_position = s4_op.body.desc.sn[5:0] + 6'd1;
  assign l4_next_bit = (l4_overlay_hit && bitmap5.mask[l4_next_position]) ? bitmap5.set : s4_take[l4_next_position];
  assign l4_run_found = l4_next_bit && (s4_op.body.desc.sn[5:0] != 6'd63 || s4_size == SIZE_64);
  assign l4_target_own = 12'(s4_op.body.desc.sn[5:0]) + 12'd1 + 12'(s4_context.held);
  assign l4_target_ahead = 12'(s4_op.body.desc.sn[5:0]) + 12'd1 + 12'(context5.value.held);
  assign l4_run_target = l4_forward ? l4_target_ahead : l4_target_own;

  function automatic logic drain_empties(logic [11:0] target, logic [63:0] gaps, logic [63:0] wrap_gaps,
                                         logic gap_found, logic wraps, logic row_end);
    logic gap_hit;
    logic wrap_hit;
    gap_hit = target[11:6] == 6'd0 && gap_at(gaps, target[5:0]);
    wrap_hit = target[11:6] == 6'd1 && gap_at(wrap_gaps, target[5:0]);
    return gap_hit || (!gap_found && (wraps ? wrap_hit : target == {11'd32, row_end}));
  endfunction

  assign l4_empty_own = drain_empties(l4_target_own, l4_gaps, l4_wrap_gaps, l4_gap_found, s4_size == SIZE_64,
                                      l4_row_end);
  assign l4_empty_ahead = drain_empties(l4_target_ahead, l4_gaps, l4_wrap_gaps, l4_gap_found, s4_size == SIZE_64,
                                        l4_row_end);
  assign l4_drain_empty = l4_forward ? l4_empty_ahead : l4_empty_own;
  assign l4_drain_held = 11'(less_low(l4_gap_found ? l4_run_target : l4_run_target - 12'd64, l4_drain_low));
  assign l4_distance_same = s3_op.body.desc.sn - {s4_op.body.desc.sn[11:6], 6'd0};
  assign l4_distance_next = s3_op.body.desc.sn - {s4_op.body.desc.sn[11:6] + 6'd1, 6'd0};

  drain_run_length: assert property (@(posedge clk) disable iff (!rst_n) s4_valid |->
    l4_run_found == (l4_run_length != 7'd0)
    && l4_drain_held == 11'(l4_context.held - {4'd0, l4_run_length} - {10'd0, l4_row_end})
    && l4_drain_empty == (l4_drain_held == '0)
    && l4_done_empty == (l4_done_held == '0)
    && l4_key_match == (l4_context.key == s4_op.key)
    && less_low(l4_gap_found ? l4_distance_same : l4_distance_next, l4_drain_low)
       == s3_op.body.desc.sn - l4_drain_start);

  // First two bits of every bitmap row, so that a run reaching its row's end can see whether it goes on into the
  // next row in window order, which L4 cannot read. Written with the bitmap at L5, and L4 adds the write in L5.
  logic [63:0] row_first;
  logic [63:0] row_second;
  logic [5:0] l4_next_row_own;
  logic [5:0] l4_next_row_ahead;
  logic [5:0] l4_next_row;
  logic l4_next_first;
  logic l4_next_second;
  logic l4_crossing;
  logic l4_short_cross;

  function automatic logic bit_of(logic [5:0] row, logic [63:0] copies, bitmap_write_t write, int position);
    return (write.valid && write.row == row && write.mask[position]) ? write.set : copies[row];
  endfunction

  assign l4_next_row_own = {s4_context.group | {2'b00, s4_next_slot[3:2]}, s4_next_slot[1:0]};
  assign l4_next_row_ahead = {context5.value.group | {2'b00, s4_next_slot[3:2]}, s4_next_slot[1:0]};
  assign l4_next_row = l4_forward ? l4_next_row_ahead : l4_next_row_own;
  assign l4_next_first = l4_forward ? bit_of(l4_next_row_ahead, row_first, bitmap5, 0)
                                    : bit_of(l4_next_row_own, row_first, bitmap5, 0);
  assign l4_next_second = l4_forward ? bit_of(l4_next_row_ahead, row_second, bitmap5, 1)
                                     : bit_of(l4_next_row_own, row_second, bitmap5, 1);
  assign l4_crossing = !l4_gap_found && !l4_wrap && l4_next_first;
  assign l4_short_cross = l4_row_end && l4_next_first && !l4_next_second;

  // A run that goes on into the next row, or that finds the drain read queue full, is left to the walker. The one
  // exception is a single frame at the first position of the next row, after a descriptor at its row's last
  // position, which swapped pairs from an odd start give every 32 pairs.
  logic l4_drain_room;
  logic l4_in_order_held;
  logic l4_row_drain;
  logic l4_walk_drain;

  assign l4_drain_room = {1'b0, drain_count} + 4'(drain_valid) < 4'(DRAIN_DEPTH);
  assign l4_in_order_held = l4_in_order && l4_held_any;
  assign l4_row_drain = l4_in_order_held && ((l4_run_found && !l4_crossing) || l4_short_cross) && l4_drain_room;
  assign l4_walk_drain = l4_in_order_held && (l4_crossing || l4_run_found) && !l4_row_drain;
  assign l4_need_flush = l4_walk_drain || l4_move_flush || l4_bar_flush;

  // A slot whose drain read is pending must not be written first. Only a frame of the same key can hit one, because
  // a group with pending reads goes to no other key. A hold into the key's group compares the slot's row. A hold
  // that allocates a group takes one clear of every pending read if there is one, and otherwise may take back a
  // group of its own key, so it then compares the key, the row within the frame and the position, without waiting
  // for the group base. A hold into another frame at the same row and position waits as well.
  drain_span_t l4_own_span;
  logic [DRAIN_SPANS:0] l4_span_own;
  logic [DRAIN_SPANS:0] l4_span_ahead;
  logic [DRAIN_SPANS:0] l4_span_key_hit;
  logic [5:0] l4_hold_row_own;
  logic [5:0] l4_hold_row_ahead;
  logic l4_key_busy;
  logic l4_slot_busy;
  logic l4_slot_wait;

  assign l4_own_span = '{valid: drain_valid, key: drain_run.key, row: drain_run.row, first: drain_run.sn[5:0],
                         last: drain_run.last};
  assign l4_hold_row_own = {s4_context.group | {2'b00, s4_slot[9:8]}, s4_slot[7:6]};
  assign l4_hold_row_ahead = {context5.value.group | {2'b00, s4_slot[9:8]}, s4_slot[7:6]};

  always_comb begin
    for (int i = 0; i <= DRAIN_SPANS; i++) begin
      drain_span_t span;
      logic position_hit;
      span = i == DRAIN_SPANS ? l4_own_span : drain_spans[i];
      position_hit = span.valid && in_span(s4_op.body.desc.sn[5:0], span.first, span.last);
      l4_span_own[i] = position_hit && span.row == l4_hold_row_own;
      l4_span_ahead[i] = position_hit && span.row == l4_hold_row_ahead;
      l4_span_key_hit[i] = position_hit && span.key == s4_op.key && span.row[1:0] == s4_slot[7:6];
    end
  end

  assign l4_key_busy = !frame_free_clear[s4_class] && l4_span_key_hit != '0;
  assign l4_slot_busy = l4_forward ? (context5.value.group_valid ? l4_span_ahead != '0 : l4_key_busy)
                                   : (s4_context.group_valid ? l4_span_own != '0 : l4_key_busy);
  assign l4_slot_wait = l4_hold_request && l4_slot_busy;

  // Without a free flush entry, or with its slot still to be read, the descriptor takes no effect and waits parked
  // on a miss entry of its own until one is free, so lookups never need flush credit at grant. A replay that waits
  // stays in its list, whose entry replays it again once no replay is in flight.
  logic l4_lock_flush;

  assign l4_lock_flush = l4_lock_new ? lock5_flush : s4_lock_flush;
  assign l4_own_flush = l4_replay && l4_lock_flush;
  assign l4_retry = (l4_need_flush && !l4_own_flush && !flush_free_valid) || l4_slot_wait;
  assign l4_act = l4_cached && !l4_retry;

  // new context of a processed lookup
  logic l4_start_moved;
  logic [11:0] l4_start;
  logic [3:0] l4_group;
  logic [3:0] l4_frame;
  context_t l4_lookup_context;

  assign l4_start_moved = l4_in_order || l4_no_buffer || l4_move || l4_bar_move;
  assign l4_group = l4_need_group ? frame_free_base[s4_class] : l4_context.group;
  assign l4_frame = l4_group | {2'b00, s4_slot[9:8]};

  logic [2:0] l4_start_choice;

  always_comb begin
    if (l4_row_drain) begin
      l4_start_choice = START_DRAIN;
      l4_start = l4_drain_start;
    end else if (l4_in_order || l4_no_buffer) begin
      l4_start_choice = START_NEXT;
      l4_start = s4_next_sn;
    end else if (l4_move) begin
      l4_start_choice = START_MOVED;
      l4_start = s4_move_start;
    end else if (l4_bar_move) begin
      l4_start_choice = START_BAR;
      l4_start = s4_op.body.desc.sn;
    end else begin
      l4_start_choice = START_KEPT;
      l4_start = l4_context.start;
    end
  end

  always_comb begin
    l4_lookup_context = l4_context;
    l4_lookup_context.start = l4_start;
    l4_lookup_context.dirty = l4_context.dirty || l4_start_moved;
    l4_lookup_context.last_activity = now;
    l4_lookup_context.idle_mark = 1'b0;
    if (l4_hold) begin
      l4_lookup_context.held = l4_context.held + 11'd1;
      l4_lookup_context.group = l4_group;
      l4_lookup_context.group_valid = 1'b1;
    end
    if (l4_row_drain) begin
      l4_lookup_context.held = l4_drain_held;
      l4_lookup_context.group_valid = !l4_drain_empty;
    end
  end

  // jobs and locks started by a lookup
  logic l4_new_flush;
  logic l4_rearm;
  logic l4_transfer;
  logic [LIST_BITS-1:0] l4_flush_list;
  logic [LIST_BITS-1:0] l4_miss_list;

  assign l4_new_flush = l4_act && l4_need_flush && !l4_own_flush;
  assign l4_rearm = l4_act && l4_need_flush && l4_own_flush;
  assign l4_transfer = l4_new_flush && l4_replay;
  assign l4_flush_list = LIST_BITS'(MISS_ENTRIES) + LIST_BITS'(flush_free_entry);
  assign l4_miss_list = LIST_BITS'(miss_free_entry);

  // walker operations
  logic l4_take;
  logic l4_done;
  logic l4_done_evicted;
  logic [10:0] l4_done_held;
  logic l4_done_empty;
  context_t l4_done_context;
  logic [63:0] l4_range;
  logic [63:0] l4_cleared;
  logic [63:0] l4_stops;
  logic [63:0] l4_stop_prefix;
  logic [7:0] l4_stop_groups;
  logic [7:0] l4_stop_below;
  logic [63:0] l4_run;
  logic [63:0] l4_taken;

  assign l4_take = s4_valid && s4_op.source == SOURCE_TAKE;
  assign l4_done = s4_valid && s4_op.source == SOURCE_DONE;
  assign l4_done_evicted = s4_op.body.control.engine.evicted;
  assign l4_done_held = l4_context.held - s4_op.body.control.engine.taken;
  assign l4_done_empty = l4_forward ? context5.value.held == s4_op.body.control.engine.taken
                                    : s4_context.held == s4_op.body.control.engine.taken;
  // a run stops at the first clear bit of its range, counting the bits that the take ahead cleared
  assign l4_range = range_of(s4_op.body.control.engine.first_bit, s4_op.body.control.engine.last_bit);
  assign l4_cleared = bitmap5.set ? '0 : l4_overlay;
  assign l4_stops = l4_cleared & l4_range;
  assign l4_stop_prefix = s4_cleared_prefix | group_prefix(l4_stops);
  assign l4_stop_groups = s4_cleared_groups | groups_of(l4_stops);

  always_comb begin
    l4_stop_below[0] = 1'b0;
    for (int g = 1; g < 8; g++) begin
      l4_stop_below[g] = l4_stop_below[g-1] | l4_stop_groups[g-1];
    end
    for (int i = 0; i < 64; i++) begin
      l4_run[i] = l4_range[i] && !l4_stop_below[i/8] && !l4_stop_prefix[i];
    end
  end

  assign l4_taken = s4_op.body.control.engine.take_run ? l4_run : s4_take & ~l4_cleared;

  always_comb begin
    l4_done_context = l4_context;
    l4_done_context.start = s4_op.body.control.engine.new_start;
    l4_done_context.held = l4_done_held;
    l4_done_context.dirty = 1'b1;
    l4_done_context.group_valid = l4_context.group_valid && !l4_done_empty;
    l4_done_context.idle_mark = l4_context.idle_mark || (s4_own_mark && !l4_forward);
  end

  // Context that an eviction writes back. A hold eviction takes it after forwarding, because lookups of its key may
  // be just ahead of it. The victim of a fill or sweep is never named by a write in flight.
  context_t l4_evicted;
  logic [2:0] l4_evicted_size;

  assign l4_evicted = s4_op.source == SOURCE_HOLD ? l4_context : s4_context;

  // L3 took the window size of a fill or sweep from the way of its tag match, not from the victim, so an eviction
  // takes its range and frame class from the evicted context itself.
  assign l4_evicted_size = l4_evicted.size_code > SIZE_1024 ? SIZE_1024 : l4_evicted.size_code;

  // fill install, victim evicted if needed
  logic l4_install;
  logic l4_victim;
  logic l4_victim_job;
  logic l4_install_go;
  context_t l4_install_context;

  assign l4_install = s4_valid && s4_op.source == SOURCE_INSTALL;
  assign l4_victim = !s4_free_found;
  assign l4_victim_job = l4_evicted.dirty || l4_evicted.held != '0;
  assign l4_install_go = s4_target_valid && (!l4_victim || !l4_victim_job || flush_free_valid);

  always_comb begin
    l4_install_context = '0;
    l4_install_context.key = s4_op.key;
    l4_install_context.start = s4_op.body.control.record_start;
    l4_install_context.size_code = s4_op.body.control.record_size;
    l4_install_context.agreement = 1'b1;
    l4_install_context.last_activity = now;
  end

  // idle sweep
  logic l4_sweep;
  logic l4_sweep_go;

  assign l4_sweep = s4_valid && s4_op.source == SOURCE_SWEEP && s4_target_valid;
  assign l4_sweep_go = l4_sweep && (!l4_victim_job || flush_free_valid);

  // hold eviction, only on a key with no lock
  logic l4_hold_op;
  logic l4_hold_locked;
  logic l4_key_match;
  logic l4_hold_found;
  logic l4_hold_go;
  logic l4_hold_evict;
  logic evict5_job;

  assign l4_hold_op = s4_valid && s4_op.source == SOURCE_HOLD;
  assign l4_hold_locked = l4_lock_found || (s4_k1_victim && evict5_job);
  assign l4_key_match = l4_forward ? context5.value.key == s4_op.key : s4_context.key == s4_op.key;
  assign l4_hold_found = s4_target_valid && l4_context_valid && l4_key_match;
  assign l4_hold_go = l4_hold_op && !l4_hold_locked && (!l4_hold_found || !l4_victim_job || flush_free_valid);
  assign l4_hold_evict = l4_hold_go && l4_hold_found;

  // evictions and timeouts
  logic l4_evict;
  logic l4_evict_job;
  logic l4_timeout_go;

  assign l4_evict = (l4_install && l4_install_go && l4_victim) || l4_sweep_go || l4_hold_evict;
  assign l4_evict_job = l4_evict && l4_victim_job;
  logic l4_timeout_due;

  // A timeout whose key is locked does nothing, and the frame table keeps its group from asking again until a lock
  // has ended.
  assign l4_timeout_due = s4_valid && s4_op.source == SOURCE_TIMEOUT && l4_context_valid && l4_key_match
                          && l4_context.group_valid && l4_context.group == s4_op.body.control.group && l4_held_any
                          && !s4_stale;
  assign l4_timeout_go = l4_timeout_due && !l4_lock_found && flush_free_valid;
  assign timeout_locked = l4_timeout_due && l4_lock_found;
  assign timeout_locked_group = s4_op.body.control.group;

  // L4 changes to the tables

  // park queue
  logic l4_popped_last;
  logic l4_entry_ends;

  assign park_write = l4_lookup;
  assign park_desc = s4_op.body.desc;
  assign park_link = s4_op.link;
  assign park_own_list = l4_lock_id;
  assign park_append = l4_park || l4_miss || (l4_retry && !l4_replay) || (l4_new_flush && l4_move_flush && !l4_replay);
  assign park_append_moved = l4_act && l4_move_flush;
  assign park_pop = (l4_act && l4_replay && !l4_move_flush) || l4_uncached;
  assign park_mark_moved = l4_act && l4_replay && l4_move_flush;
  assign park_rewind = l4_rearm || (l4_retry && l4_replay);
  assign park_transfer = l4_transfer;
  assign park_transfer_list = l4_flush_list;

  assign park_append_new = !l4_park;
  assign park_append_list = (l4_miss || l4_retry) ? l4_miss_list : l4_flush_list;

  assign l4_popped_last = park_pop && list_single[l4_lock_id];
  assign l4_entry_ends = (l4_popped_last && !l4_rearm) || l4_transfer;

  // miss table
  assign miss_allocate = l4_miss || (l4_retry && !l4_replay);
  assign miss_allocate_retry = l4_retry;
  assign miss_allocate_key = s4_op.key;
  assign miss_allocate_context = s4_target;
  assign miss_install_done = l4_install && l4_install_go;
  assign miss_install_fail = l4_install && !l4_install_go;
  assign miss_install_entry = s4_op.body.control.entry;
  assign miss_install_context = s4_target;
  assign miss_retry = l4_retry && l4_replay && !l4_lock_flush;
  assign miss_retry_entry = MISS_BITS'(l4_lock_id);
  assign miss_release = l4_entry_ends && 32'(l4_lock_id) < MISS_ENTRIES;
  assign miss_release_entry = MISS_BITS'(l4_lock_id);

  // flush table
  assign flush_allocate = l4_new_flush || l4_timeout_go || l4_evict_job;
  assign flush_allocate_key = l4_evict_job ? l4_evicted.key : s4_op.key;
  assign flush_allocate_context = s4_target;
  assign flush_allocate_eviction = l4_evict_job;
  assign flush_allocate_group_valid = l4_evicted.group_valid;
  assign flush_allocate_group = l4_evicted.group;
  assign flush_allocate_class = l4_evict_job ? class_of(l4_evicted_size) : s4_class;
  assign flush_rearm = l4_rearm;
  assign flush_rearm_entry = FLUSH_BITS'(l4_lock_id - LIST_BITS'(MISS_ENTRIES));
  assign flush_retry = l4_retry && l4_replay && l4_lock_flush;
  assign flush_retry_entry = FLUSH_BITS'(l4_lock_id - LIST_BITS'(MISS_ENTRIES));
  assign flush_done = l4_done;
  assign flush_done_entry = s4_op.body.control.engine.entry;
  assign flush_done_empty = list_empty[LIST_BITS'(MISS_ENTRIES) + LIST_BITS'(s4_op.body.control.engine.entry)];
  assign flush_release = l4_entry_ends && 32'(l4_lock_id) >= MISS_ENTRIES;
  assign flush_release_entry = FLUSH_BITS'(l4_lock_id - LIST_BITS'(MISS_ENTRIES));

  // frame table
  assign frame_allocate = l4_act && l4_hold && l4_need_group;
  assign frame_allocate_class = s4_class;
  assign frame_allocate_key = s4_op.key;
  assign frame_allocate_size = s4_size;

  always_comb begin
    frame_release = 1'b0;
    frame_release_base = l4_context.group;
    frame_release_class = s4_class;
    frame_restart = 1'b0;
    frame_restart_base = l4_context.group;
    if (l4_done && l4_done_evicted) begin
      frame_release = flush_group_valid[s4_op.body.control.engine.entry];
      frame_release_base = flush_group[s4_op.body.control.engine.entry];
      frame_release_class = flush_group_class[s4_op.body.control.engine.entry];
    end else if (l4_done) begin
      frame_release = l4_context.group_valid && l4_done_empty;
      frame_restart = l4_context.group_valid && !l4_done_empty;
    end else if (l4_row_drain && l4_drain_empty) begin
      frame_release = l4_act;
    end else begin
      frame_restart = l4_act && l4_start_moved && l4_context.group_valid;
    end
  end

  assign frame_disown = l4_evict && l4_evicted.group_valid;
  assign frame_disown_base = l4_evicted.group;

  // L4 results into L5

  // context write
  context_write_t l4_context_write;

  always_comb begin
    l4_context_write.index = s4_target;
    l4_context_write.valid_after = 1'b1;
    if (l4_act) begin
      l4_context_write.valid = 1'b1;
      l4_context_write.value = l4_lookup_context;
    end else if (l4_done && !l4_done_evicted) begin
      l4_context_write.valid = 1'b1;
      l4_context_write.value = l4_done_context;
    end else if (l4_install && l4_install_go) begin
      l4_context_write.valid = 1'b1;
      l4_context_write.value = l4_install_context;
    end else begin
      l4_context_write.valid = l4_sweep_go || l4_hold_evict;
      l4_context_write.value = l4_evicted;
      l4_context_write.valid_after = 1'b0;
    end
  end

  // bitmap write
  bitmap_write_t l4_bitmap_write;
  logic [63:0] l4_position;

  assign l4_position = 64'd1 << s4_op.body.desc.sn[5:0];

  always_comb begin
    l4_bitmap_write.key = s4_op.key;
    l4_bitmap_write.sn_row = s4_op.body.desc.sn[9:6];
    l4_bitmap_write.row_mask = s4_row_mask;
    l4_bitmap_write.row = {l4_frame, s4_slot[7:6]};
    l4_bitmap_write.next_row = 1'b0;
    if (l4_take) begin
      l4_bitmap_write.valid = 1'b1;
      l4_bitmap_write.row = s4_op.body.control.engine.bitmap_row;
      l4_bitmap_write.mask = l4_taken;
      l4_bitmap_write.set = 1'b0;
      l4_bitmap_write.keyed = 1'b0;
    end else if (l4_row_drain) begin
      l4_bitmap_write.valid = l4_act;
      l4_bitmap_write.mask = l4_run_bits | 64'(l4_row_end);
      l4_bitmap_write.set = 1'b0;
      l4_bitmap_write.keyed = 1'b1;
      if (l4_row_end) begin
        l4_bitmap_write.next_row = 1'b1;
        l4_bitmap_write.row = l4_next_row;
        l4_bitmap_write.sn_row = s4_next_slot;
      end
    end else begin
      l4_bitmap_write.valid = l4_act && l4_hold;
      l4_bitmap_write.mask = l4_position;
      l4_bitmap_write.set = 1'b1;
      l4_bitmap_write.keyed = 1'b1;
    end
  end

  // lock set by this operation on its own key
  logic l4_lock_set;
  logic [LIST_BITS-1:0] l4_lock_set_id;

  assign l4_lock_set = l4_miss || l4_retry || l4_new_flush || l4_rearm || l4_timeout_go;

  always_comb begin
    if (l4_rearm || (l4_retry && l4_replay)) begin
      l4_lock_set_id = l4_lock_id;
    end else if (l4_miss || l4_retry) begin
      l4_lock_set_id = l4_miss_list;
    end else begin
      l4_lock_set_id = l4_flush_list;
    end
  end

  // direct release
  logic l4_release;
  logic [3:0] l4_status;
  logic l4_release_context;

  always_comb begin
    l4_release_context = 1'b1;
    if (l4_no_reorder) begin
      l4_status = STATUS_IN_ORDER;
      l4_release_context = 1'b0;
    end else if (l4_on_hold) begin
      l4_status = STATUS_ON_HOLD;
      l4_release_context = 1'b0;
    end else if (l4_uncached) begin
      l4_status = s4_lock_error ? STATUS_FILL_ERROR : STATUS_NO_AGREEMENT;
      l4_release_context = 1'b0;
    end else if (l4_no_agreement) begin
      l4_status = STATUS_NO_AGREEMENT;
    end else if (l4_in_order) begin
      l4_status = STATUS_IN_ORDER;
    end else if (l4_duplicate) begin
      l4_status = STATUS_DUPLICATE;
    end else if (l4_late_frame) begin
      l4_status = STATUS_LATE;
    end else begin
      l4_status = STATUS_NO_BUFFER;
    end
  end

  assign l4_release = l4_no_reorder || (l4_uncached && l4_data) || (l4_on_hold && l4_data)
                      || (l4_act && (l4_no_agreement || l4_in_order || l4_duplicate || l4_late_frame || l4_no_buffer));

  // walker job
  logic l4_job;
  walk_job_t l4_walk_job;

  assign l4_job = l4_new_flush || l4_rearm || l4_timeout_go || l4_evict_job;

  always_comb begin
    l4_walk_job.entry = l4_rearm ? FLUSH_BITS'(l4_lock_id - LIST_BITS'(MISS_ENTRIES)) : flush_free_entry;
    l4_walk_job.context_index = s4_target;
    l4_walk_job.context_entry = l4_lookup_context;
    l4_walk_job.first_sn = l4_context.start;
    l4_walk_job.flush_end = l4_context.start + 12'(s4_window);
    if (l4_evict_job) begin
      l4_walk_job.kind = WALK_EVICTION;
      l4_walk_job.context_entry = l4_evicted;
      l4_walk_job.flush_end = {l4_evicted.start[11:6] + (6'd1 << l4_evicted_size), l4_evicted.start[5:0]};
    end else if (l4_timeout_go) begin
      l4_walk_job.kind = WALK_TIMEOUT;
      l4_walk_job.context_entry = l4_context;
    end else if (l4_walk_drain) begin
      l4_walk_job.kind = WALK_DRAIN;
      l4_walk_job.first_sn = s4_next_sn;
      l4_walk_job.flush_end = s4_next_sn;
    end else if (l4_move_flush) begin
      l4_walk_job.kind = WALK_WINDOW_MOVE;
      l4_walk_job.flush_end = s4_move_start;
    end else begin
      l4_walk_job.kind = WALK_BAR;
      l4_walk_job.flush_end = s4_op.body.desc.sn;
    end
  end

  // events
  logic [11:0] l4_events;

  always_comb begin
    l4_events = '0;
    l4_events[1] = l4_act && l4_hold;
    l4_events[2] = l4_act && l4_duplicate;
    l4_events[3] = l4_act && l4_late_frame;
    l4_events[4] = l4_act && l4_bar_ignored;
    l4_events[5] = l4_act && l4_no_buffer;
    l4_events[6] = l4_miss;
    l4_events[7] = l4_evict;
    l4_events[8] = l4_timeout_go;
    l4_events[10] = (l4_act && l4_no_agreement) || (l4_uncached && l4_data && !s4_lock_error);
    l4_events[11] = l4_act && l4_bar_move;
  end

  // L5 RAM writes and outputs to the release side

  logic accepted;
  logic [FLUSH_BITS-1:0] hold_entry;
  logic l4_hold_written;

  assign l4_hold_written = l4_done && l4_done_evicted && hold_waiting
                           && s4_op.body.control.engine.entry == hold_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context5.valid <= 1'b0;
      context_h1.valid <= 1'b0;
      context_h2.valid <= 1'b0;
      bitmap5.valid <= 1'b0;
      bitmap_h1.valid <= 1'b0;
      bitmap_h2.valid <= 1'b0;
      lock5_set <= 1'b0;
      release5 <= 1'b0;
      direct_valid <= 1'b0;
      slot_write_valid <= 1'b0;
      walk_valid <= 1'b0;
      bitmap_valid <= 1'b0;
      drain_valid <= 1'b0;
      accepted <= 1'b0;
      events <= '0;
      evict5_job <= 1'b0;
      hold_evicted <= 1'b0;
      hold_written <= 1'b0;
    end else begin
      context5 <= l4_context_write;
      context_h1 <= context5;
      context_h2 <= context_h1;
      bitmap5 <= l4_bitmap_write;
      bitmap_h1 <= bitmap5;
      bitmap_h2 <= bitmap_h1;
      lock5_set <= l4_lock_set;
      release5 <= s4_valid && releasing_of(s4_op.source);
      direct_valid <= l4_release;
      slot_write_valid <= l4_act && l4_hold;
      walk_valid <= l4_job;
      bitmap_valid <= l4_take;
      drain_valid <= l4_act && l4_row_drain;
      accepted <= head_take != 3'b000;
      events <= l4_events | {11'd0, accepted};
      evict5_job <= l4_evict_job;
      hold_evicted <= l4_hold_go;
      hold_written <= l4_hold_written;
    end
  end

  // flush entry of the hold's eviction, whose walk done comes after its write responses
  always_ff @(posedge clk) begin
    hold_write_pending <= l4_hold_evict && l4_victim_job;
    if (l4_hold_evict && l4_victim_job) begin
      hold_entry <= flush_free_entry;
    end
  end

  always_ff @(posedge clk) begin
    lock5_id <= l4_lock_set_id;
    lock5_flush <= l4_new_flush || l4_rearm || l4_timeout_go || flush_retry;
    start5_choice <= l4_act ? l4_start_choice : START_KEPT;
    if (l4_done) begin
      held5_any <= !l4_done_empty;
    end else if (l4_row_drain) begin
      held5_any <= !l4_drain_empty;
    end else if (l4_install) begin
      held5_any <= 1'b0;
    end else begin
      held5_any <= l4_held_any || l4_hold;
    end
    direct_desc.reserved <= '0;
    direct_desc.context_index <= l4_release_context ? s4_target : 8'd0;
    direct_desc.status <= l4_status;
    direct_desc.link <= s4_op.link;
    direct_desc.desc <= s4_op.body.desc;
    slot_write_bank <= s4_slot[3:0];
    slot_write_row <= {l4_frame, s4_slot[7:4]};
    slot_write_data.spare <= '0;
    slot_write_data.link <= s4_op.link;
    slot_write_data.flags <= s4_op.body.desc.flags;
    slot_write_data.fragment <= s4_op.body.desc.fragment;
    slot_write_data.length <= s4_op.body.desc.length;
    slot_write_data.handle <= s4_op.body.desc.handle;
    walk_job <= l4_walk_job;
    bitmap_result.entry <= s4_op.body.control.engine.entry;
    bitmap_result.mask <= l4_taken;
    drain_run.context_index <= s4_target;
    drain_run.key <= s4_op.key;
    drain_run.sn <= s4_next_sn;
    drain_run.row <= l4_row_end ? l4_next_row : {l4_frame, s4_slot[7:6]};
    drain_run.last <= l4_drain_last;
  end

  // the first bits of the rows follow the bitmap writes, and start clear like the rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_first <= '0;
      row_second <= '0;
    end else if (bitmap5.valid) begin
      if (bitmap5.mask[0]) begin
        row_first[bitmap5.row] <= bitmap5.set;
      end
      if (bitmap5.mask[1]) begin
        row_second[bitmap5.row] <= bitmap5.set;
      end
    end
  end

  // Frames with drain reads pending, and those of them pending for another key than the one at L4. The frame table
  // gives out neither while a clear group is free, and never the second.
  always_comb begin
    drain_frames = '0;
    drain_frames_other = '0;
    for (int i = 0; i <= DRAIN_SPANS; i++) begin
      logic valid;
      logic [14:0] key;
      logic [3:0] frame;
      valid = i == DRAIN_SPANS ? drain_valid : drain_spans[i].valid;
      key = i == DRAIN_SPANS ? drain_run.key : drain_spans[i].key;
      frame = i == DRAIN_SPANS ? drain_run.row[5:2] : drain_spans[i].row[5:2];
      if (valid) begin
        drain_frames[frame] = 1'b1;
      end
      if (valid && key != s4_op.key) begin
        drain_frames_other[frame] = 1'b1;
      end
    end
  end

  // idle marks of L5, written beside its own write
  logic [WAYS-1:0] mark5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark5 <= '0;
      read5 <= 1'b0;
      read_h1 <= 1'b0;
    end else begin
      mark5 <= s4_valid ? s4_mark : '0;
      read5 <= s4_valid && s4_op.source != SOURCE_TAKE;
      read_h1 <= read5;
    end
  end

  // valid bits change with the way RAM write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else if (context5.valid) begin
      valid_bits[context5.index] <= context5.valid_after;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_write_enable[w] = context5.valid && context5.valid_after && context5.index[1:0] == 2'(w);
      way_write_mark[w] = mark5[w] && !way_write_enable[w];
    end
  end

  assign way_write_addr = context5.index[7:2];
  assign way_write_data = context5.value;

  // The 64 bitmap rows are cleared after reset before the links open, because the RAM keeps its contents.
  logic clearing;
  logic [5:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
      links_open <= 1'b0;
    end else begin
      if (clear_row == 6'd63) begin
        clearing <= 1'b0;
      end
      clear_row <= clear_row + 6'd1;
      links_open <= !clearing;
    end
  end

  assign bitmap_write_enable = clearing || bitmap5.valid;
  assign bitmap_write_addr = clearing ? clear_row : bitmap5.row;
  assign bitmap_write_data = (clearing || !bitmap5.set) ? 64'd0 : bitmap5.mask;
  assign bitmap_write_mask = clearing ? {64{1'b1}} : bitmap5.mask;

  // occupancy

  assign release_in_flight = 3'(s1_valid && releasing_of(s1_op.source)) + 3'(s2_valid && releasing_of(s2_op.source))
                             + 3'(s3_valid && releasing_of(s3_op.source)) + 3'(s4_valid && releasing_of(s4_op.source))
                             + 3'(release5);
  assign lookup_in_flight = 3'(s1_valid && s1_lookup && s1_op.source == SOURCE_LINK)
                            + 3'(s2_valid && s2_lookup && s2_op.source == SOURCE_LINK)
                            + 3'(s3_valid && s3_lookup && s3_op.source == SOURCE_LINK)
                            + 3'(s4_valid && s4_lookup && s4_op.source == SOURCE_LINK);
  assign replays_in_flight = (s1_valid && s1_op.source == SOURCE_REPLAY)
                             || (s2_valid && s2_op.source == SOURCE_REPLAY)
                             || (s3_valid && s3_op.source == SOURCE_REPLAY)
                             || (s4_valid && s4_op.source == SOURCE_REPLAY);

  assign busy = clearing || !links_open || s1_valid || s2_valid || s3_valid || s4_valid || release5 || context5.valid
                || context_h1.valid || context_h2.valid || bitmap5.valid || bitmap_h1.valid || bitmap_h2.valid
                || lock5_set || direct_valid || slot_write_valid || walk_valid || bitmap_valid || drain_valid
                || accepted
                || events != '0 || hold_evicted || hold_written;

  // hold eviction in flight, so that it is requested again only after it has left L4
  assign hold_busy = (s1_valid && s1_op.source == SOURCE_HOLD) || (s2_valid && s2_op.source == SOURCE_HOLD)
                     || (s3_valid && s3_op.source == SOURCE_HOLD) || (s4_valid && s4_op.source == SOURCE_HOLD)
                     || hold_evicted;

  // An idle sweep changes neither the miss table nor the park queue, so their clock gates take this copy of busy
  // without the stages that hold a sweep, and stay shut while the sweeps run through idle.
  assign work_busy = clearing || !links_open || (s1_valid && s1_op.source != SOURCE_SWEEP)
                     || (s2_valid && s2_op.source != SOURCE_SWEEP) || (s3_valid && s3_op.source != SOURCE_SWEEP)
                     || (s4_valid && s4_op.source != SOURCE_SWEEP) || release5 || context5.valid || context_h1.valid
                     || context_h2.valid || bitmap5.valid || bitmap_h1.valid || bitmap_h2.valid || lock5_set
                     || direct_valid || slot_write_valid || walk_valid || bitmap_valid || drain_valid || accepted
                     || events != '0;

endmodule
