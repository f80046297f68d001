Reorder engine interface
========================

``reorder_engine`` takes MPDU descriptors from the three RX MACs on its link ports and releases them in sequence
order per flow on its release port. It reads and writes each flow's host record over an AXI4 master, and software
configures it through registers on an AHB-Lite port. The behaviour behind these ports (window classification, drains,
flushes, eviction) is described in the Reorder engine specification, under Window rules.

Ports
-----

All ports of the core domain are sampled and driven on the rising edge of ``core_clk``. The AHB-Lite port, ``irq`` and
``fabric_rst_n`` belong to ``fabric_clk``. Each ready and valid output is driven by a flip-flop. A descriptor or
payload output is defined only while its valid is high, as in AXI4, and may be unknown at other times, for example
after a reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to the core
   * - ``core_rst_n``
     - in
     - 1
     - core
     - synchronous reset, active low, held for at least 8 cycles
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - synchronous reset, active low, held for at least 8 cycles
   * - ``link<k>_valid``, ``link<k>_ready``, ``link<k>_desc``
     - in, out, in
     - 1, 1, 96
     - core
     - link k = 0, 1, 2 from the RX MACs, valid/ready
   * - ``rel_valid``, ``rel_ready``, ``rel_desc``
     - out, in, out
     - 1, 1, 128
     - core
     - in-order descriptors to the host DMA, valid/ready
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awid``, ``axi_awaddr``
     - out, in, out, out
     - 1, 1, 5, 40
     - core
     - AXI4 write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``
     - out, in, out
     - 1, 1, 128
     - core
     - AXI4 write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bid``, ``axi_bresp``
     - in, out, in, in
     - 1, 1, 5, 2
     - core
     - AXI4 write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_arid``, ``axi_araddr``
     - out, in, out, out
     - 1, 1, 5, 40
     - core
     - AXI4 read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rid``, ``axi_rdata``, ``axi_rresp``
     - in, out, in, in, in
     - 1, 1, 5, 128, 2
     - core
     - AXI4 read data
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - fabric
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fabric
     - interrupt, level, high while any enabled status bit is set
   * - ``test_mode``
     - in
     - 1
     -
     - holds the SRAM chip enables low during test
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains 0 to 6 in the core domain, chain 7 in the fabric domain

AXI4 transfers are single beats of the full 128-bit bus. The signals ``AxLEN``, ``AxSIZE``, ``AxBURST``, ``WSTRB``,
``WLAST`` and ``RLAST`` are not present and take their AXI defaults (one beat, 16 bytes, incrementing, all strobes).
``axi_rready`` and ``axi_bready`` are high whenever the core domain is out of reset.

Link descriptor
---------------

Bit 0 is the least significant bit of ``link<k>_desc``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - station
     - station index
   * - 14:11
     - tid
     - traffic identifier
   * - 26:15
     - sn
     - sequence number, or for a BAR the starting sequence number
   * - 30:27
     - fragment
     - fragment number, carried through
   * - 32:31
     - type
     - 0 data, 1 BAR, 2 no reorder, 3 is taken as no reorder
   * - 64:33
     - handle
     - buffer handle, carried through
   * - 78:65
     - length
     - length in bytes, carried through
   * - 86:79
     - flags
     - carried through
   * - 95:87
     - reserved
     - ignored, released as zero

The key of a flow is ``{tid, station}``, 15 bits, bits 14:0 of the descriptor.

Release descriptor
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 86:0
     - descriptor
     - the link descriptor's station, tid, sn, fragment, type, handle, length and flags, as they arrived
   * - 95:87
     - reserved
     - zero
   * - 97:96
     - link
     - link on which the descriptor arrived
   * - 101:98
     - status
     - release status, below
   * - 109:102
     - context
     - context index ``{set, way}`` that held the window, with set = ``key[5:0] ^ key[11:6] ^ key[14:12]``, and
       zero for no reorder, no agreement, fill error and on hold
   * - 127:110
     - reserved
     - zero

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Released when
   * - 0
     - in order
     - the descriptor was at the window start on arrival, or of type no reorder
   * - 1
     - after gap
     - it was held and is released because the frames before it arrived or were flushed
   * - 2
     - window moved
     - it was held and fell out of the window when a later sequence number moved it
   * - 3
     - BAR flush
     - it was held before the starting sequence number of a BAR
   * - 4
     - timeout flush
     - it was held when the window's reorder timeout expired
   * - 5
     - eviction flush
     - it was held when its context was evicted, and it goes to the spill ring, not to the release port
   * - 6
     - late
     - its sequence number lay behind the window (d of 2048 or more)
   * - 7
     - duplicate
     - a frame with its sequence number was already held
   * - 8
     - no agreement
     - the flow's host record has no block-ack agreement
   * - 9
     - no buffer
     - it had to be held but no frame group was free
   * - 10
     - fill error
     - the host record read for its key returned an error response
   * - 11
     - on hold
     - its key was on hold (see Putting a key on hold) when it reached the lookup

A BAR descriptor is consumed and not released.

Host record
-----------

Each key has a 16-byte record at ``context_base + 16 * key``. Software writes it to set up a block-ack agreement, the
engine reads it on a miss (``ARID`` is the miss entry, at most ``MISS_ENTRIES - 1``) and writes it back when a dirty
context is evicted (``AWID`` 30). Bits 127:32 are reserved, and the engine writes them as zero and ignores them on a
read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - start
     - window start sequence number
   * - 14:12
     - size
     - window size code, W = 64 << size, 0 to 4 (64 to 1,024), with codes 5 to 7 taken as 4 and written back as 4
   * - 15
     - spare
     - written as zero
   * - 16
     - agreement
     - a block-ack agreement is in place
   * - 31:17
     - key
     - written by the engine, ignored on a read

A record written back has the start past the last frame that the eviction flushed, and no frames are held in it.

The eviction's spill entries and its record write-back are issued only after every descriptor of the key that the
engine took before the eviction has left on the release port (``rel_valid`` and ``rel_ready`` both high). A row drain
does not lock its key, so its frames can still wait in the release FIFO when the key is evicted, and the eviction's
writes wait for them. A record is therefore never written ahead of the release of a frame that lies before its start.

Spill ring
----------

When a context with held frames is evicted, each held frame is written, in sequence order and with status eviction
flush, as one 16-byte release descriptor to ``spill_base + 16 * (head mod 2^SPILL_SIZE)`` with ``AWID`` 31. ``head``
advances by one for each write response. The engine writes no entry while ``head - tail`` equals ``2^SPILL_SIZE``, so
software frees entries by advancing ``SPILL_TAIL``. The record write-back of the evicted context follows its last
spill entry.

Registers
---------

Registers are 32 bits wide and word aligned, at byte addresses within the 4 KB AHB window. Only word accesses
(``ahb_hsize`` = 2) are supported. An access to an unmapped address, or any access while the core domain is in reset,
ends with an ERROR response. A write to a read-only register ends with an OKAY response and changes nothing. Fields
not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52450001
     - block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 idle eviction enable, bit 1 reorder timeout enable
   * - 0x008
     - CONTEXT_BASE_LO
     - RW
     - 0
     - bits 31:4 of ``context_base``, with bits 3:0 read as zero
   * - 0x00C
     - CONTEXT_BASE_HI
     - RW
     - 0
     - bits 7:0 are ``context_base`` bits 39:32
   * - 0x010
     - SPILL_BASE_LO
     - RW
     - 0
     - bits 31:4 of ``spill_base``, with bits 3:0 read as zero
   * - 0x014
     - SPILL_BASE_HI
     - RW
     - 0
     - bits 7:0 are ``spill_base`` bits 39:32
   * - 0x018
     - SPILL_SIZE
     - RW
     - 4
     - bits 3:0, the ring has ``2^SPILL_SIZE`` entries, 1 to 15
   * - 0x01C
     - SPILL_HEAD
     - RO
     - 0
     - bits 15:0, count of spill entries written
   * - 0x020
     - SPILL_TAIL
     - RW
     - 0
     - bits 15:0, count of spill entries that software has consumed
   * - 0x024
     - TICK_PRESCALE
     - RW
     - 899
     - bits 15:0, a timer tick every ``TICK_PRESCALE + 1`` core cycles
   * - 0x028
     - REORDER_TIMEOUT
     - RW
     - 100
     - bits 11:0, ticks
   * - 0x02C
     - IDLE_TIMEOUT
     - RW
     - 1000
     - bits 11:0, ticks
   * - 0x030
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 spill ring not empty (level, not cleared by a write), bit 1 AXI write error, bit 2 fill error, bit 3 no buffer
   * - 0x034
     - IRQ_ENABLE
     - RW
     - 0
     - one enable bit for each status bit
   * - 0x040 to 0x07C
     - COUNT0 to COUNT15
     - RO
     - 0
     - event counters, below, 32 bits, wrapping
   * - 0x090
     - HOLD
     - RW
     - 0
     - a write of bits 14:0 puts that key on hold, and a read gives the key of the last command taken in bits 14:0,
       evicting in bit 16 and on hold in bit 17
   * - 0x094
     - HOLD_RELEASE
     - WO
     - 0
     - any write releases the key on hold, and a read returns zero

.. list-table::
   :header-rows: 1

   * - Counter
     - Address
     - Counts
   * - 0
     - 0x040
     - descriptors taken from the links' skid buffers by the arbiter, which can be up to six fewer than the link
       handshakes
   * - 1
     - 0x044
     - frames held in a slot
   * - 2
     - 0x048
     - duplicates
   * - 3
     - 0x04C
     - late frames
   * - 4
     - 0x050
     - BARs behind the window, ignored
   * - 5
     - 0x054
     - no-buffer releases
   * - 6
     - 0x058
     - context misses (record reads)
   * - 7
     - 0x05C
     - evictions
   * - 8
     - 0x060
     - reorder timeouts
   * - 9
     - 0x064
     - record reads answered with an error
   * - 10
     - 0x068
     - no-agreement releases
   * - 11
     - 0x06C
     - BARs that moved a window
   * - 12
     - 0x070
     - descriptors released on the release port
   * - 13
     - 0x074
     - spill entries written
   * - 14
     - 0x078
     - AXI write error responses
   * - 15
     - 0x07C
     - record write-backs

Counters 13 and 15 count write responses, with or without an error.

Ordering where requests meet
----------------------------

Descriptors of one key are released in the order that the window rules give, whatever link they arrived on. Between
keys the release order is free. Descriptors of one link are accepted in their arrival order. When links compete, the
arbiter takes them in round robin, so no link waits more than two grants of the others.

A register write is complete when its AHB transfer ends, and a later read returns the new value. A write to
``SPILL_TAIL`` and a spill write in the same cycle are both taken, and the engine compares against the new tail from the
second cycle after the core takes the write. Counter reads return the count at the cycle that the core takes the
request.

A host record that software changes while its key is cached is not seen by the engine, and the engine's write-back on
eviction replaces it. Software must therefore change a record only while its key is on hold (see Putting a key on
hold), or for a key whose record has no agreement, which is not cached.

Putting a key on hold
---------------------

To set up, change or end the block-ack agreement of a flow whose key may be cached, software puts the key on hold,
rewrites its host record and releases it. Writing a key to ``HOLD`` evicts that key's context the way the idle sweep
does. Held frames go to the spill ring with status eviction flush, and the record is written back if the context is
dirty or holds frames. ``HOLD`` reads as evicting (bit 16) until all writes of that eviction have their responses, and
then as on hold (bit 17). While the key is on hold, the engine does not look it up, cache it or touch its record. Each
data descriptor of the key is released at once with status on hold and context index zero, in its link's arrival
order, and a BAR of the key is consumed and changes nothing. Descriptors of type no reorder are released as always.

.. list-table::
   :header-rows: 1

   * - Step
     - Software
     - Engine
   * - 1
     - writes the key to ``HOLD``
     - keeps the key's link descriptors back, waits for any miss, drain or flush of the key to end, and evicts its
       context, while ``HOLD`` reads evicting
   * - 2
     - reads ``HOLD`` until bit 17 is set
     - once the spill and record writes are answered, ``HOLD`` reads on hold and the key's descriptors are released
       with status on hold
   * - 3
     - writes the new record (agreement, start and size, or agreement cleared) and waits until the write has
       completed
     -
   * - 4
     - writes ``HOLD_RELEASE``
     - ``HOLD`` reads idle, and the key's next descriptor misses and reads the new record

Each descriptor of the key is either looked up or released with status on hold, and on each link the boundaries
follow arrival order. A descriptor of the key accepted on a link after the ``HOLD`` write has completed is not looked
up with the old context, and one accepted after the ``HOLD_RELEASE`` write has completed is looked up with the new
record. Descriptors accepted earlier, but still waiting in their link's skid buffer when the register block takes
the write, may fall on either side of the boundary. While the key is evicting, its link descriptors wait at the head
of their link, so that link stalls for every flow behind them until the eviction's writes are answered, as it does
behind any eviction of a key with traffic.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - key neither cached nor missing
     - nothing is written, and ``HOLD`` reads on hold a few cycles after the write
   * - key cached with a clean context and no held frames
     - the context is dropped without a write, and ``HOLD`` reads on hold a few cycles after the write
   * - miss on the key in flight (fill not yet returned)
     - the eviction waits until the fill has been installed and every parked descriptor has replayed. If the record
       had no agreement or the read failed, the parked descriptors are released with status no agreement or fill error
       as usual, nothing is cached, and the key goes on hold without a write
   * - drain or flush of the key running
     - the eviction waits until the walk is done and the parked descriptors have replayed
   * - eviction of the key already running (idle sweep or fill victim)
     - the command waits until that eviction's writes are answered, and the key then goes on hold without a second
       write
   * - reorder timeout of the key
     - a timeout that comes before the eviction flushes the window as usual (status timeout flush), and the eviction
       waits for it. The eviction frees the window's frames, so no timeout follows.
   * - no free flush entry, or the spill ring full
     - the eviction waits for a flush entry or for ring room, and ``HOLD`` stays evicting. Software must go on
       advancing ``SPILL_TAIL`` while it polls.
   * - AXI error response to a spill or record write
     - the key goes on hold once every response has returned, and ``IRQ_STATUS`` bit 1 is set as for any write error
   * - ``HOLD`` written while a key is evicting or on hold, the same key included
     - ERROR response, and nothing changes, because one key is on hold at a time
   * - ``HOLD_RELEASE`` written while no key is on hold (idle or evicting)
     - ERROR response, and nothing changes

Counter 7 counts the hold's eviction when the key was cached, and counter 15 its record write-back. Descriptors
released with status on hold are counted only by counters 0 and 12.

Reset
-----

A core reset alone empties the context cache without write-back, drops held frames, abandons outstanding AXI
transfers (the NoC side shares that reset), and clears the counters and registers, which ends any hold command. The
link readies stay low until the engine has cleared its 64 bitmap rows, about 70 cycles after ``core_rst_n`` rises. An
AHB access while the core is in reset ends with an ERROR response.

A fabric reset alone restarts the AHB bridge and leaves the core running and its registers unchanged.
``ahb_hreadyout`` is high during a fabric reset. A transfer whose address phase falls in the first cycle after
``fabric_rst_n`` rises is taken and completed normally.
