Runs
====

One row for each run that decided something. Slack is at the slow corner in ``func`` and hold at the fast one, from
the flow's own report of the last stage reached (with ideal clocks before the clock tree), or from the signoff run
where there was one. A dash means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first trial, MISS_ENTRIES 16
     - before 0a8e5d8
     - detailed placement
     - -47.6
     - -4,901
     - -
     - -
     - -
     - not recorded
     - place_trial.rst
   * - second trial, MISS_ENTRIES 16
     - before 0a8e5d8
     - detailed placement
     - +21.4
     - 0
     - -
     - -
     - -
     - about 6,490 at synthesis
     - place_trial.rst
   * - sizing, MISS_ENTRIES 8 to 32
     - before 0a8e5d8
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - miss_entries_sizing.rst
   * - clean-checkout CI, MISS_ENTRIES 18
     - 0fded03
     - detailed placement
     - +18.3
     - 0
     - -
     - -
     - -
     - about 21,124 with macros
     - place_miss18.rst
   * - stock clock tree, stopped
     - 0fded03
     - clock tree, during repair
     - -545.9 (ports)
     - -249,053
     - -
     - -
     - -
     - -
     - cts_stock_trial.rst
   * - clock tree trials, one placed database
     - eb07ceb, e81f13e
     - clock tree, before repair
     - -196.9 to -611.1
     - -19,712 to -751,767
     - -131.8 to -635.9
     - -
     - -
     - -
     - cts_trials.rst
   * - first full run, new netlist
     - e81f13e
     - detailed routing, second pass, stopped
     - +0.4 (global route)
     - 0
     - -4.8 (global route)
     - 0
     - 9,887 after the second pass
     - 9,641 cells
     - first_full_run.rst
   * - frozen outline, clock on M4 to M7, sign-off
     - e5e3ad4
     - GDS and signoff run
     - +7.5
     - 0
     - -13.3
     - 0
     - 12 (router), 0 (deck)
     - 9,320 cells
     - frozen_outline_run.rst
   * - closure trials: port registers, clock leaves, ECO repair, hold mend
     - 3758650 to b25fdc7
     - clock tree or ECO stage, alone
     - -
     - -
     - -87.1 to +2.2 (hold mend, placement estimate)
     - -
     - -
     - -
     - closure_trials.rst
   * - clean checkout, run A, sign-off
     - c5d6744, ECO stage at 0c75469
     - GDS and signoff run
     - -99.9
     - -421.5
     - -16.0
     - 0
     - 0 (router), 0 (deck)
     - 9,289 cells
     - clean_checkout_run.rst
   * - clean checkout, run B, ECO stage on run A's routed database
     - b25fdc7
     - GDS and signoff run
     - -7.0
     - -10.2
     - -16.0
     - 0
     - 0 (router), 0 (deck)
     - 9,289 cells
     - clean_checkout_run.rst
   * - hand-off views of run B, model against the flat block
     - e739ccb
     - hand-off views
     - -
     - -
     - -
     - -
     - -
     - -
     - handoff_views.rst
   * - CI at global placement, 4 cores, serial and parallel steps
     - 348550d, af2fbca
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_global_placement.rst
   * - trial C, tree stage to ECO stage on run B's placement
     - c49dd30 (tree stage), c7f85aa (ECO stage)
     - ECO stage; no signoff run
     - -5.1 (own sessions)
     - -5.4 (ECO report)
     - +5.6 (own sessions)
     - 0
     - 0 (router)
     - not recorded
     - closure_trials.rst
   * - bench of the row drain, hold command and review fixes
     - 67c361d to 9674c45
     - RTL bench and synthesis
     - -
     - -
     - -
     - -
     - -
     - 20,618.6 at synthesis
     - row_drain.rst
   * - CI at 237ec46, beside a flow run
     - 237ec46
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_global_placement.rst
   * - run C, make signoff at 237ec46 on 12 threads, stopped
     - 237ec46
     - tree stage (timing repair), stopped
     - -260.8 (placed, ideal clocks)
     - -294,541 (placed, ideal clocks)
     - -
     - -
     - -
     - not recorded
     - run_c.rst
