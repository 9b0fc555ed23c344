Cell scheduler sign-off scripts
===============================

The sign-off command judges the routed cell scheduler as a whole, but it does
not shift the scan chains, watch the outputs for unknown values, report the
clock trees one by one, compare idle power with full load, count placed cells
against the plan, read global routing's overflow, or hold the pins to the
abstract that the chip's top level holds. The project's
own scripts in ``scripts/`` cover these on the final layout in
``build/cell_scheduler/final/``, and each ends with a line that says PASS or
FAIL and exits with 1 on a failure. A missing input, an empty report or a line
that a script cannot read is a failure.

Running the scripts
-------------------

You run every script, and then the bad input of each, with::

   make signoff-scripts

``make signoff`` runs them too, after the sign-off command.

Each step runs even when an earlier one fails, and the last line counts them.
A step that fails while ``signoff/pending`` holds a row for it, keyed
``cell_scheduler/scripts/STEP`` (``cell_scheduler_eco/scripts/STEP`` for the
ECO database's run, ``make eco-signoff-scripts``), counts as a listed miss,
and the row's reason is printed. A listed step that passes, or a row that
names no step of the run, fails the target, so that the list stays current.
The target then exits with 0 only when every failing step is listed, as
sign-off's own verdict is OPEN and not FAIL when every failed item is.
``make eco`` treats the ECO's checks the same way, with keys
``cell_scheduler_eco/checks/STEP``. A single step is a target of its own (``signoff-scan``, ``signoff-unknowns``,
``signoff-clocks``, ``signoff-outline``, ``signoff-power``,
``signoff-congestion``, ``signoff-pins``, ``signoff-bad-inputs`` and
``signoff-pins-bad-inputs``). Results and logs go to
``build/cell_scheduler/signoff_scripts/``. The whole target takes about ten
minutes.

The clock and power scripts read sign-off's extracted parasitics where they
are newer than the layout, and otherwise extract their own with the kit's RC
rules (max at the slow corner, nominal at the typical one, min at the fast
one). The simulations run through ``tools/simulate``, and the timing and power
sessions in OpenROAD, with four threads each.

========================== ================================================ ======================
Script                     Holds                                            Limit
========================== ================================================ ======================
``check_scan_chains.py``   every chain of the final netlist shifts from     every bit
                           its own ``scan_in`` to its own ``scan_out``
``check_unknown_outputs``  no RTL output is X or Z at any clock edge after  none unknown
                           the core reset, through a burst of traffic
``check_clock_trees.py``   insertion and skew of each tree at every corner  3.5 ns, 0.6 ns
                           and mode, and clock slews
``check_outline.py``       aspect ratio, starting utilization and placed    1.4, 46%,
                           cells                                            38,000 +-5%
``check_idle_power.py``    standard-cell power with every lane empty, over  15% at
                           that of the workload, at the slow corner         ss_100C_1v60
``check_route_log.py``     overflow of global routing's last pass, from     none
(``tools/``)               the router's log
``check_released_pins``    the outline, every signal pin's rectangle,       release 1.2's,
                           layer and order along its edge, and the met5     exactly
                           supply pins and straps
========================== ================================================ ======================

Scan chains
-----------

The script traces each chain backwards from ``scan_out[i]`` through buffers
and inverters and through the AND gate with ``test_mode`` that holds
``scan_out[i]`` low in func, which every chain must have, then from flop to
flop over the scan inputs, until it meets an input port. The chain must start at ``scan_in[i]``, every flop must lie on exactly
one chain and take its scan enable from ``scan_en``, and the reference-domain
flops must head one chain, followed at once by the lock-up latch, which opens
on the reference clock. The testbench ``tests/scan_shift_tb.sv`` then drives
one 25 MHz clock into both clock ports with ``scan_en`` and ``test_mode`` high
and shifts a different pseudo-random sequence into each chain. It holds
``scan_out[i]`` to the bit that entered ``scan_in[i]`` as many cycles earlier
as the trace found flops, for at least 256 bits. The kit's cell models run in
zero delay and in four states, so a flop that never receives a bit stays
unknown and fails the check.

Unknown outputs
---------------

``tests/unknown_outputs_tb.sv`` runs the RTL with the kit's SRAM model in four
states. The RTL is the one that the database's design description names
(``--design``): the frozen design's for the frozen and kit-update ECO
databases, and the patched copy that make builds for the test-point and MBIST
databases and revisions B and B1. ``test_mode`` stays low. Both resets are
asserted from the start, with the data inputs unknown for the first four
cycles. The reference reset is released after eight cycles and the core reset
two cycles later. From then on, the testbench checks every output at each edge
of ``clk`` and at each rising edge of ``ref_clk``, while it writes parameters,
sends arrivals to every lane, reads state, counters and ``RTC_INC``, sends an
unknown opcode, a stray data word and an access out of range, holds back the
status output and raises ``xoff`` on two lanes. A run with too little traffic
(fewer than 60 event words, 10 status words or one grant on each lane) fails.

Note that the RTL's ``if`` statements take an unknown condition as false, so
an unknown ``sts_ready`` stalls the status output without showing at a port.
An unknown ``xoff`` does show at ``grant_valid``.

Clock trees
-----------

``check_clock_trees.py`` runs ``flow/clock_report.tcl``, which groups the
sinks by the spine that they hang from (``core``, ``lane0`` to ``lane3`` and
``reference``), on the extracted layout at each corner in ``func`` and in
``scan_shift``. Insertion is the latest arrival at a register, latch or SRAM
clock pin, with the constraints' late derate. The script also requires the
trees' sinks to add up to every clock pin of the design, and parasitics on
every net that a clock cell drives, and it reports the margin of each tree
against the 3.3 ns that the design keeps for later changes.

The slew at every pin of the clock network is held to a clock path limit
only where the constraints set one (``set_max_transition -clock_path``).
Neither mode sets one now, so the script says so and reports the worst clock
slew without judging it.

Outline
-------

``check_outline.py`` runs the outline test of ``scripts/check_floorplan.py``
on the final layout, with the synthesized netlist's cell and SRAM area. The
die and core of ``flow/floorplan.mk`` must match the layout's, and the core's
aspect ratio and starting utilization must lie within 2% of 1.4 and within two
points of 46%. The placed cells (standard cells other than fill, decap and tap
cells) must lie within 5% of the 38,000 that the requirements plan for.

Idle power
----------

The final netlist runs the bench's workload (``+test=workload``, with the
settings that the database's design description adds to it, such as revision
B1's ``+revision=b1``) twice, once to find its saturated window and once to
record activity from the window's start to the end of the run, which is 0.6 us
past the window. The idle testbench ``tests/idle_power_tb.sv`` configures four
flows on each lane, sends each three arrivals, and leaves every lane empty
from 20 us, with the reference running, for a window of 100 us in which no
grant may appear. The simulator records the activity of nets, which
``scripts/pin_activity.py`` hands to every pin of the net. Both runs are
four-state, and any error of the bench fails the check, ``scan_out`` included.

OpenROAD then reports the power of both runs at each of the three corners,
with that corner's Liberty and extracted parasitics and the same activity.
Standard-cell power is the total less the SRAMs (the report's macro group),
and the script gives its internal, switching and leakage parts. At least 95%
of the pins must have activity. The idle standard-cell power must be at most
15% of the workload's at ``ss_100C_1v60``, where the targets are set. The
typical and fast corners are reported and do not fail the check.

For the idle run the script also reports the share of the lane clock gates
(the gate cells' own power), of the buffers and inverters below them, and of
the cells that those trees clock. Note that leakage at the slow corner is
about 1,400 times that at the typical one. It is a larger part of the idle
figure than of the workload's, so it raises the judged ratio.

Global routing overflow
-----------------------

``tools/check_route_log.py`` reads the overflow of every global routing pass
of the route stage from the router's log, and fails when the last pass, from
which detailed routing starts, ends over capacity, or when a pass gives no
figure. Its bad inputs are in ``tools/test_check_route_log.py``, which ``make
flow-checks`` runs in CI.

Released pins
-------------

``check_released_pins.py`` holds the final DEF of the frozen database, and of
the ECO database in the ECO's run, to release 1.2's pin order and abstract in
``flow/release_1_2/``. The die must have the abstract's size and origin, every
signal pin must have the abstract's rectangle on its layer and its place in
the pin order along its edge, and the ``VDD`` and ``VSS`` pins and their met5
straps in the special wiring must have exactly the abstract's rectangles. Any
difference, a missing file or a line that the script cannot read fails it,
and each difference is printed. ``make pins-frozen`` and ``make pins-eco`` run
it on one database alone.

Bad inputs
----------

``tests/test_signoff_scripts.py`` runs each script on an input that it must
fail, and passes only if the script exits with 1 and reports the fault.

============ ==================================================================
Script       Bad input
============ ==================================================================
scan chains  two copies of the final netlist, made by the test: chain 3's
             middle flop takes its scan input from its own output and
             ``scan_out[2]``'s gate takes ``scan_en`` in place of
             ``test_mode``, and a flop of chain 1 and one of chain 5 swap
             their scan inputs
unknowns     ``+x_input=xoff`` leaves ``xoff`` unknown after the reset; and
             ``make revb1-unknowns-bad`` (``tests/test_revb1_unknowns.py``)
             gives the check the design description of a copy of revision
             B1's RTL whose ``xoff_q2`` is never loaded
clock trees  ``tests/cases/bad_clocks.sdc``, with a late cell derate of 1.6
             and a clock path slew limit of 0.05 ns, at the slow corner
outline      ``tests/cases/bad_outline.mk``, a square core a third larger than
             the cells need, and a plan of 50,000 placed cells
idle power   ``scan_en`` held high in the idle window, which opens every lane
             clock gate
pins         copies of the final DEF, made by ``tests/test_released_pins.py``:
             ``clk`` one met2 track east, ``scan_en`` and ``test_mode``
             swapped, ``sts_data[0]`` on met2, a die 0.46 um wider, a ``VDD``
             strap missing from the wiring or from the pin, a ``VSS`` strap one
             met5 track north, an unreadable pin shape, an unreadable line of
             the pin order and a missing DEF, with the DEF as built, which must
             pass
============ ==================================================================
