Release 3.4
===========

Release 3.4 mends the register port's take at the first edge of a core reset, and is release 3.3's routed layout
with the netlist of the mended RTL. The RTL is that of commit f1a3935. The layout starts from release 3.3's routed
database, which make rebuilds from commit ec34f57 (which in turn rebuilds release 3.2 from commit 7928197), and the
layout tool has it take on the new netlist. Release 3.4 is commit d68e536.

.. image:: ../doc/images/pct_3_4.png
   :alt: routed layout of release 3.4, SRAMs in green, with the 30 spare groups marked

A take against a core reset
---------------------------

Release 3.3 stops the register port taking transfers from the fall of ``rst_core_n`` with ``ready_current``, which
the port's own reset synchronizer clears asynchronously. The flag entered ``take``, which ``front_request``,
``read_waiting``, ``reg_ack`` and the enable of the transfer buffer's clock gate all sample at one ``clk_reg`` edge.
A fall within a setup window of that edge lets each of them resolve its own way. Where ``read_waiting`` saw the take
and the gate missed it, the buffer still held the previous write: once the core was ready the retry carried that
write out again after every acknowledge, the read was never acknowledged, and the port stayed stuck until
``rst_reg_n``.

The gate now opens on ``reg_req && !reg_ack && buffer_free && ready_seen && reset_n``, the take without the flag.
``ready_seen`` is a synchronizer output, so the gate takes nothing that the core reset changes asynchronously, and at
such an edge the buffer holds the requester's transfer whether the take is seen or not. A request raised then meets
a core in reset and is dropped once the ready flag is seen low, a read marked waiting is served again from the
buffer once the core is ready, a posted write acknowledged then is discarded, and a write not acknowledged is taken
again. Outside that edge the new enable equals the old one.

The interface description now lets an edge up to 7.5 ns after the fall take a transfer, since in silicon the clear
reaches the handshake registers some nanoseconds after the pin. Timing stops at the clear pins, so the constraints'
bound did not reach these paths. ``make reset-take`` traces them through the clears' arcs, one corner a session::

   PASS slow_1p08V_125C front_request: 2.556 ns from the fall of rst_core_n, bound 7.500 ns
   PASS slow_1p08V_125C read_waiting: 2.879 ns from the fall of rst_core_n, bound 7.500 ns
   PASS slow_1p08V_125C reg_ack: 3.056 ns from the fall of rst_core_n, bound 7.500 ns

and 0.972 to 1.829 ns at the typical and fast corners. With the bound set to 2 ns the check fails.

Test
----

The run ``core_reset`` ends with 32 rounds (``+test=take_against_core_reset`` runs them alone). Each writes
``AMP_MIN``, so that the buffer holds that write, raises a read of ``STATUS`` or a write of ``AMP_MIN`` and lets
``rst_core_n`` fall 0.05 ns before the edge that would take it, for 400 ns. The simulator's RTL runs force each of the
16 views of that edge by ``front_request``, ``read_waiting``, ``reg_ack`` and the gate, for the read and for the
write. Each round checks the transfers that the core carries out (the earlier write never again, nothing
unrequested, the read once, the write at most once and exactly once unless acknowledged at the edge), the read's
value against the model, and that the port then reads, writes and reads back ``AMP_MIN``. On the release 3.3 RTL::

   FAIL cycle 1079: read of STATUS with the take seen by front_request 0, read_waiting 1, reg_ack 0 and the buffer gate 0: not acknowledged within 100 clk_reg cycles, the port is stuck
   FAIL cycle 1087: read of STATUS with the take seen by front_request 0, read_waiting 1, reg_ack 0 and the buffer gate 0: the core carried out the earlier write of AMP_MIN again, 12 times
   FAIL cycle 1087: read of STATUS with the take seen by front_request 0, read_waiting 1, reg_ack 0 and the buffer gate 0: the core never carried out the read
   take_against_core_reset: 4 of 32 rounds failed

and on the mended RTL ``0 of 32`` (``+test=take_against_core_reset`` at one lane and 7.5 ns in the simulator). The
four failing rounds are the reads in which ``read_waiting`` sees the take and the gate misses it. Where only
``front_request`` sees it, the request meets a core in reset and is dropped, and the read is taken afresh, so those
rounds pass on release 3.3 too. For the read ``reg_ack``'s view changes nothing, and for the write ``read_waiting``'s
view changes nothing.

The sign-off's testbench build may not reach inside the DUT, so the forcing stands behind the RTL runs' define, and
the sign-off's RTL and netlist runs take one unforced round of each kind, which passes on release 3.3 too. The forced
rounds run at two and four lanes at 7.5 ns and at one lane at 8.333 ns in ``make bench-lanes``, part of ``make
test``. The register monitor's rule that no write is acknowledged in a core reset now starts at the first
``clk_reg`` edge more than 7.5 ns after the fall.

Reset crossings
---------------

``make reset-crossings`` elaborates the RTL and lists every register, clock gate and SRAM input that takes data,
through logic, from a register or pin that another reset clears asynchronously. Each pair needs a reason in
``scripts/reset_crossings.txt``. On release 3.4 it finds 12 pairs: the three handshake registers that take the
core-reset flag, the core's synchronous clear register, the request synchronizer's first stage and the front end's
two clock gates, which take registers of the front-end reset. With release 3.3's gate enable planted it fails::

   FAIL not allowed u_front.u_buffer_gate.u_cell <- u_front.ready_current
   reset crossings: 13 found, 1 failed

No other register or gate takes the core-reset flag. Reading the buffer gate's pairs showed a weakness that release
2.0 brought in: ``rst_reg_n`` closes the gate through ``reset_n`` and opens it through the clear of a busy
request, and no constraint orders the two paths (section Open).

Proofs
------

The new enable differs from release 3.3's only while the front end refuses a transfer for a core reset that its
synchronizer does not show yet, which the mended files already leave out, so both proofs keep their assumptions.
A first form of the mend, which left ``ready_seen`` out of the enable too, changed the buffer in many more states,
and its proof against release 2.2 had not ended after 24 minutes, against 571 s for release 3.3. It was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make prove-release-3-0``
     - proved by simplification, 17,647 flops
     - 506 s
   * - ``make prove-release``
     - proved by simplification, 17,618 flops
     - 710 s

Both ran side by side in the working folder before the release run; in the ``--record`` run they took 531 s and
685 s.

``make test-prove-release`` ran on the same RTL in the working folder. The planted late read data again gave no
verdict (PDR at frame 23 after 3,540 s, 4,131 s in all), so the target fails at its first case, as in release 3.3.
The other four cases, run one by one, ended in counterexamples: the late request copy at step 52 in 3 s, the
clocks without the ratio bound at step 52 in 1 s, the filter gate without bit 20 at step 5 of the bounded search
in 20 s, and the look-ahead copy against the wrong source at step 10 in 41 s.

Layout
------

The base is rebuilt from commit ec34f57 as a clone of the repository, since its own build rebuilds release 3.2
from commit 7928197. The nested build took 10 minutes, its final DEF equals release 3.3's byte for byte (md5
45484bb4...) and its own base equals release 3.2's (md5 3c6c8511...). ``scripts/eco_netlist.py`` gives the new
netlist release 3.3's scan cells, chains, spare cells and clock stage cells, and ``flow/update.tcl`` has release
3.3's routed database take on it. Of 31,746 inputs of registers, blocks and output ports 7 take another signal,
5,242 nets are proved equal and none is left undecided, and of 47,571 cells 8 go and 3 come before repair. The
sign-off's ``frozen`` check compares the final layout with release 3.3's: ports, pins, pin order, outline and clock
trees are unchanged, and 5 cells were added, 6 removed, 4 resized and 5 moved, with 39 nets routed again.

The new enable adds one gate input to ``reg_ack``'s register output, which makes ``reg_ack`` 0.042 ns later at the
slow corner. Against release 3.3's models no table is more than 0.05 ns worse, and ``reg_req``'s setup to
``clk_reg`` is up to 0.580 ns smaller, since ``reg_req`` no longer reaches the gate through the take. In the layout
mode of the constraints, where ``scan_mode`` is free, the final stage reports -0.067 ns on the path from
``scan_mode`` through the front-end reset's bypass to the gate's enable against the crossing bound of 7.5 ns. The
sign-off's modes hold ``scan_mode`` constant, and that path does not exist in them.

Release run
-----------

The ``--record`` run (``SIGNOFF_ARGS=--record make signoff``) ran on a clean clone of commit c60f973 in an empty
build folder, with the locked limits beside it, from 06:21 to 07:24 UTC, alongside a trial of ``.ci/run`` and the
planted proofs. It rebuilt release 3.3's layout as the base (DEF md5 45484bb4..., release 3.3's), and its final DEF
equals the one built in the working folder (md5 c8522dfb...)::

   PASS  frozen       5 of 5 items passed
   PASS  size         2 of 2 items passed
   N/A   record       figures written to runs/signoff.csv, not compared
   SIGNOFF PASS pct: 31 passed; not applicable: levels, faults, record

Every check passed, the frozen check against release 3.3's layout among them, and the DRC ran the kit's extra rules
(862 rules, 0 markers). The mutant check caught 29 of 30 mutants and 20 of 20 in control logic; the survivor is
release 3.3's (section Open). Of the project's 17 items, 16 passed and the drop-in check failed on the Liberty models
alone::

   failed: dropin
   16 passed, 1 failed

Commit d68e536 adds the run's ``runs/signoff.csv``. ``SIGNOFF_ARGS=--release make signoff`` then ran from a clean
clone of that commit in an empty build folder, with the locked limits beside the clone. It rebuilt release 3.3's
layout as the base (md5 45484bb4...), and its final DEF equals the ``--record`` run's byte for byte (md5
c8522dfb...). It started at 07:09 UTC, the layout was ready at 07:23, and its sign-off ended at 07:50 UTC::

   PASS  frozen       5 of 5 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS pct: 32 passed; not applicable: levels, faults

with the DRC at the release bars (590 rules, 0 markers) and every figure as in the ``--record`` run. Release 3.4 is
signed off. Of the project's 17 items of ``make signoff``, 16 passed (the proofs in 630 s and
729 s) and the drop-in check failed on the Liberty models alone::

   failed: dropin
   16 passed, 1 failed

The whole run ended at 08:08 UTC, 59 minutes after it started, beside the planted proof of the late read data.


Figures
-------

Release 3.3 figures are those of its ``--record`` run, and release 3.4 figures those of its ``--record`` run (the
release run's equal them).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.3
     - Release 3.4
   * - setup, ``func``, slow, typical, fast
     - +0.093 (table 2's read capture), +1.466, +1.972
     - +0.093 (table 2's read capture), +1.466, +1.972
   * - setup, ``shift``, slow
     - +1.824
     - +1.824
   * - hold, slow, typical, fast (``func``)
     - +0.229, +0.142, +0.098
     - +0.229, +0.142, +0.098
   * - mean arrivals, ``clk_core`` and ``clk_reg``, slow, typical, fast
     - 1.664, 1.034, 0.678 and 1.047, 0.643, 0.417
     - 1.664, 1.034, 0.678 and 1.047, 0.644, 0.417
   * - clock spread, ``clk_core`` slow and fast; port skew
     - 0.271, 0.101; 0.075
     - 0.271, 0.101; 0.075
   * - drop-in tables more than 0.05 ns worse than release 3.0's, slow, typical, fast
     - 482, 351, 476, and the arc from ``rst_core_n`` to ``clk_reg``
     - 481, 350, 473, and the same arc
   * - cells after synthesis (without buffers and ties), routed standard cells
     - 38,517 (37,651), 775,001 um2
     - 38,385 (37,517), 774,979 um2
   * - signal wire, vias
     - 3,019,229 um, 382,907
     - 3,019,764 um, 382,925
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.428 mV, 0.476 mV
     - 0.428 mV, 0.476 mV
   * - coverage, mutants
     - 99.74% / 98.74%, 29 of 30 and 20 of 20
     - 99.74% / 98.74%, 29 of 30 and 20 of 20
   * - power on the workload (clock, flops, combinational, SRAMs)
     - 24.78 mW (5.03, 9.63, 8.35, 1.77)
     - 24.78 mW (5.03, 9.63, 8.35, 1.77)

Open
----

* The forced views run only in the simulator's RTL runs; the sign-off's bench runs one unforced round of each kind.
* ``rst_reg_n`` reaches the buffer gate's enable directly and through the clear of a busy request, with no order
  between the two; a glitch at a ``clk_reg`` edge could clock the buffer while the core still carries out the
  abandoned transfer. Present since release 2.0, and no run tests it.
* ``make test-prove-release`` still gives no verdict on the planted late read data within the hour (section
  Proofs).
* The mutant that ties ``u_front.u_core_reset.stage[0]`` to 1 still survives.
* ``ID`` still reads revision 0x03.
* The drop-in bound on the Liberty models stays open, as in release 3.3.
