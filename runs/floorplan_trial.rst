Floorplan trial run
===================

The synthesized netlist (30,184 cells, 417,315 um2 of standard cells) was
taken through the floorplan, placement, the clock tree and global routing with
``flow/config.mk`` and the hooks of ``doc/floorplan.rst``. Clock figures are
from ``flow/clock_report.tcl`` at the slow corner (ss, 100 C, 1.60 V) on
placement parasitics, and the drop from ``flow/ir_report.tcl`` at the typical
corner.

Global routing
--------------

The first floorplan had a 135 um west channel, with the decoder strip at 40%
density, and 50 um between the SRAMs. Global routing stopped with congestion
beside lane 1's state SRAM, where the decoder's wires to lanes 0 and 3 climb
past the SRAMs::

   [WARNING GRT-1285] 774 nets must cross the edge of the area from (0.0, 1393.8)
   to (255.3, 1780.2) um, but at these settings the router counts 766 tracks
   across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

Spreading the decoder at 25% widened the west channel to 210 um, which
cleared it. The rest of the overflow sat at the mouth of the channel between
the SRAMs, which was widened to 60 um.

====================== ================= ============================ ==========
West / between (um)    Overflow (tracks) Tightest area                Result
====================== ================= ============================ ==========
135 / 50               10,115            195% at (138, 1532)          failed
210 / 50               347               118% at (731, 1394)          finished
210 / 60               136               119% at (676, 787)           finished
====================== ================= ============================ ==========

After global routing no pin breaks a slew or capacitance limit, the SRAM pins
included (the largest slew at an SRAM pin is 1.16 ns). Before the reference
clock had a spine of its own, ``ref_clk`` drove the wire to the decoder strip
from the port, with a slew of 1.63 ns against 1.5 ns and 0.38 pF against
0.35 pF.

Clock trees
-----------

Insertion delay is the latest arrival at a register or SRAM clock pin of the
tree, from the ``clk`` port.

====== ====================== ====================== ======================
Tree   Three stages, default  Two stages, clusters   Final floorplan (ns)
       tree (ns)              of 40 (ns)
====== ====================== ====================== ======================
core   2.378 to 2.701         2.442 to 2.730         2.827 to 3.069
lane 3 3.075 to 3.361         2.541 to 2.886         2.732 to 2.896
lane 2 3.300 to 3.547         2.784 to 3.087         3.126 to 3.284
lane 1 3.468 to 3.794         3.230 to 3.433         3.535 to 3.850
lane 0 4.005 to 4.358         3.495 to 3.670         3.822 to 3.923
====== ====================== ====================== ======================

The first column put three repeaters in every spine, the last at the loads'
centre, and hung the ungated spine's first wire on the root. The second
stopped the spines 300 um short of the loads, which needs only two repeaters
at most 1 mm apart, put a buffer beside the root for the ungated spine, and
built the trees with clusters of 40 sinks and the strongest clock cells. The
third is the same structure on the final floorplan, whose clock column lies
85 um further east. In the final run the skew within each tree is at most
0.32 ns.

On lane 0's slowest path the root takes 0.35 ns, the gate 0.59 ns, the two
repeaters 0.97 ns and the tree below the spine 1.68 ns in six levels. Wider
clusters (64), narrower ones (20), buffers only, and four quadrant branches
at the spine end were tried, and none shortened it: the branches, built apart,
raised the skew to 0.98 ns.

Power grid
----------

With every SRAM at 5 mW and the cells at the default activity, the design
draws 109 mW. Fed over the met5 straps, the worst drop is 1.48 mV on ``VDD``
and 1.50 mV on ``VSS``, 0.08% of the supply on each. Before the added cells
were joined to the supplies, 374 of them (lock-up latch, scan buffers, spine
buffers) drew no current.

Floorplan check
---------------

``scripts/check_floorplan.py`` on the legalized placement::

   check_floorplan: ok   outline and aspect ratio: core 1741.1 x 2437.1 um, aspect 1.400, starting utilization 45.8%
   check_floorplan: ok   placed utilization: 50.1% of the core, macros included
   check_floorplan: ok   channels and rows round the SRAMs: narrowest 210.2 um west of the state SRAM, 60.3 um between the SRAMs, 43.1 um above the state SRAM, 43.1 um above the parameter SRAM
   check_floorplan: ok   scan chains: 8 chains of 1267 to 1272 flops, 10144 scan flops, 3 reference flops at a chain head, 3 first stages
   check_floorplan: ok   scan_en buffer tree: 10148 SCE pins, largest fanout 32
   check_floorplan: 10 passed, 0 failed

On global placement alone, before legalization, the halo check fails on about
600 cells that lie over the SRAMs.

Open
----

* Lane 0's insertion delay (3.92 ns) is over the 3.5 ns limit, and lanes 1
  and 2 are over the 3.3 ns that the margin leaves. These are placement
  estimates, not extracted values.
* Detailed routing, extraction and the sign-off timing of the trees were not
  run here.
* The placed design has 48,248 cells against the 38,000 planned. Most of the
  difference is the 14,941 buffers and inverters (``rebuffer*``) that
  timing-driven global placement adds.
