Kit update ECO
==============

The kit update after closure bans the 3-input XOR and XNOR cells, the drive-1
cells of the 4-input AOI and OAI families and the smallest clock buffer and
inverter, and raises met1 to met3 capacitance by 10%. ``make eco`` and its
stages (scripts of commit ``8b52a53``) were run on the frozen database, the
final stage of commit ``5555c17`` whose checksums the flow records, and run
``signoff_eco``, ``signoff run signoff/cell_scheduler_eco.toml --record``,
signed the ECO database off on the updated kit: SIGNOFF PASS, 30 checks, in
both modes at all three corners, each corner on the updated extraction rules. The ECO scripts of commit ``6d2c465``, which share the legalization of the
replace and repair stages, rebuild the same DEF and netlist. The scripts were first brought up on a snapshot of the
176-flow layout of commit ``f4d3c4c`` (run ``signoff_176``), whose figures
close this record. Each layout stage took seconds, and ``make eco`` about five
minutes, most of it in extraction and the clock report.

Banned instances
----------------

The count stage found 2,543 banned instances among the frozen database's
38,191 logic instances, none of them on a clock net. The clock trees are built
of ``clkbuf_16``, ``clkinv_16`` and ``clkbuf_8``. The banned clock buffers are
input, rebuffer and hold buffers on data nets, and the banned clock inverters
are inverters of the logic::

   class                                instances  on clock nets
   3-input XOR and XNOR                         0              0
   4-input AOI and OAI, drive 1              2277              0
   smallest clock buffer and inverter         266              0
   total                                     2543              0

============================ ========= ============================ =========
Banned cell                  Instances Banned cell                  Instances
============================ ========= ============================ =========
``a22oi_1``                  1,195     ``a211oi_1``                 62
``o22ai_1``                  576       ``a2bb2oi_1``                39
``clkbuf_1``                 245       ``clkinv_1``                 21
``a31oi_1``                  173       ``o31ai_1``                  15
``o211ai_1``                 127       ``xnor3_*``, ``xor3_*``      0
``o2bb2ai_1``                90
============================ ========= ============================ =========

Timing under the updated rules
------------------------------

On parasitics extracted with the updated rules, the frozen database still met
every target. Setup at the slow corner fell from +1.311 to +1.012 ns, and hold
at the fast corner rose from +0.139 to +0.147 ns::

   eco_timing: func       ss_100C_1v60 setup   1.012 ns  tns    0.000 ns  hold   0.563 ns  slew 0  cap 0  fanout 0  met
   eco_timing: func       ff_n40C_1v95 setup   4.443 ns  tns    0.000 ns  hold   0.147 ns  slew 0  cap 0  fanout 0  met
   eco_timing: scan_shift ff_n40C_1v95 setup   8.879 ns  tns    0.000 ns  hold   0.147 ns  slew 0  cap 0  fanout 0  met

The latest sink (the reference tree, slow corner) moved from 3.015 to
3.051 ns, within the 3.3 ns that the design keeps for this change.

Fix
---

The replace stage gave each AOI, OAI and clock cell the drive 2 of its family
in place, under its own name and with its own lower left corner. The frozen
database holds no 3-input XOR or XNOR, so the split into two 2-input cells
only ran on the snapshot. With every other cell locked, the legalizer moved
1,078 of the wider cells, by at most 8.2 um. The repair stage, with the banned
cells as don't-use and no pin swaps, new logic or cell moves, padded hold to
0.1 ns in both modes and found no slew, load or setup fault. The route stage
rewired the 8,344 nets whose pins had changed or moved. Detailed routing ended
with no violation, and its antenna pass added 99 jumpers, 3 diodes and one
gate with an open output, after which no antenna fault was left.

The gate was ``antload1``, a ``sky130_fd_sc_hd__buf_1`` whose input joined
``net3957`` (from ``rebuffer3957`` to the B1 input of ``_35242_``) and whose
output was left open. The antenna rule limits a net's metal area against the
gate area that it drives, so the buffer's input gate raised the area that
the net could carry on its lower layers. The router's antenna repair chooses
such a gate where the diodes that the net would need would make up a large
part of its load, since one gate input adds less capacitance than several
diodes. It therefore served the repair, and the stage was not changed. The
frozen database holds 66 such gates from the flow's own antenna repair
(``antload*``), which the ECO keeps. The ECO database of release 1.1,
rebuilt with a third repair pass, added no such gate, because its antenna
pass closed every net with jumpers and 2 diodes (section Release 1.1 below).

============================================ =========
Change                                       Instances
============================================ =========
banned, next drive in place                  2,543
added, hold buffers                          41
added, antenna load gate                     1
added, antenna diodes                        2
frozen instances resized by the repair       4
frozen instances reconnected                 35
frozen instances moved or removed            0
changed in all (share of the 35,764 others)  83 (0.23%)
============================================ =========

The base counts the frozen database's antenna diodes (116) with its logic,
and a reconnected instance is one with a pin on a net of another name, mostly
the loads that a hold buffer took over (specification, section Changed
instances).

The check's report of the ECO layout::

   check_eco: 2543 banned instances in the frozen layout, 2543 replaced under their own names, 0 banned instances left
   check_eco: changed: 0 removed, 4 resized, 0 moved, 35 reconnected, 44 added; 83 of 35764 is 0.23% (limit 6.0%)
   check_eco: pins: 132 in the frozen layout, 132 in the ECO layout, 0 differ
   check_eco: PASS

All eight SRAMs kept their origins and orientation (``FIXED``, ``N``), and
all 132 pins their shapes. Sign-off's frozen figures were ``cells_added=42
cells_removed=0 cells_resized=2547 cells_moved=1078 nets_rerouted=8546``,
which bound the share at 3.14% once the 2,543 replaced instances are taken
off (the goal ``eco_changed_pct`` of run ``signoff_eco``). The ECO netlist was proved equal to the RTL with ``scan_en`` held low.

Before and after
----------------

================================ ============== ============== ==============
Figure                           Frozen, kit    Frozen,        ECO, updated
                                 rules          updated rules  rules
================================ ============== ============== ==============
banned instances                 2,543          2,543          0
logic instances                  38,191         38,191         38,233
setup slack, worst (ns)          +1.311         +1.012         +0.672
                                 (func, ss)     (func, ss)     (func, ss)
hold slack, worst (ns)           +0.139         +0.147         +0.163
                                 (ff)           (ff)           (func, ff)
latest clock arrival, ss (ns)    3.015          3.051          3.079
worst skew in a tree, ss (ns)    0.192          0.204          0.211
clock slew at registers, tt (ps) \-             \-             145.9
placed cells                     38,299         \-             38,343
power, workload (mW)             126.0          \-             127.0
static IR drop (%)               0.039          \-             0.039
sign-off run                     signoff_frozen \-             signoff_eco
================================ ============== ============== ==============

The first two columns come from the project's timing (``make eco-count`` and
the same extraction with the kit's rules) and the clock report, and the third
from sign-off, where the project's timing gave +0.663 and +0.162 ns. The ECO
layout passed every item of sign-off's frozen, parasitics, electrical,
corners, slack, clocks, exceptions, constrained and sdc checks, with each
corner on its updated rules.

The ECO took 0.34 ns of setup at the slow corner. The worst path runs from
``sts_ready`` through a decoder inverter with 39 loads and two rebuffers
with 14 and 16, most of them AOI and OAI inputs that now present 4.3 fF each
in place of 2.4 fF. It still keeps 0.27 ns over the 0.4 ns aim, so the
repair, which aims at 0.45 ns, changed nothing on it.

Snapshot
--------

On the 176-flow snapshot the same scripts replaced 2,471 instances (4 of them
``xnor3_1``, split into ``xor2_1`` and ``xnor2_1``) and changed 76 others
(0.21%). Sign-off's frozen and timing groups passed there too.

================================ ============== ============== ==============
Figure                           Frozen, kit    Frozen,        ECO, updated
                                 rules          updated rules  rules
================================ ============== ============== ==============
setup slack, worst (ns)          +0.808         +0.676         +0.634
hold slack, worst (ns)           +0.021         +0.014         +0.164
latest clock arrival, ss (ns)    3.113          3.175          3.184
clock slew at registers, tt (ps) 124.7          \-             136.3
================================ ============== ============== ==============

Release 1.1
-----------

Release 1.1 gave the repair stage a third pass, hold in ``scan_capture``, and
rebuilt the ECO database from the same frozen one (scripts of commit
``e285421``, run ``signoff_eco_1_1``: SIGNOFF PASS, 30 checks, in three
modes). The pass added 12 hold buffers, for the paths between the two clock
pins that the mode's 0.5 ns of pin skew reaches, so the ECO now adds 53 hold
buffers and 2 diodes and changes 96 of the 35,764 other instances (0.27%).
Setup at the slow corner is +0.661 ns, hold at the fast corner +0.163 ns in
every mode, and the clock slew at the registers 146.4 ps at the typical
corner. The run record Scan capture gives the figures. The rest of this
record describes the ECO database of release 1.0.

Unchecked
---------

* The project's own scripts (``make eco-signoff-scripts``: scan shift,
  unknown outputs, clock trees, outline and idle power at ss) ran on the ECO
  database with run ``signoff_eco``'s parasitics; the idle-power figure is in
  the README.
* The clock slew at the registers was 145.9 ps at the typical corner, 4 ps
  inside sign-off's 150 ps bar. The route stage had rerouted 29 clock leaf
  nets on met3 and met4, behind hold buffers at their flops' data inputs. The
  run record Clock slew of the ECO database gives the cause and the fix,
  after which the slew is the frozen trees' under the raised capacitance
  (128.3 ps).
* The repair saw the frozen layout's parasitics, with estimates on the
  changed nets. After routing, setup came out 0.09 ns below the repair's
  estimate, and hold as it estimated.

Release 1.3
-----------

The ECO's scripts ran unchanged on the frozen database of release 1.3, but
for the route stage, which now reroutes only the nets of the changed pins of
a rewired instance and any clock net on met1 to met4 (run record Clock slew
of the ECO database), writes the congestion report of its global routing,
and is followed by the overflow step of the ECO's own scripts. The timing
check and the kit-margin check judge setup at ss against 0.45 ns. Sign-off
run ``signoff_eco_1_3`` (``--record``, then ``--release``) gave SIGNOFF PASS,
31 checks.

The count stage found 2,475 barred instances among 39,325 logic instances,
none on a clock net and no 3-input XOR or XNOR. The replace stage gave each
the drive 2 of its family in place; with every other cell locked, the
legalizer moved 1,149 of them, by at most 16.4 um. The repair added 94 hold
buffers (76 in ``func``, 11 in ``scan_shift`` and 7 in ``scan_capture``) and
resized 29 cells; the route stage touched 8,272 nets, none of them a clock
net, and its antenna pass added 105 jumpers, 1 diode and one load gate.
Detailed routing ended with no violation.

::

   check_eco: 2475 banned instances in the frozen layout, 2475 replaced under their own names, 0 banned instances left
   check_eco: changed: 0 removed, 7 resized, 0 moved, 65 reconnected, 95 added; 167 of 36850 is 0.45% (limit 6.0%)
   check_eco: pins: 132 in the frozen layout, 132 in the ECO layout, 0 differ
   eco_timing: func       ss_100C_1v60 setup   1.233 ns  tns    0.000 ns  hold   0.564 ns  slew 0  cap 0  fanout 0  met
   eco_timing: scan_capture ff_n40C_1v95 setup   8.848 ns  tns    0.000 ns  hold   0.159 ns  slew 0  cap 0  fanout 0  met

Sign-off's goal on the changed share, from its own counts, gave 3.39%. The
ECO's global routing ended with 8 tracks of overflow on 7 gcell edges, at the
corners of the state SRAMs' halos and by the top of the decoder's region,
which ``signoff/pending`` lists (run record Closure: global routing
overflow). The ECO changes the clock-pin slew little: on the updated
parasitics of both, the worst register clock pin goes from 146.2 ps in the
frozen layout to 147.4 ps in the ECO's (``make eco-slew``), on the frozen
tree's leaf net ``clknet_leaf_17_clk_spine_core_2_net`` (26 decoder
registers, 74 fF of wire, from a ``clkbuf_16``).
