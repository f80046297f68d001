Trial placements of the first complete RTL
==========================================

The first two flow runs on the complete RTL went through synthesis, floorplan, grid, scan insertion and global and
detailed placement at the planned ``MISS_ENTRIES`` of 16, on 8 threads, with the slow and fast corners loaded and
ideal clocks. Slack is at the slow corner in ``func`` with 5% derates and 35 ps of setup uncertainty.

The first run, on an early version of the lookup side, missed by 47.6 ps after detailed placement, with a TNS of -4,901
ps over 384 endpoints. Its worst path started at the miss table's entry state (``engine.misses.state[0][44]``) and ended
at the park queue's replay pointers (``engine.parking.pointer[6][*]``) through 17 levels of logic. The miss table's fill
and replay state fed the choice of the next list to replay in the same cycle. The lookup side was then reworked so that
the replay choice reads registered list state, and the collision check compares against tables registered a cycle ahead.

The second run, on the reworked RTL, closed with +21.4 ps after detailed placement and no failing endpoint
(``worst slack max 21.44``, ``tns max 0.00`` in ``3_detailed_place.rpt``). Its worst path ran from the pipeline's
first stage (``engine.pipeline.s1_op``) back to the link skid buffers (``link2.head_body``), the grant and take
logic that crosses from the hub column to the west strip, 21 levels deep with about 165 ps of placement buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Utilization
     - WNS
     - TNS
   * - first trial
     - 47,687
     - not recorded
     - -47.6 ps
     - -4,901 ps
   * - second trial
     - 47,177
     - 51.1%
     - +21.4 ps
     - 0

Neither run was routed, so no hold, overflow or DRC figure exists for them. The second run also showed the placed
design at 51.1% utilization before the clock tree and repair, which tells us that the outline must grow at RTL freeze
to end near 52% on the routed database.
