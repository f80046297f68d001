Run G: make signoff with the forwarding select's clock advanced
==============================================================

Run G is ``make signoff`` in a fresh clone of commit 0d13b30 with ``FLOW_THREADS=12``. Before its tree stage the
clone moved to commit 48a456c. It was the first run with the clock of L4's row forwarding select
(``engine.pipeline.s4_k1_row``) advanced in the tree stage, a port skew target of 36 ps and a setup margin of 25 ps
for global routing's repair. The machine was replaced while the ECO stage routed its changes, and the run's
databases and logs were lost with it. The figures below are those that the run had printed by then.

Cause found in run F's result
-----------------------------

Run F's second ECO stage failed setup at -61.9 ps on 530 endpoints. Timing its final database again on its SS
parasitics, 515 of the 530 failing endpoints, and 1,328 of the 1,998 endpoints within 50 ps of failing, were
launched by one register, ``engine.pipeline.s4_k1_row``, L4's row forwarding select. Its clock pin was a late leaf of
the pipeline's branch, 445.2 ps from the clock root at SS, and its output drove 51 loads through two buffers. The
register's own input had +216.9 ps of setup slack and the paths from it +92.9 ps of hold, so its clock could come
earlier without a miss at its input. The other 15 failing endpoints were on ``engine.pipeline.s4_slot`` (-22.3 ps).

Commit 0d13b30 adds ``CLOCK_SINK_ADVANCE = engine.pipeline.s4_k1_row*:80`` to the flow's configuration: the tree
stage's last step moves the register's clock pin up its branch, one level at a time, until its clock arrives at least
80 ps earlier at SS. Commit 48a456c times the database before that step reads the arrivals. On run F's final database
the step took the register's clock from 460.4 to 352.9 ps, and the worst setup path from it from -61.9 to +57.6 ps,
with a hold miss of -15.4 ps on one scan input that the ECO stage's hold repair takes.

Tree stage
----------

The step moved the forwarding select's clock from 445.2 to 341.9 ps at SS onto the net
``clknet_1_1_0_engine.arbiter.clk``. The port skew step printed these spreads, with the target of 36 ps:

.. list-table::
   :header-rows: 1

   * - Port registers
     - Before
     - After
   * - ``core_clk``, 996
     - -183.9 to +142.4 ps of the mean
     - -43.8 to +39.4 ps
   * - ``fabric_clk``
     - not kept
     - -18.2 to +10.9 ps

It added 790 buffers and moved 9 late registers. Hold repair added 2,242 buffers, and the stage ended at -0.6 ps of
setup (TNS -1.7 ps) and +6.8 ps of hold on placement parasitics.

Global and detailed routing
---------------------------

Global routing laid 834,124 um of wire with no overflow. Its repair, with the setup margin of 25 ps, found 2,330
endpoints under the margin, resized 1,188 cells, added 200 buffers and ended at +1.1 ps of setup, where run F's
repair ended at -17.1 ps. Hold repair added 907 buffers. The detailed router ended with no fault.

ECO stage
---------

On the extracted parasitics of the routed database the stage read::

    setup -18.5 ps, TNS -534 ps   (run F: -48.7 ps, TNS -5,066 ps)
    hold  -2.4 ps

and two register clock pins over the stage's slew threshold: the crossbar's channel 1 request gate at 327.8 ps and
the crossbar's reset register at 322.2 ps against 320 ps. The stage added 13 clock buffers, its first round of setup
repair read +6.3 ps on the extracted parasitics, legalization moved no cell more than 9.1 um, and 310 nets were left
to route again. The machine was replaced during that routing.

A trial on a copy of the routed database at commit bd90dd8 made only threshold voltage moves in setup repair
(``ECO_SETUP_SEQUENCE=vt_swap``). It started at -44.4 ps after the stage's clock buffers, which the repair times
without wires, and had reached -14.1 ps after 143 iterations when the machine was replaced.

What the run decided
--------------------

The advanced clock of the forwarding select and the setup margin in global routing's repair took the routed
database from -48.7 to -18.5 ps of setup before the ECO stage, so run H keeps them. Run F's record left out the
change that keeps the wires of cells which only change their threshold voltage, on a trial that read -66.7 ps with
``engine.parking.head[18][3]`` worst. That is the endpoint where run F's second ECO stage failed worst, and most of
that stage's failing paths started at the forwarding select, so the trial's figure says more of the select's late
clock than of the reroutes. Commit 14646df keeps those wires, since the flavors of a cell have the same pins, and
fewer nets routed again leave fewer paths to lengthen. Run H is the first full run with it.
