// Unknown output testbench

`timescale 1ns / 1ps

module unknown_outputs_tb;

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

  // Output watch, at every edge of either clock once the reset is over

  string x_input;
  bit watching;
  int unknown_edges[string];
  realtime first_unknown[string];
  int edges;

  function automatic void watch(string name, logic [31:0] value);
    if (!$isunknown(value)) return;
    if (!unknown_edges.exists(name)) begin
      unknown_edges[name] = 0;
      first_unknown[name] = $realtime;
      $display("%0.1f ns: %s is %b", $realtime, name, value);
    end
    unknown_edges[name]++;
  endfunction

  always @(posedge clk or negedge clk or posedge ref_clk) begin
    if (watching) begin
      edges++;
      watch("evt_ready", 32'(evt_ready));
      watch("sts_valid", 32'(sts_valid));
      watch("sts_data", sts_data);
      watch("grant_valid", 32'(grant_valid));
      watch("grant_flow", grant_flow);
      watch("scan_out", 32'(scan_out));
    end
  end

  // Traffic counts, so that a quiet run cannot pass

  int accepted;
  int answers;
  int grants[4];

  always @(posedge clk) begin
    if (watching) begin
      if (evt_valid === 1'b1 && evt_ready === 1'b1) accepted++;
      if (sts_valid === 1'b1 && sts_ready === 1'b1) answers++;
      for (int l = 0; l < 4; l++) if (grant_valid[l] === 1'b1) grants[l]++;
    end
  end

  // Event words

  logic [31:0] queue[$];
  bit ready_seen;

  function automatic logic [31:0] header(int op, int lane, int length, int address);
    return {2'b11, 4'(op), 2'(lane), 2'(length), 14'd0, 8'(address)};
  endfunction

  function automatic logic [31:0] data(logic [29:0] payload);
    return {2'b10, payload};
  endfunction

  function automatic logic [31:0] arrival(int lane, int flow);
    return {2'b00, 2'(lane), 20'd0, 8'(flow)};
  endfunction

  // A word is taken at the rising edge where evt_ready was high, which is
  // the value it held at the falling edge before.
  always @(negedge clk) begin
    if (watching) begin
      if (evt_valid && ready_seen) evt_valid = 0;
      if (!evt_valid && queue.size() != 0) begin
        evt_valid = 1;
        evt_data = queue.pop_front();
      end
      ready_seen = evt_ready === 1'b1;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int guard = 0;
    while ((queue.size() != 0 || evt_valid) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
  endtask

  task automatic burst();
    for (int l = 0; l < 4; l++)
      for (int f = 0; f < 3; f++) begin
        queue.push_back(header(1, l, 1, 8 * f + l));
        queue.push_back(data({3'd0, 1'b1, 10'd200, 16'(32 + 16 * f)}));
      end
    drain();
    cycles(64);
    for (int round = 0; round < 6; round++)
      for (int l = 0; l < 4; l++)
        for (int f = 0; f < 3; f++) queue.push_back(arrival(l, 8 * f + l));
    queue.push_back(header(2, 1, 0, 9));
    queue.push_back(header(4, 2, 0, 18));
    queue.push_back(header(3, 3, 2, 3));
    queue.push_back(data(30'd40));
    queue.push_back(data(30'd5));
    queue.push_back(header(5, 0, 0, 1));
    queue.push_back(header(6, 0, 1, 0));
    queue.push_back(data(30'd263374));
    queue.push_back(header(7, 0, 0, 0));
    queue.push_back(data(30'd77));
    queue.push_back(header(9, 1, 0, 0));
    queue.push_back(header(2, 0, 0, 250));
    drain();

    // Back-pressure on the status output and XOFF on two lanes
    if (x_input != "xoff") xoff = 4'b0101;
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      sts_ready = (n % 5) != 0;
      if (n == 100 && x_input != "xoff") xoff = 4'b0000;
    end
    sts_ready = 1;
    for (int l = 0; l < 4; l++) queue.push_back(header(5, l, 0, 1));
    drain();
    cycles(16 * 40);
  endtask

  initial begin
    if (!$value$plusargs("x_input=%s", x_input)) x_input = "";
    watching = 0;
    edges = 0;
    accepted = 0;
    answers = 0;
    grants = '{0, 0, 0, 0};

    // Both resets from power-up, with the data inputs still unknown
    rst_n = 0;
    ref_rst_n = 0;
    evt_valid = 1'bx;
    evt_data = 'x;
    sts_ready = 1'bx;
    xoff = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycles(4);

    // Inputs known, then the releases on a falling edge
    evt_valid = 0;
    evt_data = 0;
    sts_ready = 1;
    xoff = 0;
    if (x_input == "xoff") xoff = 'x;
    else if (x_input != "") $error("x_input=%s is not an input that this bench can leave unknown", x_input);
    if (x_input != "") $display("leaving %s unknown after the reset", x_input);
    cycles(4);
    ref_rst_n = 1;
    cycles(2);
    rst_n = 1;
    @(posedge clk);
    watching = 1;
    $display("%0.1f ns: reset released, watching the outputs", $realtime);

    // Wait for the SRAM initialization
    while (evt_ready !== 1'b1 && edges < 2000) @(negedge clk);
    $display("%0.1f ns: evt_ready high", $realtime);

    burst();

    $display("%0d edges watched, %0d words accepted, %0d status words, grants per lane %0d %0d %0d %0d",
             edges, accepted, answers, grants[0], grants[1], grants[2], grants[3]);
    foreach (unknown_edges[name])
      $display("%s unknown at %0d edges, first at %0.1f ns", name, unknown_edges[name], first_unknown[name]);
    if (accepted < 60 || answers < 10 || grants[0] == 0 || grants[1] == 0 || grants[2] == 0 || grants[3] == 0)
      $error("XCHECK FAIL: too little traffic to judge");
    else if (unknown_edges.num() != 0)
      $error("XCHECK FAIL: %0d outputs were unknown", unknown_edges.num());
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
