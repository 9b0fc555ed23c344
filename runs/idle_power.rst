Idle power at every corner
==========================

The requirements set the block's targets at ss 1.60 V 100 C, but the idle
power check judged its ratio at the typical corner only. The check now
analyses the same two simulated runs (the workload's saturated window and
100 us of idle lanes) at all three corners. It judges the ratio at
``ss_100C_1v60`` and reports ``tt_025C_1v80`` and ``ff_n40C_1v95`` beside it.
Each figure is split into internal, switching and leakage power, and the idle
figure also gives the share of the four lane clock gates, of the buffers and
inverters below them and of the cells that those trees clock.

The check first ran on a snapshot of the layout of ``f4d3c4c`` with run
``signoff_176``'s parasitics (13.5% at ss, 12.8% at tt). The figures below are
from ``make signoff-power`` on the frozen layout (flow of commit ``5555c17``)
with the parasitics of its sign-off run ``signoff_frozen``. Both runs are
four-state simulations of the routed netlist, and every error of the bench
fails them; with ``scan_out`` now gated by ``test_mode`` the bench's check of
``scan_out``, which the first version of the check set aside, passes too.

Cause and fix
-------------

The check read the typical Liberty only, so neither the lower supply nor the
leakage of the slow corner entered the ratio. The power session now runs once
for each corner with that corner's Liberty and parasitics, and only the slow
corner can fail the check. The activity files, the 15% limit and the standard
cells' definition (the total less the report's macro group) are unchanged.

At the slow corner the standard cells leak 0.29 mW, about 1,400 times as much
as at the typical corner. The leakage hardly changes between the two runs, so
it is 4.6% of the idle figure but only 0.6% of the workload's. It raises the
ratio from 12.9% (internal and switching power alone) to 13.4%, which leaves
1.6 points below the limit. Dynamic power falls with the 1.60 V supply by
about the same factor in both runs.

Behind the lane clock gates, the idle run spends 0.65 mW in the gated trees
and 1.29 mW in the registers that they clock, together 30% of the idle figure.
The gate cells themselves draw 8 uW. That power comes from the refresh, which
opens each lane's gate once every 16 cell times. The remaining 69% is the
ungated branch (decoder, real-time counter, cell timer and refresh requests)
and its tree.

::

   check_idle_power: standard-cell power (mW, leakage in uW)
   check_idle_power:   corner         run        internal switching   leakage     total    idle
   check_idle_power:   ss_100C_1v60   workload     32.585    14.341    293.36    47.220 
   check_idle_power:   ss_100C_1v60   idle          4.162     1.888    290.74     6.341   13.4%  judged
   check_idle_power:   tt_025C_1v80   workload     43.370    17.550      0.20    60.920 
   check_idle_power:   tt_025C_1v80   idle          5.437     2.307      0.20     7.743   12.7%  reported
   check_idle_power:   ff_n40C_1v95   workload     49.923    19.778      0.46    69.701 
   check_idle_power:   ff_n40C_1v95   idle          6.252     2.590      0.47     8.843   12.7%  reported
   check_idle_power: lane clock gates, the trees below them and the cells that those clock, in the idle run (mW, share of idle standard-cell power)
   check_idle_power:   corner                    gates      trees below    clocked cells
   check_idle_power:   ss_100C_1v60      0.008 ( 0.1%)    0.647 (10.2%)    1.290 (20.3%)
   check_idle_power:   tt_025C_1v80      0.010 ( 0.1%)    0.784 (10.1%)    1.525 (19.7%)
   check_idle_power:   ff_n40C_1v95      0.011 ( 0.1%)    0.895 (10.1%)    1.759 (19.9%)
   check_idle_power:   4 gates, 489 buffers and inverters below them, 8648 cells clocked by those
   check_idle_power: ss_100C_1v60: idle over workload, standard cells: 6.341 / 47.220 mW = 13.4% (judged, at most 15%)
   check_idle_power: PASS

The SRAMs drew 24.050 mW in the workload and 1.181 mW idle at every corner,
because their only view is the typical one. Activity reached 99.8% of the pins
in both runs.

Before and after
----------------

=============================================== ============ ============ ============
Figure                                          f4d3c4c, tt  f4d3c4c, ss  frozen, ss
=============================================== ============ ============ ============
standard cells, workload window (mW)            60.557       46.997       47.220
standard cells, idle (mW)                       7.723        6.336        6.341
standard-cell leakage, idle (mW)                0.0002       0.291        0.291
idle over workload, standard cells              12.8%        13.5%        13.4%
the same with the lane clock gates held open    90.3%        89.9%        \-
=============================================== ============ ============ ============

The last row is the check's bad input (``scan_en`` high in the idle window),
which still fails at the slow corner, as the bad-input test requires.

Against the specification
-------------------------

The specification (section Clock gate) describes idle power as every lane
empty with the reference running, which is what the idle testbench holds from
20 us on, and sets the limit: the standard cells' idle power at most 15% of
their power under the bench's saturated workload at ``ss_100C_1v60``. The
check follows it, with one difference: the workload's
activity runs from the start of its saturated window to the end of the
simulation, 0.64 us (50 cycles) past the window, so that 0.26% of the full-load
figure lies outside it.

Unchecked
---------

* The simulations run the cells in zero delay, so glitch power is not counted
  at any corner.
* The SRAMs' power rests on their typical view at every corner. It does not
  enter the ratio.
* The bad input's figure (gates held open) was read on the snapshot; the
  frozen layout's bad-input run is part of ``make signoff-scripts``.
