First sign-off timing
=====================

The 192-flow netlist (30,192 cells, 10,116 registers) was taken through every
layout stage with ``make final``, and sign-off's timing group was run on the
routed layout with the two modes ``func`` and ``scan_shift`` and the scan port
budgets of 8 ns that the sign-off configuration is to receive. The router
finished with no violations, and the layout holds 39,105 logic cells.

Hold into the first scan flop
-----------------------------

The first run missed hold in ``scan_shift``::

  fail hold/scan_shift/ff_n40C_1v95: -0.040603 ns (at least 0), scan_in[7] to
  u_lane[3].u_tree.level1_data[17][8]$_DFFE_PP_/SCD

The flow took ``scan_in`` off hold, so nothing padded the path from the port
to the first flop of a chain. In the flow, ``scan_in`` now keeps its hold
check into the core flops and is taken off hold only into the reference
flops, with which it shares no clock.

Hold into the synchronizer in scan shift
----------------------------------------

The second run moved the miss to the reference toggle::

  fail hold/scan_shift/ff_n40C_1v95: -0.10855 ns (at least 0),
  u_rtc.ref_toggle$_DFF_PP0_/Q to u_rtc.u_toggle_sync.meta$_DFF_PP0_/D

With one scan clock on both clock ports, the toggle's path into the
synchronizer becomes a same-clock path from the short reference tree to the
core tree. The flow never sees it, because in ``func`` it is an asynchronous
crossing. In shift the D pin is not selected, so the scan_shift constraints
take this path off hold.

======================================== =========== =========== ===========
Item                                     First run   Second run  Third run
======================================== =========== =========== ===========
setup slack, worst mode and corner (ns)  +0.850      +0.787      +0.787
hold slack, worst mode and corner (ns)   -0.041      -0.109      +0.044
slack items passed                       43 of 45    43 of 45    45 of 45
======================================== =========== =========== ===========

Still failing
-------------

Three findings belong to the clock and scan scripts and are open:

* 419 of 39,500 loaded nets have no or only partial parasitics, all of them
  nets that share their name with an instance (``clk_root``,
  ``clk_spine_*``, ``ref_clk_root``, ``scan_en_tree_*``, ``scan_lockup_*``).
  The extracted SPEF then names nodes such as ``clk_root:54`` that the timer
  reads as pins of the instance. The slack above therefore lacks the wires of
  those nets. ``make ci-place`` now fails on such names.
* Port registers spread too far from the mean clock arrival: 0.88 ns at the
  slow corner in ``func`` against 0.5 ns (``u_decoder.sts_valid`` at 2.10 ns,
  mean 2.98 ns), and 2.0 ns in ``scan_shift`` against 1.2 ns for
  ``u_ref_reset.stage[0]`` on the reference tree.
* The first run also failed the slew of ``ref_clk_root/A`` (1.503 ns against
  1.5 ns) and seven ``scan_in`` ports without an input buffer. Both passed
  after the reference spine and the stitching changed.

The rest of sign-off (bench, logic, layout, decks, power) was not run on this
layout.
