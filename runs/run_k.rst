Run K: make signoff of release 1.1 from a fresh clone of 44056eb
================================================================

Run K is the layout run of release 1.1: the RTL with the row drain from a row's last position and the release FIFO's
eviction fence and resize (run records "Row drain from a row's last position" and "Release FIFO order and depth"),
taken from an empty build folder to the signoff command and the project's checks. It is the first layout run of this
RTL past placement.

How it ran
----------

Commit 44056eb was cloned from the project's repository into a new folder, and ``build/`` in the clone was linked to
a new folder under /var/cache that held nothing. The run was::

    make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"

on a machine with 15 cores and 48 GiB that had just been set up, with nothing else running for its first hour. Its
log's first line, written by the same shell command before make started, was::

    START 2026-12-24T01:44:45Z commit 44056eb131af3e164d13f6a6bdfcf5fef7cf537c build entries 0

``build entries 0`` is ``ls -A build/ | wc -l`` in the clone: the build folder was empty. A first start at 01:42
without ``--record`` was stopped in synthesis after two minutes, and its build folder and clone were deleted before
this one was made.

Stage times
-----------

The flow's stage times below were written by ``scripts/stage_times.py`` from the build folder's step logs: a step
ends when its log was last written and starts its own ``Elapsed time`` before that. The script fails on a log
without that line or with one it cannot read. The steps after the flow (hand-off views, signoff command, idle power
and the project's checks) have no step logs; their times are from a copy of make's output with the time of day put
before each line as it was written.

The table is written when the run has ended.

Placement
---------

The placed database (``3_place.odb``) holds 72,748 instances, 10,815 flops and 75 clock gates, and fills 51.64% of
the core with cells, taps and SRAMs (22,375.8 of 43,334.1 um2, the masters of every instance but fill summed by
``scripts/used_area.tcl``), against 51.59% for 99565f4's placement and 51.94% for run I's. With ideal clocks at SS the worst setup slack
was -160.4 ps. The three endpoints that the tree stage's repair later worked on longest had, at placement:

- ``engine.pipeline.walk_job[63]``, -82.1 ps: from ``engine.pipeline.s4_slot[3]`` through L4's decisions to the
  walker job's fields, 1,135 ps of logic and buffers;
- ``link2.head_body[10]``, -122.5 ps: from ``link1.head_body[14]``, the link arbiter's compare of the three links'
  heads;
- ``engine.misses.state[16][2]``, -107.9 ps: from ``engine.pipeline.s4_slot[3]`` through L4's lock decision.

The picture of the placed cells by unit is ``runs/images/place.png``, made from this database by
``flow/place_image.tcl`` (64,169 cells in units, 609 left grey).

Of the cells added at placement, 7,653 are the timing-driven global placement's buffers (``place*``, 698.8 um2 or
1.61% of the core). Grouped by the net at the root of their buffer tree (``scripts/buffer_roots.tcl`` on the placed
database; with the 15 ``wire*`` and ``load_slew*`` buffers, 7,668 buffers and 701.0 um2), they sit on 4,581 nets, one or two on most: only one net has more than 29 (248 buffers, 27.3 um2), and the 61 nets with the
most buffers hold 106 um2. These buffers are therefore spread over the block's long nets, not gathered on a few
high-fanout selects.

Tree stage
----------

The tree stage (``flow/cts_finish.tcl``) built the tree as in run I, aligned the park queue's and the miss table's
gates (4 and 2 delay buffers), delayed the reset copies and the timer, and advanced the clocks of
``engine.pipeline.s4_k1_row`` and ``s4_k1_next`` by moving them to nets about 92 and 97 ps higher in their branch.
Its repair found 2,391 setup endpoints, the worst at -205.6 ps (``link2.head_body[10]``). Setup repair took 2,183
iterations and 55 minutes and ended at -16.1 ps on 32 endpoints (``engine.pipeline.s4_context[34]``); hold repair
then inserted 1,214 buffers. After the stage::

    worst slack max -16.2
    worst slack min 7.8
    tns max -124.2

Run I's tree stage had ended at -0.6 ps setup and +6.8 ps hold, and took 26 minutes in all; this one took 69
minutes. The tree-stage database fills 53.37% of the core. Its added cells, by name and master (``scripts/cell_groups.tcl``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Placement buffers (``place*``)
     - 7,636
     - 709.4
   * - Hold buffers (``hold*``)
     - 3,989
     - 290.8
   * - Port skew buffers (``port_skew*``)
     - 1,324
     - 96.5
   * - Reset copy and timer delay buffers (``sink_delay*``)
     - 110
     - 11.2

Of the sinks behind the 3,061 hold buffers that are first in their chain (``scripts/hold_sinks.tcl``), 816 are scan inputs, 298 data inputs of
registers and 2,322 inputs of logic cells.

Global and detailed routing
---------------------------

Global routing ended with no overflow on any layer (822,191 um of wire on 73,634 nets). Its repair
(``repair_timing -setup_margin 25 -hold_margin 10 -repair_tns 10``) took 43 minutes and ended at +1.4 ps of setup on
global-route parasitics, with 437 hold buffers. Detailed routing started at 03:55. The rest of this section is
written when the run has ended.

ECO stage
---------

Written when the run has ended.

Signoff command and the project's checks
----------------------------------------

Written when the run has ended.

Run J
-----

Run J was a trial ``make signoff FLOW_THREADS=8`` of 91a825e, whose RTL and flow equal 44056eb's, started before
this run in the same kind of fresh clone. Its tree stage's repair stood at -42.6 ps after 600 iterations (run I's at
-28.8 ps). The machine it ran on was replaced while it was routing, and its build folder went with it, so its later
figures are unknown; it decided nothing and has no row of its own in the runs table.
