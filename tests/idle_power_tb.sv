// Idle power testbench

`timescale 1ns / 1ps

module idle_power_tb;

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

  scheduler_harness harness (.*);

  // Event words, one a cycle while evt_ready is high

  logic [31:0] queue[$];
  bit ready_seen;
  int errors;
  int grants;
  int answers;
  bit idle;
  bit gates_open;

  function automatic logic [31:0] header(int op, int lane, int length, int address);
    return {2'b11, 4'(op), 2'(lane), 2'(length), 14'd0, 8'(address)};
  endfunction

  function automatic logic [31:0] data(logic [29:0] payload);
    return {2'b10, payload};
  endfunction

  function automatic logic [31:0] arrival(int lane, int flow);
    return {2'b00, 2'(lane), 20'd0, 8'(flow)};
  endfunction

  always @(negedge clk) begin
    if (evt_valid && ready_seen) evt_valid = 0;
    if (!evt_valid && queue.size() != 0) begin
      evt_valid = 1;
      evt_data = queue.pop_front();
    end
    ready_seen = evt_ready === 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (grant_valid !== 4'd0) begin
        grants += $countones(grant_valid);
        // With scan_en high every flop shifts, and the outputs carry the
        // chains' contents rather than grants.
        if (idle && !gates_open) begin
          errors++;
          $error("grant %b in the idle window", grant_valid);
        end
      end
      if (sts_valid === 1'b1) answers++;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    real idle_start_ns;
    real idle_ns;
    int guard;

    if (!$value$plusargs("idle_start_ns=%f", idle_start_ns)) idle_start_ns = 20000.0;
    if (!$value$plusargs("idle_ns=%f", idle_ns)) idle_ns = 100000.0;
    gates_open = $test$plusargs("scan_en");
    errors = 0;
    grants = 0;
    answers = 0;
    idle = 0;

    rst_n = 0;
    ref_rst_n = 0;
    evt_valid = 0;
    evt_data = 0;
    sts_ready = 1;
    xoff = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    cycles(8);
    ref_rst_n = 1;
    cycles(2);
    rst_n = 1;

    guard = 0;
    while (evt_ready !== 1'b1 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (evt_ready !== 1'b1) begin
      errors++;
      $error("evt_ready never rose");
    end

    // A few flows on every lane, each with some arrivals
    for (int l = 0; l < 4; l++)
      for (int f = 0; f < 4; f++) begin
        queue.push_back(header(1, l, 1, 40 * f + l));
        queue.push_back(data({3'd0, 1'b1, 10'd300, 16'(64 + 32 * f)}));
      end
    for (int round = 0; round < 3; round++)
      for (int l = 0; l < 4; l++)
        for (int f = 0; f < 4; f++) queue.push_back(arrival(l, 40 * f + l));
    for (int l = 0; l < 4; l++) queue.push_back(header(5, l, 0, 1));

    // Every lane empty well before the window opens
    while (($realtime < idle_start_ns - 2000.0 || queue.size() != 0 || evt_valid) &&
           $realtime < idle_start_ns)
      @(negedge clk);
    if (queue.size() != 0 || evt_valid || grants < 48) begin
      errors++;
      $error("the traffic was not done by %0.1f ns: %0d words left, %0d grants", idle_start_ns, queue.size(),
             grants);
    end
    #(idle_start_ns - $realtime);

    if (gates_open) scan_en = 1;
    idle = 1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #(idle_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("%0d grants and %0d status words before the window, scan_en %0b in it", grants, answers, scan_en);
    if (errors == 0) $display("IDLE PASS");
    else $display("IDLE FAIL");
    $finish;
  end

endmodule
