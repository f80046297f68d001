Run H: make signoff at bd90dd8, and the ECO stage in passes
===========================================================

Run H is ``make signoff`` in a fresh clone of commit bd90dd8 with ``FLOW_THREADS=12``, on a new machine that held
none of run G's files. Its RTL and its flow up to the routed database are run G's. Every figure that run G had
printed up to its ECO stage came out the same, so the flow repeats exactly at 12 threads: 996 core port registers
from -183.9 to +142.4 ps of the mean before the port skew step and -43.8 to +39.4 ps after it, 790 port skew
buffers, -0.6 ps of setup and +6.8 ps of hold after the tree stage, 834,124 um of global routes, and +1.1 ps after
global routing's repair, with 1,188 cells resized and 200 buffers added. Synthesis took 61,432 cells. ``make
signoff`` started at about 21:25 and wrote the tree stage's database at 22:05, the routed database at 23:26, the GDS
at 23:58 and the signoff command's report at 00:36.

Then two runs of the ECO stage on copies of run H's routed database: run H2 at commit b0a2388, with a clock pass and
one repair pass, and run H3, ``make signoff`` at commit bb6889f, whose ECO stage adds a second repair pass and which
went on to the GDS, the hand-off views and the signoff command.

ECO stage of run H
------------------

On the extracted parasitics of the routed database the stage read, as in run G::

    worst slack max -18.5
    worst slack min -2.4
    tns max -534.1

with two register clock pins over the Liberty limit of 320 ps at SS (the crossbar's channel 1 request gate at 327.8
ps and the crossbar's reset register at 322.2 ps) and 34 register clock pins over the stage's threshold of 50 ps.
The stage copied 13 clock net drivers beside their slow pins, moving 38 registers to the copies. Setup repair resized
80 cells (63 of them only in threshold voltage) and read +6.3 ps on the extracted parasitics after its first round.
Hold repair found 65 endpoints, the worst at -93.7 ps (``releases.crossbar.channel[1].read_pending[3]``), and added
31 buffers. 138 nets were routed again. Routed and extracted, the result read::

    worst slack max -26.7
    worst slack min -1.6
    tns max -1271.9

The signoff command failed setup at SS (-26.7 ps on 156 of 24,258 endpoints, TNS -1.272 ns), hold at FF (-1.6 ps on
one scan input, ``engine.misses.key[227]``), the record check (setup against run F's -70.1 ps) and the clocks check,
whose pending port skew row no longer failed: the core port register farthest from the mean was 49.7 ps from it at
SS (limit 55.6 ps). Every other check passed.

The worst path ran from ``engine.misses.key[240]`` through the hold buffer ``hold26250`` (HB4xp67, 144.1 ps) to
``link2.head_body[21]``. On the routed database before the stage the same path had +82.5 ps. ``key[240]`` was one of
the slow clock pins that the stage had moved to a copy of its driver. The copy's net had no wire in the repair's
session, so the moved registers' clocks read early: the worst hold endpoint, on the crossbar, read -93.7 ps where the
whole routed database had read -2.4 ps. Hold repair met the short paths from them with delay buffers on pins whose
setup slack held only in that reading. Once routed, ``key[240]``'s clock came 10.0 ps earlier than before the stage
(418.6 against 428.6 ps at SS), and the buffer stayed on its long paths.

Run H2: a clock pass, routed before repair
------------------------------------------

Commit b0a2388 runs ``flow/eco.tcl`` twice. The clock pass only copies the drivers of slow clock pins, and its result
is routed and extracted. The repair pass then repairs slew, setup and hold on those parasitics. On a copy of run H's
routed database the clock pass made the same 13 copies, and 37 nets were routed again, with no fault after four
passes. Before the repair pass the stage read::

    worst slack max -23.8
    worst slack min -17.0
    tns max -423.7

so the copies cost 5.3 ps of setup and moved hold to -17.0 ps once they had wires. The repair pass resized 16 cells
(9 only in threshold voltage), swapped pins on 5, read +6.1 ps after its first round, and met 16 hold endpoints
with 7 buffers. 50 nets were routed again, and the result read::

    worst slack max -1.8
    worst slack min 2.5
    tns max -3.3

with two endpoints under zero: ``engine.misses.key[268]`` (-1.76 ps) and ``engine.parking.head[1][3]`` (-1.50 ps).
Run H2 was stopped after its ECO stage, while the flow's final report ran, and its signoff command did not run.

Run H3: a second repair pass
----------------------------

Commit bb6889f adds a second repair pass on the first one's routed and extracted result (``make eco-repair-pass-2``).
The pass was first run alone on a copy of run H2's ECO result. It found 4 setup endpoints, swapped the pins of 2
cells, read +5.2 ps on the extracted parasitics, and found one hold endpoint under its margin of 5 ps, which ended
above it with no buffer added. No cell changed its master or its place, so the stage counted no net to route again,
but the swapped pins' nets still held wires to the old pins: the router found 18 faults in its first pass and none
after its second. That result was not timed, because ``make signoff`` at bb6889f on the same copy found the ECO
stage's stamp written by another checkout, whose file names differ, and ran the whole stage again from run H's routed
database, which removed it.

So run H3 is ``make signoff`` at bb6889f with ``FLOW_THREADS=12`` on a copy of run H's build, which kept every stage
up to the routed database and ran the ECO stage (the clock pass and both repair passes), the GDS, the hand-off views,
the signoff command with ``--record`` and the project's checks.

The stage repeated run H2's passes exactly (-23.8 ps after the clock pass, -1.8 ps after the first repair pass). The
second repair pass found 4 setup endpoints, swapped the inputs of 2 cells and read +5.2 ps, and once routed the stage
read::

    worst slack max -2.5
    worst slack min 2.5
    tns max -2.5

with one endpoint under zero, ``engine.misses.key[268]``, at -2.5 ps where it had read -1.8 ps. One of the two
swapped cells, ``_063028_`` (OR3x2), is on that path. Reading the extracted parasitics again after the swap gave
``STA-1651`` for both cells (the SPEF names their nets on the old pins), so the repair timed the swapped pins without
their wires. The path's cells are otherwise the same before and after the pass, and ``_063028_`` went from 35.5 to
36.3 ps. So a pin swap is judged on a net without its wire, as resizing was before f49acbc, and the ECO stage should
make no pin swaps while it times on extracted parasitics. The stage does not yet leave them out.

The signoff command, run with ``--record``, gave::

    OPEN  slack        35 of 36 items passed, 152 s
            fail setup/func/SS: -0.002514 ns (at least 0), engine.pipeline.s4_slot[0]$_DFF_P_/QN to
            engine.misses.key[268]$_DFFE_PP_/D; 1 of 24258 endpoints miss, by 0.002514 ns in all
    SIGNOFF OPEN reorder_engine (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (signoff command)
     - Run F, second ECO stage
     - Run H
     - Run H3
   * - Setup, func, SS
     - -61.9 ps, 530 endpoints
     - -26.7 ps, 156 endpoints
     - -2.5 ps, 1 endpoint
   * - Hold, FF
     - +2.4 ps
     - -1.6 ps
     - +5.4 ps
   * - Core port register farthest from the mean, SS
     - 55.8 ps
     - 49.7 ps
     - 49.9 ps
   * - Clock slew, TT
     - 59.1 ps
     - 52.6 ps
     - 52.6 ps
   * - Placed cells
     - 71,378
     - 71,850
     - 71,834

Every other check passed, and the port skew row that run H's clocks check had asked to remove was out of the pending
list, since the checkout had moved to commit 48a1806 before the signoff command ran. Setup stands in the pending list.
The worst setup and hold paths are in ``runs/run_h3_worst_paths.txt``.
