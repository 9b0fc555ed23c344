Integration notes
=================

The cell scheduler is hardened as one flat block with eight SRAMs inside it.
You place it as a macro with its own supply straps, connect its pins on the
west, east and south edges, and time it with the views and budgets below. What
the block does at its ports is in the interface document.

Databases
---------

The block has six routed databases with the same outline, pins and SRAM
places. The frozen database is the layout that closed the design, on the
kit as it stood. The ECO database is the frozen one brought onto the updated
kit (barred cells replaced and the timing repaired under the higher met1 to
met3 capacitance), and it is signed off with the updated extraction rules.
The test-point database is the ECO database with the SRAM test points of
release 1.4 added by a functional ECO (specification, SRAM test points). The
MBIST database is the test-point database with the memory built-in self-test
of release 1.5 added by a second functional ECO (specification, Memory
built-in self-test). Revision B is the MBIST database's function laid out
anew from RTL on the updated kit, with the three ECOs folded into the new
layout and spare cells placed for later metal-only fixes (specification,
Revision B). Revision B1 is revision B with one rule of the grant changed in
metal alone, with twelve of revision B's spare cells (specification,
Revision B1). Every database but the frozen one is on the updated kit.

========== ========================================== =============================================
Database   Layout                                     Sign-off parasitics
========== ========================================== =============================================
frozen     ``build/cell_scheduler/final/``            ``build/signoff/cell_scheduler/``, the
                                                      kit's extraction rules
ECO        ``build/cell_scheduler_eco/final/``        ``build/signoff/cell_scheduler_eco/``, the
                                                      updated rules
test-point ``build/cell_scheduler_eco_tp/final/``     ``build/signoff/cell_scheduler_eco_tp/``,
                                                      the updated rules
MBIST      ``build/cell_scheduler_eco_mbist/final/``  ``build/signoff/cell_scheduler_eco_mbist/``,
                                                      the updated rules
revision B ``build/cell_scheduler_revb/final/``       ``build/signoff/cell_scheduler_revb/``, the
                                                      updated rules
revision   ``build/cell_scheduler_revb1/final/``      ``build/signoff/cell_scheduler_revb1/``, the
B1                                                    updated rules
========== ========================================== =============================================

Revision B1 is the database that you take for the chip: its views in the four
modes, its stuck-at patterns, its MBIST program and its list of spare cells.
It is made on revision B, which took the MBIST database's place in release
1.6. At its boundary revision B equals the MBIST database. The function, the
ports, every pin's position, layer and order, the routing layers, the met5
supply pins and the outline are the same, and its abstract equals release
1.2's in all but the antenna figures. The port budgets, the four modes and
their constraint files are the same too, and so are the test procedures. The
scan patterns take the same tester sequence, and the MBIST program has the
same entry and runs the same 15,400 cycles.

Revision B has its own netlist and layout, so its patterns and its MBIST
program are its own and replace the MBIST database's. Inside the block the
parameter SRAMs stand mirrored, which the abstract does not show. The layout
carries 432 spare cells, which ``cell_scheduler_spares.txt`` lists with their
coordinates (section Spare cells). The same 9,641 registers are stitched into
chains of 1,204 to 1,210 flops, so the longest chain holds 1,210 flops in
place of the MBIST database's 1,206, and the flush and every load are longer.

Revision B1 differs from revision B at its ports in one rule. A lane is
granted only when its ``xoff`` bit was low at both rising edges that end
phases 0 and 1 of the cell time, where revision B looks at the edge that
ends phase 1 alone, so a single cycle of ``xoff`` low between two XOFF
periods no longer releases a grant. The interface document gives the cases
(Cell scheduler interface, section XOFF in revision B1). The ports, the port
budgets, the schedule, the throughput, the configuration packets, the modes,
the constraint files and the test procedures are revision B's.

Revision B1 changes revision B's layout in metal alone. Every cell keeps its
master, place and orientation, and only 28 nets are routed again, so a chip
whose base layers were made for revision B takes revision B1 with new masks
for li1, mcon, met1, via, met2, via2 and met3 alone. Besides the base layers,
met4, via3, via4 and met5 are revision B's, and so are the outline and every
pin, so revision B1's abstract equals release 1.2's in all but the antenna
figures, as revision B's does. The fix adds a second XOFF register to each
lane from a spare flop, which is stitched into its chain after the first.
Chain 2 gains one flop and chain 3 three, so revision B1 has 9,645 registers
on its chains, and its patterns and MBIST program are its own and replace
revision B's. The longest chain keeps its 1,210 flops, so the flush and
every load are as long as on revision B.

Revision B's sign-off (run ``signoff_revb_1_6``) gives these figures against
the MBIST database's of release 1.5 (run ``signoff_eco_mbist_1_5``):

========================================== ======================== ================
Figure                                     Revision B               MBIST database
========================================== ======================== ================
setup, ``func`` and ``mbist``, ss          +1.041 ns                +0.412 ns
setup, scan modes, ss                      +2.367 ns                +1.404 ns
hold, worst mode and corner                +0.066 ns                +0.156 ns
                                           (``scan_capture``, ff)   (``func``, ff)
mean ``clk`` arrival at port registers, ss 2.901 ns                 2.819 ns
mean ``clk`` arrival at port registers, tt 1.647 ns                 1.598 ns
mean ``clk`` arrival at port registers, ff 1.123 ns                 1.091 ns
port register farthest from the mean, ss   0.187 ns                 0.214 ns
workload power, tt                         131.9 mW                 128.7 mW
========================================== ======================== ================

Revision B1's timing in the project's own check (``make revb1-timing``,
with the updated extraction rules) equals revision B's within 1 ps in every
mode and corner: setup +1.115 ns at ss in ``func`` and ``mbist`` and hold
+0.048 ns at worst (``scan_capture``, ff). The fix moves no cell of the clock
trees, and each tree's latest register at ss moved by at most 0.4 ps. Its
sign-off figures are given in the run record of release 1.7.

A database takes the place of the one before it only once its own sign-off
passes, and ``make handoff`` fails on a database whose sign-off parasitics
are missing. Revision B stays released, because revision B1 is made on its
exact layout: make rebuilds it and holds it to its checksums before the fix
starts. The MBIST database stays released too, and make rebuilds it to its
checksums. The frozen, ECO, test-point, MBIST and revision B databases stay
as the references of the closure, the kit update, the test points, the
self-test and the fix, and their views are built beside revision B1's so
that you can compare them.

Outline and pins
----------------

The outline is 1.4 times as tall as it is wide and is fixed by the floorplan
generator from the frozen netlist (the floorplan document gives the figures).
Signal pins are on met2 (south edge) and met3 (west and east edges). The
block routes its signals on li1 to met4, so you may route over it on met5
only, away from its supply straps.

============================== ====== ========================================
Pins                           Edge   Placement
============================== ====== ========================================
``evt_*``, ``sts_*``           west   centred on the boundary of lanes 1 and 2
``grant_valid[l]``,            east   beside lane l's band, lane 0 at the north
``grant_flow[8l+7:8l]``,
``xoff[l]``
``clk``                        south  below the boundary of the SRAM columns
                                      and the trees
``ref_clk``, resets, scan      south  west of ``clk``; ``scan_in[i]`` and
                                      ``scan_out[i]`` beside column i of 8
============================== ====== ========================================

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V nominal. Its pins
are the met5 straps, which run east to west across the whole block, over the
SRAMs too. Connect each strap to the chip's grid.

The static drops of the levels between the supply and a cell add up, and
together they must stay within 3% of 1.8 V (54 mV). Sign-off measures the
block's own part with ideal supplies on its straps, at the workload's power
with each SRAM at 5 mW on top of its Liberty figure. The rest of the budget is
yours, for the chip's grid and the package.

======================== ============== ============ ===================
Level                    Static drop    Of 1.8 V     Share of the budget
======================== ============== ============ ===================
block, ``VSS`` (worst)   1.42 mV        0.079%       2.6%
block, ``VDD``           1.18 mV        0.065%       2.2%
chip grid and package    at most        at most      97.4%
                         52.6 mV        2.921%
======================== ============== ============ ===================

The block's figures are those of revision B's sign-off (run
``signoff_revb_1_6``), and the MBIST database's (run
``signoff_eco_mbist_1_5``) gave 1.65 and 1.09 mV. Both are about twice release
1.2's (0.71 and 0.64 mV), because each supply net's met4 straps now stand
108.56 um apart in place of 54.28 um, which frees routing tracks (run record
Closure: global routing overflow).

Clocks and resets
-----------------

============= ============ ===================================================
Port          Period       Notes
============= ============ ===================================================
``clk``       12.8 ns      times all ports but the reference, resets and scan
``ref_clk``   51.44 ns     asynchronous to ``clk``; times no port
``rst_n``     \-           asynchronous, active low, at least 4 cycles of
                           ``clk``
``ref_rst_n`` \-           asynchronous, active low, at least 2 cycles of
                           ``ref_clk``
============= ============ ===================================================

The reset lengths are those of the interface document (Cell scheduler
interface, section Clocks, resets and the cell time).

The block's clock trees start at its ``clk`` and ``ref_clk`` pins. You balance
the chip's tree against the insertion delay below, which is each view's
shortest and longest clock path from the pin to a register or SRAM for a
rising edge at the pin with no input slew. The views hold the whole table over
input slew, which adds about 0.1 ns at 0.22 ns at the slow corner. The figures
are those of revision B's views, with the MBIST database's for comparison,
and every view of one database and corner gives the same figures, whatever
its mode. Revision B's trees are built anew, and its latest ``clk`` register
is reached 0.156 ns later at the slow corner than in the MBIST database.
Revision B1 keeps revision B's trees, with a new flop on one leaf of each
lane's tree, and its views are built from its own sign-off parasitics.

=========== ========== =============== =============== ===============
Clock pin   Database   ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=========== ========== =============== =============== ===============
``clk``     revision B 2.587-3.067 ns  1.454-1.752 ns  0.987-1.182 ns
``clk``     MBIST      2.559-2.911 ns  1.437-1.677 ns  0.981-1.147 ns
``ref_clk`` revision B 2.861 ns        1.686 ns        1.134 ns
``ref_clk`` MBIST      2.841 ns        1.670 ns        1.125 ns
=========== ========== =============== =============== ===============

The port budgets below count from the block's mean clock arrival at its port
registers. In test mode the same trees carry the scan clock from both pins.

Test controls
-------------

================ ============================ =========== ============= ======================
Mode             Clocks                       ``scan_en`` ``test_mode`` ``rst_n``, ``ref_rst_n``
================ ============================ =========== ============= ======================
``func``         ``clk`` and ``ref_clk``      low         low           as the system needs
``scan_shift``   one 25 MHz clock on both     high        high          held high
``scan_capture`` one 25 MHz clock on both     low         high          held high
``mbist``        ``clk`` at 12.8 ns,          low         high          held high
                 ``ref_clk`` as in ``func``
================ ============================ =========== ============= ======================

Mode ``mbist`` is the at-speed run of the memory self-test on revisions B and
B1 and the MBIST database. The test holds both resets high from before
``test_mode`` rises to its end, because with ``test_mode`` high they bypass
their synchronizers. ``test_mode`` has no budget in any mode, so it stays
high from before ``MBIST_START`` until done has been read: after a fall
during the march, done and fail mean nothing until a core reset. A reset in test mode is applied only with the clock
stopped. ``ref_clk`` is timed at 51.44 ns as in ``func``. In the run through
the scan chains it may also stay still, as the MBIST program leaves it.

``scan_out`` is low whenever ``test_mode`` is low. A pattern is one capture
edge between two shifts. ``scan_en`` falls within the tester's budget after
the last shift edge and rises within it after the capture edge, as the
interface document gives (Cell scheduler interface, section Test mode).

In test mode your tree may leave at most 0.5 ns between the scan clock's
arrivals at the ``clk`` and ``ref_clk`` pins, either way round. The capture
constraints time the ``ref_clk`` pin on a clock of its own,
``scan_ref_clk``, with the scan clock's edges and that spread as source
latency. It
bounds the hold of the reference toggle into its synchronizer, which changes
on the capture edge, and of ``scan_in[0]`` into the first reference flop of
its chain, whose budget counts from the core registers. You measure the skew between the two pins in your
own timing of the test modes, since the views leave it to you.

Stuck-at patterns
-----------------

Revisions B1 and B and the MBIST, test-point and ECO databases each come with
their stuck-at patterns, which ``make handoff`` writes as
``cell_scheduler_patterns.txt`` beside each one's views (``make revb1-atpg``,
``make revb-atpg``, ``make eco-mbist-atpg``, ``make eco-tp-atpg`` and ``make
atpg`` make them alone). The tester applies them with ``test_mode`` high and
one 25 MHz clock on both clock pins, as the interface document gives (Cell
scheduler interface, section Test mode):

#. the chain test, a flush of 2,429 shift cycles on revisions B and B1
   (2,421 on the MBIST database, 2,391 on the test-point database, 2,385 on
   the ECO database) with ``scan_en`` high,
#. each pattern in turn: a load of 1,210 shift cycles (the longest chain,
   1,206 on the MBIST database, 1,191 on the test-point database, 1,188 on
   the ECO database) with ``scan_en`` high, during which the previous pattern
   unloads, then either a capture cycle (``scan_en`` low, the inputs forced,
   the outputs strobed, one rising edge) or, for a reset pattern, three
   periods with the clock stopped low and both resets pulsed low in the
   second,
#. a last unload of as many shift cycles.

Revision B's set holds 5,427 patterns, 5,425 of them capture and 2 reset
patterns, with a flush of 2,429 cycles and loads of 1,210 cycles. At 40 ns a
cycle that is 6,575,740 cycles or 263 ms of tester time, 48.4 us a capture
pattern. The uncollapsed test coverage is 98.11% and the fault coverage
96.31%. The generator classes the 2,736 faults on the spare cells as unused,
so they lower the fault coverage but stay out of the test coverage. The
counts are those of the generator's summary, which ``make handoff`` copies
beside the patterns. The MBIST database's set of release 1.5 held 5,459
patterns in 264 ms, at 98.35% test coverage and 97.46% fault coverage. The
test-point database's set of release 1.4 held 4,890 patterns in 233 ms, and
the ECO database's set of release 1.3 4,873 patterns in 232 ms. A chain
shorter than the longest gets its load after padding cycles, and its unload
is compared in the first cycles only.

Revision B1's set is made for its own netlist by the same rules, and its
counts are in the summary beside it. The generator takes the 12 spares in
use, and the four tie cells that hold their flops' ``RESET_B``, as ordinary
cells, so their faults count in the test coverage, and it classes the faults
on the other spares as unused.

The file is plain text, one statement a line; a line that starts with ``#`` is
a comment.

================================= ==============================================
Statement                         Meaning
================================= ==============================================
``format scan-patterns 1``        the format and its version
``design``, ``netlist``           the block, and the SHA-256 of the netlist
                                  that the patterns were made for
``period_ns 40``                  the tester cycle
``hold test_mode=1 ...``          inputs held through every cycle
``chain C LENGTH IN OUT``         each chain's index, length in flops and ports
``inputs ...``, ``outputs ...``   the forced inputs and strobed outputs, in the
                                  order of the ``force`` and ``strobe`` strings
``flush CYCLES``                  the chain test, followed by ``in C BITS``
                                  (the ``scan_in`` value of each shift cycle)
                                  and ``out C BITS`` (``scan_out`` before each
                                  shift edge) for every chain
``pattern N capture|reset``       a pattern, followed by its statements:
``load C BITS``                   ``scan_in`` values in shift order, the first
                                  driven first
``force BITS``                    the forced inputs in the capture cycle
``strobe BITS``                   the outputs before the capture edge
``unload C BITS``                 ``scan_out`` in the order it appears, the first
                                  before the first shift edge after capture
``end``                           the end of the file
================================= ==============================================

Bits are ``0``, ``1`` or ``X``; an ``X`` in ``out``, ``strobe`` or ``unload``
is not compared. Inputs are driven 4 ns after a rising edge and outputs
compared 8 ns before the next, inside the interface's windows. Inputs that no
statement gives are driven low in shift.

Memory self-test
----------------

Revision B1, like revision B and the MBIST database, tests its eight SRAMs
itself. Each lane runs March C- over every word of both of its SRAMs with six
data backgrounds, and sets its done flag 15,362 cycles of ``clk`` after the
edge that sets the run register (196.6 us at 12.8 ns). A fail flag for each
SRAM is set by the first read that returns a word other than the one written.
The flags hold until a core reset. The test destroys the flow state and the
SRAM contents, so you lower ``test_mode`` and apply a core reset with
``rst_n`` before functional use.

Through the scan chains
~~~~~~~~~~~~~~~~~~~~~~~

The chip's test program starts and reads the test through the scan chains
alone, because the block's event input comes from another block on the chip.
``make handoff`` writes the tester's MBIST program as
``cell_scheduler_mbist_program.txt`` beside the views of revisions B1 and B
and of the MBIST database (``make revb1-program``, ``make revb-program`` and
``make eco-mbist-program`` make them alone). With ``test_mode``, ``rst_n`` and
``ref_rst_n`` held high and the functional inputs low, the tester:

#. shifts in the load with ``scan_en`` high and the 25 MHz scan clock on
   both clock pins, which sets the run register and puts every other
   register that has a reset at its reset value (the last load edge sets run
   and is the test's edge 0),
#. lowers ``scan_en`` and runs ``clk`` alone at 12.8 ns for at least 15,362
   cycles, with ``ref_clk`` still,
#. raises ``scan_en`` and shifts out at the scan clock, comparing the four
   done flags, which must read 1, and the eight fail flags, which must read
   0.

The program runs 15,400 cycles, 38 more than the test needs, as a margin on
the count, since done and fail hold once set. Each change of ``scan_en`` and
``scan_in`` comes 4 ns into a cycle of the scan clock, as in the stuck-at
patterns. The first run edge comes one shift period after edge 0, so that
``scan_en`` falls within the scan clock's budget, which the at-speed mode
does not time. After the last run edge ``scan_en`` rises in a full shift
period that ends on the first unload edge.

============================== ============================= ==========
Test                           Cycles                        Time
============================== ============================= ==========
stuck-at patterns              6,575,740 at 40 ns            263.03 ms
MBIST program, load and unload 1,210 each at 40 ns           96.80 us
MBIST program, run             15,400 at 12.8 ns             197.12 us
block                                                        263.32 ms
============================== ============================= ==========

The figures are revision B's. Revision B1's loads and unloads are as long, so
its MBIST program takes the same time. The stuck-at figures come from the
generator's summary (section Stuck-at patterns). With the shift period between
edge 0 and the run the program takes 293.96 us in all, the test time that
``make revb-program-sim`` prints when it applies the program to the final
netlist. On the MBIST database the stuck-at patterns take 263.71 ms, the load
and the unload 1,206 cycles each, and the block 264.00 ms.

The program file is plain text, one statement a line, and a line that
starts with ``#`` is a comment.

====================================== ==========================================
Statement                              Meaning
====================================== ==========================================
``format mbist-program 1``             the format and its version
``design``, ``netlist``                the block, and the SHA-256 of the netlist
                                       that the program was made for
``shift_period_ns 40``                 the cycle of the load and the unload, on
                                       both clock pins
``run_period_ns 12.8``                 the cycle of the run, on ``clk`` alone
``hold NAME=VALUE ...``                inputs held through the whole program
                                       (``test_mode=1 rst_n=1 ref_rst_n=1``)
``chain C LENGTH IN OUT``              each chain's index, length in flops and
                                       ports
``load C BITS``                        ``scan_in`` values of chain C in shift
                                       order, the first driven first
``run CYCLES``                         the run, ``scan_en`` low and CYCLES rising
                                       edges of ``clk``
``unload C BITS``                      ``scan_out`` of chain C in the order it
                                       appears, the first before the first unload
                                       edge
``flag NAME INSTANCE CHAIN BIT VALUE`` one compared flag: its name, its register,
                                       its place in the unload and the value that
                                       the register must hold
``end``                                the end of the file
====================================== ==========================================

Bits are ``0``, ``1`` or ``X``, and an ``X`` in ``unload`` is not compared,
so only the twelve flag bits are. The load and unload bits are those at the
ports, so an unload bit is the inverse of its flag's value where the chain
inverts between the register and ``scan_out``. A chain shorter than the
longest gets its load after padding cycles, and its unload is compared in
the first cycles only. On revision B chain 0 holds 1,210 flops, chains 2, 4
and 6 hold 1,205 and the others 1,204. Revision B1 has one flop more on
chain 2 (1,206) and three more on chain 3 (1,207). On the MBIST database
chain 2 holds 1,199 and the others 1,206.

Through the ports
~~~~~~~~~~~~~~~~~

A chip that can drive the block's event port can run the test with the
packets ``MBIST_START`` and ``MBIST_STATUS`` instead, as the interface
document gives (Cell scheduler interface, section Memory built-in
self-test):

#. Reset the block with ``test_mode`` low, as in function, and wait until
   ``evt_ready`` is high.
#. Raise ``test_mode``, and hold it, ``rst_n`` and ``ref_rst_n`` high,
   ``scan_en`` low and ``clk`` at 12.8 ns until the answer that shows every
   done bit.
#. Send ``MBIST_START`` and wait for its answer.
#. Send ``MBIST_STATUS`` until its answer shows every done bit, at least
   15,362 cycles after the ``MBIST_START`` answer. The test passes when no
   fail bit is set, and a fail bit names its SRAM.
#. Lower ``test_mode`` and apply a core reset before functional use.

No grant leaves the block from the third cycle after ``MBIST_START``
completes until the core reset, and arrivals sent meanwhile are lost.

Spare cells
-----------

Revision B carries 36 groups of 12 spare cells, 432 instances, for a later
fix in metal only. Each group holds two ``nand2_2``, two ``nor2_2``, an
``a21oi_2``, an ``o21ai_2``, a ``mux2_2``, two ``inv_2``, a ``buf_2``, an
``sdfrtp_1`` scan flop with reset and the group's ``conb_1`` tie cell. Every
input of a spare is on the tie cell's low net, except the flop's
``RESET_B``, which is on the high one, and no spare output is read. The spare
flops are on no scan chain and in no clock tree. How a fix uses a spare is
given in the specification (Revision B, section Using a spare in a
metal-only fix).

Revision B1's fix uses 12 of the spares, a flop, ``nor0`` and ``inv0`` in
each of groups 014, 015, 022 and 030 (specification, Revision B1). In
revision B1 those flops are scan flops on the chains and on clock leaves of
their lanes' trees. The other 420 spares stay tied and unread, as in
revision B, for a later fix.

``make handoff`` copies the list of the spares as routed beside the views of
revisions B and B1 as ``cell_scheduler_spares.txt``. The spare check (``make
revb-spares``, ``make revb1-spares``) writes the list only when it passes on
the routed layout, and the hand-off fails if the list is missing or older than
the layout. The file is plain text, with a first line that starts with ``#``
and then one spare a line, its fields separated by tabs.

=============== ==========================================================
Field           Contents
=============== ==========================================================
name            ``spare_NNN_ROLE``, with NNN the group from 000 to 035
master          the cell, such as ``sky130_fd_sc_hd__nand2_2``
x, y            the cell's origin in um, in the block's coordinates
orientation     ``R0`` or ``MX``, as the cell's row gives
group           ``spare_NNN``
use             ``used`` or ``spare``, for a layout with a metal-only fix
pins of the fix the listed pins of a spare in use with their nets
                (``D=u_lane[0].u_grant_stage.xoff_q``), separated by
                blanks, and ``-`` for a spare
=============== ==========================================================

The last two fields are written only when the spare check is given the
fix's connection list (Cell scheduler flow, section Spares in use by a
metal-only fix). Revision B's own list has six fields, and revision B1's
has all eight, with its 12 spares in use marked ``used``.

Note that the coordinates are those of the cell's own origin, not the lower
left corner that a DEF gives. In ``MX`` the origin is the cell's upper left
corner, so the DEF corner lies one row height (2.72 um) lower, as for
``spare_000_aoi``, which is listed at y = 1906.72 um and placed at 1904.00 um
in the DEF.

Port budgets
------------

The budgets are the outside delays that the block's constraints assume, at
the slow corner, with each input driven by ``sky130_fd_sc_hd__buf_4`` and each
output loaded with 10 fF.

=============================== ========= ========== ================ ================ ==========
Ports                           Direction ``func``   ``scan_shift``   ``scan_capture`` ``mbist``
=============================== ========= ========== ================ ================ ==========
``evt_valid``, ``evt_data``     in        5.8        8.0              8.0              5.8
``evt_ready``                   out       5.8        8.0              8.0              5.8
``sts_valid``, ``sts_data``     out       5.1        8.0              8.0              5.1
``sts_ready``                   in        5.1        8.0              8.0              5.1
``grant_valid``, ``grant_flow`` out       6.4        8.0              8.0              6.4
``xoff``                        in        7.0        8.0              8.0              7.0
``scan_in``                     in        bound      8.0              8.0              bound
``scan_out``                    out       8.0        8.0              8.0              8.0
``scan_en``                     in        held low   held high        8.0              held low
``test_mode``                   in        held low   held high        held high        held high
``rst_n``, ``ref_rst_n``        in        bound      bound            bound            bound
=============================== ========= ========== ================ ================ ==========

The figures are outside delays in ns, and each input's hold budget is 0 ns
after the edge. Every input goes to a register and every output comes from
one, except ``sts_ready``, which selects the load of the status output
register. In ``func``, ``scan_in`` has no clock of its own, since one chain
starts on the reference flops, and is bounded to one core period (12.8 ns)
from the pin to its first flop instead. The raw resets are bounded the same
way in every mode, and have no hold check. ``scan_en`` and ``test_mode`` are
held where the table says so and have no budget there. In the scan modes every port takes
the tester's budget, a fifth of the 40 ns period on each side. The at-speed
mode ``mbist`` of revisions B and B1 and the MBIST database keeps the budgets
of ``func``, since the test through the ports uses the event and status ports
at 12.8 ns, and ``scan_out``, which ``test_mode`` opens there, keeps 8.0 ns.
The constraints of the four modes are ``flow/cell_scheduler.sdc``,
``flow/cell_scheduler_scan_shift.sdc``,
``flow/cell_scheduler_scan_capture.sdc`` and
``flow/cell_scheduler_mbist.sdc``.

Hand-off views
--------------

You build the views of the six databases with::

   make handoff

The target reads each database's final files and its own sign-off's
parasitics, builds the views of the frozen database into
``build/cell_scheduler/handoff/``, those of the ECO database into
``build/cell_scheduler_eco/handoff/``, those of the test-point database into
``build/cell_scheduler_eco_tp/handoff/``, those of the MBIST database into
``build/cell_scheduler_eco_mbist/handoff/``, those of revision B into
``build/cell_scheduler_revb/handoff/`` and those of revision B1 into
``build/cell_scheduler_revb1/handoff/``. It checks each folder and ends with a
line that counts the steps that passed. It runs no stage of the flow. A
database whose final files are missing, or whose parasitics are missing or
older than its layout, fails with that file named, so you sign a database off
before you build its views. ``make handoff-revb1`` (or ``handoff-revb``,
``handoff-eco_mbist``, ``handoff-eco_tp``, ``handoff-eco`` or
``handoff-frozen``) builds one of them, as does ``make handoff-views
HANDOFF_DATABASE=revb1``. ``make handoff-patterns`` copies the pattern files,
the MBIST programs and the spare lists of revisions B and B1 alone. It fails
with the file named if one is missing or was made for another netlist than the
database's, or if the spare list is older than the layout. None of the views
is committed.

==================================== ==========================================
File                                 Contents
==================================== ==========================================
``cell_scheduler.gds``               the final layout, with the pin shapes of
                                     the top cell copied from datatype 16 to 20
``cell_scheduler.lef``               abstract of the block
``cell_scheduler_CORNER.lib``        timing view of one corner, mode ``func``
``cell_scheduler_scan_shift_``       timing view of one corner, mode
``CORNER.lib``                       ``scan_shift`` with ``scan_en`` timed
``cell_scheduler_mbist_CORNER.lib``  timing view of one corner, mode
                                     ``mbist`` (revisions B and B1 and the
                                     MBIST database)
``cell_scheduler.v``                 final netlist
``cell_scheduler_CORNER.spef``       sign-off's parasitics of one corner
``cell_scheduler.sdc``               constraints of mode ``func``
``cell_scheduler_scan_shift.sdc``    constraints of mode ``scan_shift``
``cell_scheduler_scan_capture.sdc``  constraints of mode ``scan_capture``
``cell_scheduler_mbist.sdc``         constraints of mode ``mbist``
                                     (revisions B and B1 and the MBIST
                                     database)
``cell_scheduler.pins``              edge, order, layer and position of every
                                     pin
``timing.rpt``                       the five worst setup and hold endpoints
                                     of ``func`` and the scan modes at each
                                     corner
``power.rpt``                        workload and idle power at
                                     ``ss_100C_1v60`` and ``tt_025C_1v80``
``checks.rpt``                       summary of the checks below
``cell_scheduler_patterns.txt``      stuck-at patterns (every database but the
                                     frozen one)
``cell_scheduler_patterns.json``     their generator's summary: counts per
                                     class and unit, pattern count, run time
``cell_scheduler_mbist_program.txt`` the tester's MBIST program (revisions B
                                     and B1 and the MBIST database)
``cell_scheduler_spares.txt``        the spare cells as routed (revisions B
                                     and B1), with the spares in use marked
                                     on revision B1
==================================== ==========================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

For revision B1, the database that you take, the folder holds every file of
the table: the GDS, the abstract, which equals release 1.2's, the pin order,
the netlist, the parasitics of each corner, the constraints and Liberty views
of each mode and corner, the stuck-at patterns with their summary, the MBIST
program and the spare list. The views are written from revision B1's own
netlist and parasitics, and none of them is copied from revision B.

The abstract closes li1 to met4 over the whole block and leaves met5 open
except for the supply straps, which are its ``VDD`` and ``VSS`` pins. The GDS
needs the copied pin shapes, because without them the top's wires can stop
short of the block's pins on sky130.

The outline and the pins are held to those of release 1.2, so you can keep
that release's abstract in the chip's top level for every later database. Its
pin order and abstract are committed in ``flow/release_1_2/``. The floorplan
places each signal pin at the centre and on the layer that the release's pin
order gives, whatever the SRAM columns and channels inside. The final DEF of a
database must then match both files in the die, in every signal pin's
rectangle, layer and order along its edge, and in the met5 straps that form
the ``VDD`` and ``VSS`` pins. ``make signoff`` compares both databases and CI
the frozen one, and a database with any difference fails. ``make pins-frozen``
and ``make pins-eco`` run the comparison alone. ``make handoff`` also holds
the abstract of every database to the release's with
``scripts/compare_abstract.py``, in size, pins, pin shapes and obstructions.
It leaves out the antenna figures, because they follow each layout's own
wiring.

Timing views
~~~~~~~~~~~~

The ``func`` views model that mode as sign-off times it, with ``scan_en``
and ``test_mode`` held low. A timing model cannot pass on the case values that
your constraints set at its pins, so a view written with the test controls
free would keep the paths that exist only in test, and your timing of
``func`` would judge them. The raw reset would then reach every register
through the ``test_mode`` bypass (the setup check of the release of
``rst_n`` at ``tt_025C_1v80`` grows from 0.22 ns to 4.39 ns), and ``scan_out``
would have clock arcs. The arcs of the functional ports are the same either
way. In the ``func`` views
``scan_en``, ``test_mode`` and ``scan_out`` therefore have no arcs, and
``scan_in`` keeps the one-period bound of the ``func`` constraints as its
setup check and has no hold check. You hold ``scan_en`` and ``test_mode`` low
in your ``func`` timing.

The ``scan_shift`` views time the test modes. They are written from that
mode's constraints with ``test_mode`` held high and ``scan_en`` left free, so
that ``scan_en`` keeps its setup and hold checks with the tester's budget of
the capture constraints. They hold setup and hold on ``scan_in`` and
``scan_en``, clock arcs on ``scan_out`` and the functional ports as the test
modes see them, and no arc on ``test_mode``. The scan clock is split into one
clock a pin (``scan_clk`` on ``clk``, ``scan_ref_clk`` on ``ref_clk``) with no
skew between them, since a timing model keeps only the first port of a clock
and would leave ``ref_clk`` without arcs. You drive the tester's clock onto
both pins and time your own skew between them against the 0.5 ns above.

One test view serves both scan modes because the kit's scan flops and clock
gates check their data and scan inputs without a condition on the scan
enable, so the register paths of capture are those of shift. The block's own
capture constraints add the pin skew, which the view leaves to you.

Revisions B and B1 and the MBIST database add the ``mbist`` views, which model
the memory self-test's at-speed run. They are written as the ``func`` views
are, from the ``mbist`` constraints, which hold ``test_mode`` high and
``scan_en`` low. In them ``scan_en`` and ``test_mode`` have no arcs and every
other port keeps the arcs that the mode times:

* the functional ports have the budgets of ``func``,
* ``scan_out`` has clock arcs with its 8.0 ns budget, since ``test_mode``
  high passes the last flop of each chain to it,
* ``scan_in`` keeps its one-period bound as its setup check and has no hold
  check, as in ``func``,
* the raw resets keep their one-period bound, which now reaches every register
  through the ``test_mode`` bypass, so their setup check at ``tt_025C_1v80``
  is 4.56 ns at a sharp edge against the ``func`` view's 0.09 ns in the MBIST
  database's views. The test holds both resets high, so the check binds only a
  top that moves them in the mode.

You hold ``test_mode`` high and ``scan_en`` low in your ``mbist`` timing. The
timing model leaves out the mode's false path to the test points' observe
registers, as it leaves out every exception with ``-to`` or ``-through``,
and prints a warning. No port has a path to those registers, so no arc of the view
changes.

================= =================================== ==========================
Mode at the top   Timing view                         Block constraints
================= =================================== ==========================
``func``          ``cell_scheduler_CORNER.lib``       ``cell_scheduler.sdc``
``scan_shift``    ``cell_scheduler_scan_shift_``      ``cell_scheduler_scan_``
                  ``CORNER.lib``                      ``shift.sdc``
``scan_capture``  ``cell_scheduler_scan_shift_``      ``cell_scheduler_scan_``
                  ``CORNER.lib``                      ``capture.sdc``
``mbist``         ``cell_scheduler_mbist_``           ``cell_scheduler_``
                  ``CORNER.lib``                      ``mbist.sdc``
================= =================================== ==========================

Each timing view is written in a session of its own, with that corner's cell
library, the SRAM's typical view and that corner's parasitics. With several
corners loaded, the fast view would take the slow corner's clock-to-output.
The views read a copy of their mode's constraints without
``set_driving_cell``, which the timing model would otherwise count into every
arc. Note that the slack that each session prints is therefore read without
input drivers, so input hold at the fast corner can read a few picoseconds
short of the sign-off figure. The constraint files source the sign-off
command's helper for the mean clock arrival, which must be available where
you read them.

Reports
~~~~~~~

``timing.rpt`` is the worst-path table of the run records, on the same
parasitics as the views and with each mode's case values, so its ``func``
figures equal sign-off's. It covers ``func`` and the scan modes. The mode
``mbist`` is timed by sign-off and by ``make revb1-timing`` on revision B1,
``make revb-timing`` on revision B and ``make eco-mbist-timing`` on the MBIST
database, whose summaries are ``build/cell_scheduler_revb1/final/timing.rpt``,
``build/cell_scheduler_revb/final/timing.rpt`` and
``build/cell_scheduler_eco_mbist/final/timing.rpt``. ``power.rpt`` gives the
standard cells' internal, switching and leakage power and the SRAMs' for the
bench's saturated workload and for 100 us of idle lanes, at the slow and
typical corners. Its SRAM figures are those of their typical Liberty view
alone, without the 5 mW for each SRAM that sign-off adds. The report takes the
simulations of the project's own idle-power check where that check has run on
the same netlist since it was written, and simulates both runs itself
otherwise.

Checks
~~~~~~

The target fails unless the following hold for each database:

* the database's files have the checksums that its views were built from,
  and the netlist view is the database's netlist,
* the LEF's signal pins, the DEF's, the pin order's, the netlist's ports and
  each Liberty view's ports, as OpenSTA reads it, equal the RTL's ports by
  name and direction,
* the LEF has the DEF's size and closes every layer that the block routes on,
* every pin shape of the GDS top cell has a twin on datatype 20,
* every input of each ``func`` view but the clocks and the held test
  controls has a setup check, every output but ``scan_out`` a clock arc, each
  clock a minimum period and an insertion delay, and the held controls and
  ``scan_out`` no arc at all,
* each ``scan_shift`` view names its library, has the ``func`` view's pins,
  setup and hold on every ``scan_in`` bit and on ``scan_en``, a clock arc on
  every ``scan_out`` bit and every functional output, a setup check on every
  functional input, a period and an insertion delay on both clock pins, and
  no arc on ``test_mode``,
* on revisions B and B1 and the MBIST database, each ``mbist`` view names
  its library, has the ``func`` view's pins, a setup check on every input but
  the clocks, ``scan_en`` and ``test_mode``, a clock arc on every output,
  ``scan_out`` included, a period and an insertion delay on both clock pins,
  and no arc on ``scan_en`` or ``test_mode``,
* the fastest clock-to-output of each mode's views falls from the slow
  corner to the fast one,
* each SPEF is sign-off's, is newer than the DEF, names the block, gives
  parasitics for exactly the nets that the DEF routes, and was extracted with
  that corner's rules of the database's kit (the kit's own for the frozen
  database, the updated ones for every other),
* the constraint files of the three modes (four on revisions B and B1 and the
  MBIST database) equal the flow's,
* the timing report reads the same layout and parasitics and has a setup and
  a hold table for every mode and corner, without a fault,
* the power report reads the same netlist, layout and parasitics, and gives
  both runs at both of its corners,
* the abstract equals release 1.2's in all but the antenna figures.

``make handoff-bad-inputs`` (with ``HANDOFF_DATABASE`` as above) feeds the
check a copy of a database's views with one fault each, such as a ``func``
view with an arc on ``scan_en``, a ``scan_shift`` view without one or
without a ``scan_out`` arc, an ``mbist`` view with an arc on ``test_mode`` or
without a ``scan_out`` arc, a SPEF with one net left out or extracted with
other rules, or a timing report without a table, and fails unless the check
fails every one of them and passes the views as built. It also holds the
abstract comparison to copies of the database's abstract: a pin moved by one
met4 track, a changed size and a dropped obstruction layer must fail, and
changed antenna figures alone must pass.

For revisions B and B1 and each ECO database ``make handoff`` also applies the
flush and every pattern to the final netlist in gate-level simulation with the
kit's cell and SRAM models, through the ports and with the tester's cycle, and
fails on any mismatch of an unmasked bit, on a run that does not finish, or on
fewer bits compared than the file holds. It then shows that the run fails on a
flipped expected bit, a chain one cell out and a flipped flush bit, that
faults planted one to a netlist copy fail the pattern that detects them (or
the flush), and that drawn untestable faults prove as the generator classed
them. For revisions B and B1 and the MBIST database it also applies the MBIST
program to the final netlist in the same way and fails unless every done flag
reads 1 and every fail flag 0, and shows that the run fails one cycle short of
15,362, with a fail flag expected set, with an SRAM address pin stuck at 0 and
on a truncated file.
