// Lookup side of the reorder engine: arbiter, context pipeline, miss, flush, park and frame tables
//
// The arbiter grants one operation a cycle into the five-stage context pipeline, whose L4 is the only writer of
// context, bitmap and table state. Misses read the host record over AXI while later hits go on, and descriptors of a
// locked key wait in the park queue and replay in order. The pipeline with the frame table, the miss table and the
// park queue each run on a gated clock, and the pipeline's gate also opens on every timer tick for the reorder timers.
module engine_core
  import reorder_pkg::*;
#(
  parameter int MISS_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic test_mode,

  // link heads
  input  logic [2:0] head_valid,
  input  link_desc_t head_desc [3],
  output logic [2:0] head_take,
  output logic links_open,

  // release side
  output logic direct_valid,
  output release_desc_t direct_desc,
  input  logic [4:0] release_credit,
  output logic slot_write_valid,
  output logic [3:0] slot_write_bank,
  output logic [7:0] slot_write_row,
  output slot_t slot_write_data,
  output logic walk_valid,
  output walk_job_t walk_job,
  input  logic engine_valid,
  input  engine_op_t engine_op,
  output logic engine_grant,
  output logic bitmap_valid,
  output bitmap_result_t bitmap_result,
  output logic drain_valid,
  output drain_run_t drain_run,
  input  logic [2:0] drain_count,
  input  drain_span_t drain_spans [DRAIN_SPANS],

  // host record reads
  output logic read_valid,
  input  logic read_ready,
  output logic [4:0] read_id,
  output logic [39:0] read_addr,
  input  logic fill_valid,
  input  logic [4:0] fill_id,
  input  logic [127:0] fill_data,
  input  logic fill_error,

  // configuration, timer and events
  input  logic [39:0] context_base,
  input  logic [11:0] reorder_timeout,
  input  logic [11:0] idle_timeout,
  input  logic timeout_enable,
  input  logic sweep_enable,
  input  logic tick,
  input  logic [14:0] now,
  input  logic sweep_valid,
  input  logic [5:0] sweep_set,
  output logic sweep_grant,
  output logic sweep_clk,
  output logic [11:0] events,

  // hold command
  input  logic [14:0] hold_key,
  input  logic hold_evicting,
  input  logic hold_waiting,
  input  logic key_on_hold,
  output logic hold_evicted,
  output logic hold_write_pending,
  output logic hold_written
);

  localparam int MISS_BITS = $clog2(MISS_ENTRIES);
  localparam int LISTS = MISS_ENTRIES + FLUSH_ENTRIES;
  localparam int LIST_BITS = $clog2(LISTS);

  // replicated reset registers
  logic pipe_reset_n;
  logic miss_reset_n;
  logic park_reset_n;
  logic frame_reset_n;

  always_ff @(posedge clk) begin
    pipe_reset_n <= rst_n;
    miss_reset_n <= rst_n;
    park_reset_n <= rst_n;
    frame_reset_n <= rst_n;
  end

  // clock gates, each enable including its reset
  logic pipe_busy;
  logic pipe_work_busy;
  logic miss_busy_any;
  logic park_busy;
  logic pipe_enable;
  logic miss_enable;
  logic park_enable;
  logic pipe_clk;
  logic miss_clk;
  logic park_clk;
  logic install_valid;
  logic timeout_valid;
  logic replay_valid;
  logic fill_error_event;
  logic flush_waiting;

  assign pipe_enable = !pipe_reset_n || pipe_busy || head_valid != 3'b000 || engine_valid || install_valid
                       || timeout_valid || replay_valid || sweep_valid || hold_evicting || flush_waiting || tick;
  assign miss_enable = !miss_reset_n || miss_busy_any || pipe_work_busy || fill_valid || fill_error_event;
  assign park_enable = !park_reset_n || park_busy || pipe_work_busy;

  clock_gate pipe_gate (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(test_enable),
    .gated_clk(pipe_clk)
  );

  clock_gate miss_gate (
    .clk(clk),
    .enable(miss_enable),
    .test_enable(test_enable),
    .gated_clk(miss_clk)
  );

  assign sweep_clk = pipe_clk;

  clock_gate park_gate (
    .clk(clk),
    .enable(park_enable),
    .test_enable(test_enable),
    .gated_clk(park_clk)
  );

  // miss table
  logic miss_allocate;
  logic miss_allocate_retry;
  logic [14:0] miss_allocate_key;
  logic [7:0] miss_allocate_context;
  logic miss_install_done;
  logic miss_install_fail;
  logic [MISS_BITS-1:0] miss_install_entry;
  logic [7:0] miss_install_context;
  logic miss_retry;
  logic [MISS_BITS-1:0] miss_retry_entry;
  logic miss_release;
  logic [MISS_BITS-1:0] miss_release_entry;
  logic [MISS_BITS-1:0] miss_free_entry;
  logic [5:0] miss_free_count;
  logic [MISS_ENTRIES-1:0] miss_busy;
  logic [MISS_ENTRIES-1:0] miss_replaying;
  logic [MISS_ENTRIES-1:0] miss_context_valid;
  logic [MISS_ENTRIES-1:0] miss_fill_failed;
  logic [MISS_ENTRIES-1:0] miss_no_agreement;
  logic [14:0] miss_key [MISS_ENTRIES];
  logic [7:0] miss_context [MISS_ENTRIES];
  logic [MISS_BITS-1:0] install_id;
  logic [14:0] install_key;
  logic [11:0] install_start;
  logic [2:0] install_size;
  logic install_grant;
  logic flush_free_valid;
  logic replays_in_flight;

  miss_table #(.MISS_ENTRIES(MISS_ENTRIES)) misses (
    .clk(miss_clk),
    .rst_n(miss_reset_n),
    .allocate(miss_allocate),
    .allocate_retry(miss_allocate_retry),
    .allocate_key(miss_allocate_key),
    .allocate_context(miss_allocate_context),
    .install_done(miss_install_done),
    .install_fail(miss_install_fail),
    .install_entry(miss_install_entry),
    .install_context(miss_install_context),
    .retry(miss_retry),
    .retry_entry(miss_retry_entry),
    .release_entry(miss_release),
    .release_id(miss_release_entry),
    .flush_free_valid(flush_free_valid),
    .replays_in_flight(replays_in_flight),
    .free_entry(miss_free_entry),
    .free_count(miss_free_count),
    .busy(miss_busy),
    .replaying(miss_replaying),
    .context_valid(miss_context_valid),
    .fill_failed(miss_fill_failed),
    .no_agreement(miss_no_agreement),
    .key(miss_key),
    .context_index(miss_context),
    .install_valid(install_valid),
    .install_id(install_id),
    .install_key(install_key),
    .install_start(install_start),
    .install_size(install_size),
    .install_grant(install_grant),
    .context_base(context_base),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_id(read_id),
    .read_addr(read_addr),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_error_event(fill_error_event)
  );

  assign miss_busy_any = miss_busy != '0;

  // flush table
  logic flush_allocate;
  logic [14:0] flush_allocate_key;
  logic [7:0] flush_allocate_context;
  logic flush_allocate_eviction;
  logic flush_allocate_group_valid;
  logic [3:0] flush_allocate_group;
  logic [1:0] flush_allocate_class;
  logic flush_rearm;
  logic [FLUSH_BITS-1:0] flush_rearm_entry;
  logic flush_retry;
  logic [FLUSH_BITS-1:0] flush_retry_entry;
  logic flush_done;
  logic [FLUSH_BITS-1:0] flush_done_entry;
  logic flush_done_empty;
  logic flush_release;
  logic [FLUSH_BITS-1:0] flush_release_entry;
  logic [FLUSH_BITS-1:0] flush_free_entry;
  logic [FLUSH_ENTRIES-1:0] flush_busy;
  logic [FLUSH_ENTRIES-1:0] flush_replaying;
  logic [FLUSH_ENTRIES-1:0] flush_eviction;
  logic [14:0] flush_key [FLUSH_ENTRIES];
  logic [7:0] flush_context [FLUSH_ENTRIES];
  logic [FLUSH_ENTRIES-1:0] flush_group_valid;
  logic [3:0] flush_group [FLUSH_ENTRIES];
  logic [1:0] flush_group_class [FLUSH_ENTRIES];

  flush_table flushes (
    .clk(pipe_clk),
    .rst_n(pipe_reset_n),
    .allocate(flush_allocate),
    .allocate_key(flush_allocate_key),
    .allocate_context(flush_allocate_context),
    .allocate_eviction(flush_allocate_eviction),
    .allocate_group_valid(flush_allocate_group_valid),
    .allocate_group(flush_allocate_group),
    .allocate_class(flush_allocate_class),
    .rearm(flush_rearm),
    .rearm_entry(flush_rearm_entry),
    .retry(flush_retry),
    .retry_entry(flush_retry_entry),
    .replays_in_flight(replays_in_flight),
    .done(flush_done),
    .done_entry(flush_done_entry),
    .done_empty(flush_done_empty),
    .release_entry(flush_release),
    .release_id(flush_release_entry),
    .free_valid(flush_free_valid),
    .free_entry(flush_free_entry),
    .busy(flush_busy),
    .replaying(flush_replaying),
    .any_waiting(flush_waiting),
    .eviction(flush_eviction),
    .key(flush_key),
    .context_index(flush_context),
    .group_valid(flush_group_valid),
    .group(flush_group),
    .group_class(flush_group_class)
  );

  // locks by list: miss entries first, then flush entries
  logic [LISTS-1:0] lock_busy;
  logic [LISTS-1:0] lock_replaying;
  logic [LISTS-1:0] lock_context_valid;
  logic [14:0] lock_key [LISTS];
  logic [7:0] lock_context [LISTS];

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      lock_busy[e] = miss_busy[e];
      lock_replaying[e] = miss_replaying[e];
      lock_context_valid[e] = miss_busy[e] && miss_context_valid[e];
      lock_key[e] = miss_key[e];
      lock_context[e] = miss_context[e];
    end
    for (int f = 0; f < FLUSH_ENTRIES; f++) begin
      lock_busy[MISS_ENTRIES + f] = flush_busy[f];
      lock_replaying[MISS_ENTRIES + f] = flush_replaying[f];
      lock_context_valid[MISS_ENTRIES + f] = flush_busy[f] && !flush_eviction[f];
      lock_key[MISS_ENTRIES + f] = flush_key[f];
      lock_context[MISS_ENTRIES + f] = flush_context[f];
    end
  end

  // park queue and its two RAMs
  logic park_write;
  link_desc_t park_desc;
  logic [1:0] park_link;
  logic park_append;
  logic park_append_new;
  logic [LIST_BITS-1:0] park_append_list;
  logic park_append_moved;
  logic [LIST_BITS-1:0] park_own_list;
  logic park_pop;
  logic park_mark_moved;
  logic park_rewind;
  logic park_transfer;
  logic [LIST_BITS-1:0] park_transfer_list;
  logic [6:0] park_free_count;
  logic [LISTS-1:0] list_empty;
  logic [LISTS-1:0] list_single;
  link_desc_t replay_desc;
  logic [1:0] replay_link;
  logic replay_moved;
  logic replay_grant;
  logic park_read_enable;
  logic [5:0] park_read_addr;
  logic [127:0] park_read_data;
  logic park_ram_write;
  logic [5:0] park_write_addr;
  logic [127:0] park_write_data;

  park_queue #(.LISTS(LISTS)) parking (
    .clk(park_clk),
    .rst_n(park_reset_n),
    .write_valid(park_write),
    .write_desc(park_desc),
    .write_link(park_link),
    .append(park_append),
    .append_new(park_append_new),
    .append_list(park_append_list),
    .append_moved(park_append_moved),
    .own_list(park_own_list),
    .pop(park_pop),
    .mark_moved(park_mark_moved),
    .rewind(park_rewind),
    .transfer(park_transfer),
    .transfer_list(park_transfer_list),
    .free_count(park_free_count),
    .list_empty(list_empty),
    .list_single(list_single),
    .busy(park_busy),
    .replay_phase(lock_replaying),
    .replay_valid(replay_valid),
    .replay_desc(replay_desc),
    .replay_link(replay_link),
    .replay_moved(replay_moved),
    .replay_grant(replay_grant),
    .ram_read_enable(park_read_enable),
    .ram_read_addr(park_read_addr),
    .ram_read_data(park_read_data),
    .ram_write_enable(park_ram_write),
    .ram_write_addr(park_write_addr),
    .ram_write_data(park_write_data)
  );

  twoport_ram park_low (
    .clk(park_clk),
    .test_mode(test_mode),
    .read_enable(park_read_enable),
    .read_addr(park_read_addr),
    .read_data(park_read_data[63:0]),
    .write_enable(park_ram_write),
    .write_addr(park_write_addr),
    .write_data(park_write_data[63:0]),
    .write_mask({64{1'b1}})
  );

  twoport_ram park_high (
    .clk(park_clk),
    .test_mode(test_mode),
    .read_enable(park_read_enable),
    .read_addr(park_read_addr),
    .read_data(park_read_data[127:64]),
    .write_enable(park_ram_write),
    .write_addr(park_write_addr),
    .write_data(park_write_data[127:64]),
    .write_mask({64{1'b1}})
  );

  // frame table
  logic [14:0] frame_lookup_key;
  logic frame_lookup_found;
  logic [3:0] frame_lookup_base;
  logic [2:0] frame_lookup_size;
  logic [2:0] frame_free_valid;
  logic [3:0] frame_free_base [3];
  logic [2:0] frame_free_clear;
  logic frame_allocate;
  logic [1:0] frame_allocate_class;
  logic [14:0] frame_allocate_key;
  logic [2:0] frame_allocate_size;
  logic frame_release;
  logic [3:0] frame_release_base;
  logic [1:0] frame_release_class;
  logic frame_restart;
  logic [3:0] frame_restart_base;
  logic frame_disown;
  logic [3:0] frame_disown_base;
  logic [FRAMES-1:0] drain_frames;
  logic [FRAMES-1:0] drain_frames_other;
  logic [3:0] timeout_group;
  logic [14:0] timeout_key;
  logic timeout_grant;
  logic timeout_locked;
  logic [3:0] timeout_locked_group;

  // The frame table shares the pipeline's clock, since on the free clock its registers were clocked about 115 ps
  // ahead of L4, which writes them (run record Run D).
  frame_table #(
    .LOCKS(LISTS)
  ) frames (
    .clk(pipe_clk),
    .rst_n(frame_reset_n),
    .lookup_key(frame_lookup_key),
    .lookup_found(frame_lookup_found),
    .lookup_base(frame_lookup_base),
    .lookup_size(frame_lookup_size),
    .free_valid(frame_free_valid),
    .free_base(frame_free_base),
    .free_clear(frame_free_clear),
    .allocate(frame_allocate),
    .allocate_class(frame_allocate_class),
    .allocate_key(frame_allocate_key),
    .allocate_size(frame_allocate_size),
    .release_group(frame_release),
    .release_base(frame_release_base),
    .release_class(frame_release_class),
    .reserved(drain_frames),
    .reserved_other(drain_frames_other),
    .restart(frame_restart),
    .restart_base(frame_restart_base),
    .disown(frame_disown),
    .disown_base(frame_disown_base),
    .tick(tick),
    .now(now[11:0]),
    .reorder_timeout(reorder_timeout),
    .timeout_enable(timeout_enable),
    .timeout_valid(timeout_valid),
    .timeout_group(timeout_group),
    .timeout_key(timeout_key),
    .timeout_grant(timeout_grant),
    .lock_busy(lock_busy),
    .timeout_locked(timeout_locked),
    .timeout_locked_group(timeout_locked_group)
  );

  // hold eviction, requested again whenever it has left the pipeline without acting
  logic hold_busy;
  logic hold_valid;
  logic hold_grant;

  assign hold_valid = hold_evicting && !hold_busy;

  // arbiter
  logic [2:0] release_in_flight;
  logic [2:0] lookup_in_flight;
  logic pending_valid;
  logic [14:0] pending_key;

  collision_arbiter #(.LISTS(LISTS)) arbiter (
    .clk(pipe_clk),
    .rst_n(pipe_reset_n),
    .open(links_open),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .engine_valid(engine_valid),
    .install_valid(install_valid),
    .timeout_valid(timeout_valid),
    .replay_valid(replay_valid),
    .hold_valid(hold_valid),
    .sweep_valid(sweep_valid),
    .lock_valid(lock_busy),
    .lock_key(lock_key),
    .pending_valid(pending_valid),
    .pending_key(pending_key),
    .hold_block(hold_evicting || hold_waiting),
    .hold_key(hold_key),
    .release_credit(release_credit),
    .release_in_flight(release_in_flight),
    .lookup_in_flight(lookup_in_flight),
    .miss_free_count(miss_free_count),
    .park_free_count(park_free_count),
    .flush_free_valid(flush_free_valid),
    .head_take(head_take),
    .engine_grant(engine_grant),
    .install_grant(install_grant),
    .timeout_grant(timeout_grant),
    .replay_grant(replay_grant),
    .hold_grant(hold_grant),
    .sweep_grant(sweep_grant)
  );

  // context pipeline and its five RAMs
  logic way_read_enable;
  logic [5:0] way_read_addr;
  logic [63:0] way_read_data [WAYS];
  logic [WAYS-1:0] way_write_enable;
  logic [WAYS-1:0] way_write_mark;
  logic [5:0] way_write_addr;
  logic [63:0] way_write_data;
  logic bitmap_read_enable;
  logic [5:0] bitmap_read_addr;
  logic [63:0] bitmap_read_data;
  logic bitmap_write_enable;
  logic [5:0] bitmap_write_addr;
  logic [63:0] bitmap_write_data;
  logic [63:0] bitmap_write_mask;
  logic [11:0] pipe_events;

  context_pipeline #(.MISS_ENTRIES(MISS_ENTRIES)) pipeline (
    .clk(pipe_clk),
    .rst_n(pipe_reset_n),
    .links_open(links_open),
    .busy(pipe_busy),
    .work_busy(pipe_work_busy),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_take(head_take),
    .engine_op(engine_op),
    .engine_grant(engine_grant),
    .install_id(install_id),
    .install_key(install_key),
    .install_start(install_start),
    .install_size(install_size),
    .install_grant(install_grant),
    .timeout_group(timeout_group),
    .timeout_key(timeout_key),
    .timeout_grant(timeout_grant),
    .replay_desc(replay_desc),
    .replay_link(replay_link),
    .replay_moved(replay_moved),
    .replay_grant(replay_grant),
    .sweep_set(sweep_set),
    .sweep_grant(sweep_grant),
    .hold_grant(hold_grant),
    .hold_key(hold_key),
    .hold_waiting(hold_waiting),
    .key_on_hold(key_on_hold),
    .hold_busy(hold_busy),
    .hold_evicted(hold_evicted),
    .hold_write_pending(hold_write_pending),
    .hold_written(hold_written),
    .release_in_flight(release_in_flight),
    .lookup_in_flight(lookup_in_flight),
    .replays_in_flight(replays_in_flight),
    .pending_valid(pending_valid),
    .pending_key(pending_key),
    .way_read_enable(way_read_enable),
    .way_read_addr(way_read_addr),
    .way_read_data(way_read_data),
    .way_write_enable(way_write_enable),
    .way_write_mark(way_write_mark),
    .way_write_addr(way_write_addr),
    .way_write_data(way_write_data),
    .bitmap_read_enable(bitmap_read_enable),
    .bitmap_read_addr(bitmap_read_addr),
    .bitmap_read_data(bitmap_read_data),
    .bitmap_write_enable(bitmap_write_enable),
    .bitmap_write_addr(bitmap_write_addr),
    .bitmap_write_data(bitmap_write_data),
    .bitmap_write_mask(bitmap_write_mask),
    .frame_lookup_key(frame_lookup_key),
    .frame_lookup_found(frame_lookup_found),
    .frame_lookup_base(frame_lookup_base),
    .frame_lookup_size(frame_lookup_size),
    .frame_free_valid(frame_free_valid),
    .frame_free_base(frame_free_base),
    .frame_free_clear(frame_free_clear),
    .frame_allocate(frame_allocate),
    .frame_allocate_class(frame_allocate_class),
    .frame_allocate_key(frame_allocate_key),
    .frame_allocate_size(frame_allocate_size),
    .frame_release(frame_release),
    .frame_release_base(frame_release_base),
    .frame_release_class(frame_release_class),
    .frame_restart(frame_restart),
    .frame_restart_base(frame_restart_base),
    .frame_disown(frame_disown),
    .frame_disown_base(frame_disown_base),
    .timeout_locked(timeout_locked),
    .timeout_locked_group(timeout_locked_group),
    .lock_busy(lock_busy),
    .lock_replaying(lock_replaying),
    .lock_context_valid(lock_context_valid),
    .lock_key(lock_key),
    .lock_context(lock_context),
    .miss_fill_failed(miss_fill_failed),
    .miss_no_agreement(miss_no_agreement),
    .miss_free_entry(miss_free_entry),
    .miss_allocate(miss_allocate),
    .miss_allocate_retry(miss_allocate_retry),
    .miss_allocate_key(miss_allocate_key),
    .miss_allocate_context(miss_allocate_context),
    .miss_install_done(miss_install_done),
    .miss_install_fail(miss_install_fail),
    .miss_install_entry(miss_install_entry),
    .miss_install_context(miss_install_context),
    .miss_retry(miss_retry),
    .miss_retry_entry(miss_retry_entry),
    .miss_release(miss_release),
    .miss_release_entry(miss_release_entry),
    .flush_free_valid(flush_free_valid),
    .flush_free_entry(flush_free_entry),
    .flush_group_valid(flush_group_valid),
    .flush_group(flush_group),
    .flush_group_class(flush_group_class),
    .flush_allocate(flush_allocate),
    .flush_allocate_key(flush_allocate_key),
    .flush_allocate_context(flush_allocate_context),
    .flush_allocate_eviction(flush_allocate_eviction),
    .flush_allocate_group_valid(flush_allocate_group_valid),
    .flush_allocate_group(flush_allocate_group),
    .flush_allocate_class(flush_allocate_class),
    .flush_rearm(flush_rearm),
    .flush_rearm_entry(flush_rearm_entry),
    .flush_retry(flush_retry),
    .flush_retry_entry(flush_retry_entry),
    .flush_done(flush_done),
    .flush_done_entry(flush_done_entry),
    .flush_done_empty(flush_done_empty),
    .flush_release(flush_release),
    .flush_release_entry(flush_release_entry),
    .list_empty(list_empty),
    .list_single(list_single),
    .park_write(park_write),
    .park_desc(park_desc),
    .park_link(park_link),
    .park_append(park_append),
    .park_append_new(park_append_new),
    .park_append_list(park_append_list),
    .park_append_moved(park_append_moved),
    .park_own_list(park_own_list),
    .park_pop(park_pop),
    .park_mark_moved(park_mark_moved),
    .park_rewind(park_rewind),
    .park_transfer(park_transfer),
    .park_transfer_list(park_transfer_list),
    .direct_valid(direct_valid),
    .direct_desc(direct_desc),
    .slot_write_valid(slot_write_valid),
    .slot_write_bank(slot_write_bank),
    .slot_write_row(slot_write_row),
    .slot_write_data(slot_write_data),
    .walk_valid(walk_valid),
    .walk_job(walk_job),
    .bitmap_valid(bitmap_valid),
    .bitmap_result(bitmap_result),
    .drain_valid(drain_valid),
    .drain_run(drain_run),
    .drain_count(drain_count),
    .drain_spans(drain_spans),
    .drain_frames(drain_frames),
    .drain_frames_other(drain_frames_other),
    .tick(tick),
    .now(now),
    .sweep_enable(sweep_enable),
    .idle_timeout(idle_timeout),
    .events(pipe_events)
  );

  for (genvar w = 0; w < WAYS; w++) begin : ways
    twoport_ram way (
      .clk(pipe_clk),
      .test_mode(test_mode),
      .read_enable(way_read_enable),
      .read_addr(way_read_addr),
      .read_data(way_read_data[w]),
      .write_enable(way_write_enable[w] || way_write_mark[w]),
      .write_addr(way_write_addr),
      .write_data({way_write_data[63] || way_write_mark[w], way_write_data[62:0]}),
      .write_mask({1'b1, {63{!way_write_mark[w]}}})
    );
  end

  twoport_ram bitmaps (
    .clk(pipe_clk),
    .test_mode(test_mode),
    .read_enable(bitmap_read_enable),
    .read_addr(bitmap_read_addr),
    .read_data(bitmap_read_data),
    .write_enable(bitmap_write_enable),
    .write_addr(bitmap_write_addr),
    .write_data(bitmap_write_data),
    .write_mask(bitmap_write_mask)
  );

  assign events = pipe_events | {2'b00, fill_error_event, 9'd0};

  // gated tables change only on an open gate
  miss_change_clocked: assert property (@(posedge clk) disable iff (!rst_n)
    (miss_allocate || miss_install_done || miss_install_fail || miss_retry || miss_release || install_grant
     || fill_valid) |-> miss_enable);

  park_change_clocked: assert property (@(posedge clk) disable iff (!rst_n)
    (park_write || park_append || park_pop || park_mark_moved || park_rewind || park_transfer || replay_grant)
     |-> park_enable);

endmodule
