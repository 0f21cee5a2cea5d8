Cambrai-PCT interface
=====================

This document gives what is seen at the ports and registers of the ``pct_top`` macro, fully enough to verify the
block from. The function behind the registers is given in the Cambrai-PCT specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 133.3 MHz (7.5 ns), 120 MHz up to release 2.2
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - register port clock, at most 50 MHz, every ``clk_reg`` cycle holding at least two ``clk_core`` rising edges,
       asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - west
     - sample set valid
   * - ``s_axis_tdata``
     - in
     - 112
     - ``clk_core``
     - west
     - head h at bits 28h+27 to 28h, sine in the low 14 bits, cosine in the high 14 bits, each two's complement
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - east
     - position beat valid
   * - ``m_axis_tdata``
     - out
     - 72
     - ``clk_core``
     - east
     - velocity in bits 71 to 48, position in bits 47 to 0
   * - ``trig_pulse``
     - out
     - 4
     - ``clk_core``
     - east
     - trigger pulse of channel c at bit c
   * - ``trig_fine``
     - out
     - 20
     - ``clk_core``
     - east
     - fine-time code of channel c at bits 5c+4 to 5c
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - request level
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - north
     - write (1) or read (0)
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - north
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - chain inputs (seven on ``clk_core``, chain 7 on ``clk_reg``)
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - chain outputs

Both streams are valid-only AXI4-Stream without TREADY. In functional operation ``scan_en`` and ``scan_mode`` are
low.

Sample stream
-------------

A set is taken at an edge of ``clk_core`` at which ``s_axis_tvalid`` is high, the core is out of reset and the
previous accepted set is at least ``4 / LANES`` edges older. With one lane the sender can present a set every
fourth cycle. A set presented earlier is dropped and counted. The position stream carries one beat for every
accepted set, ``16 + 4 / LANES`` edges after it (20 with one lane), and the trigger pin of a crossing that the
set causes rises ``20 + 4 / LANES`` edges after it (24 with one lane).

Register port
-------------

The register port is a four-phase request and acknowledge handshake, synchronous to ``clk_reg``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid, holds them until ``reg_ack`` is high, then
lowers ``reg_req``. The macro lowers ``reg_ack`` at the first ``clk_reg`` edge that samples ``reg_req`` low, and
the requester must not raise ``reg_req`` again before it has seen ``reg_ack`` low. ``reg_rdata`` changes only when a
read is acknowledged and holds until the next read's acknowledge. Addresses are byte addresses of 32-bit registers.
An address with bit 1 or bit 0 set, or one that the map does not list, reads 0 and ignores writes, and is
acknowledged like any other.

The front end in the ``clk_reg`` domain holds one transfer at a time in a buffer and passes it to the core by a
level handshake through two-flop synchronizers. A synchronizer shows a level at the second edge of its clock after
the level changes, and the logic behind it acts at the next edge:

1. At a ``clk_reg`` edge that samples ``reg_req`` high while ``reg_ack`` is low, the buffer is free and the core is
   ready (as synchronized) and not in reset, the front end takes the transfer into the buffer and raises its request
   level to the core. A write is posted: ``reg_ack`` rises at that same edge.
2. The core's synchronizer shows the request level at the second ``clk_core`` edge after it rises (edge ``c``). The
   core performs the access at edge ``c + 1`` and raises its acknowledge level at the edge that completes it. For
   every register but the table and log data registers that is edge ``c + 1``. A write takes effect at that edge,
   and a read returns the values as they stand in the cycle before it.
3. The front end's synchronizer shows the acknowledge at the second ``clk_reg`` edge after it rises (edge ``r``).
   At edge ``r + 1`` the front end lowers its request level and, for a read, loads ``reg_rdata`` and raises
   ``reg_ack``.
4. The core lowers its acknowledge at the edge after its synchronizer shows the request level low. The buffer is
   free again at the edge after the front end's synchronizer shows the acknowledge low, and a new transfer can be
   taken at that same edge.

Transfers are therefore carried out in the order in which they are acknowledged, and a read after a posted write
sees the write. A posted write holds the buffer for six to eight ``clk_reg`` cycles, so software can write a table
entry (two words) about every 300 ns.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table access against the channel's own fetch
     - The fetch has priority. A register read or write of the table takes the SRAM in the first cycle, from the one
       after edge ``c``, in which the fetch issues no read. A full queue issues no read, so the wait is bounded. While
       the head retires an entry in every cycle the fetch reads in every cycle, and the access waits until that ends.
       A posted table write holds the front end's buffer until it has taken the SRAM, so the next transfer waits
       behind it.
   * - Reload write against a half swap
     - Both act in cycle order. A write that reaches the SRAM before the fetch reads that entry is seen by the
       fetch. A fetched entry is never changed in the queue.
   * - Ready bit set against its clear when the fetch crosses into the other half
     - The register write wins: the half stays ready.
   * - ``ENABLE`` written against its clear by an underrun
     - The register write is taken, ``START_HALF`` included. A channel that still has no entry clears ``ENABLE`` again
       at the next edge, so a write of 1 in that cycle does not restart it. A write of 1 one edge after the underrun
       starts the channel.
   * - ``CH_READY`` written against an underrun
     - The underrun wins: ``ENABLE`` clears, ``STATUS.UNDERRUN`` is set and the half stays ready. A ready bit written
       one edge earlier lets the fetch cross into the half, and there is no underrun.
   * - ``CH_CONTROL`` written in the cycle of a decision of its channel
     - The decision stands. A fire decided in the cycle before the edge at which the write takes effect leaves its
       pulse and its record and is counted in ``FIRE_COUNT``, also when the write clears ``ENABLE``, and a missed
       entry is recorded and counted. A write that takes effect one edge earlier stops the channel before the
       decision. A write that leaves ``ENABLE`` set does not restart the channel.
   * - ``HYSTERESIS`` written at the edge at which an entry becomes the head
     - The entry takes the old value. An entry takes ``HYSTERESIS`` as it stands in the cycle before it becomes the
       head, so a write one edge earlier reaches it.
   * - Log read against a FIFO write into the log SRAM
     - The read has priority, and the FIFO writes in the next free cycle.
   * - Records of several channels in one cycle
     - They enter the FIFO in channel order, 0 first, as far as there is room at the last edge, and the rest are
       dropped and counted. Every channel's pulse leaves independently.
   * - Four channels firing in one cycle
     - Four pulses leave at the same edge, each with its own code. Four records enter the FIFO if it has four free
       places.
   * - ``COMMAND`` against a set at the unwrap stage
     - ``APPLY`` and ``PRESET`` act on the first set whose unwrap edge (edge ``9 + 4 / LANES``, 13 with one lane) is at
       least one edge after the write's edge.
   * - A read of a register that the core updates at the same edge
     - The read returns the value as it stood before that edge, and the update shows from the next read. This holds
       for every register, ``STATUS``, the counters and ``LOG_COUNT`` included.
   * - A ``STATUS`` event against a write of 1 that clears its bit
     - The event wins: the bit stays set.
   * - A write of 1 to ``STATUS.COAST`` against the count reaching ``COAST_LIMIT``
     - The event wins: ``COAST`` stays set. While no set with a head in its window has come since the limit was
       reached, the count meets the limit at every edge, so a clear has no effect until such a set brings the count
       below the limit.
   * - A write of ``COAST_LIMIT`` or of 1 to ``STATUS.COAST`` after a core reset, before the first set with a head
       in its window
     - The write stores the limit, and the clear finds ``COAST`` already 0. Nothing sets ``COAST`` until the edge
       after the one at which that set clears the count, and the limit then in place judges from there.
   * - A write of ``COAST_LIMIT`` against the count reaching the limit
     - The edge that carries out the write is judged against the old limit, so a count that reaches the old limit
       there sets ``COAST``. The new limit judges from the next edge. A write of 0 does not clear ``COAST``.
   * - ``STATUS.COAST`` set or cleared at the edge of a channel decision
     - The decision takes ``COAST`` as it stood in the cycle before its edge. A decision at the edge that sets
       ``COAST`` fires and is recorded, and one at the edge that clears it fires nothing.
   * - A count against a write that clears ``EARLY_COUNT``, ``LOG_DROPPED``, ``FIRE_COUNT`` or ``MISS_COUNT``
     - The write wins: the counter reads 0 afterwards.
   * - Register access during ``rst_core_n``
     - Not acknowledged until the core is out of reset. It is then served as a new transfer.
   * - Register access during ``rst_reg_n``
     - Not acknowledged. ``reg_req`` still high after the reset ends is taken as a new transfer.

Register map
------------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. RW registers read back what was written, RO
registers ignore writes except where a write clears them, WO registers read 0, RW1C bits are cleared by writing 1
and W1S bits are set by writing 1. A written 0 leaves an RW1C or W1S bit as it is. A write that clears a counter
clears it whatever the data. Reads have no side effect except where the tables give one. The reset values are
those that ``rst_core_n`` gives, and ``rst_reg_n`` leaves every register as it is.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x50435403
     - block identifier, 7:0 revision (0x03)
   * - 0x0004
     - ``FILTER``
     - RW
     - 0x00000804
     - 4:0 ``SHIFT_P``, 12:8 ``SHIFT_V``, 21:16 ``LOOKAHEAD``
   * - 0x0008
     - ``AMP_MIN``
     - RW
     - 0
     - 16:0 lower bound of the amplitude window
   * - 0x000C
     - ``AMP_MAX``
     - RW
     - 0x1FFFF
     - 16:0 upper bound of the amplitude window
   * - 0x0010
     - ``COMMAND``
     - WO
     - 0
     - 0 ``APPLY`` (shadow offsets take effect), 1 ``PRESET`` (load the filter), read as 0
   * - 0x0014
     - ``STATUS``
     - RW1C
     - 0
     - 0 ``EARLY``, 1 ``ALL_OUT``, 2 ``LOG_LOST``, 3 ``COAST``, 7:4 ``UNDERRUN`` per channel, 11:8 ``HEAD_OUT`` per
       head; sticky, a written 1 clears the bit
   * - 0x0018
     - ``EARLY_COUNT``
     - RO
     - 0
     - 15:0 dropped early sets, saturating; a write clears it
   * - 0x001C
     - ``TIMESTAMP``
     - RO
     - 0
     - ``clk_core`` cycle counter, 0 in reset and up to edge 4 after ``rst_core_n`` rises, then one higher after
       every edge, so it reads n - 4 after edge n
   * - 0x0020
     - ``POSITION_LO``
     - RO
     - 0
     - returns bits 31:0 of the broadcast position, and takes a snapshot of its bits 47:32 and of the velocity
   * - 0x0024
     - ``POSITION_HI``
     - RO
     - 0
     - 15:0 position bits 47:32 of the snapshot
   * - 0x0028
     - ``VELOCITY``
     - RO
     - 0
     - velocity of the snapshot, sign-extended to 32 bits
   * - 0x002C
     - ``COAST_LIMIT``
     - RW
     - 0x00001000
     - 15:0 coast limit in ``clk_core`` cycles, 0 turns it off

.. list-table:: Head registers, at 0x0100 + 0x20 h for head h
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``OFFSET_SIN``
     - RW
     - 0
     - 13:0 sine offset, signed
   * - 0x04
     - ``OFFSET_COS``
     - RW
     - 0
     - 13:0 cosine offset, signed
   * - 0x08
     - ``GAIN``
     - RW
     - 0x8000
     - 15:0 cosine gain, unsigned Q1.15
   * - 0x0C
     - ``PHASE``
     - RW
     - 0
     - 15:0 phase coefficient, signed Q1.15
   * - 0x10
     - ``POS_OFFSET_LO``
     - RW
     - 0
     - bits 31:0 of the shadow position offset
   * - 0x14
     - ``POS_OFFSET_HI``
     - RW
     - 0
     - 7:0 bits 39:32 of the shadow position offset

.. list-table:: Channel registers, at 0x0200 + 0x40 c for channel c
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``CH_CONTROL``
     - RW
     - 0
     - 0 ``ENABLE``, 1 ``START_HALF``
   * - 0x04
     - ``CH_READY``
     - W1S
     - 0
     - 0 half 0 ready, 1 half 1 ready; cleared by the channel when it leaves the half
   * - 0x08
     - ``CH_STATUS``
     - RO
     - 0
     - 0 active half
   * - 0x0C
     - ``HYSTERESIS``
     - RW
     - 1
     - 15:0 hysteresis in whole phase units (0 acts as 1)
   * - 0x10
     - ``TBL_ADDR``
     - RW
     - 0
     - 8:0 table entry for the next data access
   * - 0x14
     - ``TBL_DATA_LO``
     - RW
     - 0
     - entry bits 31:0, held for the next ``TBL_DATA_HI`` write
   * - 0x18
     - ``TBL_DATA_HI``
     - RW
     - 0
     - entry bits 63:32
   * - 0x1C
     - ``FIRE_COUNT``
     - RO
     - 0
     - 31:0 entries fired, wrapping, counted at the decision edge; a write clears it and wins over a count in the
       same cycle
   * - 0x20
     - ``MISS_COUNT``
     - RO
     - 0
     - 31:0 entries retired as missed, wrapping, counted like ``FIRE_COUNT``, crossed entries included while
       ``STATUS.COAST`` stops firing

.. list-table:: Log registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0300
     - ``LOG_COUNT``
     - RO
     - 0
     - 9:0 records in the log SRAM
   * - 0x0304
     - ``LOG_DATA_LO``
     - RO
     - 0
     - a read takes the oldest record out of the log and returns its bits 31:0
   * - 0x0308
     - ``LOG_DATA_HI``
     - RO
     - 0
     - bits 63:32 of the record that the last ``LOG_DATA_LO`` read took, 0 until a read takes one
   * - 0x030C
     - ``LOG_DROPPED``
     - RO
     - 0
     - 15:0 records dropped, saturating; a write clears it

Channel control
~~~~~~~~~~~~~~~

A write of ``CH_CONTROL`` that sets ``ENABLE`` on a disabled channel starts the channel at entry 0 of ``START_HALF``
and sets ``CH_STATUS`` to that half. A write that clears ``ENABLE`` stops the channel and empties its queue, and a
write that leaves ``ENABLE`` set only stores ``START_HALF``. The channel clears ``ENABLE`` itself when it runs out
of entries. ``CH_STATUS`` changes when the fetch crosses into the other half, and the ready bit of the half that
was left is cleared at the same edge.

Coast limit
~~~~~~~~~~~

When the count of ``clk_core`` cycles since the last sample set with a head in its amplitude window reaches a
non-zero ``COAST_LIMIT``, ``STATUS.COAST`` is set and all four channels stop firing. A crossing that would have fired
then gives no ``trig_pulse``, leaves ``trig_fine`` as it was and adds nothing to ``FIRE_COUNT``. The channel retires
the entry as missed and counts it in ``MISS_COUNT``, and neither that entry nor any other entry that the channel
retires in that time makes a log record. ``CH_STATUS``, ``CH_READY``, the underrun and the position stream behave as
without the limit. A pulse that was decided before firing stopped leaves at full width and is recorded. Firing
resumes when a write of 1 to ``STATUS`` bit 3 clears ``COAST``, which takes effect only while the count is below the
limit. The limit resets to 0x1000 (4,096 cycles), and after a core reset ``COAST`` cannot be set until the first
sample set with a head in its window has reached the unwrap stage. The count, the edge from which ``COAST`` can be
set, the edge at which firing stops and the outcome of a limit write are given in the Cambrai-PCT specification,
section Coast limit.

Table and log data
~~~~~~~~~~~~~~~~~~

A table entry is written as ``TBL_DATA_LO`` and then ``TBL_DATA_HI``. The low word is held in the channel, and the
write of the high word writes the whole entry at ``TBL_ADDR`` and then adds 1 to ``TBL_ADDR`` (modulo 512). A read of
``TBL_DATA_LO`` reads the entry at ``TBL_ADDR`` from the SRAM, returns its low word and holds its high word, and a
read of ``TBL_DATA_HI`` returns the held high word and adds 1 to ``TBL_ADDR``. Reading ``TBL_DATA_LO`` without an SRAM
access is not possible, so the two reads of one entry come as a pair. Both held words are 0 after reset, so a
``TBL_DATA_HI`` write with no ``TBL_DATA_LO`` write before it writes a low word of 0.

Only the accesses that use the SRAM have the timing below: a write of ``TBL_DATA_HI``, a read of ``TBL_DATA_LO``
and a read of ``LOG_DATA_LO`` with records in the log. Every other access, ``TBL_DATA_LO`` writes, ``TBL_DATA_HI``
reads and ``LOG_DATA_HI`` reads included, completes at edge ``c + 1``.

With request edge ``c`` as in the handshake above, let ``k`` be the first cycle from the one after edge ``c`` in which
the channel's fetch issues no read, and ``e`` the edge at its end. A table write is acknowledged at edge ``e``, and the
SRAM holds the entry from edge ``e + 1``. A table read is acknowledged at edge ``e + 3``. A log or table read that
has taken the SRAM when its request level falls (a ``rst_reg_n`` reset) completes inside the block without an
acknowledge, so a log record read that way is lost.

A read of ``LOG_DATA_LO`` with records in the log reads the SRAM at the read pointer in the cycle after edge ``c``,
takes priority over the FIFO, lowers ``LOG_COUNT`` at edge ``c + 1`` and is acknowledged at edge ``c + 4`` with the
record's low word. With the log empty it returns 0 at edge ``c + 1``, takes nothing, leaves ``LOG_DATA_HI`` as it
was and does not hold off a FIFO write in that cycle. The FIFO writes its oldest record into the SRAM in a cycle without a log read in which ``LOG_COUNT`` is below
512, and ``LOG_COUNT`` rises at the end of that cycle. A record is registered two edges after its decision, enters
the FIFO at the next edge and can be counted one edge later at the earliest.

Software
--------

After reset the filter runs with ``SHIFT_P`` 4 and ``SHIFT_V`` 8, every head is in its window, and every channel is
disabled. A homing sequence writes the four shadow offsets and then ``COMMAND`` with ``APPLY`` and ``PRESET`` set, so
that the new offsets and the preset act on the same sample set. A channel is loaded by writing ``TBL_ADDR`` and the
entries of one half, and is started by writing ``CH_CONTROL`` with ``ENABLE`` and the half. While it runs, software
reloads the idle half and marks it ready in ``CH_READY``. The channel swaps into a ready half after the last entry of
the active one and clears that half's ready bit, and ``CH_STATUS`` shows which half is active. ``COAST_LIMIT`` is
0x1000 after a core reset, so the channels stop on an unmeasured position 4,096 cycles after the last sample set with
a head in its window, once the first such set has come. Software whose sets can be more than 4,096 cycles apart writes
the limit with at least its longest spacing in ``clk_core`` cycles, or 0 to turn it off, after every core reset.
Software of releases 2.1 and earlier, which expects the limit off after reset, runs unchanged only while no two sets
with a head in their window after the first are more than 4,096 cycles apart. Once ``STATUS.COAST`` is set, software
clears it after the heads are back in their window.

Resets
------

Each domain has a reset synchronizer: two flops cleared by the reset pin, so a reset is asserted at once and
released at the second edge of the domain's clock after the pin rises. In ``scan_mode`` the pin drives the reset
directly.

.. list-table::
   :header-rows: 1

   * - Event
     - Result
   * - ``rst_core_n`` low
     - ``m_axis_tvalid`` and ``trig_pulse`` go low at once, and samples are ignored from the moment the pin falls.
       All other ``clk_core`` state, configuration included, is cleared synchronously: the SRAM enables at the second edge
       after the pin falls and the rest at the third. SRAM contents are kept, but the table address, the queues and
       the log pointers are cleared, so the log reads empty. The front end takes no transfer from the first
       ``clk_reg`` edge more than 7.5 ns after the pin falls until the core is ready again, and may take one at an
       earlier edge. A posted write that it acknowledged before then but the core had not carried out is discarded.
       A read that it has not acknowledged is served again once the core is ready. The core's ready flag falls at the
       third edge after the pin falls, and the front end drops its buffered transfer at the ``clk_reg`` edge after its
       synchronizer shows the flag low.
       The core completes no access from the second edge after the pin falls, so a table write acknowledged at the
       first edge reaches the SRAM and none later does. A read that it completed before then can still be acknowledged
       with its data if the front end had not yet seen the reset. ``trig_fine`` may take a code at the first two
       edges after the pin falls and is 0 from the third. A channel comes out of reset disabled.
       ``COAST_LIMIT`` is set to 0x1000, and the coast count and ``STATUS.COAST`` are cleared with the rest of the
       core state. ``COAST`` is then held off until the first set with a head in its window after the reset.
   * - ``rst_reg_n`` low
     - The front end is cleared and ``reg_ack`` and ``reg_rdata`` are low. The core abandons a transfer whose request
       level falls before it has acknowledged it, and a table or log access that has not yet taken the SRAM is not
       made. A posted write that ``reg_ack`` has already acknowledged is lost in the same way, and so is a table write
       still waiting for the fetch. A write that the core has carried out stays done. The core's operation continues.
       The coast count runs on, ``STATUS.COAST`` is set as usual and ``COAST_LIMIT`` keeps its value, and whether
       ``COAST`` can be set is unchanged. The first access after the reset ends sees the values that the core kept.
   * - ``rst_core_n`` rises
     - Counted in ``clk_core`` edges after the pin rises: the first sample set is accepted at edge 5, and the core
       serves register transfers from edge 21. The front end takes the first transfer at the third ``clk_reg`` edge
       after edge 20.
   * - ``rst_reg_n`` rises
     - The front end takes the first transfer at the third ``clk_reg`` edge after the pin rises, if the core's
       acknowledge level is low by then. The pin must be held low for at least two ``clk_reg`` cycles.

The synchronizers that bring the core's acknowledge and ready levels into the front end are not cleared by
``rst_reg_n``, so the front end knows the core's state at its first edge out of reset. The front end sees a core
reset of any length while no ``clk_reg`` cycle is longer than 16 ``clk_core`` cycles, because the core holds its
ready flag low until edge 20 after the pin rises, which is longer than the front end's synchronizer needs.
