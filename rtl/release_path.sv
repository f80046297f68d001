// Release side of the reorder engine with the release and spill engines, the bank crossbar and the slot banks
//
// The release engine reads the slots of row drains from its drain read queue, and one walker in it runs every walker
// drain and flush job, eviction included. The slot reads go through the crossbar, and for an eviction it hands the
// rebuilt descriptors and a closing marker to the spill engine, which owns the AXI writes and sends the job's closing
// operation back through the release engine's operation register.
module release_path
  import reorder_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic test_mode,

  // direct releases from L5
  input  logic direct_valid,
  input  release_desc_t direct_desc,
  output logic [4:0] release_credit,

  // slot writes from L5
  input  logic slot_write_valid,
  input  logic [3:0] slot_write_bank,
  input  logic [7:0] slot_write_row,
  input  slot_t slot_write_data,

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

  // events 12 to 15
  output logic [3:0] events
);

  localparam int SPILL_QUEUE_BITS = 1;

  // slot reads through the crossbar
  logic read_valid;
  logic [3:0] read_bank;
  logic [7:0] read_row;
  logic read_granted;
  slot_t read_data;

  // eviction traffic
  logic spill_push;
  logic spill_marker;
  release_desc_t spill_desc;
  engine_op_t spill_close;
  host_record_t spill_record;
  logic spill_record_write;
  logic spill_pop;
  logic done_request;
  engine_op_t done_op;
  logic done_taken;

  // events
  logic released;
  logic spill_written;
  logic write_error;
  logic record_written;

  release_engine #(
    .DIRECT_DEPTH(RELEASE_DIRECT_ENTRIES),
    .READ_DEPTH(RELEASE_READ_ENTRIES),
    .SPILL_DEPTH(1 << SPILL_QUEUE_BITS)
  ) release_unit (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .direct_valid(direct_valid),
    .direct_desc(direct_desc),
    .release_credit(release_credit),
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
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_granted(read_granted),
    .read_data(read_data),
    .spill_push(spill_push),
    .spill_marker(spill_marker),
    .spill_desc(spill_desc),
    .spill_close(spill_close),
    .spill_record(spill_record),
    .spill_record_write(spill_record_write),
    .spill_pop(spill_pop),
    .done_request(done_request),
    .done_op(done_op),
    .done_taken(done_taken),
    .released(released)
  );

  spill_engine #(.QUEUE_BITS(SPILL_QUEUE_BITS)) spill_unit (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .spill_push(spill_push),
    .spill_marker(spill_marker),
    .spill_desc(spill_desc),
    .spill_close(spill_close),
    .spill_record(spill_record),
    .spill_record_write(spill_record_write),
    .spill_pop(spill_pop),
    .done_request(done_request),
    .done_op(done_op),
    .done_taken(done_taken),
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
    .spill_written(spill_written),
    .write_error(write_error),
    .record_written(record_written)
  );

  bank_crossbar crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .test_mode(test_mode),
    .write_valid(slot_write_valid),
    .write_bank(slot_write_bank),
    .write_row(slot_write_row),
    .write_data(slot_write_data),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_granted(read_granted),
    .read_data(read_data)
  );

  assign events = {record_written, write_error, spill_written, released};

endmodule
