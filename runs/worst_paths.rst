Worst paths of each mode and corner
===================================

``scripts/worst_paths.py`` lists the five worst setup and the five worst hold
endpoints of each mode at each corner, with the start and end point, the path
group, the logic depth and the delay terms that make up each path. It times
the layout in OpenROAD, one mode and corner a session, on sign-off's
parasitics and with the constraints read as sign-off reads them
(``SIGNOFF_MODE`` set, so that each mode's case analysis applies, and the
clock tree marked as built). The figures below are from ``make worst-paths``
on the frozen layout (flow of commit ``5555c17``) with the parasitics of its
sign-off run ``signoff_frozen``. The first version of this record timed the
layout of ``f4d3c4c`` (run ``signoff_176``), whose setup figure was +0.808 ns
and whose worst hold, +0.021 ns in ``scan_shift`` at the fast corner, is now
+0.142 ns. The six sessions take two and a half minutes.

Release 1.3
-----------

``make worst-paths`` on the frozen database of release 1.3 (flow of commit
``5ab9487``) with the parasitics of its sign-off run ``signoff_frozen_1_3``
gave the worst slack of each mode and corner within 1 ps of sign-off's:

============ ============== ============ ============
Mode         Corner         Setup (ns)   Hold (ns)
============ ============== ============ ============
func         ss_100C_1v60   +1.497       +0.518
func         tt_025C_1v80   +4.003       +0.225
func         ff_n40C_1v95   +4.515       +0.117
scan_shift   ss_100C_1v60   +2.219       +0.518
scan_shift   tt_025C_1v80   +7.047       +0.225
scan_shift   ff_n40C_1v95   +9.041       +0.117
scan_capture ss_100C_1v60   +2.219       +0.518
scan_capture tt_025C_1v80   +7.047       +0.225
scan_capture ff_n40C_1v95   +9.041       +0.117
============ ============== ============ ============

The test modes' hold now equals ``func``'s: the paths between the two clock
trees that the 0.5 ns pin skew of ``scan_capture`` reaches were repaired by
the frozen flow (run record Scan capture). Setup at ss is bound by lane 3's
event register into the decoder's status memory, a path of 16 cells::

   func ss_100C_1v60 setup: worst +1.497 ns
       slack group        depth repeaters   cells   wires    SRAM   clock    port dominated by start point -> end point
      +1.497 clk             16        10   9.418   0.369       -  +0.139       - cell delay   u_lane[3].u_flow_update.event_op[1]$_DFFE_PP_ -> u_decoder
      +1.520 clk             17        10   9.435   0.342       -  +0.140       - cell delay   u_lane[3].u_flow_update.event_op[1]$_DFFE_PP_ -> u_decoder
      +1.523 clk             37        10   9.483   0.561       -  +0.438       - cell delay   u_rtc.accumulator[16]$_DFFE_PP0P_ -> u_lane[2].u_flow_upda
      +1.609 clk             16        10   9.358   0.367       -  +0.131       - cell delay   u_lane[3].u_flow_update.event_op[1]$_DFFE_PP_ -> u_decoder
      +1.627 clk             38         6  10.025   0.079       -  +0.281       - cell delay   u_rtc.accumulator[3]$_DFFE_PP0P_ -> u_rtc.accumulator[32]$

and ``scan_capture``'s worst hold at ff by ``scan_en`` into the reference
toggle, whose clock the pin skew moves, and the ``xoff`` inputs::

   scan_capture ff_n40C_1v95 hold: worst +0.117 ns
       slack group        depth repeaters   cells   wires    SRAM   clock    port dominated by start point -> end point
      +0.117 scan_ref_clk     5         5   0.633   0.059       -  +0.691   0.020 clock skew   scan_en -> u_rtc.ref_toggle$_DFF_PP0_/SCE
      +0.117 scan_clk         2         2   0.110   0.000       -  +0.109   0.128 port budget  xoff[0] -> u_lane[0].u_grant_stage.xoff_q$_DFF_P_/D
      +0.120 scan_clk         0         0   0.236   0.000       -  +0.142       - cell delay   u_lane[1].u_tree.level1_data[6][6]$_DFFE_PP_ -> u_lane[2].
      +0.128 scan_clk         0         0   0.232   0.000       -  +0.127       - cell delay   u_lane[1].u_tree.level3_data[2][18]$_DFFE_PP_ -> u_lane[0]
      +0.132 scan_ref_clk     3         3   0.725   0.012       -  +0.690   0.023 cell delay   scan_in[0] -> u_ref_reset.stage[0]$_DFF_PN0_/SCD

The rest of this record describes release 1.2's frozen layout.

Reading the table
-----------------

Depth counts the cells that the data passes through between the start and the
end point, and repeaters counts the buffers and inverters among them. Cells is
the delay of every cell arc on the data path, the launching register's
clock-to-output arc included, and wires is the delay of every net arc. SRAM
holds the macro's own arcs and its setup or hold time where it ends the path.
Clock is the launch clock's latency less the capture clock's for setup, and
the reverse for hold, so a positive value takes margin from the check. For a
path from an input port the launch latency is that of the register which the
port budget counts from. Port is the external delay of a port, with the
driver's arc at an input. The path is dominated by the largest of these
terms, the clock counting only where it takes margin. A dash in the clock
column marks a path whose bound ignores clock latency.

Each session's worst slack per mode and corner:

============ ============== ============ ============
Mode         Corner         Setup (ns)   Hold (ns)
============ ============== ============ ============
func         ss_100C_1v60   +1.309       +0.553      
func         tt_025C_1v80   +3.978       +0.255      
func         ff_n40C_1v95   +4.467       +0.142      
scan_shift   ss_100C_1v60   +2.285       +0.553      
scan_shift   tt_025C_1v80   +6.980       +0.255      
scan_shift   ff_n40C_1v95   +8.958       +0.142      
============ ============== ============ ============

Excerpt
-------

::

   func ss_100C_1v60 setup: worst +1.309 ns
       slack group        depth repeaters   cells   wires    SRAM   clock    port dominated by start point -> end point
      +1.309 clk             33        13  10.077   0.263       -  +0.353       - cell delay   u_rtc.accumulator[20]$_DFFE_PP0P_ -> u_lane[0].u_flow_update.state_din0[10]$_DFFE_PP_/D
      +1.318 clk             12         5   4.944   0.093       -  +0.186   5.198 port budget  sts_ready -> u_decoder.sts_data[17]$_DFFE_PP0P_/D
      +1.366 clk             12         5   4.951   0.076       -  +0.185   5.198 port budget  sts_ready -> u_decoder.sts_data[31]$_DFFE_PP0P_/D
      +1.371 clk             12         5   4.902   0.093       -  +0.185   5.198 port budget  sts_ready -> u_decoder.sts_data[18]$_DFFE_PP0P_/D
      +1.373 clk             26         4  10.529   0.048       -  +0.283       - cell delay   u_lane[1].u_param_ram.dout1[0]$_DFFE_PP_ -> u_lane[1].u_flow_update.state_din0[31]$_DFFE_PP_/D

   func ss_100C_1v60 hold: worst +0.553 ns
       slack group        depth repeaters   cells   wires    SRAM   clock    port dominated by start point -> end point
      +0.553 clk              2         2   0.375   0.000       -  +0.192   0.209 cell delay   xoff[2] -> u_lane[2].u_grant_stage.xoff_q$_DFF_P_/D
      +0.572 asynchronous     2         1   1.231   0.000       -  +0.289       - cell delay   u_ref_reset.stage[1]$_DFF_PN0_ -> u_rtc.ref_toggle$_DFF_PP0_/RESET_B
      +0.587 clk              1         1   0.470   0.000       -  +0.296   0.307 cell delay   xoff[3] -> u_lane[3].u_grant_stage.xoff_q$_DFF_P_/D

   scan_shift ss_100C_1v60 setup: worst +2.285 ns
       slack group        depth repeaters   cells   wires    SRAM   clock    port dominated by start point -> end point
      +2.285 path delay      35        34  10.418   0.294       -       -   0.061 cell delay   rst_n -> u_lane[0].u_flow_update.eligible[128]$_DFFE_PP0P_/RESET_B

   scan_shift ff_n40C_1v95 hold: worst +0.142 ns
       slack group        depth repeaters   cells   wires    SRAM   clock    port dominated by start point -> end point
      +0.142 scan_clk         1         1   0.129   0.000       -  +0.099   0.124 cell delay   xoff[3] -> u_lane[3].u_grant_stage.xoff_q$_DFF_P_/D
      +0.144 scan_clk         2         2   0.194   0.003       -  +0.099   0.025 cell delay   scan_in[5] -> u_lane[3].u_tree.level1_data[4][9]$_DFFE_PP_/SCD
      +0.153 scan_clk         0         0   0.242   0.001       -  +0.105       - cell delay   u_rtc.ref_toggle$_DFF_PP0_ -> u_rtc.u_toggle_sync.meta$_DFF_PP0_/D

The setup figure
----------------

The +1.309 ns of setup slack in ``func`` at the slow corner is bound by the
path from ``u_rtc.accumulator[20]``, bit 4 of ``now``, to bit 10 of lane 0's
state word (``state_din0[10]``), through the 20-bit subtractions against
``now`` in the flow update. Of its 10.08 ns of cell delay 13 cells are
repeaters, the wires take 0.26 ns, and the launching flop's core tree reaches
it 0.353 ns after lane 0's tree reaches the capturing one. The next endpoints
are the status word's registers behind ``sts_ready``, bound by its 5.1 ns
port budget, and a read of lane 1's parameter SRAM into its state word.

As on the layout of ``f4d3c4c``, the wires are short, so placement alone will
not move this path much. The latency difference between the core tree and
lane 0's tree is the one term that a change of the clock trees can take back.
The logic depth is set by the frozen RTL, so only an ECO can shorten the chain
itself, and the kit update's capacitance costs the setup figure 0.299 ns (run
record Margin under the kit update's RC). No SRAM arc bounds the slow
corner; at the typical and fast corners the read of ``dout1`` into its
register is the worst setup endpoint, with the chosen 2.00 derate on the
macro's delay.

In ``scan_shift`` setup is bound by the raw core reset's spread to lane 0's
eligibility flops, against its 12.8 ns bound. The worst hold of all is now
the ``xoff`` inputs at the fast corner (+0.142 ns in both modes). The
reference toggle into its synchronizer, which held the worst hold figure at
+0.021 ns in ``scan_shift`` before the flow repaired hold in that mode, is
+0.153 ns.

Scan capture
------------

Release 1.1 adds ``scan_capture`` to the report, on the same layout and
parasitics (``make worst-paths`` of commit ``8de1af1``, nine sessions). Its
setup list at every corner is that of ``scan_shift``, the raw core reset's
spread to lane 0's eligibility flops, and so are its hold endpoints from
``xoff[2]``, ``xoff[3]`` and ``scan_in[5]`` on, with the same slack to the
picosecond. This is what the specification says of the kit's scan cells,
whose checks carry no condition on the scan enable: ``scan_shift`` already
times the data paths of capture. What capture adds stands at the head of its
hold lists::

   scan_capture ff_n40C_1v95 hold: worst -0.347 ns
      -0.347 scan_clk      0  0  0.242  0.001  -  +0.605  -      clock skew  u_rtc.ref_toggle -> u_rtc.u_toggle_sync.meta/D
      -0.322 scan_ref_clk  1  1  0.169  0.007  -  +0.682  0.018  clock skew  scan_in[0] -> u_ref_reset.stage[0]/SCD
      +0.099 scan_ref_clk  4  4  0.561  0.085  -  +0.682  0.028  clock skew  scan_en -> u_rtc.ref_toggle/SCE

========================================= ======== ======== ======== ========
Worst hold (ns), frozen layout            ss       tt       ff       group
========================================= ======== ======== ======== ========
``scan_shift``, any endpoint              +0.553   +0.255   +0.142
``scan_capture``, reference toggle        +0.191   -0.171   -0.347   skew
``scan_capture``, ``scan_in[0]``          +0.207   -0.234   -0.322   skew
``scan_capture``, ``scan_en`` at the      \-       \-       +0.099   skew
reference flops
========================================= ======== ======== ======== ========

A dash marks an endpoint that is not among the five worst. The two misses
are the paths between the two clock pins, which the 0.5 ns of
pin skew now reaches. The reference toggle has +0.153 ns and ``scan_in[0]``
+0.178 ns at the fast corner without it. ``scan_en``'s setup is at least
+28.4 ns at the lane clock gates and its hold +0.099 ns at the reference
flops and +0.558 ns at the core ones, at the fast corner. The frozen database
keeps both misses (``signoff/pending``), and the ECO database repairs them
(run record Scan capture).

Unchecked
---------

* A cell's delay includes the effect of the wire load that it drives, so the
  wires column holds only the wires' own resistive delay.
* The clock column leaves out uncertainty and the reconvergence credit.
* The typical and fast corners of ``func`` list the SRAM read paths first,
  which rest on the macro's typical view and its derate, so they are
  estimates.
