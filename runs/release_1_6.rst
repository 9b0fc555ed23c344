Release 1.6
===========

Release 1.6 adds revision B: the MBIST database's function laid out anew from
RTL on the updated kit, with 432 spare cells for later metal-only fixes,
signed off as configuration ``cell_scheduler_revb`` in ``func``,
``scan_shift``, ``scan_capture`` and ``mbist``. Chip integration takes it in
place of the MBIST database. The frozen, kit-update ECO, test-point and MBIST
databases are those of release 1.5; the MBIST database now has checksums of
its own (``flow/eco_mbist.sha256``) and make rebuilds all four to theirs.
Revision B was built in the working checkout from the inputs of commit
``1318721`` (final DEF ``da437e11d970``, netlist ``8a7ed21abe75``) and signed
off there with ``--record`` and then with ``--release`` (run
``signoff_revb_1_6``)::

   SIGNOFF PASS cell_scheduler_revb: 32 passed; not applicable: rebuilt, levels

.. image:: layout_revb_1_6.png
   :width: 360

Revision B's routed layout (``make revb-pictures``): the parameter SRAMs
mirrored, their port 0 side pins facing the rows taken from the tree strip,
the wire lane without rows between the decoder's region and the state SRAMs,
and the channels between the SRAMs without rows.

Released databases held
-----------------------

``flow/eco_mbist.sha256`` holds the MBIST database's final DEF and netlist
(``0dab634ca07c`` and ``42f1e8115561``, built at ``6270461``), compared by
``make eco-mbist-frozen-check`` in ``make signoff`` and CI; the check failed
on a copy of the sums with one digit changed. The MBIST and test-point stages
then share what they repeated: ``flow/eco/chains.tcl`` holds the helpers,
the ``scan_en`` leaf choice, the chain trace and the stitching that both
insert scripts carried, ``scripts/test_point_cells.py`` reads its netlists
with ``scripts/eco_cells.py``'s reader, and one make macro (``mode_repair``)
runs the repair mode by mode for both stages. Both insert databases came out
byte for byte as released, every later stage was run again (test-point 1 min
24 s, MBIST 1 min 52 s), and all four checksums held.

The frozen flow's scripts gained revision B's settings (``FLOORPLAN_GEOMETRY``,
``SPARE_PATTERN``, ``KEEP_REGISTERS``, ``LAYER_PARASITICS_FILE``,
``KEEP_SCAN_HOLD``, and ``CLOCK_SLEW_AIM`` in the clock tree hook), each
unset in the frozen flow. After them ``make frozen-check eco-frozen-check
eco-tp-frozen-check eco-mbist-frozen-check`` rebuilt the frozen database
(its floorplan, placement and clock tree stages ran again) and the later
stages, and every checksum held.

RTL and kit
-----------

Revision B synthesizes the MBIST database's patched RTL (the frozen RTL with
``eco/test_points.patch`` and ``eco/mbist.patch``, applied by make into
``build/cell_scheduler_eco_mbist/rtl``) with the kit update's barred cells
unused: 31,824 cells and 9,641 registers in 6 s. No third patch was needed.
On the first trial the floorplan's dead-logic removal took out 802
instances, the 56 observe registers that only the scan chains read and their
XOR trees; ``flow/keep_registers.tcl`` holds them through that step, the
scan flop swap releases them, and all 9,641 flops reach the chains. The
updated wire capacitances stand in every estimate of the flow
(``LAYER_PARASITICS_FILE``), the updated extraction rules at every corner in
``make revb-timing`` and in sign-off. ``make revb-barred`` finds no barred
instance in the routed netlist.

Floorplan
---------

The outline, pins and SRAM places are release 1.2's (sign-off's ``frozen``
check on ports, pins, pin order and outline against the frozen database, the
released-pins check and the abstract comparison in ``make handoff``). The
parameter SRAMs stand mirrored (MY), so that their port 0 address bits 1 to
7, chip select and write enable face east onto 120 um of rows that each
lane's region takes from the tree strip, from the band's bottom to 200 um
above the SRAM's origin; the channel between a lane's SRAMs keeps no rows and
carries the two port 1 groups. ``make revb-floorplan-check`` holds the placed
layout to that geometry and fails its bad copies (a parameter SRAM in R0, a
buffer or a row in the wire lane, a stitched spare flop, a missing group,
the pin rows cut).

The first layout ended global routing 19 tracks over capacity at the west
end of lane 1's logic strip, beside the state SRAM's west edge, where the
flow had legalized 640 repair and buffer cells into the 30 um between the
decoder's region and the SRAMs' halos, the lane meant for wires. With the
rows cut out of that lane (``::floorplan(wire_lanes)``) the last pass ended
with 0 tracks on that layout and 1 on the second seed, and with the final
clock settings 0 on both. Channel usage at the last pass (``make
channel-usage`` on revision B's global routing database) against the MBIST
database's routing:

==== ================ ================ ================ ================
Lane met2, revision B met4, revision B met2, MBIST      met4, MBIST
==== ================ ================ ================ ================
0    66% mean, 13 full 55%, none full  70%, none full   57%, none full
1    64%, 1 full      55%, none full   52%, 2 full      40%, none full
2    70%, 17 full     60%, 10 full     74%, 1 full      63%, 1 full
3    83%, 12 full     73%, 4 full      75%, 6 full      64%, none full
==== ================ ================ ================ ================

The channels carry more than in the MBIST database, since both SRAMs' port 1
side pins now face them, and stay without overflow at the last pass.

.. image:: congestion_revb_1_6.png
   :width: 360

The first global routing pass of revision B: 2 tracks over capacity on 2
edges, at the south-west corner of lane 1's state SRAM halo and beside the
wire lane; the repairs after it left none.

Spare cells
-----------

36 groups of 12 instances, 432 in all (about 1% of the placed cells): two
``nand2_2``, two ``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, two
``inv_2``, ``buf_2``, ``sdfrtp_1`` and a ``conb_1`` tie, at four sites along
each lane's logic strip, one above each SRAM, two in the tree strip and four
along the decoder's region, placed FIXED after the power grid. On the routed
layout ``make revb-spares`` reads::

   check_spares: 432 spares in 36 groups, all in place, tied and unread

and its test (``make revb-spares-bad-inputs``, 19 cases) passes the good
layout and fails each of its 15 bad layouts, a spare output read by a cell
among them. On a copy of the routed layout in which ``spare_000_nand0``'s
output drives ``rebuffer1082``'s input, in the DEF and the netlist alike,
the check fails and names the reader in both (``tests/test_spares_routed_copy.py``,
commit ``553fb79``, after the release code). The hand-off list is
``cell_scheduler_spares.txt`` beside revision B's views. The scan check
leaves the 36 spare flops out and finds them on no chain and off ``scan_en``;
the clock-tree check leaves their tied clock pins out.

Clock trees
-----------

The frozen clock structure is built anew. The hook's revision B rule keeps
the flow's leaf bounds in every trial (variants as set, without timing,
without inverters) and keeps a build only with its worst clock-pin slew at
tt, estimated on the updated capacitances, at most 135 ps and its latest
register under 3.3 ns. With the frozen flow's leaves (40 sinks, no span) no
build of the decoder's tree qualified (137.2 ps at tt), and the stage
stopped. Revision B's leaves are at most 30 sinks within 80 um. Trials, each
a whole layout (the first column at 3 or 4 threads, so the flow's own 6-thread
layout differs by its placement):

=============================================== ============ ============ ==========
Clock settings                                  Overflow,    Latest       Slew at tt
                                                last pass    register, ss
                                                (seeds 1, 2)
=============================================== ============ ============ ==========
30 sinks within 80 um (kept, 6 threads)         0, 0         3.334, 3.362 102.5 ps
36 sinks within 100 um                          1, 0; 1 at   3.286        115.3 ps
                                                6 threads
30 within 80 um, 1000 um between tree buffers   0, 1         \-           \-
30 within 80 um without clkbuf_8 leaves         0            3.392        82.5 ps
40 within 100 um without clkbuf_8 leaves        0            3.340        98.3 ps
34 sinks, no span                               2            3.279        108.3 ps
30 sinks, no span                               1, 0         3.251, 3.277 97.0 ps
30 sinks, no span, decoder region 100 um lower  0, 1         \-, 3.375    \-
30 sinks, no span, wire lane 45 um              0, 1         \-           \-
spine repeaters every 700 um                    stopped: the hook's estimate over 3.3 ns
repair's setup margin 0.6 ns in place of 1.10   0            3.486        \-
=============================================== ============ ============ ==========

With the wire lane every layout ends its last global routing pass within 2
tracks of capacity, and about half of the trial layouts ended 1 or 2 tracks
over, on single gcell edges beside the decoder's region, at the corners of
lane 1's state SRAM halo or at a channel mouth, wherever the small changes
put them. The kept settings end at 0 on both seeds; the margin is that
small, and it is noted below. The latest register (lane 1's port 1 read
registers above its state SRAM, at the end of the longest branch) lies 34 ps
over the 3.3 ns kept on the project's own extraction (50 ps on sign-off's
parasitics, 62 ps on the second layout) and under the 3.5 ns limit; this is listed in ``signoff/pending``. Only the settings that ended
without overflow on both seeds were kept, and none of those met 3.3 ns. No
leaf is split after routing.

The scan modes' hold repair after the tree now holds the cells it adds or
resizes (``KEEP_SCAN_HOLD``): on the first layouts the func repair after
global routing had sized a delay cell on ``scan_en`` up to a ``buf_6`` and
left capture hold at -0.164 ns at ff on the routed layout; held, the same
path ends at +0.048 ns in the project's timing and +0.066 ns in sign-off.

Results
-------

Sign-off's checks on revision B (run ``signoff_revb_1_6``)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed     (lines 99.46%, branches 99.04%)
   PASS  gatesim      24 of 24 items passed   (synthesized and final netlists, three random starts and all ones)
   PASS  mutants      2 of 2 items passed     (30 of 30 caught, control 20 of 20)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       4 of 4 items passed     (ports, pins, pin order, outline against the frozen database)
   PASS  slack        87 of 87 items passed   (four modes, three corners, updated rules)
   PASS  clocks       23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  faults       5 of 5 items passed     (four by the stuck-at patterns, a macro pin by the MBIST program)

Before and after, the MBIST database (run ``signoff_eco_mbist_1_5``) against
revision B (run ``signoff_revb_1_6`` and the project's scripts, ``make
revb-checks`` and ``make revb-signoff-scripts``); the second layout's figures
come from ``make revb-checks``:

=============================================== ==================== ==========================
Figure                                          MBIST database       Revision B (second layout)
=============================================== ==================== ==========================
func and mbist setup slack, ss                  +0.412 ns            +1.041 ns (+1.023 ns)
hold slack, every mode and corner               +0.156 ns            +0.066 ns, scan_capture ff
scan_shift and scan_capture setup, ss           +1.404 ns            +2.367 ns
clock insertion, latest register, ss            3.177 ns             3.350 ns (3.362 ns)
clock skew, worst tree                          0.266 ns             0.273 ns
clock-pin slew at tt (ss, ff)                   135.6 ps             102.2 ps (164.2, 76.2)
global routing overflow, last pass              344 tracks           0 (0)
global routing overflow, first pass             272 tracks           2 (1)
detailed routing violations                     0                    0
static IR drop (SRAMs at 5 mW)                  0.092%               0.079% (1.42 mV)
idle over full-load power, standard cells, ss   13.9%                13.4% (6.96 of 51.87 mW)
placed cells (without spares)                   44,518               45,353 (44,921)
spare cells                                     none                 432 in 36 groups
synthesized cells                               31,943               31,824
scan chains                                     1,199 to 1,206       1,204 to 1,210
stuck-at test coverage (fault coverage)         98.35% (97.46%)      98.11% (96.31%)
stuck-at patterns, flush cycles                 5,459, 2,421         5,427, 2,429
MBIST program                                   15,400 cycles        15,400 cycles
=============================================== ==================== ==========================

Revision B's own checks (``make revb-checks``, 12 passed and 2 listed as
misses): overflow 0 on both layouts, the project's timing under the updated
rules met in every mode and corner on both, the clock-pin slew check
(102.5 ps at tt; it fails an aim of 50 ps), the spare check and its 15 bad
layouts, no barred instance, the observe registers unread but by the chains,
and the routed netlist without its spares equivalent to the patched RTL with
``test_mode`` free and 9,645 registers paired (5 s), its bad copy (two
address pins of lane 1's state SRAM swapped) different at
``u_macro.addr0[4]``. The two listed misses are the insertion of both
layouts. ``make revb-signoff-scripts``: the scan shift simulation (8 chains,
every bit right at ``scan_out``, the 36 spare flops off the chains), the
four-state check of unknown outputs, the clock trees (on sign-off's
parasitics lane 1's latest register at 3.350 ns, skew 0.273 ns), idle power
(13.4% at ss), the overflow and the released pins pass (6 passed); the
outline step lists the placed cells.

Stuck-at patterns (``make revb-atpg``, 15 min 11 s at 8 threads), by class,
uncollapsed, of 348,784 faults: 263,428 detected by capture, 72,497 by the
chain test, 6 in shift, 610 possibly detected, 3,348 unused (the 2,736
faults of the 432 spare cells among them, all unused), 76 tied, 2,944
redundant, 5,875 ATPG-untestable, none aborted or left: test coverage 98.11%,
fault coverage 96.31% (97.13% with the spare cells' faults left out of the
count). Test coverage is below the MBIST database's 98.35% mainly because
more faults reach only SRAM inputs. The pattern checks of ``make handoff``
on this netlist are in section Hand-off.

CI (``.ci/run`` on a clean clone of ``e2caf44`` with an empty HOME) passed
27 steps in 15 min 35 s (14 min 41 s on ``e02c6da`` before the last
documents and tests), revision B's four among them: ``revb-ci-place`` (the flow's logs and the placement checks),
``revb-floorplan-check`` (8 passed, the good layout and seven bad copies),
``revb-early`` (SIGNOFF PARTIAL, 5 passed) and ``revb-equiv-place`` (the
placed netlist without spares equivalent, 9,645 registers paired, 4 s).

Hand-off
--------

``make handoff-revb`` built and checked revision B's views in the working
checkout in 5 min 44 s: the abstract equal to release 1.2's but for its
antenna figures, 130 signal pins as the RTL and the DEF have them, SPEF of
the DEF's 45,236 routed nets extracted with the updated rules at each
corner, the Liberty views of ``func``, ``scan_shift`` and ``mbist`` at three
corners (``clk`` insertion 2.587 to 3.067 ns at ss, 1.454 to 1.752 ns at tt,
0.987 to 1.182 ns at ff), worst hold +0.066 ns. Revision B's pattern and program checks, as ``make
handoff`` runs them, passed 6 of 6 in 6 min: every pattern on the routed
netlist (flush 9,791 bits and 5,427 patterns with 51,827,861 bits, none
wrong), the runner's 16 bad inputs, 23 of 23 planted faults caught (two each
in a sequencer, a comparator and the state collar's pin logic), 16 of 16
proofs of untestable faults as expected, the MBIST program passing (293.96
us at the tester) and its 4 bad inputs failing (a run one cycle short, a
flag expected set, the state SRAM's ``addr0[3]`` stuck at 0, a truncated
file).

Clean checkout
--------------

``make signoff`` from a clean checkout of ``1318721`` exited with 0 in 176
min 11 s. It gave SIGNOFF PASS on all five configurations (``cell_scheduler``
29 checks, ``cell_scheduler_eco``, ``cell_scheduler_eco_tp``,
``cell_scheduler_eco_mbist`` and ``cell_scheduler_revb`` 31 each; the lock
check has nothing to compare in a clone), and the project's scripts and
checks passed with only the listed misses. It rebuilt the frozen, kit-update
ECO, test-point and MBIST databases to ``flow/frozen.sha256``,
``flow/eco.sha256``, ``flow/eco_tp.sha256`` and ``flow/eco_mbist.sha256``,
and revision B (``da437e11d970``, ``8a7ed21abe75``), its second layout
(``b130ad1e2b3e``), its patterns (``6065807d2d99``) and MBIST program
(``8fffde2a3f60``) equal to the working checkout's, as are the ECO
databases' patterns and the MBIST database's program. Revision B's branch
ran beside the ECO chain: its layouts, 13 checks passed and 2 listed, its
patterns and program, its sign-off and its scripts (6 passed, 1 listed).
``make handoff`` in the same checkout then exited with 0 in 42 min 35 s, 26
passed: the views of the five databases (every abstract equal to release
1.2's but for its antenna figures), the pattern files of the three ECO
databases and of revision B with its MBIST program and its spare list
(``cell_scheduler_spares.txt``, 432 spares with coordinates), and every
pattern and program check with its bad inputs, planted faults and proofs.

Not run or not measured
-----------------------

* A metal-only fix with a spare was not tried; the specification describes
  how one uses a spare, and the spare check would have to take the changed
  list of such a fix.
* The second layout was judged by the project's timing, clock, slew and
  overflow checks, not by a run of the sign-off command.
* The clock tree hook judges slew and insertion on placement estimates. Its
  slew estimate came within a few ps of the routed figure (97 to 105 ps
  against 102.5 ps), but its latest register (2.975 ns for lane 1) lay
  0.36 ns under the routed figure at ss, so its 3.3 ns limit did not bind.
* The last global-routing pass ends at 0 tracks with little margin: about
  half of the trial layouts of this release ended 1 or 2 tracks over on
  single edges.
* SRAM figures rest on the macro's typical view and the 5 mW estimate, as in
  every release; the IR and power figures are estimates on that basis.
