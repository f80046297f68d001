#!/usr/bin/env python3
"""Copies of the RTL files with one fault for the directed runs

Usage: directed_fault.py FAULT RTL_DIR OUT_DIR

FAULT is one of:
  age    idle ages taken modulo 4,096, from the low 12 bits of the 15-bit age, without the saturation
  mark   no read of a set writes an idle mark, so a stamp's wrap at 32,768 ticks shortens the age
  quiet  a set unread for two epochs is read by its stamps alone
  flags  a set's epoch flags advance in every cycle, not at each epoch
  unmark a lookup keeps its context's idle mark
  own    a walker step takes no mark of its own when the operation ahead targets its way, even one that writes
         nothing but the mark
  reset  port valid and ready flops cleared only by their unit's reset copy
  timer  reorder timers due at now - stamp >= REORDER_TIMEOUT, without the epoch counts
  epoch  bit 0 of a frame group's next epoch count held at 0, so the count never advances
  bar    a lookup marks its context dirty on a window move only if it is both a data window move and a BAR, which
         no lookup is, so a BAR that moves a clean window with nothing held leaves it clean
  lock   L4 never reports a timeout that finds its key locked, so a due group asks again at every tick while the lock
         lasts

The script writes the changed files to OUT_DIR under their own names and prints their paths. It stops with an error
when a line that it replaces is not found exactly once.
"""
import pathlib
import sys

FAULTS = {
    "age": {
        "context_pipeline.sv": [
            ("      l2_age[w] = (l2_old[w] || l2_way[w].idle_mark) ? 12'hfff : l2_age_long[w][11:0];\n",
             "      l2_age[w] = l2_age_long[w][11:0];\n"),
        ],
    },
    "mark": {
        "context_pipeline.sv": [
            ("      way_write_mark[w] = mark5[w] && !way_write_enable[w];\n",
             "      way_write_mark[w] = 1'b0;\n"),
        ],
    },
    "quiet": {
        "context_pipeline.sv": [
            ("      l2_old[w] = l2_age_long[w][14:12] != 3'd0 || l2_quiet;\n",
             "      l2_old[w] = l2_age_long[w][14:12] != 3'd0;\n"),
        ],
    },
    "flags": {
        "context_pipeline.sv": [
            ("      end else if (epoch) begin\n", "      end else begin\n"),
        ],
    },
    "unmark": {
        "context_pipeline.sv": [
            ("    l4_lookup_context.idle_mark = 1'b0;\n", ""),
        ],
    },
    "own": {
        "context_pipeline.sv": [
            ("    s4_own_mark <= l3_own_mark[l3_way];\n", "    s4_own_mark <= l3_mark[l3_target_way];\n"),
            ("    l4_done_context.idle_mark = l4_context.idle_mark || (s4_own_mark && !l4_forward);\n",
             "    l4_done_context.idle_mark = l4_context.idle_mark || s4_own_mark;\n"),
        ],
    },
    "reset": {
        "link_ingress.sv": [
            ("  assign clock_enable = !rst_n || !reset_n || link_valid",
             "  assign clock_enable = !reset_n || link_valid"),
            ("      link_ready <= rst_n && open && !second_valid_next;\n",
             "      link_ready <= open && !second_valid_next;\n"),
        ],
        "axi_master.sv": [
            ("  assign clock_enable = !rst_n\n                     || !reset_n\n",
             "  assign clock_enable = !reset_n\n"),
            ("      axi_arvalid <= rst_n && read_head_next;\n", "      axi_arvalid <= read_head_next;\n"),
            ("      axi_awvalid <= rst_n && aw_pending_next;\n", "      axi_awvalid <= aw_pending_next;\n"),
            ("      axi_wvalid <= rst_n && w_pending_next;\n", "      axi_wvalid <= w_pending_next;\n"),
            ("      channel_ready <= rst_n;\n", "      channel_ready <= 1'b1;\n"),
        ],
        "release_engine.sv": [
            ("  assign engine_enable = !rst_n\n                      || !reset_n\n",
             "  assign engine_enable = !reset_n\n"),
            ("    end else if (!rst_n) begin\n      head_valid <= 1'b0;\n", ""),
        ],
    },
    "timer": {
        "frame_table.sv": [
            ("      timer_due[f] = age_beyond(epochs_after(stamp_epochs[f], epoch), timer_age[f])"
             " || timer_age[f] > reorder_timeout;\n",
             "      timer_due[f] = timer_age[f] >= reorder_timeout;\n"),
        ],
    },
    "epoch": {
        "reorder_pkg.sv": [
            ("    return (epoch && epochs != 2'd3) ? epochs + 2'd1 : epochs;\n",
             "    return ((epoch && epochs != 2'd3) ? epochs + 2'd1 : epochs) & 2'b10;\n"),
        ],
    },
    "bar": {
        "context_pipeline.sv": [
            ("  assign l4_start_moved = l4_in_order || l4_no_buffer || l4_move || l4_bar_move;\n",
             "  assign l4_start_moved = l4_in_order || l4_no_buffer || l4_move && l4_bar_move;\n"),
        ],
    },
    "lock": {
        "context_pipeline.sv": [
            ("  assign timeout_locked = l4_timeout_due && l4_lock_found;\n", "  assign timeout_locked = 1'b0;\n"),
        ],
    },
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit("usage: directed_fault.py {" + "|".join(FAULTS) + "} RTL_DIR OUT_DIR")
    fault = sys.argv[1]
    source = pathlib.Path(sys.argv[2])
    target = pathlib.Path(sys.argv[3])
    target.mkdir(parents=True, exist_ok=True)
    for name, edits in FAULTS[fault].items():
        text = (source / name).read_text()
        for mended, faulty in edits:
            count = text.count(mended)
            if count != 1:
                sys.exit(f"directed_fault.py: fault {fault}: {count} matches in {source / name} for:\n{mended}")
            text = text.replace(mended, faulty)
        (target / name).write_text(text)
        print(target / name)


if __name__ == "__main__":
    main()
