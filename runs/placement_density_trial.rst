Placement density trial
=======================

Idle marks from every read and the two epoch flags of each set added about 100 um2 at synthesis (20,879.2 um2 with the
SRAMs, against 20,779.0 um2 for run M2's RTL), and the first global placement of them, with the 2-bit count of
1b8c0bf and ``PLACE_DENSITY`` 0.50, failed the floorplan check at 52.1% of the core (52.13%). The flags of 233fbfa
placed at 52.00%, still above the check's 52%. Both runs are ``make check-floorplan FLOW_THREADS=6`` from synthesis in
work folders of their own, on the RTL and flow of 233fbfa, the second with ``PLACE_DENSITY=0.60`` on make's command
line. Slack is read with ideal clocks on the global placement (``estimate_parasitics -placement``, slow corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``PLACE_DENSITY`` 0.50
     - ``PLACE_DENSITY`` 0.60
   * - first timing-driven repair
     - 1,031 slew misses, 81 long wires, 4,416 buffers in 1,040 nets
     - 964 slew misses, 34 long wires, 4,199 buffers in 975 nets
   * - wire at the second repair (HPWL, dbu)
     - 607,209,216
     - 559,134,182
   * - placer buffers
     - 7,479 (683.4 um2)
     - 6,521 (607.6 um2)
   * - worst setup slack / TNS (ps)
     - -116.4 / -86,508.2
     - -75.9 / -14,217.3
   * - floorplan check, utilization
     - 52.00% (FAIL, 52.0% shown)
     - 51.83% (PASS, 51.8% shown)

The placer's target density was the same 0.50 since the first floorplan, while the cells fill about 32% of the area
between the SRAMs, so global placement spread the logic far beyond its connections. At 0.60 the second repair found
the same wire lengths over 8% less wire, and the timing-driven buffering needed 76 um2 less. The worst path at 0.50
starts at L4 (``engine.pipeline.s4_slot[1]`` to the way RAM's write data), and at 0.60 at a link's head register
(``link2.head_body[10]`` to the arbiter's ``last``). ``PLACE_DENSITY`` is 0.60 from then on.

Not checked by this trial: routing congestion, the clock tree and everything after it, which the next layout run
shows. A denser placement leaves less room between the cells for the repair and hold buffers that follow.
