# reorder_engine

The receive reorder engine of a tri-band Wi-Fi 7 access-point SoC. It takes MPDU descriptors from the three RX MACs,
puts each flow's frames back in sequence order, and hands in-order descriptors to the host DMA. Window state lives in
a hashed 4-way set-associative cache of 256 contexts, backed by host memory over AXI4, and out-of-order frames wait in
sixteen slot banks behind a crossbar. It is one flat block in ASAP7 at 900 MHz (core) and 400 MHz (fabric), with
about 61,000 cells and 23 SRAMs. The design is described in the specification (Reorder engine specification) and
its ports in the interface document (Reorder engine interface).

![routed layout](runs/images/final.png)

The picture is run F's routed layout after its second ECO stage (`make layout-image`). Its placed cells by unit are in
[runs/images/place.png](runs/images/place.png), made from run F's placed database (`3_place.odb`) by
`flow/place_image.tcl`, which `make place-image` runs on a built tree. The pipeline is green, the miss, park, flush and
frame tables yellow, the links cyan, the release engine magenta, the crossbar red, spill dark green, AXI purple, and the
AHB bridge, CSR and timer blue, with the SRAMs hatched. Synthesis keeps only register names, so each gate is shown in
the unit of most of its neighbours.

The RTL was frozen at commit 0a8e5d8, and each later change and its reason is a row of the specification's
RTL-freeze table. Since run B's layout (at commit b25fdc7) the RTL has gained the row drain, which
carries hits that arrive out of order at one a cycle (review finding R23), the hold command for changing the
block-ack agreement of a cached key (R22), and the fixes of the row drain's own review (R28 to R34). Two full runs of
that RTL (runs C and D) stopped in the tree stage on setup, and the RTL has since changed L4's logic and moved the frame
table and the idle sweep onto the pipeline's clock (run record "Run D"). Run E met setup and hold at the end of the tree stage
and routed with no fault, but its ECO stage stopped in incremental routing (run record "Run E"). Run F, `make signoff`
of the same RTL from a fresh clone, reached GDS and the signoff command, which passed every check of the layout but
setup at SS. A second ECO stage on its routed database left setup at -61.9 ps and one port register 0.25 ps over its
skew limit (run record "Run F"). The die is fixed at 190.08 by 237.6 um (45,163 um2). The design is **not signed
off**, and each miss is listed in `signoff/pending`.

## Targets and results

These sources stand behind the figures, and the table names one for each row.

- The bench at commit 4f8f3c1, as CI runs it (`signoff run --only lock,design,bench,mutants,coverage`), on the
  present RTL, and at 9674c45 for the figures by design.json's runs alone.
- Run B of the run record "First `make signoff` from a clean checkout": run A was `make signoff` in a fresh clone of commit c5d6744, moved on to
  commit 0c75469 before its ECO stage, on 8 threads, and run B took run A's routed database and ran `make signoff`
  from the ECO stage on at commit b25fdc7. Its RTL is the one before the row drain and the hold command. Timing is
  from the signoff command, with extracted parasitics, 5% OCV and the specification's uncertainty; setup is at SS
  and hold at FF. Power is at TT with the platform's typical-only SRAM views and 1.5 mW per SRAM, so power and IR
  drop are estimates.
- Trial C of the run record "Closure trials": run B's placement taken again through the tree stage, routing and the ECO
  stage, with the tree stage at commit c49dd30 and the ECO stage at c7f85aa. Its figures come from the project's own one-corner
  timing sessions on the ECO stage's extracted SPEF, which on run B's parasitics gave signoff's setup and port skew
  figures. No signoff run judged trial C.
- Run C of its run record: `make signoff` at commit 237ec46, the row drain RTL, stopped in the tree stage. Its
  placed database was timed with placement parasitics and ideal clocks.
- Run D of its run record: `make signoff` at commit 45ad07a, with L4's shorter logic, stopped in the tree stage,
  and the tree trials after it on the placement of d02886f. CI at 45ad07a ran the bench beside it.
- Run E of its run record: `make signoff` in a fresh clone of commit 48dc3d0 on 10 threads, moved to d7883e9 for the
  tree stage and to 84e712f for global routing, and on 14 threads from detailed routing on. Its figures are the flow's
  own, with placement or global-route parasitics and both corners in one session.
- Run F of its run record: `make signoff` in a fresh clone of commit b81c42e on 12 threads, moved to 2551f4d for the
  ECO stage. Its figures come from the signoff command of that run, with the same corners, parasitics and estimates
  as run B's, and from the project's own checks that `make signoff` ran after it. `make signoff` at commit f49acbc
  then ran the ECO stage again on a copy of run F's routed database (run F's second ECO stage), and the setup row
  gives its signoff figure beside the first. The bench figures in the table are those of the bench at 4f8f3c1, which
  run F's signoff command gave again.

The worst setup path at SS and hold path at FF of run F's second ECO stage are in runs/run_f_worst_paths.txt, and
those of run B in runs/run_b_worst_paths.txt, written by `scripts/worst_paths.py` (`make worst-paths` after a signoff
run, which `make signoff` runs).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Hits accepted per cycle | at least 1.0 | 1.00 | bench at 4f8f3c1 (CI), workload | met |
| Hits released per cycle | at least 1.0 | 1.00 | bench at 4f8f3c1 (CI), workload | met |
| Hits in swapped pairs (SN 1, 0, 3, 2 ...), accepted and released | at least 1.0 each | 1.00 and 1.00 (0.10 before the row drain) | bench at 4f8f3c1 (CI), workload | met |
| Swapped pairs from an odd start (2, 1, 4, 3 ...) | not a target | 0.61 on one link in windows of 256 and 1,024, 1.00 in windows of 64 | bench at 9674c45, swapped_link | printed, not judged |
| Bank read latency, all 16 banks | at most 6, all equal | 5 for every bank (14 cycles at the port, less the drain overhead of 9); every read of every run asserted at 5 cycles in the crossbar | bench at 4f8f3c1 (CI), bank_latency | met; derived from the drain time, not timed at the requester (open below) |
| Setup, func, SS | no negative slack | run F, second ECO stage: -61.9 ps on 530 of 24,258 endpoints (TNS -6.335 ns), worst on the park queue's head pointers; first ECO stage: -70.1 ps on 627 (TNS -8.876 ns); -48.7 ps on the extracted parasitics of the routed database before either; run B: -7.0 ps on 2 endpoints | run F signoff (both ECO stages); run B signoff | open, listed |
| Setup, shift, SS | no negative slack | +828.8 ps | run F signoff | met |
| Hold, func and shift, FF | no negative slack | second ECO stage: +2.4 ps; first ECO stage: +3.6 ps (+23.1 ps at SS, +12.8 ps at TT) | run F signoff (both ECO stages) | met |
| Port budgets and skew at port registers | 5% of the period (55.6 ps) | second ECO stage: 55.8 ps at SS on 1 of 996 core port registers (`engine.pipeline.s4_cleared_prefix[2]`); first ECO stage: 54.8 ps at SS, 42.1 ps at TT, 35.9 ps at FF; fabric 17.6 ps at SS (limit 125 ps) | run F signoff (both ECO stages) | open, listed |
| Clock slew | 60 ps at TT | 59.1 ps on the worst of 11,244 register clock pins | run F signoff | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | no miss (worst slew 317.1 ps at SS against 320) | run F signoff | met |
| Utilization | 52% on the routed database | run F: 53.7% (cells 23.5%, taps 0.5%, macros 29.7%); run B: 51.7%; the present RTL fills 51.9% at global placement | run F check-layout; run B check-layout; CI | open for the present RTL, listed |
| Outline | 4 wide by 5 high, fixed at freeze | 190.08 by 237.6 um, 45,163 um2, width to height 0.800 | run F check-layout; CI | met |
| SLVT share | at most 35% of cells | 11.5% (8,220 of 71,378) | run F check-layout (second ECO stage) | met |
| Signals on M1 to M7 | none above M7 | none; M8 and M9 carry power only | run F check-layout, signoff routing | met |
| Pin sides | links west, release and AXI east, AHB and test north | no pin off its edge | run F check-layout; CI | met |
| Idle over full-load cell power | at most 15% | 4.6% (1.029 of 22.475 mW) | run F power-ratio | met |
| Static IR drop per rail | at most 3% | VDD 2.71% (19 mV), VSS 2.36% (16.5 mV) | run F signoff ir | met |
| Cells | planned 50,000, ceiling 100,000 | 61,455 synthesized (20,860.6 um2) | run F synthesis | met |
| Routing and DRC | no fault | router 0 after seven passes, signoff routing and deck 0 | run F signoff routing, drc | met |
| LVS | pins and ports on their nets | passes | run F signoff lvs | met |
| Netlist against RTL | proved or simulated equal | passes | run F signoff rtl | met |
| Netlist against synthesis, gate simulation | equal, bench passes | both pass | run F signoff equiv, gatesim | met |
| Crossings | every crossing has its scheme | all listed, none unlisted | run F signoff crossings | met |
| Scan shift through all chains | every chain returns the pattern | 11,244 scan flops on 7 chains of 1,592 or 1,593 flops and one of 99 | run F scan-shift | met |
| No control output unknown after reset | none | none | run F reset-xcheck | met |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 90% (29 of 30, 18 of 20); by design.json's runs alone 90% and 85% | run F signoff mutants; bench at 4f8f3c1 (CI) | met |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches (design.json's runs alone 97.9% and 95.8% at 9674c45) | run F signoff coverage; bench at 4f8f3c1 (CI) | met |
| Sign-off, both modes at every corner | SIGNOFF PASS | SIGNOFF FAIL. Second ECO stage: setup at SS (listed) and port skew at SS on one register, every other check passing, the record check among them. First ECO stage: setup at SS, and the clocks and slack checks on pending rows that no longer failed | run F signoff (both ECO stages) | open |

## Clock tree

`make clock-figures` measures the tree of the routed database at SS and FF, one openroad session a corner on the
routed SPEF in `func` mode, and takes the clock network's share of power from the signoff power runs at TT (workload
and idle activity). `make signoff` runs it after the layout. Run F gave these figures (the specification's clock
tree figures have both corners and the fabric clock):

| Figure, `core_clk` | SS | FF |
|---|---|---|
| Insertion delay at registers, min, mean, max | 205.7, 385.1, 540.9 ps | 132.7, 237.1, 330.5 ps |
| Insertion delay at the 30 SRAM clock pins, min, mean, max | 277.7, 357.9, 495.9 ps | 167.9, 223.7, 313.1 ps |
| Skew over all 11,145 registers | 335.2 ps | 197.8 ps |
| Skew over the 996 port registers | 102.2 ps | 65.3 ps |
| Port register farthest from the mean (limit 55.6 ps) | 54.8 ps | 35.9 ps |

| Activity | Clock network | Share of total | Share of standard-cell power |
|---|---|---|---|
| Full load | 8.386 mW | 8.9% of 93.826 mW | 37.3% of 22.475 mW |
| Idle | 0.759 mW | 2.0% of 38.639 mW | 73.7% of 1.029 mW |

The tree is built without latency balancing, so the skew over all registers is large. Registers on the ungated tree
are clocked well ahead of the gated branches, and hold repair and the port skew step work on the paths and port
registers that this affects (Reorder engine specification, Floorplan and clocking).

The script fails on a report section that is missing or a line it cannot parse. Its self-test (`make
clock-figures-selftest`) gave it run B's placed database, which has no clock tree, and it failed with `FAIL
clock-figures slow: core_clk reaches its registers through no buffer, so the database has no clock tree`. It also
failed an unparsed line, a missing section and the two power reports given the wrong way round.

## Use

    make bench            # signoff run --only lock,design,bench,mutants,coverage, then make bench-miss-range
    make bench-miss-range # the bench's miss run with MISS_ENTRIES at 8 and at 32 (build/miss_range)
    make ci               # what CI runs: bench, flow through global placement, early sign-off, floorplan check
    make layout           # the flow to GDS, through the ECO stage (build/flow/results/asap7/reorder_engine/eco)
    make handoff          # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, checked (build/handoff)
    make signoff          # layout, hand-off, the signoff command, idle power and the project's own checks
    make clock-figures    # clock tree figures at SS and FF and the clock's share of power (after make signoff)
    make place-image      # placement picture by unit (runs/images/place.png)
    make model            # the two Murphi protocol models (outside CI)

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. Build output goes to `build/`. CI
stops at global placement, and the floorplan check and its self-test read that database, as the early sign-off does. The
bench runs beside the flow, and the three checks of the placed database run side by side. In a fresh clone on 4 cores of
a loaded machine, `make ci` took 28 min 38 s (45 min 28 s with its steps one after the other), and `.ci/run` on a fresh
clone of commit 2de2ecb took 16 min 3 s beside a global-route trial on 8 threads (25 min 42 s at 237ec46 beside a flow
run on 12 threads). No timed run has had the machine to itself since 23434bd. The flow's path sets that time, because the bench (mostly its mutants) ends first. The bench's CI set is the full
one, since no run repeats another in full, and mutants and coverage stay. Legal placement and the supply of every cell
are checked after detailed placement, in `make layout`, and no longer in CI. The times per step and what the floorplan
check no longer sees are in the run record "CI at global placement". `make signoff` took 3 h 9 min on 12 threads in run F (1 h 44 min to the routed database, 2 h 14 min to the GDS, then
55 min for the hand-off views, the signoff command, idle power and the project's checks) and runs outside CI. It keeps going after a failed step and fails at the end if any step
failed.

Tools the project needs, all installed on the machine: the `signoff` command (the project's sign-off, which the
project neither wraps nor tests), OpenROAD-flow-scripts with its asap7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and rumur for `make model`.

The project's own checks beside the signoff command, each with a self-test on planted faults: a scan shift
simulation through all eight chains of the final netlist (`make scan-shift`), a four-state reset simulation of the
final netlist in Icarus (`make reset-xcheck`), the routed database held to the outline, utilization, SLVT share, pin
sides and signal layers (`make check-layout`), and the idle to full-load power ratio from two signoff power runs
(`make power-ratio`).

## What is open

- The design is not signed off. Run F's signoff command failed on setup at SS alone among the layout's checks: -70.1
  ps on 627 endpoints, against -48.7 ps on the extracted parasitics before the ECO stage. The stage's repair timed each
  net that it changed as if it had no wire, because its session holds extracted parasitics only for the nets as they
  were extracted. It reported +0.5 ps, and a gate clone on the worst path came to 147.7 ps of wire and delay once
  routed. Since f49acbc the stage repairs by resizing alone, in rounds that each read the extracted parasitics again,
  which took the routed database from -48.7 to -14.9 ps before routing. Once the changed nets were routed again it
  read -61.9 ps (530 endpoints, TNS -6.335 ns) in the signoff command, so the rerouting now loses what the repair
  gains. A trial that kept the wires of cells which had only changed their threshold voltage read -66.7 ps, so
  what lengthens the park queue's paths in that rerouting is still to be found (run record "Run F").
- The utilization is 53.7% of the core on run F's routed database, against 52%. The row drain and the hold command
  added about 6,500 cells after the outline was frozen, and after the tree stage the cells split into synthesized
  logic 20.11% of the core, the placement's slew and capacitance buffers 1.62%, the clock tree 0.75%, hold buffers
  0.63%, and taps and SRAMs 30.24% (run F). Leaving out the tree's dummy loads took 0.34% off since run E, and keeping
  none of the placement's early buffers (`GPL_KEEP_OVERFLOW=0`) left 1,279 real slew misses and 52.73% at placement.
  Reaching 52% needs about 700 um2 less, and no flow setting tried so far recovers that much. It is listed in
  `signoff/pending` as the layout check's own row.
- Port skew: `engine.pipeline.s4_cleared_prefix[2]` was 54.8 ps after the mean clock arrival at SS in run F's first
  signoff run and 55.8 ps in the second (limit 55.6 ps). The port skew step holds the port registers to 43.2 ps of
  the mean with placement parasitics, and its leaf's routed net adds the rest. The clock slew (59.1 ps at TT against
  60) also passes with less than a picosecond to spare.
- The release FIFO's 16 direct entries: with 12, the agreement run saw a key's record write before the release of
  a frame that a row drain had taken. The specification does not order those two, so 16 entries may only hide a race
  there. It is not yet analysed.
- Bank read latency is not timed at the requester. The bench may not reach inside the design, and the gate-level
  runs have no module boundaries, so the figure is the drain time less the drain overhead, while assertions in the
  crossbar hold every read of every run to five cycles from grant to data. Timing it at the requester would need an
  observation register, which has not been added.
- Swapped pairs from an odd start reach 0.61 a cycle on one link in windows of 256 and 1,024 (review finding R33):
  every 32nd pair has its gap filler at position 63 with the next row's first position held, and goes to the
  walker. The specification claims one a cycle for the aligned phase only.
- No run makes a replay on a flush entry's list meet a pending drain read, so the flush entry's wait for it is not
  covered by any run.
- `make model` as a whole ran past its time limit on a loaded machine: the messages model needs more than 300 s on
  two or three threads (555 s on two). The pipeline model and every fault run pass.
- CI's aim is 20 minutes with the machine to itself, and no timed run has had it alone since 23434bd (26 min 25 s).
  `.ci/run` on a fresh clone of 2551f4d took 11 min 5 s beside run F's global routing on 12 threads, and at 5c9eb32
  14 min 35 s beside run F's second ECO stage and an ECO trial, on a machine faster than the earlier ones: at cc44e1a it took 20 min 17 s beside run E's detailed routing on 14 threads, and 24
  min 21 s at 48dc3d0 beside run E's placement. Synthesis, the floorplan and global placement are its longest path.
  Its global placement filled 51.9% of the core.
- Coarse clock gates at the clock entry, as the plan asks, cost far more setup slack than they save
  (run record "Clock tree trials on one placed database"). The gates stay beside their registers, and the ungated tree reaches all of them.
- The Liberty models are nominal, because `write_timing_model` leaves out the 5% OCV, and give each output only its
  longest path. Against the flat block at SS they are optimistic by up to 32.2 ps at the inputs and 26.1 ps for output
  hold (run record "Hand-off views of run B"), so the integration notes ask the chip for 40 ps of margin there.
- Three mutants of the signoff draw at 4f8f3c1 survive (the first three below), and the draw at 9674c45 had the
  fourth as well. We found no test that can tell them from the design. The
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
- The extra bench's runs do not count at a release. By design.json's twelve runs alone, coverage is 97.9% of lines
  and 95.8% of branches, and mutants 90% and 75%, all above their bars.
