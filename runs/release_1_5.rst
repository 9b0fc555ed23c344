Release 1.5
===========

Release 1.5 adds the MBIST database: release 1.4's test-point database with
a memory built-in self-test of the eight SRAMs added by a functional ECO,
signed off as configuration ``cell_scheduler_eco_mbist`` in four modes,
``func``, ``scan_shift``, ``scan_capture`` and ``mbist``. The frozen,
kit-update ECO and test-point databases are those of release 1.4, rebuilt by
make against ``flow/frozen.sha256``, ``flow/eco.sha256`` and, new in this
release, ``flow/eco_tp.sha256``. The MBIST database's final DEF and netlist
have SHA-256 ``0dab634ca07c`` and ``42f1e8115561``. The release code is
commit ``6270461``; the commits after it change documents, records and the
text of ``signoff/pending`` only. The MBIST database was built at it in the
working checkout and signed off with ``--record`` and then with
``--release`` (run ``signoff_eco_mbist_1_5``)::

   SIGNOFF PASS cell_scheduler_eco_mbist: 32 passed; not applicable: rebuilt, levels

Released databases held
-----------------------

``make eco-tp-frozen-check`` compares the rebuilt test-point stage with
``flow/eco_tp.sha256`` (``e1a4e7b64fb3`` and ``a09a483d377e``, from
``b58aa98``), in ``make signoff`` and in CI, beside the frozen and kit-update
ECO checks. The release changed three scripts that the ECOs share: the
repair (``flow/eco/repair.tcl``, setup in more modes than ``func`` and a list
of cells to hold, both only where a stage asks), the legalization of
``flow/eco/cells.tcl`` (padding only where a stage asks) and the route
recipe of ``flow/eco_tp.mk`` (the start's connections as an argument). After
each change make ran the kit-update ECO's and the test-point stage's steps
again, which wrote identical databases, and both checksums held.

RTL and the bench
-----------------

``eco/mbist.patch`` adds, on top of the test points' patch, a sequencer a
lane, a collar and a comparator in each SRAM wrapper, the word former that
both use, and the decoder's control of ``MBIST_START`` and ``MBIST_STATUS``
(specification, Memory built-in self-test). Synthesized as the frozen RTL is,
the patched design has 31,943 cells and 9,641 registers, against the
test-point RTL's 29,942 and 9,528; the 113 MBIST registers and the 56 observe
registers keep their names. The modules alone: sequencer 95 cells (26
registers), state and parameter collars 108 and 105, comparators 123 and 93,
control 17.

The release bench runs the test through the ports in ``test=mbist``, in
place of ``test=random,seed=2``, twice a run: once from a busy block, once
from idle lanes with two pauses of ``test_mode``, then a core reset in test
mode with the clock stopped and a functional core reset, each followed by
checks of the flags and by traffic against the model. It checks done at the
specification's cycle count on both sides of the bound, no fail, and no grant
after the ``MBIST_START`` answer. The twelve runs take 4.7 s of simulation.
Sign-off's function checks on the release bench::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed     (lines 99.46%, branches 99.04%)
   PASS  gatesim      24 of 24 items passed   (synthesized and final netlists, three random starts and all ones)
   PASS  mutants      2 of 2 items passed     (30 of 30 caught, control 20 of 20)

The three mutants that first survived (the sequencer's write phase moved
with the select low, the core reset lost in test mode, port 0's read register
loading every cycle) are caught by the pauses and the test-mode reset.

Memory faults
-------------

``make eco-mbist-faults`` replaces each macro by a model that injects one
fault at a time and runs the test through the ports, eight simulations side
by side on one build (about 40 s). Every fault set its own SRAM's fail flag
and no other, and the nine fault-free runs set none. The flags read clear
after each of the 1,640 core resets that follow a flagged run.

================================= ======== ======== ============
Class                             Injected Detected Own flag only
================================= ======== ======== ============
stuck-at cell                           48       48           48
transition                              48       48           48
inversion coupling in a word           192      192          192
idempotent coupling in a word          384      384          384
state coupling in a word               384      384          384
inversion coupling between words        96       96           96
idempotent coupling between words      192      192          192
state coupling between words           192      192          192
decoder, no access                      32       32           32
decoder, two cells                      32       32           32
decoder, wrong word                     16       16           16
port 1 output bit stuck                 32       32           32
all faults                         1,648    1,648        1,648
================================= ======== ======== ============

The couplings inside a word take bit pairs whose indices differ in bit 0,
1, 2, 3 or 4 alone or in all five, 160 each, all detected. ``make
eco-mbist-faults-bad`` runs the bench on three sequencer variants, each of
which misses a class as it must: without element M2, 8 idempotent couplings
between words go unseen (184 of 192); without the background ``0x0000_FFFF``,
and without ``0x3333_3333``, 32 idempotent and 32 state couplings inside a
word each (352 of 384), on the pairs that differ in index bit 4 and in bit 1
alone.

Equivalence
-----------

============================== ===================================================== ========
Proof                          Result                                                Time
============================== ===================================================== ========
patched RTL, ``test_mode`` low equal to the test points' RTL                         7 s
bad variants of the patch      collars selected by run alone, and ``MBIST_START``    3 s,
                               taken with ``test_mode`` low: both differ             49 s
routed netlist, ``test_mode``  equal to the patched RTL, registers free and every
high                           register paired by name (9,645 pairs)
routed netlist, ``test_mode``  equal to the test-point database's routed netlist
low
bad copies of the routed       a collar multiplexer's inputs swapped (differs at
netlist                        ``observe_lane1_state[0]``), a status entry's flag
                               bit from another entry (differs at ``sts_data[12]``)
============================== ===================================================== ========

Layout
------

.. image:: layout_eco_mbist_1_5.png
   :width: 360

The MBIST database (drawn by ``make eco-mbist-pictures`` from its final DEF,
as ``make picture`` draws the frozen one) looks as its start does. The stage
(``flow/eco_mbist.mk``) inserted 2,228 cells in 35 units (four sequencers and
their select gates, eight collars and comparators, the decoder's control and
its glue, the cell timer's glue, the four clock gates' glue), removed 25 of
the start's cells that drove nothing once the collars took over the read
flags' enables and the taps, and moved 919 pins, every macro input that logic
drives with its test-point tap among them. It clocked the 113 new flops from
57 leaves, at most two a leaf, and stitched them into the chains, which end
at 1,199 to 1,206 flops. Every lane cell lies in its logic strip or the rows
above its SRAMs, the sequencers halfway down the strips, and the decoder's
in its region. The repairs held the start's cells: none was resized or
moved.

Two rules of the plan are met only in part. The collar multiplexers stand
as near the drivers of the nets that they take over as a band of 60 um below
the SRAMs' halo allows, not beside them, since beside them they crowded the
channels' mouths (section Global routing); and each new flop was placed at
its leaf's driver before the legalizer spread the new cells with four sites
of padding, which moved some flops off it and added wire to their leaves
(the clock-pin slew below).

Sign-off's checks on it (run ``signoff_eco_mbist_1_5``, ``--release``)::

   PASS  slack        87 of 87 items passed   (setup +0.412 ns at ss in func and mbist, hold +0.156 ns)
   PASS  electrical   37 of 37 items passed
   PASS  clocks       23 of 23 items passed   (slew 135.59 ps at tt, u_lane[3].u_flow_update.param_word[19]$_DFFE_PP_/CLK)
   PASS  frozen       4 of 4 items passed     (ports, pins, pin order, outline against the test-point database)
   PASS  ir           2 of 2 items passed     (0.092%)
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed     (eco_changed_pct 10.09, recorded)
   PASS  faults       5 of 5 items passed     (four on the stuck-at patterns, one on the MBIST program)
   SIGNOFF PASS cell_scheduler_eco_mbist: 32 passed; not applicable: rebuilt, levels

============================================ =========================== ===========================
Figure                                       Test points (release 1.4)   MBIST
============================================ =========================== ===========================
func setup, ss / tt / ff (ns)                +1.201 / +3.991 / +4.507    +0.412 / +3.998 / +4.511
mbist setup, ss / tt / ff (ns)               \-                          +0.412 / +3.110 / +3.605
scan_shift and scan_capture setup, ss (ns)   +1.397                      +1.404
hold, worst mode and corner (ns)             +0.156 (func, ff)           +0.156 (func, ff)
clock-pin slew, tt (sign-off)                121.9 ps                    135.6 ps
clock-pin slew, tt (``make eco-mbist-slew``) 129.4 ps                    135.9 ps
clock insertion, worst tree, ss              3.141 ns                    3.177 ns (core)
clock skew, worst tree, ss                   0.215 ns                    0.266 ns (lane 0)
static IR drop                               0.089%                      0.092%
idle over full-load power, ss                13.9%                       13.9% (6.87 of 49.34 mW)
global routing, first and last pass          2 and 1 tracks              272 and 344 tracks
detailed routing violations                  0                           0
placed cells                                 40,417                      44,518
changed against the frozen layout            3.80% (1,402 of 36,850)     15.50% (5,712 of 36,850)
changed against the start (project)          3.18%                       12.03% (4,864 of 40,425)
changed against the start (sign-off's goal)  2.56%                       10.09% (sign-off: 4,080 of 40,425)
stuck-at test coverage (fault coverage)      98.35% (97.42%)             98.35% (97.46%)
stuck-at patterns                            4,890                       5,459
============================================ =========================== ===========================

The MBIST column's slack comes from sign-off, the slew of ``make
eco-mbist-slew`` and the insertion and skew from ``make eco-mbist-clocks``,
both on the stage's own extraction with the updated rules, and the changed
shares from ``make eco-mbist-check``. The clock-pin slew at tt misses the
135 ps aim: sign-off reads 135.59 ps at ``u_lane[3].u_flow_update.param_word[19]``
(its bar is 150 ps), and ``make eco-mbist-slew`` 135.9 ps at
``param_word[22]`` on the same leaf, lane 3's leaf 24, which stood at 121.4 ps
in the start and took two new flops; lane 1's leaf 10 follows at 135.6 ps
(97.4 ps at the start). A trial that split both leaves as the test-point
stage splits its leaves moved the placement of the whole stage, and its
repair on the routed layout ended at -5.4 ns in ``func``, so the leaves were
left as they are.

Timing closure of the stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================== =========================================
Trial                                               Worst setup at ss (project's timing)
=================================================== =========================================
first: sequencers spread over their lanes, repair   -7.7 ns in ``mbist`` (sequencer to the
before routing on the start's parasitics alone      test points), reset recovery -0.76 ns
sequencers gathered, resets from the shallowest     func +0.403, mbist +0.295 (run to the
branch, setup repaired on the new nets' estimates,  sequencer through the collars' select
setup in ``mbist`` too                              gate)
a select gate for each sequencer, aim 0.55 ns       the repair in ``mbist`` resized 1,339
                                                    start cells: the paths into the observe
                                                    registers, open at speed with
                                                    ``test_mode`` high
observe registers off in ``mbist``, aim 0.6 ns      func and mbist +0.539
band below the SRAMs and padding (congestion)       func and mbist +0.467
start's cells held through the repairs (release)    func and mbist +0.435
=================================================== =========================================

The observe registers' paths are false in ``mbist``: nothing but the chains
reads them, which ``make eco-mbist-observe-check`` proves on the routed
netlist (56 registers, only ``SCD`` pins and ``scan_out`` gates beyond
buffers, and a copy with one register on an AND gate fails).

Global routing
~~~~~~~~~~~~~~

The last global-routing pass ends with 344 tracks over capacity on 304
edges, against the start's 1 track, and detailed routing leaves no
violation. The edges lie at the mouths of the channels between the SRAMs and
along the SRAMs' bottom edges, lane 3's most:

.. image:: congestion_eco_mbist_1_5.png
   :width: 360

The drivers of both SRAMs' port 0 nets stand at the mouths, so the collar
multiplexers that take those nets over stand there too, and each pin's net
is routed again. ``make eco-mbist-channel-usage`` on the first routing reads the worst edge
of every lane's channel full on met1 and met3 and on met2 in lanes 1 to 3
(the start's worst were 93 to 100% on met2 and 86 to 100% on met4), with 205
edges of the channels without a spare track. The second routing starts from wires that
the first left over the adjusted capacity. Attempts, each judged on the
first routing unless noted:

======================================================= ==========================
Attempt                                                  First pass (tracks)
======================================================= ==========================
two 32-bit words a lane from the sequencer               444 on the last pass
words formed in each wrapper from four wires             736
collars and comparators 30 um below the SRAMs' halo      405
and four sites of padding on the new cells               378
a band of 60 um (kept)                                   259
cells pulled harder to their drivers                     735
cells pulled to the macro pins (weight 12) or not (0)    334, 388
weaker pull to the drivers                               277
comparators gathered in the strip                        425
start's cells held through the repairs (release)         272, last pass 344 (875
                                                         before)
======================================================= ==========================

A band of 80 um or eight sites of padding left no room in the strips. The
overflow is listed in ``signoff/pending``.

MBIST program and stuck-at patterns
-----------------------------------

The run record Stuck-at patterns (section Release 1.5) gives the patterns by
class and unit. In short: 5,459 patterns, 98.35% test coverage uncollapsed,
all passed on the netlist, 23 of 23 planted faults caught (seven in the
self-test), 16 of 16 proofs. The tester's MBIST program (``make
eco-mbist-program``) loads run set and every other register at its reset
value, runs 15,400 cycles at 12.8 ns and unloads the twelve flags; it passes
on the routed netlist in 2.1 s of simulation, fails with 15,361 cycles, and
fails with lane 1's state SRAM ``addr0[3]`` stuck at 0 (sign-off's fault
``macro_input_stuck``). Test time: 48.24 us of load, 197.12 us of run, 48.24
us of unload, 293.64 us with the period for ``scan_en``.

Hand-off
--------

``make handoff-eco_mbist`` in the working checkout built the MBIST
database's views from the released layout and sign-off's parasitics and
passed its checks in 5 min 18 s (worst setup +0.412 ns in the views'
sessions, idle power 13.9% at ss). The whole ``make handoff`` was not run
there, since the kit-update ECO and test-point layouts were rewritten (with
the same content) after their sign-offs; the clean checkout below runs it.

Clean checkout
--------------

``make signoff`` from a clean checkout of ``6270461`` took 163 min 1 s and
exited with 0. It rebuilt the frozen, kit-update ECO and test-point
databases to their checksums and the MBIST database, its stuck-at patterns
and its MBIST program equal to the working checkout's (SHA-256
``0dab634ca07c``, ``42f1e8115561``, ``628086144ecd`` and ``02e6bb9c33b8``)::

   SIGNOFF PASS cell_scheduler: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   8 passed, 1 listed as misses, 0 failed          (make signoff-scripts)
   check_frozen: PASS                              (make eco-frozen-check)
   SIGNOFF PASS cell_scheduler_eco: 31 passed; not applicable: lock, rebuilt, levels
   6 passed, 0 listed as misses, 0 failed          (make eco)
   6 passed, 1 listed as misses, 0 failed          (make eco-signoff-scripts)
   check_frozen: PASS                              (make eco-tp-frozen-check)
   SIGNOFF PASS cell_scheduler_eco_tp: 31 passed; not applicable: lock, rebuilt, levels
   5 passed, 0 listed as misses, 0 failed          (make eco-tp-checks)
   5 passed, 2 listed as misses, 0 failed          (make eco-tp-signoff-scripts)
   SIGNOFF PASS cell_scheduler_eco_mbist: 31 passed; not applicable: lock, rebuilt, levels
   5 passed, 0 listed as misses, 0 failed          (make eco-mbist-checks)
   5 passed, 2 listed as misses, 0 failed          (make eco-mbist-signoff-scripts)

The lock check has nothing to compare in a clone, which is why each count is
one short of the working checkout's. The frozen, kit-update ECO and
test-point sign-offs ran there with this release's bench. ``make handoff``
in the same checkout then took 31 min 46 s and exited with 0 (19 passed, 0
listed as misses, 0 failed): the views of the four databases, mode
``mbist``'s among them, the patterns of the three ECO databases passed on
their netlists with bad inputs, planted faults and proofs, and the MBIST
program passed on its netlist with its four bad inputs.

CI (``.ci/run`` on a clean clone with an empty HOME) passed 22 steps in 12
min 31 s on ``1f75a83``. Its MBIST stage, run on the rebuilt test-point
database, gave the working checkout's database exactly (DEF ``0dab634ca07c``,
netlist ``42f1e8115561``). A first run on ``5d87991`` failed the stage, which
read the start's parasitics before the test-point timing check that writes
them had run; ``1f75a83`` makes it wait for that check.

Not run or not measured
-----------------------

* The MBIST program was simulated with zero delays; the tester's pin skew
  and a running ``ref_clk`` were not tried.
* The collars' word logic stays untestable to the stuck-at patterns, since
  it flips an even number of taps in every observe register; the MBIST
  program covers it (four such faults tried).
* No top-level flow has read the new views.
