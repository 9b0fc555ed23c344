Release notes
=============

Release 1.0
-----------

Release 1.0 of the cell scheduler is commit ``RELEASE_COMMIT``. It holds two
databases of the one block:

============== ================================================ ===================
Database       What it is                                       Sign-off
============== ================================================ ===================
frozen         the closed layout, the final stage of the flow   ``signoff_frozen``
               at commit ``5555c17``, on the kit as installed
ECO            the frozen layout brought onto the late kit      ``signoff_eco``
               update by an ECO, which chip integration takes
============== ================================================ ===================

What you build
--------------

========================== ====================================================
Command                    Result
========================== ====================================================
``make final``             the frozen database from the RTL, in
                           ``build/cell_scheduler/final/``
``make frozen-check``      the rebuilt frozen database against the checksums of
                           its DEF and netlist in ``flow/frozen.sha256``
``make kit-update``        the kit update's barred cells, don't-use list, layer
                           RC and extraction rules, in ``build/kit_update/``
``make eco-route``         the ECO database from the frozen one, in
                           ``build/cell_scheduler_eco/final/``
``make signoff``           both databases, both sign-offs and the project's own
                           scripts on each
``make handoff``           the views for the chip's top level, for both
                           databases
``make ci``                the landing checks that ``.ci/run`` runs
========================== ====================================================

Open items
----------

The README lists what is open at this release, with its best figure and what
limits it.
