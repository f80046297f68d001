Run S: the mend for reorder timeouts of locked keys, from an empty build folder, with area recovery
==================================================================================================

Run S is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` in a fresh clone of
c4b5246 with an empty build folder, started at 01:29:47Z. c4b5246 mends review finding R40: a reorder timeout that
finds its key locked at L4 now makes its frame group wait until a lock has ended, where the group used to ask again
at every tick and, with a tick every cycle, could take every arbiter cycle from the park replays that end the lock.
The clone was brought to 962451b during global routing, so that the hold buffer resizing pass after the ECO stage
also recovers area (below), and to c821ce7 during the ECO stage. The commits in between change the directed bench,
documents, the floorplan check and flow/hold_resize.tcl, and no input of synthesis, floorplan, placement, the tree
stage, routing or the ECO stage, so the run is what ``make signoff`` gives from an empty build folder at c821ce7.

Area of the mend
----------------

The mend adds 38 flops (a copy of the 22 lock entries' busy bits and a wait flag for each of the 16 frame groups)
and about 18 um2 with their logic. Synthesis of c4b5246 came to 20,930.6 um2 with the SRAMs against 20,857.9 um2 for
5a24b8d's RTL with the same flow, and placement to 9,732.6 um2 of cells outside the SRAMs against 9,636.5 um2
(52.17% against 51.95% of the core). ABC maps the two netlists differently throughout (701 fewer XNOR2 and 732 more
XOR2 cells, for example), so most of the difference is not the mend's own logic. The tree stage ended at 53.54% and
global routing at 53.58%, 0.21% and 0.13% above run R, so the final database would have come to about 53.6%, above
release 1.1's 53.55%.

The hold buffer resizing pass (flow/hold_resize.tcl) therefore also recovers area. After the hold buffers, each
logic cell that is not the smallest of its kind and threshold voltage takes the smallest cell of lower drive that
keeps 15 ps of setup slack at its output, its hold slack or 5 ps, and an output slew under 100 ps. Cells on clock
nets, the tree's and port skew buffers and unconstrained outputs are left alone. The first version resized one cell
at a time and took up to 10 s for a single resize on a wide fanout cone on the tree stage's result, so the cells are
resized in rounds with one timing read per round. In trials on this run's databases with placement parasitics::

    placement, ideal clocks     877 of 2,054 cells resized, 30.1 um2   worst setup -147.3 ps and hold -12.8 ps, as before
    tree stage, propagated      1,083 of 2,492 cells resized, 47.6 um2  worst setup -81.0 ps and hold -92.2 ps, as before

Each result was read again in a session of its own, since a session that resizes reads misleading slack on the
changed nets (the same session read -190.0 ps on the placement).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (end, UTC)
     - Time
     - Timing at the stage's end
     - Cells outside the SRAMs, share of the core with taps and SRAMs
   * - synthesis and floorplan (01:36)
     - 6 min
     - -
     - -
   * - placement (01:45)
     - 9 min
     - -
     - 9,732.6 um2, 52.17%
   * - tree stage (02:22)
     - 37 min
     - setup -7.3 ps after repair, from -187.1 ps on 2,537 endpoints; hold repaired with 1,359 buffers (margin 0 ps)
     - 10,328.4 um2, 53.54%
   * - global routing (03:32)
     - 70 min
     - 0 overflow; repair with a 25 ps setup margin (139 buffers, 1,456 cells resized) and 114 hold buffers; trim
       of 314 hold buffers (22.9 um2), routes and repair: setup -11.2 ps, hold -20.9 ps
     - 10,345.1 um2, 53.58%
   * - detailed routing (04:02)
     - 30 min
     - 0 violations after its passes; on extracted parasitics -35.8 ps setup, -15.4 ps hold, TNS -1,308.8 ps, and
       36 slew misses up to 354.8 ps against 320 ps
     - 10,345.1 um2, 53.58%
   * - ECO stage (05:09)
     - 67 min
     - +5.4 ps setup, +5.0 ps hold, TNS 0.0 ps
     - 10,432.9 um2, 53.79%
   * - hold resizing and area recovery (05:44)
     - 35 min
     - -0.4 ps setup on one endpoint (``engine.parking.head[4][5]``), +3.5 ps hold
     - 10,320.1 um2, 53.52%
   * - repair pass after resizing (06:10, started again at 05:45)
     - 25 min
     - +5.2 ps setup, +3.4 ps hold, TNS 0.0 ps
     - 10,321.5 um2, 53.53%

The port skew step after the tree delayed 180 early and moved 97 late ``core_clk`` port registers with 87 buffers,
taking them from -176.3 to +98.5 ps of the mean to -37.8 to +84.8 ps. The ECO stage's clock pass copied the drivers
of 9 slow clock pin groups and put in 59 port skew chains of 118 buffers. Its first repair pass read +5.1 ps in its
session, and the route after it -120.6 ps of setup and +2.6 ps of hold. The second pass sized 9 cells and put in 6
hold buffers, and its route read +5.4 ps and +5.0 ps, where the third pass found nothing to repair. The worst
endpoint of the first repair round was ``engine.frames.expired[6]``, one of the registers that the mend's report
from L4 reaches.

The resizing pass resized 3,856 of 4,045 hold buffers (74.6 um2) and 1,016 of 3,539 other cells (38.2 um2), and
8,103 nets were routed again. In its own session, before the routes, it read +5.2 ps of setup and +2.6 ps of hold.

The routes of the resizing pass's 8,103 nets moved the path into ``engine.parking.head[4][5]`` from +5.2 ps to
-0.4 ps, so the first ``make signoff`` was stopped in the finish, commit d6ecab3 added the stage ``final-repair`` (the
ECO stage's repair pass on the resizing pass's routed result), and ``make signoff`` was started again in the same
build folder at 05:45:34Z. It kept every stage up to the resizing pass by their stamps and dates, and the repair pass
sized 3 cells, swapped 2 threshold voltages and put in 12 hold buffers.

Sign-off
--------

The signoff command gave **SIGNOFF FAIL** at about 07:02Z, on its clocks check alone::

    FAIL  clocks       11 of 16 items passed, 1428 s
            fail port_skew/func/SS/core_clk: 0.090541 ns (at most 0.05555), releases.release_unit.head_entry[89]$_DFFE_PP_/CLK at 0.4464, mean 0.3559; 122 of 990 port registers over
            fail slew/func/TT: 69.574 ps (at most 60), timer.now[0]$_SDFFE_PN0P_/CLK; 4 of 11031 pins over
    SIGNOFF FAIL reorder_engine (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other checks passed: setup +5.2 ps at SS and +560.7 ps in ``shift``, hold +5.0 ps at FF, IR drop 2.75%, 63,122
cells at synthesis, mutants 96.7% and 85.0% (93.3% and 80.0% by design.json's runs alone), coverage 97.8% of lines
and 95.6% of branches by design.json's runs alone, and the bench's throughput goals, all 1.00 a cycle. The idle to
full-load power ratio is 4.7% (1.044 of 22.437 mW).

The late port registers come from the tree stage. Its port skew step took the ``core_clk`` port registers to -37.8
to +84.8 ps of the mean (run R: -44.2 to +40.3 ps), the ECO stage's clock pass delays only early registers, and
``ECO_CLOCK_ADVANCE`` is empty. The worst of them are the release engine's FIFO head registers
(``releases.release_unit.head_entry``), port registers of ``rel_desc``, which hang on the branches of the release
engine's gated clock ``engine_clk``. The tree stage clocked them at about 445 to 480 ps against a mean of 394.8 ps,
its step moved 58 late registers to other nets of that clock and moved 6 of them back, since those nets were no
earlier (for example ``head_entry[12]`` at 476.6 ps after the move against 444.5 ps before), so the branch as a whole
is late and its gate would have to be clocked earlier. The slow clock pins are four of the timer's ``now`` registers, which the ECO stage's
clock pass also listed as slow (81.3 to 138.9 ps at its own corner on the routed wires), and its driver copies did
not bring these four within the limit. Mending either means
running the ECO stage again with register clock advances or moves for those registers, and the stages after it,
about three hours, which was not started in this session.

``make handoff`` failed on the committed pin table, since the ports moved with the new placement; doc/pins.rst now
holds run S's order, the SRAM table was equal, and ``make interface-slack`` passed on run S's views (rel_ready's input
setup 24.2 ps apart between the SS model and the flat block). The signoff command's ``--record`` rewrote
runs/signoff.csv in the run's clone; that copy was not committed, because the run did not sign off, and the committed
record stays run R2's. Of the project's checks after the signoff command, these had run when this record was written::

    SCAN PASS: 11031 scan flops on 8 chains
    XCHECK PASS: every judged output known from fabric cycle 8 of reset to 400 core cycles after, ready=0
    XCHECK PASS: every judged output known from fabric cycle 8 of reset to 400 core cycles after, ready=1
    FAIL utilization    53.5% of the core in cells, taps and macros (range 40 to 52%); 94.8% with 122451 fill and decap cells; cells 23.3%, taps 0.5%, macros 29.7%
    PASS slvt           8807 of 72430 cells, 12.2% (at most 35%); 9.5% of their area
    PASS clock-figures all sections read, table in build/checks/clock_figures/clock_figures.rpt
    PASS power-ratio idle 1.044 mW is 4.7% of full load 22.437 mW (at most 15%)

The self-tests, bench seeds and directed runs that follow were still running, and their results are not recorded
here.
