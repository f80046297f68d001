// Collision arbiter with one grant a cycle over engine operations, replays and the three links
//
// Engine operations come first (walker operations, then fill installs and timeouts), then park replays and the hold
// eviction, then the links in round robin, and a sweep only takes a cycle that nothing else uses. A link head whose
// key is missing, evicting, flushing or being evicted for a hold is held back by comparing it against the registered
// miss, flush and hold keys and the key that L4 may lock in this cycle. A lookup is granted only with room for every
// lookup in flight plus itself, and anything that can release directly only with release credit for every such
// descriptor in flight plus itself.
module collision_arbiter
  import reorder_pkg::*;
#(
  parameter int LISTS = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic open,

  // candidates
  input  logic [2:0] head_valid,
  input  link_desc_t head_desc [3],
  input  logic engine_valid,
  input  logic install_valid,
  input  logic timeout_valid,
  input  logic replay_valid,
  input  logic hold_valid,
  input  logic sweep_valid,

  // keys held back
  input  logic [LISTS-1:0] lock_valid,
  input  logic [14:0] lock_key [LISTS],
  input  logic pending_valid,
  input  logic [14:0] pending_key,
  input  logic hold_block,
  input  logic [14:0] hold_key,

  // room
  input  logic [4:0] release_credit,
  input  logic [2:0] release_in_flight,
  input  logic [2:0] lookup_in_flight,
  input  logic [5:0] miss_free_count,
  input  logic [6:0] park_free_count,
  input  logic flush_free_valid,

  // grants
  output logic [2:0] head_take,
  output logic engine_grant,
  output logic install_grant,
  output logic timeout_grant,
  output logic replay_grant,
  output logic hold_grant,
  output logic sweep_grant
);

  // credit checks, each counting the candidate
  logic release_room;
  logic lookup_room;

  assign release_room = 5'(release_in_flight) < release_credit;
  assign lookup_room = 6'(lookup_in_flight) < miss_free_count && 7'(lookup_in_flight) < park_free_count;

  // collision check
  logic [2:0] collide;
  logic [2:0] eligible;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      collide[k] = (pending_valid && pending_key == key_of(head_desc[k]))
                   || (hold_block && hold_key == key_of(head_desc[k]));
      for (int e = 0; e < LISTS; e++) begin
        if (lock_valid[e] && lock_key[e] == key_of(head_desc[k])) begin
          collide[k] = 1'b1;
        end
      end
      if (head_desc[k].kind[1]) begin
        eligible[k] = head_valid[k] && release_room;
      end else begin
        eligible[k] = head_valid[k] && release_room && lookup_room && !collide[k];
      end
    end
  end

  // fixed priorities
  logic timeout_ready;
  logic replay_ready;
  logic links_turn;

  assign timeout_ready = timeout_valid && flush_free_valid;
  assign replay_ready = replay_valid && release_room;

  assign engine_grant = open && engine_valid;
  assign install_grant = open && !engine_valid && install_valid;
  assign timeout_grant = open && !engine_valid && !install_valid && timeout_ready;
  assign replay_grant = open && !engine_valid && !install_valid && !timeout_ready && replay_ready;
  assign hold_grant = open && !engine_valid && !install_valid && !timeout_ready && !replay_ready && hold_valid;
  assign links_turn = open && !engine_valid && !install_valid && !timeout_ready && !replay_ready && !hold_valid;
  assign sweep_grant = links_turn && eligible == 3'b000 && sweep_valid;

  // round robin over the links, starting after the last one granted
  logic [1:0] last;
  logic [2:0] first_choice;
  logic [2:0] second_choice;

  always_comb begin
    case (last)
      2'd0: begin
        first_choice = 3'b010;
        second_choice = 3'b100;
      end
      2'd1: begin
        first_choice = 3'b100;
        second_choice = 3'b001;
      end
      default: begin
        first_choice = 3'b001;
        second_choice = 3'b010;
      end
    endcase
  end

  always_comb begin
    head_take = '0;
    if (links_turn) begin
      if ((eligible & first_choice) != 3'b000) begin
        head_take = first_choice;
      end else if ((eligible & second_choice) != 3'b000) begin
        head_take = second_choice;
      end else begin
        head_take = eligible & ~(first_choice | second_choice);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd2;
    end else if (head_take[0]) begin
      last <= 2'd0;
    end else if (head_take[1]) begin
      last <= 2'd1;
    end else if (head_take[2]) begin
      last <= 2'd2;
    end
  end

endmodule
