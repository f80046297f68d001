# reorder_engine

The receive reorder engine of a tri-band Wi-Fi 7 access-point SoC. It takes MPDU descriptors from the three RX MACs,
puts each flow's frames back in sequence order, and hands in-order descriptors to the host DMA. Window state lives in
a hashed 4-way set-associative cache of 256 contexts, backed by host memory over AXI4, and out-of-order frames wait in
sixteen slot banks behind a crossbar. It is one flat block in ASAP7 at 900 MHz (core) and 400 MHz (fabric), with
about 55,000 cells and 23 SRAMs. The specification is in `doc/specification.rst` and the port-level interface in
`doc/interface.rst`.

![routed layout](runs/images/final.png)

The picture is run B's routed layout (`make layout-image`). Its placed cells by unit are in
[runs/images/place.png](runs/images/place.png), made from run B's placed database (`3_place.odb`) by
`flow/place_image.tcl`, which `make place-image` runs on a built tree: pipeline green, miss, park, flush and frame
tables yellow, links cyan, release engine magenta, crossbar red, spill dark green, AXI purple, and the AHB bridge,
CSR and timer blue, with the SRAMs hatched. Synthesis keeps only register names, so each gate is shown in the unit of
most of its neighbours.

The RTL is frozen (commit 0a8e5d8; later changes and their reasons are in the specification's RTL-freeze table) and
the die is fixed at 190.08 by 237.6 um (45,163 um2). `make signoff` has run as one command from a clean checkout to
GDS and a verdict, but the design is **not signed off**: that run ended in SIGNOFF FAIL, and each miss is listed in
`signoff/pending`.

## Targets and results

All figures come from run B of runs/clean_checkout_run.rst unless the table says otherwise. Run A was `make signoff`
in a fresh clone of commit c5d6744, moved on to commit 0c75469 before its ECO stage (only the ECO stage's hold mend
changed), on 8 threads; run B took run A's routed database and ran `make signoff` from the ECO stage on at commit
b25fdc7, whose hold mend no longer costs setup slack. Timing is from the signoff command, with extracted parasitics, 5%
OCV and the specification's uncertainty; setup is at SS and hold at FF. Power is at TT, the command's default, with
the platform's typical-only SRAM views and 1.5 mW per SRAM, so power and IR drop are estimates.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Hits accepted per cycle | at least 1.0 | 1.00 | bench, workload | met |
| Hits released per cycle | at least 1.0 | 1.00 | bench, workload | met |
| Hits in swapped pairs (SN 1, 0, 3, 2 ...) | 1.0 a cycle on hits | 1.00 accepted and released a cycle (0.10 before the row drain) | bench, workload, with the row drain | met |
| Bank read latency, all 16 banks | at most 6, all equal | 5 for every bank (14 cycles at the port, less the specification's drain overhead of 9); every read of every run is asserted at 5 cycles in the crossbar | bench, bank_latency, at 19b3cb8 | met; derived from the drain time, not timed at the requester (open below) |
| Setup, func, SS | no negative slack | -7.0 ps on 2 endpoints, the bitmap RAM's read address (run A: -99.9 ps on 6) | signoff slack | open, listed |
| Setup, shift, SS | no negative slack | +846.0 ps | signoff slack | met |
| Hold, func and shift, FF | no negative slack | -16.0 ps on 6 scan inputs of `walker_entry_slot[1]` | signoff slack | open, listed |
| Port budgets and skew at port registers | 5% of the period | 75.7 ps at SS (limit 55.6 ps) on 1 of 992 core port registers, late | signoff clocks | open, listed |
| Clock slew | 60 ps at TT | 64.0 ps on 3 of 11,044 pins | signoff clocks | open, listed |
| Slew, capacitance, fanout | Liberty's and the SDC's | no miss | signoff electrical | met |
| Utilization | 52% on the routed database | 51.7% (cells 21.4%, taps 0.5%, macros 29.7%) | make check-layout | met |
| Outline | 4 wide by 5 high, fixed at freeze | 190.08 by 237.6 um, 45,163 um2 | make check-layout | met |
| SLVT share | at most 35% of cells | 9.3% (5,885 of 63,011) | make check-layout | met |
| Signals on M1 to M7 | none above M7 | none; M8 and M9 carry power only | make check-layout | met |
| Pin sides | links west, release and AXI east, AHB and test north | no pin off its edge | make check-layout | met |
| Idle over full-load cell power | at most 15% | 5.0% (0.991 of 19.945 mW) | make power-ratio | met |
| Static IR drop per rail | at most 3% | VDD 2.73% (19.1 mV), VSS 2.36% | signoff ir | met |
| Cells | planned 50,000 | 54,977 synthesized; 50,261 logic cells, buffers and ties aside; 63,011 placed | signoff size | met (ceiling 100,000) |
| Routing and DRC | no fault | router 0, deck 0 | signoff routing, drc | met |
| LVS | pins and ports on their nets | passes | signoff lvs | met |
| Netlist against RTL | proved or simulated equal | passes | signoff rtl | met |
| Netlist against synthesis, gate simulation | equal, bench passes | both pass | signoff equiv, gatesim | met |
| Crossings | every crossing has its scheme | 81 crossings, all listed | signoff crossings | met |
| Scan shift through all chains | every chain returns the pattern | 7 chains of 1,563 or 1,564 flops and one of 99 | make scan-shift | met |
| No control output unknown after reset | none | none | make reset-xcheck | met |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 85% (28 of 30, 17 of 20; runs A and B: 86.7% and 85%) | signoff mutants at commit ca50fd3 | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | signoff coverage | met |
| Sign-off, both modes at every corner | SIGNOFF PASS | SIGNOFF FAIL: slack and clocks open, each miss listed; record failed on the setup slack, recorded from run A | signoff | open |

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

`make ci` is the test command; `.ci/run` installs what it needs and calls it. Build output goes to `build/`. CI
stops at global placement, and the floorplan check and its self-test read that database, as the early sign-off
does. The bench runs beside the flow, and the three checks of the placed database run side by side. In a fresh clone
on 4 cores of a loaded machine, `make ci` took 28 min 38 s (45 min 28 s with its steps one after the other), so it
still misses the 20 minutes that CI aims at. The flow's path sets that time, because the bench (mostly its mutants)
ends first. The bench's CI set is the full one: no run repeats another in full, and mutants and coverage stay.
Legal placement and the supply of every cell are checked after detailed placement, in `make layout`, and no longer
in CI. The times per step and what the floorplan check no longer sees are in runs/ci_global_placement.rst. `make
signoff` takes about four and a half hours on 8 threads (run A: 3 h 30 min to GDS, then 1 h for the hand-off views,
the signoff command, idle power and the project's checks, beside other runs) and runs outside CI. It keeps going
after a failed step and fails at the end if any step failed.

Tools the project needs, all installed on the machine: the `signoff` command (the project's sign-off, which the
project neither wraps nor tests), OpenROAD-flow-scripts with its asap7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and rumur for `make model`.

The project's own checks beside the signoff command, each with a self-test on planted faults: a scan shift
simulation through all eight chains of the final netlist (`make scan-shift`), a four-state reset simulation of the
final netlist in Icarus (`make reset-xcheck`), the routed database held to the outline, utilization, SLVT share, pin
sides and signal layers (`make check-layout`), and the idle to full-load power ratio from two signoff power runs
(`make power-ratio`).

## What is open

- CI misses its aim of 20 minutes: `make ci` took 28 min 38 s in a fresh clone on 4 cores of a loaded machine,
  with synthesis, the floorplan and global placement as its longest path. It has not been timed on the whole, idle
  machine that CI gets.
- The design is not signed off. In run B, setup at SS misses by 7.0 ps on two bits of the bitmap RAM's read address,
  whose hold and setup constraints pull apart (below). In run A it missed by 99.9 ps on six endpoints, because the ECO
  stage's hold mend then chose its pins before placing any buffer.
- Hold at FF misses by 16.0 ps on six scan inputs of `walker_entry_slot[1]`. Their clock pins took a buffer each in
  the ECO stage, which timed the new clock nets before they had wires, so after routing those registers were clocked
  later than repair assumed.
- One core port register, `engine.pipeline.valid_bits[134]`, is 75.7 ps later than the mean clock arrival at SS
  (limit 55.6 ps); the port skew step moves only early registers. Three register clock pins reach 64 ps of slew at
  TT (limit 60 ps), on leaf nets that the ECO stage left unbuffered because they were under its 55 ps threshold at SS.
- Run B's record check failed on the setup slack, which `runs/signoff.csv` then held from run A; the slack figures
  were then renewed from run B with `signoff run --only slack --record`, and no run has compared them since.
- The bitmap RAM's read address has a hold and a setup constraint that pull apart: each bit is reached from many
  frame-table registers through one OR tree, launched about 136 ps before the RAM's read clock at FF.
- Coarse clock gates at the clock entry, as the plan asks, cost far more setup slack than they save
  (runs/cts_trials.rst). The gates stay beside their registers, and the ungated tree reaches all of them.
- The Liberty models are nominal, because `write_timing_model` leaves out the 5% OCV, and give each output only its
  longest path. Against the flat block at SS they are optimistic by up to 32.2 ps at the inputs and 26.1 ps for output
  hold (run record "Hand-off views of run B"), so the integration notes ask the chip for 40 ps of margin there.
- The row drain's second review (findings R28 to R34) has runs in the extra bench. freed_row (R28) passes.
  replay_drain (R29), own_group (R30), starved_walker (R31) and timeout_drain (R32) fail on the present RTL. A replay
  holds in a slot whose drain read is pending, and on the RTL as Yosys reads it frame 3 leaves with the descriptor of
  frame 67. A flow in swapped pairs beside windows that own every other frame group gets 200 of its 600 frames no
  buffer and 200 late. Walk done and the hold command wait for the end of another flow's burst of row drains. A
  timeout flush comes 25 cycles after a row drain moved the start, where four ticks are 32. The coverage and mutant
  checks need every run to pass first, so both stand in `signoff/pending` until the fixes land.
- Swapped pairs from an odd start release 0.61 descriptors a cycle on one link in windows of 256 and 1,024 and 0.81
  on three links with windows of 64, 256 and 1,024 (swapped_link), because every 32nd pair needs the walker. In
  windows of 64, whose run wraps within the row, they reach 1.00. The specification claims one a cycle for the
  aligned phase only, so these figures are printed and not judged.
- Five mutants of the signoff draw survive, and we found no test that can tell them from the design. The idle run
  now catches the two others that survived runs A and B (a bank clock gate's test enable inverted and a way RAM's
  read enable stuck at 1), through the clock and read counts of the SRAM models.
  - A park queue pointer written with bit 1 inverted when a lookup joins miss entry 2's list after all its replays
    have been issued (rtl/park_queue.sv). A miss entry starts replaying at least five cycles after it locks its key,
    and every lookup that can still join its list was granted before the lock and leaves L4 within three cycles of
    it, so that write never happens for a miss entry. Flush entries take the same write on every drain.
  - The upper bound of L4's run range stuck at 1 for bit 19 (rtl/context_pipeline.sv). A run take ends below bit 63
    only in the wrapped part of the row where its run began, and the same job's first take has already cleared the
    bits above that end, so the wider range adds only clear bits after the run's end.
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
