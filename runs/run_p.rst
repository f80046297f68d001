Run P: the mends with the walk done's own mark, hold trim after global routing and port skew in the ECO stage
============================================================================================================

Run P is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` in a fresh clone of
e1b9d89 with an empty build folder, started at 15:05:54Z. It lays out the RTL with all four mends and the walk done's
own idle mark (design review R39, 572cb97), with three flow changes against run N:

- after global routing's repair, hold buffers that keep 25 ps of hold slack or more come out, the design is routed
  again, setup is repaired by resizing and the design is routed once more (flow/grt_finish.tcl, flow/hold_trim.tcl);
- the ECO stage's clock pass gives port registers more than 40 ps ahead of the mean clock arrival at SS, read on the
  extracted parasitics, delay buffers (``ECO_PORT_SKEW_TARGET``);
- the ECO stage advances no register clock (``ECO_CLOCK_ADVANCE`` empty).

The clone was brought to c681f8d during placement (the ECO stage's chains named their nets wrongly for a single
register, found by a trial on run N's ECO input) and to d952367 during global routing's repair, before the hook ran
(the trim's threshold from 30 to 25 ps and the setup repair after it, from the trials below). The other commits in
between change documents and the directed bench, so the run is what ``make signoff`` gives at d952367.

Trials on run N's global routing
--------------------------------

Each trial loaded run N's ``5_1_grt.odb`` in a session of its own, with parasitics from the global routes::

    trim at 30 ps   925 buffers out (67.4 um2)    routed again: setup  -1.6 ps, hold -17.1 ps    (52 s and 38 s)
    trim at 25 ps   1,442 buffers out (105.1 um2) routed again: setup -23.0 ps, hold -14.9 ps
                    resize-only setup repair: 9 endpoints, 2 threshold voltage swaps, routed again: +1.2 ps   (289 s)

A trimmed buffer's loads move onto its driver, which slows the driver's other paths, so the deeper trim needs the
repair after it. ``repair_timing -recover_power 100`` on the same database made no progress report in 10 minutes and
was stopped. On run N's ECO input the clock pass found 500 port registers more than 40 ps ahead of the mean at SS
(mean 374.0 ps, the signoff command's figure) and put in 92 chains of 202 buffers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (end, UTC)
     - Time
     - Timing at the stage's end
     - Cells outside the SRAMs, share of the core with taps and SRAMs
   * - synthesis and floorplan (15:11)
     - 6 min
     - -
     - -
   * - placement (15:24)
     - 13 min
     - -
     - 9,636.5 um2, 51.95%
   * - tree stage (16:11)
     - 47 min
     - setup -16.5 ps after repair (TNS -85.9 ps), hold repaired with 4,938 buffers (margin 10 ps)
     - 10,381.5 um2, 53.67%
   * - global routing (17:23)
     - 72 min
     - 0 overflow; repair with a 25 ps setup margin and 598 more hold buffers; trim, routes and repair below
     - 10,420.7 um2, 53.76%
   * - detailed routing (17:47)
     - 24 min
     - 0 violations after its passes; on extracted parasitics -11.3 ps setup, -12.6 ps hold, TNS -139.2 ps
     - 10,420.7 um2, 53.76%
   * - ECO stage (18:35)
     - 47 min
     - +5.3 ps setup, +5.1 ps hold, no slew fault
     - 10,429.0 um2, 53.78%

The port skew step after the tree found 720 early and 18 late port registers of ``core_clk`` (run N: 60 and 79),
added 301 buffers on 133 chains and moved 15 late registers, and took the port registers from -182.9 to +138.6 ps of
the mean to -43.0 to +34.5 ps. The tree stage's repair started at -191.9 ps on 2,513 endpoints (run N: -136.8 ps on
1,779) and ended at -16.5 ps, where run N's ended at +0.2 ps. The paths from the 720 delayed registers start later,
which would explain much of the difference, but the paths were not traced to confirm it.

Global routing's repair ended with setup 0.2 ps short of its 25 ps margin and hold at +10.0 ps. The hold trim then
took out 827 of 1,453 candidates (60.4 um2) and left the worst hold slack at -2.4 ps before the route. The fresh route read -44.0 ps of setup on 25 endpoints and -16.5 ps of hold, and the
resize-only repair (2 cells sized up, 5 threshold voltage swaps) and the second route left setup at 0.0 ps.

The ECO stage's clock pass copied the drivers of 19 slow clock pins (4 buffers for 20 registers) and found only 8 port registers, of
``axi``'s fill response, more than 40 ps ahead of the mean at SS (329.5 ps against 376.8 ps), which took 4 chains of
8 buffers. Its first repair pass met setup in one resize round (+5.5 ps read on the extracted parasitics) and put in
57 hold buffers, and once routed the block read +5.3 ps of setup and +5.0 ps of hold with one slew fault, which the
second pass mended with one more hold buffer. The third pass found nothing to repair::

    routed database                      setup -11.3 ps   hold -12.6 ps   TNS -139.2 ps
    after the clock pass and routing     setup -11.3 ps   hold -13.1 ps   TNS -139.4 ps
    after repair pass 1 and routing      setup  +5.3 ps   hold  +5.0 ps   TNS 0.0 ps
    after passes 2 and 3, final          setup  +5.3 ps   hold  +5.1 ps   TNS 0.0 ps

Utilization
-----------

The final database's cells outside the SRAMs take 10,429.0 um2, 53.78% of the core with taps and SRAMs, above release
1.1's 53.5% and above run N's 53.59%, although the trim took out 60.4 um2. Against run N the layout gained 45.3 um2
at placement, 64.2 um2 more in the tree stage (the port skew buffers, the repair of the delayed port registers'
paths, 80 more hold buffers) and 39.2 um2 net in global routing. The hold buffers take 370.7 um2 (5,061 cells) at the
end.

A trial from run P's placement with ``HOLD_SLACK_MARGIN`` 5 instead of 10 for the tree stage's repair (at d952367,
flow stages run on their own, not ``make signoff``) put in 3,816 hold buffers against 4,938 and ended the tree stage at
53.48% against 53.67%, with the same setup slack (-16.5 ps). Its global routing added 360 hold buffers (run P: 598),
its trim took out 416 of 751 candidates (30.3 um2), and after the routes and the repair it read +0.2 ps of setup and
-37.0 ps of hold at 10,330.9 um2, 53.55% of the core against run P's 53.76%. It was not routed in detail, and the hold
that its ECO stage would have to mend is larger than run P's, so the margin alone does not bring the layout to 53.5%.

Hand-off and sign-off
---------------------

``make handoff`` wrote the views and failed on the committed pin table, since the new placement put the pins in
another order along their edges (469 rows). doc/pins.rst now holds run P's table; the SRAM table was unchanged.

The signoff command gave **SIGNOFF PASS**, with all 28 checks passed and the record check renewed
(``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed, 1252 s
    SIGNOFF PASS reorder_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N
     - Run P
   * - setup at SS (func)
     - +3.1 ps
     - +5.3 ps (``engine.pipeline.s4_slot[0]`` to ``engine.frames.stamp[8][0]``)
   * - hold at FF (func)
     - +4.8 ps
     - +5.1 ps (``releases.release_unit.tag_sn[4][5]`` to ``tag_sn[3][8]``, a scan input)
   * - port skew at SS, ``core_clk``
     - 96.4 ps, 143 of 996 port registers over 55.6 ps
     - 41.0 ps (``link2.head_body[74]`` at 336 ps against a mean of 377 ps), none over
   * - port skew at TT and FF
     - 71.2 and 58.3 ps
     - 30.5 and 24.5 ps
   * - clock slew at TT
     - 91.3 ps on 5 pins
     - 43.6 ps (``engine.misses.key[125]``), none over 60 ps
   * - IR drop, VDD and VSS
     - -
     - 2.74% and 2.35%
   * - power at TT, workload
     - -
     - 93.54 mW
   * - mutants, all and control
     - -
     - 96.7% (29 of 30) and 85.0% (17 of 20)

The mutant check's survivors were bit 0 of a frame group's epoch count stuck at 0 (rtl/reorder_pkg.sv), the sets'
epoch condition stuck at 1 (rtl/context_pipeline.sv), both planted by ``make directed-selftest``, and two that no
test aims at yet: ``engine.misses.rst_n`` stuck at 1 in the miss table's state reset, and bit 15 of the spill ring's
next pointer inverted.

The project's checks after the signoff command passed but one: power ratio (idle 1.020 mW, 4.6% of full load), scan
shift through the eight chains (10,993 scan flops), the reset X-check with the release port ready and not ready,
clock figures, the layout check's outline, SLVT share (10.9%), pin sides and signal layers, bank latency at the
crossbar and at the requesters, release depth, next-row, 690 bench seeds, the thirteen directed runs and every
self-test. The layout check failed on utilization alone, 53.8% against 52% (signoff/pending). ``make signoff`` ended at
19:37:48Z with exit status 1 (the hand-off pin table and the utilization), after 271 min 54 s of wall time. The worst
setup and hold paths are in runs/run_p_worst_paths.txt (``make worst-paths``).

``make interface-slack``, run afterwards on run P's views, passed with all 16 figures within their expected
agreement; ``rel_ready``'s input setup is 23.2 ps apart between the SS model and the flat block (51.2 against
27.9 ps), where run N's views gave 44.4 ps, so its row in signoff/pending is gone.

.. image:: images/final_p.png
   :alt: run P's final routed database, written by flow/image.tcl
