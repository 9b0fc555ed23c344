Integration notes
=================

The cell scheduler is hardened as one flat block with eight SRAMs inside it.
You place it as a macro with its own supply straps, connect its pins on the
west, east and south edges, and time it with the budgets below. What the block
does at its ports is in the interface document.

Outline and pins
----------------

The outline is 1.4 times as tall as it is wide and is fixed by the floorplan
generator from the frozen netlist (the floorplan document gives the figures).
Signal pins are on met2 (south edge) and met3 (west and east edges). The
block routes its signals on li1 to met4, so you may route over it on met5
only, away from its supply straps.

============================== ====== ========================================
Pins                           Edge   Placement
============================== ====== ========================================
``evt_*``, ``sts_*``           west   centred on the boundary of lanes 1 and 2
``grant_valid[l]``,            east   beside lane l's band, lane 0 at the north
``grant_flow[8l+7:8l]``,
``xoff[l]``
``clk``                        south  below the boundary of the SRAM columns
                                      and the trees
``ref_clk``, resets, scan      south  west of ``clk``; ``scan_in[i]`` and
                                      ``scan_out[i]`` beside column i of 8
============================== ====== ========================================

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V nominal. Its pins
are the met5 straps, which run east to west across the whole block, over the
SRAMs too. Connect each strap to the chip's grid. The static drop inside the
block, fed over these straps with each SRAM at 5 mW, is given in the run
records; your grid's own drop adds to it, and the two together must stay
within 3% of the supply.

Clocks and resets
-----------------

============= ============ ===================================================
Port          Period       Notes
============= ============ ===================================================
``clk``       12.8 ns      times all ports but the reference, resets and scan
``ref_clk``   51.44 ns     asynchronous to ``clk``; times no port
``rst_n``     \-           asynchronous, active low, at least 4 cycles of
                           ``clk``
``ref_rst_n`` \-           asynchronous, active low, at least 2 cycles of
                           ``ref_clk``
============= ============ ===================================================

The block's clock trees start at its ``clk`` and ``ref_clk`` pins, and its
insertion delay is at most 3.5 ns at the slow corner. Balance the registers
that talk to the block against that insertion: the port budgets below count
from the block's mean clock arrival at its port registers.

In scan shift the chip's test controller drives one 25 MHz clock on both
``clk`` and ``ref_clk``, with ``scan_en`` and ``test_mode`` high.

Port budgets
------------

The budgets are the outside delays that the block's constraints assume, at
the slow corner, with each input driven by ``sky130_fd_sc_hd__buf_4`` and each
output loaded with 10 fF.

=============================== ============= ==========================
Ports                           Direction     Outside delay (ns)
=============================== ============= ==========================
``evt_valid``, ``evt_data``     in            5.8
``evt_ready``                   out           5.8
``sts_valid``, ``sts_data``     out           5.1
``sts_ready``                   in            5.1
``grant_valid``, ``grant_flow`` out           6.4
``xoff``                        in            7.0
``scan_in``, ``scan_out``       in, out       8.0 (``scan_shift``)
=============================== ============= ==========================

Every input goes to a register and every output comes from one, except
``sts_ready``, which selects the load of the status output register. The
constraints of both modes are ``flow/cell_scheduler.sdc`` and
``flow/cell_scheduler_scan_shift.sdc``.
