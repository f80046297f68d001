Area by unit of run I
=====================

Run I's routed database fills 53.8% of the core with cells, taps and SRAMs against the 52% of the utilization
check, about 777 um2 too much. This record splits that area by unit, so that the next attempt can aim at the RTL that
holds it. It reads run I's build (``make signoff`` in a fresh clone of 626d391) and writes nothing into it.

The tables were made by ``scripts/area_by_unit.tcl`` and formatted by ``scripts/area_table.py``::

    RUN=/var/cache/reorder_engine/clean/runI_build/flow/results/asap7/reorder_engine
    AREA_SYNTH_ODB=$RUN/base/1_synth.odb AREA_PLACE_ODB=$RUN/base/3_place.odb AREA_CTS_ODB=$RUN/base/4_cts.odb \
      AREA_ROUTE_ODB=$RUN/base/5_route.odb AREA_FINAL_ODB=$RUN/eco/6_final.odb \
      openroad -no_init -no_splash -threads 4 -exit scripts/area_by_unit.tcl > area_by_unit.log
    python3 scripts/area_table.py area_by_unit.log

It ran in 34 s. The final database ``eco/6_final.odb`` is byte for byte the signoff layout's ``final.odb``. The script
stops with exit code 1 and a message when a database is not set, missing or unreadable, and the formatter stops
when a section of the log is missing or the rows do not sum to the summary.

How the area is attributed
--------------------------

Areas are width times height of each instance's master in the final database, so a cell resized after synthesis
counts at its final size. The flops, the clock gates and the SRAMs keep their RTL names in the netlist and go to
their unit by name (``engine.park_gate.gate`` to the park queue, ``releases.crossbar.*`` to the bank crossbar). The
engine core's clock gates go to the unit they clock, and its reset copies form a row of their own. The release
engine's direct and read entries have rows of their own, since their cost is asked for below.

The synthesized logic has no hierarchy in its names, so a logic cell goes to the unit that takes most of its loads,
found through the logic and buffers behind it up to the named flops, SRAMs and output ports. Cells added after
synthesis go to a unit the same way, and to a column by the first database that holds them and by name:

.. list-table::
   :header-rows: 1

   * - Column
     - Cells
   * - Port buffers and ties
     - ``input*``, ``output*``, ``scan_out_driver_*`` and tie cells, added at the floorplan and placement
   * - Repair buffers
     - every other cell new in the placed database (``place*``, ``wire*``, ``load_slew*``), and ``rebuffer*``,
       ``clone*``, ``split*`` and ``wire*`` new after the tree stage and the global route
   * - Clock tree
     - ``clkbuf*`` and the flow's own clock delay cells (``port_skew_*``, ``sink_delay_*``, ``sram_clock_*``,
       ``gate_delay_*``)
   * - Hold buffers
     - ``hold*`` new in the tree stage's and the routed database
   * - ECO
     - every cell new in the final database (13 copies of clock drivers and 17 hold buffers)

The 5,304 buffers of the synthesized netlist were all removed before placement, so the logic column holds none of
them. The five clock gates that synthesis inferred on the free-running clocks have no RTL name and count in the unit
of their loads, the AHB bridge.

Area by unit
------------

The areas are read from run I's final database at 626d391 (``eco/6_final.odb``), the columns of added cells from
its placed, tree-stage and routed databases. Counts are cells, and areas um2 in brackets and elsewhere. The core is
185.76 by 233.28 um (43,334.1 um2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flop area
     - Clock gates and logic
     - Port buffers and ties
     - Repair buffers
     - Clock tree
     - Hold buffers
     - ECO
     - Total
     - Share of core
   * - context pipeline
     - 2,313
     - 843.3
     - 1,806.3
     - 11.4
     - 3,314 (300.6)
     - 337 (62.2)
     - 910 (66.3)
     - 11 (1.4)
     - 3,091.5
     - 7.13%
   * - release engine
     - 1,453
     - 529.6
     - 635.9
     - 9.0
     - 433 (40.6)
     - 203 (42.5)
     - 696 (50.7)
     - 0 (0.0)
     - 1,308.4
     - 3.02%
   * - park queue
     - 908
     - 331.0
     - 578.2
     - 7.3
     - 875 (85.0)
     - 126 (22.9)
     - 157 (11.4)
     - 1 (0.1)
     - 1,035.9
     - 2.39%
   * - miss table
     - 824
     - 300.3
     - 315.8
     - 0.1
     - 617 (62.4)
     - 121 (22.0)
     - 160 (11.7)
     - 5 (1.0)
     - 713.2
     - 1.65%
   * - release engine, direct entries
     - 1,616
     - 589.0
     - 8.5
     - 0.0
     - 130 (10.9)
     - 199 (52.2)
     - 256 (18.7)
     - 7 (1.5)
     - 680.9
     - 1.57%
   * - CSR block
     - 722
     - 263.2
     - 289.2
     - 0.1
     - 137 (12.0)
     - 87 (16.0)
     - 41 (3.0)
     - 0 (0.0)
     - 583.4
     - 1.35%
   * - frame table
     - 528
     - 192.5
     - 305.8
     - 0.0
     - 382 (36.0)
     - 70 (12.8)
     - 50 (3.6)
     - 0 (0.0)
     - 550.7
     - 1.27%
   * - link ingress
     - 534
     - 194.6
     - 139.8
     - 19.5
     - 222 (27.0)
     - 818 (71.6)
     - 939 (68.5)
     - 1 (0.3)
     - 521.4
     - 1.20%
   * - bank crossbar
     - 383
     - 139.6
     - 143.9
     - 2.9
     - 660 (61.8)
     - 77 (20.2)
     - 516 (37.6)
     - 2 (0.4)
     - 406.4
     - 0.94%
   * - spill engine
     - 553
     - 201.6
     - 136.2
     - 0.0
     - 101 (9.1)
     - 75 (14.6)
     - 606 (44.2)
     - 0 (0.0)
     - 405.7
     - 0.94%
   * - release engine, read entries
     - 792
     - 288.7
     - 17.7
     - 0.0
     - 63 (5.3)
     - 114 (29.9)
     - 33 (2.4)
     - 0 (0.0)
     - 344.0
     - 0.79%
   * - AXI master
     - 257
     - 93.7
     - 77.7
     - 17.8
     - 113 (11.7)
     - 45 (7.9)
     - 149 (10.9)
     - 2 (0.4)
     - 220.0
     - 0.51%
   * - flush table
     - 136
     - 49.6
     - 43.3
     - 0.0
     - 88 (10.1)
     - 18 (3.1)
     - 17 (1.2)
     - 0 (0.0)
     - 107.4
     - 0.25%
   * - AHB bridge
     - 180
     - 65.6
     - 12.1
     - 6.3
     - 10 (0.9)
     - 44 (9.3)
     - 140 (10.2)
     - 0 (0.0)
     - 104.4
     - 0.24%
   * - arbiter
     - 2
     - 0.7
     - 72.0
     - 0.0
     - 111 (12.1)
     - 0 (0.0)
     - 1 (0.1)
     - 0 (0.0)
     - 84.9
     - 0.20%
   * - timer
     - 37
     - 13.5
     - 12.8
     - 0.0
     - 7 (0.7)
     - 51 (5.7)
     - 13 (0.9)
     - 0 (0.0)
     - 33.7
     - 0.08%
   * - engine core
     - 4
     - 1.5
     - 0.0
     - 0.1
     - 2 (0.2)
     - 41 (4.2)
     - 22 (1.6)
     - 1 (0.1)
     - 7.6
     - 0.02%
   * - top level
     - 2
     - 0.7
     - 0.0
     - 0.6
     - 4 (0.8)
     - 11 (0.8)
     - 11 (0.8)
     - 0 (0.0)
     - 3.8
     - 0.01%
   * - unattributed
     - 0
     - 0.0
     - 0.0
     - 0.0
     - 0 (0.0)
     - 9 (1.2)
     - 0 (0.0)
     - 0 (0.0)
     - 1.2
     - 0.00%
   * - SRAM macros
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 12,874.4
     - 29.71%
   * - taps and edge cells
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 231.7
     - 0.53%
   * - core, cells, taps and macros
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 23,310.6
     - 53.79%


The cells, taps and SRAMs come to 23,310.5 um2, 53.79% of the core, which is the layout check's 53.8%. Fill and
decap cells (124,542, 17,753.1 um2) are outside the utilization and left out. The release engine's three rows come
to 2,333.3 um2 (5.38%). Of the SRAMs, 16 banks (11,235.8 um2) belong to the bank crossbar, the four ways and the
bitmap memory (1,170.4 um2) to the context pipeline and the two park memories (468.2 um2) to the park queue. The
nine clock cells without a load are the row marked unattributed.

The repair buffers were 646.7 um2 at placement, 8.3 um2 after the tree stage and 32.4 um2 after the global route.
Of the cells outside the SRAMs (10,436.2 um2 with the taps), the flops take 4,098.7 um2 and the synthesized logic
4,573.8 um2, and what the flow added after synthesis takes 1,510.4 um2.

Enable multiplexers
-------------------

Every unit clocks its registers from a clock gate of its own (``pipe_gate``, ``miss_gate``, ``park_gate``, the
release and spill engines' ``engine_gate`` and one in each link, in the AXI master and in the CSR block). A register
with an enable in the RTL still gets an enable multiplexer behind that gate, since the gate opens for any work in
the unit. The script finds these in run I's synthesized database (``base/1_synth.odb``): a flop of an enable type (``$_DFFE_``, ``$_SDFFE_``,
``$_SDFFCE_``) whose D is driven by a cell that takes the flop's own output (QN, or an inverter on it) directly or
through one gate that drives nothing else. Those one or two cells are the multiplexer, counted at their final size.
A D cell outside the AND-OR family (an AND or NOR after an XOR in a counter, for example) is counted as feedback but
not as a multiplexer, so the savings below are for the multiplexers alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Enable flops
     - With feedback
     - With a multiplexer
     - Multiplexer cells
     - Multiplexer area
     - Behind a unit clock gate
     - Their multiplexer area
   * - AHB bridge
     - 128
     - 8
     - 5
     - 8
     - 0.8
     - 0
     - 0.0
   * - AXI master
     - 247
     - 209
     - 201
     - 247
     - 24.6
     - 201
     - 24.6
   * - CSR block
     - 700
     - 561
     - 42
     - 55
     - 5.7
     - 42
     - 5.7
   * - arbiter
     - 2
     - 1
     - 1
     - 2
     - 0.2
     - 1
     - 0.2
   * - context pipeline
     - 819
     - 760
     - 739
     - 1401
     - 140.3
     - 739
     - 140.3
   * - flush table
     - 136
     - 132
     - 122
     - 242
     - 22.9
     - 122
     - 22.9
   * - frame table
     - 512
     - 509
     - 495
     - 913
     - 88.7
     - 495
     - 88.7
   * - link ingress
     - 522
     - 477
     - 477
     - 882
     - 79.3
     - 477
     - 79.3
   * - miss table
     - 817
     - 776
     - 762
     - 1268
     - 126.7
     - 762
     - 126.7
   * - park queue
     - 873
     - 728
     - 717
     - 1354
     - 128.8
     - 717
     - 128.8
   * - release engine
     - 686
     - 557
     - 454
     - 578
     - 60.7
     - 454
     - 60.7
   * - spill engine
     - 202
     - 201
     - 198
     - 337
     - 34.1
     - 198
     - 34.1
   * - timer
     - 19
     - 6
     - 0
     - 0
     - 0.0
     - 0
     - 0.0


Of 5,663 enable flops, 4,213 have a multiplexer of 7,287 cells and 712.8 um2, and 4,208 of them (712.0 um2, 1.64%
of the core) sit behind a unit clock gate. The AHB bridge has no gate of the RTL, and synthesis turned most of its
enables into inferred gates. Two shapes make up most of the multiplexer area:

.. list-table::
   :header-rows: 1

   * - Multiplexer cells
     - Flops behind a unit gate
     - Area per flop
     - Area
   * - OA21x2 on D, NAND2x1 taking QN
     - 1,067
     - 0.19
     - 202.2
   * - AO21x1 on D, NOR2x1 taking QN
     - 1,045
     - 0.17
     - 182.8
   * - AOI21x1 on D, AO21x1 taking QN
     - 283
     - 0.20
     - 57.8
   * - AOI21x1 on D, taking QN directly
     - 423
     - 0.12
     - 49.3
   * - OA21x2 on D, taking QN directly
     - 439
     - 0.10
     - 44.8

By gate, the context pipeline's ``pipe_gate`` has 1,357 such flops (252.1 um2), the park queue's 717 (128.8), the miss
table's 762 (126.7), the release engine's 454 (60.7), the spill engine's 198 (34.1), the AXI master's 201 (24.6) and
each link's 159 (27.8, 27.8 and 23.6).

Release FIFO entries
--------------------

A direct entry holds 101 flops behind a clock gate of its own and has no write multiplexer. A read entry holds the
descriptor fields behind one gate (39 flops, the 40th bit is constant and removed by synthesis) and the slot word
behind another (60 flops). The readers are the cells that take an entry's output in the synthesized netlist, which
is the first level of the read multiplexer. They sit in the release engine's row above, and the buffers drawn by the
entries' loads sit in the entries' rows.

.. list-table::
   :header-rows: 1

   * - Entries
     - Flops
     - Entry gates
     - Write logic
     - Readers
     - Clock, hold and repair buffers
     - Per entry
   * - direct, 16
     - 1,616 (589.0)
     - 16 (4.2)
     - 70 cells (4.3)
     - 808 cells (117.6)
     - 83.3
     - 49.9
   * - read, 8
     - 792 (288.7)
     - 16 (4.2)
     - 179 cells (13.5)
     - 396 cells (57.7)
     - 37.7
     - 50.2

Each entry of either kind thus costs about 50 um2, 0.12% of the core, and about 0.5 um2 for each of its bits.

Nets with the most repair buffers
---------------------------------

Each repair buffer is counted for the net of the synthesized cell or input port above it, through the buffers that
the flow added since:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver (unit)
     - Repair buffers
     - Their area
   * - ``scan_enable``
     - ``input port``
     - 261
     - 28.5
   * - ``_011226_``
     - ``engine.pipe_reset_n$_DFF_P_ SDFHx1 (engine core)``
     - 31
     - 3.0
   * - ``engine.pipeline.l4_next_position\[0\]``
     - ``engine.pipeline.s4_slot\[0\]$_DFF_P_ SDFHx4 (context pipeline)``
     - 25
     - 3.1
   * - ``_021916_``
     - ``_063140_ OA21x2 (park queue)``
     - 23
     - 3.1
   * - ``_000082_``
     - ``engine.pipeline.s4_slot\[1\]$_DFF_P_ SDFHx4 (context pipeline)``
     - 21
     - 2.9
   * - ``_036373_``
     - ``_080498_ OA21x2 (context pipeline)``
     - 21
     - 1.9
   * - ``_039520_``
     - ``_084295_ AO32x2 (link ingress)``
     - 19
     - 2.4
   * - ``_005463_``
     - ``link2.head_body\[6\]$_DFFE_PP_ SDFHx1 (link ingress)``
     - 18
     - 2.1
   * - ``_039926_``
     - ``_084873_ OR2x2 (link ingress)``
     - 17
     - 2.1
   * - ``_036374_``
     - ``_080499_ INVx4 (context pipeline)``
     - 16
     - 1.4

The scan enable has 261 buffers (28.5 um2), as it reaches every flop. The next nets have 31 buffers or fewer, so
the repair area (687.2 um2 in 7,269 cells) is spread over many nets and no single net change frees much of it.

Where area could come from
--------------------------

The 52% target needs about 777 um2 less. Removing the enable multiplexers behind the unit gates would save 712.0 um2
of cells, which alone leaves 52.15%, plus part of the repair buffers of the enable nets. The multiplexers are there
by choice: synthesis infers gates on the free-running clocks only, because a second gate in series with a unit gate
lengthens the insertion delay of its registers and leaves the second gate's enable short of time. A register can
therefore lose its multiplexer only where a gate of its own, on the free-running clock and with the unit's enable
folded into the register's, replaces the unit gate for it. An ICGx1 is about 0.26 um2 against 0.17 um2 of
multiplexer per flop, so such a gate pays from two flops on, before its share of the tree and its enable timing,
which a trial would have to show. The three engine gates hold 2,836 of these flops (507.6 um2), so the context
pipeline, the miss table and the park queue are where such gates would pay most. Each
release FIFO entry, direct or read, costs about 50 um2, so two to four fewer entries would give 100 to 200 um2 if the
specification's depths allow it.

Not checked: the attribution of a logic cell to the unit of most of its loads is a rule, not a fact, and a cell
shared by two units counts for one of them. The saving from removing a multiplexer assumes that the data logic
before it stays as it is, and it was not tried in synthesis. Timing, hold and the tree were not looked at.
