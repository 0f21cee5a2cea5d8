Release 1.1
===========

Release 1.1 adds the coast limit of the specification (section Coast limit) to release 1.0. It is made as an ECO on
the routed release 1.0 database: ``rtl/``, ``tb/``, the constraints and the layout scripts are those of release
1.0, the RTL and testbench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, and ``eco/eco.tcl``
applies the change list ``eco/changes.tcl`` to the database that make rebuilds from them. Release 1.1 is commit
94f3d8c.

Release run
-----------

``SIGNOFF_ARGS=--release make signoff`` ran from a clean clone of commit 94f3d8c in an empty build folder, with
the locked limits beside the clone. It rebuilt release 1.0 to GDS and views, applied the ECO, and signed off both
configurations. It started at 09:46 and ended at 10:50 UTC, 63 minutes
in all, and the two verdict lines were::

   SIGNOFF PASS pct: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS pct_eco: 32 passed; not applicable: levels, faults

followed by ``12 passed, 0 failed`` for the project's own items: both layout builds, both verdicts, and on each
layout the scan shift through all eight chains, the four-state run after reset, the floorplan targets (19 items)
and the clock spread. The make command exited 0. In both configurations the record check held all 20 items equal
to ``runs/signoff.csv`` and the committed views were rebuilt equal. DRC ran the kit's deck without its extra rules
(590 rules) with no marker, and LVS was clean (162,806 instances, 51,523 nets and 317 ports compared).

The ECO configuration's figures in ``runs/signoff.csv`` were written by a ``--record`` run of
``signoff/pct_eco.toml`` on the same layout at commit 786c0ca, with every check but DRC and LVS: 29 checks passed,
the goals among them, and the record check wrote 18 figures.

Release 1.0 rebuilt
-------------------

The release 1.0 database that the ECO edits is rebuilt by make from the release 1.0 sources. Its sign-off in this
session (``make signoff`` at commit d5e43b4, working tree, with the kit's extra DRC rules) ended ``SIGNOFF PASS pct:
31 passed`` in 74 minutes, and its record check held all 18 main figures equal to the release 1.0 record: setup
+0.903 ns, hold +0.103 ns, 41,979 cells, 2,993,550 um of wire and 24.65 mW, as in the record "Release 1.0". The
repeat of the release 1.0 synthesis in the ECO's synthesis step gave the release 1.0 netlist byte for byte.

The ECO
-------

The change list finds every register that it reads or changes by its RTL name, and every other object through
those registers, and each group names the lines of the patched RTL that it builds. It adds the 16-bit limit
register with its load multiplexers, the saturating count with a carry that ripples only inside groups of four
bits, a compare that builds the high byte for both results of the low byte, the decode of addresses 0x00, 0x14 and
0x2C, the set and clear of ``STATUS`` bit 3 on the release 1.0 register that held it at 0, and the read of
``COAST_LIMIT`` and of the new ``ID`` revision in front of the ``core_rdata`` registers. In each channel it gates the
decision gate, found behind the buffers and inverters on the D input of ``decided_missed``, and the D input of
``decided_record`` with ``STATUS.COAST``. The change list's own cells number 213.

The ECO stage fixes every release 1.0 instance, runs the change list, places each new cell on the free sites under
fillers nearest its driver and loads (a gate in front of a register beside that register), and removes only those
fillers. Each new flop is a scan flop, clocked from the nearest ungated ``clk_core`` leaf with room under the
fanout limit of 8, and joins the nearest link of a ``clk_core`` chain, never behind a synchronizer's first stage. A
buffer at the ``clk_reg`` pin now drives the wire to the root of its tree. Repair then sizes and buffers only the
new cells and the nets that they drive, and the router routes the new and changed nets incrementally, fills the
gaps and checks antennas.

.. list-table:: Cells and nets that changed (ECO record and sign-off's frozen check)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 248: 213 of the change list, 32 of them scan flops, the ``clk_reg`` buffer, 20 tie cells for the new
       flops' reset pins and 14 buffers of repair and of the fanout split
   * - Cells removed, moved, resized
     - 0, 0, 0 (509 fillers removed where new cells went, 348 put back in the gaps left)
   * - Nets rerouted
     - 500: 248 new, 134 release 1.0 nets whose pins changed, 118 release 1.0 nets that the router moved
   * - Scan chains
     - chains 4, 5 and 6 grow to 926, 924 and 923 flops, the others are unchanged
   * - Wire and vias
     - 3,039,061 um and 401,696, against 2,993,550 um and 398,400
   * - ``clk_reg`` pin load
     - 43.3 to 45.0 fF before, 4.9 to 5.8 fF after (the layout's extraction)

The cells cluster around the register unit at the centre of the north half, with the eight channel gates in the
east band:

.. image:: ../doc/images/pct_eco.png
   :alt: layout of release 1.1 with the cells that the ECO added marked in blue

Timing
------

.. list-table:: Worst paths at sign-off, slow corner for setup and fast corner for hold
   :header-rows: 1

   * - Check
     - Release 1.0 (rebuilt)
     - Release 1.1
   * - Setup, func
     - +0.903 ns, ``u_trigger[1].u_unit.previous[11]`` to the clock gate of ``u_regs.head_bank[0]``
     - +0.597 ns, ``u_front.front_address[4]`` to ``u_regs.core_rdata[2]``, through the new read gate
   * - Setup, shift
     - +1.015 ns
     - +0.597 ns, the same path
   * - Hold, func and shift
     - +0.103 ns, ``reg_wdata[19]`` to ``u_front.front_wdata[19]``
     - +0.062 ns, ``u_log.place[7].entry[16]`` to the scan input of ``u_regs.coast_limit[3]``, a new chain link
   * - Clock slew, typical corner
     - 68 ps
     - 138 ps at ``u_regs.coast_limit[3]``, whose leaf took new flops (limit 150 ps)
   * - Port skew
     - 0.052 ns
     - 0.059 ns

The worst setup path of release 1.1 is a register-port crossing, bounded to one ``clk_core`` period, from the front
end's address register through the release 1.0 read multiplexer to ``core_rdata``. It lost 0.8 ns to the new AND-OR
gate in front of ``core_rdata``, to three more loads on the address register and to a few release 1.0 wires of that
path that the router moved. The new logic's own worst path runs from ``u_regs.coast_count[2]`` through the carry,
the compare and the set logic to ``u_regs.status[3]``, with +0.706 ns in the layout's timing report on the
sign-off parasitics. The gate that stops channel 2 lies on its decision path, whose worst endpoint, the clock gate
of ``MISS_COUNT``, keeps +0.663 ns in the layout's report on its own parasitics.

The change list took four ECO runs to reach this, judged on the ECO stage's own extracted timing at the slow
corner. In the first, each new gate was placed at the mean of all its pins, so the AND-OR gates in front of
``core_rdata`` went about 250 um from their registers, and the read crossing kept +0.090 ns. Placing every gate that
is inserted in front of a register beside that register gave +0.349 ns, with the count's 15-stage carry chain and
16-stage compare into ``STATUS`` bit 3 now worst. Splitting the compare into two bytes alone gave +0.087 ns, since the
carry still rippled through 14 stages into the high bits, whose sums drove loads spread over 80 fF. A carry that ripples only inside groups of four bits, with the carry
into each group from the groups below, gave +0.663 ns with 248 cells added, which is the released change list.

Function and proof
------------------

The ECO configuration's design description names the patched RTL, model and testbench, so that bench, gate-level
simulation, coverage, mutants and the RTL check all judge release 1.1. All twelve runs pass on the RTL, on the
synthesized netlist and on the final netlist, and also at two and four lanes (``make eco-bench-lanes``). The
trigger latency stays at 24 cycles with spread 0 and the throughput at 250 sets per 1000 cycles. Coverage is 99.47%
of lines and 98.41% of branches, and the saturation of the count at 0xFFFF is one of the lines not reached. The
mutants are 28 of 30 and 20 of 20, with the same two survivors as release 1.0.

Each coast case was shown to fail on a copy of the patched RTL with its rule broken, at one lane. The copies lie
outside the project and were made for this record only.

.. list-table:: Coast cases against RTL copies with a rule broken
   :header-rows: 1

   * - Rule broken in the copy
     - Run that fails
     - First failing check
   * - ``COAST`` set from the registered count, one edge late
     - ``failed_heads``, ``early_sets``
     - ``channel 1 fired 1 times, expected 0``
   * - ``>`` in place of ``>=``
     - ``failed_heads``, ``early_sets``
     - ``channel 1 fired 1 times, expected 0``
   * - ``COAST`` set one count early
     - ``failed_heads``
     - ``channel 0 fired 0 times, expected 2``
   * - a limit of 0 not treated as no limit
     - every run
     - ``STATUS is 0x00000008 with every head in its window``
   * - the count cleared by every set, in or out of the window
     - every run
     - ``STATUS is 0x00000f02 once the outage has reached the limit, expected 0x00000f0a``
   * - the count cleared without a set (stream stopped)
     - every run at one lane
     - ``STATUS is 0x00000000 after the stream stopped for longer than the limit``
   * - the record of a stopped decision kept
     - ``failed_heads``, ``early_sets``
     - ``MISS_COUNT of channel 0 is 2, the log holds 4 misses``
   * - a stopped hit not counted as missed
     - ``failed_heads``, ``early_sets``
     - ``MISS_COUNT of channel 0 is 0, the log holds 2 misses``
   * - a pulse under way cut short
     - ``failed_heads``, ``early_sets``
     - ``pulse of channel 2 lasted 2 cycles, its entry has width 15``
   * - the clear of ``COAST`` ignored
     - ``failed_heads``, ``early_sets``
     - ``STATUS is 0x00000f3a after a clear with the heads back``
   * - the clear winning over the setting event
     - ``early_sets``
     - ``STATUS.COAST is 0 after a write of 1 at offset 0 from the edge that meets the limit``
   * - ``==`` in place of ``>=`` (limit written below the count)
     - ``early_sets``
     - ``channel 1 fired 1 times, expected 0``
   * - the new limit judging the edge of its write
     - ``early_sets``
     - ``channel 1 fired 1 times, expected 0``
   * - the limit, ``COAST`` or the count kept through a core reset
     - ``core_reset``
     - ``COAST_LIMIT reads 0x0000000c in the first access after a core reset`` and the like
   * - the count cleared by a register-port reset
     - ``reg_reset``
     - ``STATUS reads 0x00000f02 in the first access after a register reset``
   * - the release 1.0 ``ID``
     - every run
     - ``ID (0x0000) reads 0x50435401, expected 0x50435402``

The copies that keep the limit or ``COAST`` through a core reset leave a register without any reset, so every run
fails at power-up from unknown values. They were also run from a start of zeros, where only ``core_reset`` fails.

The patched RTL is synthesized like release 1.0's operators (119 of 148 built as before), and the equivalence check
proved every register, output, clock, reset and macro input of the ECO netlist equal to that synthesis (6,521
registers), with no point left undecided. The RTL check left 89 of 21,103 compare points, the offset correction's
products, to 64 random runs of 20,000 cycles, as in release 1.0.

``make test-eco-changes`` runs the ECO on a copy of the release 1.0 database without ``u_regs.status[3]``. The
change list stops with ``ECO: no register u_regs.status[3]`` and the stage writes no database.

Left out or estimated
---------------------

- The ``--record`` run left out DRC and LVS, which the release run checked with the release bars, so without the
  kit's extra DRC rules. A DRC run of its own on the release run's ECO layout (``signoff run signoff/pct_eco.toml
  --only drc`` in the clone of commit 94f3d8c, 57 minutes) ran all 862 rules with no marker. Density was not
  checked.
- The testbench does not reach the saturation of the count (65,535 cycles) or a limit below the set spacing.
- In the ``early_sets`` run the simulator of ``make eco-bench-lanes`` and the one of the sign-off count one
  accepted set apart in the irregular stream, with every check passing in both. The stream's mode changes in the
  same time step as the stimulus, which the patched run exposes.
- Power (25.02 mW) and IR drop (0.033% per rail) rest on the SRAM's Liberty power, as in release 1.0, and are
  estimates.
