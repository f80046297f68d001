Word gate trials
================

The area table of run I (run record "Area by unit of run I") puts 712 um2, 1.64% of the core, into the enable
multiplexers of 4,208 flops behind the RTL's unit clock gates. Synthesis infers clock gates on the free-running
clocks only, so those flops keep a multiplexer each. These trials gave each register word of six flops or more
behind a unit gate a second, inferred gate in place of its multiplexers, and took the result to the tree stage. The
changes stayed in a trial work tree and are not on main; this record gives them in full.

Synthesis
---------

The flow's synthesis script infers the gates in two passes and turns the enables left behind unit gates back into
multiplexers between them::

    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_WORD_FLOPS)
    dffunmap -ce-only t:*DFF* w:core_clk w:fabric_clk %u %co1 t:*DFF* %i %d
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

with ``CLOCK_GATE_WORD_FLOPS = 6``. Passing a selection to ``clockgate`` itself gated nothing behind the unit gates
(76 gates in all, tried at 73120f3), so the selection stays on ``dffunmap``. The word gates land under the pipeline
(37), the park queue (130), the miss table (55), the register block (17), the release engine (12), the AXI master
(5), the spill engine (2) and each link (2 each).

.. list-table::
   :header-rows: 1

   * - Build (``make place-full``, 4 threads)
     - Clock gates
     - Synthesis (um2)
     - Placement (um2)
     - Core
   * - run I, 626d391
     - 81
     - 20,860.6
     - 22,508.6
     - 51.94%
   * - 73120f3, row drain from a row's last position
     - 81
     - 20,896.6
     - 22,593.0
     - 52.14%
   * - 73120f3 with word gates
     - 345
     - 20,151.5
     - 21,731.1
     - 50.15%
   * - 99565f4, release FIFO resized
     - 75
     - 20,667.7
     - 22,354.9
     - 51.59%
   * - 99565f4 with word gates
     - 339
     - 19,948.9
     - 21,598.3
     - 49.84%

The word gates take about 745 um2 off at synthesis and 760 to 860 um2 at placement. Run I grew by 1.86% of the core
from its placement to its final database, so the same growth on the last placement would give about 51.7%.

Tree stage
----------

The tree is built without latency balancing (``-no_insertion_delay``). The builder hangs each word gate at the leaves
of its unit's branch like a register, so the word's registers arrive a gate and a small tree later than the unit's
own, and the tree stage's unit gate alignment and port skew steps then work from a later mean.

Three tree stages ran with word gates (``make cts FLOW_THREADS=8`` in the trial tree), the first two on a placement of
the RTL of 4dfe70e and the third on that of 99565f4.

1. The word gates' clock pins moved up their unit's branch until their registers arrived with the unit's. Repair
   started at -1,385 ps on a word gate's enable, with 2,016 endpoints failing, and was stopped.
2. The same, with the move limited by each gate's enable slack, and the fixed delay counts of the park queue's and
   the miss table's gates (``CLOCK_GATE_DELAY``) replaced by counts derived from arrivals. A unit error in the slack
   read (picoseconds taken as seconds) kept every gate in place, and repair still started at -1,282 ps on 1,729
   endpoints: the miss table's registers arrived at 1,343 ps on average against 443 ps in run I, so the miss table's
   reset copy took 62 delay buffers toward it.
3. With the slack read fixed, 63 of 264 word gates moved. Their clock pins, hung straight on nets high in the
   branch, loaded the miss table's gate so that its output took 398.8 ps, and the worst path before repair was::

       engine.misses.key[142] (clock at 914.7 ps, miss table branch, behind word gate _91204_)
         -> 22 cells -> word gate _91233_/ENA (clock at 315.8 ps, link 2's branch)
       slack -536.2 ps

The word gates are sound for area, but the tree stage as it stands cannot place them: moving clock pins up a branch
suits one register (``s4_k1_row``) and not sixty gates, and a branch of many small gated trees is slower than the
builder's own. Three more tree stages followed.

4. The tree built with insertion delays (``-no_insertion_delay`` left out), word gates where the builder puts them.
   The builder then balances each word gate's tree against its unit's registers, so the gate's clock pin arrives
   about 240 ps ahead of the leaves. Before repair the worst path was an L4 decision into a word gate's enable,
   -332.3 ps (``engine.pipeline.s4_slot[1]`` to ``_91048_/ENA``, 1,139 ps of logic).
5. As 4, with word gates only where the enable had at least 250 ps of setup slack at placement with ideal clocks,
   read by a script from the placed database of the all-gates build: 56 of 264 gates kept, the registers of the
   other 208 (192 wires, most of them the park queue's and the frame table's) kept their multiplexers. Synthesis
   gave 174 gates and 20,222.1 um2, placement 21,833.6 um2 (50.38% of the core). The tree stage's repair started at
   -319.2 ps (the spill engine's unit gate enable from the release engine's fence count) and ended at -130.9 ps setup
   and -78.1 ps hold with 448 hold buffers, against run I's -0.6 ps after its tree stage. The port skew step added
   1,446 buffers against run I's 790, since every register now arrives late and balanced.
6. As 5, with the tree built without insertion delays as on main. The unit gate alignment derived 8 and 10 buffers
   for the park queue's and the miss table's gates (4 and 2 in run I) and the port skew step 1,877 buffers. Repair
   was at -157.3 ps after 1,390 iterations when it was stopped.

Open
----

- Word gates stay off main until a tree stage meets timing with them. Trial 5 is the nearest, at -130.9 ps after
  the tree stage's repair and 50.38% at placement; its worst paths are unit gate enables that the balanced tree
  gives less time, which would need their own margin in the choice of gates, and the port skew buffers it adds.
- Utilization therefore stays at run I's 53.8%, and the release FIFO resize alone gives 51.59% at placement against
  run I's 51.94%.
