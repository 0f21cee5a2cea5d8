One-lane sign-off
=================

The first whole sign-off of the one-lane layout was run by ``SIGNOFF_ARGS=--record make signoff`` in the working
tree at commit a01499e, on the layout that ``make views`` had built there with the default thread count. The
testbench was being extended at the same time, so the function checks of this run read a testbench between commits
a01499e and 7a0f90e, and the run is not a clean-checkout run. It ended::

   SIGNOFF PASS pct: 30 passed; not applicable: frozen, levels, faults, record

and all six of the project's own items passed (layout build, sign-off, scan shift through all eight chains, known
control outputs after reset, floorplan targets on the final layout, clock spread). The record check wrote 18 figures
to ``runs/signoff.csv``. The DRC, the longest check, ended 3,126 s after the sign-off command started, and the whole make signoff took about 57 minutes.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Two lanes (de0f704)
     - One lane (this run)
   * - Cells after synthesis (sign-off's count)
     - 48,749
     - 41,979
   * - Die
     - 3.126 mm2
     - 2.959 mm2 (2168.64 x 1364.58 um)
   * - Setup, func, slow
     - +0.626 ns
     - +0.903 ns
   * - Setup, shift, slow
     - +1.145 ns
     - +1.015 ns
   * - Hold, fast
     - +0.099 ns
     - +0.103 ns
   * - Throughput
     - 500 sets per 1000 cycles
     - 250 sets per 1000 cycles
   * - Trigger latency
     - 22 cycles, spread 0
     - 24 cycles, spread 0
   * - Power on the workload
     - 32.3 mW
     - 24.6 mW (5.6 mW clock)
   * - Static IR drop
     - 0.04% per rail
     - VDD 0.033% (0.40 mV), VSS 0.033% (0.39 mV)
   * - Clock latency, skew, slew (``clk_core``, slow)
     - 1.620 ns, 0.179 ns, 68 ps
     - 1.697 ns, 0.166 ns, 68 ps
   * - Port skew
     - 0.059 ns
     - 0.052 ns
   * - Coverage
     - 99.7% lines, 98.7% branches
     - 99.7% lines, 98.7% branches
   * - Mutants
     - 26 of 30, 20 of 20 control
     - 28 of 30, 19 of 20 control
   * - DRC, LVS, antennas, router
     - clean
     - clean

The worst setup path at the slow corner runs from ``u_trigger[1].u_unit.previous[11]`` in the east band to the enable
of the clock gate of ``u_regs.head_bank[0]`` in the north-west, across most of the die. It keeps +0.903 ns, above
the 0.5 ns at which it would be registered near its source, so the RTL was left as it is. The worst hold is at the
register port input ``reg_wdata[19]`` at the fast corner.

The surviving control mutant of this run, an inverted ``previous_at_upper`` in channel 0, was caught by a new case in
the ``exact_hits`` run after this run (commit 7a0f90e), which brought the control mutants to 20 of 20. The two other
survivors stay: bit 23 of the log timestamp, which needs more than 2^23 cycles, and the synchronous clear of a
channel's fire decision, which no port can show while ``scan_mode`` is low.

The density rules were not checked, and the SRAMs are black boxes in DRC, as sign-off's notes say.
