Next-row monitor on the bench
=============================

The context pipeline row-drains the one frame at the next row's first position after an in-order descriptor at
its row's last position (see the specification's Drains and flushes). The drain's bitmap write carries a flag for
the next row, L4 finds the next row's bits 0 and 1 in flop copies of every row, and the L4 loop forwards the flagged
write to a following lookup by a match of its own. Three faults in that forwarding (M3, M5 and M9 below) pass every
run of the bench, so we bound a monitor into the pipeline that checks the rows themselves against the RAM.

The monitor, ``tb/next_row_monitor.sv``, keeps a shadow of the bitmap RAM. A tap bound into the engine core takes the
RAM's write port (``bitmap_write_enable`` less ``test_mode``, address, data and mask) at the falling edge and applies
it at the next rising edge of the RAM's clock, the edge at which the RAM itself takes it. At every falling edge
after the links open, the shadow therefore holds every write but the one in L5, and the monitor checks the
following.

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
   * - ``row_first`` and ``row_second`` of all 64 rows
     - bits 0 and 1 of the shadow's row
   * - ``l4_row`` and ``l4_bit`` of a cached data lookup whose context names a group
     - the whole shadow row of the group and slot, with the write in L5 applied when it goes to that row
   * - ``l4_row`` and ``l4_bit`` of a cached data lookup whose context names no group
     - all clear, since such a context holds no frame
   * - a write in L5 that L4 overlays (``l4_overlay_hit``) on a lookup with a group
     - goes to the lookup's row
   * - a write flagged ``next_row`` that L4 overlays
     - has the lookup's key and slot row
   * - ``l4_next_first`` and ``l4_next_second`` of an in-order lookup with a group, in a window of 128 or more
     - bits 1:0 of the shadow's next row in window order, with the write in L5
   * - ``l4_row`` of a bitmap take
     - the shadow row with the write in L5, on the take's range

The L3 forwarding (L5 and the two completed writes) needs no check of its own. By the time a lookup reaches L4 those
writes are in the RAM and so in the shadow, and any of them that L3 missed shows in ``l4_row``. The monitor also
counts next-row drains (``l4_act`` with ``l4_row_drain`` and ``l4_row_end``) and next-row forwards (``l4_overlay_hit``
with ``bitmap5.next_row``). It prints ``NEXT ROW MONITOR FAIL`` for each of the first ten mismatches and a summary
line at the end.

Runs
----

Both targets ran on the RTL of 73120f3 with this record's monitor, 4 threads::

    make next-row            # 29.5 s, of which about 25 s is the build
    make next-row-selftest   # 3 min 15 s, six builds

``make next-row`` runs all 23 runs of the bench with their default seed, and four seeded runs that we added for M9.
A run passes on ``BENCH PASS`` and ``NEXT ROW MONITOR PASS`` with no ``BENCH FAIL``, ``NEXT ROW MONITOR FAIL``,
``%Error`` or ``%Fatal``, and the target also needs at least one next-row drain and one next-row forward over all
the runs. All 27 runs passed (``NEXT ROW PASS``), with these counts from the monitor's summary lines:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Lookup rows with a group
     - Lookup rows without a group
     - Take rows
     - Next-row bit pairs
     - Next-row drains
     - Next-row forwards
   * - workload
     - 9,566
     - 900
     - 8,119
     - 0
     - 0
     - 0
     - 0
   * - idle
     - 295
     - 1
     - 5
     - 3
     - 0
     - 0
     - 0
   * - bank_latency
     - 1,125
     - 31
     - 257
     - 2
     - 0
     - 0
     - 0
   * - miss
     - 6,807
     - 166
     - 171
     - 157
     - 112
     - 1
     - 0
   * - reorder
     - 6,580
     - 1,484
     - 286
     - 196
     - 115
     - 1
     - 0
   * - flush
     - 1,275
     - 103
     - 22
     - 64
     - 0
     - 0
     - 0
   * - evict
     - 5,430
     - 57
     - 49
     - 28
     - 4
     - 0
     - 0
   * - axi_error
     - 571
     - 2
     - 4
     - 2
     - 0
     - 0
     - 0
   * - core_reset
     - 1,277
     - 49
     - 106
     - 0
     - 0
     - 0
     - 0
   * - fabric_reset
     - 1,748
     - 596
     - 18
     - 48
     - 0
     - 0
     - 0
   * - review
     - 7,132
     - 773
     - 3,076
     - 81
     - 2
     - 1
     - 0
   * - soak
     - 14,330
     - 2,994
     - 708
     - 207
     - 216
     - 0
     - 0
   * - swapped_link
     - 16,095
     - 7,650
     - 7,671
     - 0
     - 4,200
     - 66
     - 38
   * - held_ahead
     - 4,058
     - 3,708
     - 27
     - 0
     - 2,700
     - 0
     - 0
   * - run_crossing
     - 4,312
     - 2,003
     - 85
     - 61
     - 40
     - 0
     - 0
   * - drain_hazards
     - 4,234
     - 686
     - 492
     - 112
     - 1
     - 0
     - 0
   * - agreement
     - 10,329
     - 568
     - 704
     - 24
     - 307
     - 2
     - 1
   * - sweep_sizes
     - 762
     - 4
     - 29
     - 34
     - 0
     - 0
     - 0
   * - freed_row
     - 640
     - 264
     - 25
     - 0
     - 0
     - 0
     - 0
   * - replay_drain
     - 806
     - 414
     - 6
     - 0
     - 0
     - 0
     - 0
   * - own_group
     - 2,258
     - 1,025
     - 928
     - 0
     - 1,025
     - 0
     - 0
   * - starved_walker
     - 12,244
     - 6,001
     - 6,027
     - 6
     - 6,000
     - 0
     - 0
   * - timeout_drain
     - 5,029
     - 72
     - 128
     - 250
     - 22
     - 0
     - 0
   * - agreement, seed 3
     - 10,520
     - 414
     - 836
     - 25
     - 225
     - 2
     - 1
   * - agreement, seed 9
     - 10,528
     - 499
     - 761
     - 28
     - 220
     - 3
     - 2
   * - soak, seed 3
     - 14,401
     - 3,083
     - 565
     - 190
     - 278
     - 4
     - 1
   * - soak, seed 10
     - 14,259
     - 2,965
     - 730
     - 229
     - 228
     - 1
     - 0
   * - total
     - 166,611
     - 36,512
     - 31,835
     - 1,747
     - 15,695
     - 81
     - 43

The count check was seen to fail on its own: ``make next-row NEXT_ROW_RUNS="idle workload"`` passed both runs and
then stopped with ``the monitor saw no next-row drain or no next-row forward`` and ``NEXT ROW FAIL``.

No run with its default seed puts a lookup of the key in another row right behind a next-row drain, which is the
only case in which M9 behaves differently. Its match is wider than the design's, and on every default-seed run it
made the same 39 forwards as the design. We therefore ran M9 over seeds 1 to 30 of all 23 runs (690 runs, 34 s), and
it failed the monitor in agreement with seeds 3 and 9 and in soak with seeds 3 and 10. These four are the seeded
runs above. The design passed the bench and the monitor in the same 690 runs.

Planted faults
--------------

``make next-row-selftest`` builds a copy of ``rtl/context_pipeline.sv`` for each fault with
``scripts/next_row_fault.py``, whose replacements stop the script when their text is not found exactly once, and
runs the 27 runs on it. The target passed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Failing runs
     - First report
   * - M3
     - ``s4_k1_next`` stuck at 0
     - swapped_link, agreement, agreement seeds 3 and 9, soak seed 3, all by the monitor
     - L4 row of key 2216 sn 4033 (row 55) is 0000000000000005, the RAM with the write in L5 gives
       0000000000000004 (only bits below its position differ)
   * - M5
     - ``l4_bitmap_write.next_row`` never set
     - as M3, and soak seed 10, all by the monitor
     - as M3
   * - M9
     - row compare dropped from ``l3_k1_next``
     - agreement seeds 3 and 9, soak seeds 3 and 10, all by the monitor
     - L4 of key 2217 sn 1726 (slot row 10) overlays the next-row write of key 2217 for slot row 11
   * - copies
     - ``row_second`` follows bit 2 of the write mask
     - 22 of the 27 runs by the monitor, 6 of them by the bench too
     - row copies of row 60 are 10, the RAM's bits 1:0 are 00
   * - next_bits
     - L4's own next-row first bit taken from the second
     - miss, reorder, review, soak, swapped_link, run_crossing, agreement seed 9, soak seeds 3 and 10, by the
       monitor (6 by the bench too)
     - next row bits of key 2217 sn 959 (next row 15) are 00, the RAM with the write in L5 gives 01
   * - take_row
     - a take's row as L1 read it, without the L3 forwarding
     - reorder, soak, soak seeds 3 and 10, by the monitor
     - L4 row of the take of row 60 bits 0 to 63 is 8000000000000000, the RAM with the write in L5 gives
       0000000000000000

The bench passed every run of M3, M5 and M9, as it did before. The monitor catches them in the state of L4, not in
a release. In swapped_link M3 and M5 leave bit 0 of the next row set in the row of the lookup behind the drain
(``L4 row of key 1990 sn 1922 is 0000000000000001 with own bit 0, but its context has no frame group``, 38 times),
and in agreement they leave it set below the lookup's own position. L4 reads neither bit in those cases, which is
why the bench cannot see them. M9 overlays the next-row write on a lookup in another row, which the overlay checks
catch whether or not a bit changes.

What is not checked
-------------------

* The bits that a bitmap write sets or clears. The shadow follows the write port, so a wrong write only makes the
  shadow wrong with it, and the bench's reference model must find it in the releases.
* The frame group and window size of a lookup come from its context at L4 (``l4_context``), so a wrong group or
  size there is not seen.
* Lookups other than cached data lookups (BARs, misses, parked lookups, hold evictions), walk done and sweep
  operations, and L3's row on its own.
* Cycles before the links open, during the clearing after reset, and with ``test_mode`` set. The shadow follows
  them, but nothing is compared.
* A write in L5 to a lookup's row that L4 does not overlay is seen only when it changes a bit of the row, and the
  next-row overlay check compares key and slot row, not the window's start.
* The event counts are summed over the runs, so a single run may see no next-row drain.
