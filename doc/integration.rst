Reorder engine integration notes
================================

The reorder engine is one flat hard block of the access point's SoC, 190.08 by 237.6 um in ASAP7, with 71,836
placed cells and 23 SRAMs. It takes MPDU descriptors from the three RX MACs on its west edge, releases them in
sequence order to the host DMA on its east edge, reads and writes host memory through an AXI4 master on the same
edge, and is configured over AHB-Lite on its north edge. It runs on two asynchronous clocks, ``core_clk`` at 900 MHz
and ``fabric_clk`` at 400 MHz. The ports and registers are described in the Reorder engine interface, and the design in
the Reorder engine specification.

All figures below come from run I of the run record "Run I: make signoff at 626d391 from a clean checkout, after run
H4's ECO stage without pin swaps", unless the text says otherwise. That is a complete ``make signoff`` in a fresh clone
of commit 626d391 on 12 threads, which built the layout through the ECO stage and then wrote the GDS and the views,
ran the signoff command, the idle power run and the project's own checks. ``make handoff-figures`` prints these
figures from the build folder of such a run (``scripts/handoff_figures.py``). Where run I's outputs give no figure,
the notes keep that of an earlier run and name it. The block is **not signed off** (see What
is not signed off). The SRAM views of the platform are typical only, so every figure that rests on them, timing
through an SRAM and all power and IR-drop figures, is an estimate.

Views
-----

``make handoff`` builds the layout through the ECO stage and then writes the views into ``build/handoff``.
``make handoff-views FLOW_WORK=<flow folder>`` writes them from a flow folder that already holds the ECO stage's
final database. The views of run I were written by ``make handoff`` within its ``make signoff``.
Each corner's Liberty model is written in a separate OpenROAD session, with only that corner's libraries loaded,
because with several corners loaded every view gets the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``reorder_engine.gds``
     - the final layout as the flow merges it. The platform's SRAMs have no layout, so each stands as an empty cell
       of its macro's name, which the chip's merge must fill.
   * - ``reorder_engine.lef``
     - abstract: outline, signal pins, supply pins on M9, M1 to M7 blocked over the whole block, the M8 straps
       blocked where they lie
   * - ``reorder_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one for each corner, in functional mode
   * - ``reorder_engine.v``
     - gate-level netlist without physical-only cells
   * - ``reorder_engine_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of each corner's session. ASAP7 has one set of extraction rules, so the three are equal.
   * - ``reorder_engine_func.sdc``, ``reorder_engine_shift.sdc``
     - the block's constraints in each mode as the timer reads them, with the port budgets tied to a register
       near the mean clock arrival
   * - ``reorder_engine_SS.arrival`` (and TT, FF)
     - clock arrival at the registers and at the register that the budgets count from
   * - ``pins.rst``, ``srams.rst``
     - the pin order and SRAM placement tables, which must equal their committed copies in ``doc/``

After writing the views, the target checks them with ``scripts/check_handoff.py``. It holds the LEF to the die size,
each signal pin to its edge and layer, the supply pins to M9 alone, M1 to M7 blocked over the whole die and no
obstruction on M9, and it checks that every port of each model has its arcs to its clock. Ports that the interface
leaves constant or unread have no arcs, nor do ``test_mode`` and ``scan_enable``, which functional mode holds at 0.
The target then compares the interface slack of the SS model with that of the flat block (see Port timing).

Floorplan and pins
------------------

The link pins are on the west edge on M4, in port order from north to south (``link0`` first). The release port and
AXI4 are on the east edge on M4, and AHB-Lite, ``irq``, test, clocks and resets on the north edge on M5. No pin is on
the south edge. Every signal pin is 24 nm wide, and the pins stand at least 0.384 um apart. The full pin order is
given under Pin order. Signals inside the block use M1 to M7, and M8 and M9 carry only power. The LEF blocks M1 to M7
over the whole block and M8 where its straps lie.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry pin
     - Period, functional and shift
     - Registers
     - Insertion at SS, min / mean / max (ps)
     - Insertion at FF, min / mean / max (ps)
     - Skew at SS / FF (ps)
   * - ``core_clk``
     - north, M5, x = 99.804 um
     - 1.111 ns, 10 ns
     - 11,145
     - 154.7 / 333.6 / 490.7
     - 105.5 / 209.3 / 304.6
     - 336.0 / 199.1
   * - ``fabric_clk``
     - north, M5, x = 35.292 um
     - 2.5 ns, 10 ns
     - 99
     - 34.5 / 104.8 / 115.4
     - 21.8 / 60.4 / 66.9
     - 80.9 / 45.1

The insertion delay is the arrival at the register clock pins, midway between early and late arrival with the 5% OCV
derates, measured from the clock pin without a driving cell, in the hand-off sessions on the database of run I. The skew
is the spread of those arrivals. It is large because the tree builder does not balance branches behind clock gates (the
Reorder engine specification, Floorplan and clocking). The chip does not need to balance against it, because each arc of
the models already includes the clock arrival at its register. The models carry the tree as minimum and maximum clock
tree paths on the clock pins, 150.9 and 496.9 ps for ``core_clk`` and 33.4 and 120.9 ps for ``fabric_clk`` at SS (rising
edge). The signoff command measured the mean arrival with the SDC's driving cell on the clock pin, 363.8 ps at SS and
219.7 ps at FF for ``core_clk`` and 117.6 ps and 66.0 ps for ``fabric_clk``. The driving cell thus adds about 30 ps at
SS to the core clock's insertion.

The two clocks are asynchronous and must not be timed against each other at the chip level. Setup uncertainty is 35
ps on ``core_clk`` and 75 ps on ``fabric_clk``, and hold uncertainty 10 ps on both.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low, each synchronous to its clock, and each must be held low for at
least eight cycles of its clock. The chip must assert and release each one synchronously to its clock, because the
block times them as inputs with 40% of the period as budget and registers each once before fanning it out. Either
reset can be applied alone, with the effects below.

A core reset empties the context cache without write-back, drops held frames, parked descriptors and the release
FIFO, and clears every table, counter and register. Outstanding AXI transfers are abandoned, so the NoC side of the
AXI port must share the core reset. From the second core edge with ``core_rst_n`` low, the link readies, ``rel_valid``,
the AXI valids and ``axi_rready`` and ``axi_bready`` are low. After ``core_rst_n`` rises, the engine clears its 64
bitmap rows before it raises the link readies, about 70 core cycles. A descriptor presented in the first cycle after the
reset waits with its ready low. An AHB access while the core is in reset ends with an ERROR response, and an access
whose address phase falls in the first fabric cycle after ``core_rst_n`` rises waits and then completes normally.

A fabric reset restarts only the fabric half of the AHB bridge and the ``irq`` flop. The core keeps running, and its
traffic, registers and counters are unchanged. During the reset ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, no
transfer is taken and ``irq`` is low. A transfer whose address phase falls in the first cycle after ``fabric_rst_n``
rises is taken and completed normally. ``irq`` follows the core's level again within three fabric cycles.

.. list-table::
   :header-rows: 1

   * - Port or interface
     - First transfer after its reset
   * - links (``link<k>_valid``, ``link<k>_ready``)
     - when ``link<k>_ready`` rises, about 70 core cycles after ``core_rst_n`` rises
   * - release port
     - ``rel_valid`` stays low until the first release, which needs a descriptor accepted on a link
   * - AXI4
     - ``axi_rready`` and ``axi_bready`` are high whenever the core is out of reset. The first request follows the
       first miss or eviction.
   * - AHB-Lite
     - an address phase in the first fabric cycle after ``fabric_rst_n`` rises. After a core reset it waits until the
       core is seen running.

Port timing
-----------

Each interface has a budget for the chip outside the block, counted from the mean clock arrival at the block's
registers. The slack below is the worst over the interface's ports in the flat routed block with extracted
parasitics and 5% OCV, as the sign-off times it, setup at SS and hold at FF. Setup is from ``make interface-slack``,
which ``make handoff`` runs. ``make interface-slack-fast`` was not run on run I, so hold at FF is read from the signoff
command's slack of each endpoint at FF. That figure is exact for an output, which is its own endpoint. An input
shows only through the endpoints whose worst path starts at it, and its figure may be above the input's own worst hold
slack. At SS, in run H, the same reading gave the figures of ``make interface-slack`` for all but the link inputs' setup,
which it read as 260.9 ps where ``make interface-slack`` found 251.2 ps at ``link1_valid``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Ports in / out
     - Budget in / out (ps)
     - Setup slack at SS, in / out (ps)
     - Hold slack at FF, in / out (ps)
   * - links
     - west
     - ``core_clk``
     - 291 / 3
     - 445 / 445
     - 252.7 / 452.8
     - 10.9 / 48.0
   * - release
     - east
     - ``core_clk``
     - 1 / 129
     - 500 / 500
     - 25.0 / 304.6
     - 19.8 / 54.8
   * - AXI4
     - east
     - ``core_clk``
     - 147 / 223
     - 610 / 610
     - 29.2 / 240.3
     - 18.3 / 20.1
   * - AHB-Lite
     - north
     - ``fabric_clk``
     - 52 / 34
     - 1,250 / 1,250
     - 903.9 / 1,016.3
     - 9.3 / 41.5

The reset, test and scan ports have 40% of their clock's period in functional mode, and every port has 2.5 ns in
shift mode. Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and each output to drive 5 fF. Hold budgets
are 0 ps on both sides.

The models are nominal, as explained in the Reorder engine specification under Timing model of the block, and they are
therefore optimistic at the inputs and for output hold. ``make interface-slack`` reads the SS model alone in a wrapper
with the SDC's budgets and derates and sets its worst slack beside the flat block's. On run I the outputs' setup
agreed within 1.8 ps except on AXI4, where the model was optimistic by 6.3 ps. The model was optimistic by 13.5 to
24.3 ps on input setup, 12.2 to 24.1 ps on input hold and 14.4 to 28.5 ps on output hold. At FF
(``make interface-slack-fast``), which has been run on run B alone, it was optimistic by up to 18.8, 15.6 and 12.6 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Setup at SS, model / flat (ps)
     - Hold at SS, model / flat (ps)
   * - links
     - inputs
     - 276.9 / 252.7
     - 64.9 / 40.9
   * - links
     - outputs
     - 454.5 / 452.8
     - 117.9 / 90.6
   * - release
     - inputs
     - 48.2 / 25.0
     - 57.4 / 33.4
   * - release
     - outputs
     - 304.9 / 304.6
     - 132.1 / 103.6
   * - AXI4
     - inputs
     - 50.6 / 29.2
     - 66.8 / 44.6
   * - AXI4
     - outputs
     - 246.6 / 240.3
     - 78.5 / 54.3
   * - AHB-Lite
     - inputs
     - 917.4 / 903.9
     - 49.7 / 37.4
   * - AHB-Lite
     - outputs
     - 1,016.7 / 1,016.3
     - 104.6 / 90.2

When the chip times the block with its models, it must therefore keep 40 ps of setup and hold margin at the block's
inputs and 40 ps of hold margin at its outputs, or time the block flat from the netlist and SPEF. This matters most
for hold at FF, where the flat block has 9.3 ps at the AHB-Lite inputs and 10.9 ps at the link inputs. In run B, the
last run timed with the FF model, the flat block had 3.5 ps at the AXI4 inputs and 4.1 ps at the link inputs where the
model showed 19.1 and 18.4 ps.

Power
-----

The block has one supply, VDD, and one ground, VSS, each as nine straps on M9, 1.6 um wide at a pitch of 21.6 um,
running north to south from y = 2.151 to 235.449 um (VDD from x = 9.96 um, VSS from x = 6.76 um). The chip's grid must
reach each strap along its length. Below them the block has an M8 mesh of the same width and pitch running east to
west, sparse 0.544 um M7 straps at 21.6 um that join it to the M6 straps (0.288 um at 5.4 um), M5 straps of 0.12 um at
5.4 um that also reach the SRAMs' M4 pins, four times as dense over the two-port RAMs of the hub column, and M1 and M2
rails.

.. list-table::
   :header-rows: 1

   * - Figure, TT, 0.7 V
     - Full load
     - Idle
   * - Power, all (mW)
     - 94.0
     - 38.7
   * - of which SRAMs (mW)
     - 71.4
     - 37.6
   * - of which the clock network (mW)
     - 8.5
     - 0.76
   * - Supply current (mA)
     - 134
     - 55
   * - Static IR drop, VDD
     - 2.71% (19.0 mV, at ``engine.park_low.memory``)
     - not run
   * - Static IR drop, VSS
     - 2.36% (16.5 mV, at ``engine.park_high.memory``)
     - not run

Full load is the signoff command's power check on the testbench's sustained workload, and idle is the separate
power run of ``make signoff`` on the testbench's idle run (links quiet, timers running). The SRAM power is the
estimate that the sign-off configuration gives, 1.5 mW for each SRAM at its full access rate on top of the views'
clock energy, so it counts 34.5 mW even at idle. The IR drop was found with the nine M9 straps of each net held at
the ideal supply over their whole length. The drops of the chip's grid and of the block add, and the limit is 3% per
rail, so the drop of the chip's grid to the block's M9 straps must stay within 0.28% on VDD and 0.63% on VSS, or the
block's share must be agreed again.

SRAMs
-----

The sixteen slot banks stand in two groups of eight west and east of the hub column, in two mirrored columns each,
with their pins facing a shared channel. The seven two-port RAMs stand in the hub column. The position is the lower
left corner of the macro's outline, in um from the block's origin.

.. include:: srams.rst

At full access a bank draws about 3.9 mW and a two-port RAM about 6.3 mW, 1.5 mW of each being the sign-off's
estimate (the Reorder engine specification, SRAM current). The four way RAMs and the bitmap RAM are accessed every
cycle under full load.

Scan
----

Scan is full scan with eight chains, stitched after placement by location. Each chain's ``scan_out`` equals its
``scan_in`` delayed by the chain's length, because a chain of odd length ends in an inverter.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - ``core_clk``
     - 1,592
     - 0.732
     - 5.724
   * - 1
     - ``core_clk``
     - 1,592
     - 52.572
     - 77.148
   * - 2
     - ``core_clk``
     - 1,592
     - 78.300
     - 83.292
   * - 3
     - ``core_clk``
     - 1,593
     - 91.740
     - 93.276
   * - 4
     - ``core_clk``
     - 1,592
     - 109.788
     - 121.308
   * - 5
     - ``core_clk``
     - 1,592
     - 132.060
     - 138.588
   * - 6
     - ``core_clk``
     - 1,592
     - 146.652
     - 180.060
   * - 7
     - ``fabric_clk``
     - 99
     - 4.572
     - 13.404

The chain lengths are from the scan shift simulation of the final netlist (``make scan-shift``), which shifted a
pattern through every chain, and the pin positions from the pin order table. All scan pins are on the north edge.
Shift runs both clocks at 10 ns (100 MHz). ``scan_enable`` drives the test enable of every clock gate, so in shift
every register is clocked, and ``test_mode`` holds every SRAM's chip, read and write enables low, so shifted data
never writes an SRAM. The chip's test controller must hold both at 0
outside test, as the functional SDC does by case analysis, and at 1 for shift. No capture mode has been timed.

Clock-domain crossings
----------------------

Each port belongs to one clock. The AHB-Lite port, ``irq``, ``fabric_rst_n``, ``scan_in[7]`` and ``scan_out[7]``
belong to ``fabric_clk``, and all others to ``core_clk``. The two domains meet only inside the block, in the AHB
bridge and on ``irq``. Request and acknowledge are levels crossing through two-flop synchronizers, the address, write
data, read data and response buses are held stable while they cross, and ``irq`` and a core-in-reset level pass
synchronizers into the fabric domain. The block's SDC bounds each crossing path to one core period with the clock
latency ignored, and cuts its hold check. The signoff command's crossing check found 81 crossing paths, each with its
scheme. The chip needs no further constraint between the two clocks for this block.

What is not signed off
----------------------

Run I's signoff command gave SIGNOFF PASS. Setup at SS is met by 6.2 ps (``engine.pipeline.s4_context[37]`` to
``engine.frames.stamp[0][0]``), hold at FF by 5.4 ps, and the core port register farthest from the mean clock arrival
is 49.9 ps from it at SS, within the limit of 55.6 ps. What stays open:

* The routed block fills 53.8% of its core, against the 52% that the project's layout check allows, so ``make
  signoff`` ends with a failure and the block is not signed off as a whole.
* Three mutants survive the signoff command's draw, one of the 30 mutants and two of the 20 control mutants (listed
  with the project's open items).
* The SRAM views are typical only, so timing through the SRAMs, power and IR drop are estimates.
* The timing models are nominal and their outputs have no minimum clock-to-output (Port timing, above).

Pin order
---------

.. include:: pins.rst
