Release 1.2
===========

``make signoff`` and then ``make handoff`` were run in a fresh clone of commit
``b21e7e2`` with an empty build folder, on the same machine, one after the
other. Both exited with 0.

``make signoff`` took 72 min 51 s. It rebuilt the frozen database, whose files
equal ``flow/frozen.sha256`` (``make frozen-check`` in the clone: PASS), and
the ECO database, whose DEF and netlist have the same checksums as the one the
run record Stuck-at patterns used (``7c51a3c2``, ``ba7385bf``). ``make atpg``
in the clone wrote the same pattern file (``381eda30``) in 787 s, so the
patterns repeat from a clean checkout. The steps ended as follows::

   SIGNOFF OPEN cell_scheduler (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults
   6 passed, 1 listed as misses, 0 failed          (make signoff-scripts: signoff-congestion, listed)
   atpg: every fault settled
   PASS  faults       2 of 2 items passed, 275 s
   SIGNOFF PASS cell_scheduler_eco: 31 passed; not applicable: lock, rebuilt, levels
   5 passed, 0 listed as misses, 0 failed          (make eco)
   5 passed, 0 listed as misses, 0 failed          (make eco-signoff-scripts)

The frozen sign-off is open on the two ``scan_capture`` hold items that
``signoff/pending`` lists, as in release 1.1. The ECO sign-off planted both
``[[fault]]`` entries and saw the patterns fail on each.

``make handoff`` took 13 min 21 s: the views of both databases and their
checks, the pattern file, and the pattern steps on the ECO netlist::

   apply_patterns: flush: 9,608 bits compared, 0 mismatches
   apply_patterns: patterns 1-4862: 4,862 patterns, 45,616,040 bits compared, 0 mismatches
   apply_patterns: PASS
   test_apply_patterns: all passed
   check_faults: 15 of 15 planted faults caught
   prove_faults: 16 of 16 proofs as expected, 5.3 s in all
   7 passed, 0 listed as misses, 0 failed          (make handoff)

Sign-off's lock check had no locked files to compare in the clone and was not
applicable there; it passes in the working checkout. The commits after
``b21e7e2`` change documents and records, and two (``08c486f`` and
``2ad9f81``) share code that the pattern work had written twice without
changing what it does, the second adding a check of the chain comparison:
after each, ``make atpg`` gave the same pattern file and its tests passed. CI
(``.ci/run`` on a clean clone with an empty HOME) passed on ``08c486f`` (9
steps in 3 min 21 s) and on ``ae9ad10``, the last code commit (9 steps in
3 min 17 s).
