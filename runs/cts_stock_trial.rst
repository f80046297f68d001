Stock clock tree on the placed trial netlist
============================================

To see what the clock tree step needs from the project, we ran the flow's own clock tree stage, with no hook of ours,
on the placed database of the clean-checkout run of commit 0fded03 (8 threads). It was stopped during its setup
repair, so it has no report of its own, and these lines come from its log.

The tree builder put the SRAM clock pins on the macro tree (``Clock net "core_clk" for macros has 103 sinks``) and
gave each gated branch its own tree. Setup repair then started from 1,039 failing endpoints, all on ports::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -545.883 |  -249053.1 |  -161947.6 |   1039 | axi_arvalid
      90* |       1 |      70 |       19 |      0 |     0 |    +0.0% | -469.380 |  -247961.4 |  -160840.1 |   1039 | axi_rready

The cause is the port budgets. The SDC gives them against the mean clock arrival through ``at_mean_arrival``, which
before the tree is the ideal clock. The tree adds its insertion delay to every launching and capturing register, so
an output to ``axi_*`` with 610 ps of budget loses the whole insertion delay until the SDC is read again with the tree
built. Repair cannot buffer this away, and it only adds cells.

The clock tree stage therefore needs a hook of the project before any timing figure after it means anything. The hook
sets ``SKIP_CTS_REPAIR_TIMING = 1``, and in ``POST_CTS_TCL`` it sets ``::clock_tree_built`` to 1, sources the SDC again,
repairs timing and places again. The SRAM clock pins should also come off the macro tree and hang on the gated register
branches after the tree is built, as the specification says under Floorplan and clocking. No hold, routing or sign-off
figure came from this run.
