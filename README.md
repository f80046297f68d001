# reorder_engine

The receive reorder engine of a tri-band Wi-Fi 7 access-point SoC. It takes MPDU descriptors from the three RX MACs,
puts each flow's frames back in sequence order, and hands in-order descriptors to the host DMA. Window state lives in
a hashed 4-way set-associative cache of 256 contexts, backed by host memory over AXI4, and out-of-order frames wait in
sixteen slot banks behind a crossbar. It is one flat block in ASAP7 at 900 MHz (core) and 400 MHz (fabric), with
about 55,000 cells and 23 SRAMs. The specification is in `doc/specification.rst` and the port-level interface in
`doc/interface.rst`.

![routed layout](runs/images/final.png)

The RTL is frozen (commit 0a8e5d8) and the die is fixed at 190.08 by 237.6 um. The layout is routed to GDS, but the
design is **not signed off**: the sign-off run below ended in SIGNOFF FAIL on five checks, and each miss is listed in
`signoff/pending`.

## Targets and results

All figures come from one run unless the table says otherwise: the flow at the frozen outline (runs/frozen_outline_run.rst)
and `signoff run signoff/reorder_engine.toml` on its final database, at commit e5e3ad4, with the project's own checks
on the same views. Timing is from the signoff command, with extracted parasitics, 5% OCV and the specification's
uncertainty; setup is at SS and hold at FF. Power is at TT, the command's default, with the platform's typical-only
SRAM views and 1.5 mW per SRAM, so power and IR drop are estimates.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Hits accepted per cycle | at least 1.0 | 1.00 | bench, workload | met |
| Hits released per cycle | at least 1.0 | 1.00 | bench, workload | met |
| Hits in swapped pairs (SN 1, 0, 3, 2 ...) | 1.0 a cycle on hits | 0.10 accepted and released a cycle | bench, workload | open, listed (R23) |
| Bank read latency, all 16 banks | at most 6, all equal | 5 for every bank | bench, bank_latency | met, resting on the specification's drain overhead of 20 cycles |
| Setup, func, SS | no negative slack | +7.5 ps | signoff slack | met |
| Setup, shift, SS | no negative slack | +853.7 ps | signoff slack | met |
| Hold, func and shift, FF | no negative slack | -13.3 ps on 5 endpoints | signoff slack | open, listed |
| Port budgets and skew at port registers | 5% of the period | 143 ps at SS (limit 55.6 ps) on `core_reset_first_n` | signoff clocks | open, listed |
| Clock slew | 60 ps at TT | 151 ps on 20 pins | signoff clocks | open, listed |
| Slew, capacitance, fanout | Liberty's and the SDC's | 0.434 ns at the bank SRAM clock gates (limit 0.32 ns) | signoff electrical | open, listed |
| Utilization | 52% on the routed database | 51.7% (cells 21.5%, taps 0.5%, macros 29.7%) | make check-layout | met |
| Outline | 4 wide by 5 high, fixed at freeze | 190.08 by 237.6 um, 45,163 um2 | make check-layout | met |
| SLVT share | at most 35% of cells | 9.5% (6,051 of 63,806) | make check-layout | met |
| Signals on M1 to M7 | none above M7 | none; M8 and M9 carry power only | make check-layout | met |
| Pin sides | links west, release and AXI east, AHB and test north | no pin off its edge | make check-layout | met |
| Idle over full-load cell power | at most 15% | 28.1% (5.435 of 19.345 mW) | make power-ratio | open, listed |
| Static IR drop per rail | at most 3% | 2.81% (19.6 mV) | signoff ir | met |
| Cells | planned 50,000 | 54,924 synthesized, 63,806 placed with taps, tree and hold buffers | signoff size | met (ceiling 100,000) |
| Routing and DRC | no fault | deck: 0; router's rules: 12 M4 spacing faults beside stacked banks | signoff routing, drc | open, listed |
| LVS | pins and ports on their nets | passes | signoff lvs | met |
| Netlist against RTL | proved or simulated equal | 3 of 6 items fail on register names | signoff rtl | open, listed |
| Netlist against synthesis, gate simulation | equal, bench passes | both pass | signoff equiv, gatesim | met |
| Crossings | every crossing has its scheme | 81 crossings, all listed | signoff crossings | met |
| Scan shift through all chains | every chain returns the pattern | 7 x 1,562 and 99 flops | make scan-shift | met |
| No control output unknown after reset | none | none | make reset-xcheck | met |
| Mutants caught | 85% of 30, 70% of 20 | 86.7% and 85% | signoff mutants | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | signoff coverage | met |
| Sign-off, both modes at every corner | SIGNOFF PASS | SIGNOFF FAIL: rtl, routing, slack, clocks, electrical | signoff | open |

## Use

    make bench            # signoff run --only lock,design,bench,mutants,coverage
    make ci               # what CI runs: bench, flow through placement, early sign-off, floorplan check
    make layout           # the flow to GDS, through the ECO stage (build/flow/results/asap7/reorder_engine/eco)
    make handoff          # GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pins and SRAM places (build/handoff)
    make signoff          # layout, hand-off, the signoff command, idle power and the project's own checks
    make model            # the two Murphi protocol models (outside CI)

`make ci` is the test command; `.ci/run` installs what it needs and calls it. Build output goes to `build/`. `make
signoff` takes several hours on 8 threads and runs outside CI; it has not yet been run as one command from a clean
checkout (its steps were run one by one for the figures above). It keeps going after a failed step and fails at the
end if any step failed.

Tools the project needs, all installed on the machine: the `signoff` command (the project's sign-off, which the
project neither wraps nor tests), OpenROAD-flow-scripts with its asap7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and rumur for `make model`.

The project's own checks beside the signoff command, each with a self-test on planted faults: a scan shift
simulation through all eight chains of the final netlist (`make scan-shift`), a four-state reset simulation of the
final netlist in Icarus (`make reset-xcheck`), the routed database held to the outline, utilization, SLVT share, pin
sides and signal layers (`make check-layout`), and the idle to full-load power ratio from two signoff power runs
(`make power-ratio`).

## What is open

- The design is not signed off. The signoff run at commit e5e3ad4 failed five checks, and each miss stands in
  `signoff/pending` with its figure: hold at FF (-13.3 ps), skew at port registers (the core's first reset register
  143 ps early), clock slew at TT, slew at the bank SRAM clock gates, 12 M4 spacing faults where stacked banks abut,
  and the RTL comparison, whose register names do not pair because synthesis merged small arrays into wide memories.
- Idle standard-cell power is 28.1% of full load against 15%. Leakage alone is 16% of full load, so the next pass
  needs fewer LVT cells as well as a smaller ungated tree.
- Repair in the ECO stage is switched off: its incremental detailed routing reported a million faults and the cause is
  not found. The stage reports timing on extracted parasitics and passes the routed database on.
- Coarse clock gates at the clock entry, as the plan asks, cost far more setup slack than they save
  (runs/cts_trials.rst). The gates stay beside their registers, and the ungated tree reaches all of them.
- Hold repair after the tree took 4,253 buffers in this run against 534 in the first full run, most on scan inputs.
  The routed utilization is 51.7%, inside the target, but with little room.
- Review finding R23: hits that arrive out of order reach only 0.10 a cycle. Review finding R22: software may change
  a host record only for a key that is not cached. Both are listed.
- The next pass: a gap between stacked banks, synthesis that maps arrays to flops before memories merge and resets
  the AXI write ID, a buffer on every bank SRAM clock, delay on the early port registers' clock, fewer LVT cells, and a
  working ECO route.
