Runs
====

Each run that decided something has a row here, and its run record is named in the last column. Slack is at the slow
corner in ``func`` and hold at the fast one, from the flow's own report of the last stage reached (with ideal clocks
before the clock tree), or from the signoff run where there was one. A dash means the stage that gives the figure was
not reached.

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
     - Trial placements of the first complete RTL
   * - second trial, MISS_ENTRIES 16
     - before 0a8e5d8
     - detailed placement
     - +21.4
     - 0
     - -
     - -
     - -
     - about 6,490 at synthesis
     - Trial placements of the first complete RTL
   * - sizing, MISS_ENTRIES 8 to 32
     - before 0a8e5d8
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - Miss table sizing at first synthesis
   * - clean-checkout CI, MISS_ENTRIES 18
     - 0fded03
     - detailed placement
     - +18.3
     - 0
     - -
     - -
     - -
     - about 21,124 with macros
     - Placement at MISS_ENTRIES 18, clean checkout
   * - stock clock tree, stopped
     - 0fded03
     - clock tree, during repair
     - -545.9 (ports)
     - -249,053
     - -
     - -
     - -
     - -
     - Stock clock tree on the placed trial netlist
   * - clock tree trials, one placed database
     - eb07ceb, e81f13e
     - clock tree, before repair
     - -196.9 to -611.1
     - -19,712 to -751,767
     - -131.8 to -635.9
     - -
     - -
     - -
     - Clock tree trials on one placed database
   * - first full run, new netlist
     - e81f13e
     - detailed routing, second pass, stopped
     - +0.4 (global route)
     - 0
     - -4.8 (global route)
     - 0
     - 9,887 after the second pass
     - 9,641 cells
     - First full run and the frozen outline
   * - frozen outline, clock on M4 to M7, sign-off
     - e5e3ad4
     - GDS and signoff run
     - +7.5
     - 0
     - -13.3
     - 0
     - 12 (router), 0 (deck)
     - 9,320 cells
     - First run at the frozen outline, to GDS and sign-off
   * - closure trials: port registers, clock leaves, ECO repair, hold mend
     - 3758650 to b25fdc7
     - clock tree or ECO stage, alone
     - -
     - -
     - -87.1 to +2.2 (hold mend, placement estimate)
     - -
     - -
     - -
     - Closure trials
   * - clean checkout, run A, sign-off
     - c5d6744, ECO stage at 0c75469
     - GDS and signoff run
     - -99.9
     - -421.5
     - -16.0
     - 0
     - 0 (router), 0 (deck)
     - 9,289 cells
     - First ``make signoff`` from a clean checkout
   * - clean checkout, run B, ECO stage on run A's routed database
     - b25fdc7
     - GDS and signoff run
     - -7.0
     - -10.2
     - -16.0
     - 0
     - 0 (router), 0 (deck)
     - 9,289 cells
     - First ``make signoff`` from a clean checkout
   * - hand-off views of run B, model against the flat block
     - e739ccb
     - hand-off views
     - -
     - -
     - -
     - -
     - -
     - -
     - Hand-off views of run B
   * - CI at global placement, 4 cores, serial and parallel steps
     - 348550d, af2fbca
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - CI at global placement
   * - trial C, tree stage to ECO stage on run B's placement
     - c49dd30 (tree stage), c7f85aa (ECO stage)
     - ECO stage, no signoff run
     - -5.1 (own sessions)
     - -5.4 (ECO report)
     - +5.6 (own sessions)
     - 0
     - 0 (router)
     - not recorded
     - Closure trials
   * - bench of the row drain, hold command and review fixes
     - 67c361d to 9674c45
     - RTL bench and synthesis
     - -
     - -
     - -
     - -
     - -
     - 20,618.6 at synthesis
     - Row drain and hold command on the bench
   * - CI at 237ec46, beside a flow run
     - 237ec46
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - CI at global placement
   * - run C, make signoff at 237ec46 on 12 threads, stopped
     - 237ec46
     - tree stage (timing repair), stopped
     - -260.8 (placed, ideal clocks)
     - -294,541 (placed, ideal clocks)
     - -
     - -
     - -
     - not recorded
     - Run C: make signoff of the row drain RTL, stopped in the tree stage
   * - first L4 change alone, own placement
     - a63870f
     - detailed placement
     - -257.9 (ideal clocks)
     - -273,617 (ideal clocks)
     - -
     - -
     - -
     - not recorded
     - Run D: make signoff after the L4 timing changes
   * - run D, make signoff at 45ad07a on 12 threads, stopped
     - 45ad07a
     - tree stage (timing repair), stopped
     - -44.6 (placed, ideal clocks); -144.4 after 1,310 repair iterations
     - -4,261 (placed, ideal clocks); -74,096 at the endpoints in repair
     - -
     - -
     - -
     - not recorded
     - Run D: make signoff after the L4 timing changes
   * - CI at 45ad07a, beside run D
     - 45ad07a
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - Run D: make signoff after the L4 timing changes
   * - tree trials on d02886f's placement
     - d02886f, 4f8f3c1
     - tree stage (own sessions)
     - -78.5 (placed, ideal clocks); -163.8 at the start of repair with the delayed gates
     - -21,767 (placed, ideal clocks)
     - -
     - -
     - -
     - about 20,861 at synthesis
     - Run D: make signoff after the L4 timing changes
   * - CI at 4f8f3c1, beside a tree-stage trial
     - 4f8f3c1
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - Run D: make signoff after the L4 timing changes
   * - CI at 2de2ecb, beside a global-route trial
     - 2de2ecb
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - Run D: make signoff after the L4 timing changes
   * - CI at 48dc3d0, beside run E
     - 48dc3d0
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - Run E: make signoff with the delayed timer and reset copies
   * - run E, make signoff from 48dc3d0 on 10 threads, moved on at each stage (run record)
     - 48dc3d0, 0f0ab06, 84e712f, fa1bfb7
     - detailed routing, no fault; the ECO stage stopped on placement overlaps, then, fixed, on DRT-1231 in its incremental routing
     - -163.8 at the start of the tree stage's repair; 0.0 after it; -7.06 after global routing's repair; -43.0 extracted before the ECO stage
     - 0 after the tree stage; -55.7 after global routing's repair; -1,872.5 extracted before the ECO stage
     - +7.0 after the tree stage; +10.0 after global routing's repair; -17.0 extracted before the ECO stage
     - 0 (global routing, 23.13% of the resource)
     - 0 after the router's seventh pass
     - 23,340.6 with taps and macros after the tree stage (53.86% of the core)
     - Run E: make signoff with the delayed timer and reset copies
   * - tree trials on run E's placement, stopped before repair
     - 48dc3d0, d7883e9
     - tree stage (own sessions)
     - -163.8 at the start of repair
     - -118,266 to -112,581 at the start of repair
     - -188.7 to -275.1 before repair (1,821 to 1,202 endpoints short)
     - -
     - -
     - -
     - Run E: make signoff with the delayed timer and reset copies
   * - placement trial, GPL_KEEP_OVERFLOW=0
     - 48dc3d0
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - 22,852.0 with taps and macros (52.73% of the core)
     - Run E: make signoff with the delayed timer and reset copies
   * - CI at cc44e1a, beside run E's detailed routing
     - cc44e1a
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - Run E: make signoff with the delayed timer and reset copies
   * - CI at 2551f4d, beside run F's global routing
     - 2551f4d
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - 51.9% of the core at global placement
     - Run F: make signoff through the ECO stage
   * - run F, make signoff from b81c42e on 12 threads, ECO stage at 2551f4d (run record)
     - b81c42e, 2551f4d
     - signoff command and the project's checks; SIGNOFF FAIL on setup
     - -0.6 after the tree stage; -17.1 after global routing's repair; -48.7 extracted before the ECO stage; -70.1 at signoff
     - -42.0 after global routing's repair; -5,066.0 extracted before the ECO stage; -8,876 at signoff
     - +6.8 after the tree stage; +10.0 after global routing's repair; -6.3 extracted before the ECO stage; +3.6 at signoff
     - 0 (global routing, 23.04% of the resource)
     - 0 (router after seven passes and after the ECO stage's six; signoff routing and deck)
     - 10,168 cells at signoff; 23,191.8 with taps and macros after the tree stage (53.52% of the core)
     - Run F: make signoff through the ECO stage
   * - ECO trials X and Y on run F's routed databases, setup repair by resizing alone
     - 2551f4d with setup repair by resizing alone, one round (local change)
     - ECO stage, extracted report
     - X: -64.2 from run F's routed database; Y: -61.1 from run F's ECO result
     - X: -7,857.2; Y: -6,465.4
     - X: +2.4; Y: +3.3
     - -
     - 0 after the incremental router
     - -
     - Run F: make signoff through the ECO stage
   * - run F's second ECO stage, make signoff at f49acbc on a copy of run F's routed database
     - f49acbc
     - signoff command and the project's checks; SIGNOFF FAIL on setup
     - -14.9 before routing the changes (extracted parasitics read again); -61.9 at signoff
     - -6,335 at signoff
     - +2.4 after the ECO stage (extracted)
     - -
     - 0 (router after six passes)
     - see the run record
     - Run F: make signoff through the ECO stage
   * - CI at 5c9eb32, beside run F's second ECO stage
     - 5c9eb32
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - 51.9% of the core at global placement
     - Run F: make signoff through the ECO stage
   * - run G, make signoff from 0d13b30 on 12 threads, tree stage at 48a456c; lost with the machine in the ECO stage
     - 0d13b30, 48a456c
     - ECO stage, routing its changes
     - -0.6 after the tree stage; +1.1 after global routing's repair; -18.5 extracted before the ECO stage
     - -1.7 after the tree stage; -534 extracted before the ECO stage
     - +6.8 after the tree stage; -2.4 extracted before the ECO stage
     - 0 (global routing)
     - 0 (router)
     - -
     - Run G: make signoff with the forwarding select's clock advanced
   * - run H, make signoff from bd90dd8 on 12 threads (run G's flow, on a new machine)
     - bd90dd8
     - signoff command and the project's checks; SIGNOFF FAIL on setup, hold, record and a pending port skew row that passed
     - -0.6 after the tree stage; +1.1 after global routing's repair; -18.5 extracted before the ECO stage; -26.7 at signoff
     - -534.1 extracted before the ECO stage; -1,272 at signoff
     - +6.8 after the tree stage; -2.4 extracted before the ECO stage; -1.6 at signoff
     - 0 (global routing)
     - 0 (router, and after the ECO stage)
     - 53.8% of the core in cells, taps and macros (layout check)
     - Run H: make signoff at bd90dd8, and the ECO stage in passes
   * - run H2, ECO stage at b0a2388 (clock pass, then one repair pass) on a copy of run H's routed database
     - b0a2388
     - ECO stage, extracted report
     - -23.8 after the clock pass; -1.8 after the repair pass
     - -423.7 after the clock pass; -3.3 after the repair pass
     - -17.0 after the clock pass; +2.5 after the repair pass
     - -
     - 0 (router after each pass)
     - -
     - Run H: make signoff at bd90dd8, and the ECO stage in passes
   * - run H3, make signoff at bb6889f on a copy of run H's build from the ECO stage on (signoff command at 48a1806)
     - bb6889f, 48a1806
     - signoff command and the project's checks; SIGNOFF OPEN on setup
     - -23.8 after the clock pass; -1.8 after the first repair pass; -2.5 after the second and at signoff
     - -2.5 at signoff
     - +2.5 after the ECO stage (extracted); +5.4 at signoff
     - -
     - 0 (router after each pass; signoff routing and deck)
     - 53.8% of the core in cells, taps and macros (layout check)
     - Run H: make signoff at bd90dd8, and the ECO stage in passes
   * - CI at bb6889f, beside run H3's ECO stage
     - bb6889f
     - global placement, early sign-off, floorplan check; passed in 15 min 21 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run H: make signoff at bd90dd8, and the ECO stage in passes
   * - run H4, make signoff at e1dc88d on a copy of run H's build from the ECO stage on (no pin swaps in setup repair)
     - e1dc88d
     - signoff command and the project's checks; SIGNOFF FAIL on the pending list's setup row alone, which no longer had a miss under it
     - -23.8 after the clock pass; +6.2 after the first repair pass and at signoff
     - 0 at signoff
     - +2.5 after the ECO stage (extracted); +5.4 at signoff
     - -
     - 0 (router after each pass; signoff routing and deck)
     - 53.8% of the core in cells, taps and macros (layout check)
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - run I, make signoff from a fresh clone of 626d391 on 12 threads, with --record
     - 626d391
     - signoff command and the project's checks; SIGNOFF PASS; the project's utilization check fails
     - -0.6 after the tree stage; -18.5 extracted before the ECO stage; -23.8 after the clock pass; +6.2 after the first repair pass and at signoff
     - -534.1 extracted before the ECO stage; 0 at signoff
     - +6.8 after the tree stage; -2.4 extracted before the ECO stage; +5.4 at signoff
     - 0 (global routing)
     - 0 (router after each pass; signoff routing and deck)
     - 53.8% of the core in cells, taps and macros (layout check)
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - signoff run --release on run I's build
     - 626d391
     - signoff command with the release bars; SIGNOFF PASS
     - +6.2
     - 0
     - +5.4
     - -
     - 0
     - -
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - CI at 626d391, beside run I's global and detailed routing
     - 626d391
     - global placement, early sign-off, floorplan check; passed in 22 min 2 s at the lowest scheduling priority
     - -
     - -
     - -
     - -
     - -
     - -
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - CI at 6d6d57f, beside the release run on run I's build
     - 6d6d57f
     - global placement, early sign-off, floorplan check; passed in 10 min 30 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - CI at af4236b, with the machine to itself
     - af4236b
     - global placement, early sign-off, floorplan check; passed in 10 min 0 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - area mapping trial, ABC's area script, 4 threads
     - a88209f
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - 22,730 with taps and SRAMs (52.45% of the core), against run I's 22,509 at placement
     - Area mapping trial
   * - CI at a74dda2, beside make signoff at a74dda2 on run I's build
     - a74dda2
     - global placement, early sign-off, floorplan check, bank latency benches; passed in 11 min 48 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - make signoff at a74dda2 on run I's build, 12 threads
     - a74dda2
     - GDS kept from run I; hand-off, signoff command and project checks again
     - +6.2
     - 0
     - +5.4
     - 0
     - 0
     - 53.8% of the core with taps and SRAMs, as run I
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - make signoff at 36b42df on run I's build, 12 threads
     - 36b42df
     - ECO stage again from run I's routed database, GDS, hand-off, signoff command and project checks
     - +6.2
     - 0
     - +5.4
     - 0
     - 0
     - 53.8% of the core with taps and SRAMs, as run I
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - signoff run --release on run I's build at 36b42df
     - 36b42df
     - signoff command with the release bars; SIGNOFF PASS
     - +6.2
     - 0
     - +5.4
     - 0
     - 0
     - 53.8% of the core with taps and SRAMs, as run I
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - CI at d78d13e, with the machine to itself
     - d78d13e
     - global placement, early sign-off, floorplan check, bank latency benches; passed in 11 min 30 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
   * - next-row monitor on the bench, 4 threads
     - 73120f3
     - bench with the next-row monitor, 27 runs (NEXT ROW PASS), and six planted faults all caught
     - -
     - -
     - -
     - -
     - -
     - -
     - Next-row monitor on the bench
   * - area by unit, run I's databases read again, 4 threads
     - 626d391 (run I's build)
     - synthesized to final database, read only
     - -
     - -
     - -
     - -
     - -
     - 23,310.5 with taps and SRAMs (53.79% of the core); enable multiplexers behind unit gates 712.0
     - Area by unit of run I
   * - row drain from a row's last position, bench
     - 73120f3
     - signoff bench, mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - Row drain from a row's last position
   * - release FIFO fence and depths, bench and placement, 4 threads
     - 99565f4
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - 22,354.9 with taps and SRAMs (51.59% of the core)
     - Release FIFO order and depth
   * - word gates, placement and three tree stages, 4 and 8 threads
     - 73120f3, 4dfe70e and 99565f4 in a trial tree
     - tree stage before repair
     - -1,385 to -536 (propagated clocks)
     - -
     - -
     - -
     - -
     - 21,598.3 at placement (49.84% of the core)
     - Word gate trials
   * - run K, make signoff from a fresh clone of 44056eb with an empty build folder, 12 threads, with --record; stopped in the ECO stage
     - 44056eb
     - ECO stage, first repair pass (stopped in its third round)
     - -160.4 at placement (ideal clocks); -16.2 after the tree stage; +1.4 after global routing's repair; -58.1 extracted before the ECO stage; -15.1 after the first repair pass's rounds
     - -124.2 after the tree stage; -16,037.5 extracted before the ECO stage
     - +7.8 after the tree stage; +3.4 extracted before the ECO stage
     - 0 (global routing)
     - 0 (router)
     - 22,375.8 at placement (51.64% of the core); 53.37% after the tree stage
     - Run K: make signoff of release 1.1 from a fresh clone of 44056eb
   * - run K2, make signoff at 92b2090 on a copy of run K's build from the routed database on (ECO clock advances), 12 threads, with --record
     - 92b2090
     - signoff command and the project's checks; SIGNOFF PASS; the project's utilization check fails
     - -48.0 after the clock pass; -2.0 after the first repair pass; +5.0 after the second repair pass and at signoff
     - -4,178.4 after the clock pass; 0 at signoff
     - -52.1 after the clock pass; +2.8 after the first repair pass; +5.5 at signoff
     - 0 (global routing)
     - 0 (router after each pass; signoff routing and deck)
     - 23,204.8 with taps and SRAMs (53.5% of the core)
     - Run K: make signoff of release 1.1 from a fresh clone of 44056eb
   * - CI at f918027, beside run K2's ECO stage, at the lowest priority
     - f918027
     - global placement, early sign-off, floorplan check, bench targets; passed in 26 min 58 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run K: make signoff of release 1.1 from a fresh clone of 44056eb
   * - signoff run --release on run K2's build
     - 92b2090 (run K2's clone)
     - release bars; SIGNOFF PASS
     - +5.0 at signoff
     - 0
     - +5.5 at signoff
     - -
     - 0 (deck)
     - -
     - Run K: make signoff of release 1.1 from a fresh clone of 44056eb
   * - run L, make signoff from a fresh clone of 569bdd3 (idle age, reset and timer mends, epoch counts in flops) with an empty build folder, 12 threads, with --record; stopped in global routing
     - 569bdd3
     - tree stage (stopped in global routing)
     - -261.1 at placement (ideal clocks); -74.5 after the tree stage
     - -92,946.8 after the tree stage
     - +4.6 after the tree stage
     - -
     - -
     - 22,918.7 at placement (52.89% of the core); 54.92% after the tree stage
     - Run L: the idle age, reset and timer mends with epoch counts in flops
   * - CI at 858c03a
     - 858c03a
     - global placement; failed in the floorplan check (utilization 52.9%) after 852 s
     - -
     - -
     - -
     - -
     - -
     - 52.9% of the core at global placement
     - Run L: the idle age, reset and timer mends with epoch counts in flops
   * - run M, make signoff from a fresh clone of 4342db7 (idle marks in the way RAM) with an empty build folder, 12 threads, with --record; stopped in global routing
     - 4342db7
     - tree stage (stopped in global routing)
     - -170.2 at placement (ideal clocks); -97.4 after the tree stage
     - -87,637.3 after the tree stage
     - +4.3 after the tree stage
     - -
     - -
     - 22,521.0 at placement (51.97% of the core); 51.96% at global placement
     - Run M: the mends with idle marks in the way RAM
   * - CI at 067a016, beside run M
     - 067a016
     - global placement, early sign-off, floorplan check (utilization 52.0%), bench targets; passed in 986 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run M: the mends with idle marks in the way RAM
   * - run M2, make signoff at cce305a on a copy of run M's build through placement (gate delays measured on the tree), 12 threads, with --record
     - cce305a
     - ECO stage, first repair pass (stopped after 39 minutes without a printed iteration)
     - -40.0 after the tree stage; -66.0 after global routing's repair (25 ps margin); -96.3 extracted before the ECO stage; -124.4 after its clock pass
     - -13,600.7 after the tree stage; -47,252.4 extracted before the ECO stage; -80,369.6 after the clock pass
     - +4.3 after the tree stage; -1.4 extracted before the ECO stage; -50.5 after the clock pass
     - 0 (global routing)
     - 0 (router)
     - 54.01% of the core after the tree stage
     - Run M: the mends with idle marks in the way RAM
   * - CI at 26a2b46, beside run M2's routing, at the lowest priority
     - 26a2b46
     - global placement, early sign-off, floorplan check, bench targets; passed in 1,206 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run M: the mends with idle marks in the way RAM
   * - CI at 6a9e2c1, beside run M3's ECO stage
     - 6a9e2c1
     - global placement, early sign-off, floorplan check, bench targets; passed in 1,022 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run M: the mends with idle marks in the way RAM
   * - run M3, make signoff at 6a9e2c1 on a copy of run M2's build through the routed database (clock pass without a driver copy on a gate's output, timer and frame allocation key advanced), 12 threads, with --record
     - 6a9e2c1
     - make signoff to its end; signoff command SIGNOFF FAIL on clocks (port skew 125.7 ps on 7 of 997 port registers, clock slew 121.4 ps at TT on 17 pins); make handoff failed on the pin table
     - -82.8 after the clock pass; 0.0 on the ECO stage's final extraction; signoff slack check passed
     - -64,142.8 after the clock pass; 0.0 at the end of the stage
     - -57.1 after the clock pass; +5.8 at the end of the stage
     - -
     - 0 (router, each pass); signoff routing and DRC passed
     - 54.2% of the core on the final database
     - Run M: the mends with idle marks in the way RAM
   * - CI at d59d609 (with the timeout_wrap run), after run M3
     - d59d609
     - global placement, early sign-off, floorplan check (utilization 52.0%), bench targets; passed in 1,036 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run M: the mends with idle marks in the way RAM
   * - placement trial, marks from every read with a 2-bit epoch count per set, PLACE_DENSITY 0.50
     - 1b8c0bf
     - global placement, floorplan check failed (52.13%)
     - -136.8
     - -183,168.1
     - -
     - -
     - -
     - 9,715.3 without SRAMs (52.13% of the core)
     - Placement density trial
   * - placement trial, two epoch flags per set, PLACE_DENSITY 0.50
     - 233fbfa
     - global placement, floorplan check failed (52.00%)
     - -116.4
     - -86,508.2
     - -
     - -
     - -
     - 9,661.0 without SRAMs (52.00% of the core)
     - Placement density trial
   * - placement trial, two epoch flags per set, PLACE_DENSITY 0.60
     - 233fbfa
     - global placement, floorplan check passed (51.83%)
     - -75.9
     - -14,217.3
     - -
     - -
     - -
     - 9,583.7 without SRAMs (51.83% of the core)
     - Placement density trial
   * - port skew sharing trial on run M2's tree-stage database, its port skew buffers taken out
     - 7f2dcc1 (flow), cce305a (database)
     - port skew step only (STA session of its own)
     - -
     - -
     - -
     - -
     - -
     - 581 port skew buffers against 2,468
     - Port skew sharing trial
   * - CI at 4381285 (marks from every read, PLACE_DENSITY 0.60), beside run N's tree stage
     - 4381285
     - global placement, early sign-off, floorplan check (utilization 51.8%), bench targets; passed in 1,166 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Placement density trial
   * - run N, make signoff FLOW_THREADS=12 --record from an empty build folder at 7f2dcc1, on at f666939 from the tree stage and at 251d44a from the ECO stage (marks from every read, PLACE_DENSITY 0.60, shared port skew chains)
     - 251d44a
     - make signoff to its end; signoff command SIGNOFF FAIL on clocks (port skew 96.4 ps at SS on 143 of 996 port registers, clock slew 91.3 ps at TT on 5 pins); make handoff failed on the pin table
     - +0.2 after the tree stage; -15.6 on the routed database; +3.1 at the end of the ECO stage; signoff slack check passed
     - 0.0 at the end of the ECO stage
     - +4.8 at the end of the ECO stage
     - 0
     - 0 (router); signoff routing and DRC passed
     - 10,349.1 without SRAMs, 53.59% of the core on the final database
     - Run N
   * - CI at a3c6b3d (run N's records, the flags fault), after run N
     - a3c6b3d
     - global placement, early sign-off, floorplan check (utilization 51.8%), bench targets; passed in 1,417 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run N
   * - CI at 66a59e7 (design review R39 listed), the last before the session's end
     - 66a59e7
     - global placement, early sign-off, floorplan check (utilization 51.8%), bench targets; passed in 1,541 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run N
   * - hold trim trials on run N's global routing (25 and 30 ps, routed again, resize-only setup repair)
     - d952367
     - global routing, in sessions of their own
     - -23.0 after the trim at 25 ps and the route; +1.2 after the repair
     - -
     - -14.9
     - 0
     - -
     - 105.1 um2 of hold buffers out at 25 ps, 67.4 um2 at 30 ps
     - Run P
   * - CI at 0a098d3 (walk done's own mark, walker_mark, the flow changes of run P), beside run P
     - 0a098d3
     - global placement, early sign-off, floorplan check, bench targets; passed in 1,855 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run P
   * - run P, make signoff FLOW_THREADS=12 --record from an empty build folder at e1b9d89, at c681f8d from placement and at d952367 from global routing's hook (hold trim after global routing, port skew chains in the ECO stage, no clock advances)
     - d952367
     - make signoff to its end; signoff command SIGNOFF PASS (28 checks); make handoff failed on the pin table
     - -16.5 after the tree stage; -11.3 on the routed database; +5.3 at the end of the ECO stage and in the signoff command
     - 0.0 at the end of the ECO stage
     - +5.1 at the end of the ECO stage and in the signoff command
     - 0
     - 0 (router); signoff routing and DRC passed
     - 10,429.0 with taps, without SRAMs, 53.78% of the core on the final database
     - Run P
   * - CI at d952367 (the hold trim at 25 ps), beside run P's ECO stage
     - d952367
     - global placement, early sign-off, floorplan check, bench targets; passed in 1,387 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run P
   * - tree stage trial from run P's placement with HOLD_SLACK_MARGIN 5
     - d952367
     - tree stage and global routing, stages run on their own
     - -16.5 after the tree stage; +0.2 after global routing's trim and repair
     - -86.4 after the tree stage
     - +2.0 after the tree stage; -37.0 after global routing's trim and route
     - 0
     - -
     - 10,299.7 with taps, without SRAMs, 53.48% of the core after the tree stage (run P 53.67%), 3,816 hold buffers against 4,938; 10,330.9 and 53.55% after global routing (run P 53.76%)
     - Run P
   * - CI at 384047c (run P's records), the last before the session's end
     - 384047c
     - global placement, early sign-off, floorplan check, bench targets; passed in 1,205 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run P
   * - CI at e57d512 (hold margin 0 ps, port skew target 40 ps), beside run R's tree stage and global routing
     - e57d512
     - global placement, early sign-off, floorplan check, bench targets; passed in 1,430 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run R
   * - run R, make signoff FLOW_THREADS=12 --record at e57d512 from run P's placement (HOLD_SLACK_MARGIN 0, PORT_SKEW_TARGET 40)
     - e57d512
     - make signoff to its end; signoff command SIGNOFF PASS (28 checks)
     - -14.0 after the tree stage; -22.2 on the routed database; +5.1 at the end of the ECO stage and in the signoff command
     - 0.0 at the end of the ECO stage
     - +3.8 at the end of the ECO stage; +4.9 in the signoff command
     - 0
     - 0 (router); signoff routing and DRC passed
     - 10,237.3 after the tree stage (53.33%), 10,286.0 after global routing (53.45%), 10,341.4 with taps, without SRAMs, 53.57% of the core on the final database
     - Run R
   * - run R2, make signoff FLOW_THREADS=12 --record at 5980092 (brought to afe2f8e after the pass's session) on run R's flow results: hold buffer resizing after the ECO stage
     - afe2f8e
     - make signoff to its end; signoff command SIGNOFF PASS (28 checks); make handoff passed
     - +5.3 after the resizing pass's routing and in the signoff command
     - 0.0
     - +3.9 after the resizing pass's routing and in the signoff command
     - 0
     - 0 (router); signoff routing and DRC passed
     - 10,273.0 with taps, without SRAMs, 53.42% of the core on the final database (3,711 hold buffers resized, 68.4 um2 saved)
     - Run R
   * - CI at afe2f8e (the hold resizing pass), beside run R2's signoff command at a lower scheduling priority
     - afe2f8e
     - global placement, early sign-off, floorplan check, bench targets; passed in 2,085 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run R
   * - CI at 6de8a89 (the directed run bar_clean and the bar fault), with the machine to itself
     - 6de8a89
     - global placement, early sign-off, floorplan check, bench targets (make directed with 14 runs, make directed-selftest with 11 faults); passed in 2,110 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - run S, make signoff FLOW_THREADS=12 --record from an empty build folder at c4b5246 (the mend for review R40), brought to 962451b, c821ce7 and d6ecab3 during the run, and started again in its build folder for the repair pass after hold buffer resizing
     - d6ecab3
     - make signoff through the signoff command; signoff command SIGNOFF FAIL on clocks alone (port skew 90.5 ps at SS, clock slew 69.6 ps at TT), 27 checks passed; make handoff failed on the pin table, interface slack passed
     - +5.2 after the repair pass's routing and in the signoff command
     - 0.0
     - +3.4 after the repair pass's routing, +5.0 in the signoff command at FF
     - 0
     - 0 (router); signoff routing and DRC passed
     - 10,321.5 with taps, without SRAMs, 53.53% of the core on the final database (3,856 hold buffers and 1,016 other cells resized, 112.8 um2 saved)
     - Run S
   * - CI at 962451b (the R40 mend, its directed runs, area recovery), beside run S
     - 962451b
     - failed in the floorplan check alone: utilization 52.2% at global placement against 52%
     - -
     - -
     - -
     - -
     - -
     - -
     - Run S
   * - CI at c821ce7 (the floorplan check reports items listed in signoff/pending as open), beside run S
     - c821ce7
     - global placement, early sign-off, floorplan check (utilization open, listed), bench targets (make directed with 16 runs, make directed-selftest with 12 faults); passed in 3,609 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run S
   * - CI at d6ecab3 (the repair pass after hold buffer resizing), beside run S's signoff command and checks
     - d6ecab3
     - global placement, early sign-off, floorplan check (utilization open, listed), bench targets; passed in 4,327 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Run S
