Placement at MISS_ENTRIES 18, clean checkout
============================================

This is ``.ci/run`` on a clean checkout of commit 0fded03, the first commit with the whole RTL passing the bench. It
ran the bench and mutants, the flow through global and detailed placement on 8 threads, ``signoff run --early`` on the
globally placed database, and the floorplan check with its self-test, in about 24 minutes, and exited 0.

Synthesis gave 49,800 cells (``synth_stat.txt``), and detailed placement 50,848 with 9.7% SLVT. The floorplan check
passed every target::

    PASS utilization    51.9% of the core in cells, taps and macros (range 40 to 52%)
    PASS scan-chains    lengths 1562 1562 1562 1562 1562 1562 1562 99, core chains within 0 (2 allowed), flops on no chain: 0; faults: 0
    PASS slvt           4950 of 50848 cells, 9.7% (at most 35%)

Setup closed at the slow corner with ideal clocks (``3_detailed_place.rpt``)::

    tns max 0.00
    worst slack max 18.27
    core_clk period_min = 1092.73 fmax = 915.14

The worst core path now starts at ``rel_ready``, with its 500 ps input budget, and ends at the release FIFO's order
count (``releases.release_unit.order_count[2]``). The miss table and park queue paths of the first trial no longer
appear. The early sign-off run passed placement, sdc, constrained and exceptions.

This run had no clock tree, hold repair, routing or extraction, so the 18 ps of margin still has to pay for the
tree's skew and for real wires across the bank field. The utilization of 51.9% is before the tree and hold
buffers, so the outline must grow at RTL freeze.
