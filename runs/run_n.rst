Run N: the four mends at placement density 0.60
================================================

Run N is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` in a fresh clone of
7f2dcc1 with an empty build folder, started at 09:38:52Z. It lays out the RTL with all four mends (core reset ports, reorder
timers, idle ages, and idle marks from every read with the sets' epoch flags) at ``PLACE_DENSITY`` 0.60, with port skew chains shared between registers (run record "Port skew sharing trial").

Its tree stage stopped at once in the port skew step::

    Error: cts.tcl, 90 can't read "::cluster_size": no such variable

The flow sources its hooks inside a procedure, so the step's settings were not globals there. f666939 passes them as
arguments, and ``make signoff`` went on in the same clone at f666939 from 10:01:51Z, keeping synthesis and
placement. While detailed routing ran, the clone was brought to 18ac3b5, whose ECO stage took out hold buffers with
far more hold slack than they need (below). That stopped the ECO stage, and from 12:06:19Z ``make signoff`` went on at
251d44a, which no longer runs the step, from the start of the ECO stage. The commits between 7f2dcc1 and 251d44a
change no input of synthesis, placement or routing but the port skew step, so the run is what ``make signoff`` gives
at 251d44a.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (end, UTC)
     - Time
     - Timing at the stage's end
     - Cells outside the SRAMs, share of the core with taps and SRAMs
   * - synthesis (09:42)
     - 3 min
     - -
     - 20,879.2 um2 with the SRAMs
   * - placement (09:50)
     - 8 min
     - -75.9 ps, TNS -14,217 ps with ideal clocks (global placement)
     - 9,591.2 um2, 51.84%
   * - tree stage (10:48)
     - 46 min
     - setup +0.2 ps after repair, hold repaired with 4,858 buffers (margin 10 ps)
     - 10,272.0 um2, 53.41%
   * - global routing (11:17)
     - 29 min
     - 0 overflow (M3 at 40.1% of its tracks); repair with a 25 ps setup margin, 587 more hold buffers
     - 10,331.0 um2, 53.55%
   * - detailed routing (11:44)
     - 27 min
     - 0 violations after its passes; on extracted parasitics -15.6 ps setup, +1.1 ps hold, TNS -333.8 ps
     - 10,331.0 um2, 53.55%

The port skew step found 60 early and 79 late port registers of ``core_clk`` against the built tree's mean, added 41
buffers and moved 33 late registers, and left the port registers from -42.0 to +52.0 ps of the mean (run M2's tree:
801 early, 2,468 buffers, -74.1 to +99.9 ps). The tree stage's setup repair ended with no violating endpoint, where
run M2's ended at -40.0 ps.

Against run M2 the denser placement left the tree stage at 10,272.0 um2 of cells against 10,528.7 um2 (53.41% of the
core against 54.01%), with 41 port skew buffers against 2,468 and 4,858 hold buffers against 4,810.

Hold buffers
------------

Global routing's repair brought the layout to 53.55% of the core, above release 1.1's 53.5%, the figure that the
mends may not worsen. Read on run N's global routing database (``estimate_parasitics -global_routing``), the hold
slack at the outputs of its 5,445 hold buffers was::

    slack (ps)   0-10  10-20  20-30  30-40  40-50  50-60  60-70  70-80  80-90  90-100  100-120
    buffers         6   1510   2093    808    145    176    398    148    100      49       12

so a quarter of them held far more than the 10 ps margin that placed them. flow/eco_hold_trim.tcl, run in each ECO
repair pass before hold repair, takes out a hold buffer when every path through it keeps 30 ps of hold slack (the
ECO's 5 ps margin and 25 ps for the buffer's delay at SS), largest slack first. On the global routing database it took
out 925 of 1,836 candidates (67.4 um2), and the worst hold slack stayed at +8.1 ps and the worst setup slack at
+11.2 ps.

In the ECO stage the step's first ``remove_buffers`` stopped the repair pass::

    eco: setup repair round 1, 5.8 ps on the extracted parasitics
    [INFO RSZ-0026] Removed 1 buffers.
    [INFO RSZ-0026] Removed 2 buffers.
    [INFO RSZ-0026] Removed 3 buffers.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 300 GRT-0703

The repair pass runs inside ``global_route -start_incremental``. Our reading, not checked in the router's source, is
that the incremental router starts a changed net from its routed wires, and a load moved onto a buffer's input net
has no segment there. The trial had no incremental global routing. 251d44a leaves the step out of the stage, and the script stays in the tree, not run by the flow. Taking the
buffers out needs the moved loads' nets stripped of their wires and routed anew, which the stage does for resized
cells only after global routing ends.

ECO stage
---------

The stage ran from 12:06 to 12:40 (34 minutes), against about four hours in run M3. Figures on extracted parasitics
from the stage's report (slow corner for setup, fast for hold)::

    routed database                      setup -15.6 ps   hold  +1.1 ps   TNS -333.8 ps
    after the clock pass and routing     setup -18.7 ps   hold -29.9 ps   TNS -519.6 ps
    after repair pass 1 and routing      setup  +3.1 ps   hold  +4.8 ps   TNS 0.0 ps
    after passes 2 and 3, final          setup  +3.1 ps   hold  +4.8 ps   TNS 0.0 ps

The clock pass moved the clock pins of 50 registers up their branches: the park queue's pointer, bit 95 of L4's
bitmap register and the timer's registers (timer.now from about 500 ps to 386 to 394 ps at SS). Repair pass 1 met setup
in its first resize round (+5.8 ps read on the extracted parasitics), inserted 156 hold buffers for 112 endpoints, and
routed 341 nets again incrementally, with no DRT-1231. Passes 2 and 3 found nothing to repair. The final database's
cells outside the SRAMs take 10,349.1 um2, 53.59% of the core with taps and SRAMs (5,601 hold buffers, 413.0 um2).

Hand-off and sign-off
---------------------

``make handoff`` wrote the views and failed on the committed pin table: the new placement put 470 pins in another
order along their edges. doc/pins.rst now holds run N's table (f0d4c23); the SRAM table was unchanged. The interface
slack comparison, run afterwards on run N's views (``make interface-slack``), agreed on 15 of its 16 figures; the
SS Liberty model gives ``rel_ready`` 58.0 ps of setup slack against the flat block's 13.6 ps, 44.4 ps apart where
-10 to 40 ps is expected, which signoff/pending lists.

The signoff command gave **SIGNOFF FAIL** on its clocks check alone. Its other 27 checks passed, slack (36 of 36),
routing, DRC, LVS, IR, power, electrical, gate-level simulation and mutants among them::

    FAIL  clocks       11 of 16 items passed, 1108 s
        fail port_skew/func/SS/core_clk: 0.096445 ns (at most 0.05555), timer.now[13]$_SDFFE_PN0P_/CLK at 0.2776,
             mean 0.374; 143 of 996 port registers over
        fail slew/func/TT: 91.318 ps (at most 60), engine.parking.current[0]$_SDFFCE_PP0P_/CLK; 5 of 10993 pins over
        fail port_skew/func/TT/core_clk: 0.07122 ns (at most 0.05555), timer.now[13]$_SDFFE_PN0P_/CLK at 0.2071,
             mean 0.2783; 1 of 996 port registers over
        fail port_skew/func/FF/core_clk: 0.058303 ns (at most 0.05555), timer.now[13]$_SDFFE_PN0P_/CLK at 0.1681,
             mean 0.2264; 1 of 996 port registers over
        fail slew/shift/TT: 91.318 ps (at most 60), engine.parking.current[0]$_SDFFCE_PP0P_/CLK; 5 of 10993 pins over

Read from the signoff command's own sink arrivals at SS, the port registers over the limit are ``link1``'s head and
second registers (311.9 to 322.3 ps for the head registers, against 374 ps less 55.6 ps) and ``timer.now[13]``. The
timer bit had been early at the tree stage already (360.2 ps against about 500 ps for the other bits), and the ECO
stage's clock pass advanced it with the other bits by about 100 ps. The five slow clock pins are the park queue's
pointer, which the clock pass hung higher in its branch. The port skew step had left the port registers within -42.0
to +52.0 ps of the mean at the tree stage, by its own measure (the mean of the early and late arrivals on estimated
wires); how ``link1``'s registers came to 52 to 62 ps below the mean on the routed wires was not traced.

Causes to work on: the clock pass's advances, which were set from run M2's tree and were not needed here (the routed
database was at -15.6 ps before them), and the port skew step's measure against the signoff command's.

.. image:: images/final_n.png
   :alt: run N's final routed database, written by flow/image.tcl

The project's checks after the signoff command passed but one: scan shift through the eight chains (10,993 scan
flops), the reset X-check, clock figures, power ratio (idle 4.6% of full load), bank latency at the crossbar and at
the requesters, next-row, 690 bench seeds, the directed runs and every self-test. The layout check failed on
utilization alone, 53.6% against 52% (signoff/pending). ``make signoff`` ended at 13:46:31Z with exit status 1 (the
hand-off pin table, the clocks check and the utilization), 100 min 12 s after the restart at the ECO stage; the whole
run took 4 hours 8 minutes of wall time with its two stops. Its ``--record`` figures were not committed.
