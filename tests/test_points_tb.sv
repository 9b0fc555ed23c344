// SRAM test point testbench

`timescale 1ns / 1ps

module test_points_tb;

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

  // SRAM s is lane s/2, the state SRAM where s is even and the parameter
  // SRAM where it is odd. Its taps are numbered as in the interface document
  // (section SRAM test points), and the observe register of tap i is i/8.
  localparam int SRAMS = 8;
  localparam int GROUPS = 7;

  function automatic int taps_of(int sram);
    return sram % 2 == 0 ? 51 : 50;
  endfunction

  function automatic string sram_name(int sram);
    return $sformatf("u_lane[%0d].%s", sram / 2, sram % 2 == 0 ? "u_state_ram" : "u_param_ram");
  endfunction

  function automatic string tap_name(int sram, int tap);
    if (sram % 2 == 0) begin
      if (tap == 0) return "csb0";
      if (tap == 1) return "web0";
      if (tap < 10) return $sformatf("addr0[%0d]", tap - 2);
      if (tap < 42) return $sformatf("din0[%0d]", tap - 10);
      if (tap == 42) return "csb1";
      return $sformatf("addr1[%0d]", tap - 43);
    end
    if (tap == 0) return "csb0";
    if (tap < 9) return $sformatf("addr0[%0d]", tap - 1);
    if (tap < 41) return $sformatf("din0[%0d]", tap - 9);
    if (tap == 41) return "csb1";
    return $sformatf("addr1[%0d]", tap - 42);
  endfunction

  // Wrapper inputs, forced while forcing is set

  logic [50:0]       drive [SRAMS];
  logic [50:0]       live [SRAMS];
  logic [GROUPS-1:0] observed [SRAMS];
  logic [50:0]       gated [SRAMS];
  bit                forcing;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign live[2 * l] = {harness.dut.u_lane[l].u_state_ram.addr1, harness.dut.u_lane[l].u_state_ram.csb1,
                          harness.dut.u_lane[l].u_state_ram.din0, harness.dut.u_lane[l].u_state_ram.addr0,
                          harness.dut.u_lane[l].u_state_ram.web0, harness.dut.u_lane[l].u_state_ram.csb0};
    assign live[2 * l + 1] = {1'b0, harness.dut.u_lane[l].u_param_ram.addr1, harness.dut.u_lane[l].u_param_ram.csb1,
                              harness.dut.u_lane[l].u_param_ram.din0, harness.dut.u_lane[l].u_param_ram.addr0,
                              harness.dut.u_lane[l].u_param_ram.csb0};
    assign observed[2 * l] = harness.dut.u_lane[l].u_state_ram.u_test_points.observe;
    assign observed[2 * l + 1] = harness.dut.u_lane[l].u_param_ram.u_test_points.observe;
    assign gated[2 * l] = 51'(harness.dut.u_lane[l].u_state_ram.u_test_points.gated);
    assign gated[2 * l + 1] = 51'(harness.dut.u_lane[l].u_param_ram.u_test_points.gated);

    always @(forcing) begin
      if (forcing) begin
        force harness.dut.u_lane[l].u_state_ram.csb0 = drive[2 * l][0];
        force harness.dut.u_lane[l].u_state_ram.web0 = drive[2 * l][1];
        force harness.dut.u_lane[l].u_state_ram.addr0 = drive[2 * l][9:2];
        force harness.dut.u_lane[l].u_state_ram.din0 = drive[2 * l][41:10];
        force harness.dut.u_lane[l].u_state_ram.csb1 = drive[2 * l][42];
        force harness.dut.u_lane[l].u_state_ram.addr1 = drive[2 * l][50:43];
        force harness.dut.u_lane[l].u_param_ram.csb0 = drive[2 * l + 1][0];
        force harness.dut.u_lane[l].u_param_ram.addr0 = drive[2 * l + 1][8:1];
        force harness.dut.u_lane[l].u_param_ram.din0 = drive[2 * l + 1][40:9];
        force harness.dut.u_lane[l].u_param_ram.csb1 = drive[2 * l + 1][41];
        force harness.dut.u_lane[l].u_param_ram.addr1 = drive[2 * l + 1][49:42];
      end else begin
        release harness.dut.u_lane[l].u_state_ram.csb0;
        release harness.dut.u_lane[l].u_state_ram.web0;
        release harness.dut.u_lane[l].u_state_ram.addr0;
        release harness.dut.u_lane[l].u_state_ram.din0;
        release harness.dut.u_lane[l].u_state_ram.csb1;
        release harness.dut.u_lane[l].u_state_ram.addr1;
        release harness.dut.u_lane[l].u_param_ram.csb0;
        release harness.dut.u_lane[l].u_param_ram.addr0;
        release harness.dut.u_lane[l].u_param_ram.din0;
        release harness.dut.u_lane[l].u_param_ram.csb1;
        release harness.dut.u_lane[l].u_param_ram.addr1;
      end
    end
  end

  function automatic logic [GROUPS-1:0] expected(int sram, logic [50:0] value);
    logic [55:0] padded = 56'(value & ((51'd1 << taps_of(sram)) - 1));
    for (int g = 0; g < GROUPS; g++) expected[g] = ^padded[8 * g +: 8];
  endfunction

  // Failures

  int faults;
  int checks;

  function automatic void fault(string message);
    faults++;
    if (faults <= 20) $display("%0.1f ns: FAULT %s", $realtime, message);
  endfunction

  // Low test mode: every observe register and gated tap at 0 from the first
  // clock on, at every edge, and every tap seen toggling

  bit watching_low;
  int low_edges;
  int toggles [SRAMS][51];
  logic [50:0] last [SRAMS];

  always @(negedge clk) begin
    if (watching_low) begin
      low_edges++;
      for (int s = 0; s < SRAMS; s++) begin
        checks++;
        if (observed[s] !== '0)
          fault($sformatf("%s observe is %b with test_mode low", sram_name(s), observed[s]));
        if (gated[s] !== '0)
          fault($sformatf("%s gated taps are %h with test_mode low", sram_name(s), gated[s]));
        for (int i = 0; i < taps_of(s); i++)
          if (live[s][i] !== last[s][i] && !$isunknown(live[s][i]) && !$isunknown(last[s][i])) toggles[s][i]++;
        last[s] = live[s];
      end
    end
  end

  // Event words

  logic [31:0] queue[$];
  bit ready_seen;
  bit sending;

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
    if (sending) begin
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
    if (guard == 5000) fault("the event words were not all taken");
  endtask

  // Traffic on every port of every SRAM: parameter and state writes with
  // data in every bit, arrivals, grants and reads back
  task automatic traffic();
    for (int l = 0; l < 4; l++)
      for (int f = 0; f < 4; f++) begin
        queue.push_back(header(1, l, 1, 37 * f + 11 * l + 1));
        queue.push_back(data({3'd0, 1'b1, 10'(200 + 73 * f), 16'(16'h5a3c ^ (16'h1111 * f))}));
        queue.push_back(header(3, l, 2, 37 * f + 11 * l + 1));
        queue.push_back(data(30'(20'h9a5c3 + 4099 * f)));
        queue.push_back(data(30'(12'h6c + f)));
      end
    drain();
    for (int round = 0; round < 4; round++)
      for (int l = 0; l < 4; l++)
        for (int f = 0; f < 4; f++) queue.push_back(arrival(l, 37 * f + 11 * l + 1));
    for (int l = 0; l < 4; l++) begin
      queue.push_back(header(2, l, 0, 37 + 11 * l + 1));
      queue.push_back(header(4, l, 0, 74 + 11 * l + 1));
    end
    drain();
    cycles(16 * 24);
  endtask

  // High test mode: one tap at a time flips exactly its own register

  task automatic walk_taps();
    logic [GROUPS-1:0] previous [SRAMS];
    for (int s = 0; s < SRAMS; s++) drive[s] = {$urandom, $urandom} & ((51'd1 << taps_of(s)) - 1);
    cycles(3);
    for (int s = 0; s < SRAMS; s++) begin
      checks++;
      if (observed[s] !== expected(s, drive[s]))
        fault($sformatf("%s observe is %b, %b expected from its taps", sram_name(s), observed[s],
                        expected(s, drive[s])));
    end
    for (int s = 0; s < SRAMS; s++)
      for (int i = 0; i < taps_of(s); i++) begin
        previous = observed;
        drive[s][i] = !drive[s][i];
        cycles(1);
        for (int t = 0; t < SRAMS; t++) begin
          logic [GROUPS-1:0] change = observed[t] ^ previous[t];
          logic [GROUPS-1:0] wanted = t == s ? GROUPS'(1) << (i / 8) : '0;
          checks++;
          if ($isunknown(observed[t]) || change !== wanted)
            fault($sformatf("%s %s toggled: %s observe went %b to %b, register %0d alone expected",
                            sram_name(s), tap_name(s, i), sram_name(t), previous[t], observed[t], i / 8));
        end
      end
  endtask

  initial begin
    faults = 0;
    checks = 0;
    low_edges = 0;
    watching_low = 0;
    sending = 0;
    forcing = 0;
    for (int s = 0; s < SRAMS; s++) begin
      drive[s] = '0;
      last[s] = 'x;
      for (int i = 0; i < 51; i++) toggles[s][i] = 0;
    end

    // Power-up in functional mode, with the core reset holding every lane
    // clock open and random values forced onto every tapped net
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    ref_rst_n = 0;
    evt_valid = 0;
    evt_data = 0;
    sts_ready = 1;
    xoff = 0;
    forcing = 1;
    @(posedge clk);
    watching_low = 1;
    $display("%0.1f ns: test_mode low, random taps on every SRAM", $realtime);
    for (int n = 0; n < 200; n++) begin
      for (int s = 0; s < SRAMS; s++) drive[s] = {$urandom, $urandom};
      cycles(1);
    end

    // The design's own traffic, still with test_mode low
    forcing = 0;
    cycles(2);
    ref_rst_n = 1;
    cycles(2);
    rst_n = 1;
    sending = 1;
    while (evt_ready !== 1'b1 && low_edges < 3000) @(negedge clk);
    $display("%0.1f ns: SRAMs cleared, sending traffic", $realtime);
    traffic();
    watching_low = 0;
    $display("%0.1f ns: %0d edges with test_mode low", $realtime, low_edges);
    for (int s = 0; s < SRAMS; s++)
      for (int i = 0; i < taps_of(s); i++)
        if (toggles[s][i] == 0) fault($sformatf("%s %s never toggled", sram_name(s), tap_name(s, i)));

    // Test mode, with the lane clocks held open by the core reset
    sending = 0;
    rst_n = 0;
    test_mode = 1;
    for (int s = 0; s < SRAMS; s++) drive[s] = '0;
    forcing = 1;
    cycles(2);
    $display("%0.1f ns: test_mode high, walking every tap", $realtime);
    walk_taps();

    $display("%0d checks, %0d faults", checks, faults);
    if (faults != 0) $error("TEST POINTS FAIL: %0d faults", faults);
    else $display("TEST POINTS PASS");
    $finish;
  end

endmodule
