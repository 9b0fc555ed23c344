First whole sign-off
====================

The 192-flow layout of the first timing run (files as of commit ``d2740c2``,
routed with no router violations) was copied aside and given to ``signoff
run`` whole, in both modes at all three corners. It took 31 minutes, most of
it in DRC (27 minutes) and LVS (14 minutes).

Result
------

Twenty checks passed: lock, design, size, bench, coverage, mutants,
placement, grid, antenna, macros, routing, corners, slack, electrical,
exceptions, constrained, sdc, goals, drc and lvs. The layout has 39,306 placed
cells, 557,232 um2 of cell area and 50.1% utilization, with setup slack
+0.787 ns and hold slack +0.044 ns over both modes and all corners.

The failures have two causes.

Net names equal to instance names
  The clock and scan scripts named the nets they create after their driving
  instances (``clk_root``, ``clk_spine_core_0`` and 417 more). The netlist
  reader refuses the written netlist::

    ERROR: Cannot add cell `\clk_root' because a signal with the same name
    was already created

  so rtl, structure, crossings, equiv, power, ir and gatesim (on the final
  netlist) could not run, and parasitics failed on the same 419 nets. The fix
  is to give every created net a name of its own, in the scripts that make
  them.

Port registers away from the mean clock arrival
  ::

    fail port_skew/func/ss_100C_1v60/clk: 0.8838 ns (at most 0.5),
      u_decoder.sts_valid$_DFFE_PP0P_/CLK at 2.098, mean 2.982;
      109 of 154 port registers over
    fail port_skew/scan_shift/ss_100C_1v60/scan_clk: 1.9982 ns (at most 1.2),
      u_ref_reset.stage[0]$_DFF_PN0_/CLK at 0.9832, mean 2.981

  The decoder's ungated branch reaches its registers 0.9 ns before lane 0's
  tree, and in scan shift the reference tree is 2 ns shorter than the core
  trees. The trees must be balanced with each other, not only within
  themselves, and the reference tree delayed to the core's insertion.

The record check failed too, since ``runs/signoff.csv`` has no row yet; it is
written with ``--record`` once the layout passes.

Not judged in this run: power and static IR drop (blocked by the netlist
names), the project's own scripts, and the SRAM pins' timing beyond the
typical view (figures that touch the SRAMs are estimates).
