Cambrai-PCT design review
=========================

The plan was reviewed against the statement of work before design work began, by reviewers who had no part in it and
who worked concrete cases through it. A second reading of the plan added the cases R14 to R19, the review of the first
full layout added R20, a reading of the interface description as a testbench author added R21, and the coast limit of
release 1.1 added R22. The plan of release 2.0 (area recovery in a smaller outline) was reviewed before it was
issued (F1 to F5), and its change list by one reviewer before it was built (R23 to R27). The plan of release 2.1
(hand-off readiness) was reviewed before it was issued (G1 to G5), and so were those of release 2.2 (a metal-only
change, H1 and H2), release 3.0 (a 133.3 MHz grade laid out afresh, I1 to I5), release 3.1 (a power recovery of
release 3.0 that replaces it in place, J1 to J5) and release 3.2 (the release 3.1 RTL laid out again to hold the
drop-in, K1 to K5). Each finding is fixed in the
specification, the RTL, the layout flow or the ECO's change list, and the table names the testbench run
(``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset of one domain during a register transfer writes 0 to address 0, pairs a late read acknowledge with the
       next read, or raises ``reg_ack`` with zero data during a core reset.
     - high
     - Crossing data registers have no reset, each domain's reset state crosses to the other, the core abandons a
       request whose level falls, and the front end acknowledges nothing while the core is not ready.
     - ``core_reset``, ``reg_reset``
   * - R2
     - One prefetched entry cannot follow entries crossed inside the block after a fire, or a half swap, so the
       channel goes dead until the axis reverses.
     - high
     - Four-entry queue refilled at one read per cycle, reload writes in free cycles, a last-entry flag, and
       retirement of a missed entry in its own cycle.
     - ``dense_targets``, ``reload``
   * - R3
     - The fine-time code reaches 32 when the position lands on the target, and divides by zero when the axis rests
       there.
     - high
     - Half-open crossing test, code ``31 - floor(32 n / d)`` with ``n < d``, hysteresis of at least 1.
     - ``exact_hits``
   * - R4
     - Four CORDIC iterations do not fit in one cycle at the slow corner.
     - high
     - Three iterations per stage in six stages, products in parallel, the latency table recounted to 22 cycles.
     - placed and routed timing at the slow corner (run records "Trial netlist through placement" and "First
       full pass"), ``workload`` latency figure
   * - R5
     - The east SRAM stack is taller than a core derived from a smaller synthesis result.
     - high
     - Channel and band heights derived from the core height with stated minimums, and the floorplan script stops
       if they do not fit.
     - floorplan check in CI and on the final layout
   * - R6
     - Heads rejoin with a period slip after three or four fail during a long deceleration.
     - high
     - A failed head's unwrap state is reloaded from the lowest-numbered valid head, from the prediction only when no
       head is valid, and ``STATUS.ALL_OUT`` records the loss of all four.
     - ``failed_heads``
   * - R7
     - The innovation counts a correction twice when sets arrive every cycle.
     - medium
     - The innovation is taken against the position that the filter holds after the same edge.
     - ``workload``, model filter step
   * - R8
     - Pulses of four cycles or more merge at the pin.
     - medium
     - A channel is blocked for ``max(4, WIDTH + 1)`` cycles after a fire, and crossings inside the block are missed.
     - ``wide_pulses``
   * - R9
     - Reset-tree skew corrupts an SRAM write in progress.
     - medium
     - SRAM address and data registers have no reset, and every clear near the SRAMs is synchronous.
     - ``core_reset`` (read-back of both entries)
   * - R10
     - The register port is too slow to refill an idle half before the active one ends.
     - medium
     - Posted writes, auto-incrementing table address, ready bit per half, underrun flag.
     - ``reload``
   * - R11
     - A homing step overflows the velocity and sweeps the tables.
     - medium
     - Shadow offsets applied together, a preset on the same set, channels disabled after reset, and no crossing
       taken across a preset.
     - ``homing``
   * - R12
     - The SRAM channels are packed while the band is nearly empty, and the address hold figure was understated.
     - medium
     - The channels hold only SRAM registers, hold buffers and ties, and the trigger logic is in the band.
     - global route of the first full pass: overflow at the channel mouths cleared by the Metal2 and Metal3
       reserves, 1,165 hold buffers, routed with no violation
   * - R13
     - Log readout starves under sustained firing.
     - medium
     - A log read has priority over a FIFO write, and drops are counted.
     - ``log_overflow``
   * - R14
     - Falling entries enabled below their targets are retired as missed at once, so a downward scan after an upward
       one fires nothing.
     - high
     - An entry is missed only if the axis has crossed it in an allowed direction since the last retirement, and an
       entry waiting for a return stroke arms once the axis is past it by the hysteresis.
     - ``reversals``
   * - R15
     - An entry crossed before it arms neither fires nor retires and blocks its channel.
     - high
     - Hysteresis applies only against the direction of the last crossing, and an unarmed entry passed by the
       hysteresis is retired as missed.
     - ``reversals``
   * - R16
     - The prediction substituted for failed heads is three cycles old, so two failed heads hold the filter behind the
       axis and four make the velocity decay.
     - high
     - The substitute is advanced by five cycles of velocity to the innovation subtract, and a set with no head in its
       window forces the innovation to 0.
     - ``failed_heads``
   * - R17
     - The prefetch past the last entry of a half stops the channel before its queued triggers fire.
     - high
     - Fetching pauses without a ready half and resumes when one is marked ready, and underrun is flagged only when the
       queue has emptied.
     - ``reload``
   * - R18
     - An asynchronous core reset changes the inputs of the SRAM input registers at a clock edge and writes a table
       word to a wrong address.
     - high
     - Only the output-port registers take the asynchronous reset. The SRAM enables are cleared synchronously one edge
       before the logic that drives them.
     - ``core_reset``
   * - R19
     - A posted write replayed after a core reset lands at the reset table address or re-enables a channel.
     - high
     - The front end discards a posted write that the core had not carried out, and serves again only transfers it had
       not acknowledged.
     - ``core_reset``
   * - R20
     - The throughput target of 500 sets per 1000 cycles was written for the planned two lanes. It blocked the sizing
       rule, which picks the lane count nearest the statement of work's 32,000 cells: one lane gives 41,984 cells
       and two give 48,754, so the block was built with 16% more cells than the rule gives.
     - medium
     - One lane. The target is 250 sets per 1000 cycles, one set every four cycles, with a trigger latency of 24
       cycles and no spread. The testbench also runs at two lanes, where the latency is 22.
     - ``workload`` (throughput), every run (latency), closing sign-off run
   * - R21
     - The specification set ``STATUS.EARLY`` at the edge that drops an early set and ``STATUS.HEAD_OUT`` and
       ``ALL_OUT`` at the unwrap edge, while the RTL registers each event first and updates ``STATUS`` and
       ``EARLY_COUNT`` one edge later. A read or a clear in that one edge sees the difference, and no run did that.
     - low
     - The specification and the model take the RTL's timing: ``STATUS`` and ``EARLY_COUNT`` follow the registered
       event one edge later.
     - ``early_sets`` (its status timing case)
   * - R22
     - When no head is in its amplitude window, or when the sample stream stops, release 1.0 goes on firing every
       entry that the filter's extrapolated position crosses, without bound, so a stopped converter or a soiled scale
       drives trigger pulses at positions that no head has measured.
     - high
     - Release 1.1, made as an ECO, adds ``COAST_LIMIT``. A count of ``clk_core`` cycles since the last set with a
       head in its window sets ``STATUS.COAST`` when it reaches the limit, and the channels then retire crossed
       entries as missed, with no pulse and no record, until software clears the bit. A limit of 0, the reset value,
       keeps the behaviour of release 1.0.
     - the coast cases of the ``failed_heads``, ``early_sets``, ``core_reset`` and ``reg_reset`` runs, each shown to
       fail on an RTL copy with its rule broken, and the ECO sign-off (run record "Release 1.1")
   * - F1
     - Narrowed widths can change outputs that no test sees: an APPLY that moves every offset by two periods at
       ``SHIFT_P`` = 0 and ``LOOKAHEAD`` = 0 steps the look-ahead position by 2^25, which a 25-bit fine-time divider
       cannot divide, while the testbench moves at most 150 units a cycle.
     - high
     - The divider keeps the specification's 49-bit operands. The only narrowed width is the log record's, whose bits
       63:50 are zero by its definition. Each change whose registers map one to one is proven by the equivalence
       checker against release 1.1, and the others give their argument in the commit message.
     - equivalence of the register-bank change against release 1.1, and the locked testbench
   * - F2
     - Four SRAMs, two channels of 142.74 um, two halos and the 97 east pins at 2.5 um in the band need a core at
       least 1313.84 um high, so the planned smaller die cannot hold the east stack and pins.
     - high
     - The east pins take Metal3 and Metal5 (122.5 um of span), tables 1 and 2 face the band and tables 0 and 3 face
       channels of their own of 106.28 um, and the floorplan's stack check counts the pin span and the band's
       register strips. The area at 52% sets the die, and the stack needs less.
     - the floorplan check, and global routing at the new outline (run record "Release 2.0")
   * - F3
     - A fixed outline fails the 52% check once the savings land, since removing the top-level cells alone gives
       50.6%.
     - medium
     - Until the RTL freeze the floorplan derives the outline from each run's area. Outline, pins and die goal are
       fixed once, at the freeze.
     - the floorplan check at each landing
   * - F4
     - Sharing the unwrap adders across heads at one lane makes a COMMAND written at edge 11 or 12 miss its offset.
     - medium
     - Unwrap sharing is not done.
     - ``command_against_sets`` in ``+test=early_sets``
   * - F5
     - The kept ECO stage buffered the ``clk_reg`` pin on every run, so a first ECO on release 2.0 would put a second
       buffer behind the one that the clock script places.
     - medium
     - The pin buffer left the ECO stage with the release 1.1 change list, and the clock script places it.
     - an ECO run on the release 2.0 database with an empty change list, which adds no cell and rebuilds equal views
   * - R23
     - Bounds computed from the head's target and hysteresis put a 40-bit adder ahead of the compares, on the path
       from each channel's decision through ``channel_ready`` to the register bank's acknowledge and read-data gate,
       about 1.1 ns longer than the path that release 1.0 met by 0.9 ns.
     - medium
     - The change was withdrawn before layout, and the bounds stay registers.
     - setup slack of the release 2.0 sign-off
   * - R24
     - The change list moves the cell area by about 8% on the fixed release 1.0 outline, so the starting utilization
       falls to 50%.
     - medium
     - The outline is derived again from the release 2.0 netlist (F3).
     - the floorplan check
   * - R25
     - Decoding the bank writes without the ready term leaves the decision path into the register bank's acknowledge
       and read-data gate, which is a true path.
     - low
     - The path is kept and timed.
     - setup slack of the release 2.0 sign-off
   * - R26
     - A register-port reset while a TABLE_HIGH write waits behind a fetch lets the front end load the next
       transfer's data in reset, and the SRAM then writes that word. With the write-data register the window was
       about 5 ns, and reading the bus data at the SRAM edge widens it to a clk_core cycle.
     - high
     - The front end's transfer buffer loads only out of reset, which closes the window in both forms.
     - side-by-side runs of the old and new RTL with resets aimed at a pending table write and a held-off take,
       and ``+test=reg_reset``
   * - R27
     - The argument for the low write word left out the core reset as a second writer of ``TABLE_LOW``, and the
       list counted three clock gates where four go.
     - low
     - A core reset clears ``TABLE_LOW`` two edges after ``core_srst_sram`` stops the SRAM, so the argument holds, and
       the count of clock gates is four.
     - ``+test=reload``, ``+test=core_reset``
   * - G1
     - Spare scan flops with a tied clock fail the floorplan and scan check and the scan shift check, which take an
       off-chain scan flop for a fault, and a spare made before the stitch stops the stitch at its tie cell.
     - high
     - The spare flops take ``clk_core`` before the tree is built and join the chains at the stitch, so neither check
       needs an exception. A spare flop's D is tied, so it never ends a chain.
     - the floorplan and scan check, the scan shift check through all eight chains, and the equivalence proof of the
       placed netlist, on the release 2.1 layout
   * - G2
     - About 50 groups of nine spare kinds with their ties take about 8,250 um2, against 7,505 um2 left under the
       release 2.0 routed-area goal before the clock pin buffer, repair and hold cells.
     - high
     - The spares are sized by area, at most 4,000 um2 with their ties, which gives 24 groups (3,919 um2). The goal is
       unchanged.
     - the goal on ``cell_area_um2``
   * - G3
     - In ``early_sets`` the stream's mode changed right after a wait that returns at a falling edge, while the sample
       driver read the mode in another process at the same edge, so process order decided one accepted set, and the
       run compared its count with a figure that the same process computed.
     - medium
     - The mode changes are made in the stimulus process at a stated edge, and the run asserts fixed counts of
       accepted and early sets for each lane count.
     - ``+test=early_sets`` at one, two and four lanes in both simulators, and a run with the old ordering that fails
   * - G4
     - A model whose ``clk_core`` minimum period is at most the period can still disagree with sign-off by 150 ps,
       as a view with nominal wire capacitance or no uncertainty would.
     - medium
     - The models are written from the sign-off Liberty and parasitics, and a check holds their minimum period to the
       period less sign-off's worst register-to-register setup slack within 20 ps at the slow, typical and fast
       corners, and their port arcs to sign-off's port timing.
     - ``make check-views`` against the sign-off report of the release layout, and ``make test-check-views``
   * - G5
     - One macro power figure is added to every SRAM, so the busiest SRAM's rate applied to all five would overstate
       the workload's power.
     - medium
     - The busiest SRAM's rate sets ``power.macro_mw`` for the IR check and is named a bound. The workload's power is
       the sign-off cell power plus each SRAM's own rate times the datasheet's energy per access at 120 MHz.
     - the power and IR checks with the bound, and the per-SRAM table of the run record "Release 2.1"
   * - H1
     - ``COAST_LIMIT`` takes ``core_srst`` through its data input on the configuration clock gate, which a write of
       ``FILTER``, ``AMP_MIN`` or ``AMP_MAX`` also opens, so its data input holds its own output. Inverters at the
       data input and at every load would store the reset's 0 as 1 and read it back as 0, leaving the limit off
       after reset, and a hold path through the raw output would toggle bit 12 on every such write.
     - high
     - A spare mux forces bit 12's data input high while ``core_srst`` is asserted, as synthesis builds the bits that
       reset to 1 in ``AMP_MAX`` and ``FILTER``. The flop, its loads and its scan link stay, and the patched RTL resets
       ``COAST_LIMIT`` to 0x1000.
     - ``limit_across_config_writes`` in ``+test=early_sets`` and ``+test=core_reset``, on the patched RTL and in the
       sign-off's runs on the synthesized and ECO netlists, and the sign-off's equiv and rtl proofs of the ECO netlist
   * - H2
     - With the default limit, software of release 2.1 that never writes ``COAST_LIMIT`` or clears ``STATUS.COAST``
       stops firing on a stream of one set every 5,000 cycles, or after a pause of more than 4,096 cycles between two
       sets with a head in their window, and stays silent until the next core reset.
     - medium
     - The specification and the integration notes state the bound: such software runs unchanged only while, after
       the first set, no two sets with a head in their window are more than 4,096 cycles apart, and otherwise writes
       ``COAST_LIMIT`` after every core reset.
     - ``run_default_limit`` in ``+test=early_sets``: ``COAST`` stays clear at a spacing of 4,096 cycles and is set at
       4,097, at the edge that the specification gives
   * - I1
     - Closing the last violations with the metal-only ECO stage repairs a database that the release does not sign
       off, because that stage writes its own database while the sign-off judges the layout flow's final one. The
       stage adds, moves and resizes no cell, so it can repair only with spares near the failing logic, and it uses
       up the spares kept for changes after tape-out.
     - high
     - The last timing repair is a stage of the layout flow on the routed database, with incremental routing, and
       the final database written after it is the one signed off. The metal-only stage runs on that database only
       with the empty change list.
     - the release sign-off of the final database, and the ECO run with the empty change list
       (``make check-empty-eco``), which must reroute no net
   * - I2
     - Moving a product such as velocity times ``LOOKAHEAD``, or the filter's shift, a register earlier samples the
       configuration register one cycle before the specification uses it, so the position is wrong for one cycle
       after each write. The locked testbench writes ``LOOKAHEAD`` and the shifts only at the start of a run with the
       axis at rest, and the sign-off's equivalence and RTL checks compare the netlist with the new RTL, not with
       release 2.2's.
     - high
     - Every RTL change of release 3.0 is proved sequentially equivalent at the ports to the release 2.2 RTL from
       reset. A change that is equivalent only while a register holds still is not taken, or comes with a new
       testbench case that writes that register in mid-traffic and is seen to fail on the unequal RTL.
     - the sequential equivalence proofs against the release 2.2 RTL (``make prove-release``, and
       ``make test-prove-release`` for its failing cases), listed in the run record "Release 3.0"
   * - I3
     - The SRAM's clock to ``A_DOUT`` is about 6.45 ns at the slow corner, 6.77 ns with the 5% derate. At 7.5 ns
       less 250 ps of uncertainty and the capture flop's setup, the read capture keeps about 0.1 to 0.3 ns before
       wire and clock skew, where release 1.0 measured 0.92 ns at 8.333 ns. The plan also named hold at the fast
       corner alone, while the SRAM's hold times on ``A_DIN`` and ``A_ADDR`` (1.05 and 0.85 ns) are largest at the
       slow corner.
     - high
     - Hold is met at the slow and fast corners. The read capture flops stand at the SRAM data pins, the read
       capture paths are in the closure order from the first placement, and any shift of an SRAM clock is budgeted
       against the SRAM's input setup and hold at both corners.
     - the sign-off's slack at every corner, and the read capture slack of each SRAM in the run record "Release
       3.0"
   * - I4
     - Placing each channel's queue beside its own table moves the 135-bit queue heads of tables 0 and 3 into the
       outer channels while the comparators stay in the band, so about 142 more nets turn into the band than the 128
       that tables 1 and 2 save. Queues 1 and 2 do not fit between the band's register strips (about 200,800 um2 at
       62% density against about 258,000 um2 of channel logic). A goal of no edge over the router's reserve can also
       be met by lowering the layer adjustments.
     - medium
     - No remedy is fixed in advance. Each channel's queue, head and compare path stay together, the nets that cross
       the band's west mouth are counted on the netlist for the chosen placement before layout, and the overflow
       goal holds the layer adjustments of release 2.1.
     - the mouth crossing count and the global-routing report in the run record "Release 3.0"
   * - I5
     - The crossing bound from the front end's held address to the core's read data (``u_front.front_address`` to
       ``u_regs.core_rdata``) is the worst path of the shift mode, with +0.947 ns against 8.333 ns in release 2.1,
       about +0.11 ns against 7.5 ns, and -0.08 to -0.24 ns on earlier layouts. The interface fixes the access edge,
       and the path runs from the front end in the north-west into the read multiplexer of registers spread over the
       block.
     - medium
     - The register read crossing is in the closure order and is shortened at the RTL without moving the access
       edge, for example by a select decoded and registered when the transfer is taken, with the equivalence proof
       of I2.
     - the crossing bound in both modes in the sign-off's slack check
   * - J1
     - The fine-time divider needs six adder operations by the edge that fixes the 24-cycle latency, so its first
       trial runs in the decision cycle. The channel's fire, the only signal that says the result is used, arrives
       after the 48-bit compares, too late for an isolation gate ahead of a 49-bit add. An enable built from
       registers (enabled, head valid, not blocked, not coasting) is open in about 97% of the workload's cycles and
       saves 2 to 3% of the dividers' switching, while its gate adds 0.25 to 0.30 ns at the slow corner on what was
       the worst path of the first 7.5 ns layouts.
     - high
     - The dividers are a place to look, not a booked saving. An isolation there needs a crossing prediction
       registered a cycle ahead, whose own compare counts against the saving, and the slack of the look-ahead to
       divider paths on the release 3.0 layout is read first. A lever that does not pay on the sign-off's figures is
       recorded as tried and dropped.
     - the power by unit before and after, and the look-ahead to divider slack of release 3.0, in the run record
       "Release 3.1"
   * - J2
     - Table 2's read capture kept +0.155 ns in release 3.0 only because the tree clocked the SRAMs 0.13 to 0.17 ns
       ahead of the registers' mean at the slow corner. A gate above a channel's subtree or a buffer level more or
       less moves an SRAM clock by a stage of 0.26 to 0.29 ns, so the read capture goes to about -0.1 ns, or at the
       fast corner the input hold of the log and table 3 (+0.095 ns) goes below zero.
     - high
     - Every clock-tree attempt reports each SRAM's clock arrival against its capture and launch registers, its
       read capture, input setup and input hold at the slow and fast corners on the clock-tree database, before
       routing (``make sram-clock``). The comment in the clock-tree script no longer claims most of a nanosecond of
       read capture slack.
     - the per-SRAM table of each tree attempt and of the release run in the run record "Release 3.1"
   * - J3
     - The release 2.2 proof cuts the input, lane, unwrap, fusion, filter, look-ahead, divider and SRAM wrapper
       modules and stops when one of their files differs, so a power change inside one of them turns an item of
       ``make signoff`` red, and a new proof against release 3.0 built the same way meets the same check. Taking them
       out of the cut puts their datapaths into a miter that took 741 s with them cut.
     - medium
     - Each proof names the modules that leave its cut and states its measured time, and ``make
       test-prove-release`` gains an unequal copy of each module that leaves the cut, on which the proof must fail. A
       change in a module that the proofs keep whole needs no new cut.
     - the proofs against releases 3.0 and 2.2 and their failing copies, with times, in the run record "Release
       3.1"
   * - J4
     - Raising the synthesized cell goal from 39,700 to 40,300 while the core stays fixed at 2,755,116 um2 with
       750,512 um2 of SRAM adds about 1,128 cells at 17.4 um2, which puts the starting utilization at 52.71% and fails
       the floorplan check, whose half point is 13,776 um2 of cells. A saving of more than that fails it too.
     - medium
     - The goal stays at 39,700 cells, and the cell area after scan insertion stays within the floorplan check's half
       point of 52% in the fixed outline, read at every synthesis.
     - the size goal of the sign-off and the floorplan check in CI
   * - J5
     - The integration notes tell the chip to balance its clocks to the block's mean arrivals. A tree with one level
       fewer moves ``clk_core``'s mean by 0.27 to 0.34 ns at the slow corner and 0.12 to 0.16 ns at the fast corner,
       so the chip's outputs from ``trig_*`` and ``m_axis_*`` change early and ``s_axis_*`` loses setup, while the
       block's own sign-off, which counts the port budgets from the mean, still passes and the LEF comparison sees
       nothing.
     - medium
     - The drop-in check compares each clock's mean arrival at all three corners with release 3.0's, within 0.05 ns,
       and each port's setup, hold and clock-to-output timing in the Liberty models, no worse than release 3.0's by
       more than 0.05 ns, besides the LEF's outline and pins (``make check-dropin``).
     - ``make check-dropin`` in ``make signoff``, and ``make test-check-dropin``, which fails on a moved pin, a
       later output and a later clock
   * - K1
     - The clock tree is at its bound and fails the models on its own: ``clk_core``'s mean arrival at the slow corner
       is 0.049 ns after release 3.0's, and the models' clock tree arcs of ``clk_core`` are up to 0.102 ns later at
       the slow corner. Every port fix re-clusters the leaves and moves the mean.
     - high
     - The trees come first, and each attempt is judged on its routed layout by the sign-off's mean arrivals and the
       drop-in check's tree arc lines. The tree keeps release 3.1's cells and release 3.0's 4x root buffer: a tree
       of 4x and 8x inverters with 16x leaf buffers came nearer release 3.0's means but drew 27.71 mW, and an 8x root
       on ``clk_core`` turned 167 more tables over at the slow corner. A routed clock stage then brings each port
       clock gate's registers to release 3.0's mean arrival and the gates whose registers fall outside the spread
       back inside it.
     - the clock arrival and tree arc lines of ``make check-dropin`` on every routed attempt and ``make sram-clock``
       on the clock-tree database, in the run record "Release 3.2"
   * - K2
     - Candidates were judged where the port arcs do not exist or are not final: the port cells change at the clock
       tree stage and the repair after routing still changes cells, so a figure read before routing can move by
       tenths of a nanosecond at the ports.
     - high
     - The split is taken for releases 3.0, 3.1 and 3.2 on their final layouts with one script (``make port-split``
       and ``make split-table``), every attempt is decided on its routed and repaired layout with its views and the
       drop-in check, and the routed clock stage records each estimate beside the arrival that the next pass
       measures.
     - the routed figures of each attempt and the clock stage's estimates against the next pass, in the run record
       "Release 3.2"
   * - K3
     - The scan ports follow the chain stitch, whose cuts leave each chain's first and last flop wherever they fall
       and move them with any placement change: ``scan_out[3]`` is about 1 ns later at the slow corner.
     - medium
     - The chain ends are release 3.0's flops, taken by name from its chain report by a committed generator
       (``scripts/interface_places.py``) and placed where release 3.0 had them, and the stitch fails if a chain
       would end on a flop that takes outside data.
     - the scan ports' lines of ``make check-dropin`` and the scan shift of all eight chains in ``make signoff``
   * - K4
     - The drop-in check read neither pin capacitance nor output transition: ``reg_wdata[11]`` has 3.4 fF in release
       3.0's slow model and 67.4 fF in release 3.1's, which delays a drive-2 driver by 0.149 ns, and the check
       passed it.
     - medium
     - The check also fails an input whose pin capacitance exceeds release 3.0's by more than 0.021 pF, the load
       that delays a drive-2 buffer by 0.05 ns at the slow corner, and an output transition table more than 0.05 ns
       slower, and lists every failing table.
     - ``make test-check-dropin``, which fails on release 3.1's committed views with 499, 371 and 463 failing tables
       (two of capacitance at each corner), and the drop-in item of ``make signoff``
   * - K5
     - The failing tables were counted by hand and some pins fall outside every copy: the reset pins, the
       single-bit enables and the clock pin.
     - medium
     - The split is built from the check's own list of failing tables at every corner, pin by pin, and assigns each
       table one cause: the clock at the port register, the register's clock-to-output or constraint, the cells and
       wires between register and pin, another register (a chain end or the worst path), the pin load or the clock
       tree.
     - the split tables of releases 3.1 and 3.2 in the run record "Release 3.2", with every failing table assigned
