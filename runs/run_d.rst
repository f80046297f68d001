Run D: make signoff after the L4 timing changes
===============================================

Run D is ``make signoff`` in a fresh clone of commit 45ad07a with ``FLOW_THREADS=12``, started at 19:21. Its RTL is
run C's with two changes to L4 that leave every result the same and take the late signals last, and its port skew
step has the two corrections described below.

Why L4 missed by 260 ps
-----------------------

Run C's placed database missed setup by 260.8 ps on 2,845 endpoints (run record "Run C"). Its worst paths began at two
registers of L5 and ran through the whole of L4:

* From ``bitmap5.valid``, 190 ps of fan-out buffers into the overlay of the bitmap row, then the gap search, the run
  length (a 7-bit subtraction), the held count after the drain (an 11-bit one) and its compare with zero, into the
  frame table's release, the stale flags and the allocation. The gap's position arrived at 645 ps and the compare at
  1,015 ps.
* From ``context5.valid``, 127 ps of fan-out buffers on the forward select, which reaches every bit of the L4
  context, then the held count, the group and the key of the selected context into the drain, the slot-busy test and
  the retry decision, into the park queue's lists at -257.9 ps (found once the first change had taken the other path
  off the top).

A fan-in listing of every gate on the two worst paths (the registers in each gate's input cone) named the signals,
since synthesis keeps only register names.

The fix
-------

Both changes keep the definitions in the RTL and hold the new forms to them with an assertion in every cycle, which
fires at 284 ns in the reorder and swapped_link runs when the new gap test is broken on purpose.

* Whether a run exists is the bit after the descriptor's position, read from the row with the L5 write laid over it
  (a window of 64 wraps to bit 0). Whether the drain empties the window is whether the first gap lies at the target
  position + 1 + held. The held count after the drain and the next operation's distance to the new start are
  subtractions whose upper half is chosen by the borrow of the lower, so the gap's position passes only a 6-bit
  subtraction.
* The drain-empty test, the next row's first bit, the slot-busy test, the walk done's empty window and the key
  compare are computed from both candidate contexts (the one read at L3 and the one written by the operation ahead)
  and the forwarded one is selected last.

.. list-table::
   :header-rows: 1

   * - Placed database, SS, placement parasitics, ideal clocks
     - WNS (ps)
     - TNS (ps)
     - Worst endpoints
   * - run A (c5d6744, before the row drain)
     - -51.8
     - -1,078
     - ``engine.pipeline.s1_op``
   * - run C (237ec46)
     - -260.8
     - -294,541
     - stale flags, frame table allocation
   * - first change only (a63870f, own placement)
     - -257.9
     - -273,617
     - park queue lists, from ``context5.valid``
   * - run D (45ad07a, both changes)
     - -44.6
     - -4,261
     - the bitmap RAM's read address, park queue pointers, ``s1_op``

Port skew step
--------------

In run C the late-register part of the port skew step moved 54 registers onto one net that fed leaf buffers, and that
net's new load made them later than before (``order_reads[20]`` from 438.3 to 486.4 ps against a mean of 386.4 ps),
leaving 7 port registers more than 55.6 ps from the mean. Each net now takes at most four moved registers, and a
register whose move left it further from the mean than before (or than the target) goes back to its own net, with its
buffer removed. A trial of the step on run B's tree with a target of 15 ps (to make many registers late) moved
registers back without error, for example ``axi.axi_araddr[18]`` at 484.7 ps against 443.7 ps before its move.

CI at the same commit
---------------------

``.ci/run`` on a fresh clone of 45ad07a, beside run D at low priority, passed in 24 min 20 s. Its bench passed every
run, with hits and swapped pairs at 1.00 accepted and released a cycle, bank latency 5, lines 99.3% and branches
98.4% covered, and mutants 96.7% (29 of 30) and 90% (18 of 20) caught. The survivors are the park queue's RAM write
address bit 1, the miss table's reset and bit 15 of the spill count. Global placement filled 51.6% of the core.

Tree stage
----------

The tree stage's port skew step found 185 early and 4 late core port registers, added 503 buffers and moved no
register back. Timing repair then started at -252.6 ps and a TNS of -110,765 ps on 1,651 endpoints (run A's started
at -248.1 ps on 967 endpoints and ended at +0.056 ps). After 1,310 iterations it stood at -144.4 ps, with no change in
the worst slack for its last 600, and run D was stopped there at 20:51. It reached no routed database.

::

       0* |  ... |    +0.0% | -252.564 |  -202885.4 |  -110764.8 |   1651 | _106224_/ENA
    1310* |  ... |    +0.1% | -144.373 |  -176775.6 |   -74096.0 |   1651 | timer.sweep_set\[5\]$_SDFFE_PN0P_/D

The endpoints that held it were the frame table's registers, the clock gates that synthesis builds for its enabled
registers (``_106224_`` gates ``engine.frames.stamp[9]``), and the timer's idle sweep set. The tree was built again on
run D's placement in a session of its own and stopped before repair, with every register's clock arrival at SS
grouped by unit:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``engine.pipeline``
     - 2,313
     - 380.6
     - 413.0
     - 472.7
   * - ``engine.frames``
     - 528
     - 216.4
     - 298.9
     - 360.1
   * - ``timer`` (idle sweep set)
     - 6
     - 221.6
     - 224.5
     - 238.5
   * - all registers
     - 
     - 
     - 366.1
     - 

The frame table and the timer run on the free clock, whose tree reaches them directly, while the pipeline's registers
sit below its clock gate. L4 writes the frame table and the arbiter grants the idle sweep, so these paths lost 115 to
190 ps of skew, and the synthesized gates of the frame table, clocked at their own input pin, lost more. The worst
path before repair ran from ``engine.pipeline.bitmap5`` (clock at 466 ps) to the enable of ``_106209_`` (clock at
296 ps) in the variant below.

A second build of the tree with latency balancing on (without ``-no_insertion_delay``) started repair at -174.7 ps
and a TNS of -73,257 ps, but gave a bank SRAM's clock pin 823 ps of latency against 152 ps for another, as the
clock tree trials had already shown (Clock tree trials on one placed database).

What follows
------------

The frame table now runs on the pipeline's gated clock, and so do the timer's idle sweep registers, and the pipeline's
gate also opens on every tick so that the reorder timers run while the links are quiet. The bitmap RAM's read clock,
which hung on the pipeline gate's output because the frame table's registers launched its address from the free
tree, goes back on a trunk net of its branch.

Trials after run D
------------------

The RTL of commit d02886f (frame table and idle sweep on the pipeline's clock) was synthesized and placed
again on its own (5 threads), and its tree was built several times on that placement, each in a session of its own.
Slack is the flow's own at SS with placement parasitics, at the start of the tree stage's timing repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (ps)
     - TNS at endpoints (ps)
     - Arrival mean, pipeline / frame table / park queue / miss table (ps)
   * - placed, ideal clocks
     - -78.5
     - -21,767
     - -
   * - tree as in run D
     - -223.3
     - -205,148
     - 440 / 458 / 364 / 395
   * - latency balancing on
     - -185.9
     - -131,248
     - 416 / 433 / 431 / 365
   * - park gate 4 and miss gate 2 buffers later
     - -163.8
     - -118,266
     - 438 / 456 / 469 / 449

The frame table and the sweep set now arrive with the pipeline. The worst path of the tree as in run D ran from
``engine.pipeline.s4_slot[0]`` (clock at 486.8 ps) to ``engine.parking.pointer[1][2]`` (clock at 335.7 ps). The park
queue's branch is smaller than the pipeline's and reaches its registers about 80 ps earlier on average, and the miss
table's about 45 ps earlier. Delaying those two gates' clock inputs took the start of repair from -223.3 to -163.8 ps,
after which the worst path was the release engine's entry gates from ``rel_ready``.

With the tree as in run D, the tree stage's own repair on this placement went from -223.3 ps to -52.8 ps in 560
iterations and was still improving, where run D's had stalled at -144.4 ps.

The tree stage with the delayed gates (the flow of commit 4f8f3c1 on d02886f's placement, 6 threads) then ran its repair
to the end. Setup repair ended at -10.6 ps with a TNS of -17.2 ps on 2 endpoints, where run A's had ended at +0.056 ps::

    final |       6 |     870 |       90 |     11 |    34 |    +0.1% |  -10.627 |  -142803.3 |  -17.2 |  2 | engine.pipeline.walk_job\[67\]$_DFF_P_/D

Hold repair then found 2,866 endpoints short, the worst at -188.7 ps on ``engine.frames.stamp[9][10]``, which takes
``timer.now`` from the free tree (about 205 ps) into a register that the frame table's move put about 250 ps later.
After 2,500 iterations it had inserted 3,216 buffers (+1.0% of area) and stood at -91.9 ps::

        0 |       0 |       0 |            0 |    +0.0% | -188.719 | -48766.113 | engine.frames.stamp[9][10]$_DFFE_PP_/D
     2500 |       0 |    3216 |            0 |    +1.0% |  -91.928 |  -2972.459 | core_reset_first_n$_DFF_P_/SI

Hold repair went on to +6.9 ps after 3,180 iterations with 4,195 buffers (+1.3% of area), and the stage ended at
-11.0 ps of setup (TNS -114 ps) and +6.9 ps of hold. Its database holds 23,354 um2 of cells and macros, 53.9% of the
core, against 52% for the routed database. Global routing of it had no overflow on any layer (23.2% of the routing
resource used), and its repair started at -94.9 ps on 988 endpoints with global-route parasitics.

So the moves that balance setup open hold paths from the registers left on the free tree (the timer's count, the
reset synchronizers and the scan inputs behind them) into the later branches, and their buffers cost area that the
outline does not have. The next step is a tree whose branches are balanced by the builder, with the bank gates
given a sink while it runs, rather than more delay on single gates.

``.ci/run`` on fresh clones passed at 4f8f3c1 in 21 min 21 s beside the tree-stage trial and at 2de2ecb in 16 min 3 s
beside the global-route trial, each with the same bench figures as at 45ad07a and 51.9% of the core at global
placement.
