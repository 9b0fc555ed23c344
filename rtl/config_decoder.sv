// Configuration decoder

module config_decoder (
  input  logic             clk,
  input  logic             rst_n,

  // event input
  input  logic             evt_valid,
  input  logic [31:0]      evt_data,
  output logic             evt_ready,

  // status output
  output logic             sts_valid,
  output logic [31:0]      sts_data,
  input  logic             sts_ready,

  // lane arrivals
  output logic [3:0]       arrival_valid,
  output logic [3:0][7:0]  arrival_flow,
  input  logic [3:0]       arrival_take,
  input  logic [3:0]       arrival_done,
  input  logic [3:0]       arrival_drop,

  // lane configuration accesses
  output logic [3:0]       config_valid,
  output logic [1:0]       config_op,
  output logic [7:0]       config_flow,
  output logic [31:0]      config_wdata,
  input  logic [3:0]       config_take,
  input  logic [3:0]       config_done,
  input  logic [3:0]       config_error,
  input  logic [3:0][31:0] config_rdata,

  // lane status
  input  logic [3:0]       grant_pulse,
  input  logic [3:0]       init_done,

  // real-time counter increment
  output logic             rtc_inc_write,
  output logic [19:0]      rtc_inc_wdata,
  input  logic [19:0]      rtc_inc
);

  localparam logic [3:0] OP_PARAM_WRITE   = 4'd1;
  localparam logic [3:0] OP_PARAM_READ    = 4'd2;
  localparam logic [3:0] OP_STATE_WRITE   = 4'd3;
  localparam logic [3:0] OP_STATE_READ    = 4'd4;
  localparam logic [3:0] OP_COUNTER_READ  = 4'd5;
  localparam logic [3:0] OP_RTC_INC_WRITE = 4'd6;
  localparam logic [3:0] OP_RTC_INC_READ  = 4'd7;

  // status words held, output register included
  localparam logic [3:0] STATUS_WORDS = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    EXECUTE
  } parse_state_t;

  function automatic logic [31:0] answer_header(
    input logic [3:0] opcode,
    input logic [1:0] lane,
    input logic [1:0] data_words,
    input logic       error,
    input logic [7:0] address
  );
    return {2'b11, opcode, lane, data_words, error, 13'd0, address};
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'd6) ? 3'd0 : slot + 3'd1;
  endfunction

  // Event skid buffer

  logic [1:0]  skid_valid;
  logic [31:0] skid_word [2];
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_valid_next;
  logic        lanes_ready;

  assign skid_push = evt_valid & evt_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_pop) skid_valid_next = {1'b0, skid_valid[1]};
    if (skid_push) begin
      if (skid_valid_next[0]) skid_valid_next[1] = 1'b1;
      else                    skid_valid_next[0] = 1'b1;
    end
  end

  // Load evt_data into every entry that is free after the pop, whether or
  // not a word is offered. This keeps evt_valid, which arrives late, off the
  // load enables of the 64 data flops.
  always_ff @(posedge clk) begin
    if (skid_pop)            skid_word[0] <= skid_valid[1] ? skid_word[1] : evt_data;
    else if (!skid_valid[0]) skid_word[0] <= evt_data;

    if (skid_pop || !skid_valid[1]) skid_word[1] <= evt_data;
  end

  // Ready is a flop, so raise it only while the next cycle has an entry free
  // for the word that it lets in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid  <= 2'b00;
      lanes_ready <= 1'b0;
      evt_ready   <= 1'b0;
    end else begin
      skid_valid  <= skid_valid_next;
      lanes_ready <= &init_done;
      evt_ready   <= lanes_ready & ~skid_valid_next[1];
    end
  end

  // Head word fields

  logic [31:0] head;
  logic        head_arrival;
  logic        head_header;
  logic        head_data;
  logic [1:0]  arrival_lane;
  logic [3:0]  head_opcode;
  logic [1:0]  head_lane;
  logic [1:0]  head_length;
  logic [7:0]  head_address;

  assign head         = skid_word[0];
  assign head_arrival = skid_valid[0] & ~head[31];
  assign head_header  = skid_valid[0] & (head[31:30] == 2'b11);
  assign head_data    = skid_valid[0] & (head[31:30] == 2'b10);
  assign arrival_lane = head[29:28];
  assign head_opcode  = head[29:26];
  assign head_lane    = head[25:24];
  assign head_length  = head[23:22];
  assign head_address = head[7:0];

  // Header check

  logic       head_known;
  logic [1:0] head_expected_length;
  logic [1:0] head_read_words;
  logic       head_error;
  logic [1:0] head_answer_words;

  always_comb begin
    head_known           = 1'b1;
    head_expected_length = 2'd0;
    head_read_words      = 2'd0;
    case (head_opcode)
      OP_PARAM_WRITE:   head_expected_length = 2'd1;
      OP_PARAM_READ:    head_read_words      = 2'd1;
      OP_STATE_WRITE:   head_expected_length = 2'd2;
      OP_STATE_READ:    head_read_words      = 2'd2;
      OP_COUNTER_READ:  head_read_words      = 2'd1;
      OP_RTC_INC_WRITE: head_expected_length = 2'd1;
      OP_RTC_INC_READ:  head_read_words      = 2'd1;
      default:          head_known           = 1'b0;
    endcase

    head_error = ~head_known | (head_length != head_expected_length)
               | ((head_opcode == OP_COUNTER_READ) & (head_address[7:1] != 7'd0));
    head_answer_words = head_error ? 2'd1 : 2'd1 + head_read_words;
  end

  // Status room

  logic [2:0] status_count;
  logic [3:0] status_held;
  logic       header_fits;
  logic       stray_fits;

  // Compare the registered fill with each answer length, so that no adder
  // follows the head word's decode.
  assign status_held = {1'b0, status_count} + {3'd0, sts_valid};
  assign stray_fits  = status_held <= STATUS_WORDS - 4'd1;

  always_comb begin
    case (head_answer_words)
      2'd1:    header_fits = stray_fits;
      2'd2:    header_fits = status_held <= STATUS_WORDS - 4'd2;
      default: header_fits = status_held <= STATUS_WORDS - 4'd3;
    endcase
  end

  // Packet registers

  parse_state_t state;
  logic [3:0]   packet_opcode;
  logic [1:0]   packet_lane;
  logic [7:0]   packet_address;
  logic [1:0]   packet_length;
  logic [1:0]   packet_remaining;
  logic [1:0]   packet_answer_words;
  logic         packet_error;
  logic         packet_access;
  logic         packet_counter;
  logic         packet_rtc_write;
  logic         packet_rtc_read;
  logic         access_sent;

  // Lane FIFO state

  logic [3:0][3:0]      fifo_valid;
  logic [3:0][3:0][7:0] fifo_flow;
  logic [3:0]           fifo_room;
  logic [3:0]           fifo_pop;
  logic [3:0]           fifo_push;
  logic [3:0]           arrival_pending;
  logic [3:0]           arrival_blocked;
  logic                 arrivals_settled;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fifo_room[l]       = ~fifo_valid[l][3];
      arrival_blocked[l] = packet_counter | (packet_access & (packet_lane == 2'(l)));
    end
  end

  assign arrivals_settled = (arrival_pending == 4'd0)
                          & ~fifo_valid[0][0] & ~fifo_valid[1][0]
                          & ~fifo_valid[2][0] & ~fifo_valid[3][0];

  // Word parser

  logic take_arrival;
  logic take_header;
  logic take_data;
  logic answer_stray;
  logic answer_cut;
  logic send_access;
  logic complete;

  always_comb begin
    take_arrival = 1'b0;
    take_header  = 1'b0;
    take_data    = 1'b0;
    answer_stray = 1'b0;
    answer_cut   = 1'b0;
    case (state)
      IDLE: begin
        take_arrival = head_arrival & fifo_room[arrival_lane];
        take_header  = head_header & header_fits;
        answer_stray = head_data & stray_fits;
      end
      COLLECT: begin
        take_data  = head_data;
        answer_cut = head_arrival | head_header;
      end
      EXECUTE: begin
        take_arrival = head_arrival & fifo_room[arrival_lane]
                     & ~arrival_blocked[arrival_lane];
      end
      default: ;
    endcase
  end

  // A cut packet is answered first, and the word that cut it is parsed again
  // in the next cycle from the idle state.
  assign skid_pop = take_arrival | take_header | take_data | answer_stray;

  assign send_access = (state == EXECUTE) & packet_access & ~access_sent
                     & ~fifo_valid[packet_lane][0];

  assign complete = (state == EXECUTE)
                  & (packet_error | packet_rtc_write | packet_rtc_read
                     | (packet_counter & arrivals_settled)
                     | (packet_access & access_sent & config_done[packet_lane]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      packet_opcode       <= 4'd0;
      packet_lane         <= 2'd0;
      packet_address      <= 8'd0;
      packet_length       <= 2'd0;
      packet_remaining    <= 2'd0;
      packet_answer_words <= 2'd1;
      packet_error        <= 1'b0;
      packet_access       <= 1'b0;
      packet_counter      <= 1'b0;
      packet_rtc_write    <= 1'b0;
      packet_rtc_read     <= 1'b0;
      access_sent         <= 1'b0;
      config_op           <= 2'd0;
      config_flow         <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take_header) begin
            state               <= (head_length == 2'd0) ? EXECUTE : COLLECT;
            packet_opcode       <= head_opcode;
            packet_lane         <= head_lane;
            packet_address      <= head_address;
            packet_length       <= head_length;
            packet_remaining    <= head_length;
            packet_answer_words <= head_answer_words;
            packet_error        <= head_error;
            packet_access       <= ~head_error & (head_opcode >= OP_PARAM_WRITE)
                                               & (head_opcode <= OP_STATE_READ);
            packet_counter      <= ~head_error & (head_opcode == OP_COUNTER_READ);
            packet_rtc_write    <= ~head_error & (head_opcode == OP_RTC_INC_WRITE);
            packet_rtc_read     <= ~head_error & (head_opcode == OP_RTC_INC_READ);
            config_op           <= head_opcode[1:0] - 2'd1;
            config_flow         <= head_address;
          end
        end
        COLLECT: begin
          if (answer_cut) begin
            state <= IDLE;
          end else if (take_data) begin
            packet_remaining <= packet_remaining - 2'd1;
            if (packet_remaining == 2'd1) state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (send_access) access_sent <= 1'b1;
          if (complete) begin
            state       <= IDLE;
            access_sent <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Collect data words. A state write brings ts first and the backlog second.
  always_ff @(posedge clk) begin
    if (take_data) begin
      if (packet_remaining == 2'd2)   config_wdata[31:12] <= head[19:0];
      else if (packet_length == 2'd2) config_wdata[11:0]  <= head[11:0];
      else                            config_wdata        <= {5'd0, head[26:0]};
    end
  end

  // Lane access hand-off

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (config_take[l])                             config_valid[l] <= 1'b0;
        else if (send_access && (packet_lane == 2'(l))) config_valid[l] <= 1'b1;
      end
    end
  end

  // Arrival FIFOs

  logic [3:0][3:0]      fifo_valid_next;
  logic [3:0][3:0][7:0] fifo_flow_next;
  logic [3:0][3:0]      fifo_free;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fifo_pop[l]  = arrival_take[l] & fifo_valid[l][0];
      fifo_push[l] = take_arrival & (arrival_lane == 2'(l));

      // shift out the head
      fifo_valid_next[l] = fifo_valid[l];
      fifo_flow_next[l]  = fifo_flow[l];
      if (fifo_pop[l]) begin
        fifo_valid_next[l] = {1'b0, fifo_valid[l][3:1]};
        fifo_flow_next[l]  = {fifo_flow[l][3], fifo_flow[l][3:1]};
      end

      // append behind the last valid entry
      fifo_free[l] = ~fifo_valid_next[l] & {fifo_valid_next[l][2:0], 1'b1};
      for (int e = 0; e < 4; e++) begin
        if (fifo_push[l] && fifo_free[l][e]) begin
          fifo_valid_next[l][e] = 1'b1;
          fifo_flow_next[l][e]  = head[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fifo_valid <= '0;
    else        fifo_valid <= fifo_valid_next;
  end

  always_ff @(posedge clk) begin
    fifo_flow <= fifo_flow_next;
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      arrival_valid[l] = fifo_valid[l][0];
      arrival_flow[l]  = fifo_flow[l][0];
    end
  end

  // Arrival outcomes and counters

  logic [3:0][23:0] drop_count;
  logic [3:0][23:0] grant_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_pending <= 4'd0;
      drop_count      <= '0;
      grant_count     <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (fifo_pop[l])          arrival_pending[l] <= 1'b1;
        else if (arrival_done[l]) arrival_pending[l] <= 1'b0;

        if (arrival_done[l] && arrival_drop[l]) drop_count[l] <= drop_count[l] + 24'd1;
        if (grant_pulse[l])                     grant_count[l] <= grant_count[l] + 24'd1;
      end
    end
  end

  // Answer words

  logic        answer_write;
  logic [1:0]  answer_words;
  logic [31:0] answer_word [3];
  logic [31:0] lane_rdata;
  logic        lane_error;
  logic [23:0] count_value;

  assign lane_rdata  = config_rdata[packet_lane];
  assign lane_error  = config_error[packet_lane];
  // Include a grant pulsing in the sampling cycle, because it is already on
  // grant_valid. No drop can pulse then, since the read waits for arrivals.
  assign count_value = packet_address[0]
                     ? grant_count[packet_lane] + {23'd0, grant_pulse[packet_lane]}
                     : drop_count[packet_lane];

  always_comb begin
    answer_write   = answer_stray | answer_cut | complete;
    answer_words   = 2'd1;
    answer_word[0] = answer_header(4'd0, 2'd0, 2'd0, 1'b1, 8'd0);
    answer_word[1] = {2'b10, 30'd0};
    answer_word[2] = {2'b10, 30'd0};

    if (answer_cut || (complete && (packet_error || (packet_access && lane_error)))) begin
      answer_word[0] = answer_header(packet_opcode, packet_lane, 2'd0, 1'b1, packet_address);
    end else if (complete) begin
      answer_words   = packet_answer_words;
      answer_word[0] = answer_header(packet_opcode, packet_lane, packet_answer_words - 2'd1,
                                     1'b0, packet_address);
      case (packet_opcode)
        OP_PARAM_READ:   answer_word[1] = {2'b10, 3'd0, lane_rdata[26:0]};
        OP_STATE_READ: begin
          answer_word[1] = {2'b10, 10'd0, lane_rdata[31:12]};
          answer_word[2] = {2'b10, 18'd0, lane_rdata[11:0]};
        end
        OP_COUNTER_READ: answer_word[1] = {2'b10, 6'd0, count_value};
        OP_RTC_INC_READ: answer_word[1] = {2'b10, 10'd0, rtc_inc};
        default: ;
      endcase
    end
  end

  assign rtc_inc_write = complete & packet_rtc_write;
  assign rtc_inc_wdata = config_wdata[19:0];

  // Status buffer

  logic [31:0] status_mem [7];
  logic [2:0]  status_head;
  logic [2:0]  status_tail;
  logic [2:0]  status_tail_1;
  logic [2:0]  status_tail_2;
  logic        status_load;
  logic        status_pop;
  logic [31:0] status_out;

  assign status_tail_1 = next_slot(status_tail);
  assign status_tail_2 = next_slot(status_tail_1);

  always_ff @(posedge clk) begin
    if (answer_write) begin
      status_mem[status_tail] <= answer_word[0];
      if (answer_words >= 2'd2) status_mem[status_tail_1] <= answer_word[1];
      if (answer_words == 2'd3) status_mem[status_tail_2] <= answer_word[2];
    end
  end

  // Read the head entry. The pointer never reaches 7.
  always_comb begin
    status_out = status_mem[0];
    for (int i = 1; i < 7; i++)
      if (status_head == 3'(i)) status_out = status_mem[i];
  end

  // Load the output register whenever it is empty or being taken. This is
  // the one place where an input port reaches logic ahead of a register.
  assign status_load = sts_ready | ~sts_valid;
  assign status_pop  = status_load & (status_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid    <= 1'b0;
      sts_data     <= 32'd0;
      status_head  <= 3'd0;
      status_tail  <= 3'd0;
      status_count <= 3'd0;
    end else begin
      if (status_load) sts_valid <= status_count != 3'd0;
      if (status_pop) begin
        sts_data    <= status_out;
        status_head <= next_slot(status_head);
      end

      if (answer_write) begin
        case (answer_words)
          2'd1:    status_tail <= status_tail_1;
          2'd2:    status_tail <= status_tail_2;
          default: status_tail <= next_slot(status_tail_2);
        endcase
      end

      status_count <= status_count + (answer_write ? {1'b0, answer_words} : 3'd0)
                    - {2'd0, status_pop};
    end
  end

endmodule
