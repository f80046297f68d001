Row drain and hold command on the bench
=======================================

These are the bench runs that decided the two RTL changes after run B: the row drain (finding R23 of Reorder engine
design review) and the hold command (R22), with the fixes of the row drain's own review (R28 to R34). No layout of this
RTL has been run yet, so every figure here is from the bench on RTL or from synthesis.

Swapped pairs before the row drain
----------------------------------

The workload run sends three cached flows whose sequence numbers arrive in swapped pairs (SN 1, 0, 3, 2 ...). On the
RTL of run B every second descriptor started a walker drain, which took engine grants from the links and locked its
key for the walker's round trip::

    FIGURE swapped_hit_accepted_per_cycle 0.1017
    FIGURE swapped_hit_released_per_cycle 0.1000

The new runs of the extra bench measured the same cause on one link (``swapped_link``, 0.06 a cycle) and with one
frame held far ahead while in-order frames kept arriving (``held_ahead``, 0.04 to 0.08). We moved the drain into L4,
which now clears the consecutive run in the bitmap row it already read and queues only the slot reads, so a drain
takes no lock, no flush entry and no engine grant. A run that goes on into a next row whose first position is held
still goes to the walker.

Review of the row drain
-----------------------

A review of the changed specification worked cases through it and found seven faults (R28 to R34 in Reorder engine
design review). Five of them have a run of their own, and four of those runs failed on the first row drain RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Finding
     - First row drain RTL
     - After the fixes
   * - freed_row
     - R28, stale bitmap row after a row drain frees the group
     - pass (already fixed in that RTL)
     - pass
   * - replay_drain
     - R29, a replay holds into a slot whose drain read is pending
     - frame 3 left with the descriptor of frame 67, which was then released a second time
     - pass
   * - own_group
     - R30, a key's freed group withheld from the key itself
     - 200 of 600 frames released with status no buffer and 200 late
     - pass
   * - starved_walker
     - R31, walk done waited for every flow's drain reads
     - walk done never posted under another flow's burst, and a hold command stayed evicting for 2,000 cycles
     - BAR flush done 77 cycles after the BAR, hold command on hold after 75
   * - timeout_drain
     - R32, a timeout in flight flushed right after the start moved
     - a flush 25 cycles after the start moved, against 32
     - shortest 54 cycles

R33 (the rate holds only when the pairs line up with the bitmap rows) and R34 (the pipeline model cannot reach the
slot rules at a window of two) were closed in the specification only. In the bench's ``swapped_link`` run at 9674c45,
swapped pairs from an odd start release 0.61 a cycle on one link in windows of 256 and 1,024, and 1.00 in windows of 64,
whose run wraps within its row.

The ``evict`` run's case of a fill that finds every flush entry taken had used four gap fillers to take the flush
entries. Those are row drains now and take none, and the case passed only while walk done waited for every drain
read. Its fillers now cross a row in a window of 128, so they are walker drains again.

Area
----

Cells are Yosys's count at synthesis, macros and clock gates included.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2)
   * - run B's RTL
     - 55,000
     - 20,171.6
   * - hold command
     - 55,647
     - 20,231.8
   * - row drain alone
     - 58,657
     - 20,587.4
   * - hold command and row drain (d4902a0)
     - 59,136
     - 20,638.0
   * - with the review fixes, a walker job queue of three and no context index per frame
     - 59,166
     - 20,618.6

The 447 um2 of standard cells added raise the utilization at global placement from run B's 49.9% to 51.6% (CI at
237ec46). Run B grew by 1.8 points from there to its routed 51.7%, so the present RTL would route at about 53.4%,
against the 52% of the layout check.

We tried a release FIFO of 12 direct entries in place of 16 and dropped it. ``held_ahead`` then accepted 1,987 in
2,000 cycles, and ``agreement`` saw a key's record write before the release of a frame that a row drain had taken. The
specification does not order those two, so 16 entries may only hide a race there, which is listed among the open
items.
