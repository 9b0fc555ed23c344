Margin under the kit update's RC
================================

The kit update raises the wire capacitance of met1 to met3 by 10% and bars
sixteen cells (Cell scheduler specification, section Kit update). This run
timed the signed-off 176-flow layout, before any ECO, under the updated
extraction rules and under the kit's own rules. The layout is a snapshot of
the one that was built from commit ``f4d3c4c`` and signed off in run
``signoff_176``. The updated rules came from
``make kit-update`` at commit ``78338fc``, and the timing from
``scripts/kit_margin.py`` at commit ``72576a7``. Both sets of parasitics were
extracted with the same script, so each loss comes from the capacitance alone.
The run will be repeated with ``make kit-margin`` on the closing layout.

Cause and fix
-------------

The higher capacitance slows the clock spines and the long data nets at the
slow corner. The worst setup path in ``func`` at ``ss_100C_1v60`` (from
``u_rtc.accumulator[16]`` to ``u_lane[0].u_flow_update.state_din0[28]``) loses
0.135 ns, and the latest clock arrival (lane 2) becomes 0.070 ns later. Both
stay within what the ECO must keep: 0.278 ns above the 0.4 ns setup target and
0.125 ns below the 3.3 ns insertion target. No fix was made. The ECO replaces
the barred cells and repairs timing on top of these figures. The snapshot holds
2,471 instances of the barred cells among 38,243, most of them
``a22oi_1`` (1,205) and ``o22ai_1`` (557). There are also 194 ``clkbuf_1`` and
18 ``clkinv_1``.

Hold improves in ``func``, where the worst hold path starts at the
``xoff[1]`` port. The slower wires delay its data more than they move its
capture clock against the register that the port budget counts from. In
``scan_shift`` at ``ff_n40C_1v95`` the reference toggle into the first flop of
its synchronizer loses 0.009 ns and keeps only 0.014 ns. This margin is thin,
so the ECO must time the path again after any change to the reference tree.

::

   func       ss_100C_1v60  setup slack (ns)                      0.813    0.678  +0.135
   func       ss_100C_1v60  insertion clk lane2 (ns)              3.105    3.175  +0.070
   func       ss_100C_1v60  skew lane2 (ns)                       0.236    0.264  +0.028
   scan_shift ff_n40C_1v95  hold slack (ns)                       0.022    0.014  +0.009
     func ss_100C_1v60 setup slack at least 0.4 ns: 0.678 ns, margin +0.278 ns, met
     func ss_100C_1v60 insertion clk lane2 at most 3.3 ns: 3.175 ns, margin +0.125 ns, met
   kit_margin: DONE, every target met

Before and after
----------------

==================================== ========== ============= ========
Figure                               Kit rules  Updated rules Loss
==================================== ========== ============= ========
setup slack, func, ss (ns)           +0.813     +0.678        0.135
setup slack, scan_shift, ss (ns)     +2.140     +1.896        0.244
setup slack, func, tt (ns)           +3.372     +3.362        0.009
hold slack, func, ss (ns)            +0.446     +0.479        -0.033
hold slack, func, ff (ns)            +0.115     +0.125        -0.010
hold slack, scan_shift, ff (ns)      +0.022     +0.014        0.009
latest clock arrival, ss (ns)        3.105      3.175         0.070
latest clock arrival, ref_clk, ss    2.885      2.913         0.028
worst skew in a tree, ss (ns)        0.236      0.264         0.028
worst clock slew, ss (ns)            0.357      0.377         0.020
latest clock arrival, ff (ns)        1.191      1.212         0.021
net capacitance, ss (pF)             670.8      727.6         +8.5%
net capacitance, ff (pF)             553.4      600.5         +8.5%
==================================== ========== ============= ========

Latest arrival and skew are the worst over the six trees, and clock slew the
worst over every pin of the clock network. A loss is positive where the figure
gets worse. Net capacitance is the sum of the extracted nets' totals, which
rises by less than 10% because li1, met4 and the pins are unchanged. Sign-off
reported +0.808 ns of setup slack in ``func`` at ss, +0.021 ns of hold in
``scan_shift`` at ff and a latest arrival of 3.113 ns on the same layout. Those
figures are within 0.01 ns of the kit-rule column, and the difference comes
from the via resistances that sign-off sets before it extracts.

Unchecked
---------

* No barred cell was replaced, and no layout stage ran with the updated layer
  RC. The ECO must show both.
* The run used the snapshot DEF and called the script directly.
  ``make kit-margin`` was not run through make, because the final layout's
  inputs were being changed at the same time and make would have rebuilt the
  layout.
* Only OpenRCX was run with the updated rules. Sign-off's extraction reads
  the kit's own rules, so a sign-off run shows none of the update.
* Figures on paths through the SRAMs rest on the macro's typical view with
  the 10% derate.
