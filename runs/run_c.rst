Run C: make signoff of the row drain RTL, stopped in the tree stage
===================================================================

Run C was ``make signoff`` in a fresh clone of commit 237ec46, the first full run of the RTL with the row drain, the
hold command and the fixes of findings R28 to R34 of the design review, with ``FLOW_THREADS=12``. It was started at
16:22 beside CI and stopped at 17:16 in the tree stage's timing repair, because it could not converge and could not end
within the time left. It reached no routed database and no signoff verdict.

What it showed
--------------

Synthesis gave 59,166 cells, against 54,977 for run B's RTL. Global placement filled 51.6% of the core, against 49.9%
for run B's RTL (the same commit's CI run). The placed database, timed with placement parasitics and ideal clocks in a
session of its own (``report_wns``, ``report_checks`` at SS), misses far more than run A's did at the same stage:

.. list-table::
   :header-rows: 1

   * - Placed database
     - WNS (ps)
     - TNS (ps)
     - Worst endpoints
   * - run A (c5d6744)
     - -51.8
     - -1,078
     - ``engine.pipeline.s1_op``
   * - run C (237ec46)
     - -260.8
     - -294,541
     - ``engine.pipeline.s4_stale``, ``s3_stale``, ``s2_stale``, ``engine.frames.allocated[10]``, ``engine.frames.owned[10]``

The worst path starts at the L5 bitmap row register and runs through the row drain's run scan, the frame table's
group free and the timer restart into the stale flags that the fix of finding R32 added at L2 to L4::

    Startpoint: engine.pipeline.bitmap5[95]$_SDFF_PN0_
    Endpoint: engine.pipeline.s4_stale$_DFF_P_
        1312.8   data arrival time
        1052.0   data required time
        -260.8   slack (VIOLATED)

About 30 cells lie on it, and the frame table's allocation takes the same run result. A check of the first row drain
RTL before placement had reported +44 ps without wires. The stale flags come from the fix of R32 and the group
choice from the fix of R30, both made after that check, and no timing was run on them before this run.

The tree stage's port skew step found 535 early and 82 late port registers on the core clock, most of the late ones
the release engine's ``order_reads`` registers that the row drain added, and 7 were still more than 55.6 ps from the
mean after the step (up to 100 ps late, before routing). Its timing repair then started at -685.0 ps and a TNS of
-348,782 ps on 2,845 endpoints, at a clock gate's enable, where run A's had started at -248.1 ps on 967 endpoints and
ended at +0.056 ps. After 110 iterations it stood at -544.7 ps.

What follows
------------

The row drain's decision, the group free and the R32 stale marking must be cut by a register before they reach the
stale flags and the frame table's allocation, or the stale mark must be taken from the timer's restart a cycle later,
so that the RTL meets 900 MHz at placement again before the next full run. Nothing after the tree stage was judged.
