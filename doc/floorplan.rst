Cell scheduler floorplan
========================

The cell scheduler is laid out flat in a core 1.4 times as tall as it is wide.
The core is cut into four horizontal bands of equal height, one for each lane,
with lane 0 at the north. Each band holds its lane's two SRAMs side by side in
the west part and its tournament tree and grant stage in the east part. The
decoder, the real-time counter and the cell timer sit in a strip along the west
edge, two bands high and 150 um below the two middle bands. The clock enters
on the south edge about 30 um west of the boundary between the SRAM columns
and the trees (see Pins), and climbs to each band on its own spine.

``flow/floorplan.py`` derives every size and position below from the
synthesized netlist and writes them to ``flow/floorplan.mk`` (the outline,
which ``flow/config.mk`` includes) and ``flow/floorplan.tcl`` (the geometry
that the layout hooks read). Both files are generated and committed.

Size
----

The core area is the synthesized standard-cell area plus the area of the eight
SRAMs, divided by the starting utilization of 46%. The cell area is the sum of
the slow Liberty's cell areas over the netlist's instances, and the SRAM size
is read from its LEF.

==================================== ======================
Quantity                             Value
==================================== ======================
Synthesized cells                    29,270
Standard-cell area                   393,914 um2
SRAM area (8 x 479.78 x 397.5 um)    1,525,700 um2
Core area at 46%                     4,173,074 um2
Band height (223 rows of 2.72 um)    606.56 um
Core (width x height)                1733.28 x 2426.24 um
Die (width x height)                 1751.68 x 2442.56 um
==================================== ======================

The height is rounded up to whole rows in each band, and the width follows
from the aspect ratio and is rounded up to whole sites. The generator tries
the band height and the next row up, with a core margin of three to six rows,
and keeps the pair that moves the SRAMs least below their channels (see
below). The core starts on a whole row because the floorplan snaps it there.
The resulting starting utilization is 45.6%.

SRAMs
-----

Every SRAM is placed in orientation R0. Its port 0 data, mask and clock pins
are then on the bottom edge, facing the band's logic strip, and its port 0
address, chip select and write enable on the west edge, facing the channel to
its west. Port 1 has its data, clock and address bit 0 on the top edge, its
chip select and address bits 1 to 3 on the east edge and bits 4 to 7 on the
bottom edge.

=========================== ================ ================
Lane                        State SRAM (um)  Parameter SRAM
=========================== ================ ================
0 (band 1827.84 to 2434.40) 222.64, 1991.04  802.70, 1991.04
1 (band 1221.28 to 1827.84) 222.64, 1389.92  802.70, 1389.92
2 (band 614.72 to 1221.28)  222.64, 783.36   802.70, 783.36
3 (band 8.16 to 614.72)     222.64, 168.64   802.70, 168.64
=========================== ================ ================

Each SRAM has a 10 um halo, in which the rows are cut and placement is
blocked, and rows on its three sides away from the other SRAM of its lane. The
channel between a lane's two SRAMs has no rows from the bottom of the halos to
their top, so it takes no tap, fill, clock or repair cell and no rail, only
the wires that pass the pair.

The channel is 100.28 um wide, from x = 702.42 to 802.70 um, because the
parameter SRAM's origin is rounded up to a whole site. A soft placement
blockage covers it over the SRAMs' height, and ``flow/macro_place.tcl``
removes every row piece that overlaps the box between the two halos
(x = 712.42 to 792.70 um, from 10 um below the SRAMs to 10 um above them). A
piece that only crosses the box's top or bottom edge goes too, so that no row
reaches into the channel at its ends.

==== ====================== ======================
Lane Soft blockage, y (um)  Rows removed, y (um)
==== ====================== ======================
0    1991.04 to 2388.54     1981.04 to 2398.54
1    1389.92 to 1787.42     1379.92 to 1797.42
2    783.36 to 1180.86      773.36 to 1190.86
3    168.64 to 566.14       158.64 to 576.14
==== ====================== ======================

The channels are sized as follows.

======================== ========= ====================================================
Channel                  Least     Reason
======================== ========= ====================================================
Above each SRAM          40 um     port 1 read registers and address drivers
West of the state SRAM   50 um     side pins of port 0, widened for the decoder strip
Between the SRAMs        100 um    side pins of both SRAMs and wires passing the pair
Logic strip below        80 um     port 0 and the flow update
East strip (trees)       200 um    tournament tree and grant stage
======================== ========= ====================================================

The west channel is 213.44 um, because it also holds the decoder strip. The
decoder's area is estimated from its share of the register area (30,665 um2
against 34,500 um2 for the decoder, real-time counter and cell timer when they
are synthesized apart), and is spread at 25% density over one band height,
plus the halo. At 40% density (a 135 um channel) the decoder's wires to lanes
0 and 3 overflowed global routing beside lane 1's state SRAM, and at 50 um
between the SRAMs the channel mouths overflowed (run record "Floorplan trial
run").

Release 1.2 had a 70 um channel between the SRAMs with rows under the soft
blockage. The legalizer filled those rows with repair and tap cells, and
their rails took via stacks from the met4 straps. Lane 3's channel then ran
full on met2 and met4 over its whole height, at 99% and 97% of their tracks
on average. Without rows and at 100 um, the channel's tracks serve the wires
that pass the pair (the side-pin wires of both SRAMs and those between the
lane's logic strip and the cells above the pair), and it keeps spare tracks
(run record "Closure: global routing overflow", section Release 1.3).

An SRAM origin lies on a whole row and a whole site, and so on the
manufacturing grid. Its top edge must lie within 0.5 um of 0.8 um above a
multiple of 6.9 um, because top edges there routed cleanly and edges 2.5 and
3.6 um above the grid did not. The origin is therefore moved down row by row
from the 40 um channel until the top edge meets that rule, which leaves 40.4
to 48.6 um above the SRAMs and logic strips of 150.5 to 158.6 um.

Placement regions
-----------------

Global placement runs with a region for each lane's tree and grant stage (the
band east of the clock column), one for the rest of each lane (the band from
the state SRAM's halo to the clock column) and one for the decoder strip.
Unguided placement put lane 2's tree in band 3 and pulled every unit towards
the decoder.

The decoder's region is two bands high and lies in the west channel, from
x = 19.20 to 182.64 um and from y = 469.72 to 1672.84 um. That is 150 um
below the two middle bands, so the region ends 155 um below lane 0's band and
reaches 145 um into lane 3's. It stops 30 um short of the state SRAMs'
halos, and no lane logic is placed in the west channel.

The decoder and the cells that joined it came to 49,200 um2, 1.6 times the
estimate above. In a region one band high they packed it to 42%, and global
routing overflowed by 250 tracks where the decoder's wires to lanes 0 and 1
left the region's top edge beside lane 1's state SRAM pins, where that lane's
own cells sat. The region was therefore spread over the two middle bands.
There lane 0's logic strip sat right above its top, so every wire between
them turned east at one corner, while lane 3's strip lay far below. Moved
150 um down, the region leaves both strips a stretch of empty channel over
which those wires spread. The 30 um beside the SRAMs carry the wires to the
state SRAMs' side pins and top edges. At 20 um the gcells along that edge
still ran full where the wires to lane 0 pass lane 1's state SRAM (run record
"Closure: global routing overflow", section Release 1.3).

Only registers keep their unit's name in the flat netlist, so each other cell
joins the region of the nearest register that it reaches over nets of at most
24 pins. The regions leave 10 um free along the core edges and between the
bands, and 20 um between each lane's two regions (the clock column, from
x = 1292.48 to 1312.48 um), for port, clock and repair buffers.

======== ===================== ===================== =====================
Lane     y (um)                Lane region, x (um)   Tree region, x (um)
======== ===================== ===================== =====================
0        1832.84 to 2424.40    212.64 to 1292.48     1312.48 to 1732.48
1        1226.28 to 1822.84    212.64 to 1292.48     1312.48 to 1732.48
2        619.72 to 1216.28     212.64 to 1292.48     1312.48 to 1732.48
3        18.16 to 609.72       212.64 to 1292.48     1312.48 to 1732.48
======== ===================== ===================== =====================

The scan stitching step removes the regions after global placement, so that
legalization, the clock tree and repair are free of them.

Pins
----

The chip's top holds the abstract of release 1.2, so every signal pin must
stay where that release placed it, whatever the floorplan inside.
``flow/io_place.tcl`` places each port at the centre and on the layer that
the release's pin order gives (``flow/release_1_2/cell_scheduler.pins``,
described in "Release 1.2 pins and outline"). No pin follows the SRAM
columns, the channels or the lane bands, so moving them moves no pin. The
script stops on a port that the pin order lacks, on a pin of the order
without a port and on a direction that differs.

======================================= ====== ====== ==========
Ports                                   Edge   Layer  Pins
======================================= ====== ====== ==========
``evt_*``, ``sts_*``                    west   met3   68
``grant_valid``, ``grant_flow``,        east   met3   40
``xoff``
``clk``, ``ref_clk``, ``rst_n``,        south  met2   22
``ref_rst_n``, ``scan_en``,
``test_mode``, ``scan_in``,
``scan_out``
======================================= ====== ====== ==========

Side pins are 2.72 um apart and south pins 5.52 um apart. The positions come
from release 1.2's floorplan, which had a 70 um channel between the SRAMs.
Note that ``clk`` therefore stays at x = 1262.47 um, where that floorplan
had the boundary of the SRAM columns and the trees, even where a later
floorplan moves that boundary.

Power grid
----------

Signals are routed on li1 to met4, and met5 carries only supply straps.
``flow/pdn.tcl`` builds the grid on the nets ``VDD`` and ``VSS``, which the
cells' ``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1`` join.

========= ======================================= ========== =========== ==========
Layer     Use                                     Width      Pitch       Offset
========= ======================================= ========== =========== ==========
met1      rails along the rows                    0.48 um    2.72 um     \-
met4      vertical straps, cut round the halos    1.6 um     108.56 um   67.85 um
met5      horizontal straps, over the SRAMs too   1.6 um     27.2 um     13.6 um
========= ======================================= ========== =========== ==========

A pitch is that of one net's straps, and the other net's straps lie halfway
between them, so a met4 strap stands every 54.28 um. Each met4 strap takes
vertical tracks, and its via stacks to the rails take horizontal ones too.
The drop is a small share of the limit, so the met4 pitch is twice that of
release 1.2, and the offset keeps every strap off the west end of lane 0's
logic strip, where the decoder's wires to that lane turn east (run record
"Closure: global routing overflow", section Release 1.3). The straps still
cross the channels between the SRAMs, but there they meet no rail and have
no via stacks.

The met5 straps that cross an SRAM join its met4 ring through vias, and the
met5 straps are the block's supply pins. Sign-off measures the static drop
with every SRAM at 5 mW, and its figures are in the integration notes
(section Supplies). The limit is 3% of the supply.

Clock structure
---------------

``flow/cts_pre.tcl`` builds every clock tree, and ``flow/cts_post.tcl``
balances the trees against each other before timing repair.

The root buffer (``clk_root``) and the four lane clock gates stand beside the
``clk`` pin. Each gate drives only a ``sky130_fd_sc_hd__clkbuf_16`` beside
it, because the gate's own output took 0.85 ns to drive the first 930 um of
spine. The ungated clock gets a ``clkbuf_16`` of its own beside the root,
which stands in for a gate and the buffer after it. From each of these
buffers a spine climbs north above the ``clk`` pin and turns towards the
centre of its loads.

* Spine repeaters are ``clkinv_16`` cells, which drive a millimetre of wire in
  about half the time of a ``clkbuf_16``. Where the count of inverters on a
  spine would be odd, its last repeater is a ``clkbuf_16``.
* Repeaters are at most 1 mm apart, and the last one stands at the loads'
  centre or as close to it as the stages reach.
* Every lane spine has as many stages as the longest lane needs (two), and
  the ungated spine, which reaches the decoder strip, takes three.
* The spine wires get a non-default rule of double width and double spacing
  on met3 and met4, so that the vertical runs route on met4.
* The reference clock has a root beside the ``ref_clk`` pin, a buffer beside
  that and a spine of two stages to its four sinks in the decoder strip (the
  three reference flops and the lock-up latch). The port alone drove that
  1.9 mm wire with a slew of 1.63 ns against a limit of 1.5 ns.

The tree builder then builds a tree below each spine end, with clusters of 40
sinks, at most 600 um between tree cells, ``clkbuf_16``, ``clkinv_16`` and
``clkbuf_8`` cells, and no skew on purpose. Its depth under a lane varied
from four to seven levels between runs on one placement, and its latency from
1.3 to 2.1 ns. The clock tree hook of the layout tool (Tools, Layout)
therefore builds each tree four times in a trial (as set, with 1000 um
between cells, with clusters of 30, and without regard to the data paths),
and the build that reaches its latest register first stays. The flow's own
tree step then keeps these trees, and timing repair leaves their cells
alone. Without the hook, the flow's tree step builds the trees from the
spine ends.

Port budgets count from the mean clock arrival over all registers, so the
trees must also be balanced with each other. After the tree step, every tree
whose mean arrival is more than 0.12 ns before the latest tree's gets delay
cells (``clkdlybuf4s50_1``, ``clkdlybuf4s25_1`` and ``clkbuf_2``) between its
root and its first buffer, until its mean arrival is within 0.12 ns of that
tree's. This brings the decoder's tree, whose port registers must lie within
0.5 ns of the mean, and the reference tree, which shares the scan clock with
the core trees in ``scan_shift``, to the lane trees' insertion.

The insertion delay at a register or SRAM clock pin must be at most 3.5 ns at
the slow corner, which leaves 0.2 ns of margin at 3.3 ns for a later 10% rise
in met1 to met3 wire capacitance, and the skew within each tree at most
0.6 ns. ``flow/clock_report.tcl`` prints the earliest, mean and latest
arrival and the skew of every tree. You run it in the layout shell (Tools,
Layout) on a saved stage, with these variables:

================ =======================================================
Variable         Value
================ =======================================================
``DB_FILE``      the stage's database, such as
                 ``build/cell_scheduler/cts/cts.odb``
``LIB_FILES``    the corner's cell Liberty and the SRAM view in
                 ``build/cell_scheduler/views/``
``SDC_FILE``     ``flow/cell_scheduler.sdc``
``PLATFORM_DIR`` the flow's sky130hd platform, for the placement estimate
``SPEF_FILE``    extracted parasitics, such as sign-off's, in place of
                 the estimate (optional)
================ =======================================================

The values on the routed layout are in the run record "Clock tree closure".

Every net that the clock and scan scripts create ends in ``_net``, because a
net named like an instance makes sign-off's netlist and parasitics read the
net as that instance. The clock tree step fails on any such net.

Scan
----

``flow/scan_replace.tcl`` runs after the floorplan and rebuilds every flop as
its scan twin (``sdfrtp``, ``sdfxtp``, ``sedfxtp`` and so on), with ``SCE`` on
``scan_en`` and ``SCD`` held on the flop's own output. ``flow/scan_stitch.tcl``
runs after global placement and stitches the flops into eight chains.

* The core flops are split by x into eight columns of equal count. Chain i runs
  from ``scan_in[i]`` up the west half of column i and down its east half to
  ``scan_out[i]``, in a snake across bands of 20 um.
* The reference-domain flops (the reference toggle and the reference reset
  synchronizer) head the chain of their own column, and pass into the core
  part through a lock-up latch (``sky130_fd_sc_hd__dlxtn_1``) on the reference
  clock.
* Each synchronizer's first stage is followed on its chain by its second stage,
  so that no chain ends on a first stage and the first stage drives no other
  flop. A first stage is a flop whose data comes from a flop of the other
  clock, or a flop with a reset and a constant input whose only load is one
  flop.
* Each chain starts at a buffer of its own beside the ``scan_in[i]`` pin and
  ends in an AND gate with ``test_mode`` beside its last flop and a buffer of
  its own that drives ``scan_out[i]``, and the constant drivers that the ports
  had are removed. Repair keeps the input buffer, because sign-off wants a
  buffer at every port that switches, and keeps the gate and the output
  buffer, which the chain checks and the pattern generator read.
* ``scan_en`` drives a two-level tree of ``buf_8`` and ``buf_4`` cells with at
  most 32 loads each.

Checking
--------

``scripts/check_floorplan.py`` holds a placed layout (a DEF) and the flow's
settings to this plan: outline, aspect ratio and utilization, SRAM orientation
and grids, channels, rows and halos, signal layers, the chains and the
``scan_en`` tree. A row or a cell that reaches into the channel between a
lane's SRAMs is a fault, however little of it lies there. Every signal pin
must have the edge, order along it, layer and centre that release 1.2's pin
order gives. Run it on a legalized placement, because
global placement alone still leaves cells over the SRAMs:

.. code-block:: sh

   python3 scripts/check_floorplan.py --def build/cell_scheduler/place/place.def \
       --netlist build/cell_scheduler/synth/synth.v

It prints one line for each check and exits 1 if any fails.
``tests/test_floorplan_check.py`` takes the placed DEF as its argument, and
``make floorplan-check`` runs it on ``build/cell_scheduler/place/place.def``.
It expects the check to pass on that layout and to fail on these inputs:

================================== ===========================================
Input                              Rule that must fail
================================== ===========================================
``tests/cases/bad_floorplan.def``  every rule but the outline and utilization
with ``bad_floorplan.mk``
``clk`` moved by one met2 track    pins at their release 1.2 positions
``xoff[1]`` moved by one met3      pins at their release 1.2 positions
track
a row across lane 1's channel      channels and rows round the SRAMs
a buffer moved into lane 2's       channels and rows round the SRAMs
channel
================================== ===========================================

The last four are copies of the placed DEF, written to a temporary folder
beside it (or under ``--build-dir``) and removed afterwards. Each must fail
only the rule it breaks, besides any rule that the layout itself fails.

With ``--geometry flow/revb/floorplan.tcl`` and ``--spares`` (the
floorplan's spare list) the check holds a layout to revision B's SRAM
orientations, wire lane, regions and spare groups (section Revision B below).
``make revb-floorplan-check`` runs it on revision B's placed DEF and on bad
copies that must each fail their own rule: a parameter SRAM in R0, a buffer
and a row in the wire lane, a spare flop stitched onto a chain, a missing
spare group and the rows at the parameter SRAMs' port 0 pins cut.

Changing the floorplan
----------------------

The outline was fixed at RTL freeze, from the netlist of 176 flows per lane
(29,270 cells, 393,914 um2 of standard cells). ``flow/floorplan.py`` plans
from those frozen areas by default, so a later netlist, such as the ECO's,
keeps the outline, the SRAM positions and the pins. The frozen outline is a
core of 1733.28 x 2426.24 um and a die of 1751.68 x 2442.56 um (4.279 mm2),
at 45.6% starting utilization.

After an RTL change that a report, a review or a failing test calls for, run
``python3 flow/floorplan.py --from-netlist`` and commit ``flow/floorplan.mk``
and ``flow/floorplan.tcl`` with the change that caused them. ``--cell-area``
plans a core for a given standard-cell area before any netlist exists.

Revision B
----------

Revision B keeps the frozen outline, pins, power grid and SRAM places, and
changes the floorplan round the parameter SRAMs and beside the state SRAMs.
``flow/revb_floorplan.py`` plans it with the frozen generator's sizes and
writes ``flow/revb/floorplan.tcl``, which the layout hooks read in place of
``flow/floorplan.tcl`` when ``FLOORPLAN_GEOMETRY`` names it. The file is
generated and committed. After a change to the generator, run ``python3
flow/revb_floorplan.py`` and commit the file with the change. The frozen
floorplan is unaffected.

SRAM orientation
~~~~~~~~~~~~~~~~

The state SRAMs stay in R0. The parameter SRAMs are placed at the same
origins mirrored about their vertical axis (MY), which moves their side pins
to the other edge.

====================================== ========== ===========================
Parameter SRAM pins                    Edge in R0 Edge in MY, facing
====================================== ========== ===========================
port 0 address bits 1 to 7, chip       west       east, the tree strip
select, write enable (28 to 171 um
above the origin)
port 1 chip select, address bits 1     east       west, the channel
to 3
port 0 data, mask and clock            bottom     bottom, in mirrored order
port 1 data, clock and address bit 0   top        top, in mirrored order
port 1 address bits 4 to 7             bottom     bottom, in mirrored order
====================================== ========== ===========================

In R0 the parameter SRAM's port 0 side pins lie in the channel between the
lane's SRAMs. Their drivers must stand near them, and rows for those drivers
would have put rows back into the channel that release 1.3 cleared (design
review, finding B3). Mirrored, the channel carries only the port 1 side pins
of both SRAMs, the state SRAM's on its east edge and the parameter SRAM's on
its west edge, and it keeps no rows. ``flow/macro_place.tcl`` prints each
SRAM's orientation in the floorplan log.

Rows at the port 0 pins
~~~~~~~~~~~~~~~~~~~~~~~

The logic at the parameter SRAM's port 0 pins belongs to the lane, so the
lane's placement region takes 120 um of rows east of each parameter SRAM's
halo from the tree strip (x = 1292.48 to 1412.48 um). The rows reach from the
band's bottom to 200 um above the SRAM's origin, 29 um above the highest of
those pins. The 20 um clock column steps east beside them. Beside the rows
the tree region starts at x = 1432.48 um, and above them it spans the whole
strip from x = 1312.48 to 1732.48 um.

==== ============================== ===============================
Lane Rows and narrow tree region,   Full-width tree region, y (um)
     y (um)
==== ============================== ===============================
0    1832.84 to 2191.04             2191.04 to 2424.40
1    1226.28 to 1589.92             1589.92 to 1822.84
2    619.72 to 983.36               983.36 to 1216.28
3    18.16 to 368.64                368.64 to 609.72
==== ============================== ===============================

Every other region is as in the frozen floorplan. The lane regions start at
x = 212.64 um, and the decoder's region covers x = 19.20 to 182.64 um and
y = 469.72 to 1672.84 um.

Wire lane beside the state SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 30 um between the decoder's region and the state SRAMs' halos (x =
182.64 to 212.64 um) carries the wires to the state SRAMs' west-edge pins
and those between the decoder and the lanes. On the first trial of revision
B it still had rows, and the flow legalized 640 repair and buffer cells in it
beside the two middle lanes. Global routing then ended 19 tracks over
capacity at the west end of lane 1's logic strip. ``flow/macro_place.tcl``
therefore cuts every row out of that lane over the core's height and prints
the number of row pieces that it cut. The overflow of both layouts without
those rows is in the run record of release 1.6.

Spare cell sites
~~~~~~~~~~~~~~~~

The generator names one site for each of the 36 spare groups. Along each
logic strip the four sites stand at an even pitch of 269.96 um (x = 347.62,
617.58, 887.54 and 1157.50 um), halfway between the band's bottom and the
SRAMs' halos. Above the SRAMs each site stands over an SRAM's centre (x =
462.53 and 1042.59 um), halfway between the halos and the band's top. The two
tree sites stand at x = 1522.48 um, at a quarter and three quarters of the
height of the tree region's upper part. The decoder's four sites stand on
its centre line (x = 100.92 um), at y = 620.11, 920.89, 1221.67 and
1522.45 um.

==== ============================== ============ ============ ================
Lane Groups                         Logic strip  Above the    Tree strip
                                    y (um)       SRAMs y (um) y (um)
==== ============================== ============ ============ ================
0    ``spare_000`` to ``spare_007`` 1904.44      2416.47      2249.38, 2366.06
1    ``spare_008`` to ``spare_015`` 1300.60      1812.63      1648.15, 1764.61
2    ``spare_016`` to ``spare_023`` 694.04       1206.07      1041.59, 1158.05
3    ``spare_024`` to ``spare_031`` 83.40        595.43       428.91, 549.45
==== ============================== ============ ============ ================

The decoder's groups are ``spare_032`` to ``spare_035``, from south to
north. ``flow/spare_cells.tcl`` starts each group half its width west of its
site, in the nearest row that holds it whole, and moves its cells past the
tap cells already placed. It prints where each group starts, and its list
(``floorplan/spares.tsv`` in the build folder) gives every spare's master,
origin and orientation.
