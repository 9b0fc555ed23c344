Cell scheduler specification
============================

The cell scheduler decides, for each of four 2.5 Gb/s fabric lanes of a
TDM-over-packet access chip, which circuit flow sends the next 64-byte cell.
SONET and OTN circuits are carried as cells over a 10 Gb/s uplink that is split
into four lanes, and this block is the chip's only scheduler. A cell lasts
204.8 ns on a lane, which is 16 cycles of the 78.125 MHz core clock, so each
lane takes at most one arrival and issues at most one grant every 16 cycles.
One core cycle is 1/16 of a cell time and is the unit of every timestamp.

What is seen at the ports, with the word formats and the outcome of every
contention, is in the interface document. This document describes how the
block does it, and how it is laid out and clocked.

Each lane serves ``FLOWS_PER_LANE`` flows, a multiple of 4 from 96 to 192.
The parameter moves the size only. The cycle schedule and the throughput are
the same for every value in the range. The value that the block is built with is
chosen from the first synthesis (see Size).

Scheduling rule
---------------

Each flow is a virtual clock. Its 20-bit timestamp ``ts`` is the virtual
finish time of its next cell, and each grant advances it by the flow's
increment ``inc``, the reciprocal of its rate in 1/16 cell-time units. An
increment of 16 books the whole lane, and 64 a quarter of it. The lane grants
the eligible flow with the smallest ``ts``, once its ``ts`` is no more than
``tol`` ahead of real time ``now``.

=============================== =============================================
Event                           Effect on flow f
=============================== =============================================
arrival, backlog 0, enabled     ``ts = max(ts, now)``, backlog 1, f eligible
arrival, backlog 1 to 4094      backlog + 1
arrival, backlog 4095, disabled dropped and counted in the lane's drop counter
flow, or f out of range
grant of f                      backlog - 1, ``ts = ts + inc``
parameter write                 new ``inc``, ``tol`` and enable; a disabled
                                flow with a backlog that is enabled again gets
                                ``ts = max(ts, now)``
state write                     new ``ts``, limited to ``now - 2^18`` to
                                ``now + 2^17``, and new backlog
refresh                         if ``now - ts``, as a signed 20-bit
                                difference, exceeds 2^18, ``ts = now - 2^18``
=============================== =============================================

Timestamp window
~~~~~~~~~~~~~~~~

Timestamps wrap modulo 2^20, and two of them are compared by the sign bit of
their 20-bit two's-complement difference (Number Representation and Computer
Arithmetic, section III, Integers, and section VI, Addition and Subtraction).
The comparison is right while every pair of live timestamps lies within 2^19
units (6.7 ms at the reset ``RTC_INC``) of each other, and the design keeps
every stored timestamp in a window around ``now``:

* A granted flow passed the tolerance test, so its ``ts`` leads ``now`` by at
  most ``tol + inc`` < 2^10 + 2^16 < 2^17 after the grant.
* A flow that is idle, disabled, or backlogged behind a long XOFF falls behind
  ``now`` without limit. Each lane therefore refreshes one flow every 16 cell
  times and clamps its lag to 2^18. At 192 flows a full pass takes
  192 x 256 = 49,152 cycles. At the largest ``RTC_INC`` (0xA0000) ``now``
  advances 10 units a reference edge, about 2.49 units a core cycle at the
  rated clocks (19.44 MHz and 78.125 MHz). A pass then covers about 122,300
  units. With 122,400, which leaves room for a reference slightly fast, no
  lag exceeds 2^18 + 122,400 = 384,544.
* A state write is limited to ``now - 2^18`` to ``now + 2^17``, and an arrival
  or a re-enable sets ``ts`` to at least ``now``.

The widest pair is then 384,544 + 131,072 = 515,616 < 2^19 = 524,288. For an
idle flow the clamp changes no later result, because its next arrival takes
``max(ts, now)`` anyway. For a backlogged flow behind XOFF the clamp only
lowers its credit to 2^18 units (3.4 ms at the reset ``RTC_INC``), far more
than any tolerance.

The refresh interval is counted on the ungated clock, and a due refresh opens
the lane's clock gate and takes the next M slot ahead of any configuration
access, so that an idle lane refreshes too.

Units
-----

=================== ====================== ===== ===========================================
Unit                Module                 Count Contents
=================== ====================== ===== ===========================================
decoder             ``config_decoder``     1     event skid buffer, arrival dispatch into
                                                 four FIFOs of 4 entries, packet parser,
                                                 counters, status output of 8 words
flow update         ``flow_update``        4     slot sequencer, SRAM port control,
                                                 read-modify-write, eligibility bitmap,
                                                 SRAM initialization
tournament tree     ``tournament_tree``    4     levels 1 to 4 in flops
grant stage         ``grant_stage``        4     XOFF register, tolerance test, grant
                                                 output registers
real-time counter   ``realtime_counter``   1     reference toggle, synchronizer, ``now``
                                                 accumulator, ``RTC_INC``
cell timer          ``cell_timer``         1     8-bit cycle counter on the ungated clock
=================== ====================== ===== ===========================================

``scheduler_lane`` holds one flow update, tree and grant stage, the lane's two
``sram_256x32`` wrappers, its ``clock_gate`` and its refresh request.
``synchronizer`` (two flops) and ``reset_sync`` stand behind wrappers, as do
the SRAM macro (``sky130_sram_1kbyte_1rw1r_32x256_8``) and the clock gate cell
(``sky130_fd_sc_hd__sdlclkp_4``).

Memories
--------

Each lane has two 256x32 SRAMs, both clocked by the lane's gated clock.

============ ========================== =================================
SRAM         Instance                   Word f
============ ========================== =================================
state        ``u_lane[l].u_state_ram``  ``{ts[19:0], backlog[11:0]}``
parameters   ``u_lane[l].u_param_ram``  ``{5'b0, enable, tol[9:0], inc[15:0]}``
============ ========================== =================================

Port 0 reads and writes, and port 1 only reads. The macro registers its
inputs on the rising edge and drives ``dout`` after the falling edge, and has
only a typical timing view. The wrapper therefore registers every ``dout`` bit
on the next rising edge with no logic in between, and loads that register only
in the cycle after a read of its port. Figures that rest on the typical view
are estimates. Writes are whole words (``wmask0`` all ones).

After the core reset each lane writes zeros to all 256 words of both SRAMs,
one word a cycle on port 0, and the decoder keeps ``evt_ready`` low until
every lane has finished.

SRAM timing
~~~~~~~~~~~

The macro's one view (typical, 1.80 V, 25 C) comes from the memory
compiler's analytical model, not from simulation: its minimum period is
exactly 3.70 times its largest read delay. The kit also holds views of the
same 32x256 1rw1r organisation under an older name
(``sram_1rw1r_32_256_8_sky130``), with the same pins, bus widths and input
capacitance (6.89 fF) but another layout (168,000 um2 against 190,700 um2).
Each of their corners is their typical view with every read delay and clock
limit scaled by one factor, and setup and hold left as they are.

=============== ================================ =============================
Older view      Factor on read delay             Judgement
=============== ================================ =============================
SS, 1.8 V, 25 C 1.10                             scaled typical view
FF, 1.8 V, 25 C 0.90                             scaled typical view
TT, 1.7 V       1.8 / 1.7                        scaled typical view
TT, 1.9 V       1.8 / 1.9                        scaled typical view
TT, 0 C         0.764                            not credible
TT, 100 C       13.17 (5.9 ns read delay)        not credible
=============== ================================ =============================

The two temperature factors follow the compiler's threshold formula, which
starts at 0.40 V and rises 17.25 mV a degree. The kit's cells change by only
0.85 to 1.05 over the same steps, so neither view is taken. Every older view
also gives a minimum period of a fifth of its own read delay, which no memory
can meet. No view therefore gives a figure of its own at a sign-off corner.

The macro's arcs take instead the spread of the kit's characterised cells
between ``tt_025C_1v80`` and each sign-off corner, at 0.1 ns input slew and
the load of one register input (1.77 fF), rounded outwards to 0.05. Delays
follow ``inv_2``, ``nand2_1``, ``buf_2`` and the clock-to-output of
``dfxtp_1``, and setup and hold follow the ``D`` pin of ``dfxtp_1``.

======================== ==================== ====================
Macro arcs               Late (ss_100C_1v60)  Early (ff_n40C_1v95)
======================== ==================== ====================
read delay (clk to dout) 2.00                 0.60
setup checks             2.25                 \-
hold checks              1.00                 1.00
======================== ==================== ====================

Hold checks keep the view's own values. The cells' hold falls to 0.58 of its
typical value at the fast corner, but a factor below 1 eases a positive hold
time and one above 1 eases a negative one, and the one constraint file serves
the slow corner too.

Composed from the older views, the slow corner would be 1.10 for process,
1.00 for temperature (from the cells, since the 100 C view is not credible)
and 1.125 for 1.8 V over 1.6 V (the views' law carried below their lowest
supply, which is a judgement), so 1.24, and the fast corner 0.81. Both lie
inside the cells' spread, which therefore sets the derates. Both mode
constraint files carry all three, so every corner is timed with both bounds.

The read data leaves the macro after the falling edge and is registered on
the next rising edge, so a read path has half a period for the read delay,
the wires, the skew, the uncertainty and the register's setup. At the slow
corner the read paths of the frozen layout can absorb up to 3.48 ns of read
delay. A read delay as
long as the 100 C view gives would not fit: the read register would have to
capture one edge later, which adds a cycle of read latency and moves each
event's state write from t+3 to t+4, onto the next event's first read of
state port 0. The run record on SRAM timing gives the slack of every SRAM pin
under both assumptions.

Lane schedule
-------------

Every lane runs three events in each cell time, each on one flow f: grant (G)
at phase 0, maintenance (M) at phase 4 and arrival (A) at phase 8. An event
that starts in cycle t uses the SRAM ports and tree levels as below. A cycle
in which an SRAM input is driven is the cycle whose closing edge the macro
registers it on, and data read in cycle n is in the wrapper's register in
cycle n + 2.

====== ==============================================================================
Cycle  Work
====== ==============================================================================
t      drive ``state[f]`` and ``param[f]`` reads on port 1, sibling 1 on state port 0
t+1    drive sibling 2 on state port 0 and sibling 3 on state port 1
t+2    ``state[f]`` and ``param[f]`` registered; compute the new state word, the
       eligibility, the grant decision (G), the drop decision (A) and the new
       parameter word (M); register them
t+3    drive the ``state[f]`` write (and ``param[f]`` for M) on port 0; siblings
       registered; compute the level 1 node of f's group
t+4    level 2 node
t+5    level 3 node
t+6    level 4 node (the root), registered at the end of the cycle
t+7    root visible
====== ==============================================================================

For G, f is the root winner read at phase 0. The siblings are the other three
flows of f's group of four (f with bits 1:0 replaced), in increasing order of
flow number, and their eligibility comes from the bitmap. Each level
recomputes f's node at that level from its four children: level 1 from the
four leaves (the new word of f and the three siblings), level k from the four
level k-1 nodes of f's group at that level. Each node holds
``{valid, ts[19:0], flow[7:0]}``. The four-way minimum takes the valid
children only, then the earliest ``ts`` by the sign comparison, then the
lowest flow number.

Events start four cycles apart. Each event's SRAM reads are registered after
the previous event's write (the write is driven in t-1 and the reads in t and
t+1), and each event reads every tree level four cycles after the previous
event wrote it. Overlapping events on one tree path therefore see each other's
results through the SRAM and the level registers, with no bypass network, and
results follow the slot order. State port 0 is busy in phases 0, 1 and 3 of
each event, state port 1 in phases 0 and 1, parameter port 1 in phase 0 and
parameter port 0 in phase 3, so no port has two accesses in one cycle, and no
word is read on port 1 in the cycle in which port 0 writes.

The SRAM accesses in t, t+1 and t+3 are fixed. Logic that does not fit cycle
t+2 is retimed into t+1, not given a cycle of its own, because a later write
would meet the next event's read of the same word on port 0. One extra stage
may go into the tree levels, which makes the root visible at t+8, still in
time for the next grant decision.

An arrival taken at phase 8 is in the root at phase 15, 7 cycles later,
within the 12 that the requirement allows. From the event port, an arrival
that finds its lane's FIFO empty reaches the root within 24 cycles.

Event details
~~~~~~~~~~~~~

Every event reads both words of f, and every event writes the state word back
in t+3, changed or not. The M event writes the parameter word too, for a
parameter write only. All decisions in t+2 use ``now`` as registered in that
cycle.

The G event grants when the flow is eligible, ``now + tol - ts`` has a clear
sign bit, and the registered XOFF is low. The grant stage registers the grant
and the flow at the end of t+2, so ``grant_valid`` is high in t+3 (phase 3).
Without a valid root at phase 0 the G slot is empty.

The A event takes the FIFO head at phase 8 if the FIFO holds one in that
cycle, including a head that first shows in phase 8. ``arrival_take`` is
therefore decided in phase 8 itself, and the A event's read addresses reach
the SRAM pins through a 2:1 multiplexer from the decoder's head register. The
G and M slots decide in the cycle before and drive the pins from flops. An
arrival or an access for a flow at or above ``FLOWS_PER_LANE`` makes no SRAM
access and no tree update, and only gives its done pulse. The A event reports
its outcome to the decoder in t+2 (a done pulse with a drop flag), which the
decoder uses for its drop counter and for the counter-read wait.

The M event takes a due refresh first, else the pending configuration access.
The lane samples ``config_valid`` and the access in phase 3, so an access that
the decoder presents by phase 3 runs in that cell time's M slot.
A configuration access for a flow at or above ``FLOWS_PER_LANE`` is answered
with an error and changes nothing. The read words of f go back to the decoder
with a done pulse in t+2.

Decoder and lane signals
~~~~~~~~~~~~~~~~~~~~~~~~

All are on the core clock. The decoder's side is on the ungated clock and the
lane's on its gated clock, and each lane signal is held while the lane's clock
is stopped.

====================== ====== ==============================================================
Signal (per lane)      From   Meaning
====================== ====== ==============================================================
``arrival_valid``      dec.   the lane's FIFO is not empty
``arrival_flow[7:0]``  dec.   flow of the FIFO head
``arrival_take``       lane   pops the head, in the A slot's cycle t
``arrival_done``       lane   pulse in t+2 of an A event that took an arrival
``arrival_drop``       lane   with ``arrival_done``: the arrival was dropped
``config_valid``       dec.   an access for this lane is waiting
``config_op[1:0]``     dec.   0 parameter write, 1 parameter read, 2 state write, 3 state read
``config_flow[7:0]``   dec.   flow
``config_wdata[31:0]`` dec.   the SRAM word to write (state or parameter layout)
``config_take``        lane   the M slot takes the access, in its cycle t
``config_done``        lane   pulse in t+2 of that M event
``config_error``       lane   with ``config_done``: flow out of range, nothing done
``config_rdata[31:0]`` lane   with ``config_done``: the word read (state or parameter)
``grant_pulse``        lane   pulse with ``grant_valid``, for the grant counter
``init_done``          lane   the lane has cleared both SRAMs
``now[19:0]``          rtc    real time, to every lane
``cell_time[7:0]``     timer  phase in bits 3:0, cell-time count in bits 7:4
====================== ====== ==============================================================

For a state write, ``config_wdata`` holds the written ``ts`` and backlog, and
the lane applies the limit on ``ts``. For a parameter write it holds the
parameter word, and the lane applies the re-enable rule.

Refresh
~~~~~~~

Each lane has a refresh request flop on the ungated clock. It is set in the
cycle in which ``cell_time`` is 255, and cleared when an M slot takes it, so
the refresh runs in phase 4 of the next cell time. The refresh pointer, on the
lane's gated clock, moves to the next flow after each refresh and wraps from
``FLOWS_PER_LANE - 1`` to 0.

Clock gate
~~~~~~~~~~

Each lane's clock gate is enabled while the lane holds any of:

* a FIFO entry (``arrival_valid``);
* a waiting configuration access (``config_valid``);
* a due refresh;
* a valid root;
* an event in flight (t to t+7);
* its SRAM initialization, or the core reset.

Idle power, with every lane empty and the reference running, is then the
ungated branch (decoder, real-time counter, cell timer and the refresh
requests) and one refresh every 16 cell times. The standard cells' idle power
must be at most 15% of their power under the bench's saturated workload at
``ss_100C_1v60``, where the targets are set. In ``scan_shift`` the gate's
test enable (``scan_en``) opens it.

Clocks, modes and resets
------------------------

=============== ================ ============================= ========= ================
Clock           SDC name         Source                        Period    Mode
=============== ================ ============================= ========= ================
core            ``clk``          port ``clk``                  12.8 ns   ``func``
reference       ``ref_clk``      port ``ref_clk``              51.44 ns  ``func``
scan shift      ``scan_clk``     ports ``clk`` and ``ref_clk`` 40 ns     ``scan_shift``
scan capture    ``scan_clk``     port ``clk``                  40 ns     ``scan_capture``
scan capture    ``scan_ref_clk`` port ``ref_clk``              40 ns     ``scan_capture``
=============== ================ ============================= ========= ================

Setup uncertainty is 0.38 ns and hold uncertainty 0.05 ns for every clock.
``clk`` and ``ref_clk`` are asynchronous. The only crossing is the reference
toggle, through a two-flop synchronizer. In test mode the chip's test
controller drives one 25 MHz clock on both clock ports, so the design has no
clock mux.

``rst_n`` and ``ref_rst_n`` are asynchronous, active low, and released through
a ``reset_sync`` in their own domain. ``test_mode`` bypasses both
synchronizers. The interface document gives what each reset clears and its
minimum length. Registers that hold only data (tree node timestamps and flow
numbers, SRAM read registers, FIFO words) have no reset, because their valid
bits cover them.

The real-time counter toggles a flop on every ``ref_clk`` edge. The core side
synchronizes it and, on each change, adds ``RTC_INC`` to a 36-bit accumulator
(20 integer and 16 fraction bits, Number Representation and Computer
Arithmetic, section V, Fixed-Point Numbers). ``now`` is the integer part.
``RTC_INC`` is a 4.16 fixed-point value that resets to 263,374, which is
51.440329 / 12.8 = 4.0187757 rounded to 16 fraction bits. The rounding error
of 7.4e-6 units a tick accumulates to 0.12 ms a day, which is far inside the
window and is corrected by software through ``RTC_INC_WRITE`` where it
matters.

Scan test
~~~~~~~~~

The block has full scan with ``scan_en``, ``test_mode`` and eight chains,
``scan_in[7:0]`` to ``scan_out[7:0]``, declared in the RTL and stitched by
location after global placement. Every clock gate takes ``scan_en`` on its
test enable. The reference-domain flops form the head of one chain and pass
into the core tree through a lock-up latch, because in scan shift one clock
reaches two trees of different insertion delay. The last flop of each chain
holds data and has no reset, so it drives ``scan_out`` through an AND gate
with ``test_mode``. In func ``scan_out`` is then low from power-up on, as in
the RTL, and a four-state simulation of the netlist sees no unknown there.

A stuck-at pattern shifts in with ``scan_en`` high, is captured by one edge
with ``scan_en`` low, and shifts out with ``scan_en`` high again, all with
``test_mode`` high and the same 25 MHz clock on both clock pins. The interface
document (section Test mode) gives the cycle at the ports, when ``scan_en``
may change, and the skew that the chip's top may leave between the ``clk``
and ``ref_clk`` pins. In the capture cycle the design behaves as follows.

* Each lane's clock gate follows its functional enable, since its test enable
  is low. A lane whose enable flop was loaded low gets no capture edge, and
  its registers keep the values shifted in. The pattern generator must model
  the gates, which are ordinary scan-visible logic.
* ``test_mode`` hands ``rst_n`` and ``ref_rst_n`` past both reset
  synchronizers to every register. The tester holds both high, so no register
  is reset in capture, and the synchronizers' own flops capture like any
  other.
* The lock-up latch feeds only the scan input of the first core flop of its
  chain, which ``scan_en`` low deselects, so it plays no part in capture.
* The SRAMs are in no chain. Their inputs come from scan flops and their
  clocks run in shift, so their contents and outputs are unknown to the
  patterns. The pattern generator treats them as black boxes with unknown
  outputs, and the read registers that load from them are masked in capture.
  Scan does not test the arrays.
* The reference toggle flips on the capture edge and its synchronizer's first
  flop samples it on the same edge. That path is the one that the pin skew
  endangers, and it is timed with it.

At-speed capture is not part of the test plan. The requirements give only the
25 MHz scan clock, and the block has no clock mux or pulse generator to make a
launch and capture pair 12.8 ns apart, so scan tests stuck-at faults and no
delay faults. Capture therefore runs at 40 ns like shift.

The register paths of capture are those that ``scan_shift`` already times. The
kit's scan flop (``sdfxtp``, ``sdfrtp`` and the like) checks its data and scan
inputs without a condition on the scan enable, and its clock gate
(``sdlclkp``) its two enables alike, so sign-off times the data paths in
``scan_shift`` with the same clock, period and ``test_mode`` as in capture.
The worst-path record lists both modes side by side. Mode ``scan_capture``
(``flow/cell_scheduler_scan_capture.sdc``) therefore carries what capture
adds to ``scan_shift``:

* ``scan_en`` free and timed as a tester input against ``scan_clk`` at every
  scan flop and clock gate, on its rise and on its fall,
* the pin skew. The ``ref_clk`` pin takes the scan clock as a clock of its
  own, ``scan_ref_clk``, with the same edges and a source latency of -0.5 to
  +0.5 ns, so that every path between the two trees is timed with the skew
  and paths inside either tree are not. The configurations declare the two
  clocks related. Sign-off takes a source latency only on a clock, and on one
  clock for both pins the spread would also reach every port path, whose
  reference pin earns no reconvergence credit.
* the tester's budgets on every other port, as in ``scan_shift``,
* the raw resets bounded to one core period, as in ``scan_shift``.

Stuck-at patterns
^^^^^^^^^^^^^^^^^

The block's stuck-at patterns are made for each ECO database's final netlist
by the project's pattern generator (``make atpg``, ``make eco-tp-atpg`` and
``make eco-mbist-atpg``, sources in ``atpg/``) and applied in three kinds,
all with ``test_mode`` high:

* the chain test, a flush of alternating values followed by a single one
  through all eight chains with ``scan_en`` high,
* capture patterns, each a load, one capture edge as above and an unload,
* reset patterns, each a load, a pulse on both resets with the clock stopped,
  and an unload (interface, section Test mode). In test mode the pulse
  reaches every register past the synchronizers, so it tests the reset pins
  that the capture patterns hold high.

The generator takes each cell's function from the kit's Liberty and models
the capture cycle as this section gives it: each lane's clock gate as logic,
the lock-up latch as open while the clock is low, the SRAM outputs as
unknown, and both clock domains capturing on one edge. Read registers that
load an unknown value are masked in the unload. A fault counts as detected
only where the good and the faulty value are both known and differ at a
strobed output or an unmasked unload bit, and as detected by the chain test
only where a simulation of the flush itself shows it. A fault that stops a
scan flop shifting (its ``SCE`` stuck at 0, or a scan-enable buffer that
feeds only ``SCE`` pins) is graded by a three-valued simulation of the flush
and the first 8 patterns in tester order from an unknown start, in which a
chain register at or after the fault's cut takes the good value only where a
later compare of the same shift checks that bit. It is detected by the chain
test where the flush shows it, and detected in shift (a class of its own,
counted as detected) where a pattern's load or unload does.

Coverage counts stuck-at 0 and 1 on every pin of every logic cell and SRAM
and on every port. Faults that are structurally undetectable (proved
redundant, tied in the netlist or unused) leave the test-coverage
denominator, and no other class does:

* fault coverage = detected / all faults,
* test coverage = detected / (all faults - structurally undetectable).

Possibly detected faults earn no credit. Faults that are untestable only
under the test set-up (held by ``test_mode`` or blocked or masked by the
SRAMs) stay in both denominators. The patterns test neither the SRAM arrays
nor delay faults.

Timing views
~~~~~~~~~~~~

The block's Liberty views of ``func`` model that mode as sign-off times it,
with ``scan_en`` and ``test_mode`` held low. A timing model cannot pass on
case values that the top level sets at its pins, so a view written with the
test controls free would keep the paths that exist only in test, such as the
raw reset through the ``test_mode`` bypass to every register, and a top-level
timing of ``func`` would judge them. In these views ``scan_en``,
``test_mode`` and ``scan_out`` have no timing arcs and ``scan_in`` has its
setup bound and no hold check, and the top level holds ``scan_en`` and
``test_mode`` low in ``func``.

The views of ``scan_shift`` are written from that mode's constraints with
``scan_en`` left free, so that it keeps its setup and hold checks, and with
``test_mode`` held high. They serve the top level's timing of both test
modes. The scan clock is split into one clock a pin, with the same edges,
because a timing model keeps only the first port of a clock. They carry no
pin skew, since the top level times its own skew between the two clock pins.

Floorplan and clocking
----------------------

The block is laid out flat in a core 1.4 times as tall as it is wide, sized
for 46% starting utilization: the synthesized standard-cell area plus the
eight SRAMs, divided by 0.46. The core is cut into four horizontal lane bands,
lane 0 at the north. Each band holds its lane's two SRAMs side by side in the
west part, with rows on all four sides of each macro, and its tree and grant
stage in the east part, beside the lane's grant and XOFF pins. The decoder,
the real-time counter and the cell timer sit in a strip along the west edge,
over the bands of lanes 1 and 2, beside the event and status pins. Signals route
on li1 to met4; the grid has met1 rails, met4 straps and met5 straps that also
cross every SRAM. The floorplan document derives every size, channel and
position, and the flow document gives the stages and their settings.

The ``clk`` pin sits on the south edge below the boundary between the SRAM
columns and the trees. The root buffer and the four lane clock gates sit
beside it, and each gated lane clock climbs a spine of strong clock buffers on
met4 to its band, where the tree builder fans it out. The ungated branch feeds
the decoder strip, the real-time counter and the cell timer. Insertion delay
(at most 3.5 ns) and skew (at most 0.6 ns) are measured for each tree at every
corner, and the design keeps 0.2 ns of insertion margin for the later rise in
met1 to met3 wire capacitance.

Size
----

The lane size is the parameter that moves the cell count. The first synthesis
at 192 flows per lane gave 30,192 cells (10,116 registers), and 39,105 cells
after routing. Each lane's tree and flow update shrink by about 230 cells for
every 16 flows fewer, so 176 flows per lane come nearest the planned 38,000
placed cells, and the block is built with ``FLOWS_PER_LANE = 176``. The run
records give the counts at each size. Placed cells are the standard cells of
the final layout other than fill, decap and tap cells, and "about 38,000" is
held to within 5% by the project's outline check.

=========================== =========== =========== ==========================
Unit (192 flows)            Cells each  Count       Total
=========================== =========== =========== ==========================
tournament tree             4,397       4           17,588
flow update                 2,340       4           9,360
grant stage                 108         4           432
decoder, counters, timers   2,708       1           2,708
=========================== =========== =========== ==========================

The throughput and the cycle schedule do not depend on the size: each lane
still takes one arrival and issues one grant per cell time, and the tree keeps
four levels for any size from 96 to 192 flows.

RTL freeze
----------

The RTL is frozen at commit ``f4d3c4c``, with ``FLOWS_PER_LANE = 176``. Its
netlist (29,270 cells, 393,914 um2 of standard cells) fixed the outline at 46%
starting utilization and 1.4 height over width: a core of 1733.28 x
2426.24 um and a die of 1751.68 x 2442.56 um (4.279 mm2). From the freeze on,
an RTL change needs a reason from a report, a review or a failing test, and a
change after layout closure is made as an ECO.

The closing layout is the frozen database: the final stage of the flow at
commit ``5ab9487`` (release 1.3; release 1.2's was that of ``5555c17``), which
``make final`` rebuilds from the committed files at eight threads and ``make
frozen-check`` compares with the checksums of its DEF and netlist in
``flow/frozen.sha256``. The RTL stays frozen, and the frozen flow changes only
in a release that rebuilds the database and its checksums, with the outline
and pins of the released abstract.

Kit update
----------

The late kit update bars sixteen cells of ``sky130_fd_sc_hd`` and raises the
wire capacitance per unit length of met1, met2 and met3 by 10%. Wire and via
resistance are unchanged. ``make kit-update`` derives the barred cells, the
flow's don't-use list, the flow's layer RC and the extraction rules from the
installed kit into ``build/kit_update/``, and stops with an error where the
kit lacks a cell class or a layer that a rule below names. The frozen
database is brought onto the updated kit by an ECO, not by a new layout.

Barred cells
~~~~~~~~~~~~

The barred cells are rules over the typical Liberty (``tt_025C_1v80``),
evaluated on each cell's input pins, output function, area and
``cell_footprint``. The slow and fast Liberty give the same sixteen names,
which ``make kit-update`` checks on every run. A cell's inputs are its pins of
direction ``input`` other than supplies, and its drive is the number after the
last underscore of its name.

* 3-input XOR and XNOR: every cell with one output whose function is the odd
  (XOR) or even (XNOR) parity of exactly three inputs, at every drive. The
  full adders have a sum of that function but also a carry output, and are
  kept.
* 4-input AOI and OAI, drive 1: every cell of drive 1 with exactly four
  inputs and one output whose function is the complement of an OR of AND
  terms (AOI) or of an AND of OR terms (OAI), with at least two terms, one of
  them of two inputs or more, and every input in exactly one term. The kit's
  active-low inputs (``*_N``) enter their term complemented.
* Smallest clock buffer and clock inverter: the cell of least area in the
  kit's clock buffer and clock inverter families, which are the cells whose
  ``cell_footprint`` begins with ``clk``, whose function is ``X = A`` or
  ``Y = !A``, and whose only supply pins are ``VPWR``, ``VGND``, ``VPB`` and
  ``VNB``.

"4-input" is read as a cell's count of logic inputs, the count that makes
``xor3`` a 3-input XOR. This gives the AOI families ``a22oi``, ``a31oi``,
``a211oi`` and ``a2bb2oi`` and their OAI duals. ``a41oi`` and ``o41ai`` have a
4-input stage but five inputs, and are kept. ``a2bb2oi`` and ``o2bb2ai`` are
counted, because their active-low inputs are still logic inputs of one
AND-OR-invert. The non-inverting ``a22o`` and its kin have no output
inversion, ``nand4`` and ``nor4`` have one level of logic, and ``a21boi`` and
``o21bai`` have three inputs, so none of them is barred. No family has a drive
below 1, so only the ``_1`` cells are barred. The low-power ``clkinvlp`` and
the delay buffers ``clkdlybuf4s*`` have the footprints ``inv`` and ``buf`` and
are outside the clock families (and larger than 3.754 um2 in any case), and
the ``lpflow`` keep-alive variants are on the platform's don't-use list
already.

============================ ======================= ======= ===========
Cell (``sky130_fd_sc_hd__``) Rule                    Inputs  Area (um2)
============================ ======================= ======= ===========
``xor3_1``, ``_2``, ``_4``   3-input XOR             3       23.8 to 27.5
``xnor3_1``, ``_2``, ``_4``  3-input XNOR            3       22.5 to 26.3
``a22oi_1``                  4-input AOI, drive 1    4       7.507
``a31oi_1``                  4-input AOI, drive 1    4       6.256
``a211oi_1``                 4-input AOI, drive 1    4       7.507
``a2bb2oi_1``                4-input AOI, drive 1    4       8.758
``o22ai_1``                  4-input OAI, drive 1    4       6.256
``o31ai_1``                  4-input OAI, drive 1    4       7.507
``o211ai_1``                 4-input OAI, drive 1    4       7.507
``o2bb2ai_1``                4-input OAI, drive 1    4       8.758
``clkbuf_1``                 smallest clock buffer   1       3.754
``clkinv_1``                 smallest clock inverter 1       3.754
============================ ======================= ======= ===========

After the update, the flow's don't-use list is the platform's
``DONT_USE_CELLS`` followed by these sixteen cells.

Wire capacitance
~~~~~~~~~~~~~~~~

The flow estimates wires from the layer RC that the platform's ``setRC.tcl``
sets with ``set_layer_rc``. The ``-capacitance`` of met1, met2 and met3 is
multiplied by 1.1, and li1, met4, met5, every resistance, the vias and the
``set_wire_rc`` layers are unchanged.

Extraction uses the kit's OpenRCX rules (``min``, ``nom`` and ``max`` in
``libs.tech/openlane`` of sky130A, at the fast, typical and slow corners).
Each file numbers its layers Metal 1 to Metal 6 from the bottom, so Metal 1 is
li1, Metals 2 to 4 are met1 to met3, and Metals 5 and 6 are met4 and met5; the
table widths (the minimum width of each layer) confirm this. In every
``OVER``, ``UNDER``, ``OVER``-``UNDER`` and ``DIAGUNDER`` table of Metals 2, 3
and 4, the coupling and ground (fringe) columns are multiplied by 1.1, and the
spacing and resistance columns are kept, which is 43 tables and 1,050 entries
in each file. The ``RESOVER`` tables and every table of Metals 1, 5 and 6 are
unchanged. A wire's capacitance comes from the tables of its own layer, and
the layers around it only select the table, so the capacitance of a met1 to
met3 wire to li1 or met4 rises by 10%, while an li1 or met4 wire keeps its
own. The update names only the wire capacitance of met1 to met3, and this
matches the layer RC, which has one figure per layer.

ECO
~~~

The ECO database must hold no barred instance, keep every SRAM and every pin
of the frozen database, and change at most 6% of the frozen netlist's other
instances. It must meet every other target of the frozen design under the
updated kit: no negative slack in any mode at any corner, setup slack of at
least 0.4 ns at the slow corner, clock insertion of at most 3.3 ns, and the
locked limits' slew and skew bars. A new frozen database is accepted only
when the kit-margin timing and the ECO made from it keep 0.45 ns of setup at
the slow corner, which ``make kit-margin`` and ``make eco-timing`` judge. It is done when it is signed off on the
updated kit (``signoff/cell_scheduler_eco.toml``, whose corners take the
updated extraction rules). The RTL, the synthesized netlist and the frozen
design's scripts stay as they are, and no RTL or test change was needed. The
patch in ``eco/`` belongs to the test-point ECO (section SRAM test points).

The ECO runs in four stages (``flow/eco.mk`` and ``flow/eco/``), each of which
saves a database and reruns only when the content of its inputs changes.

======== =====================================================================
Stage    Work
======== =====================================================================
count    barred instances of the frozen database by class, with those on clock
         nets, and its timing on parasitics extracted with the updated rules
replace  each barred instance replaced by allowed cells of the same function,
         with every unchanged cell locked while the new and resized cells are
         legalized
repair   slew, setup and hold in ``func`` with ``scan_en`` and ``test_mode``
         free, then hold in ``scan_shift`` and in ``scan_capture``, on the
         frozen layout's updated parasitics, with the barred cells as
         don't-use
route    incremental global route, the wires of every net whose pins changed
         or moved taken out, detailed route of those nets, antenna repair,
         fill and supply connections, then the database, DEF, netlist and GDS
======== =====================================================================

A drive-1 AOI or OAI takes the drive-2 cell of its family, and the smallest
clock buffer or inverter the next size, under the same name and with the same
lower left corner. A 3-input XOR or XNOR becomes a 2-input XOR of inputs A and
B followed, under the old name and on the old output net, by a 2-input XOR or
XNOR of that and input C. The repair may size cells and add buffers only: it
swaps no pins, rebuilds no logic, copies no gates and moves no cell. No cell
is synthesized or placed again, and no SRAM or pin is touched.

Changed instances
~~~~~~~~~~~~~~~~~

The frozen netlist's instances are those of the frozen database other than
tap, fill, decap and end cells, with the SRAMs and antenna diodes. The barred
ones among them are the ECO's own work, and the others are the base of the
6%. An instance of the base is changed when, in the ECO database, it is
missing (removed), it has another cell (resized or replaced), its placed
origin or orientation differ (moved), or one of its pins is on another net
(reconnected), nets being compared by name. Every instance of the ECO
database that the frozen netlist lacks is changed too (added): the second
cell of a split XOR or XNOR, repair and hold buffers, and the diodes and gates
that antenna repair adds. Each changed instance counts once. A barred
instance that is replaced under its own name is not counted, even where its
wider replacement moved. The changed share is the count of changed instances
over the base.

Sign-off's figures ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` count the barred instances that were replaced under their own
names as resized, and again as moved where they had to move, and they do not
count reconnections. The ECO configuration's goal takes the frozen database's
barred count off their sum before it divides by the base, which bounds the
share that sign-off sees from above. ``scripts/check_eco.py`` counts the whole
share as defined here, reconnections included.

SRAMs and pins
~~~~~~~~~~~~~~

Every SRAM of the frozen DEF must be in the ECO DEF with the same cell,
placement status, origin and orientation, to the database unit. Every pin of
the frozen DEF must be in the ECO DEF with the same net, direction, use,
layers, shapes and placement, and the ECO DEF must have no other pin.
Sign-off's ``[frozen]`` table compares the outline, the ports, the pin shapes
and the pin order with the frozen DEF as well.

SRAM test points
----------------

The SRAM test points belong to the patched design of the test-point ECO
(configuration ``cell_scheduler_eco_tp``), not to the frozen RTL, which stays
as it is. ``make eco-tp-rtl`` applies ``eco/test_points.patch`` to a copy of
the RTL in ``build/cell_scheduler_eco_tp/rtl`` and writes a design description
that names the copy. The pattern generator treats every SRAM as a black box
(section Scan test), so a net that only drives a macro input ends unobserved.
The test points make every such net observable in capture.

Each ``sram_256x32`` wrapper holds an instance ``u_test_points`` of
``sram_test_points`` (parameter ``WIDTH``, ports ``clk``, ``test_mode`` and
``taps``). Its taps are the macro inputs that logic drives, 51 in the state
SRAM and 50 in the parameter SRAM, whose ``web0`` is tied low. The interface
document (section SRAM test points) gives their order and the register names.
The wrapper's clock, the lane's gated clock, clocks the test points, so they
stop with their lane. ``scheduler_lane`` passes ``test_mode`` to both
wrappers, and ``cell_scheduler`` connects its ``test_mode`` port to every
lane, so no port is added.

Inside the module each tap is ANDed with ``test_mode`` on its own, and each
group of eight consecutive taps is XORed into one observe register. The
gated nets carry the ``keep`` attribute, which stops synthesis from moving
``test_mode`` behind the XOR trees, so nothing behind the gates toggles in
functional operation. The observe registers have no reset and carry
``keep`` too, because nothing reads them until the layout stitches them into
the chains. Nothing is added between the macro outputs and the read
registers, so the read paths keep their half period (section SRAM timing).

=============================== ========== ============== ======
Test points                     State SRAM Parameter SRAM Block
=============================== ========== ============== ======
taps and AND gates              51         50             404
observe registers               7          7              56
two-input XOR and XNOR cells    44         43             348
cells of the module alone       104        102            824
=============================== ========== ============== ======

The module alone also holds two inverters on ``test_mode``. Synthesized with
the block, the patched RTL gives 29,942 cells and 9,528 registers against the
frozen RTL's 29,278 and 9,472. That is 664 cells more, fewer than 824, because
the block shares the buffering of ``test_mode`` and merges some gates with the
inversions of their drivers.

With ``test_mode`` high a capture edge loads each observe register with the
parity of its eight gated taps, so a fault that changes one tap flips its
register. With ``test_mode`` low every gated net is 0 and the registers load 0.
The test points leave these faults untested:

* faults on the SRAM instances' own input pins, which act inside the macro,
  behind the branch that the tap observes,
* faults on the read registers' inputs from the macro outputs, because the
  outputs stay unknown to the patterns and the test points add no sequence
  that writes, reads and captures a word (these stay ATPG-untestable),
* faults on ``wmask0``, the parameter SRAMs' ``web0`` and the macro clocks,
  which are not tapped.

Checking
~~~~~~~~

``make eco-tp`` runs every step below, each even after a failure. The proofs
hold ``scan_en`` at 0. The equivalence checker leaves out registers that
nothing reads, so each proof gives both designs extra outputs that carry the
observe registers' data inputs. Against the frozen RTL these outputs are held
at 0. ``NETLIST`` names the netlist of the netlist proofs, the synthesized one
by default, and the layout's netlist later.

======================== ==============================================================
Target                   Check
======================== ==============================================================
``eco-tp-synth``         the patched RTL synthesized as the frozen RTL is, with the 56
                         observe registers kept under their names
``eco-tp-cells``         the module alone at 51 and 50 taps, its cells by type, and no
                         cell that the kit update bars
``eco-tp-bench``         testbench of the patched RTL: each tap of the eight SRAMs
                         toggled alone with ``test_mode`` high must flip its own
                         register and no other, and with ``test_mode`` low no observe
                         register or gated tap may leave 0 after the first clock, under
                         random taps and under the block's own traffic
``eco-tp-bench-bad``     the testbench on patch variants with ``csb0`` and ``csb1``
                         swapped and with one tap ungated, which it must fail
``eco-tp-equiv-rtl``     the patched RTL with ``test_mode`` low against the frozen RTL
``eco-tp-equiv-rtl-bad`` the same on variants with one wrapper reset by ``test_mode``
                         and with one tap ungated, which must differ
``eco-tp-equiv-low``     ``NETLIST`` against the patched RTL with ``test_mode`` low
``eco-tp-equiv-high``    ``NETLIST`` against the patched RTL with ``test_mode`` high
``eco-tp-equiv-bad``     the high proof on copies of ``NETLIST`` with one tap moved to
                         another lane's net and one AND gate on ``scan_en`` in place of
                         ``test_mode``, which must differ at the register they change
======================== ==============================================================

A tap gated by ``scan_en`` in place of ``test_mode`` is the same in
``eco-tp-equiv-rtl`` and ``eco-tp-equiv-low``, where both are 0. The high proof
holds ``test_mode`` at 1 and tells it apart.

Layout of the test points
~~~~~~~~~~~~~~~~~~~~~~~~~

The test points reach the layout as a functional ECO on the routed ECO
database, which stays as released (``flow/eco.sha256``). The stage
(``flow/eco_tp.mk``, described in the flow document) places the cells of
both test-point netlists beside the drivers of their taps, in the lane's
logic strip or the rows above its SRAMs and never in the west channel or the
channel between the SRAMs, moves no cell of its start, clocks each observe
register from a leaf of its lane's tree and stitches it into a scan chain.
It must meet these targets, with the updated extraction rules:

============================================ ===============================
Target                                       Bound
============================================ ===============================
setup slack in ``func`` at ss                at least 0.4 ns
hold slack, every mode and corner            at least 0
clock-pin slew at tt                         at most 135 ps
clock insertion delay, each tree             at most 3.3 ns
changed share against the frozen database,   at most 6%
barred replacements left out
cells of the start moved                     none
macros, pins and outline                     those of release 1.2
barred cells                                 none
chain lengths                                within a few flops of each
                                             other
stuck-at test coverage, uncollapsed          at least 98% (aim)
============================================ ===============================

The configuration's own goal counts the stage against its start, with no
barred count taken off and the start's base (its logic instances and
antenna diodes). In ``func`` the test points are off by case analysis on
``test_mode`` and only their load on the tapped nets is timed, and in
``scan_capture`` their paths are timed at the scan clock. The same stage
splits the seven leaves of the core tree that set the ECO database's worst
clock-pin slews.

Memory built-in self-test
-------------------------

The memory built-in self-test (MBIST) belongs to the patched design of the
MBIST ECO (configuration ``cell_scheduler_eco_mbist``), not to the frozen RTL
or to the test-point design, which stay as they are. ``make eco-mbist-rtl``
applies ``eco/test_points.patch`` and then ``eco/mbist.patch`` to one copy of
the frozen RTL in ``build/cell_scheduler_eco_mbist/rtl`` and writes a design
description that names the copy. No port is added: the test is started and
read through the event and status ports with ``test_mode`` high, or through
the scan chains alone.

Algorithm
~~~~~~~~~

Each lane runs March C- over every word of both of its SRAMs in parallel,
once with each of six data backgrounds D, in this order: solid
(``0x0000_0000``), ``0x5555_5555``, ``0x3333_3333``, ``0x0F0F_0F0F``,
``0x00FF_00FF`` and ``0x0000_FFFF``. Bit i of background k (k from 1 to 5) is
the inverse of bit k - 1 of i, so that after the six passes every pair of
bits of a word has been written and read in all four value combinations,
which the coupling faults between the bits of one word need (design review,
finding M2). With ``~D`` the inverse of the background, one pass is the six
march elements

================ ========= ============================ ===========
Element          Order     Operations on each word      Operations
================ ========= ============================ ===========
M0               up        write D                      256
M1               up        read D, write ~D             512
M2               up        read ~D, write D             512
M3               down      read D, write ~D             512
M4               down      read ~D, write D             512
M5               up        read D                       256
================ ========= ============================ ===========

Up runs from word 0 to word 255 and down from 255 to 0. A pass is 2,560
operations, 10 a word, and the test is 15,360, 60 a word, one operation a
cycle with no idle cycle between elements or passes.

A read reads the word on every port whose output reaches a read register:
both ports of the state SRAM, and port 1 of the parameter SRAM, whose port 0
only writes. A write writes the word through port 0 of each SRAM, and port 1
then stays deselected, so port 1 never reads the word that port 0 writes in
the same cycle. Both SRAMs of a lane take the same operation, address and
word in every cycle.

Each read's word reaches the read registers one cycle after the macro latches
the read, and the comparator compares them with the expected word in the
cycle after that. Port 0 of the state SRAM has read registers on bits 31:12
alone, because nothing reads its bits 11:0, so the comparator checks those
20 bits of port 0 and all 32 of port 1. A mismatch on any compared bit sets
the SRAM's fail flag, which stays set until a core reset.

Structure
~~~~~~~~~

==================== =============================== ==================================
Module               Instances                       Function
==================== =============================== ==================================
``mbist_sequencer``  ``u_lane[N].u_mbist_sequencer`` the march: operation, address,
                                                     write word, expected word, compare
                                                     strobe and done flag of lane N
``sram_collar``      ``u_lane[N].u_state_ram``       a 2:1 multiplexer on every macro
                     ``.u_collar``, and the same in  input that logic drives, and the
                     ``u_param_ram``                 read registers' load enables
``sram_comparator``  ``u_lane[N].u_state_ram``       the read registers against the
                     ``.u_comparator``, and the      expected word, and the sticky fail
                     same in ``u_param_ram``         flag
``mbist_control``    ``u_decoder.u_mbist_control``   the run register and the decode of
                                                     the two opcodes
==================== =============================== ==================================

The sequencer runs on its lane's gated clock, as the wrappers do. The collar
selects the sequencer's signals while its select, ``test_mode`` AND the
decoder's run register, is high, and passes the functional signals whatever
the MBIST registers hold while it is low. It covers both ports' select and
address, port 0's write enable (state SRAM) and port 0's write data,
including the parameter SRAM's five upper data bits, which are tied low in
function. ``wmask0``, the parameter SRAMs' ``web0`` and the clocks stay tied.
The read registers' load enables follow the collar's outputs, so that the
march's reads reach them. Release 1.4's test-point taps take the collar's
outputs, the nets on the macro pins, so both multiplexer inputs and the
select stay observable to the stuck-at patterns (design review, finding M1).
Nothing is added between the macro outputs and the read registers, so the
read paths keep their half period (section SRAM timing).

Every MBIST register is a scan flop with an asynchronous reset from the core
reset: in each lane the sequencer's registers and the two fail flags, and in
the decoder the run register. The reset values are run low, done low, fail
low and the sequencer at the first operation of the first pass.

While ``test_mode`` and run are both high:

* each collar selects the sequencer,
* each lane's clock gate is held open (``test_mode`` AND run is ORed into
  its enable),
* the cell timer is held at 0, so that no lane reaches its decide slot, its
  arrival slot or a refresh time, and no event starts; the read registers'
  march data therefore never reach the tree, the flow state or the grant
  stage, and no grant leaves the block (design review, finding M3).

The test destroys the flow state and the SRAM contents, and run stays high
until a core reset. A core reset with ``test_mode`` low is therefore required
after the test and before functional use; it clears run, done and fail and
clears the SRAMs as after any reset.

With ``test_mode`` low the select is low, the opcodes are unknown, the cell
timer and the clock gates work as in function, and the patched design
behaves at every port as the test-point design does. The sequencer advances
only while its select is high, so a fall of ``test_mode`` during a run stops
the march where it is. ``test_mode`` is held by a case value in every mode
and timed in none, so a fall near an edge of ``clk`` can switch a collar and
its sequencer on different edges. ``test_mode`` therefore stays high from
before ``MBIST_START`` until done has been read, and after a fall during the
march done and fail mean nothing until the core reset, whether or not
``test_mode`` rises again.

Cells
~~~~~

The layout inserts each module as a gate netlist of its own, synthesized
alone at each of its parameters with the block's libraries and register
policy and with the kit update's barred cells left unused
(``make eco-mbist-cells``, into ``build/cell_scheduler_eco_mbist/cells``).
Each netlist is named after its variant.

========================= ===================== ===== =========
Variant                   Instances             Cells Registers
========================= ===================== ===== =========
``mbist_sequencer``       4                     95    26
``sram_collar_state``     4                     108   0
``sram_collar_param``     4                     105   0
``sram_comparator_state`` 4                     123   1
``sram_comparator_param`` 4                     93    1
``mbist_control``         1                     17    1
block                                           2,113 113
========================= ===================== ===== =========

A collar holds one ``a22o`` multiplexer for each macro pin that it selects
(51 in the state SRAM, 50 in the parameter SRAM), the inverters of its
select, the gates of its port controls and the logic that forms the write
word from the background and its inverse. A comparator forms the expected
word in the same way. The parameter SRAM's collar passes ``web0`` through as
an assignment and ties ``read0_next`` low.

Synthesized with the block, as the frozen RTL is, the patched RTL gives
31,943 cells and 9,641 registers against the test-point RTL's 29,942 and
9,528. The 113 added registers are the MBIST registers. The 2,001 added
cells are fewer than the modules' 2,113, because synthesis of the block
forms each lane's write word once for both collars, where each collar alone
forms its own, and merges other logic that the two SRAMs' modules repeat.
That saves more than the logic at the decoder's, the cell timer's and the
clock gates' registers adds. The collar keeps both inputs and the output of
each multiplexer, so that synthesis of the block also leaves one cell on
each macro pin, and the parameter SRAM's tied upper data bits become AND
gates of the select and the write word.

Timing of a run
~~~~~~~~~~~~~~~

Edge 0 is the rising edge of ``clk`` that sets run. The macros latch
operation n (from 0 to 15,359) at edge n + 1. The last read is latched at
edge 15,360, its word is compared in the cycle after edge 15,361, and edge
15,362 sets done together with the last update of the fail flags. Done and
fail then hold until a core reset. At 12.8 ns the test takes 15,362 cycles,
196.6 us.

Started by ``MBIST_START``, edge 0 ends the cycle in which the packet
completes. ``MBIST_STATUS`` samples the flags in the cycle in which it
completes, which is the cycle after its header is taken, and its answer
leaves on ``sts_data`` two cycles later, as every answer does.

Entry and readout
~~~~~~~~~~~~~~~~~

Through the ports (design review, finding M4):

#. Reset the block with ``test_mode`` low, as in function, and wait until
   ``evt_ready`` is high.
#. Raise ``test_mode`` and keep it, ``rst_n`` and ``ref_rst_n`` high from
   then on until done has been read, as in the scan modes. ``scan_en`` stays
   low and ``clk`` runs at 12.8 ns.
#. Send ``MBIST_START``. It waits, as ``COUNTER_READ`` does, until every lane
   FIFO is empty and no arrival is in flight, then sets run and answers.
#. Send ``MBIST_STATUS`` until its answer shows every done bit, at least
   15,362 cycles after the ``MBIST_START`` answer. A fail bit set names a
   faulty SRAM.
#. Lower ``test_mode``, and apply a core reset (``rst_n``; ``ref_rst_n`` may
   stay high) before functional use.

A reset in test mode is applied only with the clock stopped, as the
interface requires. A grant that an event decided before ``MBIST_START``
completed can still leave the block up to two cycles after edge 0; none
leaves after that until the core reset.

Through the scan chains alone, for the tester, since the event input comes
from another block on the chip:

#. With ``test_mode`` high and both resets high, shift in a load in which
   run is 1 and every other register with a reset holds its reset value; the
   registers without a reset may hold any value.
#. Lower ``scan_en`` and run ``clk`` at 12.8 ns for at least 15,362 cycles.
   The last shift edge is edge 0. ``ref_clk`` may run as in function or
   stay still.
#. Raise ``scan_en`` and shift out at the scan clock: the done and fail flags
   sit at their places in the chains, which the pattern file gives.

The scan load and unload take about 1,200 shift cycles each, 48 us at 25 MHz,
so the tester's MBIST program takes about 293 us.

Checking
~~~~~~~~

``make eco-mbist`` runs every step of the patched design's own checks, each
even after a failure; the run record lists them with their results. The
proofs hold ``scan_en`` at 0 and give both designs the observe registers'
data inputs as outputs, as the test-point proofs do. Where ``test_mode`` is
low the MBIST registers are a free input of the patched design, so the
proofs hold whatever those registers store. ``NETLIST`` names the netlist of
the netlist proofs, the synthesized one by default, and the layout's netlist
later.

=========================== ==============================================================
Target                      Check
=========================== ==============================================================
``eco-mbist-synth``         the patched RTL synthesized as the frozen RTL is, with the 113
                            MBIST registers and the 56 observe registers kept under their
                            names
``eco-mbist-cells``         each module alone at each parameter, its cells by type, its
                            registers under their RTL names, one cell on each pin that a
                            collar selects, and no cell that the kit update bars
``eco-mbist-equiv-rtl``     the patched RTL with ``test_mode`` low against the test-point
                            RTL
``eco-mbist-equiv-rtl-bad`` the same on variants with the parameter SRAMs' collars
                            selected by run alone and with ``MBIST_START`` taken with
                            ``test_mode`` low, which must differ
``eco-mbist-equiv-high``    ``NETLIST`` against the patched RTL with ``test_mode`` high,
                            once with the registers free and once with every register
                            paired with its own by name
``eco-mbist-equiv-low``     ``NETLIST`` with ``test_mode`` low against the test-point
                            database's routed netlist
``eco-mbist-equiv-bad``     the high proof on copies of ``NETLIST`` with one collar
                            multiplexer's data inputs swapped and with one status entry's
                            flag bit loaded as another entry's, which must differ where
                            they change
=========================== ==============================================================

The release bench of the patched design runs the test through the ports in its
run ``test=mbist``, in place of the frozen design's run ``test=random,seed=2``,
and checks done, no fail, no grant after edge 2 and the cycle count above,
also in the first march after a march that a fall of ``test_mode`` abandoned
and a core reset.
The memory fault bench replaces each macro by a model that injects one fault
at a time and checks that each fault sets its own SRAM's fail flag and no
other.

Layout of the memory self-test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory self-test reaches the layout as a functional ECO on the routed
test-point database, which stays as released (``flow/eco_tp.sha256``). The
stage (``flow/eco_mbist.mk``, described in the flow document) inserts each
module's gate netlist under its RTL path and the glue at the start's
registers, moves each macro pin and its test-point tap onto its collar
multiplexer, places the sequencers in their lanes' logic strips and every
other lane cell in the strip or the rows above the SRAMs, never in the west
channel or the channel between the SRAMs, with the collars and comparators
at least 60 um below the SRAMs' halo, as near the drivers and read registers
that they take as that band allows, moves no cell of its start, clocks
each new flop from a leaf of its tree and stitches it into a scan chain. The
decoder's new cells stand in the decoder's region, which lies in the west
channel (floorplan document), beside the registers that they read. It must
meet these targets, with the updated extraction rules:

============================================ ===============================
Target                                       Bound
============================================ ===============================
setup slack in ``func`` and ``mbist`` at ss  at least 0.4 ns
hold slack, every mode and corner            at least 0
clock-pin slew at tt                         at most 135 ps
clock insertion delay, each tree             at most 3.3 ns
new flops on one leaf                        at most two, each by the leaf's
                                             driver
cells of the start moved                     none
macros, pins and outline                     those of release 1.2
barred cells                                 none
chain lengths                                within a few flops of each
                                             other
global-routing overflow                      no worse than the start's one
                                             track
stuck-at test coverage, uncollapsed          at least 98%
============================================ ===============================

The changed share is recorded against the frozen database and against the
start, without a bound, because the requirements' 6% binds the kit-update
ECO database. In mode ``mbist`` the paths into the test points' observe
registers are off: with ``test_mode`` high their gates open every macro input
into their trees at speed, but nothing reads them outside a scan unload, and
``make eco-mbist-observe-check`` proves on the routed netlist that they reach
only scan inputs and the chains' ``scan_out`` gates.

Revision B
----------

Revision B is the released function laid out anew from RTL on the updated
kit, with spare cells for later metal-only fixes. The MBIST database carries
three functional ECOs on the frozen layout (the kit update, the test points
and the memory self-test). Revision B folds them into a new layout for the
next full-layer tape-out, and it becomes the database that chip integration
takes. Its configuration is ``cell_scheduler_revb``, with top module
``cell_scheduler``.

Design and test
~~~~~~~~~~~~~~~

The function, the ports, the four modes (``func``, ``scan_shift``,
``scan_capture`` and ``mbist``), the clocks (``clk``, ``ref_clk``,
``scan_clk`` and ``scan_ref_clk``), the constraint files and the test
procedures (the scan patterns and the MBIST program) are those of the MBIST
database. The pattern file and the tester's MBIST program are written again
for revision B's netlist by the same rules.

The RTL is the frozen RTL with the patches of the test points and of the
memory self-test, which make applies to a copy as the MBIST stage does, so
no second copy of the RTL is committed. No third patch is needed. Only the
scan chains read the 56 observe registers of the test points, and the chains
are stitched after global placement, so the floorplan's removal of dead
logic would take the registers out with their XOR trees (802 instances on
the first trial). A floorplan hook holds them through that step instead, and
the scan flop swap, which rebuilds every register, releases the hold.

Kit
~~~

Revision B is built on the updated kit (section Kit update). Synthesis and
every layout step that picks a cell leave the kit update's barred cells
unused, besides the platform's own don't-use list. Every estimate of the
flow uses the updated wire capacitances, and the flow's own timing and
sign-off extract with the updated rules at every corner. The routed netlist
must hold no instance of a barred cell.

Floorplan
~~~~~~~~~

The outline, the signal pins (position, layer and order) and the met5 supply
pins are those of release 1.2, and the SRAMs stand at the frozen places. The
state SRAMs are placed in R0. The parameter SRAMs are mirrored about their
vertical axis (MY), so that their port 0 address bits 1 to 7, chip select
and write enable, on the west edge in R0, face east toward the tree strip,
and their port 1 chip select and address bits 1 to 3 face the channel. The
channel between a lane's SRAMs keeps no rows, as since release 1.3, and
carries only the two SRAMs' port 1 side pins. The rows for the logic at the
parameter SRAM's port 0 pins are taken from the tree strip, and the wire
lane between the decoder's region and the state SRAMs has no rows. The
floorplan document gives the geometry.

Spare cells
~~~~~~~~~~~

The layout carries 36 groups of 12 spare cells, 432 instances or about 1% of
the placed cells. Every group holds the same cells, named
``spare_NNN_ROLE`` with NNN the group from 000 to 035.

================ ================================ ===== ==========================
Role             Cell (``sky130_fd_sc_hd__``)     Count Function
================ ================================ ===== ==========================
``nand0``,       ``nand2_2``                      2     2-input NAND
``nand1``
``nor0``,        ``nor2_2``                       2     2-input NOR
``nor1``
``aoi``          ``a21oi_2``                      1     AND-OR-invert
``oai``          ``o21ai_2``                      1     OR-AND-invert
``mux``          ``mux2_2``                       1     2:1 multiplexer
``inv0``,        ``inv_2``                        2     inverter
``inv1``
``buf``          ``buf_2``                        1     buffer
``flop``         ``sdfrtp_1``                     1     scan flop with reset
``tie``          ``conb_1``                       1     tie cell of the group
================ ================================ ===== ==========================

No spare is a barred cell, and the spare step stops if one is. Every input
of a spare, the flop's ``CLK``, ``D``, ``SCD`` and ``SCE`` included, is on
its group's low tie net (``spare_NNN_lo``, the tie cell's ``LO``), except
the flop's ``RESET_B``, which is on the high one (``spare_NNN_hi``). Every
output is open.

The groups are placed after the power grid and before global placement, each
in one row and fixed, with a free site on each side of the tie cell. Each
lane has four along its logic strip, one in the rows above each SRAM and two
in its tree strip, and the decoder's region has four. The logic spares and
the tie nets are held (do not touch) from then on. The spare flop is held
after the clock tree, because the tree builder refuses a held flop. Scan
stitching puts no spare flop on a chain, and neither its removal of
unloaded cells nor the ``scan_en`` tree nor any repair touches a spare.

The routed layout must show every listed spare at its master, origin and
orientation, fixed, with its pins on its own group's tie nets in both the DEF
and the netlist, nothing reading any spare output, no other pin on a tie net
and no spare that the list lacks. Only then is the hand-off list written,
with each spare's coordinates. The equivalence proof takes the spares out
after that check, the clock tree checks leave out the spare flops' clock
pins, and the stuck-at figures class every fault on a spare as tied or
unused, so that none stays in the test-coverage denominator.

Using a spare in a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix keeps the base layers as taped out, so every cell keeps its
place and the fix changes only metal and vias. To use a spare:

#. Pick the nearest group in the hand-off list that has the function you
   need.
#. Cut each input that the fix uses from the tie net, and connect the fix's
   nets to those inputs and to the output in metal and vias. An input that
   the fix does not use stays tied.
#. For the flop, take ``CLK`` from a nearby leaf of its lane's clock tree,
   and ``RESET_B`` from the reset net if the register that it stands for has
   a reset. Otherwise ``RESET_B`` stays on the group's high tie net. Check
   hold at the flop and the leaf's slew with the added sink.
#. Put the flop on a scan chain, with ``SCE`` from a nearby ``scan_en`` leaf,
   so that the chains and the stuck-at coverage take it in.

Scan and clock trees
~~~~~~~~~~~~~~~~~~~~

The flops are stitched into eight chains by location after global placement,
as in the frozen flow, with the MBIST and observe registers among them
(9,641 flops in chains of 1,204 to 1,210 on the first trial) and the lock-up
latch kept.

The frozen clock structure is built anew: the root and the four lane clock
gates by the ``clk`` pin and the spines to the bands. The trees aim at the
clock-pin slew target at tt (section Targets below) by bounds on their
leaves (flow document, section Revision B). Every trial build of a tree keeps those bounds, and a
build counts only when its worst clock-pin slew at tt, estimated with the
updated capacitances, meets the target and its latest register is reached
within the insertion target. The build with the least latency among those
stays, and the clock tree stage stops if no build of a tree qualifies. No
leaf is split after routing.

The hold repair of the scan modes after the clock tree holds the cells that
it adds or resizes, because the ``func`` repair after global routing
otherwise resizes them for setup. On the first trial it took a delay cell on
``scan_en`` up to a ``buf_6`` and left capture hold 0.16 ns short at ff.

Size
~~~~

Synthesized on the updated kit, the patched RTL gives 31,824 cells with
9,641 registers. The plan put revision B at about 42,900 placed cells, or
43,300 with the spares, which is 14% over the 38,000 that the requirements
name. The outline check's 5% band is therefore missed, and the miss is
listed (design review, finding B5). The excess is the test logic that the
coverage and memory-test releases added. The run record of release 1.6
gives the measured count with and without the spares.

Targets
~~~~~~~

Revision B must meet these targets, with the updated extraction rules:

============================================= ==================================
Target                                        Bound
============================================= ==================================
setup slack in ``func`` and ``mbist`` at ss   at least 0.4 ns
setup and hold slack, every mode and corner   at least 0
static IR drop, each rail                     at most 3% of the supply
clock skew, each tree                         at most 0.6 ns
clock insertion delay, each tree              at most 3.3 ns
idle over full-load power, standard cells     at most 15%
clock-pin slew at tt                          at most 135 ps, with ss and ff
                                              reported
global-routing overflow, last pass            none, on the layout and on a
                                              second layout that differs by
                                              its placement seed
detailed routing                              no violation
barred instances                              none
macros, pins and outline                      those of release 1.2
placed cells                                  given with and without spares
stuck-at test coverage, uncollapsed           at least 98%
============================================= ==================================

Checking
~~~~~~~~

Revision B is verified as follows. The flow document gives the make targets
of the layout's checks.

================ ==============================================================
Check            What must hold
================ ==============================================================
RTL and netlists the release bench with its MBIST run, and gate-level
                 simulation of revision B's synthesized and final netlists
                 (sign-off), with coverage and mutants
equivalence      the routed netlist without its spares equal to the patched
                 RTL, with ``test_mode`` free, ``scan_en`` low and every
                 register paired with its own, and a copy with the nets of
                 two address pins of an SRAM swapped that must differ, as
                 well as the placed netlist's proof in CI
spare cells      the spare check above on the routed layout, and on bad
                 layouts that it must fail, a spare output read by a cell
                 among them
stuck-at         every pattern passing in gate-level simulation of the final
                 netlist, and planted faults, one of them in the self-test,
                 each failing its pattern
MBIST program    passes on the routed netlist, and fails when run one cycle
                 short and with a macro input pin stuck
sign-off         ``cell_scheduler_revb`` in four modes at three corners, with
                 its planted faults
================ ==============================================================

CI runs revision B through global placement and scan stitching with its own
checks (design review, finding B4). Routing and sign-off run in ``make
signoff``, which builds revision B beside the ECO databases.

Revision B1
-----------

Revision B1 (release 1.7) changes the XOFF condition of the grant with a
metal-only fix on revision B's routed layout, made with revision B's spare
cells. Every cell keeps its master, place and orientation, and only metal
and vias change, so revision B's base layers are used again. Revision B1
takes revision B's place as the database that chip integration takes. Its
configuration is ``cell_scheduler_revb1``, with top module
``cell_scheduler``.

The change
~~~~~~~~~~

In revision B a lane is granted in phase 3 only if its ``xoff`` bit was low
at the rising edge that ends phase 1, the sample that the grant stage's XOFF
register (``xoff_q``) holds when the grant is decided. Revision B1 also
requires ``xoff`` low at the edge that ends phase 0. The grant stage keeps a
second XOFF register (``xoff_q2``), loaded from the first at every edge of
the lane's clock, and the grant condition takes the OR of the two in place
of ``xoff_q``:

.. code-block:: systemverilog

   assign grant = check && eligible && !(xoff_q || xoff_q2) && !slack[19];

The interface document gives the rule cycle by cycle (Cell scheduler
interface, section XOFF in revision B1). The ports, the port budgets, the
lane schedule, the throughput, the configuration packets and the memory
self-test are those of revision B. The RTL is revision B's patched RTL with
a third patch (the XOFF filter), which make applies to the same copy.

The lane clock gate is unchanged. Its enables keep the lane's clock running
through phases 0 and 1 ahead of every grant decision, so both registers hold
samples of the current cell time. The testbench's lane clock assertion
checks this in every RTL run.

Spares in use
~~~~~~~~~~~~~

Each lane's fix takes three cells of the spare group nearest to its XOFF
register: the flop as the second XOFF register, and ``nor0`` followed by
``inv0`` as the OR. The inverter's output takes the pin where ``xoff_q``
entered the grant logic, which is otherwise untouched. The flop's
``RESET_B`` stays on the group's high tie net, because the first register
has no reset. Every other pin of the three cells and every other cell of the
group stay tied, so 12 spares are in use and 420 remain.

The flop's clock leaf and ``scan_en`` leaf are chosen together from revision
B's timing at ff in ``scan_capture`` and ``scan_shift``. The pair must be
the nearest whose predicted hold slack at the new flop's ``D``, ``SCD`` and
``SCE``, and at its chain successor's ``SCD``, is at least 0.1 ns, and
neither leaf may have met4 or via3 wiring.

==== ============= ====================== ==================== ====================
Lane Group         From the first XOFF    Nearest sink of the  Nearest sink of the
                   register to the spare  clock leaf           ``scan_en`` leaf
                   flop
==== ============= ====================== ==================== ====================
0    ``spare_015`` 155 um                 71 um                7 um
1    ``spare_014`` 198 um                 5 um                 5 um
2    ``spare_022`` 172 um                 7 um                 7 um
3    ``spare_030`` 215 um                 5 um                 5 um
==== ============= ====================== ==================== ====================

No lane 0 leaf comes nearer to group 015 than 71 um, and the stub to the flop
is the longest wire that the fix adds to a clock leaf. The tables list every
pin that the fix connects in each lane, with its net after the fix.

Lane 0, group ``spare_015``:

======================================================== ======= ==========================================
Instance                                                 Pin     Net
======================================================== ======= ==========================================
``spare_015_flop``                                       ``D``   ``u_lane[0].u_grant_stage.xoff_q``
``spare_015_flop``                                       ``SCD`` ``u_lane[0].u_grant_stage.xoff_q``
``spare_015_flop``                                       ``CLK`` ``clknet_leaf_100_clk_spine_lane0_2_net``
``spare_015_flop``                                       ``SCE`` ``scan_en_tree_0_183_net``
``spare_015_flop``                                       ``Q``   ``u_lane[0].u_grant_stage.xoff_q2``
``spare_015_nor0``                                       ``A``   ``u_lane[0].u_grant_stage.xoff_q``
``spare_015_nor0``                                       ``B``   ``u_lane[0].u_grant_stage.xoff_q2``
``spare_015_nor0``                                       ``Y``   ``u_lane[0].u_grant_stage.xoff_none``
``spare_015_inv0``                                       ``A``   ``u_lane[0].u_grant_stage.xoff_none``
``spare_015_inv0``                                       ``Y``   ``u_lane[0].u_grant_stage.xoff_any``
``load_slew10305`` (grant logic)                         ``A``   ``u_lane[0].u_grant_stage.xoff_any``
``u_lane[0].u_tree.root_flow[6]$_DFFE_PP_``              ``SCD`` ``u_lane[0].u_grant_stage.xoff_q2``
======================================================== ======= ==========================================

Lane 1, group ``spare_014``:

======================================================== ======= ==========================================
Instance                                                 Pin     Net
======================================================== ======= ==========================================
``spare_014_flop``                                       ``D``   ``u_lane[1].u_grant_stage.xoff_q``
``spare_014_flop``                                       ``SCD`` ``u_lane[1].u_grant_stage.xoff_q``
``spare_014_flop``                                       ``CLK`` ``clknet_leaf_186_clk_spine_lane1_2_net``
``spare_014_flop``                                       ``SCE`` ``scan_en_tree_0_180_net``
``spare_014_flop``                                       ``Q``   ``u_lane[1].u_grant_stage.xoff_q2``
``spare_014_nor0``                                       ``A``   ``u_lane[1].u_grant_stage.xoff_q``
``spare_014_nor0``                                       ``B``   ``u_lane[1].u_grant_stage.xoff_q2``
``spare_014_nor0``                                       ``Y``   ``u_lane[1].u_grant_stage.xoff_none``
``spare_014_inv0``                                       ``A``   ``u_lane[1].u_grant_stage.xoff_none``
``spare_014_inv0``                                       ``Y``   ``u_lane[1].u_grant_stage.xoff_any``
``remap23809`` (grant logic)                             ``A``   ``u_lane[1].u_grant_stage.xoff_any``
``u_lane[1].u_flow_update.eligible[116]$_DFFE_PP0P_``    ``SCD`` ``u_lane[1].u_grant_stage.xoff_q2``
======================================================== ======= ==========================================

Lane 2, group ``spare_022``:

======================================================== ======= ==========================================
Instance                                                 Pin     Net
======================================================== ======= ==========================================
``spare_022_flop``                                       ``D``   ``u_lane[2].u_grant_stage.xoff_q``
``spare_022_flop``                                       ``SCD`` ``u_lane[2].u_grant_stage.xoff_q``
``spare_022_flop``                                       ``CLK`` ``clknet_leaf_56_clk_spine_lane2_2_net``
``spare_022_flop``                                       ``SCE`` ``scan_en_tree_0_297_net``
``spare_022_flop``                                       ``Q``   ``u_lane[2].u_grant_stage.xoff_q2``
``spare_022_nor0``                                       ``A``   ``u_lane[2].u_grant_stage.xoff_q``
``spare_022_nor0``                                       ``B``   ``u_lane[2].u_grant_stage.xoff_q2``
``spare_022_nor0``                                       ``Y``   ``u_lane[2].u_grant_stage.xoff_none``
``spare_022_inv0``                                       ``A``   ``u_lane[2].u_grant_stage.xoff_none``
``spare_022_inv0``                                       ``Y``   ``u_lane[2].u_grant_stage.xoff_any``
``remap34350`` (grant logic)                             ``A``   ``u_lane[2].u_grant_stage.xoff_any``
``u_lane[2].u_flow_update.eligible[34]$_DFFE_PP0P_``     ``SCD`` ``u_lane[2].u_grant_stage.xoff_q2``
======================================================== ======= ==========================================

Lane 3, group ``spare_030``:

======================================================== ======= ==========================================
Instance                                                 Pin     Net
======================================================== ======= ==========================================
``spare_030_flop``                                       ``D``   ``u_lane[3].u_grant_stage.xoff_q``
``spare_030_flop``                                       ``SCD`` ``u_lane[3].u_grant_stage.xoff_q``
``spare_030_flop``                                       ``CLK`` ``clknet_leaf_184_clk_spine_lane3_2_net``
``spare_030_flop``                                       ``SCE`` ``scan_en_tree_0_382_net``
``spare_030_flop``                                       ``Q``   ``u_lane[3].u_grant_stage.xoff_q2``
``spare_030_nor0``                                       ``A``   ``u_lane[3].u_grant_stage.xoff_q``
``spare_030_nor0``                                       ``B``   ``u_lane[3].u_grant_stage.xoff_q2``
``spare_030_nor0``                                       ``Y``   ``u_lane[3].u_grant_stage.xoff_none``
``spare_030_inv0``                                       ``A``   ``u_lane[3].u_grant_stage.xoff_none``
``spare_030_inv0``                                       ``Y``   ``u_lane[3].u_grant_stage.xoff_any``
``remap26388`` (grant logic)                             ``A``   ``u_lane[3].u_grant_stage.xoff_any``
``u_lane[3].u_tree.level1_data[13][2]$_DFFE_PP_``        ``SCD`` ``u_lane[3].u_grant_stage.xoff_q2``
======================================================== ======= ==========================================

The flow's connection list holds the same pins, and the spare check holds
the routed layout to it (Cell scheduler flow, section Spares in use by a
metal-only fix).

Scan
~~~~

Each new flop is stitched into its chain right after its lane's first XOFF
register. Its ``SCD`` takes that register's ``Q`` (``xoff_q``), and the flop
that followed the register on the chain takes its ``SCD`` from the new flop's
``Q`` (``xoff_q2``). The chains then hold 9,645 flops. Chain 2 gains one and
chain 3 three, for 1,210, 1,204, 1,206, 1,207, 1,205, 1,204, 1,205 and
1,204 flops in chains 0 to 7. The longest chain keeps its 1,210 flops, so the
flush and every load are as long as on revision B.

Masks
~~~~~

The fix changes 28 nets and routes each of them again whole: the four
``xoff_q`` nets, the twelve new nets (``xoff_q2``, ``xoff_none`` and
``xoff_any`` of each lane), the four clock leaves and four ``scan_en`` leaves
that gain a new flop, and the four groups' low tie nets, which lose the pins
that the fix takes. Every other net keeps revision B's wiring exactly.

====================================== =========================================
Layers                                 In revision B1
====================================== =========================================
wells, diffusion, poly, implants,      revision B's, with every cell at its
licon                                  master, place and orientation
li1, mcon, met1, via, met2, via2, met3 changed on the 28 nets, li1 only by the
                                       enclosures of their pin vias
met4, via3, via4, met5                 revision B's
====================================== =========================================

The changed nets are routed on met1 to met3, so a net that had met4 or via3
wiring in revision B cannot be changed, and the fix stops on one. No changed
net had any. Antennas are cured with metal bridges alone, because a diode
would be a new cell.

Size
~~~~

Revision B1 has revision B's 45,353 placed cells. Counted with the 12 spares
in use as logic, it places 44,933 cells without its 420 unused spares, 18.2%
over the 38,000 that the requirements name, as revision B (section Revision
B, Size).

Targets
~~~~~~~

Revision B1 must meet these targets, with the updated extraction rules, in
the four modes at the three corners:

============================================= ==================================
Target                                        Bound
============================================= ==================================
setup slack in ``func`` and ``mbist`` at ss   at least 0.4 ns
setup and hold slack, every mode and corner   at least 0
static IR drop, each rail                     at most 3% of the supply
clock skew, each tree                         at most 0.6 ns
clock insertion delay, each tree              latest register no later than in
                                              revision B (within 0.5 ps of
                                              rounding), and at most 3.5 ns
idle over full-load power, standard cells     at most 15%
clock-pin slew at tt                          at most 135 ps, the new flops
                                              included, with ss and ff reported
global-routing overflow                       none in the fix's own routing
detailed routing and antennas                 no violation
cells                                         revision B's, none added, removed,
                                              resized or moved
held layers, pins and outline                 revision B's, and an abstract
                                              equal to release 1.2's
barred instances                              none
stuck-at test coverage, uncollapsed           at least 98%
============================================= ==================================

Revision B reaches lane 1's latest register at 3.334 ns at ss, over the
3.3 ns aim that it keeps below the 3.5 ns limit, and sign-off lists the miss
as pending. A metal-only fix can move no tree cell, so revision B1's
insertion target is revision B's own figure, and revision B's listing of the
miss is carried over.

Checking
~~~~~~~~

Revision B1 is verified as follows. The flow document gives the make targets.

================ ==============================================================
Check            What must hold
================ ==============================================================
RTL and netlists revision B1's bench, with the lane clock assertion in its RTL
                 runs, the revision's cases against the reference model, and
                 gate-level simulation of the synthesized and final netlists
                 (sign-off), with coverage and mutants
equivalence      the routed netlist, with the unused spares dropped and each
                 spare flop in use named after the register that it stands
                 for, equal to the patched RTL with every register paired, and
                 a copy with lane 2's OR input put back on its tie that must
                 differ at lane 2's grant ports
spare cells      every pin of the connection list on its net in the DEF and
                 the netlist, every other pin of a spare in use on its tie,
                 the other 420 spares as in revision B, and bad layouts that
                 must fail
leaves           the leaf choice on revision B's timing, which must refuse a
                 farther leaf and a leaf with met4 wiring, and after routing
                 hold, arrival and clock-pin slew at every sink of the
                 re-routed leaves
stuck-at         revision B's checks on the final netlist with the spares in
                 use counted as ordinary cells, and planted faults on the
                 cells that drive lane 1's ``xoff_q2`` and lane 2's
                 ``xoff_none``
MBIST program    revision B's checks on the final netlist
sign-off         ``cell_scheduler_revb1`` in four modes at three corners, held
                 to revision B's routed layout in cells, ports, pin shapes, pin
                 order, outline, met4, via3, via4 and met5, with revision B's
                 planted faults and one that undoes lane 0's fix
================ ==============================================================

Revision B's layout must first equal the release 1.6 layout, which its
checksums hold, because the fix is made on that exact layout.
