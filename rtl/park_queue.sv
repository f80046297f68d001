// Park queue of 64 parked descriptors, kept as one linked list per miss or flush entry, and their replay
//
// Descriptors live in two two-port RAMs side by side, and the links, heads, tails and replay pointers in flops. L4
// writes every lookup into the free slot and links it only when the lookup parks, so the RAM write needs no late
// decision. A descriptor is appended either to the list of the lock it found or as the first of a new list.
module park_queue
  import reorder_pkg::*;
#(
  parameter int LISTS = 20,
  localparam int LIST_BITS = $clog2(LISTS)
) (
  input  logic clk,
  input  logic rst_n,

  // descriptor at L4, written into the free slot
  input  logic write_valid,
  input  link_desc_t write_desc,
  input  logic [1:0] write_link,

  // L4 list changes
  input  logic append,
  input  logic append_new,
  input  logic [LIST_BITS-1:0] append_list,
  input  logic append_moved,
  input  logic [LIST_BITS-1:0] own_list,
  input  logic pop,
  input  logic mark_moved,
  input  logic rewind,
  input  logic transfer,
  input  logic [LIST_BITS-1:0] transfer_list,

  // state
  output logic [6:0] free_count,
  output logic [LISTS-1:0] list_empty,
  output logic [LISTS-1:0] list_single,
  output logic busy,

  // replays
  input  logic [LISTS-1:0] replay_phase,
  output logic replay_valid,
  output link_desc_t replay_desc,
  output logic [1:0] replay_link,
  output logic replay_moved,
  input  logic replay_grant,

  // descriptor RAMs
  output logic ram_read_enable,
  output logic [5:0] ram_read_addr,
  input  logic [127:0] ram_read_data,
  output logic ram_write_enable,
  output logic [5:0] ram_write_addr,
  output logic [127:0] ram_write_data
);

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_FETCH,
    REPLAY_READY
  } replay_state_t;

  // slots and lists
  logic [PARK_ENTRIES-1:0] used;
  logic [PARK_ENTRIES-1:0] moved;
  logic [5:0] next [PARK_ENTRIES];
  logic [5:0] head [LISTS];
  logic [5:0] tail [LISTS];
  logic [5:0] pointer [LISTS];
  logic [LISTS-1:0] nonempty;
  logic [LISTS-1:0] pointer_valid;

  // replay engine
  replay_state_t replay_state;
  logic [LIST_BITS-1:0] current;
  logic [5:0] replay_slot;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      list_empty[l] = !nonempty[l];
      list_single[l] = nonempty[l] && head[l] == tail[l];
    end
  end

  // free slot
  logic free_any;
  logic [5:0] free_slot;

  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    for (int s = PARK_ENTRIES - 1; s >= 0; s--) begin
      if (!used[s]) begin
        free_any = 1'b1;
        free_slot = 6'(s);
      end
    end
  end

  assign ram_write_enable = write_valid && free_any;
  assign ram_write_addr = free_slot;
  assign ram_write_data = {39'd0, write_link, write_desc[86:0]};

  // own list after the pop
  logic [5:0] own_head;
  logic [5:0] own_tail;
  logic [5:0] after_head;
  logic after_nonempty;

  assign own_head = head[own_list];
  assign own_tail = tail[own_list];
  assign after_head = pop ? next[own_head] : own_head;
  assign after_nonempty = nonempty[own_list] && !(pop && own_head == own_tail);

  // appends to the own list or as the first entry of a new one
  logic append_own;
  logic append_first;

  assign append_own = append && !append_new;
  assign append_first = append && append_new;

  // replay issue
  logic advance;
  logic advance_last;

  assign advance = replay_grant && replay_state == REPLAY_READY;
  assign advance_last = replay_slot == tail[current];

  // list heads, tails and replay pointers
  // A slot is freed when its replay is processed at L4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty <= '0;
      pointer_valid <= '0;
    end else begin
      for (int l = 0; l < LISTS; l++) begin
        if (transfer && own_list == LIST_BITS'(l)) begin
          nonempty[l] <= 1'b0;
          pointer_valid[l] <= 1'b0;
        end else if (transfer && transfer_list == LIST_BITS'(l)) begin
          nonempty[l] <= after_nonempty;
          pointer_valid[l] <= after_nonempty;
        end else if (rewind && own_list == LIST_BITS'(l)) begin
          nonempty[l] <= after_nonempty;
          pointer_valid[l] <= after_nonempty;
        end else if (pop && own_list == LIST_BITS'(l)) begin
          nonempty[l] <= after_nonempty;
          if (advance && current == LIST_BITS'(l) && advance_last) begin
            pointer_valid[l] <= 1'b0;
          end
        end else if ((append_own && own_list == LIST_BITS'(l)) || (append_first && append_list == LIST_BITS'(l))) begin
          nonempty[l] <= 1'b1;
          pointer_valid[l] <= 1'b1;
        end else if (advance && current == LIST_BITS'(l) && advance_last) begin
          pointer_valid[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LISTS; l++) begin
      if (transfer && transfer_list == LIST_BITS'(l)) begin
        head[l] <= after_head;
        tail[l] <= own_tail;
        pointer[l] <= after_head;
      end else if (rewind && own_list == LIST_BITS'(l)) begin
        head[l] <= after_head;
        pointer[l] <= after_head;
      end else if (append_first && append_list == LIST_BITS'(l)) begin
        head[l] <= free_slot;
        tail[l] <= free_slot;
        pointer[l] <= free_slot;
      end else begin
        if (pop && own_list == LIST_BITS'(l)) begin
          head[l] <= after_head;
        end
        if (append_own && own_list == LIST_BITS'(l)) begin
          tail[l] <= free_slot;
          if (!nonempty[l]) begin
            head[l] <= free_slot;
          end
        end
        if (advance && current == LIST_BITS'(l)) begin
          pointer[l] <= (advance_last && append_own && own_list == LIST_BITS'(l)) ? free_slot : next[replay_slot];
        end else if (append_own && own_list == LIST_BITS'(l) && !pointer_valid[l]) begin
          pointer[l] <= free_slot;
        end
      end
    end
  end

  // slot links and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      moved <= '0;
    end else begin
      for (int s = 0; s < PARK_ENTRIES; s++) begin
        if (append && free_slot == 6'(s)) begin
          used[s] <= 1'b1;
          moved[s] <= append_moved;
        end else if (pop && own_head == 6'(s)) begin
          used[s] <= 1'b0;
          moved[s] <= 1'b0;
        end else if (mark_moved && own_head == 6'(s)) begin
          moved[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PARK_ENTRIES; s++) begin
      if (append_own && nonempty[own_list] && own_tail == 6'(s)) begin
        next[s] <= free_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(PARK_ENTRIES);
    end else begin
      free_count <= free_count + 7'(pop) - 7'(append);
    end
  end

  // Replays of one list at a time. The engine keeps reading its slot while it waits for the grant, so the RAM output
  // never has to hold, and it drops the list as soon as the list leaves the replay phase. An entry that locks its key
  // again rewinds its replay pointer to the head of its list, so replays still in flight stay parked and are issued
  // again in order.
  logic pick_valid;
  logic [LIST_BITS-1:0] pick;

  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int l = LISTS - 1; l >= 0; l--) begin
      if (replay_phase[l] && pointer_valid[l]) begin
        pick_valid = 1'b1;
        pick = LIST_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_state <= REPLAY_IDLE;
    end else begin
      case (replay_state)
        REPLAY_IDLE: begin
          if (pick_valid) begin
            replay_state <= REPLAY_FETCH;
          end
        end
        REPLAY_FETCH: begin
          if (replay_phase[current] && pointer_valid[current]) begin
            replay_state <= REPLAY_READY;
          end else begin
            replay_state <= REPLAY_IDLE;
          end
        end
        default: begin
          if (!replay_phase[current]) begin
            replay_state <= REPLAY_IDLE;
          end else if (advance) begin
            replay_state <= REPLAY_FETCH;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (replay_state == REPLAY_IDLE) begin
      current <= pick;
    end
    if (replay_state == REPLAY_FETCH) begin
      replay_slot <= pointer[current];
      replay_moved <= moved[pointer[current]];
    end
  end

  assign ram_read_enable = replay_state != REPLAY_IDLE;
  assign ram_read_addr = replay_state == REPLAY_FETCH ? pointer[current] : replay_slot;
  assign replay_valid = replay_state == REPLAY_READY && replay_phase[current];
  assign replay_desc = {9'd0, ram_read_data[86:0]};
  assign replay_link = ram_read_data[88:87];

  assign busy = |used || replay_state != REPLAY_IDLE;

endmodule
