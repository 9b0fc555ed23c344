Release 1.7
===========

Release 1.7 adds revision B1: revision B's routed layout with the XOFF
filter made in metal alone on its spare cells, signed off as configuration
``cell_scheduler_revb1`` in ``func``, ``scan_shift``, ``scan_capture`` and
``mbist``. A lane is granted only with ``xoff`` low at both rising edges
that end phases 0 and 1. Chip integration takes revision B1 in place of
revision B. The fix was built in the working checkout from the inputs of
commit ``d339185`` and signed off there with ``--record`` and then with
``--release`` (run ``signoff_revb1_1_7``)::

   SIGNOFF PASS cell_scheduler_revb1: 32 passed; not applicable: rebuilt, levels

.. image:: layout_revb1_1_7.png
   :width: 300

The fix over revision B's layout (``make revb1-pictures``, x 1250 to 1700
um, y 300 to 1950 um, lane 0 at the top): the four XOFF nets of each lane in
yellow, from the first XOFF register beside the grant logic to the spare
group east of it and back; the re-routed clock leaves, ``scan_en`` leaves
and tie nets in cyan. Everything grey is revision B's, unchanged.

Revision B held
---------------

``flow/revb.sha256`` holds revision B's final DEF and netlist
(``da437e11d970`` and ``8a7ed21abe75``, built at ``1318721``), compared by
``make revb-frozen-check`` ahead of the fix and in ``make signoff``; the
check failed on a copy of the sums with one digit changed. The fix stage
reads revision B's routed database only after that check passes.

RTL, model and bench
--------------------

``eco/xoff_filter.patch`` adds ``xoff_q2 <= xoff_q`` in the grant stage and
grants only with ``!(xoff_q || xoff_q2)``. Revision B1's bench is the MBIST
database's twelve runs under ``+revision=b1``, with the XOFF run replaced by
``+test=xoff_filter``, which runs five directed cases (a one-cycle low in
phase 0 or in phase 1, two cycles low, ``xoff`` high only at the edge ending
phase 0, and the same on lanes woken from idle with their clocks gated),
each against the model and its own expected grant, and then the old XOFF
sweep. ``make revb1-bench`` (CI) passes all twelve runs on the patched RTL
with the lane clock assertion bound in, and ``make revb1-bench-bad`` fails
the XOFF run on revision B's RTL and fires the assertion on a copy whose
gates close in phase 1. The released benches print the same lines as
before. Sign-off's coverage on revision B1's RTL: lines 99.5%, branches
99.0%; mutants 30 of 30 and 20 of 20, the one drawn in the new logic caught
by the XOFF run; five more made by hand in the new logic were caught too.

The fix
-------

One list, ``flow/revb1/connections.tsv``, names every pin that the fix
connects (48 pins of 20 instances). Per lane the nearest spare group gives
its flop, ``nor0`` and ``inv0``:

==== ========= ========================= =============================== ===================
Lane Group     Distance from ``xoff_q``  Clock leaf (distance)           ``scan_en`` leaf
==== ========= ========================= =============================== ===================
0    spare_015 155 um                    clknet_leaf_100, lane 0 (71 um) scan_en_tree_0_183
1    spare_014 198 um                    clknet_leaf_186, lane 1 (5 um)  scan_en_tree_0_180
2    spare_022 172 um                    clknet_leaf_56, lane 2 (7 um)   scan_en_tree_0_297
3    spare_030 215 um                    clknet_leaf_184, lane 3 (5 um)  scan_en_tree_0_382
==== ========= ========================= =============================== ===================

Lane 0's group lies among lane 1's leaves, so its clock comes from lane 0's
nearest leaf 71 um away; the nearest group with a lane 0 leaf beside it lay
371 um from the first register. ``make revb1-leaf-choice`` judges each
listed pair against every leaf of the lane and every ``scan_en`` leaf within
150 um by the hold slack that revision B's timing at ff predicts in
``scan_capture`` and ``scan_shift`` (at ``D``, ``SCD``, ``SCE`` and the
successor's ``SCD``): the listed pairs are the nearest with more than 0.1
ns and no met4 or via3 wiring (worst predicted +0.200 to +0.343 ns), and the
check refuses a farther leaf and a ``scan_en`` leaf with met4
(``make revb1-leaf-choice-bad``).

``flow/revb1/fix.tcl`` moves the 48 pins on revision B's routed database,
refuses a changed net with met4 or via3 wiring, unroutes the 28 changed nets
and holds every instance's master, origin and orientation::

   fix: 312743 instances held, 12 nets created, 28 nets changed

``flow/revb1/route.tcl`` reads the patched DEF in a session of its own,
turns the wiring of the 45,220 other routed nets into special wiring (900,639
shapes), and routes the 28 nets on met1 to met3, two spacings from their
neighbours where the pins allow, with antennas cured by metal bridges alone
and then checked: 0 routing violations, 0 global-routing overflow, 1 bridge,
0 antenna violations, 5,777 um of wire and 1,006 vias, in 6 s
(``build/cell_scheduler_revb1/route/time.txt``). The wider spacing came
after a first route put lane 3's ``xoff_q`` on the track beside lane 3's
latest branch (``clknet_4_8__f``), whose register then arrived 1.1 ps later.
``scripts/splice_routes.py`` puts the 28 nets' wiring into the patched DEF
and holds every other net to revision B's text::

   changed masks: li1 met1 met2 met3 mcon via via2
   held masks: met4 via3 via4 met5
   splice_routes: PASS: 28 nets spliced, 45408 held

From revision B's database to the GDS the fix takes about 20 s. Sign-off's
``frozen`` check against revision B's DEF (base layers, ports, pins, pin
order, outline; met4, via3, via4 and met5)::

   PASS  frozen       9 of 9 items passed
     base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0,
     layer/met4 0, layer/via3 0, layer/via4 0, layer/met5 0
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28

Scan and spares
---------------

The four new flops sit on their chains right after the first XOFF registers:
chains of 1,204 to 1,210 flops, the shift simulation passes on every chain
(``make revb1-signoff-scripts``), and the scan check leaves out the 32 unused
spare flops, on no chain and off ``scan_en``. ``make revb1-spares`` holds the
12 spares in use to the list and the other 420 to their ties::

   check_spares: 432 spares in 36 groups, all in place, 12 in use, the 48 pins of the connection list on their nets, the other 420 tied and unread

Its test fails 22 bad layouts, a spare in use that the list lacks among
them. The hand-off list marks each spare ``used`` or ``spare`` with its pins'
nets. Every script that finds spares by name takes the list
(``--spare-connections``); without it, each gives revision B's reports
unchanged.

Clocks and timing
-----------------

Eight leaves are routed again, with 182 sinks (``make revb1-leaves``,
``build/cell_scheduler_revb1/final/leaves.tsv``):

======================= ===== ================= ================== ==================
Leaf                    Sinks Arrival at ss,    Clock-pin slew at  Worst hold at ff,
                              most later        tt, before, after  before, after
======================= ===== ================= ================== ==================
clknet_leaf_100, lane 0 12    +36 ps            84, 110 ps         +0.189, +0.174 ns
clknet_leaf_186, lane 1 13    +9 ps             60, 64 ps          +0.209, +0.206 ns
clknet_leaf_56, lane 2  15    +16 ps            87, 98 ps          +0.177, +0.170 ns
clknet_leaf_184, lane 3 14    +18 ps            85, 97 ps          +0.221, +0.213 ns
four scan_en leaves     128   0 ps              \-                 +0.190, +0.189 ns
======================= ===== ================= ================== ==================

The new flops' hold at ff: ``D`` at least +0.319 ns, ``SCD`` +0.377 ns,
``SCE`` +1.096 ns (``scan_capture``); their clock-pin slew at tt 64 to 110
ps. Every tree's latest register at ss is where it was: lane 1's at 3.3340
ns against 3.3336 ns, lane 2's 0.4 ps later too, both from coupling of the
re-routed nets onto spine nets that they pass, and inside the check's 0.5 ps
rounding allowance. The fix stays off lane 1's latest branch (leaf 13, under
``clkbuf_1_0_0``; lane 1's fix is under ``clkbuf_1_1_0``). The clock-tree
check counts 2,209 sinks a lane, the new flops among them, and carries
revision B's row: lane 1 at 3.334 ns against the 3.3 ns kept. On sign-off's
parasitics the same register arrives at 3.3499 ns against revision B's
3.3495 ns (``flow/revb1/register_timing.tcl`` on both databases), which the
clock-tree check of ``make revb1-signoff-scripts`` prints as 3.351 ns
against release 1.6's 3.350 ns, with lane 1's skew at 0.273 ns as before.

``make revb1-timing`` on the updated rules: setup +1.115 ns at ss in
``func`` and ``mbist``, hold +0.048 ns (``scan_capture``, ff), no slew,
capacitance or fanout violation, all as revision B.

Equivalence and test
--------------------

``make revb1-equiv`` proves the routed netlist, unused spares dropped and
the spare flops named after the registers they implement, equal to revision
B1's RTL with ``test_mode`` free: 126 outputs and 456 SRAM pins compared,
9,649 registers paired. Its bad copy, lane 2's ``nor0`` input from the
second register put back on its tie net, differs first at ``grant_valid[2]``.

Stuck-at patterns for revision B1's netlist (``make revb1-atpg``): 5,430
patterns, test coverage 98.11% uncollapsed (fault coverage 96.34%), every
fault on the 16 cells in use detected but the new flops' ``RESET_B``
stuck-at-1 (tied); every pattern passed on the routed netlist (51,879,526
bits, none wrong); bad inputs 16 of 16; planted faults 27 of 27, four in the
new logic; proofs 16 of 16. The MBIST program passes (15,400 cycles,
293.96 us) and fails its four bad inputs.

Sign-off
--------

Sign-off's checks on revision B1 (run ``signoff_revb1_1_7``, ``--release``,
after a ``--record`` run that wrote its 19 figures to ``runs/signoff.csv``;
a first ``--record`` run had failed power and IR on the workload's old run
name, which the configuration now gives as ``test=workload,revision=b1``)::

   PASS  bench        16 of 16 items passed   (twelve runs under +revision=b1, the XOFF cases among them)
   PASS  coverage     3 of 3 items passed     (lines 99.46%, branches 99.04%)
   PASS  gatesim      24 of 24 items passed   (resynthesized and final netlists, three random starts and all ones)
   PASS  mutants      2 of 2 items passed     (30 of 30 caught, control 20 of 20)
   PASS  equiv        6 of 6 items passed     (the fixed layout against revision B1's RTL synthesized)
   PASS  rtl          6 of 6 items passed
   PASS  frozen       9 of 9 items passed     (base layers, ports, pins, pin order, outline, met4, via3, via4, met5)
   PASS  slack        87 of 87 items passed   (four modes, three corners, updated rules; setup +1.041 ns, hold +0.066 ns)
   PASS  clocks       23 of 23 items passed   (9,662 clock pins; slew 109.65 ps at tt at spare_015_flop/CLK)
   PASS  ir           2 of 2 items passed     (0.079%)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  faults       6 of 6 items passed     (five as revision B's; the undone fix caught by gatesim:final/test=xoff_filter)
   PASS  record       21 of 21 items passed

The sixth planted fault moves lane 0's ``spare_015_nor0/B`` from
``xoff_q2`` back to ``spare_015_lo`` in the routed DEF: the final netlist's
XOFF run fails from every start, at the bench's check of the case's expected
grant.

Hand-off
--------

``make handoff-revb1`` builds revision B1's views. Its first run in the
working checkout passed the view check (130 signal pins, the DEF's 45,248
routed nets in each SPEF, Liberty of three modes at three corners, worst
setup +1.041 ns and hold +0.066 ns, idle power 13.4% at ss) but failed the
abstract comparison on 2,080 lines: read from the spliced DEF, which lists
``VDD`` and ``VSS`` first, the database had put the supply terminals ahead
of the signal pins, and the abstract writes its pins in that order.
``flow/revb1/database.tcl`` now recreates them after the signal terminals,
as revision B's database has them, and the abstract equals revision B's and
passes the comparison with release 1.2's.

``make signoff`` from a clean checkout of ``d339185`` exited with 0 in 169
min 19 s, in a build folder of its own that was empty at the start::

   SIGNOFF PASS cell_scheduler: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cell_scheduler_eco: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS cell_scheduler_eco_tp: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS cell_scheduler_eco_mbist: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS cell_scheduler_revb: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS cell_scheduler_revb1: 31 passed; not applicable: lock, rebuilt, levels

It rebuilt the frozen, kit-update ECO, test-point and MBIST databases and
revision B to their checksums, and revision B1's final DEF
(``a15de4814a32``) and netlist (``fc3291f2694f``), its patterns and its
MBIST program byte for byte as in the working checkout. revb1-checks passed
12 steps with one listed miss (the clock row), and revision B1's own
scripts 5 with the outline row listed.

The same checkout was then moved to ``6310af5``, which holds the database
step above; ``make revb1-final`` ran it again (the spliced DEF unchanged,
its time kept) and ``make handoff`` exited with 0 in 53 min 1 s::

   check_handoff: PASS
   compare_abstract: PASS: size, pins, pin shapes and obstructions equal the released abstract
   33 passed, 0 listed as misses, 0 failed

for the six databases' views, revision B1's among them, every database's
patterns in gate-level simulation with their bad inputs, planted faults and
proofs, and the MBIST programs of the MBIST database and revisions B and
B1.

Before and after
----------------

================================================ ==================== ====================
Figure (sign-off unless named)                   Revision B           Revision B1
================================================ ==================== ====================
func and mbist setup slack, ss                   +1.041 ns            +1.041 ns
hold slack, worst (scan_capture, ff)             +0.066 ns            +0.066 ns
hold slack, func, ff                             \-                   +0.132 ns
clock-pin slew at tt, worst                      102.2 ps             109.7 ps (spare_015_flop)
latest clock register, ss (project's extraction) 3.3336 ns            3.3340 ns (listed)
latest clock register, ss (sign-off parasitics)  3.3495 ns            3.3499 ns (listed)
clock pins in the trees                          9,658                9,662
static IR drop                                   0.079%               0.079%
power on the workload, tt                        131.9 mW             131.9 mW
idle over full-load power, standard cells        13.4%                13.4%
placed cells (without unused spares)             45,353 (44,921)      45,353 (44,933)
spares in use                                    0 of 432             12 of 432
nets re-routed, cells added or moved             \-                   28, 0
masks changed                                    \-                   li1 to met3 and their cuts
registers                                        9,641                9,645
stuck-at patterns, TC (FC) uncollapsed           5,427, 98.11%        5,430, 98.11%
                                                 (96.31%)             (96.34%)
MBIST program                                    15,400 cycles        15,400 cycles
line and branch coverage                         99.46%, 99.04%       99.46%, 99.04%
mutants                                          30 of 30, 20 of 20   30 of 30, 20 of 20
planted faults in sign-off                       5 of 5               6 of 6
================================================ ==================== ====================

Revision B's figures are release 1.6's (run ``signoff_revb_1_6`` and
``make revb-checks``); its clock-pin count is the check's 2,208 a lane and
the core's 822 and reference's 4.

Not done or open
----------------

* Revision B's insertion row and outline row carry over, listed under
  ``cell_scheduler_revb1`` in ``signoff/pending``.
* The 0.5 ps rounding allowance of the tree check: lanes 1 and 2 moved
  0.4 ps later; a strict zero would refuse any metal near a spine.
* The two-spacing rule gave way at 184 places near pins (506 um of the
  changed wiring).
