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

The stage times from synthesis to routing were written by ``scripts/stage_times.py`` from the build folder's step
logs: a step ends when its log was last written and starts its own ``Elapsed time`` before that. The script fails on
a log without that line or with one it cannot read. The ECO stage's steps run through the flow's generic ``run``
target, whose logs have no such line; their times are from a copy of make's output with the time of day put before
each line as it was written. ::

    stage            start (UTC)          end (UTC)                    wall     in steps steps
    synthesis        2026-12-24 01:44:59  2026-12-24 01:48:47    0 h 03 min   0 h 03 min     3
    floorplan        2026-12-24 01:49:03  2026-12-24 01:50:44    0 h 01 min   0 h 01 min     4
    placement        2026-12-24 01:51:17  2026-12-24 01:58:22    0 h 07 min   0 h 06 min     5
    clock tree       2026-12-24 01:58:47  2026-12-24 03:07:10    1 h 08 min   1 h 08 min     1
    routing          2026-12-24 03:07:35  2026-12-24 04:28:49    1 h 21 min   1 h 20 min     3
    flow             2026-12-24 01:44:59  2026-12-24 04:28:49    2 h 43 min

The ECO stage started at 04:29:05 with the extraction of the routed database. Its clock pass ran from 04:29:53 to
04:31:35 and the routing of its changes from 04:31:39 to 04:49:38; the first repair pass's extraction ran from
04:49:43 to 04:50:38, and the pass itself from 04:50:38 until the run was stopped at 05:11:05, in its third round of
setup repair (section ECO stage). The run therefore
has no GDS, hand-off views, signoff command or project checks of its own; run K2 below took its build from the
routed database on.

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

Extracted from the routed database, before the ECO stage's passes (``eco.rpt``)::

    worst slack max -58.1
    worst slack min 3.4
    tns max -16037.5

Run I had read -18.5 ps and -534.1 ps there. An STA session on the same database and parasitics (a script outside the
project, which read the extracted SPEF of ``5_3_eco_input``) listed 646 endpoints below zero at SS and grouped them by
start and end register:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
   * - ``engine.parking.current`` (5 registers)
     - ``link0``, ``link1`` and ``link2.head_body`` and ``second_body``
     - 505
   * - ``engine.parking.current``
     - ``engine.pipeline.s1_op``, ``frame_lookup_key``, ``link0.second_valid``, ``timer.sweep_valid``
     - 63
   * - ``engine.pipeline.bitmap5``
     - ``engine.misses.*``, ``way_write_data``, ``walk_job``
     - 56
   * - ``engine.pipeline.s4_k1_context``
     - ``way_write_data``, ``engine.misses.*``
     - 19
   * - ``engine.pipeline.s3_op`` and ``frame_allocate_key``
     - ``engine.pipeline.s4_bit``, ``s4_cleared_groups``, ``way_write_data``
     - 3

The worst path, -58.1 ps, runs from ``engine.parking.current[0]`` to ``link0.head_body[60]`` through the arbiter's
choice between a replay and the links. Its launch clock arrives at 465.3 ps at SS, through the park queue's gate and
the four delay buffers that the tree stage puts before it, and its capture clock at 301.7 ps, so the path loses
163.6 ps to the tree before its logic. The pointer's own inputs had 312.6 ps of setup slack and their hold 18.9 ps
at FF. Moving the five registers' clock pins up their branch in the same session took the worst setup slack to -36.1
ps (``engine.pipeline.bitmap5[95]`` to ``way_write_data[43]``), with the link paths no longer among the worst, and
hold to -8.4 ps on a scan input of the park queue, which hold repair meets.

The stage's clock pass gave 7 slow clock pins a copy of their driver, as in run I, and read -58.2 ps after its
routing (888 endpoints at 5 ps of margin). The first repair pass resizes only (threshold voltage swaps and upsizing,
run record "Run I"). Its rounds read, on the extracted parasitics::

    eco: setup repair round 1, -15.1 ps on the extracted parasitics
    eco: setup repair round 2, -15.1 ps on the extracted parasitics

The first round resized 468 cells, and the second found 114 endpoints still below 5 ps of margin, the worst
``link0.head_body[53]`` at -15.054 ps, and no move left on it: after 138 iterations of its third round no cell had
been resized and the figure had not moved. The stage's second and third passes repeat the same moves on the
parasitics of the pass before, so the run was stopped there, and the cause (the pointer's late clock) was taken into
the ECO stage instead (run K2). Resizing could not close a path that loses 163.6 ps to the tree.

Run K2: the ECO stage with clock advances, on run K's routed database
----------------------------------------------------------------------

Commit 92b2090 gives the ECO stage's clock pass a list of registers whose clock pins move up their branch
(``ECO_CLOCK_ADVANCE`` in ``flow/config.mk``, ``flow/eco.tcl``), as the tree stage already does for
``engine.pipeline.s4_k1_row`` and ``s4_k1_next``. Each pin moves net by net through buffers until its register is
clocked the given time earlier at SS; the walk stops below a clock gate, whose output cell is too weak to take more
loads, and before a step that would leave less than 20 ps of setup slack on the register's own D or SI input. The
list holds the park queue's current pointer (80 ps), ``engine.pipeline.s4_k1_context`` (60 ps) and bit 95 of
``engine.pipeline.bitmap5`` (60 ps), the last being the start of the worst path left once the pointer had moved
(-36.1 ps in the session above, 256 ps of slack at its input). Bit 62 of the same register started the next worst
(-25.4 ps) but had 16.6 ps of slack at its input, so it was left to the repair passes. The hold paths that the
advances shorten go to the repair passes' hold repair.

The clock pass was tried first in an STA session on a copy of run K's routed database, outside the build, where it
moved the eight registers and gave 27 nets to route again.

Run K2 is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` in a fresh clone of
92b2090 whose build folder was a copy of run K's, holding every stage up to the routed database (``base``) and
nothing of the ECO stage. Every file of the clone was given an older date than the build, as in run I's later runs,
so make kept the stages up to the routed database; the ECO stage ran because its inputs' digests differ from any
stamp. It started at 05:06:08, while run K's repair pass was still running at a lower priority until run K was
stopped. The commits after 92b2090 change the run records, the README and two comments (the endpoint count 556 in
``flow/config.mk`` and ``flow/eco.tcl`` corrected to 568).

The clock pass moved the five pointer registers from about 433 to 441 ps to the net ``clknet_0_engine.park_clk``
at 357.2 ps, ``s4_k1_context`` from 363.7 to 277.0 ps and ``bitmap5[95]`` from 401.2 to 323.0 ps, beside the seven
slow-pin copies of run K.

After the clock pass's routing, on extracted parasitics::

    worst slack max -48.0
    worst slack min -52.1
    tns max -4178.4

with 430 endpoints below 5 ps of margin against run K's 888. An STA session on a copy of that database grouped them:
the pointer's paths were gone, and the worst were L4's, from ``engine.pipeline.bitmap5`` to the miss table (88 to
``context_index``, worst -48.0 ps from ``bitmap5[62]``, 127 to ``key``, 32 to ``state``), from ``context5`` to
``way_write_data`` (14, -26.1 ps), and 17 from ``s2_valid`` to the link registers (-9.2 ps). The worst hold path,
-52.1 ps at FF, ran from the advanced ``s4_k1_context`` to the scan input of ``s4_held_any``. The first repair pass's
first round of resizing then read::

    eco: setup repair round 1, 5.2 ps on the extracted parasitics

and hold repair met every endpoint with 2 hold buffers and the hold mend; 233 nets were routed again.

The advanced clock pins are slow. The repair pass listed the five pointer registers' clock pins at 73.1 to 74.9 ps
at SS (``ECO_CLOCK_SLEW`` is 50 ps), and the STA session read them at 65.3 to 67.3 ps at TT, where the limit is 60 ps.
Their new net, ``clknet_0_engine.park_clk``, reaches them by a long wire from the top of the park queue's branch, and
the ECO stage clones the drivers of slow clock pins only in its clock pass, before that wire exists. ``bitmap5[95]``
read 45.3 ps and ``s4_k1_context`` 25.1 ps at TT.

The pass's incremental routing stopped at 06:12:40 on ``[ERROR DRT-1231] Pin
engine.misses.context_index\[15\]$_DFFE_PP_/D does not have access point``, and the stage routed the whole block
again, as it is built to (run E's ECO stage had met the same). That routing ended at 06:46 with no fault. The second
repair pass then read the routed result::

    worst slack max -2.0
    worst slack min 2.8
    tns max -4.4

with the pointer's clock pins at 63.0 to 63.8 ps at SS after the new routing, and its first round of resizing read
+5.0 ps; 26 nets were routed again. The third pass found nothing to do::

    eco: repair pass, setup 5.0 ps, hold 5.5 ps, 0 slew faults and 5 slow clock pins on extracted parasitics;
    nothing to do; the database is unchanged

and the stage's own report on the final extraction, at 07:12:30, read +5.0 ps setup, +5.5 ps hold and no negative
slack. The ECO stage took from 05:06:43 to 07:12:33, two hours, of which the whole-block routing took 34 minutes and
the three incremental routings about 18 minutes each.

.. list-table::
   :header-rows: 1

   * - Extracted, func
     - Run K, routed
     - Run K, after the first pass's rounds
     - Run K2, after the clock pass
     - Run K2, after the first pass
     - Run K2, final
   * - Setup at SS (ps)
     - -58.1
     - -15.1
     - -48.0
     - -2.0
     - +5.0
   * - Setup TNS (ps)
     - -16,037.5
     - -
     - -4,178.4
     - -4.4
     - 0
   * - Hold at FF (ps)
     - +3.4
     - -
     - -52.1
     - +2.8
     - +5.5

The GDS was written at 07:19, the hand-off views by 07:31, and the signoff command, started at 07:31, gave at
08:02:23::

    PASS  slack        36 of 36 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 1846 s
    PASS  mutants      2 of 2 items passed, 739 s
    N/A   record       37 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS reorder_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check does not apply to a run with ``--record``, which wrote ``runs/signoff.csv`` afresh; that file is
committed from this run. The lock check passed.

.. list-table::
   :header-rows: 1

   * - Figure (signoff command)
     - Run I (release 1.0)
     - Run K2 (release 1.1 RTL)
   * - Setup, func, SS
     - +6.2 ps
     - +5.0 ps (``engine.pipeline.pending_key[13]`` to ``link2.head_body[10]``)
   * - Hold, FF
     - +5.4 ps
     - +5.5 ps (``axi.fill_data[7]`` to ``engine.misses.record_start[6][7]``)
   * - Setup, shift, SS
     - +831.4 ps
     - +821.5 ps
   * - Core port register farthest from the mean, SS
     - 49.9 ps
     - 43.1 ps (limit 55.6 ps)
   * - Clock slew, TT
     - 52.6 ps
     - 54.5 ps on ``engine.parking.current[1]`` (limit 60 ps)
   * - Worst data slew, SS
     - 313.1 ps
     - 310.7 ps (limit 320 ps)
   * - Static IR drop, VDD and VSS
     - 2.71%, 2.36%
     - 2.71%, 2.35%
   * - Synthesized and placed cells
     - 61,432 and 71,836
     - 61,147 and 72,629
   * - Utilization (cells, taps and SRAMs)
     - 53.8%
     - 53.5%
   * - Mutants, all and control
     - 96.7%, 90%
     - 100%, 90%
   * - Coverage, lines and branches
     - 99.3%, 98.4%
     - 99.3%, 98.5%
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The pointer's advanced clock pins, read at 65.3 to 67.3 ps at TT in the STA session after the clock pass, were
rerouted with the whole block in the first repair pass and read 54.5 ps at most in the signoff command. The worst
setup path now runs from L4's pending key to a link register (+5.0 ps), and hold is met everywhere with 5.5 ps.

The worst setup and hold paths are in ``runs/run_k2_worst_paths.txt``, written by ``scripts/worst_paths.py`` from
the signoff command's timing reports of this run. The setup path leaves ``engine.pipeline.pending_key[13]``, whose
leaf clock buffer has 138.9 ps of delay, and ends at ``link2.head_body[10]``; the hold path runs from
``axi.fill_data[7]`` to ``engine.misses.record_start[6][7]``.

The project's checks after the signoff command gave::

    PASS power-ratio idle 1.036 mW is 4.5% of full load 23.093 mW (at most 15%)
    PASS outline        die 190.08 x 237.60 um, width to height 0.8000, 0.00% from 0.8 (1% allowed)
    FAIL utilization    53.5% of the core in cells, taps and macros (range 40 to 52%); 94.8% with 124584 fill and
                        decap cells; cells 23.3%, taps 0.5%, macros 29.7%
    PASS slvt           8922 of 72629 cells, 12.3% (at most 35%); 9.9% of their area
    PASS pin-sides      west 294, east 500, north 109; pins off their edge: 0
    PASS signal-layers  4732653 wire and via segments on signal nets; above M7: none
    SCAN PASS: 10815 scan flops on 8 chains
    XCHECK PASS: every judged output known from fabric cycle 8 of reset to 400 core cycles after (ready=0 and ready=1)

The clock tree figures are in the README (Clock tree). Every self-test and bench target passed (``make
bench-seeds``: 690 runs with seeds 1 to 30 pass, at 08:35), but ``make signoff`` ended at 08:35:37 with exit status 1
on three steps, not one:

- utilization, as above, whose own row stands in ``signoff/pending``;
- ``make handoff``: the views were written and ``check_handoff: PASS, 16 views`` held, but the pin order table
  differed from its committed copy in ``doc/``, because the pin placer put release 1.1's ports in another order on
  every edge (412 rows changed). The copy was taken from this run's table afterwards, so that the step compares with
  release 1.1's pins, and ``make interface-slack`` and ``make interface-slack-selftest``, which the failed step had
  not reached, were then run on this run's hand-off folder from the later commit (``make interface-slack
  FLOW_WORK=<run K2's flow> HANDOFF_DIR=<run K2's hand-off>``). They gave ``interface_slack: PASS, all 16 figures of
  the model lie within the expected agreement with the flat block`` and, for the self-test's moved arc, ``FAIL, 1 of
  16 figures lie outside`` as it must;
- ``make interface-slack-selftest`` inside the run, which failed only because the interface slack file of the failed
  step was missing.

The pin order change matters to the chip. The integration notes include the committed pin table, so their pin
table is now release 1.1's, while their other figures are still run I's.

Release run on run K2's build
-----------------------------

``signoff run signoff/reorder_engine.toml --release -D flow=<run K2's flow> --out build/signoff/release`` in run
K2's clone, started at 08:09:30 beside the project's checks, took 28 min 41 s and gave::

    PASS  bench        16 of 16 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  record       39 of 39 items passed, 0 s
    SIGNOFF PASS reorder_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only design.json's twelve runs count: 97.7% of lines and 95.3% of branches, and 96.7% and 85.0% of the
mutants. The record check compared the run's figures with the ``runs/signoff.csv`` that run K2 had written, and the
lock check passed.

CI (``.ci/run`` on a fresh clone of f918027 with an empty HOME, at the lowest priority beside run K2's ECO stage)
passed in 26 min 58 s.

Run J
-----

Run J was a trial ``make signoff FLOW_THREADS=8`` of 91a825e, whose RTL and flow equal 44056eb's, started before
this run in the same kind of fresh clone. Its tree stage's repair stood at -42.6 ps after 600 iterations (run I's at
-28.8 ps). The machine it ran on was replaced while it was routing, and its build folder went with it, so its later
figures are unknown; it decided nothing and has no row of its own in the runs table.

Clock tree figures of run K2
----------------------------

``make clock-figures`` on run K2's routed database (release 1.1's RTL), as the README gave them until run P:

.. list-table::
   :header-rows: 1

   * - Figure, ``core_clk``
     - SS
     - FF
   * - Insertion delay at registers, min, mean, max
     - 164.3, 352.4, 508.2 ps
     - 105.8, 218.6, 320.4 ps
   * - Insertion delay at the 30 SRAM clock pins, min, mean, max
     - 231.7, 336.0, 485.3 ps
     - 140.8, 212.9, 304.5 ps
   * - Skew over all 10,716 registers
     - 343.9 ps
     - 214.6 ps
   * - Skew over the 997 port registers
     - 82.6 ps
     - 50.7 ps
   * - Port register farthest from the mean (limit 55.6 ps)
     - 43.1 ps
     - 25.9 ps

Clock network power at TT: 8.848 mW of 94.451 mW at full load (38.3% of the 23.093 mW of standard cells), and
0.744 mW of 38.646 mW idle (71.9% of 1.036 mW).
