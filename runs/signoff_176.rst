Sign-off of the 176-flow layout
===============================

The block was rebuilt with 176 flows per lane (commit ``f4d3c4c``: RTL,
floorplan regenerated from the new netlist) through ``make final``, and
``signoff run signoff/cell_scheduler.toml --record`` was run on it whole at
commit ``f493996``, whose changes after ``f4d3c4c`` touch no layout input.
``make signoff-scripts`` followed on the same layout. The layout took about
two minutes to build, and sign-off 28 minutes, of which DRC took 27 and LVS
17 side by side.

Verdict
-------

::

   PASS  slack        45 of 45 items passed, 184 s
   PASS  clocks       10 of 10 items passed, 284 s
   PASS  power        4 of 4 items passed, 372 s
   PASS  ir           2 of 2 items passed, 465 s
   PASS  lvs          10 of 10 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1658 s
   SIGNOFF PASS cell_scheduler: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

The project's scripts ended ``6 passed, 0 failed``: scan shift through all
eight chains, no unknown output in four states, insertion and skew of every
tree at every corner and mode, the outline, idle power, and every bad input.

Before and after
----------------

================================ ===================== =====================
Figure                           192 flows (first      176 flows, balanced
                                 whole sign-off)       trees
================================ ===================== =====================
synthesized cells                30,184                29,270
placed cells                     39,306                38,339
cell area (um2)                  557,232               528,746
setup slack, worst (ns)          +0.787                +0.808 (func, ss)
hold slack, worst (ns)           +0.044                +0.021 (scan_shift, ff)
port registers from mean (ns)    0.884 (fail)          0.132
latest clock arrival, ss (ns)    4.107 (fail)          3.113 (lane 2)
worst skew in a tree, ss (ns)    0.498                 0.239 (lane 2)
static drop                      not run               0.039% (0.71 mV)
power, workload window (mW)      not run               125.5 (64.1 in SRAMs)
idle over workload, cells        not run               12.8%
checks passed                    20                    29, SIGNOFF PASS
================================ ===================== =====================

The worst hold path is the reference toggle into the first stage of its
synchronizer in ``scan_shift`` at the fast corner (+0.021 ns). It had a hold
exception in ``scan_shift`` until the trees were balanced; without it the
path meets hold, so the exception was removed. The margin is thin and the
flow does not repair hold in ``scan_shift``, so any change of the reference
tree must be followed by this check.

Unchecked and estimated
-----------------------

* Figures on paths through the SRAMs rest on the macro's typical view with a
  10% derate, and its power on Liberty plus the 5 mW estimate; they are
  estimates.
* The 10% rise of met1 to met3 capacitance was not simulated. The latest
  arrival leaves 0.19 ns below the 3.3 ns that the design keeps for it.
* Global routing ended with 250 tracks of overflow on 229 edges; the detailed
  router finished with no violation, and sign-off's routing check found none.
* In a four-state simulation of the final netlist, ``scan_out`` is unknown
  after reset, because the last flop of each chain holds data without a reset.
  The bench judges ``scan_out`` only as known, so it fails there; sign-off's
  gate-level runs are two-state and pass.
