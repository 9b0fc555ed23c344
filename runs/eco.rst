Kit update ECO
==============

The kit update after closure bans the 3-input XOR and XNOR cells, the drive-1
cells of the 4-input AOI and OAI families and the smallest clock buffer and
inverter, and raises met1 to met3 capacitance by 10%. ``make eco`` and its
stages (scripts of commit ``cd5c887``, check of ``3167eab``) were run on a
snapshot of the frozen layout, the signed-off 176-flow layout of commit
``f4d3c4c`` (run ``signoff_176``), with ``FROZEN_DIR`` naming the snapshot.
``signoff run signoff/cell_scheduler_eco.toml --only frozen,timing`` then
judged the ECO layout. Each layout stage took seconds, and ``make eco`` about
five minutes, most of it in extraction and the clock report.

Banned instances
----------------

The count stage found 2,471 banned instances among the frozen layout's 38,243
logic instances, none of them on a clock net. The clock trees are built of
``clkbuf_16``, ``clkinv_16`` and ``clkbuf_8``. The banned clock buffers are
input, rebuffer and hold buffers on data nets, and the banned clock inverters
are inverters of the logic::

   class                                instances  on clock nets
   3-input XOR and XNOR                         4              0
   4-input AOI and OAI, drive 1              2255              0
   smallest clock buffer and inverter         212              0
   total                                     2471              0

============================ ========= ============================ =========
Banned cell                  Instances Banned cell                  Instances
============================ ========= ============================ =========
``a22oi_1``                  1,205     ``a211oi_1``                 62
``o22ai_1``                  557       ``a2bb2oi_1``                37
``clkbuf_1``                 194       ``o31ai_1``                  20
``a31oi_1``                  159       ``clkinv_1``                 18
``o211ai_1``                 126       ``xnor3_1``                  4
``o2bb2ai_1``                89
============================ ========= ============================ =========

Timing under the updated rules
------------------------------

On parasitics extracted with the updated rules, the frozen layout still met
every target. Setup at the slow corner fell from +0.808 to +0.676 ns, and the
thin hold path of the reference toggle in ``scan_shift`` at the fast corner
from +0.021 to +0.014 ns::

   eco_timing: func       ss_100C_1v60 setup   0.676 ns  tns    0.000 ns  hold   0.479 ns  slew 0  cap 0  fanout 0  met
   eco_timing: func       ff_n40C_1v95 setup   3.632 ns  tns    0.000 ns  hold   0.125 ns  slew 0  cap 0  fanout 0  met
   eco_timing: scan_shift tt_025C_1v80 setup   6.799 ns  tns    0.000 ns  hold   0.101 ns  slew 0  cap 0  fanout 0  met
   eco_timing: scan_shift ff_n40C_1v95 setup   8.809 ns  tns    0.000 ns  hold   0.014 ns  slew 0  cap 0  fanout 0  met

The latest sink (lane 2, slow corner) moved from 3.113 to 3.175 ns, within the
3.3 ns that the design keeps for this change.

Fix
---

The replace stage gave each AOI, OAI and clock cell the drive 2 of its family
in place, and split each ``xnor3_1`` into an ``xor2_1`` of A and B and, under
the old name, an ``xnor2_1`` of that and C. With every other cell locked, the
legalizer moved 1,095 of the wider cells, by at most 10.5 um. The repair
stage, with the banned cells as don't-use and no pin swaps, new logic or cell
moves, buffered the one net over its slew and load limits and padded hold to
0.1 ns in both modes. The route stage rewired the 8,317 nets whose pins had changed or moved.
Detailed routing ended with no violation, and its antenna pass added 9 diodes
and 69 jumpers, after which no antenna fault was left.

============================================ =========
Change                                       Instances
============================================ =========
banned, next drive in place                  2,467
banned, ``xnor3_1`` to ``xnor2_1``           4
added, ``xor2_1`` of a split XNOR            4
added, hold and repair buffers               63
frozen instances resized by the repair       9
frozen instances moved or removed            0
changed in all (share of the 35,772 others)  76 (0.21%)
============================================ =========

The check's report of the ECO layout::

   check_eco: 2471 banned instances in the frozen layout, 2471 replaced under their own names, 0 banned instances left
   check_eco: changed: 0 removed, 9 resized, 0 moved, 67 added; 76 of 35772 is 0.21% (limit 6.0%)
   check_eco: pins: 132 in the frozen layout, 132 in the ECO layout, 0 differ
   check_eco: PASS

All eight SRAMs kept their origins and orientation (``FIXED``, ``N``), and
all 132 pins their shapes. Sign-off's frozen figures were ``cells_added=67
cells_removed=0 cells_resized=2480 cells_moved=1095 nets_rerouted=8931``,
which bound the share at 3.27% once the 2,471 replaced instances are taken
off. The ECO netlist was proved equal to the RTL with ``scan_en`` held low.

Before and after
----------------

================================ ============== ============== ==============
Figure                           Frozen, kit    Frozen,        ECO, updated
                                 rules          updated rules  rules
================================ ============== ============== ==============
banned instances                 2,471          2,471          0
logic instances                  38,243         38,243         38,310
setup slack, worst (ns)          +0.808         +0.676         +0.634
                                 (func, ss)     (func, ss)     (func, ss)
hold slack, worst (ns)           +0.021         +0.014         +0.164
                                 (scan, ff)     (scan, ff)     (func, ff)
latest clock arrival, ss (ns)    3.113          3.175          3.184
worst skew in a tree, ss (ns)    0.239          0.264          0.271
clock slew at registers, tt (ps) 124.7          \-             136.3
sign-off                         PASS, whole    \-             PASS, frozen
                                 run                           and timing
================================ ============== ============== ==============

The first column is sign-off's from ``signoff_176``, the second the count
stage's, and the third sign-off's from the ECO run, where the project's timing
report gave +0.639 and +0.164 ns. The clock figures of the last two columns
come from the clock report on the updated parasitics. The ECO layout passed
every item of sign-off's frozen, parasitics, electrical, corners, slack,
clocks, exceptions, constrained and sdc checks, with each corner on its
updated rules.

Unchecked
---------

* Only sign-off's frozen and timing groups were run. DRC, LVS, the routing,
  antenna and placement checks, power, drop and the gate-level simulations of
  the ECO layout are left to a whole run.
* The figures are the snapshot's. The closing layout will change the banned
  and base counts, which the sign-off goal takes from its configuration, so
  the ECO must be run again on it, and ``make eco-check`` fails until the
  configuration gives its counts.
* The repair saw the frozen layout's parasitics, with estimates on the changed
  nets. After routing, setup came out 0.06 ns below the repair's estimate, and
  hold as it estimated.
