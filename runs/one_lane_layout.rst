One-lane layout
===============

The block was rebuilt with one lane on the fixed outline (core 2148.48 x 1341.90 um, die 2168.64 x 1364.58 um).
Synthesis gives 41,984 cells, and scan replacement brings the starting utilization to 52.00%.

Channel height
--------------

Two floorplans were taken to global route, both at commit 7384aac, one with the SRAM channels at their 100 um minimum
(the setting ``sram_channel_height`` changed to 100 for the run) and one with the committed 140 um. Both used the
same netlist, settings and thread count.

.. list-table::
   :header-rows: 1

   * - Channels (um)
     - Band (um)
     - Overflow before repair
     - Overflow after repair
     - Wire (um)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - 101.16
     - 354.22
     - 19 tracks on 18 edges
     - 13 tracks on 12 edges
     - 4,033,829
     - +0.892
     - +0.100
   * - 142.74
     - 271.06
     - 33 tracks on 33 edges
     - 3 tracks on 3 edges
     - 3,976,589
     - +0.725
     - +0.100

With 101 um channels the edges left over after repair cluster on Metal2 at the band's south-west corner (x 1325 to
1375 um, y 475 to 497 um), where the nets of channel 2's registers turn around the west end of table 2 toward the
band. With 143 um channels the three edges are scattered (two at the band's north-west corner, one in the lower
channel's mouth), and the wire is 1.4% shorter. A third floorplan with 160 um channels stopped at pin placement,
because its 233 um band cannot hold the 97 trigger and position stream pins at the 2.5 um pin pitch. The channels
were set to 140 um.

Full layout
-----------

The layout was then built to GDS and views at commit 23a9418 (``make views THREADS=8``, 98 s). Detailed routing
ended with no violation, and antenna repair left none. The flow's own report of the final layout and sign-off's
timing items (``signoff run --only slack,clocks,electrical,corners,parasitics``) on the same layout gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow report
     - Sign-off
   * - Setup, func, slow
     - +0.704 ns
     - +0.903 ns
   * - Hold, func, fast
     - +0.093 ns
     - +0.103 ns
   * - Setup, shift, slow
     - not reported
     - +1.015 ns
   * - Electrical items
     - not reported
     - 19 of 19 passed

The worst functional path in sign-off runs from ``u_trigger[1].u_unit.previous[11]`` in the east band to the enable
of a register bank's clock gate in ``u_regs`` (``head_bank[0]``), across most of the die, as at two lanes. It holds
+0.903 ns at the slow corner, more than 0.5 ns, so it was left as it is. The flow's worst path, with its own parasitic
estimate, is local to channel 1's trigger unit (``waiting_count[1]`` to ``head_lower[36]``, +0.704 ns).
