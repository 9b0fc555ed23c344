// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int MAX_LENGTH = 4096;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               evt_ready;
  wire               sts_valid;
  wire  [31:0]       sts_data;
  wire  [3:0]        grant_valid;
  wire  [31:0]       grant_flow;

  // One test clock on both clock ports, resets held off, shift enabled
  cell_scheduler dut (
    .clk         (clk),
    .ref_clk     (clk),
    .rst_n       (1'b1),
    .ref_rst_n   (1'b1),
    .evt_valid   (1'b0),
    .evt_data    (32'd0),
    .evt_ready   (evt_ready),
    .sts_valid   (sts_valid),
    .sts_data    (sts_data),
    .sts_ready   (1'b0),
    .grant_valid (grant_valid),
    .grant_flow  (grant_flow),
    .xoff        (4'd0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 0;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

  int length[CHAINS];
  bit inverted[CHAINS];
  bit [31:0] state[CHAINS];
  bit sent[CHAINS][MAX_LENGTH * 2];
  int checked[CHAINS];
  int wrong[CHAINS];
  int errors;

  // A different xorshift sequence for every chain
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int cycles;
    int longest;
    int value;
    logic seen;
    bit expected;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $error("no length for chain %0d", i);
        length[i] = 0;
      end
      inverted[i] = $value$plusargs($sformatf("inverted%0d=%%d", i), value) && value != 0;
      if (length[i] < 1 || length[i] > MAX_LENGTH) $error("chain %0d: length %0d out of range", i, length[i]);
      if (length[i] > longest) longest = length[i];
      state[i] = 32'h9e3779b9 * (i + 1);
      checked[i] = 0;
      wrong[i] = 0;
    end
    cycles = longest + 256;
    $display("shifting %0d cycles at %0.1f ns", cycles, PERIOD_NS);

    // Sample each output, then drive the next bit, at every falling edge
    scan_in = '0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] >= 1 && length[i] <= MAX_LENGTH && n >= length[i]) begin
          expected = sent[i][n - length[i]] ^ inverted[i];
          seen = scan_out[i];
          checked[i]++;
          if (seen !== expected) begin
            wrong[i]++;
            if (wrong[i] <= 3)
              $display("chain %0d: cycle %0d: scan_out is %b, expected %b", i, n, seen, expected);
          end
        end
        sent[i][n] = next_bit(i);
        scan_in[i] = sent[i][n];
      end
    end

    errors = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", i, length[i], checked[i], wrong[i]);
      if (wrong[i] != 0 || checked[i] < 256) errors++;
    end
    if (errors == 0) $display("SCAN PASS");
    else $error("SCAN FAIL: %0d chains", errors);
    $finish;
  end

endmodule
