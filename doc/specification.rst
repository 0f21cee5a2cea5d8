Cambrai-PCT specification
=========================

Cambrai-PCT is the encoder fusion and position-compare trigger engine of one axis of a beamline motion
controller. Four read heads on one scale deliver sine and cosine samples. Each head is corrected, converted to a
phase by CORDIC, unwrapped to a 40-bit position and aligned by its own offset. The fusion unit combines the four
heads, and a tracking filter holds position and velocity. Four trigger channels compare the filter's look-ahead
position with target tables held in SRAM and drive timed pulses to the delay lines of the I/O block. A fifth SRAM
logs every firing. The block is one flat macro on IHP SG13G2, clocked at 133.3 MHz, and is placed once per axis.
Releases 1.0 to 2.2 are the 120 MHz grade of the same function (section Timing targets).

The ports, the register port protocol and the register map are given in the Cambrai-PCT interface
description. This document gives the function, the arithmetic and the timing to the clock edge, so that a
reference model built from it matches the block bit for bit and cycle for cycle.

Conventions
-----------

All arithmetic is two's complement. ``sext(x)`` extends a signed value to the width of the operation, ``x >>> n``
is an arithmetic right shift (rounding toward minus infinity) and a result is taken modulo 2 to the power of its
width unless saturation is stated. Edges are rising edges of ``clk_core``. The edge at which the input register
takes a sample set is edge 0 of that set, and "at edge k" means the value that a register holds after edge k of
that set.

Position is counted in phase units. One signal period of the scale is 65,536 phase units, so a head's 16-bit phase
is a fraction of a period and a 40-bit position covers 2^24 periods. The filter carries eight further fraction bits
(48-bit position). A position written as ``P`` in this document is the 48-bit filter value and ``P >>> 8`` its
whole phase units.

Pipeline
--------

The lane count ``LANES`` (parameter of ``pct_top``) takes 1, 2 or 4, and the delivered block uses 1 (see Size). A
lane converts one head per cycle, so a sample set occupies the lanes for ``D = 4 / LANES`` cycles. The input accepts
a set at edge t only if it accepted none at edges t-1 to t-D+1. A set that arrives early is dropped: it is counted
in ``EARLY_COUNT`` and sets ``STATUS.EARLY``. Nothing in the pipeline stalls, so every delay below is fixed.

.. list-table:: Stages of one sample set (edge numbers for LANES = 1)
   :header-rows: 1

   * - Edge
     - Unit
     - Registered result
   * - 0
     - ``pct_input``
     - sample set and its valid bit, at the west edge
   * - 1 to 4
     - ``pct_input``
     - head h at the lane input at edge 1 + h, the later heads held
   * - 2 to 6
     - ``pct_correct``
     - offset-corrected sine and cosine, then the corrected vector, of each head in turn
   * - 4 to 12
     - ``pct_cordic``
     - three CORDIC iterations per stage, phase and magnitude of head h at edge 9 + h
   * - 12
     - ``pct_lane`` outputs
     - head 3 leaves the CORDIC, heads 0 to 2 are held to align
   * - 13
     - ``pct_unwrap``
     - aligned 40-bit positions and amplitude-window flags of the four heads
   * - 14
     - ``pct_fusion``
     - failed heads substituted, smallest and largest head and the sum of the four
   * - 15
     - ``pct_fusion``
     - fused position, the floor mean of the middle two
   * - 16
     - ``pct_filter``
     - innovation
   * - 17
     - ``pct_filter``
     - position and velocity with the correction applied
   * - 18
     - ``pct_filter``
     - broadcast copy of position and velocity
   * - 19
     - ``pct_lookahead``
     - band copy of position and velocity, at the east band
   * - 20
     - ``pct_lookahead``, position stream
     - look-ahead position, and the position stream beat on ``m_axis_*``
   * - 21
     - ``pct_trigger``
     - crossing decision, first quotient bit
   * - 22, 23
     - ``pct_trigger``
     - remaining fine-time quotient bits, log record at edge 23
   * - 24
     - ``pct_trigger``
     - ``trig_pulse`` and ``trig_fine`` at the east edge

In general head h enters a lane at edge ``1 + (h / LANES)`` (integer division), the last head leaves its lane at
edge ``8 + D``, and every later stage is ``D - 4`` edges earlier than in the table. The latency from the sample
strobe to the trigger pin is therefore ``20 + D`` cycles: 24 with one lane, 22 with two and 21 with four. The
position stream beat of a set leaves at edge ``16 + D``, and the log record of a firing is written at edge
``19 + D``.

Edge 17 is a wire stage. It carries position and velocity from the filter at the centre of the block to the band
between the east SRAM pairs, where the look-ahead, the channels and the output registers are placed.

Correction
----------

Head h occupies ``s_axis_tdata[28h+27:28h]`` with the sine in the low 14 bits and the cosine in the high 14 bits,
each two's complement.
With the head's offsets ``OS`` and ``OC`` (signed 14 bits), its gain ``G`` (unsigned Q1.15, 0 to just under 2) and
its phase coefficient ``K`` (signed Q1.15), the corrected vector is::

    s1 = sin - OS                                   (15 bits, edge 2)
    c1 = cos - OC
    x  = ((c1 * G + 16384) >>> 15) + ((s1 * K + 16384) >>> 15)   (17 bits, edge 3)
    y  = s1

Each product is rounded half up on its own before the sum. The phase coefficient acts on the offset-corrected
sine, so the two products run side by side. Software folds the sine gain into ``K``.

CORDIC
------

The vectoring CORDIC works on 20-bit signed ``X`` and ``Y`` and a 20-bit angle ``Z`` in units of 2^-20 of a
period. It starts from ``X = 2x``, ``Y = 2y`` and moves the vector into the right half plane first::

    if X < 0:  X = -X,  Y = -Y,  Z = 0x80000   else  Z = 0

Sixteen iterations follow, for i = 0 to 15::

    if Y < 0:  X, Y, Z = X - (Y >>> i),  Y + (X >>> i),  Z - A[i]
    else:      X, Y, Z = X + (Y >>> i),  Y - (X >>> i),  Z + A[i]

where ``A[i] = round(2^20 * atan(2^-i) / (2 pi))`` and Z is taken modulo 2^20. The table is:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - A[i]
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
   * - i
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A[i]
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

The phase is ``((Z + 8) >> 4) mod 65536`` and the magnitude is ``X >>> 1``, an unsigned 17-bit value scaled by the
CORDIC gain (about 1.6468). Every intermediate value fits in 20 bits for every input, so nothing saturates. The
iterations are spread over six stages, the sign swap and iterations 0 and 1 in the first, then three per stage.

Unwrap and alignment
--------------------

Each head keeps an aligned 40-bit position ``A[h]`` and has an active 40-bit offset ``O[h]``. The offsets that
software writes go to shadow registers, and a write of ``COMMAND.APPLY`` copies all four shadows to the active
offsets together, for the next set that reaches the unwrap stage. With phase ``p`` and magnitude ``m`` of the set
(edge 12), the unwrap stage computes for every head::

    valid[h] = (AMP_MIN <= m) and (m <= AMP_MAX)
    delta    = sext16(p + O[h][15:0] - A[h][15:0])
    N[h]     = A[h] + delta + (apply ? S[h] - O[h] : 0)

``S[h]`` is the shadow offset as it stands in the cycle before edge ``9 + D`` of the applied set. ``N[h]`` is the
head's aligned position for this set. The low term uses the offset that was active before the set, so that a new
offset moves the head by exactly the difference. A head in its amplitude window keeps ``A[h] = N[h]``. A head
outside it takes the reference position ``R``, which is ``N[j]`` of the lowest-numbered head j in its window, or the
prediction ``Q`` (below, as it stands during the unwrap stage) when no head is in its window. A failed head
therefore rejoins from a valid head's position, and its first phase after the return is unwrapped against that
position without a period slip. When all four heads stay out long enough for the prediction to drift more than half
a signal period from the axis, they rejoin one period off. The coast limit (section Coast limit) bounds the time for
which the channels fire on such an unmeasured position, and ``STATUS.COAST`` records that the limit was reached.
After reset every ``A[h]``, ``O[h]`` and ``S[h]`` is 0.

The unwrap stage samples ``AMP_MIN``, ``AMP_MAX`` and the apply request in the cycle before edge 13.
``STATUS.HEAD_OUT[h]`` is a sticky record of head h outside its window. The unwrap stage registers the window
flags at edge 13, and ``STATUS.HEAD_OUT[h]`` is set at edge 14. ``STATUS.ALL_OUT`` is set at edge 14 of a set with
no head in its window. An early set is registered as dropped at the edge at which it is presented, and
``STATUS.EARLY`` is set and ``EARLY_COUNT`` counts it at the next edge. ``STATUS.UNDERRUN`` is set at the edge after
the underrun, and ``STATUS.LOG_LOST`` at the edge at which a record is refused by the FIFO. In general the window
flags reach ``STATUS`` at edge ``10 + D``.

The correction coefficients are sampled in the cycle in which they are used: the offsets in the cycle before edge
``2 + h / LANES`` of head h and the gain and phase coefficient in the cycle before edge ``3 + h / LANES``.

Fusion
------

The fusion unit replaces each head outside its window with the prediction ``Q``, as it stands during the fusion's
first stage (the cycle before edge 14), and averages the middle two of the four values::

    F = (V0 + V1 + V2 + V3 - min(V) - max(V)) >>> 1

with ``V[h] = valid[h] ? N[h] : Q``, as signed 40-bit values. When no head is in its window, the set is marked
``all_out``, which forces its innovation to 0 and sets ``STATUS.ALL_OUT``. The axis range is +-2^39 phase units,
and values are compared as signed numbers.

The prediction register is updated at every edge from the broadcast copy (``Pb``, ``Vb``)::

    Q = (Pb + 5 * sext48(Vb)) >>> 8          (40 bits)

Q is one cycle older than the broadcast copy, which is one cycle older than the filter, so ``Q`` during the
fusion's first stage predicts the filter position at the innovation subtract (edge 16), five cycles after the
broadcast value that it starts from. A failed head then adds no innovation while the axis moves steadily.

Filter
------

The filter holds position ``P`` (48 bits, 8 fraction bits), velocity ``V`` (24 bits, the same units per cycle),
the innovation ``I`` (48 bits) and its flag ``Iv``. At every edge::

    P <= P + sext48(V) + (Iv ? I >>> SHIFT_P : 0)
    V <= V + (Iv ? (I >>> SHIFT_V)[23:0] : 0)

When the fused position F of a set arrives (the cycle before edge 16), the innovation is taken against the
position that the filter will hold after that edge::

    Pnext = P + sext48(V) + (Iv ? I >>> SHIFT_P : 0)
    I    <= (sext48(F) << 8) - Pnext
    Iv   <= 1

In a cycle without a fused position ``Iv <= 0``. The prediction thus includes the correction being applied in
the same cycle, so no correction is counted twice at any lane count. A set marked ``all_out`` registers
``I = 0``. Velocity wraps at 24 bits. ``SHIFT_P`` and ``SHIFT_V`` (0 to 31) and the look-ahead count are sampled
in the cycle in which they are used.

A set tagged by ``COMMAND.PRESET`` (the next set to reach the unwrap stage after the write) loads the filter
instead: at its edge 16, ``P <= sext48(F) << 8``, ``V <= 0`` and ``Iv <= 0``. The preset marks a discontinuity that
travels with the position to the channels (below). Used together with ``COMMAND.APPLY`` in one write, the new head
offsets and the preset act on the same set, so a homing step never sweeps the velocity or the tables.

The update is one cycle: the shift of the registered innovation and the three-input add into position and
velocity. The position and velocity registers drive only the update, the innovation subtract and the broadcast
register. Every other reader uses the broadcast copy ``Pb``, ``Vb`` (edge 18 for the set) or the band copy.

Look-ahead and position stream
------------------------------

The band copy is the broadcast copy one cycle later, with the discontinuity flag. The look-ahead position is::

    L = Pb2 + sext48(Vb2) * LOOKAHEAD      (48 bits, LOOKAHEAD 0 to 63)

where ``Pb2``, ``Vb2`` are the band copy. A set's beat on the position stream carries the band copy at edge 20,
``m_axis_tdata = {Vb2, Pb2}``, which is the position and velocity right after that set's correction. One beat
leaves for every accepted set, and ``m_axis_tvalid`` is high for that one cycle.

Trigger channels
----------------

Each of the four channels owns a 512x64 table SRAM, split into half 0 (entries 0 to 255) and half 1 (entries 256
to 511). One half is active and the other is idle and can be reloaded through the register port while the channel
runs. An entry holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - ``TARGET``
     - target position in whole phase units, signed
   * - 41:40
     - ``DIRECTION``
     - 1 rising, 2 falling, 0 or 3 either direction
   * - 42
     - ``LAST``
     - last entry of its half
   * - 46:43
     - ``WIDTH``
     - pulse width in cycles, 1 to 15 (0 acts as 1)
   * - 63:47
     -
     - not used, read back as written

Fetch and queue
~~~~~~~~~~~~~~~

A channel holds a queue of up to four entries in the order of the table. The entry at the front is the head, and
only the head is compared. Entries are fetched from the SRAM at up to one read per cycle. A read issued in the
cycle before edge c enters the queue at edge c + 3 (SRAM input register, SRAM, capture register), and a read is
issued only while the entries held plus the reads in flight, as registered at the last edge, less an entry that
retires in this cycle, are fewer than four. The queue can thus take one entry in every cycle while the head retires
one in every cycle.
Fetching starts at entry 0 of ``CH_CONTROL.START_HALF`` when the channel is enabled and goes on in order through
the half. The ``LAST`` flag is seen when its entry returns from the SRAM into the capture register (edge c + 2 of its
read). Reads issued after it until then are cancelled: their entries are discarded as they return, and they hold
their place in the count of reads in flight until they do. The next read after a ``LAST`` entry, or after entry 255
of a half, is entry 0 of the other half if that half is ready (``CH_READY``), issued at the earliest in the cycle
after the capture edge. When that read is issued the fetch crosses into the other half: ``CH_STATUS`` shows it as
active and the ready bit of the half that was left is cleared, in the same cycle. Entries of the old half that are
already in the queue are not affected by later writes to it. If the other half is not ready, fetching pauses and
resumes in the cycle after software sets its ready bit. If the queue, as registered at the last edge, is empty
and no read is in flight while fetching pauses, the channel has run out of entries: it sets ``STATUS.UNDERRUN`` for
the channel and clears its own ``CH_CONTROL.ENABLE`` at the next edge.

A write of ``CH_CONTROL`` that sets ``ENABLE`` on a disabled channel, at edge W, empties the queue, sets the active
half to ``START_HALF`` and the last direction to none. The channel issues its first read in the cycle after W and
takes ``ref`` from ``cur`` in that cycle, so the first entry reaches the head at edge W + 4. A write that clears
``ENABLE`` empties the queue at once, and a pulse already leaving completes. A channel that is disabled compares
nothing and makes no record. A fire decided before the disabling edge still leaves its pulse and its record.

Comparison
~~~~~~~~~~

Let ``cur`` be the look-ahead position L of this cycle and ``prev`` that of the cycle before, ``T = sext48(TARGET)
<< 8`` and ``h = max(1, HYSTERESIS)``. The bounds ``T - H`` and ``T + H`` below stand for ``sext48(TARGET - h) << 8``
and ``sext48(TARGET + h) << 8``, with the sums taken modulo 2^40. A rising crossing is ``prev < T <= cur`` and a
falling crossing is ``prev > T >= cur``, compared as signed 48-bit numbers. The half-open test fires an entry once when the position
lands exactly on its target.

Hysteresis keeps dither from firing an entry that is opposite in direction to the last crossing. Each head entry has
an armed flag per allowed direction. When an entry becomes the head, its flags start as::

    armed_rise = rise_ok and (cur <= T - H  or  (cur < T and last_direction != falling))
    armed_fall = fall_ok and (cur >= T + H  or  (cur > T and last_direction != rising))

and afterwards ``armed_rise`` is set in any cycle with ``cur <= T - H`` and ``armed_fall`` in any cycle with
``cur >= T + H``. ``last_direction`` is the direction of the last retirement of the channel (none after enable).
An entry in the same direction as the last crossing and short of its target is thus armed at once, and an entry
that waits for a return stroke arms only once the axis has gone more than the hysteresis past its target.

A channel keeps the reference position ``ref``. It is ``prev`` of the last hit (below), ``cur`` of the first cycle after
the channel was enabled, or ``cur`` of a cycle with a discontinuity. Other retirements leave it unchanged, so every
entry that the axis passed since the last hit is found in turn.

In the first cycle of an entry at the head, a crossing in this cycle (from ``prev`` to ``cur``) in an allowed direction
is a hit if the entry would have been armed for that direction at ``prev``, that is with ``prev`` in place of ``cur`` in
the starting rules above. Otherwise, if the axis has crossed the target in an allowed direction since ``ref``
(``ref < T <= cur`` rising or ``ref > T >= cur`` falling), the entry is retired as missed in that cycle. Otherwise the
armed flags start as given above, and a crossing in this cycle in an allowed direction that is not armed sets its
pending flag as in rule 2 below. In each later cycle:

1. A crossing in a direction whose flag is armed is a hit. A hit with the channel free fires the entry, unless the
   coast limit has stopped firing (section Coast limit). A hit while the channel is blocked after a fire retires the
   entry as missed.
2. A crossing in an allowed direction whose flag is not armed sets a pending flag for that direction at the next
   edge. An entry with a pending rising flag, as registered, in a cycle with ``cur >= T + H``, or a pending falling
   flag in a cycle with ``cur <= T - H``, is retired as missed. The pending flag of a direction is cleared when that
   direction arms. With both pending misses at once, the rising one is taken.

At most one entry retires per cycle, a hit before a pending miss. Every retirement sets ``last_direction`` to the
direction of its crossing, and the next entry becomes the head at the next edge if it is in the queue. ``H`` is
taken from ``HYSTERESIS`` as it stands in the cycle before the entry becomes the head. A retired entry is
never fired later. After a fire the channel is blocked for ``max(4, WIDTH + 1)`` cycles: a fire decided in the
cycle before edge c allows the next fire no earlier than the cycle before edge ``c + max(4, WIDTH + 1)``. Pulses
therefore never merge at the pin and a channel fires at most once per four cycles.

An entry becomes the head at the edge at which it enters an empty queue, or at the edge after the head before it
retires.

The look-ahead sample that first includes a preset carries the discontinuity flag. In that cycle a channel takes no
crossing and retires no entry, pending misses included, sets ``ref = cur`` and treats its head as new in the next
cycle. The head made new keeps its ``H``.

Fine time and pulse
~~~~~~~~~~~~~~~~~~~

For a fire, with ``n = |cur - T|`` and ``d = |cur - prev|`` (both below 2^48 and ``n < d``)::

    code = 31 - floor(32 * n / d)

which lies in 0 to 31. The code is the position of the crossing within the cycle in 32nds, so 31 is a crossing at
the end of the cycle (``cur = T``). The quotient bits are found in the cycles before edges 21, 22 and 23, and are those of
restoring division. The pulse leaves at edge 24: ``trig_pulse[c]`` is high for ``WIDTH``
cycles and ``trig_fine[5c+4:5c]`` takes the code at the first of them and holds it until the next fire.

Log
---

Every fire and every missed entry makes a 64-bit record, except while the coast limit stops firing. The record is
registered at edge 23, when the fine-time code of a fire is known, two edges after the decision:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``TIMESTAMP`` as it stands in the cycle of the decision
   * - 33:32
     - channel
   * - 42:34
     - entry index in the table (0 to 511)
   * - 47:43
     - fine-time code (0 for a missed entry)
   * - 48
     - missed
   * - 49
     - direction of the crossing (0 rising, 1 falling)
   * - 63:50
     - zero

At the next edge (24) the records of that cycle enter an eight-deep FIFO in channel order, as many as it has free
places at the last edge. The rest are dropped and counted in ``LOG_DROPPED`` and set ``STATUS.LOG_LOST``. The FIFO
writes its oldest record into the log SRAM in any cycle in which the log holds fewer than 512 records and no log
read takes the SRAM. A register read of the log has priority over a FIFO write in the same cycle, so readout never
starves. The log SRAM is a circular buffer with its own read and write pointers. When it is full, records wait in
the FIFO, and once the FIFO is full new records are dropped. ``LOG_COUNT`` gives the records in the SRAM, and the
timing of reads is given with the register map.

Trigger latency
~~~~~~~~~~~~~~~

The latency from the sample strobe to the trigger pin is fixed at ``20 + D`` edges (24 with one lane). It is
measured as follows. A sample set accepted at edge t has its correction in the filter at edge t + 17 and in the
look-ahead at edge t + 20. A crossing between that look-ahead sample and the one before it is decided at edge
t + 21, and its pulse rises at edge t + 24. The testbench attributes every pulse to the last sample set whose
correction the deciding look-ahead sample includes, and requires the same latency for every pulse that a set's
correction causes, through direction reversals, dither, failed heads and half swaps. A crossing made by
extrapolation alone, between sets, is decided in the same pipeline and is no later.

Coast limit
-----------

When no head is in its amplitude window, or when the sample stream stops, the filter goes on extrapolating and the
channels compare a position that no head has measured. The coast limit bounds the time for which they fire on it. A
16-bit count measures the ``clk_core`` cycles since the last set with a head in its window. When the count reaches
``COAST_LIMIT``, ``STATUS.COAST`` is set and the four channels fire nothing until software clears that bit. The limit
resets to 0x1000 (4,096 cycles, 30.72 us at 133.3 MHz and 34.1 us at 120 MHz), so the coast limit is on after a core
reset. Software can write any value, and a limit of 0 turns the coast limit off.

A set has a head in its window when at least one of its four heads is inside the amplitude window at the unwrap
stage, that is when the unwrap stage registers a valid set that is not marked ``all_out`` at edge 13 (``9 + D``).
The count becomes 0 at the next edge, edge 14 of that set (``10 + D``). At every other edge it is incremented by 1,
saturating at 0xFFFF. The count is 0 while the core is in reset and counts from the first edge after it. No register
shows the count, and no register write changes it. After the last set s with a head in its window the count is n
after edge ``s + 14 + n`` (``s + 10 + D + n``). Between two such sets G cycles apart it rises to ``G - 1``, so at the
full rate it runs from 0 to ``D - 1`` (0 to 3 with one lane) and back to 0.

``STATUS.COAST`` is set at every edge at which the count's new value is at least ``COAST_LIMIT`` and the limit held
before that edge is not 0. The count reaches the limit L at that edge, called e below. A saturated count sets
``COAST`` at every edge while the limit is not 0. A limit of ``D - 1`` or less sets ``COAST`` even when every set has
a head in its window, so the smallest useful limit is D (4 with one lane), and a sender that spaces its sets further
apart needs a limit of at least its longest spacing in cycles.

After a core reset ``COAST`` cannot be set until the first set with a head in its window has cleared the count. A
flag, cleared by the core reset, is set at the edge at which the count becomes 0 for that set (edge ``s + 14`` for set
s, ``s + 10 + D`` in general), and ``COAST`` can be set from the next edge on (``s + 15``, ``s + 11 + D``). From then
on every rule of this section applies as written. Before that edge the count runs as above and saturates, and its
reaching a limit sets nothing. A ``COAST_LIMIT`` write while the flag is clear stores the new limit, which judges the
edges after the flag is set. ``COAST`` is 0 while the flag is clear, because only a core reset clears the flag and it
clears ``COAST`` too, so a ``STATUS`` clear then has no effect. Without the flag, the default limit would set
``COAST`` 4,096 cycles after the reset on a stream that starts later.

A crossing decision (edge 21 of its set, ``17 + D`` in general) fires nothing when ``COAST`` was 1 in the cycle
before its edge. Decisions registered from edge e + 1 on fire nothing, so firing stops in the cycle in which the
count reads L. With no further set with a head in its window after set s, ``COAST`` is set at edge ``s + 14 + L``
and decisions fire nothing from edge ``s + 15 + L`` (``s + 10 + D + L`` and ``s + 11 + D + L`` in general). A limit of
6 or less thus also stops the decision on the look-ahead sample that first includes the correction of set s, at
every lane count.

A decision that fires nothing drives no ``trig_pulse``, leaves ``trig_fine`` as it is, writes no log record, adds
nothing to ``FIRE_COUNT`` and starts no block. The head entry is retired where it would be otherwise, always as
missed, and counts in ``MISS_COUNT`` without a record. Arming, ``ref``, the last direction, the fetch, the half swaps
and the underrun follow the rules above unchanged, and a hit still loads ``ref``. The entries that the position
crosses while firing is stopped are therefore consumed, counted in ``MISS_COUNT`` and leave no record. The filter, the
position stream and the other ``STATUS`` bits are not affected. A fire decided at edge e or earlier leaves its pulse
at full width with its code and writes its record, and its block runs out as usual, because the stages after the
decision do not see the coast limit.

Firing resumes only when ``COAST`` is cleared, by a write of 1 to ``STATUS`` bit 3 or by a core reset. When a write
clears ``COAST`` at edge W, decisions from edge W + 1 on can fire. A setting event at the same edge wins over the
clear, as for every ``STATUS`` bit. A clear therefore takes effect only at an edge at which the count's new value is
below the limit. While no set with a head in its window has come since the limit was reached, every edge is a
setting event, and a clear leaves ``COAST`` set and firing stopped.

A write of ``COAST_LIMIT`` takes effect at the edge that carries it out. That edge is judged against the old limit and
the later edges against the new one. A count that reaches the old limit at the edge of the write thus sets ``COAST``,
and a new limit at or below the count's new value at the next edge sets ``COAST`` at that edge. A write of 0 stops
further setting and leaves ``COAST`` as it is.

A core reset sets ``COAST_LIMIT`` to 0x1000 and clears the count, ``COAST`` and the flag with the rest of the core
state, so a core reset in the middle of a stream holds ``COAST`` off again until the next set with a head in its
window. A reset of the register port alone changes none of them, so the count runs on, ``COAST`` is set as usual and
the first access after the reset ends works on the values that the core kept.

Software written for an earlier release, which never writes ``COAST_LIMIT`` or clears ``COAST``, runs unchanged only
while, after the first set with a head in its window, no two such sets are more than 4,096 cycles apart. At a spacing
of 4,097 cycles or a longer pause the count reaches 4,096, ``COAST`` is set and the channels stay silent until it is
cleared or the core is reset. Such software must write ``COAST_LIMIT`` (0 to turn the limit off) after every core
reset.

Release 1.0 (commit b6bfb82) has no coast limit, reads 0x01 in the revision field of ``ID`` and reads ``STATUS`` bit
3 as 0. Release 1.1 adds the coast limit as an ECO on the release 1.0 layout. Releases 1.1 to 2.1 reset
``COAST_LIMIT`` to 0, have no flag and read revision 0x02. Release 2.2 resets the limit to 0x1000, adds the flag and
reads revision 0x03, as a metal-only ECO on the release 2.1 layout. Release 3.0 keeps the function of release 2.2,
cycle for cycle, revision 0x03 included.

Resets
------

Each clock domain has its own reset pin and synchronizer, and a reset of one domain alone leaves the other running.
The interface description gives the outcome at the ports, edge by edge, and the state of a transfer that a reset
meets. Inside ``clk_core`` the synchronizer's output clears only the ``m_axis_tvalid`` and ``trig_pulse`` registers, which
go low at once. ``m_axis_tdata`` and ``trig_fine`` clear with the rest of the core state. All
other core state takes a synchronous reset that is registered from it, two steps apart: the SRAM enable registers
are cleared one edge before the logic that drives the SRAM inputs and the clock gate enables. An asynchronous reset
therefore never changes an SRAM input or a clock gate enable near a clock edge. The registers that drive SRAM
address and data have no reset, and the SRAM contents are kept.

``rst_core_n`` also clears a second synchronizer, in the ``clk_reg`` domain. From the pin's fall its output stops the
front end taking transfers, until the front end's synchronizer of the core's ready flag has shown the flag low. The
output falls asynchronously to ``clk_reg``, so the front end's request, read and acknowledge registers may each see a
take at one edge while another misses it. Each combination leaves an outcome that the interface description allows
for a core reset. No clock gate takes the output. The transfer buffer's gate opens whenever a request waits, the buffer
is free and the core is ready as synchronized, so the buffer holds the transfer that such an edge may take.

Clocks, clock gating and scan
-----------------------------

``clk_core`` enters at the north edge and drives one tree. ``clk_reg`` drives a small tree for the front end, which
is placed below the north pins. The root buffer of each tree stands next to its pin, so that the pin sees only a
short wire and one buffer input. The two clocks are asynchronous. Every crossing is a level through a two-flop
synchronizer, or data held stable and qualified by such a level, and each crossing path is bounded to one
``clk_core`` period in the constraints.

The core decodes a register transfer from its own copy of the front end's address and write flag, taken through a
clock gate that is open while the synchronized request level is low. The copy's last load is at the edge at which
the core first sees the request, one ``clk_core`` cycle after the buffer settled, and it then holds until the
request level is seen low. Only the copy's inputs cross, and the decode and read multiplexer are timed within
``clk_core``. The copy equals the buffer during every access as long as a ``clk_reg`` cycle holds at least two
``clk_core`` edges (20 ns against 7.5 ns and 8.333 ns).

Clock gates (the kit's ``sg13g2_slgcp_1`` behind ``pct_clock_gate``) gate each lane, the CORDIC stages, the fusion
unit, each channel's queue and pulse counter, the log FIFO, every configuration register bank and each SRAM clock.
Their test enable is ``scan_en``. A gated group with a synchronous reset has its gate enabled during reset.

Every flop is a mux-D scan flop, the spare flops included (section Spare cells). There are eight chains, seven on
``clk_core`` and one on ``clk_reg``, stitched by placement, with no chain crossing a domain and none ending on a
synchronizer's first stage. In shift mode
(``scan_mode`` and ``scan_en`` high, both clocks at 25 MHz) the reset pins drive the flops directly. The scan ports
are present in the RTL with their outputs tied low and are connected by the scan step after the floorplan.

Timing targets
--------------

Timing is signed off with 5% on-chip variation on cells and nets, in the modes ``func`` and ``shift``. Setup is met
at the slow corner (1.08 V, 125 C), and hold at the slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk_core``
     - 7.5 ns in ``func``, 40 ns in ``shift``, setup uncertainty 250 ps, hold 50 ps
   * - ``clk_reg``
     - 20 ns in ``func``, 40 ns in ``shift``, setup uncertainty 600 ps, hold 50 ps
   * - ``s_axis_*``
     - input delay 3.3 ns
   * - ``trig_*``
     - output delay 3.75 ns
   * - ``m_axis_*``
     - output delay 4.5 ns
   * - ``reg_*``
     - 10 ns each way
   * - crossings and reset pins
     - bounded to 7.5 ns, one ``clk_core`` period, in both modes
   * - ``filter_update``
     - its own path group (into the filter's position and velocity registers) at both corners, one cycle, no
       exception
   * - clock tree
     - spread of the register clock arrivals of each clock at most 0.3 ns at every corner

Release 3.0 is the 133.3 MHz grade of the function of release 2.2, which ran at 120 MHz. The latency in cycles is
the same, so the times scale with the period. The fine-time step is a 32nd of the period.

.. list-table:: Speed grades (one lane)
   :header-rows: 1

   * - Releases
     - ``clk_core``
     - Strobe to trigger
     - Fine-time step
   * - 1.0 to 2.2
     - 120 MHz, 8.333 ns
     - 24 cycles, 200 ns
     - 260 ps
   * - 3.0
     - 133.3 MHz, 7.5 ns
     - 24 cycles, 180 ns
     - 234 ps

The sign-off configuration holds the ``clk_core`` period in ``func`` to at most 7.5 ns as a goal, and the
testbench runs at that period.

A stage of ``clk_core`` has about 6.2 ns for logic at the slow corner. The period of 7.5 ns less the uncertainty of
0.25 ns and a scan flop's setup of 0.34 ns leaves 6.91 ns, which is 6.58 ns with the 5% derate, and the flop's
clock-to-output of 0.37 ns leaves 6.21 ns. The same count gave 7.0 ns at 8.333 ns. One CORDIC iteration takes 1.9 to
2.4 ns there, so three fit in a stage. The SRAM read path is the tightest register-to-register path: the slow Liberty
gives 6.42 to 6.59 ns from clock to ``A_DOUT``, 6.92 ns with the derate, so each ``A_DOUT`` bit goes straight into a
capture flop at its pin with no logic. Address and data need up to about 1.2 ns of hold at the slow corner and 0.4 ns
at the fast one, which the hold repair covers. Any shift of an SRAM clock against the capture flops is budgeted
against the SRAM's input setup and hold at both corners, and the read capture slack is reported for each SRAM.

The register read crossing, from the front end's held address (``u_front.front_address``) to the core's read data
(``u_regs.core_rdata``), crosses the block from the north-west front end into a read multiplexer of registers spread
over the block, under the crossing bound of one ``clk_core`` period. For 7.5 ns it is shortened at the RTL without
moving the edge at which the core performs the access (interface description, section Register port). On the
release 3.0 layout the crossing into the copy keeps 5.177 ns at the slow corner in both modes, and the read
multiplexer from the copy into the read data keeps 1.029 ns of setup in ``func``.

Size
----

The lane count is set by the sizing rule: trial synthesis counts the cells, and the lane count is then the value
among 1, 2 and 4 whose count is nearest the statement of work's size of about 32,000 cells. Synthesis at the slow
corner gave 41,984 cells with one lane, 48,754 with two and 61,604 with four for the RTL of release 1.0, so the
block is built with one lane. One lane accepts a sample set every four cycles (250 sets per 1000 cycles), which the
statement of work accepts for one lane, and gives a trigger latency of 24 cycles. The two-lane figures that the plan
started from (500 sets per 1000 cycles, 22 cycles) still hold when the parameter is set to 2, and the testbench runs
at that value too.

Release 2.0 recovers area with no change at any port. Each trigger channel kept copies of values that exist
elsewhere: the previous look-ahead position, which one register in the look-ahead unit now holds for all four, the
record's time stamp, which the log now takes when it admits the record, and the table write data, which the SRAM now
reads from ``TABLE_LOW`` and the register bus. The log stored the record's fourteen constant bits and copied the FIFO
place into a write-data register, and neither is kept now. Synthesis also runs at its highest effort, which keeps
the smallest of its builds that meets the clock. The table compares release 1.1 (its RTL at the default effort) with
release 2.0.

.. list-table:: Cells after synthesis with one lane (slow corner)
   :header-rows: 1

   * - Unit
     - Cells 1.1
     - Cells 2.0
     - Registers 1.1
     - Registers 2.0
     - Area 1.1 (um2)
     - Area 2.0 (um2)
   * - ``u_lane[0]`` (correction and CORDIC)
     - 7,072
     - 6,407
     - 456
     - 456
     - 86,753
     - 81,516
   * - ``u_unwrap``
     - 4,626
     - 4,488
     - 333
     - 333
     - 57,096
     - 55,812
   * - ``u_fusion``
     - 1,539
     - 1,567
     - 126
     - 126
     - 18,601
     - 19,084
   * - ``u_filter``
     - 2,374
     - 2,296
     - 238
     - 238
     - 31,700
     - 31,227
   * - ``u_lookahead``
     - 1,095
     - 1,157
     - 196
     - 244
     - 18,460
     - 20,535
   * - ``u_trigger[0]`` to ``u_trigger[3]``, each with its table SRAM
     - 3,477 to 3,508
     - 3,046 to 3,073
     - 899
     - 755
     - about 218,900
     - about 209,500
   * - ``u_log``, with the log SRAM
     - 3,024
     - 1,799
     - 708
     - 518
     - 208,307
     - 188,112
   * - ``u_regs``, ``u_front``, ``u_reg_reset``
     - 3,489
     - 3,373
     - 718
     - 718
     - 60,794
     - 59,801
   * - ``u_input``
     - 268
     - 265
     - 145
     - 145
     - 8,275
     - 8,257
   * - top-level logic
     - 4,689
     - 4,197
     - 0
     - 0
     - 41,446
     - 35,025
   * - Total
     - 42,169
     - 37,767
     - 6,516
     - 5,798
     - 1,406,972
     - 1,337,366

The area includes the five SRAMs (150,102 um2 each). The top-level cells hold no registers of their own. They are
the decision logic of the trigger channels (the compares, retire and fetch issue), which feeds both the channel's
registers and, through ``channel_ready``, the register bank's acknowledge, so synthesis, which optimizes across the
module borders, leaves it outside either module. The size goal of release 2.0 is at most 37,000 cells after
synthesis, and the sign-off's count, 37,762 cells without the SRAMs, misses it by 762. The four fine-time dividers,
whose 49-bit operands the specification sets, take about 1,100 cells each behind their two chained adders, and the
correction and CORDIC of the lane take 6,400. Scan replacement then makes every register a scan flop.

Release 3.0 has a size goal of at most 39,700 cells after synthesis, 5% over the 37,817 cells of release 2.2, and of
at most 789,000 um2 of routed standard cells with the spares, 5% over the 751,494 um2 of release 2.2. Synthesis and
every layout step read the flow platform's standard-cell Liberty, the same files as the sign-off and the views.

Floorplan
---------

The starting utilization is the standard-cell area after synthesis and scan replacement plus the macro area, over
the core area, and is 52%. Release 2.0 fixes the core at 2090.40 x 1307.88 um (4355 sites of 0.48 um by 346 rows of
3.78 um) inside a die of 2110.56 x 1330.56 um (2.808 mm2), with a margin of 10.08 um at the sides and 11.34 um at the
top and bottom. The floorplan derived it from the netlist of the RTL freeze: 671,172 um2 of cells after scan
replacement and 750,512 um2 of SRAM (five macros of 784.48 x 191.34 um) give 2.734 mm2 of core at 52%, laid out at
1.6:1 east-west in whole rows and sites. The area sets the die, since the east stack below needs a core of only
about 1,190 um. Until the freeze the floorplan derives the outline from each run's netlist, because the floorplan
check holds the starting utilization at 52% within half a point. Release 1.0 and 1.1 had a core of 2148.48 x
1341.90 um.

The data flow runs west to east through the middle of the block, and no SRAM lies across it. The sample pins are on
the west edge, the lane in the west third, then unwrap, fusion and the filter at the centre. The four table SRAMs
stand in a stack at the east end, 20 um west of the core's east edge, so that nets can pass their east ends in a
corridor that takes no cells. From north to south, table 0 stands at the north edge with its pins facing south into
a channel of its own, whose south side is a 10 um halo on the back of table 1. Table 1 faces south into the east
band, table 2 faces north into it, and table 3 stands at the south edge, facing north into its own channel under the
back of table 2. Each table's address, write and capture registers lie in a 25 um strip along its pin edge, so two
strips lie in the band and one in each channel. Up to release 2.2 the band held the look-ahead, the four channels'
queues, comparators, dividers and pulse logic, and the output registers. From release 3.0 the band and the two table
channels take no cells beyond the register strips and a 20 um margin beside each, and that logic lies west of the
tables, where each channel's queue, head, comparators and divider stay together. A channel is narrowest at its SRAM
registers and at its trigger pins, so only those nets enter the band. The log SRAM stands at the north edge in the north-west corner, with the log controller and the register front end below
it. The register port, clock and reset pins are on the north edge between the log SRAM and table 0, and the scan
pins on the south edge west of the stack.

The heights at the east end follow from the core height of 1307.88 um. The four SRAMs take 765.36 um, the two halos
20 um, and each channel is set to 110 um, which the row grid makes 106.28 um. The band takes the remaining 309.96 um,
of which 255.96 um lie between its two register strips. The 97 trigger and position stream pins take Metal3 and
Metal5 at a 2.5 um pitch, so they span 122.5 um within that part of the east edge. The nets of tables 0 and 3, about
140 each, leave their channels round the SRAMs' ends, and a 7.2 um column of Metal2 and Metal4 carries about 20 of
them, so the rows are cut 25 um short of each SRAM's west end. Release 1.0's two facing pairs, with both strips of a
pair in one channel, left more tracks over the router's reserve at this outline (19 to 24 against 1 with the 1.1
netlist). The floorplan script places the SRAMs from these settings and stops if the heights do not fit.

Release 3.0 derives the outline from each run's netlist again, at 52% starting utilization and 1.6:1 east-west in
whole rows and sites, until its RTL freeze, and then holds the die area at that outline as a goal: a core of
2100.48 x 1311.66 um (4376 sites by 347 rows) and a die of 2120.64 x 1334.34 um (2,829,655 um2). With that core
height the band takes 313.74 um, of which 259.74 um lie between its register strips. The nets that cross the band's
west mouth are counted on the placed netlist before layout (``make mouth-crossings``), and global routing must end
with no edge over the router's reserve at the layer adjustments of release 2.1.

Spare cells
~~~~~~~~~~~

Spare gates allow a metal-only change after tape-out. A group is one ``sg13g2_inv_1``, ``nand2_1``, ``nor2_1``,
``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``, ``buf_1`` and ``sdfrbpq_1`` with two ``sg13g2_tielo`` and one
``sg13g2_tiehi``, 163.30 um2. The units share 4,000 um2 in proportion to their cells, which gives 24 groups (five for
the lane, three each for unwrap and the register bank, two for each trigger channel and the filter, one each for the
log, fusion and look-ahead). Six groups are added to these: one for the top level's decision logic, which synthesis
leaves outside the units, one for the ``clk_reg`` domain, and a third for each trigger channel, whose logic lies in
several clusters west of the tables. The 30 groups take 4,899 um2, which the routed-area goal counts. A
unit's groups start at the medians of west-to-east slices of its cells, a few rounds of k-medians move them onto
clusters of those cells, and each group stands on the free sites nearest its centre, the band's mouth included. The
``clk_reg`` group aims at the domain's flops. Every gate input is tied, the inverter's, buffer's and flop reset's
high and the others low, with at most eight loads a tie, and the gates, ties and tie nets are held against repair.
The spare flops take their clock from the tree and join the scan chains like every other flop, with D tied low, so
that a change can take a clocked flop. The ``clk_reg`` group's flop is clocked by ``clk_reg`` and joins chain 7, the
others by ``clk_core``. The cells are named ``spare_NN_KIND`` and are listed with their places in the layout's
``reports/spare_cells.txt``.

Every spare pin must stay reachable on the final layout. A pin can be reached when one of the kit's single-cut vias
``Via1_XX_s``, ``Via1_XY_s``, ``Via1_YX_s``, ``Via1_YY_s`` and ``Via1_s``, whose Metal2 alone meets the layer's
minimum area, fits on it: its Metal1 inside one rectangle of the pin, and its Metal1, cut and Metal2 clear of every
other net by the layers' spacing, where the Metal2 may slide along its length as far as the cut keeps its end
enclosure. No other net's Metal1 or Via1 may touch a spare pin. The pins that a spare's own net reaches count its
shapes as free, since a change that takes the pin removes them. The detailed route holds one such landing on every
open spare output under a Metal2 obstruction, placed as far from the cell's other pins as the output allows and
removed before the database is written, and the route of a metal-only change does the same for the outputs that it
leaves open. ``make check-spares`` checks the final layout, and ``make test-check-spares`` draws a wire of a tie net
along one spare output and a via of it on another, and requires the check to fail on both.

A metal-only change takes spares by name and reconnects their pins and the nets that it breaks into. It adds,
removes, moves and resizes no cell, leaves every filler, routes again only the nets whose pins it moved, and cures an
antenna fault only by moving wire to another layer. Release 2.2 takes seven spares (``spare_10_mux2``,
``spare_11_flop``, ``_inv``, ``_aoi21``, ``_mux2`` and ``_nand2``, and ``spare_23_mux2``). On the release 2.1 layout the
outputs of 21 spare gates, ``spare_12_mux2`` and ``spare_12_inv`` among them, lie under the wires of routed
neighbours and cannot be reached without moving them.

Power grid and routing
----------------------

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, with the block's supply pins on TopMetal1, and TopMetal2 is left to the chip. Metal5 straps cross the SRAMs'
Metal4 supply pins (VDD, VDDARRAY, VSS), and VDDARRAY joins VDD. The static IR drop must stay within 3% on each
rail. The block is one flat level, so the whole drop budget is its own, and there is no hierarchy to time flat.

The SRAM's Liberty model gives it almost no power. The IR check therefore adds a bound to each of the five SRAMs: the
busiest SRAM's access rate on the workload, the log's 2.831% of cycles, times 91.42 pJ an access at 133.3 MHz,
which is 0.345 mW (0.3106 mW at 120 MHz up to release 2.2). The energy is the total typical power of 91.42 uW/MHz in
the datasheet of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, section Power Characteristics (71.40 at the slow corner and
108.3 at the fast one). The workload's power is the sign-off cell power plus each SRAM's own rate times the same
energy at the ``clk_core`` frequency. Both figures are estimates, since the datasheet gives typical power only. The
sign-off's power on the workload, which counts the bound at every SRAM, has a goal of at most 29.0 mW in release
3.0. Release 2.1's 25.02 mW on the same figure, scaled to 133.3 MHz, is 27.80 mW.

Verification
------------

The reference model (``pct_model``) is written from this specification and the interface description. It is
behavioural, bit-exact and cycle-exact at every port, and runs beside the RTL in the self-checking testbench
(``pct_tb``), which compares every output at every edge. The testbench has twelve runs, and four of them go on,
after a core reset, with the collision and reset cases of the interface description. The workload run drives sets at
the full rate with all four channels firing, prints ``FIGURE sets_per_kcycle`` and gives the activity for power.
Every run that fires prints ``FIGURE trigger_latency_cycles`` and fails if any pulse differs from the specified
latency. The workload run also prints each SRAM's access rate over the activity window, the cycles in which the
model's copy of that SRAM is enabled over all cycles, since the testbench does not reach inside the design. The
testbench takes the lane count as a parameter and the ``clk_core`` period. Sign-off runs it at one lane and 7.5 ns.
``make test`` also runs every run at two and four lanes at 7.5 ns, where the latency is 22 and 21 cycles, and at one
lane at 8.333 ns, the clock ratio of the 120 MHz grade.

Equivalence with releases 2.2 and 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An RTL change after release 2.2 is proved sequentially equivalent to the RTL of release 2.2 (commit c4019e6) by
``make prove-release``, and one after release 3.0 to the RTL of release 3.0 (commit e1a936c) by ``make
prove-release-3-0``. Each takes the reference RTL from its commit and runs Yosys and ABC. ``proofs/units.tcl`` lists
the proof units. A unit names its top and the modules that it takes out at their ports: both designs share those
modules' outputs as free inputs and must drive the same values into them at every step. Equivalence of the unit
then gives equivalence at the ports of ``pct_top``, provided that the modules taken out are unchanged, which the
script checks file by file. A module that has changed stays in the proof only when the command line names it
(``-uncut``), and the result names every module that left the cut. Release 3.1 changes the filter and the
look-ahead, which leave the cut of both proofs. A unit may add a lemma about the new RTL, which is proved on its own,
with every listed module taken out, and then assumed in the equivalence.

Release 3.3 changes the function at the ports in two cases, so the proofs leave those runs out. The unit's mended
files, read with the new RTL alone in the equivalence, assume that the front end never refuses a transfer for a core
reset while its synchronizer still shows the core's ready flag high, and that no channel is enabled while it is
blocked after a fire. Both proofs therefore show the RTL equal to that of releases 2.2 and 3.0 at the ports in
every run without those two cases. The enable of the transfer buffer's clock gate in release 3.4 differs from
release 3.3's only while the front end refuses a transfer for a core reset that its synchronizer does not show yet,
which the same assumptions leave out, so the proofs keep them unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Proof model
   * - Clocks
     - ``clk_core`` and ``clk_reg`` of any phase and duty cycle, each ``clk_reg`` cycle holding at least two
       ``clk_core`` rising edges; every flop and latch samples on the solver's step
   * - Start and resets
     - every flop at 0 and both reset pins asserted in the first step, then every pin free, resets included
   * - Test controls
     - ``scan_en`` and ``scan_mode`` held at 0, as in functional operation
   * - Lanes
     - ``LANES`` = 1; the lanes, unwrap and fusion units, the fine-time dividers and the SRAM wrappers are taken
       out, and the filter and look-ahead units too where they are unchanged

The unit ``register_port`` covers the decoded copy of the register transfer (section Clocks, clock gating and scan).
Its lemma states that in every cycle in which the core acts on a transfer, the copy equals the decode of the
front end's buffer. If ``clk_reg`` may run faster than that, the lemma fails. In its counterexample a register port
reset during a read is followed by a new read that the front end takes before the core has seen the request fall,
and the core then acts on the abandoned read's address, where release 2.2 uses the new one. ``make test-prove-release``
expects a counterexample in that case, on RTL that loads the read data one edge late, on RTL whose copy is taken
one edge after the request is seen, and on an unequal copy of each module that leaves the cut. These cases run a
bounded search from reset ahead of PDR (``-search``), which finds deep counterexamples faster. A counterexample that
it finds is one of the whole model, and a proof still needs PDR or the simplification.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 28d4bcb, with two lanes. The sizing rule (section Size) then set the lane count to
one, which changed only the default of the ``LANES`` parameter, at commit 23a9418. The RTL is frozen again at release
1.0 (commit b6bfb82), whose RTL is that of commit 23a9418. Release 1.1 changed it only by a patch applied in its ECO.
Release 2.0 folds that patch into the RTL and recovers area, and its RTL is frozen at commit b3d858e, after which the
outline, the pins and the die goal were fixed. Release 2.1 keeps that RTL, and release 2.2 changes it only by the
patch ``eco/rtl.patch``, which its metal-only ECO implements. A later change to the RTL needs a reason from a report,
a review or a failing test, given in its commit message.

Release 3.0 starts from the release 2.2 RTL with that patch folded in. A change that it makes for timing needs a
reason from a timing report and keeps the behaviour of every port, cycle for cycle. Each such change is proved
sequentially equivalent at the ports to the release 2.2 RTL from reset. A change that is equivalent only while a
configuration register holds still, such as a product with ``LOOKAHEAD`` or a filter shift moved a register earlier,
is not taken, unless a testbench case that writes that register in mid-traffic is added and is seen to fail on the
unequal RTL. The RTL of release 3.0 is frozen at commit 2530b1f, after which the outline and the die goal are fixed.

Release 3.1 starts from the release 3.0 RTL. A change that it makes for power has its reason in the power breakdown
of the sign-off's power check and keeps every port's behaviour cycle for cycle, and it is proved sequentially
equivalent at the ports to the release 3.0 and the release 2.2 RTL from reset. The RTL of release 3.1 is frozen at
commit 29af55b, whose first routed layout met the period at 25.19 mW.

Release 3.3 changes the release 3.1 RTL in two places, each to meet a rule that release 3.2 broke at the ports: the
register front end takes no transfer from the fall of ``rst_core_n`` until its synchronizer has shown the core's
ready flag low (interface description, section Resets), and a new enable no longer ends a channel's block after a
fire (section Comparison). Its RTL is that of commit 1902611.

Release 3.4 changes the release 3.3 RTL in one place, the enable of the front end's transfer buffer gate, so that no
clock gate takes the flag that a core reset clears asynchronously in the ``clk_reg`` domain (section Resets).
