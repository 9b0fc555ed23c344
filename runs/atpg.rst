Stuck-at patterns of the ECO database
=====================================

The ECO database's final netlist (``build/cell_scheduler_eco/final/final.v``,
SHA-256 ``ba7385bf66b3``) got its stuck-at patterns from the project's
generator, which were then applied to the same netlist in gate-level
simulation. The generator and its checks are those of commit ``66d87de``; the
pattern file has SHA-256 ``381eda3044cb`` and came out the same in two runs.

Release 1.4
-----------

The test-point database's final netlist (SHA-256 ``a09a483d377e``) got its
patterns from the generator with the ``SCE`` grading below: 4,890 patterns
(4,888 capture, 2 reset), pattern file SHA-256 ``3ad470dfce0e``, 814 s on 8
threads. Test coverage is 98.35% uncollapsed (fault coverage 97.42%,
collapsed test coverage 98.73%), over 320,284 faults: 239,859 detected by
capture, 72,133 by the chain test, 30 in shift, 478 possibly detected, 726
unused, 140 tied, 2,171 redundant and 4,747 ATPG-untestable (4,262 behind
the SRAMs, 485 by ``test_mode``). The test points bring the SRAM wrappers
from 33.5 to 35.7% to 56.1 to 60.8%, and are at 91.3 to 91.9% themselves,
short of 100% by the ``test_mode`` input of each of their gates. Every
pattern passed on the netlist (46,155,160 bits), the runner's 16 bad inputs
behaved, 21 of 21 planted faults were caught (four in the test points of
lane 1's state and lane 2's parameter SRAM), and 16 of 16 proofs of
untestable faults came out as classed. The run record Release 1.4 gives the
figures beside release 1.3's.

Release 1.3
-----------

The ECO database of release 1.3 (final netlist SHA-256 ``0b00af8815c9``)
got its patterns from the same generator, unchanged, and the same steps ran
on it: ``make atpg`` in 882 s (on a machine shared with two sign-off runs),
then ``make atpg-sim``, ``make atpg-bad-inputs``, ``make atpg-planted`` and
``make atpg-proofs``. The pattern file has SHA-256 ``f40933c2852a``. The
chains match the DEF (1,188, 1,184, 1,183, 1,184, 1,183, 1,183, 1,184 and
1,183 flops), and the sections below describe release 1.2's run.

================================== ===================== =====================
Figure                             Release 1.2           Release 1.3
================================== ===================== =====================
faults, uncollapsed / collapsed    309,400 / 212,115     314,496 / 213,371
detected by capture                228,945 / 138,638     232,698 / 139,631
detected by the chain test         61,022 / 59,434       62,006 / 59,647
possibly detected                  9,955 / 9,477         9,919 / 9,434
unused, tied                       760, 116              690, 116
redundant                          1,882 / 1,479         2,071 / 1,601
ATPG-untestable (SRAM, test_mode)  6,720 (6,673, 47)     6,996 (6,955, 41)
aborted, not detected              0, 0                  0, 0
fault coverage, uncollapsed        93.72%                93.71%
test coverage, uncollapsed         94.56%                94.57%
test coverage, collapsed           94.34%                94.39%
patterns (capture, reset)          4,862 (4,860, 2)      4,873 (4,871, 2)
flush, longest chain               2,385 cycles, 1,188   2,385 cycles, 1,188
bits compared on the netlist       45,616,040, 0 bad     45,721,254, 0 bad
planted faults caught              15 of 15              15 of 15
proofs as expected                 16 of 16              16 of 16
================================== ===================== =====================

By unit (uncollapsed test coverage): decoder 97.74%, real-time counter
97.38%, cell timer 96.76%, clocking and reset 97.24%, flow update 98.24 to
98.49%, tree 96.48 to 96.72%, grant stage 97.55 to 98.03%, refresh 95.00 to
100%, SRAM wrappers 30.65 to 32.74% and scan 58.44%; the causes of the
shortfall are those described below. The sign-off configuration's two
``[[fault]]`` entries name sites that the new netlist still holds, and the
ECO sign-off caught both (run record Release 1.3).

Command and run time
--------------------

::

   make atpg            # 763 s on 8 fault-simulation threads and 12 solver processes
   make atpg-sim        # 125 s, 6 simulator runs of 2 threads
   make atpg-bad-inputs
   make atpg-planted
   make atpg-proofs

=========================== ======== =============================================
Step                        Time (s) Result
=========================== ======== =============================================
read, chains, fault list    11       309,400 faults, 212,115 after collapsing;
                                     chains equal in the netlist and the DEF
chain test                  374      69,655 faults could reach ``scan_out`` in
                                     shift; 59,434 detected, 18,955 of them only
                                     from both start values of their own register
random patterns             11       41 rounds of 256, 28,332 left after them
reset patterns              0.1      1,616 detected by 2 patterns
solver                      193      4,228 patterns, 13,357 proved untestable in
                                     capture (10,473 of them by the structural
                                     test), 1 aborted, settled at 50 times the
                                     budget
untestable by cause         148      redundant 1,479, SRAM 2,752, ``scan_en`` low
                                     in capture 9,107, ``test_mode`` 19
compaction                  5        7,774 patterns to 4,862
final simulation, writing   22       classes and expected responses
=========================== ======== =============================================

The flush has 2,385 cycles (1,192 alternating, a single one and 1,192 zeros).
The set holds 4,862 patterns (4,860 capture, 2 reset) for chains of 1,183 to
1,188 flops. Every fault is settled: none aborted, none not detected.

Faults by class
---------------

Counts are uncollapsed, with the collapsed ones after the slash.

================================== =================
Class                              Faults
================================== =================
detected by capture                228,945 / 138,638
detected by the chain test         61,022 / 59,434
possibly detected                  9,955 / 9,477
unused                             760 / 628
tied                               116 / 58
redundant                          1,882 / 1,479
ATPG-untestable                    6,720 / 2,401
aborted, not detected              0 / 0
all                                309,400 / 212,115
================================== =================

The ATPG-untestable faults are held by the SRAMs (6,673 uncollapsed: their
pins, the logic that feeds only them and the read registers' inputs from
them) and by ``test_mode`` (47: the test inputs of the ``scan_out`` gates and
the reset bypass, and the port itself).

Coverage
--------

* fault coverage = (detected by capture + detected by the chain test) / all
  = 289,967 / 309,400 = **93.72%** (93.38% collapsed),
* test coverage = the same / (all - unused - tied - redundant)
  = 289,967 / 306,642 = **94.56%** (94.34% collapsed).

Possibly detected faults earn no credit. By unit, uncollapsed:

==================== ======= ======= ====== ======== ========== ========== ===== =====
Unit                 Faults  Capture Chain  Possible Structural Untestable FC %  TC %
==================== ======= ======= ====== ======== ========== ========== ===== =====
decoder              30,174  24,350  5,002  668      154        0          97.28 97.77
cell timer           216     148     61     7        0          0          96.76 96.76
real-time counter    2,188   1,654   491    36       7          0          98.03 98.35
lane 0 flow update   18,672  15,482  2,679  296      215        0          97.26 98.40
lane 0 tree          45,626  33,255  10,490 1,604    277        0          95.88 96.46
lane 0 grant stage   362     283     71     8        0          0          97.79 97.79
lane 0 SRAM wrappers 2,940   273     567    183      196        1,721      28.57 30.61
lane 0 refresh       46      38      7      1        0          0          97.83 97.83
lane 1 flow update   19,244  16,126  2,610  319      189        0          97.36 98.33
lane 1 tree          45,506  33,166  10,467 1,607    266        0          95.88 96.45
lane 1 grant stage   358     279     71     8        0          0          97.77 97.77
lane 1 SRAM wrappers 2,916   314     556    196      212        1,638      29.84 32.17
lane 1 refresh       24      16      7      1        0          0          95.83 95.83
lane 2 flow update   17,708  14,690  2,515  346      157        0          97.16 98.03
lane 2 tree          45,906  33,631  10,392 1,606    277        0          95.90 96.48
lane 2 grant stage   402     323     71     8        0          0          98.01 98.01
lane 2 SRAM wrappers 2,880   366     552    184      164        1,614      31.88 33.80
lane 2 refresh       24      16      7      1        0          0          95.83 95.83
lane 3 flow update   19,092  16,019  2,665  248      160        0          97.86 98.69
lane 3 tree          46,430  34,117  10,432 1,610    271        0          95.95 96.51
lane 3 grant stage   362     283     71     8        0          0          97.79 97.79
lane 3 SRAM wrappers 2,960   370     576    186      192        1,636      31.96 34.18
lane 3 refresh       26      18      7      1        0          0          96.15 96.15
clocking and reset   3,392   2,845   407    20       20         100        95.87 96.44
scan                 1,946   883     248    803      1          11         58.12 58.15
block                309,400 228,945 61,022 9,955    2,758      6,720      93.72 94.56
==================== ======= ======= ====== ======== ========== ========== ===== =====

"Structural" counts the structurally undetectable faults (unused, tied and
redundant), "Untestable" the ATPG-untestable ones. The units add up to the block. Combinational cells, which the
flat netlist names without hierarchy, belong to the unit that most of their
loads belong to, clock and reset buffers to clocking and reset. The collapsed
figures by unit are in the generator's log and ``summary.json``.

Where it falls short
--------------------

Test coverage is 94.56%, short of the 98% aim by 3.4 points. Two classes hold
it back:

* 8,702 possibly detected faults are a scan flop's ``SCE`` stuck at 0, mostly
  in the trees (1,600 a lane) and the decoder. In shift such a flop takes its
  functional input, and where its data enable comes from a register later on
  its own chain, the unknown value it takes in the first cycles returns
  through that register, so the three-valued flush never shows a known
  difference, even from both start values of the flop. No capture pattern can
  test them, since ``scan_en`` is low in capture. A chain test graded from a
  known start (every register reset in test mode), or a symbolic grading of
  the flush, would settle them: 2.8 points.
* 6,673 ATPG-untestable faults sit in the SRAM wrappers, where the SRAMs
  block or mask them. A bypass of each SRAM in test mode (read data taken from
  the write data) or write-then-read patterns through the SRAMs would recover
  them: 2.2 points.

The remaining possibly detected faults (about 1,250) are ``scan_en`` tree
buffers and the data enables of read registers, whose effect is unknown at
the strobe. The design is unchanged in this release.

A sample of faults not detected:

============================================================= === ===================== ===============================
Site                                                          SA  Class                 Cause
============================================================= === ===================== ===============================
``u_lane[0].u_flow_update.eligible[107]$_DFFE_PP0P_/SCE``      0   possibly detected     ``scan_en`` low in capture
``u_lane[3].u_param_ram.dout1[20]$_DFFE_PP_/SCE``              0   possibly detected     ``scan_en`` low in capture
``u_lane[2].u_param_ram.dout1[22]$_DFFE_PP_/DE``               1   possibly detected     SRAM
``u_lane[2].u_param_ram.u_macro/din0[14]``                     1   ATPG-untestable       SRAM
``_20731_/B1``                                                 1   ATPG-untestable       SRAM
``u_lane[0].u_param_ram.dout1[11]$_DFFE_PP_/DE``               0   ATPG-untestable       SRAM
``scan_out_gate_7/B``                                          1   ATPG-untestable       ``test_mode``
``rebuffer392/A``                                              0   ATPG-untestable       ``test_mode``
``u_lane[3].u_tree.level1_data[31][7]$_DFFE_PP_/D``            0   redundant
============================================================= === ===================== ===============================

Netlist simulation
------------------

The simulator was measured first. The existing scan-shift test's 1,444
cycles took 0.5 to 0.6 s with 1 to 4 threads, mostly start-up, and one run of
the pattern bench applied 300 patterns (358,488 cycles) at 15,600 to 24,600
cycles a second with 1 to 4 threads on the shared machine. Six runs of two
threads were as fast there as twelve of one.

The flush and all 4,862 patterns ran on the ECO netlist with the kit's cell
models in zero delay and the kit's SRAM model, through the ports with the
interface's cycle, in six runs side by side (about 8,000 cycles a second
each, 5.78 million cycles in all)::

   apply_patterns: flush: 9,608 bits compared, 0 mismatches
   apply_patterns: patterns 1-4862: 4,862 patterns, 45,616,040 bits compared, 0 mismatches
   apply_patterns: PASS

Bad inputs, each of which failed (``make atpg-bad-inputs``): one flipped
unload bit, one chain's unload shifted by a cell, one flipped flush bit,
another netlist's file, a truncated file and a run past its time limit, and
seven kinds of broken simulation log.

Planted faults (``make atpg-planted``, seed 1): one fault from each hazard,
one detected by a reset pattern, six more detected by capture and three
detected by the chain test, each planted in its own copy of the netlist and
run on the pattern that detects it, or on the flush. All 15 failed, for
example::

   caught: clock-gate enable: u_lane[0].u_clock_gate.u_cell/GATE stuck-at-1 (clocking and reset), pattern 644: 91 mismatches
   caught: toggle into its synchronizer: hold17300/X stuck-at-0 (real-time counter), pattern 2: 1 mismatches
   caught: detected by a reset pattern: u_lane[2].u_tree.level1_valid[25]$_DFFE_PP0P_/RESET_B stuck-at-1 (lane 2 tree), pattern 1013: 1 mismatches
   caught: detected by the chain test: u_lane[2].u_tree.level1_data[8][19]$_DFFE_PP_/CLK stuck-at-1 (lane 2 tree), flush: 1202 mismatches

The last one is a fault that the chain test credits only from both start
values of its register.

Proofs of untestable faults (``make atpg-proofs``): three drawn from each
class and cause that the run has (unused, tied, redundant, SRAM,
``test_mode``; no fault was left untestable by the held resets or by
``scan_en``). The equivalence checker compared the faulty netlist with the
good one, registers as cut points, with ``test_mode`` 1, ``scan_en`` 0 and
both resets 1, and the SRAM pins compared. The 12 structural and
``test_mode`` faults proved equal and the 3 SRAM faults differed, as classed::

   prove_faults: cut points 9477 register outputs, free inputs 52 ports and 512 box outputs; compared 78 outputs, 46977 register inputs and 456 box inputs; 0 one-sided
   prove_faults: 16 of 16 proofs as expected, 5.1 s in all

Sign-off planted two of the faults (an ``SCD`` pin on a chain and lane 0's
clock-gate enable) in its copy of the project, as ``[[fault]]`` entries of
the ECO configuration, and saw the flush and the patterns fail on them
(``signoff run ... --only faults``: 2 of 2, 265 s).

The generator's own checks (``make atpg-checks``, in CI): the engine's 15
tests, six small circuits (20 checks) and the file format. Copies of the
generator with naive collapsing across a fan-out stem and with the clock
gates left out of the model failed the reconvergence and gated-register
checks. The sixth circuit, a two-flop chain with a DEF written for it, was
added after this run (commit ``2ad9f81``): the chain comparison passes
the DEF as built and fails it with the flops swapped.

SCE grading
-----------

A scan flop whose ``SCE`` is stuck at 0 takes its functional input in
shift (for ``sedfxtp``, ``DE ? D : Q``), so its chain is cut there. Where the
data enable or the data comes from a register after the cut, the flush
graded three-valued from an unknown start keeps that register X, and release
1.3 left 8,658 such faults possibly detected. Taking the chain contents as
known does not help, because in the faulty machine the flops after the cut
never hold the loaded values.

The generator now grades every fault left possibly detected or not detected
that holds scan flops' ``SCE`` low, on the pin itself or on the scan enable's
buffers where every load is such a pin. It simulates the flush and the first
8 patterns in tester order from an unknown start, three-valued, with one
rule added: in the fault's machine, a chain register at or after the last
cut of its chain, or on another chain, takes the good value wherever a later
compare of the same shift checks the bit it holds. Those registers shift to
``scan_out`` unchanged, so in every faulty machine that passes the compares
they hold exactly those values. A known value other than the good one there,
or a known difference at a compared bit, shows that every faulty machine
fails a compare. Registers before the cut are never pinned. A fault settled
in the flush counts as detected by the chain test, one settled in the shifts
of a pattern's load and unload goes to the new class "detected in shift",
and coverage counts both. Before grading, the generator holds each pin of
the flush and of pattern 1 against the compare it relies on, and the good
machine against every expected bit of the file.

On release 1.3's netlist, ``make atpg`` at commit ``648bf12`` with
``ATPG_DIR`` set to a folder of its own and ``ATPG_THREADS=8`` took 811 s, of
which the grading took 32 s; an earlier run of the same grading took 789 s.
The pattern file came out byte for byte as released (SHA-256
``f40933c2852a``), and ``faults.tsv`` the same in both runs::

   atpg: scan enables held low: 9041 faults left, 8653 on an SCE pin and 388 on the scan enable's buffers
   atpg: scan enables held low: 11385324 pins of the flush and pattern 1 match the compares they rely on (795.8 s)
   atpg: scan enables held low: 9023 detected by the flush and 16 in the shifts of patterns 1 to 8 (13085 cycles), 2 left (809.5 s)

Every one of the 8,658 ``SCE`` stuck-at-0 faults is detected by the flush.
Of the faults on the scan enable's buffers, 746 (uncollapsed) are detected
by the flush and 32 in shift, all by patterns 1 to 8. Grading 64 patterns
settled no more. The two left, ``scan_en_tree_0_5/A`` and
``scan_en_tree_0_310/A`` stuck at 0, hold 22 and 32 flops low.

================================== ===================== =====================
Class (uncollapsed / collapsed)    Before                After
================================== ===================== =====================
detected by capture                232,698 / 139,631     232,698 / 139,631
detected by the chain test         62,006 / 59,647       71,410 / 68,670
detected in shift                  none                  32 / 16
possibly detected                  9,919 / 9,434         483 / 395
unused, tied, redundant            2,877 / 2,259         2,877 / 2,259
ATPG-untestable                    6,996 / 2,400         6,996 / 2,400
fault coverage, uncollapsed        93.71%                96.71%
test coverage, uncollapsed         94.57%                97.60%
test coverage, collapsed           94.39%                98.68%
================================== ===================== =====================

By unit, the test coverage of every logic unit (decoder, cell timer,
real-time counter, flow update, tree, grant stage, refresh) is now 100.00%,
clocking and reset stays at 97.24%, scan rises from 58.44% to 97.76% and the
SRAM wrappers from 30.65 to 32.74% to 33.50 to 35.73%. Of the 483 faults
still possibly detected, 336 are the read registers' ``DE`` stuck at 1,
which take the unknown SRAM output in capture, and 147 are in scan and
clocking and reset (the top of the scan enable's tree, which also drives the
clock gates, and the clock gates' own ``SCE``). The block is 0.40 points
short of 98%: of the 7,479 faults that count against test coverage, 7,325
are in the SRAM wrappers.

``make atpg-sim`` passed on the same folder (flush 9,608 bits and 4,873
patterns 45,721,254 bits, 0 mismatches, 121 s), as did ``make
atpg-bad-inputs`` (16 passed). ``make atpg-planted`` with ``ATPG_PLANTED_ARGS``
of ``--jobs 4 --include-under 'u_lane[2].u_param_ram.'`` caught 19 of 19,
among them a held ``SCE`` and a fault detected in shift::

   check_faults:   caught: scan enable held low: u_lane[0].u_tree.level1_data[43][11]$_DFFE_PP_/SCE stuck-at-0 (lane 0 tree), flush: 1201 mismatches, exit 1
   check_faults:   caught: detected in shift: scan_en_tree_0_30/X stuck-at-0 (scan), flush and patterns 1 to 9: 30442 mismatches, exit 1

Those two runs start from X and mostly show X at ``scan_out``, which the
bench counts as a mismatch, so they confirm the site and the effect but not
the grading. The grading rests on the check in ``make atpg-checks``, which
grades a netlist of two 3-flop chains against every one of its 64 start
states: flop ``f`` takes its data enable from ``b`` after its cut and passes
every compare from 56 starts, so it must not be counted, and it is not; flop
``w`` takes its data enable from ``y`` after its cut and fails from every
start, and it is counted detected by the flush; 410 faults counted detected
over 60 random pattern sets all fail from every start. A grading that takes
the loaded contents as known counts ``f`` detected, and the check fails on
it (``test_scan_enable.py --bad-grader``)::

   test_scan_enable: FAIL: grading with loaded contents: f/SCE stuck-at-0, whose data-enable register b lies after the cut, is not counted detected (counted at cycle 21)

Three checks were made by hand outside the repository, and are not part of
the flow. A sample of 61 faults settled in the flush
(``u_lane[0].u_flow_update.eligible[107]$_DFFE_PP0P_/SCE`` and 60 drawn at
random) was unrolled over the flush with every start state symbolic and
given to the SAT solver: no start state passes the compares of any of them,
while four of the same sites stuck at 1, which leave the shift as it is,
pass. Three faults detected in shift and
``eligible[107]`` were simulated two-valued on the model from 64 random
start states each, and every start failed. The netlist simulator with a
random two-state start ran the two planted faults above: the held ``SCE``
failed the flush with 597 or 604 mismatches, all binary, for three seeds,
and the fault detected in shift failed flush and patterns 1 to 9 with 6,627
and 6,719 for two seeds, while the good netlist passed both from random
starts.

Not measured
------------

No delay-fault or at-speed pattern exists, the SRAM arrays have no memory
test, and the frozen database has no patterns. The patterns were simulated in
zero delay; their timing is the sign-off of ``scan_shift`` and
``scan_capture``. Possibly detected faults other than the held scan enables
(section SCE grading) were not graded further.
