Worst paths of each mode and corner
===================================

``scripts/worst_paths.py`` lists the five worst setup and the five worst hold
endpoints of each mode at each corner, with the start and end point, the path
group, the logic depth and the delay terms that make up each path. It times
the layout in OpenROAD, one mode and corner a session, on sign-off's
parasitics and with the constraints read as sign-off reads them
(``SIGNOFF_MODE`` set, so that each mode's case analysis applies, and the
clock tree marked as built). The figures below come from the script at commit
``6cab493``, run on a snapshot of the layout built from commit ``f4d3c4c`` with
run ``signoff_176``'s parasitics::

   python3 scripts/worst_paths.py --def SNAPSHOT/final.def --spef-dir SNAPSHOT \
     --build-dir BUILD/worst_paths

Here SNAPSHOT is the folder that holds the snapshot's DEF and parasitics. The
six sessions took two and a half minutes. The run will be repeated with ``make
worst-paths`` on the closing layout, and the excerpt here must then be
replaced by that run's table.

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

Each session's worst slack equals run ``signoff_176``'s to the 0.1 ps of the
report:

============ ============== ============ ============ ============ ============
Mode         Corner         Setup (ns)   Sign-off     Hold (ns)    Sign-off
============ ============== ============ ============ ============ ============
func         ss_100C_1v60   +0.8084      +0.808395    +0.4451      +0.445093
func         tt_025C_1v80   +3.3750      +3.374961    +0.2053      +0.205306
func         ff_n40C_1v95   +3.7374      +3.737413    +0.1138      +0.113788
scan_shift   ss_100C_1v60   +2.1311      +2.131096    +0.3750      +0.374988
scan_shift   tt_025C_1v80   +6.9173      +6.917342    +0.1125      +0.112533
scan_shift   ff_n40C_1v95   +8.8752      +8.875172    +0.0213      +0.021258
============ ============== ============ ============ ============ ============

Excerpt
-------

::

   func ss_100C_1v60 setup: worst +0.808 ns
       slack group        depth repeaters   cells   wires    SRAM   clock    port dominated by start point -> end point
      +0.808 clk             49        19  10.684   0.160       -  +0.358       - cell delay   u_rtc.accumulator[16]$_DFFE_PP0P_ -> u_lane[0].u_flow_update.state_din0[28]$_DFFE_PP_/D
      +0.828 clk             48        19  10.669   0.160       -  +0.357       - cell delay   u_rtc.accumulator[16]$_DFFE_PP0P_ -> u_lane[0].u_flow_update.state_din0[22]$_DFFE_PP_/D
      +0.832 clk             52        22  10.668   0.165       -  +0.358       - cell delay   u_rtc.accumulator[16]$_DFFE_PP0P_ -> u_lane[0].u_flow_update.state_din0[27]$_DFFE_PP_/D
      +0.840 clk             52        22  10.662   0.160       -  +0.357       - cell delay   u_rtc.accumulator[16]$_DFFE_PP0P_ -> u_lane[0].u_flow_update.state_din0[29]$_DFFE_PP_/D
      +0.847 clk             51        21  10.663   0.168       -  +0.352       - cell delay   u_rtc.accumulator[16]$_DFFE_PP0P_ -> u_lane[0].u_flow_update.state_din0[19]$_DFFE_PP_/D

   func ss_100C_1v60 hold: worst +0.445 ns
       slack group        depth repeaters   cells   wires    SRAM   clock    port dominated by start point -> end point
      +0.445 clk              1         1   0.307   0.001       -  +0.271   0.205 cell delay   xoff[1] -> u_lane[1].u_grant_stage.xoff_q$_DFF_P_/D
      +0.470 clk              1         1   0.300   0.002       -  +0.160   0.104 cell delay   xoff[3] -> u_lane[3].u_grant_stage.xoff_q$_DFF_P_/D
      +0.558 clk              1         1   0.468   0.000       -  +0.320   0.305 cell delay   xoff[2] -> u_lane[2].u_grant_stage.xoff_q$_DFF_P_/D
      +0.581 clk              1         1   0.509   0.011       -  +0.288   0.054 cell delay   xoff[0] -> u_lane[0].u_grant_stage.xoff_q$_DFF_P_/D
      +0.581 asynchronous     2         1   1.248   0.000       -  +0.275       - cell delay   u_ref_reset.stage[1]$_DFF_PN0_ -> u_rtc.ref_toggle$_DFF_PP0_/RESET_B

   scan_shift ss_100C_1v60 setup: worst +2.131 ns
       slack group        depth repeaters   cells   wires    SRAM   clock    port dominated by start point -> end point
      +2.131 path delay      48        47  10.563   0.322       -       -   0.109 cell delay   rst_n -> u_lane[0].u_flow_update.eligible[95]$_DFFE_PP0P_/RESET_B

   scan_shift ff_n40C_1v95 hold: worst +0.021 ns
       slack group        depth repeaters   cells   wires    SRAM   clock    port dominated by start point -> end point
      +0.021 scan_clk         0         0   0.200   0.000       -  +0.185       - cell delay   u_rtc.ref_toggle$_DFF_PP0_ -> u_rtc.u_toggle_sync.meta$_DFF_PP0_/D
      +0.114 scan_clk         1         1   0.098   0.001       -  +0.104   0.076 clock skew   xoff[1] -> u_lane[1].u_grant_stage.xoff_q$_DFF_P_/D

The setup figure
----------------

The +0.808 ns of setup slack in ``func`` at the slow corner is bound by the
path from ``u_rtc.accumulator[16]``, the lowest bit of ``now``, to bit 16 of
the timestamp in lane 0's state word (``state_din0[28]``). It runs through the
20-bit subtractions against ``now`` in the flow update, whose upper bits
choose the new timestamp, and then through the event's selection of the word.
Of its 10.68 ns of cell delay, 0.90 ns is the launching flop, 6.84 ns lies in
30 logic cells and 2.95 ns in 19 inverters, most of them added by the timing
repair. The wires take only 0.16 ns. The launching flop hangs on the core tree
at 3.016 ns and the capturing one on lane 0's tree at 2.658 ns, so 0.358 ns of
the period goes to the latency difference. The next four endpoints are other
bits of the same word from the same start point, within 40 ps.

Because the wires are short, placement alone will not move this path much.
The latency difference is the one term that a change of the clock trees can
take back, up to 0.36 ns if the core tree reached its registers as early as
lane 0's tree does. The logic depth is set by the frozen RTL, so only an ECO
can shorten the chain itself. Its three weakest cells (the ``xnor2_1`` that
drives an ``inv_16``, an ``a221oi_2`` and the final ``nand2_1``) take 1.74 ns
between them and are the first to upsize. The kit update's higher met1 to met3
capacitance costs this path 0.135 ns (run record Margin under the kit update's
RC). No SRAM arc appears in any of the 60 listed endpoints, so the SRAM's
typical view and its doubled derate do not bound the setup figure.

At the typical and fast corners the worst ``func`` setup endpoints are the
``scan_out`` ports, whose 8.0 ns budget dominates. In ``scan_shift`` setup is
bound by the raw core reset's spread to lane 0's eligibility flops through 47
buffers and inverters, against its 12.8 ns bound. The worst hold of all is the
reference toggle into its synchronizer in ``scan_shift`` at the fast corner
(+0.021 ns), a direct flop-to-flop path whose capture clock arrives 0.185 ns
after the launch. In ``func`` the ``xoff`` inputs hold the worst hold figures
at every corner.

Unchecked
---------

* A cell's delay includes the effect of the wire load that it drives, so the
  wires column holds only the wires' own resistive delay.
* The clock column leaves out uncertainty and the reconvergence credit.
* The figures are the snapshot's. The closing layout has not been timed.
