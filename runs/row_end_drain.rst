Row drain from a row's last position
====================================

Swapped pairs from an odd start (2, 1, 4, 3 ...) put an in-order frame on position 63 of its bitmap row every 32
pairs, with the next row's first position held. In windows of 128 and more L4 sent each of these to the walker, and
one flow on one link reached 0.61 descriptors a cycle in windows of 256 and 1,024 (review finding R33). The limits
now carry ten goals of at least 1.0 for these cases, printed by the bench's swapped_link run.

We let L4 row-drain that one frame. The pipeline keeps flop copies of bits 0 and 1 of all 64 bitmap rows, so L4 sees
that the next row's first position is held and its second clear. The drain's bitmap write clears bit 0 of the next
row, carries a flag for the next row, and the L4 loop forwards it to a following lookup of the key whose sequence
number lies in that row (``s4_k1_next``). The specification's Drains and flushes gives the rule. Longer runs across a
row end still go to the walker.

Bench figures
-------------

The first row is the bench at db07dfb, before the change. The second is the signoff command's bench at 73120f3
(``make bench``), where swapped_link joined the design's own runs.

.. list-table::
   :header-rows: 1

   * - Odd-start case (accepted / released a cycle)
     - db07dfb
     - 73120f3
   * - one link, window of 64
     - 1.00 / 1.00
     - 1.00 / 1.00
   * - one link, window of 256
     - 0.61 / 0.614
     - 1.00 / 1.00
   * - one link, window of 1,024
     - 0.61 / 0.61
     - 1.00 / 1.00
   * - three links, windows of 64, 256 and 1,024
     - 0.957 / 0.958
     - 1.00 / 1.00
   * - three links, windows of 64
     - 1.00 / 1.00
     - 1.00 / 1.00

At 73120f3 every other run of the bench passed, with its assertions on, and ``make bench`` passed with mutants at
96.7% (all) and 85.0% (control) and coverage at 98.0% of lines and 96.0% of branches by the design's own runs.

The signoff command allows twelve runs in the design's own bench. swapped_link took the place of fabric_reset at
73120f3, and at 4dfe70e fabric_reset came back and the review regression run moved to the extra runs instead, because
a test of each reset alone must count at a release. By the twelve runs alone, coverage without the review run was
98.0% of lines and 95.9% of branches in a trial beside 73120f3.

Review and checks
-----------------

A review of the change against the requirements (R35 to R38 in the design review) found no functional fault, but
three faults in the new forwarding that the whole bench passes: ``s4_k1_next`` stuck at 0, the next-row flag never
set, and the row compare of the next-row match dropped. ``make next-row`` now binds a monitor into the pipeline that
checks the row copies and the rows L4 uses against the bitmap RAM in every run, and its self-test catches all three
(run record "Next-row monitor on the bench"). The pipeline model gained a run with a window of two rows and the
crossing drain (``make model-pipeline-rows``, specification section Pipeline model), which passes, and whose three
fault runs against the rule each give their error.

Not yet checked: the timing of the overlay select with the new flag (R38), which needs a layout run through the
tree stage.
