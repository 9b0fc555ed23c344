Stuck-at patterns of the ECO database
=====================================

The ECO database's final netlist (``build/cell_scheduler_eco/final/final.v``,
SHA-256 ``ba7385bf66b3``) got its stuck-at patterns from the project's
generator, which were then applied to the same netlist in gate-level
simulation. The generator and its checks are those of commit ``66d87de``; the
pattern file has SHA-256 ``381eda3044cb`` and came out the same in two runs.

Release 1.5
-----------

The MBIST database's final netlist (``build/cell_scheduler_eco_mbist/final/final.v``,
SHA-256 ``42f1e8115561``, DEF ``0dab634ca07c``) got its stuck-at patterns from
the generator with the memory self-test counted in units of its own: 5,459
patterns (5,457 capture, 2 reset), pattern file SHA-256 ``628086144ecd``, in
901 s on 8 fault-simulation threads and 8 solver processes. Test coverage is
98.35% uncollapsed (fault coverage 97.46%, collapsed test coverage 98.68%)
over 344,676 faults, the same as the test-point database's, and every fault
is settled. The self-test adds 23,048 faults at 98.28%. The chains hold
1,206 flops each but chain 2, which holds 1,199, and they match the DEF.

Every pattern passed on the netlist, the runner's 16 bad inputs behaved, 23
of 23 planted faults were caught (seven of them in the self-test) and 16 of 16
proofs came out as classed. The tester's MBIST program (section MBIST
program below) passed on the same netlist and failed on each of its four bad
inputs, among them the macro address pin stuck at 0.

=============================== =================== ===================
Class (uncollapsed / collapsed) Release 1.4         Release 1.5
=============================== =================== ===================
detected by capture             239,859 / 142,481   261,885 / 152,833
detected by the chain test      72,133 / 68,952     73,994 / 70,237
detected in shift               30 / 15             28 / 14
possibly detected               478 / 395           481 / 394
unused                          726 / 618           870 / 688
tied                            140 / 90            136 / 58
redundant                       2,171 / 1,641       2,111 / 1,641
ATPG-untestable                 4,747 / 2,323       5,171 / 2,581
(SRAM, ``test_mode``)           (4,262, 485)        (4,662, 509)
all                             320,284 / 216,515   344,676 / 228,446
fault coverage, uncollapsed     97.42%              97.46%
test coverage, uncollapsed      98.35%              98.35%
test coverage, collapsed        98.73%              98.68%
patterns (capture, reset)       4,890 (4,888, 2)    5,459 (5,457, 2)
flush, longest chain            2,391 cycles, 1,191 2,421 cycles, 1,206
=============================== =================== ===================

Units of the self-test
~~~~~~~~~~~~~~~~~~~~~~

The unit ``lane N MBIST`` holds lane N's sequencer, both collars with the
words they form, both comparators and the glue at the lane's clock gate and
sequencer. ``MBIST control`` holds the run register, the opcode decode and
the glue in the decoder and the cell timer. A cell without a name of its own
joins these units by its loads only where the self-test feeds it, as the
repair's buffers on the sequencer's and the words' nets are. The functional
logic in front of a collar or a status glue gate therefore stays in the unit
that it served before. By the loads alone, 5,634 faults of the decoder's
status path would have gone to ``MBIST control`` and 840 to 1,222 of each
lane's flow update to ``lane N MBIST``. The drivers of the macro inputs,
which the loads put into the SRAM wrappers before the collars existed, now
count with the flow update. Each wrapper therefore holds 760 to 940 faults
fewer than in release 1.4 and its test coverage drops from 56 to 61% to 41
to 45%, while its untestable faults (1,034 to 1,096 a lane, the macro pins
and the read registers' inputs) stay as they were.

==================== ======= ======== ======== ========== ========== ====== ======
Unit                 Faults  Detected Possible Structural Untestable FC %   TC %
==================== ======= ======== ======== ========== ========== ====== ======
decoder              30,246  30,090   0        156        0          99.48  100.00
cell timer           134     134      0        0          0          100.00 100.00
real-time counter    2,280   2,276    0        4          0          99.82  100.00
MBIST control        1,136   1,130    0        4          2          99.47  99.82
lane 0 flow update   20,594  20,328   0        266        0          98.71  100.00
lane 0 tree          46,542  46,257   0        285        0          99.39  100.00
lane 0 grant stage   406     406      0        0          0          100.00 100.00
lane 0 SRAM wrappers 2,212   905      108      139        1,060      40.91  43.66
lane 0 refresh       88      88       0        0          0          100.00 100.00
lane 0 test points   1,348   1,217    0        17         114        90.28  91.44
lane 0 MBIST         5,790   5,649    0        35         106        97.56  98.16
lane 1 flow update   20,218  19,936   0        282        0          98.61  100.00
lane 1 tree          46,346  46,064   0        282        0          99.39  100.00
lane 1 grant stage   350     350      0        0          0          100.00 100.00
lane 1 SRAM wrappers 2,188   841      112      139        1,096      38.44  41.04
lane 1 refresh       32      32       0        0          0          100.00 100.00
lane 1 test points   1,376   1,257    0        9          110        91.35  91.95
lane 1 MBIST         5,078   4,957    0        31         90         97.62  98.22
lane 2 flow update   18,866  18,618   0        248        0          98.69  100.00
lane 2 tree          47,246  46,958   0        288        0          99.39  100.00
lane 2 grant stage   334     334      0        0          0          100.00 100.00
lane 2 SRAM wrappers 2,160   859      108      145        1,048      39.77  42.63
lane 2 refresh       20      20       0        0          0          100.00 100.00
lane 2 test points   1,364   1,249    0        5          110        91.57  91.91
lane 2 MBIST         5,410   5,303    0        19         88         98.02  98.37
lane 3 flow update   20,144  19,879   0        265        0          98.68  100.00
lane 3 tree          47,348  47,067   0        281        0          99.41  100.00
lane 3 grant stage   346     346      0        0          0          100.00 100.00
lane 3 SRAM wrappers 2,228   944      110      140        1,034      42.37  45.21
lane 3 refresh       54      54       0        0          0          100.00 100.00
lane 3 test points   1,372   1,249    0        13         110        91.03  91.91
lane 3 MBIST         5,634   5,483    0        43         108        97.32  98.07
clocking and reset   3,880   3,772    16       20         72         97.22  97.72
scan                 1,906   1,855    27       1          23         97.32  97.38
block                344,676 335,907  481      3,117      5,171      97.46  98.35
==================== ======= ======== ======== ========== ========== ====== ======

Counts are uncollapsed. "Detected" adds capture, the chain test and shift,
"Structural" adds unused, tied and redundant.

What the patterns reach in the self-test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The self-test's faults by module, uncollapsed, from ``faults.tsv``:

===================== ====== ======== ========== ========== ====== ==========================
Module (four lanes)   Faults Detected Structural Untestable TC %   Cause of the untestable
===================== ====== ======== ========== ========== ====== ==========================
sequencers            3,164  3,164    0          0          100.00
state collars         3,392  3,276    0          116        96.58  SRAM
parameter collars     3,304  3,052    60         192        94.08  SRAM
state comparators     3,592  3,592    0          0          100.00
parameter comparators 2,656  2,656    0          0          100.00
control               144    143      0          1          99.31  ``test_mode``
glue                  912    899      0          13         98.57  ``test_mode``
buffers of the repair 5,884  5,740    72         72         98.76  SRAM
all                   23,048 22,522   132        394        98.28
===================== ====== ======== ========== ========== ====== ==========================

In capture ``test_mode`` is high and the run register is a scan flop, so the
patterns load either value of each collar's select, and the sequencer's
registers feed the other side of every multiplexer. A collar's outputs are
the nets on the macro pins, which the test points' taps observe through
their AND gates and parity trees, so both sides and the select of each
multiplexer are tested. The comparators read the read registers, whose
loaded values are known in capture, and their sticky flags are scan flops,
so they are tested in full. Only what a read register loads from its macro
is unknown, and those bits stay masked as before.

What stays untestable is the following.

* The word logic in each collar (380 faults with its buffers, cause SRAM).
  Under any load such a fault flips an even number of the write-data bits
  that each observe register takes, so every parity tree hides it. Only the macro's
  ``din0`` pins see it, and the generator treats them as unobserved inputs
  of a black box.
* The ``test_mode`` input of each gate that forms ``test_mode`` AND run
  (three a lane, the cell timer's hold gate and one gate of the opcode
  decode), stuck at 1, because the tester holds ``test_mode`` high (14
  faults).
* The parameter collars' five upper data bits, whose functional input is
  tied low (40 tied and 20 redundant), and 72 unused faults on antenna
  load cells.

The equivalence checker confirmed five of them by hand, outside the flow
(``tools/prove_faults.py`` on a list of its own, registers as cut points and
the SRAM pins compared). Two word-logic faults differ only at a macro pin,
and the glue, decode and tied-bit faults are equal::

   [3/6] u_lane[3].u_state_ram.u_collar._048_/Y 0: differ in 1.8 s, expected differ: PASS (the designs differ at u_lane[3].u_state_ram.u_macro.din0[10] in frame 1; ...)
   [4/6] u_lane[1].u_param_ram.u_collar._057_/A1 0: differ in 1.8 s, expected differ: PASS (the designs differ at u_lane[1].u_param_ram.u_macro.din0[30] in frame 1; ...)
   prove_faults: 6 of 6 proofs as expected, 2.1 s in all

The MBIST program covers the word logic instead. Four of these faults, each
planted alone, set their own SRAM's fail flag and no other
(``u_lane[3].u_state_ram.u_collar._048_/Y`` and
``u_lane[1].u_param_ram.u_collar._057_/A1`` at 0,
``u_lane[0].u_param_ram.u_collar._096_/B1`` at 1 and ``rebuffer23635/X`` at
0). The stuck-at figures give that no credit.

Netlist checks
~~~~~~~~~~~~~~

``make eco-mbist-atpg-sim`` applied the flush and all 5,459 patterns in four
simulator runs of two threads::

   apply_patterns: flush: 9,727 bits compared, 0 mismatches
   apply_patterns: patterns 1-5459: 5,459 patterns, 52,139,497 bits compared, 0 mismatches
   apply_patterns: PASS

``make eco-mbist-atpg-planted`` drew one fault from each hazard, one
detected by a reset pattern, six more by capture, three by the chain test,
a held ``SCE``, one detected in shift and two under each of
``u_lane[1].u_mbist_sequencer.``, ``u_lane[2].u_state_ram.u_collar.`` and
``u_lane[3].u_param_ram.u_comparator.``. All 23 failed, those in the
self-test as follows::

   caught: detected by capture: u_lane[0].u_mbist_sequencer._094_/Y stuck-at-1 (lane 0 MBIST), pattern 1: 2 mismatches, exit 1
   caught: under u_lane[1].u_mbist_sequencer.: u_lane[1].u_mbist_sequencer._120_/A1 stuck-at-0 (lane 1 MBIST), pattern 4687: 1 mismatches, exit 1
   caught: under u_lane[1].u_mbist_sequencer.: u_lane[1].u_mbist_sequencer.element[1]$_DFFE_PN0P_/SCD stuck-at-0 (lane 1 MBIST), flush: 605 mismatches, exit 1
   caught: under u_lane[2].u_state_ram.u_collar.: u_lane[2].u_state_ram.u_collar._053_/A2 stuck-at-1 (lane 2 MBIST), pattern 2: 1 mismatches, exit 1
   caught: under u_lane[2].u_state_ram.u_collar.: u_lane[2].u_state_ram.u_collar._128_/B1 stuck-at-0 (lane 2 MBIST), pattern 4: 2 mismatches, exit 1
   caught: under u_lane[3].u_param_ram.u_comparator.: u_lane[3].u_param_ram.u_comparator._098_/B stuck-at-1 (lane 3 MBIST), pattern 4785: 1 mismatches, exit 1
   caught: under u_lane[3].u_param_ram.u_comparator.: u_lane[3].u_param_ram.u_comparator._134_/Y stuck-at-1 (lane 3 MBIST), pattern 1378: 1 mismatches, exit 1

``make eco-mbist-atpg-proofs`` proved 15 drawn faults (three each of
unused, tied, redundant, SRAM and ``test_mode``, two of the last in the
self-test's glue) and the good netlist against itself, 16 of 16 as classed.
``make eco-mbist-atpg-bad-inputs`` passed its 16 checks.

MBIST program
~~~~~~~~~~~~~

``make eco-mbist-program`` writes ``build/cell_scheduler_eco_mbist/atpg/mbist_program.txt``
(SHA-256 ``02e6bb9c33b8``) for the scan-only procedure of the specification
(section Memory built-in self-test, Entry and readout). The load sets the
run register, every other register that has a reset to its reset value
(1,580 cleared, 28 set) and the 8,032 registers without a reset to 0. The
run is 15,400 rising edges of ``clk`` at 12.8 ns, with ``scan_en`` low and
``ref_clk`` still. That is 38 cycles (0.5 us) more than the 15,362 that the
test takes, as a margin on the tester's count, since done and fail hold once
set. The unload compares the four done flags, which must read 1, and the
eight fail flags, which must read 0, and masks every other bit. The rest of
the block runs freely through the test, so its registers end in states
that the program does not predict.

The file is plain text, one statement a line, with ``#`` starting a comment.

======================================== ============================================
Statement                                Meaning
======================================== ============================================
``format mbist-program 1``               first statement
``design``, ``netlist``                  the module, and the SHA-256 of the netlist
                                         whose chains the program was made for
``shift_period_ns 40``                   load and unload, on ``clk`` and ``ref_clk``
``run_period_ns 12.8``                   the run, on ``clk`` alone
``hold``                                 ``test_mode``, ``rst_n`` and ``ref_rst_n``,
                                         each held at 1
``chain INDEX LENGTH SCAN_IN SCAN_OUT``  one a chain, from chain 0 up
``load INDEX BITS``                      one a chain, the first bit shifted in first
``run CYCLES``                           rising edges of ``clk`` with ``scan_en`` low
``unload INDEX BITS``                    one a chain in 0, 1 and X (not compared),
                                         the first bit seen first at ``scan_out``
``flag NAME INSTANCE CHAIN BIT VALUE``   each compared bit, its register, its place
                                         in the unload and the register's value
``end``                                  last statement
======================================== ============================================

Load and unload bits are those at the chains' ports, as in the stuck-at
patterns. The last load edge sets the run register and is edge 0 of the
run. The first run edge follows one scan period later, so that ``scan_en``
falls with the interface's budget of the scan clock, and ``scan_en`` rises
again in the scan period before the first unload edge.

``make eco-mbist-program-sim`` applies the program to the final netlist with
the kit's cell models in zero delay and the kit's behavioural model of
``sky130_sram_1kbyte_1rw1r_32x256_8``, as the pattern runner does, in a
testbench of its own (``tests/mbist_program_tb.sv``). It passed, every done
flag at 1 and every fail flag at 0, in 2.1 s in all on two simulator threads
(2.7 s on one or two threads and 4.1 s on four on an earlier netlist). A run of exactly
15,362 cycles passed as well, and ``make eco-mbist-program-bad-inputs``
checks that each of these fails:

=============================================== =====================================
Bad input                                       Result
=============================================== =====================================
a run of 15,361 cycles                          the four done flags read 0
one fail flag expected at 1                     that flag wrong
``u_lane[1].u_state_ram.u_macro/addr0[3]`` tied ``fail_state[1]`` reads 1, the other
to 0 in a copy of the netlist                   11 flags as expected
the file without its last three lines           refused
=============================================== =====================================

With the address pin stuck, port 0 of lane 1's state SRAM writes and reads
words with bit 3 cleared. In element M1 its read of word 8 returns the word
that the element has just written at word 0, the inverse of the
background. The sign-off
configuration can plant the same fault in its copy of the project as a
``[[fault]]`` entry::

   build   = python3 atpg/plant_fault.py --netlist build/cell_scheduler_eco_mbist/final/final.v --fault 'u_lane[1].u_state_ram.u_macro/addr0[3] 0' --output build/cell_scheduler_eco_mbist/final/final.v
   command = python3 atpg/mbist_program.py apply --netlist build/cell_scheduler_eco_mbist/final/final.v --program build/cell_scheduler_eco_mbist/atpg/mbist_program.txt --build-dir build/fault_mbist_program/address_pin --threads 2
   says    = mbist_program: FAIL

Both commands were run in a copy of the project's files with this netlist.
The clean copy passed, and the planted one failed with ``fail_state[1]`` at
1 and every other flag as expected.

The tester's time for the program at 25 MHz is as follows, with the chains'
1,206 flops setting the shift cycles.

=================== ======== ========= ==========
Phase               Cycles   Period    Time
=================== ======== ========= ==========
load                1,206    40 ns     48.24 us
``scan_en`` falls   1        40 ns     0.04 us
run                 15,400   12.8 ns   197.12 us
unload              1,206    40 ns     48.24 us
total                                  293.64 us
=================== ======== ========= ==========

Commands and run time
~~~~~~~~~~~~~~~~~~~~~

The steps ran on the final netlist above with ``-o`` on the database's GDS,
so that make did not rebuild the layout stage, which was being worked on
at the time. The layout was rebuilt four times while these steps were
being prepared, and the generator's runs on three of the earlier netlists
ended at 98.34 to 98.36% test coverage.

============================================= ======== ==========================================
Command                                       Time     Result
============================================= ======== ==========================================
``make eco-mbist-atpg``                       901 s    5,459 patterns, 98.35% test coverage
``make eco-mbist-atpg-sim``                   219 s    52,139,497 bits and the flush, 0 bad
``make eco-mbist-atpg-bad-inputs``            17 s     16 passed
``make eco-mbist-atpg-planted``               80 s     23 of 23 caught
``make eco-mbist-atpg-proofs``                5 s      16 of 16 as classed
``make eco-mbist-program``                    11 s     12 flags, a run of 15,400 cycles
``make eco-mbist-program-sim``                2 s      PASS
``make eco-mbist-program-bad-inputs``         10 s     4 passed
============================================= ======== ==========================================

The generator's 901 s split into 386 s for the chain test, 247 s for the
solver, 207 s for the untestable classes and 37 s for the grading of the
held scan enables. ``make atpg-checks`` passed (the engine's 15 tests, the
small circuits with 34 checks among them the self-test's units, the held
scan enables' 19 and the file format's 44).

Not checked
~~~~~~~~~~~

The program was simulated in zero delay, so its timing at 12.8 ns rests on
sign-off's mode ``mbist``. It was not run with ``ref_clk`` at its functional
period through the run, which the specification also allows. The tester's
skew between the clock pins is not modelled. Neither the patterns nor the
program were run on a netlist with parasitics.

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
