Release 3.0
===========

Release 3.0 is a 133.3 MHz grade of release 2.2. ``clk_core`` runs at 7.5 ns in ``func``, the function is release
2.2's cycle for cycle, and the block is synthesized, laid out and signed off afresh. Every target other than the
period is the specification's as before, and the project's goals bound the size, the routed area, the power and the
die. Release 3.0 is commit e1a936c.

.. image:: ../doc/images/pct_3_0.png
   :alt: routed layout of release 3.0, SRAMs in green, the band and table channels east of the mouth holding only the
         register strips, and the 30 spare groups marked

Release run
-----------

``SIGNOFF_ARGS=--release make signoff`` ran from a clean clone of commit e1a936c in an empty build folder, with the
locked limits beside the clone, from 04:01 to 05:12 UTC (71 minutes). It ended::

   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS pct: 31 passed; not applicable: frozen, levels, faults

Every check passed: lock, rebuilt (the committed views), design, bench (16 of 16), coverage (99.74% of lines,
99.05% of branches), mutants (30 of 30, and 20 of 20 in control logic), gatesim (24 of 24), size, equiv, rtl (90 of
18,991 compare points on random cycles), structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc (590 rules at the release bars), lvs, corners, parasitics, slack (39 of 39), clocks, electrical, sdc,
constrained, exceptions, the nine goals (period, size, routed area, power, die, throughput, latency and its spread,
and the locked die bound) and record (25 of 25). The project's 12 items then passed: the layout, the sign-off, the
scan shift through all eight chains (821 or 822 flops on each ``clk_core`` chain and 91 on ``clk_reg``, 25 of 25),
the four-state run after reset (3 of 3), the floorplan targets on the final layout (19 of 19), the spare pins (0 of
1,020 blocked), the clock spread (0.202 and 0.075 ns for ``clk_core``, limit 0.3 ns), the Liberty models against the
sign-off timing (24 of 24), the proof against release 2.2 (PROVED, the equivalence step in 811 s), the mouth count
(422 nets), the timing table and the ECO with the empty change list (0 nets rerouted, the committed views rebuilt).

The ``--record`` run had to come first, because the release bars compare every figure with ``runs/signoff.csv``. It
ran on a clean clone of commit c73b0a1 from 02:32 to 03:57 UTC and ended ``SIGNOFF PASS pct: 30 passed`` with the
kit's extra rules in its DRC (862 rules, 0 markers). Its own timing table failed, because the register port change
had moved the end of the crossing that the script looked for. The script was mended at commit be3dcb1 and passed on
that run's sign-off output and in the release run. The DEF of the release run equals the record run's and the frozen
layout's byte for byte. The kit's DRC deck with its extra rules also ran on that layout in a run of its own: 862
rules, 0 markers, 49 minutes. ``.ci/run`` passed with an empty home folder on a clean clone of commit e1a936c in 13
minutes 28 seconds. ``make test-prove-release`` on a clean clone of commit be3dcb1 ended in the three expected
counterexamples in 16 minutes 22 seconds.

Figures
-------

Release 2.1 figures are those of its release run and of ``make timing-table`` on its layout and sign-off output. The
release 3.0 figures are those of the record run on the frozen layout, whose DEF the release run rebuilt byte for byte.
Slack is in ns, by mode and path group, from sign-off's parasitics (``make timing-table``, one session a mode and
corner, equal to sign-off's worst figures within 1 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - ``clk_core`` period in ``func``
     - 8.333 ns
     - 7.5 ns
   * - Setup, ``func``, slow: ``clk_core``
     - +0.3482, look-ahead position into channel 1's divider
     - +0.1545, SRAM read capture of table 2 (``A_DOUT[41]``)
   * - Setup, ``func``, slow: ``filter_update``
     - +0.9334
     - +0.9222
   * - Setup, ``func``, slow: crossing bounds
     - +0.9473, ``front_address`` into channel 1's ``sram_read``
     - +2.4689, ``front_wdata[0]`` into channel 3's ``block_count``
   * - Setup, ``func``, slow: ``asynchronous`` and ``clk_reg``
     - +6.3597 and +7.1187
     - +5.5366 and +7.1305
   * - Setup, ``func``, typical and fast
     - +2.1755 and +2.7554
     - +1.5226 and +2.0161
   * - Setup, ``shift``, slow
     - +0.9472 (crossing bound)
     - +2.4689 (crossing bound)
   * - Hold, slow, typical and fast (both modes)
     - +0.2311, +0.1417, +0.0862
     - +0.2686, +0.1556, +0.0851
   * - ``filter_update`` setup, fast
     - +5.1797
     - +4.7113
   * - Register read crossing, slow
     - +1.1372 into ``core_rdata``
     - +5.1773 into the copy, and +1.0285 from the copy into ``core_rdata`` (``clk_core``)
   * - SRAM read capture, slow (log, tables 0 to 3)
     - +1.045, +1.034, +0.950, +0.951, +1.078
     - +0.222, +0.210, +0.212, +0.155, +0.230
   * - SRAM input hold, slow (log, tables 0 to 3)
     - +0.343, +0.273, +0.360, +0.381, +0.231
     - +0.438, +0.269, +0.384, +0.397, +0.309
   * - SRAM input hold, fast (log, tables 0 to 3)
     - +0.123, +0.100, +0.129, +0.141, +0.093
     - +0.107, +0.100, +0.135, +0.111, +0.095
   * - SRAM input setup, slow (log, tables 0 to 3)
     - +3.51, +6.12, +4.56, +4.57, +4.81
     - +3.03, +5.20, +4.36, +4.38, +3.83
   * - Port skew, clock slew at typical
     - 0.067 ns, 58 ps
     - 0.069 ns, 62 ps
   * - Cells after synthesis
     - 37,762
     - 39,172 (goal 39,700)
   * - Routed standard cells (fillers left out)
     - 751,494 um2
     - 774,275 um2 (goal 789,000)
   * - Die
     - 2110.56 x 1330.56 um, 2,808,227 um2
     - 2120.64 x 1334.34 um, 2,829,655 um2
   * - Power on the workload, typical corner
     - 25.02 mW with the SRAM bound, 24.05 mW with each SRAM at its rate
     - 28.60 mW with the SRAM bound (goal 29.0), 27.52 mW with each SRAM at its rate
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.044% and 0.028%
     - 0.054% and 0.066%
   * - Nets entering the band by its mouth (placed netlist)
     - 964
     - 422
   * - Global routing over the router's reserve
     - 27 tracks on 26 edges
     - 0
   * - Spares
     - 24 groups, 288 cells, 3,919 um2; 21 of 816 pins blocked
     - 30 groups, 360 cells, 4,899 um2; 0 of 1,020 pins blocked
   * - Scan flops
     - 5,822
     - 5,842
   * - Coverage, lines and branches
     - 99.73% and 99.04%
     - 99.74% and 99.05%
   * - RTL compare points on random cycles
     - 82 of 18,949
     - 90 of 18,991

By path group, from the same tables (``none`` where the group has no path, such as hold under the crossing
bounds, and in shift mode the clears, which come straight from the reset pins):

.. list-table:: Worst setup / hold slack by path group in ns, release 2.1 at 8.333 ns
   :header-rows: 1

   * - Mode, corner
     - ``clk_core``
     - ``clk_reg``
     - ``filter_update``
     - ``asynchronous``
     - ``path_delay``
   * - func, slow
     - +0.348 / +0.231
     - +7.119 / +0.321
     - +0.933 / +0.491
     - +6.360 / +0.890
     - +0.947 / none
   * - func, typical
     - +2.175 / +0.142
     - +7.989 / +0.170
     - +3.622 / +0.285
     - +7.030 / +0.512
     - +4.079 / none
   * - func, fast
     - +2.755 / +0.093
     - +8.473 / +0.086
     - +5.180 / +0.163
     - +7.403 / +0.311
     - +5.717 / none
   * - shift, slow
     - +32.015 / +0.231
     - +27.119 / +0.321
     - +32.600 / +0.491
     - none
     - +0.947 / none
   * - shift, typical
     - +33.843 / +0.142
     - +27.989 / +0.170
     - +35.289 / +0.285
     - none
     - +4.079 / none
   * - shift, fast
     - +34.422 / +0.093
     - +28.473 / +0.086
     - +36.847 / +0.163
     - none
     - +5.717 / none

.. list-table:: Worst setup / hold slack by path group in ns, release 3.0 at 7.5 ns
   :header-rows: 1

   * - Mode, corner
     - ``clk_core``
     - ``clk_reg``
     - ``filter_update``
     - ``asynchronous``
     - ``path_delay``
   * - func, slow
     - +0.154 / +0.269
     - +7.130 / +0.334
     - +0.922 / +0.525
     - +5.537 / +1.006
     - +2.469 / none
   * - func, typical
     - +1.523 / +0.156
     - +8.019 / +0.173
     - +3.341 / +0.311
     - +6.194 / +0.589
     - +4.536 / none
   * - func, fast
     - +2.016 / +0.090
     - +8.511 / +0.085
     - +4.711 / +0.181
     - +6.554 / +0.371
     - +5.665 / none
   * - shift, slow
     - +32.654 / +0.269
     - +27.131 / +0.334
     - +33.422 / +0.525
     - none
     - +2.469 / none
   * - shift, typical
     - +34.023 / +0.156
     - +28.019 / +0.173
     - +35.841 / +0.311
     - none
     - +4.536 / none
   * - shift, fast
     - +34.516 / +0.090
     - +28.511 / +0.085
     - +37.211 / +0.181
     - none
     - +5.665 / none

Cells after synthesis by unit (``build/pct/synth_cells.txt``, the five SRAMs left out of the totals):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.1
     - Release 3.0
   * - ``pct_top``
     - 4,197
     - 4,185
   * - ``u_filter``
     - 2,296
     - 2,353
   * - ``u_front``
     - 105
     - 106
   * - ``u_fusion``
     - 1,567
     - 1,529
   * - ``u_input``
     - 265
     - 268
   * - ``u_lane[0]``
     - 6,407
     - 6,816
   * - ``u_log``
     - 1,798
     - 1,835
   * - ``u_lookahead``
     - 1,157
     - 1,196
   * - ``u_reg_reset``
     - 2
     - 2
   * - ``u_regs``
     - 3,266
     - 3,337
   * - ``u_trigger[0]``
     - 3,051
     - 3,214
   * - ``u_trigger[1]``
     - 3,045
     - 3,222
   * - ``u_trigger[2]``
     - 3,072
     - 3,221
   * - ``u_trigger[3]``
     - 3,046
     - 3,256
   * - ``u_unwrap``
     - 4,488
     - 4,632
   * - total
     - 37,762
     - 39,172

The four channels and the lane grow most. Synthesis now reads the platform's Liberty, which is about 2% faster than
the kit's, at a 10% shorter period. The register bank gains the 13 copy and decode registers of the register port
change and their clock gate.

Liberty and wires
-----------------

Synthesis, every layout step, the views and sign-off now read the same Liberty files: the flow platform's
standard-cell Liberty and the kit's SRAM Liberty, which equals sign-off's copy. Release 2.1 was laid out on the kit's
revision 0.1.4 and signed off on the platform's 0.1.3.

The first layout at 7.5 ns (commit f449016) met setup within 6 ps by the layout tool's own extraction and missed by
0.338 ns at sign-off, on 33 of 12,095 endpoints (TNS -2.745 ns). The worst path ran from the look-ahead position
through the channel decision into a fetch address register of channel 1::

   u_lookahead.lookahead_position[15]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.5488   2.3044
   _09341_/Y (sg13g2_nor4_1)                                          0.9166   4.8434
   _09348_/Y (sg13g2_nand4_1)                                         1.1674   6.0108
   u_trigger[1].u_unit._4051_/Y (sg13g2_nand2_1)                      0.8735   8.7523
   u_trigger[1].u_unit.sram_address[8]$_DFF_P_/D                               8.7869
   slack (VIOLATED)                                                            -0.3379

Three single-drive gates drove 35 to 108 fF of wire, which repair had left because the layout tool timed nominal
wires. Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times,
and every via with the technology LEF's resistance, 20 ohm a cut on Via1 to Via4 against the platform's 2 ohm. The
layout steps now estimate wires the same way at each corner (``flow/setup.tcl``), and the same layout came to +0.005
ns at sign-off with all 39 slack items met (commit 3c507e0). The worst path was then the look-ahead previous position
into the quotient of channel 3's fine-time divider.

Last repair on the routed database
----------------------------------

The last timing repair is a stage of the layout flow, ``flow/repair.tcl``, between the detailed route and the final
database. It extracts the routed layout, reads the extraction at each corner with sign-off's scaling, repairs setup
and hold with 0.05 ns kept in hand, removes the wires of every added, moved or resized cell and of every net whose
pins changed, and routes them again by incremental global routing and the detailed router. The final stage writes
its database, which is the one signed off, and the metal-only ECO stage runs on it only with the empty change list
(``make check-empty-eco``). On the frozen layout it changed 61 cells and routed 103 nets
again with 0 violations, and took the slow setup slack by the layout tool's extraction from +0.162 ns (setup) and +0.037 ns (fast hold) to
+0.162 and +0.095 ns, the hold margin of 0.05 ns being the part that it had to mend.

Register read crossing
----------------------

The register port keeps its access edge. The core now copies the front end's held address (bits 7 to 0) and write
flag, and decodes the global, head, channel and log hits, into 13 registers behind a clock gate that is open while
its synchronized request is low. The front end loads its buffer at the edge that raises the request level, the
request reaches the core through two flops, and at the edge at which the synchronized request rises the copy loads
for the last time and then holds. Every core-side use of the address and the write flag reads the copy, so the bus
offset, the selects and the read multiplexer are ``clk_core`` paths, and only the copy crosses under the 7.5 ns bound.
The write data still crosses directly.

The crossing into the copy keeps +5.177 ns at the slow corner, where release 2.1 had +1.137 ns into ``core_rdata`` at
8.333 ns, and the multiplexer from the copy into ``core_rdata`` keeps +1.029 ns of ``clk_core`` setup. The register
bank gains 13 flops and a clock gate.

The change was made ahead of need. The closure order put this path first from the review's figure of about +0.11 ns
at 7.5 ns, scaled from release 2.1's +0.947 ns in shift mode. ``make timing-table`` on the release 2.1 layout shows
that this +0.947 ns path ends at ``u_trigger[1].u_unit.sram_read`` and that the crossing into ``u_regs.core_rdata``
had +1.137 ns. On the first 7.5 ns layouts the worst path under the crossing bounds, ``front_address[0]`` into
``core_rdata[5]``, kept +1.437 ns at sign-off (commit a0f5fb6). Both paths start at ``u_front.front_address``, and
both now end at the copy.

Equivalence with release 2.2
----------------------------

``make prove-release`` proves ``pct_top`` of the release 3.0 RTL sequentially equivalent at its ports to the release
2.2 RTL (commit c4019e6) from reset. The unchanged datapath modules (input, lane, unwrap, fusion, filter,
look-ahead, fine-time divider and SRAM wrapper) are cut at their ports, both sides share their outputs and their
inputs are compared at every step, which holds only because their files are equal in both trees, as the script
checks. The trigger channels and the log stay in, because the bus offset now changes at other times inside them.

The model runs both clocks free in phase and duty cycle through Yosys's ``clk2fflogic``, with clock gates turned into
enables, every flop at 0 and both reset pins asserted in the first step, and every pin free after it, the resets
included. One assumption bounds the clocks: every ``clk_reg`` cycle holds at least two ``clk_core`` rising edges,
which the interface description requires (20 ns against 7.5 ns). A lemma on the new RTL alone, that the copy equals
the decode of the buffer whenever the core is active, is proved first by PDR and then assumed in the miter, which
ABC's signal correspondence reduces to a constant.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - lemma, 1,465 flops
     - proved by PDR
     - 2.4 s
   * - equivalence, 15,755 flops
     - proved
     - 741 s
   * - ``make prove-release`` in all
     - PROVED
     - 12 min 24 s
   * - ``make test-prove-release``: read data loaded an edge late
     - counterexample at step 70 in the equivalence
     - 972 s
   * - ``make test-prove-release``: copy taken an edge after the request
     - counterexample at step 52 in the lemma
     - 3.0 s
   * - ``make test-prove-release``: clocks with no ratio bound
     - counterexample at step 53 in the lemma
     - 3.0 s

With the clocks free of the ratio bound the lemma fails: a register-port reset in a read lets the front end take a
new read before the core has seen the request fall, and the core then acts on the abandoned address. That case needs
a ``clk_reg`` faster than ``clk_core``, which the interface excludes, and the specification states the bound. The proof
does not cover power-up states other than all zero, lane counts other than one, or scan mode.

The register port change is the only RTL change of the release. No change moves a configuration register's use, so
no testbench case outside the locked files was needed.

SRAM read capture
-----------------

Each ``A_DOUT`` bit goes straight into a capture flop fixed on the first free site under its pin. The tree clocks
the SRAMs 0.13 to 0.17 ns (0.04 to 0.08 ns at the fast corner) ahead of the registers' mean arrival at the slow corner, which gives the read capture that
time and takes it from the SRAM input setup. The SRAM clocks are not moved further.

The read capture keeps 0.155 to 0.230 ns at the slow corner, against 0.95 to 1.08 ns at 8.333 ns, and the SRAM
input setup keeps at least 3.03 ns. Hold into the SRAM inputs, whose ``A_DIN`` and ``A_ADDR`` hold times are largest
at the slow corner, keeps at least 0.269 ns there and 0.095 ns at the fast corner. The table above gives each SRAM.

The band's mouth
----------------

On the first 7.5 ns layouts global routing ended with 85 to 145 tracks over the router's reserve at the band's west
mouth, all horizontal, at x 1280 to 1430 um over the band's height. A count of the placed netlist
(``make mouth-crossings``) found 943 nets entering the band by its mouth against about 950 tracks that the router's
edges hold there after the reserve. About 61% of each channel's cell area stood west of the mouth, with most of its
queue and head registers, while the band held the dividers and the SRAM strips, so the data path from table to strip
to queue, head and compare and on to the divider and the pins crossed the mouth twice. The band east of about 1,900
um and the outer channels east of about 1,450 um were nearly empty.

A channel is narrowest at its SRAM registers (64 capture bits, the address and the write inputs) and at its six
trigger pins. The floorplan now gives the band and both outer channels no cells beyond the register strips and a
20 um margin beside each, so each channel's queue, head, comparators and divider stay together west of the tables.
Nets entering the band fell to 461, and global routing ended with no edge over the reserve at release 2.1's layer
adjustments (Metal2 0.5, Metal3 0.3, Metal4 and Metal5 0.15). At sign-off the filter group went from +0.993 to
+0.922 ns and the worst setup slack from +0.175 to +0.123 ns on that netlist.

::

   mouth at x 1306.08 um, band from y 510.30 to 824.04 um (313.74 um)
   Metal3: 746 tracks, 746 clear of supply wires, 522 after the 0.30 reserve
   Metal5: 746 tracks, 698 clear of supply wires, 593 after the 0.15 reserve
   nets entering the band by its mouth: 422
   PASS mouth: 422 nets enter the band against 1115 horizontal tracks

The nets that still enter are each table's own register nets (47 to 68 a channel), the look-ahead's stream to the
east pins and the trigger outputs.

Release 2.1's placement gives 964 nets against the count's 1,100 tracks, although the router overflowed there: the
count's track estimate (about 25.6 tracks a 7.2 um gcell) lies above the router's 22 to 23, so the count passes a
placement that the router cannot route, and only the global routing report decides.

Spares
------

The spare groups of release 2.1 are kept and six are added: one for the top-level decision logic, one in the
``clk_reg`` domain, whose flop hangs on the ``clk_reg`` tree and sits on chain 7 (91 flops), and a third for each
trigger channel, whose logic lies in several clusters. The groups start at slice medians of their unit and move onto
clusters of its cells by a few rounds of k-medians. 30 groups of 163.30 um2 take 4,899 um2, which the routed-area
goal counts. The keep-out of release 2.1 at the band's mouth is dropped, since the mouth no longer overflows.

During each detailed route, the stage's own and the repair's, every open spare output is covered by one Metal2
obstruction the size of a Via1 landing, removed before the database is written. ``make check-spares`` passes a
spare pin only where one of the kit's single-cut Via1 vias fits on it clear of every other net, and fails if another
net's Metal1 or Via1 touches it: 0 of 1,020 pins fail on the release 3.0 layout, and 21 of 816 on the release 2.1
layout, among them the outputs of ``spare_12_mux2`` and ``spare_12_inv`` that release 2.2 could not reach. ``make
test-check-spares`` draws a tie net's wire along one spare output and its via on another, and the check fails on
both. The list is ``reports/spare_cells.txt`` of the layout, and ``doc/images/pct_3_0.png`` marks the groups.

Views
-----

The views are written from the frozen layout by ``make update-views`` (LEF, Liberty at three corners, SDC by mode),
and ``make check-views`` now judges the typical models too. On the record run's layout:

::

   PASS minimum_period slow_1p08V_125C: model 7.3458 ns, sign-off 7.500 - 0.1545 = 7.3455 ns, difference +0.3 ps
   PASS minimum_period typ_1p20V_25C: model 4.4781 ns, sign-off 7.500 - 3.0221 = 4.4779 ns, difference +0.3 ps
   PASS minimum_period fast_1p32V_m40C: model 2.9952 ns, sign-off 7.500 - 4.5050 = 2.9950 ns, difference +0.2 ps
   24 passed, 0 failed

The largest port difference is 2.1 ps (slow, ``reg_wdata[14]``, input setup). ``make test-check-views`` writes the
slow and fast models with nominal capacitance and the typical one with the slow corner's, and the check fails at all
three corners.

Left out or estimated
---------------------

- The proof of the register port change holds only with at least two ``clk_core`` edges in each ``clk_reg`` cycle,
  from an all-zero start, at one lane and outside scan mode.
- The count of nets across the mouth estimates about 25.6 tracks a 7.2 um gcell where the router's edges hold 22 to
  23, so it passes a placement that the router cannot route, and the global routing report decides.
- The layout tool's own timing of the layout flow reads a few tens of ps from sign-off's, and the repair keeps
  0.05 ns in hand for it. Its flow-only mode, with ``scan_mode`` and ``scan_en`` free, times paths that neither
  sign-off mode has, such as ``scan_mode`` into the register front end's clears.
- The SRAM power and the IR drop are estimates from the datasheet's typical power, with the busiest SRAM's rate
  applied to all five in the IR check.
- The density rules were not checked, and the SRAMs are black boxes in DRC and LVS.
- The Liberty models leave out the exceptions given with ``-through`` or ``-to``, the shift mode is not compared with
  the sign-off timing, and scan capture is not timed as a mode of its own.
- The view check relies on the sign-off's worst path of each endpoint, which at the fast corner could hide a
  register-to-register path behind a worse port path on 122 endpoints.
- The SRAM clocks stay where the tree puts them. The read capture keeps its slack without moving them, and the
  table above shows what moving them would take from the SRAM input setup and hold.
