Area mapping trial
==================

The utilization check fails at 53.8% of the core on run I's routed database, and reaching 52% needs about 780 um2
less. Two earlier attempts worked on the buffers of the flow (run record "Run E"): leaving out the tree's dummy loads
took 0.34% off, and keeping none of the placement's early buffers gave 52.73% at placement, more than the default. This
trial asked whether the logic itself could shrink, with ABC's area script in place of its speed script.

It ran ``make place-full FLOW_THREADS=4 ABC_AREA=1`` at a88209f in a work folder of its own, from synthesis to the
detailed placement (10 min 31 s), and is set beside run I, which ran the same commit's RTL and flow with the speed
script. The areas are read from the databases of each stage by instance master, with taps and SRAMs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run I, speed script
     - Trial, area script
   * - synthesis, cells
     - 61,455
     - 64,922
   * - synthesis, area with the SRAMs (um2)
     - 20,860.6
     - 20,852.7
   * - floorplan, with taps (um2)
     - 22,198
     - 22,190
   * - timing-driven placement, first repair
     - 952 slew misses, 4,106 buffers in 962 nets, +697.3 um2
     - 1,069 slew misses, 3,993 buffers in 1,075 nets, +832.3 um2
   * - placement, buffers
     - 7,605 (690.2 um2)
     - 9,896 (869.8 um2)
   * - placement, with taps and SRAMs (um2)
     - 22,509 (51.94% of the core)
     - 22,730 (52.45% of the core)

The area script saves 8 um2 at synthesis. It maps the logic into more and smaller cells (8,331 AO21 against 4,988 and
8,943 inverters against 4,870), and the weaker drivers give the placement's repair 117 more slew misses to buffer, so the
placed design is 221 um2 larger. The flow keeps the speed script. Timing was not compared, since the area result
decided the trial.

The synthesized area at the frozen outline's 52% leaves no room for the flow's buffers. Of run I's routed cell area
outside the SRAMs (10,437 um2), the scan flops take 4,098 um2, the placement's slew and capacitance buffers 642 um2 and
the hold buffers 346 um2 (4,734 cells, 1,188 of them on scan inputs), read by instance name from run I's final
database. With three attempts missed, the utilization stays listed with run I's 53.8%. Closing it needs less logic in
the RTL, not another flow setting.
