# reorder_engine

The receive reorder engine of a tri-band Wi-Fi 7 access-point SoC. It takes MPDU descriptors from the three RX MACs,
puts each flow's frames back in sequence order, and hands in-order descriptors to the host DMA. Window state lives in
a hashed 4-way set-associative cache of 256 contexts, backed by host memory over AXI4, and out-of-order frames wait in
sixteen slot banks behind a crossbar. It is one flat block in ASAP7 at 900 MHz (core) and 400 MHz (fabric), with
about 50,000 cells and 23 SRAMs. The specification is in `doc/specification.rst` and the port-level interface in
`doc/interface.rst`.

![placed layout](runs/images/place_dp.png)

This is the trial netlist: the full design is placed on its floorplan with scan flops and clock gates in. It is not
routed and **not signed off**.

## Targets and results

Figures marked "bench" come from `signoff run --only lock,design,bench,mutants`, and figures marked "place" from the
flow through detailed placement (slow corner, `func`, ideal clocks, 5% derates, 35 ps uncertainty), both from a run of
`.ci/run` on a clean checkout of commit 0fded03 (runs/place_miss18.rst). Nothing here is routed, so no figure is a sign-off figure.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Hits accepted per cycle | at least 1.0 | 1.00 | bench, workload | met |
| Hits released per cycle | at least 1.0 | 1.00 | bench, workload | met |
| Hits in swapped pairs (SN 1, 0, 3, 2 ...) | 1.0 a cycle on hits | 0.10 accepted and released a cycle | bench, workload, commit 9a8f3e1 | open, listed (R23) |
| Bank read latency, all 16 banks | at most 6, all equal | 5 for every bank | bench, bank_latency | met, resting on the specification's drain overhead of 20 cycles |
| Cells | planned 50,000 | 49,800 at synthesis, 50,848 placed | place | met |
| Setup slack after placement | no worse than -56 ps | +18.3 ps, TNS 0 | place | met before the clock tree |
| Utilization | 52% on the routed database | 51.9% placed | place | open: not routed, outline not frozen |
| SLVT share | at most 35% of cells | 9.7% | place | met at placement |
| Signals on M1 to M7 | M7 at most | M7 set as the top routing layer | place | open: not routed |
| Port budgets and exceptions | the specification's | sdc, constrained, exceptions pass | `signoff run --early` | met before the tree |
| Sign-off, both modes at both corners | SIGNOFF PASS | not run | | open |
| Idle over full-load cell power | at most 15% | not measured | | open |
| Static IR drop per rail | at most 3% | not measured | | open |
| Mutants caught | 85% of 30, 70% of 20 | 83.3% (25 of 30); control passes | bench | open, listed |
| Coverage | 90% of lines and branches | not run | | open |

## Use

    make bench            # signoff run --only lock,design,bench,mutants
    make ci               # what CI runs: bench, flow through placement, early sign-off, floorplan check
    make model            # the two Murphi protocol models (outside CI)

`make ci` is the test command; `.ci/run` installs what it needs and calls it. Build output goes to `build/`.

Tools the project needs, all installed on the machine: the `signoff` command (the project's sign-off, which the
project neither wraps nor tests), OpenROAD-flow-scripts with its asap7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and rumur for `make model`.

## What is open

- Everything after placement: clock tree, routing, GDS, and the sign-off run in both modes at both corners. The design
  is not signed off.
- Idle and full-load power, the static IR drop, coverage, the scan shift simulation and the four-state simulation
  after reset have not been run.
- The mutant bar misses by one mutant (25 of 30, bar 26). The row in `signoff/pending` names the survivors.
- Review finding R23: hits that arrive out of order reach only 0.10 a cycle, because each drain locks its key for the
  walker's round trip. The one-per-cycle rate holds for hits in order. The fix (the run taken at L4 from the row it
  already holds) is described in the review table and not built.
- Software may change a host record only for a key that is not cached (review finding R22). A command that evicts
  and holds a key for software does not exist yet.
- The placed utilization (51.9%) sits at the top of the floorplan check's range. The outline is sized again at RTL
  freeze from the first routed run.
