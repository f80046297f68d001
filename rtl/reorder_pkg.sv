// Shared types and constants of the reorder engine
package reorder_pkg;

  // descriptor field sizes
  localparam int KEY_BITS = 15;
  localparam int SN_BITS = 12;
  localparam int SN_SPACE = 4096;
  localparam int SET_BITS = 6;
  localparam int WAYS = 4;
  localparam int CTX_BITS = 8;
  localparam int FRAMES = 16;
  localparam int FRAME_BITS = 4;
  localparam int BANKS = 16;
  localparam int BANK_ROW_BITS = 8;
  localparam int BITMAP_ROW_BITS = 6;
  localparam int PARK_ENTRIES = 64;
  localparam int PARK_BITS = 6;
  localparam int FLUSH_ENTRIES = 4;
  localparam int FLUSH_BITS = 2;
  localparam int TICK_BITS = 12;
  localparam int HELD_BITS = 11;
  localparam int SCAN_CHAINS = 8;
  localparam int CORE_CHAINS = 7;

  // release FIFO entries; a build may set the direct entries with RELEASE_DIRECT_DEPTH
`ifdef RELEASE_DIRECT_DEPTH
  localparam int RELEASE_DIRECT_ENTRIES = `RELEASE_DIRECT_DEPTH;
`else
  localparam int RELEASE_DIRECT_ENTRIES = 12;
`endif
  localparam int RELEASE_READ_ENTRIES = 7;

  // AXI identifiers, reads below MISS_ENTRIES from miss entries
  localparam logic [4:0] AXI_ID_RECORD = 5'd30;
  localparam logic [4:0] AXI_ID_SPILL = 5'd31;

  // descriptor types
  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_BAR = 2'd1;
  localparam logic [1:0] TYPE_NO_REORDER = 2'd2;

  // release status codes
  localparam logic [3:0] STATUS_IN_ORDER = 4'd0;
  localparam logic [3:0] STATUS_AFTER_GAP = 4'd1;
  localparam logic [3:0] STATUS_WINDOW_MOVED = 4'd2;
  localparam logic [3:0] STATUS_BAR_FLUSH = 4'd3;
  localparam logic [3:0] STATUS_TIMEOUT_FLUSH = 4'd4;
  localparam logic [3:0] STATUS_EVICTION_FLUSH = 4'd5;
  localparam logic [3:0] STATUS_LATE = 4'd6;
  localparam logic [3:0] STATUS_DUPLICATE = 4'd7;
  localparam logic [3:0] STATUS_NO_AGREEMENT = 4'd8;
  localparam logic [3:0] STATUS_NO_BUFFER = 4'd9;
  localparam logic [3:0] STATUS_FILL_ERROR = 4'd10;
  localparam logic [3:0] STATUS_ON_HOLD = 4'd11;

  // window size codes: W = 64 << code
  localparam logic [2:0] SIZE_64 = 3'd0;
  localparam logic [2:0] SIZE_128 = 3'd1;
  localparam logic [2:0] SIZE_256 = 3'd2;
  localparam logic [2:0] SIZE_512 = 3'd3;
  localparam logic [2:0] SIZE_1024 = 3'd4;

  // link descriptor, 96 bits, station in the low bits
  typedef struct packed {
    logic [8:0] reserved;
    logic [7:0] flags;
    logic [13:0] length;
    logic [31:0] handle;
    logic [1:0] kind;
    logic [3:0] fragment;
    logic [11:0] sn;
    logic [3:0] tid;
    logic [10:0] station;
  } link_desc_t;

  // release descriptor, 128 bits
  typedef struct packed {
    logic [17:0] reserved;
    logic [7:0] context_index;
    logic [3:0] status;
    logic [1:0] link;
    link_desc_t desc;
  } release_desc_t;

  // slot word, 64 bits
  typedef struct packed {
    logic [3:0] spare;
    logic [1:0] link;
    logic [7:0] flags;
    logic [3:0] fragment;
    logic [13:0] length;
    logic [31:0] handle;
  } slot_t;

  // context entry, 64 bits in its way RAM
  typedef struct packed {
    logic idle_mark;
    logic dirty;
    logic [14:0] last_activity;
    logic [10:0] held;
    logic group_valid;
    logic [3:0] group;
    logic agreement;
    logic [2:0] size_code;
    logic [11:0] start;
    logic [14:0] key;
  } context_t;

  // host record, 128 bits at context_base + 16 * key
  typedef struct packed {
    logic [95:0] reserved;
    logic [14:0] key;
    logic agreement;
    logic [0:0] spare;
    logic [2:0] size_code;
    logic [11:0] start;
  } host_record_t;

  // walker job kinds
  localparam logic [2:0] WALK_DRAIN = 3'd0;
  localparam logic [2:0] WALK_WINDOW_MOVE = 3'd1;
  localparam logic [2:0] WALK_BAR = 3'd2;
  localparam logic [2:0] WALK_TIMEOUT = 3'd3;
  localparam logic [2:0] WALK_EVICTION = 3'd4;

  // job handed from L5 to the release engine, with the context as L4 wrote it
  typedef struct packed {
    logic [2:0] kind;
    logic [FLUSH_BITS-1:0] entry;
    logic [7:0] context_index;
    context_t context_entry;
    logic [11:0] first_sn;
    logic [11:0] flush_end;
  } walk_job_t;

  // engine operations that the walker sends through the pipeline
  localparam logic [1:0] OP_BITMAP_TAKE = 2'd0;
  localparam logic [1:0] OP_WALK_DONE = 2'd1;

  typedef struct packed {
    logic [1:0] opcode;
    logic [FLUSH_BITS-1:0] entry;
    logic [7:0] context_index;
    logic [5:0] bitmap_row;
    logic [5:0] first_bit;
    logic [5:0] last_bit;
    logic take_run;
    logic [11:0] new_start;
    logic [10:0] taken;
    logic evicted;
    logic [3:0] group;
    logic [2:0] size_code;
  } engine_op_t;

  typedef struct packed {
    logic [FLUSH_BITS-1:0] entry;
    logic [63:0] mask;
  } bitmap_result_t;

  // run of a row drain, handed from L5 to the drain read queue (frames sn to {sn[11:6], last} of one bitmap row)
  localparam int DRAIN_DEPTH = 4;
  localparam int DRAIN_SPANS = DRAIN_DEPTH + 1;

  typedef struct packed {
    logic [7:0] context_index;
    logic [14:0] key;
    logic [11:0] sn;
    logic [5:0] row;
    logic [5:0] last;
  } drain_run_t;

  // positions of a bitmap row whose drain reads have not been granted yet
  typedef struct packed {
    logic valid;
    logic [14:0] key;
    logic [5:0] row;
    logic [5:0] first;
    logic [5:0] last;
  } drain_span_t;

  function automatic logic [14:0] key_of(link_desc_t d);
    return {d.tid, d.station};
  endfunction

  function automatic logic [5:0] set_of(logic [14:0] key);
    return key[5:0] ^ key[11:6] ^ {3'b000, key[14:12]};
  endfunction

  function automatic logic [10:0] window_size(logic [2:0] code);
    return 11'd64 << code;
  endfunction

  // Reorder timers of 4,096 ticks and more. A timer also counts its epochs: the ticks since its stamp at which bit
  // 11 of the tick count changed, up to 3. An age taken modulo 4,096 is the true age while the count is 0 or 1, and
  // also at 2 when the age's bit 11 is set. The true age is 4,096 ticks or more at 3, and at 2 when bit 11 is clear.
  // A tick is an epoch when the count it brought ends in eleven zeros.
  function automatic logic epoch_of(logic tick, logic [11:0] now);
    return tick && now[10:0] == 11'd0;
  endfunction

  function automatic logic [1:0] epochs_after(logic [1:0] epochs, logic epoch);
    return (epoch && epochs != 2'd3) ? epochs + 2'd1 : epochs;
  endfunction

  function automatic logic age_beyond(logic [1:0] epochs, logic [11:0] age);
    return epochs == 2'd3 || (epochs == 2'd2 && !age[11]);
  endfunction

endpackage
