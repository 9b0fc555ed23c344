Release 1.4
===========

Release 1.4 adds the test-point database: release 1.3's kit-update ECO
database with SRAM test points added by a functional ECO, signed off as
configuration ``cell_scheduler_eco_tp``. The frozen database and the
kit-update ECO database are those of release 1.3, rebuilt by make against
``flow/frozen.sha256`` and ``flow/eco.sha256``. The code of the release is
commit ``b58aa98``; the commits after it change documents, records and
``signoff/pending`` only. All three databases were built at it in the
working checkout and signed off, each first with ``--record`` and then with
``--release``::

   SIGNOFF PASS cell_scheduler: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cell_scheduler_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cell_scheduler_eco_tp: 32 passed; not applicable: rebuilt, levels

The three sign-offs ran in ``func``, ``scan_shift`` and ``scan_capture`` at
ss, tt and ff, the two ECO configurations on the updated extraction rules.
The ECO configurations planted their stuck-at faults (two and three) and saw
the patterns fail on each.

Grading of the scan-enable faults
---------------------------------

The pattern generator grades a scan flop's ``SCE`` stuck at 0 by a
three-valued simulation of the flush and the first 8 patterns in tester
order, from an unknown start, with the faulty chain cut at the fault
(run record Stuck-at patterns, section SCE grading). On release 1.3's ECO
netlist it settled 9,023 of 9,041 collapsed faults (8,653 on ``SCE`` pins,
388 on the scan enable's buffers) in the flush and 16 in shift, with the
pattern file unchanged (SHA-256 ``f40933c2852a``). That left 0.40 points to
98%, 7,325 of the 7,479 faults short of it in the SRAM wrappers, which sized
the test points: every macro input that logic drives, 404 taps in all.

Before and after
----------------

Release 1.3's figures of the frozen and kit-update ECO databases stand: both
rebuilt to their checksums, and their sign-offs (runs ``signoff_frozen_1_4``
and ``signoff_eco_1_4``) gave the same figures as runs
``signoff_frozen_1_3`` and ``signoff_eco_1_3``. The test-point column is run
``signoff_eco_tp_1_4``; its start is the kit-update ECO database. Slack is
sign-off's, clock-pin slew sign-off's worst register pin at tt (``make
eco-tp-slew`` for ss and ff), skew and insertion the worst tree's from the
project's clock report at ss, overflow the last global routing pass, and
idle power the project's script at ss.

==================================== ================= ================= =================
Figure                               Frozen            Kit-update ECO    Test points
==================================== ================= ================= =================
func setup, ss / tt / ff (ns)        +1.497 / +4.003   +1.212 / +3.983   +1.201 / +3.991
                                     / +4.515          / +4.502          / +4.507
func hold, ss / tt / ff (ns)         +0.518 / +0.225   +0.562 / +0.264   +0.562 / +0.264
                                     / +0.117          / +0.156          / +0.156
scan_shift setup, ss / tt / ff (ns)  +2.219 / +7.047   +1.643 / +6.738   +1.397 / +6.604
                                     / +9.042          / +8.842          / +8.749
scan_shift hold, ss / tt / ff (ns)   +0.518 / +0.225   +0.592 / +0.277   +0.714 / +0.297
                                     / +0.117          / +0.159          / +0.163
scan_capture setup, ss / tt / ff     +2.219 / +7.047   +1.643 / +6.738   +1.397 / +6.604
(ns)                                 / +9.042          / +8.842          / +8.749
scan_capture hold, ss / tt / ff (ns) +0.518 / +0.225   +0.592 / +0.277   +0.714 / +0.297
                                     / +0.117          / +0.159          / +0.163
overflow, last pass (tracks)         1                 8 on 7 edges      1 on 1 edge
clock-pin slew, tt (ps)              140.3             147.5             121.9
clock-pin slew, ss / ff (ps)         \-                235.0 / 109.2     195.3 / 92.3
worst skew in a tree, ss (ns)        0.183             0.168 (lane 1)    0.215 (lane 0)
latest clock arrival, ss (ns)        3.094             3.157 (core)      3.141 (core)
idle over full load, ss              13.8%             13.8%             13.9%
static IR drop, worst rail           0.085%            0.090%            0.089%
placed cells                         39,317            39,412            40,417
registers                            9,472             9,472             9,528
chain lengths (flops)                \-                1,183 to 1,188    1,191 each
changed share, project's count       \-                0.45% of 36,850   3.80% of 36,850
against the frozen layout                                                (bound 6%)
changed share, against the start     \-                \-                3.18% of 39,420
(project), sign-off's goal                                               (project), 2.56%
                                                                         (sign-off)
stuck-at test coverage, uncollapsed  \-                94.57% (1.3),     98.35%
                                                       97.60% graded
==================================== ================= ================= =================

The kit update's own two results of requirement 7 stand for the kit-update
ECO database: no barred instance and 0.45% changed (167 of 36,850, sign-off's
bound from its own counts 3.39%). The test-point stage holds no barred cell
either, and against its start it resized 21 cells, added 1,005 (841 of the
stage's own, 164 buffers, repair cells and antenna diodes) and reconnected
226, and moved none by the project's count. Sign-off's count on the same
layouts gave 987 added, 21 resized and 1 moved: the repair on the routed
layout sized ``rebuffer2325`` up from ``inv_12`` to ``inv_16``, and the
legalizer moved it by 3.7 um, which the project's count records as resized.
All eight SRAMs and the 132 pins are unchanged, and sign-off's ``[frozen]``
table found the ports, pins, pin order and outline as in the start.

Stuck-at patterns
-----------------

``make eco-tp-atpg`` on the test-point netlist, then ``eco-tp-atpg-sim``,
``-bad-inputs``, ``-planted`` and ``-proofs``::

   atpg: 4890 patterns (4888 capture, 2 reset), flush of 2391 cycles, longest chain 1191, run time 813.7 s
   apply_patterns: patterns 1-4890: 4,890 patterns, 46,155,160 bits compared, 0 mismatches
   test_apply_patterns: 16 passed, 0 failed
   check_faults: 21 of 21 planted faults caught
   prove_faults: 16 of 16 proofs as expected

================================== ===================== ===================== =====================
Figure (uncollapsed)               ECO 1.3 as released   ECO 1.3, graded       Test points 1.4
================================== ===================== ===================== =====================
faults                             314,496               314,496               320,284
detected by capture                232,698               232,698               239,859
detected by the chain test         62,006                71,410                72,133
detected in shift                  \-                    32                    30
possibly detected                  9,919                 483                   478
unused, tied                       690, 116              690, 116              726, 140
redundant                          2,071                 2,071                 2,171
ATPG-untestable (SRAM, test_mode)  6,996 (6,955, 41)     6,996 (6,955, 41)     4,747 (4,262, 485)
fault coverage                     93.71%                96.71%                97.42%
test coverage                      94.57%                97.60%                98.35%
test coverage, collapsed           94.39%                98.68%                98.73%
patterns, tester time at 25 MHz    4,873, 232 ms         4,873, 232 ms         4,890, 233 ms
================================== ===================== ===================== =====================

By unit (uncollapsed test coverage) on the test-point netlist: every logic
unit at 100.00% but clocking and reset (97.98%) and the scan logic
(97.76%); the SRAM wrappers at 56.1 to 60.8%, against 33.5 to 35.7% on
release 1.3's graded netlist; the test points themselves at 91.3 to 91.9%,
held back by the ``test_mode`` input of each AND gate, which the tester
holds high. The faults left in the SRAM wrappers are the macros' own input
pins and the read registers' inputs from the macro outputs, which stay
ATPG-untestable since no write, read and capture sequence is added. The 21
planted faults include four in the test points of lane 1's state SRAM and
lane 2's parameter SRAM, each caught by a capture pattern.

Layout
------

.. image:: layout_eco_tp_1_4.png
   :width: 360

The test-point database (drawn by ``flow/save_image.tcl`` from its final DEF,
as ``make picture`` draws the frozen one) looks as the start does: the test
points lie in the logic strips below and above each SRAM pair, and none in
the channels.

Sign-off's checks on it (run ``signoff_eco_tp_1_4``, ``--release``)::

   PASS  slack        66 of 66 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       18 of 18 items passed   (slew 121.93 ps at tt, u_decoder.grant_count[50]$_DFFE_PP0P_/CLK)
   PASS  frozen       4 of 4 items passed     (ports, pins, pin order, outline against the kit-update ECO database)
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed     (eco_changed_pct 2.56, at most 6)
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS cell_scheduler_eco_tp: 32 passed; not applicable: rebuilt, levels

The stage (``flow/eco_tp.mk``) added 832 test-point cells and 9 leaf
copies, with every test-point cell in its lane's logic strip or the rows
above its SRAMs. Each lane's channel between the SRAMs kept its usage
exactly (``make eco-tp-channel-usage`` against ``make eco-channel-usage``;
worst met2 edge 93 to 100% and met4 86 to 100%, as in the start), since no
test point lies in a channel. The last pass ends with 1 track over on the
start's own worst edge, at the south-west corner of lane 3's state SRAM
halo, where the start had 2; the start's other seven edges are clear. Its
first routing pass ended with 2 tracks on 2 edges. Detailed routing left no
violation. Attempts, each judged on the final routing:

============================================== =======================================
Attempt                                        Last pass
============================================== =======================================
flops by their XOR trees (first build)         5 tracks on 5 edges
test-point cells 20 um clear of each channel's 49 tracks on 40 edges: the cells stacked
mouth (trial on a netlist of the same shape)   at the keep-out's edge
flops by the drivers of their leaves           3 tracks on 3 edges, lane 3's channel
                                               mouth
gates nearer their taps' drivers (tap weight   3 tracks on 3 other edges of that mouth
8 in place of 2)
lane 0's two heaviest leaves split as well     1 track on 1 edge (release)
============================================== =======================================

The clock-pin slew came from 147.5 ps (the start, sign-off at tt) to 129.4
ps in ``make eco-tp-slew`` with the seven decoder leaves split. Seven new
flops on one drive-8 leaf had first taken it from 100 to 141 ps, and two
flops left by their XOR trees still added up to 30 fF of leaf wire, so each
leaf takes at most two new flops, placed by its driver. Sign-off then read
135.7 ps at lane 0's heaviest leaf (40 sinks on one ``clkinv_16``), and with
that leaf and the next (39 sinks) split as well it reads 121.9 ps.

The test points' equivalence proofs on the routed netlist (``make
eco-tp-equiv``) passed with ``test_mode`` low and with ``test_mode`` high
and ``scan_en`` low, and the second failed on its bad inputs: a tap moved to
lane 1's net differed at ``observe_lane0_state[1]``, a gate on ``scan_en``
at ``observe_lane2_param[3]``. The test points' testbench passed, and the
patched RTL with ``test_mode`` low equalled the frozen RTL.

The project's scripts on the test-point database (``make
eco-tp-signoff-scripts``) passed but for two listed steps: scan shift, unknown
outputs, clock trees, idle power (13.9% at ss; standard cells 48.22 mW at
full load and 6.72 mW idle) and the released pins passed, and the overflow
and the outline check's placed-cell count are listed in ``signoff/pending``::

   5 passed, 2 listed as misses, 0 failed          (signoff-outline, signoff-congestion)

Sign-off's IR drop on the test-point database is 0.089% (1.60 mV), against
the kit-update ECO database's 0.090%.

Hand-off
--------

``make handoff`` in the working checkout built and checked the views of the
three databases and applied both ECO databases' patterns to their netlists,
with bad inputs, planted faults and proofs (21 min)::

   12 passed, 0 listed as misses, 0 failed

Clean checkout
--------------

``make signoff`` from a clean checkout of ``b58aa98`` took 115 min 54 s and
exited with 0. It rebuilt the frozen database and the kit-update ECO
database to their checksums, the kit-update ECO's pattern file, and the
test-point database's DEF, netlist and pattern file, all equal to the
working checkout's (SHA-256 ``e1a4e7b64fb3``, ``a09a483d377e`` and
``3ad470dfce0e`` for the last three)::

   SIGNOFF PASS cell_scheduler: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   8 passed, 1 listed as misses, 0 failed          (make signoff-scripts)
   check_frozen: PASS                              (make eco-frozen-check)
   SIGNOFF PASS cell_scheduler_eco: 31 passed; not applicable: lock, rebuilt, levels
   6 passed, 0 listed as misses, 0 failed          (make eco)
   6 passed, 1 listed as misses, 0 failed          (make eco-signoff-scripts)
   SIGNOFF PASS cell_scheduler_eco_tp: 31 passed; not applicable: lock, rebuilt, levels
   5 passed, 0 listed as misses, 0 failed          (make eco-tp-checks)
   5 passed, 2 listed as misses, 0 failed          (make eco-tp-signoff-scripts)

The lock check has nothing to compare in a clone, which is why each count is
one short of the working checkout's. ``make handoff`` in the same checkout
then took 20 min 48 s and exited with 0 (12 passed, 0 listed as misses, 0
failed): the views of the three databases, and both ECO databases' patterns
passed on their netlists, with bad inputs, planted faults and proofs.

CI (``.ci/run`` on a clean clone with an empty HOME) passed 16 steps in 8 min
9 s on ``a4e6712``, and 16 steps in 8 min 1 s on ``13444f8``, after the
release's code, with the test-point stage on the rebuilt ECO database. After the release, ``84e579e`` gave
the ECO's timing and the test-point stage's repair on the routed layout one
shared extraction recipe; the repair rebuilt with it gave the same database,
and CI passed 16 steps in 7 min 51 s on it.

Not run or not measured
-----------------------

* The paths that the test points' load hurts most were not compared one by
  one; ``func`` setup at ss went from +1.212 to +1.201 ns.
* The observe registers have no reset; the interface document says so.
* No top-level flow has read the new views.
