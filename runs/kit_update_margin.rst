Margin under the kit update's RC
================================

The kit update raises the wire capacitance of met1 to met3 by 10% and bars
sixteen cells (Cell scheduler specification, section Kit update). ``make
kit-margin`` compares the frozen layout's timing under the updated extraction
rules with its timing under the kit's own rules. The updated side is the ECO
count stage's: its report gives the slack, and its parasitics are read again
here for the clock trees. The kit side is extracted here with the same
extraction script, and both sides are timed by the same timer on the count
stage's database, so each loss comes from the capacitance alone. It first ran
on the layout of ``f4d3c4c`` (run ``signoff_176``), where setup at ss fell from
+0.813 to +0.678 ns and the latest arrival rose from 3.105 to 3.175 ns. The
figures below are from the frozen layout (flow of commit ``5555c17``).

Cause and fix
-------------

The higher capacitance slows the clock spines and the long data nets at the
slow corner. Setup in ``func`` at ``ss_100C_1v60`` loses 0.299 ns and the
latest clock arrival (the reference tree) becomes 0.036 ns later, and the
lane trees' arrivals up to 0.062 ns later. Both stay within what the ECO must
keep: 0.612 ns above the 0.4 ns setup target and 0.249 ns below the 3.3 ns
insertion target. The ECO replaced the barred cells and repaired timing on top
of these figures (run record Kit update ECO). The frozen layout holds 2,543
barred instances among 38,307. Hold changes by at most 0.012 ns, and improves
in both modes, because the slower wires delay the data of the worst hold paths
(from the ``xoff`` ports) more than they move the capture clock.

The earlier version of this record gave +1.014 ns for setup under the updated
rules, and the count stage gave +1.012 ns. The two SPEF files were the same
apart from their date line, so the 2 ps came from the timer. On that SPEF and
the layout read from the DEF, OpenROAD's own timer gives +1.014 ns and the
layout flow's timer +1.012 ns, each with either stage's script. The margin
script now takes the updated slack from the count report and the updated
parasitics from the count stage, and times both sides on the count stage's
database with the flow's timer. It fails where the count stage's input stamp
does not list this layout, these rules and these constraints, where the report
and parasitics were not written after that stamp by one run, or where its own
session on the same parasitics differs from the report by more than 1 ps.
``make kit-margin`` now fails on a missed target as well.

::

   eco_timing: func       ss_100C_1v60 setup   1.012 ns  tns    0.000 ns  hold   0.563 ns  slew 0  cap 0  fanout 0  met
   kit_margin:   func ss_100C_1v60 setup slack at least 0.4 ns: 1.012 ns, margin +0.612 ns, met
   kit_margin:   func ss_100C_1v60 insertion ref_clk reference at most 3.3 ns: 3.051 ns, margin +0.249 ns, met
   kit_margin:   scan_shift ss_100C_1v60 setup slack at least 0.4 ns: 2.015 ns, margin +1.615 ns, met
   kit_margin: DONE, every target met

Before and after
----------------

============================================ ========== ============= ========
Figure                                       Kit rules  Updated rules Loss
============================================ ========== ============= ========
setup slack, func, ss (ns)                   +1.311     +1.012        0.299
setup slack, func, tt (ns)                   +3.983     +3.935        0.048
setup slack, func, ff (ns)                   +4.472     +4.443        0.029
setup slack, scan_shift, ss (ns)             +2.294     +2.015        0.279
hold slack, func, ss (ns)                    +0.553     +0.563        -0.010
hold slack, func, ff (ns)                    +0.139     +0.147        -0.008
hold slack, scan_shift, ss (ns)              +0.551     +0.563        -0.012
hold slack, scan_shift, ff (ns)              +0.139     +0.147        -0.008
latest clock arrival, ss (ns)                3.015      3.051         0.036
latest lane tree arrival, ss (ns)            2.971      3.033         0.062
latest clock arrival, ff (ns)                1.180      1.197         0.017
worst skew in a tree, ss (ns)                0.192      0.204         0.012
worst clock slew, ss (ns)                    0.320      0.331         0.011
worst clock slew, tt (ns)                    0.203      0.210         0.007
============================================ ========== ============= ========

Latest arrival and skew are the worst over the six trees, and clock slew the
worst over every pin of the clock network. A loss is positive where the figure
gets worse. Sign-off's run ``signoff_frozen`` reported +1.309 ns of setup in
``func`` at ss and +0.142 ns of hold at ff on the same layout, within 0.003 ns
of the kit-rule column. The kit-rule setup of +1.311 ns is the figure of the
run record Kit update ECO.

The figures come from these runs.

========================== ===================================================
Column                     Run
========================== ===================================================
kit rules                  this ``make kit-margin``: extraction with the kit's
                           rules (the same SPEF as the earlier run's) and the
                           timing sessions
updated rules, slack       the count stage, rerun by this ``make kit-margin``
                           because the ``scan_capture`` constraints had
                           changed since its last run. Its input stamp lists
                           ``final.def`` as ``8f00d750``, and its ``func`` and
                           ``scan_shift`` lines and SPEF files are the same as
                           that last run's.
updated rules, clock trees this ``make kit-margin``, on that run's parasitics
========================== ===================================================

Against the earlier version, setup moved by up to 2 ps on each side, the lane
trees' arrival at ss and the clock slew at ss by 1 ps on the kit side. Every
other figure is unchanged.

Unchecked
---------

* ``scan_capture`` is left out. Its ``ref_clk`` pin carries the top's 0.5 ns
  pin skew as source latency, so the latest arrival in that mode (3.551 ns
  under the updated rules) is not the tree's insertion. A first attempt that
  included it failed on that figure. The same attempt, with the mode's
  constraints of that time, showed its hold misses at tt (-0.218 ns with the
  kit's rules, -0.199 ns updated) and ff (-0.352, -0.351 ns), so they come
  from the pin skew and not from the kit update.
* The script's test runs only ``func`` at ss, on the count stage's own run and
  on seven bad inputs. It passed all eight.
* The first run, on the layout of ``f4d3c4c``, used OpenROAD's own timer on a
  snapshot and was not repeated.
* The frozen configuration's sign-off extracts with the kit's own rules, so
  its runs show none of the update. The ECO configuration's sign-off names
  the updated rules for each corner (run record Kit update ECO).
* Figures on paths through the SRAMs rest on the macro's typical view with
  the derates of the specification's section SRAM timing, and are estimates.

Release 1.3
-----------

A new frozen database is accepted only when the kit-margin timing and a
trial ECO from it keep at least 0.45 ns of setup at ss, and the frozen flow
repairs setup to 1.10 ns, that floor plus release 1.2's measured loss of
0.65 ns (+1.311 ns frozen to +0.661 ns ECO, sign-off). ``make kit-margin``
now judges setup against 0.45 ns. On the frozen database of release 1.3::

   kit_margin:   func ss_100C_1v60 setup slack at least 0.45 ns: 1.099 ns, margin +0.649 ns, met
   kit_margin:   scan_shift ss_100C_1v60 setup slack at least 0.45 ns: 1.906 ns, margin +1.456 ns, met
   kit_margin:   func ss_100C_1v60 insertion clk lane3 at most 3.3 ns: 3.213 ns, margin +0.087 ns, met
   kit_margin: DONE, every target met

============================================ ========== ============= ========
Figure                                       Kit rules  Updated rules Loss
============================================ ========== ============= ========
setup slack, func, ss (ns)                   +1.503     +1.099        0.404
setup slack, func, tt (ns)                   +4.007     +3.937        0.070
setup slack, func, ff (ns)                   +4.519     +4.480        0.039
setup slack, scan_shift, ss (ns)             +2.218     +1.906        0.312
hold slack, func, ss (ns)                    +0.520     +0.536        -0.016
hold slack, func, ff (ns)                    +0.118     +0.121        -0.003
latest clock arrival, clk, ss (ns)           3.087      3.144         0.057
latest clock arrival, ref_clk, ss (ns)       3.042      3.083         0.041
worst clock slew, ss (ns)                    0.379      0.406         0.027
worst clock slew, tt (ns)                    0.237      0.254         0.017
============================================ ========== ============= ========

The ECO made from it (the repair aiming at 0.45 ns) ended with +1.233 ns of
setup at ss in ``func`` on its own extraction (``make eco-timing``), so the
kit update cost this layout 0.27 ns from the kit-rule figure, against 0.65 ns
on release 1.2's. The worst paths before and after were not compared one by
one, so whether the decoder's 39-load net of release 1.2 still exists in
this layout is not known. Sign-off's own figures for both databases are in
the run record Release 1.3.
