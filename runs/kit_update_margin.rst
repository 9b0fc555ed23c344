Margin under the kit update's RC
================================

The kit update raises the wire capacitance of met1 to met3 by 10% and bars
sixteen cells (Cell scheduler specification, section Kit update). ``make
kit-margin`` times a layout before any ECO under the updated extraction rules
and under the kit's own rules, both extracted with the same script, so each
loss comes from the capacitance alone. It first ran on the layout of
``f4d3c4c`` (run ``signoff_176``), where setup at ss fell from +0.813 to
+0.678 ns and the latest arrival rose from 3.105 to 3.175 ns. The figures
below are from the frozen layout (flow of commit ``5555c17``).

Cause and fix
-------------

The higher capacitance slows the clock spines and the long data nets at the
slow corner. Setup in ``func`` at ``ss_100C_1v60`` loses 0.296 ns and the
latest clock arrival (the reference tree) becomes 0.036 ns later, and the
lane trees' arrivals up to 0.062 ns later. Both stay within what the ECO must
keep: 0.614 ns above the 0.4 ns setup target and 0.249 ns below the 3.3 ns
insertion target. No fix was made here; the ECO replaces the barred cells and
repairs timing on top of these figures. The frozen layout holds 2,543 barred
instances among 38,307 (the ECO record gives the classes). Hold changes by
at most 0.011 ns, and improves in both modes, because the slower wires delay
the data of the worst hold paths (from the ``xoff`` ports) more than they move
the capture clock.

::

   kit_margin:   func ss_100C_1v60 setup slack at least 0.4 ns: 1.014 ns, margin +0.614 ns, met
   kit_margin:   func ss_100C_1v60 insertion ref_clk reference at most 3.3 ns: 3.051 ns, margin +0.249 ns, met
   kit_margin:   scan_shift ss_100C_1v60 setup slack at least 0.4 ns: 2.017 ns, margin +1.617 ns, met
   kit_margin: DONE, every target met

Before and after
----------------

============================================ ========== ============= ========
Figure                                       Kit rules  Updated rules Loss
============================================ ========== ============= ========
setup slack, func, ss (ns)                   +1.310     +1.014        0.296
setup slack, func, tt (ns)                   +3.983     +3.934        0.049
setup slack, func, ff (ns)                   +4.471     +4.442        0.029
setup slack, scan_shift, ss (ns)             +2.296     +2.017        0.279
hold slack, func, ss (ns)                    +0.553     +0.563        -0.010
hold slack, func, ff (ns)                    +0.139     +0.147        -0.009
hold slack, scan_shift, ff (ns)              +0.139     +0.147        -0.008
latest clock arrival, ss (ns)                3.015      3.051         0.036
latest lane tree arrival, ss (ns)            2.972      3.033         0.061
latest clock arrival, ff (ns)                1.180      1.197         0.017
worst skew in a tree, ss (ns)                0.192      0.204         0.012
worst clock slew, ss (ns)                    0.321      0.331         0.010
worst clock slew, tt (ns)                    0.203      0.210         0.007
============================================ ========== ============= ========

Latest arrival and skew are the worst over the six trees, and clock slew the
worst over every pin of the clock network. A loss is positive where the figure
gets worse. Sign-off's run ``signoff_frozen`` reported +1.309 ns of setup in
``func`` at ss and +0.142 ns of hold at ff on the same layout, within 0.003 ns
of the kit-rule column.

Unchecked
---------

* No barred cell was replaced, and no layout stage ran with the updated layer
  RC. The ECO must show both.
* The first run, on the layout of ``f4d3c4c``, called the script directly on
  a snapshot; this one ran through ``make kit-margin``.
* Only OpenRCX was run with the updated rules. Sign-off's extraction reads
  the kit's own rules, so a sign-off run shows none of the update.
* Figures on paths through the SRAMs rest on the macro's typical view with
  the derates of the specification's section SRAM timing, and are estimates.
