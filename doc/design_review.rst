Reorder engine design review
============================

Each finding below is a fault in the reorder engine's plan or RTL, with the case that shows it. R1 to R19 were found
before any design work, from the requirements and the plan alone, by working concrete cases through the plan and
recomputing its budgets. R20 to R24 come from a second review of the revised plan, R25 to R27 from model checking of
the revised plan, R28 to R34 from a review of the row drain (R23) after its RTL, R35 to R38 from a review of the
row drain from a row's last position (R33) after its RTL, and R39 from a review of the idle marks from every read
after their RTL (233fbfa). R40 was seen in a trace of the directed run for R39, and its cause in a hang of the
engine. Each fix is now in Reorder engine specification, and the last column names the testbench runs, model runs
(``make model``) or flow stages that check it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - R1
     - A way RAM write lands at the end of L5 and a read is taken at the end of L1, so a follower three or four grants
       behind reads start 100 after K/100 moved it to 101, holds K/101 and writes start 100 back. The flow stalls
       until the timeout. The bitmap row and frame group have the same hole.
     - serious
     - L3 compares against L4 (through the L4 loop), L5 and the last two completed writes, youngest first, for the
       context, bitmap row and frame group.
     - workload, ``make model`` (pipeline, and the runs without each bypass)
   * - R2
     - K/10 starts a drain of 11 to 20, K/21 is admitted four grants later, is held behind a walker that has already
       read its row, and drain done writes start 21 with held 0. Frame 21 is stranded.
     - serious
     - A drain locks its key from its L4 until its walk is done and its parked descriptors have replayed. Followers
       in flight park.
     - reorder, ``make model`` (messages, pipeline)
   * - R3
     - The record was written back with the old start and frame group, so a refill drained another flow's frame or
       waited for frames already spilled.
     - serious
     - Eviction flushes held frames to the spill ring. The record is written with start past the last flushed frame,
       held zero and no frame group.
     - evict, ``make model`` (messages)
   * - R4
     - Walker reads lost their bank to L5 slot writes with no retry, and five cycles later the walker took a stale
       return register as its slot.
     - serious
     - Each bank grants one request a cycle. L5 wins, a losing walker read retries, and latency counts from the grant.
     - bank_latency, review
   * - R5
     - With W = 64, start 0 and 5 held, SN 69 maps to slot 5 and was lost as a duplicate. A BAR behind the window moved
       start backwards. A no-buffer release left start behind a frame that had already left.
     - serious
     - d = (SN - start) mod 4096. W <= d < 2048 moves the window, d >= 2048 is late, a BAR behind the window is
       ignored, and a no-buffer release moves start past its SN.
     - reorder, flush
   * - R6
     - The grant credit overflowed at equality, with every miss entry taken, and engine operations held to it could
       never drain a full table.
     - serious
     - The credit counts the candidate. Engine operations skip every check, and replays skip the miss and park
       checks. New lookups stop with 12 or more of 16 miss entries in use.
     - miss, ``make model`` (messages, overflow checks)
   * - R7
     - Ready and valid outputs forced low straight from the reset pins left 22 ps for a pin-to-pin path to the AXI
       valids, and AHB-Lite wants HREADYOUT high in reset.
     - serious
     - Every ready and valid output is a flop cleared by the first reset register. ``ahb_hreadyout`` stays high in a
       fabric reset.
     - core_reset, fabric_reset, sign-off timing
   * - R8
     - Flops behind closed clock gates missed the synchronous reset, so miss-table valid bits and credits stayed
       unknown after power-up.
     - serious
     - Every clock gate enable includes its domain's reset, and a reset lasts at least eight cycles.
     - four-state reset simulation, core_reset
   * - R9
     - The AHB bridge broke at one-sided resets: a fabric reset cleared the held address mid-sample and wrote
       register 0, a stale acknowledge completed a write that never ran, and a short core reset replayed an access
       already answered with an error.
     - serious
     - A raised request completes its handshake across a fabric reset, the bridge raises no request until
       acknowledge is low, the fabric side refuses a waiting access on the synchronized core reset level, and the
       core ignores a request after its reset until it has seen request low.
     - core_reset, fabric_reset
   * - R10
     - The bitmap RAM kept stale bits across a core reset (and unknown bits at power-up), so a later flush released
       slots of a window that no longer existed.
     - serious
     - After a core reset the 64 bitmap rows are cleared before the link readies rise, in about 70 cycles.
     - core_reset
   * - R11
     - With start 63 and 64 held, 63 was released directly and 64 stayed in its slot until the timeout.
     - serious
     - Any in-order arrival with frames held starts a drain, and the walker follows the run across rows.
     - reorder
   * - R12
     - The walker and the pipeline shared the bitmap's ports, and under full link load the walker never got a row,
       so a BAR flush never ended.
     - serious
     - The walker takes and clears bitmap bits as engine operations through the pipeline.
     - flush, review
   * - R13
     - A sweep in the steady window of the hit run took a link grant, giving fewer than 1.0 accepted per cycle.
     - serious
     - The idle sweep takes only cycles with no other candidate, and register accesses do not use the pipeline.
     - workload
   * - R14
     - ``irq`` came from the core-domain register block but was timed on ``fabric_clk``, an unlisted crossing.
     - serious
     - ``irq`` passes a ``sync_cell`` into the fabric domain and is a listed crossing.
     - sign-off clock-domain crossing check, axi_error
   * - R15
     - The hub column's RAMs draw about 6.3 mW each, 32 mW in one column, against a plan that assumed 7.5 mW.
     - serious
     - The hub column's straps are sized for that current.
     - power grid stage, sign-off IR drop
   * - R16
     - An ``SDFH`` flop at SS takes about 115 ps from clock to output, which leaves about 850 ps of logic, not 900.
     - minor
     - The budget is restated at 850 ps.
     - synthesis and place timing
   * - R17
     - A clock tree "on M5 and above" could use M8 and M9, which carry power only.
     - minor
     - The tree is routed on M4 to M7, below M8 and M9. In the first run at the frozen outline, M5 as its lowest
       layer left thousands of rect-only faults.
     - clock tree stage, floorplan check (routing layers)
   * - R18
     - Hold at the SRAM inputs would take about five buffers on each of 2,178 inputs, and the 173 by 217 um core
       lands near 55 to 58% after routing growth.
     - minor
     - The SRAM clocks are tapped ahead of their launching registers, and the outline is sized at freeze from the
       first routed run's cell area.
     - sign-off hold at FF, floorplan check (utilization)
   * - R19
     - The platform's SRAM models OR each write into the old word, and the two-port model has other pins, so a
       reused slot reads the OR of two descriptors and a bitmap bit never clears.
     - minor
     - The wrappers carry simulation models written for the project.
     - every testbench run
   * - R20
     - Replays waited for park-queue and flush-table room that only replays can free. Sixteen keys with four
       back-to-back descriptors each fill the 64-entry park queue with 32 miss entries, and the first replay still
       needs a free park slot, so the engine hangs.
     - serious
     - A replay keeps its park slot until L4 acts on it and reuses the flush entry it was parked on, so replays need
       only release credit. The flush-table form could not be produced by the models, because every lookup in flight
       is counted, and it no longer arises.
     - review, ``make model`` (messages, and messages_replay_park_check)
   * - R21
     - After a window move the held run at the new start was not released. With frames 1 to 63 held, an arrival of
       64 moved the start to 1 and left 1 to 63 held until the timeout.
     - serious
     - Window rule 4 releases the run from the new start, and the moving descriptor is then classified again.
     - reorder, ``make model`` (messages_window_move_without_run)
   * - R22
     - A block-ack agreement written by software into the host record is ignored while the key is cached, and a
       key that had traffic before its agreement stays cached without one as long as the traffic goes on. The
       eviction write-back then overwrites the record.
     - serious
     - Records without an agreement are not cached, so a new agreement is seen on the key's next miss. To change or
       end a cached agreement, software puts the key on hold with the hold command, which evicts it, waits for
       the eviction's write responses and releases its descriptors with status on hold, rewrites the record, and
       releases the key, whose next descriptor reads the new record.
     - agreement (setup, change and removal of an agreement with traffic on the key on all three links, a hold
       during a fill, around a reorder timeout and with a full spill ring, commands out of turn), reorder, evict,
       ``make model`` (messages_cache_without_agreement, messages_hold, messages_hold_without_write_wait)
   * - R23
     - Hits that arrive out of order cannot sustain one descriptor a cycle. Each drain costs engine grants, five
       grants for a swapped pair with its drain, and it locks its key for the walker's whole round trip. The
       workload run measures 0.10 accepted and released per cycle on three cached flows whose sequence numbers
       arrive in swapped pairs.
     - serious
     - L4 drains the run within the bitmap row that the lookup read (row drain), with no flush entry, lock or engine
       grant, and the release engine reads the run's slots from a drain read queue in the release FIFO's order. A run
       that goes on into the next row, seen in a copy of each row's first bit, is left to the walker. A hold into a
       slot whose drain read is pending waits on a miss entry, and a group with pending reads is not allocated.
     - workload (figures swapped_hit_accepted_per_cycle and swapped_hit_released_per_cycle), swapped_link,
       held_ahead, run_crossing, drain_hazards, bank_latency, reorder, ``make model`` (pipeline,
       pipeline_without_frame_quarantine)
   * - R24
     - An AHB transfer in the first cycle after a fabric reset was lost, because the bridge's first reset register
       still held reset, but it was reported OKAY.
     - serious
     - The bridge captures the address phase when the raw reset pin is high and drives ``ahb_hreadyout`` low from
       the next cycle until the transfer has been served.
     - fabric_reset
   * - R25
     - The flush credit needed room for four lookups in flight plus the candidate in four flush entries, so one flow
       of back-to-back descriptors lost every fifth link grant with no flush pending.
     - serious
     - There is no flush credit. A lookup that finds no free flush entry at L4 takes a miss entry and waits on it,
       which the miss credit covers.
     - workload, ``make model`` (pipeline_flush_credit)
   * - R26
     - A window move over held frames held the moving descriptor at L4 in the slot of the frame at SN - W, which the
       same flush must still read. With W = 64, start 0 and 5 held, SN 69 overwrote frame 5's slot.
     - serious
     - The moving descriptor parks at the head of its flush job's list and is classified again when it replays.
     - reorder, ``make model`` (pipeline_window_move_holds)
   * - R27
     - With the frame table written at L5, two keys that held their first frame in consecutive grants took the same
       frame group.
     - serious
     - Frame table changes take effect at the end of L4.
     - reorder, ``make model`` (pipeline_frame_table_at_l5)
   * - R28
     - W = 64, key A at start 0 with frame 1 held in group G and another group free, grants A/0, A/3, B/x, A/2. A/0
       row-drains 1 and frees G, A/3 allocates G' and sets bit 3, and A/2, whose L1 read G's row, took that row with
       bit 1 cleared but without bit 3, released itself in order and left 3 stranded at the start of an unlocked
       window. With A/65 in place of A/2 the stale bit 1 made it a duplicate.
     - serious
     - The row that L1 read is used only while the forwarded context still names the group that L1 found. Otherwise,
       also when the context names no group any more, the row starts from zero and takes the key's holds and row
       drains in flight. This was in the RTL before the review (random seeds of reorder and soak had shown it) and
       handles both cases. The Reorder engine specification now says why the zero row is right, under Forwarding.
     - freed_row (both sequences), reorder and soak (random seeds)
   * - R29
     - W = 64, frames 1 and 3 held, grants A/0, A/65, A/2, A/67. A/65 waits on slot 1 and locks A, the replay of A/2
       row-drains 3, and the replay of A/67 one grant later meets the pending read of slot 3. Rule 12 claimed this
       could not happen, and the assertion that said so fired on it. Holding A/67 would write the slot before its
       read and release frame 3 with A/67's handle.
     - serious
     - A replay that would hold into a slot with a pending read takes no effect, the replays behind it stay, and
       its list's replay pointer returns to it. Its miss or flush entry replays again once no replay is in flight.
       The assertion is removed, because replays now meet pending reads legally.
     - replay_drain (the assertion fired on it before the fix). No run yet makes a replay on a flush entry's list
       meet a pending read, so the flush entry's wait is untested.
   * - R30
     - Four cached keys at W = 1,024 fill the frame table, and A gets swapped pairs. A/0 row-drains A/1 and frees
       A's only group, which the quarantine keeps from everyone, so A/3 finds no group (status no buffer) and A/2 is
       then late, on every pair while the table stays full.
     - serious
     - A group with pending drain reads is withheld only from other keys. The key that freed it may take it back
       when no group clear of pending reads is free, and its hold then compares key, row within the frame and
       position against the pending reads.
     - own_group, drain_hazards (another key still finds no group)
   * - R31
     - Swapped pairs on link 0 keep some drain read pending in almost every cycle. Walk done, a waiting miss
       entry's replay, the walker's reads and a hold command's eviction all waited for no drain read at all, so a
       BAR flush of flow B on link 1 never finished while link 0 ran.
     - serious
     - Walk done waits only for the job's own reads, and a waiting entry replays once no replay is in flight (rule
       10 catches a replay that still meets a read of its own slot). The walker reads whenever no run is queued,
       and a run handed over by L5 in the same cycle enters the order queue behind the walker's read.
     - starved_walker
   * - R32
     - W = 256, frames 1 and 5 held, the reorder timeout is granted one cycle after A/0. A/0 row-drains 1 without a
       lock, and the timeout then flushed 5 one cycle after the start moved, against the timer's bound.
     - minor
     - A timeout whose group's timer restarts, or whose group is freed, between its grant and its L4 does nothing.
       The timer raises it again if it expires anew.
     - timeout_drain
   * - R33
     - The swapped-pair rate holds only when the pairs line up with the rows. From an odd start the in-order frame
       at position 63 of a window of 128 or more has its run in the next row and goes to the walker every 32 pairs.
     - minor
     - First left as stated, at 0.61 a cycle for one flow. Then changed in the RTL: a descriptor at position 63 whose
       next row has its first position held and its second clear row-drains that one frame, with a bitmap write to
       the next row (Drains and flushes). Longer runs across a row end still go to the walker.
     - swapped_link (ten goals of the limits, each 1.00 accepted and released a cycle), ``make next-row``,
       ``make model-pipeline-rows``
   * - R34
     - The pipeline model at a window of two cannot reach locks and ordering rules 10 to 12, so its check of a
       replay meeting a pending read was empty.
     - minor
     - The model now lets such a replay wait as the design does, and the Reorder engine specification names the testbench
       runs that exercise the rules, under What the models leave out. A window of four would run far past five
       minutes.
     - drain_hazards, held_ahead, ``make model`` (pipeline)
   * - R35
     - W = 128, start 1599 (position 63 of its row) and 1600 held, then 1599, 1728 (SN + 1 + W), 1602 and 1601 back
       to back on one link. With the next-row write's L4 loop forwarding removed, 1728 is seen as held and released as
       a duplicate. The bench passes with that forwarding removed, with the next-row flag never set and with the
       row compare of the next-row match dropped, because no run sends a lookup of the next row one grant behind
       such a drain with its slot reused.
     - major
     - No RTL change. A monitor bound into the pipeline checks in every run that the flop copies of bits 0 and 1
       equal the bitmap RAM and that the rows L4 uses equal the RAM and the writes in flight, and its self-test
       builds the three changes and must see each fail.
     - ``make next-row``, ``make next-row-selftest``, ``make model-pipeline-rows``
   * - R36
     - The README still gave the odd-start pairs as not a target at 0.61 a cycle, against the ten goals of 1.0.
     - minor
     - The README's targets table and open items give the swapped_link figures.
     - swapped_link
   * - R37
     - With swapped_link added, fabric_reset had left the twelve runs of the design's own bench, so the test of the
       fabric reset alone would not count at a release.
     - minor
     - fabric_reset is back among the twelve, and the review regression run moves to the extra runs, which still run
       in every signoff run.
     - fabric_reset, review (extra runs)
   * - R38
     - The next-row flag of the write in L5 and ``s4_k1_next`` now join ``s4_k1_row`` in the L4 overlay select,
       one gate deeper than the path that the select's 80 ps clock advance was sized for. No violation is shown
       without a layout.
     - minor
     - ``s4_k1_next`` gets the same 80 ps advance. The paths from the flag and from both selects are to be read
       after the tree stage of the next layout run.
     - the next full layout run's worst paths (not yet run)
   * - R39
     - A walker step takes a way as named by a write in flight whenever the operation one or two grants ahead targets
       it, also when that operation writes nothing (a timeout, a locked hold, a lookup that parks, an install or a
       sweep that cannot go). The operation ahead marks the way in its L5, and the walker step, reading the way
       before that mark landed and taking no forwarded context, writes the whole word back with the mark cleared and
       the old stamp. Context {5,2} idle 5,000 ticks: a timeout of its group granted at cycle 0 marks it at the end
       of cycle 5, and a walker step for it granted at cycle 1 clears the mark at the end of cycle 6. Only a run of
       such pairs over every read of the set for about 28,000 ticks would let the stamp wrap.
     - minor
     - The walker step's own mark follows the copy that it writes back. It is set when the step's RAM copy shows the
       way 4,096 ticks idle and unmarked and no real write was forwarded to it (at L3 from L5 or the two completed
       writes, at L4 through the loop).
     - ``make directed`` (walker_mark, which reads the way RAM word when the walk done's write lands, and the
       directed fault own)
   * - R40
     - A reorder timeout that reaches L4 while its key is locked writes nothing, and its group asked again at every
       tick while its timer was due. Timeouts rank above park replays, hold evictions and the links, and the
       replays are what end a flush entry's lock. With ``TICK_PRESCALE`` 0, ``REORDER_TIMEOUT`` 10 and keys K0, K1
       and K2 on links 0, 1 and 2, each sending SN 3, SN 20, a BAR of SSN 10, SN 11 and SN 12 back to back, each
       walk done restarts its group's timer while 11 and 12 wait to replay, the timers come due again with the keys
       still locked, and two groups' timeouts are granted alternately in every cycle. No replay, hold eviction or
       link descriptor is granted again and the engine hangs after the three releases of SN 3.
     - serious
     - L4 reports a timeout that finds its key locked, and its group raises no timeout until a lock has ended (a miss
       or flush entry busy at the last pipeline clock edge is free) or the group is allocated, released or disowned.
       A lock that ended in the cycle before the report cancels it, since the timeout's L3 could not see that end.
     - ``make directed`` (timeout_lock, timeout_lock_random, and the directed fault lock)
