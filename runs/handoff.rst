Hand-off views of the frozen and ECO databases
==============================================

``make handoff`` (scripts of commit ``8d415d5``) built and checked the views
of both databases. The frozen database is the final stage of commit
``5555c17``, whose checksums ``flow/frozen.sha256`` records, with the
parasitics of its whole sign-off (``signoff run signoff/cell_scheduler.toml``,
SIGNOFF PASS). The ECO database is ``make eco-route``'s on that frozen
database (run record Kit update ECO), with the parasitics of its own sign-off
(``signoff/cell_scheduler_eco.toml``, SIGNOFF PASS), which are extracted with
the updated rules. Both sign-offs gave a static drop of 0.708 mV (0.039%) on
``VSS`` and 0.639 mV on ``VDD``. Each database took about four minutes from an empty folder, most of it
in the two power simulations and the six worst-path sessions, and a second
``make handoff`` on built folders took 22 seconds, all of it in the checks::

   handoff: frozen database
   check_handoff: PASS
   handoff: eco database
   check_handoff: PASS
   2 passed, 0 failed

Cause and fix
-------------

The target built the frozen database's views only, and its rules depended on
the flow's final GDS, so a changed flow input could start the flow from
``make handoff``. The parasitics were taken as the layout's when they were
newer than its DEF. While this work was done, the final folder was rebuilt
while a sign-off ran on it, and sign-off's parasitics were then newer than
the DEF but of the layout before: 2,441 of their nets were not in the DEF, and
2,583 of the DEF's nets were not in them. The timing views were written with
``scan_en`` and ``test_mode`` free, as the flow reads the constraints.

The views of each database are now built by the same rules from variables
that name its folder, its sign-off's parasitics, the rules that sign-off must
have used and the simulations that its power report may take. Every view
depends on a file of checksums of the database's ``final.odb``, ``final.def``,
``final.v`` and ``final.gds``, which is rewritten only when they change, so no
stage of the flow is ever asked for. The check now compares the parasitics'
nets with the DEF's routed nets, reads the rules from sign-off's extraction
script, and compares the database's files with the checksums at the end. The
timing views hold the test controls low, as the integration notes explain,
and two reports were added, ``timing.rpt`` from the worst-path script and
``power.rpt`` from the idle-power script's own simulation and analysis
functions.

The ECO database's checks (``checks.rpt``)::

   DEF: 130 signal pins, 38580 routed nets, signals on li1, met1, met2, met3, met4
   LEF: 130 signal pins and VDD, VSS, 1751.68 by 2442.56 um, closed on li1, met1, met2, met3, met4
   GDS: top cell cell_scheduler, 308 of 308 pin shapes also on datatype 20
   Liberty ss_100C_1v60: 48 inputs with setup, 38 with hold, 70 outputs clocked, 2 held and 8 tied ports without arcs, fastest clock to output 3.768 ns
   Liberty ss_100C_1v60: clk insertion 2.525 to 2.822 ns, rising, at a sharp edge
   Liberty ss_100C_1v60: ref_clk insertion 2.799 to 2.799 ns, rising, at a sharp edge
   SPEF ss_100C_1v60: 38580 nets, the DEF's routed nets exactly, extracted with /work/main/build/kit_update/rules/rules.openrcx.sky130A.max.calibre
   timing: worst hold +0.163 ns (func, ff_n40C_1v95)
   timing: worst setup +0.672 ns (func, ss_100C_1v60)
   power ss_100C_1v60: workload 72.077 mW (48.027 in cells), idle 7.634 mW (6.453 in cells, 13.4%)
   power tt_025C_1v80: workload 85.934 mW (61.885 in cells), idle 9.054 mW (7.873 in cells, 12.7%)
   PASS

The frozen database's are the same in form, with 38,539 routed nets and each
SPEF extracted with the kit's own rules. Its ``func`` figures in
``timing.rpt`` equal sign-off's slack items to the picosecond (setup +1.309 ns
at ss, hold +0.142 ns at ff). The worst ``scan_shift`` setup in both reports
is the one-period bound on ``rst_n`` (+2.285 ns frozen, +2.136 ns ECO), a
path-delay group that sign-off's setup items do not show.

The ECO database's ``power.rpt``, on its own simulations::

   corner         run        internal switching   leakage     cells     SRAMs     total idle/workload
   ss_100C_1v60   workload     32.624    15.106    296.56    48.027    24.050    72.077
   ss_100C_1v60   idle          4.164     1.995    293.44     6.453     1.181     7.634         13.4%
   tt_025C_1v80   workload     43.431    18.454      0.20    61.885    24.050    85.934
   tt_025C_1v80   idle          5.440     2.433      0.21     7.873     1.181     9.054         12.7%

Power is in mW and leakage in uW. The frozen database's report simulated too,
because the idle-power check's runs in its build folder were older than the
netlist.

Before and after
----------------

The views of the two databases:

====================================== ======================= =======================
Figure                                 frozen (``5555c17``)    ECO
====================================== ======================= =======================
routed nets, with parasitics           38,539                  38,580
extraction rules                       kit's                   updated
setup, worst (func, ss)                +1.309 ns               +0.672 ns
hold, worst (func, ff)                 +0.142 ns               +0.163 ns
fastest clock to output, ss / ff       3.687 / 1.378 ns        3.768 / 1.405 ns
``clk`` insertion, ss                  2.487 to 2.745 ns       2.525 to 2.822 ns
``clk`` insertion, ff                  0.947 to 1.091 ns       0.963 to 1.119 ns
``ref_clk`` insertion, ss / ff         2.765 / 1.096 ns        2.799 / 1.110 ns
standard cells, workload, ss           47.220 mW               48.027 mW
idle over workload, ss                 13.4%                   13.4%
====================================== ======================= =======================

The typical view of the ECO database, written with the test controls free as
before and as now:

====================================== ======================= =======================
Arc                                    free                    held low
====================================== ======================= =======================
``scan_en``                            setup checks            none
``test_mode``                          setup and hold checks   none
``scan_out``                           from ``clk`` and        none
                                       ``test_mode``
``scan_in`` hold checks                8                       0
release of ``rst_n``, setup            4.393 ns                0.221 ns
``evt_valid`` setup / hold             -0.419 / 0.933 ns       -0.419 / 0.933 ns
====================================== ======================= =======================

Bad inputs
----------

``make handoff-bad-inputs`` ran on each database, and the check failed every
bad input with the fault named and passed the views as built
(``12 passed, 0 failed`` on both). The cases are a missing LEF, an arc on
``scan_en``, a clock arc on ``scan_out[0]``, one net left out of a SPEF, a
SPEF older than the DEF, an extraction script that names other rules, a
netlist with one cell left out, a timing report without one hold table, a
power report without one idle row, a checksum that no longer fits
``final.v``, and the layout's own GDS in place of the one with copied pins.
The frozen database's parasitics put beside the ECO's views, by hand, failed
on their age, on 41 routed nets without parasitics and on their rules.

Unchecked
---------

* No top-level flow has read the views yet.
* There is no timing view of ``scan_shift``, and no mode times a scan capture.
* The SRAMs rest on their typical view at every corner, and the power report
  leaves out the 5 mW for each SRAM that sign-off adds.
* The check reads which rules sign-off used from sign-off's own extraction
  script beside each SPEF. It does not extract again to compare.
* The power simulations run the cells in zero delay, so glitch power is not
  counted.

Release 1.1
-----------

``make handoff`` of release 1.1 (hand-off scripts of commit ``8de1af1``) adds
a ``scan_shift`` view of each database and corner and the ``scan_capture``
constraints, and was run on both databases with the parasitics of runs
``signoff_frozen_1_1`` and ``signoff_eco_1_1``: 2 passed, 0 failed. Each
``scan_shift`` view is written from that mode's constraints with ``scan_en``
free and with the scan clock split into one clock a pin, because the timing
model kept only the first port of a clock and left ``ref_clk`` without arcs
(integration notes, section Timing views). The ECO database's check gives,
for each corner::

   Liberty scan_shift ss_100C_1v60: library cell_scheduler_scan_shift_ss_100C_1v60, 130 pins, 9 scan inputs with setup and hold, 8 scan outputs clocked, 40 functional inputs with setup (38 with hold), 70 functional outputs clocked, 1 held without arcs
   Liberty scan_shift ss_100C_1v60: clk insertion 2.523 to 2.821 ns, rising, at a sharp edge
   Liberty scan_shift ss_100C_1v60: ref_clk insertion 2.797 to 2.797 ns, rising, at a sharp edge
   timing: worst hold +0.163 ns (func, ff_n40C_1v95)
   timing: worst setup +0.661 ns (func, ss_100C_1v60)

The nine scan inputs are the eight ``scan_in`` bits and ``scan_en``. The two
functional inputs without a hold check are the resets, which no mode checks
for hold. The frozen database's timing report gives its worst hold as
-0.347 ns in ``scan_capture`` at ff, its listed miss (run record Scan
capture); the check reports slack and does not judge it. ``make
handoff-bad-inputs`` passed on both databases, 24 bad copies each, among them
a ``scan_shift`` view without ``scan_en``'s arcs, one without a ``scan_out``
arc, one missing for a corner, and a folder without the capture constraints.

The sessions of the ``scan_shift`` views print their slack without input
drivers, as the ``func`` ones do, so hold at ff reads +0.079 ns on the ECO
database against sign-off's +0.164 ns.
