Run E: make signoff with the delayed timer and reset copies
===========================================================

Run E is ``make signoff`` in a fresh clone with ``FLOW_THREADS=10``. It started at commit 48dc3d0, whose RTL and
flow are those of the tree trials after run D (run record "Run D"). Synthesis, the floorplan and placement ran at
that commit. The tree stage was stopped during its hold repair, the clone moved to commit 0f0ab06, whose flow delays the
clocks of the timer and of the units' reset copies (commit d7883e9), and ``make signoff`` went on from the tree stage.
Before global routing the clone moved to 84e712f, which limits that stage's repair, and from detailed routing on the
run used 14 threads.

Placement
---------

Synthesis gave 61,455 cells (20,860.6 um2 with the SRAMs), as at d02886f. The placed database holds 22,508.6 um2 of
cells, taps and macros, 51.94% of the core (43,334.1 um2), and a tree stage built on it as in the trials after run D
began repair at the same -163.8 ps. The area splits as follows, from the instance names on ``3_place.odb``:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - Share of the core
   * - synthesized logic, resized by repair
     - 56,684
     - 8,712.2
     - 20.10%
   * - buffers of the placement's repair (timing-driven placement and ``repair_design``)
     - 7,605
     - 690.2
     - 1.59%
   * - taps
     - 7,947
     - 231.7
     - 0.53%
   * - SRAMs
     - 23
     - 12,874.4
     - 29.71%

The timing-driven placement keeps the buffers that ``repair_design`` inserts at its first timing pass, at an
overflow of 0.635 (``GPL-0107 repair_design delta area: 697.270 um^2 (+7.23%)``). A trial with
``GPL_KEEP_OVERFLOW=0``, which keeps none of them, left the repair to the placed database instead, where
``repair_design`` found 1,279 slew and 275 capacitance violations and inserted 5,355 buffers, for 52.73% of the core.
The buffers answer real slew limits at SS, so the flow keeps the default.

So the present RTL fills the frozen outline to its 52% before the clock tree, and the tree, hold repair and routing
come on top. Since run B (49.9% at placement) the row drain and the hold command added about 6,500 cells.

Hold before repair in the tree stage
------------------------------------

The tree is built without latency balancing (run record "Run D"), so the registers left on the ungated tree reach
their clock about 235 ps before the pipeline's. A report of the hold endpoints short before repair, grouped by the
unit of the path's start and end, showed where the hold buffers of the trials after run D had gone:

.. list-table::
   :header-rows: 1

   * - Start, end
     - Endpoints short
     - Worst (ps)
   * - engine (``engine.pipe_reset_n``), pipeline data inputs
     - 264
     - -154.3
   * - timer (``timer.now``), frame table
     - 207
     - -188.7
   * - ``link2_desc``, ``link1_desc``, ``link0_desc`` ports, link registers
     - 446
     - -54.3
   * - spill unit, spill unit
     - 152
     - -48.0
   * - release unit, release unit
     - 88
     - -40.7
   * - engine (``engine.miss_reset_n``), miss table
     - 70
     - -77.6
   * - engine (``engine.park_reset_n``), park queue
     - 58
     - -89.0

The timer's count and the reset copies of the pipeline and the tables each feed tens to hundreds of endpoints in a unit
whose clock comes up to 235 ps later, and only one reset input or the timer's configuration feeds them. Commit d7883e9
gives these registers a chain of ``BUFx4`` on their own clock pins, one for every 19 ps between their mean arrival and
that of the unit they feed (``CLOCK_SINK_DELAY``). The tree stage's log of run E::

    cts_finish: engine.pipe_reset_n*, 1 registers at 206.8 ps, 12 buffers toward 438.1 ps
    cts_finish: timer.now*, 12 registers at 203.6 ps, 12 buffers toward 438.1 ps
    cts_finish: timer.prescale_count*, 16 registers at 203.2 ps, 12 buffers toward 438.1 ps

On the same placement, before repair, with setup at -163.8 ps in the first three rows and -161.4 ps in the last:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold endpoints short
     - Hold TNS (ps)
   * - as in the trials after run D
     - 1,821
     - -48,760
   * - timer count alone delayed (trial)
     - 1,642
     - -36,743
   * - timer count and tick and the six reset copies delayed (trial)
     - 1,202
     - -25,089
   * - as in run E, with the prescaler and the timer's reset copy as well (trial)
     - 1,228
     - -24,660

With the timer's count and tick delayed, their enable from the prescaler and their reset still crossed the gap (18
endpoints at -275 ps), so run E delays the prescaler and the timer's reset copy with them.

Tree stage
----------

The tree stage ran for 1 h 53 min on 10 threads, 1 h 36 min of it in timing repair. Setup repair started at -161.4 ps
on 2,073 endpoints, the worst at the clock gates of the release engine's direct entries, and ended met::

    final |       3 |     415 |       72 |      4 |    21 |    +0.1% |    0.146 |  -142442.8 |        0.0 |      0 | link2.head_body\[17\]$_DFFE_PP_/D

Hold repair then found 2,172 endpoints short, the worst at -149.8 ps on a scan input of the timer's prescaler (its
scan chain comes from a register on the ungated tree), and met hold. Its log counts 2,517 hold buffers, and the
database holds 3,968 ``BUFx2`` cells named as hold buffers::

        0 |       0 |       0 |            0 |    +0.0% | -149.812 | -24667.748 | timer.prescale_count[10]$_SDFF_PP0_/SI
    final |       0 |    2517 |            0 |    +1.3% |  10.004 |   0.000 | engine.pipeline.row_first[16]$_SDFFE_PN0P_/SI

After legalization the stage read 0.0 ps of setup and +7.0 ps of hold (placement parasitics, both corners). The trial
after run D on the same placement had ended at -11.0 ps of setup after 4,195 hold buffers.

.. list-table::
   :header-rows: 1

   * - Cells after the tree stage (``4_cts.odb``)
     - Count
     - Area (um2)
     - Share of the core
   * - synthesized logic, resized
     - 56,688
     - 8,714.8
     - 20.11%
   * - buffers of the placement's and the tree stage's repair
     - 7,675
     - 699.7
     - 1.61%
   * - hold buffers
     - 3,968
     - 289.3
     - 0.67%
   * - clock tree
     - 2,565
     - 455.2
     - 1.05%
   * - port skew, delayed gates and registers, SRAM clock chains
     - 939
     - 75.6
     - 0.17%
   * - taps and SRAMs
     - 7,970
     - 13,106.1
     - 30.24%
   * - all
     - 79,805
     - 23,340.6
     - 53.86%

The hold repair added the same 1.3% of area, by its own log, as in the trial after run D (4,195 buffers by that log),
although it met fewer and shorter endpoints. The delayed clocks took the largest groups, but those had shared one driver
each, and their buffers had been few. The rest are many single endpoints at the link inputs, on the spill and release
units' own paths, and at scan inputs across branches. So the database stands at 53.86% of the core against 52% for the
routed database, and the delayed clocks recovered no area.

The tree's dummy loads
----------------------

The builder adds dummy loads (``clkload*``) to even out the load of its tree's branches. On run E's database they
were 1,043 cells and 130.6 um2, 0.30% of the core. A trial of the tree stage on run E's placement with
``-dont_use_dummy_load``, stopped before repair (placement parasitics), against the same stage as run E ran it:

.. list-table::
   :header-rows: 1

   * - Tree stage, before repair
     - As in run E
     - Without dummy loads
   * - setup WNS, TNS (ps)
     - -161.4, -108,042
     - -158.0, -106,832
   * - hold WNS, TNS (ps), endpoints short
     - -149.8, -24,660, 1,228
     - -150.5, -22,960, 1,176
   * - port skew buffers
     - 805
     - 732
   * - mean arrival of ``core_clk`` at SS (ps)
     - 386.2
     - 383.1
   * - design area (``report_design_area``, um2)
     - 23,040
     - 22,904

The tree is built without latency balancing, and every figure but the worst hold path (0.7 ps worse) is better
without the loads, so the flow leaves them out from commit f2bd14c on. Run E itself has them.

The port skew step now prints the spread of each clock's port registers about the mean at SS. The same trial,
repeated at commit 257e754, read::

    port_skew: core_clk, 338 early and 9 late port registers
    port_skew: core_clk, 996 port registers from -183.4 to +142.9 ps of the mean before, -43.0 to +43.2 ps after

Global routing
--------------

Global routing had no overflow on any layer, with 23.13% of the routing resource used and 837,194 um of wire. Its
repair started at -85.9 ps on 1,704 endpoints with global-route parasitics. Since commit 84e712f it works on the worst
tenth of them (170), because on the tree trial after run D it was still at -21.0 ps after 561 iterations over all
988, and the ECO stage repairs every endpoint on extracted parasitics. It took 59 min, of which its last phase sat at
-18.4 ps on ``engine.bitmaps.memory/raddr_in[1]`` before ending at -7.06 ps on 17 endpoints::

    final |       6 |     848 |      123 |     19 |    75 |    +0.1% |   -7.062 |  -145366.8 |      -55.7 |     17 | releases.release_unit.direct_entry_slot\[4\].gate.gate/ENA

Hold repair then met 551 short endpoints, most of them scan inputs of the release engine's direct entries, with 648
buffers (+10.0 ps). The stage took 1 h 9 min on 10 threads.

Detailed routing
----------------

Detailed routing on 14 threads took 53 min 37 s and ended with no fault after seven passes, with 700,704 um of wire
and 822,577 vias:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Faults
     - 23,784
     - 3,027
     - 1,942
     - 38
     - 6
     - 6
     - 0

ECO stage
---------

On the parasitics extracted from the routed database (both corners in one session) setup was -43.0 ps at SS with a TNS
of -1,872.5 ps, and hold -17.0 ps at FF, where global routing's estimate had read -7.06 ps and +10.0 ps. Two data pins
were over the slew limit (``releases.crossbar.channel[0].data[15]``, 330.5 ps against 320). 34 register clock pins
were slower than the stage's threshold of 50 ps at SS, among them the reset copies of the AXI master and the
crossbar at 160.8 and 165.7 ps, and the stage gave the slow pins of 12 leaf nets a copy of their net's driver. Repair
then met setup on the 150 failing endpoints (+0.18 ps, 60 cells resized) and hold on 116 (+5.0 ps, 48 buffers),
before any rerouting, and the stage stopped when legalization left four overlaps::

    [WARNING DPL-0005] Overlap check failed (4).
     _089006_ (NOR2x1p5_ASAP7_75t_SL) overlaps _089004_ (OA21x2_ASAP7_75t_R)
     place18649 (BUFx6f_ASAP7_75t_SL) overlaps engine.pipeline.s4_slot\[1\]$_DFF_P_ (SDFHx4_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The stage locked every cell that was placed before its repair, resized ones included, so a cell that repair had made
larger could not move away from its locked neighbours. Commit fa1bfb7 locks only the cells that kept their master,
and the clone moved to it and ran the ECO stage again from the routed database.

The second ECO stage repaired as the first, legalized without a fault and sent 317 nets to the router, whose first
pass then stopped on a pin that it could not reach::

    [ERROR DRT-1231] Pin engine.misses.key\[83\]$_DFFE_PP_/SE does not have access point

The scan enable's net was not among the changed ones. A third try of the stage, with a local change that also cleared
the wires of every net of the cells within 1 um of a changed cell (4,590 nets more, 4,907 in all), stopped on the
same pin at the same point of the router's first pass. So the pin's access is blocked by the placement around it
and not by old wires, and the fix belongs in the stage's legalization, not in its routing. The change was not kept.

What was not reached
--------------------

The end of the ECO stage, the GDS, the hand-off views, the signoff command and the project's own checks were not
reached, so the run has no figure yet from the signoff command, the power
runs, the clock tree reports or the layout check, and ``runs/signoff.csv`` still holds run B's.

``.ci/run`` on fresh clones passed at 48dc3d0 in 24 min 21 s beside run E's synthesis and placement, and at cc44e1a
in 20 min 17 s beside its detailed routing and ECO stage, with the bench figures of 4f8f3c1 (hits and swapped hits
1.00 a cycle, bank latency 5, mutants 29 of 30 and 18 of 20) and 51.9% of the core at global placement.
