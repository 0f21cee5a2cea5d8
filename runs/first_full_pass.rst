First full pass
===============

The first pass took the placed design through both clock trees, timing repair at the slow and fast corners,
routing, fill and the GDS merge, built the hand-off views and ran the whole sign-off in both modes at every corner.
It was run by ``SIGNOFF_ARGS=--record make signoff`` at commit de0f704 (layout built with ``THREADS=8``)
and ended with the verdict line::

   SIGNOFF PASS pct: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks passed as well: the shift through all eight chains (963 or 964 flops on each
``clk_core`` chain, 90 on the ``clk_reg`` chain, every flop holding its bit), the four-state run after reset
(``m_axis_tvalid``, ``trig_pulse`` and ``reg_ack`` known in every sample), the floorplan targets on the final layout
and the clock spread. The script's own verdict was FAIL, because it matched the bare words ``SIGNOFF PASS`` against
the whole last line, which carries the level's name and counts. The match was corrected (commit 1fdcc11), and the level was
then built again by ``make signoff`` from a clean checkout of that commit in an empty build folder. That run ended
``SIGNOFF PASS pct: 30 passed; not applicable: lock, frozen, levels, faults``, with the record check holding every
main figure within 2% of ``runs/signoff.csv`` (they were equal), the committed views rebuilt equal, and all six own
items passed. Its DRC took 3,877 s of the run's 70 minutes.

Two faults found on the way were fixed before this run. An earlier whole run had failed gate-level simulation and
power because the bench required ``scan_out`` to be tied low, which holds only before the scan step, and had failed
the crossing check for want of entries. The global route first overflowed by 159 tracks at the west mouths of both
SRAM channels and the band's west corners, where every channel net leaves westward and only Metal3 and Metal5 run
horizontally. Lower reserves on Metal3 (0.3) and Metal2 (0.5) left 7 tracks over the reserves on 7 edges, with no edge short of
tracks, and detailed routing ended with no violation.

.. list-table:: Worst paths (slack in ns)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Setup path
     - Hold
     - Hold path
   * - func, slow
     - 0.626
     - ``u_lookahead.lookahead_position[11]`` to a register bank's clock gate in ``u_regs``
     - 0.256
     - ``u_trigger[0].u_unit.sram_write_data[12]`` to table SRAM 0
   * - func, fast
     - 2.916
     - ``u_lookahead.m_axis_tdata[10]`` to its port
     - 0.099
     - ``u_log.sram_read`` to the log SRAM
   * - shift, slow
     - 1.145
     - ``u_front.front_address[5]`` to ``u_regs.core_rdata[15]`` (crossing bound)
     - 0.256
     - as in func
   * - shift, fast
     - 5.823
     - ``u_front.front_address[4]`` to ``u_regs.status[2]`` (crossing bound)
     - 0.099
     - as in func

The worst functional path runs from the look-ahead register in the east band through a channel's retire decision
and its register-read ready signal to the register bank in the north-west, because the queue now frees a place in
the cycle in which the head retires. The ``filter_update`` group has +1.167 ns of setup slack at the slow corner and
+5.273 ns at the fast one, and +0.463 ns and +0.119 ns of hold.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 48,749
   * - Placed cells (no fill)
     - 57,388, 915,026 um2
   * - Core
     - 2208.96 x 1379.70 um, 54.6% utilization after repair
   * - Clock latency, skew, slew
     - 1.620 ns, 0.179 ns, 68 ps (``clk_core``, slow)
   * - Port skew
     - 0.059 ns
   * - Power on the workload
     - 32.3 mW (6.1 mW clock)
   * - Static IR drop
     - VDD 0.47 mV, VSS 0.50 mV (0.04%)
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - Wire length
     - 3.21 m, Metal2 to Metal5 only

The IR drop is fed over all 58 VDD and 59 VSS pin shapes on TopMetal1, as the chip's TopMetal2 grid will reach
them, and the SRAMs count with 0.01 mW of Liberty power. Both figures are estimates that rest on the SRAM's Liberty
model. The drop of the chip's own grid comes on top.

The SRAM clock pins were not scheduled ahead of the registers. After the tree the ``A_DOUT`` capture paths kept
0.92 ns of slack, and the tree already clocks the table SRAMs within 5 ps of the register mean (the log SRAM 0.14 ns
ahead at the slow corner).
