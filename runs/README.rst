Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Record
   * - Trial netlist with flop copies of the LAST flags
     - uncommitted
     - synthesis
     -
     -
     -
     -
     -
     - 70,976
     - ``trial_placement.rst``
   * - Trial netlist
     - 845e83f
     - placement
     - 0.000 (worst +0.615)
     - 0.000
     - -0.695 (before the tree)
     - not run
     - not run
     - 46,964
     - ``trial_placement.rst``
   * - First full pass
     - de0f704
     - sign-off, SIGNOFF PASS
     - +0.626 (setup, func, slow)
     - 0.000
     - +0.099 (func, fast)
     - 7 tracks over the reserves, no edge short
     - 0
     - 48,749
     - ``first_full_pass.rst``
   * - Clean-checkout sign-off
     - 1fdcc11
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.626 (setup, func, slow)
     - 0.000
     - +0.099 (func, fast)
     - 7 tracks over the reserves, no edge short
     - 0
     - 48,749
     - ``first_full_pass.rst``
