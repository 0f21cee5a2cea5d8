Release 1.0
===========

Release 1.0 is commit b6bfb82. It was signed off by ``SIGNOFF_ARGS=--release make signoff`` from a
clean clone of that commit in an empty build folder, with the locked limits beside the clone, so that the lock check
ran as well. The layout was built with the default thread count. The run started at 05:04 and ended at 05:33 UTC,
28 minutes in all, and ended with the verdict line::

   SIGNOFF PASS pct: 31 passed; not applicable: frozen, levels, faults

followed by ``6 passed, 0 failed`` for the project's own items: the layout build, the sign-off verdict, the scan shift
through all eight chains (913 or 914 flops on each ``clk_core`` chain and 90 on the ``clk_reg`` chain, every flop
holding its bit), the four-state run after reset (``m_axis_tvalid``, ``trig_pulse`` and ``reg_ack`` known in every
sample), the floorplan targets on the final layout (19 items) and the clock spread. The make command exited 0.

The record check held all 18 main figures equal to ``runs/signoff.csv``, which the one-lane sign-off run had written,
and the committed LEF, Liberty and SDC views were rebuilt equal.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - +0.903 ns (``u_trigger[1].u_unit.previous[11]`` to the clock gate of ``u_regs.head_bank[0]``)
   * - Setup slack, shift, slow
     - +1.015 ns
   * - Hold slack, func and shift, fast
     - +0.103 ns (``reg_wdata[19]`` to ``u_front.front_wdata[19]``)
   * - Output setup slack, slow
     - +1.532 ns (``m_axis_tdata[45]``)
   * - Clock latency, skew and slew (``clk_core``)
     - 1.697 ns, 0.166 ns (slow), 68 ps (typical)
   * - Port skew
     - 0.052 ns
   * - Throughput and trigger latency
     - 250 sets per 1000 cycles, 24 cycles in every run, spread 0
   * - Cells after synthesis (sign-off's count)
     - 41,979 (40,694 without buffers and ties), 6,484 registers
   * - Die and core
     - 2168.64 x 1364.58 um (2,959,283 um2), core 2148.48 x 1341.90 um
   * - Placed cells
     - 50,776, 832,947 um2, 54.9% of the core with the SRAMs
   * - Wire
     - 2,993,550 um on Metal2 to Metal5
   * - Power on the workload, typical corner
     - 24.65 mW, 5.62 mW of it in the clock trees, 0.01 mW in the SRAMs
   * - Static IR drop
     - VDD 0.033% (0.40 mV), VSS 0.033% (0.39 mV)
   * - DRC, LVS, antennas, router
     - 0 markers, clean, 0, 0
   * - Coverage
     - 99.73% of lines, 98.69% of branches
   * - Mutants
     - 28 of 30, and 20 of 20 in control logic

The two surviving mutants are bit 23 of the log timestamp in channel 1, which needs more than 2^23 cycles, and the
synchronous clear of channel 1's fire decision, which no port can show while ``scan_mode`` is low.

Left out or estimated, as the sign-off notes say:

- At a release of over 10,000 cells the sign-off runs the kit's DRC deck without its extra rules (590 rules). The
  one-lane sign-off run, on the same layout, ran them too (862 rules) with no marker.
- The density rules were not checked, and DRC and LVS take the SRAMs as the kit's black boxes.
- Power and IR drop rest on the SRAM's Liberty power (0.01 mW for five macros), and the activity comes from a run
  without cell delays, so glitch power is left out. Both are estimates.
- The RTL-to-netlist proof leaves 85 of 21,007 compare points (output bits of the offset correction) to 20,000
  random cycles, and compares only with ``scan_en`` and ``scan_mode`` at 0. Equivalence of the placed netlist is
  proved in full by the project's own check in ``make test``.
- The reset pin's crossing in shift mode is listed with its reason and not verified.
