Release 1.8
===========

Release 1.8 changes no layout. It mends two pieces of revision B1's sign-off
evidence, withdraws the memory self-test's promise of a resumed march after a
pause of ``test_mode``, and completes the interface document. The build folder
was empty at the start of this release's work, so ``make signoff`` rebuilt
every database in the working checkout and signed all six off; it exited with
0 in 291 min 13 s, slowed by the runs beside it. It started at ``1c1b3db``;
revision B1's extra bench took the sequencer assertion of ``f11b997``,
committed before revision B1's steps began. An edit of the make files and of
two sign-off configurations for an extra bench of the MBIST database and
revision B was put back within minutes, before any step that it feeds ran, so
the run's inputs are those of ``f11b997``::

   SIGNOFF PASS cell_scheduler: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cell_scheduler_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cell_scheduler_eco_tp: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cell_scheduler_eco_mbist: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cell_scheduler_revb: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cell_scheduler_revb1: 32 passed; not applicable: rebuilt, levels

It rebuilt the frozen, kit-update ECO, test-point and MBIST databases and
revision B to their checksums, and revision B1's final DEF and netlist to
release 1.7's (``a15de4814a32`` and ``fc3291f2694f``).

Four-state check of unknown outputs
-----------------------------------

``scripts/check_unknown_outputs.py`` took its file list from the frozen
design's description whatever database it judged, so the test-point, MBIST,
revision B and revision B1 checks simulated the frozen RTL. Revision B1's
``xoff_q2`` has no reset and reaches ``grant_valid`` through the grant
condition, and had never been simulated in four states. The check now takes
``--design``, and make gives each database's own description
(``SCRIPTS_DESIGN``): the frozen one for the frozen and kit-update ECO
databases, the test-point copy for the test-point database, the MBIST copy
for the MBIST database and revision B, and revision B1's copy for revision
B1. The check prints the description and its sources, and fails on a
missing source. The idle power check and the hand-off power report read the
workload run from the same description, which for revision B1 carries
``+revision=b1``.

The check on each database in ``make signoff``:

====================== ========================================= ===========
Database               RTL simulated (design description)        Result
====================== ========================================= ===========
frozen, kit-update ECO ``design.json``, 12 sources from ``rtl/`` PASS
test-point             the test-point copy, 13 sources           PASS
MBIST, revision B      the MBIST copy, 18 sources                PASS       
revision B1            revision B1's copy, 18 sources            PASS
====================== ========================================= ===========

Every run watched 3,779 clock edges with 112 event words, 34 status words
and grants per lane 18, 18, 18 and 23, and saw no unknown output.

The bad input, ``make revb1-unknowns-bad`` (``tests/test_revb1_unknowns.py``,
in ``revb1-checks`` and CI), is a copy of revision B1's patched RTL whose
``xoff_q2`` holds itself, so that it stays unknown after the reset::

   test_revb1_unknowns: unloaded: failed as it must, with the report
   test_revb1_unknowns:   check_unknown_outputs:   grant_valid unknown at 169 edges, first at 6732.8 ns

The check as it was before the mend takes no ``--design``; given the copy,
it stopped with exit code 2 and the test reported the input as missed. On
revision B1's own RTL the check passes: ``xoff_q2`` is loaded during the
reset and the SRAM initialization, while the lane clock gate is open because
``init_done`` is low.

``test_mode`` and the memory self-test
--------------------------------------

``test_mode`` is held by a case value in every mode (0 in ``func``, 1 in the
other three) and timed in none, yet the specification promised that a fall
of ``test_mode`` during the march and a rise N cycles later resumed the
march with done at edge 15,362 + N. ``test_mode`` reaches the collar
select on every pin of the eight SRAMs, the sequencers, the lane clock gates'
enables and the cell timer, so a fall near an edge of ``clk`` can switch a
collar and its sequencer on different edges. Of the two ways out, timing
the input in ``mbist`` or withdrawing the promise, this release withdraws
it: a tester holds ``test_mode`` static through a memory test, and timing
it would put a budget on a static pin and new paths into the sign-off of
three released layouts. The specification, the interface's procedure and
the integration notes require ``test_mode`` high from before
``MBIST_START`` until done has been read; after a fall during the march,
done and fail mean nothing until a core reset.

The release bench's run ``test=mbist`` no longer pauses the march. It
lowers ``test_mode`` for good at operation 2,944 of a first march, checks
parameter writes and reads in function with ``test_mode`` low, applies the
core reset, and then runs the two whole marches as before: from a busy
block, and from an idle one followed by the reset in test mode. The run
takes 93,745 cycles (87,928 before) and passes on the MBIST and revision
B1 RTL. A copy whose sequencer's background register loses its reset fails
it, as it failed the old run.

The two pauses had caught two of the mutants that survived release 1.5's
first bench. Sign-off's mutant runs on the MBIST database, revision B and
revision B1 keep them as survivors again, with 29 of 30 and 19 of 20
caught (26 and 14 required)::

   note: survivor 5 (all): .../cell_scheduler_revb1/rtl/mbist_sequencer.sv:68: u_lane[2].u_mbist_sequencer.write_phase
         inverted in 'end else if (select && !finished) begin', in the logic of u_lane[2].u_mbist_sequencer.write_phase
   note: survivor 96 (control): .../cell_scheduler_revb1/rtl/sram_collar.sv:96: u_lane[0].u_state_ram.u_collar.read0_next
         stuck at 1

Both change the design only where the select falls in mid-march and rises
again. The first toggles lane 2's write phase at every edge of its lane clock
with the select low; before a march that has no effect, since element 0 writes
whatever the phase and sets it, and after one a core reset clears it. The
second loads port 0's read registers of lane 0's state SRAM in every cycle,
which matters only when a read's word must wait through a pause for its
comparison. With ``test_mode`` high through the march, as now required,
neither shows at a port, and the bench asserts nothing that the specification
leaves undefined. ``tb/mbist_sequencer_bind.sv`` asserts the rule that
remains, that a sequencer advances only while its select is high, in revision
B1's RTL runs (``make revb1-bench`` and revision B1's extra bench). It passes
all twelve runs on the MBIST and revision B1 RTL, and ``make revb1-bench-bad``
fires it in all four lanes on a copy whose sequencers toggle their write phase
with the select low, which the bench alone passes. Sign-off's mutant runs
flatten the design, where the bind finds no sequencer, so it does not reach
sign-off's count. No check was written for the second mutant: the
specification says nothing of the read registers between reads.

Trial runs that decided this, each with its own ``--out``:

* ``signoff run signoff/cell_scheduler_revb1.toml --only mutants -j 3`` on
  revision B1's RTL, before ``make signoff`` reached it: PARTIAL, mutants
  passed in 441 s with survivors 5 and 96. It showed the cost of the
  withdrawal before any sign-off ran, and led to the sequencer assertion.
* ``signoff run signoff/cell_scheduler_eco_mbist.toml --only
  mutants,coverage,bench``: SIGNOFF ERROR, the MBIST database not yet built
  (its ``start/share.toml`` missing). It decided nothing and was not run
  again; ``make signoff`` judged that database later.
* An extra bench with the sequencer assertion for the MBIST database and
  revision B was written and taken out again within minutes, before either
  configuration's sign-off started, once the flattened mutant runs were seen
  to bind nothing (as the lane clock assertion's notes already said): it
  would not have changed their mutant count.

Interface
---------

The interface document gains, in the sentences and tables named by a reading
of revision B1 at its ports: the status room that a ``PARAM_READ`` or
``STATE_READ`` of a flow out of range waits for (that of a read in range); the
grant cut-off from the third cycle after ``MBIST_START`` completes (also in
the integration notes); a table of the decoder's own timing; the refresh test
as a signed 20-bit difference (also in the specification's event table); the
largest ``RTC_INC``, 0xA0000 (10.0), so that a refresh pass of 192 flows stays
under 2^17 units and the widest timestamp pair under 2^19; and ``test_mode``
changing only while no packet is in progress. These are documents alone; no
test was added or run for them. The ``func`` constraints' comment on the
reference toggle now gives the latency of ``now`` as two to three core cycles,
as the interface does.

Sign-off and hand-off
---------------------

Beside the sign-off command, ``make signoff`` ran every database's checks and
the project's scripts, with the same listed misses as release 1.7 (revision
B1's checks now 13 steps with ``revb1-unknowns-bad``) and no other failure.
The function checks of the three databases with the memory self-test, which
run the new ``test=mbist``:

============================ ======== ================ ============ ===============
Configuration                bench    lines, branches  mutants,     setup, hold
                                                       control      (ns)
============================ ======== ================ ============ ===============
``cell_scheduler_eco_mbist`` 16 of 16 99.64%, 99.36%   29/30, 19/20 +0.412, +0.156
``cell_scheduler_revb``      16 of 16 99.64%, 99.36%   29/30, 19/20 +1.041, +0.066
``cell_scheduler_revb1``     16 of 16 99.64%, 99.36%   29/30, 19/20 +1.041, +0.066
============================ ======== ================ ============ ===============

Revision B1 was then signed off with the release bars, in a folder of its
own (run ``signoff_revb1_1_8``, ``--release``, on the layout and parasitics
that ``make signoff`` had built)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed     (lines 99.64%, branches 99.36%; 99.6% and 99.4% by the bench alone)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed     (29 of 30, control 19 of 20; survivors 5 and 96 above)
   PASS  frozen       9 of 9 items passed
   PASS  slack        87 of 87 items passed   (setup +1.041 ns, hold +0.066 ns)
   PASS  clocks       23 of 23 items passed   (clock-pin slew 109.65 ps at tt)
   PASS  faults       6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS cell_scheduler_revb1: 32 passed; not applicable: rebuilt, levels

Its figures equal release 1.7's but for the mutants and the coverage, which
is higher than release 1.7's 99.46% and 99.04%.

The hand-off was built from the same build folder in parts, each of ``make
handoff``'s steps once, rather than by ``make handoff`` in one run: the views
of each database (``make handoff-DATABASE``), then the pattern and program
steps of the kit-update ECO, test-point and revision B and B1 databases (20
passed), then the MBIST database's views, the pattern copies and its pattern
and program steps (8 passed). Every view check passed, and every abstract
equals release 1.2's::

   check_handoff: PASS
   compare_abstract: PASS: size, pins, pin shapes and obstructions equal the released abstract

Revision B1's power report now simulates the workload with
``+revision=b1`` and gives the idle ratio of release 1.7, 13.4% at ss
(12.7% at tt). The views' ``func`` constraints carry the mended comment.

CI (``.ci/run`` on a clean clone of ``5c9c1cd`` with an empty ``HOME``,
beside the sign-off) passed 30 steps in 27 min 18 s, ``revb1-unknowns-bad``
and the new ``phase_drift`` input among them, and again on ``9694220``, the
records' commit, in 22 min 35 s, on ``17f6cc6``, the helper's commit, in
21 min 42 s. It passed on ``dd3ab5d``, which corrects the specification's
timestamp window (documents only), in 16 min 43 s, and on ``bf6dc81``, whose
RTL-copy helper refuses a description with sources in more than one folder,
in 16 min 44 s. The first run on ``17934db`` (records only) stopped when the
machine's disk filled with earlier clean clones; after they were removed it
passed in 16 min 46 s.

Not done or open
----------------

* The two surviving mutants above, in the MBIST database and revisions B
  and B1.
* Release 1.7's listed misses, unchanged.
* ``17f6cc6``, after the sign-off, gathers the three bad inputs' RTL copies into
  ``tests/rtl_copy.py``; the copies are byte for byte as before and both
  tests pass, but no sign-off ran on it.
* ``make signoff`` ran in the working checkout with an empty build folder,
  not from a clean checkout, and ``make handoff``'s steps ran in parts, each
  once.
* The interface's decoder table and its other new statements were written
  from a reading of revision B1's ports; no bench case checks them.
