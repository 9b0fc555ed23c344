Clock tree closure
==================

The 192-flow netlist was taken through every layout stage with ``make
final``, and sign-off's slack, clocks, electrical and parasitics groups were
run on the routed layout with both modes. Insertion and skew per tree come
from ``flow/clock_report.tcl``, on the placement estimate after the tree step
and on sign-off's extracted parasitics of the routed layout. All figures
include the constraints' 5% late derate.

Failing figures
---------------

On the layout as it stood, lane 0 and lane 1 were over the 3.5 ns limit at
the slow corner, and the reference tree was 1.2 ns ahead of the rest::

   tree        sinks  min (ns)  max (ns)    skew
   core          821     2.915     2.940   0.025
   lane3        2327     2.692     3.025   0.333
   lane2        2327     2.733     3.100   0.367
   lane1        2327     3.563     4.060   0.498
   lane0        2327     3.992     4.107   0.115
   reference       4     1.760     1.764   0.004

Sign-off found the decoder's port registers 0.88 ns ahead of the mean arrival
in ``func`` and the reference flops 2.0 ns ahead in ``scan_shift``, and 419
nets without parasitics, because their names were those of instances.

Diagnosis
---------

On lane 0's latest path the gate (``sdlclkp_4``) drove the first 930 um of
spine itself and took 0.85 ns, and the repeater after it took 0.66 ns on the
slow edge it received. The ``clkbuf_16`` repeaters took 0.4 ns for each
930 um segment, where a ``clkinv_16`` takes about half. Below the spine the
tree builder's depth was not stable: on one placement it built lane 0 with
four to seven levels and 1.3 to 2.1 ns, depending on the run. The decoder's
and the reference's trees are shallow, so they reached their registers early.
The scan nets took the names of their cells (``scan_en_tree_*``,
``scan_lockup_*``), as did the spine nets.

Fix
---

* A ``clkbuf_16`` beside each gate drives the spine, and spine repeaters are
  ``clkinv_16``, with a ``clkbuf_16`` last where the count would be odd.
* The last repeater stands at the loads' centre, or as near as two stages of
  at most 1 mm reach. With the old 300 um reach, lane 3's spine ended at the
  pin and its tree took six to eight levels.
* Each tree is built in a trial with four variants of the settings, and the
  fastest stays. The flow's tree step keeps it, with no skew on purpose. At a
  skew limit of 0.5 ns, repair spent up to 0.46 ns of skew in the trees and
  raised the latest arrival to 3.37 ns.
* Delay cells ahead of each early tree bring its mean arrival within 0.12 ns
  of the latest tree's (two cells on the decoder's tree, three on the
  reference's).
* Every net that the scripts create ends in ``_net``, and each ``scan_in``
  port has a buffer of its own. Without it, sign-off found ``scan_in[2]`` and
  ``scan_in[3]`` with no buffer, on chains whose first flop needed no hold
  buffer.

These did not help and were dropped: trees built by hand with two or three
levels below the spine (3.5 to 4.4 ns on the lanes and up to 1.06 ns of
skew, since each level drove 0.3 to 0.4 pF with slews of 0.4 to 0.6 ns), and
a spine of its own for the west half of each lane (3.65 ns on lane 0, as the
west trees were as deep as before).

Before and after
----------------

Slow corner on the placement estimate after the tree step:

====== ======================= =======================
Tree   Before, min to max (ns) After, min to max (ns)
====== ======================= =======================
core   2.915 to 2.940          2.891 to 2.905
lane 3 2.692 to 3.025          2.713 to 2.796
lane 2 2.733 to 3.100          2.753 to 2.860
lane 1 3.563 to 4.060          2.738 to 2.845
lane 0 3.992 to 4.107          2.755 to 2.848
ref.   1.760 to 1.764          2.848
====== ======================= =======================

On sign-off's extracted parasitics of the routed layout, with the router's
antenna diodes left out of the sinks (one on lane 1's tree read as a sink
0.21 ns before its earliest register):

====== ================ ================ ================
Tree   ss, max (skew)   tt, max (skew)   ff, max (skew)
====== ================ ================ ================
core   3.038 (0.024)    1.747 (0.013)    1.203 (0.013)
lane 3 2.861 (0.124)    1.623 (0.083)    1.107 (0.052)
lane 2 2.981 (0.152)    1.692 (0.093)    1.150 (0.060)
lane 1 3.072 (0.252)    1.738 (0.150)    1.175 (0.095)
lane 0 2.915 (0.122)    1.648 (0.073)    1.127 (0.056)
ref.   2.901 (0.001)    1.645 (0.001)    1.108 (0.001)
====== ================ ================ ================

Sign-off (``--only slack,clocks,electrical,parasitics``) passed all four
groups::

   port_skew/func/ss_100C_1v60/clk pass 0.12611 ns (at most 0.5),
     u_decoder.skid_word[1][0]$_DFFE_PP_/CLK at 2.885, mean 2.759
   port_skew/scan_shift/ss_100C_1v60/scan_clk pass 0.12613 ns (at most 1.2)
   ss_100C_1v60 pass 0 of 39054 loaded nets have no or partial parasitics

================================ ======== ======== ======== ========
Figure (ns)                      func ss  func ff  shift ss shift ff
================================ ======== ======== ======== ========
setup slack                      0.814    3.828    2.614    9.083
hold slack                       0.555    0.124    0.555    0.124
port registers from mean arrival 0.126    0.076    0.126    0.076
================================ ======== ======== ======== ========

Sign-off's setup figure for ``scan_shift`` at ss is the recovery of
``rst_n`` (2.614 ns); the worst setup path there has 16.78 ns. Before, setup
slack was 0.787 ns and hold 0.044 ns, on a layout whose clock and scan nets
lacked their wires.

Open
----

* Lane 1 has 0.25 ns of skew on the extracted layout against 0.11 ns on the
  estimate. Its latest registers are flow update flops at the west end of the
  band, and the cause of the difference was not traced.
* The 10% rise in met1 to met3 capacitance was not simulated. The latest
  arrival, 3.07 ns, leaves 0.23 ns below the 3.3 ns aim.
* The rest of sign-off (bench, logic, layout, decks, power) was not run on
  this layout.
