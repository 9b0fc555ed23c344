Release 1.1
===========

Both sign-off configurations were run with the release bars, under which an
open item fails, on the databases of runs ``signoff_frozen_1_1`` and
``signoff_eco_1_1``::

   signoff run signoff/cell_scheduler.toml --release --out build/signoff_release/cell_scheduler
   signoff run signoff/cell_scheduler_eco.toml --release --out build/signoff_release/cell_scheduler_eco

The ECO database passed, and its record check found the figures within 2% of
``runs/signoff.csv``. The frozen database failed on its two listed hold
misses in ``scan_capture``, which the bars do not accept as open::

   SIGNOFF PASS cell_scheduler_eco: 31 passed; not applicable: rebuilt, levels, faults

   FAIL  slack        64 of 66 items passed, 1767 s
           fail hold/scan_capture/tt_025C_1v80: -0.23375 ns (at least 0), scan_in[0] to u_ref_reset.stage[0]$_DFF_PN0_/SCD; 2 of 36386 endpoints miss, by 0.4048 ns in all [open: ...]
           fail hold/scan_capture/ff_n40C_1v95: -0.34737 ns (at least 0), u_rtc.ref_toggle$_DFF_PP0_/Q to u_rtc.u_toggle_sync.meta$_DFF_PP0_/D; 2 of 36386 endpoints miss, by 0.6688 ns in all [open: ...]
   SIGNOFF FAIL cell_scheduler (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

Every other check of the frozen configuration passed, its record check
included.

From a clean checkout
---------------------

``make signoff`` was run in a fresh clone of commit ``5e89865`` with an
empty ``build/``. It rebuilt the frozen database from the RTL and the ECO
database from it. The frozen database passed ``scripts/check_frozen.py``
against ``flow/frozen.sha256``, and the ECO database's DEF and netlist equal
those of run ``signoff_eco_1_1`` (``7c51a3c2...`` and ``ba7385bf...``). The
run took 92 minutes, side by side with the two release runs, and the
operating system stopped the frozen database's sign-off for want of memory
in its DRC step, with three sign-offs running at once, so that run exited
with an error. Everything else in it passed or was a listed miss::

   6 passed, 1 listed as misses, 0 failed          (make signoff-scripts)
   SIGNOFF PASS cell_scheduler_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   5 passed, 0 listed as misses, 0 failed          (make eco)
   5 passed, 0 listed as misses, 0 failed          (make eco-signoff-scripts)

A second ``make signoff`` in the same clone, with nothing left to rebuild and
no other sign-off running, ran both sign-offs and every script and exited
with 0 in 60 minutes, every failure of it listed::

   SIGNOFF OPEN cell_scheduler (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults
   signoff-scripts: listed misses: signoff-congestion
   6 passed, 1 listed as misses, 0 failed          (make signoff-scripts)
   SIGNOFF PASS cell_scheduler_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   5 passed, 0 listed as misses, 0 failed          (make eco)
   5 passed, 0 listed as misses, 0 failed          (make eco-signoff-scripts)

Sign-off's lock check had no locked files to compare in the clone and was not
applicable there. It passed in the working copy's runs.

Unchecked
---------

* The frozen database is not signed off at this release. Its two hold
  misses in ``scan_capture`` and its 2 tracks of global-routing overflow
  stay listed in ``signoff/pending``.
* At most two sign-offs fit the machine's memory at once. The first clean
  run shows what a third does.
