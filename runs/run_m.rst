Run M: the mends with idle marks in the way RAM
===============================================

Run M is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` in a fresh clone of
4342db7 with the build folder linked to a new empty folder (``START 2026-12-24T22:01:09Z commit 4342db7 ... build
entries 0``). Its RTL is run L's with the contexts' epoch counts replaced by idle marks in the way RAM (run record
"Run L"): a context stamps 15 bits of the tick count, and the idle sweep, walking with ``CTRL`` bit 0 clear as well,
marks a context once its age has reached 4,096 ticks. The frame table keeps its 32 epoch count flops.

Synthesis and placement
-----------------------

Synthesis gave 61,973 cells, 8,170.9 um2 of standard cells and 10,855 flops (1eb7a32 in the same flow: 61,147 cells,
8,083.4 um2, 10,815 flops). Global placement filled 51.96% of the core and the placed database 51.97% (22,521.0 of
43,334.1 um2, ``scripts/used_area.tcl``), against 51.64% for run K. ``make check-floorplan`` on a fresh clone of
4342db7 (``FLOW_THREADS`` 8, as in CI) printed::

    PASS utilization    52.0% of the core in cells, taps and macros (range 40 to 52%)

With ideal clocks the worst setup slack at placement was -170.2 ps (run K -160.4 ps), on 2,164 endpoints, 1,382 of
them starting at ``engine.pipeline.s4_slot`` and 719 at ``link0.head_body``.

Tree stage
----------

The tree stage put its fixed four and two buffers before the park queue's and the miss table's gates
(``CLOCK_GATE_DELAY``). Its repair found 2,657 setup endpoints, the worst at -317.6 ps (``engine.misses.key[228]``),
and stopped at -97.4 ps; hold repair inserted 4,342 buffers. After the stage::

    worst slack max -97.4
    worst slack min 4.3
    tns max -87637.3

An STA session on a copy of ``4_cts.odb`` with placement parasitics gave the mean clock arrival at SS of each unit's
registers, among them:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean arrival (ps)
   * - ``engine.pipeline``
     - 2,390
     - 572.8
   * - ``engine.misses``
     - 824
     - 497.2
   * - ``engine.parking``
     - 908
     - 519.8
   * - ``engine.frames``
     - 528
     - 606.4

The miss table's registers thus came 75 ps and the park queue's 53 ps before the pipeline's, whose L4 writes both,
and the failing paths ran mostly from L4 into them: ``engine.pipeline.s4_slot`` to the miss table's ``key`` (255
endpoints), ``context_index`` (142) and ``state`` (51), and to the park queue's ``head``, ``tail`` and ``pointer``
(132, 132 and 131). Run L's tree, with 512 more flops on the pipeline's branch, had the same shape (pipeline 592.9 ps,
miss table 539.7 ps), so the fixed counts, set on the trees of runs D and E, no longer level these branches. The run
was stopped in global routing at 23:01.

Fix
---

Commit cce305a measures the counts on the built tree: ``CLOCK_GATE_DELAY`` names each gate with its unit and the
unit that writes it, and ``flow/cts_finish.tcl`` puts one ``BUFx4`` before the gate's clock input for every 19 ps
between the two units' mean arrivals, before the sink delays, which then aim at the moved means. Run M2 repeats the
tree stage and what follows on a copy of run M's build through placement.

CI on a fresh clone of 067a016 (this RTL, the directed bench with its wrap runs) passed in 986 s beside run M.

Run M2
------

Run M2 is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` at cce305a, in a fresh
clone whose build folder is a copy of run M's through placement, with the tree stage's outputs and everything after
them removed (started 23:03). The tree stage printed::

    cts_finish: engine.park_gate.gate clock input delayed by 7 buffers, engine.parking at 353.3 ps toward engine.pipeline at 491.6 ps
    cts_finish: engine.miss_gate.gate clock input delayed by 6 buffers, engine.misses at 371.1 ps toward engine.pipeline at 491.6 ps

The sink delays then aimed at 523.3 ps for the park queue and 518.3 ps for the miss table, so each buffer before a
gate added about 24 ps rather than the 19 ps of a buffer before a few registers, and both branches ended about 30 ps
behind the pipeline's. Repair started at -236.7 ps on 2,717 endpoints (``link2.head_body[44]``), against run M's
-317.6 ps, and after the stage::

    worst slack max -40.0
    worst slack min 4.3
    tns max -13600.7

Hold repair inserted 4,601 buffers (run K 1,214), and the tree-stage database fills 54.01% of the core (run K
53.37%). The hold buffers' count was not analysed further in this run.

Global routing ended with no overflow; its setup repair, with 25 ps of margin, stopped at -66.0 ps on 1,928
endpoints (``link1.head_body[46]``), and hold repair added 527 buffers. Detailed routing (00:25:43 to 00:52:52) ended
with no violations and no antenna fault. The ECO stage's extraction of the routed database gave::

    worst slack max -96.3
    worst slack min -1.4
    tns max -47252.4

against run K's -58.1 ps and -16,037.5 ps. The stage's next report, after its clock pass, read -124.4 ps setup,
-50.5 ps hold and -80,369.6 ps TNS, and its first repair pass started at 01:14 on 1,692 endpoints
(``link0.head_body[86]``). That resize-only pass printed no iteration past its first in 39 minutes, and the run was
stopped there at 01:53, so it has no GDS, signoff command or project checks: this RTL has no routed database that
meets timing.

Run M2's databases, read again
------------------------------

STA sessions outside the build, on copies of run M2's tree-stage database (placement parasitics) and of the ECO
stage's input after its clock pass (extracted parasitics), gave the following.

The hold buffers. Run K's tree stage printed 1,214 inserted hold buffers, but its database held 3,989 ``hold*``
cells (290.8 um2, run record "Run K"); run M2's held 4,811 (350.8 um2, ``scripts/hold_sinks.tcl``), of which 4,601
came from the stage's hold repair. The two counts above compare different things; the tree stage's hold cells grew
by about a fifth.

The clock pass. After the pass the miss table's registers were clocked at a mean of 635.5 ps at SS, 130 ps after the
pipeline's 505.1 ps. The pass had given the three slow clock pins of the net ``clknet_0_engine.miss_clk`` a copy of
that net's driver, the branch root, fed from the root's own input net, which is the output of the miss table's
``ICGx1`` gate: the gate's load went from 2.4 to 14.4 fF and its delay from 34.8 to 110.5 ps (224 ps of slew), so
the whole branch came 75 ps later. That moved setup from -96.3 to -124.4 ps and hold from -1.4 to -50.5 ps, the
latter on the miss table's inputs. Commit b0be61a gives such a cluster a ``BUFx4`` of its own on its net instead.

The paths. With each register's worst setup slack at its data input (D) and at its output (Q), the registers that
the repair cannot help by moving their clock were, after the clock pass:

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean arrival (ps)
     - Setup at D (ps)
     - Setup at Q (ps)
   * - ``engine.misses.key`` (270)
     - 641.2
     - 19.2
     - -124.4
   * - ``engine.misses.state`` (54)
     - 638.0
     - 25.8
     - -118.9
   * - ``link1.head_body`` (87)
     - 403.6
     - -118.1
     - -35.2
   * - ``timer.now`` (15)
     - 662.5
     - 0.2
     - -90.6
   * - ``engine.pipeline.frame_allocate_key`` (15)
     - 517.4
     - 514.6
     - -94.8

Without the 75 ps of the clock pass the miss keys would read about -56 ps at D and -49 ps at Q: the two cycles from
L4's slot register through the miss keys to the link registers lack about 105 ps wherever the miss table is clocked.
The path into the keys (``engine.pipeline.s4_slot[1]`` to ``engine.misses.key[16]``, 1,060 ps of logic and buffers)
has a ``BUFx2`` that drives 14 loads in 110.6 ps, and the path out (``engine.misses.key[264]`` to
``link0.head_body[86]``, 867 ps) compares the keys and steers the arbiter. The timer's count, behind its delay
chain, and L4's frame allocation key had room at their inputs, and commit 6a9e2c1 adds them to the clock pass's
advances (``ECO_CLOCK_ADVANCE``), the count's prescaler and tick first.

The tree stage measures the clock arrival as the mean of the early and late arrivals at SS
(``::clock_arrival::at_vertex`` of the signoff command's SDC procedures), which for the pipeline read 491.6 ps where
STA's late arrival read 572.8 ps; each ``BUFx4`` in a delay chain adds about 19 ps in the first measure and 26 ps in
the second. On the extracted parasitics after the clock pass the pipeline's mean read 505.1 ps against 572.8 ps on
the tree-stage database with placement parasitics, the park queue's 585.4 against 651.4 ps and the miss table's 635.5
against 611.9 ps (75 ps of it from the clock pass): the branches do not keep their tree-stage distances once routed.

Placement of 1eb7a32 against run M's
------------------------------------

To see whether the mends had lengthened the paths around the miss table, 1eb7a32 (run K's RTL and flow) was placed
again outside the build (``make place-full FLOW_THREADS=6`` in a clone, 04:00 to 04:20; run K's own database is no
longer on this machine, and run K placed at 12 threads), and an STA session with ideal clocks and placement
parasitics read the worst setup slack between register groups on that placement and on run M's:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - 1eb7a32 (ps)
     - Run M (ps)
   * - ``engine.pipeline.s4_slot``
     - ``engine.misses.key``
     - -149.2
     - -140.5
   * - ``engine.pipeline.s4_slot``
     - ``engine.misses.state``
     - -146.2
     - -91.4
   * - ``engine.pipeline.s4_slot``
     - ``engine.parking.*``
     - -124.2
     - -100.0
   * - ``engine.misses.key``
     - ``link*.head_body``
     - 64.4
     - 72.8
   * - ``engine.misses.state``
     - ``link*.head_body``
     - -14.9
     - 47.0
   * - ``engine.parking.current``
     - ``link*.head_body``
     - -47.6
     - 49.0
   * - ``link*.head_body``
     - any register
     - -160.4
     - -170.2
   * - ``engine.pipeline.frame_allocate_key``
     - any register
     - -88.5
     - -49.7
   * - ``timer.now``
     - any register
     - 109.9
     - 51.6

The whole placements read -160.4 ps and TNS -195,228.3 ps (1eb7a32) against -170.2 ps and -162,947.7 ps (run M).
The mended RTL's paths at placement are thus no longer than those of release 1.1's RTL, most of them shorter; what
differs between run K and runs M and M2 comes with the clock tree, whose branch arrivals decide which side of each
register the cycle's time falls on.

Run M3: the ECO stage again on run M2's routed database
--------------------------------------------------------

Run M3 is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` in a fresh clone of
6a9e2c1 whose build folder was a copy of run M2's through the routed database, without the ECO stage's folder
(``START 2026-12-25T02:44:18Z commit 6a9e2c1``). Every file of the clone was given an older date than the build, so
make kept the stages up to the routed database, and the ECO stage ran because its inputs' digests differ from any
stamp. Against run M2 it has the clock pass's two changes: no driver copy on a clock gate's output (b0be61a) and the
advances of the timer's registers and L4's frame allocation key (6a9e2c1). A first start at b0be61a (02:39) was
stopped in its clock pass's routing to add the advances.

The clock pass gave the miss table's slow cluster a ``BUFx4`` on its own net and moved the timer's prescale count from
about 560 to 576 ps to about 449 to 459 ps, its tick from 554.1 to 455.0 ps, its count from about 577 to 583 ps to
468 to 474 ps (``now[11]`` and ``now[12]`` to 519.5 and 544.6 ps, where their inputs' slack stopped the walk) and the
frame allocation key from 428 to 481 ps to 334.2 to 371.9 ps, beside run K's advances. After its routing, on extracted
parasitics::

    worst slack max -82.8
    worst slack min -57.1
    tns max -64142.8

against -124.4, -50.5 and -80,369.6 ps in run M2 after its clock pass. The first repair pass found 2,015 setup
endpoints (``engine.pipeline.way_write_data[1]``, -82.8 ps). Its first round of resizing ran from 03:07 to 04:23,
printing no progress row for 71 minutes, and resized 736 cells (252 up, 484 threshold voltage swaps)::

    eco: setup repair round 1, -3.2 ps on the extracted parasitics

with 13 endpoints left, the worst the enable of ``releases.release_unit.direct_entry_slot[7]``'s clock gate. Rounds 2
and 3 resized 51 more cells and stayed at -3.2 ps; hold repair found 109 endpoints (worst -57.1 ps at
``timer.reset_n``'s scan input) and met them with 56 buffers. 708 nets were to be routed again; the incremental
routing stopped on ``[ERROR DRT-1231] Pin engine.misses.state\[10\]\[2\]$_SDFFE_PP0P_/SE does not have access point``
at 04:49, and the stage routed the whole block again, as it is built to.
That routing ended at 05:19 with no violation. The second repair pass then read the routed result::

    worst slack max -49.5
    worst slack min 1.4
    tns max -201.1

on 149 endpoints. The worst path ran from ``engine.pipeline.s4_k1_context``, which run K's advance had moved from
421.8 to 334.3 ps in run M2's tree and which had about 24 ps of setup slack at its output before the advance (111.0 ps after it, less the 87.5 ps moved), through the
hold buffer ``hold31157`` (``HB4xp67``, 175.3 ps) that the first pass's hold repair put on its output, to
``engine.pipeline.walk_job[8]``. The pass's first round of resizing (69 cells, 52 of them threshold voltage swaps)
read -0.1 ps; rounds 2 and 3 changed nothing more, and hold repair met 17 endpoints (worst -26.7 ps at
``engine.pipeline.walk_job[70]``) with 14 buffers. Its incremental routing of 79 nets stopped on DRT-1231 again
(``releases.release_unit.job_queue[302]``'s scan enable) at 05:38, and the whole block was routed again, with no
violation and no antenna fault at 06:13. The third pass read::

    worst slack max -4.7
    worst slack min 5.8
    tns max -6.8

and its first round of resizing (11 threshold voltage swaps) read 0.0 ps; the 12 nets were routed incrementally,
with no violation, by 06:35. The stage's own report on the final extraction read::

    worst slack max 0.0
    worst slack min 5.8
    tns max 0.0

The worst setup endpoint is the enable of ``releases.release_unit.direct_entry_slot[7]``'s clock gate (required and
actual 1,183.54 ps), then ``engine.pipeline.way_write_data[45]`` at +0.21 ps; the worst hold endpoint is
``engine.misses.key[230]`` at +5.77 ps. The ECO stage took from 02:44 to 06:47, four hours, of which two whole-block
routings took about 30 and 35 minutes and the first round of resizing 76 minutes.

Run M3's sign-off
~~~~~~~~~~~~~~~~~

After the stage, ``make handoff`` wrote the views but failed on ``diff -u doc/pins.rst build/handoff/pins.rst``:
run M's pin placement put 470 of the 903 pins in another order along their edges than release 1.1's (the SRAM table
was unchanged), so the handoff's comparison of the interface slack did not run. Commit 755e23b carries run M3's pin
table into ``doc/pins.rst``. The signoff command (06:49 to 07:21) then printed::

    FAIL  clocks       11 of 16 items passed, 1896 s
            fail port_skew/func/SS/core_clk: 0.12568 ns (at most 0.05555), engine.pipeline.bitmap_result[42]$_DFF_P_/CLK at 0.5264, mean 0.4007; 7 of 997 port registers over
            fail slew/func/TT: 121.44 ps (at most 60), engine.pipeline.frame_allocate_key[5]$_DFF_P_/CLK; 17 of 10855 pins over
    SIGNOFF FAIL reorder_engine (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the port skew over its limit at TT and FF as well (one register) and the slew in both modes. Every other check
passed, the slack check among them (36 of 36 items, setup at SS and hold at FF in both modes), with routing, DRC,
LVS, the netlist checks, power, IR drop, mutants and coverage. The project's floorplan check on the final database
read 54.2% of the core against 52% (cells 24.0%).

Both clock faults come from the tree, not from the paths. The slow pins are the frame allocation key's registers
that the clock pass moved onto the pipeline's trunk nets (``clknet_1_0_0`` and ``clknet_1_1_0`` of the arbiter's
clock): their new wires were routed after the pass that gives slow pins a driver of their own, as run K2's record
noted for the park queue's pointer. The late port registers are in L4's bitmap result, in the pipeline's branch,
which in this tree arrives about 125 ps after the mean at SS; the tree stage's port skew step only delays early port
registers. The mutant check also left a survivor in the frame groups' epoch count (``rtl/reorder_pkg.sv``, bit 0 of
``epochs_after`` stuck at 0): the check runs the locked testbench, which never holds a reorder timer past 4,096
ticks. The directed runs ``timeout_enable`` and ``timeout_window`` fail on that mutant, and commit 28f2e04 adds the
run ``timeout_wrap`` and plants the mutant as ``make directed-selftest``'s epoch fault (both targets passed in a
fresh clone of 28f2e04, the self-test in 4 min 52 s with ``make directed``).

The next ECO stage on run M2's routed database therefore needs: the frame allocation key's advance limited to
buffered nets below the trunk or dropped, the bitmap result's seven port registers advanced to within 55 ps of the
mean, and run K's advance of ``s4_k1_context`` dropped, since in this tree that register had setup slack before it
and its hold buffer cost the second pass 49.5 ps. The stage takes about four hours at 12 threads.

The signoff command's figures were written to ``runs/signoff.csv`` in the run's clone by ``--record``; they are not
committed, because the run did not sign off, and the record stays run K2's.

The picture of run M3's final database is ``runs/images/final_m3.png``, made by ``flow/image.tcl`` as ``make
layout-image`` runs it, on the ECO variant's ``6_final.odb`` while the project's checks were still running.

In the signoff command's timing the worst setup path at SS runs from ``engine.pipeline.s4_slot[4]`` to
``engine.pipeline.way_write_data[45]`` at +0.2 ps, and the worst hold path at FF from ``scan_in[3]`` to
``engine.misses.key[99]`` at +5.4 ps (``runs/run_m3_worst_paths.txt``, written by ``scripts/worst_paths.py``). The
project's checks after the signoff command: the idle power run and ``make power-ratio`` (idle 1.137 mW, 4.6% of the
full load's 24.799 mW), ``make scan-shift`` (10,855 scan flops on 8 chains), ``make reset-xcheck`` (both cases),
``make clock-figures``, the bank latency and release depth benches, ``make next-row``, ``make bench-seeds`` (690 runs),
``make directed`` and every self-test passed; ``make check-layout`` failed on the utilization alone (54.2%), and
``make signoff`` ended at 07:50:17 with exit status 1 after 305 min 58 s.
