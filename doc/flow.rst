Cell scheduler flow
===================

The cell scheduler is built flat on sky130hd, from the RTL listed in
``design.json`` to a routed layout with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Synthesis writes one netlist,
and the layout runs the stages of OpenROAD-flow-scripts with the project's
hooks in ``flow/``. The tools that run each step, and their versions, are
given in ``tools/README.rst``. Every step is a target of the root
``Makefile``, and every result goes to ``build/cell_scheduler/``.

Running the flow
----------------

You run a stage with ``make STAGE`` from the repository root. A stage runs the
stages before it when they are out of date.

============================= ===================================================================
Target                        Result
============================= ===================================================================
``synth``                     ``synth/synth.v``, the netlist that sign-off reads
``synth-units``               ``synth_units/cells.rpt``, cell counts by unit
``floorplan``                 ``floorplan/floorplan.odb``: outline, SRAMs, pins, taps, grid
``global_place``              ``global_place/global_place.odb``: placed, scan stitched
``place``                     ``place/place.odb``: repaired and legalized
``cts``                       ``cts/cts.odb``: clock tree, timing repair, then hold repair in
                              both test modes
``route``                     ``route/route.odb``
``final``                     ``final/final.def``, ``final/final.gds``: the frozen database
``frozen-check``              the final stage against the checksums in ``flow/frozen.sha256``
``channel-usage``             ``channel_usage/``: routing usage of each lane's channel between
                              the SRAMs at the last global routing pass, with a map
``kit-update``                the kit update's lists, layer RC and rules in ``build/kit_update/``
``kit-margin``                the frozen layout's slack under the kit's and the updated rules,
                              judged against the ECO's setup floor
``eco-route``                 the ECO database in ``build/cell_scheduler_eco/final/``
``eco-frozen-check``          the ECO database against the checksums in ``flow/eco.sha256``
``eco``                       the ECO's own checks: barred cells, changed share, SRAMs and pins,
                              timing and clocks on the updated rules, equivalence
``eco-slew``                  clock-pin slews of the frozen and ECO layouts, pin by pin
``eco-channel-usage``         the same as ``channel-usage`` after the ECO's routing, in
                              ``build/cell_scheduler_eco/channel_usage/``
``eco-signoff-scripts``       the project's sign-off scripts on the ECO database, with the
                              overflow of the ECO's own global routing
``eco-tp-layout``             the test-point database in ``build/cell_scheduler_eco_tp/final/``
``eco-tp-checks``             its own checks: changed shares, timing, clocks, equivalence, the
                              test points' testbench
``eco-tp-atpg``               its stuck-at patterns, in ``build/cell_scheduler_eco_tp/atpg/``
``eco-tp-slew``               clock-pin slews of the kit-update ECO and test-point layouts
``eco-tp-channel-usage``      channel usage after the test-point stage's routing
``eco-tp-signoff-scripts``    the project's sign-off scripts on the test-point database
``eco-tp-frozen-check``       the test-point database against the checksums in
                              ``flow/eco_tp.sha256``
``eco-mbist-layout``          the MBIST database in ``build/cell_scheduler_eco_mbist/final/``
``eco-mbist-checks``          its own checks: changed shares, timing in four modes, clocks, the
                              observe registers' loads, equivalence
``eco-mbist-atpg``            its stuck-at patterns, in ``build/cell_scheduler_eco_mbist/atpg/``
``eco-mbist-program``         the tester's MBIST program, beside the patterns
``eco-mbist-slew``            clock-pin slews of the test-point and MBIST layouts, pin by pin
``eco-mbist-channel-usage``   channel usage after the MBIST stage's first routing
``eco-mbist-pictures``        the MBIST database's layout and congestion pictures for the run
                              record
``eco-mbist-signoff-scripts`` the project's sign-off scripts on the MBIST database
``ci-place``                  the flow through global placement, then its checks
``equiv``                     the placed netlist proved against the RTL
``early``                     sign-off's constraint and tap checks on the placed design
``signoff``                   the six databases, their sign-offs and the project's scripts
``handoff``                   the views for the chip's top level, for the six databases, and the
                              patterns and MBIST programs of the later databases
============================= ===================================================================

Each stage folder holds a digest of the stage's inputs (``inputs.sha256``):
its scripts, the settings in ``flow/config.mk``, the constraints and the
database of the stage before. The digest file is rewritten only when one of
these changes, so a stage reruns when the content of an input changes, and a
file that is only touched starts nothing. The stock flow's own results, logs
and reports are in ``build/cell_scheduler/orfs/``.

Synthesis takes ``FLOWS_PER_LANE`` from the RTL. ``make synth
FLOWS_PER_LANE=N`` builds another size for a trial, but such a netlist does
not match the RTL that sign-off reads.

Clocks and ports
----------------

``flow/cell_scheduler.sdc`` constrains mode ``func``,
``flow/cell_scheduler_scan_shift.sdc`` mode ``scan_shift``,
``flow/cell_scheduler_scan_capture.sdc`` mode ``scan_capture`` and, for the
MBIST database alone, ``flow/cell_scheduler_mbist.sdc`` mode ``mbist``, which
holds ``test_mode`` high and ``scan_en`` low and otherwise times the block as
``func`` does. Each gives
every clock 0.38 ns of setup and 0.05 ns of hold uncertainty. The flow of the
frozen database and the ECO's repair stage read all three.

================ ============= ============= =================================
Clock            Ports         Period (ns)   Mode
================ ============= ============= =================================
``clk``          ``clk``       12.8          func
``ref_clk``      ``ref_clk``   51.44         func
``scan_clk``     ``clk``,      40            scan_shift
                 ``ref_clk``
``scan_clk``     ``clk``       40            scan_capture
``scan_ref_clk`` ``ref_clk``   40, source    scan_capture
                               latency -0.5
                               to +0.5
``clk``          ``clk``       12.8          mbist
``ref_clk``      ``ref_clk``   51.44         mbist
================ ============= ============= =================================

Port budgets count from the mean clock arrival at the registers, through
sign-off's ``at_mean_arrival``, so they follow the built tree. Every input is
driven by ``sky130_fd_sc_hd__buf_4`` and every port carries 10 fF.

============================ ====================== ================
Ports                        Delay outside (ns)     Mode
============================ ====================== ================
``evt_*`` in and out         0 to 5.8               func
``sts_*`` in and out         0 to 5.1               func
``grant_*`` out              0 to 6.4               func
``xoff`` in                  0 to 7.0               func
``scan_out`` out             0 to 8.0               all three
``scan_in`` in               0 to 8.0               scan_shift, scan_capture
``scan_en`` in               0 to 8.0               scan_capture
all other data ports         0 to 8.0               scan_shift, scan_capture
============================ ====================== ================

In ``func`` the paths below have a bound in place of a clock, and no hold
check:

================================= ========== =================================
From                              Bound (ns) Why
================================= ========== =================================
``ref_clk`` to ``clk``            6.4        the reference toggle into its
                                             synchronizer, half a core period
``rst_n``, ``ref_rst_n``          12.8       asynchronous resets, one core
                                             period
``scan_in``                       12.8       one chain starts on the reference
                                             flops
================================= ========== =================================

Sign-off holds ``scan_en`` and ``test_mode`` low in ``func`` and high in
``scan_shift``, and in ``scan_capture`` holds ``test_mode`` high and times
``scan_en`` as a tester input. The flow's own repair reads only the ``func``
file and leaves both free, so that the shift paths between flops get hold
repair. There ``scan_en`` and ``scan_in`` also count from ``clk`` under the
12.8 ns bound, and ``scan_in`` keeps its hold check into the core flops, so
that the first flop of each chain gets hold repair too.

Cells and nets are derated by 5% early and late. The SRAM's delays take 2.00
late and 0.60 early and its setup checks 2.25, the kit cells' spread to the
slow and fast corners, since it has only a typical view (specification,
section SRAM timing). The design slew limit is the cells' own 1.5 ns.
The SRAM's Liberty limits its address and mask pins to 0.04 ns, which no cell
can drive. The flow therefore reads a copy of that view without the limit
(``build/cell_scheduler/views/``), where the macro's default of 0.5 ns holds
those pins, and sign-off lists them as macro pins held to the SDC's limit. The
same folder holds a copy of the SRAM's LEF with an antenna gate area of
0.06 um2 on each input pin, so that the router repairs the nets into it.

Layout settings
---------------

The flow repairs timing at the slow (``ss_100C_1v60``) and fast
(``ff_n40C_1v95``) corners, with the SRAM's typical view in both. Timing is
not repaired in the clock tree step itself. ``flow/cts_post.tcl`` reads the
constraints again once the tree is built, so that the port budgets count from
its real arrival, and then repairs setup with a margin of 1.10 ns and hold
with 0.15 ns. The hold margin is held in reserve against the difference
between the flow's estimate and sign-off's extraction at the fast corner. The
setup margin is kept for the ECO. The kit update took 0.65 ns of setup at the
slow corner from release 1.2's layout, and the ECO must keep 0.45 ns there,
so the frozen flow repairs setup to the sum of the two.

After the tree step, the clock tree stage repairs hold in the two test modes,
to the same 0.15 ns, at the slow, typical (``tt_025C_1v80``) and fast
corners. It runs ``flow/scan_hold.tcl`` twice, first with the ``scan_shift``
constraints and then with ``scan_capture``'s. In ``scan_shift`` one clock
drives both trees, so the paths from the reference registers into the core
registers are timed as one clock. In ``scan_capture`` the ``ref_clk`` pin may
arrive up to 0.5 ns from the ``clk`` pin either way, which only the paths
between the two trees see: the reference toggle into its synchronizer and
``scan_in[0]`` into the first reference reset flop. The ``func`` constraints
leave these paths to the crossing, so only this step repairs their hold. Each
run legalizes its buffers and prints its mode's worst setup and hold slack at
every corner, in ``4_2_scan_hold.log`` and ``4_3_capture_hold.log`` of the
stock flow's logs.

Scan stitching drives each ``scan_out`` pin from its chain's last flop through
an AND gate with ``test_mode`` and a port buffer, and marks both don't-touch.
Repair would otherwise rebuild the gate into other cells, and the chain checks
and the pattern generator look for an AND gate with ``test_mode`` at the
chain's end. The port buffer is kept so that the port meets no logic.

Signals are routed on met1 to met4.
Global routing keeps 30% of met1 in reserve, 20% of met2 and 10% of met3 and
met4. A ``conb_1`` tie cell keeps one free site on each side whenever cells
are legalized, because it breaks rule npc.2 beside some cells.

The floorplan, SRAM and pin placement, power grid, scan stitching and clock
spines are set by the scripts that ``flow/config.mk`` names in its floorplan,
placement and clock tree sections.

ECO
---

The ECO brings the frozen database onto the updated kit in four stages (count,
replace, repair and route), which the specification describes (section ECO).
Its route stage (``flow/eco/route.tcl``) routes again only the nets that the
ECO changed. An instance that is new, resized or moved touches every net that
it is on and every net that it was on in the frozen layout, and a removed
instance touches the nets that it was on. An instance that was only rewired
touches the nets of its changed pins alone, so that a hold buffer at a flop's
D or SCD input leaves the flop's clock net as the frozen layout routed it.

A clock net that must still be rerouted takes the signal layers, met1 to met4,
as in the frozen flow, whose leaf nets run on met1 and met2. Held to met3 and
met4, a leaf net needs a via stack at each sink, and it came out with half
again its wire capacitance. The stage prints every clock net that it reroutes,
and it writes the congestion report of its global routing pass to
``build/cell_scheduler_eco/route/congestion.rpt``. The router writes that
report only for a pass that ends over capacity, so the stage deletes the old
one first, and the overflow itself is read from the stage's log
(``route/route.log``).

The replace and repair stages legalize their new and resized cells with
every other cell locked and with the tie cell's padding, and the route stage
sets the same padding with its global routing settings. Each stage then takes the
padding off and checks the placement, so that the check judges rows, sites
and overlaps of every cell and the padding of none. The frozen flow's antenna
repair can leave a diode inside a ``conb_1``'s padding (seen on a layout
placed with another seed), and the ECO would otherwise stop on a frozen cell
that it did not place. The rule that the padding stands for is then checked
on the cells that the ECO placed alone: a new, resized or moved cell or a new
diode that lies in a ``conb_1``'s row with less than one site between them
stops the stage, with the cell and the tie named in its log. ``make
eco-tie-bad-inputs``, one of the ECO's own checks, moves one of the replace
stage's cells against a tie cell on either side, which the check must fail,
and one site clear of it and into the next row, which it must pass.

The ECO's timing check (``make eco-timing``) and ``make kit-margin`` judge
setup at the slow corner against 0.45 ns, the floor that a frozen database
must leave the ECO, 0.05 ns above the design's own 0.4 ns. The project's
sign-off scripts run on the ECO database too (``make eco-signoff-scripts``,
which ``make signoff`` calls), without their bad inputs and with the overflow
step (``signoff-congestion``) on the ECO's routing log.

Test-point ECO
--------------

The test points around the SRAMs come as a functional ECO on the routed
kit-update ECO database. ``eco/test_points.mk`` applies the patch in
``eco/`` to a copy of the frozen RTL, synthesizes the copy as the frozen RTL
was (sign-off's reference netlist) and synthesizes the test-point module
alone at 51 and 50 taps. ``flow/eco_tp.mk`` then runs these stages in
``build/cell_scheduler_eco_tp/``:

============ ================================================================
Stage        What it does
============ ================================================================
``start``    the kit-update ECO database, with its instances listed as the
             route stage compares them and the base of the changed share
``insert``   ``flow/eco_tp/insert.tcl``: the test points' cells of each SRAM,
             the seven decoder leaves split, the new flops clocked, given
             ``scan_en`` and stitched, the new cells legalized alone
``buffer``   ``flow/eco_tp/buffer.tcl``: slew and load of the new nets on
             estimates from the placement, every other net and cell held
``repair``   the kit-update ECO's repair script, unchanged, in the three modes
``route``    the ECO's route script, unchanged, with the start's cells locked
``fix``      the routed layout extracted with the updated rules and repaired
             once more on those parasitics
``final``    routed again, and the GDS merged
============ ================================================================

Each cell of a test point is first placed at the mean of what it connects
to, with its taps' drivers fixed, and then moved into its lane's logic strip
or the rows above its SRAMs. The stage stops if the legalizer leaves a
test-point cell anywhere else, such as the west channel, the tree strip or
the channel between the SRAMs. A new flop is clocked from a leaf of its
lane's tree that stays within the sink count of that tree's largest leaf and
takes at most two new flops, and it stands by the leaf's driver, so that the
leaf gains little wire. ``scan_en`` comes from the nearest leaf of its buffer
tree. The flops are stitched into all eight chains, so that every chain ends
with 1,191 flops: the pairs of flop and chain are taken cheapest first, by
the detour that the flop adds to a link between two flops of the core's
clock.

The seven leaves below ``clknet_2_2__f_clk_spine_core_2_net`` in the
decoder's region set the kit-update ECO database's worst clock-pin slews
(135 to 147.5 ps at tt). Each is split by a copy of its driver on the same
input net, which takes the half of the sinks farther from it and stands at
their mean place, inside the decoder's region.

The new nets have no extracted parasitics when the ECO's repair runs, so the
buffer stage first repairs their slew and load on estimates. After routing,
the layout is extracted and repaired once more, since a tapped net's new
branch can leave its SRAM pin's slew over the limit, which the repair before
routing cannot see. The router's antenna repair shifts neighbouring cells to
make room for its diodes, so the start's cells are locked while it runs and
placed again after it.

``make eco-tp-check`` counts the changed share twice with
``scripts/check_eco.py``: against the frozen layout, with the kit update's
barred replacements left out and a bound of 6%, and against the start. The
test-point timing check judges setup at ss against 0.4 ns.

MBIST ECO
---------

The memory built-in self-test comes as a functional ECO on the routed
test-point database. ``eco/mbist.mk`` applies both patches in ``eco/`` to a
copy of the frozen RTL, synthesizes the copy as the frozen RTL was, and
synthesizes each new module alone (the sequencer, the collar and the
comparator of each SRAM kind, and the decoder's control).
``scripts/mbist_glue.py`` writes the glue at the start's registers as gate
netlists: the decoder's three packet registers and the flag bits 19:8 of its
seven status entries, the cell timer's hold, the lane clock gates' enables
and the selects. ``scripts/mbist_connections.py`` lists where every port of
every unit connects: a port, a register's pin, a macro pin with its
test-point tap, another unit's output, a clock tree or the reset tree.
``flow/eco_mbist.mk`` then runs the test-point stage's sequence in
``build/cell_scheduler_eco_mbist/``:

============ ================================================================
Stage        What it does
============ ================================================================
``start``    the test-point database, with its instances listed as the route
             stage compares them and the base of the changed share
``insert``   ``flow/eco_mbist/insert.tcl``: the units' cells created under
             their RTL paths, their inputs connected to the start's nets, the
             targets moved onto their outputs, logic that drives nothing
             removed, the cells placed, the flops clocked, reset, given
             ``scan_en`` and stitched, the new cells legalized alone
``buffer``   slew, load and setup of the new nets on estimates from the
             placement, every other net and cell held
``repair``   the ECO's repair script in the four modes, setup in ``func`` and
             ``mbist``
``route``    the ECO's route script, with the start's cells locked
``fix``      the routed layout extracted with the updated rules and repaired
             once more, with slew and load margins of 15%
``final``    routed again, and the GDS merged
============ ================================================================

Each collar multiplexer takes over the net on its macro pin: the pin and the
test-point tap on it move to the multiplexer's output, and the net stays on
the multiplexer's functional input. Each new cell is placed at the mean of
what it connects to, the start's cells weighted four times, so that the
multiplexers stand by the drivers of the nets that they take over and the
comparators by their read registers. Each sequencer and the decoder's
control are gathered at one place, the sequencer halfway down its lane's
logic strip, clear of the mouth of the channel between the SRAMs, and their
flops take the nearest leaves that can still take a new flop. A lane's cells
stay in its logic strip or the rows above its SRAMs and the decoder's in its
region, and the stage stops otherwise. The clock and ``scan_en`` rules are the
test-point stage's: at most two new flops a leaf, each by its leaf's driver.
A new flop's reset comes from the branch of the reset tree with the fewest
buffers behind it within reach, since in the test modes the raw reset is
bounded to one core period over long buffer chains. The flops are stitched
into the chains by the least detour, up to an even share each. Both insert
scripts take the ``scan_en`` choice, the chain trace and the stitching from
``flow/eco/chains.tcl``.

The buffer stage repairs setup too, because the repair after it reads the
start's parasitics, which do not cover the new nets, and the sequencers'
paths cross a lane. ``make eco-mbist-timing`` times the four modes at the
three corners with the updated rules and judges setup at ss against 0.4 ns.

Size
----

The scheduler's size is set by ``FLOWS_PER_LANE``, and the tree of each lane
grows with it. The layout is planned for about 38,000 placed cells, counted as
the synthesized cells with the scan, clock tree and repair cells added by the
layout. The counts below are from the flow up to the clock tree.

================ ================= =========== ===================
FLOWS_PER_LANE   Synthesized cells Registers   Cells after the tree
================ ================= =========== ===================
192              30,192            10,116      38,614
176              29,278            9,472       37,440
160              27,753            8,828
144              26,630            8,184
================ ================= =========== ===================

With the hierarchy kept at 192 flows, the decoder has 2,708 cells, and each
lane has 4,397 in its tournament tree, 2,340 in its flow update and 108 in its
grant stage.

Checks
------

``make ci-place`` runs the flow through global placement and scan stitching,
then reads the constraints again on the placed design. It fails on an
unconstrained endpoint, on a constraint that matches nothing (in that reading
or in the flow's logs up to global placement), on a macro that is unplaced,
movable, outside the core, off the manufacturing grid, turned or overlapping
another, on a supply pin that is not connected to a supply net, and on a
supply net whose shapes are not all connected, and on a net that has the name
of an instance, which makes sign-off's netlist and parasitics ambiguous.

``make equiv`` writes the netlist of the placed design and proves it equal to
the RTL, with ``scan_en`` held low and the scan outputs taken off both. CI
runs both targets through ``.ci/run``.

``make frozen-check``, the last step of CI, rebuilds the flow to the final
stage from the committed files at eight threads and compares the DEF and
netlist with the checksums of the frozen database. A mismatch fails with both
checksums, and a missing file fails too. ``make eco-frozen-check`` holds the ECO
database to ``flow/eco.sha256`` in the same way, and ``make signoff`` runs it
right after the ECO's route stage, so that a change of the ECO's scripts that
alters the released ECO database fails sign-off. The ECO database is derived
from the frozen one, so a release that records new frozen checksums
(``make frozen-record``) records the ECO's with them (``make eco-record``).
CI runs the check right after ``make frozen-check``, on the frozen database
that it has just rebuilt. ``make signoff-congestion`` reads the
overflow of each global routing pass from the router's log and fails when the
last pass, the one that detailed routing starts from, ends over capacity.
``ROUTE_LOG`` picks the log, and the check also reads the ECO route stage's
log, whose calls come from the project's own script
(``tools/check_route_log.py``).

``make channel-usage`` reads the global router's grid from the database saved
after the route stage's global routing
(``orfs/results/sky130hd/cell_scheduler/base/5_1_grt.odb``), so you run it
after ``make route``. For each lane's channel between the SRAMs, over the
SRAMs' height, it prints one line per layer (met1 to met4) with the worst
gcell, the fewest spare tracks, the count of full gcells and the mean usage.
A gcell's usage counts the tracks that wires, blockages and the layer's
reserve take, against the tracks that the layer offers. The target also draws
every gcell in ``channel_usage/usage.png``, with the vertical layers (met2 and
met4) on the left and the horizontal ones on the right: white under 60%,
yellow to 90%, orange to 99%, red when full, purple over capacity and grey
where the layer offers no track. ``make eco-channel-usage`` does the same on
the ECO's routed database.

Revision B
----------

Revision B lays out the MBIST database's patched RTL anew with the frozen
flow's stages, on the updated kit, with its own floorplan and spare cells.
``flow/revb.mk`` runs each stage in a make of its own, with the build folder
``build/cell_scheduler_revb/``, the settings in ``flow/revb/config.mk`` and
six threads, so that the frozen flow's recipes serve both. The frozen scripts
change only behind settings that the frozen flow leaves unset, so the frozen
database keeps its checksums.

Running revision B
~~~~~~~~~~~~~~~~~~

You run a stage with ``make revb-STAGE``, where STAGE is ``synth``,
``floorplan``, ``global_place``, ``place``, ``cts``, ``route`` or ``final``.
Each target first makes the kit update's files and the patched RTL, which the
MBIST stage writes. ``make revb-seed-STAGE`` builds the second layout in
``build/cell_scheduler_revb_seed2/``, which differs only by global placement
seed 2.

Settings
~~~~~~~~

================== ============================ ==============================================
Stage              Setting                      Effect
================== ============================ ==============================================
every stage        ``DONT_USE_CELLS``,          the platform's list and the kit update's
                   ``BANNED_CELLS``             barred cells, never picked
every stage        ``LAYER_PARASITICS_FILE``    the kit update's layer RC, in every estimate
every stage        ``CORNERS``                  slow, typical and fast, since the clock tree
                                                hook judges slew at tt
floorplan          ``PRE_FLOORPLAN_TCL``,       ``flow/keep_registers.tcl`` holds the
                   ``KEEP_REGISTERS``           registers that match
                                                ``*u_test_points.observe*`` through the
                                                removal of dead logic
floorplan          ``FLOORPLAN_GEOMETRY``       ``flow/revb/floorplan.tcl`` in place of the
                                                frozen geometry, for SRAM placement, the
                                                grid, scan stitching and the clock spines
floorplan          ``FLOORPLAN_FINISH``         ``flow/spare_cells.tcl`` after the power grid,
                                                with its list in ``floorplan/spares.tsv``
global placement   ``SPARE_PATTERN``            ``spare_*``, which scan stitching, its removal
to route                                        of unloaded cells and the ``scan_en`` tree
                                                leave alone, and which ``flow/cts_post.tcl``
                                                holds after the clock tree
clock tree         ``CTS_ARGS``                 leaves of at most 30 sinks within 80 um, at
                                                most 600 um between tree cells, ``clkbuf_16``,
                                                ``clkinv_16`` and ``clkbuf_8``
clock tree         ``CLOCK_SLEW_AIM``,          0.135 ns and 3.3 ns, the hook's bounds on
                   ``CLOCK_INSERTION_LIMIT``    each trial build
clock tree stage   ``SCAN_HOLD_SETTINGS``       the updated layer RC and ``KEEP_SCAN_HOLD``
(scan hold)                                     for ``flow/scan_hold.tcl``
================== ============================ ==============================================

The frozen flow's clusters of 40 sinks left 137 ps at tt on a leaf of the
decoder's tree on the first trial, so revision B's leaves take at most 30.

Clock trees
~~~~~~~~~~~

With ``CLOCK_SLEW_AIM`` set, the clock tree hook builds each tree three
times (as set, without regard to the data paths and without inverters), and
every build keeps the leaf bounds above. The frozen flow's trials (1000 um
between cells, clusters of 30) are left out, because their settings override
those bounds, and builds with larger clusters and longer wires had met
latency at 140 ps of leaf slew. A build counts only when its worst
clock-pin slew at tt, on the placement estimate with the updated
capacitances, is within the aim and its latest register is under the
insertion limit. Of the builds that count, the one that reaches its latest
register first stays. If no build of a tree counts, the clock tree stage
stops. The hook prints each trial's latest register and worst slew at tt in
the clock tree stage's log (``4_1_cts.log``), with ``over the aim`` on a
build that does not count.

The spare flops take no part in the trees. Their clock pins are tied, and
``flow/cts_post.tcl`` holds them once the trees are built.

Scan hold
~~~~~~~~~

``KEEP_SCAN_HOLD`` makes ``flow/scan_hold.tcl`` hold every cell that its
repair added or resized, in both test modes, and print the count. Without
it, the ``func`` repair after global routing sized a delay cell on
``scan_en`` up to a ``buf_6`` on the first trial and left capture hold
0.16 ns short at ff on the routed layout.

Checks
~~~~~~

The checks read the routed layout of ``build/cell_scheduler_revb/``. The
``revb-seed-`` forms of ``timing``, ``clocks`` and ``overflow`` run the same
checks on the second layout.

============================ =====================================================================
Target                       Check
============================ =====================================================================
``revb-timing``              every mode at every corner on parasitics extracted with the
                             updated rules, with setup judged at ss against 0.4 ns
                             (``final/timing.rpt``)
``revb-clocks``              insertion and skew of every tree at every corner on those
                             parasitics, failing on any tree over 3.3 ns (``final/clocks.rpt``)
``revb-overflow``            the last global routing pass ends without overflow
``revb-barred``              no instance of a barred cell in the routed netlist
``revb-spares``              ``scripts/check_spares.py`` on the routed DEF and netlist against
                             the floorplan's list, writing ``final/spares.rpt`` and, when it
                             passes, the hand-off list ``final/spares.txt``
``revb-spares-bad-inputs``   the spare check on 22 bad layouts written by
                             ``tests/test_check_spares.py``, each of which must fail with its
                             own finding, and on two good ones that must pass, one of them
                             with a fix made of three spares and its connection list
``revb-equiv``               the spare check, then the routed netlist without its spares
                             (``scripts/drop_spares.py``) proved against the patched RTL with
                             ``test_mode`` free, ``scan_en`` low and every register paired
``revb-equiv-bad``           the same proof on a copy with the nets of lane 1's state SRAM
                             pins ``addr0[3]`` and ``addr0[4]`` swapped, which must differ
                             there (revision B's collar bit is no plain multiplexer)
``revb-equiv-place``         the same proof on the netlist after global placement and scan
                             stitching, after the spare check on that layout
============================ =====================================================================

``scripts/drop_spares.py`` refuses a netlist in which a spare is read, so
the proof never hides a connection to a spare. The channel usage after
revision B's global routing comes from the same target as the frozen
layout's:

.. code-block:: sh

   make channel-usage \
       CHANNEL_DB=build/cell_scheduler_revb/orfs/results/sky130hd/cell_scheduler/base/5_1_grt.odb \
       CHANNEL_DIR=build/cell_scheduler_revb/channel_usage

Spares in use by a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix on revision B connects some of its spares, which keep
their names. The fix is described by one connection list, and every script
that finds the spares by name takes it with ``--spare-connections FILE``. A
spare that the list names is in use, and the scripts treat it as an ordinary
cell. Every other spare stays a spare and is held to its ties. Without
the option no spare is in use, and the scripts give the same results as on
revision B.

The list is plain text with ``#`` comment lines and one connected pin a
line, its three fields separated by tabs. It names every pin that the fix
connects, ordinary cells included, such as a chain successor whose ``SCD``
moves to the new register. A pin of a spare in use that the list does not
name stays on its tie net (a spare flop's ``RESET_B`` on ``spare_NNN_hi``,
for example).

========== ==================================================================
Field      Contents
========== ==================================================================
instance   instance name, unescaped (``u_lane[0].u_tree.root_flow[6]$_DFFE_PP_``)
pin        pin of the cell (``SCD``)
net        net name, unescaped (``u_lane[0].u_grant_stage.xoff_q2``)
========== ==================================================================

A list that cannot be read (a row without three fields, an escaped name, a
pin listed twice) fails every script that is given it.

================================== ====================================================
Script                             With the connection list
================================== ====================================================
``scripts/check_spares.py``        holds each listed pin to its net in the DEF and the
                                   netlist, an unlisted pin of a spare in use to its
                                   tie, and the other spares as before. The hand-off
                                   list gains two fields (Integration notes, section
                                   Spare cells).
``scripts/drop_spares.py``         keeps the spares in use, and the tie cell of a
                                   group whose tie net a spare in use still reads
``scripts/check_scan_chains.py``   takes a spare flop in use as a scan flop, to be on
(``--spares``)                     one chain and on ``scan_en``
``scripts/check_floorplan.py``     the same for the chains and the ``scan_en`` tree
(``--geometry``)                   of the DEF
``scripts/check_outline.py``       counts the spares in use as placed cells
(``--spares``)
``scripts/check_clock_trees.py``   counts a spare flop in use among the register clock
                                   pins, which must equal the trees' sinks
``atpg/generate.py``,              a spare in use, and a spare tie cell that holds
``atpg/mbist_program.py write``    one of its pins, is an ordinary cell: its flop a
                                   register on a chain, its faults in the coverage
``atpg/check_faults.py``           draws faults of the listed instances for proof even
                                   under ``--no-proof-under``
================================== ====================================================

``scripts/check_clock_slew.py`` needs no list, because it finds the register
clock pins by walking the clock nets. The tree hook of the flow
(``tools/``) and the spare, scan and clock stages of revision B's own flow
are not run for a metal-only fix and take no list.

From make, ``SPARE_CONNECTIONS`` passes the list to ``signoff-scan``,
``signoff-clocks`` and ``signoff-outline``, and ``REVB_SPARE_CONNECTIONS``
to revision B's patterns, MBIST program and proof draws, together with
``REVB_ATPG_LAYOUT`` and ``REVB_ATPG_DIR`` for the fixed layout. ``make
flow-checks`` runs the scripts on small designs with and without such a list
(``tests/test_check_spares.py`` and ``tests/test_spare_connections.py``).

CI and sign-off
~~~~~~~~~~~~~~~

CI runs revision B through global placement and scan stitching with
``revb-ci-place``, then holds the placed layout to revision B's own
floorplan and scan settings (``revb-floorplan-check``), runs sign-off's
early check on its DEF (``revb-early``) and proves the placed netlist
(``revb-equiv-place``). Routing and sign-off run in ``make signoff``, which
builds revision B beside the ECO databases and signs it off with
``signoff/cell_scheduler_revb.toml``.

Revision B1
-----------

Revision B1 makes the XOFF filter in metal alone on revision B's routed
layout (specification, Revision B1). ``flow/revb1.mk`` runs its stages in
``build/cell_scheduler_revb1/`` at four threads, from revision B's final
database, and every pin that the fix connects is listed once in
``flow/revb1/connections.tsv`` (section Spares in use by a metal-only fix).

Stages
~~~~~~

================= ==============================================================
Target            What it does
================= ==============================================================
``revb1-fix``     ``flow/revb1/fix.tcl`` moves every listed pin to its net on
                  revision B's final database, takes the wiring off the changed
                  nets and lists them in ``fix/changed.txt``
``revb1-route``   ``flow/revb1/route.tcl`` routes the changed nets on met1 to
                  met3, with every other net held as special wiring of the same
                  shapes, and fails on an antenna or routing violation left
``revb1-final``   ``scripts/splice_routes.py`` puts the changed nets' wiring into
                  the patched DEF and holds every other net to revision B's DEF
                  text (``final/splice.rpt``), then the database, the netlist
                  and the merged GDS are written
================= ==============================================================

The fix stage stops on a changed net that has met4 or via3 wiring in
revision B, and on any instance whose master, place or orientation would
change. The routing session starts from the patched DEF, since a session
from the database crashes at this step. Its global routing takes met4 at no
capacity, because it must still reach the SRAMs' met4 pins. The changed nets
keep two spacings from their neighbours, a rule of the session alone that
the DEF does not carry and that gives way at some pins. Antennas are cured by
bridges in metal, and ``check_antennas`` judges them before the splice,
because a diode would be a new cell.

The fix stage first runs ``make revb-frozen-check``, so that the fix is made
on release 1.6's layout. ``REVB1_UNCHECKED_START=1`` skips that check, for a
trial on a revision B layout that differs from it.

Checks
~~~~~~

``make revb1-checks`` runs every check of the fixed layout, each even after
another fails, and takes a miss listed in ``signoff/pending`` under
``cell_scheduler_revb1/checks/STEP`` as listed and not failed.

=========================== ====================================================
Target                      Check
=========================== ====================================================
``revb1-leaf-choice``       each new flop's clock and ``scan_en`` leaves are the
                            nearest pair that revision B's ff timing predicts
                            at 0.1 ns of hold or more, with no met4 or via3
``revb1-leaf-choice-bad``   a copy with a farther clock leaf and one with a
                            met4 ``scan_en`` net, which the choice must refuse
``revb1-overflow-fix``      the fix's own global routing ends without overflow
``revb1-timing``,           revision B's timing, clock tree and clock-pin slew
``revb1-clocks``,           checks on the fixed layout, with the spares in use
``revb1-slew``              counted as registers
``revb1-leaves``            hold, arrival and clock-pin slew at every sink of
                            the re-routed leaves before and after the fix
                            (``final/leaves.tsv``), the new flops' own pins,
                            and no tree's latest register later than in
                            revision B
``revb1-spares``,           the spare check with the connection list, which
``revb1-spares-bad-inputs`` writes the hand-off list with the spares in use
                            marked, and its bad layouts
``revb1-barred``,           no barred cell, and nothing but the chains reading
``revb1-observe-check``     the observe registers
``revb1-equiv``,            the routed netlist proved against the patched RTL,
``revb1-equiv-bad``         and a copy with lane 2's filter undone that must
                            differ
=========================== ====================================================

``make revb1-pictures`` draws the fix's wires over revision B's layout for
the run record (``runs/layout_revb1_1_7.png``): the XOFF nets in yellow and
the re-routed clock, ``scan_en`` and tie nets in cyan. ``openroad`` draws
the layout and the changed nets' wiring in separate sessions over the same
area, and ImageMagick puts them together.

Sign-off
~~~~~~~~

``make revb1-signoff`` runs the stages, synthesis of the patched RTL (the
reference that sign-off compares after a change of function), the checks,
the patterns and the MBIST program, the sign-off command on
``signoff/cell_scheduler_revb1.toml`` and the project's scripts with the
spares in use as ordinary cells. Each runs whatever the others give. The
scripts leave out the congestion step, since the layout's congestion is
revision B's and ``revb1-overflow-fix`` judges the fix's own routing.

``make signoff`` runs revision B1 in the background chain of revision B:
after revision B's sign-off it holds revision B to its checksums and then
runs ``revb1-signoff``, with the log in
``build/cell_scheduler_revb1/signoff.log``, printed at the end with revision
B's. ``make handoff`` builds revision B1's views, patterns, MBIST program
and spare list (Integration notes, section Hand-off views). CI runs revision
B1's testbench and its bad inputs (``revb1-bench`` and ``revb1-bench-bad``)
and the four-state check's bad input on revision B1's RTL
(``revb1-unknowns-bad``, which ``revb1-checks`` runs too), and ``make
flow-checks`` the splice check's own test
(``tests/test_splice_routes.py``).
