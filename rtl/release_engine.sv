// Release engine with the release FIFO, the drain read queue and the drain and flush walker
//
// Direct releases and slot reads take their place in one order queue when L5 hands them over (a row drain's run
// right behind its in-order descriptor) or when the walker requests a read, and the FIFO head follows that order,
// waiting at a read until its data returns. The drain read queue reads the runs' slots one a cycle ahead of the
// walker. The walker runs one job at a time, taking bitmap bits through engine operations and reading each taken slot
// through the crossbar. An eviction job sends its descriptors and a closing marker to the spill engine instead, once
// every FIFO entry that was there when the job started has been released.
module release_engine
  import reorder_pkg::*;
#(
  parameter int DIRECT_DEPTH = RELEASE_DIRECT_ENTRIES,
  parameter int READ_DEPTH = RELEASE_READ_ENTRIES,
  parameter int SPILL_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // direct releases from L5
  input  logic direct_valid,
  input  release_desc_t direct_desc,
  output logic [4:0] release_credit,

  // walker jobs and engine operations
  input  logic walk_valid,
  input  walk_job_t walk_job,
  output logic engine_valid,
  output engine_op_t engine_op,
  input  logic engine_grant,
  input  logic bitmap_valid,
  input  bitmap_result_t bitmap_result,

  // row drains and the drain reads not yet granted
  input  logic drain_valid,
  input  drain_run_t drain_run,
  output logic [2:0] drain_count,
  output drain_span_t drain_spans [DRAIN_SPANS],

  // release port
  output logic rel_valid,
  input  logic rel_ready,
  output logic [127:0] rel_desc,

  // slot reads through the crossbar
  output logic read_valid,
  output logic [3:0] read_bank,
  output logic [7:0] read_row,
  input  logic read_granted,
  input  slot_t read_data,

  // eviction traffic to the spill engine
  output logic spill_push,
  output logic spill_marker,
  output release_desc_t spill_desc,
  output engine_op_t spill_close,
  output host_record_t spill_record,
  output logic spill_record_write,
  input  logic spill_pop,
  input  logic done_request,
  input  engine_op_t done_op,
  output logic done_taken,

  // event
  output logic released
);

  // The order queue holds at most every direct entry, every read entry and a run for each drain read queue entry.
  localparam int DIRECT_BITS = $clog2(DIRECT_DEPTH);
  localparam int READ_BITS = $clog2(READ_DEPTH);
  localparam int ORDER_BITS = $clog2(DIRECT_DEPTH + READ_DEPTH + DRAIN_DEPTH);
  localparam int ORDER_DEPTH = 1 << ORDER_BITS;
  // The running job holds a flush entry and has left the queue, so the other entries need one place less.
  localparam int JOB_DEPTH = FLUSH_ENTRIES - 1;
  localparam int TAKE_DEPTH = 4;
  localparam int TAG_STAGES = 5;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SETUP,
    WALK_RANGE,
    WALK_RUN,
    WALK_FINISH,
    WALK_CLOSE
  } walk_state_t;

  // reset copy
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // release FIFO state
  // A read entry takes its descriptor fields when the read is requested and its slot word when the data returns.
  // The last read of a run is marked, and ends the run's entry in the order queue.
  typedef struct packed {
    logic last;
    logic [7:0] context_index;
    logic [3:0] status;
    logic [11:0] sn;
    logic [14:0] key;
  } read_fields_t;

  typedef struct packed {
    logic [1:0] link;
    logic [7:0] flags;
    logic [3:0] fragment;
    logic [13:0] length;
    logic [31:0] handle;
  } read_slot_t;

  logic [100:0] direct_memory [DIRECT_DEPTH];
  read_fields_t read_fields [READ_DEPTH];
  read_slot_t read_slots [READ_DEPTH];
  logic [DIRECT_BITS-1:0] direct_write;
  logic [DIRECT_DEPTH-1:0] direct_read;
  logic [READ_BITS-1:0] read_allocate;
  logic [READ_BITS-1:0] read_fill;
  logic [READ_DEPTH-1:0] read_pop;
  logic [READ_BITS:0] read_filled;
  logic [ORDER_DEPTH-1:0] order_reads;
  logic [ORDER_BITS-1:0] order_write;
  logic [ORDER_BITS-1:0] order_read;
  logic [ORDER_BITS:0] order_count;
  logic front_read;
  logic head_valid;
  logic [100:0] head_entry;
  logic [READ_BITS:0] read_reserved;
  logic [3:0] spill_reserved;

  // drain read queue
  // The front run goes on from drain_next once started. A run of a window of 64 may wrap from bit 63 to bit 0 of
  // its row.
  drain_run_t drain_queue [DRAIN_DEPTH];
  logic [1:0] drain_write;
  logic [1:0] drain_read;
  logic drain_started;
  logic [11:0] drain_next;

  // job queue
  walk_job_t job_queue [JOB_DEPTH];
  logic [1:0] job_write;
  logic [1:0] job_read;
  logic [2:0] job_count;

  // walker job and position
  walk_state_t walk_state;
  walk_job_t job;
  logic [10:0] window;
  logic [9:0] window_mask;
  logic [3:0] window_mask_high;
  logic [3:0] range_status;
  logic has_run;
  logic eviction;
  logic [11:0] position;
  logic [10:0] remaining;
  logic run_waiting;
  logic run_stopped;
  logic [10:0] taken;
  logic [10:0] run_count;
  logic [11:0] last_sn;

  // take queue, one entry for each bitmap operation from issue until its mask is scanned
  logic [5:0] meta_base [TAKE_DEPTH];
  logic [5:0] meta_row [TAKE_DEPTH];
  logic meta_run [TAKE_DEPTH];
  logic [5:0] meta_last [TAKE_DEPTH];
  logic [63:0] take_mask [TAKE_DEPTH];
  logic take_empty [TAKE_DEPTH];
  logic [1:0] alloc_pointer;
  logic [1:0] fill_pointer;
  logic [1:0] consume_pointer;
  logic [2:0] take_count;
  logic [2:0] filled_count;

  // scan register and slot read request
  logic [63:0] scan_mask;
  logic scan_busy;
  logic [5:0] scan_base;
  logic [5:0] scan_row;
  logic scan_run;
  logic [11:0] request_sn;
  logic [14:0] request_key;
  logic request_run;
  logic request_drain;
  logic request_fifo;

  // read tags, aligned with the crossbar latency
  logic [TAG_STAGES-1:0] tag_valid;
  logic [11:0] tag_sn [TAG_STAGES];
  logic [TAG_STAGES-1:0] tag_run;
  logic [TAG_STAGES-1:0] tag_fifo;
  logic [TAG_STAGES-1:0] tag_drain;
  slot_t return_slot;

  // clock gate
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = !rst_n
                      || !reset_n
                      || direct_valid
                      || walk_valid
                      || bitmap_valid
                      || drain_valid
                      || done_request
                      || spill_pop
                      || head_valid
                      || released
                      || engine_valid
                      || read_valid
                      || tag_valid != '0
                      || order_count != '0
                      || drain_count != 3'd0
                      || walk_state != WALK_IDLE
                      || job_count != 3'd0;

  clock_gate engine_gate (
    .clk(clk),
    .enable(engine_enable),
    .test_enable(test_enable),
    .gated_clk(engine_clk)
  );

  // eviction descriptor rebuilt from the returned slot
  logic [3:0] walker_status;
  link_desc_t rebuilt;

  assign walker_status = tag_run[TAG_STAGES-1] ? STATUS_AFTER_GAP : range_status;

  always_comb begin
    rebuilt = '0;
    rebuilt.station = job.context_entry.key[10:0];
    rebuilt.tid = job.context_entry.key[14:11];
    rebuilt.sn = tag_sn[TAG_STAGES-1];
    rebuilt.fragment = return_slot.fragment;
    rebuilt.kind = TYPE_DATA;
    rebuilt.handle = return_slot.handle;
    rebuilt.length = return_slot.length;
    rebuilt.flags = return_slot.flags;
  end

  logic read_return;
  read_slot_t returned;
  logic [100:0] direct_entry;

  assign read_return = tag_valid[TAG_STAGES-1] && tag_fifo[TAG_STAGES-1];
  assign returned = '{link: return_slot.link, flags: return_slot.flags, fragment: return_slot.fragment,
                      length: return_slot.length, handle: return_slot.handle};
  assign direct_entry = {direct_desc.context_index, direct_desc.status, direct_desc.link, direct_desc.desc[86:0]};

  // FIFO control
  // The order queue keeps direct entries and reads in release order, a run of reads as one entry. The head takes the
  // front entry's reads one by one up to the one marked last, and waits while the next has no data yet.
  logic pop;
  logic head_free;
  logic order_empty;
  logic bypass;
  logic direct_to_memory;
  logic read_to_head;
  logic direct_to_head;
  logic front_available;
  logic front_done;
  logic front_leaves;
  logic memory_to_head;
  logic order_push_walker;
  logic [1:0] order_pushes;
  logic [100:0] head_candidate;
  logic [100:0] direct_head;
  logic [100:0] read_head;
  read_fields_t front_fields;
  read_slot_t front_slot;
  logic next_written_now;
  logic next_front_read;
  logic [ORDER_BITS:0] order_count_next;

  assign pop = head_valid && rel_ready;
  assign head_free = !head_valid || rel_ready;
  assign order_empty = order_count == '0;
  assign bypass = head_free && order_empty;
  assign direct_to_memory = direct_valid && !bypass;
  assign front_available = !order_empty && (!front_read || read_filled != '0 || read_return);
  assign front_done = !front_read || front_fields.last;
  assign memory_to_head = head_free && front_available;
  assign read_to_head = memory_to_head && front_read;
  assign direct_to_head = memory_to_head && !front_read;
  assign front_leaves = memory_to_head && front_done;

  // front_read always equals the order queue entry at order_read. It is kept a cycle ahead because the source
  // choice steers the wide memory read. Entries written in one cycle go in the order walker read, direct entry, run.
  assign order_pushes = 2'(order_push_walker) + 2'(direct_to_memory) + 2'(drain_valid);
  assign order_count_next = order_count + (ORDER_BITS + 1)'(order_pushes) - (ORDER_BITS + 1)'(front_leaves);
  assign next_written_now = front_leaves ? order_count == (ORDER_BITS + 1)'(1) : order_empty;

  always_comb begin
    if (next_written_now) begin
      next_front_read = order_push_walker || !direct_to_memory;
    end else if (front_leaves) begin
      next_front_read = order_reads[order_read + ORDER_BITS'(1)];
    end else begin
      next_front_read = order_reads[order_read];
    end
  end

  // memory reads with one-hot read pointers
  always_comb begin
    direct_head = '0;
    for (int e = 0; e < DIRECT_DEPTH; e++) begin
      direct_head = direct_head | (direct_memory[e] & {101{direct_read[e]}});
    end
  end

  // A read at the front whose data returns in this cycle goes to the head from the return register.
  always_comb begin
    front_fields = '0;
    front_slot = '0;
    for (int e = 0; e < READ_DEPTH; e++) begin
      front_fields = front_fields | (read_fields[e] & {$bits(read_fields_t){read_pop[e]}});
      front_slot = front_slot | (read_slots[e] & {$bits(read_slot_t){read_pop[e]}});
    end
    if (read_filled == '0) begin
      front_slot = returned;
    end
  end

  // FIFO entry of a read, {context, status, link, descriptor}
  assign read_head = {front_fields.context_index, front_fields.status, front_slot.link, front_slot.flags,
                      front_slot.length, front_slot.handle, TYPE_DATA, front_slot.fragment, front_fields.sn,
                      front_fields.key};

  always_comb begin
    if (!order_empty) begin
      head_candidate = front_read ? read_head : direct_head;
    end else begin
      head_candidate = direct_entry;
    end
  end

  // head register, cleared by rst_n itself as well, so that rel_valid is low from the second core edge with the core
  // reset low
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= front_available || (order_empty && direct_valid);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (head_free) begin
      head_entry <= head_candidate;
    end
  end

  assign rel_valid = head_valid;
  assign rel_desc = {18'd0, head_entry[100:87], 9'd0, head_entry[86:0]};

  // FIFO pointers and credit
  // rel_ready arrives late, so each count steps between values prepared from registers alone. The credit and the
  // read budget count the memory entries only, which are free again once their descriptor is in the head register.
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      direct_write <= '0;
      direct_read <= DIRECT_DEPTH'(1);
      read_fill <= '0;
      read_pop <= READ_DEPTH'(1);
      read_filled <= '0;
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      release_credit <= 5'(DIRECT_DEPTH);
      released <= 1'b0;
    end else begin
      if (direct_to_memory) begin
        direct_write <= direct_write == DIRECT_BITS'(DIRECT_DEPTH - 1) ? '0 : direct_write + DIRECT_BITS'(1);
      end
      if (direct_to_head) begin
        direct_read <= {direct_read[DIRECT_DEPTH-2:0], direct_read[DIRECT_DEPTH-1]};
      end
      if (read_return) begin
        read_fill <= read_fill == READ_BITS'(READ_DEPTH - 1) ? '0 : read_fill + READ_BITS'(1);
      end
      if (read_to_head) begin
        read_pop <= {read_pop[READ_DEPTH-2:0], read_pop[READ_DEPTH-1]};
      end
      case ({read_return, read_to_head})
        2'b10: read_filled <= read_filled + (READ_BITS + 1)'(1);
        2'b01: read_filled <= read_filled - (READ_BITS + 1)'(1);
        default: read_filled <= read_filled;
      endcase
      order_write <= order_write + ORDER_BITS'(order_pushes);
      order_count <= order_count_next;
      if (front_leaves) begin
        order_read <= order_read + ORDER_BITS'(1);
      end
      if (direct_to_memory && !direct_to_head) begin
        release_credit <= release_credit - 5'd1;
      end else if (!direct_to_memory && direct_to_head) begin
        release_credit <= release_credit + 5'd1;
      end
      released <= pop;
    end
  end

  always_ff @(posedge engine_clk) begin
    front_read <= next_front_read;
  end

  order_queue_room: assert property (@(posedge clk) disable iff (!reset_n)
    order_count_next <= (ORDER_BITS + 1)'(ORDER_DEPTH));

  // eviction fence
  // A row drain locks nothing, so an eviction can reach L4 while the key's drained frames still wait in the FIFO.
  // When the walker sets up an eviction it counts the order queue entries and marks the head, and the eviction's
  // reads and closing marker wait until all of them have left on the release port. Later entries do not extend
  // the wait. To keep the release port's ready off the count's paths, the count follows the entries that leave one
  // cycle late, and it counts a direct release of the capture cycle even when that goes straight to the head. The
  // fenced entries are the oldest in the queue, so the count is then held to the queue's own count, which ends the
  // wait once the queue has drained and keeps it at most a cycle longer than an exact count.
  logic fence_capture;
  logic [ORDER_BITS:0] fence_count;
  logic [ORDER_BITS:0] fence_less;
  logic [ORDER_BITS:0] fence_next;
  logic fence_leave;
  logic head_fenced;
  logic fence_wait;

  assign fence_capture = walk_state == WALK_SETUP && job.kind == WALK_EVICTION;
  assign fence_wait = fence_count != '0 || head_fenced;
  assign fence_less = fence_leave && fence_count != '0 ? fence_count - (ORDER_BITS + 1)'(1) : fence_count;
  assign fence_next = fence_less > order_count ? order_count : fence_less;

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      fence_count <= '0;
      fence_leave <= 1'b0;
      head_fenced <= 1'b0;
    end else begin
      fence_leave <= front_leaves;
      if (fence_capture) begin
        fence_count <= order_count + (ORDER_BITS + 1)'(order_push_walker) + (ORDER_BITS + 1)'(direct_valid)
                       + (ORDER_BITS + 1)'(drain_valid);
      end else begin
        fence_count <= fence_next;
      end
      if (head_free) begin
        head_fenced <= (front_available || (order_empty && direct_valid)) && (fence_capture || fence_count != '0);
      end else begin
        head_fenced <= head_fenced || fence_capture;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (order_push_walker) begin
      order_reads[order_write] <= 1'b1;
    end
    if (direct_to_memory) begin
      order_reads[order_write + ORDER_BITS'(order_push_walker)] <= 1'b0;
    end
    if (drain_valid) begin
      order_reads[order_write + ORDER_BITS'(order_push_walker) + ORDER_BITS'(direct_to_memory)] <= 1'b1;
    end
  end

  // FIFO memories, one clock gate per entry
  for (genvar e = 0; e < DIRECT_DEPTH; e++) begin : direct_entry_slot
    logic entry_clk;
    logic [100:0] stored;

    clock_gate gate (
      .clk(clk),
      .enable(!reset_n || (direct_to_memory && direct_write == DIRECT_BITS'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= direct_entry;
    end

    assign direct_memory[e] = stored;
  end

  logic fields_load;
  read_fields_t load_fields;

  for (genvar e = 0; e < READ_DEPTH; e++) begin : read_entry_slot
    logic fields_clk;
    logic slot_clk;
    read_fields_t fields;
    read_slot_t slot;

    clock_gate fields_gate (
      .clk(clk),
      .enable(!reset_n || (fields_load && read_allocate == READ_BITS'(e))),
      .test_enable(test_enable),
      .gated_clk(fields_clk)
    );

    clock_gate slot_gate (
      .clk(clk),
      .enable(!reset_n || (read_return && read_fill == READ_BITS'(e))),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= load_fields;
    end

    always_ff @(posedge slot_clk) begin
      slot <= returned;
    end

    assign read_fields[e] = fields;
    assign read_slots[e] = slot;
  end

  // job queue
  logic job_load;

  assign job_load = walk_state == WALK_IDLE && job_count != 3'd0;

  job_queue_room: assert property (@(posedge clk) disable iff (!reset_n)
    walk_valid |-> job_count < 3'(JOB_DEPTH) || job_load);

  for (genvar e = 0; e < JOB_DEPTH; e++) begin : job_slot
    logic entry_clk;
    walk_job_t stored;

    clock_gate gate (
      .clk(clk),
      .enable(!reset_n || (walk_valid && job_write == 2'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= walk_job;
    end

    assign job_queue[e] = stored;
  end

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      job_write <= '0;
      job_read <= '0;
      job_count <= '0;
    end else begin
      if (walk_valid) begin
        job_write <= job_write == 2'(JOB_DEPTH - 1) ? 2'd0 : job_write + 2'd1;
      end
      if (job_load) begin
        job_read <= job_read == 2'(JOB_DEPTH - 1) ? 2'd0 : job_read + 2'd1;
      end
      job_count <= job_count + 3'(walk_valid) - 3'(job_load);
    end
  end

  // job setup
  // Every held frame lies within one window of first_sn, so a longer range is cut to one window.
  logic [2:0] size_code;
  logic [10:0] job_window;
  logic [9:0] job_window_mask;
  logic [11:0] range_length;
  logic [10:0] range_clamped;

  assign size_code = job.context_entry.size_code > SIZE_1024 ? SIZE_1024 : job.context_entry.size_code;
  assign job_window = window_size(size_code);
  assign job_window_mask = job_window[9:0] - 10'd1;
  assign range_length = job.flush_end - job.first_sn;
  assign range_clamped = range_length >= {1'b0, job_window} ? job_window : range_length[10:0];

  // A context that holds nothing may still name the frame group it had, which by now can belong to another window,
  // so such a job takes no bitmap rows at all.
  logic job_holds;

  assign job_holds = job.context_entry.group_valid && job.context_entry.held != 11'd0;

  // chunk of positions up to the end of the current bitmap row
  logic [9:0] slot;
  logic [3:0] frame;
  logic [5:0] bitmap_row;
  logic [10:0] chunk_sum;
  logic reaches_row_end;
  logic [5:0] last_bit;

  // Windows are multiples of 64, so the low six mask bits are always set and only the upper four are stored.
  // A register for the low bits would hold a constant that synthesis removes, which leaves the netlist
  // comparison without a partner for it.
  assign window_mask = {window_mask_high, 6'b111111};
  assign slot = position[9:0] & window_mask;
  assign frame = job.context_entry.group + {2'b00, slot[9:8]};
  assign bitmap_row = {frame, slot[7:6]};
  assign chunk_sum = {5'd0, position[5:0]} + remaining;
  assign reaches_row_end = chunk_sum[10:6] != 5'd0;
  assign last_bit = reaches_row_end ? 6'd63 : chunk_sum[5:0] - 6'd1;

  // engine operation issue
  // An operation is loaded only while the register is empty, so engine_grant drives nothing but the valid flop.
  logic op_free;
  logic walker_op_free;
  logic range_issue;
  logic run_issue;
  logic take_issue;
  logic close_issue;
  logic marker_push;
  logic [11:0] new_start;
  engine_op_t take_op;
  engine_op_t close_op;

  assign op_free = !engine_valid;
  assign done_taken = op_free && done_request;
  assign walker_op_free = op_free && !done_request && take_count < 3'(TAKE_DEPTH);
  assign range_issue = walk_state == WALK_RANGE && remaining != 11'd0 && walker_op_free;
  assign run_issue = walk_state == WALK_RUN && remaining != 11'd0 && !run_stopped && !run_waiting && walker_op_free;
  assign take_issue = range_issue || run_issue;
  assign close_issue = walk_state == WALK_CLOSE && !eviction && op_free && !done_request;
  assign marker_push = walk_state == WALK_CLOSE && eviction && spill_reserved < 4'(SPILL_DEPTH) && !fence_wait;

  always_comb begin
    if (has_run) begin
      new_start = job.flush_end + {1'b0, run_count};
    end else if (taken != 11'd0) begin
      new_start = last_sn + 12'd1;
    end else begin
      new_start = job.first_sn;
    end
  end

  always_comb begin
    take_op = '0;
    take_op.opcode = OP_BITMAP_TAKE;
    take_op.entry = job.entry;
    take_op.context_index = job.context_index;
    take_op.bitmap_row = bitmap_row;
    take_op.first_bit = slot[5:0];
    take_op.last_bit = last_bit;
    take_op.take_run = walk_state == WALK_RUN;
  end

  always_comb begin
    close_op = '0;
    close_op.opcode = OP_WALK_DONE;
    close_op.entry = job.entry;
    close_op.context_index = job.context_index;
    close_op.new_start = new_start;
    close_op.taken = taken;
    close_op.evicted = eviction;
    close_op.group = job.context_entry.group;
    close_op.size_code = job.context_entry.size_code;
  end

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      engine_valid <= 1'b0;
    end else if (done_taken || take_issue || close_issue) begin
      engine_valid <= 1'b1;
    end else if (engine_grant) begin
      engine_valid <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      engine_op <= '0;
    end else if (done_taken) begin
      engine_op <= done_op;
    end else if (take_issue) begin
      engine_op <= take_op;
    end else if (close_issue) begin
      engine_op <= close_op;
    end
  end

  // walker state
  logic result_accept;
  logic run_result;
  logic run_reached_end;
  logic [63:0] result_mask;
  logic [5:0] result_last;
  logic range_part_end;
  logic walker_drained;
  logic scan_load;
  logic walker_load;

  // A job ends once its own reads have returned. Drain reads of other keys do not hold it up, and a replay of its
  // key that meets a pending drain read of its own slot waits at L4.
  assign range_part_end = walk_state == WALK_RANGE && remaining == 11'd0;
  assign walker_drained = take_count == 3'd0 && !scan_busy && !(read_valid && !request_drain)
                          && (tag_valid & ~tag_drain) == '0;

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (job_load) begin
            walk_state <= WALK_SETUP;
          end
        end
        WALK_SETUP: begin
          walk_state <= WALK_RANGE;
        end
        WALK_RANGE: begin
          if (range_part_end && has_run) begin
            walk_state <= WALK_RUN;
          end else if (range_part_end) begin
            walk_state <= WALK_FINISH;
          end
        end
        WALK_RUN: begin
          if (remaining == 11'd0 || run_stopped) begin
            walk_state <= WALK_FINISH;
          end
        end
        WALK_FINISH: begin
          if (walker_drained) begin
            walk_state <= WALK_CLOSE;
          end
        end
        WALK_CLOSE: begin
          if (close_issue || marker_push) begin
            walk_state <= WALK_IDLE;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge engine_clk) begin
    if (job_load) begin
      job <= job_queue[job_read];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (walk_state == WALK_SETUP) begin
      window <= job_window;
      window_mask_high <= job_window_mask[9:6];
      has_run <= job.kind == WALK_DRAIN || job.kind == WALK_WINDOW_MOVE || job.kind == WALK_BAR;
      eviction <= job.kind == WALK_EVICTION;
      case (job.kind)
        WALK_WINDOW_MOVE: range_status <= STATUS_WINDOW_MOVED;
        WALK_BAR: range_status <= STATUS_BAR_FLUSH;
        WALK_TIMEOUT: range_status <= STATUS_TIMEOUT_FLUSH;
        WALK_EVICTION: range_status <= STATUS_EVICTION_FLUSH;
        default: range_status <= STATUS_AFTER_GAP;
      endcase
    end
  end

  // positions still to take, the range part first and then the run part from flush_end
  always_ff @(posedge engine_clk) begin
    if (walk_state == WALK_SETUP) begin
      position <= job.first_sn;
      remaining <= job_holds ? range_clamped : 11'd0;
    end else if (take_issue) begin
      position <= {position[11:6] + 6'd1, 6'd0};
      remaining <= reaches_row_end ? chunk_sum - 11'd64 : 11'd0;
    end else if (range_part_end) begin
      position <= job.flush_end;
      remaining <= job_holds ? window : 11'd0;
    end
  end

  // run part
  // The run part keeps one operation in flight and goes on while the run fills its row to the end.
  assign result_accept = bitmap_valid && bitmap_result.entry == job.entry;
  assign run_result = result_accept && meta_run[fill_pointer];
  assign result_mask = bitmap_result.mask;
  assign result_last = meta_last[fill_pointer];
  assign run_reached_end = result_mask[result_last];

  always_ff @(posedge engine_clk) begin
    if (walk_state == WALK_SETUP) begin
      run_waiting <= 1'b0;
      run_stopped <= 1'b0;
    end else begin
      if (run_issue) begin
        run_waiting <= 1'b1;
      end else if (run_result) begin
        run_waiting <= 1'b0;
      end
      if (run_result && !run_reached_end) begin
        run_stopped <= 1'b1;
      end
    end
  end

  // take queue
  for (genvar e = 0; e < TAKE_DEPTH; e++) begin : take_slot
    logic meta_clk;
    logic mask_clk;
    logic [5:0] base;
    logic [5:0] row;
    logic run;
    logic [5:0] last;
    logic [63:0] mask;
    logic empty;

    clock_gate meta_gate (
      .clk(clk),
      .enable(!reset_n || (take_issue && alloc_pointer == 2'(e))),
      .test_enable(test_enable),
      .gated_clk(meta_clk)
    );

    clock_gate mask_gate (
      .clk(clk),
      .enable(!reset_n || (result_accept && fill_pointer == 2'(e))),
      .test_enable(test_enable),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge meta_clk) begin
      base <= position[11:6];
      row <= bitmap_row;
      run <= walk_state == WALK_RUN;
      last <= last_bit;
    end

    always_ff @(posedge mask_clk) begin
      mask <= bitmap_result.mask;
      empty <= bitmap_result.mask == 64'd0;
    end

    assign meta_base[e] = base;
    assign meta_row[e] = row;
    assign meta_run[e] = run;
    assign meta_last[e] = last;
    assign take_mask[e] = mask;
    assign take_empty[e] = empty;
  end

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      alloc_pointer <= '0;
      fill_pointer <= '0;
      consume_pointer <= '0;
      take_count <= '0;
      filled_count <= '0;
    end else begin
      alloc_pointer <= alloc_pointer + 2'(take_issue);
      fill_pointer <= fill_pointer + 2'(result_accept);
      consume_pointer <= consume_pointer + 2'(scan_load);
      take_count <= take_count + 3'(take_issue) - 3'(scan_load);
      filled_count <= filled_count + 3'(result_accept) - 3'(scan_load);
    end
  end

  // mask scan, one slot read a cycle
  // The lowest set bit is found as a one-hot group of eight and a one-hot bit within every group, side by side, so
  // the loop from the mask back to itself stays a few gates deep.
  logic [7:0] group_any;
  logic [7:0] group_first;
  logic [63:0] first_in_group;
  logic [63:0] lowest_bit;
  logic [7:0] selected_group_bits;
  logic [5:0] lowest;
  logic budget_ok;
  logic request_free;

  function automatic logic [7:0] first_of_eight(logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i - 1] | bits[i - 1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [2:0] encode_eight(logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | (3'(i) & {3{one_hot[i]}});
    end
    return index;
  endfunction

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |scan_mask[g * 8 +: 8];
      first_in_group[g * 8 +: 8] = first_of_eight(scan_mask[g * 8 +: 8]);
    end
  end

  assign group_first = first_of_eight(group_any);

  always_comb begin
    selected_group_bits = '0;
    for (int g = 0; g < 8; g++) begin
      lowest_bit[g * 8 +: 8] = first_in_group[g * 8 +: 8] & {8{group_first[g]}};
      selected_group_bits = selected_group_bits | lowest_bit[g * 8 +: 8];
    end
  end

  assign lowest = {encode_eight(group_first), encode_eight(selected_group_bits)};
  assign scan_busy = |group_any;

  assign scan_load = !scan_busy && filled_count != 3'd0;
  assign budget_ok = eviction ? spill_reserved < 4'(SPILL_DEPTH) && !fence_wait
                             : read_reserved < (READ_BITS + 1)'(READ_DEPTH);
  assign request_free = !read_valid || read_granted;

  // drain read queue
  // Runs are read one slot a cycle in queue order, ahead of the walker, which reads only while no run is queued. A
  // run that arrives from L5 in the cycle of a walker read enters the order queue behind that read, so read entries
  // fill in the order in which the order queue lists them.
  drain_run_t drain_front;
  logic [11:0] drain_sn;
  logic [5:0] drain_bit;
  logic drain_front_last;
  logic drain_load;

  assign drain_front = drain_queue[drain_read];
  assign drain_sn = drain_started ? drain_next : drain_front.sn;
  assign drain_bit = drain_sn[5:0];
  assign drain_front_last = drain_bit == drain_front.last;
  assign drain_load = drain_count != 3'd0 && request_free && read_reserved < (READ_BITS + 1)'(READ_DEPTH);
  assign walker_load = scan_busy && request_free && budget_ok && drain_count == 3'd0;

  always_ff @(posedge engine_clk) begin
    if (drain_valid) begin
      drain_queue[drain_write] <= drain_run;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      drain_write <= '0;
      drain_read <= '0;
      drain_count <= '0;
      drain_started <= 1'b0;
    end else begin
      drain_write <= drain_write + 2'(drain_valid);
      drain_read <= drain_read + 2'(drain_load && drain_front_last);
      drain_count <= drain_count + 3'(drain_valid) - 3'(drain_load && drain_front_last);
      if (drain_load) begin
        drain_started <= !drain_front_last;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (drain_load) begin
      drain_next <= drain_sn + 12'd1;
    end
  end

  // positions still to be read, for the pipeline's hold check and frame reservation
  always_comb begin
    for (int i = 0; i < DRAIN_DEPTH; i++) begin
      drain_spans[i].valid = {1'b0, 2'(i) - drain_read} < drain_count;
      drain_spans[i].key = drain_queue[i].key;
      drain_spans[i].row = drain_queue[i].row;
      drain_spans[i].first = (2'(i) == drain_read && drain_started) ? drain_next[5:0] : drain_queue[i].sn[5:0];
      drain_spans[i].last = drain_queue[i].last;
    end
    drain_spans[DRAIN_DEPTH].valid = read_valid && request_drain;
    drain_spans[DRAIN_DEPTH].key = request_key;
    drain_spans[DRAIN_DEPTH].row = read_row[7:2];
    drain_spans[DRAIN_DEPTH].first = {read_row[1:0], read_bank};
    drain_spans[DRAIN_DEPTH].last = {read_row[1:0], read_bank};
  end

  // the reads' places in the order queue, a walker read ahead of a run from L5
  assign order_push_walker = walker_load && !eviction;

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      scan_mask <= '0;
    end else if (scan_load) begin
      scan_mask <= take_empty[consume_pointer] ? 64'd0 : take_mask[consume_pointer];
    end else if (walker_load) begin
      scan_mask <= scan_mask & ~lowest_bit;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (scan_load) begin
      scan_base <= meta_base[consume_pointer];
      scan_row <= meta_row[consume_pointer];
      scan_run <= meta_run[consume_pointer];
    end
  end

  // slot read request, held until its bank grants it
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (drain_load || walker_load) begin
      read_valid <= 1'b1;
    end else if (read_granted) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (drain_load) begin
      read_bank <= drain_bit[3:0];
      read_row <= {drain_front.row, drain_bit[5:4]};
      request_sn <= drain_sn;
      request_key <= drain_front.key;
      request_run <= 1'b1;
      request_drain <= 1'b1;
      request_fifo <= 1'b1;
    end else if (walker_load) begin
      read_bank <= lowest[3:0];
      read_row <= {scan_row, lowest[5:4]};
      request_sn <= {scan_base, lowest};
      request_run <= scan_run;
      request_drain <= 1'b0;
      request_fifo <= !eviction;
    end
  end

  // descriptor fields of a read for the FIFO, taken with its request
  assign fields_load = drain_load || (walker_load && !eviction);

  always_comb begin
    if (drain_load) begin
      load_fields.last = drain_front_last;
      load_fields.context_index = drain_front.context_index;
      load_fields.status = STATUS_AFTER_GAP;
      load_fields.sn = drain_sn;
      load_fields.key = drain_front.key;
    end else begin
      load_fields.last = 1'b1;
      load_fields.context_index = job.context_index;
      load_fields.status = scan_run ? STATUS_AFTER_GAP : range_status;
      load_fields.sn = {scan_base, lowest};
      load_fields.key = job.context_entry.key;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      read_allocate <= '0;
    end else if (fields_load) begin
      read_allocate <= read_allocate == READ_BITS'(READ_DEPTH - 1) ? '0 : read_allocate + READ_BITS'(1);
    end
  end

  // tags follow the granted read to its data
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], read_granted};
    end
  end

  always_ff @(posedge engine_clk) begin
    tag_sn[0] <= request_sn;
    tag_run[0] <= request_run;
    tag_fifo[0] <= request_fifo;
    tag_drain[0] <= request_drain;
    for (int s = 1; s < TAG_STAGES; s++) begin
      tag_sn[s] <= tag_sn[s - 1];
      tag_run[s] <= tag_run[s - 1];
      tag_fifo[s] <= tag_fifo[s - 1];
      tag_drain[s] <= tag_drain[s - 1];
    end
    return_slot <= read_data;
  end

  // job counts for the closing operation
  always_ff @(posedge engine_clk) begin
    if (walk_state == WALK_SETUP) begin
      taken <= '0;
      run_count <= '0;
    end else if (read_granted && !request_drain) begin
      taken <= taken + 11'd1;
      run_count <= run_count + 11'(request_run);
      last_sn <= request_sn;
    end
  end

  // FIFO and spill budgets count every read from its request until its entry moves to the head, or for an eviction
  // until the spill engine takes it
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      read_reserved <= '0;
      spill_reserved <= '0;
    end else begin
      if (fields_load && !read_to_head) begin
        read_reserved <= read_reserved + (READ_BITS + 1)'(1);
      end else if (!fields_load && read_to_head) begin
        read_reserved <= read_reserved - (READ_BITS + 1)'(1);
      end
      spill_reserved <= spill_reserved + 4'(walker_load && eviction) + 4'(marker_push) - 4'(spill_pop);
    end
  end

  // eviction traffic
  assign spill_push = (tag_valid[TAG_STAGES-1] && !tag_fifo[TAG_STAGES-1]) || marker_push;
  assign spill_marker = marker_push;
  assign spill_close = close_op;
  assign spill_record_write = job.context_entry.dirty || job.context_entry.held != 11'd0;

  always_comb begin
    spill_desc = '0;
    spill_desc.context_index = job.context_index;
    spill_desc.status = walker_status;
    spill_desc.link = return_slot.link;
    spill_desc.desc = rebuilt;
  end

  always_comb begin
    spill_record = '0;
    spill_record.key = job.context_entry.key;
    spill_record.agreement = job.context_entry.agreement;
    spill_record.size_code = job.context_entry.size_code;
    spill_record.start = new_start;
  end

endmodule
