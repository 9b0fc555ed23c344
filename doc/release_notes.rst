Release notes
=============

Release 1.0
-----------

Release 1.0 of the cell scheduler is the head of main that carries these
notes. Its RTL, constraints, flow and checks are those of commit ``457d02e``,
and the commits after it change documents and records only. The runs that
the records give were made with the scripts of earlier commits; the changes
since then share repeated code between scripts, and the ECO database and the
reports that were rebuilt with them came out the same. It holds two databases of
the one block:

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

Both configurations passed sign-off with the release bars, and ``make
signoff`` from a clean checkout rebuilt both databases exactly and passed
both sign-offs in 51 minutes (run record Release 1.0). It exits with an
error, because the project's check of global routing overflow fails on the
frozen flow's 2 tracks.

Open items
----------

The README lists what is open at this release, with its best figure and what
limits it.
