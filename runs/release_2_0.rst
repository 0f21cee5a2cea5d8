Release 2.0
===========

Release 2.0 has the function of release 1.1, coast limit included, with the area recovered, and is laid out again
from RTL in a smaller outline. Release 1.1's RTL patch is folded into ``rtl/``, and ``tb/`` is the release 1.1
testbench and model, unchanged and locked. Release 2.0 is commit d91e04e.

Release run
-----------

``SIGNOFF_ARGS=--release make signoff`` ran from a clean clone of commit d91e04e in an empty build folder, with the
locked limits beside the clone, from 15:45 to 16:25 UTC (40 minutes). It ended::

   FAIL  goals        6 of 7 items passed, 0 s
           fail synth_cells: 37762 (at most 37000) [open: 37,762 cells after synthesis against 37,000, ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pct (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

The one failed item is the size goal, which stands in ``tb/pending`` and which the release bars count as a failure,
so release 2.0 is not signed off. Every other check passed, among them lock, rebuilt (the committed views), bench
(16 of 16), coverage, mutants, gatesim (24 of 24), equiv, rtl, crossings, slack (39 of 39), clocks, electrical, sdc,
exceptions, power, ir, drc, lvs and the other goals (die and routed area). The record check held the 18 main
figures within 2% of ``runs/signoff.csv``, which a ``--record`` run on the same layout had written. The project's own
items then passed: the scan shift through all eight chains (815 or 816 flops on each ``clk_core`` chain and 90 on
the ``clk_reg`` chain, 25 of 25), the four-state run after reset (3 of 3), the floorplan targets on the final layout
(19 of 19), the clock spread and the ECO with the empty change list, which added no cell and rebuilt the committed
views.

The release run's layout is that of the RTL freeze, commit bd4a895: the DEF is the same byte for byte, and the GDS
differs only in the dates of its records. The sign-off run of that layout, at the freeze, ran the kit's DRC deck with
its extra rules (862 rules, 0 markers, 53 minutes), which the release bars leave out at this size.


Where the cells were
--------------------

Release 1.1's RTL synthesized to 42,169 cells with 6,516 registers. The top-level cells (4,689, no registers) are
not glue of their own. Tracing each of them to the registers that feed it and those that it feeds shows them to be
the trigger channels' decision logic: about 2,500 are fed by one channel's registers alone and feed that channel and
the register bank, and about 1,150 more are fed by the look-ahead position as well. The compares, retire and fetch
issue reach the register bank's acknowledge through ``channel_ready``, so synthesis, which optimizes across module
borders, leaves the shared cells outside both modules. Decoding the bank writes without the ready term (which
removes release 1.0's worst path) changed the count by 44 cells, so these cells are not a copy to be removed.

Each channel's 899 registers, by purpose: configuration and control 96 (``HYSTERESIS``, ``TABLE_ADDRESS``,
``TABLE_LOW``, ``TABLE_HIGH``, enable and halves), fetch and SRAM inputs 163 (with a 64-bit write-data register and
the 64-bit capture register), the queue 150 (three waiting entries of 47 bits), the head 135 (target, both bounds,
direction, width, index), the decision flags 7, ``previous`` 48 and ``reference`` 41, the two 32-bit counts and the
block count 68, the fine-time divider 102, and the decision, divide and record stages 89, of which 32 were the
record's time stamp. Three of these hold values that exist elsewhere: ``previous`` is the look-ahead position of the
last cycle in every channel, the time stamp is the core's timestamp two cycles back, and the write data's low word is
``TABLE_LOW``. In the log, the eight FIFO places stored 64 bits of which 14 are always zero, and the SRAM write-data
register copied the FIFO place. The fine-time dividers are the largest logic: about 1,100 cells each, behind two
chained 49-bit adders on the channel's latest path, at the operand width that the specification sets.

Changes
-------

Each change is a commit of its own, with its argument and its synthesized saving (one lane, the default effort, each
on top of the ones before).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cells
     - Registers
     - Area (um2)
   * - 775a6ca
     - bank and global writes decoded without the ready term, proven equal to release 1.1 by the equivalence checker
     - 42,213 (+44)
     - 6,516
     - 1,408,102
   * - 7df327d
     - ``COAST_LIMIT`` behind the configuration clock gate
     - 42,114 (-99)
     - 6,516
     - 1,406,301
   * - 0c18694
     - record time stamp taken by the log
     - 41,023 (-1,091)
     - 6,388
     - 1,390,392
   * - 4a12c52
     - log FIFO, SRAM data and capture registers at the record's 50 bits
     - 40,701 (-322)
     - 6,248
     - 1,381,330
   * - 5b96be8
     - table write data's low word read from ``TABLE_LOW``
     - 40,716 (+15)
     - 6,120
     - 1,375,992
   * - c48fdab
     - one ``previous`` for the four channels
     - 40,053 (-663)
     - 5,976
     - 1,364,110
   * - 0584ed6
     - the front end's transfer buffer holds still in reset
     - 40,106 (+53)
     - 5,976
     - 1,364,806
   * - 8ee7dc3
     - table write data read from the register bus, with no write-data register
     - 39,953 (-153)
     - 5,848
     - 1,358,024
   * - b3d858e
     - log write data read from the FIFO place, with no write-data register
     - 39,886 (-67)
     - 5,798
     - 1,355,152
   * - d38d118
     - synthesis at the highest effort
     - 37,767 (-2,119)
     - 5,798
     - 1,337,366

The change list was reviewed before it was built (design review rows R23 to R27). The review withdrew a further
change that computed the hysteresis bounds from the head: it saved 256 registers but put a 40-bit adder on the path
from the decision to the register bank's acknowledge, about 1.1 ns on a path that release 1.0 met by 0.9 ns. It
also found that a register-port reset could let the front end load the next transfer while the core still carried
out a table write that the reset abandoned. The front end's fix closes that window in both forms of the write path.
Every change passes the locked testbench (16 of 16 bench items, 250 sets per 1000 cycles, latency 24, and all
twelve runs at two and four lanes with 22 and 21 cycles). Beside the testbench, a side-by-side simulation of the
release 1.1 and 2.0 RTL compared every output and the SRAM writes at every edge over random traffic with resets of
either domain aimed at table writes, with no difference.

Size goal
---------

The goal of at most 37,000 cells after synthesis is missed: 37,762 cells in the sign-off's count. Three attempts
were made. Removing the copies above took the count from 42,169 to 39,886 at the default effort. The highest
synthesis effort, which also builds at the lower ones and keeps the smallest netlist that meets the clock, gave
37,767. A free register policy, which lets synthesis merge and drop registers that the RTL check pairs by name, gave
37,195 at the highest effort and was not taken. What limits the count is the four fine-time dividers at the
specification's 49-bit width (about 4,400 cells) and the lane (6,400). The miss stands in the pending list.

.. list-table:: Cells / registers / area in um2 (SRAMs left out) by unit, synthesized and routed
   :header-rows: 1

   * - Unit
     - Synthesis 1.1
     - Synthesis 2.0
     - Routed 1.1
     - Routed 2.0
   * - ``u_lane[0]``
     - 7,072 / 456 / 86,753
     - 6,407 / 456 / 81,516
     - 6,884 / 456 / 92,723
     - 6,183 / 456 / 87,140
   * - ``u_unwrap``
     - 4,626 / 333 / 57,096
     - 4,488 / 333 / 55,812
     - 4,524 / 333 / 61,254
     - 4,369 / 333 / 60,004
   * - ``u_fusion``
     - 1,539 / 126 / 18,601
     - 1,567 / 126 / 19,084
     - 1,444 / 126 / 19,748
     - 1,515 / 126 / 20,505
   * - ``u_filter``
     - 2,374 / 238 / 31,700
     - 2,296 / 238 / 31,227
     - 2,270 / 238 / 34,515
     - 2,206 / 238 / 34,105
   * - ``u_lookahead``
     - 1,095 / 196 / 18,460
     - 1,157 / 244 / 20,535
     - 1,091 / 196 / 21,201
     - 1,152 / 244 / 24,079
   * - ``u_trigger[0]``
     - 3,508 / 899 / 68,832
     - 3,052 / 755 / 59,431
     - 3,598 / 899 / 82,860
     - 3,059 / 755 / 70,450
   * - ``u_trigger[1]``
     - 3,500 / 899 / 68,765
     - 3,046 / 755 / 59,232
     - 3,538 / 899 / 82,254
     - 3,096 / 755 / 70,796
   * - ``u_trigger[2]``
     - 3,508 / 899 / 68,997
     - 3,073 / 755 / 59,585
     - 3,578 / 899 / 82,668
     - 3,120 / 755 / 71,008
   * - ``u_trigger[3]``
     - 3,477 / 899 / 68,536
     - 3,047 / 755 / 59,343
     - 3,573 / 899 / 82,660
     - 3,105 / 755 / 70,967
   * - ``u_log``
     - 3,024 / 708 / 58,205
     - 1,799 / 518 / 38,010
     - 2,831 / 708 / 66,480
     - 1,868 / 518 / 45,850
   * - ``u_regs``
     - 3,383 / 628 / 56,193
     - 3,266 / 628 / 55,185
     - 3,150 / 628 / 63,861
     - 3,052 / 628 / 62,417
   * - ``u_front``
     - 104 / 88 / 4,503
     - 105 / 88 / 4,518
     - 102 / 88 / 5,777
     - 105 / 88 / 5,810
   * - ``u_input``
     - 268 / 145 / 8,275
     - 265 / 145 / 8,257
     - 251 / 145 / 10,237
     - 252 / 145 / 10,253
   * - top level, and cells that the layout adds
     - 4,689 / 0 / 41,446
     - 4,197 / 0 / 35,025
     - 14,188 / 0 / 131,236
     - 12,400 / 0 / 112,825
   * - standard cells (``u_reg_reset`` included)
     - 42,164 / 6,516 / 656,462
     - 37,762 / 5,798 / 586,856
     - 51,024 / 6,516 / 837,603
     - 45,484 / 5,798 / 746,337

Synthesis counts of release 1.1 are of its RTL at the default effort, and its routed figures of the release 1.1 ECO
layout. The routed rows count every cell but fillers, with ``scripts/unit_area.tcl``, and the last row holds the
top-level logic together with the cells that the layout adds (tree, repair, hold, tie and port buffers), since the
release 1.1 count did not part them.

Outline and floorplan
---------------------

The floorplan derives the core from the frozen netlist's area, 671,172 um2 of cells after the scan swap and
750,512 um2 of SRAM, at 52% and 1.6:1 in whole rows and sites: 4355 sites by 346 rows, a core of 2090.40 x 1307.88 um
and a die of 2110.56 x 1330.56 um (2,808,227 um2, 5.1% below release 1.1's 2,959,283 um2). The area sets the die.
The east stack needs a core of about 1,190 um: four SRAMs (765.36 um), two channels of at least 100 um, two 10 um
halos, and a band of at least 150 um plus its two 27 um register strips, where the 97 east pins need 122.5 um on two
layers. The outline, the pins and the die goal were fixed at the RTL freeze (commit bd4a895), after the last RTL
change.

Release 1.0's stack had the tables in two facing pairs, with both strips of a pair in one channel. On the release 1.1
netlist at the derived outline that arrangement left 19 to 24 tracks over the router's reserve at the channels'
mouths, and 253 on a trial core at 57.8%, where the nets of the four table strips shared the 10 um die margin at the
SRAMs' east ends. The new stack keeps tables 1 and 2 facing the band, so their strips lie in it, and gives tables 0
and 3 channels of their own (106.28 um), backed by a 10 um halo on the next SRAM. The tables stand 20 um west of the
core's east edge, with a corridor that takes no cells, and the rows are cut 25 um short of each SRAM's west end, where
the channel nets of tables 0 and 3 turn toward the band: about 140 nets a channel against some 20 Metal2 and Metal4
tracks in a 7.2 um column. On the netlist of the last two RTL changes, an end halo of 10 um left 118 tracks over the
reserve, 25 um left 11 and 40 um left 17. Keeping trigger channels 0 and 3 inside their own channels and the rows
west of them took the band's traffic away but jammed the rows beside tables 1 and 2, and global routing failed
(31,149 tracks over, 13,231 edges short), so that was dropped.

Global routing of the release layout leaves 63 tracks over the router's reserve on 52 gcell edges, at the band's
west end where the channel logic meets the register bank's and the look-ahead's nets, with every edge still holding
free tracks, and detailed routing ends with no violation. The overflow against the reserve moved between 11 and 118
tracks with small changes of the netlist or the halos, so it is noise of the placement more than a shortage of
tracks, but it is not zero, and it stays an open item.

.. image:: ../doc/images/pct_placed.png
   :alt: placed layout of release 2.0, SRAMs in green

.. image:: ../doc/images/pct_routed.png
   :alt: routed layout of release 2.0, SRAMs in green



Timing, power and the ECO flow
------------------------------

Sign-off timing of the release layout (``--record`` run, figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Setup slack, func, slow
     - +0.597 ns
     - +0.133 ns
   * - Setup slack, shift, slow
     - +0.597 ns
     - +0.750 ns
   * - Hold slack, func and shift, fast
     - +0.062 ns
     - +0.081 ns
   * - ``filter_update`` setup, slow and fast
     - +1.014 and +3.036 ns (ECO stage's report)
     - +1.223 and +5.333 ns
   * - Port skew
     - 0.059 ns
     - 0.082 ns
   * - Clock slew at the typical corner
     - 138 ps
     - 66 ps
   * - Largest ``clk_core`` flop slew, slow and fast (clock report)
     -
     - 110 and 50 ps
   * - ``clk_core`` spread over the flops, slow and fast (clock report)
     - 0.229 ns (slow)
     - 0.196 and 0.074 ns
   * - ``clk_reg`` pin capacitance (Liberty, slow, typical, fast)
     - 5.4, 5.5, 5.6 fF
     - 5.4, 5.5, 5.6 fF
   * - Power on the workload, typical corner
     - 25.02 mW
     - 22.85 mW (4.71 mW in the clock trees)
   * - Static IR drop, VDD and VSS
     - 0.033% and 0.033%
     - 0.038% and 0.033%
   * - Routed standard cells (fillers left out)
     - 837,603 um2
     - 746,337 um2 (-10.9%)

The worst setup path runs from ``u_trigger[2].u_unit.head_target[30]`` through the compare, the retire decision and
the miss decision to the enable of the channel's miss-count clock gate. The next ones end at the divisor's clock gate
(+0.281 ns), the register bank's read-data gate (+0.390 ns, the path that review row R25 keeps) and the channel's SRAM
read enable (+0.394 ns). The highest synthesis effort meets the clock by its estimate with little to spare, which is
where the margin of release 1.1 went. The layout's own report gave +0.464 ns on the same path group. The worst hold
path is at the fast corner, +0.081 ns.

The ``clk_reg`` pin drives only the buffer that the clock script places next to it. On the release layout an ECO
with the empty change list (``make check-eco-views``, run by ``make signoff``) added no cell, removed none, rerouted
no net, left the pin at 4.9 to 5.8 fF, and rebuilt views equal to the committed ones:

::

   cells added 0
   cells removed 0, all fillers (0 fillers placed in the gaps left)
   base cells moved 0
   nets rerouted 0: 0 new, 0 base nets whose pins changed, 0 base nets that the router moved
   clk_reg pin load before 4.9 to 5.8 fF, after 4.9 to 5.8 fF



Left out or estimated
---------------------

- The synthesized count misses its goal (37,762 against 37,000) and stands in ``tb/pending``, so the verdict of the
  release run is open, not a pass.
- Global routing leaves 63 tracks over the router's reserve, with none short of tracks.
- The ``clk_core`` pin presents 23 to 25 fF in the Liberty models, because its root buffer stands about 180 um from
  the pin. The clock script buffers only the ``clk_reg`` pin.
- The slow Liberty model gives ``clk_core`` a minimum period of 8.35 ns, above the period, while the sign-off timing
  meets setup by 0.133 ns. The difference was not traced.
- The power and the IR drop rest on the SRAM's Liberty power (0.04 mW for five macros) and are estimates, and glitch
  power is left out.
- In the RTL check 92 of 18,949 compare points, the products of the lane's correction and the filter's innovation
  among them, rest on 20,000 random cycles and not on a proof.
- The release bars leave the kit's extra DRC rules out. All 862 rules passed in the sign-off run of the same layout
  at commit bd4a895 (53 minutes of DRC). The release run rebuilt that layout: the same DEF byte for byte, and a GDS
  whose records differ only in their dates. Density was not checked, and the SRAMs are black boxes in DRC and LVS.
- The side-by-side simulations of release 1.1 and 2.0 used random traffic of their own and are not committed. The
  locked testbench is the test of record.

