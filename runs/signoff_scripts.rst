First run of the sign-off scripts
=================================

The project's sign-off scripts were run one by one on a copy of the 176-flow
final layout after the clock tree closure (its DEF, final netlist and
synthesized netlist), with the arguments that ``make signoff-scripts`` gives
them, and then on their bad inputs. Sign-off's parasitics in the build folder
were older than the layout, so the clock script extracted its own, and the
power script took the clock script's typical corner. Every check passed, and
every bad input failed as it must. The scripts took nine minutes in all.

Results
-------

================ =================================================== ==========
Check            Result                                              Limit
================ =================================================== ==========
scan chains      8 chains of 1,183 to 1,188 flops, every one from    every bit
                 its own ``scan_in``; 256 to 262 bits checked at
                 each ``scan_out``, none wrong; chain 0 starts with
                 3 reference flops and ``scan_lockup_0``
unknown outputs  3,779 edges watched, 112 event words, 34 status     none
                 words and 18 to 23 grants a lane, no output unknown
clock trees      worst insertion 3.105 ns (lane 2, ss), worst skew   3.5 ns,
                 0.236 ns (lane 2, ss); no clock path slew limit is  0.6 ns
                 set, and the worst clock slew is 0.357 ns
outline          core 1733.3 x 2426.2 um, aspect 1.400, starting     1.4, 46%
                 utilization 45.6%
idle power       7.723 mW idle against 60.558 mW in the workload's   15%
                 window, standard cells only: 12.8%
================ =================================================== ==========

Clock trees at the slow corner, in ``func`` (``scan_shift`` gives the same
figures, since one clock drives both ports there):

========= ======= =============== ======== ===================
Tree      Sinks   Insertion (ns)  Skew     Margin to 3.3 ns
========= ======= =============== ======== ===================
core      821     3.006 to 3.084  0.078    +0.216
lane 0    2,166   2.839 to 2.963  0.124    +0.337
lane 1    2,166   2.825 to 3.037  0.212    +0.263
lane 2    2,166   2.869 to 3.105  0.236    +0.195
lane 3    2,166   2.748 to 2.899  0.151    +0.401
reference 4       2.885           0.000    +0.415
========= ======= =============== ======== ===================

On sign-off's own parasitics of the same layout, read in a second run in
``func``, every insertion and skew was within 16 ps of the script's own
extraction (lane 2 reached 3.113 ns). At the typical
corner the latest tree reaches 1.758 ns and at the fast one 1.191 ns.

The power report at ``tt_025C_1v80``::

   run       Sequential   Combinational  Clock       Macro       Total (W)
   workload  3.68391e-02  4.96030e-03    1.87596e-02 2.40498e-02 8.46076e-02
   idle      4.53734e-03  6.21515e-04    2.56318e-03 1.18083e-03 8.90362e-03

Activity reached 99.8% of the pins in both runs. The 0.2% left are antenna
diodes, outputs that nothing reads and tie cells.

Before and after
----------------

The scripts were first brought up on the 192-flow layout from before the
clock tree closure, on a copy whose nets that bore an instance's name were
renamed with a ``_net`` suffix. There the clock script failed, as the closure
record found too:

========================= =================== ===================
Slow corner, ``func``     192 flows, before   176 flows, after
========================= =================== ===================
lane 0 insertion          4.004 ns (fail)     2.963 ns
lane 1 insertion          4.045 ns (fail)     3.037 ns
lane 1 skew               0.562 ns            0.212 ns
worst clock slew          0.661 ns            0.357 ns
idle over workload power  12.3%               12.8%
========================= =================== ===================

Bad inputs
----------

============ ==========================================================
Script       What it reported
============ ==========================================================
scan chains  cut: chain 3 reaches ``scan_out[3]`` from a loop through
             its middle flop, 592 flops are on no chain, 852 of 852
             bits wrong. Crossed: chains 1 and 5 start at each other's
             ``scan_in``, 127 of 256 and 945 of 1,857 bits wrong
unknowns     ``grant_valid`` unknown at 159 edges, first at 6,745.6 ns
clock trees  every tree over 3.5 ns (4.333 to 4.634 ns) and 10,811
             clock pins over the 0.05 ns limit
outline      aspect 1.001 against 1.4, starting utilization 33.8%
idle power   54.675 mW against 60.558 mW, 90.3%
============ ==========================================================

Open
----

The scripts need the final layout, so CI does not run them. The workload's
activity runs 0.64 us (50 cycles) past the end of its window, because the
simulator records to the end of the run. An unknown ``sts_ready`` stalls the
status output without showing at a port, because the RTL's ``if`` takes an
unknown condition as false, so the unknown output check cannot see that
case. Clock slews are not judged while neither mode sets a clock path limit.
