// L4's bitmap rows and next-row bits against a shadow of the bitmap RAM, bound into the top-level testbench

// The bitmap RAM as its write port left it, shared by the write tap in the engine core and the monitor
package next_row_shadow;
  logic [63:0] words [64];
  logic [63:0] written [64];
endpackage

// Bitmap RAM write port in the engine core
// The write is taken at the falling edge, when the pipeline's flops that drive it have settled, and lands in the
// shadow at the next rising edge of the RAM's own clock, as it does in the RAM. The monitor reads the shadow at the
// falling edge only, so the two never touch it at the same edge.
module next_row_write_tap (
  input  logic clk,
  input  logic test_mode,
  input  logic write_enable,
  input  logic [5:0] write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic pending;
  logic [5:0] pending_addr;
  logic [63:0] pending_data;
  logic [63:0] pending_mask;

  initial begin
    pending = 1'b0;
    for (int r = 0; r < 64; r++) begin
      next_row_shadow::written[r] = '0;
      next_row_shadow::words[r] = '0;
    end
  end

  always @(negedge clk) begin
    pending = write_enable === 1'b1 && test_mode !== 1'b1;
    pending_addr = write_addr;
    pending_data = write_data;
    pending_mask = write_mask;
  end

  always @(posedge clk) begin
    if (pending) begin
      next_row_shadow::words[pending_addr] = (next_row_shadow::words[pending_addr] & ~pending_mask)
                                             | (pending_data & pending_mask);
      next_row_shadow::written[pending_addr] = next_row_shadow::written[pending_addr] | pending_mask;
    end
    pending = 1'b0;
  end

endmodule

// L4's bitmap row, its next-row bits and the pipeline's row copies, every cycle once the links are open
module next_row_monitor
  import reorder_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic links_open,
  input  logic clearing,
  input  logic [63:0] row_first,
  input  logic [63:0] row_second,

  // operation in L4
  input  logic s4_valid,
  input  logic take,
  input  logic [14:0] key,
  input  logic [11:0] sn,
  input  logic [5:0] take_row,
  input  logic [5:0] take_first,
  input  logic [5:0] take_last,
  input  logic l4_cached,
  input  logic l4_data,
  input  logic l4_in_order,
  input  logic l4_act,
  input  logic l4_row_drain,
  input  logic l4_row_end,
  input  context_t l4_context,
  input  logic [63:0] l4_row,
  input  logic l4_bit,
  input  logic l4_overlay_hit,
  input  logic l4_next_first,
  input  logic l4_next_second,

  // bitmap write in L5
  input  logic write_valid,
  input  logic write_next_row,
  input  logic [5:0] write_row,
  input  logic [63:0] write_mask,
  input  logic write_set,
  input  logic [14:0] write_key,
  input  logic [3:0] write_sn_row
);

  localparam int REPORTED = 10;

  longint cycles;
  int unsigned failures;
  string first_failure;

  // checks made
  longint row_copies;
  int unsigned lookup_rows;
  int unsigned empty_rows;
  int unsigned unread_only;
  int unsigned take_rows;
  int unsigned next_bits;
  int unsigned overlays;
  int unsigned next_row_rules;

  // events
  int unsigned next_row_drains;
  int unsigned next_row_forwards;

  initial begin
    cycles = 0;
    failures = 0;
    first_failure = "";
    row_copies = 0;
    lookup_rows = 0;
    empty_rows = 0;
    unread_only = 0;
    take_rows = 0;
    next_bits = 0;
    overlays = 0;
    next_row_rules = 0;
    next_row_drains = 0;
    next_row_forwards = 0;
  end

  function automatic void fail(string text);
    string message;
    message = $sformatf("at %0t: %s", $time, text);
    failures++;
    if (first_failure == "") first_failure = message;
    if (failures <= REPORTED) $display("NEXT ROW MONITOR FAIL %s", message);
  endfunction

  // shadow row with the write in L5, the only bitmap write that has not reached the RAM
  function automatic logic [63:0] current(logic [5:0] row);
    logic [63:0] word;
    word = next_row_shadow::words[row];
    if (write_valid && write_row == row) begin
      word = write_set ? word | write_mask : word & ~write_mask;
    end
    return word;
  endfunction

  function automatic bit known(logic [5:0] row);
    return next_row_shadow::written[row] == '1;
  endfunction

  // Row of a slot index in the window, within the frame group of the context.
  function automatic logic [5:0] row_of(logic [3:0] group, logic [3:0] slot_row);
    return {group | {2'b00, slot_row[3:2]}, slot_row[1:0]};
  endfunction

  function automatic logic [3:0] row_mask_of(logic [2:0] size_code);
    logic [2:0] size;
    size = size_code > SIZE_1024 ? SIZE_1024 : size_code;
    return {size >= 3'd4, size >= 3'd3, size >= 3'd2, size >= 3'd1};
  endfunction

  function automatic string lookup_name();
    return $sformatf("key %0d sn %0d", key, sn);
  endfunction

  always @(negedge clk) begin
    logic [3:0] mask;
    logic [5:0] row;
    logic [5:0] next_row;
    logic [63:0] expected;
    logic [63:0] positions;
    logic [63:0] next_word;
    bit lookup;
    string where;
    cycles++;

    if (rst_n && links_open && !clearing) begin

      // row copies
      for (int r = 0; r < 64; r++) begin
        if (!known(6'(r))) begin
          fail($sformatf("bitmap row %0d not written since the start, so the row copies cannot be checked", r));
        end else if (row_first[r] !== next_row_shadow::words[r][0]
                     || row_second[r] !== next_row_shadow::words[r][1]) begin
          fail($sformatf("row copies of row %0d are %b%b, the RAM's bits 1:0 are %b", r, row_second[r],
                         row_first[r], next_row_shadow::words[r][1:0]));
        end
        row_copies++;
      end

      // lookup at L4
      lookup = l4_cached && l4_data;
      if (lookup && l4_context.group_valid) begin
        mask = row_mask_of(l4_context.size_code);
        row = row_of(l4_context.group, sn[9:6] & mask);
        expected = current(row);

        // A window of 64 reads the whole row for its run, which wraps to bit 0, and a larger one reads from its own
        // position up. The whole row is compared, and a report says whether L4 reads the bits that differ.
        positions = mask == 4'd0 ? '1 : ~64'(0) << sn[5:0];
        lookup_rows++;
        if (l4_row !== expected || l4_bit !== expected[sn[5:0]]) begin
          where = "bits at or above its position differ";
          if (((l4_row ^ expected) & positions) == '0) begin
            where = "only bits below its position differ";
            unread_only++;
          end
          fail($sformatf("L4 row of %s (row %0d) is %h with own bit %b, the RAM with the write in L5 gives %h (%s)",
                         lookup_name(), row, l4_row, l4_bit, expected, where));
        end
        if (l4_overlay_hit) begin
          overlays++;
          if (write_row != row) begin
            fail($sformatf("L4 of %s (row %0d) overlays the write in L5 to row %0d%s", lookup_name(), row,
                           write_row, write_next_row ? ", flagged for the next row" : ""));
          end
        end

        // next row in window order
        if (l4_in_order && mask != 4'd0) begin
          next_row = row_of(l4_context.group, (sn[9:6] + 4'd1) & mask);
          next_word = current(next_row);
          next_bits++;
          if ({l4_next_second, l4_next_first} !== next_word[1:0]) begin
            fail($sformatf("next row bits of %s (next row %0d) are %b%b, the RAM with the write in L5 gives %b",
                           lookup_name(), next_row, l4_next_second, l4_next_first, next_word[1:0]));
          end
        end
      end

      // A write flagged for the next row reaches only a lookup of its key whose sequence number lies in that row,
      // whether or not the lookup's context still names a group.
      if (lookup && l4_overlay_hit && write_next_row) begin
        mask = row_mask_of(l4_context.size_code);
        next_row_rules++;
        if (key != write_key || (sn[9:6] & mask) != write_sn_row) begin
          fail($sformatf("L4 of %s (slot row %0d) overlays the next-row write of key %0d for slot row %0d",
                         lookup_name(), sn[9:6] & mask, write_key, write_sn_row));
        end
      end

      // A context without a frame group holds no frame, so its row is clear. This is the lookup right behind a row
      // drain that freed the group, whose row L4 clears with the drain's write.
      if (lookup && !l4_context.group_valid) begin
        empty_rows++;
        if (l4_row != '0 || l4_bit) begin
          fail($sformatf("L4 row of %s is %h with own bit %b, but its context has no frame group", lookup_name(),
                         l4_row, l4_bit));
        end
      end

      // bitmap take at L4, which reads the bits of its range
      if (s4_valid && take) begin
        expected = current(take_row);
        positions = '0;
        for (int i = 0; i < 64; i++) positions[i] = i >= take_first && i <= take_last;
        take_rows++;
        if (((l4_row ^ expected) & positions) != '0) begin
          fail($sformatf("L4 row of the take of row %0d bits %0d to %0d is %h, the RAM with the write in L5 gives %h",
                         take_row, take_first, take_last, l4_row & positions, expected & positions));
        end
        if (l4_overlay_hit && write_row != take_row) begin
          fail($sformatf("L4 of the take of row %0d overlays the write in L5 to row %0d", take_row, write_row));
        end
      end

      // events
      if (l4_act && l4_row_drain && l4_row_end) next_row_drains++;
      if (s4_valid && l4_overlay_hit && write_next_row) begin
        next_row_forwards++;
      end
    end
  end

  final begin
    string summary;
    summary = $sformatf("NEXT ROW MONITOR: %0d cycles, %0d row copies, %0d lookup rows", cycles, row_copies,
                        lookup_rows);
    summary = {summary, $sformatf(", %0d lookup rows without a group, %0d take rows", empty_rows, take_rows)};
    summary = {summary, $sformatf(", %0d next-row bit pairs, %0d overlays checked", next_bits, overlays)};
    summary = {summary, $sformatf(", %0d next-row overlays checked", next_row_rules)};
    summary = {summary, $sformatf("; %0d next-row drains, %0d next-row forwards", next_row_drains,
                                  next_row_forwards)};
    summary = {summary, $sformatf("; %0d mismatches, %0d of them only on bits that L4 does not read", failures,
                                  unread_only)};
    $display("%s", summary);
    if (failures == 0) begin
      $display("NEXT ROW MONITOR PASS");
    end else begin
      $display("NEXT ROW MONITOR FAIL %0d mismatches, first %s", failures, first_failure);
    end
  end

endmodule

bind engine_core next_row_write_tap next_row_write_tap_bound (
  .clk(pipe_clk),
  .test_mode(test_mode),
  .write_enable(bitmap_write_enable),
  .write_addr(bitmap_write_addr),
  .write_data(bitmap_write_data),
  .write_mask(bitmap_write_mask)
);

bind context_pipeline next_row_monitor next_row_monitor_bound (
  .clk(clk),
  .rst_n(rst_n),
  .links_open(links_open),
  .clearing(clearing),
  .row_first(row_first),
  .row_second(row_second),
  .s4_valid(s4_valid),
  .take(s4_op.source == SOURCE_TAKE),
  .key(s4_op.key),
  .sn(s4_op.body.desc.sn),
  .take_row(s4_op.body.control.engine.bitmap_row),
  .take_first(s4_op.body.control.engine.first_bit),
  .take_last(s4_op.body.control.engine.last_bit),
  .l4_cached(l4_cached),
  .l4_data(l4_data),
  .l4_in_order(l4_in_order),
  .l4_act(l4_act),
  .l4_row_drain(l4_row_drain),
  .l4_row_end(l4_row_end),
  .l4_context(l4_context),
  .l4_row(l4_row),
  .l4_bit(l4_bit),
  .l4_overlay_hit(l4_overlay_hit),
  .l4_next_first(l4_next_first),
  .l4_next_second(l4_next_second),
  .write_valid(bitmap5.valid),
  .write_next_row(bitmap5.next_row),
  .write_row(bitmap5.row),
  .write_mask(bitmap5.mask),
  .write_set(bitmap5.set),
  .write_key(bitmap5.key),
  .write_sn_row(bitmap5.sn_row)
);
