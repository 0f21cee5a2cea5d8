Cambrai-PCT integration notes
=============================

The ``pct_top`` macro is the encoder fusion and position-compare trigger engine of one axis. The motion controller
places it twice, once per axis. Each instance is a flat hard block on IHP SG13G2 with its own ``clk_core`` and
``clk_reg`` trees, its own reset pins, its own register port and its own scan chains. The two instances share no
signal, and the chip needs no timing relation between them. The function, the ports and the register map are given
in the Cambrai-PCT specification and the Cambrai-PCT interface description. These notes give what the chip needs to
place, supply, clock, reset, test and time the two instances. Each figure names its source: the one-lane layout of
commit 23a9418, the hand-off views of commit 35a2a6b, which were built from that layout, or the one-lane sign-off
run (run record "One-lane sign-off"). The release run of release 1.0 rebuilt the same layout and views from a clean
checkout and gave the same sign-off figures (run record "Release 1.0").

Outline and pins
----------------

The block is a rectangle of 2168.64 x 1364.58 um (2.959 mm2) with its long axis east-west (one-lane layout, build of
commit 23a9418). A quarter turn would put the Metal2 pins on the east and west edges, across the kit's preferred
direction for that layer, so the block is placed unturned.

The sample stream faces the converter interface on the west edge, the triggers and the position stream face the I/O
block and the motion core on the east edge, the register port, clocks and resets are on the north edge, and the scan
pins are on the south edge. Every signal pin is a rectangle 0.20 um wide reaching 0.72 um into the block from its
edge. The pin placement keeps at least 2.5 um between pin centres, which the track grid rounds to six tracks on each
layer. The LEF view gives the rectangle of every pin.

.. list-table:: Pins by edge, centres from the south-west corner (one-lane layout of commit 23a9418)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Smallest pitch (um)
     - Order
   * - West
     - Metal3
     - 113
     - y 525.84 to 808.08
     - 2.52
     - ``s_axis_tdata[0]`` at the south end to ``[55]``, then ``s_axis_tvalid``, then ``[56]`` to ``[111]`` at the
       north end, so heads 0 to 3 follow from south to north
   * - East
     - Metal3
     - 97
     - y 573.72 to 815.64
     - 2.52
     - the 24 ``trig_*`` pins between y 573.72 and 697.20 with ``m_axis_tdata`` pins among them from y 619.08,
       then the rest of the position stream up to y 815.64, with ``m_axis_tvalid`` at y 787.92
   * - North
     - Metal2
     - 87
     - x 805.44 to 1286.40
     - 2.88
     - register port pins, with ``clk_reg`` at x 1015.68, ``rst_reg_n`` at 1018.56, ``clk_core`` at 1087.68 and
       ``rst_core_n`` at 1096.32
   * - South
     - Metal2
     - 18
     - x 382.08 to 1361.28
     - 2.88
     - scan pins, with ``scan_mode`` at x 1058.88 and ``scan_en`` at 1070.40

Only the sample stream is ordered by bit, so that the 28 bits of each head stay together for its lane. The pins of
the other edges are in the order that the pin placement found shortest to their registers, which is not the order of
their bit indices. The chip should therefore take every pin from the LEF view. The four ``trig_pulse`` pins are
spread over 96 um of the east edge (``trig_pulse[2]`` and ``[3]`` at y 583.80 and 586.32, ``[0]`` at 609.00 and
``[1]`` at 679.56), so the wires to the delay lines are matched by the chip and not by the pin order.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. The SRAM array supply joins ``VDD`` inside the block.
The supply pins are the TopMetal1 straps of the block's grid, 2.2 um wide and running north-south over the core from
y 10.71 to 1353.87 um. There are 56 ``VDD`` straps and 57 ``VSS`` straps at a pitch of 37.8 um for each net, the
first ``VSS`` strap at x 22.58 um and the first ``VDD`` strap at x 41.48 um (one-lane layout, build of commit
23a9418). Below them the grid has Metal5 straps east-west and Metal1 rails. The block has no shape on TopMetal2, and
the LEF view blocks Metal1 to TopMetal1 over the whole outline.

The chip joins the block by running its TopMetal2 straps east-west over the block and placing TopVia2 where they
cross each ``VDD`` and ``VSS`` strap. Every strap must be joined, because the block's drop is computed with every
pin shape held at the supply. The drop along a TopMetal1 strap between the chip's TopMetal2 straps belongs to the
chip, as does all of the drop in the chip's grid and bumps.

The static drop of the block's own grid is 0.033% on ``VDD`` (0.40 mV) and 0.033% on ``VSS`` (0.39 mV) at the
workload's power (one-lane sign-off run). The specification limits the static drop to 3% of the supply per rail,
and the drops of the block and the chip add. At 1.2 V the limit is 36 mV, so the chip's grid and bumps may drop at
most 35.6 mV (2.97%) at the block's pins. The block's figure rests on the SRAM's Liberty power,
which is near zero (see Not checked).

Clocks
------

``clk_core`` runs at 120 MHz and ``clk_reg`` at 50 MHz. The two clocks are asynchronous, and the chip must never
time one against the other. Every crossing inside the block goes through a two-flop synchronizer and is bounded to
one ``clk_core`` period in the constraints. In shift mode both clocks run at 25 MHz.

Each clock pin drives one tree inside the block. The arrivals below are taken from the clock pin to the register
clock pins, midway between the early and late arrival with the 5% derate, on the flow's extraction of the routed
layout. The specification limits the spread to 0.3 ns at every corner.

.. list-table:: Clock arrival at the registers in ns (one-lane layout of commit 23a9418)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest
     - Latest
     - Mean
     - Spread
   * - ``clk_core``
     - slow
     - 6,394
     - 1.517
     - 1.673
     - 1.607
     - 0.155
   * - ``clk_core``
     - typical
     - 6,394
     - 0.982
     - 1.083
     - 1.036
     - 0.101
   * - ``clk_core``
     - fast
     - 6,394
     - 0.676
     - 0.747
     - 0.710
     - 0.070
   * - ``clk_reg``
     - slow
     - 90
     - 0.915
     - 0.942
     - 0.926
     - 0.026
   * - ``clk_reg``
     - typical
     - 90
     - 0.584
     - 0.597
     - 0.591
     - 0.013
   * - ``clk_reg``
     - fast
     - 90
     - 0.385
     - 0.396
     - 0.390
     - 0.010

The five SRAM clock pins on ``clk_core`` arrive 0.05 to 0.09 ns ahead of the register mean at the slow corner
(one-lane layout of commit 23a9418). The sign-off timing check, which extracts the layout again with its own
corner scaling, puts the ``clk_core`` mean at 1.697, 1.086 and 0.741 ns and the ``clk_reg`` mean at 0.968, 0.604 and
0.391 ns at the slow, typical and fast corners (one-lane layout of commit 23a9418).

Boundary timing
---------------

The port budgets are given in the specification, section Timing targets. They assume a ``sg13g2_buf_2`` driver and a
10 fF load at every port, and they count from the mean clock arrival at the block's registers, not from the clock
pin. The 3.3 ns input budget of ``s_axis_*`` thus means that the samples are valid no later than 3.3 ns after the
``clk_core`` edge as it reaches the block's registers on average, and the 3.75 ns output budget of ``trig_*`` means
that the triggers are valid 3.75 ns before the next such edge. The minimum delays are 0 ns from the same reference,
so the inputs must hold, and the outputs do hold, until that mean edge. The chip should balance the registers that
drive and take these ports to the block's mean arrival, for example by giving each instance's clock pin the mean of
the table above as its insertion delay in the chip's tree. In the sign-off timing check the registers at the block's
ports lie within 0.052 ns of the mean at every corner (one-lane layout of commit 23a9418).

The Liberty models give the boundary timing referred to the clock pins, so their figures include the block's
insertion delay. The table gives the worst pin of each group at a 0.1 ns transition on the clock and data pins and a
10 fF load. A negative setup time allows the data to change after the clock edge at the pin.

.. list-table:: Port timing in the Liberty models in ns (release 1.0 views of commit 35a2a6b)
   :header-rows: 1

   * - Pins
     - Clock
     - Figure
     - Slow
     - Typical
     - Fast
   * - ``s_axis_tdata``
     - ``clk_core``
     - setup, hold
     - -0.40, 0.95
     - -0.27, 0.61
     - -0.19, 0.41
   * - ``s_axis_tvalid``
     - ``clk_core``
     - setup, hold
     - 1.20, 0.73
     - 0.63, 0.51
     - 0.30, 0.38
   * - ``reg_addr``, ``reg_wdata``, ``reg_we``
     - ``clk_reg``
     - setup, hold
     - 0.36, 0.35
     - 0.20, 0.23
     - 0.10, 0.16
   * - ``reg_req``
     - ``clk_reg``
     - setup, hold
     - 2.14, -0.01
     - 1.23, 0.02
     - 0.71, 0.04
   * - ``trig_pulse``, ``trig_fine``
     - ``clk_core``
     - clock to output
     - 2.37 to 3.55
     - 1.48 to 2.17
     - 0.99 to 1.38
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - ``clk_core``
     - clock to output
     - 2.68 to 3.63
     - 1.65 to 2.21
     - 1.09 to 1.41
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - clock to output
     - 1.55 to 1.84
     - 0.97 to 1.14
     - 0.63 to 0.73
   * - ``clk_core``
     -
     - insertion delay
     - 1.57 to 1.77
     - 1.00 to 1.13
     - 0.67 to 0.77
   * - ``clk_reg``
     -
     - insertion delay
     - 0.80 to 0.84
     - 0.51 to 0.54
     - 0.34 to 0.37
   * - ``clk_core``
     -
     - minimum period
     - 7.80
     - 4.91
     - 3.27
   * - ``clk_core``, ``clk_reg``
     -
     - pin capacitance (fF)
     - 6.7, 47.8
     - 6.6, 44.2
     - 6.6, 40.8

``s_axis_tvalid`` and ``reg_req`` have the largest setup times because each feeds the enable of a clock gate, whose
clock arrives ahead of the registers. In release 1.0 the ``clk_reg`` pin drives a wire of about 260 um to the root
buffer of its tree under the front end, so it presents 41 to 48 fF where ``clk_core`` presents 7 fF. Release 1.1
places a buffer at the pin, which then presents 5 to 6 fF (see Release 1.1). The models are extracted with the same
pattern rules as the sign-off timing, with the wire capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. Each is asserted at once and released through a two-flop
synchronizer in its own domain, so the chip need not time the release against the clocks. A reset of one domain
alone leaves the other domain running.

A ``clk_core`` reset drops ``m_axis_tvalid`` and ``trig_pulse`` at once and ignores samples from the moment the pin
falls. The rest of the core state, configuration included, is cleared synchronously at the second and third
``clk_core`` edges after the pin falls. The SRAM contents are kept, but the table addresses, the queues and the log
pointers are cleared, and every channel comes out of reset disabled. The register port acknowledges no transfer
while the core is in reset, and software must configure the core again after it.

A ``clk_reg`` reset clears the register front end and holds ``reg_ack`` and ``reg_rdata`` low, while sampling,
triggers and the position stream carry on. A transfer that the core has not yet acknowledged is abandoned, and a
write that the core has carried out stays done. The pin must stay low for at least two ``clk_reg`` cycles. The
interface description, section Resets, gives the outcome at the ports edge by edge.

The core's clear is synchronous, and the front end's synchronizer of the core's ready flag has no reset, so both
clocks must run while the pins are low. At power-up both pins must be asserted together and held low for at least
100 ns (five ``clk_reg`` periods). That covers the three ``clk_core`` edges of the core's clear and the two
``clk_reg`` edges that the front end's synchronizer needs to show the core's ready flag low. Once both pins have
been low together for that time, either may be released first, because the front end takes no transfer until it sees
the core's ready flag, which the core raises at edge 20 after its pin rises. The four-state simulation of the final
netlist releases ``rst_core_n`` first and ``rst_reg_n`` seven ``clk_reg`` cycles later, and that order is the one
checked.

Scan
----

Every flop is a mux-D scan flop on one of eight chains. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and no
chain crosses a clock domain.

.. list-table:: Scan chains (one-lane layout of commit 23a9418)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0, 1, 3, 5
     - ``clk_core``
     - 913 each
   * - 2, 4, 6
     - ``clk_core``
     - 914 each
   * - 7
     - ``clk_reg``
     - 90

In shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run at 25 MHz, so a full load takes 914 shift
cycles (36.6 us). The two clocks need no phase relation in shift, because no chain crosses between them. The scan
pins have 4 ns each way against the mean arrival of their chain's clock, and ``scan_en`` and ``scan_mode`` have 4 ns
against ``clk_core``.

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - Use
   * - ``scan_mode``
     - high for the whole test and static through capture. It bypasses the reset synchronizers, so the reset pins
       drive the flops' clears directly and must be held high unless a reset is being tested.
   * - ``scan_en``
     - high to shift, and the test enable of every clock gate
   * - ``scan_in[7:0]``
     - chain inputs, chain 7 on ``clk_reg``
   * - ``scan_out[7:0]``
     - chain outputs, chain 7 on ``clk_reg``

In functional operation ``scan_mode`` and ``scan_en`` must be low.

Triggers and the delay line
---------------------------

Each channel c drives ``trig_pulse[c]`` high for ``WIDTH`` cycles of ``clk_core`` (1 to 15) and a 5-bit fine-time
code on ``trig_fine[5c+4:5c]``. A channel fires at most once per four cycles, and the four channels fire
independently. The code is the position of the crossing within its cycle in 32nds of the ``clk_core`` period (260 ps
steps at 120 MHz), where 0 is the start of the cycle and 31 its end. The block applies no fine delay itself. A delay
line that delays the pulse by the code's share of the period places the pulse edge at the crossing, a fixed number
of cycles later.

``trig_fine`` and ``trig_pulse`` are registered at the same ``clk_core`` edge, and the code then holds until the
channel's next fire, at least four cycles later. The I/O block should therefore take the code with ``clk_core`` at
the first edge after the pulse rises, when the output budget makes both valid. Taking the code on the pulse's own
rising edge races the code's change. The four ``trig_pulse`` pins differ in clock to output by up to 0.67 ns at the
slow corner in the Liberty model (views of commit 35a2a6b), so the I/O block should retime the
pulses with ``clk_core`` before the delay lines. A ``clk_core`` reset clears ``trig_pulse`` at once and
``trig_fine`` with the rest of the core state.

Each instance drives only its own axis's four delay lines, and nothing in the fine-time path is shared between the
two instances.

Area and power
--------------

The die of 2168.64 x 1364.58 um holds a core of 2148.48 x 1341.90 um. The placed cells and the five SRAMs cover
1,583,460 um2, 55% of the core, of which the SRAMs take 750,512 um2 (one-lane layout of commit 23a9418).

On the workload run of the testbench, which drives sample sets at the full rate with all four channels firing, the
block draws 24.6 mW at the typical corner, 5.6 mW of it in the clock trees (one-lane sign-off run). The activity
comes from a simulation of that run on the final netlist without cell delays, counted from 19,496 ns to 54,817 ns
with ``clk_core`` at 120 MHz and ``clk_reg`` at 50 MHz. The five SRAMs add 0.01 mW, which is all that their
Liberty models give. Two instances draw twice this.

Hand-off views
--------------

The Makefile builds the GDS, the LEF view, Liberty timing models at the slow (1.08 V, 125 C), typical (1.2 V, 25 C)
and fast (1.32 V, -40 C) corners, the netlist, SPEF for each corner and the SDC for the modes ``func`` and
``shift``. Each Liberty model is written in a session with only its own corner loaded, from the functional
constraints without a driving cell. The kit has no SRAM Liberty at -40 C, so the fast model uses the SRAM's -55 C
view. The LEF view carries the antenna figures of every pin.

Release 1.1
-----------

Release 1.1 adds a coast limit, which stops the trigger channels when the sample sets have had no head in the
amplitude window for a programmed number of ``clk_core`` cycles. It is built as an engineering change (ECO) on the
routed layout of release 1.0 and changes no port, pin, outline, supply or clock. The ECO adds 248 cells on filler
sites and moves no cell of release 1.0 (ECO layout of commit 382c94c). The register map gains ``COAST_LIMIT`` at
0x002C and the sticky bit ``STATUS.COAST``, and ``ID`` reads revision 0x02, as the Cambrai-PCT interface description
gives in its sections Register map and Coast limit.

The hand-off views of release 1.1 are in ``eco/views``, where ``make update-eco-views`` writes them from the ECO
layout under the same file names as the views of release 1.0. The LEF view differs from that of release 1.0 only in
the antenna figures of the ``clk_reg`` pin. The SDC views differ only in the register that each port budget takes
as its clock reference.

The ECO places a buffer (``sg13g2_buf_4``) at the ``clk_reg`` pin, which now drives the wire of about 260 um to the
root buffer of the tree in place of the pin. The pin capacitance in the Liberty models therefore falls from 47.8,
44.2 and 40.8 fF to 5.4, 5.5 and 5.6 fF at the slow, typical and fast corners. The models' ``clk_reg`` insertion
delay now includes the buffer and grows by 0.21 ns at the slow corner, while the chip's driver of the pin sees about
40 fF less. The register port moves with the later clock, so its setup times fall and its hold times and clock to
output delays rise. Note that the register port inputs must hold for 0.57 ns after the ``clk_reg`` edge at the pin
at the slow corner. The table gives the rows of the port timing table that changed, taken in the same way.

.. list-table:: Port timing in the Liberty models that changed in release 1.1, in ns (release 1.0 views of commit
   35a2a6b, release 1.1 views from the ECO layout of commit 382c94c)
   :header-rows: 1

   * - Pins
     - Figure
     - Release
     - Slow
     - Typical
     - Fast
   * - ``reg_addr``, ``reg_wdata``, ``reg_we``
     - setup, hold
     - 1.0
     - 0.36, 0.35
     - 0.20, 0.23
     - 0.10, 0.16
   * -
     -
     - 1.1
     - 0.21, 0.57
     - 0.11, 0.36
     - 0.04, 0.24
   * - ``reg_req``
     - setup, hold
     - 1.0
     - 2.14, -0.01
     - 1.23, 0.02
     - 0.71, 0.04
   * -
     -
     - 1.1
     - 2.26, 0.20
     - 1.29, 0.15
     - 0.74, 0.12
   * - ``reg_ack``, ``reg_rdata``
     - clock to output
     - 1.0
     - 1.55 to 1.84
     - 0.97 to 1.14
     - 0.63 to 0.73
   * -
     -
     - 1.1
     - 1.76 to 2.08
     - 1.09 to 1.28
     - 0.72 to 0.82
   * - ``clk_core``
     - insertion delay
     - 1.0
     - 1.57 to 1.77
     - 1.00 to 1.13
     - 0.67 to 0.77
   * -
     -
     - 1.1
     - 1.57 to 1.84
     - 1.00 to 1.17
     - 0.67 to 0.79
   * - ``clk_reg``
     - insertion delay
     - 1.0
     - 0.80 to 0.84
     - 0.51 to 0.54
     - 0.34 to 0.37
   * -
     -
     - 1.1
     - 1.01 to 1.05
     - 0.64 to 0.67
     - 0.43 to 0.45
   * - ``clk_core``
     - minimum period
     - 1.0
     - 7.80
     - 4.91
     - 3.27
   * -
     -
     - 1.1
     - 7.95
     - 4.91
     - 3.27
   * - ``clk_core``, ``clk_reg``
     - pin capacitance (fF)
     - 1.0
     - 6.7, 47.8
     - 6.6, 44.2
     - 6.6, 40.8
   * -
     -
     - 1.1
     - 6.7, 5.4
     - 6.6, 5.5
     - 6.6, 5.6

The other rows (``s_axis_tdata``, ``s_axis_tvalid``, ``trig_pulse``, ``trig_fine`` and ``m_axis_*``) are equal in
both releases within 0.01 ns, and so is the spread of 0.67 ns between the four ``trig_pulse`` pins at the slow
corner.

The 32 flops that the ECO adds take their clock from leaves of the ``clk_core`` tree. The clock report of the ECO
layout gives the arrivals below, taken as in section Clocks. The chip should take the release 1.1 means where
section Boundary timing asks for the mean arrival. The ``clk_core`` spread at the slow corner grows from 0.155 to
0.229 ns, within the specification's 0.3 ns.

.. list-table:: Clock arrival at the registers in ns (release 1.0 layout of commit 23a9418, release 1.1 ECO layout
   of commit 382c94c)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean, 1.0
     - Mean, 1.1
     - Latest, 1.0
     - Latest, 1.1
   * - ``clk_core``
     - slow
     - 1.607
     - 1.610
     - 1.673
     - 1.746
   * - ``clk_core``
     - fast
     - 0.710
     - 0.711
     - 0.747
     - 0.766
   * - ``clk_reg``
     - slow
     - 0.926
     - 0.976
     - 0.942
     - 0.992
   * - ``clk_reg``
     - fast
     - 0.390
     - 0.414
     - 0.396
     - 0.419

The new flops join scan chains 4, 5 and 6, which grow to 926, 924 and 923 flops. A full load in shift mode
therefore takes 926 shift cycles (37.0 us at 25 MHz). The area and power figures of section Area and power were
not measured again for release 1.1.

Not checked
-----------

- The power and the static drop rest on the SRAM's Liberty power, 0.01 mW for five macros (one-lane sign-off
  run), which is near zero. The SRAMs' read and write current is therefore not counted, and both figures are estimates
  that understate the drop near the SRAMs.
- The activity comes from a run without cell delays, so glitch power is left out.
- The model writer leaves out exceptions given with ``-through`` or ``-to``, which include the crossing bounds
  between the two clocks, so the models may be tighter than the block.
- Capture with ``scan_mode`` high and ``scan_en`` low is not timed as a mode of its own. Only the modes ``func``
  and ``shift`` are timed.
- The GDS holds no metal fill (one-lane layout of commit 23a9418), and the density rules were not checked,
  so fill over the block is left to the chip.
- DRC and LVS take the SRAM as the kit's black box and do not check inside it. LVS checks its pins at the
  macro's edge.
- The drop of the chip's grid, and the current density in the TopMetal1 pins and the chip's TopVia2, were not
  checked at the block level.
