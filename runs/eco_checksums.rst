ECO checksums and tie check
===========================

The kit-update ECO database of release 1.3 is now held by checksums of its
own, as the frozen database is, and the ECO's placement check no longer stops
on a frozen cell inside a tie cell's padding (review T2). Both changes keep
the released ECO database as it is.

Checksums
---------

``flow/eco.sha256`` was written by ``make eco-record
ECO_RECORD_COMMIT=e192126`` from ``build/cell_scheduler_eco/final``, the ECO
database that release 1.3 signed off. That database was built by make at
``e192126``, and the ECO's scripts were unchanged from then until the fix
below. ``make eco-frozen-check`` compares the DEF and netlist of the ECO
database with the file. ``make signoff`` runs it right after ``make
eco-route``, and CI runs it right after ``make frozen-check``.

======================= ====================================================================
File                    SHA-256
======================= ====================================================================
``final.def``           ``00e7cc87b74759428b7e1b6cd938a6ad12ec8b9453883dd2214bd82ae9bac3d3``
``final.v``             ``0b00af8815c95dc39cd33bd00980070d15188bd0d00d2696ac45f30faa5463af``
======================= ====================================================================

Tie check
---------

Each ECO stage that places cells sets the ``conb_1`` padding of one site on
either side (``flow/tie_padding.tcl``). The replace and repair stages then
ran ``check_placement`` over the whole block, and so did the route stage
after its diodes and fill, with the padding that its global routing settings
set. The check thus judged the frozen layout's cells by the padding as well
as the ECO's own. On a frozen layout placed with global placement seed 2, the
frozen flow's antenna repair had left ``ANTENNA_7`` (``diode_2``) against the
tie ``u_lane[3].u_param_ram.u_macro_32`` at (803.62, 155.04) um, and the
replace stage stopped::

   [WARNING DPL-0011] Padding check failed (1).
    ANTENNA_7
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Every stage now takes the padding off before ``check_placement`` and then
checks the cells that the ECO placed: the replace stage's new and resized
cells, the repair stage's, and in the route stage every new, resized or moved
instance against the frozen layout and every new diode. A cell that lies in
a ``conb_1``'s row with less than one site between them stops the stage, so
the npc.2 hazard that the padding guards against is still covered for
everything the ECO places. With only the replace and repair stages changed,
the route stage stopped on the same diode, which is why it was changed too.

``make eco-tie-bad-inputs`` takes the replace stage's database, checks its
cells, and then moves one of them about the first tie cell. Abutting the
tie's right or left edge must fail the check, and one site clear on either
side or abutting the tie's corner from the next row must pass it. With the
check's gap test broken (no gap counted, or a one-site gap counted as
abutting), two of the six cases failed each time.

Runs
----

All runs used eight threads. The frozen layouts with another seed were built
by ``make final GLOBAL_PLACEMENT_ARGS="-random_seed N"`` in a separate clone
(74 and 78 s), and the ECO ran on each with ``FROZEN_DIR`` set to its final
stage.

================================ ============== =================================================
Run                              Scripts        Result
================================ ============== =================================================
ECO rebuilt from the frozen      ``e35f07d``    DEF ``00e7cc87``, netlist ``0b00af88``, equal to
database of release 1.3                         ``flow/eco.sha256`` (1 min 18 s)
ECO to the replace stage,        ``a989428``    replace stage stopped, DPL-0033 on ``ANTENNA_7``
seed 2 layout
ECO to the route stage, seed 2,  partial fix    replace and repair passed, route stage stopped,
replace and repair fixed only                   DPL-0033 on ``ANTENNA_7``
ECO to the route stage, seed 2   ``e35f07d``    passed: 2,438 replaced, 57 added and 12 resized
                                                by repair, 0 detailed routing violations
ECO to the route stage, seed 7   ``e35f07d``    passed: 2,398 replaced and one XOR3 split, no
                                                cell beside a tie in the frozen layout
``make eco-tie-bad-inputs``,     ``e35f07d``    6 of 6 cases as expected on each
release 1.3 and seed 2
CI, clean clone with the new     ``1dc905f``    12 steps passed in 5 min 15 s, the ECO step 82 s
step
================================ ============== =================================================

The ECO rebuilt with the fix printed the same stage counts as release 1.3's
(2,475 replaced, 1,149 moved by at most 16.40 um, 8,272 nets touched), and
its tie check found no cell beside a tie at any stage::

   eco: 2475 placed cells checked, none abuts a sky130_fd_sc_hd__conb_1
   eco: 93 placed cells checked, none abuts a sky130_fd_sc_hd__conb_1
   eco: 22 placed cells checked, none abuts a sky130_fd_sc_hd__conb_1
   eco: 8 placed cells checked, none abuts a sky130_fd_sc_hd__conb_1
   eco: 2576 placed cells checked, none abuts a sky130_fd_sc_hd__conb_1
   check_frozen: final.def equals the kit-update ECO database (00e7cc87b7475942)
   check_frozen: final.v equals the kit-update ECO database (0b00af8815c95dc3)
   check_frozen: PASS

The seed 7 layout has no cell beside a tie, so the old check would have
passed it too, and seed 2 is the layout that shows the fault. Seed 2 was the
seed of the overflow trials in the run record Closure: global routing
overflow.

Not run or not checked
----------------------

* The ECO databases of the seed 2 and seed 7 layouts were not timed, checked
  or signed off. The ECO's routing of the seed 2 and seed 7 layouts ended its
  last global routing pass with 5 and 6 tracks of overflow, against 8 on
  release 1.3's.
* Whether ``ANTENNA_7`` beside its tie breaks npc.2 was not checked, since no
  DRC was run on the seed 2 layout. The frozen flow's own stages passed with
  it.
* ``make signoff`` was not run with the new step. ``make eco-frozen-check``
  ran on its own, on the rebuilt ECO database and in CI.
* The ECO stages in ``build/cell_scheduler_eco`` were built with the scripts
  before the fix, so their digests differ from the new scripts, and the next
  ``make eco-route`` in that checkout rebuilds them. The rebuild above gave
  the same DEF and netlist.
