# reorder_engine

The receive reorder engine of a tri-band Wi-Fi 7 access-point SoC. It takes MPDU descriptors from the three RX MACs,
puts each flow's frames back in sequence order, and hands in-order descriptors to the host DMA. Window state lives in
a hashed 4-way set-associative cache of 256 contexts, backed by host memory over AXI4, and out-of-order frames wait in
sixteen slot banks behind a crossbar. It is one flat block in ASAP7 at 900 MHz (core) and 400 MHz (fabric), with
about 61,000 cells and 23 SRAMs. The design is described in the specification (Reorder engine specification) and
its ports in the interface document (Reorder engine interface).

![routed layout](runs/images/final.png)

The picture is run B's routed layout (`make layout-image`). Its placed cells by unit are in
[runs/images/place.png](runs/images/place.png), made from run B's placed database (`3_place.odb`) by
`flow/place_image.tcl`, which `make place-image` runs on a built tree. The pipeline is green, the miss, park, flush and
frame tables yellow, the links cyan, the release engine magenta, the crossbar red, spill dark green, AXI purple, and the
AHB bridge, CSR and timer blue, with the SRAMs hatched. Synthesis keeps only register names, so each gate is shown in
the unit of most of its neighbours.

The RTL was frozen at commit 0a8e5d8, and each later change and its reason is a row of the specification's
RTL-freeze table. Since the last full layout (run B, at commit b25fdc7) the RTL has gained the row drain, which
carries hits that arrive out of order at one a cycle (review finding R23), the hold command for changing the
block-ack agreement of a cached key (R22), and the fixes of the row drain's own review (R28 to R34). Two full runs of
that RTL (runs C and D) stopped in the tree stage on setup, and the RTL has since changed L4's logic and moved the frame
table and the idle sweep onto the pipeline's clock (run record "Run D"). Run E, the first `make signoff` of the present
RTL to pass the tree stage, met setup and hold there and routed with no fault, and its ECO stage stopped in incremental routing (run record "Run E"). The die is fixed at
190.08 by 237.6 um (45,163 um2). The design is **not signed off**. Run B ended in SIGNOFF FAIL, no signoff run has
judged the present RTL's layout, and each miss is listed in `signoff/pending`.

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

The worst setup path at SS and hold path at FF of run B are in runs/run_b_worst_paths.txt, written by
`scripts/worst_paths.py` (`make worst-paths` after a signoff run, which `make signoff` now runs).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Hits accepted per cycle | at least 1.0 | 1.00 | bench at 4f8f3c1 (CI), workload | met |
| Hits released per cycle | at least 1.0 | 1.00 | bench at 4f8f3c1 (CI), workload | met |
| Hits in swapped pairs (SN 1, 0, 3, 2 ...), accepted and released | at least 1.0 each | 1.00 and 1.00 (0.10 before the row drain) | bench at 4f8f3c1 (CI), workload | met |
| Swapped pairs from an odd start (2, 1, 4, 3 ...) | not a target | 0.61 on one link in windows of 256 and 1,024, 1.00 in windows of 64 | bench at 9674c45, swapped_link | printed, not judged |
| Bank read latency, all 16 banks | at most 6, all equal | 5 for every bank (14 cycles at the port, less the drain overhead of 9); every read of every run asserted at 5 cycles in the crossbar | bench at 4f8f3c1 (CI), bank_latency | met; derived from the drain time, not timed at the requester (open below) |
| Setup, func, SS | no negative slack | run B: -7.0 ps on 2 endpoints, the bitmap RAM's read address; trial C: -5.1 ps on 2 endpoints of the park queue's pointers, the read address no longer among the worst; run C placed (ideal clocks): -260.8 ps; run D placed: -44.6 ps, tree stage repair stalled at -144.4 ps; run E: 0.0 ps after the tree stage, -7.06 ps on 17 endpoints (TNS -55.7 ps) after global routing and its repair | run B signoff; trial C; runs C, D and E | open, listed |
| Setup, shift, SS | no negative slack | +846.0 ps | run B signoff | met |
| Hold, func and shift, FF | no negative slack | run B: -16.0 ps on 6 scan inputs of `walker_entry_slot[1]`; trial C: +5.6 ps; run E: +7.0 ps after the tree stage (2,517 hold buffers by the repair's log), +10.0 ps after global routing (648 more) | run B signoff; trial C; run E | open, listed until a signoff run |
| Port budgets and skew at port registers | 5% of the period | run B: 75.7 ps at SS (limit 55.6 ps) on 1 of 992 core port registers, late; trial C: 89.5 ps on the same register, with the first version of the late-register step | run B signoff; trial C | open, listed |
| Clock slew | 60 ps at TT | run B: 64.0 ps on 3 of 11,044 pins; trial C: 41.6 ps | run B signoff; trial C | open, listed until a signoff run |
| Slew, capacitance, fanout | Liberty's and the SDC's | no miss | run B signoff | met |
| Utilization | 52% on the routed database | run B: 51.7% (cells 21.4%, taps 0.5%, macros 29.7%); the present RTL: 51.9% at global placement, 51.94% placed and 53.86% after the tree stage (run E) | run B check-layout; CI at 4f8f3c1 and 48dc3d0; run E | met on run B; open for the present RTL, listed |
| Outline | 4 wide by 5 high, fixed at freeze | 190.08 by 237.6 um, 45,163 um2, width to height 0.800 | run B check-layout; CI | met |
| SLVT share | at most 35% of cells | 9.3% (5,885 of 63,011) | run B check-layout | met |
| Signals on M1 to M7 | none above M7 | none; M8 and M9 carry power only | run B check-layout | met |
| Pin sides | links west, release and AXI east, AHB and test north | no pin off its edge | run B check-layout; CI | met |
| Idle over full-load cell power | at most 15% | 5.0% (0.991 of 19.945 mW) | run B power-ratio | met |
| Static IR drop per rail | at most 3% | VDD 2.73% (19.1 mV), VSS 2.36% | run B signoff ir | met |
| Cells | planned 50,000, ceiling 100,000 | 61,455 synthesized with the present RTL (20,860.6 um2); run B: 54,977 synthesized, 63,011 placed | synthesis at d02886f; run B signoff size | met |
| Routing and DRC | no fault | router 0, deck 0 | run B signoff routing, drc | met |
| LVS | pins and ports on their nets | passes | run B signoff lvs | met |
| Netlist against RTL | proved or simulated equal | passes | run B signoff rtl | met |
| Netlist against synthesis, gate simulation | equal, bench passes | both pass | run B signoff equiv, gatesim | met |
| Crossings | every crossing has its scheme | 81 crossings, all listed | run B signoff crossings | met |
| Scan shift through all chains | every chain returns the pattern | 7 chains of 1,563 or 1,564 flops and one of 99 | run B scan-shift | met |
| No control output unknown after reset | none | none | run B reset-xcheck | met |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 90% (29 of 30, 18 of 20); by design.json's runs alone 90% and 85% | bench at 4f8f3c1 (CI), signoff mutants | met |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches (design.json's runs alone 97.9% and 95.8% at 9674c45) | bench at 4f8f3c1 (CI), signoff coverage | met |
| Sign-off, both modes at every corner | SIGNOFF PASS | SIGNOFF FAIL: slack and clocks open, each miss listed | run B signoff | open |

## Clock tree

`make clock-figures` measures the tree of the routed database at SS and FF, one openroad session a corner on the
routed SPEF in `func` mode, and takes the clock network's share of power from the signoff power runs at TT (workload
and idle activity). `make signoff` runs it after the layout. Run B gave these figures (the specification's clock
tree figures have both corners and the fabric clock):

| Figure, `core_clk` | SS | FF |
|---|---|---|
| Insertion delay at registers, min, mean, max | 178.5, 336.2, 492.8 ps | 113.8, 203.1, 296.2 ps |
| Insertion delay at the 30 SRAM clock pins, min, mean, max | 246.8, 321.0, 427.2 ps | 148.7, 196.0, 265.1 ps |
| Skew over all 10,945 registers | 314.3 ps | 182.4 ps |
| Skew over the 992 port registers | 97.5 ps | 59.5 ps |
| Port register farthest from the mean (limit 55.6 ps) | 75.7 ps | 47.3 ps |

| Activity | Clock network | Share of total | Share of standard-cell power |
|---|---|---|---|
| Full load | 8.436 mW | 9.2% of 91.309 mW | 42.3% of 19.945 mW |
| Idle | 0.715 mW | 1.9% of 38.577 mW | 72.1% of 0.991 mW |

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
check no longer sees are in the run record "CI at global placement". `make signoff` takes about four and a half hours on
8 threads (run A: 3 h 30 min to GDS, then 1 h for the hand-off views, the signoff command, idle power and the project's
checks, beside other runs) and runs outside CI. It keeps going after a failed step and fails at the end if any step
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

- The design is not signed off, and no signoff run has judged the present RTL's layout. Runs C and D stopped in the
  tree stage on setup. With the frame table and the idle sweep on the pipeline's clock, the park queue's and miss
  table's gates delayed, and now the timer's and the units' reset copies' clocks delayed to the unit they feed, run E
  met setup (0.0 ps) and hold (+7.0 ps) at the end of the tree stage, and its global route had no overflow and ended
  at -7.06 ps of setup on 17 endpoints, the worst at the clock gate of one of the release engine's direct entries.
  Detailed routing then ended with no fault after seven passes (53 min on 14 threads). On extracted parasitics the
  routed database read -43.0 ps of setup at SS (TNS -1,872.5 ps) and -17.0 ps of hold at FF, with both corners in
  one session, before the ECO stage's repair. That repair met both on its own estimate, but the stage stopped on
  four placement overlaps, because it locked the cells that repair had resized (fixed in fa1bfb7). Run again, it
  stopped in its incremental routing on a scan enable pin without an access point (DRT-1231), on a net it had not
  changed. Clearing the wires of the nets around the changed cells did not help, so the stage's legalisation must
  keep that pin reachable, which it does not yet do. So run E has no GDS and no signoff figure (run record "Run E").
- Setup at SS: run B missed by 7.0 ps on two bits of the bitmap RAM's read address, launched about 136 ps before
  the RAM's read clock at FF, so that hold buffers went on the same OR tree. With the read clock on the pipeline
  gate's output, trial C took the read address off the worst paths, but setup still missed by 5.1 ps on two
  endpoints of the park queue's pointers that the ECO stage's repair had left at +0.6 ps. Since the frame table
  moved onto the pipeline's clock, the read clock hangs on a trunk net of its branch again. In run E's repair after
  global routing its bit 1 was the worst endpoint for a while, at -18.4 ps, and the repair's last figure of -7.06 ps
  names another endpoint. No extracted figure of it exists yet.
- Hold at FF missed by 16.0 ps in run B on six scan inputs of `walker_entry_slot[1]`, whose clock pins had taken a
  buffer each in the ECO stage before their nets had wires. The tree stage now moves leaf buffers to their
  registers, and the ECO stage gives slow pins a copy of their net's driver; trial C read +5.6 ps.
- Port skew: `engine.pipeline.valid_bits[134]` was 75.7 ps after the mean clock arrival at SS in run B and 89.5 ps
  in trial C (limit 55.6 ps). Its branch reaches its registers 46 to 157 ps after the mean. The corrected
  late-register step gives it a buffer of its own from a trunk 41 um away, which took it to 39.8 ps on trial C's
  tree, but that step has not been through routing. The full table of the 992 core port registers is in the run
  record "Closure trials". In run C the step moved 54 late registers onto one net, which made them later still and
  left 7 registers over the limit before routing. Each net now takes at most four, and a move that leaves its
  register further from the mean is undone (run D's tree stage: 185 early and 4 late, none undone).
  In run E the step delayed 354 early core port registers and 5 fabric ones (805 buffers) and moved 9 late ones, with
  none moved back.
  The step now prints the spread of each clock's port registers: in a trial of the tree stage on run E's placement
  (commit 257e754) the 996 core port registers lay from -183.4 to +142.9 ps of the mean at SS before the step and from
  -43.0 to +43.2 ps after, with placement parasitics.
- Clock slew: run B reached 64 ps at TT on three pins (limit 60 ps); trial C reached 41.6 ps with the threshold
  that the specification now derives (50 ps at SS). The tree stage of trial C added 1,307 hold buffers (+1.1% of
  area) where run A added 86, which the next full run must show fitting the outline.
- Utilization: the present RTL fills 51.94% of the core when placed and 53.86% after the tree stage (run E), against
  52% for the routed database, where run B had 49.9% placed and 51.7% routed. The row drain and the hold command added
  about 6,500 cells after the outline was frozen. After the tree stage the cells split into synthesized logic 20.11%
  of the core, the placement's slew and capacitance buffers 1.61%, the clock tree 1.05% (its dummy loads 0.30%), hold
  buffers 0.67%, and taps and SRAMs 30.24%. Keeping none of the placement's early buffers (`GPL_KEEP_OVERFLOW=0`)
  left 1,279 real slew misses and 52.73% at placement, and the delayed clocks of run E took the worst hold groups but
  no area. The tree's dummy loads are left out since f2bd14c, which saved 0.31% of the core in a trial on run E's
  placement. Reaching 52% routed needs about 900 um2 less, roughly a tenth of the logic, and no flow setting tried so
  far recovers that much. It is listed in `signoff/pending` as the layout check's own row.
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
- The record check compares with `runs/signoff.csv`, which holds run B's figures. It must be renewed from the next
  full run with `signoff run --only slack --record`.
- CI's aim is 20 minutes with the machine to itself, and no timed run has had it alone since 23434bd (26 min 25 s).
  `.ci/run` on fresh clones took 20 min 17 s at cc44e1a beside run E's detailed routing and ECO stage on 14 threads,
  24 min 21 s at 48dc3d0 beside run E's synthesis and placement on 10 threads,
  16 min 3 s at 2de2ecb beside a global-route trial on 8 threads, 21 min 21 s at
  4f8f3c1 beside a tree-stage trial and 24 min 20 s at 45ad07a beside run D. Synthesis, the floorplan and global
  placement are its longest path. Its global placement at 4f8f3c1 and 2de2ecb filled 51.9% of the core.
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
