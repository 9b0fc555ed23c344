SRAM timing at the sign-off corners
===================================

The SRAM macro has a typical view only, and both constraint files gave its
arcs a 10% derate that no document derived. ``make sram-timing`` reads every
SRAM view in the kit, derives derates for the slow and fast corners, and
times every pin of the eight macros on the final layout in ``func``: setup at
``ss_100C_1v60`` and hold at ``ff_n40C_1v95``, first with the derived derates
and then with the largest read delay that any view gives. The figures below
are from the layout of commit ``f4d3c4c`` with the parasitics that sign-off
run ``signoff_176`` extracted, timed with the scripts of commit ``9553e12``.
The sessions reproduce sign-off's worst figures for that layout (setup
+0.808 ns at ss, hold +0.114 ns at ff). The whole target takes about a
minute.

Views
-----

``sram_views.py`` reads the macro's own view
(``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C``) and the seven views of
``sram_1rw1r_32_256_8_sky130``, at 0.1 ns input slew and a load of one read
register's D pin (1.77 fF). The SRAM tables do not change with slew, so the
slew only matters for the kit's cells.

::

   figure                     macro      tt      ss      ff      0C    100C     1v7     1v9
   clk to dout, 2 pins        0.339   0.449   0.494   0.404   0.343   5.922   0.476   0.426
   setup, 7 pins              0.103   0.165   0.165   0.165   0.165   0.165   0.165   0.165
   hold, 7 pins              -0.056  -0.052  -0.052  -0.052  -0.052  -0.052  -0.052  -0.052
   clk min period, 2 pins     1.791   0.119   0.131   0.107   0.091   1.567   0.126   0.113
   cap (fF), 9 pins           6.890   6.890   6.890   6.890   6.890   6.890   6.890   6.890

   against the macro's view
   clk to dout, 2 pins        1.000   1.324   1.457   1.192   1.012  17.457   1.404   1.256
   setup, 7 pins              1.000   1.602   1.602   1.602   1.602   1.602   1.602   1.602

The older views describe the same organisation, not the same macro. Their
pins, bus widths, input capacitances and load index match the macro's, but
the array is another layout (167,998.6 against 190,712.5 um2, and 376.48 x
446.235 um in its LEF against 479.78 x 397.5 um), its Liberty has a
``wmask1`` bus that its LEF lacks, and its supplies are ``vdd`` and ``gnd``.

None of the views was simulated. The macro's minimum period is exactly 3.70
times its largest read delay, which is the memory compiler's analytical rule,
and the compiler's author says of these macros that the Liberty values come
from analytical characterization, not from simulation (efabless
``sky130_sram_macros``, issue 9, "Very small max_transition"). Each older
corner view is the older typical view with every read delay and clock limit
multiplied by one factor, and with setup and hold left unchanged:

============ ========= ==========================================================
View         Factor    Judgement
============ ========= ==========================================================
SS, FF       1.10,     The compiler's fixed process factors. The headers still
             0.90      give process 1.
1.7 V, 1.9 V 1.059,    1.8 V over the supply, a first-order law.
             0.949
0 C          0.764     The compiler's temperature model, which raises the
                       threshold by 17.25 mV a degree from 0.40 V. The kit's
                       cells change by x1.00 to x1.05 over the same step, so the
                       view is a fault.
100 C        13.17     The same model, against x0.85 to x1.00 for the kit's
                       cells. A fault, and its read delay is no physical figure.
============ ========= ==========================================================

Every older view also gives a minimum period of a fifth of its own read
delay, which no memory can meet. Hold is negative at every pin in every view,
as it is for the kit's flop (-0.035 ns at typical), so the sign is credible
but its size at other corners is not characterised.

Derates
-------

With no characterised corner in any view, the macro's arcs take the spread
of the kit's own cells, which are characterised at the sign-off corners, at
the same slew and load. The periphery of the macro is built of the same
devices, and its input registers are flops.

::

   cell                         tt_025C_1v80   tt_100C_1v80   ss_100C_1v60   ff_100C_1v95   ff_n40C_1v95
   inv_2                       0.0531 x1.00  0.0454 x0.85  0.0717 x1.35  0.0335 x0.63  0.0424 x0.80
   nand2_1                     0.0681 x1.00  0.0606 x0.89  0.0942 x1.38  0.0437 x0.64  0.0544 x0.80
   buf_2                       0.1346 x1.00  0.1310 x0.97  0.2312 x1.72  0.0912 x0.68  0.0964 x0.72
   dfxtp_1                     0.3126 x1.00  0.3129 x1.00  0.6249 x2.00  0.2081 x0.67  0.1988 x0.64
   dfxtp_1 setup               0.1218 x1.00  0.1086 x0.89  0.2734 x2.25  0.0699 x0.57  0.0877 x0.72
   dfxtp_1 hold               -0.0354 x1.00 -0.0370 x1.04 -0.0742 x2.09 -0.0206 x0.58 -0.0205 x0.58

The derates are the widest of these ratios, rounded outwards to 0.05:

=============== ================= ================= =====================================
Macro arcs      Late, ss_100C     Early, ff_n40C    From
=============== ================= ================= =====================================
read delays     2.00              0.60              slowest and fastest cell delay
                                                    (x1.999, x0.636)
setup and hold  2.25              0.55              flop setup at ss (x2.245), hold at
                                                    ff (x0.578)
=============== ================= ================= =====================================

Composed from the views, the slow corner would be 1.101 (SS) x 1.001
(temperature, from the kit's cells, since the 100 C view is a fault) x 1.125
(the views' 1/V law carried from 1.7 V down to 1.6 V) = 1.239, and the fast
corner 0.899 x 0.979 x 0.923 = 0.813. Both lie inside the cells' spread, so
the cells set the derates. Carrying the 1/V law below the lowest view is a
judgement, but a law twice as steep (x1.25 at 1.6 V) would still give only
1.38. Because one constraint file serves every corner, the typical corner is
timed with both bounds too.

Slack at the SRAM pins
----------------------

``sram_paths.py`` reads the layout, the parasitics and the flow's constraints
with ``SIGNOFF_MODE`` set, replaces the derates on the macro and reports the
slack of every macro pin. A pin that a constant drives (``wmask0``, and
``web0`` of the parameter memory, whose port 0 only writes) or that drives
nothing (the parameter memory's ``dout0``) is listed as such; every other pin
has a timed path.

::

   setup slack (ns) at ss_100C_1v60, chosen derates
   group             lane 0    lane 1    lane 2    lane 3     worst
   param dout1        3.079     3.859     3.937     2.998     2.998
   param addr0        9.539     9.945    10.335     9.463     9.463
   param addr1        2.177     3.812     3.747     3.224     2.177
   param din0        10.052    10.134    10.235     9.695     9.695
   param csb0        10.976    10.497    11.102     9.956     9.956
   param csb1         3.902     4.032     3.380     3.438     3.380
   state dout0        3.861     3.748     3.898     3.901     3.748
   state dout1        3.427     3.763     3.290     3.293     3.290
   state addr0        3.503     5.167     5.575     4.105     3.503
   state addr1        2.550     4.183     4.204     3.471     2.550
   state din0         9.478     9.825     9.557     8.771     8.771
   state csb0         4.883     4.979     5.178     4.793     4.793
   state csb1         4.076     4.417     4.355     4.497     4.076
   state web0        11.110    11.063    11.141    10.727    10.727
   worst setup slack 2.177 ns at u_lane[0].u_param_ram.u_macro/addr1[0]

   hold slack (ns) at ff_n40C_1v95, chosen derates
   group             lane 0    lane 1    lane 2    lane 3     worst
   param dout1        6.812     6.604     6.569     6.817     6.569
   param addr0        0.437     0.342     0.299     0.415     0.299
   param addr1        0.755     0.638     0.704     0.898     0.638
   param din0         0.325     0.303     0.322     0.294     0.294
   param csb0         0.295     0.407     0.270     0.580     0.270
   param csb1         0.661     0.664     0.966     0.899     0.661
   state dout0        6.606     6.633     6.755     6.643     6.606
   state dout1        6.797     6.652     6.746     6.726     6.652
   state addr0        0.399     0.335     0.353     0.437     0.335
   state addr1        0.771     0.571     0.659     0.764     0.571
   state din0         0.245     0.235     0.256     0.329     0.235
   state csb0         0.392     0.370     0.381     0.450     0.370
   state csb1         0.616     0.555     0.644     0.573     0.555
   state web0         0.277     0.271     0.257     0.341     0.257
   worst hold slack 0.235 ns at u_lane[1].u_state_ram.u_macro/din0[1]

The second setup run puts the read arcs at the 100 C view's delay, as a late
derate of 17.46 on the macro's delays. That is the largest ratio of the 100 C
view to the macro's view over the table points, so at the real loads it
overstates the 100 C view by up to 0.3 ns. Only the read rows change:

::

   setup slack (ns) at ss_100C_1v60, read arcs at the 100C view's delay
   group             lane 0    lane 1    lane 2    lane 3     worst
   param dout1       -2.899    -1.785    -2.143    -3.135    -3.135
   state dout0       -2.234    -2.364    -2.021    -2.027    -2.364
   state dout1       -2.656    -2.455    -3.060    -2.854    -3.060
   worst setup slack -3.135 ns at u_lane[3].u_param_ram.u_macro/dout1[11]

   the read paths carry at most 3.779 ns from the macro's clock to its output at
   ss_100C_1v60 (u_lane[3].u_param_ram.u_macro/dout1[17], whose arc is 0.391 ns in
   the macro's view); the chosen derate makes that arc 0.781 ns and the 100C view's
   6.820 ns

The read data leaves the macro after the falling edge and must reach the
wrapper's register by the next rising edge, so a read path has half a period
less the clock skew, the uncertainty and the register's setup (0.97 ns at ss
on the worst path). If the 100 C view's read delay were real, the register
would have to take the data one edge later. That is one more cycle of read
latency, which moves the state write of each event from t+3 to t+4, into the
next event's first read on state port 0, so the lane schedule would need
events five cycles apart or other port assignments. Because the view is a
fault of its characterisation, no RTL change is proposed. Hold on the read
paths is never at risk, because the data launches half a period after the
edge that it is held against.

Before and after
----------------

=================================== ================== ==================
Figure                              0.90/1.10 on the   derived derates
                                    macro's delays
=================================== ================== ==================
worst read setup at ss (ns)         +3.349             +2.998
worst input setup at ss (ns)        +2.305             +2.177
worst input hold at ff (ns)         +0.260             +0.235
read arc of the worst read pin (ns) 0.430              0.781
read delay the paths carry (ns)     3.779              3.779
worst read setup, 100 C view (ns)   -3.135             -3.135
=================================== ================== ==================

Unchecked and estimated
-----------------------

* The derates rest on the kit's cells as a stand-in for the macro's
  periphery and bit cells. No view or simulation of the macro at a corner
  other than typical exists, so the SRAM figures stay estimates.
* Setup was timed at ss and hold at ff, in ``func``. The typical corner was
  not timed by the script. ``scan_shift`` was timed once by hand with
  ``--mode scan_shift``: setup +16.598 ns with the derived derates and
  +10.465 ns with the 100 C view's read delay, hold +0.235 ns, the same SRAM
  input paths as in ``func``.
* The constraint files still carry the 10% derate. Sign-off has not yet seen
  the derived derates, and whether its constraint check takes a cell-check
  derate on a library cell was not tried. A late derate above 2.0 draws the
  timer's warning STA-0469 in every session.
* The macro's minimum pulse width and period were not timed with the new
  derates. Its own view asks 0.90 ns and 1.79 ns of a 6.4 ns phase and a
  12.8 ns period, so even the 2.25 check derate leaves them far inside.
