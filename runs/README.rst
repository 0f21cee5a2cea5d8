Runs
====

Releases
--------

A release is named by its commit, since tags do not travel with the repository. Each release builds from a clean
checkout of its commit with the tools named in ``tools/README.rst`` of that commit: ``make signoff`` rebuilds its
layout, views and sign-off, and ``SIGNOFF_ARGS=--release`` applies the release bars. Releases 1.0 to 2.2 build from
their own commits as listed below. At commit 94f3d8c that one command rebuilds release 1.0 and then the ECO of
release 1.1 on it (``make eco`` builds the ECO alone). At commit 51ea11a it rebuilds release 2.1 and then the
metal-only ECO of release 2.2 on it, and signs off both. Release 3.0 and later build with ``make signoff`` from
their own commit as one layout with no ECO, and the ECO stage runs on it only with the empty change list. Release
3.0 builds from commit e1a936c as before, since release 3.1 changes its RTL, flow and views only in later commits,
and release 3.1 from commit 14b290b, since release 3.2 changes its flow and views only in later commits. Release 3.3
builds with ``make signoff`` from its own commit, which rebuilds release 3.2 from commit 7928197 as the base of its
layout, and release 3.4 likewise from its own commit, which rebuilds release 3.3 from commit ec34f57 as its base.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Content
     - Build
     - Record
   * - 1.0
     - b6bfb82
     - the block at one lane
     - ``make signoff``
     - ``release_1_0.rst``
   * - 1.1
     - 94f3d8c
     - the coast limit, as an ECO on the routed release 1.0 database
     - ``make signoff`` (release 1.0, then the ECO)
     - ``release_1_1.rst``
   * - 2.0
     - d91e04e
     - release 1.1's function with the area recovered, laid out again in a smaller outline
     - ``make signoff``
     - ``release_2_0.rst``
   * - 2.1
     - 9773515
     - release 2.0 readied for hand-off: clock pin buffers, spare cells, views that agree with sign-off, SRAM power
     - ``make signoff``
     - ``release_2_1.rst``
   * - 2.2
     - 51ea11a
     - the coast limit on after a core reset and revision 0x03, as a metal-only ECO on the release 2.1 layout
     - ``make signoff`` (release 2.1, then the ECO)
     - ``release_2_2.rst``
   * - 3.0
     - e1a936c
     - release 2.2's function at 133.3 MHz (``clk_core`` 7.5 ns), laid out afresh
     - ``make signoff``
     - ``release_3_0.rst``
   * - 3.1
     - 14b290b
     - release 3.0's function, period, outline and pins with 12.7% less power, laid out afresh
     - ``make signoff``
     - ``release_3_1.rst``
   * - 3.2
     - 7928197
     - the release 3.1 RTL laid out again with release 3.0's chain ends, port buffer places and mean clock arrivals
     - ``make signoff``
     - ``release_3_2.rst``
   * - 3.3
     - ec34f57
     - two rules at the ports mended, on release 3.2's routed database taking on the new netlist
     - ``make signoff`` (release 3.2, then the new netlist on its layout)
     - ``release_3_3.rst``
   * - 3.4
     - d68e536
     - the register port's take at a core reset's first edge mended, on release 3.3's routed database
     - ``make signoff`` (release 3.3 on release 3.2, then the new netlist on its layout)
     - ``release_3_4.rst``

Runs
----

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
   * - One lane, SRAM channels at 100 um
     - 7384aac, channel height 100
     - global route
     - +0.892 (global route, slow)
     - 0.000
     - +0.100 (fast)
     - 13 tracks over after repair, clustered
     - not run
     - 41,984
     - ``one_lane_layout.rst``
   * - One lane, SRAM channels at 140 um
     - 7384aac
     - global route
     - +0.725 (global route, slow)
     - 0.000
     - +0.100 (fast)
     - 3 tracks over after repair, scattered
     - not run
     - 41,984
     - ``one_lane_layout.rst``
   * - One lane, SRAM channels at 160 um
     - 7384aac, channel height 160
     - floorplan, stopped at pin placement
     -
     -
     -
     -
     -
     - 41,984
     - ``one_lane_layout.rst``
   * - One-lane layout
     - 23a9418
     - GDS and views, sign-off timing items
     - +0.903 (setup, func, slow)
     - 0.000
     - +0.103 (func, fast)
     - 3 tracks over the reserves, no edge short
     - 0 (router)
     - 41,984
     - ``one_lane_layout.rst``
   * - One-lane sign-off
     - a01499e, working tree
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.903 (setup, func, slow)
     - 0.000
     - +0.103 (func, fast)
     - 3 tracks over the reserves, no edge short
     - 0
     - 41,979
     - ``one_lane_signoff.rst``
   * - Release 1.0
     - b6bfb82, clean clone
     - sign-off with the release bars, SIGNOFF PASS, own checks pass
     - +0.903 (setup, func, slow)
     - 0.000
     - +0.103 (func, fast)
     - 3 tracks over the reserves, no edge short
     - 0
     - 41,979
     - ``release_1_0.rst``
   * - Release 1.0 rebuilt
     - d5e43b4, working tree
     - sign-off with the kit's extra DRC rules, SIGNOFF PASS, record equal, own checks pass
     - +0.903 (setup, func, slow)
     - 0.000
     - +0.103 (func, fast)
     - 3 tracks over the reserves, no edge short
     - 0
     - 41,979
     - ``release_1_1.rst``
   * - ECO, first change list
     - working tree before 382c94c
     - ECO stage, extracted timing
     - +0.090 (slow, the read gates placed away from ``core_rdata``)
     - 0.000
     - +0.054 (fast)
     - incremental, 0 router violations
     - 0 (router)
     - 238 added
     - ``release_1_1.rst``
   * - ECO, read gates beside their registers
     - working tree before 382c94c
     - ECO stage, extracted timing
     - +0.349 (slow, the count's carry chain into ``STATUS`` bit 3)
     - 0.000
     - +0.056 (fast)
     - incremental, 0 router violations
     - 0 (router)
     - 275 added
     - ``release_1_1.rst``
   * - ECO, split compare
     - working tree before 382c94c
     - ECO stage, extracted timing
     - +0.087 (slow, the count's carry chain into ``STATUS`` bit 3)
     - 0.000
     - +0.056 (fast)
     - incremental, 0 router violations
     - 0 (router)
     - 303 added
     - ``release_1_1.rst``
   * - ECO, carry by groups of four and split compare
     - 382c94c
     - ECO stage, GDS and views
     - +0.663 (slow)
     - 0.000
     - +0.056 (fast)
     - incremental, 0 router violations
     - 0 (router)
     - 248 added
     - ``release_1_1.rst``
   * - ECO record run
     - 786c0ca
     - sign-off of ``pct_eco`` without DRC and LVS, ``--record``, 29 passed
     - +0.597 (setup, func, slow)
     - 0.000
     - +0.062 (func, fast)
     - incremental, 0 router violations
     - not run
     - 42,092
     - ``release_1_1.rst``
   * - Release 1.1
     - 94f3d8c, clean clone
     - sign-off of both configurations with the release bars, SIGNOFF PASS, own checks pass
     - +0.597 (setup, func, slow)
     - 0.000
     - +0.062 (func, fast)
     - incremental, 0 router violations
     - 0 (590 rules)
     - 42,092
     - ``release_1_1.rst``
   * - DRC of the release 1.1 layout
     - 94f3d8c, the release run's build
     - ``--only drc`` with the kit's extra rules, 862 rules
     -
     -
     -
     -
     - 0
     - 42,092
     - ``release_1_1.rst``
   * - 2.0, first layout of the recovered RTL
     - 37aef80 with the highest synthesis effort
     - GDS and views
     - +0.356 (slow)
     - 0.000
     - +0.077 (fast)
     - 34 tracks over the router's reserve, none short
     - 0 (router)
     - 38,401
     - ``release_2_0.rst``
   * - 2.0, placement without its own buffering (trial)
     - the same netlist
     - final database
     - +0.421 (slow)
     - 0.000
     - +0.079 (fast)
     - 233 tracks over the reserve, none short
     - 0 (router)
     - 38,401
     - ``release_2_0.rst``
   * - 2.0, table and log write data without registers
     - working tree before 0584ed6, default effort
     - GDS
     - +0.535 (slow)
     - 0.000
     - +0.086 (fast)
     - 17 tracks over the reserve, none short
     - 0 (router)
     - 39,845
     - ``release_2_0.rst``
   * - 2.0, the same at the highest effort, SRAM ends 10, 25 and 40 um
     - working tree before 0584ed6
     - final database
     - +0.491, +0.554, +0.627 (slow)
     - 0.000
     - +0.074, +0.078, +0.082 (fast)
     - 118, 11 and 17 tracks over the reserve, none short
     - 0 (router)
     - 37,878
     - ``release_2_0.rst``
   * - 2.0, trigger channels 0 and 3 kept beside their own tables (trial)
     - the same netlist, SRAM ends 25 um
     - global route, failed
     - -0.474 (slow, before repair)
     - -29.484
     - -0.056
     - 31,149 tracks over the reserve, 13,231 edges short
     - not run
     - 37,878
     - ``release_2_0.rst``
   * - 2.0, RTL freeze
     - bd4a895
     - GDS and views
     - +0.464 (slow)
     - 0.000
     - +0.054 (fast)
     - 63 tracks over the reserve, none short
     - 0 (router)
     - 37,767
     - ``release_2_0.rst``
   * - 2.0, sign-off at the freeze, with the kit's extra DRC rules
     - bd4a895 layout
     - sign-off, FAIL on rebuilt (views committed later) and goals (size)
     - +0.133 (setup, func, slow)
     - 0.000
     - +0.081 (func, fast)
     - 63 tracks over the reserve, none short
     - 0 (862 rules)
     - 37,762
     - ``release_2_0.rst``
   * - 2.0 record run
     - 7ae4f8b, the same layout
     - sign-off without coverage, mutants, DRC and LVS, ``--record``, OPEN on goals (size)
     - +0.133 (setup, func, slow)
     - 0.000
     - +0.081 (func, fast)
     - 63 tracks over the reserve, none short
     - not run
     - 37,762
     - ``release_2_0.rst``
   * - Release 2.0
     - d91e04e, clean clone
     - sign-off with the release bars, FAIL on goals (size) alone, own items pass
     - +0.133 (setup, func, slow)
     - 0.000
     - +0.081 (func, fast)
     - 63 tracks over the reserve, none short
     - 0 (590 rules)
     - 37,762
     - ``release_2_0.rst``
   * - 2.1, clock pin buffers on the release 2.0 floorplan (trial)
     - uncommitted
     - GDS
     - +0.200 (slow)
     - 0.000
     - +0.052 (fast)
     - 39 tracks over the reserve, none short
     - 0 (router)
     - 37,762
     - ``release_2_1.rst``
   * - 2.1, TopMetal1 straps off the band's mouth (trial)
     - uncommitted
     - global route
     -
     -
     -
     - 51 tracks over the reserve, none short
     -
     - 37,762
     - ``release_2_1.rst``
   * - 2.1, channels of 102.50 um (trial)
     - uncommitted
     - global route
     -
     -
     -
     - 41 tracks over the reserve, none short
     -
     - 37,762
     - ``release_2_1.rst``
   * - 2.1, straps and channels
     - 3221bf2
     - GDS
     - +0.611 (slow)
     - 0.000
     - +0.079 (fast)
     - 34 tracks over the reserve, none short
     - 0 (router)
     - 37,762
     - ``release_2_1.rst``
   * - 2.1, the same with spare cells and held port nets
     - 8c3d117
     - GDS
     - +0.405 (slow)
     - 0.000
     - +0.089 (fast)
     - 47 tracks over the reserve, none short
     - 0 (router)
     - 37,762
     - ``release_2_1.rst``
   * - 2.1, release 2.0 floorplan with spare cells and held port nets
     - 439f11c
     - sign-off without function checks, DRC and LVS, FAIL on grid (supply nets held)
     - +0.348 (setup, func, slow)
     - 0.000
     - +0.086 (func, fast)
     - 27 tracks over the reserve, none short
     - not run
     - 37,762
     - ``release_2_1.rst``
   * - 2.1 layout
     - 4077704
     - GDS and views
     - +0.575 (slow)
     - 0.000
     - +0.074 (fast)
     - 27 tracks over the reserve, none short
     - 0 (router)
     - 37,762
     - ``release_2_1.rst``
   * - 2.1 record run
     - 4077704, the same layout
     - sign-off without coverage, mutants, DRC and LVS, ``--record``, open on goals (size)
     - +0.348 (setup, func, slow)
     - 0.000
     - +0.086 (func, fast)
     - 27 tracks over the reserve, none short
     - not run
     - 37,762
     - ``release_2_1.rst``
   * - 2.1, DRC with the kit's extra rules
     - 4077704, the same layout
     - sign-off DRC alone
     -
     -
     -
     -
     - 0 (862 rules)
     - 37,762
     - ``release_2_1.rst``
   * - Release 2.1
     - 9773515, clean clone
     - sign-off with the release bars, FAIL on goals (size) alone, own items pass
     - +0.348 (setup, func, slow)
     - 0.000
     - +0.086 (func, fast)
     - 27 tracks over the reserve, none short
     - 0 (590 rules)
     - 37,762
     - ``release_2_1.rst``
   * - 2.2, ECO with neighbours held only
     - working tree before e5242b6
     - ECO stage, extracted timing
     - +0.575 (the stage's own timing)
     - 0.000
     - +0.074 (fast)
     - incremental, 0 router violations
     - 0 (router)
     - 0 added, 2 untouched nets moved
     - ``release_2_2.rst``
   * - 2.2, ECO with other nets fixed, ID bit at the read-data flop
     - working tree before e5242b6
     - ECO stage, extracted timing
     - -0.068 (read path into ``core_rdata[0]``)
     - -0.068
     - +0.074 (fast)
     - incremental, 0 router violations
     - 0 (router)
     - 0 added
     - ``release_2_2.rst``
   * - 2.2, ECO forcing the read term with most slack
     - e5242b6
     - sign-off of ``pct_eco`` stopped after its electrical check failed on fanout (9 against 8 on ``net3577``)
     - +0.348 (setup, func, slow)
     - 0.000
     - +0.086 (func, fast)
     - 0 router violations
     - not run
     - 0 added
     - ``release_2_2.rst``
   * - 2.2 record runs
     - 437bf2b, the release layouts
     - sign-off of ``pct_eco``, ``--record``, SIGNOFF PASS (31 passed); ``pct`` on the release 2.1 layout, OPEN on
       goals (size), its figures unchanged
     - +0.348 (setup, func, slow)
     - 0.000
     - +0.086 (func, fast)
     - 0 router violations, 21 nets rerouted
     - 0 (862 rules)
     - 37,817 (patched RTL)
     - ``release_2_2.rst``
   * - 2.2, DRC with the kit's extra rules
     - 437bf2b, the release 2.2 layout
     - sign-off DRC alone
     -
     -
     -
     -
     - 0 (862 rules)
     - 37,817
     - ``release_2_2.rst``
   * - Release 2.2
     - 51ea11a, clean clone
     - sign-off with the release bars of both configurations: ``pct_eco`` SIGNOFF PASS (32 passed), ``pct`` FAIL on
       goals (size) alone; own items 16 of 17, the one failed being that sign-off
     - +0.348 (setup, func, slow)
     - 0.000
     - +0.086 (func, fast)
     - 0 router violations, 21 nets rerouted
     - 0 (590 rules)
     - 37,817 (patched RTL)
     - ``release_2_2.rst``
   * - 3.0, first pass at 7.5 ns
     - f449016
     - final layout; sign-off slack only: setup FAIL, 33 of 12,095 endpoints
     - -0.338 (setup, func, slow)
     - -2.745
     - +0.076 (layout tool, fast)
     - 85 tracks on 82 edges over the reserve
     - 0 router violations
     - 38,233
     - ``release_3_0.rst``
   * - 3.0, wires estimated as sign-off extracts
     - 3c507e0
     - final layout; sign-off slack, 39 of 39
     - +0.005 (setup, func, slow)
     - 0.000
     - met
     - 145 tracks on 132 edges
     - 0 router violations
     - 38,233
     - ``release_3_0.rst``
   * - 3.0, last repair on the routed database
     - a0f5fb6
     - final layout; sign-off slack, 39 of 39
     - +0.175 (SRAM read capture, table 0)
     - 0.000
     - +0.075 (fast)
     - 145 tracks on 132 edges
     - 0 router violations
     - 38,233
     - ``release_3_0.rst``
   * - 3.0, channel logic kept west of the tables
     - 403cbd7
     - final layout; sign-off slack, 39 of 39
     - +0.123
     - 0.000
     - +0.078 (fast)
     - 0; 461 nets enter the band by its mouth (943 before)
     - 0 router violations
     - 38,233
     - ``release_3_0.rst``
   * - 3.0, spare groups of release 3.0
     - fcbfb6b
     - final layout; layout tool's timing
     - +0.090 (layout tool)
     - 0.000
     - +0.089 (layout tool)
     - 0
     - 0 router violations, 0 of 1,020 spare pins blocked
     - 38,233
     - ``release_3_0.rst``
   * - 3.0, register port change (RTL freeze at 2530b1f)
     - d9da23d
     - final layout; sign-off slack, 39 of 39
     - +0.155
     - 0.000
     - +0.085 (fast)
     - 0; 422 nets enter the band
     - 0 router violations
     - 39,172
     - ``release_3_0.rst``
   * - 3.0 record run
     - c73b0a1, clean clone
     - sign-off, ``--record``, SIGNOFF PASS (30 passed); own items 10 of 11, the timing table failing on the crossing that the copy had moved (mended at be3dcb1)
     - +0.155 (setup, func, slow)
     - 0.000
     - +0.085 (func, fast)
     - 0
     - 0 (862 rules)
     - 39,172
     - ``release_3_0.rst``
   * - 3.0, DRC with the kit's extra rules
     - 2530b1f, the frozen layout
     - sign-off DRC alone
     -
     -
     -
     -
     - 0 (862 rules)
     - 39,172
     - ``release_3_0.rst``
   * - 3.0, ``.ci/run`` with an empty home folder
     - e1a936c, clean clone
     - make test: function checks, bench lanes, flow through placement, mouth count, early sign-off, equivalence of the placed netlist; passed in 13 min 28 s
     -
     -
     -
     -
     -
     - 39,172
     - ``release_3_0.rst``
   * - Release 3.0
     - e1a936c, clean clone
     - sign-off with the release bars, SIGNOFF PASS (31 passed); own items 12 of 12
     - +0.155 (setup, func, slow)
     - 0.000
     - +0.085 (func, fast)
     - 0
     - 0 (590 rules)
     - 39,172
     - ``release_3_0.rst``
   * - 3.0 documents, ``.ci/run`` with an empty home folder
     - 6479786, clean clone
     - make test passed in 12 min 2 s
     -
     -
     -
     -
     -
     - 39,172
     - ``release_3_0.rst``
   * - 3.1, RTL clock gates with release 3.0's tree options
     - 29af55b
     - sign-off timing and power: 25.19 mW; mean arrivals up to +0.27 ns late
     - +0.066 (setup, func, slow)
     - 0.000
     - +0.092 (func, fast)
     - not read
     - not run
     - 38,257
     - ``release_3_1.rst``
   * - 3.1, the same with power recovery in the repair on global routes
     - 29af55b and a flow change
     - sign-off timing and power: 25.19 mW, no gain; dropped
     - +0.067
     - 0.000
     - +0.092
     - 0
     - not run
     - 38,257
     - ``release_3_1.rst``
   * - 3.1, trees without 16x and 1x buffers, 16x inverters kept
     - 29af55b and a flow change
     - sign-off timing and power: 24.22 mW
     - +0.022 (table 1's read capture)
     - 0.000
     - +0.094
     - 0
     - not run
     - 38,257
     - ``release_3_1.rst``
   * - 3.1, trees of drive 2 to 8
     - 29af55b and a flow change
     - sign-off timing and power: 24.86 mW
     - +0.036
     - 0.000
     - +0.098
     - 0
     - not run
     - 38,257
     - ``release_3_1.rst``
   * - 3.1, 16x inverters kept, SRAM clock gates moved up
     - 29af55b and a flow change
     - sign-off timing and power: 24.75 mW
     - +0.149
     - 0.000
     - +0.089
     - 0
     - not run
     - 38,257
     - ``release_3_1.rst``
   * - 3.1, drive 2 to 8, SRAM clock gates moved up
     - d1be19f
     - sign-off timing and power: 24.75 mW; 311 pins moved
     - +0.143
     - 0.000
     - +0.100
     - 0
     - not run
     - 38,257
     - ``release_3_1.rst``
   * - 3.1, pins and port buffers of release 3.0, per-port setup bound
     - 87a3905
     - sign-off timing and power: 25.46 mW; ``clk_core`` +0.20 ns late
     - +0.130
     - 0.000
     - +0.093
     - 0
     - not run
     - 38,257
     - ``release_3_1.rst``
   * - 3.1 record run, pins and port buffers of release 3.0
     - a3c189b, the final layout
     - sign-off, SIGNOFF PASS (30 passed), 24.96 mW
     - +0.222 (setup, func, slow)
     - 0.000
     - +0.082 (func, fast)
     - 0
     - 0
     - 38,257
     - ``release_3_1.rst``
   * - 3.1, DRC with the kit's extra rules
     - a3c189b, the final layout
     - sign-off DRC alone, 47 min
     -
     -
     -
     -
     - 0 (862 rules)
     - 38,257
     - ``release_3_1.rst``
   * - 3.1, ``.ci/run`` with an empty home folder
     - 14b290b, clean clone
     - make test: function checks, bench lanes, flow through placement, mouth count, early sign-off, equivalence of the placed netlist; passed in 12 min 2 s
     -
     -
     -
     -
     -
     - 38,257
     - ``release_3_1.rst``
   * - Release 3.1
     - 14b290b, clean clone
     - sign-off with the release bars, SIGNOFF PASS (31 passed); own items 15 of 16, the drop-in check failed on the Liberty models
     - +0.222 (setup, func, slow)
     - 0.000
     - +0.082 (func, fast)
     - 0
     - 0 (590 rules)
     - 38,257
     - ``release_3_1.rst``
   * - 3.1, ``make test-prove-release``
     - d425c6e, clean clone
     - the five unequal cases end in counterexamples, 55 min 28 s
     -
     -
     -
     -
     -
     -
     - ``release_3_1.rst``
   * - 3.1 documents, ``.ci/run`` with an empty home folder
     - 2b5e390, clean clone
     - make test passed in 10 min 20 s
     -
     -
     -
     -
     -
     - 38,257
     - ``release_3_1.rst``
   * - 3.0 and 3.1 rebuilt for the split
     - e1a936c and 14b290b, clean checkouts
     - ``make gds views``; Liberty models equal to the committed ones byte for byte
     -
     -
     -
     -
     -
     - 38,257 (3.1)
     - ``release_3_2.rst``
   * - 3.2 attempt A: release 3.0's interface copied, 16x leaf tree, chains up the tree
     - uncommitted
     - views; 575, 452, 698 failing tables; ``clk_core`` mean within 0.019 ns
     - not read
     - not read
     - not read
     - not read
     - not run
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 attempt B: as A, leaf moves within 400 um
     - uncommitted
     - views, sign-off clocks and power: 27.71 mW; 709, 706, 755 failing tables; spread 0.303 ns
     - +0.267 (layout tool, slow)
     - not read
     - +0.075 (layout tool, fast)
     - 0
     - not run
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 attempt D: as B within 200 um, residuals, scan successors
     - uncommitted
     - views; 687, 578, 730 failing tables; spread 0.320 ns
     - +0.101 (layout tool)
     - not read
     - +0.097 (layout tool)
     - 0
     - not run
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 attempt F: release 3.1's tree cells with A's copy
     - uncommitted
     - routed clock stage; 17 tree levels, about 0.45 ns late; stopped
     -
     -
     -
     -
     -
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 attempt G: release 3.1's tree, chain ends and port buffer places, routed clock stage
     - uncommitted
     - views, sign-off clocks and power: 24.75 mW; 477, 347, 474 failing tables; spread 0.396 ns
     - +0.030 (layout tool)
     - not read
     - +0.095 (layout tool)
     - 0
     - not run
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 attempt H: G with an 8x ``clk_core`` root
     - uncommitted
     - views; 644, 568, 746 failing tables; spread 0.373 ns
     - -0.029 (layout tool)
     - not read
     - +0.096 (layout tool)
     - 0
     - not run
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 attempt I: G with leaf moves within 400 um for gates outside the spread
     - uncommitted
     - views; 478, 348, 471 failing tables; spread 0.365 ns
     - +0.074 (layout tool)
     - not read
     - +0.096 (layout tool)
     - 0
     - not run
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 attempt I2: trunk taps for gates outside the spread
     - 155d5a6
     - views; 479, 353, 482 failing tables; spread 0.368 ns
     - +0.034 (layout tool)
     - not read
     - +0.079 (layout tool)
     - 0
     - not run
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 attempt I3: trunk taps for every gate
     - uncommitted
     - routed clock stage; taps missed by up to 0.16 ns and did not settle; stopped
     -
     -
     -
     -
     -
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 attempt I4: taps for port gates more than 0.1 ns off, four passes
     - uncommitted
     - routed clock stage; taps 350 to 380 um from the gate missed by up to 0.56 ns; stopped
     -
     -
     -
     -
     -
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 attempt I5: four passes, taps within 200 um
     - uncommitted
     - views; 475, 348, 478 failing tables; spread 0.273 ns; table 2's read capture -0.010 ns
     - -0.010 (layout tool)
     - -0.182 (layout tool)
     - +0.061 (layout tool)
     - 0
     - not run
     - 38,257
     - ``release_3_2.rst``
   * - 3.2 record run
     - e09843c, the final layout
     - sign-off, SIGNOFF PASS (30 passed), 24.77 mW; own items: view check failed on delay cells (fixed in 63caf99), drop-in failed
     - +0.093 (setup, func, slow)
     - 0.000
     - +0.098 (func, fast)
     - 0
     - 0 (862 rules)
     - 38,257
     - ``release_3_2.rst``
   * - 3.2, ``.ci/run`` with an empty home folder
     - e09843c, clean clone
     - make test passed in 12 min 32 s
     -
     -
     -
     -
     -
     - 38,257
     - ``release_3_2.rst``
   * - Release 3.2
     - 7928197, clean clone
     - sign-off with the release bars, SIGNOFF PASS (31 passed); own items 15 of 16, the drop-in check failed on the Liberty models
     - +0.093 (setup, func, slow)
     - 0.000
     - +0.098 (func, fast)
     - 0
     - 0 (590 rules)
     - 38,257
     - ``release_3_2.rst``
   * - 3.3 trial: the mended netlist laid out afresh
     - 1902611
     - sign-off; 14-level clock tree, mean arrivals up to 0.080 ns off release 3.0's, 569, 497, 494 failing tables,
       25.64 mW
     - +0.206 (setup, func, slow)
     - 0.000
     - +0.061 (func, fast)
     - 0
     - 0
     - 38,517
     - ``release_3_3.rst``
   * - 3.3 layout on release 3.2's database, first try
     - uncommitted
     - final layout; the clock stage's delay cells dropped, the reset port buffer resized
     - +0.073 (layout tool)
     - 0.000
     - -0.283 (layout tool)
     - 0
     - 0 (router)
     - 38,517
     - ``release_3_3.rst``
   * - 3.3 record run
     - 06540f2, the final layout
     - sign-off, SIGNOFF PASS (31 passed), 24.78 mW; own items 15 of 16, the drop-in check failed on the Liberty models
     - +0.093 (setup, func, slow)
     - 0.000
     - +0.098 (func, fast)
     - 0
     - 0 (862 rules)
     - 38,517
     - ``release_3_3.rst``
   * - 3.3, ``.ci/run`` with an empty home folder
     - f40b98f, clean clone
     - make test passed in 7 min 16 s
     -
     -
     -
     -
     -
     - 38,517
     - ``release_3_3.rst``
   * - Release 3.3
     - ec34f57, clean clone
     - sign-off with the release bars, SIGNOFF PASS (32 passed); own items 15 of 16, the drop-in check failed on the Liberty models
     - +0.093 (setup, func, slow)
     - 0.000
     - +0.098 (func, fast)
     - 0
     - 0 (590 rules)
     - 38,517
     - ``release_3_3.rst``
   * - 3.4 layout, working folder
     - f1a3935 with the layout base of 386f556, uncommitted then
     - sign-off and own items; the frozen check found no base at the old path, the models and the record
       differed from the committed ones; the drop-in check failed on the Liberty models (481, 350, 473 tables)
     - +0.093 (setup, func, slow)
     - 0.000
     - +0.098 (func, fast)
     - 0
     - 0 (862 rules)
     - 38,385
     - ``release_3_4.rst``
   * - 3.4 record run
     - c60f973, clean clone
     - sign-off, SIGNOFF PASS (31 passed), 24.78 mW; own items 16 of 17, the drop-in check failed on the Liberty
       models
     - +0.093 (setup, func, slow)
     - 0.000
     - +0.098 (func, fast)
     - 0
     - 0 (862 rules)
     - 38,385
     - ``release_3_4.rst``
   * - Release 3.4
     - d68e536, clean clone
     - sign-off with the release bars, SIGNOFF PASS (32 passed); own items 16 of 17, the drop-in check failed on the
       Liberty models
     - +0.093 (setup, func, slow)
     - 0.000
     - +0.098 (func, fast)
     - 0
     - 0 (590 rules)
     - 38,385
     - ``release_3_4.rst``
   * - 3.4, ``.ci/run`` with an empty home folder
     - c60f973, clean clone
     - make test passed in 8 min 40 s
     -
     -
     -
     -
     -
     - 38,385
     - ``release_3_4.rst``
   * - 3.4 documents, ``.ci/run`` with an empty home folder
     - 8b1cae4, clean clone
     - make test passed in 6 min 33 s
     -
     -
     -
     -
     -
     - 38,385
     - ``release_3_4.rst``
