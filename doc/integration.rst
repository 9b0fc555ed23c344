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

Hand-off views
--------------

You build the views that the chip's top level takes of the block with ``make
handoff``. The target reads the final layout and the parasitics of the last
whole sign-off, so you run ``make signoff`` on the layout first; the target
stops if the parasitics are older than the layout. Every view is written to
``build/cell_scheduler/handoff/`` and none is committed.

=================================== ==========================================
File                                Contents
=================================== ==========================================
``cell_scheduler.gds``              the final layout, with the pin shapes of
                                    the top cell copied from datatype 16 to 20
``cell_scheduler.lef``              abstract of the block
``cell_scheduler_CORNER.lib``       timing view of one corner
``cell_scheduler.v``                final netlist
``cell_scheduler_CORNER.spef``      extracted parasitics of one corner
``cell_scheduler.sdc``              constraints of mode ``func``
``cell_scheduler_scan_shift.sdc``   constraints of mode ``scan_shift``
``cell_scheduler.pins``             edge, order, layer and position of every
                                    pin
``checks.rpt``                      summary of the checks below
=================================== ==========================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

The abstract closes li1 to met4 over the whole block and leaves met5 open
except for the supply straps, which are its ``VDD`` and ``VSS`` pins. The GDS
needs the copied pin shapes, because without them the top's wires can stop
short of the block's pins on sky130.

Each timing view is written in a session of its own, with that corner's cell
library, the SRAM's typical view and that corner's parasitics. With several
corners loaded, the fast view would take the slow corner's clock-to-output.
The views read a copy of the ``func`` constraints without
``set_driving_cell``, which the timing model would otherwise count into every
arc. That copy is read as the flow reads it, with ``scan_en`` and
``test_mode`` free, so the scan and test inputs keep their checks against
``clk``. Note that the slack that each session prints is therefore read
without input drivers, so input hold at the fast corner can read a few
picoseconds short of the sign-off figure. Both constraint files source the
sign-off command's helper for the mean clock arrival, which must be available
where you read them.

The pin order file lists one pin a line. Order counts from the west end of the
north and south edges and from the south end of the west and east edges, and
the supply pins are listed as straps over the whole block.

The target fails unless the following hold:

* the LEF's signal pins, the DEF's, the netlist's ports and each Liberty
  view's ports, as OpenSTA reads it, equal the RTL's ports by name and
  direction,
* the LEF has the DEF's size and closes every layer that the block routes on,
* every pin shape of the GDS top cell has a twin on datatype 20,
* every data input of each Liberty view has a setup check, every output a
  clock arc and each clock a minimum period,
* the fastest clock-to-output falls from the slow corner to the fast one,
* the constraint files equal the flow's, and each SPEF names the block.
