Design review
=============

Before design work, concrete cases were worked through the plan (R1 to R9),
and a second pass through it added cases S1 to S4. Every one of these was
fixed in the specification before the RTL was written. The scan capture
change of release 1.1 was read the same way against the plan and the
constraints as built (C1 to C4), and was fixed in the constraints, the
documents and the ECO's repair stage, with the RTL unchanged. The stuck-at
test of release 1.2 was read against the specification's Scan test section,
the interface's Test mode section and the ECO netlist (P1 to P6), and so was
the pattern generator as it was built and run (G1 to G4), with the design
unchanged. Release 1.3's plan to close the frozen database in every mode and
in global routing was read against the scripts and records (S1 to S5 of its
own section), and the change as built against its runs (T1 to T4), with the
RTL unchanged. Release 1.4's plan of test points by functional ECO was read
against the coverage report, the ECO's scripts and the floorplan (P1 to P5
of its own section), and the stage as built against its runs (U1 to U9).
Each finding has a test or a run that covers it. Bench runs are
named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1. A drained lane stops its clock and its refresh count with it. A flow last granted at ts = N + 100 then looks 6.6 ms in the future after 6.8 ms of idling and is starved. Back-to-back configuration starves the refresh the same way.
     - high
     - The refresh interval is counted on the ungated clock, and a due refresh opens the lane's clock gate and takes the M slot ahead of configuration.
     - Bench ``test=refresh``: back-to-back configuration accesses to one lane while its refresh runs, and a lane idle past 2^19 units of ``now`` whose flow is then granted within its tolerance.
   * - R2. A parameter write that enables flow 5 waits for the next M slot, while the flow's first arrival overtakes it and is dropped. Arrivals queued ahead of a flush leave a phantom backlog.
     - medium
     - The decoder hands a lane an access only when its FIFO is empty, holds that lane's arrivals while the access is in progress, and holds a counter read until every FIFO is empty.
     - Bench ``test=framing``: enable followed by the first arrival, arrivals followed by a flush, a counter read behind dropped arrivals.
   * - R3. The data word of an unknown opcode, or one cut off by a core reset, is parsed as an arrival to flow 5.
     - medium
     - Self-framing words (bit 31 for configuration, bit 30 for a header, the length in the header). A data word outside a packet is answered with the error bit.
     - Bench ``test=framing``: an unknown opcode with data words, cut packets, stray data words, and a core reset between a header and its data word.
   * - R4. With the root at mid-height in the west strip, the clock route to lane 0's north-east flops is 4.2 mm, 3.0 to 5.0 ns of insertion delay against 3.5 ns.
     - high
     - The ``clk`` pin, root buffer and lane clock gates on the south edge at the boundary of the SRAM columns and the trees, and a met4 spine of strong buffers with a non-default rule and repeaters at most 1 mm apart.
     - Trial clock tree on the placed design, with insertion delay and skew for each lane at the slow corner (runs/).
   * - R5. SRAM pins lie on every edge. Port 1 read data routed round the macro loads each pin with 55 to 98 fF against 27.56 fF, and side pins sit 190 um from the nearest cell.
     - high
     - Rows on all four sides of each macro (40 um above, 50 um beside and between the macros), strong drivers beside the address pins, and the pins with the 0.04 ns slew limit listed as macro pins.
     - Floorplan check in CI; a run after global route with no capacitance or slew violation on any SRAM pin (runs/).
   * - R6. In scan shift one clock reaches the core tree and the reference tree, and a chain from a reference flop to a core flop misses hold by 1.6 ns.
     - medium
     - The reference-domain flops head one chain and pass into the core tree through a lock-up latch, and hold is repaired in ``scan_shift``.
     - Sign-off slack in ``scan_shift`` at both corners; the scan shift simulation through every chain.
   * - R7. Splitting cycle t+2 moves the state write to t+4, where the next event reads the same word on port 0.
     - medium
     - The SRAM accesses stay in t, t+1 and t+3. Logic that does not fit t+2 is retimed, and an extra stage may go only into the tree levels.
     - RTL assertions, active in every bench run: no SRAM port has two requests in a cycle, and no word is read on port 1 as port 0 writes it.
   * - R8. Counted from the event port, an arrival that just misses its A slot reaches the root 24 cycles later, against 12.
     - medium
     - The bound counts from the A slot taking the arrival (7 cycles). The port-to-root bound (24 cycles with an empty FIFO) is stated as well.
     - Bench ``test=workload``, with an arrival accepted in every phase: the grant comes exactly 11 cycles after the A slot, so the tree held the arrival by the next G slot (8 cycles, against 12), and the port-to-tree figure is at most 25 cycles.
   * - R9. A 20.16 ``RTC_INC`` does not fit a data word.
     - low
     - A 4.16 increment in a 36-bit accumulator.
     - Bench ``test=rtc``: write and read-back, and ``now`` against the count of reference edges.
   * - S1. A state write of ts = 0 at now = 600,000 makes a flow win the root and fail its tolerance test for 2.3 ms, and a backlogged flow behind it is blocked.
     - high
     - A state write limits ``ts`` to the range ``now - 2^18`` to ``now + 2^17``.
     - Bench ``test=window``: the written timestamp is limited and the backlogged flow is granted at once.
   * - S2. A flow re-enabled after 4 ms with backlog 4,000 keeps its ts 2^18 behind ``now`` and takes 4,000 cell times in a row.
     - high
     - A parameter write that enables a disabled flow with a backlog sets ``ts = max(ts, now)``.
     - Bench ``test=window``: a flow re-enabled after a long disable shares the lane by rate.
   * - S3. State reads pending in two lanes meet a status output with room for three words, and six answer words are lost or mixed.
     - medium
     - One packet is in progress at a time, and its header is taken only when the status output has room for its whole answer.
     - Bench ``test=drops``: accesses to several lanes with ``sts_ready`` low; every answer arrives whole and in order.
   * - S4. A counter read right behind an arrival to a full flow passes before the drop is counted.
     - medium
     - A counter read also waits until every arrival taken from a FIFO has been counted or not.
     - Bench ``test=framing``: a counter read right behind arrivals that are dropped.
   * - C1. In capture the tester's clock reaches ``clk`` and ``ref_clk`` through different paths of the chip's top, and nothing bounds the difference. ``u_rtc.ref_toggle`` changes on the capture edge and ``u_rtc.u_toggle_sync.meta`` samples it on the same edge with +0.153 ns of hold at ff and no skew, so with ``clk`` 0.16 ns after ``ref_clk`` a good die fails its pattern. One clock on both ports hides this.
     - high
     - The integration notes allow 0.5 ns between the pins. ``scan_capture`` times the ``ref_clk`` pin on its own clock with that spread as source latency, and the ECO's repair stage repairs hold in that mode. ``scan_in[0]`` into the first reference flop turned out to miss too. The frozen database misses both (-0.347 ns at ff) and stays as it is, listed in ``signoff/pending``.
     - Sign-off slack ``hold/scan_capture`` at every corner on both databases (runs ``signoff_frozen_1_1`` and ``signoff_eco_1_1``).
   * - C2. Sign-off holds ``scan_en`` constant in ``func`` and ``scan_shift``, so its arrival at the scan flops and the four clock gates is checked in no mode, nor is the ECO's capacitance rise on it. A late fall at a closed lane's gate lets the capture edge through, and a late flop takes its scan input in place of D.
     - medium
     - ``scan_capture`` leaves ``scan_en`` free and times it as a tester input against the scan clock with an 8 ns budget, on its rise and fall, at every scan flop and clock gate. The integration notes give the budget.
     - Sign-off slack in ``scan_capture``, and the mode's worst paths through ``scan_en`` (run record Worst paths).
   * - C3. The kit's scan flop and clock gate check their inputs without a condition on the scan enable, so ``scan_shift`` already times the data paths of capture with the same clock, period and ``test_mode``. A capture mode that differs only by ``scan_en`` low adds nothing.
     - medium
     - ``scan_capture`` carries what capture adds (C1, C2, the tester's port budgets and the reset bounds), and the specification states that the register paths are shared with ``scan_shift``.
     - ``make worst-paths``: both modes side by side (run record Worst paths).
   * - C4. In capture ``test_mode`` hands the raw resets to every register, and the configurations' reset entries cover ``func`` and the bypass entry ``scan_shift`` alone, so sign-off's crossings check fails in capture.
     - low
     - A bypass entry for ``scan_capture`` in both configurations, with the tester holding both resets high through capture, and the capture constraints bound the resets to one core period as ``scan_shift`` does.
     - Sign-off crossings in ``scan_capture`` on both databases.
   * - P1. A lane whose clock gate's latched enable is 0 gets no capture edge, so its registers keep the values shifted in. A generator that clocks every register expects new data there, and a good die fails; one that leaves the gates out cannot test the gates' own enables.
     - high
     - The gates are logic in the capture model: the latch follows ``GATE`` or ``SCE`` while the clock is low, the gated clock carries an edge only where it is open, and a register without an edge keeps its loaded value. The gate's state table comes from the Liberty as the sum of all its prime implicants, since the table's minterms make ``GATE | SCE`` unknown in three values with ``GATE`` unknown and ``SCE`` high.
     - Generator check ``gated register`` (CI); every pattern on the netlist (``make atpg-sim``); planted faults on a clock-gate enable and on a register behind a gate (``make atpg-planted``).
   * - P2. The SRAM outputs are unknown to the patterns and reach only the read registers. A generator that gives them a value, or strobes those registers, expects bits that the silicon does not have.
     - high
     - SRAM outputs are unknown sources in the model; a read register whose captured value is unknown in a pattern is masked in that pattern's unload. Faults whose only effect passes through an SRAM are ATPG-untestable with the cause SRAM and stay in the denominator.
     - Generator check ``black box`` (CI); the masks and every unmasked bit on the netlist with the kit's SRAM model (``make atpg-sim``); SRAM-blocked faults proved not redundant by equivalence (``make atpg-proofs``).
   * - P3. Both clock domains capture on one edge, and the reference toggle changes on it while its synchronizer samples it. With up to 0.5 ns between the pins, a model that let the toggle's new value through would expect the wrong bit.
     - medium
     - Every register captures the values from before the edge, which is what ``scan_capture`` times with the pin skew (C1). Planted faults on the path from the toggle through its hold buffer into the synchronizer must fail their pattern.
     - ``make atpg-planted`` (hazard ``toggle into its synchronizer``); sign-off hold in ``scan_capture`` (C1).
   * - P4. Faults untestable under the test set-up left the test-coverage denominator. A core reset buffer stuck inactive leaves about 30 lane flops unreset yet passes every pattern with the resets held, and the reset pins, ``test_mode`` and the SRAM pins together hold about 2% of the list, the whole margin of a 98% aim.
     - high
     - Only faults proved redundant, tied in the netlist or unused leave the denominator. Faults untestable under the set-up are ATPG-untestable and reported per cause. Reset patterns (a pulse on both resets between load and unload, clocks stopped) test the reset pins; the interface gives their timing.
     - Coverage report with its formulas (``make atpg``, run record Stuck-at patterns); reset patterns on the netlist (``make atpg-sim``).
   * - P5. One scan flop's ``SCE`` stuck at 1, or a ``scan_en`` leaf buffer, passes a flush, since the flush holds ``scan_en`` high, yet in capture those flops take ``SCD`` in place of D. The same holds for a clock gate's ``GATE`` or ``SCE`` and the SRAM clock pins. Credit to the chain test by location claimed about 3.5% of the list without evidence.
     - high
     - The chain test is fault-simulated, shift only with ``scan_en`` high, and credited only with what it detects. Every other fault stays a capture target.
     - The chain test's own count in the run record; planted faults of that class, each of which the flush must fail (``make atpg-planted``).
   * - P6. A fault wrongly proved untestable is targeted by no pattern, so a planted copy passes every pattern whether the proof is right or not, and draws from the held-reset and SRAM classes cannot fail at all.
     - medium
     - Untestable faults are drawn from each class and cause and proved again by the equivalence checker on the netlist (registers as cut points, ``test_mode`` 1, ``scan_en`` 0, resets 1, SRAM pins compared): a structurally undetectable fault must prove equal and an SRAM-blocked one must not. Detected faults are drawn per class and per hazard.
     - ``make atpg-proofs`` and ``make atpg-planted``.
   * - G1. With every register starting unknown, a flop whose fault stops it from shifting (a clock pin stuck, ``SCE`` stuck at 0 with its data enable low) holds X for the whole flush, so the chain test could credit none of them, although the stream it passes on is wrong whatever that value is.
     - medium
     - Such a fault is simulated again from each start value of its own register, every other register still unknown, and is credited only if both runs detect it.
     - Engine test ``start values`` (CI, and seen to fail without them); the chain test's count split out in the run record.
   * - G2. ``SCE`` stuck at 0 on a flop whose data enable comes from a register downstream on its own chain stays unknown even from both start values, because the unknown value it takes in the first cycles returns through that register. About 8,700 faults end possibly detected, which no capture pattern can test, since ``scan_en`` is low in capture.
     - medium
     - Not fixed in this release. They are listed as possibly detected and earn no credit. Grading the flush from a known start, or symbolically, would settle them.
     - Run record Stuck-at patterns (possibly detected by unit).
   * - G3. A structural test of which faults can reach an observed point must not drop a fault whose effect unblocks a gate that looked constant. Only a fault on a node that is constant under the set-up can change another constant, since three-valued simulation with every free source unknown covers every value of the rest.
     - medium
     - A fault on a non-constant node is kept where a path of gates without a controlling constant on another input leads to an observed point; a fault that changes a constant is kept where any path does. Both checks only remove faults that the solver would prove untestable.
     - Generator checks ``redundant`` and ``reconvergence`` (CI); every pattern on the netlist.
   * - G4. Fault collapsing across a stem and its branches merges faults that differ: on ``y = s ^ s`` the stem's stuck-at 0 is redundant and a branch's is detected.
     - medium
     - Faults are collapsed only inside a combinational cell by its truth table and across a net with a single load.
     - Generator check ``reconvergence`` (CI).

Release 1.3
-----------

The plan to close the frozen database in every mode and in global routing,
and to derive the ECO database again from it, was read against the
requirements, the configurations, the floorplan, grid, pin and ECO scripts
and the run records (S1 to S5 below, labels of that review, apart from the
S1 to S4 above). The project's own review of the change as built added T1
to T4.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1. A wider channel between the SRAMs moves released pins: ``clk`` sat at the SRAM column's edge and five south pins stepped west of it, so the chip's top, which holds release 1.2's abstract, would no longer meet them, and no check compared pins with the release.
     - high
     - Pin placement reads release 1.2's pin file (committed with its abstract as reference data), not the floorplan. Both databases' outline, signal pins (position, layer, shape, order) and met5 supply pins are compared with that file and LEF.
     - Step ``signoff-pins`` of ``make signoff`` on both databases, and in CI on the rebuilt frozen one; its bad inputs (a pin one track off, two pins swapped, another layer, a wider die, a strap missing or moved) each fail it.
   * - S2. No setup floor covered the ECO's loss: the frozen flow repaired setup to 0.05 ns and the kit update took 0.65 ns at ss, so a new placement could leave the ECO under its 0.4 ns.
     - medium
     - The frozen flow repairs setup to 1.10 ns, the 0.45 ns floor plus the measured loss, and ``make kit-margin`` and the ECO's timing check judge ss setup against 0.45 ns.
     - ``make kit-margin`` and ``make eco-timing`` on the new databases (run record Release 1.3).
   * - S3. Fewer met4 straps would leave the rails of the channel's rows unfed.
     - medium
     - The channel between each lane's SRAMs has no rows at all, so it holds no rail, tap, fill or buffer, and the straps stand at 108.56 um.
     - Sign-off's grid and IR checks on both databases; the floorplan check's channel rule (no row and no cell in a channel), which fails a row or a buffer put back into it.
   * - S4. The ECO's clock slew rose from 123 to 146 ps at tt, close to sign-off's 150 ps, and the cause was not known.
     - medium
     - The cause was found first: the ECO's route stage rerouted every net of an instance that a hold buffer had rewired, the flop's clock net among them, and kept rerouted clock nets on met3 and met4 where the frozen flow routes leaves on met1 and met2. The stage now reroutes only the nets of changed pins, and clock nets on met1 to met4 (146.0 to 128.3 ps on release 1.2's database). On release 1.3's the ECO adds about 1 ps, and the ECO database reads 147.5 ps, short of the 135 ps aimed at, from the frozen tree's heaviest leaf, which was not split.
     - ``make eco-slew`` (per-pin comparison) and sign-off's clocks check on the ECO database (run records Clock slew of the ECO database and Release 1.3).
   * - S5. Overflow was checked on the frozen database only, though the ECO reroutes about 8,000 nets incrementally.
     - medium
     - The ECO's own scripts gain the overflow step on the ECO's routing log, which the check now reads, and the frozen layout's overflow is closed at its cause (run record Closure: global routing overflow).
     - ``make eco-signoff-scripts`` (step ``signoff-congestion``) and the check's test cases; the ECO's figure is in the run record Release 1.3.
   * - T1. The frozen flow repairs hold in the test modes after the clock tree, and the global routing stage then repairs setup in ``func`` alone, which may resize or remove a buffer that only a test mode needs.
     - low
     - Not changed. The test modes' hold is measured by sign-off on the routed database, at every corner.
     - Sign-off's slack check in ``scan_shift`` and ``scan_capture`` on the frozen database.
   * - T2. The ECO's replace stage stopped its own placement check on a layout placed with another seed, where the flow's antenna repair had put a diode within a tie cell's padding (DPL-0033), so a new frozen database can fail the ECO for a reason that is not the ECO's.
     - medium
     - Fixed after the release at its cause. Each ECO stage takes the tie padding off before its placement check, which then judges every cell's rows, sites and overlaps and no cell's padding, and checks the cells that the ECO placed (new, resized and moved cells and new diodes) for a ``conb_1`` less than one site away in the same row, which stops the stage. The route stage had the same check and is fixed the same way. The released ECO database is unchanged.
     - ``make eco-tie-bad-inputs`` (a cell moved against a tie on either side fails the check, one site clear or in the next row passes it); the ECO on the frozen layout of seed 2, which stopped at the replace stage before the fix and passes every stage after it; the ECO database rebuilt with the fix against ``flow/eco.sha256`` (run record ECO checksums and tie check).
   * - T3. With the setup margin at 1.10 ns, the frozen flow's repair rebuilt chain 1's ``scan_out`` AND gate into a NAND and an inverter, which the pattern generator's chain trace refused (as the scan checks would), since it reads the chain's end as an AND gate with ``test_mode``.
     - medium
     - The gate is kept through repair (don't touch), as its port buffer already was.
     - ``make atpg`` traces all eight chains on the ECO netlist; ``make signoff-scan``.
   * - T4. With the channel rowless, the last passes of two layouts that differ from the frozen one by little (another placement seed, density 0.51) still ended with 1 and 2 tracks, on single edges by the decoder's region and the SRAMs' corners, and the ECO's routing with 8, so the margin is thin.
     - medium
     - Listed (signoff/pending and README), with the attempts.
     - Run record Closure: global routing overflow.

Release 1.4
-----------

The plan to raise the hand-off database's stuck-at coverage by a graded
chain test and SRAM test points added by functional ECO was read once
against the requirements, the coverage report (run record Stuck-at patterns)
and the ECO's scripts and floorplan (P1 to P5 below, labels of that review,
apart from the P1 to P6 above). The project's own review of the stage as
built added U1 to U9.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1. The 98% aim rested on grading ``SCE`` stuck-at-0 faults with every chain's contents known, which a chain cut at the fault never holds: ``u_lane[0].u_flow_update.eligible[107]``'s data-enable register lies after its cut.
     - high
     - The generator grades those faults by a three-valued simulation of the flush and the first 8 patterns in tester order, from an unknown start, in which a chain register at or after the cut takes the good value only where a later compare of the same shift checks that bit. On release 1.3's netlist 9,023 of 9,041 collapsed faults (8,653 ``SCE`` pins, 388 scan-enable buffers) are detected by the flush and 16 in shift, test coverage 94.57% to 97.60% uncollapsed, the pattern file unchanged. Classes and formulas are release 1.2's, with a class "detected in shift".
     - ``atpg/tests/test_scan_enable.py`` in ``make atpg-checks`` (CI): a flop whose enable register lies after its cut is not counted detected, and ``--bad-grader`` (loaded contents known) counts it and fails the check; run record Stuck-at patterns, section SCE grading.
   * - P2. Test points next to the SRAM pins would land in the rowless channel, and a tapped net is rerouted whole.
     - high
     - Each net is tapped at its driver, the test points are placed from their taps' drivers into the lane's logic strip or the rows above its SRAMs, and the stage stops if a test-point cell lands anywhere else. Zero overflow stays the target.
     - The stage's own area check (``insert.tcl``); ``make eco-tp-channel-usage`` (channel usage unchanged from the start); overflow listed in ``signoff/pending`` with three attempts.
   * - P3. Synthesis removes test points that drive nothing, and neither planned proof sees a tap on the wrong net or a gate on the wrong enable.
     - medium to high
     - A keep attribute on the observe registers and on the gated taps. The checker also ignores registers that nothing reads, so each proof gives both designs ports carrying the observe registers' data inputs. A third proof with ``test_mode`` high and ``scan_en`` low.
     - ``make eco-tp-equiv`` on the routed netlist: both proofs equal, a tap moved to lane 1's net differs at ``observe_lane0_state[1]``, a gate on ``scan_en`` at ``observe_lane2_param[3]``; ``make eco-tp-equiv-rtl`` and its bad inputs.
   * - P4. Nothing held the kit-update ECO database as released while the ECO's shared scripts changed.
     - medium
     - ``flow/eco.sha256`` and ``make eco-frozen-check`` in ``make signoff`` and CI. The fix of review T2 was accepted with the checksums holding.
     - ``make eco-frozen-check`` (CI and sign-off); run record ECO checksums and tie check.
   * - P5. A copied goal that takes the frozen layout's 2,475 barred instances off a stage started from the ECO database passes up to about 4,700 changes.
     - medium
     - The stage is counted once against the frozen layout with the project's rules (bounded at 6%), and the configuration's own goal counts it against its start with no barred count and the start's base (39,420).
     - ``make eco-tp-check`` (both counts) and sign-off's goals check on ``cell_scheduler_eco_tp``.
   * - U1. Synthesis moved ``test_mode`` behind the XOR trees (``tm & ^taps``), so the trees toggled in ``func``.
     - medium
     - The gated taps carry a keep attribute, so each tap has its own AND gate.
     - The test-point netlists (51 and 50 AND gates); ``make eco-tp-bench`` (observe registers stay 0 with ``test_mode`` low).
   * - U2. The checker left the 56 observe registers unpaired, since nothing reads them, and passed a netlist with a tap on lane 1's net.
     - high
     - The observe ports of P3.
     - ``make eco-tp-equiv`` bad inputs.
   * - U3. A target-specific setup aim on the test-point timing was inherited by its prerequisites, so each call flipped the kit-update ECO's digests and rebuilt it.
     - medium
     - The aim is private to its target.
     - ``make eco-frozen-check`` after the test-point checks.
   * - U4. Seven new flops on one drive-8 leaf raised its clock-pin slew from 100 to 141 ps at tt, and two flops left by their XOR trees still added up to 30 fF of leaf wire.
     - medium
     - At most two new flops a leaf, each placed by the leaf's driver.
     - ``make eco-tp-slew`` (129.4 ps at tt) and sign-off's clocks check.
   * - U5. The repair on the routed layout could not legalize with the fill in place (DPL-0038).
     - medium
     - The fill is taken out first; routing puts it back.
     - The stage's run log.
   * - U6. The router's antenna repair shifted two start cells by a site to make room for its diodes.
     - low
     - The start's cells are locked through routing and placed again after it.
     - ``make eco-tp-check`` (0 moved against the start).
   * - U7. The chains cross the die in columns, and only three of eight pass the lanes' logic strips, so even chain lengths (1,191 each) send 38 of the 56 new flops to chains in the tree strip, with scan links up to about 2.5 mm long.
     - low
     - Not changed: the links are buffered by the stage and timed in ``scan_shift``; tester time follows the longest chain.
     - Sign-off's slack check in ``scan_shift``; ``make eco-tp-atpg`` (chain lengths).
   * - U8. The repair in ``func`` leaves the test controls free, so it times the test-point paths at the functional clock, where they never run, and may size them up.
     - low
     - Not changed; the few changes count in the share.
     - ``make eco-tp-check``.
   * - U9. The repair on the routed layout sized a start cell up (``rebuffer2325``, ``inv_12`` to ``inv_16``) and the legalizer moved it by 3.7 um, so one start cell moved, which sign-off counts and the project's count records as resized.
     - low
     - Not changed; the ECO's shared repair script legalizes the cells it resizes.
     - Run record Release 1.4 (sign-off's ``cells_moved`` of 1).

Release 1.5
-----------

The plan to add a memory built-in self-test by functional ECO was read once
against the requirements and the design as released in 1.4 (M1 to M5 below).
The project's own review of the stage as built added V1 to V9.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1. The collar inside the wrapper, behind release 1.4's taps, would leave about 388 multiplexers driving only a macro pin, 3,104 untestable faults against a margin of 1,120 above 98%.
     - high
     - Each tap moves to the collar's output, the net on the macro pin (``eco/mbist.patch``; the layout moves each tap's gate pin with its macro pin).
     - ``make eco-mbist-atpg`` (coverage by unit, run record Stuck-at patterns, Release 1.5); ``make eco-mbist-equiv-high`` on the routed netlist.
   * - M2. Two data backgrounds leave 240 of the 496 bit pairs of a word always equal, so coupling faults inside a word go unseen.
     - high
     - March C- with six backgrounds (solid, ``0x5555_5555``, ``0x3333_3333``, ``0x0F0F_0F0F``, ``0x00FF_00FF``, ``0x0000_FFFF``), 15,360 operations.
     - ``make eco-mbist-faults``: 960 couplings inside a word on pairs of every parity, all caught; ``make eco-mbist-faults-bad``: a sequencer without ``0x0000_FFFF`` or without ``0x3333_3333`` misses 64 of them and fails.
   * - M3. With ``test_mode`` high the lanes kept scheduling during the march, read the march's data as flow state and granted; ``MBIST_START`` did not wait for events in flight.
     - high
     - While ``test_mode`` and run are high the cell timer is held at 0, so no lane reaches a decide slot, an arrival slot or a refresh; ``MBIST_START`` waits as ``COUNTER_READ`` does; a core reset is required after the test.
     - The release bench's run ``test=mbist`` (no grant from the edge after the ``MBIST_START`` answer until the core reset, traffic checked against the model after it).
   * - M4. The test entry reset the block in test mode with the clock running, so the raw reset's release could land in recovery windows.
     - medium
     - Reset with ``test_mode`` low, raise ``test_mode`` once ``evt_ready`` is high, hold both resets high; mode ``mbist`` bounds the raw resets and takes them off hold as the scan modes do, with a crossing entry of its own.
     - Sign-off's crossings and timing checks in ``mbist``; the release bench's run ``test=mbist`` follows the sequence.
   * - M5. The clock-leaf rule of the plan would again allow seven new flops on one leaf.
     - medium
     - At most two new flops a leaf, each by its leaf's driver; the slew of every leaf that takes one read at tt.
     - ``make eco-mbist-slew`` and sign-off's clocks check.
   * - V1. The comparator compared port 0's bits 11:0 of the state SRAM, which have no read register in the released layout (synthesis dropped them as unread), so the ECO would have had to add 48 flops on macro outputs.
     - medium
     - Port 0 of the state SRAM is compared on bits 31:12, the registers that exist; port 1 on all 32 (specification, Algorithm).
     - ``make eco-mbist-equiv`` on the routed netlist (registers paired by name); ``make eco-mbist-faults`` (port 1 output bits stuck).
   * - V2. The repair before routing reads the start's parasitics, which do not cover the new nets, so it passed +0.48 ns while the routed layout read -7.7 ns in ``mbist`` on sequencer paths spread across a lane.
     - high
     - Each sequencer and the decoder's control are gathered and take the nearest leaves; the buffer step repairs setup on the new nets' placement estimates, in ``mbist``; the repairs fix setup in ``mbist`` as well as ``func``.
     - ``make eco-mbist-timing`` (setup +0.435 ns at ss in both) and sign-off's slack check.
   * - V3. With ``test_mode`` high the test points' gates open every macro input into their XOR trees at speed, so ``mbist`` and the flow's ``func`` (``test_mode`` free) timed functional paths through the collars into the observe registers, and the repairs resized 1,339 start cells and added 1,273 buffers for them.
     - high
     - Those paths are off in ``mbist``, with a proof that nothing but the chains reads the observe registers; each repair reads its mode's constraints as sign-off does.
     - ``make eco-mbist-observe-check`` (fails on a copy with one register on an AND gate); sign-off's exceptions check.
   * - V4. Two 32-bit words a lane from the sequencer to both collars and comparators made 175 of the nets over capacity at the mouths of the channels between the SRAMs.
     - medium
     - The words are formed in each wrapper from the background and its inverse, four wires, as the plan has it.
     - Run record Release 1.5, Global routing.
   * - V5. Placed by the drivers of the nets they take over, the parameter collars stand at the channels' mouths, where the start's wiring is already full; global routing ends hundreds of tracks over capacity.
     - medium
     - Collars and comparators 60 um below the SRAMs' halo and padded; the overflow that remains (272 and 344 tracks) is listed.
     - ``signoff/pending`` (attempts in the run record); detailed routing clean, sign-off's routing check.
   * - V6. Sized up by the repairs, start cells beside a tie cell were legalized against it, and five others were moved by the legalizer.
     - medium
     - Every legalization of the stage pads the cells it moves, and the repairs hold the start's cells: none is resized or moved.
     - The route step's tie check; ``make eco-mbist-check`` (0 resized, 0 moved against the start).
   * - V7. New flops on the end of the raw reset's buffer chain missed its one-period bound in the test modes by 0.76 ns.
     - medium
     - Each new flop takes its reset from the branch with the fewest buffers behind it within reach.
     - Sign-off's slack check (recovery in every mode).
   * - V8. Three mutants survived the first release bench: the sequencer's write phase moved with the select low, the core reset lost in test mode, and port 0's read register loading every cycle.
     - medium
     - The run ``test=mbist`` applies a core reset in test mode with the clock stopped, and abandons a march by a fall of ``test_mode`` before the core reset and a whole march. The two pauses of ``test_mode`` that caught the write phase and the read register went with the specification's pause rule (finding V9): neither mutant shows at a port while ``test_mode`` stays high through the march, as the specification now requires, so both survive sign-off's mutant runs again. ``tb/mbist_sequencer_bind.sv`` catches the first in revision B1's RTL runs, which sign-off's flattened mutant runs cannot bind.
     - Sign-off's mutants check (run records Release 1.5 and Release 1.8); ``make revb1-bench-bad`` (input ``phase_drift``).
   * - V9. The tester's program and the port procedure start the test with the register's reset values, but the specification left open what happens when ``test_mode`` falls during a run, and a second ``MBIST_START`` or a ``COUNTER_READ`` during a run waits for ever if an arrival is queued.
     - low
     - ``test_mode`` is timed in no mode, so the specification and the integration notes require it high from before ``MBIST_START`` until done has been read; after a fall during the march, done and fail mean nothing until a core reset. The interface says no arrival should be sent during the test. The second start's wait is not changed.
     - The release bench (a march abandoned by a fall of ``test_mode``, then the core reset and a whole march); the interface's procedure.

Release 1.6
-----------

The plan of revision B, the MBIST database's design laid out anew on the
updated kit with spare cells, was read against the frozen flow's scripts,
the clock tree hook, the floorplan and CI (B1 to B5 below).

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1. The frozen scan stitching would stop on the spare flops, which are clocked from a tie cell and not from ``clk`` or ``ref_clk``, and its removal of unloaded cells would delete the spare buffers and inverters, whose outputs are open. The equivalence proof could not pair the spare flops, which the RTL lacks.
     - high
     - Under revision B's spare setting the stitching, its removal of unloaded cells, the ``scan_en`` tree and every repair leave the spares alone, and no spare flop is stitched. The spare check holds the routed layout to the floorplan's list, and the proof takes the spares out only after it passes.
     - ``make revb-spares`` and ``make revb-spares-bad-inputs`` (15 bad layouts, a spare output read by a cell among them), and ``make revb-equiv``.
   * - B2. The clock tree hook's trials overrode the flow's leaf bounds with settings of their own (1000 um between cells, another cluster size), and the hook kept the build of least latency whatever its slew. Builds with larger clusters and longer wires met latency at 140 ps of leaf slew at tt.
     - high
     - Under revision B's setting every trial keeps the leaf bounds, and a build counts only with its worst clock-pin slew at tt within 135 ps and its latest register under 3.3 ns. The stage stops if no build of a tree counts.
     - The hook's lines in the clock tree stage's log (each trial's slew at tt), ``make revb-clocks``, the register clock-pin slew in the run record and sign-off's ``clock_slew`` figure.
   * - B3. In R0 the parameter SRAM's port 0 address, chip select and write enable pins face the channel between the SRAMs, and rows for their drivers would have put rows back into the channel that release 1.3 cleared.
     - high
     - The parameter SRAMs are mirrored (MY), so those pins face the tree strip, where the lane takes 120 um of rows. The channel stays rowless and carries only the port 1 side pins of both SRAMs.
     - The floorplan log (``macro_place`` lines with ``MY``), ``make revb-overflow`` and ``make revb-seed-overflow``, ``make channel-usage`` on revision B's global routing database, and the congestion map in the run record.
   * - B4. CI never placed revision B, so a change to the frozen flow's scripts, which revision B runs too, could break its floorplan, spares or stitching unseen until ``make signoff``.
     - high
     - CI runs revision B through global placement and scan stitching, with its floorplan and scan checks, sign-off's early check and the placed netlist's proof.
     - CI steps ``revb-ci-place``, ``revb-floorplan-check``, ``revb-early`` and ``revb-equiv-place``.
   * - B5. The plan puts revision B at about 43,300 placed cells with the spares, 14% over the 38,000 that the requirements name and outside the outline check's 5% band.
     - low
     - Not changed. The excess is the test logic of releases 1.4 and 1.5, and the miss is listed in ``signoff/pending`` with its reason.
     - Sign-off's outline check, and the placed count with and without spares in the run record.

Release 1.7
-----------

The plan of revision B1, the XOFF filter made in metal alone on revision B's
routed layout with its spare cells, was read against the spare scripts,
revision B's routed layout and timing, its sign-off configuration and the
release bench (R1 to R5 below).

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Every script that finds the spares by name, except the spare check, takes a spare in use for a dead one. The proof's spare drop refuses a netlist in which a spare is read, the scan and floorplan checks fail a spare flop on a chain or on ``scan_en``, the clock tree check counts a sink more than the register clock pins, the outline check leaves the cells out, and the pattern generator classes their faults as unused, outside the test coverage.
     - high
     - One connection list, ``flow/revb1/connections.tsv``, names every pin that the fix connects and is given to each of those scripts (``--spare-connections``). A spare that it names is an ordinary cell, and every other spare is held to its ties as before. The spare check holds each listed pin to its net and every unlisted pin of a spare in use to its tie.
     - ``make flow-checks``: ``tests/test_spare_connections.py`` (10 cases: a flop in use on a chain, on ``scan_en`` and on a leaf passes with the list and fails without it, an unused spare flop on a chain still fails) and ``tests/test_check_spares.py`` (29 cases, six bad copies of a fixed layout among them); the generator's own test (59 checks); ``make revb1-spares`` (12 in use, the 48 listed pins on their nets, 420 tied and unread) and ``make revb1-equiv`` (9,649 registers paired).
   * - R2. Routing the changed nets again with the flow's layers can change met4 and via3, and a changed net that revision B routed on met4 cannot be routed again without changing them. Nothing compared the fixed layout's held layers with revision B's.
     - high
     - The fix step stops on a changed net with met4 or via3 wiring. The 28 changed nets are routed on met1 to met3 with every other net held as special wiring, and only their wiring is spliced into the patched DEF, every other net held to revision B's DEF text. Sign-off's frozen table holds the base layers, ports, pins, pin order, outline and met4, via3, via4 and met5 to revision B's DEF.
     - The splice report of ``make revb1-final`` (li1, mcon, met1, via, met2, via2 and met3 changed, met4, via3, via4 and met5 held, 45,408 nets as routed); ``tests/test_splice_routes.py`` in ``make flow-checks`` (five bad DEFs, a changed net on via3 and a held net edited among them); the first sign-off of the fixed layout (frozen check 9 of 9 with no change, 28 nets rerouted, no cell added, removed, resized or moved).
   * - R3. Hold at the new flop's ``SCE`` and ``SCD`` had no budget. The plan took the nearest clock leaf, but ``SCD`` and the chain successor's ``SCD`` are shift paths from the neighbouring register and ``SCE`` comes from a ``scan_en`` leaf of its own, so a leaf that is late or early against them can leave hold short at ff in the scan modes, where a metal-only fix has no delay cell to add.
     - medium
     - The clock leaf and the ``scan_en`` leaf are chosen together by the hold slack that revision B's timing at ff in ``scan_capture`` and ``scan_shift`` predicts at ``D``, ``SCD``, ``SCE`` and the successor's ``SCD``: the nearest pair over 0.1 ns with no met4 or via3 wiring. After routing, every sink of the re-routed leaves and the new flops' own pins are timed.
     - ``make revb1-leaf-choice`` (worst predicted hold +0.200 to +0.343 ns over the four lanes); ``make revb1-leaf-choice-bad`` (lane 0's clock on leaf 97, 77 um away, fails as a farther pair; lane 1's ``scan_en`` on ``net9948``, a ``scan_en`` leaf 47 um away with met4 wiring, fails on that wiring; each copy must print its own refusal); ``make revb1-leaves`` (the new flops' hold at ff: ``D`` +0.319 ns, ``SCD`` +0.377 ns, ``SCE`` +1.096 ns at the least).
   * - R4. Revision B already misses the 3.3 ns insertion aim: lane 1's latest register is reached at 3.334 ns at ss, and the miss is listed. A 3.3 ns target for revision B1 fails on a miss that no metal-only fix can mend, while the 3.5 ns limit alone lets the new sinks and the re-routed leaves take the margin unseen.
     - medium
     - Revision B1 holds every tree's latest register to revision B's figure, within 0.5 ps of rounding, and to 3.5 ns. Revision B's listing of the miss is carried over. The new flops take leaves beside them, and the changed nets keep two spacings from their neighbours in the routing session.
     - ``make revb1-leaves`` at ss: the latest register of each tree is unchanged at 1 ps. Lane 1's moved from 3.3336 to 3.3340 ns and lane 2's from 3.1075 to 3.1079 ns, 0.4 ps each, which the check accepts within its 0.5 ps of rounding. Neither register is on a re-routed leaf, so the change is the coupling of the re-routed nets onto the held clock nets, lane 1's spine nets among them. Lane 0's leaf 100, with a 71 um stub to its new flop, reaches its sinks about 36 ps later at ss and its slew rose from 84 to 110 ps at tt. Every one of the 182 sinks of the 8 re-routed leaves meets hold, and every clock pin among them 135 ps at tt (the new flops 64 to 110 ps).
   * - R5. The lane clock assertion could not live in the release bench. It reads the clock gates' enables by their RTL names, which the netlists lack, and sign-off builds the design's bench on the synthesized and final netlists too, where a bench may not bind into the design.
     - medium
     - ``tb/lane_clock_bind.sv`` is compiled with the RTL runs alone: ``make revb1-bench`` binds it into every run, and revision B1's sign-off configuration takes the same runs with it as an extra bench on the RTL, for coverage and mutants. In the mutants' runs the design is flattened and the assertion finds no lane to bind into.
     - ``make revb1-bench`` (twelve runs with the assertion, and revision B1's cases against the reference model); ``make revb1-bench-bad`` (the assertion fires on a copy whose gates close in phase 1, and the MBIST database's RTL under revision B1's rule grants in the cases ``low in phase 1 alone`` and ``high in phase 0 alone``).

Checked and found sound
-----------------------

Worked cycle by cycle, a grant and an arrival on the same flow, and on flows
of one group of four, each see the previous event's SRAM write and tree
levels. No SRAM port has two accesses in any phase, four tree levels cover 96
to 192 flows, and the refresh keeps every pair of timestamps within 2^19 at
both ends of the range (specification, Timestamp window).
