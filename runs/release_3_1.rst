Release 3.1
===========

Release 3.1 is a power recovery of release 3.0 that replaces it in place. The function, the period, the outline and
the pins are release 3.0's, and the block draws 24.96 mW on the workload against release 3.0's 28.60 mW
(12.7% less), with the same SRAM bound. Release 3.1 is commit 14b290b.

.. image:: ../doc/images/pct_3_1.png
   :alt: routed layout of release 3.1, SRAMs in green, the band and table channels east of the mouth holding only the
         register strips, and the 30 spare groups marked

Release run
-----------

``SIGNOFF_ARGS=--release make signoff`` ran from a clean clone of commit 14b290b in an empty build folder, with the
locked limits beside the clone, from 09:25 to 10:35 UTC (70 minutes). The sign-off ended::

   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS pct: 31 passed; not applicable: frozen, levels, faults

Every check passed: lock, rebuilt (the committed views), design, bench (16 of 16), coverage (99.74% of lines,
98.73% of branches), mutants (30 of 30, and 20 of 20 in control logic), gatesim (24 of 24), size, equiv, rtl (86 of
18,991 compare points on random cycles), structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc (590 rules at the release bars), lvs, corners, parasitics, slack (39 of 39), clocks, electrical, sdc,
constrained, exceptions, the nine goals (period, size, routed area, power, die, throughput, latency and its spread,
and the locked die bound) and record (25 of 25). Release 3.1 is signed off.

Of the project's 16 items of ``make signoff``, 15 passed and one failed::

   failed: dropin
   15 passed, 1 failed

The layout, the sign-off, the scan shift through all eight chains (25 of 25), the four-state run after reset (3 of
3), the floorplan targets on the final layout (19 of 19), the spare pins (0 of 1,020 blocked), the clock spread
(0.197 and 0.076 ns for ``clk_core``, limit 0.3 ns), the Liberty models against the sign-off timing (24 of 24, the
minimum period within 0.3 ps and every port within 14.6 ps), the proofs against releases 3.0 and 2.2 (both PROVED),
the mouth count (458 nets), the timing table, the power report, the SRAM clock check on the clock-tree database and on
the final layout, and the ECO with the empty change list (the committed views rebuilt) passed. The drop-in check
failed on the Liberty models alone (section Drop-in).

The ``--record`` run had to come first, because the release bars compare every figure with ``runs/signoff.csv``. It
ran on the final layout in the working folder of commit a3c189b, whose layout inputs are those of commit 14b290b,
from 08:20 to 09:25 UTC, ended ``SIGNOFF PASS pct: 30 passed``, and wrote the file that commit 14b290b holds. The
DEF of the release run equals that layout's byte for byte (md5 aa7bdf84...). The kit's DRC deck with its extra rules
ran on the same layout in a run of its own: 862 rules, 0 markers, 47 minutes. ``.ci/run`` passed with an empty home
folder on a clean clone of commit 14b290b in 12 minutes 2 seconds.

Where the power went
--------------------

The sign-off's power check of release 3.0 split its 28.60 mW into 5.94 mW of clock tree and clock gates, 11.98 mW
of flip-flops, 8.91 mW of combinational cells and 1.77 mW of SRAMs with their bound. ``make power-report`` reads the
check's instance list and the workload's activity, and its clock gating table showed where the flip-flops' power
came from: 1,312 of the 5,842 flops saw every clock edge (937 on no gate and 375 on gates open in over 95% of the
cycles) and drew 9.09 mW, three quarters of the flops' power.

* 289 flops of the CORDIC stages, 66 of the correction and 28 lane samples load new data every cycle, because one
  lane takes one head a cycle at 250 sets per 1,000 cycles. Their gates are open all the time on this workload.
* The filter and look-ahead copies of the 48-bit position (``broadcast_position``, ``band_position``,
  ``lookahead_position``, ``lookahead_previous``), the prediction and the three velocity copies, 304 flops and
  1.87 mW, were loaded every cycle, while bits 20 to 47 of a position changed in about one cycle in sixty and a
  velocity once a set.
* Each trigger channel loaded 90 flops every cycle, 0.49 mW, of which the head index, fetch entry, fired width and
  the two index copies (39 flops) change only with a head load, a fetch or a fire, below 1% of the cycles.
* The log's pointers and dropped count, the timestamp's upper 24 bits, ``STATUS`` and the early count, 106 flops,
  changed in under 5% of the cycles.
* The 16x buffers of the clock trees, mostly leaf buffers driving eight registers, drew 1.20 mW, and the trees'
  16x inverters 0.24 mW more.

The dividers' first trial (review row J1) was read and left alone. Their combinational cells drew 0.18 mW in all four
channels, their registers are already gated by the fire, and the look-ahead to divider paths kept +0.40 ns at the slow
corner on release 3.0's layout (``u_lookahead.lookahead_previous[15]`` to
``u_trigger[3].u_unit.u_divider.remainder[43]``),
so an isolation gate of 0.25 to 0.30 ns could save at most that 0.18 mW for 0.1 ns of slack.

Changes and gains
-----------------

The RTL gates each register that the workload reloads with the same value. A gated register either takes the enable
that its old form implied (the trigger's head index, fetch entry and fired width, the log's pointers and dropped
count, the timestamp's upper bytes, ``STATUS``, the early count and the filter's velocity) or loads only when its
value would change (the trigger's index copies, the upper 28 bits of the position copies and of the prediction, and
the velocity copies), so that every register holds release 3.0's value in every cycle. 33 clock gates were added,
and the synthesized netlist has 38,257 cells against 39,172.

The clock trees take buffers and inverters of drive 2, 4 and 8 only. Each SRAM's clock gate then takes its clock
one stage above its leaf, so that the SRAMs lead their capture registers as they did in release 3.0.

The pins keep release 3.0's places, layers and shapes (``flow/pin_places.tcl``, from release 3.0's LEF view), where
the pin placer had moved 311 of them, and each of the 309 port buffers (all ports but the clocks, resets and test
controls) keeps release 3.0's cell (``flow/port_cells.tcl``, from release 3.0's final DEF) and is kept from repair.

Power by group in mW, from the sign-off's power check (``make power-report``) of the release runs:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 3.0
     - Release 3.1
   * - clock tree and gates
     - 5.943
     - 5.370
   * - flip-flops
     - 11.977
     - 9.605
   * - combinational
     - 8.908
     - 8.213
   * - SRAMs with the bound
     - 1.770
     - 1.770
   * - internal, switching, leakage
     - 17.003, 9.859, 0.012
     - 14.621, 8.600, 0.012
   * - total
     - 28.599
     - 24.958

Power by unit in mW (flip-flops, combinational cells and clock gates of each unit, the SRAMs' own figures beside
the bound):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 3.0
     - Release 3.1
     - Change
   * - u_lane[0].u_unit
     - 8.117
     - 7.683
     - -0.434
   * - clock tree (clkbuf_*, clk_*_root)
     - 5.656
     - 4.985
     - -0.671
   * - repair buffers at the top level
     - 1.777
     - 1.668
     - -0.109
   * - u_filter
     - 1.759
     - 1.300
     - -0.459
   * - u_lookahead
     - 1.499
     - 1.028
     - -0.471
   * - u_unwrap
     - 1.298
     - 1.274
     - -0.024
   * - u_trigger[0] to [3], with the SRAM bound
     - 5.197
     - 4.305
     - -0.892
   * - u_input
     - 0.859
     - 0.873
     - +0.014
   * - u_log, with the SRAM bound
     - 0.808
     - 0.524
     - -0.284
   * - u_regs
     - 0.699
     - 0.423
     - -0.276
   * - u_fusion
     - 0.292
     - 0.299
     - +0.007
   * - other top-level cells, spares included
     - 0.581
     - 0.539
     - -0.042
   * - u_front and u_reg_reset
     - 0.057
     - 0.057
     - +0.000

The clock gating table of ``make power-report`` counts 1,312 flops clocked on every edge in release 3.0 (937 on no
gate and 375 on gates open over 95% of the cycles), and 838 in release 3.1 (463 on no gate and the same 375 on the
lane's gates, whose enables are open in every cycle of the workload). The new gates open in these shares of the
workload's cycles:

.. list-table::
   :header-rows: 1

   * - Gates
     - Flops
     - Enable duty
   * - ``u_filter.u_broadcast_high_gate``, ``u_prediction_high_gate``, ``u_lookahead.u_band_high_gate``,
       ``u_position_high_gate``, ``u_previous_high_gate``
     - 28 each
     - 0.0158
   * - ``u_filter.u_velocity_gate``, ``u_broadcast_velocity_gate``, ``u_lookahead.u_band_velocity_gate``
     - 24 each
     - 0.249 to 0.250
   * - each channel's ``u_index_gate``, ``u_entry_gate``, ``u_width_gate``, ``u_decided_gate``, ``u_divided_gate``
     - 9, 8, 4, 9, 9
     - 0.0047 to 0.0094
   * - ``u_log.u_pointer_gate``, ``u_dropped_gate``
     - 38, 16
     - 0.0425, 0
   * - ``u_regs.u_timestamp_gate``, ``u_status_gate``, ``u_early_gate``
     - 24, 12, 16
     - 0.0038, 0, 0

Clock trees (``make power-report``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 3.0 cells, wire, mW
     - Release 3.1 cells, wire, mW
   * - ``clk_core`` up to its gates and registers
     - 347, 51,454 um, 4.460
     - 397, 38,413 um, 3.877
   * - ``clk_core`` behind its gates
     - 1,234, 147,728 um, 1.419
     - 1,385, 142,552 um, 1.434
   * - ``clk_reg`` up to its gates and registers
     - 11, 614 um, 0.040
     - 9, 1,353 um, 0.040
   * - ``clk_reg`` behind its gates
     - 31, 4,808 um, 0.024
     - 27, 4,517 um, 0.019

The ungated ``clk_core`` tree has levels up to 11 in release 3.0 and 10 in release 3.1 (from the cells' names), with
245 and 218 leaf buffers, and its cells are now of drive 2 to 8 only (release 3.0: 78 1x and 31 16x buffers among
347).

Which lever paid, in sign-off power on complete layouts of the same netlist: the RTL gates with release 3.0's tree
options gave 25.19 mW (clock 5.49, flops 9.63, combinational 8.30 mW). The same netlist with trees of drive 2 to 8
gave 24.86 mW (clock 5.09 mW), and with the SRAM clock gates moved up 24.75 mW. Release 3.0's pins and port buffer
cells then cost 0.21 mW, for 24.96 mW. The lane's own cells drew 0.43 to 0.53 mW less on every layout of release 3.1
with no change to its RTL: synthesis built it with 360 fewer cells, 6,456 against 6,816, so that part of the saving
is synthesis's and not a lever's.

Clock tree attempts
-------------------

Each attempt was checked on its clock-tree database with ``make sram-clock`` (each SRAM's clock arrival against its
capture and launch registers, read capture, input setup and input hold, at the slow and fast corners with estimated
wires) and signed off for power and timing where it was a candidate. Leads and read capture in ns at the slow corner,
on the clock-tree database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Leads (log, tables 0 to 3)
     - Read capture
     - Sign-off power, mean arrivals against release 3.0
   * - release 3.0's options on the new netlist
     - 0.098, 0.066, 0.068, 0.168, 0.140
     - 0.169, 0.141, 0.045, 0.245, 0.218
     - 25.19 mW; ``clk_core`` +0.135, +0.094, +0.069 ns, ``clk_reg`` +0.274, +0.162, +0.101 ns (slow, typical,
       fast)
   * - no 16x or 1x buffers, 16x inverters kept
     - 0.005, 0.012, 0.030, 0.057, 0.139
     - 0.031, 0.054, 0.048, 0.063, 0.213
     - 24.22 mW; within 0.04 ns; setup +0.022 ns at table 1's read capture
   * - drive 2 to 8 only
     - 0.016, -0.014, 0.001, -0.014, 0.062
     - 0.046, 0.015, 0.042, 0.024, 0.131
     - 24.86 mW; within 0.03 ns; setup +0.036 ns
   * - 16x inverters kept, SRAM gates moved up
     - 0.211, 0.111, 0.178, 0.161, 0.261
     - 0.247, 0.158, 0.203, 0.172, 0.341
     - 24.75 mW; within 0.04 ns; setup +0.149 ns, port skew 0.109 ns
   * - drive 2 to 8, SRAM gates moved up (pins still free)
     - 0.096, 0.085, 0.089, 0.073, 0.148
     - 0.130, 0.120, 0.134, 0.116, 0.221
     - 24.75 mW; within 0.03 ns; setup +0.143 ns
   * - the release: as above, with release 3.0's pins and port buffer cells
     - 0.155, 0.157, 0.156, 0.193, 0.181
     - 0.193, 0.211, 0.244, 0.275, 0.256
     - 24.96 mW; ``clk_core`` +0.049, +0.026, +0.019 ns, ``clk_reg`` -0.033, -0.037, -0.039 ns; setup +0.222 ns

At the fast corner every attempt kept the SRAM input hold at +0.100 ns or more on the clock-tree database, which the
repair's hold margin of 0.1 ns holds. Without the move the tree clocked the SRAMs with their registers (leads down to
-0.014 ns), and the read capture fell to +0.02 ns at sign-off. Moving each SRAM's clock gate one stage up
restores the lead, and an earlier SRAM clock only adds to its input hold. The move leaves the leaf buffer that the
gate came from with no load, five buffers of 2.5 uW each in the release layout, which a later change of the clock-tree
script should remove.

Drop-in
-------

``make check-dropin`` compares the views and the sign-off's clock figures with release 3.0's committed views and
figures. It ran as an item of the release run::

   PASS lef_outline: SIZE 2120.64 BY 1334.34, ORIGIN 0 0 of macro pct_top
   PASS lef_pins: 317 pins as in release 3.0
   PASS clock_arrival clk_core slow_1p08V_125C: 1.713 ns, release 3.0 1.665 ns, change +0.049 ns
   PASS clock_arrival clk_reg fast_1p32V_m40C: 0.402 ns, release 3.0 0.440 ns, change -0.039 ns
   FAIL liberty slow_1p08V_125C: 497 problems, 628 arcs, 71106 entries, largest change +1.228 ns (reg_wdata[11]
        related_pin=clk_reg timing_type=setup_rising rise_constraint)
   FAIL liberty typ_1p20V_25C: 369 problems, ...
   FAIL liberty fast_1p32V_m40C: 461 problems, ...

The other four arrival lines passed as well (``clk_core`` +0.026 and +0.019 ns at the typical and fast corners,
``clk_reg`` -0.033 and -0.037 ns at the slow and typical corners). A problem is one table of one arc.

The LEF's outline and all 317 pins equal release 3.0's, and each clock's mean arrival at its registers is within
0.05 ns of release 3.0's at all three corners. The Liberty models miss the drop-in bound: 497, 369 and 461 arc tables
are more than 0.05 ns worse than release 3.0's at the slow, typical and fast corners. Most are the position stream's
outputs, up to 1.08 ns later at the slow corner, the register port's write data, whose setup grows by up to 1.23 ns,
the sample inputs' hold, up to 0.14 ns larger, and the trigger outputs, up to 0.30 ns earlier at the fast corner. The
port paths of a block that is synthesized and placed afresh take other cells and wires than release 3.0's, and the
models' tables follow them. Three attempts did not close it:

* Release 3.0's places for the 277 port registers that a port reaches through buffers alone made the outputs later
  still, by up to 1.38 ns at the slow corner.
* A second delay on each port in the layout flow, asking for release 3.0's sign-off setup slack at the slow corner
  and hold slack at the fast corner less 0.02 ns, with release 3.0's port buffer cells kept: the hold bound put
  0.77 ns delay cells on the output paths, which then missed the setup bound by up to 0.31 ns, so the window
  between the two bounds could not be met.
* The setup bound alone with release 3.0's port buffer cells: 419, 411 and 636 arc tables over, but the clock tree
  built for that placement moved ``clk_core``'s mean arrival by +0.20 ns at the slow corner, and port buffering added
  0.72 mW.

The release keeps release 3.0's pins and port buffer cells without the bounds: 497, 369 and 461 arc tables over, the
mean arrivals within the bound. The chip's timing at the block's ports must therefore be checked again with the
release 3.1 models. Every port still meets the specification's budget in both modes, which the sign-off's slack check
verifies.

Equivalence
-----------

The filter and the look-ahead leave the cut of both proofs, and no other module changed in the cut. Both proofs run
from reset under the clock assumption of release 3.0's proof (at least two ``clk_core`` edges in a ``clk_reg``
cycle).

.. list-table::
   :header-rows: 1

   * - Proof
     - Left the cut
     - Lemma
     - Equivalence
   * - against release 3.0 (``make prove-release-3-0``)
     - ``pct_filter``, ``pct_lookahead``
     - proved by PDR, 2.9 s
     - proved by simplification, 1,012 s (818 s in the release run), 17,642 flops
   * - against release 2.2 (``make prove-release``)
     - ``pct_filter``, ``pct_lookahead``
     - proved by PDR, 2.5 s
     - proved by simplification, 1,452 s (1,143 s in the release run), 17,613 flops

With the modules cut, the equivalence step against release 2.2 had taken 741 to 811 s. In the release run, with
both proofs at once, the equivalence steps took 818 s against release 3.0 and 1,143 s against release 2.2.

``make test-prove-release`` gains an unequal copy of each module that leaves the cut. A look-ahead whose upper
previous copy compares against the next position instead of its own source ends in a counterexample at step 10 of
the bounded search, in 104 s, and a filter whose upper broadcast copy misses a change of bit 20 alone at step 5, in
37 s. ``make test-prove-release`` ran on a clean clone of commit d425c6e in 55 minutes 28 seconds, and all five
cases ended in a counterexample: the read data loaded an edge late at step 68 (3,194 s), the request copy taken an
edge late in the lemma at step 52, the broadcast copy at step 5 (33 s), the previous copy at step 10 (86 s), and the
clocks with fewer than two ``clk_core`` edges in a ``clk_reg`` cycle in the lemma at step 53. A filter whose
velocity gate misses the preset gave no counterexample in 16 frames and 30 minutes of bounded search, nor in PDR
before the run was stopped, and it is not among the cases.

Figures
-------

Release 3.0 figures are those of its release run and of ``make timing-table`` on its layout, and release 3.1 figures
those of its ``--record`` run on the final layout, whose DEF the release run rebuilt (section Release run), with
``make timing-table``, ``make sram-clock-final`` and ``make clock-report`` on that run's output. Slack is in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - power on the workload (typical, SRAM bound)
     - 28.60 mW
     - 24.96 mW
   * - setup, ``func``, slow, typical, fast
     - +0.155 (table 2's read capture), +1.523, +2.016
     - +0.222 (table 0's read capture), +1.424, +1.947
   * - setup, ``shift``, slow
     - +2.469
     - +2.203
   * - hold, slow, typical, fast (both modes)
     - +0.269, +0.156, +0.085
     - +0.278, +0.159, +0.082
   * - ``filter_update`` setup, slow and fast
     - +0.922, +4.711
     - +0.967, +4.724
   * - register read crossing into the core's copy, read multiplexer
     - +5.177, +1.029
     - +5.113, +1.163
   * - SRAM read capture, slow (log, tables 0 to 3)
     - +0.222, +0.210, +0.212, +0.155, +0.230
     - +0.228, +0.222, +0.259, +0.280, +0.256
   * - SRAM lead on its capture registers, slow and fast
     - 0.08 to 0.18, 0.03 to 0.07
     - 0.17 to 0.21, 0.07 to 0.08
   * - SRAM input hold, slow and fast (worst)
     - +0.269, +0.095
     - +0.279, +0.101
   * - ``clk_core`` mean arrival, slow, typical, fast
     - 1.665, 1.050, 0.705
     - 1.713, 1.076, 0.725
   * - ``clk_reg`` mean arrival, slow, typical, fast
     - 1.013, 0.648, 0.440
     - 0.980, 0.610, 0.402
   * - clock spread on the layout's extraction, ``clk_core`` slow and fast (limit 0.3)
     - 0.202, 0.075
     - 0.197, 0.076
   * - port skew
     - 0.069
     - 0.094
   * - cells after synthesis, clock gates
     - 39,172, 114
     - 38,257, 147
   * - routed standard cells with the spares
     - 774,275 um2
     - 773,676 um2
   * - signal wire, vias
     - 3,017,966 um, 380,077
     - 2,956,171 um, 377,538
   * - nets into the band's mouth, global routing over the reserve
     - 422, 0
     - 458, 0
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.643 mV, 0.795 mV
     - 0.439 mV, 0.415 mV
   * - coverage, mutants
     - 99.74% / 99.05%, 30 of 30 and 20 of 20
     - 99.74% / 98.73%, 30 of 30 and 20 of 20

Tried and dropped
-----------------

* ``repair_timing -recover_power 100`` after the repair on global routes: 25.186 mW against 25.185 mW without it.
* Clock tree options on the new netlist, read from the clock-tree database's estimate: an inverter-only tree on the
  release placement came 0.15 ns early at the slow corner and on time at the fast corner, so no delay at the root
  could bring both corners within 0.05 ns of release 3.0's, and a larger slew aim (``-load_ratio 0.8``) moved
  ``clk_reg`` 0.11 ns early.
* A 8x or 16x root buffer on ``clk_core`` after the pins were fixed moved the mean arrival by -0.018 and +0.016 ns
  on the layout's own extraction, which decided nothing, and would have raised the pin's load.
* The port register places, the per-port bounds and their hold side, above under Drop-in.

Not checked
-----------

* The Liberty models' drop-in bound, above.
* Glitch power, which the sign-off's power check leaves out; the SRAM power is the datasheet's bound, as in release
  3.0.
* The new clock gates' enables were timed by the sign-off like any other path; their duty in the gating table comes
  from the workload alone.
