# reorder_engine

The receive reorder engine of a tri-band Wi-Fi 7 access-point SoC. It takes MPDU descriptors from the three RX MACs,
puts each flow's frames back in sequence order, and hands in-order descriptors to the host DMA. Window state lives in
a hashed 4-way set-associative cache of 256 contexts, backed by host memory over AXI4, and out-of-order frames wait in
sixteen slot banks behind a crossbar. It is one flat block in ASAP7 at 900 MHz (core) and 400 MHz (fabric), with
about 55,000 cells and 23 SRAMs. The specification is in `doc/specification.rst` and the port-level interface in
`doc/interface.rst`.

![routed layout](runs/images/final.png)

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
| Bank read latency, all 16 banks | at most 6, all equal | 14 cycles at the port for every bank with the row drain, 5 less the specification's drain overhead of 9; the bench still subtracts the former 20 and reports -6 | bench, bank_latency | open, listed (the bench's drain overhead) |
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
| Mutants caught | 85% of 30, 70% of 20 | 86.7% and 85% | signoff mutants | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | signoff coverage | met |
| Sign-off, both modes at every corner | SIGNOFF PASS | SIGNOFF FAIL: slack and clocks open, each miss listed; record failed on the setup slack, recorded from run A | signoff | open |

## Use

    make bench            # signoff run --only lock,design,bench,mutants,coverage
    make ci               # what CI runs: bench, flow through placement, early sign-off, floorplan check
    make layout           # the flow to GDS, through the ECO stage (build/flow/results/asap7/reorder_engine/eco)
    make handoff          # GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pins and SRAM places (build/handoff)
    make signoff          # layout, hand-off, the signoff command, idle power and the project's own checks
    make model            # the two Murphi protocol models (outside CI)

`make ci` is the test command; `.ci/run` installs what it needs and calls it. Build output goes to `build/`. `make
signoff` takes about four and a half hours on 8 threads (run A: 3 h 30 min to GDS, then 1 h for the hand-off views,
the signoff command, idle power and the project's checks, beside other runs) and runs outside CI. It keeps going after a failed step and fails at the end if
any step failed.

Tools the project needs, all installed on the machine: the `signoff` command (the project's sign-off, which the
project neither wraps nor tests), OpenROAD-flow-scripts with its asap7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and rumur for `make model`.

The project's own checks beside the signoff command, each with a self-test on planted faults: a scan shift
simulation through all eight chains of the final netlist (`make scan-shift`), a four-state reset simulation of the
final netlist in Icarus (`make reset-xcheck`), the routed database held to the outline, utilization, SLVT share, pin
sides and signal layers (`make check-layout`), and the idle to full-load power ratio from two signoff power runs
(`make power-ratio`).

## What is open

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
- The bank latency run still subtracts the walker drain's overhead of 20 cycles, so it reports -6 for every bank
  until the bench takes the row drain's overhead of 9 (listed). Review finding R22: software may change a host record
  only for a key that is not cached. It is listed.
- Mutants that survive in the signoff runs A and B, each without a better test yet: a clock gate's test enable inverted
  (rtl/clock_gate.sv), a way RAM's read enable stuck at 1 (rtl/twoport_ram.sv), a park queue write address bit
  inverted, the pipeline's L4 range compare stuck at 1 (rtl/context_pipeline.sv), and, in the control set, the miss
  table's reset stuck inactive (rtl/miss_table.sv).
