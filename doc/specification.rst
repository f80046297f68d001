Reorder engine specification
============================

The reorder engine sits between the three RX MACs of a tri-band access point and the host DMA. Each MAC hands it
MPDU descriptors of every flow it receives, in the order they came off the air, and the engine passes them on to the
host in sequence order per flow, holding back frames that arrived ahead of a gap until the gap fills, a block-ack
request moves the window, a reorder timer expires, or the flow's state is evicted. Under multi-link operation one
flow can arrive over all three links, and the three links therefore share one engine.

A flow is a station and TID pair, which forms its 15-bit key. The state of each flow's block-ack window (start
sequence number, size, agreement, held frames) lives in host memory as a 16-byte record, and the engine caches up to
256 windows in a hashed 4-way set-associative context cache. Out-of-order frames wait in sixteen slot banks of 256
slots, reached through a crossbar. The block is one flat ASAP7 design at 900 MHz with 23 SRAMs and about 61,000
synthesized cells (61,019 in the synthesis of 99565f4). It was planned at about 50,000, and the row drain and the hold
command, which came after the RTL freeze (Core size), added the rest. The port list, formats and registers are given in the Reorder engine interface.

Data flow
---------

Take one descriptor on link 1. It enters the link's two-entry skid buffer, where its key is hashed to one of 64 sets.
The collision arbiter grants one operation a cycle, and when it grants this descriptor it enters the context
pipeline. L1 addresses the four way RAMs of its set and the receive bitmap row of its window, L2 reads them, L3
matches the tag and forwards any newer context still in flight, and L4 applies the window rules. A descriptor at the
window start is released at L5 into the release FIFO and leaves on the release port a few cycles later. A descriptor
ahead of a gap has its 64-bit slot written into a bank at L5 and its bitmap bit set. When the gap fills, L4 takes the
run of held frames that follows it from the bitmap row that the lookup has just read, clears their bits and moves the
window start past them in its writes. This is a row drain. The release engine then reads the run's slots through the
crossbar and releases them right behind the gap-filling descriptor. Only a run that goes on into the next bitmap row
is left to the release engine's walker, which takes the bitmap bits through the pipeline.

If the key misses in the cache, L4 takes a miss table entry, which reads the host record over AXI4 while later
lookups go on. The missing descriptor and any followers of its key park in the park queue. The fill is installed by
an engine operation through the pipeline, and the parked descriptors then replay in order. A fill into a full set
evicts the idlest way. Its held frames go to a spill ring in host memory and its record is written back.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``link_ingress`` (x3)
     - two-entry skid buffer per link, registered ready, key hash
   * - ``collision_arbiter``
     - one grant a cycle, holds back locked keys, credit checks
   * - ``context_pipeline``
     - stages L1 to L5 with way and bitmap reads, tag match, forwarding, window rules, table updates and write-back
   * - ``miss_table``
     - ``MISS_ENTRIES`` outstanding misses, CAM on key, one AXI read per entry, fill install request
   * - ``flush_table``
     - four flush entries, each locking a key while the walker runs its drain, flush or eviction job
   * - ``park_queue``
     - 64 parked descriptors in linked lists, one list per miss or flush entry, and their replay
   * - ``frame_table``
     - sixteen 256-slot frames in aligned groups of 1, 2 or 4, with one reorder timer per group, and no group given
       to another key while a drain read of it is pending
   * - ``bank_crossbar``
     - per-bank arbitration, request fan-out and registered return mux for the sixteen slot banks
   * - ``release_engine``
     - release FIFO to the release port, drain read queue, and the walker that runs drain and flush jobs
   * - ``spill_engine``
     - eviction jobs, which send held slots to the spill ring and then write the record back
   * - ``axi_master``
     - AR and R for fills, AW, W and B for spill entries and records
   * - ``ahb_bridge``
     - AHB-Lite slave on ``fabric_clk``, four-phase handshake into the core, ``irq`` synchronizer
   * - ``csr_block``
     - registers, event counters and interrupt status in the core domain
   * - ``timer``
     - tick prescaler, 15-bit tick count and idle sweep, on the free-running clock

SRAMs, clock gates and synchronizers sit behind the wrappers ``bank_ram``, ``twoport_ram``, ``clock_gate`` and
``sync_cell``. The lookup side (arbiter, pipeline, miss, flush, park and frame tables) forms ``engine_core``, and the
release side (release and spill engines, crossbar and banks) forms ``release_path``.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Contexts
     - 256, in 64 sets of 4 ways
   * - Miss entries (``MISS_ENTRIES``)
     - 18, accepted from 8 to 32 (the value nearest the planned cell count at first synthesis)
   * - Flush entries
     - 4
   * - Park queue
     - 64 descriptors
   * - Release FIFO
     - 19 entries, 12 for direct releases and 7 for slot reads (row drains and the walker), and the head register
   * - Drain read queue
     - 4 runs
   * - Frames
     - 16 of 256 slots, 4,096 slots in all
   * - Window sizes
     - 64, 128 and 256 take one frame, 512 takes two and 1,024 takes four

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - collision check, credit checks, grant
   * - L1
     - way RAM and bitmap read addresses, with the key's bitmap row from the frame table
   * - L2
     - RAM access, outputs registered
   * - L3
     - tag match on four ways, forwarding youngest first
   * - L4
     - window rules and action (release, hold, drain, flush, miss, park), victim choice, every table change
   * - L5
     - context and bitmap writes, slot write to the crossbar, direct release, drain run or walker job

Because all changes to a context go through the pipeline, L4 is the only writer of contexts, bitmap rows, and the
miss, flush, park and frame tables. The walkers do not touch the bitmap RAM directly. The pipeline does not stall. An
operation that cannot act at L4 parks, waits in its table entry, or is requested again.

Forwarding
~~~~~~~~~~

A way RAM write lands at the end of L5 and a read is taken at the end of L1, so a lookup granted in cycle t misses the
writes of the grants of cycles t-1 to t-4. A read and a write of one word at the same edge return the old word. L3 of
the lookup therefore compares its key against, youngest first:

1. the operation in L4, whose result is not ready until the end of the cycle. A match sets a flag, and in the next
   cycle the lookup's L4 takes its predecessor's L4 output directly. This is the one-cycle L4-to-L4 loop.
2. the operation in L5, whose write data is registered.
3. the two writes completed at the ends of the two previous cycles.

The context and its frame group are forwarded by key, and the bitmap row by row address, which is formed from the
forwarded frame group. A lookup whose L1 found no frame group for its key takes its row from the holds and row drains
of its key in flight, because any group it has now was allocated since L1. Each such bitmap write therefore carries
its key and the row bits of its sequence number. The same holds when the group that L1 found is no longer the one that
the forwarded context names at L3, or the context names no group any more. A row drain can free a group without a
lock, and a hold of the same key can allocate another before the lookup reaches L3, so the row read at L1 belongs to
neither. The row then starts from zero, which is right because a group freed by a row drain has all its bits clear
and every write to a group allocated since L1 is still in flight. A group that its key has freed and taken back
(locks and ordering rule 11) is the one that L1 found, and the writes in flight address its rows by row address.

The L4-to-L4 loop selects rather than computes. L3 classifies its sequence number against every start that the
operation in L4 can leave: the start kept, SN + 1, the start of a window move, a BAR's SSN, and the start past a row
drain's run. The last of these comes from the run that L4 finds in the same cycle and is therefore the longest path
into L3's registers. The loop stays correct behind an operation that parks, because such an operation passes its input
context through unchanged. With three links carrying one flow each, or one flow spread over all three, a flow's
lookups follow each other every cycle or every third cycle, which exercises the loop and the completed-write path.

The frame table is a set of flops. L1 looks up the key's group there to address its bitmap row. L4 allocates, frees
and restarts groups, and these changes take effect at the end of L4. The next L4 therefore cannot allocate a group
that the one before it took.

Arbitration and credits
~~~~~~~~~~~~~~~~~~~~~~~

The arbiter grants at most one operation a cycle, in this priority:

1. walker operations (bitmap take, walk done), which only free entries and skip all checks,
2. fill installs,
3. reorder timeouts, taken only while a flush entry is free,
4. park replays,
5. the eviction of a hold command (see Hold command),
6. the link heads in round robin, starting after the link granted last,
7. the idle sweep, only in a cycle with no other candidate.

A link descriptor is taken only if its key is not locked and the tables have room for all lookups in flight plus this
one. A lookup is in flight from its grant until it leaves L4, so up to four are in flight at a grant.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Checks at grant
   * - Link descriptor, data or BAR
     - key not locked, free miss entries and free park slots each more than the lookups in flight, release credit
   * - Link descriptor, no reorder
     - release credit only
   * - Park replay
     - release credit only
   * - Reorder timeout
     - a free flush entry, and its group not waiting for a lock to end (see Timers)
   * - Fill install, walker operations
     - none
   * - Hold eviction
     - none, and L4 evicts only if a flush entry is free or none is needed
   * - Idle sweep
     - none, and L4 evicts only if a flush entry is free or none is needed

The release credit counts the granted descriptors that can release directly and have not yet pushed the FIFO, plus the
candidate, against ``release_credit`` from the release engine, which is the number of free direct entries. An entry is
free again once its descriptor has moved to the FIFO's head register (see Release FIFO).

There is no flush credit. A lookup that needs a flush entry at L4 (a walker drain, a window move over held frames or
a BAR flush) when none is free takes no effect. It takes a miss entry and parks on it, which locks the key, and that
entry replays it once a flush entry is free and no replay is in flight. The miss credit covers this, because each
lookup in flight may take one miss entry whether it misses or waits. As a result, four flush entries do not limit the
link rate. A flush credit counting four lookups in flight plus the candidate would need five free entries and would
stop one link grant in five. With 18 miss entries, new lookups stop only while 14 or more are in use.

Hits therefore sustain one grant and one release a cycle from any mix of links, which is the rate that the
requirements ask for. This holds for hits out of order as well, as long as each gap is filled by a frame whose run of
held frames ends within its bitmap row, or is the next row's first frame alone (see Drains and flushes). A row drain
takes no grant and locks nothing, and its frames leave on the release port in the cycles that the in-order hits of
other flows leave free. For example, three flows whose sequence
numbers arrive in swapped pairs (1, 0, 3, 2 ...) take one grant a cycle, and each second frame releases two. A walker
drain costs more. Its bitmap takes and walk done are engine grants, which come ahead of the links, and each lookup of
the same key that is in flight when it starts parks and is granted a second time as a replay.

Locks and ordering
~~~~~~~~~~~~~~~~~~

A key is at any time absent, cached, missing, evicting or flushing, and flushing includes a walker drain. A row
drain locks nothing. A miss entry locks its key from the L4 that finds the miss, or that finds no free flush entry,
until its parked descriptors have replayed. A flush entry locks its key from the L4 that starts its job until the walk
is done and its parked descriptors have replayed. An eviction's flush entry locks the key until the record write is
acknowledged.

The ordering rules are these.

1. The arbiter admits no link descriptor whose key is locked. It compares each head against the registered lock keys
   and against the key that L4 locks in the same cycle.
2. A lookup already in flight whose key is locked when it reaches L4 is parked at the tail of the locking entry's
   list. L4 writes each lookup into the free park slot, and links it into a list only if it parks.
3. Parked descriptors replay in list order. A replay keeps its park slot until it is acted on at L4, and only then is
   the slot freed. If the key is locked again by an earlier replay of the same list (a new drain, for example), the
   replays behind it stay where they are and the list's replay pointer returns to its head.
4. A replay that starts a drain or flush on a key locked by a flush entry reuses that entry, and the rest of the list
   stays on it. A replay that starts one on a key locked by a miss entry takes a free flush entry, hands the rest of
   the list to it, and the miss entry ends. If no flush entry is free, the replay takes no effect and the miss entry
   waits for one.
5. Replays therefore need no park slot, no miss entry and no flush entry, and they are granted with release credit
   alone. This is what keeps a full park queue or a full flush table from waiting on itself.
6. The key is admitted again at the arbiter once its last parked descriptor has been acted on at L4 without locking
   it again.
7. A fill whose record has no agreement, or whose read returned an error, is not installed. Its parked descriptors
   replay and are released with status no agreement or fill error, and the key is absent again.
8. A fill into a full set evicts the idlest way that is not locked and that no lookup in flight names. If that way
   must be written back (it is dirty or holds frames) and no flush entry is free, or if no way qualifies, the fill
   waits in its miss entry and its install is requested again.
9. A miss on a key whose record write is not yet acknowledged cannot happen, because the key stays locked until the
   write response.
10. A row drain's slot reads are pending from its L4 until each read has been granted by its bank, and a slot must not
    be written before its pending read. A lookup or replay that would hold a frame in a slot with a pending read
    therefore takes no effect. A link lookup takes a miss entry and waits on it, like a lookup that finds no free
    flush entry. A replay is not acted on, the replays behind it stay, and the list's replay pointer returns to it, as
    in rule 3. Its entry, miss or flush, stops replaying and starts again once no replay is in flight, and the replay
    is classified again. This can only be a frame of the same key at SN + W of a drained frame, at one of the last
    positions of the moved window. A replay can meet one because a replay can row-drain. For example, with W = 64
    and frames 1 and 3 held, the grants 0, 65, 2 and 67 leave 65 waiting on slot 1 and locking the key, 2 and 67
    parked behind it, and the replay of 2 then drains 3 one grant ahead of the replay of 67.
11. A frame group freed by a row drain is not given to another key while any of its frames has a pending read, so
    another window never writes a slot before its read. The key whose row drain freed it may take it back, but only
    when no group clear of pending reads is free. Such a hold cannot know the group base in time, so it compares its
    key, its row within the frame and its position against the pending reads, and waits on a match by rule 10. This
    keeps a full frame table from giving status no buffer to a flow that gives up its only group and asks for it
    again two cycles later, as swapped pairs do.
12. A walker job posts its walk done once its own reads have returned, and a waiting miss or flush entry replays once
    no replay is in flight (a miss entry that waits for a flush entry also needs a free one). Neither waits for the
    drain reads of other keys. One flow of swapped pairs at one grant a cycle keeps some drain read pending in
    almost every cycle, so a wait for no pending read at all would hold off the walk done and replays of all other
    keys for as long as that flow runs. A replay that meets a pending read of its own slot is caught by rule 10.
13. A hold command locks its key at the arbiter from the cycle that the register block takes it until its eviction's
    writes are answered, and while the key is on hold no lookup of it misses, parks or locks it (see Hold command).

Drains and flushes
~~~~~~~~~~~~~~~~~~

An in-order data descriptor (d = 0) whose window holds frames looks at the bitmap row that its lookup read, which
contains its position p (sequence number bits 5:0) and is current once the writes in flight are forwarded. The run
is the held positions p + 1, p + 2 and so on, up to the first clear bit or the end of the row at bit 63. L4 then acts
as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Action at L4
   * - n of 1 or more frames, ending inside the row
     - row drain, if the drain read queue has room
   * - empty, from position 63, with the next row's first position held and its second clear (windows of 128
       and more)
     - row drain of that one frame in the next row, if the drain read queue has room
   * - any other run reaching the end of the row, with the first position of the next row held (windows of 128 and
       more)
     - walker drain
   * - reaching the end of the row, with the first position of the next row clear
     - row drain of the n frames up to the row end, or a plain in-order release if n = 0
   * - reaching bit 63 in a window of 64
     - row drain, with the run going on from bit 0 to the first clear bit
   * - empty, ending inside the row
     - plain in-order release, and ``start`` becomes SN + 1

A row drain releases the descriptor directly with status in order, clears the run's n bits in its bitmap write, sets
``start`` to SN + 1 + n and lowers the held count by n. The frame group is freed if nothing is left held, and
otherwise the reorder timer restarts. At L5 the run (key, context index, first sequence number, bitmap row, first
and last bit) goes to the release engine's drain read queue. The queue holds four runs, and when it has no room for
this one beside a run that may be at L5, L4 starts a walker drain instead. Because a row drain takes no flush entry
and locks nothing, the next descriptor of the key may follow it through the L4 loop in the next cycle.

In windows of 128 and more, the next row in window order is the row of slot index bits 9:6 plus one, within the
window. For 128 and 256 it is the next row of the frame, and for 512 and 1,024 it may be the first row of the group's
next frame. After the last row of the window it is the group's first row. Because L4 cannot read a second row, the
pipeline keeps copies of bits 0 and 1 of each of the 64 bitmap rows in flops. Each bitmap write updates them, L4 adds
the write in L5, and they are cleared with the rows after reset. A run that reaches a row end with the next row's
first position clear ends there, so a frame held far ahead does not turn the in-order hits at row ends into walker
drains.

A window of 64 is a single row, so L4 holds all of it, and a run that reaches bit 63 goes on at bit 0 up to the
descriptor's position. A larger window has more rows, and a descriptor at position 63 of its row has its whole run in
the next row. Swapped pairs that start at an odd sequence number (2, 1, 4, 3 and so on from start 1) put an in-order
frame on position 63 every 32 pairs, with the next row's first position held and its second not yet arrived. L4
drains that one frame as a row drain. Its bitmap write goes to the next row and clears bit 0 there, ``start`` becomes
SN + 2, the held count drops by one, and the run handed to the drain read queue is the next row's first slot. The
write carries a flag for the next row, and the L4 loop then forwards it to a following lookup of the key whose
sequence number lies in that row, instead of one in the descriptor's own row. The swapped_link run measures all five
odd-start cases (one link in windows of 64, 256 and 1,024, three links in mixed windows and in windows of 64) at 1.00
accepted and 1.00 released a cycle.

Every other run that crosses a row end goes to the walker, for example frames 64 and 65 both held when 63 arrives in a
window of 256. A walker drain costs its flow about 41 cycles at one grant a cycle, because of its bitmap takes, its
walk done and the lock that parks the key's lookups in flight. That is what the swapped_link run measured at release
1.0, when every 32nd odd-start pair went to the walker and one flow reached 0.61 accepted a cycle (64
descriptors in about 105 cycles). Flows whose frames cross row ends two or more ahead of the gap at one grant a cycle
therefore fall short of one a cycle by that much.

For example, with W = 256, start 0 and frame 1 held, an arrival of 0 is released in order and 1 after gap by a row
drain, which leaves start 2, nothing held and the group free. With start 62 and frames 63, 64 and 65 held, an arrival
of 62 finds the run 63 at the row end and frame 64 held at the first position of the next row, so a walker drain
releases 63 to 65 after gap and leaves start 66. With start 63 and only frame 64 held, the arrival of 63 drains 64 by a
row drain of the next row and leaves start 65.

The release FIFO keeps the order of direct releases and slot reads in one order queue. At L5 a row drain's direct
release and then its run enter the order queue, the run as one entry that its last read closes. Any later direct
release, of any key, then leaves after the run's frames. The drain read queue sends the runs' slot reads one a cycle
in queue order, ahead of any walker read. Each read reserves a read entry of the FIFO at its request, which takes the
descriptor fields at once and the slot word when the data returns. Because the bank latency is the same for all banks
and reads are granted in order, read entries fill in the order of their requests. The FIFO head, which waits at a read
entry until its data is there, does not wait for a later read. A walker read enters the order queue at its request,
and the walker requests only while no run is queued, so the two kinds of read keep one order. A run that L5 hands over
in the cycle of a walker read enters the order queue behind that read, together with the direct release that comes
with it, because the run's reads are requested later. The walker therefore reads in every cycle that the drain reads
leave free, which under swapped pairs at one grant a cycle is every second cycle.

L4 hands a walker job to the release engine at L5 after allocating a flush entry. The job that the walker runs has left
the queue and still holds its flush entry, and a job queue of three therefore cannot overflow. The job carries the
context as L4 wrote it, the first position to examine and the end of the range part.

.. list-table::
   :header-rows: 1

   * - Job
     - Range part (status)
     - Run part
     - New start
   * - Drain (a run into the next row, or no room in the drain read queue)
     - none
     - from the new start
     - past the run
   * - Window move
     - old start to new start (window moved)
     - from the new start
     - past the run
   * - BAR
     - old start to SSN (BAR flush)
     - from SSN
     - past the run
   * - Timeout
     - the whole window (timeout flush)
     - none
     - past the last frame flushed
   * - Eviction
     - the whole window (eviction flush, to the spill ring)
     - none
     - past the last frame flushed

The run part takes the consecutive held frames from the new start, across row and frame boundaries, with status
after gap. The walker takes bitmap bits row by row with bitmap take operations through the pipeline and therefore does
not compete with lookups for the bitmap RAM's ports. It reads each taken slot through the crossbar, rebuilds the
128-bit release descriptor from the key, the sequence number, the slot word and the context index, and pushes it to
the release FIFO. It may stop once it has taken as many frames as the context's held count. It then posts a walk done
operation with the new start and the number taken. At its L4 the context gets the new start, the held count falls by
that number, the group is freed if nothing is held, and the reorder timer restarts.

A window move over held frames does not hold the moving descriptor at L4. Its slot is the slot of the frame at
SN - W, which the range part of the same job must still read, so L4 parks the descriptor at the head of the job's
list instead. It replays after the walk and is classified again, as window rule 4 says. A window move with nothing
held sets the new start and holds the descriptor at once.

An eviction job sends the held frames to the spill engine instead of the FIFO. The spill engine writes each to the
spill ring and then, if the context was dirty or held frames, writes the record back with start past the last flushed
frame, no held frames and no frame group. When the last write response has returned, it posts walk done for the
eviction, which frees the frame group and ends the flush entry.

Window rules
------------

Each key has a window: its start sequence number ``start``, its size W (64, 128, 256, 512 or 1,024), whether an
agreement is in place, and the set of held frames, each at position ``(SN - start) mod 4096`` below W. Because a
window is read from the host record on a miss, these rules act on the record's start, size and agreement. Sequence
arithmetic is modulo 4096. For a descriptor with sequence number SN we write ``d = (SN - start) mod 4096``.

Data descriptors (type 0) are classified in this order.

1. Without an agreement, the descriptor is released at once with status no agreement, and the window is unchanged.
2. With d = 0, the descriptor is released with status in order and ``start`` becomes SN + 1. If frames are held, the
   held run that now begins at ``start`` is released in order with status after gap, and ``start`` moves past it.
   This run may cross row and frame boundaries.
3. With 0 < d < W, the descriptor is held in its slot. If a frame is already held at that position, the arriving
   descriptor is released at once with status duplicate and the held one stays.
4. With W <= d < 2048, the window moves so that SN is its last position, and the new start is SN - W + 1. The frames
   held before the new start are released in sequence order with status window moved, and then the held run from the
   new start is released with status after gap, as in rule 2. The descriptor is then classified again against the
   start that results, so it is either released in order (rule 2) or held (rule 3).
5. With d >= 2048, the descriptor is late and is released at once with status late. The window is unchanged.
6. When a descriptor must be held and its window has no frame group and none is free, it is released at once with
   status no buffer, and ``start`` becomes SN + 1. Nothing else moves, because such a window holds no frames.

A BAR (type 1) carries a starting sequence number SSN, and ``d = (SSN - start) mod 4096``. With d = 0 it changes
nothing. With d >= 2048 it lies behind the window, and it is ignored and counted. Otherwise the frames held before SSN
are released in sequence order with status BAR flush, ``start`` becomes SSN, and the held run from SSN is released
with status after gap. A BAR without an agreement changes nothing. A BAR itself is not released.

A descriptor of type no reorder (2 or 3) is released at once with status in order and context index zero. It needs
no lookup and changes no window, but it keeps its place among the other descriptors of its link.

A window whose reorder timer expires (see Timers) releases all its held frames in sequence order with status timeout
flush, and ``start`` moves past the last one.

The release order within one key follows these rules. For example, with W = 64 and start 0, the arrivals 2,
1, 0 release 0 (in order), 1 and 2 (after gap), and the window ends at start 3. With frames 1 to 63 held, an arrival
of 64 moves the start to 1, nothing falls out, 1 to 63 are released at once with status after gap, and 64 is then
released in order, leaving start 65.

Timers
------

The timer counts ticks of ``TICK_PRESCALE + 1`` core cycles in a 15-bit tick count. A window with held frames starts
its reorder timer when its first frame is held and restarts it whenever its start moves. The timer counts the ticks
that follow, so the first one may come a cycle after the movement. When ``CTRL`` bit 1 is set and the timer passes
``REORDER_TIMEOUT`` ticks, the window is flushed as above. A window whose timer has reached ``REORDER_TIMEOUT`` when the
bit is set is flushed at the next tick, however long it has waited. Because the check runs once per tick, a flush comes
between ``REORDER_TIMEOUT`` and ``REORDER_TIMEOUT + 1`` ticks after the last start movement, plus the time to reach the
pipeline.

A row drain moves the start without locking the key, so an in-order descriptor can pass a timeout that has already
been granted. A timeout whose group has its timer restarted, or is freed, between the timeout's grant and its L4 does
nothing there. An operation of its key ahead of it has then moved the start, and the timer raises the timeout again
if it expires anew. For example, with W = 256, start 0 and frames 1 and 5 held, a timeout granted one cycle after 0
neither flushes 5 nor moves the start past it.

A timeout that reaches L4 while its key is locked also does nothing. Its group then waits and raises no timeout until
a lock has ended, that is, until a miss or flush entry that was busy at the last pipeline clock edge is free, and it
asks again at the next tick if its timer is still due. The lock that the timeout found may be released by the key's
own park replays, which rank below timeouts, so without the wait a due timer of a locked key would be granted at
every tick and could keep the replays from the arbiter. For example, with a tick every cycle, a walk done that
restarts the timer of a group with frames still held leaves the key locked until its parked descriptors have
replayed, and if the timer is due again before then, its timeout is granted once more, finds the lock and waits. The
wait ends at an allocation, release or disowning of the group, and a lock that ended in the cycle before the
timeout's L4 (which its L3 could not see) cancels it.

Each context records the tick of its last lookup in 15 bits of the tick count. An age of 4,096 ticks or more counts
as 4,095 ticks, the largest ``IDLE_TIMEOUT``, so a context that has been idle that long is idle whatever the setting.
Every operation that reads a set (any but a bitmap take) marks in it each context whose age has reached 4,096 ticks,
with a write of the mark bit alone beside its own write in L5, so that the age still counts as 4,095 after the stamp
wraps at 32,768 ticks. A walk done writes its context back whole, so it sets the mark itself when the copy that it
read shows the context 4,096 ticks idle and no write in flight gave it a newer copy, since an operation just ahead
may have marked the context after that read. A set that no operation reads gets no marks, so the pipeline also records for each set whether
one epoch, or two, have come since a read of it last completed (an epoch is a tick whose count ends in twelve zeros,
one every 4,096 ticks). After two, more than 4,096 ticks have passed without a write to the set, and every context in
it counts as 4,095 ticks idle. Before that, fewer than 8,192 ticks have passed since each context in the set was
marked or younger than 4,096 ticks, so its stamp still gives its true age. For example, a context in a set that the
links never address while they keep the arbiter busy for 40,000 ticks reads as 4,095 ticks idle at the first read of
its set.

An idle sweep visits one set per tick. When ``CTRL`` bit 0 is set, the sweep also evicts from the set at most one way
whose last lookup lies ``IDLE_TIMEOUT`` ticks or more in the past, and that no descriptor in flight names. A context
that became idle while the bit was clear is evicted at the sweep's next visit to its set. The sweep takes only cycles
that no other operation uses, so a busy arbiter delays its visits but not the ages that they read.

Eviction
--------

A context is evicted by the idle sweep, when a fill needs a way in a full set, or by a hold command. When a fill
needs a way, the victim is the way idlest by its last lookup among those that are not locked by a drain, a flush or an
eviction and that no descriptor in flight names, the lower way on a tie (two ways idle for 4,096 ticks or more tie).
If none qualifies, the fill waits in its miss entry.

An evicted context that holds frames writes each of them, in sequence order with status eviction flush, to the spill
ring. A dirty context (one whose start or agreement changed since its fill) then has its record written back, with
start past the last flushed frame. Until that write has been acknowledged, descriptors of the key are held back at the
arbiter, so the next miss on the key reads the updated record. A clean context with no held frames is dropped.

A row drain locks nothing, so a key can be evicted while frames of its row drains still wait in the release FIFO. The
walker therefore fences an eviction job. When it sets up the job it counts the order queue's entries and marks the
FIFO head, and the job's slot reads and its closing marker wait until each of them has left on the release port.
Entries that arrive later do not extend the wait, so a busy release port cannot starve the eviction. The spill entries
and the record write-back then follow every release of the key that was taken before the eviction. The count takes
the entries that leave a cycle late and counts a direct release of the capture cycle even if it goes straight to the
head, which keeps the release port's ready off its paths, and it is held to the order queue's own count. Each can
lengthen the wait by a cycle, and the last ends it once the queue is empty.

Host records and agreements
---------------------------

Only keys with an agreement are cached. A fill whose record has no agreement installs nothing, so each descriptor of
such a key misses and reads the record again, and its descriptors are released with status no agreement and context
index zero. An agreement that software writes into a record is therefore seen by the first descriptor of the key whose
record read is issued after the write has completed. Descriptors parked on a read issued before it are still released
with status no agreement.

A record that software changes while its key is cached is not seen, and the engine's write-back on eviction replaces
it. To change or end an agreement, software therefore puts the key on hold with the hold command, rewrites the record
and then releases the key, with the flow's traffic running or not.

Hold command
~~~~~~~~~~~~

The command registers and the sequence that software follows are given in the Reorder engine interface, under Putting a
key on hold. The register block keeps the command's key and one of four states: idle, evicting, waiting and on hold.
Software reads waiting as evicting.

A write to ``HOLD`` in the idle state moves to evicting. From the next cycle the arbiter keeps the key's link heads
back, as if the key were locked, and requests a hold eviction, a separate operation that carries the key. L4 acts on
it only if the key has no miss or flush entry, looked up at L3 and forwarded from the operation one grant ahead like
any lock. A fill or sweep one grant ahead that evicts the key with a job counts as such a lock too, because its flush
entry is taken in the same cycle. The way comes from the tag match and the context from forwarding, so the changes of
lookups of the key just ahead of it are included. Then:

1. If the key is cached and its context is dirty or holds frames, L4 evicts it as the sweep evicts a victim, taking a
   flush entry whose eviction job spills the held frames and writes the record. The command waits for that job's walk
   done, which comes after all write responses, and the key then goes on hold.
2. If the key is cached with a clean context and no frames, the way is dropped and the key goes on hold at once.
3. If the key is not cached, it goes on hold at once.
4. If the key is locked, or a job is needed and no flush entry is free, the operation takes no effect and is requested
   again once it has left the pipeline.

While the key is on hold, L3 marks each link lookup of the key, and L4 releases a marked data descriptor directly with
status on hold and consumes a marked BAR, with no miss, no park and no lock. Nothing else can touch the key, because
it has no context, no miss entry and no frames. A write to ``HOLD_RELEASE`` in the on-hold state returns to idle. The
mark is taken at L3, so lookups that passed L3 before the release are still released with status on hold, and later
ones miss and read the record. Both boundaries therefore fall in grant order, which keeps each link's arrival order.

A hold eviction needs no credit, because it releases nothing, and while it waits it takes one grant each time it has
left the pipeline. The command waits as long as the key stays locked, which ends because the key's link heads are kept
back. The link behind such a head stalls while the key is evicting, as it would behind any eviction of a key with
traffic.

One key is on hold at a time. A ``HOLD`` write outside the idle state and a ``HOLD_RELEASE`` write outside the on-hold
state end with an ERROR response and change nothing. A core reset returns the command to idle, and a fabric reset
leaves it as it is.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - Slot banks
     - ``fakeram_256x64``
     - 16
     - bank = slot[3:0], row = {frame, slot[7:4]}
   * - Context ways
     - ``fakeregfile_64x64``
     - 4
     - 64 sets, one way each
   * - Receive bitmaps
     - ``fakeregfile_64x64``
     - 1
     - row = {frame, slot[7:6]}, bit-masked writes
   * - Park queue
     - ``fakeregfile_64x64``
     - 2
     - 64 entries of 128 bits, the two RAMs side by side

The slot index is SN mod W. A window of up to 256 takes one frame, 512 takes two and 1,024 takes four, and the frame
of a slot is the group base plus slot index bits 9:8. Consecutive sequence numbers therefore fall in consecutive
banks. A window of 64 uses one bitmap row, and a walk over it wraps within that row. The walker therefore issues a
second bitmap take for the wrapped part.

The wrappers carry simulation models written for the project, in which a write replaces the word, because the
platform's SRAM simulation models OR each write into the old word and the two-port model has other pins. The memory
views are typical only. Timing on them therefore carries a 10% derate, and any figure that rests on them is an
estimate.

Crossbar and bank latency
-------------------------

The requesters of each bank are the L5 slot write and the release engine's read request, in that priority. The
release engine sends the drain read queue's reads ahead of the walker's, and the walker's reads go to the release FIFO
or, for an eviction, to the spill engine. Each bank takes one request a cycle. The L5 write always wins, and a read
that loses retries in the next cycle. The latency therefore counts from the granted request.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read request and data
   * - t
     - leaves the requester's register
   * - t, end
     - captured in the bank-side request register in the channel beside the bank
   * - t+1, end
     - captured by the SRAM
   * - t+2, end
     - SRAM data in the bank-side data register
   * - t+3, end
     - in the mid-field return register
   * - t+4, end
     - in the requester's register

The bank read latency is therefore 5 cycles for every bank, within the limit of 6. The farthest bank sets the path
lengths, and the spare cycle is kept for placement. Two assertions in the crossbar hold all reads of all runs to this
schedule. The first checks that the granted read reaches its bank's SRAM with its row one cycle later, and the second
that the word the SRAM returns is on the crossbar's read data four cycles after the grant, so the requester's register
holds it five cycles after the grant. A row drain or a walker reads consecutive sequence numbers, which lie in
consecutive banks, so its reads do not conflict with each other.

Two benches time the reads at the requester. The crossbar's own bench (``make bank-latency``) drives the crossbar
alone and plays both the L5 writer and the requester, with a request register held until the grant and a data
register that takes the read data every cycle. Its reads are single reads of each bank, sweeps at one read a cycle
across consecutive banks, reads that meet an L5 write to their own bank or to another, and random traffic. All 5,936
reads reached the requester's register exactly five cycles after their grant, in every bank (``make bank-latency`` at
8680dfe).

The crossbar cannot tell the requesters apart, so a second build of the top-level testbench
(``make bank-latency-requesters``) binds a monitor into the release engine, which the signoff command's bench may not
do. The monitor keeps a copy of every slot written, and it times every granted read to its word in the release
engine's register, for each requester. Over 22 of the testbench's runs every requester read every bank, and every
read took five cycles (``make bank-latency-requesters`` at 118b36d).

.. list-table::
   :header-rows: 1

   * - Requester
     - Reads
     - Reads per bank
     - Cycles from grant to data
   * - row drain
     - 18,683
     - 658 to 1,631
     - 5 in every bank
   * - walker, for the release FIFO
     - 4,947
     - 276 to 389
     - 5 in every bank
   * - walker, for an eviction (to the spill engine)
     - 76
     - 1 to 8
     - 5 in every bank

Both benches fail on a copy of the crossbar in which one bank's data comes a cycle late (their self-tests).

Drain overhead
--------------

The signoff command's bank latency run sees the bank read only through the release port, because a held frame
reaches it through a drain. It measures, for a frame held in each bank in turn, the cycles from the arrival of the gap-filling descriptor at its
link port (the cycle in which ``link<k>_valid`` and ``link<k>_ready`` are both high) to the release of the held frame
at the release port (the cycle in which ``rel_valid`` and ``rel_ready`` are both high), with ``rel_ready`` held high
and no other traffic. The drain overhead is that figure minus the bank read latency. It covers the link skid buffer,
the gap-filling lookup, the drain read queue and the release FIFO, and contains no bank-dependent stage, so the run
reports the bank latency as the measured cycles less the drain overhead. Because the run's held frames and fillers lie
inside their bitmap rows, each is a row drain of one frame.

The drain overhead is 9 cycles, made up as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - link handshake to the row drain at L5 (skid buffer, grant, L1 to L5)
     - 6
   * - run at L5 into the drain read queue, and its first read into the read request register
     - 2
   * - slot data in the release engine's register to ``rel_valid``
     - 1
   * - total
     - 9

The bank read itself, from the granted request to the data in the release engine's register, is the five cycles
measured above. The run measures only the sum, which shows that every bank gives the same figure at the port. The sum is 14 cycles for every bank. With
the walker drain that the RTL had at freeze it was 25, of which 20 were overhead. The run then holds a frame in every
bank and lets an idle sweep evict the window, so that the walker reads every bank for a spill as well, and it checks
through the SRAM models that the drains and the spill each read every bank exactly once.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 35 ps
     - 10 ps
     - everything but the AHB side
   * - ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous
     - 10 ns
     - 75 ps
     - 10 ps
     - AHB bridge fabric half, ``irq`` output

Both resets are active low, and each is synchronous to its clock and must be held for at least eight cycles of it.
Each domain registers its reset pin once and fans it out through replicated registers. Each ready and valid output is
a flop cleared by the first reset register, so no path runs from a reset pin to an output and no port accepts a
transfer while the logic behind it is in reset. Flops behind a closed gate still see the reset, because each clock
gate enable includes its domain's reset.

The two domains meet only in the AHB bridge and on ``irq``. Request and acknowledge are levels that cross through
two-flop synchronizers, and the address, write data, read data and response buses are held stable while they cross.
``irq`` is built in the core domain and passes a ``sync_cell`` into the fabric domain. The fabric side also sees a
synchronized core-in-reset level. Each crossing path is bounded at one core period, as given under Crossing bounds.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties the context cache without write-back, drops held frames, parked descriptors and the contents of
the release FIFO, and clears all tables, the counters and the registers. Outstanding AXI transfers are abandoned,
because the NoC side of the port shares the reset. Host records keep whatever was last written back, so a flow whose
context was dirty restarts from an older start. Its next frames may then be held or move the window.

From the second core edge with ``core_rst_n`` low, the link readies, ``rel_valid`` and the AXI valids are low, and
``axi_rready`` and ``axi_bready`` are low. When ``core_rst_n`` rises, the engine clears the 64 bitmap rows before it
raises the link readies, which takes about 70 core cycles. A descriptor presented in the first cycle after the reset
waits with ready low and is accepted when the readies rise.

An AHB access while the core is in reset ends with an ERROR response. The fabric side sees the core's reset level
through a synchronizer, two or three fabric cycles late, and refuses a waiting access once it has seen the core in
reset for three cycles of the access's data phase. After a core reset the core acts on no request until it has seen
request low, so an access answered with an error is not carried out later. An AHB access whose address phase falls in
the first fabric cycle after ``core_rst_n`` rises is not refused on the stale level. It waits until the core is seen
running and then completes normally.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset restarts the fabric half of the bridge and the ``irq`` output flop. The core keeps running and its
traffic, registers and counters are unchanged. During the reset ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and no
transfer is taken, and ``irq`` is low. A request that was raised before the reset completes its handshake in the
core, so a write raised before the reset can still take effect, and its response is dropped. After the reset the
bridge raises no request until it sees acknowledge low.

A transfer whose address phase falls in the first cycle after ``fabric_rst_n`` rises is taken and completed normally.
In that cycle the bridge's first reset register still holds the reset, so the bridge captures the address phase on
the raw reset pin being high, and it drives ``ahb_hreadyout`` low from the next cycle until the transfer has been
served. ``irq`` follows the core's level again within three fabric cycles.

Modes and scan
~~~~~~~~~~~~~~

The modes are functional and scan shift, with both clocks at 10 ns in shift. Scan is full scan with eight chains.
Chains 0 to 6 are on ``core_clk`` and chain 7 on ``fabric_clk``, so that no chain crosses a domain. Flops are swapped
for ``SDFH`` scan flops and stitched after global placement, by location in stripes from west to east and by clock
branch inside each stripe, so that neighbours in a chain mostly share a gated clock. No chain ends on the first stage
of a synchronizer. ``scan_enable`` drives the test enable of every clock gate, and ``test_mode`` holds every SRAM chip,
read and write enable low.

The SDC holds ``scan_enable`` and ``test_mode`` by case analysis in both modes, at 0 in functional mode and at 1 in
shift. The flow runs the SDC in a third mode, ``flow``, with the functional clocks and both pins free, so that hold is
repaired on the shift paths as well. Their setup at the functional clock is not timed there, since no sign-off mode
lets them toggle.

Floorplan and clocking
----------------------

Data flows west to east through a central hub. The die is 4 wide by 5 high.

::

    north: AHB, test, clocks, resets         CSR, bridge, timer
    +--------+-------------+---------------+-------------+--------+
    | link   |  B0 >|<  B1 | ways    hub   |  B8 >|<  B9 | rel    |
    | in-    |  B2 >|<  B3 | bitmap        | B10 >|< B11 | AXI    |
    | gress  |  B4 >|<  B5 | park    miss  | B12 >|< B13 | spill  |
    |        |  B6 >|<  B7 | pipeline      | B14 >|< B15 |        |
    +--------+-------------+---------------+-------------+--------+
      west       banks        hub column       banks        east

Each bank group is two columns of four banks, mirrored so that their pin edges face a shared channel that holds the
bank-side registers. Because the bank pins are all on the left edge on M4, the left column is placed ``MY`` and the
right column ``R0``. Only R0, MX, MY and R180 keep the pins on a vertical edge. The seven two-port RAMs stand in the
hub column beside the pipeline with their pins toward it. Signals cross the bank field on M5 to M7, because M1 to M4
are blocked over the macros. The link pins run north to south in port order on the west edge, the release and AXI pins
sit on the east edge, and AHB, ``irq``, test, clocks and resets on the north edge.

The power grid has M1 and M2 rails, M5 and M6 straps that also strap the SRAMs' M4 pins, and an M8 and M9 mesh that
carries power only. Signals stay on M1 to M7.

The clock enters on the north edge over the hub, and the tree is routed on M4 to M7, with double spacing on its trunk
nets. In the first run at the frozen outline, detailed routing with M5 as the tree's lowest layer began with 6,741
rect-only faults on M5 and was still left with hundreds after seven passes, and with M4 it began with none. The leaves
may therefore use M4. Each clock gate stands beside the registers it clocks, and the ungated tree reaches the gates
and the few free-running registers. Gates placed at the clock entry would keep the ungated tree smaller, but the
pipeline's gate then drives a tree down the whole hub column, and in the clock tree trials that cost far more setup
slack than the ungated tree is worth. Synthesis adds clock gates from register enables only on the free-running
clocks. Behind a gate of the RTL a second gate would add a second tree under the first, whose depth its enable path
would lose, so those registers keep their enables as multiplexers. The builder does not balance latency between gated
branches, because its balancing clocks each bank SRAM after the registers that feed it.

The builder can leave the last buffer of a small gated tree near the tree's root, far from its registers. On run B's
placement the buffer that clocked 20 registers of ``walker_entry_slot[1]`` stood 25 um from them, and its leaf net,
routed on M2 and M3 with all 20 pins, reached 64 ps of slew at TT. After the tree is built, every buffer that drives
only register clock pins therefore moves to the centre of its registers when that shortens its longest reach by more
than 10 um. The distance is then carried by the one-pin trunk net above it, which is routed on M4 to M7 with double
spacing. On run B's placement 62 buffers moved, and that leaf's longest reach fell from 43.8 to 14.9 um.

The SRAM clock pins are taken off the tree while it is built and then hung on a separate gated branch, on the trunk
net nearest to each SRAM, so they are clocked at least one buffer level ahead of the registers that launch their
inputs. A connection longer than 50 um gets a buffer every 50 um. Each bank's gate clocks only its SRAM, which hangs
on the gate's output through a buffer beside the gate. In the first run at the frozen outline, an ``ICGx1`` that drove
the SRAM over up to 37 um of wire gave 0.434 ns of slew at SS against 0.32 ns. The SRAM inputs need 50 ps of hold time
(55 ps with the derate), so the early SRAM clock and a few delay cells meet it, rather than about 10,000 hold buffers
on 2,178 inputs. The trials behind these choices are in the run record "Clock tree trials on one placed database".

The bitmap RAM's read address is reached from the pipeline's lookup key and, through one OR tree, from the frame
table. While the frame table ran on the ungated tree, its registers came about 210 ps before the read clock at SS in
run B (136 ps at FF), and the hold buffers for that gap went onto the OR tree, which the lookup key's path shares. The
read clock then hung on the pipeline gate's output, ahead of the whole branch. Since the frame table moved onto the
pipeline's gated clock (its registers came about 300 ps ahead of L4, which writes them, in run D's tree stage), the
read clock hangs on a trunk net like the other SRAM clock pins.

Because the tree is built without latency balancing, a gated branch reaches its registers later the larger it is. L4
in the pipeline's branch writes the park queue and the miss table, whose branches are smaller, so the clock inputs of
the park queue's and the miss table's gates get one buffer for every 19 ps at SS by which their registers' mean
arrival is ahead of the pipeline's, measured on the built tree (``CLOCK_GATE_DELAY``). On the placement of commit
d02886f four and two buffers took the start of the tree stage's repair from -223.3 to -163.8 ps (run record "Run D").

The same gap opens hold paths. The timer and the reset copies of the pipeline, the miss, park and frame tables, the
spill unit and the release unit run on the ungated tree, about 235 ps ahead of the pipeline's registers at SS, and
each path from them into their unit needed that much hold delay. The timer's count and the pipeline's reset copy alone
fed about 470 such endpoints, and the tree stage of the trials after run D put 4,195 hold buffers into the design.
After the tree is built, these registers therefore get a chain of buffers on their clock pins, one ``BUFx4`` for every
19 ps between their mean arrival and that of the unit they feed (``CLOCK_SINK_DELAY``), so that only the one reset
input or the timer's configuration crosses the gap. On run E's placement the hold endpoints short before repair fell
from 1,821 to 1,202, and their total slack from -48.8 to -25.1 ns, with setup unchanged. The builder's dummy loads,
which even out the load of its branches, are left out. On run E's placement they were 1,043 cells and 0.30% of the
core, and without them the tree stage began its repair with 3.4 ps less setup missing and 73 fewer port skew buffers
(run record "Run E").

One register goes the other way. L4's row forwarding select (``engine.pipeline.s4_k1_row``) sits at a late leaf of the
pipeline's branch and, through a buffer tree of 51 loads, starts the forwarding overlay of the row that L5 has just
written. In run F's second ECO stage it launched 1,328 of the 1,998 func endpoints within 50 ps of failing at SS and
every failing one but 15, while its own input had 216.9 ps of setup slack and the paths from it 92.9 ps of hold slack.
After the tree is built, its clock pin therefore moves up its branch, one buffer at a time, until it arrives at least
80 ps earlier at SS (``CLOCK_SINK_ADVANCE``). Tried on run F's final database with its extracted parasitics, the
step took it from 460.4 to 352.9 ps, its worst setup path from -61.9 to +57.6 ps, and its worst hold path, into a scan
input, to -15.4 ps, which the tree stage's hold repair mends. Its partner ``s4_k1_next``, which takes the select's place when
the write one grant ahead went to the next row (see Drains and flushes), moves by the same 80 ps, since both feed the
one overlay select.

Port budgets count from the mean clock arrival at the registers, and each register on a port path must lie within 5%
of the period, 55.6 ps, of that mean at each corner. Because most registers sit behind a clock gate, the few on the
ungated tree arrive early. In the first run at the frozen outline the core's first reset register came 143 ps ahead of
the mean. After the tree is built, each port register more than 40 ps early at SS gets buffers on its clock pin until
it lies within 40 ps, before the constraints are read again and timing is repaired. A port register more than 40 ps
late moves to another net of the same gated branch, the nearest within 30 um whose registers (or, on a trunk net,
whose driver) lie within 40 ps of the mean. Where there is none, it gets a separate clock buffer beside it, fed from
the nearest net within 60 um that lies within 40 ps of the mean with the buffer's 25 ps added (``PORT_SKEW_TARGET``).
With this target, run F's tree stage left the port registers within 43.2 ps of the mean on placement parasitics,
and the routed leaf nets added up to 12.6 ps, which took one register to 55.8 ps (run record "Run F"). The ECO
stage's clock pass therefore reads the port registers again on the extracted parasitics and takes each one more
than 40 ps ahead of the mean back within it (below). The pipeline's branch
reaches its registers 46 to 157 ps after the mean at SS on run B's layout, so the one pipeline register on a port path
(``engine.pipeline.valid_bits[134]``) needs an earlier leaf of the same branch. Moving each late register up to the
input net of its buffer, as an earlier trial did (run record "Closure trials"), loaded those nets and left more
registers over the limit than before.

In run B's placement (runs/images/place.png, cells coloured by unit) the links fill the west strip, the pipeline
the hub column, and the AHB bridge, CSR and timer the north edge. The miss, park, flush and frame tables sit north of
the two bank groups rather than in the hub column, the release engine south of the hub and in the east group's
channel, and spill and AXI along the east edge, with the crossbar's registers in the bank channels.

Stacked macros stand 0.96 um apart. When they abutted, the lowest data pin of each bank lay 48 nm from the M4
obstruction of the bank below, and the router left a spacing fault at each of them.

Hold is repaired after the tree and again after global routing, each time on estimated wires with a margin of
``HOLD_SLACK_MARGIN`` (0 ps), and the ECO stage repairs it on extracted parasitics to a margin of 5 ps. On run P's
placement a margin of 10 ps put 4,938 hold buffers in at the tree stage, and 0 ps 3,083 in run R. On run N's global routes a quarter of the 5,445 hold buffers kept 30 ps or more of hold
slack, because the routed data paths came out slower than the estimates that placed them. After global routing's
repair, a hold buffer is therefore taken out when every path through it keeps 25 ps of hold slack (the ECO stage's
5 ps margin, about 10 ps for the buffer's own delay at FF and 10 ps for what a fresh route moves), largest slack
first, and the whole design is routed again, since the incremental router cannot take a removed buffer. A trimmed
buffer's loads move onto its driver, so setup is then repaired by resizing alone and the design routed once more. On
run N's global routes this took out 1,442 buffers (105.1 um2, 0.24% of the core), left 9 endpoints at up to -23.0 ps
that two threshold voltage swaps mended, and left the worst hold slack at -14.9 ps for the ECO stage.

After routing, the ECO stage times the routed block on parasitics extracted in a separate session. Leaf clock nets are
routed like signals, and a leaf that reaches a register across a macro can detour. The register clock pins of a net
that are slower than ``ECO_CLOCK_SLEW`` at SS get a separate driver. A copy of the net's driver, fed from the same net
as that driver and placed at the centre of the slow pins, takes all registers within 15 um of that centre. The
registers keep their level in the tree, the copy's input joins a trunk net routed on M4 to M7, and its output reaches
registers a few um away. These copies are made in a clock pass of their own, which is routed and extracted before any
repair. In run H the copies and the repair shared one session, where the copies' nets had no wire, and the moved
registers' clocks read early: the worst hold endpoint read -93.7 ps against -2.4 ps on the routed database. Hold repair
met that with delay buffers on paths that had setup slack only in that reading, and the routed result read -26.7 ps of
setup where the routed database had read -18.5 ps (run record "Run H"). A new buffer for each slow pin, as the stage
placed before, hung below the leaf with the leaf's long wire ahead of it, and repair timed that buffer without the
wire. On run B's layout those registers were then clocked about 60 ps later at FF than repair had assumed, and six scan
inputs beside them missed hold by 16 ps. On run B's routed database the copies took 9 buffers for the 76 register clock
pins over 50 ps, and left none over it.

The port skew step after the tree measures estimated wires, and the routed wires move the port registers against
the mean by tens of picoseconds. In run N, ``link1``'s head and second registers lay within 36 ps of the mean after
the tree and 52 to 62 ps ahead of it at SS on the final wires. The clock pass therefore reads the port registers again
on the extracted parasitics, and each one more than ``ECO_PORT_SKEW_TARGET`` (40 ps) ahead of the mean at SS gets
delay buffers on its clock pin, as many as bring it to 10 ps before the mean at 19 ps a buffer. The registers of one
net that want the same count share a chain, up to 8 of them within 10 um. In run P it found 8 such registers and
put in 4 chains, and the signoff command then read the port registers within 41.0 ps of the mean at SS.

The limit is 60 ps at TT, and the stage reads SS. On run B's routed layout every register clock pin slower than 40 ps
at TT read 7 to 18% more at SS (64.0 ps at TT was 68.6 ps at SS), so on the same wires 64 ps at SS keeps a pin within
the limit. A leaf net that the stage routes again can come out slower, and three pins of one such net in run B rose
from under 55 ps to 68.6 ps at SS, 14 ps or more. The threshold is therefore 64 - 14 = 50 ps at SS.

A repair pass then repairs slew, setup and hold (5 ps of hold margin) on the clock pass's extracted parasitics, and
gives each hold endpoint still short delay buffers on the last data pin of its short path whose setup slack covers
twice their delay, up to 16 such paths an endpoint. The bitmap RAM's read address needs this. Each of its bits is
reached from many frame-table registers through one OR tree, launched well before the RAM's read clock, and the pins
near the RAM carry the long paths as well. Setup repair only swaps threshold voltages and sizes cells up. It makes no
pin swaps, because the extracted parasitics name each net's old pins, and a swapped pin is timed without its wire. In
run H3 two swaps read +5.2 ps and the routed result -2.5 ps (run record "Run H"). Only the nets of new, moved or
resized cells, and of pins that moved to another net, are routed again. A second and a third repair pass do the same
on the routed and extracted result of the pass before, and do nothing while that result meets setup and hold with no
slew fault. In run I the first repair pass took setup from -23.8 to +6.2 ps and hold from -17.0 to +2.5 ps once
routed, and the other two found nothing to repair (run record "Run I"). The stage's slack after routing is read in a
separate session from parasitics extracted in another, because extraction in the routing session, with both corners
loaded, read +1.6 ps of setup and +5.0 ps of hold on run B where sign-off found -7.0 and -16.0 ps.

A pass of its own then resizes the hold buffers on the ECO stage's result (``make hold-resize``,
flow/hold_resize.tcl). The tree stage and global routing put hold buffers in as BUFx2, the smallest buffer that the
flow places, and the ECO stage's hold repair as HB4xp67 delay cells, each picked for the slack read then. On the
parasitics extracted after the ECO stage's routing, each hold buffer takes the smallest cell of its threshold voltage
among HB1xp67, BUFx2, HB2xp67 and HB3xp67 that is smaller than its own and keeps the paths through it at 5 ps of hold
slack and 10 ps of setup slack, or at what they had where that was less, with an output slew under 100 ps. A smaller
cell fits in the larger one's sites, so every cell keeps its place, and only the two nets of each changed cell are
routed again. In run R2 the pass resized 3,711 of 3,926 hold buffers (3,200 BUFx2 and 473 HB4xp67 to HB1xp67) and
saved 68.4 um2, 0.16% of the core; the incremental routing of the 6,206 nets ended with no violation after six
passes, and the result read +5.3 ps of setup and +3.9 ps of hold on its extracted parasitics (run record "Run R").
The pass keeps a stamp of its own, so a run keeps the ECO stage's result when only the pass changes, and the pass
runs once on each result of the ECO stage. The flow's list of cells not to use (every ``*xp*`` cell among them) binds
placement, the tree stage and global routing; the ECO stage's repair is not bound by it, and put HB4xp67 and HB1xp67
cells in before this pass existed (run P's final database: 58 and 2).

Clock tree figures
~~~~~~~~~~~~~~~~~~

The table gives the tree of run F, ``make signoff`` of the present RTL (run record "Run F"), as ``make
clock-figures`` measures it. Each corner is timed in a separate OpenROAD session in ``func`` mode, on the routed SPEF
with propagated clocks and the project SDC. An arrival is the clock latency at a pin from the clock port, midway
between early and late, as the port budgets count it. Skew is the latest arrival less the earliest. Port registers
are the registers on port paths, found as the port skew step after the tree finds them, and the last row gives the
one farthest from the mean arrival of all the clock's registers, against the limit of 5% of the period (55.6 ps for
``core_clk`` and 125 ps for ``fabric_clk``).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``fabric_clk`` SS
     - ``fabric_clk`` FF
   * - Tree: buffers and inverters, clock gates, levels
     - 2,368, 78, 18
     - 2,368, 78, 18
     - 31, 3, 5
     - 31, 3, 5
   * - Insertion delay at registers, min, mean, max
     - 205.7, 385.1, 540.9
     - 132.7, 237.1, 330.5
     - 47.4, 118.6, 130.1
     - 27.4, 66.7, 73.9
   * - Insertion delay at the 30 SRAM clock pins, min, mean, max
     - 277.7, 357.9, 495.9
     - 167.9, 223.7, 313.1
     - none
     - none
   * - Skew over all registers (11,145 and 99)
     - 335.2
     - 197.8
     - 82.7
     - 46.5
   * - Skew over port registers (996 and 80)
     - 102.2
     - 65.3
     - 29.1
     - 16.5
   * - Port register farthest from the mean
     - 54.8
     - 35.9
     - 17.6
     - 9.3

The skew over all registers is large because the builder does not balance the gated branches against each other,
and only the port registers are held to the mean. The buffer count includes the port skew step's delay buffers and
the delayed clocks of the timer and the reset copies. The SRAM clock pins arrive 27 ps ahead of the registers on
average at SS, and the earliest 72 ps after the earliest register. Run B, with the RTL before the row drain, had 1,865
buffers and 11 levels, a register skew of 314.3 ps at SS and its farthest port register 75.7 ps from the mean.

The clock network is the clock group of the signoff command's power report, the cells whose outputs carry a clock
(tree buffers, inverters and clock gates). The registers themselves count as sequential power. The share of power
comes from the signoff command's power runs at TT, with the activity of the sustained workload and of the idle run.
Standard-cell power is the total less the SRAMs, whose power is an estimate from their typical views.

.. list-table::
   :header-rows: 1

   * - Activity
     - Clock network (mW)
     - Total (mW)
     - Clock share of total
     - Standard cells (mW)
     - Clock share of standard cells
   * - Full load (workload run)
     - 8.386
     - 93.826
     - 8.9%
     - 22.475
     - 37.3%
   * - Idle
     - 0.759
     - 38.639
     - 2.0%
     - 1.029
     - 73.7%

Sizes and margins
-----------------

Core size
~~~~~~~~~

The macros take 12,874 um2, from sixteen banks of 16.72 by 42.0 um (702.2 um2 each) and seven two-port RAMs of 8.36 by
28.0 um (234.1 um2 each), from the platform's LEF. Utilization counts cells and macros against the core area, and the
target is 52%. With the planning estimate of 6,500 um2 of cells the core needs 37,258 um2, which in a 4 by 5 rectangle
is 172.6 by 215.8 um. Because routing adds hold buffers and repair, the outline is sized at RTL freeze from the first
routed run's cell area.

The RTL was frozen at commit 0a8e5d8. The first full run on it had 9,641 um2 of cells after the clock tree, global
routing and their repair (run record "First full run and the frozen outline"). With the macros that is 22,516 um2, which
needs a core of 43,300 um2 at 52%. The die steps in multiples of 0.288 um, 4 by 5, so the frozen die is 190.08 by 237.6
um (45,163 um2) and its core 185.76 by 233.28 um (43,334 um2), 2.16 um inside it, which the cells and macros of that run
fill to 51.96%. Later RTL changes need a reason from a report, a review or a failing test. These came after the freeze.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``axi_master`` stores only bit 0 of the write ID and drives bits 4:1 from the record ID, and one register
       drives both ``axi_rready`` and ``axi_bready``
     - the signoff command's netlist comparison found no partner for a register whose input is constant, or for one of
       two equal registers that synthesis merges, and failed on ``axi_awid[4:1]`` and ``axi_rready``
   * - the release engine stores only bits 9:6 of the walker's window mask, since bits 5:0 are always set
     - the same comparison, on ``window_mask``
   * - the miss table and park queue gates ignore pipeline stages that hold an idle sweep
     - in the idle power run both gates were open 40% of the idle window for sweeps that change neither table, which
       clocked their 1,732 flops
   * - the hold command (``HOLD`` and ``HOLD_RELEASE``, release status on hold), with its eviction through the
       arbiter and L4
     - design review finding R22: software could not change the agreement of a cached key safely, because the
       record is ignored while the key is cached and the eviction's write-back replaces it
   * - an eviction's walker range and frame class come from the evicted context's own window size
     - a probe outside the testbench. In a set whose way 0 had a window of 64, the idle sweep evicted a window of
       512 holding sequence numbers 5 and 300, spilled only 5 and wrote the record with start 6, because L3 had taken
       the size from way 0, so sequence number 300 was never released. The frame class taken from way 0 also frees
       only one of the group's two frames (found by reading, not seen in the probe).
   * - L4 drains the run of held frames within its bitmap row itself (row drain), with a copy of each row's first
       bit for the next row. The release engine reads the run's slots from a drain read queue into a release FIFO
       that keeps the order of direct releases and reads. A hold into a slot with a pending drain read waits on a
       miss entry, and a group with pending reads is not allocated.
     - review finding R23: in the workload run three cached flows whose sequence numbers arrive in swapped pairs
       reached 0.10 descriptors accepted and released per cycle against one a cycle on hits, because every drain took
       engine grants from the links and locked its key for the walker's round trip
   * - A replay that would hold into a slot with a pending drain read waits as a lookup does, a key may take back
       the group that its own row drain freed, walk done and waiting entries no longer wait for other keys' drain
       reads, the walker reads beside a run arriving at L5, and a timeout whose group's timer restarted after its
       grant does nothing
     - review findings R29 to R32 of the row drain: a replay could meet a pending read, a full frame table gave
       status no buffer to swapped pairs, one flow's row drains held off every other key's walk done and replays,
       and a timeout in flight flushed right after a row drain moved the start
   * - A reorder timeout finds its context by its key's set and tag match, like a lookup, and the frame table keeps no
       context index per frame. The walker's job queue holds three jobs.
     - area after the row drain, whose routed utilization was estimated above the 52% of the frozen outline: the 16
       context indexes (128 flops) served only timeouts, and the job that the walker runs has left its queue
   * - L4 takes whether a run exists from the bit after the descriptor, whether the drain empties the window from a
       compare of the gaps against the target position + 1 + held, and the held count and the next operation's
       distance to the new start from subtractions that take the gap's position last. An assertion holds each result
       to the run length in every cycle.
     - run C's placed database missed setup by 260.8 ps with ideal clocks, on paths from the bitmap write at L5
       through the gap search, the run length and the held count into the frame table's allocation, the stale flags
       and every table that L4 changes
   * - The frame table runs on the pipeline's gated clock, and the pipeline's gate also opens on every timer tick so
       that the reorder timers keep running while the links are quiet
     - run D's tree stage: the frame table's registers and the clock gates that synthesis builds for them sat on the
       free tree, about 300 ps ahead of the pipeline's registers that launch L4's writes, and timing repair stalled at
       -144 ps on them
   * - An eviction's writes wait for the release FIFO entries present when its job starts. The FIFO's credit and read
       budget free an entry once its descriptor is in the head register, and the FIFO has 12 direct and 7 read
       entries in place of 16 and 8.
     - with 12 direct entries the agreement run saw a key's record written before the release of a frame that its
       row drain had taken, so that order held only by the FIFO's depth. The sizes are derived under Release FIFO,
       and the five entries of about 100 bits each that they remove count against the utilization above its target.
   * - A descriptor at its row's last position whose next row has its first position held and its second clear
       row-drains that one frame, with a bitmap write to the next row, flop copies of bits 0 and 1 of every row and
       an L4 loop match of its own for that write
     - review finding R33: swapped pairs from an odd start reached 0.61 a cycle on one link in windows of 256 and
       1,024, because every 32nd pair went to the walker, against the limits' goals of one a cycle
   * - A context stamps 15 bits of the tick count in its way RAM's spare bits, every read of a set marks the
       contexts in it whose age has reached 4,096 ticks, with a masked write of the mark bit, and each set records
       whether one or two epochs of 4,096 ticks have come since its last read, so that a marked context, or any
       context of a set unread for two epochs, reads as 4,095 ticks idle. Each frame group counts, up to 3, the epochs since its tick stamp (ticks at which bit 11 of
       the tick count changes), so that a reorder timer of 4,096 ticks and more reads as such, and a reorder timer is
       due once more than ``REORDER_TIMEOUT`` ticks have passed since the tick count at the start movement.
     - ``make directed``: ages taken modulo 4,096 ticks left a context with ``IDLE_TIMEOUT`` 4095 cached 13,000 ticks
       after its last lookup, made a fill keep a context idle 4,200 ticks over one idle 300, and a timeout flush came
       281 cycles after the restart with ticks of 100 cycles and ``REORDER_TIMEOUT`` 3. Its runs past 32,768 ticks fail
       without the marks. The runs starve_unread, starve_shared and starve_victim, in which the links keep the arbiter
       busy past the stamp's wrap, failed when the sweep alone wrote marks, and walker_mark failed when a walk done
       behind a timeout that found its key locked wrote the context back without the mark. The marks use the RAM, because a 2-bit
       count in flops for each of the 256 contexts puts the placement above its utilization target, and the two
       flags of each set cost 128 flops.
   * - ``link_ingress``, ``release_engine`` and ``axi_master`` also clear their ready and valid output flops on their
       ``rst_n`` input, and open their clock gates on it
     - the core reset runs of the locked testbench and of ``make directed``: the ports fell only after the third core
       edge with ``core_rst_n`` low, a cycle after the specification's second, and a link handshake landed in a unit
       already in reset
   * - L4 reports a reorder timeout that finds its key locked, and the frame table keeps that group from asking
       again until a miss or flush entry that was busy at the last pipeline clock edge is free, or until the group is
       allocated, released or disowned (Timers)
     - review finding R40: with a tick every cycle, ``REORDER_TIMEOUT`` 10 and three keys each with a BAR over held
       frames and two descriptors parked behind it, the due timeouts of two locked keys were granted alternately in
       every cycle, no replay was granted again and the engine hung after the BAR flushes (``make directed``,
       timeout_lock)

Logic budget per cycle
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item at SS, 0.63 V, 100 C
     - ps
   * - Core period
     - 1,111
   * - Setup uncertainty
     - 35
   * - Scan flop clock to output (``SDFHx1``, 6 fF, from the platform's SS Liberty)
     - about 115
   * - Setup of the capturing flop (same source)
     - about 40
   * - Clock skew between launch and capture
     - about 20
   * - 5% derate on the launch path
     - about 50
   * - Left for logic
     - about 850

The known tight paths are the collision check and grant, the L4 loop and the return mux across the bank field. The
collision check compares each link head against registered lock keys a cycle ahead, and the grant cycle therefore adds
only the key that L4 locks in the same cycle. SLVT cells stay under 35% of the cell count, and LVT is free.

Latency and tables
~~~~~~~~~~~~~~~~~~

The bank read latency is 5 cycles against a limit of 6 (see Crossbar and bank latency). At a grant up to four lookups
are in flight, so with 18 miss entries links stop while 14 or more entries are in use, and with 64 park slots while 60
or more are. A key parks at most the lookup that locked it and the lookups of its key in flight behind it, because the
arbiter holds back the rest.

Release FIFO
~~~~~~~~~~~~

The release FIFO is sized so that, with ``rel_ready`` high, the release port sends a descriptor in every cycle that
has one to send while the links are granted one a cycle. A direct entry is taken when its descriptor is written at L5
and a read entry when its read is loaded into the request register. Both are free again once the descriptor has moved
to the head register, which holds one more descriptor beside the entries.

A grant that may release directly needs a credit for itself and for each such operation at L1 to L5, so a grant a cycle
needs six free direct entries. With nothing queued, L5 writes the head register directly, and six entries would do.
A row drain's run, however, stops the head until its first slot word is back, and the direct releases behind it must
queue for that time. For a run handed over at L5 in cycle t, the first read is in the request register at t+1 and is
granted at t+2. Its word is in the return register at the end of t+6, five cycles after the grant (see Crossbar and
bank latency), and it moves to the head at the end of t+7. The port therefore needs seven descriptors ahead of the
run, released from t+1 to t+7, or it idles. One is in the head register and six are in direct entries, and six more
keep the grants going, which makes 12 direct entries. Once such a queue has formed, it keeps its length under one
release a cycle, and the reads of later runs return while it drains. With 11 entries the queue is one descriptor
short, and every row drain costs the port a cycle. An example is a flow with a frame held 63 ahead in a window of 64
whose in-order frames arrive on every grant, with a drain each 64 frames.

A read loaded in cycle c is granted at c+1, and its word is in the return register at the end of c+5 and in the head at
the end of c+6 if it is at the front. It therefore holds its entry from c+1 to c+6. A run read one slot a cycle has six
reads in entries when it loads the next one, which needs a seventh entry, so 7 read entries let the release port take
a run's frames one a cycle. A read that loses its bank to an L5 write keeps its entry a cycle longer, but the next read
waits in the request register for the same cycle and takes no entry meanwhile.

.. list-table::
   :header-rows: 1

   * - Count
     - Direct entries
     - Read entries
   * - credit for a grant and the releasing operations at L1 to L5
     - 6
     -
   * - descriptors ahead of a run while its first read returns, less the head register
     - 6
     -
   * - reads in entries at one a cycle, from request register to head
     -
     - 6
   * - the next read
     -
     - 1
   * - total
     - 12
     - 7

Crossing bounds
~~~~~~~~~~~~~~~

A bus that crosses with a request is launched no later than the request. The destination samples it no earlier than
one destination period after the request's first synchronizer flop captured the request, so any path shorter than
the shorter period, 1,111 ps, arrives in time. The bound is set with ``set_max_delay -ignore_clock_latency`` on every
crossing path (request, acknowledge, the held buses, ``irq`` and the core-in-reset level), and hold checks on these
paths are cut. Inside one clock there is no multicycle or false path.

Timing model of the block
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip times the block from its Liberty models, one for each of SS, TT and FF, written by OpenROAD's
``write_timing_model`` from the routed block in a session with only that corner loaded. The arcs run from the clock
pins and include the clock tree, whose insertion delay the clock pins also carry as minimum and maximum clock tree
paths. The chip must therefore propagate its clocks into the block. The models are written without the SDC's driving
cell on the clock ports and without its output load. The first would add about 30 ps to every arc at SS, and the
second would count the 5 fF a second time on top of each table's load index.

``write_timing_model`` writes nominal arcs. Models written at SS with the 5% derates, without them, and with the clock
path's early and late derates swapped came out identical (run record "Hand-off views of run B"). A chip that applies
its own derate to the block's instance gets the right clock-to-output for setup, but the setup and hold arcs at the
inputs carry no OCV, so the model is optimistic there by 5% of the input path and of the capturing register's
insertion delay, about 30 ps at SS. Each output also has one table, for its longest path, which makes the model
optimistic for output hold as well.

We compare the SS model with the flat block to bound this. ``make interface-slack`` places the model's cell alone in a
wrapper with the functional SDC's clocks, uncertainty, loads, derates and port budgets, and sets the worst slack of each
interface beside that of the flat routed block, timed as the sign-off times it. The budgets count from the clock arrival
at a register near the mean, which the model cannot show, so the wrapper moves each budget by that register's arrival,
late for setup and early for hold, as the flat timing does. The expected agreement, model less flat, is within 10 ps for
output setup, and between -10 and +40 ps for input setup, input hold and output hold, for the reasons above. The script
fails outside these bounds. ``make interface-slack-fast`` holds the FF model to the same bounds, outside ``make
handoff``.

SRAM current
~~~~~~~~~~~~

The platform's SRAM views give 1.345 pJ for each clock edge, rising and falling, on each clock pin. A two-port RAM
clocked on both ports every cycle at 900 MHz therefore draws 4.84 mW, and sign-off adds 1.5 mW for every SRAM at its
full access rate, so about 6.3 mW each. The four way RAMs and the bitmap RAM are clocked every cycle under full load,
so these five in the hub column draw about 32 mW, and their straps are sized for it. A bank clocked every cycle draws
about 3.9 mW on the same basis. The static drop must stay within 3% on each rail.

Power
-----

Idle means links quiet with the timers running, and the requirement is that idle standard-cell power stays at or
below 15% of full-load standard-cell power, because of the networked-standby regulation. Most of the power of a quiet
block goes to its clock tree, and the design therefore gates almost all of it.

Clock gates with a test enable (``ICGx1_ASAP7_75t_R``) gate each link ingress, the pipeline and its RAMs, the miss
table, the park queue, each bank's crossbar slice and SRAM clock, the release and spill engines, the AXI master and
the register block. While the links are quiet only the timer, the frame table with its reorder timers, the reset
registers, the gate enables and the fabric half of the bridge are clocked, with the clock tree up to the gates. Each
timer tick also sends one idle sweep through the pipeline, which opens the pipeline's gate for five cycles. The miss
table and park queue gates ignore the stages that hold a sweep, because a sweep changes neither table. Two assertions
in the engine core check that each change to those tables comes with its gate open.

The idle run gives the activity for idle power and the workload run for full-load power. The idle run keeps the tick
at its reset value of 900 cycles, 1 us. With a tick of 10 cycles, as that run first had, the sweeps alone held the
pipeline's gate open half of the time. Because leakage counts in both runs, SLVT cells raise the idle share.

A sweep reads the four way RAMs once, at its L1, and reads no other SRAM. The idle run checks that in its window no bank
SRAM is clocked, and that each two-port RAM is clocked on at most five edges and read at most once for each sweep. It
counts clock edges and reads in the project's SRAM simulation models, which the gate-level simulations use as well,
because a clock that runs for nothing or a read that nothing uses changes no port.

Model checking
--------------

The message protocol and the pipeline with its tables were model-checked in Murphi before their RTL was written, at
the smallest sizes at which requests collide. ``make model`` builds both models with rumur, compiles them, runs them on
four threads, and fails if either reports an error, a deadlock, a failed liveness property or a cover point never
reached, or runs past five minutes. It also sets back, one at a time, each rule of the plan that the models found
wrong and checks that the model reports the fault again.

Messages model
~~~~~~~~~~~~~~

The messages model has two keys that map to one set of one way, two miss entries, one flush entry, two park slots,
three operations in flight ahead of L4, four sequence numbers per key and a window of two. The links send each key's
sequence numbers in any order. Host memory answers reads and writes in any order, a read may return an error, and
software may set up an agreement at any time. The messages are the miss read, the fill and its install, the parked
descriptor and its replay, the eviction flush with its spill and record writes, the write response, the walker's
bitmap take and walk done, the reorder timeout and the idle sweep. Every handler checks the state it expects, and an
unexpected message is an error. Idle fields are undefined.

It checks ownership (each key absent, cached, missing, evicting or flushing, with one way, one miss entry and one
walking flush entry at most), data (the record read on a miss has the start that the engine last wrote, so it holds
after an eviction, and a clean context is never dropped over a stale record), order (each key's releases in sequence
order, each frame released once, and every frame released when the traffic has drained), table room (no miss table,
flush table or park queue overflow) and deadlock (a state in which nothing can move).

A second run of the same model, the hold run, adds software's hold command, once a run and on either key. The
arbiter keeps the key's link descriptors back while the command is evicting, its hold eviction waits at L4 for the
key's locks and a free flush entry, and the key goes on hold at the eviction's walk done, or at once if nothing had to
be written. While the key is on hold its link descriptors are released with status on hold, and software then writes
the record with the agreement set or cleared and the start the engine wrote or the next one, and releases the key in
the same step. The run adds two checks: a key on hold is neither cached nor locked and holds no frames, and host
memory takes no record write of a key on hold. To stay within its time, the hold run has three sequence numbers, no
fill errors and every record with an agreement from the start. Its agreements therefore change only through the
command. Because at that size no replay can start a second flush and no fill fails, those two cover points are left to
the messages run.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model is cycle-accurate from A to L5 with the way RAM (write at the end of L5, read at the end of L1,
old word on a collision), the bitmap rows, the frame table, the slot banks, the L3 forwarding from L5 and the two
completed writes, and the L4 loop, with no stall and no bypass beyond these. It has one set holding two keys, two
frames, three links in round robin, five descriptors per run, a sequence space of 16, and the walker's drain and
window move jobs with their bitmap takes, one row per take, and walk done operations. An in-order descriptor drains
its run at L4 as the row drain does. The links send each key's sequence numbers in order, one ahead with the skipped
one owed, or the owed one, and a second skip while one is owed loses a frame.

The model is run in two configurations. The pipeline run has a window of two in one bitmap row, as a window of 64 is
in the design, so a run goes on from the row's last position to its first. The rows run has a window of four in two
rows of two positions, with the copies of each row's first and second bits that every bitmap write updates at L5 and
that L4 reads with the write in L5 added. In it an in-order descriptor at its row's last position whose next row has
its first position held and its second clear drains that one frame across the row. Any other run that goes on into
the next row, or that finds the drain read queue full, goes to the walker. The L4 loop hands a lookup its
predecessor's row only when the predecessor wrote the row that the lookup needs, and the lookup otherwise keeps the
row that L3 forwarded. A second skip loses the owed frame in the pipeline run and the skipped one in the rows run,
where a crossing drain needs two held frames with gaps before them to leave its group in use.

The drain read queue holds one run, counting a run at L5. A queued drain read is granted in the cycle after it is
queued unless that cycle's slot write takes its bank, and the release FIFO keeps the order in which L5 and the walker
hand over releases, so a drained frame leaves only after its read. A hold whose window has no group takes a group
clear of pending reads, or else takes back a group that a row drain of its own key freed (locks and ordering rule
11). A hold into a slot with a pending read waits on a lock of its own, and a replay that meets one stays at the head
of its list, whose lock replays again once no replay is in flight. A link lookup that was in flight behind a waiting
hold joins the tail of its list at L4, also once the list has started replaying. The walker reads only while no drain
read was queued before the cycle, and walk done follows its reads whatever other drain reads are pending.

It checks data (every operation at L4 sees the context, frame group, bitmap row and next row copies that all earlier
grants of its key wrote, no frame group is given to two windows, and every slot read finds the frame it was issued
for), order (each key's releases in sequence order, and every frame released or still held in its window with its
slot intact), no held frame at the start of an unlocked window, and that the traffic can always drain (a liveness
property, which also rules out deadlock).

The pipeline run reaches a replay from a flush entry's list that meets a pending drain read. Key A holds frame 1 and
key B holds a frame in the other group. An arrival of 3 moves A's window, and 2 and 5 park behind it in the flush
entry's list. The walk releases 1 with status window moved and frees A's group. The replay of 3 is held in that group
again, the replay of 2 is released in order and drains 3, which frees the group with the read of slot 1 pending, and
the replay of 5 finds no other group free, takes that one back and waits at the head of its list for the read.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run of ``make model``
     - States
     - Time on four threads
     - Time on two threads
     - Result
   * - messages
     - 27,148,780
     - 167 s
     - 555 s
     - no error, every cover point reached but the hold command's seven
   * - messages_hold
     - 2,267,592
     - not run
     - 38 s
     - no error, every cover point reached but the two that the messages run reaches
   * - pipeline
     - 1,088,194
     - 135 s
     - not run
     - no error, every cover point reached but the nine of the rows run, which it drops
   * - pipeline_rows
     - 846,283
     - 107 s
     - not run
     - no error, every cover point reached but the four of the pipeline run, which it drops

The times on four threads are from the release before the hold command, whose messages run had the same states. With
the hold command the whole target was run on two threads (``make model MODEL_THREADS=2 MODEL_SECONDS=1200``), which
took 19 minutes, because on two threads the messages run needs more than the default limit of 300 s. Each of the ten
runs that set back a rule of the plan or of the hold command gave its error.

The two pipeline rows are from ``make model-pipeline MODEL_THREADS=4`` and ``make model-pipeline-rows
MODEL_THREADS=4`` at commit 79c3074, on a machine shared with other jobs (load average about
seven). Each run drops from its copy of the model the cover points that only the other run reaches, because rumur
checks the liveness property only when every cover point has been hit, and with cover points left unhit the
pipeline runs would pass without it. Before this change the pipeline run had 1,087,972 states. The fourteen runs
that set back a rule in ``make -k model-faults MODEL_THREADS=4`` (four on the messages model, seven on the pipeline
run's configuration and three on the rows run's) each reported its fault at the same change.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Each fault below was shown by a model with the plan's rule set back, and ``make model`` repeats it. They are listed
with their tests in Reorder engine design review.

1. Replays waited for park-queue room that only replays free. One uncached key with two back-to-back descriptors
   fills a two-slot park queue. The fill returns and the first replay waits for a free slot forever (run
   ``messages_replay_park_check``, a deadlock after ten steps). A replay now keeps its slot until L4 acts on it.
   Replays therefore skip the park check, and a replay that starts a flush reuses its own flush entry.
2. After a window move the held run at the new start was not released. With start 0 and frame 1 held, arrival 2
   moves the start to 1 and leaves frame 1 held at the start of an unlocked window (run
   ``messages_window_move_without_run``). The walker's window move job now has a run part.
3. An agreement set up by software while its key was cached without one was never seen (run
   ``messages_cache_without_agreement``). Records without an agreement are now not cached.
4. The plan's flush credit, room for four lookups in flight plus the candidate in four flush entries, refused every
   fifth link grant with no flush pending (run ``pipeline_flush_credit``, one flow with five back-to-back
   descriptors over the three links). The flush credit is dropped, and a lookup that finds no free flush entry
   takes a miss entry and waits on it.
5. Holding the moving descriptor at L4 during a window move over held frames put it in the slot of the frame at
   SN - W, which the range part of the same job then read. With W = 2, start 0 and frame 1 held, arrival 2 was held
   in the slot of frame 0, and the range part of its own flush took that bit as frame 0 (run
   ``pipeline_window_move_holds``). The moving descriptor now parks at the head of its job's list and is
   classified again when it replays.
6. With the frame table written at L5, two keys that held their first frame in consecutive grants both took frame 0
   (run ``pipeline_frame_table_at_l5``). Frame table changes now take effect at the end of L4.
7. Without the L4 loop, without forwarding from L5, or with only one completed write, a lookup read a stale start
   (runs ``pipeline_without_l4_loop``, ``pipeline_without_l5_forward`` and ``pipeline_one_completed_write``). These
   confirm that each of the plan's bypasses is needed.
8. A frame group freed by a row drain was given to the next window that needed one while the drain's read of its
   slot was still pending. Key A holds frame 1 and an arrival of 0 drains it, key B's frame 1 is held on the next
   grant in the group that A freed, and A's read then finds B's frame (run ``pipeline_without_frame_quarantine``).
   The frame table now keeps a group with pending drain reads out of the free groups.

The second review also suspected that the flush table could fill with entries whose replays each wait for a free
entry. The models could not produce this. Every lookup in flight is counted against the tables, so the last free
flush entry is never taken by a lookup with followers in flight, and since replays now need no flush entry the
question no longer arises.

9. A hold command that put its key on hold at the eviction's L4, before the write responses, let software rewrite
   the record while the eviction job still held the key and its record write was still to come (run
   ``messages_hold_without_write_wait``). The command now waits for the eviction's walk done, which follows every
   write response.
10. The row drain across a row (a descriptor at its row's last position that drains a lone frame at the next row's
    first position) was checked by the rows run and held at its size. Three runs set back one part of it each. With
    the L4 loop matching the predecessor's write by the row of its descriptor rather than the row it wrote, the key
    sends 0, 2, 4, 1 and 5 (3 is lost), 1 drains 2 across the row and leaves start 3 with 4 held, and 5, one grant
    behind in its own row 0, takes the cleared next row as its own and misses frame 4 (run
    ``pipeline_rows_loop_by_own_row``). Without the second bit's copy, 0, 2, 3 and 1 let 1 drain 2 alone and leave 3
    held at the start of an unlocked window (run ``pipeline_rows_crossing_without_second``). Without the write in L5
    added to the copies, 1 granted right behind the hold of 2 sees the next row's first position clear (run
    ``pipeline_rows_without_copy_forward``).

The models also needed these decisions, which are stated above.

* A fill whose victim must be written back waits in its miss entry while no flush entry is free.
* A replay of a miss entry that starts a flush hands the rest of the list to the new flush entry.
* A reorder timeout or sweep that reaches L4 after its key was locked does nothing and is requested again later,
  a timeout once a lock has ended.
* A key is admitted again only when its last parked descriptor has been acted on at L4.
* A hold eviction that finds its key locked, or needs a flush entry when none is free, does nothing and is requested
  again, and the arbiter keeps the key's link descriptors back meanwhile, so that the key's locks come to an end.
* A row drain's bitmap clear is forwarded like a hold, by row or by key, and the row that L1 read is used only while
  the context still names the group that L1 found. The model's forwarding had this rule from the start. The RTL at
  first kept the L1 row when a row drain freed the group and a hold allocated another, and random seeds of the
  reorder and soak runs showed it (a frame left held behind its gap-filling descriptor).
* A link lookup that was in flight behind a hold that waits on a lock of its own parks at the tail of that lock's
  list when it reaches L4, even if the list has started replaying (locks and ordering rule 2). The entry starts
  replaying again once no replay is in flight, and the lookups in flight behind the hold are not replays. The model
  stated that no link lookup meets a replaying list until it had the take back of rule 11. With it, a hold that
  takes back its group and waits on the read of its slot brings the case within five descriptors (cover point "a
  link descriptor joins a replaying list").
* In a window of several rows, a lookup that follows its predecessor through the L4 loop takes the predecessor's
  row only when that is the row it needs. It otherwise keeps the row that L3 forwarded, or starts from zero when the
  predecessor has just allocated the group.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The messages model leaves out BAR descriptors (a BAR flush takes the same path as a window move), the release FIFO
and its credit (the release port is taken to drain), spill ring room (software is taken to advance the tail), frame
groups and the no-buffer case, timer values (timeouts and sweeps may come at any time), the walker's row-by-row takes
(one take per job), bank latency, AXI identifiers and link order. It checks deadlock but not livelock, and not that
a single miss completes under unending traffic on the other ways of its set. With one flush entry and two keys it
reaches each of its cover points, but it never has a replay in flight behind a replay that locks its own flush entry
again. The pipeline model reaches that case. The messages model takes every drain as a walker job with a flush entry,
as the design did before the row drain, so a row drain meeting a miss, a fill or an eviction of its key is left to
the testbench.

The hold run takes software's record write and its release of the key as one step, which loses nothing because the
engine neither reads nor writes the record of a key on hold. Its new start is never behind the one that the engine
wrote, because a start moved back would release sequence numbers that the model's order check has already seen. The
command is given once a run, so neither a second ``HOLD`` nor a ``HOLD_RELEASE`` outside the on-hold state is
modelled, and both end with an ERROR response in the register block without reaching the engine.

The pipeline model leaves out misses, fills and evictions (both keys stay cached in their ways), timers, BAR
descriptors, duplicates (the links do not repeat a sequence number), the release FIFO's size and credit and the park
queue size, and the walker's and the crossbar's latency (the walker moves one step a cycle). It keeps the release
FIFO's order, which its order check reads. Two frames serve two keys, so a hold finds no group free only while the
other key holds one group and the other waits for that key's drain reads (locks and ordering rule 11), and the
descriptor is then released with status no buffer.
Drain reads wait only for a slot write to their bank, not for room in the release FIFO, which in the design can hold
them back as long as the release port is stopped. Three flows on three links would need a third key and are left to
the workload run. Without evictions it has no hold eviction either, so the cycle-level cases of the hold command are
checked by neither model: a fill or sweep one grant ahead that evicts the same key, and the lookups of the key just
ahead of the hold eviction, whose context it takes by forwarding.

The rows run has rows of two positions and a frame group of one frame. Its copies of the first and second bits are
therefore the whole row, and its bitmap writes carry whole rows. The design writes and forwards bitmap changes as
masked sets and clears, and a row drain across a row clears one bit of a 64-bit row of which L4 knows only those two
bits, so that the merge of such a write into the row that a later lookup read is not checked by the model. Nor is
the next row in the group's next frame, which windows of 512 and 1,024 have.

Together the two runs reach locks and ordering rules 10 to 12. In the pipeline run every row drain frees its group,
and a hold that takes back its group finds the read of its slot pending, from a link or from a replay on a flush
entry's list (see Pipeline model). In the rows run a hold at SN + W of a drained frame finds its group still in use
and its slot's read pending. Neither run reaches a replay from a miss entry's list that meets a pending read, the
example of rule 10, which takes six descriptors there: two held frames, a drain, a hold at SN + W that waits on its
read, and behind it a second drain and a second hold at SN + W. These rules are also exercised in the testbench, by
the drain_hazards run (a hold at SN + W of a drained frame, a group freed by a row drain and wanted by another key on
the next grant, a full drain read queue, and swapped pairs under back-pressure) and the held_ahead run (a hold at
SN + W of a drained frame every 64 frames of a window of 64). The cases of design review findings R29 to R31 have
separate runs: replay_drain (a replay that meets a pending read), own_group (a key that takes back its own group in
a full frame table) and starved_walker (walk done under swapped pairs on the other links). No testbench run makes a
replay on a flush entry's list meet a pending read.

Tests from the models
~~~~~~~~~~~~~~~~~~~~~

Each counterexample is also a testbench case, at the full sizes.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Case
   * - 1
     - review
     - Sixteen uncached keys each get four descriptors on consecutive grants over the three links, with slow host
       memory, so that the park queue fills before the first fill returns. Every descriptor is released, in order
       per key.
   * - 2
     - reorder
     - With W = 64, start 0 and frames 1 to 63 held, an arrival of 64 releases 1 to 63 after gap and 64 in order,
       leaving start 65. With only frame 1 held, an arrival of 64 releases 1 after gap and holds 64, leaving start 2.
   * - 3
     - reorder
     - A key without an agreement receives frames (no agreement), software writes an agreement into its record, and
       the key's next descriptors are reordered by the new window.
   * - 4
     - workload
     - One flow over all three links, back-to-back in-order descriptors, sustains one grant a cycle.
   * - 5
     - reorder
     - With W = 64, start 0 and frame 5 held, an arrival of 69 releases 5 with status window moved and holds 69,
       leaving start 6. When 6 to 68 then arrive in order, 69 follows them after gap.
   * - 6
     - reorder
     - Two cached keys with empty windows, both at start 0, receive sequence number 1 on consecutive grants, then 0
       each. Each key releases its own 0 (in order) and 1 (after gap).
   * - 8
     - drain_hazards
     - With W = 64 and two cached keys at start 0 whose windows are empty, key A receives 1 and then 0, and key B
       receives 1 on the grant right after A's 0. A releases 0 in order and its own 1 after gap, and B's 1 stays held
       until B's 0 arrives.
   * - 9
     - agreement
     - A cached key holds frames and host memory delays its write responses. After a ``HOLD`` write, ``HOLD`` reads
       evicting until the record write has its response, and the record that software writes once it reads on hold
       is the one read on the key's next miss after ``HOLD_RELEASE``.
