Hand-off views of run B
=======================

The hand-off views were written with ``make handoff-views FLOW_WORK=<copy of run B's flow folder>`` with the scripts of
commit e739ccb (comments aside), on 4 threads, from run B's final database of the ECO stage (run B of the run record
"First ``make signoff`` from a clean checkout"). The four sessions, SS, TT and FF in functional mode and SS in shift
mode, took 14 min 39 s. The view check then passed::

    check_handoff: PASS, 16 views; LEF 190.08 by 237.6 um with 903 signal pins on their edges, supply pins on M9,
    M1 to M7 blocked; every port of the SS, TT, FF models has its arcs but 211 constant, unread or held ones

The first run had no committed pin order and SRAM tables to compare with, so its tables were committed. A second run
of the whole target took 15 min 47 s, found both tables equal to the committed copies, and passed
the view check and the interface slack again with the same figures.

What the first views got wrong
------------------------------

The views that run B's own ``make signoff`` wrote read the SDC with its ``BUFx4_ASAP7_75t_R`` on the clock ports.
That model's maximum clock tree path on ``core_clk`` was 502.7 ps at SS, against 473.4 ps without the driving cell,
and the mean register arrival 336.2 ps against 307.2 ps, so every arc carried about 29 ps of the driver. Its abstract
blocked every layer from y = 0.715 um up, M8 and M9 over the supply pins included, and left the strip along the
south edge open on M1 to M7. The new abstract blocks M1 to M7 over the whole die and M8 only at its straps.

The first comparison of the SS model with the flat block showed three more faults of the model. Each was found by
reading one port's path in the flat block and in a wrapper around the model.

* The SDC's 5 fF output load was counted into each clock-to-output table on top of the table's own load index.
  ``rel_desc[10]`` read 737.8 ps at a 5 fF load in the model against 724.8 ps in the flat block without derates. The
  session now holds back the load (and the clock ports' driving cell) until the model is written. The model then
  reads 723.6 ps, and the output setup of every interface agreed within 2.2 ps.
* ``write_timing_model`` ignores the derates. Models written at SS with the 5% derates, without them, and with the
  clock path's early and late derates swapped were identical, for example the setup arc of ``link2_valid`` (falling)
  at 20.584 ps in all three. In the flat block that path needs 48.6 ps with OCV and 20.6 ps without, so the model is
  optimistic at the inputs by 5% of the input path and of the capturing register's insertion.
* Each output has one table, for its longest path. ``rel_desc[62]`` reads 456.6 ps (falling, 5 fF) for both setup
  and hold, while its shortest path in the flat block arrives at 431.8 ps without derates and 410.2 ps with OCV.

The last two are how the tool writes the model, so the specification now states the agreement that we expect
(Timing model of the block), and ``make interface-slack`` fails outside it.

Interface slack
---------------

The table gives the worst slack at SS of each interface in ps, for the model in its wrapper and for the flat block with
run B's parasitics, both in functional mode. The flat figures equal the signoff command's own where it reports them:
output setup 147.47 ps on ``rel_desc[10]`` and output hold 88.70 ps on ``ahb_hresp``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup, model / flat
     - Input hold, model / flat
     - Output setup, model / flat
     - Output hold, model / flat
   * - links
     - 278.04 / 246.50
     - 57.78 / 33.93
     - 482.60 / 482.08
     - 120.47 / 95.75
   * - release
     - 61.86 / 34.67
     - 73.79 / 48.37
     - 147.71 / 147.47
     - 144.42 / 118.37
   * - AXI4
     - 71.86 / 39.65
     - 66.71 / 39.75
     - 216.11 / 213.89
     - 117.91 / 94.59
   * - AHB-Lite
     - 933.42 / 923.83
     - 52.35 / 38.67
     - 988.96 / 988.60
     - 101.21 / 88.70

::

    interface_slack: PASS, all 16 figures of the model lie within the expected agreement with the flat block

``make interface-slack-selftest`` moved the setup arc of ``link2_valid``, the worst link input, 50 ps later in a copy
of the model, and the comparison failed on that figure alone::

    links     input   setup     228.04    246.50   -18.46  -10 to 40  link2_valid  OUTSIDE
    interface_slack: FAIL, 1 of 16 figures lie outside the expected agreement with the flat block

The same comparison at FF (``make interface-slack-fast``) also lay within the bounds. The model was optimistic by 4.8 to
18.8 ps on input setup, 6.7 to 15.6 ps on input hold and 5.6 to 12.6 ps on output hold, and output setup agreed within
0.8 ps. The flat block at FF gave the hold slack that Reorder engine integration notes quote, 4.10 ps at the link
inputs, 12.16 at ``rel_ready``, 3.52 at the AXI4 inputs and 9.67 at the AHB-Lite inputs, and 40.57 to 64.65 ps at the
outputs, where the model reads 18.37, 26.72, 19.11 and 16.39 ps at the inputs. The flat output setup of 325.80 ps on
``axi_awaddr[12]`` and input setup of 242.48 ps on ``axi_bvalid`` equal the signoff command's figures at FF.

The view check, on faults
-------------------------

On a copy of the views with the stock abstract's M5 obstruction (from y = 0.715 um) and ``link0_valid`` moved to the
east edge, the check failed on both::

    FAIL lef: pin link0_valid is on M4 at (190.056, 175.056), not on the west edge on M4
    FAIL lef: M5 is not blocked over the whole die

On a copy of the FF model whose hold arc of ``link0_valid`` was renamed, it failed with
``FAIL FF: input link0_valid lacks ['hold_rising'] to core_clk``. ``make check-handoff-selftest`` now plants the M5
obstruction and the renamed arc together and passed, because the check failed on both and on nothing else.

What was not checked
--------------------

The TT model was not compared with the flat block, and no model was read in a chip-level session. The GDS is
the flow's merged file, copied and not read back. The written SDCs were not read by the signoff command, and the LEF
was not read by a router. The views came from ``make handoff-views`` on a copy of run B's flow folder, not from ``make
handoff``, which builds the layout first.
