Release FIFO order and depth
============================

The release FIFO had 16 direct entries and 8 read entries, 2,408 flops in all. With 12 direct entries the agreement
run had seen a key's record write before the release of a frame that the key's row drain had taken, so the order of
those two held only because the FIFO was deep. We stated the order, enforced it at its cause, and then sized both
kinds of entry from the credit and the bank latency.

Cause
-----

A row drain locks nothing. Its descriptor and its run enter the FIFO at L5, and the drained frames leave later,
after their slot reads. A hold, sweep or fill eviction of the same key can then reach L4 one or two cycles later and
hand its job to the walker. An eviction job with no held frames has no reads, so it went straight to its closing
marker, and the spill engine wrote the record while the drained frames were still in the FIFO. Built at 12 direct
entries by patching a copy of the depth at db07dfb::

    BENCH FAIL key 2217: observed record write start 1360 size 1 agreement 1, but the model expected release sn 1359
    handle 693 link 1 after gap

The record's write address was accepted in cycle 2389, and SN 1359 left on the release port in cycle 2390. At 8
entries the same run passed only because its timing differed.

Fix
---

The interface document (Host record) now says that an eviction's spill entries and its record write-back are issued
only after every descriptor of the key taken before the eviction has left on the release port. The release engine
enforces it with a fence. When the walker sets up an eviction, it counts the order queue's entries and marks the
head register, and the eviction's slot reads and closing marker wait until all of them have left. Later entries do
not extend the wait, so a busy port cannot starve an eviction. At 99565f4 the count follows the leaving entries one
cycle late and counts a direct release of the capture cycle even when it bypasses to the head, because at a
placement of 8c351bf with ideal clocks the path from ``rel_ready`` to the count missed setup by 51.5 ps.

That version hung. When the direct release of the capture cycle went straight to the head, the count was one too
high, and once the queue had drained nothing was left to bring it to zero. No run of the bench with its default seed
showed it, but soak with seed 27 ended with "ports still busy after 30000 cycles". The count is now held to the order
queue's own count, since the fenced entries are the oldest in the queue, which ends the wait once the queue is empty.
``make bench-seeds`` runs every run of the bench with seeds 1 to 30 (690 runs, about 80 s). It fails at 99565f4 on
soak with seed 27 and passes at c03cf63, where the count is held.

Depth
-----

The specification's Release FIFO section (under Sizes and margins) derives the depths. The credit and the read
budget now free an entry once its descriptor moves into the head register. A grant a cycle needs 6 direct entries
for the candidate and L1 to L5, and a run handed over at L5 reaches the head 7 cycles later, so 6 more descriptors
must wait in entries ahead of it: 12 direct entries. A read holds its entry for 6 cycles, so reads at one a cycle
need 7 read entries. With 11 direct entries held_ahead accepted 1,987 descriptors in 2,000 cycles, as derived.

``make release-depth`` builds the unchanged bench at 8 and 11 direct entries and at the default of 12 and runs
agreement, workload and soak at each. At c03cf63 and at 99565f4:

.. list-table::
   :header-rows: 1

   * - Direct entries
     - agreement
     - workload, swapped pairs (accepted / released)
     - soak
   * - 8
     - pass
     - pass (0.857 / 0.858)
     - pass
   * - 11
     - pass
     - pass (1.00 / 1.00)
     - pass
   * - 12 (default)
     - pass
     - pass (1.00 / 1.00)
     - pass

``make release-depth-selftest`` ties the fence off in a copy of the release engine and must see agreement fail. It
first used 11 entries. After the row drain from a row's last position (run record "Row drain from a row's last
position") changed the release timing, no run of agreement or soak with seeds 1 to 25 at 11 or 12 entries met the
order without the fence, and at 8 entries seed 21 of agreement did::

    BENCH FAIL key 2217: observed record write start 2794 size 1 agreement 1, but no order of the 7 pending arrivals
    explains it (start 2793, 0 held)

With the fence the same build and seed pass, so the self-test now runs at 8 entries with seed 21.

Area
----

The two changes removed four direct entries and one read entry. At placement (``make place-full FLOW_THREADS=4``,
cells, taps and SRAMs over the core):

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Placement (um2)
     - Core
   * - 626d391 (run I)
     - release 1.0
     - 22,508.6
     - 51.94%
   * - 73120f3
     - row drain from a row's last position
     - 22,593.0
     - 52.14%
   * - 99565f4
     - and the fence with 12 direct and 7 read entries
     - 22,354.9
     - 51.59%

Open
----

- No run at the default depth needs the fence, so the signoff command's mutants of the fence logic would likely
  survive. The self-test above is the fence's only check.
- A probe of other seeds found soak with seed 12 failing at 11 direct entries (not the chosen depth): "fill into a
  full set evicted '{}". The fill chose the right victim but waited for a flush entry, because four idle-sweep
  evictions of the run's first phase were still waiting for room in a full spill ring, which shows nothing on any
  port, and the bench's quiet wait ended first. The eviction came about 450 cycles later. This is the locked bench's
  expectation meeting a legal timing, not a design fault. Seeds 2 to 40 of soak, agreement, workload, evict and
  reorder pass at 12 entries.
