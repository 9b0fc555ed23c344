// Cell scheduler bench model

package scheduler_model_pkg;

  localparam int LANES = 4;
  localparam int FLOWS = 176;
  localparam int WORDS = 256;
  localparam int FIFO_DEPTH = 4;
  localparam int STATUS_WORDS = 8;
  localparam int CELL = 16;
  localparam int RTC_INC_RESET = 263374;
  localparam int REFRESH_LAG = 1 << 18;
  localparam int WRITE_LEAD = 1 << 17;

  localparam int OP_PARAM_WRITE = 1;
  localparam int OP_PARAM_READ = 2;
  localparam int OP_STATE_WRITE = 3;
  localparam int OP_STATE_READ = 4;
  localparam int OP_COUNTER_READ = 5;
  localparam int OP_RTC_INC_WRITE = 6;
  localparam int OP_RTC_INC_READ = 7;
  localparam int OP_MBIST_START = 8;
  localparam int OP_MBIST_STATUS = 9;

  // Memory test flags in the MBIST_STATUS answer
  localparam bit [31:0] MBIST_FLAGS = 32'h000f_ff00;
  localparam int MBIST_DONE_EDGE = 15362;

  // Word formats

  function automatic bit [31:0] arrival_word(int lane, int flow);
    return {2'b00, lane[1:0], 20'd0, flow[7:0]};
  endfunction

  function automatic bit [31:0] header_word(int opcode, int lane, int length, int address);
    return {2'b11, opcode[3:0], lane[1:0], length[1:0], 14'd0, address[7:0]};
  endfunction

  function automatic bit [31:0] data_word(bit [29:0] payload);
    return {2'b10, payload};
  endfunction

  function automatic bit [29:0] param_payload(bit enable, int tol, int inc);
    return {3'd0, enable, tol[9:0], inc[15:0]};
  endfunction

  function automatic bit [31:0] answer_header(int opcode, int lane, int count, bit error,
                                              int address);
    return {2'b11, opcode[3:0], lane[1:0], count[1:0], error, 13'd0, address[7:0]};
  endfunction

  function automatic int words_in(int opcode);
    case (opcode)
      OP_PARAM_WRITE, OP_RTC_INC_WRITE: return 1;
      OP_STATE_WRITE: return 2;
      OP_PARAM_READ, OP_STATE_READ, OP_COUNTER_READ, OP_RTC_INC_READ: return 0;
      default: return -1;
    endcase
  endfunction

  function automatic int words_out(int opcode);
    case (opcode)
      OP_PARAM_READ, OP_COUNTER_READ, OP_RTC_INC_READ: return 1;
      OP_STATE_READ: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_lane_op(int opcode);
    return opcode >= OP_PARAM_WRITE && opcode <= OP_STATE_READ;
  endfunction

  // Timestamp arithmetic

  function automatic bit earlier(bit [19:0] a, bit [19:0] b);
    bit [19:0] d = a - b;
    return d[19];
  endfunction

  function automatic bit [19:0] ts_max(bit [19:0] a, bit [19:0] b);
    return earlier(a, b) ? b : a;
  endfunction

  function automatic int signed_diff(bit [19:0] a, bit [19:0] b);
    bit [19:0] d = a - b;
    return d[19] ? int'(d) - (1 << 20) : int'(d);
  endfunction

  function automatic bit [19:0] limit_written_ts(bit [19:0] ts, bit [19:0] now);
    int d = signed_diff(ts, now);
    if (d < -REFRESH_LAG) return now - 20'(REFRESH_LAG);
    if (d > WRITE_LEAD) return now + 20'(WRITE_LEAD);
    return ts;
  endfunction

  function automatic bit [19:0] refreshed_ts(bit [19:0] ts, bit [19:0] now);
    if (signed_diff(now, ts) > REFRESH_LAG) return now - 20'(REFRESH_LAG);
    return ts;
  endfunction

  class packet;
    int opcode;
    int lane;
    int length;
    int address;
    bit [29:0] data[3];
    int count;
    bit stray;
    bit error;
    bit quiet;
    bit refresh_delayed;
    bit sampled;
    bit through_lane;
    bit memory_test;
    longint last_cycle;
    longint done_cycle;
  endclass

  class answer;
    longint cycle;
    bit [31:0] words[3];
    int count;
    packet source;
  endclass

  class scheduler_model;
    // Decoder latencies that the interface leaves open, as the RTL shows
    // them at its ports: an access needs its last word taken three cycles
    // before its M slot, and a decoder-only packet is answered two cycles
    // after its last word is taken.
    int now_edges = 4;
    int config_delay = 3;
    int answer_delay = 1;
    int local_answer_delay = 2;

    longint cycle;
    longint release_cycle;
    int errors;

    bit [19:0] ts[LANES][WORDS];
    bit [11:0] backlog[LANES][WORDS];
    bit [15:0] inc[LANES][WORDS];
    bit [9:0] tol[LANES][WORDS];
    bit enable[LANES][WORDS];

    int fifo_flow[LANES][FIFO_DEPTH];
    longint fifo_seen[LANES][FIFO_DEPTH];
    int fifo_head[LANES];
    int fifo_count[LANES];
    packet config_pending[LANES];
    packet m_config[LANES];
    bit m_refresh[LANES];
    int a_flow[LANES];
    int refresh_pointer[LANES];
    bit refresh_due[LANES];
    longint arrival_in_flight[LANES];
    bit [23:0] drops[LANES];
    bit [23:0] grants[LANES];
    longint last_grant_seen[LANES];
    int grant_flow[LANES];
    longint grant_cycle[LANES];
    int eligible_count[LANES];

    bit [35:0] acc;
    bit [19:0] rtc_inc;
    bit [19:0] rtc_inc_next;
    longint rtc_inc_cycle;
    bit sync[8];
    bit [3:0] xoff_prev;
    bit [3:0] xoff_earlier;

    // Revision B1 grants a lane only with xoff low at both edges that end
    // phases 0 and 1, where revision B reads the second alone
    bit revision_b1;

    bit [31:0] skid_word[$];
    longint skid_seen[$];
    packet open_packet;
    packet busy;
    answer pending[$];
    int occupancy;

    // answers in order, for the status checker
    bit [31:0] expect_word[$];
    longint expect_cycle[$];
    packet expect_source[$];

    // last A slot of each lane, for the bench's now probes
    longint last_arrival_take[LANES];

    // Memory test: test_mode as the bench drives it, and the run register.
    // The lanes stand still from the cycle in which MBIST_START sets run.
    bit test_mode;
    bit mbist_run;
    longint mbist_run_cycle;

    function new();
      cycle = 0;
      hard_reset(-2);
    endfunction

    function void hard_reset(longint c);
      release_cycle = c + 2;
      for (int l = 0; l < LANES; l++) begin
        for (int f = 0; f < WORDS; f++) begin
          ts[l][f] = 0;
          backlog[l][f] = 0;
          inc[l][f] = 0;
          tol[l][f] = 0;
          enable[l][f] = 0;
        end
        fifo_head[l] = 0;
        fifo_count[l] = 0;
        config_pending[l] = null;
        m_config[l] = null;
        m_refresh[l] = 0;
        a_flow[l] = -1;
        refresh_pointer[l] = 0;
        refresh_due[l] = 0;
        arrival_in_flight[l] = -100;
        drops[l] = 0;
        grants[l] = 0;
        last_grant_seen[l] = -100;
        grant_flow[l] = 0;
        grant_cycle[l] = -1;
        eligible_count[l] = 0;
        last_arrival_take[l] = -1;
      end
      mbist_run = 0;
      mbist_run_cycle = -1;
      acc = 0;
      rtc_inc = 20'(RTC_INC_RESET);
      rtc_inc_cycle = -1;
      foreach (sync[i]) sync[i] = 0;
      xoff_prev = 0;
      xoff_earlier = 0;
      skid_word.delete();
      skid_seen.delete();
      open_packet = null;
      busy = null;
      pending.delete();
      occupancy = 0;
      // answers still inside the block are lost
      expect_word.delete();
      expect_cycle.delete();
      expect_source.delete();
    endfunction

    function bit [19:0] now();
      return acc[35:16];
    endfunction

    function int phase(longint c);
      return int'((c - release_cycle) % CELL);
    endfunction

    function bit in_reset(longint c);
      return c <= release_cycle;
    endfunction

    function bit init_done(longint c);
      return c >= release_cycle + WORDS;
    endfunction

    // Opcodes 8 and 9 exist only with test_mode high
    function int length_of(int opcode);
      if (test_mode && (opcode == OP_MBIST_START || opcode == OP_MBIST_STATUS)) return 0;
      return words_in(opcode);
    endfunction

    function bit eligible(int l, int f);
      return f < FLOWS && enable[l][f] && backlog[l][f] != 0;
    endfunction

    function int visible_fifo(int l, longint c);
      int n = 0;
      for (int i = 0; i < fifo_count[l]; i++)
        if (fifo_seen[l][(fifo_head[l] + i) % FIFO_DEPTH] <= c) n++;
      return n;
    endfunction

    function bit node_before(bit [19:0] ts_a, int flow_a, bit [19:0] ts_b, int flow_b);
      if (ts_a != ts_b) return earlier(ts_a, ts_b);
      return flow_a < flow_b;
    endfunction

    // Four-level tree over the eligible leaves
    function int root(int l);
      bit valid[WORDS];
      bit [19:0] node_ts[WORDS];
      int node_flow[WORDS];
      int width = WORDS;
      if (eligible_count[l] == 0) return -1;
      for (int f = 0; f < WORDS; f++) begin
        valid[f] = eligible(l, f);
        node_ts[f] = ts[l][f];
        node_flow[f] = f;
      end
      for (int level = 0; level < 4; level++) begin
        width = width / 4;
        for (int n = 0; n < width; n++) begin
          bit best_valid = 0;
          bit [19:0] best_ts = 0;
          int best_flow = 0;
          for (int k = 0; k < 4; k++) begin
            int child = 4 * n + k;
            if (valid[child] && (!best_valid ||
                node_before(node_ts[child], node_flow[child], best_ts, best_flow))) begin
              best_valid = 1;
              best_ts = node_ts[child];
              best_flow = node_flow[child];
            end
          end
          valid[n] = best_valid;
          node_ts[n] = best_ts;
          node_flow[n] = best_flow;
        end
      end
      return valid[0] ? node_flow[0] : -1;
    endfunction

    function void count_eligible(int l);
      eligible_count[l] = 0;
      for (int f = 0; f < FLOWS; f++) if (eligible(l, f)) eligible_count[l]++;
    endfunction

    // One clock cycle; returns the grant outputs of this cycle
    function void step(bit reset_seen, bit toggle, bit word_valid, bit [31:0] word,
                       bit [3:0] xoff, bit drained, output bit [3:0] grant_valid,
                       output bit [31:0] grant_flow_out);
      longint c = cycle;
      cycle++;
      grant_valid = 0;
      grant_flow_out = 0;
      if (reset_seen) begin
        hard_reset(c);
        return;
      end
      if (c < release_cycle) return;

      for (int l = 0; l < LANES; l++) grant_flow_out[8*l +: 8] = 8'(grant_flow[l]);
      if (c > release_cycle) begin
        deliver_answers(c);
        for (int l = 0; l < LANES; l++) if (grant_cycle[l] == c) grant_valid[l] = 1;
        if (rtc_inc_cycle == c) begin
          rtc_inc = rtc_inc_next;
          rtc_inc_cycle = -1;
        end
        decode(c);
        if ((c - release_cycle) % 256 == 255)
          for (int l = 0; l < LANES; l++) refresh_due[l] = 1;
        if (init_done(c) && !mbist_run)
          for (int l = 0; l < LANES; l++) lane_cycle(l, c);
      end
      xoff_earlier = xoff_prev;
      xoff_prev = xoff;

      // edge that ends the cycle
      if (sync[now_edges - 2] != sync[now_edges - 1]) acc = acc + 36'(rtc_inc);
      for (int i = 7; i > 0; i--) sync[i] = sync[i - 1];
      sync[0] = toggle;
      if (word_valid) begin
        skid_word.push_back(word);
        skid_seen.push_back(cycle);
      end
      if (drained) begin
        if (occupancy == 0) begin
          $display("MODEL: status word taken at cycle %0d that no answer holds", c);
          errors++;
        end else occupancy--;
      end
    endfunction

    // Lane schedule

    function void lane_cycle(int l, longint c);
      int p = phase(c);
      bit [19:0] n = now();
      case (p)
        2: grant_event(l, c, n);
        4: begin
          m_config[l] = null;
          m_refresh[l] = 0;
          if (refresh_due[l]) begin
            refresh_due[l] = 0;
            m_refresh[l] = 1;
            if (config_ready(l, c)) config_pending[l].refresh_delayed = 1;
          end else if (config_ready(l, c)) begin
            m_config[l] = config_pending[l];
            config_pending[l] = null;
          end
        end
        6: maintenance_event(l, c, n);
        8: begin
          a_flow[l] = -1;
          if (fifo_count[l] != 0 && fifo_seen[l][fifo_head[l]] <= c) begin
            a_flow[l] = fifo_flow[l][fifo_head[l]];
            fifo_head[l] = (fifo_head[l] + 1) % FIFO_DEPTH;
            fifo_count[l]--;
            arrival_in_flight[l] = c;
            last_arrival_take[l] = c;
          end
        end
        10: if (a_flow[l] >= 0) begin
          arrival_event(l, a_flow[l], n);
          a_flow[l] = -1;
        end
        default: ;
      endcase
    endfunction

    function bit config_ready(int l, longint c);
      return config_pending[l] != null && config_pending[l].last_cycle + config_delay <= c &&
             visible_fifo(l, c - 1) == 0;
    endfunction

    function void grant_event(int l, longint c, bit [19:0] n);
      int f = root(l);
      bit [19:0] slack;
      if (f < 0) return;
      slack = n + 20'(tol[l][f]) - ts[l][f];
      if (!slack[19] && !xoff_prev[l] && !(revision_b1 && xoff_earlier[l])) begin
        grant_cycle[l] = c + 1;
        grant_flow[l] = f;
        grants[l]++;
        last_grant_seen[l] = c + 2;
        ts[l][f] = ts[l][f] + inc[l][f];
        backlog[l][f]--;
        if (backlog[l][f] == 0) eligible_count[l]--;
      end
    endfunction

    function void maintenance_event(int l, longint c, bit [19:0] n);
      packet pk = m_config[l];
      int f;
      bit was_eligible;
      bit [31:0] words[3];
      int count = 0;
      bit error;
      if (m_refresh[l]) begin
        f = refresh_pointer[l];
        ts[l][f] = refreshed_ts(ts[l][f], n);
        refresh_pointer[l] = (f + 1) % FLOWS;
        m_refresh[l] = 0;
        return;
      end
      if (pk == null) return;
      m_config[l] = null;
      f = pk.address;
      pk.done_cycle = c;
      error = f >= FLOWS;
      if (!error) begin
        was_eligible = eligible(l, f);
        case (pk.opcode)
          OP_PARAM_WRITE: begin
            if (pk.data[0][26] && !enable[l][f] && backlog[l][f] != 0)
              ts[l][f] = ts_max(ts[l][f], n);
            enable[l][f] = pk.data[0][26];
            tol[l][f] = pk.data[0][25:16];
            inc[l][f] = pk.data[0][15:0];
          end
          OP_PARAM_READ: begin
            words[1] = data_word({3'd0, enable[l][f], tol[l][f], inc[l][f]});
            count = 1;
          end
          OP_STATE_WRITE: begin
            ts[l][f] = limit_written_ts(pk.data[0][19:0], n);
            backlog[l][f] = pk.data[1][11:0];
          end
          OP_STATE_READ: begin
            words[1] = data_word({10'd0, ts[l][f]});
            words[2] = data_word({18'd0, backlog[l][f]});
            count = 2;
          end
          default: ;
        endcase
        if (was_eligible != eligible(l, f)) eligible_count[l] += was_eligible ? -1 : 1;
      end
      words[0] = answer_header(pk.opcode, pk.lane, count, error, pk.address);
      schedule_answer(c + answer_delay, words, count + 1, pk);
    endfunction

    function void arrival_event(int l, int f, bit [19:0] n);
      if (f >= FLOWS || !enable[l][f] || backlog[l][f] == 12'hfff) begin
        drops[l]++;
      end else if (backlog[l][f] == 0) begin
        ts[l][f] = ts_max(ts[l][f], n);
        backlog[l][f] = 1;
        eligible_count[l]++;
      end else begin
        backlog[l][f]++;
      end
    endfunction

    // Decoder

    function void schedule_answer(longint at, bit [31:0] words[3], int count, packet source);
      answer a = new();
      a.cycle = at;
      a.words = words;
      a.count = count;
      a.source = source;
      pending.push_back(a);
    endfunction

    function void enter_answer(answer a, longint c);
      occupancy += a.count;
      for (int i = 0; i < a.count; i++) begin
        expect_word.push_back(a.words[i]);
        expect_cycle.push_back(c);
        expect_source.push_back(a.source);
      end
      if (busy == a.source) busy = null;
    endfunction

    function void deliver_answers(longint c);
      answer keep[$];
      foreach (pending[i]) begin
        if (pending[i].cycle <= c) enter_answer(pending[i], c);
        else keep.push_back(pending[i]);
      end
      pending = keep;
      counter_wait(c);
    endfunction

    function void counter_wait(longint c);
      bit [31:0] words[3];
      bit [23:0] count;
      packet pk = busy;
      if (pk == null || pk.error || pk.stray) return;
      if (pk.opcode != OP_COUNTER_READ && pk.opcode != OP_MBIST_START) return;
      if (pk.sampled || c < pk.last_cycle + 1) return;
      for (int l = 0; l < LANES; l++)
        if (visible_fifo(l, c) != 0 || c <= arrival_in_flight[l] + 2) return;
      pk.sampled = 1;
      if (pk.opcode == OP_MBIST_START) begin
        if (!mbist_run) begin
          mbist_run = 1;
          mbist_run_cycle = c;
        end
        words[0] = answer_header(OP_MBIST_START, pk.lane, 0, 0, pk.address);
        schedule_answer(c + 1, words, 1, pk);
        return;
      end
      if (pk.address == 0) count = drops[pk.lane];
      else count = grants[pk.lane] - ((last_grant_seen[pk.lane] > c) ? 24'd1 : 24'd0);
      words[0] = answer_header(OP_COUNTER_READ, pk.lane, 1, 0, pk.address);
      words[1] = data_word({6'd0, count});
      schedule_answer(c + 1, words, 2, pk);
    endfunction

    function int room();
      int waiting = 0;
      foreach (pending[i]) waiting += pending[i].count;
      return STATUS_WORDS - occupancy - waiting;
    endfunction

    // A counter read or a memory test start holds back arrivals for every
    // lane, since it waits for all four FIFOs to drain.
    function bit busy_blocks_lane(int l);
      if (busy == null || busy.error || busy.stray) return 0;
      if (busy.opcode == OP_COUNTER_READ || busy.opcode == OP_MBIST_START) return 1;
      return is_lane_op(busy.opcode) && busy.lane == l;
    endfunction

    function void cut_open(longint c);
      bit [31:0] words[3];
      packet pk = open_packet;
      answer a;
      open_packet = null;
      pk.error = 1;
      pk.last_cycle = c;
      words[0] = answer_header(pk.opcode, pk.lane, 0, 1, pk.address);
      a = new();
      a.cycle = c + local_answer_delay;
      a.words = words;
      a.count = 1;
      a.source = pk;
      enter_answer(a, c + local_answer_delay);
    endfunction

    function void decode(longint c);
      bit [31:0] word;
      bit [31:0] words[3];
      packet pk;
      int need;
      if (skid_word.size() == 0 || skid_seen[0] > c || !init_done(c)) return;
      word = skid_word[0];

      if (word[31:30] != 2'b10 && open_packet != null) begin
        cut_open(c);
        if (word[31:30] == 2'b11) return;
      end

      // arrival
      if (!word[31]) begin
        int l = word[29:28];
        if (fifo_count[l] >= FIFO_DEPTH || busy_blocks_lane(l)) return;
        void'(skid_word.pop_front());
        void'(skid_seen.pop_front());
        fifo_flow[l][(fifo_head[l] + fifo_count[l]) % FIFO_DEPTH] = word[7:0];
        fifo_seen[l][(fifo_head[l] + fifo_count[l]) % FIFO_DEPTH] = c + 1;
        fifo_count[l]++;
        return;
      end

      // data word of the open packet
      if (word[31:30] == 2'b10 && open_packet != null) begin
        void'(skid_word.pop_front());
        void'(skid_seen.pop_front());
        open_packet.data[open_packet.count] = word[29:0];
        open_packet.count++;
        if (open_packet.count == open_packet.length) begin
          pk = open_packet;
          open_packet = null;
          complete(pk, c);
        end
        return;
      end

      // header or stray data word
      if (busy != null) return;
      if (word[31:30] == 2'b10) begin
        if (room() < 1) return;
        void'(skid_word.pop_front());
        void'(skid_seen.pop_front());
        pk = new();
        pk.stray = 1;
        pk.error = 1;
        pk.last_cycle = c;
        busy = pk;
        words[0] = answer_header(0, 0, 0, 1, 0);
        schedule_answer(c + local_answer_delay, words, 1, pk);
        return;
      end
      pk = new();
      pk.opcode = word[29:26];
      pk.lane = word[25:24];
      pk.length = word[23:22];
      pk.address = word[7:0];
      need = (length_of(pk.opcode) == pk.length) ? 1 + words_out(pk.opcode) : 1;
      if (room() < need) return;
      void'(skid_word.pop_front());
      void'(skid_seen.pop_front());
      if (pk.length != 0) open_packet = pk;
      else complete(pk, c);
    endfunction

    function void complete(packet pk, longint c);
      bit [31:0] words[3];
      pk.last_cycle = c;
      busy = pk;
      if (length_of(pk.opcode) != pk.length ||
          (pk.opcode == OP_COUNTER_READ && pk.address > 1)) begin
        pk.error = 1;
        words[0] = answer_header(pk.opcode, pk.lane, 0, 1, pk.address);
        schedule_answer(c + local_answer_delay, words, 1, pk);
        return;
      end
      if (is_lane_op(pk.opcode)) begin
        pk.through_lane = 1;
        pk.quiet = fifo_count[pk.lane] == 0;
        config_pending[pk.lane] = pk;
        return;
      end
      if (pk.opcode == OP_COUNTER_READ || pk.opcode == OP_MBIST_START) begin
        pk.memory_test = pk.opcode == OP_MBIST_START;
        return;
      end
      // The flags are left to the bench, which knows when run was set
      if (pk.opcode == OP_MBIST_STATUS) begin
        pk.memory_test = 1;
        words[0] = answer_header(pk.opcode, pk.lane, 0, 0, pk.address);
        schedule_answer(c + local_answer_delay, words, 1, pk);
        return;
      end
      if (pk.opcode == OP_RTC_INC_WRITE) begin
        rtc_inc_next = pk.data[0][19:0];
        rtc_inc_cycle = c + 1;
        words[0] = answer_header(pk.opcode, pk.lane, 0, 0, pk.address);
        schedule_answer(c + local_answer_delay, words, 1, pk);
      end else begin
        words[0] = answer_header(pk.opcode, pk.lane, 1, 0, pk.address);
        words[1] = data_word({10'd0, rtc_inc});
        schedule_answer(c + local_answer_delay, words, 2, pk);
      end
    endfunction

    function int untaken();
      return skid_word.size();
    endfunction

    function bit idle();
      if (skid_word.size() != 0 || open_packet != null || busy != null || pending.size() != 0)
        return 0;
      for (int l = 0; l < LANES; l++) if (fifo_count[l] != 0) return 0;
      return 1;
    endfunction
  endclass

endpackage
