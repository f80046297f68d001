Run R: hold margin 0 ps in the tree stage and global routing, and run R2: hold buffer resizing
=============================================================================================

Run R is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` in a fresh clone of
e57d512, started at 21:09:53Z. Its build folder held only the flow's results, logs and reports of synthesis,
floorplan and placement, copied from run P's build with their order of dates kept, so the flow took up from the tree
stage. Between run P's commit (e1b9d89, brought to d952367) and e57d512 no input of those stages changed: the commits
between them change flow/eco.tcl, flow/grt_finish.tcl, flow/hold_trim.tcl and the two settings below in
flow/config.mk, which the tree stage and later read, besides documents and the directed bench. ``make signoff`` from
an empty build folder at e57d512 places the design as run P did, since the flow repeats exactly at a fixed thread
count. The RTL is run P's, with all four mends and the walk done's own idle mark.

Two settings change against run P:

- ``HOLD_SLACK_MARGIN`` 0 ps instead of 10 ps, the hold margin of the tree stage's repair and of global routing's
  repair on estimated wires; the ECO stage repairs hold on extracted parasitics to 5 ps as before;
- ``PORT_SKEW_TARGET`` 40 ps instead of 36 ps, the tree stage's port skew target, now the ECO stage's
  (``ECO_PORT_SKEW_TARGET``), since the ECO stage's clock pass reads the port registers again on the routed wires.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (end, UTC)
     - Time
     - Timing at the stage's end
     - Cells outside the SRAMs, share of the core with taps and SRAMs
   * - placement (run P's)
     - -
     - -
     - 9,636.5 um2, 51.95%
   * - tree stage (21:31)
     - 22 min
     - setup -14.0 ps (TNS -803.3 ps), hold repaired with 3,083 buffers (margin 0 ps)
     - 10,237.3 um2, 53.33%
   * - global routing (22:17)
     - 46 min
     - 0 overflow; repair with a 25 ps setup margin (138 buffers, 265 cells sized up) and 601 more hold buffers;
       trim of 272 hold buffers (19.8 um2), routes and repair: setup +1.9 ps, hold -13.4 ps
     - 10,286.0 um2, 53.45%
   * - detailed routing (22:43)
     - 26 min
     - 0 violations after its passes; on extracted parasitics -22.2 ps setup, -14.1 ps hold, TNS -524.9 ps
     - 10,286.0 um2, 53.45%
   * - ECO stage (23:58)
     - 75 min
     - +5.1 ps setup, +3.8 ps hold, TNS 0.0 ps
     - 10,341.4 um2, 53.57%

Times are from the stage logs' ends; the run shared the machine with CI at e57d512 during the tree stage and global
routing. The port skew step after the tree found 622 early and 15 late port registers of ``core_clk`` (run P: 720 and
18) and put in 277 buffers (run P: 301), taking the port registers from -182.9 to +138.6 ps of the mean to -44.2 to
+40.3 ps. The tree stage's repair started at -191.9 ps on 2,516 endpoints, as in run P, and its hold repair found
1,478 endpoints short. Global routing's repair started at -47.3 ps on 1,727 endpoints and ended at +4.2 ps, short of
its 25 ps margin, and its hold repair found 453 endpoints short and put in 601 buffers. The hold trim took out 272 of
420 candidates and left -0.9 ps before the route; the fresh route read -17.4 ps of setup and -30.7 ps of hold, and
the resize-only repair (12 cells sized up, 13 threshold voltage swaps) and the second route left +1.9 ps and -13.4 ps.

In the ECO stage the clock pass copied the drivers of 19 slow clock pins (4 buffers for 20 registers) and put in 11
port skew chains of 22 buffers. Its incremental routing stopped on DRT-1231 at a scan enable pin
(``engine.misses.state[6][1]``) after 10 minutes, and the whole block was routed again (24 minutes), as the stage
provides. The first repair pass met setup in one resize round (+5.2 ps read) and its hold repair reported 267 hold buffers,
the second pass one more, and the third found nothing to do::

    routed database                      setup -22.2 ps   hold -14.1 ps   TNS -524.9 ps
    after the clock pass and routing     setup -22.2 ps   hold -19.2 ps   TNS -1,387.6 ps
    after repair pass 1 and routing      setup  +3.5 ps   hold  -1.2 ps   TNS 0.0 ps
    after pass 2 and routing             setup  +5.1 ps   hold  +3.8 ps   TNS 0.0 ps
    final                                setup  +5.1 ps   hold  +3.8 ps   TNS 0.0 ps

Against the routed database the ECO stage added 543 cells and 55.4 um2. The database holds 515 more ``hold``
cells than before, all HB4xp67 delay cells (0.102 um2 each, against 0.073 um2 for BUFx2, 52.6 um2 in all), where the
repair's reports count 268 buffers, and the final database read 53.57% of the core
(``scripts/used_area.tcl``), above release 1.1's 53.55% (23,204.8 um2).

Run R's signoff command gave **SIGNOFF PASS** with all 28 checks passed: setup +5.1 ps at SS
(``engine.pipeline.s4_slot[3]`` to ``engine.frames.stamp[5][2]``), hold +4.9 ps at FF, port skew 48.0 ps at SS
(``engine.misses.context_index[3]`` at 424.0 ps against a mean of 376.1 ps), clock slew 38.6 ps at TT, IR drop 2.73%
and 2.35%, power 93.45 mW, mutants 96.7% and 85.0%. ``make handoff`` found the committed pin and SRAM tables equal,
since the placement is run P's. The project's checks passed but the layout check's utilization (53.6% against 52%),
and ``make signoff`` ended with exit status 1 after 251 min 30 s of wall time, at about 01:21Z.

Run R2: hold buffer resizing on run R's ECO result
------------------------------------------------

The tree stage and global routing put their hold buffers in as BUFx2, and the ECO stage's hold repair as HB4xp67. A
pass after the ECO stage (flow/hold_resize.tcl, ``make hold-resize``) gives each hold buffer the smallest cell of its
threshold voltage among HB1xp67, BUFx2, HB2xp67 and HB3xp67 that is smaller than its own and keeps the paths through
it at 5 ps of hold slack and 10 ps of setup slack (or what they had, if less) with an output slew under 100 ps, read
on the parasitics extracted after the ECO stage's routing, and routes the changed cells' nets again. The pass has a
stamp of its own outside the ECO stage's inputs, so run R's ECO stage was kept.

Run R2 is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` in a fresh clone of
5980092, started at 00:28:20Z on a copy of run R's ``build/flow`` (results, logs and reports, their order of dates
kept). The flow kept every stage to the ECO stage and ran the pass, the finish, the hand-off, the signoff command and
the project's checks. The clone was brought to afe2f8e after the pass's session ended, before its routing; that
commit moves only the pass's own timing report ahead of the removal of the changed nets' wires, because read after it
the report gave -380.1 ps of setup, where a session of its own on the written database with the same parasitics read
+5.1 ps. Run R2's eco.rpt holds that -380.1 ps line.

The pass (00:28 to 00:36, 12 threads) resized 3,711 of 3,926 hold buffers and saved 68.4 um2::

    BUFx2 to HB1xp67     3,200
    HB4xp67 to HB1xp67     473
    HB4xp67 to HB2xp67      25
    HB4xp67 to BUFx2        11
    HB4xp67 to HB3xp67       2

The 6,206 nets of the changed cells were routed incrementally in six passes (4,359 violations after the first, none
after the sixth, 00:36 to 00:52), and the result read +5.3 ps of setup and +3.9 ps of hold on its extracted
parasitics. The final database's cells outside the SRAMs take 10,273.0 um2, 53.42% of the core with taps and SRAMs
(23,147.4 um2), below release 1.1's 53.55% (run K2, 23,204.8 um2) and run P's 53.78%.

The signoff command gave **SIGNOFF PASS**, with all 28 checks passed and the record check renewed
(``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed, 207 s
    PASS  clocks       16 of 16 items passed, 1721 s
    SIGNOFF PASS reorder_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P
     - Run R2
   * - setup at SS (func)
     - +5.3 ps
     - +5.3 ps (``engine.pipeline.s4_slot[3]`` to ``engine.frames.stamp[5][2]``)
   * - setup at SS (shift)
     - +459.4 ps
     - +562.2 ps
   * - hold at FF (func and shift)
     - +5.1 ps
     - +3.9 ps (``engine.pipeline.bitmap5[45]`` to the bitmap RAM's ``wdata_in[20]``); +17.7 ps at SS, +11.0 ps at TT
   * - port skew at SS, TT, FF, ``core_clk``
     - 41.0, 30.5, 24.5 ps
     - 48.2, 36.9, 30.5 ps (``engine.misses.context_index[3]`` at SS and TT), none over 55.6 ps
   * - clock slew at TT
     - 43.6 ps
     - 38.6 ps (``engine.pipeline.row_first[6]``)
   * - IR drop, VDD and VSS
     - 2.74% and 2.35%
     - 2.73% and 2.35%
   * - power at TT, workload
     - 93.54 mW
     - 93.41 mW
   * - mutants, all and control
     - 96.7% and 85.0%
     - 96.7% (29 of 30) and 85.0% (17 of 20)
   * - coverage, lines and branches
     - 99.1% and 98.2%
     - 99.1% and 98.2%

The mutant check's survivors were those of run P: bit 0 of a frame group's epoch count stuck at 0, the sets' epoch
condition stuck at 1 (both planted by ``make directed-selftest``), ``engine.misses.rst_n`` stuck at 1 in the miss
table's state reset and bit 15 of the spill ring's next pointer inverted, the last two with no test aimed at them.

``make handoff`` wrote the views, found the committed pin and SRAM tables equal, and its interface slack comparison
passed with all 16 figures within their expected agreement (``rel_ready``'s input setup 27.2 ps apart between the SS
model and the flat block). Of the project's checks after the signoff command, the power ratio (idle 1.023 mW, 4.6% of
full load), the scan shift through the eight chains (10,993 scan flops), the reset X-check with the release port
ready and not ready, the clock figures, and the layout check's outline, SLVT share (11.7%, 8,430 of 71,837 cells),
pin sides and signal layers, bank latency at the crossbar and at the requesters, release depth, next-row, 690 bench
seeds, the thirteen directed runs and every self-test passed; the layout check failed on utilization alone, 53.4%
against 52% (signoff/pending). ``make signoff`` ended at about 02:24Z with exit status 1 (the utilization), after
115 min 45 s of wall time. The worst setup and hold paths are in runs/run_r2_worst_paths.txt (``make worst-paths``).
CI (``.ci/run`` on a fresh clone with an empty HOME) passed at afe2f8e in 2,085 s, at a lower scheduling priority
beside run R2's signoff command, and at 947e097 in 1,697 s.

.. image:: images/final_r2.png
   :alt: run R2's final routed database, written by flow/image.tcl
