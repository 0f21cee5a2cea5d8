Release 2.2
===========

Release 2.2 changes the reset value of ``COAST_LIMIT`` from 0 to 0x1000, holds ``STATUS.COAST`` off after a core
reset until the first sample set with a head in its window, and reads revision 0x03 in ``ID``. It is made as a
metal-only change on the routed release 2.1 database, with seven of the spare cells that release 2.1 placed, and
changes 8 of the metal and via masks and no base layer. ``rtl/`` and ``tb/`` stay as in release 2.1, whose layout
``make`` still builds. The RTL and testbench of release 2.2 are the patches ``eco/rtl.patch`` and ``eco/tb.patch``,
which ``make`` applies to copies in ``build/eco/src``. Release 2.2 is commit 51ea11a.

Release runs
------------

``SIGNOFF_ARGS=--release make signoff`` ran from a clean clone of commit 51ea11a in an empty build folder, with the
locked limits beside the clone, from 22:51 to 00:03 UTC (71 minutes). It rebuilt the release 2.1 layout, ran the ECO
on it, synthesized the patched RTL, and signed off both configurations, the release 2.1 base beside the rest::

   SIGNOFF PASS pct_eco: 32 passed; not applicable: levels, faults

   FAIL  goals        6 of 7 items passed, 0 s
           fail synth_cells: 37762 (at most 37000) [open: 37,762 cells after synthesis against 37,000, ...]
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL pct (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

   failed: signoff
   16 passed, 1 failed

Release 2.2 (``pct_eco``) is signed off: every check passed with the release bars, among them frozen (10 of 10),
equiv, rtl, bench (16 of 16), coverage (99.73% of lines, 99.05% of branches), mutants (30 of 30, 20 of 20 in control
logic), gatesim (24 of 24), drc (590 rules), lvs, slack (39 of 39), electrical (19 of 19), the four goals of the
metal-only change and the record. The release 2.1 base keeps its verdict: the one failed item is the size goal, which
stands in ``tb/pending``, so release 2.1 is still not signed off, and the one failed item of ``make signoff`` is that
sign-off. The project's own items passed for both layouts: scan shift through all eight chains, the four-state run
after reset, the floorplan targets (5,822 scan flops), the clock spread and the Liberty models against the sign-off
timing (16 of 16, the model's minimum period within 0.2 ps and every port within 3.3 ps on both layouts). The layer
comparison passed (below), and the ECO with the empty change list rerouted no net and rebuilt the committed views.

Both DEF files of the release run equal those of the ``--record`` runs on commit 437bf2b, byte for byte, and the ECO's
equals the one that the kit's DRC deck with its extra rules judged in a run of its own: 862 rules, 0 markers, 64
minutes. ``.ci/run`` passed with an empty home folder on a clean clone of commit 51ea11a in 13 minutes, beside the
release run, and on a clean clone of commit 1b3842a, which adds the documents, in 11 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup slack, func and shift, slow
     - +0.348 and +0.947 ns
     - +0.348 and +0.947 ns
   * - Hold slack, fast
     - +0.086 ns
     - +0.086 ns
   * - Power on the workload (sign-off, with the SRAM bound)
     - 25.023 mW
     - 25.024 mW
   * - Static IR drop, VDD and VSS
     - 0.044% and 0.028%
     - 0.044% and 0.028%
   * - Wire length and vias
     - 3,017,894 um, 369,191
     - 3,019,435 um, 369,247
   * - Cells placed, routed cell area
     - 45,062, 751,494 um2
     - 45,062, 751,494 um2
   * - Cells after synthesis
     - 37,762
     - 37,817 (the patched RTL)

The change
----------

The specification (section Coast limit) and the interface description (sections Register map, Coast limit and
Resets) give the rules. In the RTL patch, ``coast_limit`` resets to ``16'h1000``, ``BLOCK_ID`` ends in ``03``, and a
flag ``coast_open``, cleared by ``core_srst`` and set by ``set_in_window``, is ANDed into ``coast_reached``. The flag
is set at the edge at which the count is cleared for the first set with a head in its window (edge 14 of that set
with one lane), so ``COAST`` can be set from the next edge on, and from then on every rule of release 2.1 holds.

ECO stage
---------

The ECO stage (``eco/eco.tcl``) reads the release 2.1 final database and its SPEF, runs a change list, and routes
again only the nets whose pins the change list moved. The router moves routed neighbours to make way for a new pin
access even when they are held, so every other signal net is fixed for the detailed route. Antenna faults may only be
bridged (``-bridge_antennas``), and no repair runs. After the route the stage compares every cell's master, place,
orientation and status with the base and stops, writing nothing, on any difference. ``make test-eco-metal-only``
shows it stopping on a change list that moves ``spare_11_buf`` by one site::

   Error: eco.tcl, 105 ECO: the change is not metal-only: spare_11_buf moved, resized or unplaced

The change list ``eco/coast_default.tcl`` takes its spares by name and finds every net it breaks into from register
names. ``core_srst`` is followed through its buffer tree to the copy nearest each spare with room for a load. The
complement of ``set_in_window``, ``coast_reached`` at the ``STATUS`` bit 3 data gate and the read select of ``ID``
are found by what they compute: registers drive random values in 512 states, the gates are evaluated from their
Liberty functions, and a net (or the product of two inputs of one gate) must match the RTL expression in every
state. The equivalence checks of the sign-off then prove the result.

.. list-table:: Spares taken
   :header-rows: 1

   * - Spare
     - Role
   * - ``spare_10_mux2``
     - ``COAST_LIMIT`` bit 12 forced high while ``core_srst`` is asserted
   * - ``spare_11_flop``
     - the coast flag, on its clock leaf, tied reset and scan link of release 2.1
   * - ``spare_11_inv``
     - complement of the flag
   * - ``spare_11_aoi21``
     - flag data, cleared by ``core_srst`` and set by a set in window
   * - ``spare_11_mux2``
     - complement of ``coast_reached``, held high while the flag is clear
   * - ``spare_11_nand2``
     - complement of the ``ID`` read select, the product of two decode nets
   * - ``spare_23_mux2``
     - the read-data term of bit 0 with the most setup slack (3.22 ns), forced low on a read of ``ID``

The stage's record (``build/eco/reports/eco_record.txt``) gives every pin that changed, from its old net to its new
one. ``u_regs._2495_`` is the old data net of ``COAST_LIMIT`` bit 12, ``_06555_`` and ``net5372`` are copies of
``core_srst``, ``u_regs._2350_`` is the complement of ``set_in_window``, ``u_regs._2422_`` the complement of
``coast_reached``, ``net3578`` and ``u_regs._0369_`` the two decode nets of the ``ID`` select, and ``u_regs._0314_``
the term of read data bit 0 that the NAND ``u_regs._2937_`` takes on its D pin::

   connections changed 24
     spare_10_mux2                            A0       spare_10_low_1                       -> u_regs._2495_
     spare_10_mux2                            A1       spare_10_low_1                       -> spare_10_high_0
     spare_10_mux2                            S        spare_10_low_1                       -> _06555_
     spare_10_mux2                            X        open                                 -> eco_coast_limit_reset
     u_regs.coast_limit[12]$_SDFFE_PP0P_      D        u_regs._2495_                        -> eco_coast_limit_reset
     spare_11_inv                             A        spare_11_high_0                      -> spare_11_flop_scan_q
     spare_11_inv                             Y        open                                 -> eco_coast_closed
     spare_11_aoi21                           A1       spare_11_low_0                       -> eco_coast_closed
     spare_11_aoi21                           A2       spare_11_low_0                       -> u_regs._2350_
     spare_11_aoi21                           B1       spare_11_low_0                       -> net5372
     spare_11_aoi21                           Y        open                                 -> eco_coast_open_next
     spare_11_flop                            D        spare_11_low_1                       -> eco_coast_open_next
     spare_11_mux2                            A0       spare_11_low_1                       -> spare_11_high_0
     spare_11_mux2                            A1       spare_11_low_1                       -> u_regs._2422_
     spare_11_mux2                            S        spare_11_low_1                       -> spare_11_flop_scan_q
     spare_11_mux2                            X        open                                 -> eco_coast_reached_gated
     u_regs._5045_                            A2       u_regs._2422_                        -> eco_coast_reached_gated
     spare_11_nand2                           A        spare_11_low_0                       -> net3578
     spare_11_nand2                           B        spare_11_low_0                       -> u_regs._0369_
     spare_11_nand2                           Y        open                                 -> eco_revision_select_n
     spare_23_mux2                            S        spare_23_low_1                       -> eco_revision_select_n
     spare_23_mux2                            A1       spare_23_low_1                       -> u_regs._0314_
     spare_23_mux2                            X        open                                 -> eco_revision_term
     u_regs._2937_                            D        u_regs._0314_                        -> eco_revision_term

``COAST_LIMIT`` keeps its flop, its loads and its scan link, and the configuration clock gate that ``core_srst``
already enables now loads a 1 into bit 12. Read data bit 0 is the NAND of four terms, so forcing one term low sets
the bit on a read of address 0, where every other source of bit 0 is 0.

The change list went through three forms before this one, judged on the stage's own extracted timing and on a
sign-off run:

- With neighbours only held, the router moved two untouched nets (``net7015``, ``u_regs._1245_``) beside
  ``spare_12``. Fixing the other nets instead showed why: ``spare_12_mux2`` X and ``spare_12_inv`` Y lie under those
  nets' wires and have no access point (``DRT-0073``). Those two spares are unusable without moving a neighbour.
- With the ``ID`` bit made at the read-data flop's D pin by an AOI and an inverter of ``spare_10``, the NAND that
  drives the bit had to drive 400 um of wire, and the read path from ``u_front.front_address[5]`` missed its
  8.333 ns bound by 0.068 ns.
- Forcing the term with the most slack low instead leaves the critical terms of the read mux as they were, but the
  select NAND took ``net3577``, which already drove 8 loads, and the sign-off's electrical check failed the fanout
  limit at every corner and mode (9 against 8). The change list now takes only decode nets with room for a load
  (``net3578``, the other inverter copy of the same decode), and the stage stops on any touched net over the limit:
  with that form it now ends ``ECO: net3577 drives 9 loads, over the fanout limit of 8``.

The stage took 21 s, of which the detailed route 3.6 s. It rerouted 21 nets: the 6 new nets, the 7 old nets that
gained or lost a pin, 2 ``core_srst`` copies, and 6 tie nets. A comparison of the two DEF files found every other net,
every component, the pins and the special nets unchanged, and the sign-off's frozen check counts the same 21
(``nets_rerouted``). ``runs/spare_cells_release_2_2.txt`` is the spare list after the change, written by the stage:
7 taken and 209 free spare gates and flops.

.. image:: ../doc/images/pct_eco_2_2.png
   :alt: release 2.2 layout with the seven spare cells that the ECO took marked in blue

Masks
-----

``make compare-eco-gds`` compares the release 2.1 and release 2.2 GDS files layer by layer, each layer as the merged
geometry of the whole macro, cells included (``scripts/compare_gds_layers.py``)::

   changed  Metal2.drawing       10/0    back-end  (565.815,518.975;790.185,840.985)
   changed  Via1.drawing         19/0    back-end  (586.465,538.765;764.790,828.755)
   changed  Via2.drawing         29/0    back-end  (565.825,519.025;790.175,840.935)
   changed  Metal3.drawing       30/0    back-end  (565.775,519.015;790.225,891.765)
   changed  Via3.drawing         49/0    back-end  (567.745,519.025;789.695,891.755)
   changed  Metal4.drawing       50/0    back-end  (567.740,518.975;789.705,890.965)
   changed  Via4.drawing         66/0    back-end  (585.985,643.345;789.695,890.915)
   changed  Metal5.drawing       67/0    back-end  (585.935,643.340;789.745,890.920)
   summary 8 mask layers changed (0 base, 8 back-end), 0 label layers changed, 0 unknown layers
   PASS no base layer changed

The chip must change 8 masks: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Metal1, Cont, TopVia1,
TopMetal1, TopVia2 and TopMetal2 and every base layer are unchanged. ``make test-compare-gds`` shows the comparison
failing on a copy of the release 2.1 GDS with one ``sg13g2_inv_1`` moved by one site (0.48 um)::

   case moved: sg13g2_inv_1 at (1327.680, 661.500) moved by 0.48 um in x
   changed  Activ.drawing        1/0     base      (1327.990,662.090;1329.280,664.695)
   changed  GatPoly.drawing      5/0     base      (1327.990,661.910;1328.940,664.875)
   changed  Cont.drawing         6/0     base      (1328.060,662.160;1329.210,664.625)
   changed  Metal1.drawing       8/0     back-end  (1327.990,661.720;1329.245,665.060)
   changed  Metal1.pin           8/2     back-end  (1327.990,662.110;1329.245,664.675)
   changed  pSD.drawing          14/0    base      (1327.750,663.260;1328.090,665.100)
   summary 6 mask layers changed (4 base, 2 back-end), 1 label layers changed, 0 unknown layers
   FAIL base layers changed: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, pSD.drawing 14/0

and passing on an unchanged copy (``summary 0 mask layers changed``). A comparison of the macro takes 2.5 to 5.5
minutes on one core.

Timing of the changed paths
---------------------------

``make eco-paths`` gives the worst setup and hold slack through each rerouted net on both layouts, at both corners
in both modes, from the layout tool's timing on each layout's extracted SPEF. The nets that carry a path (in ns,
func mode; tie nets carry none):

.. list-table::
   :header-rows: 1

   * - Net
     - Setup, slow, before and after
     - Hold, fast, before and after
   * - ``_06555_``
     - 3.974, 3.904
     - 0.577, 0.600
   * - ``eco_coast_closed``
     - new, 7.021
     - new, 0.286
   * - ``eco_coast_limit_reset``
     - new, 2.172
     - new, 0.561
   * - ``eco_coast_open_next``
     - new, 6.013
     - new, 0.286
   * - ``eco_coast_reached_gated``
     - new, 0.706
     - new, 0.338
   * - ``eco_revision_select_n``
     - new, 3.889
     - new, none
   * - ``eco_revision_term``
     - new, 2.654
     - new, 0.605
   * - ``net3578``
     - 4.463, 3.964
     - none, none
   * - ``net5372``
     - 6.060, 6.013
     - 0.537, 0.545
   * - ``spare_11_flop_scan_q``
     - 7.329, 6.788
     - 0.147, 0.162
   * - ``u_regs._0314_``
     - 3.224, 2.654
     - 0.401, 0.605
   * - ``u_regs._0369_``
     - 2.358, 2.212
     - none, none
   * - ``u_regs._2350_``
     - 3.286, 2.946
     - 0.366, 0.359
   * - ``u_regs._2422_``
     - 0.982, 0.706
     - 0.372, 0.469
   * - ``u_regs._2495_``
     - 2.932, 2.172
     - 0.306, 0.561

The worst change is on ``coast_reached`` into ``STATUS`` bit 3, 0.982 to 0.706 ns of setup at the slow corner,
through the added mux. Hold rises on most nets and falls by at most 0.007 ns (``u_regs._2350_``), and the smallest
hold through a changed net is 0.162 ns, from the flag to the next flop of its scan chain. In shift mode the paths
within ``clk_core`` have the 40 ns shift period, so their setup is 32 ns and more, the paths from the register port
(``COAST_LIMIT`` bit 12 and the read data, under the crossing bound) keep 2.2 to 4.0 ns, and hold is the same as in
func mode within 0.002 ns. ``build/eco/reports/eco_paths.txt`` holds every net at both corners in both modes.

Testbench
---------

The twelve runs stay, because twelve is the most that the sign-off's bench takes, and the new cases are folded into
them. The watchdog of ``early_sets`` is 500 us, and that of ``core_reset`` and ``reg_reset`` 400 us.

- ``limit_across_config_writes`` (``early_sets`` after power-up, ``core_reset`` after a core reset) reads
  ``COAST_LIMIT`` as 0x1000, then writes and reads back ``FILTER``, ``AMP_MIN`` and ``AMP_MAX``, which share its
  clock gate, and reads 0x1000 after each (review row H1).
- ``late_stream_after_reset`` (``core_reset``) sends no set for 6,000 edges after a core reset: ``COAST`` stays 0,
  the stream then starts, all four entries of channel 0 fire and the limit still reads 0x1000.
- ``gate_against_first_set`` (``core_reset``) writes a limit of 1 while the flag is clear, and reads ``STATUS`` at
  edge ``s + 11 + D`` of the first set (``COAST`` 0) and one edge later (``COAST`` 1).
- ``gate_across_reg_reset`` (``reg_reset``) resets the register port twice in mid-stream with every head out since a
  core reset, reads in the first cycle after each reset (0x1000, then a written limit of 40) and sees no ``COAST`` past
  5,000 edges. With the heads back, a third reset leaves the flag set: ``COAST`` is 0 sixty edges before
  ``s + 10 + D + 4096`` and 1 one edge after it.
- ``run_default_limit`` (``early_sets``) keeps the default limit (review row H2): a timed read sees ``COAST`` 0 at
  edge ``s + 10 + D + 4096`` and 1 at the next. With two sets 4,097 edges apart after the first, channel 0, decided
  at edge e, fires and channel 1, decided at e + 1, fires nothing and counts a miss with no record, and ``COAST`` is
  1. With 4,096 edges, both fire and ``COAST`` stays 0.
- Every run reads ``ID`` as 0x50435403 at bring-up.

Cases whose expectations changed with the specification: ``ID`` (0x50435402 to 0x50435403, every run);
``early_sets`` reads the reset value of ``COAST_LIMIT`` as 0x1000 and writes it back after its mask check;
``core_reset`` reads 0x1000 in the first access after a core reset, and its outage with every head out since the
reset now expects ``COAST`` 0, where release 2.1 expected it set 200 edges after the reset. The reference model
resets the limit to 0x1000, reads revision 0x03 and has the flag.

The two same-time-step orderings listed in release 2.1 are gone. ``command`` no longer restores the stream's mode
at the falling edge at which the sample driver reads it: it hands the mode back through the driver's plan 1 ns after
the eleventh falling edge, and the driver applies it at the twelfth. The cycle count is incremented in the clock
process just before ``clk_core`` rises, so ``align_to_sets`` reads the count of the edge that woke it. A probe that
forced the stimulus to run first at each falling edge found about 180 more writes per lane count made in the same
time step as the monitor, and ``failed_heads`` then failed at four lanes (``only 19 beats coasted with all heads
out``). The monitor and stimulus block now runs 100 fs after each falling edge, where no ``clk_reg`` edge falls. All
36 runs print the same lines before and after these fixes.

Each new check was seen to fail on an RTL copy with its rule broken (all twelve runs at one lane, the failing ones
at two and four):

.. list-table::
   :header-rows: 1

   * - Copy
     - Change in ``pct_regs.sv``
     - Failing runs and first message of a new check
   * - reset value left 0
     - ``coast_limit <= 16'h0000``
     - ``early_sets``, ``core_reset``, ``reg_reset``: ``COAST_LIMIT reset value (0x002c) reads 0x00000000,
       expected 0x00001000``
   * - gate missing
     - ``coast_open &&`` taken out of ``coast_reached``
     - ``core_reset``, ``reg_reset``: ``STATUS.COAST is 1 in an outage with no head in its window since a core
       reset``
   * - gate that never opens
     - ``coast_open <= 1'b0`` where it is set
     - ``core_reset``, ``reg_reset``, ``early_sets``, ``failed_heads``: ``STATUS.COAST is 0 in an outage longer than
       the limit``
   * - old revision
     - ``BLOCK_ID`` ending in ``02``
     - all twelve: ``ID (0x0000) reads 0x50435402, expected 0x50435403``
   * - gate one edge late
     - ``coast_reached`` takes the flag through one more flop
     - ``core_reset``: ``STATUS.COAST is 0 in a read at offset 1 from edge s + 11 + D of the first set after a reset``
   * - limit written by a ``FILTER`` write
     - ``COAST_LIMIT`` also loaded on a write of 0x04
     - ``early_sets``, ``core_reset``, ``failed_heads``: ``COAST_LIMIT after a write of FILTER after the power-up reset
       (0x002c) reads 0x00000905, expected 0x00001000``
   * - limit early by one
     - ``coast_next + 16'd1 >= coast_limit``
     - ``early_sets``: ``STATUS.COAST is 1 with the default limit and two sets 4096 edges apart``

In each copy the reference model's comparison of the register read data fails first, and the message above is the
first of the new checks. No copy opens the flag one edge early, because the register bank has no earlier signal to
build one from. The limit of 1 written before the first set and the read at offset 0 would show it.

All twelve runs pass at one, two and four lanes in the simulator: 250 sets per 1000 cycles at one lane, trigger
latency 24, 22 and 21 cycles, spread 0, as in release 2.1.

On the patched sources the sign-off's bench passes 16 of 16 items in Verilator, its coverage is 99.73% of lines and
99.05% of branches (release 2.1: 99.73 and 99.04%), its mutants are 30 of 30 caught and 20 of 20 in control logic,
and its gatesim runs all twelve runs on the synthesized and the ECO netlists (24 of 24).

Equivalence
-----------

The sign-off's equiv check proves the ECO netlist equal to the synthesis of the patched RTL, register by register,
with the spare flop standing for ``u_regs.coast_open`` and no entry in the configuration for it, and its rtl check
compares the ECO netlist with the patched RTL: 7 of 7 items, of which 78 of 18,952 compare points rest on 20,000
random cycles and the rest are proved. The frozen check holds the release 2.1 database's ports, pins, pin order,
outline, clock tree, base layers (every cell, filler and tie in its place) and the TopVia1 to TopMetal2 layers (10 of
10) and counts 0 cells added, removed, resized or moved and 21 nets rerouted. The patched RTL was synthesized with the
operator choices of the release 2.1 synthesis, which was first run again and gave the release 2.1 netlist byte for
byte: 37,817 cells against 37,762.

The frozen check counts each new Via1 via as a change of Metal1, so Metal1 cannot be held there (14 changes on a
trial run with Metal1 held), although the GDS comparison finds every Metal1 shape unchanged, the vias' Metal1 lying
inside the cells' pins.

The equivalence tool's own run of the ECO netlist against the patched RTL (``make eco-equivalence``) ended
``INCONCLUSIVE (exit 2): budget-exhausted 17 compare points are not decided`` after its 20 minutes, with 23 points on
registers that it could not pair, the coast flag among them. The same run of the routed release 2.1 netlist against
its own RTL ended the same way on the same 17 points of one wide datapath register, so the cause is the routed
netlist's restructured logic and not the ECO. The item is not part of ``make signoff``, and the ECO rests on the
sign-off's proofs.

Left out or estimated
---------------------

- The release 2.1 base still misses its size goal (37,762 cells against 37,000), and its global route leaves 27
  tracks over the reserve at the band's west mouth. Both need a new base layout, as do the layout steps' Liberty
  revision (0.1.4, against the 0.1.3 that the sign-off and the views read), spares in the ``clk_reg`` domain and for
  the top-level decision logic.
- Two spare outputs (``spare_12_mux2`` X and ``spare_12_inv`` Y) lie under routed neighbours and cannot be used
  without moving a neighbour, which a metal-only change of this kind does not do.
- The equivalence tool's proof of the routed netlist does not close in its budget (section Equivalence).
- The ECO's timing table comes from the layout tool's timing on each layout's own extraction, not from the sign-off,
  whose worst paths did not change.
- No copy of the RTL opens the flag one edge early, as the register bank has no earlier signal to build one from.
- Poppy and Verilator differ on a few printed, unchecked values of the noisy head samples, as in release 2.1, which
  now include the count of pulses from corrections in ``early_sets`` (20 and 19).
- Density was not checked, and the SRAMs are black boxes in DRC and LVS. The SRAM power stays an estimate.
