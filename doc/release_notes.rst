Release notes
=============

After release 1.8
-----------------

The specification's timestamp window counts a refresh pass at the largest
``RTC_INC`` (0xA0000), where it counted one unit of ``now`` a core cycle. The
bound on the lag and the widest timestamp pair rise, and the pair stays under
2^19. The time that the clamp's 2^18 units stand for is mended too. The helper
that makes revision B1's bad-input RTL copies refuses a description whose
sources lie in more than one folder, where it would have named files that it
never copied. No RTL, bench or layout changed.

Release 1.8
-----------

Release 1.8's code is commit ``f11b997``, at which it was signed off;
``17f6cc6`` after it gathers the bad inputs' RTL copies of revision B1 into
one helper, with the same copies. It changes no layout: the six
databases are those of release 1.7, and ``make signoff`` rebuilt the five
released ones to their checksums and revision B1 to release 1.7's DEF
(``a15de4814a32``) and netlist (``fc3291f2694f``). Chip integration still
takes revision B1. The release mends two pieces of sign-off evidence,
withdraws one promise of the memory self-test and completes the interface
document.

What changed since 1.7:

* Each database's four-state check of unknown outputs simulates that
  database's own RTL: the frozen RTL for the frozen and kit-update ECO
  databases, and the patched copy that make builds for the test-point and
  MBIST databases and revisions B and B1 (``--design``). Before, every
  database's check simulated the frozen RTL, so revision B1's ``xoff_q2``,
  which reaches ``grant_valid``, was never simulated there. ``make
  revb1-unknowns-bad`` gives the check a copy of revision B1's RTL whose
  ``xoff_q2`` is never loaded, and the check fails on it. The idle power
  check and the hand-off power report take the workload run from the same
  description, which adds revision B1's ``+revision=b1``.
* ``test_mode`` is timed in no mode, so the specification, interface and
  integration notes now require it high from before ``MBIST_START`` until
  done has been read; after a fall during the march, done and fail mean
  nothing until a core reset. The promise of an exact resumed march after a
  pause is withdrawn. The release bench's run ``test=mbist`` abandons a
  march by a fall of ``test_mode``, checks the block in function, applies
  the core reset and then runs the two whole marches as before. Two mutants
  that only a pause showed survive sign-off's mutant runs again (run record
  Release 1.8); ``tb/mbist_sequencer_bind.sv`` catches the first in revision
  B1's RTL runs.
* Interface: the status room that a read of a flow out of range waits for,
  the grant cut-off from the third cycle after ``MBIST_START`` completes, a
  table of the decoder's own timing, the refresh test as a signed 20-bit
  difference, ``RTC_INC`` at most 0xA0000 and ``test_mode`` changing only
  between packets.
* The ``func`` constraints' comment gives the latency of ``now`` as two to
  three core cycles, as the interface does; no timing changed.
* CI runs the four-state check's bad input on revision B1's RTL
  (``revb1-unknowns-bad``), and ``revb1-bench-bad`` gains the sequencer
  assertion's bad input.

Open in this release: release 1.7's listed misses, unchanged, and the two
surviving mutants above.

Results: see the run record Release 1.8.

Release 1.7
-----------

Release 1.7's code is commit ``ced7bd7``. Revision B1 was signed off and
``make signoff`` ran from a clean checkout at ``d339185``; ``ced7bd7`` then
keeps revision B's terminal order in the fixed database, so that the
hand-off abstract equals release 1.2's, with the DEF, netlist and GDS
unchanged. Release 1.7 adds revision B1, configuration ``cell_scheduler_revb1``: a
change of the XOFF grant rule made in metal alone on revision B's routed
layout with its spare cells. A lane is now granted only with its ``xoff``
bit low at both rising edges that end phases 0 and 1, where revision B
needed it low at the second alone (interface, XOFF in revision B1). Chip
integration takes revision B1 in place of revision B; ports, pins, outline,
abstract, budgets and the memory self-test are unchanged. The frozen,
kit-update ECO, test-point and MBIST databases and revision B are those of
release 1.6, and make rebuilds them to their checksums, revision B's now in
``flow/revb.sha256``.

What changed since 1.6:

* ``eco/xoff_filter.patch`` on revision B's patched RTL: a second XOFF
  register in the grant stage and the OR of both in the grant condition.
  The model and the testbench take the revision as ``+revision=b1``, with
  directed XOFF cases around the sampling edges on busy and woken lanes; the
  released benches are unchanged. ``tb/lane_clock_bind.sv`` asserts in RTL
  runs that the lane clock runs at both edges ahead of every grant decision.
* ``flow/revb1.mk`` makes the fix on revision B's routed database from one
  list of connections (``flow/revb1/connections.tsv``): per lane a spare
  flop as the second register, a spare ``nor2`` and inverter as the OR, the
  new flop after the first on its scan chain. The 28 changed nets are routed
  on met1 to met3 in a session in which every other net is held as special
  wiring, and their wiring is spliced into the patched DEF; no cell is
  added, removed, moved or resized, and met4, via3, via4 and met5 are
  unchanged.
* Every script that finds spares by name takes the connection list
  (``--spare-connections``) and counts the spares in use as ordinary cells;
  the spare check holds them to the list and the hand-off list marks them.
* ``make signoff`` holds revision B to its checksums and then fixes and
  signs off revision B1 after it; ``make handoff`` builds revision B1's
  views, patterns, program and spare list. CI runs revision B1's bench on
  its RTL with its bad inputs, and the splice check's own test.

Open in this release: revision B's listed misses carry over to revision B1
(the latest clock register at 3.334 ns at ss on the project's extraction,
over the 3.3 ns kept below the 3.5 ns limit, and 45,353 placed cells outside
the outline check's band), both listed in ``signoff/pending``. Lane 1's
latest register moves 0.4 ps later (3.3336 to 3.3340 ns) by coupling of the
re-routed nets onto its spine nets, inside the 0.5 ps that the leaf check
allows for rounding.

Results: see the run record Release 1.7.

Release 1.6
-----------

Release 1.6's code is commit ``1318721``; after it ``553fb79`` adds a test
of the spare check on a copy of the routed layout and ``e2caf44`` drops an
unused make variable; ``2ad4994`` lets that test take the spare check's own
run as its good case. It adds revision B, configuration
``cell_scheduler_revb``: the MBIST database's function (the frozen RTL with
the test points' and the memory self-test's patches) synthesized and laid
out anew on the updated kit by the frozen flow's stages, with 432 spare cells
for later metal-only fixes. Chip integration takes it in place of the MBIST
database; its pins, outline and abstract are release 1.2's. The frozen,
kit-update ECO, test-point and MBIST databases are those of release 1.5, and
make rebuilds them to ``flow/frozen.sha256``, ``flow/eco.sha256``,
``flow/eco_tp.sha256`` and, new in this release, ``flow/eco_mbist.sha256``.

What changed since 1.5:

* ``flow/revb.mk`` runs the frozen flow's stages on revision B's netlist in
  ``build/cell_scheduler_revb`` at 6 threads, with its own settings
  (``flow/revb/config.mk``) and geometry (``flow/revb/floorplan.tcl``,
  generated by ``flow/revb_floorplan.py``): the parameter SRAMs mirrored,
  120 um of rows east of each taken from the tree strip, a wire lane without
  rows beside the state SRAMs, and 36 spare groups placed and fixed before
  global placement (``flow/spare_cells.tcl``). The frozen flow's scripts
  change only behind revision B's settings, and ``flow/frozen.sha256`` holds.
* Stitching, its removal of unloaded cells, the ``scan_en`` tree and every
  repair leave the spares alone; ``make revb-spares`` proves it on the routed
  layout and writes the hand-off list. The clock tree hook keeps the flow's
  leaf bounds under revision B's setting and keeps only builds within 135 ps
  at tt and 3.3 ns.
* The MBIST and test-point stages share their chain code
  (``flow/eco/chains.tcl``), netlist reader and repair loop; all four
  released databases rebuilt to their checksums after the change.
* The pattern generator takes spare cells (``--spares``); revision B's
  stuck-at patterns and MBIST program come from ``atpg/revb.mk``.
* CI places revision B through scan stitching, with its floorplan, scan and
  early sign-off checks and the proof of its placed netlist. ``make
  signoff`` builds and signs off revision B beside the ECO chain, and ``make
  handoff`` builds its views, patterns, program and spare list, and holds
  every database's abstract to release 1.2's.

Open in this release: revision B's latest clock register at 3.350 ns at ss
(3.362 ns on its second layout), over the 3.3 ns kept below the 3.5 ns
limit, and its 45,353 placed cells (44,921 without spares) outside the
outline check's band, both listed in ``signoff/pending``; the last
global-routing pass ends without overflow on both layouts, with a small
margin. The earlier databases' listed misses stay as released.

Results: revision B SIGNOFF PASS with the release bars in four modes at three
corners (run ``signoff_revb_1_6``), setup +1.041 ns at ss, 102.2 ps of
clock-pin slew at tt, no barred instance, 432 spares proved tied and unread,
its routed netlist proved equal to the patched RTL with ``test_mode`` free;
stuck-at test coverage 98.11% uncollapsed with 5,427 patterns, and its MBIST
program passes on the routed netlist and fails one cycle short and with a
macro pin stuck (run record Release 1.6).

Release 1.5
-----------

Release 1.5's code is commit ``6270461``. It adds the MBIST database,
release 1.4's test-point database with a memory built-in self-test of the
eight SRAMs added by a functional ECO, which chip integration takes in place
of the test-point database, and configuration ``cell_scheduler_eco_mbist``
that signs it off in a fourth mode, ``mbist``. The frozen, kit-update ECO and
test-point databases are those of release 1.4: make rebuilds them to
``flow/frozen.sha256``, ``flow/eco.sha256`` and ``flow/eco_tp.sha256``. The
frozen RTL is that of ``f4d3c4c``; the self-test is a second patch of a copy
of it, after the test points'.

What changed since 1.4:

* ``eco/mbist.patch`` adds March C- over every word of both SRAMs of each
  lane with six data backgrounds (15,360 operations, done 15,362 cycles after
  the run edge), a collar on every macro input that logic drives, a sticky
  fail flag a SRAM, and the opcodes ``MBIST_START`` and ``MBIST_STATUS``,
  answered only with ``test_mode`` high (specification and interface,
  sections Memory built-in self-test). The test-point taps take the collars'
  outputs.
* The release bench's run ``test=mbist`` runs the test through the ports, a
  memory fault testbench checks 1,648 injected faults in twelve classes, and
  three equivalence proofs hold the RTL and the routed netlist to the
  test-point design with ``test_mode`` low and to the patched RTL with it
  high.
* ``flow/eco_mbist.mk`` inserts the self-test on the routed test-point
  database with the start's cells held, and mode ``mbist`` times the block at
  speed with ``test_mode`` high. The tester's MBIST program (scan load, 15,400
  cycles at 12.8 ns, scan unload) comes with the stuck-at patterns.
* ``flow/eco_tp.sha256`` holds the test-point database, compared by ``make
  eco-tp-frozen-check`` in ``make signoff`` and CI.
* ``make handoff`` builds and checks the views of the four databases, with a
  Liberty view of mode ``mbist``, and the MBIST database's two pattern files;
  ``make signoff`` signs off all four.

Open in this release: the MBIST stage's last global-routing pass ends 344
tracks over capacity (detailed routing clean), its 44,300 placed cells lie
outside the outline check's band, the last global-routing passes of the
frozen flow, the kit-update ECO and the test-point stage stay as released,
all listed in ``signoff/pending``; the project's clock-slew script reads 135.9
ps at tt on one leaf, 0.9 ps over the 135 ps aim.

Results: the MBIST database SIGNOFF PASS with the release bars in four modes
at three corners (run ``signoff_eco_mbist_1_5``); its stuck-at test coverage
is 98.35% uncollapsed with 5,459 patterns, and the MBIST program passes on its
netlist and fails on a macro pin stuck behind its collar (run record Release
1.5).

Release 1.4
-----------

Release 1.4's code is commit ``b58aa98``. It adds the test-point database,
release 1.3's kit-update ECO database with SRAM test points added by a
functional ECO, which chip integration takes in place of the kit-update ECO
database, and configuration ``cell_scheduler_eco_tp`` that signs it off.
The frozen database and the kit-update ECO database are those of release
1.3: ``make final`` and ``make eco-route`` rebuild them to
``flow/frozen.sha256`` and ``flow/eco.sha256``. The frozen RTL is that of
``f4d3c4c``; the test points are a patch of a copy of it.

What changed since 1.3:

* The pattern generator grades a scan flop's ``SCE`` stuck at 0 over the
  flush and the first 8 patterns with the faulty chain cut at the fault,
  which settles almost all of them: release 1.3's netlist goes from 94.57% to
  97.60% test coverage with the same pattern file.
* ``eco/test_points.patch`` adds, in each SRAM wrapper, a gate on
  ``test_mode`` for every macro input that logic drives and XOR compaction
  into seven observe registers (specification, SRAM test points), with a
  testbench and three equivalence proofs.
* ``flow/eco_tp.mk`` places them on the routed kit-update ECO database,
  stitches the 56 new flops into the chains (1,191 flops each), clocks them
  from their lanes' leaves and splits nine clock leaves, which takes the
  worst clock-pin slew at tt from 147.5 to 121.9 ps.
* ``flow/eco.sha256`` holds the kit-update ECO database, compared by ``make
  eco-frozen-check`` in ``make signoff`` and CI, and the ECO's placement
  check no longer stops on a frozen cell beside a tie (review T2).
* ``make handoff`` builds and checks the views of the three databases and
  the patterns of both ECO databases; ``make signoff`` signs off all three.

Open in this release: the last global-routing passes of the frozen flow (1
track), the kit-update ECO (8) and the test-point stage (1) end over
capacity, and the test-point database's 40,417 placed cells lie outside the
outline check's 5% band round 38,000, all listed in ``signoff/pending``.

Results: the three databases SIGNOFF PASS with the release bars, in three
modes at three corners (runs ``signoff_frozen_1_4``, ``signoff_eco_1_4`` and
``signoff_eco_tp_1_4``). The test-point database's stuck-at test coverage is
98.35% uncollapsed, with 4,890 patterns passed on its netlist (run record
Release 1.4).

Release 1.3
-----------

Release 1.3 is commit ``e192126``. It closes the frozen database in
``scan_capture`` at every corner and rebuilds it with a floorplan that keeps
spare tracks in the channels between the SRAMs, derives the ECO database
again from it with the same scripts, and makes the ECO database's stuck-at
patterns again. The RTL is that of ``f4d3c4c``, as in every release. Release
1.2's frozen database builds from its own commit, ``b21e7e2``, whose
``flow/frozen.sha256`` holds its checksums (its clean-checkout run rebuilt it
exactly, run record Release 1.2); this release's frozen database has new
checksums.

What changed since 1.2:

* Pin placement reads release 1.2's pin file (``flow/release_1_2/``), so the
  outline, every port's position, layer and order and the met5 supply pins
  are those of the abstract that the chip's top already holds. Both
  databases are compared with that file and LEF by a new step of ``make
  signoff`` and in CI.
* The frozen flow repairs hold in ``scan_shift`` and in ``scan_capture``, with
  the 0.5 ns that the top may leave between the clock pins, at the slow,
  typical and fast corners, and keeps each ``scan_out`` gate through repair.
* The frozen flow repairs setup to 1.10 ns, the ECO's 0.45 ns floor plus the
  0.65 ns that the kit update took from release 1.2's layout, and ``make
  kit-margin`` and the ECO's timing check judge ss setup against 0.45 ns.
* Floorplan: the channel between each lane's SRAMs has no rows and is 100 um
  wide, the decoder's region lies 150 um lower, the lane beside the state
  SRAMs is 30 um wide and the met4 straps stand at 108.56 um. The outline is
  unchanged.
* The ECO's route stage reroutes only the nets of changed pins of a rewired
  instance, and any clock net on met1 to met4, which brings the ECO
  database's clock-pin slew back near the frozen one's (run record Clock
  slew of the ECO database). Its global routing is checked for overflow by
  the ECO's own scripts.
* ``make channel-usage`` reports the router's usage of the channels between
  the SRAMs and draws every gcell's usage.

Open in this release: the last global-routing pass of the frozen flow ends
with 1 track over capacity and the ECO's global routing with 8, both listed
in ``signoff/pending`` with three attempts each (run record Closure: global
routing overflow), the ECO database's clock-pin slew at tt is 147.5 ps
against the 135 ps aimed at, and the stuck-at test coverage stays short of
the 98% aim (run record Stuck-at patterns).

Results: both databases SIGNOFF PASS with the release bars, in three modes
at three corners (runs ``signoff_frozen_1_3`` and ``signoff_eco_1_3``).
``make signoff`` (72 min) and ``make handoff`` (12 min) from a clean checkout
of ``e192126`` both exited with 0, rebuilt both databases and the pattern
file exactly, and passed every pattern on the ECO netlist (run record
Release 1.3). CI passed in 4 min 45 s.

Release 1.2
-----------

Release 1.2 is commit ``b21e7e2``. It adds the ECO database's stuck-at
patterns, which chip integration takes with that database's views, and
measures the block's stuck-at fault coverage. The RTL, both flows' scripts
and both databases are those of release 1.1.

What changed since 1.1:

* The project's own pattern generator (``atpg/``, ``make atpg``) reads the
  ECO netlist, takes every cell's function from the kit's Liberty, traces the
  eight chains in the netlist and in the DEF and compares them, and models
  the capture cycle of the specification: lane clock gates as logic, SRAM
  outputs unknown, both clock domains on one edge. It grades a chain test by
  simulating it, adds random, reset-pulse and solver patterns, classes every
  fault, and reports fault and test coverage for the block and each unit.
* The interface allows reset patterns, which pulse both resets between load
  and unload with the clock stopped, and gives their timing.
* ``make handoff`` writes ``cell_scheduler_patterns.txt`` (format in the
  integration notes) and applies every pattern to the ECO netlist in
  gate-level simulation, with bad inputs of the run, planted faults that must
  fail, and equivalence proofs of drawn untestable faults. ``make signoff``
  makes the patterns before the ECO sign-off, whose configuration plants two
  faults that the patterns must catch.
* CI runs the generator's own checks (its fault simulator against
  hand-derived results and bad inputs, five small circuits, the file format)
  and installs ``python-sat``.
* The specification, interface, integration notes and review table (P1 to
  P6, G1 to G4) describe the stuck-at test.

Results (run record Stuck-at patterns): 4,862 patterns, 231 ms of tester time
at 25 MHz. Fault coverage 93.72% and test coverage 94.56%, uncollapsed, short
of the 98% aim; every fault is settled. All 45,616,040 unmasked bits matched on
the netlist.

``make signoff`` and ``make handoff`` from a clean checkout of ``b21e7e2``
both exited with 0 (run record Release 1.2): both databases rebuilt exactly,
the same pattern file, ``SIGNOFF PASS cell_scheduler_eco: 31 passed`` with
both planted faults caught, and the frozen database open on its listed
``scan_capture`` hold items as in 1.1. The commits after ``b21e7e2`` change
documents and records, and ``08c486f`` and ``2ad9f81`` share code written
twice without changing the pattern file.

Release 1.1
-----------

Release 1.1 is commit ``5e89865``, whose RTL, constraints, flow and checks
the release runs used. The commits after it change documents and records
only. It times the block in a third mode,
``scan_capture``, and gives the chip's top a timing view of the test modes.
The RTL and the frozen database are those of release 1.0, and the ECO
database is rebuilt from the frozen one by the ECO scripts of commit
``e285421``.

============== ================================================ =====================
Database       What it is                                       Sign-off
============== ================================================ =====================
frozen         the closed layout, the final stage of the flow   ``signoff_frozen_1_1``
               at commit ``5555c17``, on the kit as installed   (SIGNOFF OPEN)
ECO            the frozen layout brought onto the late kit      ``signoff_eco_1_1``
               update by an ECO, which chip integration takes   (SIGNOFF PASS)
============== ================================================ =====================

What changed since 1.0:

* ``flow/cell_scheduler_scan_capture.sdc`` times what a pattern's capture
  cycle adds to ``scan_shift``: ``scan_en`` as a tester input at every scan
  flop and clock gate, 0.5 ns of skew between the ``clk`` and ``ref_clk``
  pins (the ``ref_clk`` pin on its own clock, ``scan_ref_clk``, with that
  spread as source latency), the tester's port budgets and the raw resets.
  Both configurations time the mode, and name the modes of each port and
  crossing entry. The locked ``scan_clk`` entry covers both test modes.
* The ECO's repair stage repairs hold in ``scan_capture`` too. It added 12
  hold buffers, and the ECO now changes 96 of the 35,764 other instances
  (0.27%).
* ``make handoff`` writes a ``scan_shift`` Liberty view of each database and
  corner, with ``scan_en`` timed, and checks it. ``make worst-paths`` lists
  ``scan_capture`` beside the other modes.
* ``signoff/pending`` lists every miss of ``make signoff``: the frozen
  database's ``scan_capture`` hold at tt and ff (-0.234 and -0.347 ns) and
  its 2 tracks of global-routing overflow. ``make signoff-scripts`` and
  ``make eco`` count a failing step with a row as a listed miss, and fail on
  a row under which nothing fails.
* ``make kit-margin`` takes the updated-rules figures of the ECO's count
  stage, so that the records give one setup figure (+1.012 ns) for the frozen
  layout under the updated rules.
* The specification, interface document and integration notes describe the
  capture cycle, and the review table gains C1 to C4.

Both configurations were run with the release bars, under which a listed
miss fails (run record Release 1.1). The ECO database passed:
``SIGNOFF PASS cell_scheduler_eco: 31 passed``, the record check within 2% of
``runs/signoff.csv``. The frozen database failed on its two listed
``scan_capture`` hold misses, as the bars require::

   FAIL  slack        64 of 66 items passed, 1767 s
           fail hold/scan_capture/tt_025C_1v80: -0.23375 ns (at least 0), scan_in[0] to u_ref_reset.stage[0]$_DFF_PN0_/SCD; ...
           fail hold/scan_capture/ff_n40C_1v95: -0.34737 ns (at least 0), u_rtc.ref_toggle$_DFF_PP0_/Q to u_rtc.u_toggle_sync.meta$_DFF_PP0_/D; ...
   SIGNOFF FAIL cell_scheduler (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

The frozen database is therefore not signed off at this release, and the ECO
database is. ``make signoff`` from a clean checkout rebuilt both databases
exactly, and a second run in that checkout exited with 0 in 60 minutes, with
the frozen database's sign-off OPEN on its listed items, the ECO's PASS, and
every failing own script listed (run record Release 1.1).

Release 1.0
-----------

Release 1.0 is commit ``d66f531``. Its RTL, constraints, flow and checks are
those of commit ``457d02e``, and the commits between the two change documents
and records only. ``git checkout d66f531`` and the commands below build it.
Note that its limits file predates the locked ``scan_clk`` entry of release
1.1, so sign-off's lock check fails on it now. The runs that
the records give were made with the scripts of earlier commits; the changes
since then share repeated code between scripts, and the ECO database and the
reports that were rebuilt with them came out the same. It holds two databases of
the one block:

============== ================================================ ===================
Database       What it is                                       Sign-off
============== ================================================ ===================
frozen         the closed layout, the final stage of the flow   ``signoff_frozen``
               at commit ``5555c17``, on the kit as installed
ECO            the frozen layout brought onto the late kit      ``signoff_eco``
               update by an ECO, which chip integration takes
============== ================================================ ===================

Both configurations passed sign-off with the release bars, and ``make
signoff`` from a clean checkout rebuilt both databases exactly and passed
both sign-offs in 51 minutes (run record Release 1.0). It exited with an
error, because the project's check of global routing overflow failed on the
frozen flow's 2 tracks, which had no row in ``signoff/pending`` then.

What you build
--------------

========================== ====================================================
Command                    Result
========================== ====================================================
``make final``             the frozen database from the RTL, in
                           ``build/cell_scheduler/final/``
``make frozen-check``      the rebuilt frozen database against the checksums of
                           its DEF and netlist in ``flow/frozen.sha256``
``make kit-update``        the kit update's barred cells, don't-use list, layer
                           RC and extraction rules, in ``build/kit_update/``
``make eco-route``         the ECO database from the frozen one, in
                           ``build/cell_scheduler_eco/final/``
``make signoff``           both databases, both sign-offs and the project's own
                           scripts on each
``make handoff``           the views for the chip's top level, for both
                           databases
``make ci``                the landing checks that ``.ci/run`` runs
========================== ====================================================

Open items
----------

The README lists what is open at this release, with its best figure and what
limits it.
