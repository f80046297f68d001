Reorder engine specification
============================

Window rules
------------

Each key has a window: its start sequence number ``start``, its size W (64, 128, 256, 512 or 1,024), whether an
agreement is in place, and the set of held frames, each at position ``(SN - start) mod 4096`` below W. A window is
read from the host record on a miss, so these rules act on the record's start, size and agreement. Sequence
arithmetic is modulo 4096. For a descriptor with sequence number SN we write ``d = (SN - start) mod 4096``.

Data descriptors (type 0) are classified in this order.

1. Without an agreement, the descriptor is released at once with status no agreement and context index zero, and the
   window is unchanged. Such a window is never cached: each of its descriptors reads the host record again, so an
   agreement that software writes takes effect with the key's next descriptor.
2. With d = 0, the descriptor is released with status in order and ``start`` becomes SN + 1. If frames are held, the
   held run that now begins at ``start`` is released in order with status after gap, and ``start`` moves past it.
   This run may cross row and frame boundaries.
3. With 0 < d < W, the descriptor is held in its slot. If a frame is already held at that position, the arriving
   descriptor is released at once with status duplicate and the held one stays.
4. With W <= d < 2048, the window moves so that SN is its last position: the new start is SN - W + 1. Every frame held
   before the new start is released in sequence order with status window moved, and then the held run from the new
   start is released with status after gap, as in rule 2. The descriptor is then classified again against the start
   that results, so it is either released in order (rule 2) or held (rule 3).
5. With d >= 2048, the descriptor is late and is released at once with status late. The window is unchanged.
6. When a descriptor must be held and its window has no frame group and none is free, it is released at once with
   status no buffer, and ``start`` becomes SN + 1. Such a window holds no frames, so nothing else moves.

A BAR (type 1) carries a starting sequence number SSN, and ``d = (SSN - start) mod 4096``. With d = 0 it changes
nothing. With d >= 2048 it lies behind the window: it is ignored and counted. Otherwise every frame held before SSN is
released in sequence order with status BAR flush, ``start`` becomes SSN, and the held run from SSN is released with
status after gap. A BAR without an agreement changes nothing. A BAR is never released itself.

A descriptor of type no reorder (2 or 3) is released at once with status in order and context index zero. It needs
no lookup and changes no window, but it keeps its place among the other descriptors of its link.

A window whose reorder timer expires (see Timers) releases every held frame in sequence order with status timeout
flush, and ``start`` moves past the last one.

The release order within one key follows these rules exactly. For example, with W = 64 and start 0, the arrivals 2,
1, 0 release 0 (in order), 1 and 2 (after gap), and the window ends at start 3. With frames 1 to 63 held, an arrival
of 64 moves the start to 1, nothing falls out, 1 to 63 are released at once with status after gap, and 64 is then
released in order, leaving start 65.

Timers
------

The timer counts ticks of ``TICK_PRESCALE + 1`` core cycles in a 12-bit tick count. A window with held frames starts
its reorder timer when its first frame is held and restarts it whenever its start moves. When ``CTRL`` bit 1 is set and
the timer reaches ``REORDER_TIMEOUT`` ticks, the window is flushed as above. The check runs once per tick, so a flush
comes between ``REORDER_TIMEOUT`` and ``REORDER_TIMEOUT + 1`` ticks after the last start movement, plus the time to
reach the pipeline.

Every context records the tick of its last lookup. When ``CTRL`` bit 0 is set, an idle sweep visits one set per tick
and evicts from it at most one way whose last lookup lies ``IDLE_TIMEOUT`` ticks or more in the past, and that no
descriptor in flight names.

Eviction
--------

A context is evicted by the idle sweep, or when a fill needs a way in a full set. In the second case the victim is the
way idlest by its last lookup among those that are not locked by a drain, a flush or an eviction and that no
descriptor in flight names. If none qualifies, the fill waits in its miss entry.

An evicted context that holds frames writes each of them, in sequence order with status eviction flush, to the spill
ring. A dirty context (one whose start or agreement changed since its fill) then has its record written back, with
start past the last flushed frame. Until that write has been acknowledged, descriptors of the key are held back at the
arbiter, so the next miss on the key reads the updated record. A clean context with no held frames is dropped.
