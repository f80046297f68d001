First full run and the frozen outline
=====================================

This is the first run of the whole flow on the new netlist (work folder ``build/flow1``, 8 threads, die 184.32 by 230.4
um), with the clock tree hooks and the SDC's ``flow`` mode of commits eb07ceb to e81f13e. It decided the clock tree's
recipe (Clock tree trials on one placed database), the clock trunk rule and the outline at RTL freeze. It was stopped in
detailed routing, once it had given what it was run for.

Synthesis and placement
-----------------------

Synthesis gave 54,947 cells with 106 clock gates (``synth_stat.txt``). Registers behind a clock gate of the RTL now
keep their enables as multiplexers, which added about 5,000 cells against the 49,800 of commit 0fded03. Detailed
placement met setup on ideal clocks with +2.6 ps at the slow corner, its worst path from ``rel_ready`` into the
release engine's order walker.

Clock tree
----------

The first tree, with the gates at the clock entry, was stopped in repair at -407 ps (Clock tree trials on one placed
database). The second, with the gates beside their registers and without latency balancing, gave at the slow corner::

    clock core_clk corner slow mean_arrival_ps 382.5
      113.9   525.1 latency
    [INFO RSZ-0094] Found 391 endpoints with setup violations.
        final |  3 |  335 |  70 |  4 |  24 | +0.0% |  -0.544 | ...
    [INFO RSZ-0032] Inserted 534 hold buffers.
    worst slack max -5.4
    worst slack min -67.5

Global and detailed routing
---------------------------

Global routing had no overflow on any layer, and its repair left setup at +0.21 ps and hold at -4.8 ps. The first
detailed routing pass then ended with 30,402 faults, and after the second 9,887, of which 6,159 were rect-only faults
on M5, 203 on M6 and 8 on M7::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Rect Only            0      0      0      0      0      0   6159      0    203      0      8

Only the clock trunks were wider than the default on those layers, since the trunk rule doubled their width as well as
their spacing. The rule now doubles the spacing only, and global routing was run again with it, with no overflow and
setup at +0.42 ps after repair. Detailed routing of that second attempt was stopped so that the run at the frozen
outline had the machine, so this run has no routed figures.

Outline at RTL freeze
---------------------

``scripts/size_outline.tcl`` was run on the database after the second global routing and its repair, which holds
every cell that detailed routing keeps. The kit has no antenna diode cell, and no diode was needed. The script
reported::

    cells_um2 9641.4 macros_um2 12874.4 utilization_now_pct 55.36
    die_um 190.080 x 237.600 area_um2 45163.0 core_um2 43334.1 utilization_pct 51.96

The die steps in multiples of 0.288 um, 4 by 5, and this is the smallest step at which the cells and macros take no
more than 52% of the core. The frozen die is 190.08 by 237.6 um (45,163 um2), with the core 2.16 um inside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC faults
     - Cell area (um2)
   * - detailed placement
     - +2.6
     - 0
     - not timed
     - -
     - -
     - -
   * - clock tree and repair
     - -5.4
     - -6.1
     - -67.5
     - -
     - -
     - 9,558
   * - global routing and repair
     - +0.2
     - 0
     - -4.8
     - 0
     - -
     - 9,606
   * - detailed routing, second pass
     - not timed
     - not timed
     - not timed
     - -
     - 9,887
     - 9,606
   * - global routing again, spacing-only rule
     - +0.4
     - 0
     - not read
     - 0
     - -
     - 9,641

This run has no complete detailed route, extraction, GDS or sign-off figure.
