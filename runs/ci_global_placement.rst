CI at global placement
======================

CI runs the bench, the flow, the early sign-off and the floorplan check with its self-test. CI is required to run
the flow through global placement, so it now stops at ``3_3_place_gp.odb``, and the floorplan check and its self-test
read that database, as the early sign-off already did. The last CI before the change went through detailed placement
and took 2,502 s on a loaded machine.

Both runs below are ``time make ci`` in a fresh clone of the named commit with an empty ``build/``, with
``CI=true``, bound to 4 cores by ``taskset`` and with ``FLOW_THREADS=4``. CI itself gets the whole machine (15
cores for the signoff command, 8 flow threads), so these times are upper bounds for it. The machine was shared with
other flow runs, and the load average stayed between 8 and 19 in both runs, so neither ran alone.

Per step
--------

Run 1 is commit 348550d, where ``make ci`` ran its steps one after the other. Run 2 is commit af2fbca, where the
bench runs beside the flow and the three checks of the placed database run side by side (``make -j3``, with the
flow's own steps kept serial), and the floorplan check reads each cell's box once.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 1 (s)
     - Run 2 (s)
   * - bench group of lock, design, bench, mutants and coverage (mutants alone)
     - 558 (556)
     - 652 (649), beside synthesis
   * - synthesis
     - 430
     - 595
   * - floorplan, macros, taps, grid
     - 431
     - 261
   * - global placement (skip-IO placement, pins, timing-driven placement)
     - 781
     - 647
   * - early sign-off
     - 203
     - 215
   * - floorplan check
     - 82
     - 83
   * - floorplan check self-test, three faults
     - 242
     - 183
   * - ``make ci`` in all
     - 2,728 (45 min 28 s)
     - 1,718 (28 min 38 s)

In run 2 each step is timed from the end of the step it waits for to the moment its output was printed. The bench
(652 s) ends before synthesis and the floorplan are through, so the flow alone sets the time, with 595 s of synthesis,
261 s of floorplan and 647 s of placement on 4 cores, then the early sign-off (215 s) beside the floorplan check
(83 s) and its self-test (183 s). Both runs passed every step. Neither met CI's aim of 20 minutes, on a quarter of the
machine and beside other runs, and neither had the whole machine to itself. Any further cut must come from
the flow's path, because the bench no longer adds to the time. Synthesis there is a single Yosys process (its main
step took 5 min 8 s in run 1), so more threads do not shorten it.

::

    start 13:10:39 load:  13:10:39 up  8:06,  0 users,  load average: 11.82, 13.37, 12.90
    13:21:31 PASS  mutants      2 of 2 items passed, 649 s
    13:35:42 Elapsed time: 7:07.08[h:]min:sec. CPU time: user 590.95 sys 61.12 (152%). Peak memory: 1760368KB.
    13:38:45 selftest: the floorplan check caught all three planted faults
    13:39:17 real	28m37.984s
    exit 0 after 1718 s, end 13:39:17 load:  13:39:17 up  8:34,  0 users,  load average: 11.62, 14.65, 14.69

The bench's own twelve runs take 0.03 to 1.1 s of simulation each. The bench group's time is in the mutants check, whose
equivalence proofs and reruns of the surviving mutants took 556 s, and in coverage. No run of the bench repeats another
in full, because each of the twelve drives its own sequence (workload, idle, bank latency, miss, reorder, flush, evict,
AXI error, core reset, fabric reset, review cases and soak), so the CI set was not trimmed, and mutants and coverage
stay.

What the floorplan check no longer sees
---------------------------------------

On run B's databases the check gives the same figures at global placement as after detailed placement for the
outline, utilization (49.9%), pins, link order, macros, scan flops and chains and the SLVT share (5,449 cells, 9.7%),
except that the 10 cells that repair adds after global placement are not there yet. Three things differ:

- Cells are not on rows yet, and 861 of them overlap a macro halo, up to 1.9% of a halo's hard blockage. The halo
  item therefore checks that each macro's halo lies inside a hard blockage and that no row enters it, which is what
  keeps legalized cells out. A third planted fault, a bank whose blockage is removed, fails it.
- Soft blockages are 3.7% covered at most, against 11.9% after legalization and repair (limit 25%).
- Legal placement (``check_placement``) and the supply of every placed cell (``check_power_grid``) are checked by
  ``flow/check_legal.tcl`` after detailed placement, which CI no longer reaches. At global placement the cell check
  cannot run. On run B's ``3_3_place_gp.odb`` it reports over 1,000 cells unconnected (``PSM-0039``), because they
  are off the rows, and passes on ``3_place.odb``.

Nothing has to move into CI for these. The supply of the macros and straps is still checked in CI, by
``check_power_grid -floorplanning`` after the grid is built (``flow/check_grid.tcl``), and macro legality by
``flow/check_macros.tcl`` after macro placement. Cell legality and cell supply are checked in every ``make layout``,
and the signoff command judges placement on the routed database.

CI at commit 237ec46
--------------------

``.ci/run`` on a fresh clone of commit 237ec46, with the row drain and the hold command in the RTL, passed in
25 min 42 s. It ran beside a ``make signoff`` on 12 threads, so it did not have the machine to itself either. Its
global placement gives 51.6% utilization (49.9% for run B's RTL), 4,831 SLVT cells of 63,010 (7.7%), 59,166
synthesized cells, and chains of 1,617 or 1,616 flops and one of 99.

At commit 23434bd, with the same RTL and flow, ``.ci/run`` on a fresh clone passed in 26 min 25 s with no other job
on the machine.
