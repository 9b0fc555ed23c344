// Flow update

module flow_update #(
  parameter int FLOWS_PER_LANE = 176
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       phase,
  input  logic [19:0]      now,

  input  logic             arrival_valid,
  input  logic [7:0]       arrival_flow,
  output logic             arrival_take,
  output logic             arrival_done,
  output logic             arrival_drop,

  input  logic             config_valid,
  input  logic [1:0]       config_op,
  input  logic [7:0]       config_flow,
  input  logic [31:0]      config_wdata,
  output logic             config_take,
  output logic             config_done,
  output logic             config_error,
  output logic [31:0]      config_rdata,

  input  logic             refresh_request,
  output logic             refresh_take,
  output logic             init_done,
  output logic             busy,

  input  logic             root_valid,
  input  logic [7:0]       root_flow,
  output logic             leaf_update,
  output logic [7:0]       leaf_flow,
  output logic [3:0]       leaf_valid,
  output logic [3:0][19:0] leaf_ts,

  output logic             grant_check,
  output logic             grant_eligible,
  output logic [19:0]      grant_ts,
  output logic [9:0]       grant_tol,
  output logic [7:0]       grant_candidate,
  input  logic             grant,

  output logic             state_csb0,
  output logic             state_web0,
  output logic [7:0]       state_addr0,
  output logic [31:0]      state_din0,
  input  logic [31:0]      state_dout0,
  output logic             state_csb1,
  output logic [7:0]       state_addr1,
  input  logic [31:0]      state_dout1,

  output logic             param_csb0,
  output logic [7:0]       param_addr0,
  output logic [31:0]      param_din0,
  output logic             param_csb1,
  output logic [7:0]       param_addr1,
  input  logic [31:0]      param_dout1
);

  localparam logic [1:0] GRANT   = 2'd0;
  localparam logic [1:0] REFRESH = 2'd1;
  localparam logic [1:0] ACCESS  = 2'd2;
  localparam logic [1:0] ARRIVAL = 2'd3;

  localparam logic [1:0] PARAM_WRITE = 2'd0;
  localparam logic [1:0] STATE_WRITE = 2'd2;

  localparam int GROUPS = FLOWS_PER_LANE / 4;

  // Return sibling k (1 to 3) of a flow, in increasing flow order
  function automatic logic [7:0] sibling(input logic [7:0] flow, input int k);
    logic [1:0] position;
    case (k)
      1:       position = (flow[1:0] == 2'd0) ? 2'd1 : 2'd0;
      2:       position = (flow[1:0] <= 2'd1) ? 2'd2 : 2'd1;
      default: position = (flow[1:0] == 2'd3) ? 2'd2 : 2'd3;
    endcase
    return {flow[7:2], position};
  endfunction

  // Grant and maintenance decisions, one cycle ahead of the slot
  logic       decide;
  logic       next_go;
  logic [1:0] next_kind;
  logic [7:0] next_flow;
  logic       next_access;

  logic [7:0] refresh_pointer;

  assign decide = init_done && phase[1:0] == 2'd3;

  always_comb begin
    next_go   = 1'b0;
    next_kind = GRANT;
    next_flow = root_flow;
    case (phase[3:2])
      2'd3: next_go = root_valid;
      2'd0: begin
        if (refresh_request) begin
          next_go   = 1'b1;
          next_kind = REFRESH;
          next_flow = refresh_pointer;
        end else if (config_valid) begin
          next_go   = 1'b1;
          next_kind = ACCESS;
          next_flow = config_flow;
        end
      end
      default: ;
    endcase
    next_go     = next_go && decide;
    next_access = next_go && next_flow < 8'(FLOWS_PER_LANE);
  end

  // The arrival slot takes a FIFO head that first shows in its own cycle, so
  // its reads are driven from the decoder's head register through the pin
  // muxes below instead of from the pin flops.
  logic arrival_slot;
  logic arrival_access;

  assign arrival_slot   = init_done && phase == 4'd8;
  assign arrival_take   = arrival_slot && arrival_valid;
  assign arrival_access = arrival_take && arrival_flow < 8'(FLOWS_PER_LANE);

  // Event registers, held to the end of the event's t+3
  logic        event_active;
  logic [1:0]  event_kind;
  logic        event_access;
  logic [7:0]  event_flow;
  logic [1:0]  event_op;
  logic [31:0] event_wdata;
  logic [3:0]  stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_active    <= 1'b0;
      event_access    <= 1'b0;
      config_take     <= 1'b0;
      refresh_take    <= 1'b0;
      refresh_pointer <= 8'd0;
    end else begin
      if (decide) begin
        event_active <= next_go;
        event_access <= next_access;
      end else if (arrival_take) begin
        event_active <= 1'b1;
        event_access <= arrival_access;
      end
      config_take  <= next_go && next_kind == ACCESS;
      refresh_take <= next_go && next_kind == REFRESH;
      if (next_go && next_kind == REFRESH) begin
        refresh_pointer <= (refresh_pointer == 8'(FLOWS_PER_LANE - 1)) ? 8'd0 : refresh_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_go) begin
      event_kind <= next_kind;
      event_flow <= next_flow;
    end else if (arrival_take) begin
      event_kind <= ARRIVAL;
      event_flow <= arrival_flow;
    end
    if (next_go && next_kind == ACCESS) begin
      event_op    <= config_op;
      event_wdata <= config_wdata;
    end
  end

  // Cycle t+n of an event with an SRAM access is stage[n]
  logic [7:0] stage_flow;

  always_comb begin
    stage = '0;
    stage[phase[1:0]] = event_active && event_access;
    stage[0] = stage[0] || arrival_access;
  end

  assign stage_flow = arrival_slot ? arrival_flow : event_flow;

  assign busy = event_active;

  // Report to the decoder in t+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_done <= 1'b0;
      config_done  <= 1'b0;
    end else begin
      arrival_done <= event_active && phase[1:0] == 2'd1 && event_kind == ARRIVAL;
      config_done  <= event_active && phase[1:0] == 2'd1 && event_kind == ACCESS;
    end
  end

  // Read words of f in t+2
  logic [19:0] ts;
  logic [11:0] backlog;
  logic        enable;
  logic [9:0]  tol;
  logic [15:0] inc;
  logic        has_backlog;

  assign ts          = state_dout1[31:12];
  assign backlog     = state_dout1[11:0];
  assign enable      = param_dout1[26];
  assign tol         = param_dout1[25:16];
  assign inc         = param_dout1[15:0];
  assign has_backlog = |backlog;

  assign arrival_drop = !event_access || !enable || &backlog;
  assign config_error = !event_access;
  assign config_rdata = event_op[1] ? state_dout1 : param_dout1;

  assign grant_check     = stage[2] && event_kind == GRANT;
  assign grant_eligible  = enable && has_backlog;
  assign grant_ts        = ts;
  assign grant_tol       = tol;
  assign grant_candidate = event_flow;

  // Timestamp candidates
  logic [19:0] ts_ahead;
  logic [19:0] ts_or_now;
  logic [19:0] lag;
  logic [19:0] clamped_ts;
  logic [19:0] written_ts;
  logic [19:0] written_ahead;
  logic [19:0] limited_ts;

  assign ts_ahead   = ts - now;
  assign ts_or_now  = ts_ahead[19] ? now : ts;
  assign lag        = now - ts;
  assign clamped_ts = {now[19:18] - 2'd1, now[17:0]};

  // Limit a written ts to now - 2^18 .. now + 2^17
  assign written_ts    = event_wdata[31:12];
  assign written_ahead = written_ts - now;

  always_comb begin
    if (written_ahead[19:18] == 2'b10) begin
      limited_ts = clamped_ts;
    end else if (!written_ahead[19] && (written_ahead[18] || (written_ahead[17] && |written_ahead[16:0]))) begin
      limited_ts = {now[19:17] + 3'd1, now[16:0]};
    end else begin
      limited_ts = written_ts;
    end
  end

  // New state word and eligibility
  logic [19:0] new_ts;
  logic [11:0] new_backlog;
  logic        new_eligible;

  always_comb begin
    new_ts       = ts;
    new_backlog  = backlog;
    new_eligible = enable && has_backlog;
    case (event_kind)
      GRANT: begin
        if (grant) begin
          new_ts       = ts + {4'd0, inc};
          new_backlog  = backlog - 12'd1;
          new_eligible = backlog != 12'd1;
        end
      end
      REFRESH: begin
        // Clamp a lag above 2^18. A lag of 2^19 or more reads as negative
        // and is left alone, as the sign comparison sees it.
        if (!lag[19] && lag[18] && |lag[17:0]) new_ts = clamped_ts;
      end
      ACCESS: begin
        case (event_op)
          PARAM_WRITE: begin
            if (!enable && event_wdata[26] && has_backlog) new_ts = ts_or_now;
            new_eligible = event_wdata[26] && has_backlog;
          end
          STATE_WRITE: begin
            new_ts       = limited_ts;
            new_backlog  = event_wdata[11:0];
            new_eligible = enable && |event_wdata[11:0];
          end
          default: ;
        endcase
      end
      ARRIVAL: begin
        if (!arrival_drop) begin
          if (!has_backlog) new_ts = ts_or_now;
          new_backlog  = backlog + 12'd1;
          new_eligible = 1'b1;
        end
      end
    endcase
  end

  // Eligibility bitmap
  logic [FLOWS_PER_LANE-1:0] eligible;
  logic [3:0]                group_eligible;

  always_comb begin
    group_eligible = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (event_flow[7:2] == 6'(g)) group_eligible = eligible[g*4 +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else if (stage[2]) begin
      for (int f = 0; f < FLOWS_PER_LANE; f++) begin
        if (event_flow == 8'(f)) eligible[f] <= new_eligible;
      end
    end
  end

  // Leaves for level 1 in flow order. The first sibling is copied out of
  // the port 0 read register in t+2, because the second sibling's read
  // replaces it in t+3.
  logic [19:0] first_sibling;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      first_sibling <= state_dout0[31:12];
      for (int i = 0; i < 4; i++) begin
        leaf_valid[i] <= (event_flow[1:0] == 2'(i)) ? new_eligible : group_eligible[i];
      end
    end
  end

  always_comb begin
    case (event_flow[1:0])
      2'd0:    leaf_ts = {state_dout1[31:12], state_dout0[31:12], first_sibling, state_din0[31:12]};
      2'd1:    leaf_ts = {state_dout1[31:12], state_dout0[31:12], state_din0[31:12], first_sibling};
      2'd2:    leaf_ts = {state_dout1[31:12], state_din0[31:12], state_dout0[31:12], first_sibling};
      default: leaf_ts = {state_din0[31:12], state_dout1[31:12], state_dout0[31:12], first_sibling};
    endcase
  end

  assign leaf_update = stage[3];
  assign leaf_flow   = event_flow;

  // Initialization after reset
  logic [8:0] init_count;
  logic       init_write;

  assign init_write = !init_done && !init_count[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 9'd0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      if (init_count[8]) init_done <= 1'b1;
      else init_count <= init_count + 9'd1;
    end
  end

  // SRAM port requests
  logic state0_read_first;
  logic state0_read_second;
  logic state0_write;
  logic state1_read_flow;
  logic state1_read_third;
  logic param0_write;

  assign state0_read_first  = next_access;
  assign state0_read_second = stage[0];
  assign state0_write       = stage[2];
  assign state1_read_flow   = next_access;
  assign state1_read_third  = stage[0];
  assign param0_write       = stage[2] && event_kind == ACCESS && event_op == PARAM_WRITE;

  // Drive the SRAM pins from flops
  logic        state_csb0_q;
  logic [7:0]  state_addr0_q;
  logic        state_csb1_q;
  logic [7:0]  state_addr1_q;
  logic        param_csb1_q;
  logic [7:0]  param_addr1_q;
  logic [26:0] param_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_csb0_q <= 1'b1;
      state_web0   <= 1'b1;
      state_csb1_q <= 1'b1;
      param_csb0   <= 1'b1;
      param_csb1_q <= 1'b1;
    end else begin
      state_csb0_q <= !(init_write || state0_read_first || state0_read_second || state0_write);
      state_web0   <= !(init_write || state0_write);
      state_csb1_q <= !(state1_read_flow || state1_read_third);
      param_csb0   <= !(init_write || param0_write);
      param_csb1_q <= !state1_read_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (init_write) begin
      state_addr0_q <= init_count[7:0];
      state_din0    <= '0;
    end else if (state0_read_first) begin
      state_addr0_q <= sibling(next_flow, 1);
    end else if (state0_read_second) begin
      state_addr0_q <= sibling(stage_flow, 2);
    end else if (state0_write) begin
      state_addr0_q <= event_flow;
      state_din0    <= {new_ts, new_backlog};
    end

    if (state1_read_flow) begin
      state_addr1_q <= next_flow;
    end else if (state1_read_third) begin
      state_addr1_q <= sibling(stage_flow, 3);
    end

    if (init_write) begin
      param_addr0 <= init_count[7:0];
      param_word  <= '0;
    end else if (param0_write) begin
      param_addr0 <= event_flow;
      param_word  <= event_wdata[26:0];
    end

    if (state1_read_flow) begin
      param_addr1_q <= next_flow;
    end
  end

  assign param_din0 = {5'd0, param_word};

  // Take the arrival slot's reads straight from the FIFO head
  assign state_csb0  = state_csb0_q && !arrival_access;
  assign state_addr0 = arrival_slot ? sibling(arrival_flow, 1) : state_addr0_q;
  assign state_csb1  = state_csb1_q && !arrival_access;
  assign state_addr1 = arrival_slot ? arrival_flow : state_addr1_q;
  assign param_csb1  = param_csb1_q && !arrival_access;
  assign param_addr1 = arrival_slot ? arrival_flow : param_addr1_q;

  // Check each port gets one request a cycle
  logic [3:0] state0_requests;
  logic [1:0] state1_requests;
  logic [1:0] param0_requests;

  assign state0_requests = {init_write, state0_read_first, state0_read_second, state0_write};
  assign state1_requests = {state1_read_flow, state1_read_third};
  assign param0_requests = {init_write, param0_write};

  state_port0_requests: assert property (
    @(posedge clk) disable iff (!rst_n)
    (state0_requests & (state0_requests - 4'd1)) == 4'd0
  ) else $error("%m: state port 0 has two requests");

  state_port1_requests: assert property (
    @(posedge clk) disable iff (!rst_n)
    state1_requests != 2'b11
  ) else $error("%m: state port 1 has two requests");

  param_port0_requests: assert property (
    @(posedge clk) disable iff (!rst_n)
    param0_requests != 2'b11
  ) else $error("%m: parameter port 0 has two requests");

  arrival_reads: assert property (
    @(posedge clk) disable iff (!rst_n)
    !arrival_access || (state_csb0_q && state_csb1_q && param_csb1_q)
  ) else $error("%m: arrival reads meet another access");

endmodule
