Cambrai-PCT integration notes
=============================

The pct macro is placed twice on the motion controller, once per axis. Both copies are identical and share no
signal. Each copy needs its own ``clk_core`` and ``clk_reg`` trees from the chip, its own reset pins, and a register
port master in the ``clk_reg`` domain.

Placement and pins
------------------

The sample stream pins are on the west edge and should face the converter interface. The trigger and position
stream pins are on the east edge and should face the I/O block and the motion core, so that the trigger wires to
the delay lines stay short and equal. The register port, clocks and resets are on the north edge, and the scan pins
on the south edge. The block's supplies (``VDD`` and ``VSS``) are pins on TopMetal1 straps running north-south. The
chip joins them from TopMetal2, which the block leaves free. Signals use Metal1 to Metal5 only.

Timing at the boundary
----------------------

The port budgets assume a ``sg13g2_buf_2`` driver and a 10 fF load at every port. Inputs of the sample stream may
arrive up to 3.3 ns after the ``clk_core`` edge, and the block's triggers and position stream are valid 3.75 ns and
4.5 ns before the next edge. The register port has 10 ns each way in the ``clk_reg`` domain. Budgets count from the
mean clock arrival at the block's registers, so the chip's tree must balance its own port registers to that arrival.
``rst_core_n`` and ``rst_reg_n`` are asynchronous. The two clocks are asynchronous to each other and must never be
timed together.

The ``trig_fine`` code of a channel is valid from the first cycle of its pulse and is held until the channel's next
pulse, so the delay line can take it on the pulse's rising edge.

Power
-----

The block is one flat level, and its static IR drop is held within 3% of the supply at its own supply pins. The
chip's grid adds its own drop from the bumps to those pins, so the chip must budget its drop on top of the block's.

Test
----

In shift mode, ``scan_mode`` and ``scan_en`` are high and both clocks run at 25 MHz. Chains 0 to 6 are on ``clk_core``
and chain 7 on ``clk_reg``. ``scan_mode`` must be static during capture, and the reset pins drive the flops directly
while it is high.

Hand-off views
--------------

The Makefile builds the GDS, the LEF abstract, Liberty timing models at the slow, typical and fast corners, the
netlist, SPEF for each corner and the SDC for each mode. Each Liberty model is written in a session with only its own
corner loaded, from constraints without a driving cell.
