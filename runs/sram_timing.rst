SRAM timing at the sign-off corners
===================================

The SRAM macro has a typical view only, and both constraint files gave its
arcs a 10% derate that no document derived. ``make sram-timing`` reads every
SRAM view in the kit, derives derates for the slow and fast corners, and
times every pin of the eight macros on the final layout in ``func``: setup at
``ss_100C_1v60`` and hold at ``ff_n40C_1v95``, first with the constraint
files' derates and then with the largest read delay that any view gives. The
views and derates below were first read on the layout of commit ``f4d3c4c``
(run ``signoff_176``), and the slack tables are from the frozen layout (flow
of commit ``5555c17``) with the parasitics of its sign-off run
``signoff_frozen``. The whole target takes about a minute.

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
from analytical characterization, not from simulation (issue "Very small
max_transition", repository efabless ``sky130_sram_macros``). Each older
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
setup checks    2.25              \-                flop setup at ss (x2.245)
hold checks     1.00              1.00              the view's own values
=============== ================= ================= =====================================

The views propose 0.55 on hold checks from the flop's hold at ff (x0.578).
Sign-off's constraint check failed that factor in both modes ("the derate
helps, by 45%"), and since every hold in every view is negative a factor above
1 would ease them as well, so hold checks keep the view's values.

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
   param dout0     unloaded  unloaded  unloaded  unloaded         -
   param dout1        3.248     3.459     3.461     3.702     3.248
   param addr0        9.970    10.000     9.805     9.571     9.571
   param addr1        2.183     4.533     3.090     2.801     2.183
   param din0        10.279     9.912     9.742    10.140     9.742
   param wmask0    constant  constant  constant  constant         -
   param csb0        11.138    11.080    10.210    10.432    10.210
   param csb1         4.169     3.730     3.663     3.183     3.183
   param web0      constant  constant  constant  constant         -
   state dout0        3.338     3.808     3.886     3.882     3.338
   state dout1        3.097     2.804     3.030     2.772     2.772
   state addr0        3.618     5.896     4.528     4.394     3.618
   state addr1        3.276     4.671     3.774     3.819     3.276
   state din0         9.217     9.107     7.515     8.845     7.515
   state wmask0    constant  constant  constant  constant         -
   state csb0         3.742     5.166     5.161     5.158     3.742
   state csb1         4.794     4.592     4.197     4.657     4.197
   state web0        10.829    11.028    11.063    10.916    10.829
   worst setup slack 2.183 ns at u_lane[0].u_param_ram.u_macro/addr1[6]

::

   hold slack (ns) at ff_n40C_1v95, chosen derates
   group             lane 0    lane 1    lane 2    lane 3     worst
   param dout0     unloaded  unloaded  unloaded  unloaded         -
   param dout1        6.621     6.599     6.638     6.624     6.599
   param addr0        0.356     0.354     0.341     0.391     0.341
   param addr1        0.828     0.642     0.658     0.850     0.642
   param din0         0.285     0.278     0.211     0.294     0.211
   param wmask0    constant  constant  constant  constant         -
   param csb0         0.302     0.299     0.426     0.439     0.299
   param csb1         0.542     0.849     0.857     0.994     0.542
   param web0      constant  constant  constant  constant         -
   state dout0        6.731     6.785     6.645     6.734     6.645
   state dout1        6.616     6.770     6.666     6.642     6.616
   state addr0        0.467     0.486     0.487     0.439     0.439
   state addr1        0.679     0.592     0.679     0.729     0.592
   state din0         0.251     0.261     0.336     0.299     0.251
   state wmask0    constant  constant  constant  constant         -
   state csb0         0.732     0.415     0.416     0.449     0.415
   state csb1         0.406     0.598     0.707     0.603     0.406
   state web0         0.375     0.317     0.307     0.326     0.307
   worst hold slack 0.211 ns at u_lane[2].u_param_ram.u_macro/din0[15]

The second setup run puts the read arcs at the 100 C view's delay, as a late
derate of 17.46 on the macro's delays. That is the largest ratio of the 100 C
view to the macro's view over the table points, so at the real loads it
overstates the 100 C view by up to 0.3 ns. Only the read rows change:

::

   setup slack (ns) at ss_100C_1v60, read arcs at the 100C view's delay
   group             lane 0    lane 1    lane 2    lane 3     worst
   param dout1       -2.371    -2.360    -2.065    -2.845    -2.845
   state dout0       -2.697    -2.365    -2.252    -1.807    -2.697
   state dout1       -2.553    -3.681    -3.199    -3.435    -3.681
   worst setup slack -3.681 ns at u_lane[1].u_state_ram.u_macro/dout1[12]

The read data leaves the macro after the falling edge and must reach the
wrapper's register by the next rising edge, so a read path has half a period
less the clock skew, the uncertainty and the register's setup (0.97 ns at ss
on the worst path of the layout of ``f4d3c4c``). If the 100 C view's read delay were real, the register
would have to take the data one edge later. That is one more cycle of read
latency, which moves the state write of each event from t+3 to t+4, into the
next event's first read on state port 0, so the lane schedule would need
events five cycles apart or other port assignments. Because the view is a
fault of its characterisation, no RTL change is proposed. Hold on the read
paths is never at risk, because the data launches half a period after the
edge that it is held against.

Before and after
----------------

The first two columns are the layout of ``f4d3c4c`` (run ``signoff_176``), the
third the frozen layout, each with its own parasitics.

=================================== =========== =========== ===============
Figure                              f4d3c4c,    f4d3c4c,    frozen,
                                    0.90/1.10   proposal    chosen derates
=================================== =========== =========== ===============
worst read setup at ss (ns)         +3.349      +2.998      +2.772
worst input setup at ss (ns)        +2.305      +2.177      +2.183
worst input hold at ff (ns)         +0.260      +0.235      +0.211
read delay the paths carry (ns)     3.779       3.779       3.480
worst read setup, 100 C view (ns)   -3.135      -3.135      -3.681
=================================== =========== =========== ===============

Unchecked and estimated
-----------------------

* The derates rest on the kit's cells as a stand-in for the macro's
  periphery and bit cells. No view or simulation of the macro at a corner
  other than typical exists, so the SRAM figures stay estimates.
* Setup was timed at ss and hold at ff, in ``func``. The typical corner was
  not timed by the script. ``scan_shift`` was timed once by hand with
  ``--mode scan_shift`` on the layout of ``f4d3c4c``: setup +16.598 ns with the
  proposed derates and +10.465 ns with the 100 C view's read delay, hold
  +0.235 ns, the same SRAM input paths as in ``func``. Sign-off times both
  modes at every corner with the chosen derates.
* The constraint files carry the chosen derates, and sign-off's run
  ``signoff_frozen`` timed the frozen layout with them. A late derate above
  2.0 draws the timer's warning STA-0469 in every session.
* The macro's minimum pulse width and period were not timed with the new
  derates. Its own view asks 0.90 ns and 1.79 ns of a 6.4 ns phase and a
  12.8 ns period, so even the 2.25 check derate leaves them far inside.
