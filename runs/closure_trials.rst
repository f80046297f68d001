Closure trials
==============

The first trials settled the fixes for the misses of the sign-off in the first run at the frozen outline, before a
new run from a clean checkout, each on 4 threads or fewer in a work folder of its own. The clock tree trials start
from that run's placed database (``3_place.odb``, work folder ``build/flow3``) and the ECO trials from its routed one
(``5_3_eco_input.odb``). The last trial starts from the clock-tree database of a later run at commit 3758650. The
machine that ran them was replaced before the second ECO trial and the last one ended, and their work folders went
with it, so their figures below are those read off their logs before then.

Port registers after the tree (``build/t1``)
--------------------------------------------

Sign-off found the core's first reset register 143 ps ahead of the mean clock arrival at SS, against 55.6 ps. The new
step ``flow/port_skew.tcl`` runs after the tree, before the SDC is read again, and buffers the clock pin of each port
register more than a set amount ahead of the mean. With 30 ps, 182 registers took 211 buffers, and the reset register
went from 223.8 to 355.7 ps against a mean of 367.2 ps::

    port_skew: core_clk core_reset_first_n$_DFF_P_/CLK from 223.8 to 355.7 ps against a mean of 367.2 ps, 7 steps
    port_skew: 1101 port registers in all, 211 buffers added

A second version also moved late port registers up their branch, to the input net of the buffer that drove them. Of 117
registers more than 45 ps late, it brought the two latest from 85 and 87 ps to 26 and 40 ps, but others on the nets that
gained loads grew later, and 44 registers ended more than 55.6 ps late against 19 before. That part was dropped.

Only five core registers and five fabric registers are more than 40 ps early, and the flow now moves only those
(``PORT_SKEW_TARGET = 40``). The reset register's lead on the mean was 143.4 ps after the tree and 142.6 ps at sign-off
in the frozen-outline run, so the figure after the tree holds through routing.

The same trial also raised the hold margin from 10 to 20 ps, after the 13.3 ps hold miss at sign-off. Hold repair after
the tree then found 9,893 endpoints short, against 2,636 at 10 ps, and had grown the area by 3.7% with 3,859 buffers
when it was stopped. The margin is back at 10 ps, and the ECO stage repairs hold on extracted parasitics instead.

Tighter clusters for the clock leaves (``build/t3``)
----------------------------------------------------

Sign-off found 20 register clock pins slower than 60 ps at TT, the worst at 151 ps. Global routing treats a leaf
clock net as a signal, so the leaves route on M2 and M3 (every one of the run's 1,529 clock nets had M2 or M3
guides). The worst pin's leaf net carried 99 um of M3 and 60 um of M2 to reach one register 28 um from its buffer,
on the far side of a bank column. The tree was built again with ``-obstruction_aware -sink_clustering_size 15
-sink_clustering_max_diameter 30``, and both trees were routed globally and timed on those routes at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Register clock pins
     - Median slew (ps)
     - 99th percentile (ps)
     - Worst (ps)
     - Over 80 ps
   * - the flow's settings
     - 11,033
     - 20.5
     - 47.6
     - 81.5
     - 3
   * - tighter clusters
     - 11,033
     - 25.8
     - 47.4
     - 99.0
     - 17

The smaller clusters came with smaller leaf buffers and slower edges, so the flow keeps its settings. Global routes
do not show the detours that detailed routing makes, which is why the worst pin reads 81.5 ps here and 151 ps at
sign-off.

ECO stage on extracted parasitics (``build/t2``)
------------------------------------------------

In the frozen-outline run, repair in the ECO stage was switched off because its detailed routing reported 1,013,067
faults. That session had extracted the parasitics itself before routing, and extraction rewrites the session's wires
without the router's patches, so the router found faults on nearly every net. The stage now extracts in a session of
its own (``flow/eco_extract.tcl``) and the ECO session reads the SPEF. It also destroys the wires of changed nets
before it ends incremental global routing, not after.

The first trial repaired hold from -13.1 to -5.1 ps with two hold buffers (``RSZ-0064``, the bitmap RAM's read
address left short) and rerouted 118 nets. Detailed routing went from 111 faults after its first pass to 12 after
ten, each of them a bank's lowest data pin beside the bank below, as in the routing stage of that floorplan::

    violation type: Metal Spacing
        srcs: inst:releases.crossbar.channel\[0\].bank\[7\].ram.sram net:releases.crossbar.channel\[0\].bank\[5\].ram.read_data\[0\]
        bbox = (46.8800, 44.1600) - (46.9040, 44.2080) on Layer M4

The second trial also gave each register clock pin slower than 65 ps at SS a buffer of its own beside the register
(21 pins), and repair then took hold to +5.3 ps with 96 hold buffers. Its detailed routing had not ended when the
machine was replaced. The flow gives the buffer to pins slower than 55 ps at SS (``ECO_CLOCK_SLEW``), leaving room
under the 60 ps limit at TT for the detours of detailed routing.

Delay buffers on short hold endpoints (``build/t4``)
----------------------------------------------------

After the tree of the run at commit 3758650, hold repair left scan inputs short (``RSZ-0064``), the worst
``engine.pipeline.events[7]/SI`` at -72 ps, whose flop sits on a deep gated branch while its chain neighbour sits on a
shallow one. ``flow/hold_mend.tcl`` gives each endpoint with less than ``HOLD_MEND_MARGIN`` of hold slack at FF as many
buffers at its pin as it needs, where its setup slack covers twice their delay. On that clock-tree database it took the
worst hold slack from -87.1 to -41.7 ps with 2,126 buffers and left 29 endpoints for lack of setup slack: the bitmap
RAM's read address, whose short path from ``frames.owner_size`` meets a late SRAM clock tap, and the release engine's
``head_entry`` registers. The step runs in the ECO stage after repair, where it meets only what repair left.

Hold mend on a data pin up the short path (``build/t5a`` to ``build/t5i``)
--------------------------------------------------------------------------

These trials ran ``flow/hold_mend.tcl`` alone, 2 threads each, on the clock-tree database of the clean-checkout run at
commit c5d6744 (First ``make signoff`` from a clean checkout), whose stages up to the tree read the same files as at
commit 3758650, timed at FF on placement parasitics. The worst hold slack before the step was -87.1 ps there, and setup
at SS was -26.0 ps on the same estimate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Version
     - Margin (ps)
     - Buffers
     - Hold after (ps)
     - Left short
   * - t5a
     - the committed step: buffers at the endpoint only, 3 rounds
     - 5
     - 2,126
     - -41.7
     - 29 endpoints, no setup slack at the pin
   * - t5b, t5d, t5e
     - buffers at the last pin of the path with the setup slack for them
     - 5, -40, -40
     - stopped
     - -
     - buffers went into the clock tree
   * - t5f
     - the same, data pins only
     - -40
     - 121
     - -39.9
     - none
   * - t5g
     - the same
     - 5
     - 2,210
     - -36.6
     - four bitmap RAM read address pins
   * - t5h
     - the same, 8 rounds
     - 5
     - 2,250
     - -31.8
     - the same four pins
   * - t5i
     - the same, up to 16 short paths an endpoint in each round
     - 5
     - 2,368
     - +2.2
     - none, with setup on the same estimate at -28.6 ps

t5a gave the same figures as t4, so the step repeats. In t5b the step put its buffers on clock buffer inputs, such as
``clkbuf_3_5_0_core_clk/A``, because a path's pin list runs from its endpoint back to its startpoint and on up the
launching clock's tree, and the step had read it the other way. It now takes only the pins ahead of the startpoint and
stops with an error if the startpoint is not on the path. In t5g and t5h the bitmap RAM's read address stayed short.
Each of its bits is reached from many ``frames.owner_size`` registers through one OR tree, launched about 136 ps before
the RAM's read clock, and each round mended only the shortest branch of each endpoint::

    engine.bitmaps.memory/raddr_in[2] (fakeregfile_64x64)  396.38  364.61  -31.77 (VIOLATED)

    hold_mend: round 5, 4 buffers at _71195_/A
    hold_mend: round 6, 4 buffers at _71202_/A
    hold_mend: round 7, 4 buffers at _71209_/A

Taking up to 16 paths with distinct pins to each endpoint in a round mended every branch (t5i). The step runs in
the ECO stage after repair, on extracted parasitics, where it meets only what repair left.

Clock tree fixes on run B's placement (trial C)
-----------------------------------------------

Run B's sign-off left four clock misses open (First ``make signoff`` from a clean checkout). We read its paths and clock
arrivals in sessions of our own, one corner each, on the signoff run's extracted parasitics, and these gave its figures
exactly (setup -7.0 ps at SS, the port register 75.7, 57.4 and 47.3 ps after the mean at SS, TT and FF). Trial C then
ran the tree stage and global routing again from run B's placed database (``3_place.odb`` of run A, commit c5d6744), on
8 threads in a work folder of its own, with the flow at commit c49dd30 for those stages, and went on through detailed
routing and the ECO stage with the ECO scripts of commit c7f85aa.

*The bitmap RAM's read clock.* In run B the read clock hung on a leaf of the pipeline's branch
(``clknet_5_26__leaf_engine.arbiter.clk``, 11 loads and 105 ps of slew at SS) and arrived at 421 ps
at SS, while the frame table, on the ungated tree, launched at about 212 ps. The failing path from
``engine.pipeline.frame_lookup_key[7]`` passed five hold buffers on the shared OR tree, 186 ps at SS::

    hold14518/Y (BUFx2_ASAP7_75t_R)          0.0442    0.8851 v
    hold_mend_11118668/Y (BUFx2_ASAP7_75t_R) 0.0416    1.2072 v
    engine.bitmaps.memory/raddr_in[2]                  1.4642   data arrival time
                                                      -0.0070   slack (VIOLATED)

The read clock now hangs on the pipeline gate's output, two buffers from the gate (55 um). After the tree it arrived
at 339.6 ps at SS against the write clock's 446.3. Repair after global routing then left hold met everywhere (+10.0
ps, its margin), where run A's was stuck at -32.9 ps on ``raddr_in[2]``, and the read address kept +1.9 ps of setup
and +36.4 ps of hold on the global routes.

*Leaf buffers far from their registers.* Run B's slow clock pins sat on small gated trees whose last buffer the builder
left near the tree's root. For example, 20 registers of ``walker_entry_slot[1]`` at x = 164 to 172 um were driven from a
buffer at x = 143 um. After the tree, 62 such buffers moved to the centre of their registers (up to 49 um), and that
buffer's longest reach fell from 43.8 to 14.9 um. The leaf of ``crossbar.channel[1]``'s write data was not moved,
because it also drives ``request_valid[5]`` 45 um away from the other 20 registers, so its reach did not shrink. On the
global routes its registers read up to 143 ps of slew at SS, and 27 register clock pins were over 55 ps.

*ECO clock buffers.* In run B the ECO stage gave each slow pin a buffer of its own beside the register, below the leaf.
The leaf's long wire then ran to the new buffer, whose input pin has no node in the extracted network, so repair
timed it with no wire at all. A test session on run B's ECO input showed this, with ``walker_entry_slot[1].stored[44]``
clocked at 192.5 ps at FF before the buffer and 190.8 ps after it, and sign-off found it at 254.2 ps. Resizing the
leaf's driver instead changed nothing on these pins (73.6 to 73.5 ps at SS), because the wire sets their slew. The
stage now gives a net's slow pins a copy of the net's driver, fed from the driver's own input net and placed at
their centre, and moves every register within 15 um of that centre to it. On run B's ECO input this took 9 copies
for the 76 register clock pins over 50 ps at SS and left none over it. The stage's own slack after routing is now
read from a separate extraction and report session. On run B's routed result these read -7.0 ps of setup and -15.5
ps of hold, against sign-off's -7.0 and -16.0, where the old in-session extraction had read +1.6 and +5.0.

*Late port registers.* ``engine.pipeline.valid_bits[134]`` is the pipeline branch's one port register, and that branch
reaches its registers 46 to 157 ps after the mean at SS. After the tree it was 100 ps late, and the first version of the
step, which moves a late register to a net of its own branch within 30 um, found none, since the nearest net within 40
ps of the mean was a trunk 41 um away. That version is the one trial C ran. The step now gives such a register a clock
buffer of its own fed from that trunk, and on trial C's clock-tree database it took the register from 468.8 to 409.1 ps
against a mean of 369.3 ps at SS (39.8 ps late). It has not yet run through routing.

Detailed routing of trial C took 92 minutes and ended with no fault (21,364 after its first pass). On the parasitics
extracted from the routed database, the ECO stage began from -14.9 ps of setup at SS and -5.0 ps of hold at FF, against
-23.7 and -40.1 ps in runs A and B. Our own sessions, one corner each, read the same setup and met hold at every corner
(+3.8 ps at FF). The bitmap RAM's read clock arrived at 302.0 ps at SS with 53 ps of slew, against 421.2 ps and 105 ps
in run B. 23 register clock pins were slower than 50 ps at SS, the 20 of ``crossbar.channel[1]``'s write data at up to
121.5 ps, whose leaf was not moved, and three single registers far from their nets' drivers (``axi.axi_wdata[40]``,
``crossbar.reset_n``, ``timer.prescale_count[5]``). The ECO stage gave them 4 copies of their drivers, repair took setup
to +0.6 ps and hold to +5.1 ps with 30 hold buffers, the hold mend found nothing to mend, and 92 nets were routed again
(328 in run B).

The stage's report after routing, on its own separately extracted parasitics, read -5.1 ps of setup and +1.7 ps of
hold. Our own sessions, one corner each on the same parasitics and the sign-off SDC, read::

    SS worst setup -5.08 ps hold +16.7 ps    engine.parking.pointer[15][0]$_DFFE_PP_/D (2 endpoints short)
    TT worst setup +146.7 ps hold +15.2 ps
    FF worst setup +229.4 ps hold +5.6 ps
    clock pin slew at TT: worst 41.6 ps (walker_entry_slot[3].stored[79]), none over 50 ps at SS

No signoff run judged trial C. Its ``make layout`` was started after ``make eco``, and since ``layout`` depends on
the phony ``eco`` target, it began the ECO stage again, whose recipe removes ``eco/5_route.odb`` before it routes. It
was stopped, but the ECO stage's result was gone, and the figures above come from sessions that had read it before. In
``make signoff`` the stages run once, in one chain, so this only happens when ``make layout`` is run on its own after
``make eco``.

.. list-table::
   :header-rows: 1

   * - Item
     - Run B, signoff run
     - Trial C, after routing
     - Trial C, after the ECO stage
   * - Setup at SS (ps)
     - -7.0, bitmap RAM read address
     - -14.9
     - -5.1, ``engine.parking.pointer[15][0]``
   * - Hold at FF (ps)
     - -16.0, 6 scan inputs
     - +3.8
     - +5.6
   * - Hold at TT (ps)
     - -6.6
     - +13.1
     - +15.2
   * - Bitmap RAM read clock at SS (ps), slew
     - 421.2, 105
     - 302.0, 53
     - 301.9, 53
   * - Worst register clock pin slew at TT (ps)
     - 64.0 (3 over 60)
     - 119.4 (21 over 60)
     - 41.6
   * - ECO clock buffers, hold buffers, hold mend, nets routed again
     - 42, 4, 125, 328
     - -
     - 4, 30, 0, 92
   * - Latest core port register after the mean, SS / TT / FF (ps)
     - 75.7 / 57.4 / 47.3
     - 92.6 / 69.2 / 56.5
     - 89.5 / 65.3 / 52.2

Arrival minus mean clock arrival of all 992 core port registers (79 fabric ones stay within 17.2 ps at every corner),
counted in bins of ps, in run B's signoff run and in trial C after its ECO stage, each at one corner a session:

.. list-table::
   :header-rows: 1

   * - Run, corner
     - below -40
     - -40 to -20
     - -20 to 0
     - 0 to 20
     - 20 to 40
     - 40 to 55.6
     - over 55.6
     - mean (ps)
   * - run B, SS
     - 0
     - 1
     - 541
     - 320
     - 129
     - 0
     - 1
     - 336.2
   * - run B, TT
     - 0
     - 0
     - 542
     - 303
     - 146
     - 0
     - 1
     - 250.1
   * - run B, FF
     - 0
     - 0
     - 456
     - 424
     - 111
     - 1
     - 0
     - 203.1
   * - trial C, SS
     - 0
     - 55
     - 501
     - 382
     - 53
     - 0
     - 1
     - 339.4
   * - trial C, TT
     - 0
     - 1
     - 544
     - 383
     - 63
     - 0
     - 1
     - 251.0
   * - trial C, FF
     - 0
     - 0
     - 545
     - 377
     - 69
     - 1
     - 0
     - 203.0

The register over 55.6 ps is ``engine.pipeline.valid_bits[134]`` in both, because trial C ran the first version of the
late register step, which found no net for it. Hold, the clock slew and the bitmap RAM's read address closed in trial C.
Setup at SS missed by 5.1 ps on two ``engine.parking`` endpoints that the ECO stage's repair had left at +0.6 ps, and
the port register stays open until a run with the corrected step. These figures are our own sessions' and not a signoff
run's, although the same sessions gave run B's signoff figures exactly.
