Release notes
=============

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
