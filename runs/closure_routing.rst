Closure: global routing overflow
================================

Run ``signoff_176`` (layout of ``f4d3c4c``) passed sign-off, but global
routing handed 250 tracks of overflow on 229 gcell edges to the detailed
router, which cleared them. This record follows the overflow to its cause and
gives the layouts that were tried on the way to the frozen database (flow of
``5555c17``). Every trial is the frozen RTL through the flow's route stage,
at eight threads, with one change to the floorplan or grid scripts; the
trials were built from working copies and are not kept.

Cause
-----

.. image:: congestion_signoff_176.png

The overflow lay in the west channel, along a line at y = 1518 to 1531 um
from x = 13 to 220 um, all of it on vertical edges (met2 187 tracks, met4 60).
That line is the top edge of the decoder's placement region (918 to
1524.56 um), and it is also the height of the port 0 address pins of lane 1's
state SRAM (y = 1518 to 1561 um on its west edge), whose drivers sat in lane
1's part of the west channel just above. The routed nets that cross the line
in the channel were counted from the DEF: 195 run from the decoder to lane 0,
178 join the decoder to lane 1's cells above it, and 76 join lane 1's logic
strip to those cells, against about 450 at the region's bottom edge. The
decoder and the cells that joined its region held 49,200 um2 there, 1.6 times
the floorplan's estimate, which packed the region to 42%.

Fixes
-----

Each change keeps the frozen outline, and each came from the congestion
report of the trial before it.

* The decoder's region spans the west channel of the two middle bands, 24%
  full, and no lane logic is placed in the west channel. The west parts of
  the lane regions had put lane cells between the decoder and the pins.
* The channel between the SRAMs takes no cells (a soft blockage). With cells
  gone from the west channel, the foot of this channel overflowed: 144 of the
  nets that crossed it joined cells that the placer had put in the channel to
  the logic strip below.
* That channel is 70 um wide, not 60. Empty, it still ran at its capacity
  under the read data and side-pin wires of both SRAMs.
* The decoder's region stops 20 um short of the state SRAMs' halos, for the
  wires to their side pins and top edges.
* The met4 straps stand at 54.28 um, twice the met5 pitch. Each strap and its
  via stacks to the rails take vertical tracks, and the drop was 0.04% of the
  3% limit.

Trials
------

Overflow is in tracks, at the first pass and at the last pass, after repair
and power recovery, from which detailed routing starts. The router's log
gives both (``tools/check_route_log.py``).

================================================== ============ ===========
Layout                                             First pass   Last pass
================================================== ============ ===========
``signoff_176``                                    250          245
decoder region 1.4 bands high                      172          132
decoder over the middle bands, lanes 1 and 2 out   25           26
of the west channel
and a soft blockage at the foot of the channel     24           21
between the SRAMs
and over the whole channel                         3            6
and no lane logic in the west channel              7            4
and a 70 um channel                                2            0
and the 20 um lane beside the state SRAMs          78           2
and an 80 um channel in place of 70                20           10
the 70 um layout and scan changes (``9d5450f``)    9            6
as ``9d5450f``, met4 straps at 54.28 um            4            2
as ``9d5450f``, SRAM derates of ``d848bbe``        6            17
as ``d848bbe``, without the 20 um lane             66           8
as ``d848bbe``, met4 straps at 54.28 um            6            1
(``120db14``)
as ``120db14``, a buffer at each ``scan_out`` and   5            2
no SRAM hold derate (``5555c17``, frozen)
================================================== ============ ===========

Eleven more trials varied the same choices (the decoder over the whole west
channel or 25 um shorter at each end, lanes 0 and 3 given back part of the
west channel, a 40 um lane beside the SRAMs, a west channel 20 um wider,
keep-outs below the SRAMs, and the frozen layout without the 20 um lane).
Their last passes ranged from 3 to 43 tracks. Five trials with met2's global
routing reserve cut from 20% to 15% (one also with met4's cut from 10% to 5%)
ended at 3 to 17 tracks; that setting
only lowers the bar and was not kept.

Result
------

.. image:: congestion_frozen.png

The frozen layout's first pass ends with 5 tracks and its last pass with 2
tracks on 2 edges, at (717.6, 262.2) um in lane 3's channel between the SRAMs,
where the vertical wires pass the state SRAM's east side pins. The detailed router leaves no
violation. The fixes took the overflow from 250 tracks, two or three on each
edge along one line, to single tracks on scattered edges, but not to zero.

Note that at this level the last pass moves by up to 20 tracks between
layouts that differ by little (the scan changes alone moved it from 2 to 6,
and the SRAM derates, through synthesis, from 6 to 17). One trial ended at
0; the same geometry with the new constraints ended at 8. The overflow is
therefore not closed. ``make signoff-congestion`` fails on the frozen layout,
and the README lists it as open.

Release 1.3
-----------

The frozen layout of release 1.3 closes the overflow of the last pass, and
the channel between the SRAMs now keeps spare tracks. Usage figures are the
global router's own, read from its gcell grid after the last pass (``make
channel-usage``): for each gcell and layer, the tracks that wires,
blockages and the layer's reserve take, against the tracks that the layer
offers. Over the SRAMs every layer reads full, since the macro blocks it.

Cause
~~~~~

.. image:: usage_frozen_1_2.png
   :width: 500

Release 1.2's layout (vertical layers left, horizontal right; white under
60%, yellow to 90%, orange to 99%, red full, purple over) ran lane 3's
channel full over its whole height: 99% of met2 and 97% of met4 on average,
with 515 of its 580 gcells without a spare met2 track and 462 without a met4
one. About 170 nets crossed the channel's middle. They joined the lane's
logic strip below the SRAMs to some 1,450 cells that the placer had put in
the 40 um channel above the pair, among them the registers of port 1's read
data, and to repair buffers that the legalizer had put into the channel's
own rows under the soft blockage. The rows also carried taps, rails and a
met4 strap with its via stacks, all of which took tracks. The other lanes'
channels ran at 85 to 92% on met2, so each layout put the overflow into
whichever channel came out fullest.

Fixes
~~~~~

* The channel loses its rows between the halos (``flow/macro_place.tcl``
  removes every row piece that overlaps the box), so it holds no cell, rail
  or tap, and its tracks serve the wires that pass the pair. It is 100 um
  wide in place of 70. The outline is unchanged, and the pins stay at
  release 1.2's coordinates, since pin placement reads the released pin file.
* With the channel open, the overflow moved to the decoder's corner by lane
  0, where every wire between the decoder's region and lane 0's logic strip,
  which sat right above the region, turned east at one place. The region is
  moved 150 um down, so that both lane 0's strip above it and lane 3's below
  it leave a stretch of empty channel over which those wires spread.
* Each supply net's met4 straps stand at 108.56 um in place of 54.28, so a
  strap stands every 54.28 um in place of every 27.14. Each strap takes
  vertical tracks, and its via stacks to the rails take horizontal ones; the
  overflowing gcells by lane 0's strip lay in a strap's column. The drop
  stays far inside the limit (integration notes, Supplies).
* The lane beside the state SRAMs, between the decoder's region and their
  halos, widens from 20 to 30 um, for the wires along the SRAMs' west edges.

Trials
~~~~~~

Each trial is the frozen RTL through the route stage at four threads, from a
working copy with the changes named; overflow is in tracks at the first and
last pass. "Seed 2" gives the global placer another random seed and
"density 0.51" raises the placement density by 0.01, the two small changes
used to judge how a layout holds up.

=============================================== ========= ========= ===============
Layout                                          First     Last      Lane 3 channel,
                                                pass      pass      met2 mean
=============================================== ========= ========= ===============
release 1.2 (``5555c17``)                       5         2         99%
rowless channel, 70 um                          14        5         86%
rowless channel, 90 um                          5         3         74%
rowless channel, 100 um                         3         0         89%
and the test-mode hold repair and 1.10 ns       8         7         \-
setup margin of this release
and density 0.51                                2         2         \-
and a soft blockage over lane 0's corner        2         0         \-
and seed 2, seed 3, density 0.51                3, 3, 1   0, 2, 7   \-
lanes kept to their strips below the SRAMs      1,213     1,278     29%
(two variants)                                  to 2,382  to 1,841
decoder region 100 um lower                     4         0         79%
decoder region 150 um lower                     1         0         79%
and seed 2, density 0.51                        0, 4      0, 3      66%, 76%
and met4 straps at 108.56 um                    2         0         77%
and seed 2, density 0.51, density 0.46          1, 1, 14  1, 1, 1   \-
straps at 108.56 um, decoder not lower          1         1         80%
and the 30 um lane beside the state SRAMs       4         0         \-
and seed 2, density 0.51                        0, 0      0, 0      \-
and the rows that cross the channel's edges     1         0         75%
removed too (frozen flow of this release)
and seed 2, density 0.51                        1, 2      1, 2      \-
as the frozen flow, decoder 200 um lower and    1         1         \-
a 40 um lane
as the frozen flow, a soft blockage over the    2, 1, 2   1, 1, 0   \-
decoder region's top 20 um (and seed 2,
density 0.51)
as the frozen flow before the scan_out gates    15, 9     7, 3      \-
were kept, west channel 50 um wider (and seed
2)
=============================================== ========= ========= ===============

Keeping each lane's logic to its strip below the SRAMs emptied the channels
(29 to 50% on met2), which confirmed where their demand came from, but it
packed the decoder's corner by lane 0 beyond repair, so it was not kept.
