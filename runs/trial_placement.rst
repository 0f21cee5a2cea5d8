Trial netlist through placement
===============================

The first synthesis of the full RTL at two lanes gave 70,976 cells, more than twice the planned 32,500. The table
channels alone were 9,150 cells each, because every channel kept a copy of the 512 ``LAST`` flags of its table in
flops, so that the read after a last entry could already address the other half. The specification was changed to
take ``LAST`` from the returned entry and to cancel the reads that are already issued past it, which costs two cycles
at a half swap and is absorbed by the four-entry queue. The queue entries were packed to 47 bits and the target
bounds are now computed for the head alone. A channel fell to about 4,010 cells and the block to 46,964.

.. list-table:: Cells by lane count (synthesis at the slow corner, full RTL)
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Sets per 1000 cycles
   * - 1
     - 40,187
     - 6,492
     - 1,387,798
     - 250
   * - 2
     - 46,964
     - 6,841
     - 1,468,038
     - 500
   * - 4
     - 59,775
     - 7,527
     - 1,620,859
     - 1000

One lane is nearest 32,000 cells, but it delivers 250 sample sets per 1000 cycles, below the 500 that the
specification's throughput target requires. The block is therefore built with two lanes. The statement of work's
figure of about 32,000 cells is exceeded by 47%. The largest departures from the plan's estimates are the trigger
channels (4,010 against 1,800 each), the unwrap unit (4,639 against 900, half of it for applying the shadow offsets
in the unwrap cycle) and the log (3,026 against 1,200).

.. list-table:: Cells per unit at two lanes (``build/pct/synth_cells.txt``)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - Lanes (2)
     - 13,610
     - 778
   * - Trigger channels (4)
     - 16,057
     - 3,604
   * - Unwrap
     - 4,639
     - 333
   * - Log
     - 3,026
     - 708
   * - Core registers
     - 3,171
     - 596
   * - Filter
     - 2,349
     - 238
   * - Fusion
     - 1,529
     - 126
   * - Look-ahead and position stream
     - 1,030
     - 196
   * - Input
     - 368
     - 172
   * - Front end and reset synchronizer
     - 104
     - 90
   * - Top-level glue
     - 1,081
     - 0

The floorplan follows the netlist: a core of 2196.96 x 1372.14 um at 52.00% (817,015 um2 of cells after the scan
swap, 750,512 um2 of SRAM). The SRAM channels are 101.16 um and the band 384.46 um between its halos. All 6,841
flops are mux-D scan flops in eight chains.

Placement at the slow corner, with ideal clocks, scan flops, clock gates, 5% derates and the uncertainty:

.. code-block:: text

   tns max 0.000
   wns max 0.000
   worst slack max 0.615
   worst slack min -0.695

The worst setup paths are the CORDIC stages and the channels' reference compare (+0.615 to +0.666 ns). The
``filter_update`` group has +0.966 ns, on the path from ``SHIFT_V`` through the shifter and the velocity add. Hold
is not repaired before the clock tree. The placed picture shows the channels' logic west of the east band rather
than in it, which the clock tree and routing stage will have to judge.
