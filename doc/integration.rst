Cambrai-PCT integration notes
=============================

The ``pct_top`` macro is the encoder fusion and position-compare trigger engine of one axis. The motion controller
places it twice, once per axis. Each instance is a flat hard block on IHP SG13G2 with its own ``clk_core`` and
``clk_reg`` trees, its own reset pins, its own register port and its own scan chains. The two instances share no
signal, and the chip needs no timing relation between them. The function, the ports and the register map are given
in the Cambrai-PCT specification and the Cambrai-PCT interface description. These notes give what the chip needs to
place, supply, clock, reset, test and time the two instances. The figures describe release 2.1. Each is taken from
the release 2.1 layout (build of commit 4077704, which the release run rebuilt unchanged), from the hand-off views
written from that layout, or from the sign-off run of the same layout (run record "Release 2.1"). The outline and
the pins are those of release 2.0. Release 2.2 keeps that layout but for a metal-only change, and the section
Release 2.2 gives what it changes. Release 3.0 runs the function of release 2.2 at 133.3 MHz on a new layout. The
section Release 3.0 gives its period, latency, outline, pins and power, which take the place of the release 2.1
figures, and the rest of these notes holds for it unless that section says otherwise. Release 3.1 replaces release
3.0 in place with less power, and the section Release 3.1 gives what differs. Release 3.2 is the release 3.1 RTL laid
out again, and the section Release 3.2 gives what the chip must and need not time again when it takes release 3.2 in
place of release 3.0 or 3.1. Release 3.3 mends two rules of the register port and the trigger channels on release
3.2's layout, and release 3.4 the register port's take at a core reset on release 3.3's layout. The sections
Release 3.3 and Release 3.4 give what changes.

Outline and pins
----------------

The block is a rectangle of 2110.56 x 1330.56 um (2.808 mm2) with its long axis east-west, and its core is 2090.40 x
1307.88 um. A quarter turn would put the Metal2 pins on the east and west edges, across the kit's preferred
direction for that layer, so the block is placed unturned.

The sample stream faces the converter interface on the west edge, the triggers and the position stream face the I/O
block and the motion core on the east edge, the register port, clocks and resets are on the north edge, and the scan
pins are on the south edge. Every signal pin is a rectangle 0.20 um wide reaching 0.72 um into the block from its
edge. Within one layer the pin placement keeps at least 2.5 um between pin centres, which the track grid rounds to
six tracks (2.52 um on Metal3 and Metal5, 2.88 um on Metal2). The east pins use Metal3 and Metal5 at the same y
positions, so two pins share most positions on that edge, one on each layer. The LEF view gives the rectangle of
every pin.

.. list-table:: Pins by edge, centres from the south-west corner (release 2.1 layout)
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
     - y 447.72 to 729.96
     - 2.52
     - ``s_axis_tdata[0]`` at the south end to ``[55]``, then ``s_axis_tvalid`` at y 588.84, then ``[56]`` to
       ``[111]`` at the north end, so heads 0 to 3 follow from south to north
   * - East
     - Metal3 (48), Metal5 (49)
     - 97
     - y 672.00 to 792.96
     - 2.52 within a layer
     - the 24 ``trig_*`` pins from y 672.00 to 702.24, ``m_axis_tvalid`` on Metal5 at y 702.24, then the
       ``m_axis_tdata`` pins from y 704.76 to 792.96
   * - North
     - Metal2
     - 87
     - x 819.84 to 1269.12
     - 2.88
     - register port pins, with ``rst_reg_n`` at x 963.84, ``clk_reg`` at 966.72, ``rst_core_n`` at 981.12 and
       ``clk_core`` at 1001.28
   * - South
     - Metal2
     - 18
     - x 465.60 to 1269.12
     - 2.88
     - scan pins, with ``scan_mode`` at x 917.76 and ``scan_en`` at 943.68

Only the sample stream is ordered by bit, so that the 28 bits of each head stay together for its lane. The pins of
the other edges are in the order that the pin placement found shortest to their registers, which is not the order of
their bit indices. The chip should therefore take every pin from the LEF view. The four ``trig_pulse`` pins lie within
5.04 um of each other at the south end of the east group (``trig_pulse[3]`` at y 672.00 and ``[1]`` at 674.52 on
Metal5, ``[2]`` at 674.52 and ``[0]`` at 677.04 on Metal3). Their order still follows the registers and not the
channel index, so the wires to the delay lines are matched by the chip.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. The SRAM array supply joins ``VDD`` inside the block.
The supply pins are the TopMetal1 straps of the block's grid, 2.2 um wide and running north-south over the core
within y 10.71 to 1319.85 um. There are 55 ``VDD`` straps and 55 ``VSS`` straps at a pitch of 37.8 um for each net,
the first ``VSS`` strap centred at x 23.68 um and the first ``VDD`` strap at x 42.58 um. Below them the grid has
Metal5 straps east-west and Metal1 rails. The block has no shape on TopMetal2, and the LEF view blocks Metal1 to
TopMetal1 over the whole outline.

The chip joins the block by running its TopMetal2 straps east-west over the block and placing TopVia2 where they
cross each ``VDD`` and ``VSS`` strap. Every strap must be joined, because the block's drop is computed with every
pin shape held at the supply. The drop along a TopMetal1 strap between the chip's TopMetal2 straps belongs to the
chip, as does all of the drop in the chip's grid and bumps.

The static drop of the block's own grid is 0.044% on ``VDD`` (0.52 mV) and 0.028% on ``VSS`` (0.34 mV) at the
workload's power, with 0.3106 mW added to each SRAM as a bound on its access power (release 2.1 sign-off run). The
bound is the busiest SRAM's access rate on the workload times the datasheet's energy per access at 120 MHz, as the
specification gives in its section Power grid and routing. The specification limits the static drop to 3% of the
supply per rail, and the drops of the block and the chip add. At 1.2 V the limit is 36 mV, so the chip's grid and
bumps may drop at most 35.48 mV (2.956%) at the block's ``VDD`` pins and 35.66 mV (2.972%) at its ``VSS`` pins.

Clocks
------

``clk_core`` runs at 133.3 MHz (7.5 ns) in release 3.0 and at 120 MHz in releases 1.0 to 2.2, and ``clk_reg``
runs at 50 MHz. The two clocks are asynchronous, and the chip must never time one against the other. Every crossing
inside the block goes through a two-flop synchronizer and is bounded to one ``clk_core`` period in the constraints.
In shift mode both clocks run at 25 MHz.

Each clock pin drives one tree inside the block, and each drives only a buffer (``sg13g2_buf_4``) that the clock
tree script places next to the pin and that drives the rest of the tree. The pin capacitance in the Liberty models is
5.2, 5.3 and 5.4 fF for ``clk_core`` and 5.0, 5.1 and 5.2 fF for ``clk_reg`` at the slow, typical and fast corners
(release 2.0: 25.4, 24.2 and 23.2 fF for ``clk_core``, whose root buffer stood about 180 um from the pin).

The arrivals below are taken from the clock pin to the register clock pins, midway between the early and late
arrival with the 5% derate, on the flow's extraction of the routed layout. The rows count the flops, and the SRAM
clock pins are given apart below. The clock report gives the slow and fast corners only. The specification limits
the spread to 0.3 ns at every corner.

.. list-table:: Clock arrival at the registers in ns (release 2.1 layout)
   :header-rows: 1

   * - Clock
     - Corner
     - Clock pins
     - Earliest
     - Latest
     - Mean
     - Spread
   * - ``clk_core``
     - slow
     - 5,732
     - 1.587
     - 1.738
     - 1.675
     - 0.150
   * - ``clk_core``
     - fast
     - 5,732
     - 0.699
     - 0.765
     - 0.734
     - 0.067
   * - ``clk_reg``
     - slow
     - 90
     - 1.104
     - 1.131
     - 1.119
     - 0.027
   * - ``clk_reg``
     - fast
     - 90
     - 0.475
     - 0.486
     - 0.482
     - 0.011

The table counts the flops alone, the 24 spare flops included. The five SRAM clock pins on ``clk_core`` arrive ahead
of the mean, by 0.036 to 0.166 ns at the slow corner and by 0.012 to 0.068 ns at the fast corner, with the log SRAM
the earliest at both. The largest clock slew at a flop is 90 ps (``clk_core``) and 60 ps (``clk_reg``) at the slow
corner and 40 and 30 ps at the fast corner, and the sign-off's clock slew at the typical corner is 58 ps (release
2.1 sign-off run, limit 150 ps).

Boundary timing
---------------

The port budgets are given in the specification, section Timing targets. They assume a ``sg13g2_buf_2`` driver and a
10 fF load at every port, and they count from the mean clock arrival at the block's registers, not from the clock
pin. The 3.3 ns input budget of ``s_axis_*`` thus means that the samples are valid no later than 3.3 ns after the
``clk_core`` edge as it reaches the block's registers on average, and the 3.75 ns output budget of ``trig_*`` means
that the triggers are valid 3.75 ns before the next such edge. The minimum delays are 0 ns from the same reference,
so the inputs must hold, and the outputs do hold, until that mean edge. The sign-off timing takes as that reference
a register whose arrival is the mean, 1.772, 1.133 and 0.771 ns after the ``clk_core`` pin and 1.161, 0.732 and
0.492 ns after the ``clk_reg`` pin at the slow, typical and fast corners (release 2.1 sign-off run). These arrivals
include the buffer at each clock pin. The chip should balance the registers that drive and take these ports to that
reference, for example by giving each instance's clock pins these figures as their insertion delay in the chip's
tree. In the sign-off timing check the registers at the block's ports lie within 0.067 ns of the mean at every
corner.

The Liberty models give the boundary timing referred to the clock pins, so their figures include the block's
insertion delay, the pin buffers included. The table gives the worst pin of each group at a 0.1 ns transition on the
clock and data pins and a 10 fF load. A negative setup time allows the data to change after the clock edge at the
pin.

.. list-table:: Port timing in the Liberty models in ns (release 2.1 views)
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
     - -0.54, 1.24
     - -0.37, 0.82
     - -0.27, 0.57
   * - ``s_axis_tvalid``
     - ``clk_core``
     - setup, hold
     - 0.96, 0.73
     - 0.48, 0.53
     - 0.19, 0.40
   * - ``reg_addr``, ``reg_wdata``, ``reg_we``
     - ``clk_reg``
     - setup, hold
     - 0.41, 0.73
     - 0.18, 0.49
     - 0.05, 0.34
   * - ``reg_req``
     - ``clk_reg``
     - setup, hold
     - 1.07, 0.60
     - 0.64, 0.40
     - 0.41, 0.28
   * - ``trig_pulse``, ``trig_fine``
     - ``clk_core``
     - clock to output
     - 2.62 to 4.00
     - 1.67 to 2.45
     - 1.12 to 1.57
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - ``clk_core``
     - clock to output
     - 2.80 to 4.11
     - 1.76 to 2.50
     - 1.17 to 1.59
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - clock to output
     - 1.71 to 2.04
     - 1.08 to 1.27
     - 0.73 to 0.84
   * - ``clk_core``
     -
     - insertion delay
     - 1.63 to 1.90
     - 1.06 to 1.24
     - 0.73 to 0.87
   * - ``clk_reg``
     -
     - insertion delay
     - 1.17 to 1.20
     - 0.76 to 0.78
     - 0.52 to 0.53
   * - ``clk_core``
     -
     - minimum period
     - 7.98
     - 4.83
     - 3.21
   * - ``clk_core``, ``clk_reg``
     -
     - pin capacitance (fF)
     - 5.2, 5.0
     - 5.3, 5.1
     - 5.4, 5.2

``s_axis_tvalid`` and ``reg_req`` have the largest setup times because each feeds the enable of a clock gate, whose
clock arrives ahead of the registers. Note that the register port inputs must hold for 0.73 ns after the ``clk_reg``
edge at the pin at the slow corner, 0.49 ns at the typical and 0.34 ns at the fast corner, because the clock reaches
the front end's registers about 1.1 ns after the pin at the slow corner. The sample inputs must hold for 1.24 ns at
the slow corner, since the ``clk_core`` pin buffer adds its delay to the tree.

The minimum period of ``clk_core`` in each model is the period less the worst setup slack between two ``clk_core``
registers of the block, clock gates and SRAMs included and paths from and to ports left out. It therefore includes the
block's setup uncertainty of 250 ps and its 5% derates, and the chip adds no uncertainty of its own to this figure.
At the slow and fast corners it equals the period less the worst such slack of the sign-off timing of the same
layout within 20 ps, which ``make check-views`` holds on every sign-off run (run record "Release 2.1"). At the slow
corner the worst path runs from ``u_lookahead.lookahead_position[16]`` into the fine-time divider of trigger
channel 1.

The setup and hold times of the inputs include the block's 5% derates but no uncertainty. The clock-to-output times
include neither, so the chip must apply 5% early and late derates to the cell delays of each instance, with no
derate on timing checks, and its own uncertainty at every port. Without those derates the clock-to-output times at
the slow corner come out 0.10 to 0.20 ns shorter for setup and longer for hold than in the block's own timing, which
hides misses on both sides. Timed this way, with a ``sg13g2_buf_2`` driver and a 10 fF load at every port and the
budgets counted from the block's mean clock arrival, the models give every port the slack of the sign-off timing
within 20 ps, which ``make check-views`` also holds. The reset pins, which are bounded by ``set_max_delay``, and
``scan_en`` and ``scan_mode``, which are held low in functional operation, are not compared.

The models and the SPEF views are written from the same parasitics as the sign-off timing. These come from one
extraction with the kit's pattern rules and the technology LEF's via resistances, with every capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one. The cells are timed with the platform's Liberty that the sign-off
reads (revision 0.1.3). The kit's later revision 0.1.4, which the layout steps of releases 2.0 to 2.2 read, is about
2% slower. On the release 2.0 layout it gave a slow ``clk_core`` minimum period of 8.351 ns against 8.200 ns, so a
chip that times the block with that revision will see its slow-corner paths about 2% longer than the block's
sign-off. From release 3.0 synthesis and every layout step read the platform's Liberty, the same files as the
sign-off and the views.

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
clocks must run while the pins are low. ``clk_reg`` may stop between transfers. After a core reset it must run on
until the register port serves transfers again, because the front end takes no transfer before its synchronizer has
shown the core's ready flag low. From the fall of ``rst_core_n`` until then, no ``clk_reg`` cycle may be longer than
16 ``clk_core`` cycles. At power-up both pins must be asserted together and held low for at least 100 ns (five ``clk_reg`` periods).
That covers the three ``clk_core`` edges of the core's clear and the two ``clk_reg`` edges that the front end's
synchronizer needs to show the core's ready flag low. Once both pins have been low together for that time, either
may be released first, because the front end takes no transfer until it sees the core's ready flag, which the core
raises at edge 20 after its pin rises. The four-state simulation of the final netlist releases ``rst_core_n`` first
and ``rst_reg_n`` seven ``clk_reg`` cycles later, and that order is the one checked.

Scan
----

Every flop is a mux-D scan flop, 5,822 in all with the 24 spare flops, on one of eight chains. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and no chain crosses a clock domain.

.. list-table:: Scan chains (release 2.1 layout)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_core``
     - 818
   * - 1 to 6
     - ``clk_core``
     - 819 each
   * - 7
     - ``clk_reg``
     - 90

In shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run at 25 MHz, so a full load takes 819 shift
cycles (32.8 us). The two clocks need no phase relation in shift, because no chain crosses between them. The scan
pins have 4 ns each way against the mean arrival of their chain's clock, and ``scan_en`` and ``scan_mode`` have 4 ns
against ``clk_core``. Shift writes the five SRAMs at random, so the tables are loaded again after a scan test.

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
independently. The code is the position of the crossing within its cycle in 32nds of the ``clk_core`` period (234 ps
steps at 133.3 MHz and 260 ps at 120 MHz), where 0 is the start of the cycle and 31 its end. The block applies no
fine delay itself. A delay line that delays the pulse by the code's share of the period places the pulse edge at the
crossing, a fixed number of cycles later.

``trig_fine`` and ``trig_pulse`` are registered at the same ``clk_core`` edge, and the code then holds until the
channel's next fire, at least four cycles later. The I/O block should therefore take the code with ``clk_core`` at
the first edge after the pulse rises, when the output budget makes both valid. Taking the code on the pulse's own
rising edge races the code's change. The four ``trig_pulse`` pins differ in clock to output by up to 0.41 ns at the
slow corner in the Liberty model (release 2.1 views), so the I/O block should retime the pulses with ``clk_core``
before the delay lines. A ``clk_core`` reset clears ``trig_pulse`` at once and ``trig_fine`` with the rest of the
core state.

Each instance drives only its own axis's four delay lines, and nothing in the fine-time path is shared between the
two instances.

Area and power
--------------

The die of 2110.56 x 1330.56 um holds a core of 2090.40 x 1307.88 um (2,733,992 um2). The routed standard cells
cover 751,490 um2 with the fillers left out and the 288 spare cells counted, and the five SRAMs take 750,512 um2, so
together they cover 1,502,002 um2, 55% of the core (release 2.1 layout).

On the workload run of the testbench, which drives sample sets at the full rate with all four channels firing, the
standard cells draw 23.43 mW at the typical corner, 5.26 mW of it in the clock trees (release 2.1 sign-off run). The
activity comes from a simulation of that run on the final netlist without cell delays, counted from 19,496 ns to
54,817 ns with ``clk_core`` at 120 MHz and ``clk_reg`` at 50 MHz. The SRAMs' Liberty models give them almost no
power, so their access power is taken from the datasheet's 91.42 pJ an access at 120 MHz and each SRAM's access rate
on the same run.

.. list-table:: SRAM access power on the workload (estimate, typical corner)
   :header-rows: 1

   * - SRAM
     - Cycles enabled
     - Rate
     - Power (mW)
   * - table 0 to table 3 (``u_trigger[c].u_unit.u_table``)
     - 30 of 4,238 each
     - 0.708% each
     - 0.078 each
   * - log (``u_log.u_log_sram``)
     - 120 of 4,238
     - 2.831%
     - 0.311
   * - all five
     -
     -
     - 0.621

The block thus draws about 24.05 mW on the workload. The IR check counts the log's 0.311 mW for every SRAM, 1.55 mW
in all, as a bound. Two instances draw twice this.

Hand-off views
--------------

The Makefile builds the GDS, the LEF view, Liberty timing models at the slow (1.08 V, 125 C), typical (1.2 V, 25 C)
and fast (1.32 V, -40 C) corners, the netlist, SPEF for each corner and the SDC for the modes ``func`` and
``shift``. Each Liberty model is written in a session with only its own corner loaded, from the functional
constraints without a driving cell, the sign-off Liberty of the standard cells and the parasitics of the SPEF views
(section Boundary timing). The kit has no SRAM Liberty at -40 C, so the fast model uses the SRAM's -55 C view. The
LEF view carries the antenna figures of every pin.

Release 1.1
-----------

Release 1.1 added a coast limit, which stops the trigger channels when the sample sets have had no head in the
amplitude window for a programmed number of ``clk_core`` cycles. It was built as an engineering change (ECO) on the
routed layout of release 1.0, which added 248 cells on filler sites and moved no cell of release 1.0. The same ECO
placed a buffer at the ``clk_reg`` pin. The register map gained ``COAST_LIMIT`` at 0x002C and the sticky bit
``STATUS.COAST``, and ``ID`` reads revision 0x02, as the Cambrai-PCT interface description gives in its sections
Register map and Coast limit.

In release 2.0 the coast limit is part of the RTL, and ``COAST_LIMIT`` sits behind the configuration clock gate. The
buffer at the ``clk_reg`` pin is placed by the clock tree script, and the block is laid out again in a smaller
outline, 2110.56 x 1330.56 um against 2168.64 x 1364.58 um in releases 1.0 and 1.1. Release 2.0 has no change
made as an ECO.

Release 2.1 keeps the RTL, the outline and the pins of release 2.0. Its layout is new: each clock pin is buffered
beside the pin, 24 groups of spare cells are placed for metal-only changes (specification, section Spare cells), and
the Liberty models are written from the sign-off Liberty and parasitics. The spare cells are named ``spare_NN_KIND``
and a change list takes a named spare with ``take_spare``.

Release 2.2
-----------

Release 2.2 changes three things that software sees, as the Cambrai-PCT specification (section Coast limit) and
the interface description (sections Register map, Coast limit and Resets) give:

- ``COAST_LIMIT`` resets to 0x1000 (4,096 ``clk_core`` cycles, 34.1 us) on a core reset, where releases 1.1 to 2.1
  reset it to 0. A reset of the register port alone changes nothing of the coast limit.
- After a core reset ``STATUS.COAST`` cannot be set until the first sample set with a head in its window has reached
  the unwrap stage. The flag that holds it off is set at the edge at which that set clears the coast count, and
  ``COAST`` can be set from the next edge on.
- ``ID`` reads 0x50435403, revision 0x03.

Software of earlier releases, which expects the limit off after reset and never writes ``COAST_LIMIT`` or clears
``COAST``, runs unchanged only while, after the first set with a head in its window, no two such sets are more than
4,096 cycles apart. A slower stream or a longer pause sets ``COAST`` and silences the channels until a clear or a core
reset. Such software must write ``COAST_LIMIT`` after every core reset, with at least its longest spacing or 0.

The change is made on the release 2.1 layout with seven of its spare cells and metal alone. No cell is added, removed,
moved or resized, and the outline, the pins, the clock tree and the supply grid stay. The layers that differ from the
release 2.1 GDS are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, so a chip built with release 2.1 needs
these 8 masks again. Every base layer, Cont, Metal1 and the layers from TopVia1 up are unchanged. The LEF view is
release 2.1's, and the Liberty models and the view constraints of release 2.2 are written from the ECO layout
(``eco/views/``). On the release 2.2 layout the sign-off's slack, clock arrivals, power and IR drop equal release
2.1's within 0.001 ns, 0.001 mW and 0.001%, so the figures of these notes hold for both releases (run record "Release
2.2").

Release 3.0
-----------

Release 3.0 is the function of release 2.2, cycle for cycle, with ``clk_core`` at 133.3 MHz (7.5 ns), laid out
afresh. The ports, the register map and the reset values are those of release 2.2, and ``ID`` reads 0x50435403
(revision 0x03). Every change to the RTL is proved sequentially equivalent at the ports to the release 2.2 RTL
(specification, section RTL freeze), so software sees the same behaviour in cycles. The release 3.0 figures below are
taken from its layout and sign-off run (run record "Release 3.0").

.. list-table:: Release 3.0 against release 2.2 (one lane)
   :header-rows: 1

   * - Item
     - Release 2.2
     - Release 3.0
   * - ``clk_core`` in ``func``
     - 120 MHz, 8.333 ns
     - 133.3 MHz, 7.5 ns
   * - ``clk_reg`` in ``func``
     - 50 MHz
     - 50 MHz
   * - Strobe to trigger
     - 24 cycles, 200 ns
     - 24 cycles, 180 ns
   * - Fine-time step
     - 260 ps
     - 234 ps
   * - ``COAST_LIMIT`` after a core reset
     - 4,096 cycles, 34.1 us
     - 4,096 cycles, 30.72 us
   * - Die
     - 2110.56 x 1330.56 um (2.808 mm2)
     - 2120.64 x 1334.34 um (2.830 mm2)
   * - Core
     - 2090.40 x 1307.88 um
     - 2100.48 x 1311.66 um
   * - Workload power (estimate, typical corner)
     - 24.05 mW
     - 27.52 mW
   * - SRAM bound in the IR check
     - 0.3106 mW a macro
     - 0.345 mW a macro
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.044% and 0.028%
     - 0.054% and 0.066%

The outline is derived from the release 3.0 netlist at 52% starting utilization, 1.6:1 east-west, in whole rows and
sites. The pins are on the same edges and in the same order as in release 2.1 (section Outline and pins), and their
positions follow the new outline.

.. list-table:: Pins by edge, centres from the south-west corner (release 3.0 layout)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - West
     - Metal3
     - 113
     - y 601.44 to 883.68
   * - East
     - Metal3 (48), Metal5 (49)
     - 97
     - y 538.44 to 795.48
   * - North
     - Metal2
     - 87
     - x 819.84 to 1280.64
   * - South
     - Metal2
     - 18
     - x 235.20 to 1280.64

Because the block is laid out afresh, the chip takes the outline, the pins and the supply straps from the release
3.0 LEF view, and every mask of the block is new. The supply straps are 2.2 um wide on TopMetal1 at a 37.8 um
pitch from y 11.12 to 1323.22 um, 55 for ``VDD`` centred from x 42.58 to 2083.78 um and 56 for ``VSS`` from x 23.68
to 2102.68 um. The block's own static drop is 0.643 mV on ``VDD`` and 0.795 mV on ``VSS`` with the SRAM bound, so
the chip's grid and bumps may drop at most 35.36 mV at the block's ``VDD`` pins and 35.21 mV at its ``VSS`` pins.
Two instances draw 55.0 mW on the workload.

The port budgets in ns are those of release 2.2 (specification, section Timing targets), so the chip's paths to and
from the block keep their time and the shorter period is taken inside the block. The chip times both instances with
``clk_core`` at 7.5 ns. The minimum period of ``clk_core`` in the Liberty models is 7.346 ns at the slow corner,
and the mean clock arrivals from which the port budgets count are 1.665, 1.050 and 0.705 ns for ``clk_core`` and
1.013, 0.648 and 0.440 ns for ``clk_reg`` at the slow, typical and fast corners. ``make check-views`` compares the models
with the sign-off timing at the typical corner too.

With one lane the converter interface can present a sample set every fourth cycle, every 30 ns. The delay lines
must take the fine-time code in steps of a 32nd of the 7.5 ns period, 234 ps, so a delay line set up for 260 ps
steps places the pulse edge off the crossing. Software that derives ``COAST_LIMIT`` from a time counts 133.3 cycles
a microsecond. The default limit stops the channels 30.72 us after the last set with a head in its window, so a
stream whose sets are between 30.72 us and 34.1 us apart, which release 2.2 serves with the default, sets
``COAST`` on release 3.0 unless software writes the limit. A chip that clocks the block at 120 MHz gets the times
of release 2.2, and ``make bench-lanes`` runs the testbench at one lane with ``clk_core`` at 8.333 ns for that clock
ratio.

The spare groups are those of release 2.1, with a group in the ``clk_reg`` domain, whose flop is clocked from the
``clk_reg`` tree and sits on chain 7, a group for the top-level decision logic and a third group for each trigger
channel, 30 groups in all. The final layout is checked for spare pins under the routed wires of other nets, and all
1,020 spare pins are free. The layout's ``reports/spare_cells.txt`` lists the 360 spare cells with their places. The
block has 5,842 scan flops on its eight chains, 30 of them spares.

The last timing repair is a stage of the layout flow on the routed database, and the final database that it leads
to is the one signed off and the one from which the views are written. The metal-only ECO stage runs on it only with
the empty change list.

Release 3.1
-----------

Release 3.1 is release 3.0 with its power recovered, and it replaces release 3.0 in place. The function, the
registers, ``ID`` (0x50435403) and the period are release 3.0's, and every RTL change is proved sequentially
equivalent at the ports to the release 3.0 RTL from reset. The block is synthesized and laid out afresh, and the
figures below come from the release run of release 3.1 (run record "Release 3.1").

The chip keeps release 3.0's floorplan and routing to the block. The outline, all 317 pins (every signal pin's layer,
shape and place, and the supply straps) and the port buffer cells are release 3.0's, and ``make check-dropin``
compares the LEF view with release 3.0's. The mean clock arrivals from which the port budgets count, and to which the
chip balances its clocks, are 1.713, 1.076 and 0.725 ns for ``clk_core`` and 0.980, 0.610 and 0.402 ns for ``clk_reg``
at the slow, typical and fast corners, each within 0.05 ns of release 3.0's. The port timing in the Liberty models is
not within 0.05 ns of release 3.0's on every arc (run record "Release 3.1", section Drop-in), so the chip's paths to
and from both instances must be timed again with the release 3.1 models, and each port keeps its budget of release 2.2
in both modes. The minimum period of ``clk_core`` in the models is 7.278 ns at the slow corner.

The block draws 24.96 mW on the workload at the typical corner with the SRAM bound, against release 3.0's
28.60 mW, so two instances draw 49.9 mW. Its own static drop is 0.439 mV on ``VDD`` and 0.415 mV on ``VSS``,
so the chip's grid and bumps may drop at most 35.56 mV at the block's ``VDD`` pins and 35.58 mV at its
``VSS`` pins. The 33 new clock gates are inside the block and change nothing at the ports, the scan chains keep
5,842 flops, 30 of them spares, and the spare groups are those of release 3.0.

Release 3.2
-----------

Release 3.2 is the release 3.1 RTL (function, registers, ``ID`` 0x50435403, period) laid out again, and it replaces
release 3.0 and release 3.1 in place. Its figures come from the release run of release 3.2 (run record "Release 3.2").

What the chip need not do again: the floorplan and the routing to the block, since the outline and all 317 pins (each
signal pin's layer, shape and place, and the supply straps) are release 3.0's, which ``make check-dropin`` compares;
the clock balancing, since each clock's mean arrival at its registers, from which the port budgets count, is within
0.05 ns of release 3.0's at all three corners (``clk_core`` 1.663, 1.034 and 0.678 ns and ``clk_reg`` 1.040, 0.639 and
0.415 ns at the slow, typical and fast corners); the drivers of the block's inputs, since no input's pin capacitance
exceeds release 3.0's by more than 0.021 pF; and the loads on its outputs, since no output transition table is more
than 0.05 ns slower.

The bound of 0.021 pF is the load that delays a drive-2 buffer by 0.05 ns at the slow corner: the kit's
``sg13g2_buf_2`` rises 2.392 ns per pF at 0.0966 ns input slew in the slow library, and 0.05 / 2.392 = 0.0209 pF.

What the chip must time again: the paths to and from the block's ports with the release 3.2 models. The port arcs of
the models are not all within 0.05 ns of release 3.0's: ``make check-dropin`` finds 476, 346 and 476 tables more than
0.05 ns worse at the slow, typical and fast corners (release 3.1: 499, 371 and 463), chiefly the clock-to-output of
``m_axis_tdata`` (up to 0.95 ns later at the slow corner), the setup of ``s_axis_tdata`` and ``reg_wdata``, the
clock-to-output of ``reg_rdata`` and, at the fast corner, the earlier trigger outputs; the run record "Release 3.2"
lists them by pin group and cause. Of the clock pins' own arcs, ``clk_reg``'s minimum tree path is 0.075 ns later at
the slow corner and ``clk_core``'s up to 0.090 ns earlier at the fast corner. Every port still meets its budget of
release 2.2 in both modes, which the sign-off's slack check verifies, so a chip that met those budgets with margin at
the ports keeps it; a chip timed against release 3.0's models must check the listed arcs again. The minimum period of
``clk_core`` in the models is 7.407 ns at the slow corner.

The block draws 24.77 mW on the workload at the typical corner with the SRAM bound, so two instances draw 49.5 mW. Its
own static drop is 0.428 mV on ``VDD`` and 0.476 mV on ``VSS``, so the chip's grid and bumps may drop at most 35.57 mV
at the block's ``VDD`` pins and 35.52 mV at its ``VSS`` pins. The clock stage adds nine buffers and delay cells to the
clock trees inside the block and changes nothing at the ports. The scan chains keep 5,842 flops, 30 of them spares,
and start and end on release 3.0's flops.

Release 3.3
-----------

Release 3.3 replaces release 3.2 in place. Its RTL mends two rules at the ports, and everything else, ``ID``
0x50435403 included, is release 3.2's. The register port takes no transfer from the first ``clk_reg`` edge more than
7.5 ns after ``rst_core_n`` falls until the core is ready again, so a posted write raised in the first cycles of a
core reset is acknowledged and carried out after the reset, and the block after a fire runs on across a new enable, so
two fires of one channel always leave two pulses. The interface description, sections Register port and Resets, and
the Cambrai-PCT specification, section Comparison, give both rules. Its figures come from the ``--record`` run of
release 3.3 (run record "Release 3.3").

The layout is release 3.2's with the cells and nets that the two changes reach placed and routed again: 23 cells
added, 3 removed, 1 resized and 4 moved, and 62 nets routed again. The outline, all 317 pins, the LEF view, the port
buffer cells and the clock trees are release 3.2's, and each clock's mean arrival is within 0.033 ns of release
3.0's at all three corners. Against release 3.2's models, ``rst_core_n`` gains a setup arc to ``clk_reg`` for its
new synchronizer in the register port and its setup arc to ``clk_core`` grows by up to 0.225 ns, ``reg_req``'s setup
grows by 0.087 ns and ``reg_we``'s hold by 0.062 ns at the slow corner, and no other table moves by more than 0.05
ns. A chip timed with the release 3.2 models must time those four arcs again, and every port still meets its budget
in both modes. The block draws 24.78 mW on the workload at the typical corner with the SRAM bound, so two instances
draw 49.6 mW, and its own static drop is 0.428 mV on ``VDD`` and 0.476 mV on ``VSS``, as in release 3.2. The scan
chains hold 5,845 flops, 30 of them spares, and chain 7 on ``clk_reg`` holds 94.

Release 3.4
-----------

Release 3.4 replaces release 3.3 in place. Its RTL changes only the enable of the register front end's transfer
buffer gate, which no longer takes the flag that ``rst_core_n`` clears asynchronously in the ``clk_reg`` domain, so a
core reset that falls at the edge of a take leaves every transfer served once (interface description, section
Resets). Everything else, ``ID`` 0x50435403 included, is release 3.3's. Its figures come from the ``--record`` run of
release 3.4 (run record "Release 3.4").

The layout is release 3.3's with the cells and nets that the change reaches placed and routed again: 5 cells added, 6
removed, 4 resized and 5 moved, and 39 nets routed again. The outline, all 317 pins, the LEF view, the SDC views, the
port buffer cells and the clock trees are release 3.3's, and each clock's mean arrival is within 0.034 ns of release
3.0's at all three corners. No table of the Liberty models is more than 0.05 ns worse than release 3.3's, so a chip
timed with the release 3.3 models loses at most 0.05 ns on any arc; ``reg_req``'s setup to ``clk_reg`` is up to 0.580
ns smaller and ``reg_ack``'s clock-to-output 0.042 ns later at the slow corner. The block draws 24.78 mW on the
workload at the typical corner with the SRAM bound, and its own static drop is 0.428 mV on ``VDD`` and 0.476 mV on
``VSS``, as in release 3.3.

Not checked
-----------

- The SRAM power is an estimate from the datasheet's typical figure and the workload's access rates, and the IR drop
  is computed with a bound at the busiest SRAM's rate for all five.
- The activity comes from a run without cell delays, so glitch power is left out.
- The model writer leaves out exceptions given with ``-through`` or ``-to``, which include the crossing bounds
  between the two clocks, so the models may be tighter than the block.
- The shift mode is not compared with the sign-off timing. The typical models are compared from release 3.0 on.
- The clock report gives no arrivals at the typical corner.
- Capture with ``scan_mode`` high and ``scan_en`` low is not timed as a mode of its own. Only the modes ``func``
  and ``shift`` are timed.
- The GDS holds no metal fill, and the density rules were not checked, so fill over the block is left to the chip.
- DRC and LVS take the SRAM as the kit's black box and do not check inside it. LVS checks its pins at the
  macro's edge.
- The drop of the chip's grid, and the current density in the TopMetal1 pins and the chip's TopVia2, were not
  checked at the block level.
- On the layouts of releases 2.1 and 2.2 the spare groups are spread by unit, and none serves the ``clk_reg`` domain
  or the top-level decision logic. Release 3.0 adds a group for each.
