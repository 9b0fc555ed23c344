Cell scheduler interface
========================

The cell scheduler takes arrivals and configuration packets on one 32-bit event
input, issues up to one grant per lane and cell time on four grant outputs, and
answers every configuration packet on a 32-bit status output. This document
gives everything that can be seen at the ports, cycle by cycle, so that you can
verify the block from it. The internal design is in the specification.

Ports
-----

Every input goes to a register, and every output comes from one. The only
input that reaches logic ahead of its register is ``sts_ready``, which selects
the load of the status output register.

=============== ===== ===== ====== ===========================================
Port            Dir   Width Edge   Description
=============== ===== ===== ====== ===========================================
``clk``         in    1     south  Core clock, 78.125 MHz (12.8 ns)
``ref_clk``     in    1     south  SONET reference, 19.44 MHz, asynchronous
``rst_n``       in    1     south  Core reset, asynchronous, active low
``ref_rst_n``   in    1     south  Reference reset, asynchronous, active low
``evt_valid``   in    1     west   Event word valid
``evt_data``    in    32    west   Event word
``evt_ready``   out   1     west   Event word accepted when high with valid
``sts_valid``   out   1     west   Status word valid
``sts_data``    out   32    west   Status word
``sts_ready``   in    1     west   Status word taken when high with valid
``grant_valid`` out   4     east   Grant of lane l on bit l, one cycle long
``grant_flow``  out   32    east   Flow of lane l's grant in bits 8l+7 to 8l
``xoff``        in    4     east   Lane l may not be granted while bit l is high
``scan_en``     in    1     south  Scan shift enable
``test_mode``   in    1     south  Bypasses both reset synchronizers
``scan_in``     in    8     south  Scan chain inputs
``scan_out``    out   8     south  Scan chain outputs
=============== ===== ===== ====== ===========================================

In functional operation ``scan_en`` and ``test_mode`` are low. ``scan_out`` is
low in the RTL, and the chains are stitched in the layout. There each chain's
last flop reaches ``scan_out`` through an AND gate with ``test_mode``, so
``scan_out`` is low whenever ``test_mode`` is low, from power-up on, and shows
the chain only in test mode.

Clocks, resets and the cell time
--------------------------------

All ports but ``ref_clk``, ``ref_rst_n``, ``rst_n`` and the scan ports are
synchronous to the rising edge of ``clk``. A cell time is 16 cycles. Inside the
block a free-running counter gives the phase (0 to 15) of each cycle, and every
lane runs the same schedule on it. Phase 0 is the first cycle after the core
reset's synchronized release. The phase can be told at the ports from any
grant, which is always issued in phase 3.

Both resets are asserted asynchronously and released two edges of their own
clock later.

========== ============================================ =====================
Reset      What it clears                               Minimum length
========== ============================================ =====================
rst_n      every core register, the lane FIFOs, the     4 cycles of ``clk``
           status output, the trees, the counters,
           ``RTC_INC`` (to its reset value), ``now``
           (to 0), and then every SRAM word
ref_rst_n  the reference toggle                         2 cycles of ``ref_clk``
========== ============================================ =====================

A core reset alone leaves the reference counting. While it is asserted, and
until the SRAM initialization after it ends, ``evt_ready`` is low and
``sts_valid`` and ``grant_valid`` are low. Initialization writes zeros to all
256 words of both SRAMs of each lane, one word a cycle, so ``evt_ready`` rises
about 260 cycles after ``rst_n`` rises. Every flow is then disabled, with
``ts`` 0 and backlog 0, and ``now`` is 0. Words and answers that were inside
the block are lost. A data word that arrives after the reset, left over from a
packet that the reset cut, is answered as a stray data word.

A reference reset alone stops ``now`` until ``ref_rst_n`` is released and the
reference runs again. Its assertion and its release together add at most one
tick. After a core reset ends, ``now`` starts from 0 and can take one tick
more or one fewer in its first cycles, because the core side of the toggle
synchronizer restarts from a cleared state while the toggle keeps its value.

Event words
-----------

Every word is self-framing.

============ ======= ======================================================
Bits 31:30   Kind    Fields
============ ======= ======================================================
``0x``       arrival lane in 29:28, flow in 7:0, other bits ignored
``11``       header  opcode in 29:26, lane in 25:24, length in 23:22,
                     address in 7:0, bits 21:8 ignored
``10``       data    payload in 29:0
============ ======= ======================================================

The length is the number of data words that follow the header directly. A
packet is a header and its data words.

====== ================= ====== =================================
Opcode Name              Length Answer
====== ================= ====== =================================
1      ``PARAM_WRITE``   1      header only
2      ``PARAM_READ``    0      header and 1 data word
3      ``STATE_WRITE``   2      header only
4      ``STATE_READ``    0      header and 2 data words
5      ``COUNTER_READ``  0      header and 1 data word
6      ``RTC_INC_WRITE`` 1      header only
7      ``RTC_INC_READ``  0      header and 1 data word
8      ``MBIST_START``   0      header only (MBIST design, ``test_mode`` high)
9      ``MBIST_STATUS``  0      header only, with the flags in 19:8 (MBIST
                                design, ``test_mode`` high)
other  unknown           any    header only, with the error bit
====== ================= ====== =================================

Opcodes 8 and 9 exist only in the MBIST design (section Memory built-in
self-test) and only with ``test_mode`` high. Everywhere else they are unknown
opcodes.

The address is the flow for the parameter and state operations, and the
counter for ``COUNTER_READ`` (0 the lane's drop counter, 1 its grant counter).
``RTC_INC`` operations ignore lane and address.

Data word payloads:

=========================== ============================================
Word                        Payload bits
=========================== ============================================
parameters                  26 enable, 25:16 tol, 15:0 inc
state, first word           19:0 ts
state, second word          11:0 backlog
counter                     23:0 count
``RTC_INC``                 19:0 increment, 4 integer and 16 fraction
                            bits, at most 0xA0000 (``RTC_INC_WRITE``)
=========================== ============================================

Unused payload bits are ignored on input and zero on output.

Status words
------------

Every packet, and every stray data word, gets exactly one answer: a header
word followed by the read data, in the order of the packets on the input.

=========== =====================================================
Bits        Answer header
=========== =====================================================
31:30       ``11``
29:26       opcode, as received (0 for a stray data word)
25:24       lane, as received
23:22       number of data words that follow
21          error
20:8        zero (19:8 the MBIST flags in the answer to ``MBIST_STATUS``)
7:0         address, as received
=========== =====================================================

Answer data words have ``10`` in bits 31:30 and the payload below, with the
layout of the event data words. A header with the error bit has no data words,
and the operation had no effect. The error bit is set for:

* an unknown opcode; its data words are skipped by its length field;
* a known opcode with the wrong length; its data words are skipped;
* a flow at or above ``FLOWS_PER_LANE``, or a counter address above 1;
* a packet cut short: an arrival or a header came before all of the header's
  data words; the word that cut it is then taken as usual;
* a stray data word: a data word that no header announced; lane, opcode and
  address are then zero.

Scheduling
----------

Each lane serves ``FLOWS_PER_LANE`` flows, numbered from 0. Every flow holds
a 20-bit virtual finish timestamp ``ts``, a 12-bit backlog, a 16-bit
increment ``inc``, a 10-bit tolerance ``tol`` and an enable. A flow is eligible
when it is enabled and its backlog is not zero. Timestamps are compared by the
sign of their 20-bit difference: ``a`` is earlier than ``b`` when bit 19 of
``a - b`` (modulo 2^20) is set. All timestamp arithmetic is modulo 2^20.

``now`` is the integer part of a 36-bit accumulator, 20 integer and 16
fraction bits, which adds ``RTC_INC`` on every rising edge of ``ref_clk`` as
seen by the core two to three cycles later. ``RTC_INC`` resets to 263,374
(4.018768), the reference period over the core period, so ``now`` counts in
core cycles.

Every cell time each lane runs three events in this order, each acting on the
results of the one before: the grant (G) at phase 0, maintenance (M) at phase
4 and the arrival (A) at phase 8. Every event uses ``now`` as it stands in
phase 2 of the event (phases 2, 6 and 10).

Grant
  At phase 0 the lane takes the eligible flow with the smallest ``ts``, the
  lowest flow number on a tie, as it stood after the previous cell time's
  events. It grants that flow w when ``now + tol(w) - ts(w)`` is not negative
  and ``xoff`` for the lane was low at the rising edge that ends phase 1
  (revision B1 also samples the edge before, as section XOFF in revision B1
  gives). A grant sets ``grant_valid[l]`` high for the single cycle of phase
  3, with w on ``grant_flow[8l+7:8l]``, and then sets ``ts = ts + inc`` and
  reduces the backlog by one. ``grant_flow`` keeps its value until the next
  grant. With no eligible flow, or a failed test, the lane sends nothing in
  that cell time.

Maintenance
  A due refresh takes the slot first, else the lane's pending configuration
  access, else the slot is empty. Each lane refreshes one flow every 16 cell
  times, flows in turn from 0 after a core reset, whether or not its clock is
  running: if ``now - ts``, as a signed 20-bit difference, exceeds 2^18,
  ``ts = now - 2^18``.

Arrival
  The lane takes the oldest arrival from its FIFO of 4 entries. For an
  enabled flow with backlog 0 it sets ``ts = max(ts, now)`` by the sign
  comparison and the backlog to 1. For backlog 1 to 4094 it adds one. An
  arrival to a flow with backlog 4095, to a disabled flow, or to a flow at or
  above ``FLOWS_PER_LANE`` is dropped and counted in the lane's drop counter.

Configuration accesses act as follows.

``PARAM_WRITE``
  Writes ``inc``, ``tol`` and the enable. When it enables a flow that was
  disabled and has a backlog, it also sets ``ts = max(ts, now)``, so that the
  flow gets no credit for the time it was disabled.

``STATE_WRITE``
  Writes ``ts`` and the backlog. The stored ``ts`` is limited to the range
  ``now - 2^18`` to ``now + 2^17``, by the sign of the 20-bit difference
  ``ts - now``, so that no written timestamp leaves the comparison window.
  A backlog of 0 removes the flow from the tree.

``PARAM_READ``, ``STATE_READ``
  Return the words as stored after the grant of the same cell time.

``COUNTER_READ``
  Returns the count, modulo 2^24, of grants or of drops of the lane since the
  core reset. A drop counter read includes every arrival ahead of it on the
  input.

``RTC_INC_WRITE``, ``RTC_INC_READ``
  Write and read the increment of ``now``. The increment is at most 0xA0000
  (10.0), so that a refresh pass stays inside the timestamp window.

XOFF in revision B1
~~~~~~~~~~~~~~~~~~~

Revision B1 (configuration ``cell_scheduler_revb1``) differs from revision B,
which behaves at its ports as the MBIST design does, only in the XOFF
condition of the grant. A lane is granted only when ``xoff`` for the lane was
low at both rising edges that end phases 0 and 1 of the cell time. The level
at every other edge has no effect, and the other conditions of the grant are
unchanged. A single cycle of low between two XOFF periods therefore releases
no grant, where the earlier designs grant when that cycle is phase 1.

============================================ ================ ========== ===========
Case                                         At the edges     Earlier    Revision
                                             ending phases    designs    B1
                                             0 and 1
============================================ ================ ========== ===========
low for one cycle, in phase 0                low, high        no grant   no grant
low for one cycle, in phase 1                high, low        grant      no grant
low for two cycles, in phases 0 and 1        low, low         grant      grant
high only at the edge that ends phase 0      high, low        grant      no grant
high only at the edge that ends phase 1      low, high        no grant   no grant
============================================ ================ ========== ===========

The lane samples ``xoff`` on its own clock, which is gated while the lane has
no work, so the samples taken before an idle period can stay in the lane
through it. Whenever phase 0 starts with an eligible flow at the root of the
lane's tree, the lane's clock runs through phases 0 and 1, and both samples
are taken again ahead of every grant decision. The level of ``xoff`` while a
lane is idle, or while the arrival that wakes it is taken, has no effect. The
first grant after an idle period follows the same two edges as any other.

Ordering and contention
-----------------------

The event input is taken one word a cycle, in order. A word that cannot be
taken stops the words behind it, and ``evt_ready`` then falls. A word is taken
under these conditions:

======================= =======================================================
Word                    Taken when
======================= =======================================================
arrival for lane l      lane l's FIFO has room and no configuration access for
                        lane l is in progress
header                  the previous packet has been answered and the status
                        output has room for this packet's whole answer (for
                        ``PARAM_READ`` and ``STATE_READ``, counted as for a
                        flow in range)
data word of a packet   at once
stray data word         as a header with a one-word answer
======================= =======================================================

A configuration access for lane l is handed to the lane only when its FIFO is
empty, so it acts after every arrival ahead of it and before every arrival
behind it. A ``COUNTER_READ`` waits until every lane FIFO is empty and every
arrival taken from them has been counted or not, and arrivals for every lane
wait behind it, so that it cannot be held off. Only one packet is in
progress at a time.

These are the outcomes where requests meet on one flow or resource:

=============================================== ===============================
Case                                            Outcome
=============================================== ===============================
Arrival and grant for one flow in a cell time   The grant acts first. An
                                                arrival that finds backlog 0
                                                after the grant sets
                                                ``ts = max(ts, now)``.
Configuration access to the flow at the root    It acts at phase 4, after that
or granted in the same cell time                cell time's grant, and the tree
                                                shows the result from phase 11.
Parameter write that enables a flow, followed   The write acts first and the
by that flow's first arrival                    arrival is accepted.
Arrivals followed by a state write with         The arrivals are counted first,
backlog 0                                       and the flow ends with backlog 0.
Counter read behind arrivals                    The count includes their drops.
Due refresh and a configuration access          The refresh takes the M slot;
                                                the access waits one cell time.
Lane FIFO full                                  The arrival waits, and so does
                                                every word behind it.
Status output full, or too little room for an   The header waits, and so does
answer                                          every word behind it.
Arrival for a lane with an access in progress   It waits until that access is
                                                answered.
Reset in mid-packet                             The packet is lost without an
                                                answer. Its remaining data words
                                                are stray data words.
=============================================== ===============================

Latency and throughput
----------------------

Each lane takes at most one arrival and issues at most one grant per cell
time. An arrival taken in the A slot at phase 8 is in the lane's tree by
phase 15, 7 cycles later, and can be granted from the next cell time's phase
0, so its grant shows at phase 3, 11 cycles after the A slot. At the ports
this shows as a tree update within 8 cycles of the A slot (by the next G
slot), inside the 12 cycles that the requirement allows. An arrival accepted
at the port while its lane's FIFO is empty is taken at the first phase 8 at
least two cycles later, so it is in the tree within 24 cycles of its
acceptance, and by the next G slot within 25.

An answer to a lane access appears on ``sts_data`` within 40 cycles of the
packet's last word when the lane's FIFO is empty and the status output is
taken: at most 23 cycles, plus one cell time when a refresh is due in the same
M slot. An access runs in a cell time's M slot when its last word is accepted
by phase 0 of that cell time.

The decoder's own timing, with ``sts_ready`` high and nothing waiting, counted
from cycle c, in which a word is accepted at the port:

================================= ============================================
Word or packet                    Timing
================================= ============================================
A word                            is taken in c+1 at the earliest. At most two
                                  accepted words wait untaken, and
                                  ``evt_ready`` is low in the cycle after the
                                  input comes to hold two.
A stray data word                 is answered in the cycle in which it is
                                  taken, and its header shows in c+3 of that
                                  word.
A cut packet                      is answered in the cycle in which the word
                                  that cuts it reaches the decoder, and its
                                  header shows in c+3 of that word. The word
                                  that cut the packet is then taken one cycle
                                  later than it would otherwise be.
A packet that the decoder answers completes in c+2 of its last word, and its
                                  header shows in c+4: an unknown opcode, a
                                  wrong length or a counter address above 1,
                                  and ``RTC_INC_WRITE``, ``RTC_INC_READ`` and
                                  ``MBIST_STATUS``.
A lane access                     completes in phase 6 of its M slot, and its
                                  header shows in phase 8.
``COUNTER_READ``, ``MBIST_START`` completes in the cycle after its header is
                                  taken; if arrivals are queued or in flight,
                                  three cycles after the A slot of the last of
                                  them.
The next header                   is taken at the earliest in the cycle after
                                  the previous packet completes.
An arrival that waits for room    is taken in the cycle after the A slot that
                                  frees its lane's FIFO.
``RTC_INC_WRITE``                 changes the increment at the end of its
                                  completion cycle (c+2 of its last word).
A grant counter read              counts every grant shown on ``grant_valid``
                                  up to and including its completion cycle.
================================= ============================================

Test mode
---------

A stuck-at pattern is loaded and unloaded through the eight chains in scan
shift and applied in one capture cycle between them. The tester drives one
25 MHz clock (40 ns) on both ``clk`` and ``ref_clk``, holds ``test_mode``
high and ``rst_n`` and ``ref_rst_n`` high through shift and capture, and
moves only ``scan_en`` between the two. A few patterns pulse the resets
instead of capturing, as described below.

======================= =========== ============= ==========================
Cycle                   ``scan_en`` ``test_mode`` ``rst_n``, ``ref_rst_n``
======================= =========== ============= ==========================
shift (load and unload) high        high          high
capture                 low         high          high
reset pulse (no clock)  high        high          low for one period
======================= =========== ============= ==========================

Every input, ``scan_en`` included, may change from 0 to 8 ns after a rising
edge of the scan clock and must then hold until the next one. ``scan_en``
therefore falls within 8 ns after the last shift edge and has settled at every
scan flop and clock gate by the capture edge, one period later. It rises within
8 ns after the capture edge, ahead of the first unload edge. The outputs,
``scan_out`` among them, are valid from 8 ns before each rising edge until that
edge. The figures count from the block's mean clock arrival at its registers,
as the budgets of ``func`` do.

A reset pattern applies a reset pulse in place of the capture edge. After the
last load edge the tester stops the clock low for three periods, pulls
``rst_n`` and ``ref_rst_n`` low at the start of the second and releases them
at the start of the third, and the next rising edge is the first unload edge.
``scan_en`` stays high and the other inputs keep their values. In test mode
both resets reach every register past the synchronizers, so the pulse clears
the registers that have a reset, sets those that have a set, and leaves the
others holding their loaded values. The pulse is one period long and its
release comes one period ahead of the next edge. The test-mode constraints
bound the resets' spread to 12.8 ns, so the release has settled at every
register 27 ns before that edge, and the assertion comes a period after the
last edge. While the clock is low the lane clock gates' latches are open and
their outputs stay low, so the enables that the reset changes cause no
clock edge.

The ``clk`` and ``ref_clk`` pins may see the tester's clock up to 0.5 ns apart,
either way round, and the block must capture correctly with that skew. Capture
runs at the scan clock's 40 ns, and there is no at-speed capture. What the
clock gates, the SRAMs and the reset bypass do in capture is in the
specification (section Scan test).

SRAM test points
----------------

This section holds for the patched design of the test-point ECO
(configuration ``cell_scheduler_eco_tp``). The frozen RTL has no test points.

The ports are those of the frozen design. With ``test_mode`` low the patched
design behaves at every port as the frozen design does. In test mode every
SRAM adds seven observe registers, which the layout stitches into the scan
chains with the other registers. A capture edge loads each of them with the
parity of its taps, and the unload shows it.

A tap is one macro input as the wrapper drives it, gated by ``test_mode``.
The taps of each SRAM are numbered as below, and observe register K takes
taps 8K to 8K + 7. Register 6 therefore takes three taps in the state SRAM (48
to 50) and two in the parameter SRAM (48 and 49). The order of the taps within
a register does not change what it captures.

============== ================= =====================
Macro input    State SRAM tap    Parameter SRAM tap
============== ================= =====================
``csb0``       0                 0
``web0``       1                 none (tied low)
``addr0[b]``   2 + b             1 + b
``din0[b]``    10 + b            9 + b
``csb1``       42                41
``addr1[b]``   43 + b            42 + b
============== ================= =====================

``wmask0`` is tied high, and the clocks are not tapped.

================================================== ================================
Register (N from 0 to 3, K from 0 to 6)            Clock
================================================== ================================
``u_lane[N].u_state_ram.u_test_points.observe[K]`` gated clock of lane N
``u_lane[N].u_param_ram.u_test_points.observe[K]`` gated clock of lane N
================================================== ================================

The 56 registers have no reset. With ``test_mode`` low their inputs are 0, so
they hold 0 from the first edge of their lane clock on, and their value before
that edge is unknown. A lane whose clock gate is closed in capture captures
neither its own registers nor its test points. What the test points leave
untested is in the specification (section SRAM test points).

Memory built-in self-test
-------------------------

This section holds for the patched design of the MBIST ECO (configuration
``cell_scheduler_eco_mbist``). The frozen RTL and the test-point design have
no MBIST, and the ports are those of the frozen design.

================ ====== ====== =================================================
Opcode           Number Length Behaviour with ``test_mode`` high
================ ====== ====== =================================================
``MBIST_START``  8      0      waits, as ``COUNTER_READ`` does, until every lane
                               FIFO is empty and no arrival is in flight, then
                               sets the run register and answers with a header
                               without error and without data words
``MBIST_STATUS`` 9      0      answers at once with a header without error and
                               without data words, whose bits 19:8 carry the
                               flags below, sampled in the cycle in which the
                               packet completes
================ ====== ====== =================================================

Both ignore their lane and address fields and echo them in the answer. With
``test_mode`` low, or with a length other than 0, they are unknown opcodes:
the answer is a header with the error bit and the packet has no effect, as
for any unknown opcode, so nothing changes at the ports in function. Like
every packet they are answered in the order of the packets on the input.
``test_mode`` changes only while no packet is in progress.
``MBIST_START`` blocks the arrivals behind it while it waits, as a counter
read does. A second ``MBIST_START`` while run is high changes nothing and
answers once the arrivals have settled, as the first does; the lanes take no
arrival during the test, so it waits until the core reset if an arrival is
queued, and so does a ``COUNTER_READ``. The test runs once a core reset.

============ ===================================================
Bits         Answer header of ``MBIST_STATUS``
============ ===================================================
31:30        ``11``
29:26        9
25:24        lane, as received
23:22        0
21           0
20           0
19:12        fail flags: bit 12 + 2N the state SRAM of lane N,
             bit 13 + 2N the parameter SRAM of lane N
11:8         done flags: bit 8 + N lane N
7:0          address, as received
============ ===================================================

A done bit is set once its lane has run the whole march (specification,
section Memory built-in self-test, 15,362 cycles after the edge that sets
run), and a fail bit once a read of its SRAM has returned a word other than
the one the march wrote. Both stay set until a core reset.

Test procedure at the ports:

#. Reset with ``test_mode`` low, as in function, and wait until ``evt_ready``
   is high.
#. Raise ``test_mode``; hold it, ``rst_n`` and ``ref_rst_n`` high,
   ``scan_en`` low and ``clk`` at 12.8 ns until the answer that shows every
   done bit. ``test_mode`` is timed in no mode: after a fall during the test,
   done and fail mean nothing until a core reset.
#. Send ``MBIST_START`` and wait for its answer.
#. Send ``MBIST_STATUS`` until every done bit is set; the test passes when
   no fail bit is set.
#. Lower ``test_mode`` and apply a core reset before functional use. The
   test leaves the flow state and the SRAM contents undefined.

While the test runs no lane takes an arrival, a configuration access or a
refresh, arrivals sent meanwhile wait in the FIFOs and are lost at the core
reset (once a lane's FIFO is full, a further arrival to it stops the input
until the core reset, so none should be sent), and no grant leaves the block
from the third cycle after ``MBIST_START`` completes. A reset in test mode is
applied only with the clock stopped, as section Test mode requires. The
tester's scan-only procedure is in the specification (section Memory built-in
self-test, Entry and readout).