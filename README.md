# reorder_engine

The receive reorder engine of a tri-band Wi-Fi 7 access-point SoC. It takes MPDU descriptors from the three RX MACs,
puts each flow's frames back in sequence order, and hands in-order descriptors to the host DMA. Window state lives in
a hashed 4-way set-associative cache of 256 contexts, backed by host memory over AXI4, and out-of-order frames wait in
sixteen slot banks behind a crossbar. It is one flat block in ASAP7 at 900 MHz (core) and 400 MHz (fabric), with
about 61,000 cells and 23 SRAMs. The design is described in the specification (Reorder engine specification) and
its ports in the interface document (Reorder engine interface).

![routed layout](runs/images/final.png)

The picture is run K2's routed layout (`make layout-image`, release 1.1's RTL at 92b2090). The placed cells by unit are in
[runs/images/place.png](runs/images/place.png), made from run K's placed database (`3_place.odb`, release 1.1's RTL
at 44056eb) by `flow/place_image.tcl`, which `make place-image` runs on a built tree. The pipeline is green, the miss, park, flush and
frame tables yellow, the links cyan, the release engine magenta, the crossbar red, spill dark green, AXI purple, and the
AHB bridge, CSR and timer blue, with the SRAMs hatched. Synthesis keeps only register names, so each gate is shown in
the unit of most of its neighbours.

The RTL was frozen at commit 0a8e5d8, and each later change and its reason is a row of the specification's
RTL-freeze table. Since run B's layout (at commit b25fdc7) the RTL has gained the row drain, which carries hits that
arrive out of order at one a cycle (review finding R23), the hold command for changing the block-ack agreement of a
cached key (R22), and the fixes of the row drain's own review (R28 to R34). Runs C to H took that RTL through the
flow's closure work, each recorded in runs/. Run I is `make signoff FLOW_THREADS=12` in a fresh clone of commit
626d391, whose ECO stage makes no pin swaps in its setup repair (run record "Run I"). The die is fixed at 190.08 by
237.6 um (45,163 um2). Run I's signoff command gave SIGNOFF PASS, with setup at SS met by 6.2 ps and hold at FF by
5.4 ps. The project's utilization check fails at 53.8% against 52%, so `make signoff` ends with a failure and the
design is **not signed off** as a whole (What is open, below). `make signoff` ran again at a74dda2 and at 36b42df on
run I's build, the second time with the ECO stage run again from run I's routed database, and gave run I's figures
(run record "Run I").

Since release 1.0 the RTL has gained the row drain from a row's last position, which carries swapped pairs from an
odd start at one a cycle (review finding R33 and the limits' ten goals for it), and an eviction fence in the release
FIFO, which orders a key's record write-back after the releases taken before it and let the FIFO shrink from 16 and 8
entries to 12 and 7. Run K took this RTL from a fresh clone of 44056eb with an empty build folder to the ECO stage,
whose resize-only repair stopped at -15.1 ps because the park queue's current pointer was clocked 163.6 ps after the
link registers that it steers. Commit 92b2090 lets the ECO stage advance such registers' clocks, and run K2, `make
signoff` at 92b2090 on a copy of run K's build from the routed database on, gave SIGNOFF PASS with setup met by 5.0
ps and hold by 5.5 ps (run record "Run K"). Utilization is 53.5%, still above 52% (Release 1.1, below).

Since release 1.1 (1eb7a32) the RTL mends four faults against the specification (Since release 1.1, below): idle
ages of 4,096 ticks and more, which had been taken modulo 4,096 and, while the links kept the arbiter busy, modulo
32,768, reorder timeouts that could come up to a tick early, port flops that fell a cycle after the specification's
second core edge of a core reset, and due reorder timeouts of locked keys, which were granted at every tick ahead of
the park replays that end the locks and could hang the engine (review finding R40, c4b5246). Run S, `make signoff`
from an empty build folder at c4b5246 brought to d6ecab3 before the flow's last stages (run record "Run S", picture
runs/images/final_s.png), laid out the present RTL. Its final database reads 53.53% of the core, below release 1.1's
53.55% (run K2) though above the 52% target, with setup met by 5.2 ps and hold by 3.4 ps on the flow's extracted
parasitics, but its signoff command gave **SIGNOFF FAIL** on its clocks check: 122 of 990 `core_clk` port registers
lie up to 90.5 ps from the mean clock arrival at SS (limit 55.6 ps), late registers that the tree stage's port skew
step left at up to +84.8 ps, and 4 register clock pins have 69.6 ps of slew at TT (limit 60 ps). Its other 27 checks
passed, setup at SS by 5.2 ps and hold at FF by 5.0 ps among them, so the present RTL is **not signed off**. Run R2
(run record "Run R") laid out the RTL before the R40 mend with SIGNOFF PASS at 53.42%. The clock tree figures are run R2's, and those of the targets table run S's where a
row names it, else run R2's or release 1.1's (run K2).

## Targets and results

These sources stand behind the figures, and the table names one for each row.

- Run S of the run record "Run S": `make signoff FLOW_THREADS=12` from an empty build folder at c4b5246, brought to
  d6ecab3 during the run, for the present RTL with the R40 mend. Its signoff command gave SIGNOFF FAIL on the clocks
  check alone.
- Run K2 of the run record "Run K": `make signoff FLOW_THREADS=12` at commit 92b2090 on a copy of run K's build (a
  fresh clone of 44056eb, empty build folder) from the routed database on, for release 1.1's RTL. Its figures replace
  run I's where the table names it. Timing, power and IR drop are read as for run I.

- Run I of the run record "Run I": `make signoff` in a fresh clone of commit 626d391 on 12 threads. Timing is from
  the signoff command, with extracted parasitics, 5% OCV and the specification's uncertainty; setup is at SS and hold
  at FF. Power is at TT with the platform's typical-only SRAM views and 1.5 mW per SRAM, so power and IR drop are
  estimates. The bench, mutant and coverage figures are those that run I's signoff command gave.
- Runs H and H3 of the run record "Run H", and run F, for the setup figures before the last ECO change.
- `make signoff` at a74dda2 and at 36b42df on run I's build, for the same figures at the later commits, and the bank
  latency benches (`make bank-latency` at 8680dfe, `make bank-latency-requesters` at 118b36d).
- `make bench` at c03cf63 (the signoff command's bench, mutants and coverage, and the project's bench targets) for
  the swapped pairs from an odd start and the release FIFO, and `make place-full FLOW_THREADS=4` at 99565f4 for its
  placement (run records "Row drain from a row's last position" and "Release FIFO order and depth").
- Earlier runs (B to H) are in runs/index.rst and their records.

The worst setup path at SS and hold path at FF of run R2 are in runs/run_r2_worst_paths.txt, run P's in
runs/run_p_worst_paths.txt, run K2's in
runs/run_k2_worst_paths.txt, and run I's in
runs/run_i_worst_paths.txt, written by `scripts/worst_paths.py` (`make worst-paths` after a signoff run, which `make
signoff` runs).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Hits accepted per cycle | at least 1.0 | 1.00 | run K2 signoff bench, workload | met |
| Hits released per cycle | at least 1.0 | 1.00 | run K2 signoff bench, workload | met |
| Hits in swapped pairs (SN 1, 0, 3, 2 ...), accepted and released | at least 1.0 each | 1.00 and 1.00 (0.10 before the row drain) | run K2 signoff bench, workload | met |
| Swapped pairs from an odd start (2, 1, 4, 3 ...): one link in windows of 64, 256 and 1,024, three links in mixed windows and in windows of 64, accepted and released | at least 1.0 each (ten goals) | 1.00 in all ten (0.61 on one link in windows of 256 and 1,024 at release 1.0) | run K2 signoff bench, swapped_link | met |
| Bank read latency, all 16 banks | at most 6, all equal | 5 cycles from grant to the requester's register for every read of every bank: 5,936 reads in the crossbar's own bench, and 18,683 drain, 4,947 walker and 76 eviction reads at the release engine over 22 runs of the top-level bench; 14 cycles at the release port in the signoff bench's bank_latency run | make bank-latency at 8680dfe, make bank-latency-requesters at 118b36d, run I signoff bench | met |
| Setup, func, SS | no negative slack | run S: +5.2 ps; run R2 (RTL before the R40 mend): +5.3 ps (`engine.pipeline.s4_slot[3]` to `engine.frames.stamp[5][2]`); release 1.1 (run K2) +5.0 ps; release 1.0 (run I) +6.2 ps | run S signoff; run R2 signoff; run K2 signoff | met |
| Setup, shift, SS | no negative slack | run S: +560.7 ps; run R2 +562.2 ps; run K2 +821.5 ps | run S signoff; run R2 signoff; run K2 signoff | met |
| Hold, func and shift, FF | no negative slack | run S: +5.0 ps (+17.7 ps at SS, +10.4 ps at TT); run R2: +3.9 ps (`engine.pipeline.bitmap5[45]` to the bitmap RAM's `wdata_in[20]`; +17.7 ps at SS, +11.0 ps at TT); run K2 +5.5 ps | run R2 signoff; run K2 signoff | met |
| Port budgets and skew at port registers | 5% of the period (55.6 ps) | run S: 90.5 ps at SS on 122 of 990 core port registers (`releases.release_unit.head_entry[89]` the worst), 79.7 ps at TT, 74.1 ps at FF; run R2 (RTL before the R40 mend): 48.2 ps at SS on the worst of 997 core port registers, 36.9 ps at TT, 30.5 ps at FF; fabric 19.6 ps at SS (limit 125 ps); run K2 43.1 ps at SS | run S signoff; run R2 signoff; run K2 signoff | missed in run S, met in run R2 |
| Clock slew | 60 ps at TT | run S: 69.6 ps on 4 of 11,031 register clock pins (`timer.now[0]`); run R2: 38.6 ps on the worst of 10,993 register clock pins (`engine.pipeline.row_first[6]`); run K2 54.5 ps | run S signoff; run R2 signoff; run K2 signoff | missed in run S, met in run R2 |
| Slew, capacitance, fanout | Liberty's and the SDC's | no miss (run R2: worst slew 307.3 ps against 320) | run R2 signoff | met |
| Utilization | 52% on the routed database | run S: 53.53% of the core (23,195.9 um2 with taps and SRAMs), below release 1.1's 53.55%; at global placement 52.2%; run R2 (RTL before the R40 mend): 53.42% of the core (cells 10,273.0 um2 with taps, SRAMs 12,874.4 um2), below release 1.1's 53.55% (run K2, 53.5% by check-layout); at placement 51.95%; run P 53.78% | run R2 check-layout (53.4%) and final database; run K2 check-layout | open, listed |
| Outline | 4 wide by 5 high, fixed at freeze | 190.08 by 237.6 um, 45,163 um2, width to height 0.800 | run K2 check-layout | met |
| SLVT share | at most 35% of cells | run S: 12.2% (8,807 of 72,430); run R2: 11.7% (8,430 of 71,837); run K2 12.3% (8,922 of 72,629) | run S check-layout; run R2 check-layout; run K2 check-layout | met |
| Signals on M1 to M7 | none above M7 | none; M8 and M9 carry power only | run K2 check-layout, signoff routing | met |
| Pin sides | links west, release and AXI east, AHB and test north | no pin off its edge (west 294, east 500, north 109) | run K2 check-layout | met |
| Idle over full-load cell power | at most 15% | run S: 4.7% (1.044 of 22.437 mW); run R2: 4.6% (1.023 of 22.044 mW); run K2 4.5% | run S power-ratio; run R2 power-ratio; run K2 power-ratio | met |
| Static IR drop per rail | at most 3% | run S: 2.75% (19.2 mV); run R2: VDD 2.73% (19.1 mV), VSS 2.35% (16.4 mV) | run S signoff ir; run R2 signoff ir | met |
| Cells | planned 50,000, ceiling 100,000 | run S: 63,122 synthesized, 72,430 placed; run R2: 62,609 synthesized, 71,837 in the final database (check-layout's count); run K2 61,147 and 72,629 | run S signoff; run R2 signoff, check-layout; run K2 signoff | met |
| Routing and DRC | no fault | run R2: router 0 after each ECO pass and after the hold resizing pass, signoff routing and deck 0; run K2 likewise | run R2 signoff routing, drc; run K2 | met |
| LVS | pins and ports on their nets | passes (run R2 and run K2) | run R2 signoff lvs; run K2 | met |
| Netlist against RTL | proved or simulated equal | passes | run K2 signoff rtl | met |
| Netlist against synthesis, gate simulation | equal, bench passes | both pass | run K2 signoff equiv, gatesim | met |
| Crossings | every crossing has its scheme | all listed, none unlisted | run K2 signoff crossings | met |
| Scan shift through all chains | every chain returns the pattern | run S: 11,031 scan flops on 8 chains, every chain returned its pattern; run R2: 10,993 scan flops on 8 chains, every chain returned its pattern; run K2 10,815 | run S scan-shift; run R2 scan-shift; run K2 scan-shift | met |
| No control output unknown after reset | none | none, with the release port ready and not ready (runs S, R2 and K2) | run S reset-xcheck; run R2 reset-xcheck; run K2 reset-xcheck | met |
| Mutants caught | 85% of 30, 70% of 20 | run S: 96.7% and 85.0% (by design.json's runs alone 93.3% and 80.0%); run R2: 96.7% and 85.0% (by design.json's runs alone 93.3% and 80.0%); run K2 100% and 90% | run S signoff mutants; run R2 signoff mutants; run K2 signoff mutants | met |
| Coverage | 90% of lines and branches | run S: passed (by design.json's runs alone 97.8% of lines, 95.6% of branches); run R2: 99.1% of lines, 98.2% of branches; run K2 99.3% and 98.5% | run S signoff coverage; run R2 signoff coverage | met |
| Sign-off, both modes at every corner | SIGNOFF PASS | run S: **SIGNOFF FAIL** on the clocks check alone (port skew and clock slew above), 27 checks passed; run R2 (RTL before the R40 mend): SIGNOFF PASS, every check passing, the record check renewed (`--record`); run K2 likewise for release 1.1's RTL | run S signoff; run R2 signoff; run K2 signoff | missed in run S, met in run R2 |

## Clock tree

`make clock-figures` measures the tree of the routed database at SS and FF, one openroad session a corner on the
routed SPEF in `func` mode, and takes the clock network's share of power from the signoff power runs at TT (workload
and idle activity). `make signoff` runs it after the layout. Run R2 gave these figures (run K2's, for release 1.1,
are in the run record "Run K"):

| Figure, `core_clk` | SS | FF |
|---|---|---|
| Insertion delay at registers, min, mean, max | 187.9, 376.1, 543.0 ps | 116.4, 229.5, 330.4 ps |
| Insertion delay at the 30 SRAM clock pins, min, mean, max | 256.7, 348.6, 468.7 ps | 153.3, 214.9, 300.1 ps |
| Skew over all 10,894 registers | 355.1 ps | 214.0 ps |
| Skew over the 997 port registers | 92.6 ps | 53.1 ps |
| Port register farthest from the mean (limit 55.6 ps) | 48.2 ps | 30.5 ps |

| Activity | Clock network | Share of total | Share of standard-cell power |
|---|---|---|---|
| Full load | 7.966 mW | 8.5% of 93.409 mW | 36.1% of 22.044 mW |
| Idle | 0.738 mW | 1.9% of 38.633 mW | 72.1% of 1.023 mW |

The tree has 1,875 buffers, 72 clock gates and 19 levels. The tree is built without latency balancing, so the skew over all registers is large. Registers on the ungated tree
are clocked well ahead of the gated branches, and hold repair and the port skew step work on the paths and port
registers that this affects (Reorder engine specification, Floorplan and clocking).

The script fails on a report section that is missing or a line it cannot parse. Its self-test (`make
clock-figures-selftest`) gave it run B's placed database, which has no clock tree, and it failed with `FAIL
clock-figures slow: core_clk reaches its registers through no buffer, so the database has no clock tree`. It also
failed an unparsed line, a missing section and the two power reports given the wrong way round.

## Use

    make bench            # signoff run --only lock,design,bench,mutants,coverage, and the bench targets below
    make bench-miss-range # the bench's miss run with MISS_ENTRIES at 8 and at 32 (build/miss_range)
    make bank-latency     # the crossbar's own bench, every bank read timed at the requester (build/bank_latency)
    make bank-latency-requesters # the top-level bench with a monitor in the release engine, by requester
    make release-depth    # agreement, workload and soak at 8, 11 and 12 direct release FIFO entries
    make next-row         # the top-level bench with the next-row monitor bound into the pipeline
    make bench-seeds      # every run of the bench with seeds 1 to 30
    make directed         # directed runs: idle ages, fill victims, reorder timers, ports in core reset, BAR write-back,
                          # timeouts of locked keys
    make directed-selftest # the directed runs on copies of the RTL with each of their faults planted back
    make ci               # what CI runs: bench, flow through global placement, early sign-off, floorplan check
    make layout           # the flow to GDS, through the ECO stage, hold resizing and a repair pass (build/flow/results/asap7/reorder_engine/eco)
    make hold-resize      # hold buffer resizing and area recovery on the ECO stage's result (part of make layout)
    make final-repair     # a repair pass on the resizing pass's routed result (part of make layout)
    make handoff          # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, checked (build/handoff)
    make signoff          # layout, hand-off, the signoff command, idle power and the project's own checks
    make clock-figures    # clock tree figures at SS and FF and the clock's share of power (after make signoff)
    make place-image      # placement picture by unit (runs/images/place.png)
    make model            # the two Murphi protocol models (outside CI)

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. Build output goes to `build/`. CI
stops at global placement, and the floorplan check and its self-test read that database, as the early sign-off does.
The bench runs beside the flow, and the three checks of the placed database run side by side. `.ci/run` on a fresh
clone of commit d78d13e, with the bank latency benches, took 11 min 30 s with the machine to itself, and at a74dda2
11 min 48 s beside `make signoff` on run I's build; at
af4236b it took 10 min 0 s with the machine to itself, at 6d6d57f 10 min 30 s beside the release run on
run I's build, and at 626d391 22 min 2 s at the lowest scheduling priority beside run I's routing on 12 threads. The
flow's path sets that time, because the bench (mostly its mutants) ends first. At 8e6c43a, with `make bench-seeds` in the bench, it took 18 min 44 s with the machine to itself. The bench's CI set is the full one,
since no run repeats another in full, and mutants and coverage stay. Legal placement and the supply of every cell are
checked after detailed placement, in `make layout`, and no longer in CI. The times per step and what the floorplan
check no longer sees are in the run record "CI at global placement". `make signoff` took 4 h 23 min on 12 threads in
run I (2 h 15 min to the routed database, 3 h 26 min to the GDS, then about an hour for the hand-off views, the
signoff command, idle power and the project's checks) and runs outside CI. Its ECO stage, a clock pass and up to three
repair passes, took 57 minutes of that, of which the two repair passes that found nothing to do took a few minutes
each. `make signoff` keeps going after a failed step and fails at the end if any step failed.

Tools the project needs, all installed on the machine: the `signoff` command (the project's sign-off, which the
project neither wraps nor tests), OpenROAD-flow-scripts with its asap7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and rumur for `make model`.

The project's own checks beside the signoff command, each with a self-test on planted faults: a scan shift
simulation through all eight chains of the final netlist (`make scan-shift`), a four-state reset simulation of the
final netlist in Icarus (`make reset-xcheck`), the routed database held to the outline, utilization, SLVT share, pin
sides and signal layers (`make check-layout`), the idle to full-load power ratio from two signoff power runs
(`make power-ratio`), and the bank read latency at the requester from the crossbar's own bench and from the top-level
bench with a monitor bound into the release engine (`make bank-latency` and `make bank-latency-requesters`, which
`make bench` also runs). The monitor's build is the project's own and not the signoff command's bench, which may not
reach inside the design.

## What is open

- The layout of the present RTL reads 53.53% of the core in run S (23,195.9 um2 with taps and SRAMs), below release
  1.1's 53.55% (run K2, 23,204.8 um2), which the mends may not worsen, but not the 52% target (the utilization item
  below). The mend for R40 grew synthesis by 72.6 um2 and placement by 96.1 um2 against 5a24b8d's RTL (52.17% of the
  core against 51.95%), of which its 38 flops and their logic account for about 18 um2, and would have left the
  final database near 53.6%. The hold resizing pass now also recovers area, and in run S it took 74.6 um2 off the
  hold buffers and 38.2 um2 off 1,016 other cells (run record "Run S"). Run R2 read 53.42% for the RTL before the
  mend.
- A mutant of the frame groups' epoch count (bit 0 of `epochs_after` in rtl/reorder_pkg.sv stuck at 0) survived the
  signoff command's mutant check in run M3, whose runs are the locked testbench's, and that bench never holds a
  reorder timer past 4,096 ticks. The directed runs timeout_enable, timeout_window and timeout_wrap fail on it, and
  `make directed-selftest` plants it as its epoch fault (passed at 28f2e04), but the signoff command's count does not
  see them. The draw of CI at 4381285 also left alive a mutant of the sets' epoch flags (the epoch condition in
  rtl/context_pipeline.sv stuck at 1, so that the flags advance in every cycle). The directed runs idle_age,
  idle_wrap, starve_unread and starve_shared fail on it, and `make directed-selftest` plants it as its flags fault.
- Review finding R40 is mended (Since release 1.1, below), and the directed runs timeout_lock and
  timeout_lock_random fail without the mend. Their bounds leave little room in places. In timeout_lock's plain
  course the timeout flush must come within `REORDER_TIMEOUT` + 1 ticks and 64 cycles of the key's release of SN 3,
  and came 57 to 61 cycles after it, so with timeouts of 2 to 4 ticks the margin is 6 to 10 cycles. The random run
  checks each key's releases against every order that the window rules allow, but a timeout flush there has no bound
  of its own beyond the end of the run, its keys send on one home link at a time, and it finds the old hang only in
  its short-timeout sub-runs (5 of 6), none of the four with timeouts of 100 to 124 ticks. The effect of the timeouts of locked keys on link throughput was not
  measured apart from the signoff command's throughput goals, which run R2 and run S both meet.
- The signoff command's mutant draw in runs P, R and R2 left alive, besides the epoch count and the sets' epoch flags
  (above), `engine.misses.rst_n` stuck at 1 in the miss table's state reset (rtl/miss_table.sv) and bit 15 of the
  spill ring's next pointer inverted (rtl/spill_engine.sv, which only a ring wrap past 32,768 entries would show). No
  test aimed at either has been written yet.
- The data window move's half of L4's start-moved term (rtl/context_pipeline.sv), which marks the context dirty and
  restarts its frame group's timer, has no run of its own; bar_clean fails on the term with its data-move and BAR-move
  terms joined by AND through the BAR's half. By our reading no output shows the data half alone. A move with nothing
  held has no frame group whose timer could restart, and it holds its descriptor, so the eviction writes the record
  back for that frame anyway and every later release of it marks the context dirty. A move over held frames locks its
  key for a flush whose walk done marks the context dirty and restarts or frees the group's timer, and a timeout that
  reaches L4 meanwhile finds the key locked and does nothing.
- No directed run puts a write in flight to a context in the cycles between a read that finds it 4,096 ticks idle and
  that read's mark write, so the mark's rule for ways that a write in flight names is exercised only by the locked
  testbench's runs, if at all. The walk done's own mark is checked by walker_mark, which reads the way RAM word
  through a hierarchical path. Its operation ahead of the walk done is the hold command's eviction of the locked key,
  and which sub-cases put it one or two cycles ahead depends on the phase of the core and fabric clocks after the
  run's earlier sub-cases, so a change there could leave the own fault uncaught while `make directed` still passes
  (`make directed-selftest` would show it). Its sub-cases in which the walk done must set the mark itself need the
  walk done's L2 at 4,096 or 4,097 ticks, so a flush one cycle shorter shows as a failed sub-case rather than as a
  missing mark. The restart of a set's epoch flags one cycle after its read's L5, and its delay to the next edge
  when the pipeline's gate shuts, rest on the reasoning in rtl/context_pipeline.sv and on the runs that pass, not on
  a run aimed at them. The directed runs allow 64 cycles for the pipeline beyond a tick bound, where about 26 were
  seen, so a fault that adds less than about 38 cycles of latency passes them.
- The present RTL is not signed off. Run S's signoff command gave SIGNOFF FAIL on its clocks check alone (port skew
  90.5 ps at SS on 122 late port registers of the release engine's FIFO head and others, limit 55.6 ps, and 69.6 ps
  of clock slew at TT on four pins, `timer.now[0]` the worst, limit 60 ps). The tree stage's port skew step left the
  late registers at up to +84.8 ps, where run R's had kept them within +40.3 ps, and the ECO stage's clock pass only
  delays early registers. Closing it needs the ECO stage to advance those registers' clocks (`ECO_CLOCK_ADVANCE`) or
  move them to earlier branches, which means running the ECO stage and everything after it again (about three
  hours), and was not started. Run R2's signoff command gave SIGNOFF PASS on the RTL before the R40 mend and run K2's
  on release 1.1's. The project's utilization check also fails at 52% (the next item), so `make signoff` ends with a
  failure.
- The utilization is 53.53% of the core on run S's final database (23,195.9 um2 with taps and SRAMs, read by
  `scripts/used_area.tcl`; run R2's was 53.42% before the R40 mend, run K2's 53.5%, run I's 53.8%), against 52%. At
  global placement the present RTL reads 52.2%, so the floorplan check in CI reports its utilization item as open,
  since signoff/pending lists it, and passes; before the mend it read 51.95% and passed that item. In run K the placement's timing-driven buffers took 1.61%
  of the core, spread over 4,581 nets with one or two on most, the hold buffers 0.67% after the tree stage (0.76% in
  run K2's final database) and the port skew buffers 0.22% (run record "Run K"). On run I's routed database the cells
  were 23.5%, taps 0.5% and macros 29.7% of the core.
  The row drain and the hold command added about 6,500 cells after the outline was frozen, and after the tree stage
  the cells split into synthesized logic 20.11% of the core, the placement's slew and capacitance buffers 1.62%, the
  clock tree 0.75%, hold buffers 0.63%, and taps and SRAMs 30.24% (run F, whose tree stage run H repeats but for the
  forwarding select's advance and 58 more port skew buffers). Leaving out the tree's dummy loads took 0.34% off since
  run E, and keeping none of the placement's early buffers (`GPL_KEEP_OVERFLOW=0`) left 1,279 real slew misses and
  52.73% at placement. ABC's area script saved 8 um2 at synthesis, but its smaller cells needed 221 um2 more slew
  buffers, for 52.45% at placement against 51.94% (run record "Area mapping trial"). Reaching 52% needs about 660 um2
  less than run S's layout, and with three attempts missed the item stays listed. Closing it needs less logic in the
  RTL. It is listed in `signoff/pending` as the layout check's own row, and `make signoff` fails at its end on that
  check. Since then the release FIFO's resize took placement from 51.94% to 51.59% (run I's RTL against 99565f4's),
  against 52.14% with the row drain from a row's last position alone, and the area by unit of run I (run record
  "Area by unit of run I") puts 712 um2 into enable multiplexers behind the unit clock gates. Word gates in their
  place gave 49.84% at placement, but the tree stage could not yet place them: their enables, many of them L4's
  late decisions, missed setup at the gates, and with only the 56 of 264 word gates whose enables had 250 ps of
  slack at placement (50.38% at placement) the tree stage ended at -130.9 ps after repair, against run I's -0.6 ps
  (run record "Word gate trials"). They are not on main.
- Run S is one `make signoff` from an empty build folder, started at c4b5246, but its clone was brought forward
  during the run and one stage was added. It took 962451b (area recovery in the resizing pass) during global
  routing, c821ce7 during the ECO stage, and d6ecab3 after its resizing pass had left -0.4 ps of setup. That run was
  stopped in the finish, and `make signoff` was started again in the same build folder, where every stage before
  the new repair pass was kept. No input of a stage changed between c4b5246 and d6ecab3 before that stage ran, so
  `make signoff FLOW_THREADS=12` from an empty build folder at d6ecab3 should give run S's database, but that has not
  been run as one command (about five hours on 12 threads).
- The integration notes still give run I's figures (release 1.0). The hand-off views of runs K2, P, R2 and S are in
  their build folders, and their figures have not been carried into the notes, except the pin table, which the notes
  include from `doc/pins.rst` and which now holds run S's order (run S's views also passed the interface slack
  comparison, `rel_ready`'s input setup 24.2 ps apart). Runs R and R2 keep run P's placement, so their `make handoff` found the committed pin
  and SRAM tables equal and passed. The interface slack comparison (`make interface-slack`), which `make handoff` runs,
  passed on run R2's views with all 16 figures within their expected agreement (`rel_ready`'s input setup 27.2 ps
  apart between the SS model and the flat block).
- The timing of L4's overlay select with the next-row flag (review finding R38) is met in run K2 as part of every
  path at SS (+5.0 ps at worst); no path of its own was reported.
- The eviction fence is needed by no run of the bench at the default 12 direct entries, so signoff mutants of its
  logic would likely survive. `make release-depth-selftest` is its check: without the fence, agreement with seed 21
  at 8 entries fails on a record write ahead of a release. An earlier form of the fence hung soak with seed 27, which
  only `make bench-seeds` showed.
- At 11 direct entries (not the chosen 12), soak with seed 12 fails "fill into a full set evicted '{}'": four
  idle-sweep evictions still waited for room in a full spill ring, which shows on no port, when the bench's quiet
  wait ended, and the fill's eviction came about 450 cycles later. This is the bench's expectation, not a design
  fault (run record "Release FIFO order and depth").
- The next-row monitor catches the next-row match fault (M9) only in seeded soak runs (8, 36 and 38 at c03cf63), and
  which seeds do depends on the RTL's timing; `make next-row-selftest` fails when none does.
- The pipeline model does not reach a replay from a miss entry's list meeting a pending drain read (rule 10's own
  example takes six descriptors), and with rows of two positions it writes whole rows, so the masked next-row write
  of the 64-bit rows is not proved there. A replay from a flush entry's list meeting a pending drain read is reached
  (a cover point of the pipeline run at 79c3074).
- By design.json's twelve runs coverage is 97.7% of lines and 95.3% of branches at c03cf63 (98.0% and 95.9% at
  release 1.0), after the review regression run moved to the extra runs to make room for swapped_link.
- `make model` as a whole ran past its time limit on a loaded machine: the messages model needs more than 300 s on
  two or three threads (555 s on two). The pipeline model and every fault run pass.
- Coarse clock gates at the clock entry, as the plan asks, cost far more setup slack than they save
  (run record "Clock tree trials on one placed database"). The gates stay beside their registers, and the ungated tree
  reaches all of them.
- The Liberty models are nominal, because `write_timing_model` leaves out the 5% OCV, and give each output only its
  longest path. Against the flat block at SS they are optimistic by up to 32.2 ps at the inputs and 26.1 ps for output
  hold (run record "Hand-off views of run B"), so the integration notes ask the chip for 40 ps of margin there.
- Three mutants of the signoff draw at 4f8f3c1 survive (the first three below), and the draw at 9674c45 had the
  fourth as well. No test found so far tells them from the design. The
  idle run catches two that survived runs A and B (a bank clock gate's test enable inverted and a way RAM's read
  enable stuck at 1), through the clock and read counts of the SRAM models.
  - A park queue pointer written with bit 1 inverted when a lookup joins miss entry 2's list after all its replays
    have been issued (rtl/park_queue.sv). A miss entry starts replaying at least five cycles after it locks its key,
    and every lookup that can still join its list was granted before the lock and leaves L4 within three cycles of
    it, so that write never happens for a miss entry. Flush entries take the same write on every drain.
  - The reset of one miss table transition (entry 4 back to waiting for a flush entry) stuck inactive
    (rtl/miss_table.sv). It acts only in the first cycle of a core reset, when an operation still at L4 asks that of
    entry 4. From the second cycle no operation is left and the reset clears the entry, and the specification holds
    a reset for at least eight cycles.
  - Bit 15 of the spill ring's write count inverted at every update (rtl/spill_engine.sv). The ring address uses at
    most bits 14:0, so the ring only looks full in every other cycle, which delays some spill writes by a cycle. The
    interface sets no spill write rate.
  - The key compare of a reorder timeout at L4 stuck at 1 (rtl/context_pipeline.sv). The timeout also needs the
    context's frame group to be the group that expired, a group has one owner at a time, and its owner cannot change
    in the four cycles that the timeout spends in the pipeline.
  - The core reset of the sets' epoch flags stuck inactive (rtl/context_pipeline.sv, survivor of the draw at 191e703,
    when the flags were a 2-bit count). After a core reset every way is invalid, and the first read of a set restarts
    its flags before any context of it can be read as old, so by our reading no run can tell. The reset keeps the
    flags from holding X in four-state simulation.
- The extra bench's runs do not count at a release. In run I's `signoff run --release`, by design.json's twelve runs
  alone, coverage was 98.0% of lines and 95.9% of branches, and mutants 90% (27 of 30) and 85% (17 of 20), all above
  their bars. Three more mutants of that draw survive design.json's runs, and run I's signoff command caught them in
  the extra bench's own_group, held_ahead and starved_walker runs: a frame table free-slot compare stuck at 1
  (rtl/frame_table.sv), L4's first-position term of a row crossing stuck at 1 (rtl/context_pipeline.sv), and the hold
  register's address decode stuck at 0 (rtl/csr_block.sv).

## Since release 1.1

These mends have landed after release 1.1 (1eb7a32), each with its row in the specification's RTL-freeze table:

- Idle ages. A context stamps 15 bits of the tick count in its way RAM word. Every read of a set marks the contexts in
  it whose age has reached 4,096 ticks, with a masked write of the mark bit beside the read's own write, and each set
  has two flags for the epochs of 4,096 ticks since its last read, after which all its contexts read as idle. An age
  of 4,096 ticks or more therefore counts as 4,095 for the sweep's idle test and for the fill's victim order under
  any load, also while the links keep the arbiter busy in every cycle (specification, Timers and Eviction). A walk
  done, which writes its context back whole, sets the mark itself when its own copy shows the context that old and
  no write in flight gave it a newer one (review finding R39).
- Reorder timers. A timer is due once more than `REORDER_TIMEOUT` ticks have passed since the tick count at the start
  movement, so the flush comes `REORDER_TIMEOUT` to `REORDER_TIMEOUT + 1` ticks after it, and a window whose timer has
  reached `REORDER_TIMEOUT` when `CTRL` bit 1 is set is flushed at the next tick. Each frame group keeps a 2-bit epoch
  count for that.
- Core reset. The link readies, `rel_valid`, the AXI valids, `axi_rready` and `axi_bready` are cleared by each unit's
  `rst_n` input as well as by its own reset copy, so they are low from the second core edge with `core_rst_n` low.
- Reorder timeouts of locked keys (review finding R40). A timeout that reaches L4 while its key is locked does
  nothing, and its frame group then asks again only once a lock has ended, that is, once a miss or flush entry that
  was busy at the last pipeline clock edge is free (specification, Timers). Before, the group asked again at every
  tick, timeouts rank above park replays, and the replays are what end a flush entry's lock, so with a tick every
  cycle two such groups took every arbiter cycle and the engine hung.

`make directed` (tb/directed_tb.sv) had thirteen runs for these, and `make directed-selftest` plants each fault back
into copies of the RTL (scripts/directed_fault.py) and requires its runs to fail; both passed in CI at 0a098d3 (a
fresh clone with an empty HOME, 1,855 s in all) with thirteen runs and ten faults. On 1eb7a32 the six runs that the
bench then had all failed (commit 2a8e9a9 gives each message), on 4cdaf64 the three starve runs failed (commit
6524052), and on 5825a03 walker_mark failed with "walk done wrote the way unmarked at age 4124 ticks" and six more
sub-cases (commit 3376c49). The locked testbench's core reset run
judges the ports from the second edge and its flush runs take `REORDER_TIMEOUT` ticks as the lower bound, and
`signoff run --only lock,design,bench` passed (16 of 16) at 4342db7.

The fourteenth directed run, bar_clean, sends a BAR as the first descriptor of a key whose record has start 0 and a
window of 64, so that the BAR moves the start of a context clean since its fill to its SSN with nothing held, which
makes the context dirty (specification, Window rules and Eviction). It then has that context evicted by the idle
sweep, as a fill victim and by the hold command, and requires each time the record written back with start SSN and
no spill entry, and after the next fill SN = SSN released in order and SSN - 1 late. In the sweep sub-case two more
keys get a BAR at d = 0 and one behind the window, which leave them clean, and neither may have its record written
back. `make directed-selftest` plants its bar fault, L4's start-moved term in rtl/context_pipeline.sv with its
data-move and BAR-move terms joined by AND, and all three sub-cases fail on it ("no record write-back by 504 cycles
after its BAR" first). Both targets passed in CI at 6de8a89 (a fresh clone with an empty HOME, 2,110 s in all) with
fourteen runs and eleven faults.

The directed run timeout_lock sends, on links 0, 1 and 2, keys K0, K1 and K2 with a window of 64 and start 1, each
with SN 3, SN 20, a BAR of SSN 10, SN 11 and SN 12 back to back, with a tick every cycle and reorder timeouts on. It
requires SN 3 released with status BAR flush, then 11, 12 and 20 with status timeout flush, and a further descriptor
on each link released afterwards, with `REORDER_TIMEOUT` 10 and then 2 to 20 with the links starting 0 to 3 cycles
apart (76 sub-cases). timeout_lock_random sends random out-of-order traffic of four keys on three links with a tick
every cycle, timeouts of 0 to 24 and 100 to 124 ticks and, in some sub-runs, the release port stalled for 400 cycles
in every 1,500. It checks each key's releases against every order that the window rules allow, requires every data
descriptor released once, and fails a link whose valid stays high without an accept for 1,200 cycles. `make
directed-selftest` plants the lock fault, with the report of a timeout that finds its key locked tied off, and
timeout_lock fails on it with "no release of K0 SN 11 by 203 cycles after its BAR" in 70 of its 76 sub-cases and
timeout_lock_random with "link 2 valid without an accept for 1200 cycles" in 5 of its 10. Both fail the same way on
the RTL of 5a24b8d, before the mend. walker_mark took its operation ahead of the walk done from the timeouts that
the mend removed, and now takes it from the hold command's eviction of the locked key (What is open, above). `make
directed` and `make directed-selftest` passed on 50e5bbd with sixteen runs and twelve faults (2,109 s).

Run L (569bdd3) kept a 2-bit epoch count for each context in flops. It placed the design at 52.89% of the core and
its tree stage ended at -74.5 ps, so it was stopped, and CI failed on 52.9% at global placement (run record "Run L").
Run M (4342db7, the idle marks in the RAM) placed it at 51.97%, and its tree stage ended at -97.4 ps because the fixed
delays before the miss table's and park queue's gates no longer levelled their branches with the pipeline's (run
record "Run M"). Commit cce305a measures those delays on the built tree, and run M2, from run M's placement, ended its
tree stage at -40.0 ps, routed with no overflow and no DRC fault, and reached the ECO stage at -96.3 ps on extracted
parasitics. Placed again with ideal clocks, release 1.1's RTL and the mended RTL have paths of about the same length
(-160.4 and -170.2 ps), so the difference lies in the clock tree.

Run M3 (6a9e2c1) ran the ECO stage again on run M2's routed database, with the clock pass no longer hanging a copy of a
branch root on a clock gate's output (b0be61a) and with the timer's registers and L4's frame allocation key advanced.
The stage ended at 0.0 ps setup and +5.8 ps hold on extracted parasitics, and `make signoff` ran to its end. The
signoff command gave **SIGNOFF FAIL** on its clocks check alone: seven port registers of L4's bitmap result are 125.7
ps from the mean clock arrival at SS (limit 55.6 ps), and 17 register clock pins, the frame allocation key's among
them, have 121.4 ps of slew at TT (limit 60 ps). Its other 27 checks passed, the slack check included. Its worst setup path at SS has +0.2 ps and its worst hold path at FF
+5.4 ps (runs/run_m3_worst_paths.txt). The project's floorplan check read 54.2% of the core, and its other checks
passed. The mended RTL is therefore not signed off. The pin table in doc/pins.rst is
run M3's, since run M's placement changed the order of 470 pins along their edges. CI at 6a9e2c1 passed in 1,022 s, and at d59d609 in 1,036 s.

Run M3's RTL marked a context only at the sweep's visits, and the sweep takes only cycles that no other operation
uses, so links that kept the arbiter busy for about 28,700 ticks left an idle context unmarked until its stamp wrapped
(the directed runs starve_unread, starve_shared and starve_victim, which failed there). Marks now come from every
read, and a set's two epoch flags cover a set that nothing reads. The flags and the mark pipeline add about 100 um2
at synthesis. In trials of global placement alone (run record "Placement density trial"), the design placed at 52.00% of
the core with `PLACE_DENSITY` 0.50, above the floorplan check's 52%, and at 51.83% with 0.60, where the placer's
buffers took 608 um2 against 683 um2 and the worst setup slack with ideal clocks was -75.9 ps against -116.4 ps.
`PLACE_DENSITY` is 0.60 from then on.

Run N (record "Run N") lays out the present RTL with `make signoff` from an empty build folder. Its placement came to
51.84% of the core, its tree stage ended with no setup violation and 41 port skew buffers (run M2: -40.0 ps and 2,468),
global routing had no overflow and detailed routing no violation, and the routed database read -15.6 ps setup and
+1.1 ps hold on extracted parasitics (run M2: -96.3 ps). After global routing its cells took 53.55% of the core,
0.05% above release 1.1's 53.5%. A step that took out hold buffers with 30 ps of hold slack or more saved 67.4 um2 on
that database in a session of its own, but stopped the ECO stage inside incremental global routing, so run N's flow
did not run it. The ECO stage then took 34 minutes to +3.1 ps setup and +4.8 ps hold on
extracted parasitics, and the final database reads 53.59% of the core. The signoff command gave **SIGNOFF FAIL** on
its clocks check alone (port skew 96.4 ps at SS on 143 port registers, clock slew 91.3 ps at TT on five pins), with
its other 27 checks passed, and the interface slack comparison found the SS model 44.4 ps optimistic at `rel_ready`.

Run P (record "Run P") lays out the present RTL with `make signoff` from an empty build folder, with three flow
changes. After global routing's repair, hold buffers that keep 25 ps of hold slack come out, and the design is routed
again, repaired for setup by resizing and routed once more (flow/grt_finish.tcl). The ECO stage's clock pass delays
port registers more than 40 ps ahead of the mean clock arrival on the extracted parasitics at SS, because run N's
`link1` registers, within 36 ps after the tree, lay 52 to 62 ps ahead on the final wires. The ECO stage advances no
clock (`ECO_CLOCK_ADVANCE` is empty), since run N's advances caused both of its clocks failures. Its tree stage ended
at -16.5 ps after the port skew step had delayed 720 port registers, global routing had no overflow, the trim took out
827 hold buffers (60.4 um2), detailed routing left no violation, and the routed database read -11.3 ps setup and
-12.6 ps hold. The ECO stage took 47 minutes to +5.3 ps and +5.1 ps, and the signoff command gave **SIGNOFF PASS**
with all 28 checks passed (port skew 41.0 ps at SS, clock slew 43.6 ps at TT). The final database reads 53.78% of
the core. The pin table in doc/pins.rst is run P's. The clock advances that runs K2 to N used stay in flow/eco.tcl
and run with `ECO_CLOCK_ADVANCE` as it was set at 5825a03 and before (run N ran them at 251d44a).

Run R (record "Run R") is `make signoff` at e57d512 on run P's placement, with a hold margin of 0 ps instead of 10 ps
in the tree stage's and global routing's repair (`HOLD_SLACK_MARGIN`) and the tree stage's port skew target at the
ECO stage's 40 ps. Its tree stage put in 3,083 hold buffers against run P's 4,938 and ended at 53.33% of the core,
global routing at 53.45%, and the ECO stage at +5.1 ps setup and +3.8 ps hold. That stage's hold repair put in 515
HB4xp67 delay cells (52.6 um2), and the final database read 53.57%. Its signoff command gave SIGNOFF PASS (28 checks,
port skew 48.0 ps at SS), and of the project's checks only utilization failed. A pass after the ECO stage
(flow/hold_resize.tcl, `make hold-resize`, commit 5980092) then gives each hold buffer the smallest delay cell of its
threshold voltage that keeps the paths through it at 5 ps of hold and 10 ps of setup slack on the extracted
parasitics, and routes the changed nets again. Run R2, `make signoff` on run R's flow results, resized 3,711 of
3,926 hold buffers (3,673 of them to HB1xp67) and saved 68.4 um2; the incremental routing ended with no violation,
the result read +5.3 ps and +3.9 ps, and the final database reads 53.42%. The signoff command gave **SIGNOFF PASS**
with all 28 checks passed (setup +5.3 ps at SS, hold +3.9 ps at FF, port skew 48.2 ps at SS, clock slew 38.6 ps at
TT), `make handoff` passed with the committed pin and SRAM tables, and the project's checks passed but utilization
against 52%.

Run S (record "Run S") lays out the RTL with the R40 mend from an empty build folder. Its placement came to 52.17%
of the core (5a24b8d's RTL, placed with the same flow: 51.95%), its tree stage ended at -7.3 ps with 1,359 hold
buffers, global routing had no overflow, detailed routing no violation, and the routed database read -35.8 ps setup
and -15.4 ps hold on extracted parasitics. The ECO stage took 67 minutes to +5.4 ps and +5.0 ps at 53.79% of the
core. The resizing pass (flow/hold_resize.tcl) now also gives each logic cell with 15 ps of setup slack the smallest
cell of its kind and threshold voltage, of lower drive, that keeps that slack, the hold slack it had or 5 ps and an
output slew under 100 ps, and it resized 3,856 hold buffers (74.6 um2) and 1,016 other cells (38.2 um2). Its routes
of 8,103 nets left -0.4 ps on one endpoint, so a repair pass now follows it (`make final-repair`), which sized 3
cells and put in 12 hold buffers, and the result read +5.2 ps and +3.4 ps at 53.53%. The signoff command gave **SIGNOFF FAIL** on its clocks check
(port skew 90.5 ps at SS, clock slew 69.6 ps at TT), with its other 27 checks passed (setup +5.2 ps at SS, hold +5.0
ps at FF, IR drop 2.75%, mutants 96.7% and 85.0%, coverage passed). `make handoff` failed on the committed pin table,
since the ports moved with the new placement, and the table now holds run S's order; the interface slack comparison
passed on its views.

## Release 1.1

Release 1.1 closes the odd-start swapped pairs and carries them through layout to SIGNOFF PASS. These have landed
since release 1.0, each with its run record:

- The row drain from a row's last position (specification, Drains and flushes): the ten odd-start goals at 1.00
  accepted and released a cycle, against 0.61 at release 1.0. Its review is R35 to R38 in the design review, and
  `make next-row` with its self-test catches the three forwarding faults that the bench alone passes. The pipeline
  model has a run with two rows and the crossing drain (`make model-pipeline-rows`).
- The eviction fence and the release FIFO sized from its credit and the bank latency, 12 direct and 7 read entries
  (specification, Release FIFO; interface, Host record), with `make release-depth` and its self-test.
- The ECO stage's clock advances (`ECO_CLOCK_ADVANCE`, 92b2090) for the park queue's current pointer,
  `engine.pipeline.s4_k1_context` and `engine.pipeline.bitmap5[95]`.
- The area by unit of run I, the word gate trials (not on main), and the area and buffer scripts of run K.
- `make bench-seeds`, and swapped_link among the signoff command's twelve runs.

Run K is `make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"` from a fresh clone of
44056eb with an empty build folder. It placed the RTL at 51.64% of the core and left the tree stage at 53.37%. Its
routed database missed setup by 58.1 ps on extracted parasitics, 568 of the 646 failing endpoints starting at the
park queue's current pointer, and the ECO stage's resize-only repair stopped at -15.1 ps, so run K was stopped there.
Run K2 is the same command at 92b2090 on a copy of run K's build from the routed database on. Its ECO stage ended at
+5.0 ps setup and +5.5 ps hold, and its signoff command gave SIGNOFF PASS at 08:02 (the targets table). `signoff run --release` on run K2's build, in
the same clone, gave SIGNOFF PASS in 28 min 41 s (29 checks, release bars applied; by design.json's runs coverage
97.7% of lines and 95.3% of branches, mutants 96.7% and 85.0%). The project's checks passed but utilization; run K2's
`make handoff` failed on the committed pin table, since the ports moved, and the table now holds run K2's order.

Not closed in this release: utilization is 53.5% against 52% (What is open); the one `make signoff` from a fresh clone
of the final commit is run K, which stopped in the ECO stage, and run K2 took its build from the routed database on;
the integration notes still give release 1.0's figures (run I) but for the pin table, while run K2 wrote release
1.1's hand-off views into its build folder.

## Release 1.0

Release 1.0 is the annotated tag `v1.0`. It holds the RTL, the testbench, the constraints, the flow with its ECO
stage, the signoff configuration and the project's checks, and the documents: the specification, the interface, the
integration notes and the run records. `make handoff` writes the views that chip integration takes (GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF, the SDC of each mode, the pin order and the SRAM placement).

Release 1.0 is **not signed off** as a whole. Its layout is run I's, `make signoff FLOW_THREADS=12` in a fresh clone of
commit 626d391, whose signoff command gave SIGNOFF PASS (recorded in runs/signoff.csv by its `--record`). The tag's
RTL, flow and checks are those of 36b42df, and `make signoff` at 36b42df on run I's build ran the ECO stage again from
run I's routed database and gave run I's figures, SIGNOFF PASS included. `signoff run --release` on that build, in the
same clone, gave SIGNOFF PASS in 27 min (28 checks passed, release bars applied, mutants 90% and 85% and coverage
98.0% and 95.9% by design.json's runs; the lock check does not apply outside the project's own folder). The
project's utilization check fails at 53.8% against 52%, and that check's own row stands in `signoff/pending`. Each
other open item is listed above with its figure and cause.

The tagged commit differs from 36b42df only in documents and run records. To rebuild every result from a clean
checkout of the tag:

    make signoff FLOW_THREADS=12

The flow repeats exactly at a fixed thread count: run I repeated run H's figures up to the routed database, and run
H4's, made on a copy of run H's routed database, from the ECO stage to the signoff command. It takes about four and a half hours
on 12 threads.
