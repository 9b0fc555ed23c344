Release 1.3
===========

Release 1.3 is commit ``e192126``. Both databases were built at it in the
working checkout and signed off, each first with ``--record`` and then with
``--release``: run ``signoff_frozen_1_3`` on the frozen database gave SIGNOFF
PASS with 30 checks, and run ``signoff_eco_1_3`` on the ECO database SIGNOFF
PASS with 32, both planted stuck-at faults caught. The project's own scripts
passed on both but for the overflow step, which ``signoff/pending`` lists
for each with its three attempts::

   SIGNOFF PASS cell_scheduler: 30 passed; not applicable: frozen, rebuilt, levels, faults
   8 passed, 1 listed as misses, 0 failed          (make signoff-scripts: signoff-congestion, listed)
   SIGNOFF PASS cell_scheduler_eco: 32 passed; not applicable: rebuilt, levels
   5 passed, 0 listed as misses, 0 failed          (make eco)
   6 passed, 1 listed as misses, 0 failed          (make eco-signoff-scripts: signoff-congestion, listed)

Before and after
----------------

Release 1.2's columns are those of runs ``signoff_frozen_1_1`` and
``signoff_eco_1_1`` on the databases that release 1.2 shipped (run records
Scan capture and Kit update ECO); a dash marks a figure that those records
do not give. Slack is sign-off's; skew and insertion are the worst tree's
from the project's clock report on each run's parasitics at ss, slew is
sign-off's worst clock pin at tt, and overflow is the last global routing
pass (the frozen flow's, and the ECO's own routing).

==================================== =========== =========== =========== ===========
Figure                               Frozen 1.2  Frozen 1.3  ECO 1.2     ECO 1.3
==================================== =========== =========== =========== ===========
func setup, ss / tt / ff (ns)        +1.309 /    +1.497 /    +0.661 /    +1.212 /
                                     \- / \-     +4.003 /    +3.932 /    +3.983 /
                                                 +4.515      +4.439      +4.502
func hold, ss / tt / ff (ns)         \- / \- /   +0.518 /    +0.581 /    +0.562 /
                                     +0.142      +0.225 /    +0.275 /    +0.264 /
                                                 +0.117      +0.163      +0.156
scan_shift setup, ss (ns)            \-          +2.219      \-          +1.643
scan_shift hold, ss / tt / ff (ns)   +0.553 /    +0.518 /    +0.615 /    +0.592 /
                                     +0.255 /    +0.225 /    +0.306 /    +0.277 /
                                     +0.142      +0.117      +0.164      +0.159
scan_capture setup, ss / tt / ff     +2.285 /    +2.219 /    +2.131 /    +1.643 /
(ns)                                 +6.980 /    +7.047 /    +6.898 /    +6.738 /
                                     +8.958      +9.041      +8.906      +8.842
scan_capture hold, ss / tt / ff (ns) +0.191 /    +0.518 /    +0.615 /    +0.592 /
                                     -0.234 /    +0.225 /    +0.306 /    +0.277 /
                                     -0.347      +0.117      +0.164      +0.159
overflow, last pass (tracks)         2           1           14          8
clock-pin slew, tt (ps)              123.3       140.3       146.4       147.5
worst skew in a tree, ss (ns)        0.197       0.183       0.214       0.168
latest clock arrival, ss (ns)        3.035       3.094       3.091       3.157
idle over full load, ss              13.4%       13.8%       13.4%       13.8%
static IR drop, worst rail           0.039%      0.085%      0.039%      0.090%
placed cells                         38,299      39,317      38,354      39,412
barred instances                     2,543       2,475       0           0
changed share (project, sign-off)    \-          \-          0.27%,      0.45%,
                                                             3.17%       3.39%
sign-off verdict                     OPEN        PASS        PASS        PASS
==================================== =========== =========== =========== ===========

Setup at ss in ``func`` fell by 0.285 ns across the kit update, against 0.648
ns in release 1.2, and stays 0.76 ns above the 0.45 ns floor. The clock-pin
slew of the ECO database is 7.2 ps above the frozen one's, of which about 1
ps is the ECO's own (``make eco-slew``, both on the updated rules) and the
rest the updated RC; it misses the 135 ps aimed at because the frozen tree of
this release has a leaf net of 26 decoder registers on 74 fF of wire
(README, Status). At ss and ff the ECO database's worst register clock pin
reads 235.0 and 109.2 ps, against 233.2 and 108.5 ps for the frozen layout on
the same updated rules (``make eco-slew ECO_SLEW_CORNER=...``).

Clean checkout
--------------

``make signoff`` and then ``make handoff`` were run in a fresh clone of commit
``e192126`` with an empty build folder, one after the other. ``make signoff``
exited with 0 after 72 min 52 s. It rebuilt the frozen database with the same
DEF as the working checkout's (``0f03b463``, the files of
``flow/frozen.sha256``), the ECO database with the same DEF and netlist
(``00e7cc87``, ``0b00af88``), and the same pattern file (``f40933c2``), so
both databases and the patterns repeat from a clean checkout::

   SIGNOFF PASS cell_scheduler: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   8 passed, 1 listed as misses, 0 failed          (make signoff-scripts: signoff-congestion, listed)
   atpg: every fault settled
   PASS  faults       2 of 2 items passed, 258 s
   SIGNOFF PASS cell_scheduler_eco: 31 passed; not applicable: lock, rebuilt, levels
   5 passed, 0 listed as misses, 0 failed          (make eco)
   6 passed, 1 listed as misses, 0 failed          (make eco-signoff-scripts: signoff-congestion, listed)

Sign-off's lock check had no locked files in the clone and was not applicable
there; it passes in the working checkout.

``make handoff`` exited with 0 after 12 min 20 s: the views of both databases
and their checks, the pattern file, and the pattern steps on the ECO
netlist. Both databases' pin files equal release 1.2's, the reference that
pin placement reads::

   apply_patterns: flush: 9,608 bits compared, 0 mismatches
   apply_patterns: patterns 1-4873: 4,873 patterns, 45,721,254 bits compared, 0 mismatches
   apply_patterns: PASS
   check_faults: 15 of 15 planted faults caught
   prove_faults: 16 of 16 proofs as expected, 5.0 s in all
   7 passed, 0 listed as misses, 0 failed          (make handoff)

CI (``.ci/run`` on a clean clone with an empty HOME) passed on ``07d4a98``,
after the release's code: 11 steps in 4 min 45 s, the frozen database rebuilt
against its checksums and its pins compared with release 1.2's among them.
The commits after ``e192126`` change documents and records, and one
(``42ce6d4``) makes the floorplan check and the released-pins check share one
comparison of pin rows with the reference, which each had written out; it
changes no layout, pattern or bound, both databases pass the check as before,
and CI passed on it (11 steps in 3 min 57 s).

Not run or not measured
-----------------------

* The clock-pin slew target of 135 ps at tt on the ECO database is missed
  (147.5 ps); the frozen tree's heavy leaf was not split.
* The paths that the kit update hurts most were not compared one by one
  between the two databases; the setup floor is met with 0.76 ns to spare.
* The two layouts that differ from the frozen one by little were built to
  global routing and their ECO only for the overflow figures, not signed off.
* The ECO's replace stage failed its placement check on one of them (review
  T2), which this release does not fix. It was fixed after the release with
  the ECO database unchanged (run record ECO checksums and tie check).
