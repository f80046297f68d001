Run I: make signoff at 626d391 from a clean checkout, after run H4's ECO stage without pin swaps
================================================================================================

Run H3 had missed setup at SS by 2.5 ps on one endpoint, after the ECO stage's second repair pass had swapped the
inputs of a cell on that path and timed the swapped pin without its wire (run record "Run H: make signoff at bd90dd8,
and the ECO stage in passes"). Commit e1dc88d changes the ECO stage in three ways:

- setup repair runs with ``-skip_pin_swap``, so that it makes only threshold voltage swaps and upsizing, whose nets
  keep their extracted parasitics;
- a cell that keeps its place and its layout but has a pin on another net (a load moved to a hold buffer, or a pin
  swap if one were made) now has the nets of those pins routed again, where before the router found them as faults;
- a third repair pass follows the second, and like it does nothing while the routed and extracted result meets setup
  and hold with no slew fault.

Run H4: the ECO stage at e1dc88d on a copy of run H's routed database
---------------------------------------------------------------------

Run H4 is ``make signoff`` at e1dc88d with ``FLOW_THREADS=12`` on a copy of run H's build, which kept every stage up
to the routed database and ran the ECO stage, the GDS, the hand-off views, the signoff command and the project's
checks. The ECO stage took 37 minutes.

The clock pass repeated run H3's exactly: 13 copies of clock net drivers, 38 registers moved to them, 37 nets routed
again (573 faults in the router's first pass, none after its fourth), and on the extracted parasitics::

    worst slack max -23.8
    worst slack min -17.0
    tns max -423.7

The first repair pass, now without pin swaps (``RSZ-0100 Repair move sequence: VTSwapSpeed SizeUpMove``), found 167
setup endpoints and resized 42 cells, 31 of them only in threshold voltage, and read +6.1 ps after its first round.
Hold repair found 16 endpoints, the worst at -17.0 ps (``engine.pipeline.s4_next_sn[2]``, a scan input), and met all
of them with one buffer, whose 16 loads are among the 17 cells that kept their place with a pin on another net. 65
nets were routed again (778 faults in the router's first pass, none after its fourth). Routed and extracted::

    worst slack max 6.2
    worst slack min 2.5
    tns max 0.0

The second and third repair passes read the same figures and changed nothing (``eco: repair pass, setup 6.2 ps, hold
2.5 ps, 0 slew faults and 3 slow clock pins on extracted parasitics; nothing to do; the database is unchanged``).

The signoff command gave::

    FAIL  slack        36 of 37 items passed, 291 s
            fail pending/setup/*: nothing fails under the pending row reorder_engine:slack:setup/*: remove the row
    SIGNOFF FAIL reorder_engine (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

Setup at SS was +6.2 ps (``engine.pipeline.s4_context[37]`` to ``engine.frames.stamp[0][0]``), hold at FF +5.4 ps,
the core port register farthest from the mean 49.9 ps from it at SS (limit 55.6 ps), clock slew at TT 52.6 ps, and
every other check passed, the record check among them. The only failure was the pending list's setup row, which no
longer had a miss under it. The project's checks passed but utilization, at 53.8% as in run H3.

Commit 626d391 removes the setup row from the pending list.

Run I: make signoff from a clean checkout of 626d391
----------------------------------------------------

Run I is ``make signoff FLOW_THREADS=12 SIGNOFF_CONFIG="signoff/reorder_engine.toml --record"`` in a fresh clone of
commit 626d391, with an empty build folder. It started at 04:12 and wrote the placed database at 04:25, the tree
stage's at 04:51, the routed database at 06:27, the ECO stage's result at 07:24, the GDS at 07:38 and the signoff
command's report at about 08:10. Every figure up to the routed database is run H's (-0.6 ps of setup and +6.8 ps of
hold after the tree stage, -18.5 ps and -2.4 ps extracted before the ECO stage), and every figure of the ECO stage,
the hand-off views and the signoff command is run H4's, as ``make handoff-figures`` and the signoff command's
report show line for line. Runs G, H and I have thus built the same routed database at 12 threads on two machines.

The signoff command gave::

    PASS  slack        36 of 36 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 1615 s
    SIGNOFF PASS reorder_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The record check does not apply to a run with ``--record``, which wrote ``runs/signoff.csv`` afresh. The lock check
does not apply in a clone outside the project's own folder, where the locked copy is not present.

The project's checks after it gave::

    PASS power-ratio idle 1.044 mW is 4.6% of full load 22.649 mW (at most 15%)
    PASS outline        die 190.08 x 237.60 um, width to height 0.8000, 0.00% from 0.8 (1% allowed)
    FAIL utilization    53.8% of the core in cells, taps and macros (range 40 to 52%); 94.8% with 124542 fill and
                        decap cells; cells 23.5%, taps 0.5%, macros 29.7%
    PASS slvt           8747 of 71836 cells, 12.2% (at most 35%); 9.4% of their area
    PASS signal-layers  4838831 wire and via segments on signal nets; above M7: none

The scan shift, the reset check, the clock figures and every self-test passed. Utilization is the one miss, and its
own row stands in ``signoff/pending``, so ``make signoff`` ended with a failure on that check alone.

.. list-table::
   :header-rows: 1

   * - Figure (signoff command)
     - Run H3
     - Run I
   * - Setup, func, SS
     - -2.5 ps, 1 endpoint
     - +6.2 ps
   * - Hold, FF
     - +5.4 ps
     - +5.4 ps
   * - Core port register farthest from the mean, SS
     - 49.9 ps
     - 49.9 ps
   * - Clock slew, TT
     - 52.6 ps
     - 52.6 ps
   * - Placed cells
     - 71,834
     - 71,836
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

The worst setup and hold paths are in ``runs/run_i_worst_paths.txt``. Setup at SS runs from
``engine.pipeline.s4_context[37]`` to ``engine.frames.stamp[0][0]`` with 6.2 ps, and hold at FF from
``releases.release_unit.direct_entry_slot[4].stored[67]`` to ``stored[83]`` of the same entry, a scan input, with 5.4
ps.

Release run on run I's build
----------------------------

``signoff run signoff/reorder_engine.toml --release`` on run I's build, in the same clone, with its own output folder,
took 30 min 47 s and gave::

    PASS  mutants      2 of 2 items passed, 777 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS reorder_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release only design.json's twelve runs count, and they gave 98.0% of lines and 95.9% of branches, and 90% (27 of
30) and 85% (17 of 20) of the mutants. Three mutants that survive them (numbers 1, 25 and 104 of the draw) were
caught in run I's signoff command by the extra bench's own_group, held_ahead and starved_walker runs. The record check
compared run I's figures with the ``runs/signoff.csv`` that run I had written, and the lock check did not apply in a
clone outside the project's own folder.

make signoff at later commits on run I's build
----------------------------------------------

After run I the project gained the bank latency benches (8680dfe and 118b36d) and documents, and at 36b42df a stamp of
the ECO stage's inputs that holds their digests without their paths, with four comments in ``flow/config.mk``,
``flow/eco.tcl``, ``flow/pdn.tcl``, ``flow/cts_finish.tcl`` and the testbench reworded. ``make signoff
FLOW_THREADS=12`` ran twice more in run I's clone, each time on run I's build folder and not from a clean checkout.
Before each run every file of the clone was given an older date than the build, so make kept the stages up to the
routed database. Between 626d391 and 36b42df those stages' scripts and settings differ only in the comments above.

At a74dda2 the run took 62 min 30 s. The ECO stage was kept, since its stamp matched, and the GDS, the hand-off views,
the signoff command and the project's checks ran again. At 36b42df the run took 1 h 36 min. The stamp's new form and
the reworded comments made the ECO stage run again, and its clock pass and its three repair passes printed the same
lines as in run I::

    eco: 13 clock buffers
    eco: repair pass, setup 6.2 ps, hold 2.5 ps, 0 slew faults and 3 slow clock pins on extracted parasitics; nothing to do; the database is unchanged

Both runs gave run I's figures, and the worst setup and hold paths that ``scripts/worst_paths.py`` printed were the same
line for line. The record check compared them with the ``runs/signoff.csv`` that run I's ``--record`` wrote::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS reorder_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    BANK LATENCY PASS
    REQUESTER LATENCY PASS
    FAIL utilization    53.8% of the core in cells, taps and macros (range 40 to 52%); 94.8% with 124542 fill and decap cells; cells 23.5%, taps 0.5%, macros 29.7%
    make signoff: exit status 1

Every other project check and self-test passed, the two bank latency checks among them, so the utilization check is
again the only failure.

``signoff run signoff/reorder_engine.toml --release`` then ran on that build at 36b42df, in 26 min 57 s, and gave
run I's release figures (mutants 90% and 85%, coverage 98.0% of lines and 95.9% of branches by design.json's runs)::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS reorder_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
