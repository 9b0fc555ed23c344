Scan capture
============

Release 1.1 adds the third mode, ``scan_capture``, which times what a
stuck-at pattern's capture cycle adds to ``scan_shift``: ``scan_en`` as a
tester input, up to 0.5 ns of skew between the ``clk`` and ``ref_clk`` pins,
the tester's port budgets and the raw resets. This record follows the
constraints from their first form to the two sign-offs of release 1.1,
``signoff_frozen_1_1`` and ``signoff_eco_1_1`` (``signoff run ... --record``
on commit ``8b72ebf``'s constraints and configurations, with the ECO scripts
of ``e285421``).

First timing
------------

The first form kept one clock on both ports and gave the ``ref_clk`` port the
skew as source latency (-0.5 ns early, +0.5 ns late). Timed in one OpenROAD
session a corner on each database's sign-off parasitics, only two hold
endpoints missed, at the fast corner, on both databases:

============================================= =========== ===========
Endpoint, ``ff_n40C_1v95`` hold               Frozen      ECO of 1.0
============================================= =========== ===========
``u_rtc.u_toggle_sync.meta/D``                -0.347 ns   -0.243 ns
``u_ref_reset.stage[0]/SCD`` (``scan_in[0]``) -0.322 ns   -0.244 ns
``scan_en`` at the reference flops            +0.099 ns   +0.118 ns
============================================= =========== ===========

Both misses cross between the two trees. The reference toggle has +0.153 ns
without skew (C1 of the review table), and ``scan_in[0]``, whose budget counts
from the core registers' mean arrival, +0.178 ns. The ECO of release 1.0 had
already padded both a little in its ``scan_shift`` pass. ``scan_en`` reached
the scan enable of every scan flop and clock gate with +28.4 ns of setup at
the worst lane gate.

Sign-off refused the port's source latency (``--only timing,crossings`` on the
frozen database)::

   FAIL  sdc          29 of 30 items passed, 154 s
           fail read/scan_capture: ref_clk: set a source latency on the clock, not on a pin or port

A source latency on ``scan_clk`` itself, spread from -0.25 to +0.25 ns, keeps
paths inside one tree clean through reconvergence pessimism removal, but every
port path took the whole spread, because a budget's reference pin earns no
such credit. The fast corner then failed at the ``xoff`` inputs (-0.358 ns)
and the first flops of the chains (-0.356 ns) as well, which is pessimism and
not a fault. The ``ref_clk`` pin therefore got a clock of its own,
``scan_ref_clk``, with the same edges and the spread as source latency. The
same two endpoints missed, by the same figures. Sign-off's crossings check
then took the toggle for an unlisted crossing between two clocks::

   FAIL  crossings    8 of 9 items passed, 30 s
           fail unlisted/scan_capture: 1 crossings with no [[crossing]] entry: u_rtc.ref_toggle (scan_ref_clk) to u_rtc.u_toggle_sync.meta (scan_clk).

Both configurations now declare the two clocks related, since they are the
tester's one clock, and crossings leaves the path to timing.

ECO repair
----------

The ECO's repair stage gained a third pass, hold in ``scan_capture`` with
this mode's constraints, after the ``func`` and ``scan_shift`` passes, on the
frozen layout's updated parasitics and with the barred cells as don't-use::

   repair: scan_capture before  tt_025C_1v80 setup   6.906 ns  hold  -0.101 ns
   repair: scan_capture before  ff_n40C_1v95 setup   8.917 ns  hold  -0.248 ns
   repair: scan_capture after   tt_025C_1v80 setup   6.906 ns  hold   0.312 ns
   repair: scan_capture after   ff_n40C_1v95 setup   8.917 ns  hold   0.169 ns
   repair: scan_capture: 12 cells added, 0 resized, 0 removed

The 12 buffers sit on the toggle's path into ``meta`` (2), ``scan_in[0]``'s
path into the first reference flop (4), the branch of the ``scan_en`` tree
that feeds the reference flops (3, up from +0.099 ns to the 0.1 ns margin),
and the data inputs of three of the decoder's skid-word flops (3), which the
pass found under its 0.1 ns margin. Why these three sat lower in this mode
than after the ``scan_shift`` pass was not traced. Routing ended with no
violation, and the antenna pass needed jumpers and 2 diodes. The ECO check:

============================================ =========== ===========
Change                                       Release 1.0 Release 1.1
============================================ =========== ===========
banned, next drive in place                  2,543       2,543
added, hold buffers                          41          53
added, antenna gates and diodes              3           2
frozen instances resized by the repair       4           4
frozen instances reconnected                 35          37
changed in all (share of the 35,764 others)  83 (0.23%)  96 (0.27%)
============================================ =========== ===========

Sign-off's own bound on the share, the goal ``eco_changed_pct``, is 3.17%
against 6%.

Sign-off
--------

Both whole sign-offs ran with ``--record``. The frozen database ends in
SIGNOFF OPEN, 28 checks passed and its two ``scan_capture`` hold misses
listed in ``signoff/pending``. The ECO database ends in SIGNOFF PASS, 30
checks, in all three modes at all three corners on the updated rules.

==================================== =============== =============== ===============
Figure (ns)                          ss              tt              ff
==================================== =============== =============== ===============
frozen, ``scan_capture`` setup       +2.285          +6.980          +8.958
frozen, ``scan_capture`` hold        +0.191          -0.234          -0.347
frozen, ``scan_shift`` hold          +0.553          +0.255          +0.142
ECO, ``scan_capture`` setup          +2.131          +6.898          +8.906
ECO, ``scan_capture`` hold           +0.615          +0.306          +0.164
ECO, ``scan_shift`` hold             +0.615          +0.306          +0.164
ECO, ``func`` setup and hold         +0.661, +0.581  +3.932, +0.275  +4.439, +0.163
==================================== =============== =============== ===============

Setup in both test modes is bound by the raw core reset's spread under its
12.8 ns bound, as before. The capture hold of the ECO database now equals
its shift hold, so the skew costs it nothing. The ECO's ``func`` setup fell
from +0.672 to +0.661 ns, from the rerouted nets around the new buffers, and
its clock slew at the registers from 145.9 to 146.4 ps at the typical corner,
3.6 ps inside sign-off's 150 ps.

Unchecked
---------

* The 0.5 ns pin skew is an allowance for the chip's top, not a measured
  figure. No top-level timing has read the views.
* No simulation runs a capture cycle. The scan shift simulation loads and
  unloads every chain with ``scan_en`` high, and no pattern generator has run
  on the netlist, so fault coverage is not known.
* The frozen database keeps its two misses, since the frozen flow stays as it
  is.

Release 1.3
-----------

The frozen flow now repairs hold in both test modes after the clock tree,
with the test mode's own constraints at the slow, typical and fast corners,
as the ECO's repair stage does (``flow/scan_hold.tcl``, run by the clock
tree stage for ``scan_shift`` and then ``scan_capture``). In
``scan_capture`` the repair found the reference toggle into its synchronizer
at -0.26 ns and padded the paths between the two trees. On the frozen
database of release 1.3, sign-off's parasitics give at ff::

   u_rtc.ref_toggle/CLK   scan_ref_clk, clock network delay  0.590
   u_rtc.ref_toggle/Q                                          0.772
   rebuffer7099/Y (inv_2)                                      0.853
   rebuffer596/Y (inv_4)                                       1.046
   hold20637/X (clkdlybuf4s50_1)                               1.391  arrival
   u_rtc.u_toggle_sync.meta/D  scan_clk at 1.212, uncertainty 0.050, hold -0.053
                                                               1.209  required
                                                               +0.182 slack

and ``scan_in[0]`` into ``u_ref_reset.stage[0]`` holds by +0.132 ns. The
delay cell stays well inside the crossing's ``func`` bound of 6.4 ns; at ss::

   u_rtc.ref_toggle/Q                                          0.707
   rebuffer7099/Y, rebuffer596/Y                               1.639
   hold20637/X                                                 2.527  arrival
   max_delay 6.4, library setup -0.637                         5.763  required
                                                               +3.236 slack
