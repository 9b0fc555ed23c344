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

The figures below come from ``scripts/check_idle_power.py`` at commit
``3dffdbe``, run on a snapshot of the layout built from commit ``f4d3c4c`` with
run ``signoff_176``'s parasitics::

   python3 scripts/check_idle_power.py --netlist SNAPSHOT/final.v \
     --def SNAPSHOT/final.def --spef-dir SNAPSHOT --build-dir BUILD/power

Here SNAPSHOT is the folder that holds the snapshot's netlist, DEF and
parasitics. The run took under three minutes. It will be repeated with ``make
signoff-power`` on the closing layout, and the tables here must then be
replaced by that run's output.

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
ratio from 12.9% (internal and switching power alone) to 13.5%, which leaves
1.5 points below the limit. Dynamic power falls with the 1.60 V supply by
about the same factor in both runs.

Behind the lane clock gates, the idle run spends 0.65 mW in the gated trees
and 1.29 mW in the registers that they clock, together 31% of the idle figure.
The gate cells themselves draw 8 uW. That power comes from the refresh, which
opens each lane's gate once every 16 cell times. The remaining 69% is the
ungated branch (decoder, real-time counter, cell timer and refresh requests)
and its tree.

::

   check_idle_power: standard-cell power (mW, leakage in uW)
   check_idle_power:   corner         run        internal switching   leakage     total    idle
   check_idle_power:   ss_100C_1v60   workload     32.741    13.962    293.44    46.997
   check_idle_power:   ss_100C_1v60   idle          4.157     1.888    290.56     6.336   13.5%  judged
   check_idle_power:   tt_025C_1v80   workload     43.575    16.982      0.20    60.557
   check_idle_power:   tt_025C_1v80   idle          5.431     2.292      0.20     7.723   12.8%  reported
   check_idle_power:   ff_n40C_1v95   workload     50.136    19.061      0.46    69.198
   check_idle_power:   ff_n40C_1v95   idle          6.244     2.562      0.47     8.806   12.7%  reported
   check_idle_power: lane clock gates, the trees below them and the cells that those clock, in the idle run (mW, share of idle standard-cell power)
   check_idle_power:   corner                    gates      trees below    clocked cells
   check_idle_power:   ss_100C_1v60      0.008 ( 0.1%)    0.647 (10.2%)    1.289 (20.4%)
   check_idle_power:   tt_025C_1v80      0.010 ( 0.1%)    0.781 (10.1%)    1.525 (19.7%)
   check_idle_power:   ff_n40C_1v95      0.011 ( 0.1%)    0.887 (10.1%)    1.759 (20.0%)
   check_idle_power:   4 gates, 607 buffers and inverters below them, 8648 cells clocked by those
   check_idle_power: ss_100C_1v60: idle over workload, standard cells: 6.336 / 46.997 mW = 13.5% (judged, at most 15%)
   check_idle_power: PASS

The SRAMs drew 24.050 mW in the workload and 1.181 mW idle at every corner,
because their only view is the typical one. Activity reached 99.8% of the pins
in both runs.

Before and after
----------------

=============================================== ================== ==================
Figure                                          Before (tt judged) After (ss judged)
=============================================== ================== ==================
standard cells, workload window (mW)            60.557             46.997
standard cells, idle (mW)                       7.723              6.336
standard-cell leakage, idle (mW)                0.0002             0.291
idle over workload, standard cells              12.8%              13.5%
the same with the lane clock gates held open    90.3%              89.9%
=============================================== ================== ==================

The last row is the check's bad input (``scan_en`` high in the idle window),
which still fails at the slow corner, as the bad-input test requires.

Against the specification
-------------------------

The specification describes idle power (Cell scheduler specification, section
Clock gate) as every lane empty with the reference running, which is what the
idle testbench holds from 20 us on. It gives no limit, no corner and no
definition of full load. The 15% limit on standard-cell power stands in the
README's targets, which are measured at ss 1.60 V 100 C unless a corner is
named. The check follows those targets, with one difference: the workload's
activity runs from the start of its saturated window to the end of the
simulation, 0.64 us (50 cycles) past the window, so that 0.26% of the full-load
figure lies outside it.

Unchecked
---------

* The simulations run the cells in zero delay, so glitch power is not counted
  at any corner.
* The SRAMs' power rests on their typical view at every corner. It does not
  enter the ratio.
* The figures are the snapshot's. The closing layout has not been measured.
