Release 3.3
===========

Release 3.3 mends two rules that release 3.2 broke at its ports, and is release 3.2's routed layout with the netlist
of the mended RTL. The RTL is that of commit 1902611. The layout starts from release 3.2's routed database, which
make rebuilds from commit 7928197, and the layout tool has it take on the new netlist, so only the cells and nets that
the two changes reach are placed and routed again. Release 3.3 is commit ec34f57.

.. image:: ../doc/images/pct_3_3.png
   :alt: routed layout of release 3.3, SRAMs in green, with the 30 spare groups marked

Posted writes during a core reset
---------------------------------

The register front end took a transfer while its synchronized copy of the core's ready flag was high. The flag
falls at the third ``clk_core`` edge after ``rst_core_n`` falls and reaches the front end two ``clk_reg`` edges later,
so for up to three ``clk_reg`` cycles the front end still took transfers, acknowledged posted writes and dropped them
when the flag arrived. A write of ``AMP_MIN`` or ``TBL_DATA_HI`` raised in that window was acknowledged and lost.

``rst_core_n`` now clears a reset synchronizer in the ``clk_reg`` domain (``u_front.u_core_reset``), whose output
clears ``ready_current``. A take needs ``ready_current``, which sets again once the synchronized ready flag has been
seen low. Nothing else at the ports changes. The crossing entry of ``rst_core_n`` names the new synchronizer, and the
reset bound of the constraints covers its paths.

The testbench run ``core_reset`` ends with a core reset and then 28 rounds of writes (20 of ``AMP_MIN``, 8 of
``TBL_DATA_HI``) raised 3 to 5 ``clk_core`` cycles after the pin falls, with the fall moved one cycle against
``clk_reg`` each round. Each round fails on any acknowledge while the pin is low and on an acknowledge that is not
at the third ``clk_reg`` edge after edge 20 of the release, and reads the register or entry back. The register
monitor now also fails any write acknowledged from the first ``clk_reg`` edge after the pin falls until the core is
ready. On the release 3.2 RTL::

   FAIL cycle 24582: a write was acknowledged after rst_core_n fell and before the core was ready
   FAIL cycle 24651: AMP_MIN write raised 3.0 cycles into a core reset acknowledged at clk_reg edge 9219, in the reset
   FAIL cycle 24671: AMP_MIN written during a core reset (0x0008) reads 0x00000000, expected 0x00000064
   core_reset_write: 28 of 28 writes raised in a core reset acknowledged before the core was ready

and on the mended RTL ``0 of 28``.

Fires that merged at the pin
----------------------------

A channel cleared its block after a fire on a new enable, and the block counter's clock gate opened for it. After
an underrun and a prompt ``CH_CONTROL`` write of 3, a hit a few cycles later fired while the last pulse was still
high, so ``FIRE_COUNT`` and the log counted two fires and the pin rose once. The block count is now cleared only by
the core reset, and its gate no longer opens for the enable, so a hit inside the block is retired as missed. A
disable followed by an enable reaches the same clear and is mended by the same change.

The run ``wide_pulses`` ends with 18 rounds: 16 in which a width-15 fire runs out of entries and the enable of half 1
lands one or two edges after the underrun, with the next target 6 to 12, 15 or 16 cycles of travel on, and 2 in
which the channel is disabled and enabled again. Each round checks the pulse edges, a missed entry inside the block,
a pulse of its own at 16 cycles, the counters against the pulses and the log, and ``CH_CONTROL``, ``CH_STATUS`` and
``STATUS``. On the release 3.2 RTL::

   FAIL cycle 6932: trig_fine of channel 2 changed during its pulse
   refire: 12 of 18 rounds counted more fires than pulses

and on the mended RTL ``0 of 18``. Two posted writes are at least six ``clk_reg`` cycles apart, 16 ``clk_core``
cycles at the design clocks, which is the whole block of a width-15 fire, so a disable and an enable inside one
block cannot be driven at the ports, and the two disable rounds cannot fail on the release 3.2 RTL.

The sign-off allows at most twelve testbench runs, so both cases join existing runs; ``+test=core_reset_write`` and
``+test=refire`` run them alone. The reference model changes only in these two rules. Every run passes at one, two
and four lanes at 7.5 ns and at one lane at 8.333 ns (``make bench-lanes``).

Proofs
------

The mended RTL differs from releases 2.2 and 3.0 at the ports in exactly these two cases, so the proofs now leave
them out: the unit's mended files (``proofs/mended_cases.v``) assume, on the new RTL alone, that the front end never
refuses a take for a core reset that its ready synchronizer does not show yet, and that no channel is enabled while
it is blocked after a fire.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make prove-release-3-0`` (release run)
     - proved by simplification, 17,647 flops
     - 442 s
   * - ``make prove-release`` (release run)
     - proved by simplification, 17,618 flops
     - 571 s
   * - planted fault: request copy taken an edge late
     - counterexample
     - 2 s
   * - planted fault: clocks without the ratio bound
     - counterexample
     - 2 s
   * - planted fault: filter gate without bit 20
     - counterexample in the bounded search
     - 15 s
   * - planted fault: look-ahead copy against the wrong source
     - counterexample in the bounded search
     - 36 s
   * - planted fault: read data loaded an edge late
     - no verdict, PDR at frame 31 after 3,540 s
     - 4,069 s

The last case is a listed miss: release 3.0's proof found it at step 70 in 972 s, and with the mended runs left out
PDR did not reach it within the hour. ``make test-prove-release`` therefore fails at its first case.

Layout
------

A run of the whole flow on the mended netlist (38,517 cells after synthesis, 260 more than release 3.2's) met the
period and hold, but its clock tree came out two levels deeper: the tree builder judged the tree deep and joined
far cells in twos to fours, with 1,629 cells against release 3.2's 1,280 and paths of 10 to 14 levels against 8 to 12.
The mean arrivals moved off release 3.0's by up to 0.080 ns (``clk_core`` +0.080 ns at the slow corner, ``clk_reg``
-0.076 and -0.058 ns at the slow and typical corners, against the bound of 0.05 ns), the drop-in tables rose to 569,
497 and 494, and the block drew 25.64 mW, 0.43 mW more in the clock. It was dropped.

Release 3.2's database already meets every target of release 3.2, so the release takes it and changes only what the
RTL changes. The base is rebuilt from commit 7928197, and its DEF equals release 3.2's byte for byte (md5
3c6c8511...). ``scripts/eco_netlist.py`` gives the synthesized netlist of the mended RTL release 3.2's scan cells,
chain order and chain ends, its spare cells and the routed clock stage's cells ahead of clock gates, and adds the
three new registers to the ``clk_reg`` chain. ``flow/update.tcl`` holds the port buffers and has the routed database
take on that netlist. The layout tool pairs registers, blocks and ports by name and proves which nets the standing
cells already carry: of 31,746 inputs of registers, blocks and output ports, 22 take another signal, 5,138 nets are
proved equal and none is left undecided, and of 47,551 cells 3 go and 16 come before repair.

The first tries showed three faults, each mended in the stage:

* Without the clock stage's cells in the new netlist, the layout tool took the three delay cells ahead of three
  port clock gates out as unneeded, and the layout tool's estimate showed hold at -0.283 ns into
  ``u_trigger[0].u_unit.record_index``. The cells now join the netlist from the clock port and pair by name.
* The layout tool resized ``rst_core_n``'s port buffer from 2x to 1x for its new loads. Port buffers are now held.
* The layout tool hung ``u_core_reset.stage[1]`` on ``clk_reg``'s early branch for the clock gates. That put the
  models' ``clk_reg`` minimum tree path at 0.32 ns against 0.98 ns and left 0.023 ns of removal slack into
  ``ready_current`` at the fast corner, and on ``front_request``'s leaf the other two made ``scan_out[7]`` 0.09 ns
  later. Each new register now takes the nearest leaf of its clock that clocks no register at a port: all three sit
  on ``read_waiting``'s leaf.

The sign-off's ``frozen`` check compares the final layout with release 3.2's: ports, pins, pin order, outline and
clock trees are unchanged but for the three new registers, and 23 cells were added, 3 removed, 1 resized and 4
moved, with 62 nets routed again.

Release run
-----------

The ``--record`` run (``SIGNOFF_ARGS=--record make signoff``) ran on the layout that commit 06540f2 builds, in the
working folder, from 03:27 to 04:11 UTC, and its sign-off ended at 03:58 UTC::

   PASS  frozen       6 of 6 items passed
   PASS  size         2 of 2 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pct: 31 passed; not applicable: levels, faults, record

Every check passed, the frozen check against release 3.2's layout and the size check against the locked limits'
new plan of 32,000 cells among them (37,651 cells, buffers and ties aside, against its bar of 48,000), and the DRC
ran the kit's extra rules (862 rules, 0 markers). The mutant check caught 29 of 30 mutants and 20 of 20 in control
logic; the survivor ties ``u_front.u_core_reset.stage[0]`` to 1 (section Open). Of the project's 16 items, 15
passed and the drop-in check failed on the Liberty models alone::

   failed: dropin
   15 passed, 1 failed

``.ci/run`` passed with an empty home folder on a clean clone of commit f40b98f, the release with these documents, in
7 minutes 16 seconds.

``SIGNOFF_ARGS=--release make signoff`` then ran from a clean clone of commit ec34f57 in an empty build folder, with
the locked limits beside the clone. It rebuilt release 3.2's layout as the base (DEF md5 3c6c8511..., release
3.2's), and its final DEF equals the ``--record`` run's byte for byte (md5 45484bb4...). It started at 03:27 UTC,
the layout was ready at 03:38, and its sign-off ended at 04:01 UTC::

   PASS  size         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS pct: 32 passed; not applicable: levels, faults

with the DRC at the release bars (590 rules, 0 markers) and every figure as in the ``--record`` run. Release 3.3 is
signed off. Of the project's 16 items of ``make signoff``, 15 passed and the drop-in check failed on the Liberty
models alone::

   failed: dropin
   15 passed, 1 failed

The whole run ended at 04:14 UTC, 47 minutes after it started. The two runs ran side by side.

Figures
-------

Release 3.2 figures are those of its ``--record`` run and release run, and release 3.3 figures those of its
``--record`` run (the release run's equal them).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 3.3
   * - setup, ``func``, slow, typical, fast
     - +0.093 (table 2's read capture), +1.466, +1.972
     - +0.093 (table 2's read capture), +1.466, +1.972
   * - setup, ``shift``, slow
     - +1.826
     - +1.824
   * - hold, slow, typical, fast (``func``)
     - +0.229, +0.142, +0.098
     - +0.229, +0.142, +0.098
   * - removal into the register port's flags, fast
     - 
     - +0.304 (``hold_asynchronous`` of the timing table)
   * - ``filter_update`` setup, slow and fast
     - +0.797, +4.640
     - +0.797, +4.640
   * - SRAM read capture, slow (log, tables 0 to 3)
     - +0.418, +0.316, +0.134, +0.093, +0.212
     - +0.419, +0.316, +0.136, +0.093, +0.211
   * - mean arrivals, ``clk_core`` and ``clk_reg``, slow, typical, fast
     - 1.663, 1.034, 0.678 and 1.040, 0.639, 0.415
     - 1.664, 1.034, 0.678 and 1.047, 0.643, 0.417
   * - clock spread, ``clk_core`` slow and fast; port skew
     - 0.271, 0.101; 0.075
     - 0.271, 0.101; 0.075
   * - drop-in tables more than 0.05 ns worse than release 3.0's, slow, typical, fast
     - 476, 346, 476
     - 482, 351, 476, and the new arc from ``rst_core_n`` to ``clk_reg``
   * - Liberty models against the sign-off: ports, minimum period
     - within 2.2 ps, within 0.8 ps
     - within 2.3 ps, within 0.8 ps
   * - cells after synthesis (without buffers and ties), routed standard cells
     - 38,257, 774,644 um2
     - 38,517 (37,651, against the size check's bar of 48,000), 775,001 um2
   * - signal wire, vias
     - 3,016,358 um, 382,774
     - 3,019,229 um, 382,907
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.428 mV, 0.476 mV
     - 0.428 mV, 0.476 mV
   * - DRC with the kit's extra rules, LVS
     - 0 markers in 862 rules, clean
     - 0 markers in 862 rules, clean
   * - coverage, mutants
     - 99.74% / 98.73%, 30 of 30 and 20 of 20
     - 99.74% / 98.74%, 29 of 30 and 20 of 20
   * - power on the workload (clock, flops, combinational, SRAMs)
     - 24.77 mW (5.03, 9.62, 8.35, 1.77)
     - 24.78 mW (5.03, 9.63, 8.35, 1.77)

Open
----

* ``make test-prove-release`` gives no verdict on the planted late read data within the hour (section Proofs).
* The mutant that ties ``u_front.u_core_reset.stage[0]`` to 1 releases the new synchronizer one ``clk_reg`` edge
  early and shows at no port: the front end's flag can set only while the synchronized ready flag is low, which
  lasts until edge 20 after the pin rises.
* After a core reset the front end waits to see the ready flag low. If ``clk_reg`` stops before its first edge after
  ``rst_core_n`` rises, or has no edge within the 19 ``clk_core`` cycles after the rise, the front end can miss the
  flag and then takes no transfer until the next core reset. The integration notes give the rule.
* ``ID`` still reads revision 0x03, so software cannot tell release 3.3 from releases 3.0 to 3.2.
* The drop-in bound on the Liberty models stays open as in release 3.2, with the tables that the mends add (section
  Figures).
