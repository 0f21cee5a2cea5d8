Release 3.2
===========

Release 3.2 is the release 3.1 RTL laid out again so that it comes nearer a drop-in for release 3.0. The RTL, the
testbench and the constraints are those of release 3.1 (commit 14b290b) unchanged, so the function is release
3.0's cycle for cycle and the proofs of release 3.1 hold for it. The layout flow takes release 3.0's scan chain ends
and port buffer places, and a new stage on the routed layout brings the registers behind each port clock gate to
release 3.0's mean clock arrival and the clock gates outside the spread back inside it. Release 3.2 is commit
7928197.

.. image:: ../doc/images/pct_3_2.png
   :alt: routed layout of release 3.2, SRAMs in green, with the 30 spare groups marked

Release run
-----------

The ``--record`` run (``SIGNOFF_ARGS=--record make signoff``) ran on the layout that commit e09843c builds, in the
working folder, from 15:04 to about 16:12 UTC for the sign-off, and ended::

   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pct: 30 passed; not applicable: frozen, levels, faults, record

Every check passed: lock, rebuilt (the committed views), design, bench (16 of 16), coverage (99.74% of lines, 98.73%
of branches), mutants (30 of 30, and 20 of 20 in control logic), gatesim (24 of 24), size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc (862 rules with the kit's extra rules, 0
markers), lvs, corners, parasitics, slack (39 of 39), clocks, electrical, sdc, constrained, exceptions and the nine
goals. Of the project's items, the layout, the sign-off, the scan shift through all eight chains, the four-state run
after reset, the floorplan targets, the spare pins and the clock spread (0.271 and 0.101 ns for ``clk_core``) passed.
The view check failed: its own walk of the layout's clock tree stopped at the delay cells of the routed clock stage
and found ``u_trigger[0].u_unit.record_code[0]`` on no clock. Commit 63caf99 lets the walk follow delay cells, and the
check then passed 24 of 24 on the same output (the minimum period within 0.8 ps and every port within 2.2 ps at all
three corners). The drop-in check failed on the Liberty models alone (section Drop-in). The other items passed: the
proofs against releases 3.0 and 2.2, the mouth count (455 nets), the timing table, the power report, the SRAM clock
check on the clock-tree database and on the final layout, and the ECO with the empty change list; 14 passed and 2
failed. ``.ci/run`` passed with an empty home folder on a clean clone of commit e09843c in 12 minutes 32 seconds.

``SIGNOFF_ARGS=--release make signoff`` then ran from a clean clone of commit 7928197 in an empty build folder,
with the locked limits beside the clone. Its layout's DEF equals the ``--record`` run's byte for byte (md5
3c6c8511...). It started at 16:14 UTC, and its sign-off ended at 17:15 UTC::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS pct: 31 passed; not applicable: frozen, levels, faults

with the DRC at the release bars (590 rules, 0 markers) and every figure as in the ``--record`` run. Release 3.2
is signed off. Of the project's 16 items of ``make signoff``, 15 passed, the view check
among them (24 of 24), and the drop-in check failed on the Liberty models alone::

   failed: dropin
   15 passed, 1 failed

The whole run ended at 17:46 UTC, 92 minutes after it started.

Split of release 3.1's failing tables
-------------------------------------

``make check-dropin`` now writes every failing table, with its corner, pin, arc and change, to
``dropin_tables.csv`` in the build folder. ``make port-split`` times the worst late and early path through each port
at each corner on a final layout, with the views' parasitics and constraints, and writes each path with its cells'
places. ``make split-table`` compares those paths with release 3.0's and assigns each failing table one cause: the
clock arrival at the port register or clock gate, the register's clock-to-output or constraint, the cells and wires
between register and pin, another register (a scan chain end, or another register's path that is now the worst),
the pin load, or the clock tree (the clock pins' own arcs). The larger of the clock, register and path terms names
the cause. Releases 3.0 and 3.1 were rebuilt from commits e1a936c and 14b290b with ``make gds views``, and both
rebuilds wrote Liberty models equal byte for byte to the committed ones. The split of release 3.1, every one of its
1,333 failing tables assigned:

.. list-table::
   :header-rows: 1

   * - Cause
     - Slow
     - Typical
     - Fast
   * - cells and wires between register and pin
     - 267
     - 244
     - 308
   * - register clock-to-output or constraint
     - 74
     - 64
     - 76
   * - clock arrival at the port register
     - 125
     - 33
     - 46
   * - other register (chain end)
     - 26
     - 24
     - 30
   * - other register (worst path)
     - 3
     - 3
     - 1
   * - pin load: port net without a buffer at the pin
     - 2
     - 2
     - 2
   * - clock tree
     - 2
     - 1
     - 0
   * - all
     - 499
     - 371
     - 463

By pin group, at the slow corner: ``m_axis_tdata`` 192 tables on the cells and wires between register and pin, which
added 0.24 to 0.78 ns (the position registers sat about 1,200 um from their pins), 48 on the registers'
clock-to-output and 17 on the clock; ``s_axis_tdata`` 100 on the clock at the sample registers, which added 0.044 to
0.055 ns to each setup table; ``reg_wdata`` 45 on the path, 8 on the clock and 2 on the pin load (``reg_wdata[11]``
and ``[13]`` had lost their port buffer at the pin); the scan ports 26 on their chain ends; ``reg_addr`` 18 on the
path. At the fast corner the trigger outputs' 80 tables are on the path (64) and the registers (16), all earlier than
release 3.0's. ``rst_reg_n``'s one table per corner and ``reg_req``'s two at the slow and typical corners are the
worst path of another register (``reg_req`` feeds the front end's request register and a clock gate's enable), and the
``clk_core`` tables are the clock tree arcs.

Attempts
--------

Each attempt was routed, repaired and written out as views, and judged with ``make check-dropin`` and the split. Where
the sign-off's clock and power checks ran, they ran alone (``signoff run --only corners,parasitics,clocks,power``)
on the complete layout. Failing tables are at the slow, typical and fast corners; release 3.1 had 499, 371 and 463.
Means are the sign-off's against release 3.0's (1.665, 1.050, 0.705 ns for ``clk_core``); the spread is the
clock report's at the slow corner (limit 0.3 ns).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Measured cause it acted on
     - Failing tables
     - Other figures
   * - A: release 3.0's interface copied: the 777 registers behind the port clock gates, the port registers and
       chain ends at release 3.0's places, its port paths and the trees behind its port clock gates; a tree of 4x
       and 8x inverters with 16x leaf buffers and a 1x root on ``clk_core``; buffer chains on nets up the tree
     - the path between register and pin (m_axis, reg_wdata) and the clock at the port registers
     - 575, 452, 698
     - ``clk_core`` +0.019, +0.007, -0.007 ns; spread 0.289 ns. The chains on nets up the tree loaded them and moved
       every clock pin 0.177 ns later at the slow corner between two passes.
   * - B: as A, the gates moved to other leaves within 400 um, chains on the gate's own net only
     - the chains' load on the tree
     - 709, 706, 755
     - 27.71 mW (clock 6.92 mW, of it 3.60 mW in 774 16x leaf buffers); ``clk_core`` +0.036, +0.017, 0.000 ns;
       spread 0.303 ns
   * - D: as B within 200 um, with each gate's measured residual, three passes, and release 3.0's scan successor of
       each output port register
     - the position registers' Q loads, +18 to +92 fF over release 3.0's on the same wire to the pin, from the
       router's layers and the scan successor's place
     - 687, 578, 730
     - spread 0.320 ns
   * - F: release 3.1's tree cells with A's interface copy
     - the tree's power
     - not written
     - the builder made 17 levels for ``clk_core`` on this placement against 14, about 0.45 ns late; stopped at the
       routed clock stage
   * - G: release 3.1's tree and 4x roots, only the chain ends and the port buffers at release 3.0's places, the
       routed stage by the mean arrival of each gate's registers
     - the clock at the port registers, the chain ends and the pin load
     - 477, 347, 474
     - 24.75 mW; ``clk_core`` 0.000, -0.015, -0.026 ns, ``clk_reg`` +0.028, -0.009, -0.025 ns; capacitance passes;
       spread 0.396 ns
   * - H: G with an 8x root on ``clk_core``
     - ``clk_core``'s mean nearer the bound's middle
     - 644, 568, 746
     - spread 0.373 ns
   * - I: G with gates outside the spread moved within 400 um
     - trigger channel 2's table and address registers 0.26 ns late
     - 478, 348, 471
     - spread 0.365 ns: the move to a leaf 325 um away missed its estimate by 0.12 ns
   * - the release: G with taps from the trunk for gates outside the spread
     - the same registers
     - 476, 346, 476
     - 24.77 mW; ``clk_core`` -0.002, -0.016, -0.027 ns, ``clk_reg`` +0.027, -0.009, -0.026 ns; capacitance
       passes; spread 0.271 ns; setup +0.093 ns

An attempt that taps the trunk for the port clock gates as well was stopped after its three passes: the taps missed
their estimates by up to 0.16 ns at the slow corner, and the gates did not settle.

Per the three-attempts rule, the drop-in bound on the Liberty models stays open after the attempts A (with B and D,
the same interface copy), G and the release, each acting on a measured cause. Its best figure is the release's, and
what limits it is in the section Open.

Clock trees
-----------

The trees are release 3.1's: the builder's buffers and inverters of drive 2, 4 and 8, 12 levels for ``clk_core``
and 6 for ``clk_reg``, a 4x root buffer beside each clock pin as in release 3.0, and each SRAM's clock gate moved one
stage up. On the release layout they hold 1,317 buffers and inverters (489 of them 8x buffers, 318 8x inverters),
9 cells of the routed clock stage and 1,475 clock nets with 205,483 um of wire, against 1,671 cells and 184,384 um
in release 3.1. The clock cells that the SRAM gates' move left without load (five in release 3.1) are removed in the
clock-tree stage, and the routed stage removes any that its moves leave, so no clock buffer or inverter is without
load.

Mean arrivals at the registers (the sign-off's, ns) and the models' clock tree arcs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
     - Release 3.2
   * - ``clk_core`` mean arrival, slow, typical, fast
     - 1.665, 1.050, 0.705
     - 1.713, 1.076, 0.725
     - 1.663, 1.034, 0.678
   * - ``clk_reg`` mean arrival, slow, typical, fast
     - 1.013, 0.648, 0.440
     - 0.980, 0.610, 0.402
     - 1.040, 0.639, 0.415
   * - clock tree arcs more than 0.05 ns worse than release 3.0's (slow, typical, fast)
     - 
     - 2, 1, 0 (``clk_core`` maximum path, up to +0.102 ns)
     - 1, 0, 2 (``clk_reg`` minimum path +0.075 ns at the slow corner, ``clk_core`` minimum path 0.083 and
       0.090 ns earlier at the fast corner)
   * - clock spread on the layout's extraction, ``clk_core`` slow and fast (limit 0.3)
     - 0.202, 0.075
     - 0.197, 0.076
     - 0.271, 0.101

The spread is wider than release 3.1's, since the stage moves whole gated groups toward release 3.0's arrivals and
the gates outside the margin only back inside it. The SRAM clock check on the clock-tree database (``make
sram-clock``) passed with table 2's SRAM 0.025 ns behind its capture registers at the slow corner on estimated
wires (read capture +0.009 ns); on the final layout each SRAM leads its capture registers by 0.055 to 0.356 ns at
the slow corner and 0.049 to 0.156 ns at the fast corner.

Routed clock stage
------------------

The stage runs three passes between the detailed route and the repair. Each pass extracts the routes with the open
extractor as the views do, times every clock pin at the three corners with the full constraints, and fits the wire
delay from a leaf driver to a clock pin against distance over every timed pin of the leaf nets. Each port clock
gate's target is its clock arrival plus the difference between release 3.0's mean arrival at the registers behind
the gate (``flow/interface_places.tcl``, generated from release 3.0's layout) and theirs now. Each other clock gate
of ``clk_core`` whose registers reach further than 0.12 ns (at the slow corner, scaled to the other corners) from
the registers' mean is brought back inside it. A gate changes only if its error at some corner is over 15 ps and the
best estimate gains a third of it. The table gives the error of each gate that changed against its target before
the stage, the pass's estimate, and what the next pass measured (ns, slow, typical, fast).

.. list-table::
   :header-rows: 1

   * - Pass, gate
     - Error before
     - Change
     - Estimate
     - Measured by the next pass
   * - 1, ``u_filter.u_innovation_gate`` (port)
     - +0.025, -0.006, -0.022
     - to a leaf 45 um away, through a 2x buffer
     - +0.009, -0.001, -0.011
     - -0.005, -0.023, -0.032
   * - 1, ``u_trigger[1].u_unit.u_pulse_gate`` (port)
     - -0.058, -0.050, -0.044
     - to a leaf 174 um away, through a 2x buffer and a delay cell
     - -0.011, +0.008, +0.009
     - +0.012, -0.014, -0.025
   * - 1, ``u_trigger[2].u_unit.u_pulse_gate`` (port)
     - +0.224, +0.115, +0.055
     - tapped from the trunk 116 um away, through two 1x buffers
     - -0.001, +0.007, +0.002
     - +0.114, +0.046, +0.007
   * - 1, ``u_trigger[2].u_unit.u_address_gate`` (spread)
     - +0.113, +0.057, +0.030
     - tapped from the trunk 8 um away, through a 1x buffer and a delay cell
     - -0.013, +0.016, +0.025
     - inside the margin
   * - 1, ``u_trigger[2].u_unit.u_table_low_gate`` (spread)
     - +0.148, +0.079, +0.043
     - tapped from the trunk 63 um away, through a 1x buffer
     - +0.006, +0.006, +0.004
     - inside the margin
   * - 2, ``u_trigger[2].u_unit.u_pulse_gate`` (port)
     - +0.114, +0.046, +0.007
     - tapped from the trunk 113 um away, through a 2x and a 4x buffer
     - +0.016, -0.008, -0.022
     - -0.042, -0.048, -0.049
   * - 2, ``u_trigger[0].u_unit.u_record_gate`` (spread)
     - +0.023, 0.000, 0.000
     - tapped from the trunk 15 um away, through a delay cell
     - +0.001, +0.003, +0.009
     - inside the margin

Passes 3 and 4 changed nothing. The estimates missed the next pass's measurement by up to 0.115 ns at the slow
corner (the tap through two 1x buffers driving 116 um) and otherwise by 0.058 ns or less. After the fourth pass the
16 port clock gates' registers are within -0.042 to +0.046 ns of release 3.0's mean arrival at the slow corner,
-0.048 to +0.006 ns at the typical corner and -0.052 to -0.010 ns at the fast corner. Before the stage they were
within -0.058 to +0.224, -0.050 to +0.115 and -0.054 to +0.055 ns. These arrivals come from the stage's own
extraction and timing with the full constraints; the models' tables are timed on the views' parasitics and
constraints, which differ by a few picoseconds.

Split of release 3.2's failing tables
-------------------------------------

The same split on the release layout, every one of its 1,298 failing tables assigned:

.. list-table::
   :header-rows: 1

   * - Cause
     - Slow
     - Typical
     - Fast
   * - cells and wires between register and pin
     - 287
     - 266
     - 358
   * - register clock-to-output or constraint
     - 96
     - 76
     - 94
   * - clock arrival at the port register
     - 88
     - 0
     - 17
   * - other register (worst path)
     - 2
     - 2
     - 2
   * - other register (chain end)
     - 2
     - 2
     - 2
   * - clock tree
     - 1
     - 0
     - 2
   * - reset tree: cells and wires between register and pin
     - 0
     - 0
     - 1
   * - all
     - 476
     - 346
     - 476

By pin group at the slow corner: ``m_axis_tdata`` 184 tables on the path between register and pin and 56 on the
registers' clock-to-output, as in release 3.1, since the position registers still sit about 1,200 um from their pins;
``s_axis_tdata`` 58 on the clock at the sample registers (their gate is 0.043 ns after its target at the slow corner)
and 9 on the path; ``reg_wdata`` 46 on the path and 7 on the clock; ``reg_rdata`` 28 on the registers and 20 on the
clock; ``scan_out`` and ``scan_in`` 32 in all, now on the paths from the chain end flops, which sit at release 3.0's
places; ``reg_addr`` 19. At the fast corner the trigger outputs' 88 tables are on the path. The chain ends themselves
account for 2 tables at each corner (``scan_in[1]``'s setup), against 26, 24 and 30 in release 3.1, and the pin load
for none, against 2.

Drop-in
-------

``make check-dropin`` ran as an item of the ``--record`` run, on its sign-off output::

   PASS lef_outline: SIZE 2120.64 BY 1334.34, ORIGIN 0 0 of macro pct_top
   PASS lef_pins: 317 pins as in release 3.0
   PASS arrivals_record: build/signoff/pct/report.json judged these views
   PASS clock_arrival clk_core slow_1p08V_125C: 1.663 ns, release 3.0 1.665 ns, change -0.002 ns
   PASS clock_arrival clk_core typ_1p20V_25C: 1.034 ns, release 3.0 1.050 ns, change -0.016 ns
   PASS clock_arrival clk_core fast_1p32V_m40C: 0.678 ns, release 3.0 0.705 ns, change -0.027 ns
   PASS clock_arrival clk_reg slow_1p08V_125C: 1.040 ns, release 3.0 1.013 ns, change +0.027 ns
   PASS clock_arrival clk_reg typ_1p20V_25C: 0.639 ns, release 3.0 0.648 ns, change -0.009 ns
   PASS clock_arrival clk_reg fast_1p32V_m40C: 0.415 ns, release 3.0 0.440 ns, change -0.026 ns
   FAIL liberty slow_1p08V_125C: 476 problems (476 delay or constraint, 0 transition, 0 arc or table), 628 arcs,
        74846 entries, largest change +0.947 ns (m_axis_tdata[63] related_pin=clk_core ... rising_edge cell_rise)
   PASS capacitance slow_1p08V_125C: 177 input pins, largest change -0.0155 pF (rst_core_n fall_capacitance)
   FAIL liberty typ_1p20V_25C: 346 problems, ...
   PASS capacitance typ_1p20V_25C: 177 input pins, largest change -0.0148 pF (rst_core_n fall_capacitance)
   FAIL liberty fast_1p32V_m40C: 476 problems, ...
   PASS capacitance fast_1p32V_m40C: 177 input pins, largest change -0.0143 pF (rst_core_n fall_capacitance)

The outline and all 317 pins equal release 3.0's, each clock's mean arrival is within 0.027 ns of release 3.0's at
every corner, every input's pin capacitance is within 0.016 pF of release 3.0's (``reg_wdata[11]`` and ``[13]`` have
their port buffers at the pin again), and no output transition table is slower by more than 0.05 ns. The models miss
the port bound on 476, 346 and 476 tables, against 499, 371 and 463 in release 3.1: the section Split of release 3.2's
failing tables gives their causes. ``make test-check-dropin`` passes: the check passes on release 3.0's own views and
fails on a moved pin, a later output, a later clock, a larger input capacitance, a slower output transition, a model
without a capacitance unit and release 3.1's committed views (499, 371 and 463 failing tables, two of them capacitance
at each corner).

Figures
-------

Release 3.1 figures are those of its release run and run record, and release 3.2 figures those of its ``--record``
run on the final layout, with ``make timing-table``, ``make sram-clock-final``, ``make sram-clock``, ``make
clock-report`` and ``make mouth-crossings`` on that run's output. Slack is in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - power on the workload (typical, SRAM bound)
     - 24.96 mW
     - 24.77 mW
   * - setup, ``func``, slow, typical, fast
     - +0.222 (table 0's read capture), +1.424, +1.947
     - +0.093 (table 2's read capture), +1.466, +1.972
   * - setup, ``shift``, slow
     - +2.203
     - +1.826
   * - hold, slow, typical, fast (``func``)
     - +0.278, +0.159, +0.082
     - +0.229, +0.142, +0.098
   * - ``filter_update`` setup, slow and fast
     - +0.967, +4.724
     - +0.797, +4.640
   * - register read crossing into the core's copy, read multiplexer (slow)
     - +5.113, +1.163
     - +5.035, +0.909
   * - SRAM read capture, slow (log, tables 0 to 3)
     - +0.228, +0.222, +0.259, +0.280, +0.256
     - +0.418, +0.316, +0.134, +0.093, +0.212
   * - SRAM lead on its capture registers, slow and fast
     - 0.17 to 0.21, 0.07 to 0.08
     - 0.055 to 0.356, 0.049 to 0.156
   * - SRAM input hold, slow and fast (worst)
     - +0.279, +0.101
     - +0.230, +0.098
   * - port skew
     - 0.094
     - 0.075
   * - cells after synthesis, clock gates
     - 38,257, 147
     - 38,257, 147
   * - routed standard cells with the spares
     - 773,676 um2
     - 774,644 um2
   * - signal wire, vias
     - 2,956,171 um, 377,538
     - 3,016,358 um, 382,774
   * - nets into the band's mouth, global routing over the reserve
     - 458, 0
     - 455, 0
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.439 mV, 0.415 mV
     - 0.428 mV, 0.476 mV
   * - DRC with the kit's extra rules, LVS
     - 0 markers in 862 rules, clean
     - 0 markers in 862 rules (in the ``--record`` run), clean
   * - coverage, mutants
     - 99.74% / 98.73%, 30 of 30 and 20 of 20
     - 99.74% / 98.73%, 30 of 30 and 20 of 20

Power of each change
--------------------

Power counts only from the sign-off's power check on complete layouts, each in a run of its own with its own
output folder. Release 3.1 drew 24.96 mW.

* The tree of 4x and 8x inverters with 16x leaf buffers under release 3.0's interface copy (attempt B): 27.71 mW,
  of it 6.92 mW in the clock (3.60 mW in the 774 16x leaf buffers alone) and 9.17 mW in combinational cells against
  release 3.1's 5.37 and 8.21 mW. Dropped.
* Release 3.1's tree with the chain ends and port buffers at release 3.0's places and the routed clock stage
  (attempt G): 24.75 mW, 0.21 mW under release 3.1, within what a new placement moves.
* The release: 24.77 mW (clock 5.03, flops 9.62, combinational 8.35, SRAMs 1.77 mW). The routed clock stage's nine
  cells draw 0.040 mW in all.

Tried and dropped
-----------------

* Release 3.0's interface copied whole (attempt A): its port paths put the position registers' cells and wires
  within 0.02 ns of release 3.0's, but their Q nets carried 18 to 92 fF more than release 3.0's, from the router's
  layers on 565 to 800 um wires and the scan successor, and each fF costs about 5 ps at the slow corner on a 1x flop.
  With the 16x leaf buffers that brought the means near release 3.0's, the block drew 27.71 mW.
* Release 3.0's scan successor of each output port register (attempt D): 122 of 123 pairs took, and the failing
  tables did not fall.
* Buffer chains on nets up to two levels above the gate (attempt A): the chains loaded those nets and moved every
  clock pin 0.177 ns later at the slow corner.
* An 8x root on ``clk_core`` (attempt H): 167 more failing tables at the slow corner.
* Release 3.1's tree cells under the full interface copy (attempt F): 17 levels and about 0.45 ns of extra latency.
* Taps from the trunk for the port clock gates, above.

Open
----

* The drop-in bound on the Liberty models: 476, 346 and 476 tables are more than 0.05 ns worse than release 3.0's at
  the slow, typical and fast corners, against release 3.1's 499, 371 and 463 (``make check-dropin``, the one failing
  item of ``make signoff``). Most are the position stream's outputs, whose registers the placer sets about 1,200 um
  from their pins. Taking release 3.0's places for them (attempt A) removed that path but left their Q nets 18 to
  92 fF heavier than release 3.0's, from the router's layer choice on wires of 565 to 800 um driven by 1x flops, and
  with the tree that kept the means the block drew 27.71 mW against the goal of 25.7 mW. The three attempts are
  above; the bound stays open, and the chip must time its paths to the block again with the release 3.2 models.
* The candidates were not screened on the clock-tree database as the review asked (K2): the port clock gates' final
  arrivals exist only after the routed clock stage, so each attempt was decided on its routed, repaired layout with
  its views, and the stage's estimates are recorded against the next pass's measurement (section Routed clock
  stage).
* The stage's estimate for a tap through 1x buffers missed by up to 0.115 ns; trigger channel 2's pulse gate ends
  0.042 to 0.049 ns early, near the bound.
* The 15 signal pins outside release 3.0's port path list (the two clock, two reset and two scan control pins,
  ``reg_req``, ``reg_we``, ``s_axis_tvalid``, ``m_axis_tdata[70]``, ``scan_out[6]`` and ``trig_fine[4]``, ``[7]``,
  ``[10]`` and ``[13]``, whose release 3.0 paths branch or end in logic) keep the placer's port buffer places, and
  the reset pins' buffers and loads were compared with release 3.0's only through the split's worst paths.
