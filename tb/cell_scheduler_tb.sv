// Cell scheduler testbench

`timescale 1ns / 1ps

module cell_scheduler_tb;
  import scheduler_model_pkg::*;

  // Run options

  string test_name;
  int seed;
  string revision;
  real period_ns;
  real ref_period_ns;
  bit ref_locked;
  bit ref_running;
  int ref_slot;
  real ref_offset_ns;

  // DUT ports

  logic        clk;
  logic        ref_clk;
  logic        rst_n;
  logic        ref_rst_n;
  logic        evt_valid;
  logic [31:0] evt_data;
  wire         evt_ready;
  wire         sts_valid;
  wire  [31:0] sts_data;
  logic        sts_ready;
  wire  [3:0]  grant_valid;
  wire  [31:0] grant_flow;
  logic [3:0]  xoff;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  cell_scheduler dut (
    .clk         (clk),
    .ref_clk     (ref_clk),
    .rst_n       (rst_n),
    .ref_rst_n   (ref_rst_n),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (evt_ready),
    .sts_valid   (sts_valid),
    .sts_data    (sts_data),
    .sts_ready   (sts_ready),
    .grant_valid (grant_valid),
    .grant_flow  (grant_flow),
    .xoff        (xoff),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scheduler_model model;

  localparam int ANSWER_CYCLES = 23;

  // The tester's scan period, which times a reset in test mode
  localparam real SCAN_PERIOD_NS = 40.0;

  // The operation of the march at which test_mode falls in the abandoned
  // run, a read of background 1
  localparam longint ABANDON_OPERATION = 2944;

  // XOFF cases: xoff in phases 15, 0, 1 and 2 from the left, and whether
  // revision B and revision B1 grant in phase 3
  localparam int XOFF_CASES = 5;
  localparam bit [3:0] XOFF_LEVELS[XOFF_CASES] = '{4'b1011, 4'b1101, 4'b1001, 4'b0100, 4'b0010};
  localparam bit XOFF_GRANT_B[XOFF_CASES] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
  localparam bit XOFF_GRANT_B1[XOFF_CASES] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0};

  // Bench state

  bit clock_stopped;
  int errors;
  longint cycle;
  bit checking;
  bit rst_low_seen;
  bit [31:0] tx_queue[$];
  bit word_accepted;
  longint accept_cycle[$];
  bit [31:0] rx_words[$];
  longint grant_total[4];
  longint grant_window[4];
  bit counting_window;
  int ready_low_idle;
  longint release_seen;
  bit ready_seen_after_reset;
  bit sts_steady;
  bit sts_random;
  int sts_ready_percent;
  bit loose_now;
  int loose_ticks;
  int loose_events;
  bit track_accepts;
  bit trace;
  longint toggles_at_arrival;
  longint toggles_at_release;
  longint last_grant_cycle[4];
  int max_answer_latency;
  int quiet_answers;
  int xoff_checks;

  // Memory test: the cycles of the MBIST_START answer and of the last
  // MBIST_STATUS answer, and the polls nearest the done edge that showed
  // done clear and done set
  longint mbist_answer_cycle;
  longint mbist_status_cycle;
  bit [31:0] mbist_status_word;
  int mbist_status_count;
  longint mbist_last_clear;
  longint mbist_first_set;
  longint mbist_done_edge;

  // Between the test and the core reset the model is set aside, and the
  // answers are collected for the bench's own checks
  bit unmodelled;
  bit [31:0] unmodelled_answers[$];

  // Reference domain replica, used to predict the synchronized toggle
  bit ref_sync1;
  bit ref_sync2;
  bit ref_toggle;
  longint ref_toggles;

  // Checks

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // Clocks

  initial begin
    clk = 0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0) clk = !clock_stopped;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // A locked reference runs at four core cycles, with its edges placed in
  // cycles of one residue modulo 4. The sampled now is then the same for a
  // synchronizer of three to five edges. The delay also lets the monitor
  // count the cycle first.
  always @(posedge clk) begin
    #(ref_offset_ns);
    if (ref_locked && ref_running) begin
      if (cycle % 4 == ref_slot) ref_clk = 1;
      else if (cycle % 4 == (ref_slot + 2) % 4) ref_clk = 0;
    end
  end

  initial begin
    ref_clk = 0;
    forever begin
      wait (!ref_locked && ref_running);
      #(ref_period_ns / 2.0);
      if (!ref_locked && ref_running) ref_clk = 1;
      #(ref_period_ns / 2.0);
      ref_clk = 0;
    end
  end

  always @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      ref_sync1 <= 0;
      ref_sync2 <= 0;
      ref_toggle <= 0;
    end else begin
      ref_sync1 <= 1;
      ref_sync2 <= ref_sync1;
      if (ref_sync2) ref_toggle <= !ref_toggle;
      if (ref_sync2) ref_toggles <= ref_toggles + 1;
    end
  end

  always @(negedge rst_n) rst_low_seen = 1;

  // Monitor and scoreboard

  always @(posedge clk) begin : monitor
    bit reset_seen;
    bit accepted;
    bit drained;
    bit [3:0] expect_valid;
    bit [31:0] expect_flow;
    bit [31:0] expected;
    packet source;
    longint answered;

    reset_seen = rst_low_seen || !rst_n;
    rst_low_seen = !rst_n;
    accepted = evt_valid === 1'b1 && evt_ready === 1'b1;
    drained = sts_valid === 1'b1 && sts_ready === 1'b1;
    if (reset_seen) checking = 1;

    model.test_mode = test_mode === 1'b1;
    model.step(reset_seen, ref_toggle, accepted && checking && !unmodelled, evt_data, xoff,
               drained && checking && !unmodelled, expect_valid, expect_flow);
    word_accepted = accepted;
    if (trace && checking) begin
      if (accepted) $display("%0d p%0d: in  %h %s", cycle, model.phase(cycle), evt_data,
                             describe(evt_data));
      if (drained) $display("%0d p%0d: out %h %s", cycle, model.phase(cycle), sts_data,
                            describe(sts_data));
      if (grant_valid !== 0 || expect_valid != 0)
        $display("%0d p%0d: grant %b %h, model %b %h", cycle, model.phase(cycle), grant_valid,
                 grant_flow, expect_valid, expect_flow);
    end
    if (accepted && track_accepts) begin
      accept_cycle.push_back(cycle);
    end

    // A random start can hold the synchronized reset low already at time
    // zero, and the flops then clear only on the first edge, so cycle 0 is
    // not judged.
    if (checking && cycle > 0) begin
      // scan_out is low in func, in the RTL and, behind its test_mode gate,
      // in a layout netlist, which shows the chains in test mode
      if (test_mode === 1'b0 && scan_out !== 8'h00) fail($sformatf("scan_out is %h", scan_out));

      // grants
      // The model stops its lanes when it sets run. A grant decided before
      // the block set run may leave until its MBIST_START answer shows, so
      // until then the block's grants are taken over.
      if (model.mbist_run && mbist_answer_cycle < 0 && !unmodelled) begin
        for (int l = 0; l < 4; l++) model.grant_flow[l] = int'(grant_flow[8*l +: 8]);
      end else if (!unmodelled) begin
        if (grant_valid !== expect_valid)
          fail($sformatf("grant_valid %b, model %b (phase %0d)%s", grant_valid, expect_valid,
                         model.phase(cycle), model.mbist_run ? " while the memory test runs" : ""));
        else if (grant_flow !== expect_flow)
          fail($sformatf("grant_flow %h, model %h", grant_flow, expect_flow));
      end
      if (model.phase(cycle) == 10 && model.last_arrival_take[3] == cycle - 2)
        toggles_at_arrival = ref_toggles;
      if (cycle == model.release_cycle) toggles_at_release = ref_toggles;
      for (int l = 0; l < 4; l++) begin
        if (grant_valid[l] === 1'b1) begin
          grant_total[l]++;
          last_grant_cycle[l] = cycle;
          if (counting_window) grant_window[l]++;
        end
      end

      // status answers
      if (model.in_reset(cycle)) begin
        if (sts_valid !== 1'b0) fail("sts_valid high in reset");
        if (evt_ready !== 1'b0) fail("evt_ready high in reset");
        if (grant_valid !== 4'd0) fail("grant_valid high in reset");
        release_seen = model.release_cycle;
        ready_seen_after_reset = 0;
      end else if (unmodelled) begin
        if (drained) unmodelled_answers.push_back(sts_data);
      end else if (drained) begin
        if (model.expect_word.size() == 0) begin
          fail($sformatf("unexpected status word %h", sts_data));
        end else begin
          expected = model.expect_word.pop_front();
          answered = model.expect_cycle.pop_front();
          source = model.expect_source.pop_front();
          rx_words.push_back(sts_data);
          check_answer_word(expected, source, answered);
        end
      end

      // event input
      if (!model.in_reset(cycle) && !unmodelled) begin
        if (!model.init_done(cycle) && evt_ready !== 1'b0)
          fail("evt_ready high before the SRAMs can be cleared");
        if (evt_ready === 1'b1 && !ready_seen_after_reset) begin
          ready_seen_after_reset = 1;
          $display("cycle %0d: evt_ready rose %0d cycles after rst_n", cycle,
                   cycle - (release_seen - 2));
        end
        if (!ready_seen_after_reset && cycle > release_seen + 268)
          fail("evt_ready still low 270 cycles after rst_n rose");
        if (ready_seen_after_reset && evt_ready !== 1'b1 && model.untaken() == 0) begin
          ready_low_idle++;
          if (ready_low_idle == 5) fail("evt_ready low with no word waiting");
        end else ready_low_idle = 0;
        if (model.untaken() > 4)
          fail($sformatf("%0d words accepted and not taken", model.untaken()));
      end
    end
    cycle++;
  end

  // A status word against the model, with the latency rules
  function automatic void check_answer_word(bit [31:0] expected, packet source, longint answered);
    bit first = expected[31:30] == 2'b11;
    bit ts_word = !first && source != null && source.opcode == OP_STATE_READ &&
                  !source.error && expected[31:30] == 2'b10 && rx_words.size() >= 2 &&
                  rx_words[rx_words.size() - 2][31:30] == 2'b11;
    bit grant_count = !first && source != null && source.opcode == OP_COUNTER_READ &&
                      source.address == 1;
    bit memory_test = first && source != null && source.memory_test;
    bit [31:0] mask = memory_test && source.opcode == OP_MBIST_STATUS ? ~MBIST_FLAGS : '1;
    int delta;
    if (((sts_data ^ expected) & mask) !== 32'd0) begin
      if (ts_word && loose_now && sts_data[31:20] == 12'h800) begin
        delta = signed_diff(sts_data[19:0], expected[19:0]);
        if (delta >= -6 && delta <= 6) begin
          // Adopt the block's now: one tick more or less is allowed here.
          loose_events++;
          loose_ticks += delta > 0 ? 1 : (delta < 0 ? -1 : 0);
          model.ts[source.lane][source.address] = sts_data[19:0];
          if (delta > 0) model.acc = model.acc + 36'(model.rtc_inc);
          else model.acc = model.acc - 36'(model.rtc_inc);
          $display("cycle %0d: now differs from the model by %0d units, taken over", cycle,
                   delta);
          return;
        end
      end
      if (grant_count && sts_data[31:24] == 8'h80) begin
        delta = int'(sts_data[23:0]) - int'(expected[23:0]);
        // The grant count is sampled in one cycle that the interface leaves open.
        if (delta >= -1 && delta <= 1) return;
      end
      fail($sformatf("status word %h (%s), model %h (%s)", sts_data, describe(sts_data),
                     expected, describe(expected)));
      return;
    end
    if (memory_test) memory_test_answer(source);
    if (first && source != null && source.through_lane) begin
      if (cycle <= source.done_cycle)
        fail($sformatf("answer before its M slot ended (done in cycle %0d)", source.done_cycle));
      // Measured from the cycle in which the last word was accepted
      if (source.quiet && sts_steady) begin
        int latency = int'(cycle - (source.last_cycle - 1));
        int bound = source.refresh_delayed ? ANSWER_CYCLES + CELL : ANSWER_CYCLES;
        quiet_answers++;
        if (!source.refresh_delayed && latency > max_answer_latency) max_answer_latency = latency;
        if (latency > bound)
          fail($sformatf("answer %0d cycles after its last word, accepted in phase %0d (bound %0d)",
                         latency, model.phase(source.last_cycle - 1), bound));
      end
    end
  endfunction

  // Done must be clear in every MBIST_STATUS answer that shows up to
  // mbist_done_edge cycles after the MBIST_START answer, and set in every
  // later one. No fail flag may be set.
  function automatic void memory_test_answer(packet source);
    longint offset;
    if (source.opcode == OP_MBIST_START) begin
      if (mbist_answer_cycle < 0) mbist_answer_cycle = cycle;
      return;
    end
    mbist_status_cycle = cycle;
    mbist_status_word = sts_data;
    mbist_status_count++;
    if (sts_data[19:12] !== 8'd0) fail($sformatf("MBIST fail flags %b", sts_data[19:12]));
    if (mbist_answer_cycle < 0) begin
      if (sts_data[11:8] !== 4'd0)
        fail($sformatf("MBIST done flags %b before MBIST_START was answered", sts_data[11:8]));
      return;
    end
    offset = cycle - mbist_answer_cycle;
    if (offset <= mbist_done_edge) begin
      if (sts_data[11:8] !== 4'd0)
        fail($sformatf("MBIST done flags %b %0d cycles after the MBIST_START answer", sts_data[11:8],
                       offset));
      else if (offset > mbist_last_clear) mbist_last_clear = offset;
    end else begin
      if (sts_data[11:8] !== 4'hf)
        fail($sformatf("MBIST done flags %b %0d cycles after the MBIST_START answer", sts_data[11:8],
                       offset));
      else if (mbist_first_set < 0 || offset < mbist_first_set) mbist_first_set = offset;
    end
  endfunction

  function automatic string describe(bit [31:0] word);
    case (word[31:30])
      2'b11: return $sformatf("op %0d lane %0d count %0d err %0d addr %0d", word[29:26],
                              word[25:24], word[23:22], word[21], word[7:0]);
      2'b10: return $sformatf("data %h", word[29:0]);
      default: return $sformatf("arrival lane %0d flow %0d", word[29:28], word[7:0]);
    endcase
  endfunction

  // Drivers

  always @(negedge clk) begin : driver
    if (!evt_valid || word_accepted) begin
      if (tx_queue.size() != 0) begin
        evt_valid = 1;
        evt_data = tx_queue.pop_front();
      end else begin
        evt_valid = 0;
        evt_data = $urandom;
      end
    end
    word_accepted = 0;
    if (sts_random) sts_ready = ($urandom % 100) < sts_ready_percent;
  end

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic send(bit [31:0] word);
    tx_queue.push_back(word);
  endtask

  task automatic flush();
    int guard = 0;
    while (tx_queue.size() != 0 || (evt_valid && !word_accepted)) begin
      @(posedge clk);
      #1;
      if (++guard > 20000) begin
        fail("event words not taken");
        return;
      end
    end
  endtask

  // Wait until every word is taken and answered, and the FIFOs are empty
  task automatic settle();
    int guard = 0;
    if (!sts_random) sts_ready = 1;
    flush();
    while (!model.idle() || model.expect_word.size() != 0) begin
      @(negedge clk);
      if (++guard > 20000) begin
        fail("answers missing");
        $display("  model holds %0d answer words, busy %0d", model.expect_word.size(),
                 model.busy != null);
        return;
      end
    end
    cycles(2);
  endtask

  task automatic wait_phase(int p);
    @(negedge clk);
    while (model.phase(cycle) != p) @(negedge clk);
  endtask

  // Packets

  task automatic param_write(int lane, int flow, bit enable, int tol, int inc);
    send(header_word(OP_PARAM_WRITE, lane, 1, flow));
    send(data_word(param_payload(enable, tol, inc)));
  endtask

  task automatic param_read(int lane, int flow);
    send(header_word(OP_PARAM_READ, lane, 0, flow));
  endtask

  task automatic state_write(int lane, int flow, bit [19:0] ts, int backlog);
    send(header_word(OP_STATE_WRITE, lane, 2, flow));
    send(data_word({10'd0, ts}));
    send(data_word(30'(backlog)));
  endtask

  task automatic state_read(int lane, int flow);
    send(header_word(OP_STATE_READ, lane, 0, flow));
  endtask

  task automatic counter_read(int lane, int counter);
    send(header_word(OP_COUNTER_READ, lane, 0, counter));
  endtask

  task automatic rtc_write(bit [19:0] value);
    send(header_word(OP_RTC_INC_WRITE, $urandom % 4, 1, $urandom % 256));
    send(data_word({10'd0, value}));
  endtask

  task automatic arrival(int lane, int flow);
    send(arrival_word(lane, flow) | ({$urandom} & 32'h0ff_ff00) | ({$urandom % 2} << 30));
  endtask

  // Answer words of the last settled packets, from the ports
  function automatic bit [31:0] rx_last(int back);
    return rx_words[rx_words.size() - 1 - back];
  endfunction

  // Resets

  // Hold rst_n low for n cycles. A locked reference then moves its edges
  // into the residue of phase 0, before the SRAM initialization ends.
  task automatic core_reset(int n);
    @(negedge clk);
    #(period_ns / 8.0) rst_n = 0;
    repeat (n) @(negedge clk);
    #(period_ns / 8.0) rst_n = 1;
    ref_slot = int'((cycle + 2) % 4);
  endtask

  task automatic ref_reset(int n);
    @(negedge ref_clk);
    #(ref_period_ns / 8.0) ref_rst_n = 0;
    repeat (n) @(posedge ref_clk);
    #(ref_period_ns / 8.0) ref_rst_n = 1;
  endtask

  task automatic wait_ready();
    int guard = 0;
    @(negedge clk);
    while (evt_ready !== 1'b1 || model.in_reset(cycle)) begin
      @(negedge clk);
      if (++guard > 2000) begin
        fail("evt_ready never rose");
        return;
      end
    end
  endtask

  task automatic start(bit locked);
    ref_locked = locked;
    ref_running = 1;
    rst_n = 0;
    ref_rst_n = 0;
    repeat (2) @(posedge ref_clk);
    #(period_ns / 8.0) ref_rst_n = 1;
    core_reset(4);
    wait_ready();
  endtask

  // Now probe: the arrival sets ts = now on an empty flow of lane 3,
  // which XOFF keeps from being granted, and a state read returns it.
  task automatic probe_now(int flow, output bit [19:0] now_seen);
    bit [3:0] saved = xoff;
    xoff[3] = 1;
    state_write(3, flow, model.now() - 20'd4096, 0);
    param_write(3, flow, 1, 0, 1);
    arrival(3, flow);
    state_read(3, flow);
    settle();
    now_seen = rx_last(1);
    state_write(3, flow, 0, 0);
    param_write(3, flow, 0, 0, 0);
    settle();
    xoff = saved;
  endtask

  // Measure the block's tick offset against the reference edges through a
  // probe; n ticks more than the model expects are taken over. Either reset
  // may add or lose one tick.
  task automatic now_offset(int flow, output int ticks);
    bit [19:0] seen;
    int ticks_before = loose_ticks;
    loose_now = 1;
    probe_now(flow, seen);
    loose_now = 0;
    ticks = loose_ticks - ticks_before;
  endtask

  // Traffic used around resets: flows on lanes 0 to 2 with a backlog
  task automatic traffic_setup();
    for (int l = 0; l < 3; l++)
      for (int f = 0; f < 3; f++) begin
        param_write(l, 4 * f + l, 1, 64, 48 + 16 * f);
        state_write(l, 4 * f + l, model.now(), 30);
      end
  endtask

  task automatic traffic(int cells);
    repeat (cells) begin
      wait_phase($urandom % 16);
      arrival($urandom % 3, 4 * ($urandom % 3) + $urandom % 3);
      if ($urandom % 4 == 0) state_read($urandom % 3, $urandom % 12);
    end
  endtask

  // Runs

  // Flows of a lane spread over every tree group
  function automatic int spread_flow(int lane, int index);
    return (37 * index + 11 * lane) % FLOWS;
  endfunction

  // (a) four saturated lanes, with the arrival latency measured first
  task automatic run_workload();
    int flows_in_lane[4] = '{5, 3, 9, 17};
    int inc_in_lane[4] = '{64, 40, 128, 256};
    int next_flow[4];
    longint accepted_at;
    longint a_slot;
    int latency;
    int max_port_to_grant = 0;
    int window_cells = 1200;
    real rate;

    start(0);

    $display("arrival latency, one lane at a time, every acceptance phase");
    for (int l = 0; l < 4; l++) param_write(l, 100 + l, 1, 1023, 16);
    settle();
    for (int p = 0; p < 16; p++) begin
      for (int l = 0; l < 4; l++) begin
        wait_phase((p + 5 * l) % 16);
        accept_cycle.delete();
        track_accepts = 1;
        arrival(l, 100 + l);
        flush();
        track_accepts = 0;
        accepted_at = accept_cycle[0];
        a_slot = accepted_at + 2;
        while (model.phase(a_slot) != 8) a_slot++;
        while (grant_valid[l] !== 1'b1) begin
          @(negedge clk);
          if (cycle > accepted_at + 60) break;
        end
        @(negedge clk);
        latency = int'(last_grant_cycle[l] - accepted_at);
        if (last_grant_cycle[l] != a_slot + 11)
          fail($sformatf("lane %0d: arrival accepted in phase %0d granted after %0d cycles, A slot %0d cycles",
                         l, model.phase(accepted_at), latency, a_slot - accepted_at));
        // The grant shows in phase 3, so the tree held the arrival by that G slot
        if (latency - 3 > 25)
          fail($sformatf("lane %0d: arrival in the tree %0d cycles after acceptance (bound 25)", l,
                         latency - 3));
        if (latency > max_port_to_grant) max_port_to_grant = latency;
      end
    end
    settle();
    $display("FIGURE arrival_to_grant_max_cycles %0d", max_port_to_grant);
    $display("FIGURE port_to_tree_max_cycles %0d", max_port_to_grant - 3);

    $display("saturating four lanes");
    for (int l = 0; l < 4; l++) begin
      for (int f = 0; f < flows_in_lane[l]; f++) begin
        param_write(l, spread_flow(l, f), 1, 200, inc_in_lane[l]);
        state_write(l, spread_flow(l, f), model.now() - 20'd1000 + 20'(f), 60);
      end
      next_flow[l] = 0;
    end
    settle();

    wait_phase(15);
    counting_window = 1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    for (int step = 0; step < window_cells; step++) begin
      if (tx_queue.size() < 4)
        for (int l = 0; l < 4; l++) begin
          arrival(l, spread_flow(l, next_flow[l]));
          next_flow[l] = (next_flow[l] + 1) % flows_in_lane[l];
        end
      if (step % 97 == 13) state_read(step % 4, spread_flow(step % 4, step % flows_in_lane[step % 4]));
      if (step % 211 == 50) counter_read(step % 4, 1);
      if (step % 389 == 77) param_read(step % 4, spread_flow(step % 4, 1));
      wait_phase(15);
    end
    counting_window = 0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    rate = 100.0 * (grant_window[0] + grant_window[1] + grant_window[2] + grant_window[3]) /
           (4.0 * window_cells);
    $display("grants per lane in %0d cell times: %0d %0d %0d %0d", window_cells,
             grant_window[0], grant_window[1], grant_window[2], grant_window[3]);
    $display("FIGURE grant_rate_pct %0.2f", rate);
    if (rate < 100.0) fail($sformatf("grant rate %0.2f%% with four saturated lanes", rate));

    // Hold the grants with XOFF, so that the counters can be read exactly
    xoff = 4'hf;
    cycles(32);
    settle();
    for (int l = 0; l < 4; l++) counter_read(l, 1);
    settle();
    xoff = 0;
    for (int l = 0; l < 4; l++)
      if (rx_last(2 * (3 - l))[23:0] != 24'(grant_total[l]))
        fail($sformatf("lane %0d counts %0d grants, the ports saw %0d", l,
                       rx_last(2 * (3 - l))[23:0], grant_total[l]));
  endtask

  // (b) each reset alone in mid-traffic
  task automatic run_core_reset();
    int ticks;
    start(1);
    traffic_setup();
    traffic(40);

    $display("core reset in mid-traffic, with a header offered right after it");
    for (int i = 0; i < 6; i++) begin
      arrival(i % 3, 4 * (i % 3));
      state_read(i % 3, i);
    end
    cycles(5 + $urandom % 8);
    core_reset(6);
    tx_queue.delete();
    evt_valid = 1;
    evt_data = header_word(OP_PARAM_READ, 1, 0, 5);
    wait_ready();
    settle();
    if (rx_last(1) != answer_header(OP_PARAM_READ, 1, 1, 0, 5) || rx_last(0) != data_word(0))
      fail("the first access after the core reset was not answered from a cleared SRAM");
    now_offset(190, ticks);
    if (ticks < -1 || ticks > 1) fail($sformatf("now after the core reset is off by %0d ticks", ticks));
    traffic_setup();
    traffic(30);
    settle();
  endtask

  task automatic run_ref_reset();
    int ticks;
    start(1);
    traffic_setup();
    traffic(30);
    now_offset(190, ticks);
    if (ticks != 0) fail($sformatf("now is off by %0d ticks before any reference reset", ticks));

    $display("reference reset in mid-traffic, with an access right after it");
    fork
      begin
        ref_reset(3);
        tx_queue.push_front(arrival_word(1, 1));
        tx_queue.push_front(header_word(OP_STATE_READ, 0, 0, 0));
      end
      traffic(4);
    join
    traffic(20);
    settle();
    now_offset(189, ticks);
    if (ticks < -1 || ticks > 1)
      fail($sformatf("now after the reference reset is off by %0d ticks", ticks));
    traffic(20);
    settle();
  endtask

  // (c) minimum-length resets from a random start, and a core reset swept
  // over the cycles of a toggle's trip through the synchronizer
  task automatic run_min_resets();
    int ticks;
    bit [19:0] seen;
    // Assert both resets at time zero, so that the start state is the
    // simulator's own (random in the gate runs), and no unreset cycle runs
    // with an unknown state in four-state simulation.
    $display("both resets at their minimum length, together, from the start state");
    ref_locked = 1;
    ref_running = 1;
    rst_n = 0;
    ref_rst_n = 0;
    fork
      begin
        cycles(4);
        #(period_ns / 8.0) rst_n = 1;
        ref_slot = int'((cycle + 2) % 4);
      end
      begin
        repeat (2) @(posedge ref_clk);
        #(ref_period_ns / 8.0) ref_rst_n = 1;
      end
    join
    wait_ready();
    quick_check(0);
    now_offset(190, ticks);
    if (ticks < -1 || ticks > 1) fail($sformatf("now off by %0d ticks after both resets", ticks));

    traffic_setup();
    traffic(20);
    $display("core reset alone, minimum length, in mid-traffic");
    core_reset(4);
    wait_ready();
    quick_check(1);
    now_offset(190, ticks);
    if (ticks < -1 || ticks > 1) fail($sformatf("now off by %0d ticks after the core reset", ticks));

    traffic_setup();
    traffic(10);
    $display("reference reset alone, minimum length, in mid-traffic");
    ref_reset(2);
    traffic(10);
    settle();
    quick_check(2);
    now_offset(190, ticks);
    if (ticks < -1 || ticks > 1) fail($sformatf("now off by %0d ticks after the reference reset", ticks));

    for (int k = 0; k < 6; k++) begin
      $display("core reset asserted %0d cycles after a reference edge", k);
      @(posedge ref_clk);
      repeat (k) @(negedge clk);
      core_reset(4);
      wait_ready();
      now_offset(190, ticks);
      if (ticks < -1 || ticks > 1) fail($sformatf("now off by %0d ticks", ticks));
      quick_check(3);
    end

    for (int k = 0; k < 6; k++) begin
      $display("both resets asserted together, the core reset %0d cycles long", 4 + k);
      fork
        ref_reset(2);
        core_reset(4 + k);
      join
      wait_ready();
      now_offset(190, ticks);
      if (ticks < -1 || ticks > 1) fail($sformatf("now off by %0d ticks", ticks));
      quick_check(k % 4);
    end
  endtask

  task automatic quick_check(int lane);
    param_write(lane, 9, 1, 100, 32);
    arrival(lane, 9);
    arrival(lane, 9);
    state_read(lane, 9);
    counter_read(lane, 0);
    settle();
    counter_read(lane, 1);
    send(header_word(OP_RTC_INC_READ, lane, 0, 0));
    settle();
  endtask

  // (d) configuration order and framing
  task automatic run_framing();
    start(1);

    $display("enable followed at once by the first arrival");
    for (int l = 0; l < 4; l++) begin
      wait_phase(4 * l);
      param_write(l, 20 + l, 1, 10, 64);
      arrival(l, 20 + l);
      settle();
      counter_read(l, 0);
      settle();
      if (rx_last(0) != data_word(0)) fail("the arrival behind the enabling write was dropped");
    end

    $display("lane access answers, the last word accepted in every phase");
    for (int p = 0; p < 16; p++) begin
      wait_phase((p + 15) % 16);
      param_write(p % 4, 50, p % 2, p, 16 * p);
      settle();
      wait_phase(p);
      param_read(p % 4, 50);
      settle();
    end

    $display("arrivals followed at once by a state write with backlog 0");
    xoff = 4'b0010;
    param_write(1, 30, 1, 10, 64);
    settle();
    repeat (3) arrival(1, 30);
    state_write(1, 30, model.now(), 0);
    state_read(1, 30);
    settle();
    if (rx_last(0) != data_word(0)) fail("phantom backlog after the state write");
    xoff = 0;
    cycles(40);

    $display("counter read behind dropped arrivals");
    repeat (3) arrival(2, 31);
    arrival(2, 250);
    counter_read(2, 0);
    settle();
    if (rx_last(0) != data_word(4)) fail("the drop count misses the arrivals ahead of the read");

    $display("unknown opcodes, wrong lengths and out-of-range addresses");
    send(header_word(9, 2, 2, 7));
    send(data_word(30'h1234));
    send(data_word(30'h5678));
    send(header_word(0, 1, 1, 3));
    send(data_word(30'h1));
    send(header_word(15, 3, 3, 255));
    repeat (3) send(data_word($urandom));
    send(header_word(8, 0, 0, 0));
    send(header_word(OP_PARAM_READ, 1, 1, 5));
    send(data_word(30'h3));
    send(header_word(OP_PARAM_WRITE, 2, 0, 5));
    send(header_word(OP_STATE_WRITE, 0, 1, 5));
    send(data_word(30'h3));
    send(header_word(OP_PARAM_WRITE, 2, 1, FLOWS));
    send(data_word(param_payload(1, 5, 5)));
    send(header_word(OP_STATE_READ, 3, 0, 200));
    send(header_word(OP_COUNTER_READ, 0, 0, 2));
    send(header_word(OP_COUNTER_READ, 0, 0, 255));
    send(header_word(OP_RTC_INC_READ, 2, 1, 9));
    send(data_word(30'h0));
    send(header_word(OP_RTC_INC_READ, 3, 0, 77));
    arrival(2, FLOWS);
    settle();

    $display("cut packets and stray data words");
    send(data_word(30'h2a));
    param_write(0, 40, 1, 3, 16);
    send(data_word(30'h15));
    send(header_word(OP_PARAM_WRITE, 1, 1, 41));
    arrival(1, 41);
    send(header_word(OP_STATE_WRITE, 2, 2, 42));
    send(data_word(30'h100));
    send(header_word(OP_STATE_READ, 2, 0, 42));
    send(header_word(OP_RTC_INC_WRITE, 0, 1, 0));
    send(header_word(OP_STATE_WRITE, 3, 2, 43));
    arrival(3, 43);
    send(data_word(30'h7));
    send(header_word(9, 0, 2, 1));
    send(data_word(30'h1));
    send(header_word(OP_PARAM_READ, 0, 0, 40));
    settle();

    $display("core reset between a header and its data word");
    send(header_word(OP_PARAM_WRITE, 0, 1, 44));
    flush();
    cycles(3);
    core_reset(4);
    send(data_word(param_payload(1, 1, 1)));
    wait_ready();
    settle();
    param_read(0, 44);
    settle();
    if (rx_last(0) != data_word(0)) fail("the packet cut by the reset took effect");
  endtask

  // (e) drops, full FIFOs and status backpressure
  task automatic run_drops();
    int ready_low = 0;
    start(1);

    $display("drops: backlog 4095, disabled flow, flow out of range");
    xoff = 4'b0001;
    param_write(0, 3, 1, 0, 16);
    state_write(0, 3, model.now(), 4095);
    param_write(0, 4, 0, 0, 16);
    settle();
    arrival(0, 3);
    arrival(0, 4);
    arrival(0, FLOWS);
    arrival(0, 255);
    counter_read(0, 0);
    state_read(0, 3);
    settle();
    if (rx_last(3) != data_word(4)) fail("drop count is not 4");
    xoff = 0;
    cycles(64);

    $display("full lane FIFOs");
    for (int l = 0; l < 4; l++) param_write(l, 5, 1, 1023, 16);
    settle();
    repeat (10) arrival(2, 5);
    repeat (6) arrival(1, 5);
    arrival(3, 5);
    fork
      flush();
      begin
        repeat (60) begin
          @(posedge clk);
          if (evt_valid && !evt_ready) ready_low++;
        end
      end
    join
    settle();
    if (ready_low == 0) fail("evt_ready never fell with a full FIFO");

    $display("status backpressure with accesses to several lanes");
    sts_ready = 0;
    for (int l = 0; l < 4; l++) state_read(l, 5);
    param_read(1, 5);
    counter_read(2, 1);
    send(header_word(OP_RTC_INC_READ, 0, 0, 0));
    send(data_word(30'h1));
    arrival(3, 5);
    cycles(200);
    // Two state reads fill six of the eight words, and the third must wait
    if (model.occupancy != 6)
      fail($sformatf("the block took packets for %0d answer words with sts_ready low, not 6",
                     model.occupancy));
    sts_steady = 0;
    sts_random = 1;
    sts_ready_percent = 30;
    settle();
    for (int i = 0; i < 6; i++) begin
      for (int l = 0; l < 4; l++) begin
        state_read(l, $urandom % 8);
        arrival(l, 5);
      end
      counter_read(i % 4, i % 2);
    end
    settle();
    sts_random = 0;
    sts_ready = 1;
    sts_steady = 1;
    settle();
  endtask

  // (f) XOFF at every phase around the sampling edge
  task automatic run_xoff();
    start(1);
    xoff_sweep();
  endtask

  task automatic xoff_sweep();
    for (int l = 0; l < 4; l++)
      for (int f = 0; f < 2; f++) begin
        param_write(l, f, 1, 100, 40);
        state_write(l, f, model.now(), 400);
      end
    settle();
    for (int p = 0; p < 16; p++) begin
      wait_phase(p);
      xoff = 4'b1 << (p % 4);
      @(negedge clk);
      xoff = 0;
      cycles(17);
    end
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      xoff = $urandom;
    end
    xoff = 4'hf;
    cycles(100);
    xoff = 0;
    for (int i = 0; i < 40; i++) begin
      wait_phase($urandom % 16);
      xoff = $urandom;
      arrival($urandom % 4, $urandom % 2);
    end
    xoff = 0;
    settle();
    for (int l = 0; l < 4; l++) counter_read(l, 1);
    settle();
  endtask

  // (l) the XOFF cases of revision B1 on busy lanes and on lanes woken
  // from idle, each lane on a case of its own, and then the sweep of (f)
  function automatic string xoff_case_name(int index);
    case (index)
      0: return "low in phase 0 alone";
      1: return "low in phase 1 alone";
      2: return "low in phases 0 and 1";
      3: return "high in phase 0 alone";
      default: return "high in phase 1 alone";
    endcase
  endfunction

  function automatic bit xoff_case_grants(int index);
    return model.revision_b1 ? XOFF_GRANT_B1[index] : XOFF_GRANT_B[index];
  endfunction

  // Drive the cases from the negative edge in phase 15 to the one in
  // phase 2, then hold each lane's grant in phase 3 to its case
  task automatic xoff_cases(int cases[4], string lanes);
    for (int step = 0; step < 4; step++) begin
      wait_phase((15 + step) % CELL);
      for (int l = 0; l < 4; l++) xoff[l] = XOFF_LEVELS[cases[l]][3 - step];
    end
    wait_phase(3);
    for (int l = 0; l < 4; l++) begin
      xoff_checks++;
      if (grant_valid[l] !== xoff_case_grants(cases[l]))
        fail($sformatf("XOFF case '%s' on %s lane %0d: grant_valid %b, expected %0d", xoff_case_name(cases[l]),
                       lanes, l, grant_valid[l], xoff_case_grants(cases[l])));
    end
  endtask

  task automatic run_xoff_filter();
    int cases[4];
    bit [3:0] stale;
    start(1);

    $display("XOFF cases on busy lanes, %s rule", model.revision_b1 ? "revision B1's" : "revision B's");
    for (int l = 0; l < 4; l++) begin
      param_write(l, 60 + l, 1, 1023, 16);
      state_write(l, 60 + l, model.now(), 400);
    end
    settle();
    for (int round = 0; round < 2 * XOFF_CASES; round++) begin
      for (int l = 0; l < 4; l++) cases[l] = (round + l) % XOFF_CASES;
      xoff_cases(cases, "a busy");
      // No other edge counts, so xoff runs free up to the next case
      do begin
        @(negedge clk);
        xoff = $urandom;
      end while (model.phase(cycle) != 14);
    end

    // Each lane empties its flow and stops its clock for three cell times,
    // with xoff at the level that a sample left from before would need to
    // turn the case round. The arrival is taken at phase 8, and the grant
    // decided in the next cell time.
    $display("XOFF cases on lanes woken from idle");
    xoff = 0;
    for (int l = 0; l < 4; l++) state_write(l, 60 + l, model.now(), 0);
    settle();
    for (int round = 0; round < XOFF_CASES; round++) begin
      for (int l = 0; l < 4; l++) begin
        cases[l] = (round + l) % XOFF_CASES;
        stale[l] = xoff_case_grants(cases[l]);
      end
      xoff = stale;
      cycles(3 * CELL);
      wait_phase(1);
      for (int l = 0; l < 4; l++) arrival(l, 60 + l);
      xoff_cases(cases, "a woken");
      xoff = 0;
      cycles(2 * CELL);
    end
    $display("%0d XOFF cases checked", xoff_checks);

    for (int l = 0; l < 4; l++) begin
      state_write(l, 60 + l, 0, 0);
      param_write(l, 60 + l, 0, 0, 0);
    end
    settle();
  endtask

  // (g) an idle lane past 2^19 units of now, and back-to-back accesses
  // around a due refresh
  task automatic run_refresh();
    bit [19:0] start_now;
    longint idle_cycles;
    int refreshed;
    start(1);

    $display("refresh under back-to-back accesses");
    param_write(1, 0, 1, 1023, 20);
    state_write(1, 0, model.now(), 300);
    param_write(1, 1, 1, 1023, 24);
    state_write(1, 1, model.now(), 300);
    settle();
    while ((cycle - model.release_cycle) % 256 < 150) @(negedge clk);
    refreshed = model.refresh_pointer[1];
    state_write(1, refreshed, model.now() - 20'h4_0100, 0);
    settle();
    for (int i = 0; i < 12; i++) begin
      state_read(1, i % 2);
      param_read(1, 2 + i);
    end
    settle();
    state_read(1, refreshed);
    state_write(1, 0, 0, 0);
    state_write(1, 1, 0, 0);
    settle();

    $display("idle lane past 2^19 units of now");
    ref_running = 0;
    cycles(8);
    rtc_write(20'hfffff);
    settle();
    ref_running = 1;
    for (int f = 0; f < 8; f++) param_write(2, f, 1, 100 + f, 64);
    param_write(2, 8, 0, 0, 16);
    state_write(2, 8, model.now(), 3);
    // The other lanes stay saturated, so that their grant counters pass 2^14
    // and their flows lag behind now until the refresh holds them.
    for (int l = 0; l < 4; l++)
      if (l != 2)
        for (int f = 0; f < 6; f++) begin
          param_write(l, spread_flow(l, f + 10), 1, 1023, 64);
          state_write(l, spread_flow(l, f + 10), model.now(), 4095);
        end
    settle();
    start_now = model.now();
    idle_cycles = 0;
    while (idle_cycles < 280000) begin
      cycles(1000);
      idle_cycles += 1000;
      if (idle_cycles % 40000 == 0) state_read(idle_cycles / 40000 % 4, spread_flow(0, 10));
    end
    $display("now moved %0d units while lane 2 was idle", model.now() - start_now);
    for (int f = 0; f < 8; f += 3) state_read(2, f);
    settle();
    arrival(2, 0);
    arrival(2, 3);
    arrival(2, 7);
    param_write(2, 8, 1, 0, 16);
    settle();
    cycles(80);
    for (int f = 0; f < 9; f++) state_read(2, f);
    settle();
    xoff = 4'hf;
    cycles(32);
    settle();
    for (int l = 0; l < 4; l++) counter_read(l, 1);
    settle();
    for (int l = 0; l < 4; l++)
      if (rx_last(2 * (3 - l))[23:0] != 24'(grant_total[l]))
        fail($sformatf("lane %0d counts %0d grants, the ports saw %0d", l,
                       rx_last(2 * (3 - l))[23:0], grant_total[l]));
    xoff = 0;
    ref_running = 0;
    cycles(8);
    rtc_write(20'(RTC_INC_RESET));
    settle();
    ref_running = 1;
  endtask

  // (h) RTC_INC and now against the reference edges
  task automatic run_rtc();
    bit [19:0] seen;
    longint edges_at_release;
    real expected;
    int ticks;
    int values[3] = '{263374, 20'h4_0000, 20'h1_8000};

    start(0);
    send(header_word(OP_RTC_INC_READ, 2, 0, 17));
    settle();
    if (rx_last(0) != data_word(30'(RTC_INC_RESET))) fail("RTC_INC does not reset to 263374");

    foreach (values[i]) begin
      ref_running = 0;
      cycles(12);
      rtc_write(20'(values[i]));
      send(header_word(OP_RTC_INC_READ, i, 0, i));
      settle();
      if (rx_last(0) != data_word(30'(values[i]))) fail("RTC_INC read-back differs");
      ref_running = 1;
      for (int k = 0; k < 4; k++) begin
        cycles(300 + $urandom % 900);
        now_offset(100 + k, ticks);
        if (ticks < -1 || ticks > 1) fail($sformatf("now off by %0d ticks", ticks));
      end
    end

    $display("now against the reference edges since the core reset");
    ref_running = 0;
    cycles(12);
    rtc_write(20'(RTC_INC_RESET));
    settle();
    ref_running = 1;
    core_reset(4);
    wait_ready();
    edges_at_release = toggles_at_release;
    for (int k = 0; k < 3; k++) begin
      cycles(2000);
      loose_now = 1;
      probe_now(150, seen);
      loose_now = 0;
      expected = (toggles_at_arrival - edges_at_release) * 263374.0 / 65536.0;
      $display("now %0d after %0d reference edges, %0.1f expected", seen,
               toggles_at_arrival - edges_at_release, expected);
      if (seen < expected - 9.0 || seen > expected + 9.0)
        fail("now does not follow the reference edges");
    end
  endtask

  // (i) written timestamps far outside the window, (j) re-enabling a
  // backlogged flow after a long disable
  task automatic run_window();
    bit [19:0] n;
    start(1);

    $display("state writes outside the window");
    param_write(0, 1, 1, 50, 64);
    state_write(0, 1, model.now(), 50);
    param_write(0, 2, 1, 50, 64);
    settle();
    n = model.now();
    state_write(0, 2, n + 20'h7_fff0, 5);
    state_read(0, 2);
    settle();
    cycles(64);
    state_write(0, 2, n + 20'h8_0010, 5);
    state_read(0, 2);
    settle();
    cycles(64);
    state_write(0, 2, model.now() + 20'h2_0000 + 20'd40, 5);
    state_write(0, 1, model.now() - 20'h4_0000 - 20'd40, 5);
    state_read(0, 2);
    state_read(0, 1);
    settle();
    cycles(200);
    state_write(0, 1, 0, 0);
    state_write(0, 2, 0, 0);
    settle();

    $display("re-enabling a backlogged flow after a long disable");
    ref_running = 0;
    cycles(8);
    rtc_write(20'hc0000);
    settle();
    ref_running = 1;
    for (int f = 0; f < 3; f++) begin
      param_write(3, f, 1, 30, 48);
      state_write(3, f, model.now(), 500);
    end
    settle();
    cycles(200);
    param_write(3, 1, 0, 30, 48);
    settle();
    cycles(12000);
    param_write(3, 1, 1, 30, 48);
    state_read(3, 1);
    settle();
    cycles(400);
    for (int f = 0; f < 3; f++) state_read(3, f);
    param_write(3, 2, 0, 30, 48);
    param_write(3, 2, 1, 30, 48);
    settle();
    cycles(200);
    for (int l = 0; l < 4; l++) counter_read(l, 1);
    settle();
  endtask

  // Every flow of every lane gets a random rate and a backlog of two under
  // XOFF, so that each tree group and level, and every sibling in the
  // eligibility bitmap, takes part once the grants run.
  task automatic sweep_flows();
    for (int f = 0; f < FLOWS; f++)
      for (int l = 0; l < 4; l++)
        param_write(l, f, 1, $urandom % 1024, 16 + $urandom % 1500);
    settle();
    xoff = 4'hf;
    for (int round = 0; round < 2; round++)
      for (int f = 0; f < FLOWS; f++)
        for (int l = 0; l < 4; l++) arrival(l, f);
    settle();
    xoff = 0;
    cycles(200 * CELL);
    for (int l = 0; l < 4; l++)
      for (int f = 0; f < FLOWS; f += 7) state_read(l, f);
    settle();
    cycles(200 * CELL);
    for (int f = 0; f < FLOWS; f++)
      for (int l = 0; l < 4; l++) state_write(l, f, 0, 0);
    settle();
  endtask

  // Random traffic against the model
  task automatic random_flows();
    for (int l = 0; l < 4; l++)
      for (int f = 0; f < 6; f++) begin
        param_write(l, f, $urandom % 5 != 0, $urandom % 1024, 16 + $urandom % 200);
        state_write(l, f, model.now() - 20'($urandom % 500), $urandom % 20);
      end
    settle();
  endtask

  task automatic random_traffic(int cells);
    int lane;
    int flow;
    for (int step = 0; step < cells; step++) begin
      wait_phase(8 + $urandom % 4);
      lane = $urandom % 4;
      flow = $urandom % 6;
      case ($urandom % 16)
        0, 1, 2, 3, 4, 5: begin
          repeat (1 + $urandom % 4) arrival($urandom % 4, $urandom % 7);
        end
        6: param_write(lane, flow, $urandom % 4 != 0, $urandom % 1024, 16 + $urandom % 200);
        7: state_write(lane, flow, model.now() + 20'($urandom % 600) - 20'd300, $urandom % 6);
        8: state_read(lane, flow);
        9: param_read(lane, flow);
        10: begin
          counter_read(lane, $urandom % 2);
          settle();
        end
        11: xoff = $urandom;
        12: xoff = 0;
        13: begin
          sts_steady = 0;
          sts_ready = $urandom % 2;
        end
        14: begin
          sts_ready = 1;
          arrival(lane, FLOWS + $urandom % (256 - FLOWS));
        end
        default: cycles($urandom % 40);
      endcase
    end
    sts_ready = 1;
    xoff = 0;
    settle();
    for (int l = 0; l < 4; l++) begin
      counter_read(l, 0);
      counter_read(l, 1);
    end
    settle();
  endtask

  task automatic run_random(int cells);
    start(1);
    sweep_flows();
    random_flows();
    random_traffic(cells);
  endtask

  // Memory test through the ports

  // Send one MBIST_STATUS and wait for its answer; the latency runs from
  // the cycle in which the header was accepted
  task automatic mbist_status(output longint shown, output int latency);
    int guard = 0;
    int count = mbist_status_count;
    accept_cycle.delete();
    track_accepts = 1;
    send(header_word(OP_MBIST_STATUS, $urandom % 4, 0, $urandom % 256));
    while (mbist_status_count == count) begin
      @(negedge clk);
      if (++guard > 200) begin
        fail("no answer to MBIST_STATUS");
        break;
      end
    end
    track_accepts = 0;
    shown = mbist_status_count == count ? -1 : mbist_status_cycle - mbist_answer_cycle;
    latency = accept_cycle.size() == 1 ? int'(mbist_status_cycle - accept_cycle[0]) : -1;
    $display("cycle %0d: MBIST_STATUS %h, %0d cycles after the MBIST_START answer", cycle,
             mbist_status_word, shown);
  endtask

  // Aim an MBIST_STATUS so that its answer shows the given number of cycles
  // after the MBIST_START answer. A word queued just after a rising edge is
  // accepted on the next one.
  task automatic mbist_status_at(longint offset, int latency);
    longint shown;
    int seen;
    do begin
      @(posedge clk);
      #1;
    end while (cycle < mbist_answer_cycle + offset - latency);
    mbist_status(shown, seen);
    if (shown != offset)
      fail($sformatf("MBIST_STATUS aimed at %0d cycles after the MBIST_START answer showed at %0d",
                     offset, shown));
  endtask

  // Lower test_mode for good in the cycle in which the sequencers hold the
  // given operation. The tester keeps test_mode high from before
  // MBIST_START until done is read, and a fall during the march leaves done
  // and fail meaningless until a core reset, so nothing of the march is
  // judged after it: leave_test then checks the block in function and
  // applies the core reset, and the next march must run as from the reset.
  task automatic abandon_march(longint operation);
    longint fall = mbist_answer_cycle - 1 + operation;
    do @(negedge clk); while (cycle < fall);
    if (cycle != fall) fail($sformatf("fall at operation %0d missed, %0d cycles late", operation,
                                      cycle - fall));
    $display("cycle %0d: test_mode low at operation %0d of the march, which is abandoned", cycle,
             operation);
    test_mode = 0;
  endtask

  // Run the march once, from saturated lanes with arrivals waiting, or from
  // idle lanes with no work that holds their clock gates open, or abandon it
  // by a fall of test_mode if asked. Polls close in on the done edge from
  // below and above, and the one aimed at the last cycle with done clear, or
  // at the first with it set, must show there exactly.
  task automatic memory_test(bit busy, bit abandoned, bit first_set);
    longint bound;
    longint shown;
    int latency = -1;
    int seen;
    int guard = 0;
    int polls = 0;
    int gap;
    mbist_answer_cycle = -1;
    mbist_last_clear = -1;
    mbist_first_set = -1;
    mbist_done_edge = MBIST_DONE_EDGE;
    sts_ready = 1;
    sts_steady = 1;
    xoff = 0;

    if (busy) begin
      $display("memory test: saturated lanes with full FIFOs and lane accesses");
      for (int l = 0; l < 4; l++)
        for (int f = 0; f < 4; f++) begin
          param_write(l, spread_flow(l, f + 20), 1, 1023, 16 + 8 * f);
          state_write(l, spread_flow(l, f + 20), model.now() - 20'(f), 200);
        end
      settle();
      cycles(2 * CELL);
      for (int l = 0; l < 4; l++) state_read(l, spread_flow(l, 20 + l));
      for (int l = 0; l < 4; l++) repeat (3) arrival(l, spread_flow(l, 20 + $urandom % 4));
    end else begin
      $display("memory test: idle lanes behind lane accesses");
      for (int l = 0; l < 4; l++)
        for (int f = 0; f < 7; f++) state_write(l, f, model.now(), 0);
      settle();
      cycles(2 * CELL);
      // Keep the run edge clear of a due refresh, which would hold the
      // clock gates open by itself
      while ((cycle - model.release_cycle) % 256 != 16) @(negedge clk);
      for (int l = 0; l < 4; l++) param_read(l, 2 * l);
    end
    flush();
    wait_ready();
    test_mode = 1;

    $display("test_mode high: wrong lengths, MBIST_STATUS and MBIST_START behind the arrivals");
    send(header_word(OP_MBIST_STATUS, 1, 1, 3));
    send(data_word($urandom));
    send(header_word(OP_MBIST_START, 2, 2, 4));
    repeat (2) send(data_word($urandom));
    send(header_word(OP_MBIST_STATUS, 3, 0, 5));
    send(header_word(OP_MBIST_START, $urandom % 4, 0, $urandom % 256));
    // A second start while run is high changes nothing
    send(header_word(OP_MBIST_START, $urandom % 4, 0, $urandom % 256));
    if (busy) for (int l = 0; l < 4; l++) repeat (2) arrival(l, spread_flow(l, 20 + l));
    while (mbist_answer_cycle < 0) begin
      @(negedge clk);
      if (++guard > 2000) begin
        fail("no answer to MBIST_START");
        return;
      end
    end
    $display("cycle %0d: MBIST_START answered, the model set run in cycle %0d", mbist_answer_cycle,
             model.mbist_run_cycle);
    flush();
    cycles(8);
    if (model.expect_word.size() != 0 || tx_queue.size() != 0)
      fail("answers missing behind MBIST_START");

    // Abandon the march
    if (abandoned) begin
      abandon_march(ABANDON_OPERATION);
      return;
    end
    bound = mbist_done_edge + first_set;

    // Poll sparsely, with one wrong length on the way
    while (cycle + 1500 < mbist_answer_cycle + bound) begin
      mbist_status(shown, seen);
      if (latency < 0) latency = seen;
      else if (seen != latency)
        fail($sformatf("MBIST_STATUS answered after %0d cycles, earlier after %0d", seen, latency));
      if (++polls == 3) begin
        send(header_word(OP_MBIST_STATUS, 0, 3, 6));
        repeat (3) send(data_word($urandom));
        flush();
        cycles(8);
      end
      cycles(1000 + $urandom % 400);
    end
    if (latency < 0) begin
      fail("no MBIST_STATUS latency measured");
      return;
    end

    $display("polls around the done edge, %0d cycles after the MBIST_START answer", bound);
    gap = latency + 2;
    for (int k = -3; k <= 2; k++) mbist_status_at(bound + k * gap, latency);
    guard = 0;
    while (mbist_status_word[11:8] !== 4'hf) begin
      mbist_status(shown, seen);
      if (++guard > 50) begin
        fail("done flags never set");
        break;
      end
      cycles(100);
    end
    $display("done clear %0d cycles after the MBIST_START answer, set after %0d", mbist_last_clear,
             mbist_first_set);

    $display("decoder packets with the flags set");
    send(header_word(OP_RTC_INC_READ, $urandom % 4, 0, $urandom % 256));
    send(header_word(OP_MBIST_STATUS, 1, 1, 7));
    send(data_word($urandom));
    send(header_word(12, 2, 0, 8));
    mbist_status(shown, seen);
    if (mbist_last_clear < 0 || mbist_first_set < 0)
      fail("polls did not see both sides of the done edge");
    if (!first_set && mbist_last_clear != bound)
      fail($sformatf("no poll showed %0d cycles after the MBIST_START answer", bound));
    if (first_set && mbist_first_set != bound)
      fail($sformatf("no poll showed %0d cycles after the MBIST_START answer", bound));
  endtask

  // Apply a core reset in test mode, with the clock stopped as in the
  // tester's reset pattern: low for three scan periods, rst_n low in the
  // second. test_mode hands rst_n past its synchronizer, so the pulse must
  // clear run, done and fail, and the SRAMs are cleared once the clock runs.
  // The model releases its reset through the synchronizer, two edges late
  // here, so it stands aside until the core reset that follows.
  task automatic reset_in_test_mode();
    int lane = $urandom % 4;
    int address = $urandom % 256;
    bit [31:0] expected = answer_header(OP_MBIST_STATUS, lane, 0, 0, address);
    longint restart;
    int guard = 0;
    $display("core reset with test_mode high and the clock stopped");
    unmodelled = 1;
    unmodelled_answers.delete();
    @(posedge clk);
    #1 clock_stopped = 1;
    #(SCAN_PERIOD_NS - 1.0) rst_n = 0;
    #(SCAN_PERIOD_NS) rst_n = 1;
    #(SCAN_PERIOD_NS) clock_stopped = 0;
    restart = cycle;
    wait_ready();
    $display("cycle %0d: evt_ready high %0d cycles after the clock restarted", cycle,
             cycle - restart);

    // Read the flags
    send(header_word(OP_MBIST_STATUS, lane, 0, address));
    while (unmodelled_answers.size() == 0) begin
      @(negedge clk);
      if (++guard > 200) begin
        fail("no answer to MBIST_STATUS after the reset in test mode");
        return;
      end
    end
    cycles(4);
    $display("cycle %0d: MBIST_STATUS %h after the reset in test mode", cycle,
             unmodelled_answers[0]);
    if (unmodelled_answers.size() != 1)
      fail($sformatf("%0d answer words to one MBIST_STATUS after the reset in test mode",
                     unmodelled_answers.size()));
    if (unmodelled_answers[0] !== expected)
      fail($sformatf("MBIST_STATUS %h after the reset in test mode, expected %h with every flag clear",
                     unmodelled_answers[0], expected));
  endtask

  // With test_mode low the block works as in function whatever run holds,
  // on the flow state that the march left. A parameter write and its read
  // are defined on any state, so those are sent and judged here, and the
  // core reset follows.
  task automatic leave_test();
    bit [31:0] expected[$];
    bit [29:0] payload;
    int guard = 0;
    $display("test_mode low: parameter writes and reads before the core reset");
    @(negedge clk);
    test_mode = 0;
    unmodelled = 1;
    unmodelled_answers.delete();
    for (int l = 0; l < 4; l++) begin
      payload = param_payload($urandom % 2, $urandom % 1024, $urandom % 65536);
      send(header_word(OP_PARAM_WRITE, l, 1, 100 + l));
      send(data_word(payload));
      send(header_word(OP_PARAM_READ, l, 0, 100 + l));
      expected.push_back(answer_header(OP_PARAM_WRITE, l, 0, 0, 100 + l));
      expected.push_back(answer_header(OP_PARAM_READ, l, 1, 0, 100 + l));
      expected.push_back(data_word(payload));
    end
    while (unmodelled_answers.size() < expected.size()) begin
      @(negedge clk);
      if (++guard > 3000) begin
        fail($sformatf("%0d of %0d answer words after the memory test", unmodelled_answers.size(),
                       expected.size()));
        break;
      end
    end
    cycles(4);
    if (unmodelled_answers.size() > expected.size()) fail("extra answer words after the memory test");
    foreach (expected[i])
      if (i < unmodelled_answers.size() && unmodelled_answers[i] !== expected[i])
        fail($sformatf("status word %h (%s) after the memory test, expected %h (%s)",
                       unmodelled_answers[i], describe(unmodelled_answers[i]), expected[i],
                       describe(expected[i])));

    $display("core reset");
    core_reset(6);
    unmodelled = 0;
    tx_queue.delete();
    wait_ready();
  endtask

  // (k) a march abandoned by a fall of test_mode, then the memory test
  // twice, from a busy block and from an idle one, each run followed by a
  // core reset and functional traffic. The last reset is applied first in
  // test mode.
  task automatic run_mbist();
    start(1);
    sweep_flows();
    random_flows();
    random_traffic(100);

    $display("opcodes 8 and 9 with test_mode low");
    send(header_word(OP_MBIST_START, 1, 0, 9));
    send(header_word(OP_MBIST_STATUS, 2, 0, 10));
    send(header_word(OP_MBIST_START, 3, 1, 11));
    send(data_word($urandom));
    send(header_word(OP_MBIST_STATUS, 0, 2, 12));
    repeat (2) send(data_word($urandom));
    settle();
    random_traffic(100);

    memory_test(0, 1, 0);
    leave_test();

    random_flows();
    random_traffic(100);
    memory_test(1, 0, 1);
    leave_test();

    $display("SRAM words after the core reset");
    for (int l = 0; l < 4; l++)
      for (int f = l; f < FLOWS; f += 5) begin
        state_read(l, f);
        param_read(l, f);
      end
    settle();

    random_flows();
    random_traffic(100);
    memory_test(0, 0, 0);
    reset_in_test_mode();
    leave_test();

    $display("functional traffic after the memory test");
    random_flows();
    random_traffic(400);
  endtask

  // Closing lines

  task automatic finish_run();
    errors += model.errors;
    if (quiet_answers != 0)
      $display("lane answers with an idle lane: %0d, the slowest %0d cycles after the last word",
               quiet_answers, max_answer_latency);
    if (loose_events != 0) $display("now taken over from the block %0d times", loose_events);
    $display("%0d cycles, %0d errors", cycle, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    real limit_us;
    #1;
    limit_us = test_name == "refresh" ? 6000.0 : test_name == "mbist" ? 3000.0 : 1500.0;
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Top

  initial begin
    int edges;
    clock_stopped = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("revision=%s", revision)) revision = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.8;
    if (!$value$plusargs("ref_period_ns=%f", ref_period_ns)) ref_period_ns = 51.44;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    ref_slot = 0;
    ref_offset_ns = period_ns * 0.26;
    ref_locked = 0;
    ref_running = 0;
    model = new();
    if ($value$plusargs("now_edges=%d", edges)) model.now_edges = edges;
    model.revision_b1 = revision == "b1";
    errors = 0;
    cycle = 0;
    sts_ready = 1;
    sts_steady = 1;
    sts_random = 0;
    xoff = 0;
    evt_valid = 0;
    evt_data = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rst_n = 1;
    ref_rst_n = 1;
    ref_toggles = 0;
    max_answer_latency = 0;
    mbist_answer_cycle = -1;
    mbist_status_count = 0;
    unmodelled = 0;
    $display("test %s, seed %0d, clk %0.3f ns, ref_clk %0.3f ns", test_name, seed, period_ns,
             ref_period_ns);
    if (revision != "") begin
      $display("revision %s", revision);
      if (revision != "b1") fail({"unknown revision ", revision});
    end

    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "ref_reset": run_ref_reset();
      "min_resets": run_min_resets();
      "framing": run_framing();
      "drops": run_drops();
      "xoff": run_xoff();
      "xoff_filter": begin
        run_xoff_filter();
        xoff_sweep();
      end
      "refresh": run_refresh();
      "rtc": run_rtc();
      "window": run_window();
      "random": run_random(1500);
      "mbist": run_mbist();
      default: fail({"unknown test ", test_name});
    endcase
    settle();
    finish_run();
  end

endmodule
