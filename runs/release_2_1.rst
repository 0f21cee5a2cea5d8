Release 2.1
===========

Release 2.1 readies release 2.0 for hand-off. The RTL, the outline, the pins and the goals of release 2.0 stay, and
the layout is built again with a buffer at the ``clk_core`` pin, 24 groups of spare cells and Liberty models written
from the sign-off Liberty and parasitics. The testbench reaches the cases that the 2.0 lock kept it from, and the
SRAM power is estimated from the datasheet. Release 2.1 is commit 9773515.

Release run
-----------

``SIGNOFF_ARGS=--release make signoff`` ran from a clean clone of commit 9773515 in an empty build folder, with the
locked limits beside the clone, from 18:50 to 19:35 UTC (44 minutes). It ended::

   PASS  gatesim      24 of 24 items passed, 1971 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail synth_cells: 37762 (at most 37000) [open: 37,762 cells after synthesis against 37,000, ...]
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL pct (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

The one failed item is the size goal, which stands in ``tb/pending`` and which the release bars count as a failure,
so release 2.1 is not signed off. Every other check passed: lock, rebuilt (the committed views), design, bench (16 of
16), coverage (99.73% of lines, 99.04% of branches), mutants (30 of 30, and 20 of 20 in control logic), gatesim (24
of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc (590
rules), lvs, corners, parasitics, slack (39 of 39), clocks, electrical, sdc, constrained, exceptions, and the goals on
die and routed area. The record check held all 25 figures of ``runs/signoff.csv``, which a ``--record`` run on the
same layout had written. The project's own items then passed:

- scan shift through all eight chains (818 or 819 flops on each ``clk_core`` chain and 90 on ``clk_reg``, 25 of 25);
- the four-state run after reset (3 of 3);
- the floorplan targets on the final layout (19 of 19, 5,822 scan flops);
- the clock spread (0.150 and 0.067 ns for ``clk_core``, limit 0.3 ns);
- the Liberty models against the sign-off timing (16 of 16, below);
- the ECO with the empty change list, which added no cell and rebuilt the committed views.

The release run's layout is that of commit 4077704, which the record run and the DRC run below judged: the DEF is the
same byte for byte. The kit's DRC deck with its extra rules, which the release bars leave out at this size, ran on
that layout in a run of its own: 862 rules, 0 markers, 46 minutes. ``.ci/run`` passed with an empty home folder on a
clean clone of commit 4077704 in 11 minutes 33 seconds.

Figures of the release (release 2.0 beside them):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack, func, slow
     - +0.133 ns
     - +0.348 ns, ``u_lookahead.lookahead_position[16]`` into the fine-time divider of trigger channel 1
   * - Setup slack, shift, slow
     - +0.750 ns
     - +0.947 ns
   * - Hold slack, fast
     - +0.081 ns
     - +0.086 ns, ``reg_wdata[9]`` into the front end
   * - ``filter_update`` setup, slow and fast
     - +1.223 and +5.333 ns
     - +0.933 and +5.180 ns
   * - Port skew
     - 0.082 ns
     - 0.067 ns
   * - Clock slew at the typical corner
     - 66 ps
     - 58 ps
   * - Routed standard cells (fillers left out)
     - 746,337 um2
     - 751,490 um2 with 3,919 um2 of spares (goal 753,842)
   * - Power on the workload, typical corner
     - 22.85 mW (SRAMs 0.04 mW from Liberty)
     - 25.02 mW with the SRAM bound; 24.05 mW with each SRAM at its own rate
   * - Static IR drop, VDD and VSS
     - 0.038% and 0.033%
     - 0.044% and 0.028%, with the SRAM bound
   * - Coverage, lines and branches
     - 99.46% and 98.40%
     - 99.73% and 99.04%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - RTL check points on random cycles
     - 92 of 18,949
     - 82 of 18,949
   * - Global routing, tracks over the reserve
     - 63 on 52 edges
     - 27 on 26 edges

The worst setup path is no longer the channel 2 decision into its miss-count clock gate, which now has +0.558 ns (from
``head_target[27]``), but the look-ahead position into a fine-time divider.

Testbench
---------

The testbench lock of release 2.0 is lifted, and ``tb/pending`` keeps only the size goal. The new cases:

- ``failed_heads`` holds every head out for 65,800 cycles with ``COAST_LIMIT`` at 0xFFFF. The count holds at 0xFFFF,
  so a clear written after the edge at which a 16-bit count would wrap leaves ``STATUS.COAST`` set and the channels
  silent, and only a set with a head in its window lets a clear bring them back. The run grows from 11,945 to 78,610
  cycles and takes 3.8 s in the simulator and 1.6 s in the sign-off's bench.
- ``limit_against_spacing`` (in ``failed_heads``) writes limits just under, at and just over the set spacing less
  one while the stream runs at its full rate. At four lanes the spacing less one is 0, so the limit is off, as the
  specification's section Coast limit says, and the case checks that.
- ``early_sets`` makes its stream changes inside the sample driver at a stated edge, gives the irregular gaps their
  own seed, and asserts fixed counts: 86 sets accepted and 138 early at one lane, 147 and 77 at two, 224 and 0 at
  four.
- ``core_reset`` adds a core reset of one edge through ``scan_mode`` at the channels' fire decision, which reaches
  the synchronous clear of the decision. With ``scan_mode`` low the reset synchronizer holds the clear for at least
  two edges, and the first of them clears the channel's enable, so the clear cannot be seen.
- ``workload`` prints each SRAM's access rate over the activity window.

Each check was seen to fail on an RTL copy with its rule broken, or on the old bench:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Failing check
   * - count wraps
     - ``pct_regs.sv`` line 245, the saturation test ``coast_count == 16'hFFFF`` made ``1'b0``
     - ``failed_heads``: ``STATUS.COAST is 0 after a clear past the edge at which the count would wrap``, and
       ``channel 2 fired 1 times, expected 0``
   * - limit late by one
     - ``pct_regs.sv`` line 260, ``coast_next >= coast_limit`` made ``>``
     - ``STATUS.COAST is 0 with a limit of 3 and a set every 4 cycles`` (one lane), ``... of 1 and a set every 2
       cycles`` (two lanes); four lanes pass, as the limit is off there
   * - limit early by one
     - the same line made ``coast_next + 16'd1 >= coast_limit``
     - ``STATUS.COAST is 1 with a limit of 4 and a set every 4 cycles``, and its two- and four-lane forms
   * - early acceptance moved
     - ``pct_input.sv`` line 37, ``+ 2 < SLOTS`` made ``+ 3 < SLOTS``
     - ``early_sets``: ``96 sets of the early and irregular stream accepted, expected 86``
   * - old ``early_sets`` ordering, other process order
     - the old bench with ``#0`` after each wait of the run, so the driver reads the mode after the run changes it
     - ``87 sets ... accepted, expected 86`` (one lane, both simulators), ``EARLY_COUNT`` 0x4e against 0x4d (two
       lanes), ``225 sets ... expected 224`` (four lanes); the new bench with ``#0`` before the driver still passes
   * - decision clear kept
     - ``pct_trigger.sv`` line 790, ``decided_fire <= 1'b0`` made ``decided_fire <= fire``
     - ``core_reset``: ``pulse on channel 0, which is disabled``
   * - log SRAM never enabled (bench copy)
     - the model's log enable tied low
     - ``workload``: ``SRAM u_log.u_log_sram.u_macro not enabled in the activity window``

With the old ordering and the usual process order both simulators happen to pass, which is how the race stayed
hidden. All twelve runs pass at one, two and four lanes in the simulator (latency 24, 22 and 21 cycles, spread 0,
and 250 sets per 1000 cycles at one lane), and on the synthesized and final netlists of release 2.0 in both
simulators. The sign-off's mutants: 30 of 30 caught, and 20 of 20 control mutants (release 2.0: 29 of 30); the
decision clear that survived before is caught by ``core_reset``.

The SRAM rates are counted on the model's copies of the SRAMs, because the sign-off's design check refuses a bench
that reaches into the design (a ``bind`` to the SRAM model was refused). A development copy of the bench with that
``bind`` compared the model's and the SRAMs' enables at every edge and found no difference in all 36 runs on RTL and
on both netlists. It is not committed.

Liberty views against sign-off
------------------------------

The slow model of release 2.0 gave ``clk_core`` a minimum period of 8.352 ns, and the sign-off timing of the same
layout 8.333 - 0.133 = 8.200 ns. Both name the same worst path, ``u_trigger[2].u_unit.head_target[30]`` to the
enable of the miss-count clock gate. The models differed from sign-off in three ways. They read the kit's Liberty
revision 0.1.4, which the layout steps read, while sign-off reads the platform's revision 0.1.3, about 2% faster on
this path (flop clock to output 1.0817 against 1.0916 ns). They were extracted from the layout database, whose vias
carry a tenth of the technology LEF's resistance (2 against 20 ohm a cut). And the layout tool's extraction reads
about 4% more wire capacitance than sign-off's (504.5 against 495.4 pF in all). Derates, uncertainty, clock
propagation and the corner scaling were the same.

.. list-table:: ``clk_core`` minimum period of the models on the release 2.0 layout in ns (sign-off 8.1999, 3.2136)
   :header-rows: 1

   * - Liberty
     - Parasitics
     - Slow
     - Fast
   * - kit 0.1.4
     - layout database, 2 ohm vias (release 2.0 views)
     - 8.3519
     - 3.3078
   * - kit 0.1.4
     - sign-off's own SPEF
     - 8.3510
     - 3.3728
   * - platform 0.1.3
     - layout database, 2 ohm vias
     - 8.2031
     - 3.1595
   * - platform 0.1.3
     - layout tool's extraction, 20 ohm vias
     - 8.2148
     - 3.2408
   * - platform 0.1.3
     - open extractor on the DEF, 20 ohm vias (release 2.1 views)
     - 8.1991
     - 3.2138

The views now read the platform's Liberty and one extraction of the DEF by OpenROAD's extractor with the technology
LEF, written at 1.12, 1 and 0.88 times the capacitance through the SPEF's unit, which gives sign-off's SPEF apart from
its header. The block's 250 ps setup uncertainty lies inside the minimum period: without it the slow figure falls by
exactly 0.250 ns. The port setup and hold arcs carry the 5% derates and no uncertainty, and the clock-to-output arcs
carry neither.

``scripts/check_views.tcl`` (``make check-views``, an item of ``make signoff``) reads the sign-off report of the same
layout and holds the model's minimum period to the period less sign-off's worst ``clk_core`` register-to-register
setup slack within 20 ps at the slow and fast corners. It also times the model in a wrapper with sign-off's drivers
(``sg13g2_buf_2``), 10 fF loads, uncertainty, derates and port delays from sign-off's reference arrival, and holds
every port's slack to sign-off's within 20 ps. On the release 2.1 layout and its record run:

::

   PASS minimum_period slow_1p08V_125C: model 7.9845 ns, sign-off 8.333 - 0.3482 = 7.9848 ns
     (u_lookahead.lookahead_position[16]$_DFF_P_/Q to u_trigger[1].u_unit.u_divider.remainder[47]$_DFF_P_/D),
     difference -0.2 ps (at most 20)
   PASS ports slow_1p08V_125C clock to output, max: 138 ports, largest difference -3.3 ps at trig_fine[3]
   PASS minimum_period fast_1p32V_m40C: model 3.2056 ns, sign-off 8.333 - 5.1275 = 3.2055 ns
     (u_trigger[0].u_unit.decided_fire$_SDFF_PP0_/Q to u_trigger[0].u_unit.record_code[0]$_SDFF_PP0_/D),
     difference +0.1 ps (at most 20)
   16 passed, 0 failed

The largest port difference is 3.3 ps (slow, ``trig_fine[3]``, clock to output). The other port checks give at most
2.5 ps at the slow corner and 1.2 ps at the fast one. On the release 2.0 layout the same views matched within 0.8 ps
on the minimum period and 7.7 ps on the ports, where the committed release 2.0 models were 152 ps (slow) and 94 ps
(fast) off on the minimum period and up to 147 ps on a port.

``make test-check-views`` writes models with nominal wire capacitance at the slow and fast corners and runs the check
on them, which must fail:

::

   FAIL minimum_period slow_1p08V_125C: model 7.5559 ns, sign-off 8.333 - 0.3482 = 7.9848 ns (...),
     difference -428.9 ps (at most 20)
   FAIL ports slow_1p08V_125C clock to output, max: 138 ports (...), largest difference +236.1 ps at m_axis_tdata[58]
   FAIL minimum_period fast_1p32V_m40C: model 3.2647 ns, sign-off 8.333 - 5.1275 = 3.2055 ns (...),
     difference +59.1 ps (at most 20)
   6 passed, 10 failed

Clock pins
----------

The clock script now buffers both clock pins with one procedure: an ``sg13g2_buf_4`` next to each pin takes every
load of the pin net after the tree is built. Both pins now present about 5 fF. The pin buffer adds its delay to the
``clk_core`` tree, which the integration notes' pin-referred figures and the sign-off's mean arrival include.

.. list-table:: Clock pins and trees (Liberty models for the pin capacitance, the clock report for the rest)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - ``clk_core`` pin capacitance, slow, typical, fast
     - 25.4, 24.2, 23.2 fF
     - 5.2, 5.3, 5.4 fF
   * - ``clk_reg`` pin capacitance, slow, typical, fast
     - 5.4, 5.5, 5.6 fF
     - 5.0, 5.1, 5.2 fF
   * - ``clk_core`` mean arrival at the flops, slow and fast
     - 1.546 and 0.667 ns
     - 1.675 and 0.734 ns
   * - ``clk_reg`` mean arrival at the flops, slow and fast
     - 1.251 and 0.537 ns
     - 1.119 and 0.482 ns
   * - ``clk_core`` spread over the flops, slow and fast
     - 0.196 and 0.074 ns
     - 0.150 and 0.067 ns
   * - ``clk_reg`` spread over the flops, slow and fast
     - 0.028 and 0.020 ns
     - 0.027 and 0.011 ns
   * - Largest ``clk_core`` leaf slew, slow and fast
     - 110 and 50 ps
     - 90 and 40 ps
   * - Largest ``clk_reg`` leaf slew, slow and fast
     - not reported
     - 60 and 30 ps
   * - Sign-off's reference arrival, ``clk_core``, slow, typical, fast
     -
     - 1.772, 1.133, 0.771 ns
   * - Sign-off's reference arrival, ``clk_reg``, slow, typical, fast
     -
     - 1.161, 0.732, 0.492 ns

On the new floorplan the repair after the tree once hung ``u_reg_reset.stage[0]`` on the ``rst_reg_n`` pin beside its
buffer, and sign-off's port buffer check failed on that build. The clock script now holds every signal and clock
port net once the ports are buffered. Holding the supply nets too, in the first form of that change, left the
fillers' supply pins unconnected, which sign-off's grid check caught (202,714 pins).

SRAM power and IR drop
----------------------

The datasheet of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, section Power Characteristics, gives a total typical power of
91.42 uW/MHz (71.40 at the slow corner and 108.3 at the fast), that is 91.42 pJ an access, or 10.97 mW at 120 MHz
with an access every cycle. The SRAM's Liberty model gives five macros 0.04 mW on the workload. The workload run
counts each SRAM's enabled cycles over the 4,238 cycles of the activity window:

.. list-table:: SRAM access on the workload (typical corner, estimate)
   :header-rows: 1

   * - SRAM
     - Enabled cycles
     - Rate
     - Power at 91.42 pJ and 120 MHz
   * - ``u_trigger[0].u_unit.u_table``
     - 30
     - 0.7079%
     - 0.078 mW
   * - ``u_trigger[1].u_unit.u_table``
     - 30
     - 0.7079%
     - 0.078 mW
   * - ``u_trigger[2].u_unit.u_table``
     - 30
     - 0.7079%
     - 0.078 mW
   * - ``u_trigger[3].u_unit.u_table``
     - 30
     - 0.7079%
     - 0.078 mW
   * - ``u_log.u_log_sram``
     - 120
     - 2.8315%
     - 0.311 mW
   * - all five
     -
     -
     - 0.621 mW

``power.macro_mw`` in ``signoff/pct.toml`` adds the busiest SRAM's 0.3106 mW to each of the five, 1.553 mW in all,
as a bound for the IR check. The sign-off then reports 25.02 mW with 1.594 mW in the macros (the bound and the
Liberty's 0.041 mW), so the standard cells draw 23.43 mW, and the workload's power is 23.43 + 0.621 = 24.05 mW. The
static drop with the bound is 0.044% (0.52 mV) on ``VDD`` and 0.028% (0.34 mV) on ``VSS``, against 3%. The chip's
share of the 3% in the integration notes is recomputed from it.

Spare cells
-----------

``flow/spares.tcl`` places the spares after the first global placement, before the scan stitch, and writes their
list. ``runs/spare_cells.txt`` is the list of the release layout, copied from ``build/pct/reports/spare_cells.txt``.

- A group is an ``sg13g2_inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``,
  ``buf_1`` and ``sdfrbpq_1`` (141.52 um2) and two ``sg13g2_tielo`` and one ``sg13g2_tiehi`` (21.77 um2). Its 19
  tied inputs need three ties at the library's fanout limit of 8. 4,000 um2 over 163.30 um2 gives 24 groups,
  3,919.10 um2 and 288 cells.
- The units get groups in proportion to their cells after synthesis, by largest remainder: the lane 5, unwrap 3,
  the register bank 3, each trigger channel 2, the filter 2, the log, fusion and look-ahead 1 each. The input
  stage, the front end and the top-level decision logic, which has no unit name, get none, so the ``clk_reg``
  domain has no spare flop.
- Each group stands in one row on the free sites nearest the median of its slice of the unit's cells, the slices
  cut west to east. A keep-out 200 um either side of the west ends of tables 1 and 2, over the band's height, keeps
  them from the band's mouth, where release 2.0's overflow lay. It pushes the western group of each trigger channel
  to the keep-out's west edge, 100 to 250 um from most of its channel's logic.
- Gates, ties and tie nets are held against repair. The spare flops take ``clk_core`` before the tree is built, so
  the tree clocks them from its leaves (19 different leaves), and they join the chains at the stitch. The chains now
  hold 818 or 819 flops on ``clk_core`` and 90 on ``clk_reg``, 5,822 scan flops in all.

.. image:: ../doc/images/pct_spares.png
   :alt: release 2.1 layout with the 24 spare groups marked in blue

On the release layout the floorplan and scan check passes 19 of 19 with the 5,822 flops, the scan shift check 25 of
25, and the equivalence proof of the placed netlist against the RTL ends EQUIVALENT. The sign-off's structure, equiv
and rtl checks pass with no entry for the spares. The ECO stage takes a spare with ``free_spare NAME``, which frees
its tied inputs and keeps it in place, and stops if a taken spare keeps an open input. A trial change list outside the
project took ``spare_05_nand2`` onto two register outputs on the layout of the spare flow: no cell added, the spare
taken, no base cell moved, four nets rerouted, no violation. Whether the router then keeps every base layer, as a
metal-only change needs, was not checked.

Global routing
--------------

Global routing of release 2.0 left 63 tracks over the router's reserve on 52 gcell edges, in the two gcell columns
west of the table SRAMs across the band's height, with none short of tracks. Those columns are the band's mouth.
About 910 nets cross it (measured on a build with the taller band), among them the captured table entries of tables 1
and 2, which run west to the channels' queues, the trigger and position stream nets, and the nets of tables 0 and 3
that turn into the band. With the router's reserve held, the band's 43 gcell rows give about 950 horizontal tracks.
A TopMetal1 via-stack column also stood in the last gcell west of the SRAMs, where the vertical capacity fell from 19
to 11 tracks.

.. list-table:: Tracks over the router's reserve after repair (all with free tracks, detailed route 0 violations)
   :header-rows: 1

   * - Build
     - Over the reserve
   * - release 2.0
     - 63 on 52 edges
   * - clock pin buffers alone
     - 39 on 33
   * - and TopMetal1 straps 7.56 um east, off the mouth
     - 51 on 43 (global route only)
   * - and channels of 102.50 um, two more rows in the band
     - 41 on 39 (global route only)
   * - both
     - 34 on 33
   * - both, with the spare cells and held port nets
     - 47 on 42
   * - release 2.0's floorplan, with the spare cells and held port nets (release 2.1)
     - 27 on 26

Moving the straps took the vertical overflow out of the mouth's last column and put the horizontal overflow there,
and the taller band spread it, but neither lowered it, so both were taken back. The spares' keep-out at the mouth is
kept. The overflow moves by about 20 tracks with any change of the netlist, and the mouth runs at its capacity, so
it is not brought to zero. It stays open with release 2.1's figure, 27 tracks on 26 edges.

Left out or estimated
---------------------

- The synthesized count misses its goal (37,762 against 37,000) and stands in ``tb/pending``, so the release
  verdict is not a pass.
- Global routing leaves 27 tracks over the router's reserve, none short of tracks.
- The SRAM power is an estimate from the datasheet's typical figure, and the IR bound applies the busiest rate to all
  five SRAMs. Glitch power is left out.
- The SRAM rates are counted on the model. A development bench compared them with the SRAMs' enables and is not
  committed.
- The typical models and the shift mode are not compared with sign-off, and the model writer still leaves out
  ``-through`` and ``-to`` exceptions.
- In the RTL check 82 of 18,949 compare points rest on 20,000 random cycles (release 2.0: 92).
- No metal-only change has been made on the spares, and the ``clk_reg`` domain has no spare flop. The western
  spare group of each trigger channel stands 100 to 250 um from most of its channel's logic, pushed out by the
  keep-out, and the top-level decision logic has no group of its own.
- Two other places in the testbench still act at the same time step as another process: ``command`` restores the
  stream's mode at a falling edge, and ``align_to_sets`` reads the cycle count at a rising edge. Neither feeds a
  fixed count now.
- The view check reads the sign-off's worst path of each endpoint. At the fast corner 122 ``clk_core`` endpoints
  show a worse path from a port or from ``clk_reg``, which could hide a register-to-register path from the check.
  The layout tool's own timing on the sign-off SPEF agreed within 0.2 ps on the release 2.0 layout, so none is
  hidden there, but the check cannot show that in general.
- The release bars leave the kit's extra DRC rules out. All 862 rules passed, 0 markers in 46 minutes, in a DRC run
  of its own on the layout of commit 4077704, whose DEF the release run rebuilt byte for byte. Density was not
  checked, and the SRAMs are black boxes in DRC and LVS.
