Sign-off of the frozen database
===============================

Run ``signoff_frozen`` is the whole sign-off of the frozen database, the
final stage of the flow at commit ``5555c17`` (checksums in
``flow/frozen.sha256``), in both modes at all three corners::

   signoff run signoff/cell_scheduler.toml --record

It ended in SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels,
faults and record not applicable, and wrote ``runs/signoff.csv``. DRC, the
longest check, took 17 minutes. The project's own scripts then ran with ``make
signoff-scripts`` on the same layout and the run's parasitics.

What changed since ``signoff_176``
----------------------------------

The RTL is the same (frozen at ``f4d3c4c``). The layout scripts changed as the
closure records give: the decoder's region over the two middle bands, no cell
in a 70 um channel between the SRAMs, met4 straps at twice the pitch (run
record Closure: global routing overflow), hold repair in ``scan_shift`` after
the tree (``flow/scan_hold.tcl``), ``scan_out`` gated by ``test_mode`` and
buffered at its pin, and the SRAM derates of the specification's section SRAM
timing. The first whole run on this layout's predecessor (``120db14``) failed
two items, which were fixed before this run:

::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  sdc          19 of 21 items passed
           fail derate/func: sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 45%

Each ``scan_out`` now has a buffer at its pin behind the gate, and the SRAM's
hold checks keep the view's own values.

Figures
-------

=========================================== ================ ================
Figure                                      ``signoff_176``  ``signoff_frozen``
=========================================== ================ ================
setup slack, func ss (ns)                   +0.808           +1.309
hold slack, func ff (ns)                    +0.114           +0.142
hold slack, scan_shift ff (ns)              +0.021           +0.142
latest clock arrival, ss (ns)               3.113            3.035
worst skew in a tree, ss (ns)               0.239            0.197
port skew (ns)                              0.132            0.138
clock slew at registers (ps)                124.7            123.3
static IR drop (%)                          0.039            0.039
power, workload (mW)                        125.5            126.0
placed cells                                38,339           38,299
global routing overflow, last pass          245              2
DRC, LVS, router markers                    0, clean, 0      0, clean, 0
=========================================== ================ ================

Worst slack of each mode and corner (ns), from the run's report:

============ ============== ========= =========
Mode         Corner         Setup     Hold
============ ============== ========= =========
func         ss_100C_1v60   +1.309    +0.553
func         tt_025C_1v80   +3.978    +0.255
func         ff_n40C_1v95   +4.467    +0.142
scan_shift   ss_100C_1v60   +2.285    +0.553
scan_shift   tt_025C_1v80   +6.980    +0.255
scan_shift   ff_n40C_1v95   +8.958    +0.142
============ ============== ========= =========

Hold in ``scan_shift`` now has the margin of ``func`` at every corner. The
repair step after the tree raised the reference toggle's path into its
synchronizer from +0.06 ns to the 0.15 ns margin on the tree step's
estimates, and sign-off reads it at +0.153 ns at ff.

Unchecked and estimated
-----------------------

* Paths through the SRAMs and the SRAMs' power rest on the macro's typical
  view, its derates and the 5 mW estimate, and are estimates.
* Global routing still ends with 2 tracks of overflow (run record Closure:
  global routing overflow), so ``make signoff-congestion`` fails.
