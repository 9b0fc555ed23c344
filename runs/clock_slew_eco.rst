Clock slew of the ECO database
==============================

Sign-off bounds the slew at the registers' clock pins at the typical corner
to 150 ps. The ECO database of release 1.2 had 146.4 ps there (sign-off's
``clock_slew_ps``), against 123.3 ps for the frozen database on the kit's own
rules (run ``signoff_frozen``). The kit update's capacitance accounts for
about 5 ps of the rise at the registers. The rest came from the ECO's route
stage, which rerouted 29 clock leaf nets on met3 and met4 although none of
their pins had changed. With the route stage corrected, the ECO database made
from release 1.2's frozen database has 128.3 ps, the frozen layout's own
figure under the updated rules.

Measurement
-----------

``make eco-slew`` times the frozen layout and the ECO layout with the same
script (``scripts/clock_slew_compare.py``, which runs
``scripts/clock_slews.tcl`` in the layout shell). Each side reads the kit's
typical Liberty and the flow's SRAM view, its database and its parasitics,
and the ``func`` constraints with the clock tree marked as built, so that the
clocks are propagated. The frozen side takes the count stage's parasitics and
the ECO side the final stage's, both extracted with the updated rules. The
script lists every register clock pin and every pin of the clock nets, which
it walks from ``clk`` and ``ref_clk`` through buffers, inverters and clock
gates, with its net, driver, rise and fall slew and the net's capacitance. It
prints the worst pins, the nets whose worst sink got slower and the DEF
wiring of the first five of them, and writes the joined table to
``ECO_DIR/slew/compare.tsv``. Set ``ECO_SLEW_CORNER`` to compare another
corner.

Sign-off takes the worst rise or fall slew over the clocked register pins
(macro pins aside) at the typical corner. On sign-off's own parasitics of
release 1.2's ECO database, the script gives 146.5 ps at
``u_lane[0].refresh_request$_DFFE_PP0P_/CLK``, where sign-off reported
146.37 ps at the same pin. On the ECO's own extraction it gives 146.0 ps.

Cause
-----

The ten worst pins of release 1.2's ECO database all hang on one leaf net of
the core tree, ``clknet_leaf_21_clk_spine_core_3_net``. The last column is
the ECO database rebuilt with the fix below, and Frozen the frozen layout on
the updated rules. Slews are rise slews in ps at ``tt_025C_1v80``.

============================================= ======================================= ================== ====== ======= =======
Clock pin                                     Net                                     Driver             Frozen ECO 1.2 ECO now
============================================= ======================================= ================== ====== ======= =======
``u_lane[0].refresh_request$_DFFE_PP0P_/CLK`` ``clknet_leaf_21_clk_spine_core_3_net`` leaf ``clkbuf_16`` 117.7  146.0   116.9
``u_rtc.rtc_inc[19]$_DFFE_PP0P_/CLK``         ``clknet_leaf_21_clk_spine_core_3_net`` leaf ``clkbuf_16`` 115.4  145.8   114.6
``u_rtc.rtc_inc[17]$_DFFE_PP0P_/CLK``         ``clknet_leaf_21_clk_spine_core_3_net`` leaf ``clkbuf_16`` 115.4  145.8   114.6
``u_decoder.config_wdata[6]$_DFFE_PP_/CLK``   ``clknet_leaf_21_clk_spine_core_3_net`` leaf ``clkbuf_16`` 115.3  145.8   114.6
``u_rtc.rtc_inc[18]$_DFFE_PP1P_/CLK``         ``clknet_leaf_21_clk_spine_core_3_net`` leaf ``clkbuf_16`` 115.4  145.8   114.6
``u_rtc.rtc_inc[14]$_DFFE_PP0P_/CLK``         ``clknet_leaf_21_clk_spine_core_3_net`` leaf ``clkbuf_16`` 115.4  145.8   114.6
``u_decoder.fifo_flow[3]$_DFFE_PP_/CLK``      ``clknet_leaf_21_clk_spine_core_3_net`` leaf ``clkbuf_16`` 115.3  145.8   114.5
``u_decoder.config_wdata[5]$_DFFE_PP_/CLK``   ``clknet_leaf_21_clk_spine_core_3_net`` leaf ``clkbuf_16`` 115.3  145.8   114.6
``u_decoder.fifo_flow[4]$_DFFE_PP_/CLK``      ``clknet_leaf_21_clk_spine_core_3_net`` leaf ``clkbuf_16`` 115.4  145.8   114.7
``u_decoder.fifo_flow[7]$_DFFE_PP_/CLK``      ``clknet_leaf_21_clk_spine_core_3_net`` leaf ``clkbuf_16`` 115.4  145.8   114.7
============================================= ======================================= ================== ====== ======= =======

The net kept its driver, its 14 sinks and their pin capacitance (26.3 to
28.9 fF in all), and the driver's input slew stayed at 155.9 to 157.4 ps. Only
the wire changed: its capacitance rose from 69.0 to 103.4 fF. The next nets
down the list lost the same way, each with new wiring on met3 and met4:

======================================== ============ ============ ========= =========================== ==================================
Net (sinks)                              Worst sink,  Worst sink,  Wire (fF) Wiring, frozen              Wiring, ECO 1.2
                                         frozen (ps)  ECO 1.2 (ps)
======================================== ============ ============ ========= =========================== ==================================
``clknet_leaf_21_clk_spine_core_3_net``  117.7        146.0        69.0 to   455 um, met1 and met2,      507 um, 481 um on met3 and met4,
(14)                                                               103.4     39 vias                     68 vias
``clknet_leaf_28_clk_spine_core_3_net``  118.5        136.2        62.8 to   378 um, met1 and met2,      399 um, 388 um on met3 and met4,
(15)                                                               84.0      40 vias                     72 vias
``clknet_leaf_16_clk_spine_lane1_2_net`` 80.1         89.4         34.4 to   219 um, 27 um on met3,      240 um, 229 um on met3 and met4,
(14)                                                               44.9      36 vias                     68 vias
``clknet_leaf_5_clk_spine_core_3_net``   120.6        128.0        45.6 to   293 um, 120 um on met3,     300 um, 265 um on met3 and met4,
(23)                                                               55.1      73 vias                     95 vias
``clknet_leaf_29_clk_spine_lane2_2_net`` 105.8        110.2        43.3 to   287 um, met1 and met2,      286 um, 275 um on met3 and met4,
(18)                                                               48.4      44 vias                     82 vias
======================================== ============ ============ ========= =========================== ==================================

The repair's ``func`` pass put the hold buffer ``hold17278`` (``buf_1``) at
the D input of ``u_lane[0].refresh_request$_DFFE_PP0P_``, and ``hold17292``
at the same flop of lane 1, the sink on ``clknet_leaf_28``. The route stage
compared each instance's master, place and pins with the frozen layout's and
rerouted every net of an instance that differed. A flop whose D pin had moved
to a hold buffer's output therefore had its clock net destroyed and routed
again too. That gave 29 rerouted clock nets, each because of a hold buffer at
a D or SCD input. No instance on a clock net was resized, moved or added, and
no diode, antenna gate or hold buffer landed on one.

The new wire is longer than the old one, but not by enough to explain the
capacitance. The route stage held clock nets to met3 and met4, while the
frozen flow routes them on the signal layers. Its leaf nets lie on met1 and
met2 (104 of the 109 mm of leaf wiring), and only the trunk nets on met3 and
met4. A leaf net on met3 and met4 needs a via stack at every sink, and the
five nets above came out with 12 to 35% more capacitance for each micron.
Routed again with the old touching but on met1 to met4, the same 29 nets came
out close to their frozen wiring. ``clknet_leaf_21`` then had 452 um and
70.7 fF, its worst sink 119.3 ps, and the worst register pin was 128.1 ps.

Fix
---

The route stage now reroutes, for an instance that was only rewired, the nets
of its changed pins alone: the old and the new net of each pin whose net
changed. An instance that is new, removed, resized or moved still touches
every net that it was or is on. Its log counts the clock nets among the
touched ones and names each. A clock net that must be rerouted takes the
signal layers, met1 to met4 (``ECO_CLOCK_LAYERS``), as in the frozen flow.
The two changes are commits ``91644fa`` and ``511f450``.

On release 1.2's frozen database (``make eco-route`` and the checks with
``FROZEN_DIR`` on a copy of it), the route stage touched 8,223 nets, none of
them a clock net, where it had touched 8,361::

   route: 8223 nets touched, 0 of them clock nets, wires of 8133 destroyed
   check_eco: changed: 0 removed, 4 resized, 0 moved, 37 reconnected, 59 added; 100 of 35764 is 0.28% (limit 6.0%)
   clock_slew_compare: before: worst register clock pin 128.2 ps at u_decoder.skid_word[1][30]$_DFFE_PP_/CLK
   clock_slew_compare: after: worst register clock pin 128.3 ps at u_decoder.skid_word[1][27]$_DFFE_PP_/CLK

The count, replace and repair stages gave the same changes as release 1.2's
ECO: 2,543 instances replaced in place and 53 hold buffers. The antenna pass
of the new routing added 4 diodes and 2 load gates (``antload8`` and
``antload9``), where release 1.2's added 2 diodes, so 100 instances changed
in place of 96. Every clock net kept the frozen layout's wiring. The worst
pin now sits on ``clknet_leaf_12_clk_spine_core_3_net``, whose slew is the
frozen tree's under the updated rules. The second change (the clock layers)
alters nothing on this database, because no clock net is rerouted, and the
DEF is the same with and without it.

Before and after
----------------

Slew is the worst register clock pin, measured by ``make eco-slew`` at each
corner. Insertion is the latest sink at ``ss_100C_1v60`` and skew the spread
of each tree there, from the clock report of ``make eco-clocks``.
Idle power is the sign-off script's standard-cell figure at
``ss_100C_1v60``, run on each database with the ECO's own parasitics.

===================================== ============== ============ ============
Figure                                Frozen,        ECO 1.2      ECO now
                                      updated rules
===================================== ============== ============ ============
clock-pin slew, tt (ps)               128.2          146.0        128.3
clock-pin slew, ss (ps)               202.7          236.1        203.1
clock-pin slew, ff (ps)               97.3           105.6        97.4
latest sink, ss (ns)                  3.051          3.078        3.051
skew, core tree, ss (ns)              \-             0.059        0.031
skew, lane 0, ss (ns)                 \-             0.113        0.110
skew, lane 1, ss (ns)                 \-             0.135        0.132
skew, lane 2, ss (ns)                 \-             0.157        0.150
skew, lane 3, ss (ns)                 \-             0.211        0.208
skew, reference tree, ss (ns)         \-             0.000        0.000
idle power, ss (mW)                   \-             6.454        6.438
workload power, ss (mW)               \-             48.030       48.005
changed instances (share)             \-             96 (0.27%)   100 (0.28%)
nets touched by the route stage       \-             8,361        8,223
===================================== ============== ============ ============

Sign-off's 146.4 ps for release 1.2 corresponds to the 146.0 ps in the
table. The latest sink of the frozen layout is from the run record Margin
under the kit update's RC. Slack from ``make eco-timing``, in ns:

============ ============== ================ ================ ================
Mode         Corner         ECO 1.2, setup   ECO now, setup   ECO now, hold
                            and hold
============ ============== ================ ================ ================
func         ss_100C_1v60   +0.654, +0.583   +0.655           +0.583
func         tt_025C_1v80   +3.937, +0.276   +3.925           +0.275
func         ff_n40C_1v95   +4.444, +0.162   +4.438           +0.162
scan_shift   ss_100C_1v60   +2.141, +0.617   +2.126           +0.625
scan_shift   tt_025C_1v80   +6.912, +0.309   +6.903           +0.311
scan_shift   ff_n40C_1v95   +8.921, +0.167   +8.916           +0.169
scan_capture ss_100C_1v60   +2.141, +0.617   +2.126           +0.625
scan_capture tt_025C_1v80   +6.912, +0.309   +6.903           +0.311
scan_capture ff_n40C_1v95   +8.921, +0.167   +8.916           +0.169
============ ============== ================ ================ ================

No slew, capacitance or fanout limit was broken in any mode or corner.
``make eco-check`` passed (no barred instance, SRAMs and the 132 pins
unchanged), ``make eco-bad-inputs`` passed (7 passed, 0 failed), the clock
report passed with every tree under 3.3 ns, and detailed routing ended with no
violation. The ECO netlist was proved equal to the RTL, with ``scan_en`` held
low::

   Verdict: EQUIVALENT (exit 0)

Unchecked
---------

* Sign-off's own clocks check was not run on the new database. The ECO
  configuration names the layout files of the ECO build folder, and ``-D``
  sets only ``[vars]``, so it cannot take a trial database. The figures above
  come from the ECO's own extraction, which read 0.5 ps under sign-off's on
  release 1.2.
* The equivalence check ran by hand with the same steps as ``make
  eco-equiv``, but with 4 threads in the job file in place of 8.
* The sign-off scripts other than idle power, the hand-off views and the
  stuck-at patterns were not rerun on the new database. Its netlist differs
  from release 1.2's by the antenna diodes and load gates.
* The overflow check of the ECO's global routing (``tools/check_route_log.py``
  on the route stage's log) fails on the new routing with 16 tracks on 14
  gcell edges, as it fails on release 1.2's with 14 tracks on 12. Detailed
  routing ended with no violation on both.
* Slew at ss and ff is not bounded by sign-off, and is given for comparison
  only. Clock network pins other than register pins are listed in the
  comparison table, but not judged. Several leaf buffer inputs are over
  150 ps in the frozen layout already.
