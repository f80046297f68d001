First ``make signoff`` from a clean checkout
============================================

``make signoff`` ran as one command in a fresh clone of commit c5d6744, on 8 threads (run A, work folder
``clean/runA`` under the build cache), from synthesis to the GDS, the hand-off views, the signoff command in both
modes at every corner, idle power and the project's own checks. Before its ECO stage began, the clone was moved on to
commit 0c75469, whose only change to a file that the flow reads is ``flow/hold_mend.tcl``, a script that only the ECO
stage sources. The stages before it had already run and read nothing that changed. A second run (run B, work folder
``clean/runB``) is a copy of run A's work folder up to routing, moved on to commit b25fdc7, which changes
``flow/hold_mend.tcl`` again. Its ``make signoff`` found every stage up to routing current and ran from the ECO stage
on. Both used the same routed database.

Synthesis to routing (run A)
----------------------------

Synthesis gave 54,977 cells. After the tree, ``flow/port_skew.tcl`` buffered the clock pins of 183 early core port
registers and 4 fabric ones (382 buffers). Hold repair after the tree stopped at -72.3 ps on a scan input, with 86
hold buffers (``RSZ-0064 Unable to repair all hold checks within margin``), and setup stood at -0.3 ps. Global routing
had no overflow (726,310 um), and its repair left setup at +0.057 ps and hold at -32.9 ps on the bitmap RAM's read
address::

    final |       0 |      10 |            0 |    +0.1% | -32.862 | -95.519 | engine.bitmaps.memory/raddr_in[2]

Detailed routing took 1 h 26 min and ended with no fault, from 21,166 after its first pass. The M4 spacing faults of
the frozen-outline run at the foot of each stacked bank are gone with the 0.96 um gap between macros.

ECO stage (run A, ``flow/hold_mend.tcl`` of commit 0c75469)
------------------------------------------------------------

On the parasitics extracted from the routed database, setup was -23.7 ps at SS and hold -40.1 ps at FF. 42 register
clock pins were slower than 55 ps at SS and got a buffer each. Repair brought setup to +2.9 ps and inserted 4 hold
buffers, leaving the bitmap RAM's read address at -33.8 ps (``RSZ-0064``). The hold mend then placed 122 buffers on
the read address's branches, 325 nets were routed again, and detailed routing ended with no fault after four passes.
The stage's own report after routing read +3.6 ps of hold and -87.6 ps of setup.

Sign-off (run A)
----------------

The signoff run ended in ``SIGNOFF FAIL``, with 22 checks passed, rtl, routing, slack, electrical and record failed,
and clocks open::

    fail setup/func/SS: -0.09989 ns (at least 0), engine.pipeline.frame_lookup_key[7]$_SDFF_PP0_/QN to
      engine.bitmaps.memory/raddr_in[2]; 6 of 23883 endpoints miss, by 0.4215 ns in all
    fail hold/func/FF: -0.016004 ns (at least 0), releases.release_unit.walker_entry_slot[1].stored[60]$_DFF_P_/QN
      to releases.release_unit.walker_entry_slot[1].stored[44]$_DFF_P_/SI; 6 of 23806 endpoints miss
    fail port_skew/func/SS/core_clk: 0.075715 ns (at most 0.05555), engine.pipeline.valid_bits[134]$_SDFFE_PN0P_/CLK
      at 0.412, mean 0.3362; 1 of 992 port registers over
    fail slew/func/TT: 64.006 ps (at most 60), releases.release_unit.walker_entry_slot[1].stored[65]$_DFF_P_/CLK;
      3 of 11044 pins over

The rtl, routing and electrical checks failed only because their pending rows no longer match a miss, since the RTL
comparison, the M4 spacing faults and the slew at the bank SRAM clock gates all pass now. The record check failed on
the setup slack, which ``runs/signoff.csv`` held at +7.5 ps from the frozen-outline run.

The setup miss is the hold mend's. It chose every pin before placing any buffer, each pin with setup slack for its
own buffers, and paths from the pipeline's lookup key to the read address crossed several of them. A trial on the ECO
stage's routed database, extracted and read back as SPEF, read the same -99.9 ps. The hold mend now mends one path
at a time and reads each pin's setup slack after the buffers already placed (commit b25fdc7, run B).

The hold miss sits on the scan inputs of ``walker_entry_slot[1]``, whose clock pins were among the 42 that took a
buffer in the ECO stage. The stage timed those new clock nets before they had wires, so their registers were clocked
later after routing than repair had assumed.

Idle power at the reset tick was 0.991 mW of standard-cell power against 19.945 mW at full load, 5.0%
(``PASS power-ratio``), with 38.577 mW and 91.309 mW in all. The SRAMs' power is the estimate that the signoff
configuration gives them.

The project's own checks in the same ``make signoff`` passed on run A's final views: the scan shift through all
eight chains (``SCAN PASS: 11044 scan flops on 8 chains``), the four-state reset simulation (``XCHECK PASS``), the
layout check (utilization 51.7%, SLVT 9.3%, no pin off its edge, no signal above M7) and the power ratio. The
self-tests of the scan shift, the reset check and the layout check each caught their planted faults. The power
ratio's self-test failed, so ``make signoff`` ended with exit status 1::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/signoff/reorder_engine/report.json'

``make signoff`` hands it the workload report's path relative to the checkout, and the recipe reads it after
changing to a folder of its own. The recipe now makes the path absolute first (commit 9359c9a). Run alone from the
checkout on run A's reports, the self-test then passed the 10% idle report and caught the four planted faults.

ECO stage and sign-off (run B, ``flow/hold_mend.tcl`` of commit b25fdc7)
------------------------------------------------------------------------

Run B's ECO stage began from the same figures as run A's and made the same repairs up to the hold mend: 42 clock
buffers, setup to +2.9 ps, 4 hold buffers and the read address left at -33.8 ps. The hold mend, now mending one path
at a time and reading each pin's setup slack after the buffers already placed, put 125 buffers on 64 pins::

    hold_mend: 125 buffers; 0 short paths found no pin with the setup slack for their buffers
    eco: 328 nets rerouted

Detailed routing ended with no fault after four passes, and the stage's own report after routing read +1.6 ps of
setup and +5.0 ps of hold, against -87.6 and +3.6 ps in run A. In the signoff run, setup at SS went from -99.9 ps on
6 endpoints to -7.0 ps on 2, the bitmap RAM's read address::

    fail setup/func/SS: -0.007 ns (at least 0), engine.pipeline.frame_lookup_key[7]$_SDFF_PP0_/QN to
      engine.bitmaps.memory/raddr_in[2]; 2 of 23883 endpoints miss, by 0.01021 ns in all

Hold at FF stayed at -16.0 ps on the same six scan inputs of ``walker_entry_slot[1]``. The ECO stage's timing saw
them inside the margin, so neither repair nor the hold mend touched them.

Run B's signoff run failed its record check on the setup slack, which ``runs/signoff.csv`` held from run A at the
time. The slack figures were then renewed from run B with ``signoff run signoff/reorder_engine.toml --only slack
--record`` on run B's flow folder, which reported the slack check open, every miss under its pending row::

    figures: period_ns=1.111 setup_slack_ns=-0.007 hold_slack_ns=-0.016004

The file's other figures are the frozen-outline run's, and run B's signoff run found them within 2%.

In run B the project's own checks all passed on the final views, each self-test caught its planted faults, the power
ratio's among them (``selftest: the power ratio passed the good input and caught all four planted faults``), and idle
power was again 5.0% of full load. ``make signoff`` ended with exit status 1, from the signoff run's verdict.
