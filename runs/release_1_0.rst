Release 1.0
===========

Both sign-off configurations were run with the release bars, under which an
open item fails, on the databases of runs ``signoff_frozen`` and
``signoff_eco``::

   signoff run signoff/cell_scheduler.toml --release --out build/release/frozen
   signoff run signoff/cell_scheduler_eco.toml --release --out build/release/eco

Both ended in SIGNOFF PASS, and each run's record check found its figures
within 2% of ``runs/signoff.csv``:

::

   SIGNOFF PASS cell_scheduler: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cell_scheduler_eco: 31 passed; not applicable: rebuilt, levels, faults

No pending list exists, so nothing was open to either run. The two runs and a
third, clean build ran side by side, so each took about 27 minutes, DRC most
of it.

From a clean checkout
---------------------

``make signoff`` was run in a fresh clone with an empty ``build/``. It rebuilt
the frozen database from the RTL, ran its sign-off and the project's scripts,
built the ECO database from it, and ran the ECO's sign-off, its checks and the
project's scripts on it:

::

   SIGNOFF PASS cell_scheduler: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff-scripts: failed: signoff-congestion
   6 passed, 1 failed
   SIGNOFF PASS cell_scheduler_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   5 passed, 0 failed        (make eco)
   5 passed, 0 failed        (make eco-signoff-scripts)
   real	51m12.170s

``make signoff`` therefore exits with an error, on the overflow check alone.
The clean build's frozen database passed ``scripts/check_frozen.py`` against
``flow/frozen.sha256``, and its
ECO database's DEF and netlist equalled those of run ``signoff_eco``
(``50a95129...`` and ``977e7d85...``). Sign-off's lock check had no locked
files to compare in that folder and was not applicable there; it passed in
both release runs.

Unchecked
---------

* The global routing overflow check (``make signoff-congestion``) fails in
  both the working copy and the clean build, with the 2 tracks that run
  record Closure: global routing overflow gives.
