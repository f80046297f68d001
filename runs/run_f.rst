Run F: make signoff through the ECO stage
=========================================

Run F is ``make signoff`` in a fresh clone of commit b81c42e with ``FLOW_THREADS=12``, on a machine that had lost
run E's databases. Its RTL and flow up to detailed routing are run E's, without the tree's dummy loads (commit
f2bd14c). Before its ECO stage the clone moved to commit 2551f4d, whose ECO stage routes in a session of its own and
can route the whole block again if the incremental router stops on DRT-1231 (commit 9109b25), reads the extracted
parasitics for each corner by name (bf9d21d), and is not run a second time by ``make handoff`` (2551f4d). ``make
signoff`` was stopped while the ECO stage extracted the routed database and started again, so the stage ran with
the new recipe.

Placement, tree and global routing
----------------------------------

Synthesis gave 61,455 cells, as in run E. The tree stage took 29 min. Setup repair ended at -0.08 ps (placement
parasitics), hold repair met 2,102 short endpoints with 2,333 buffers, and after legalisation the stage read -0.6 ps
of setup and +6.8 ps of hold. The port skew step printed::

    port_skew: core_clk, 996 port registers from -183.4 to +142.9 ps of the mean before, -43.0 to +43.2 ps after
    port_skew: fabric_clk, 80 port registers from -68.7 to +13.6 ps of the mean before, -18.2 to +10.9 ps after
    port_skew: 1097 port registers in all, 732 buffers added, 9 late registers moved, 0 moved back

.. list-table::
   :header-rows: 1

   * - Cells after the tree stage (``4_1_cts.odb``, by instance name)
     - Count
     - Area (um2)
     - Share of the core
   * - synthesized logic, resized
     - 56,684
     - 8,714.4
     - 20.11%
   * - buffers of the placement's and the tree stage's repair
     - 7,689
     - 702.0
     - 1.62%
   * - hold buffers
     - 3,764
     - 274.4
     - 0.63%
   * - clock tree
     - 1,522
     - 324.6
     - 0.75%
   * - port skew, delayed gates and registers, SRAM clock chains
     - 866
     - 70.2
     - 0.16%
   * - taps and SRAMs
     - 7,970
     - 13,106.1
     - 30.24%
   * - all
     - 78,495
     - 23,191.8
     - 53.52%

Without the dummy loads the database is 0.34% of the core smaller than run E's after the same stage (53.86%).

Global routing had no overflow, with 23.04% of the resource used and 833,707 um of wire. Its repair worked on the
worst tenth of 1,652 failing endpoints and went from -88.3 ps to -17.1 ps on 5 endpoints (TNS -42.0 ps), and hold
repair met 547 endpoints with 622 buffers (+10.0 ps). The stage took 36 min. Detailed routing took 25 min 45 s and
ended with no fault after seven passes (24,238, 3,178, 2,105, 40, 3, 3 and 0 faults), with 698,018 um of wire and
818,248 vias.

ECO stage
---------

On the extracted parasitics of the routed database, setup read -48.7 ps at SS (TNS -5,066.0 ps) and hold -6.3 ps at
FF. Twenty-seven register clock pins were slower than the threshold of 50 ps at SS, and ten leaf nets got a copy of
their driver. Setup repair started at -49.8 ps on 529 endpoints and ended at +0.52 ps with 39 cells resized and 3
gates cloned, and hold repair met 72 endpoints with 41 buffers (+5.1 ps). The incremental router rerouted 222 nets and
ended with no fault after six passes (1,294 faults in the first), without DRT-1231. On the parasitics extracted
afterwards the stage's result read::

    worst slack max -70.1
    worst slack min 3.6
    tns max -8876.2

The worst path runs through one of the three clones, whose own delay and that of the wire from its driver came to
147.7 ps at SS::

     4   28.3   16.7   40.8 1349.0 v place14127/Y (BUFx24_ASAP7_75t_L)
     7    7.1   36.8  147.7 1496.6 v clone25831/Y (BUFx4_ASAP7_75t_R)
     1    1.1   16.8   40.9 1537.5 v _088077_/Y (AND2x2_ASAP7_75t_R)
     1    0.6   33.1   18.9 1556.5 ^ _088078_/Y (AOI21x1_ASAP7_75t_R)
                33.1    0.0 1556.5 ^ engine.misses.key[252]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

Repair timed the clone's new nets before they had wires, since the session holds extracted parasitics only for the
nets that existed when it was extracted. The same fault had put run B's hold miss on the ECO stage's clock buffers.

Signoff of run F's layout
-------------------------

The signoff command judged the layout that the ECO stage left (``SIGNOFF FAIL``). Setup failed with the figure above
(627 of 24,258 endpoints, -8.876 ns in all). Every other check of the layout passed, among them hold (+3.6 ps at FF),
port skew, clock slew, electrical, routing, DRC, LVS, IR drop, power (93.8 mW) and the goals, so that the clocks
check failed only on the pending rows of port skew and clock slew, which nothing failed any more. The record check
compared with run B's figures in ``runs/signoff.csv``.

=============================  ==============================  ============================================
Figure                         Run E (before its ECO stage)    Run F (after its ECO stage, signoff command)
=============================  ==============================  ============================================
setup at SS                    -43.0 ps, TNS -1,872.5 ps       -70.1 ps, TNS -8,876 ps
hold at FF                     -17.0 ps                        +3.6 ps
cell area                      not measured                    10,168 um2
wire length                    700,704 um                      697,970 um
=============================  ==============================  ============================================

The hand-off stopped when the pin order table of the final database differed from the committed one. The flow's
pin placer had ordered the AHB-Lite and AXI4 pins on the north and east edges differently from run B's database,
and the table was written again from run F.

Repair that reads the extracted parasitics again
------------------------------------------------

Two ECO trials ran the stage with setup repair limited to resizing, pin swaps and threshold-voltage swaps, so that it
adds no net. Trial X started from run F's routed database and trial Y from the ECO stage's result. Both repaired to
above +5 ps on their own estimate and then read, once routed and extracted:

.. list-table::
   :header-rows: 1

   * - Trial
     - Start (extracted)
     - Repair's own figure
     - After routing (extracted)
   * - X, from the routed database
     - -48.7 ps
     - +5.6 ps (55 cells resized)
     - -64.2 ps, TNS -7,857.2 ps
   * - Y, from the ECO stage's result
     - -70.1 ps
     - +5.0 ps (30 cells resized)
     - -61.1 ps, TNS -6,465.4 ps

So resizing alone is misjudged too. Trial Y's repaired netlist, timed in a new session on the parasitics that the
stage had read, gave -42.0 ps where repair had claimed +5.0 ps, with ``engine.parking.head[18][3]`` at -8.5 ps.
Repair drops the extracted parasitics of every net of a cell that it resizes and times them without a wire. Reading
the extracted parasitics again in the repair's own session restores them, because resizing keeps every net. A
session that did so after each round of repair on run F's routed database read::

    LOOP start -48.7
    LOOP round 1 claimed 5.6 after reread -25.6 tns -1066.5
    LOOP round 2 claimed 5.3 after reread -19.5 tns -1033.7

Commit f49acbc makes the ECO stage repair in such rounds. Trial Y also lost 19 ps between its repaired netlist
(-42.0 ps) and its routed result (-61.1 ps), where the worst path had moved onto another branch, with 115.5 ps from
``place14554`` to its next gate. Why that branch slowed was not traced.

A third way, placement estimates for every net before the extracted parasitics are read over them so that repair
would estimate the nets it changes, stopped at the stage's first change of the netlist::

    [ERROR EST-0104] inconsistent parasitics state

Second ECO stage
----------------

``make signoff`` at commit f49acbc, on a copy of run F's build, kept every stage up to the routed database and ran
the ECO stage again, then the GDS, the hand-off, the signoff command and the project's checks. Setup repair went
in three rounds, each read on the extracted parasitics again::

    eco: setup repair round 1, -28.8 ps on the extracted parasitics
    eco: setup repair round 2, -21.5 ps on the extracted parasitics
    eco: setup repair round 3, -14.9 ps on the extracted parasitics

It resized 66 cells, and hold repair met 72 endpoints with 41 buffers as before. The router took 286 nets again and
ended with no fault after six passes (1,600 faults in the first). Routed and extracted, the result read::

    worst slack max -61.9
    worst slack min 2.4
    tns max -6335.2

with ``engine.parking.head[18][3]`` worst again (-61.9 ps), 47 ps below the worst slack before routing. So the routing of
the changed nets, not the repair's estimate, now loses most of the gain. Each cell whose threshold voltage changed
had its nets routed again too, although its variants have the same pins.

A trial of the same stage that kept the wires of cells which had only changed their threshold voltage (190 nets
routed again instead of 286) read -66.7 ps (TNS -9,354.5 ps) and -0.6 ps of hold once routed, with
``engine.parking.head[18][3]`` worst again. So those reroutes are not the cause, and the change was not kept. What
lengthens the park queue's paths between the repaired netlist and its routed result was not found in this run.

The signoff command on the second ECO stage's layout failed setup (-61.9 ps, listed) and, on one register, port skew:
``engine.pipeline.s4_cleared_prefix[2]`` at 55.8 ps from the mean at SS against 55.6 ps, where the first stage's
layout had it at 54.8 ps. Hold passed at +2.4 ps at FF, and every other check passed, the record check against
``runs/signoff.csv`` from the first stage's layout among them. The worst setup and hold paths of this run are in
``runs/run_f_worst_paths.txt``.
