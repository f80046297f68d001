Run L: the idle age, reset and timer mends with epoch counts in flops
=====================================================================

Run L is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` in a fresh clone of
569bdd3, with the build folder linked to a new empty folder (``START 2026-12-24T20:56:10Z commit 569bdd3 ... build
entries 0``). Its RTL carries three mends against release 1.1 (1eb7a32):

- idle ages past 4,095 ticks: each of the 256 contexts kept a 2-bit count of the epochs since its last lookup (ticks
  at which bit 11 of the tick count changes), in flops beside the way RAMs, on the pipeline's gated clock;
- reorder timers: the frame table's 16 timers keep the same count, and a timer is due once more than
  ``REORDER_TIMEOUT`` ticks have passed since the tick count at the start movement;
- the link readies, ``rel_valid``, the AXI valids, ``axi_rready`` and ``axi_bready`` cleared on each unit's ``rst_n``
  input as well as on its own reset copy, so that they are low from the second core edge with ``core_rst_n`` low.

Before the run, ``signoff run --only lock,design,bench`` passed (16 of 16) with the locked testbench, whose core reset
run now judges the ports from the second edge.

Synthesis and placement
-----------------------

Synthesis gave 65,179 cells and 8,561.6 um2 of standard cells against 61,147 cells and 8,083.4 um2 for 1eb7a32 in the
same flow (``synth_stat.txt``), with 11,360 flops against 10,815. The placed database filled 52.89% of the core
(22,918.7 of 43,334.1 um2, ``scripts/used_area.tcl``), against run K's 51.64%, and global placement 52.88%. With ideal
clocks the worst setup slack was -261.1 ps, against run K's -160.4 ps, from ``engine.pipeline.s4_slot[0]`` through
L4's decisions to ``engine.misses.state[2][1]``, and 2,614 endpoints failed, 1,902 of them starting at
``engine.pipeline.s4_slot``. The new logic was not on these paths: at placement its own endpoints had +282 ps
(``age_epochs``), +13 ps (``s3_beats``) and +33 ps (``s3_idle``).

Tree stage
----------

The tree stage's repair found 2,882 setup endpoints, the worst at -398.6 ps, and ended at -74.1 ps with 2,252 still
failing, against run K's -16.1 ps on 32. Hold repair inserted 4,910 buffers, against 1,214 in run K. After the stage::

    worst slack max -74.5
    worst slack min 4.6
    tns max -92946.8

and the database filled 54.92% of the core. An STA session on a copy of ``4_cts.odb`` (placement parasitics) grouped
the failing paths by start and end: most start at ``engine.pipeline.s4_slot`` and end in the miss table (``key``,
``context_index``, ``state``), the frame table (``owner_key``, ``stamp``) and the park queue. The mean clock arrival of
the pipeline's registers was 592.9 ps and of the miss table's 539.7 ps, and the 512 epoch count flops, on the
pipeline's gated branch, arrived at 604.7 ps. The miss table's gate is delayed by a fixed two buffers
(``CLOCK_GATE_DELAY``), set against a pipeline branch without those 512 sinks, so every path from L4 into the miss
table lost about the difference.

The run was stopped in global routing at 21:45, since a tree stage at -74.5 ps and TNS -92,946.8 ps gives the ECO
stage no reasonable start. CI on a fresh clone of 858c03a (this RTL with the directed bench) failed as well, in the
floorplan check on the globally placed database::

    FAIL utilization    52.9% of the core in cells, taps and macros (range 40 to 52%)

Decision
--------

The epoch counts cost 512 flops and about 3,500 cells in the pipeline, which the outline has no room for. A second
form (a gate of their own for the 512 flops) passed the benches but kept their area. Commit 4342db7 replaces them with
RAM bits: a context stamps 15 bits of the tick count in its way RAM word's spare bits, and the idle sweep, which now
walks with ``CTRL`` bit 0 clear as well and evicts only with it set, marks a context once its age has reached 4,096
ticks. The frame table keeps its counts (32 flops). Run M takes that RTL through the flow.
