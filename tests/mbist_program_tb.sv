// MBIST program testbench

`timescale 1ns / 1ps

module mbist_program_tb;

  localparam int CHAINS = 8;
  localparam real INPUT_DELAY_NS = 4.0;
  localparam real STROBE_BEFORE_NS = 8.0;

  // Cycle word fields, as the runner writes them
  localparam int EDGE = 24;
  localparam int SCAN_ENABLE = 25;
  localparam int RUN = 26;
  localparam int MARK = 29;

  logic             clk;
  logic             ref_clk;
  logic             rst_n;
  logic             ref_rst_n;
  logic             scan_en;
  logic             test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire              evt_ready;
  wire              sts_valid;
  wire  [31:0]      sts_data;
  wire  [3:0]       grant_valid;
  wire  [31:0]      grant_flow;

  // The functional inputs stay low through the program
  cell_scheduler dut (
    .clk         (clk),
    .ref_clk     (ref_clk),
    .rst_n       (rst_n),
    .ref_rst_n   (ref_rst_n),
    .evt_valid   (1'b0),
    .evt_data    (32'd0),
    .evt_ready   (evt_ready),
    .sts_valid   (sts_valid),
    .sts_data    (sts_data),
    .sts_ready   (1'b0),
    .grant_valid (grant_valid),
    .grant_flow  (grant_flow),
    .xoff        (4'd0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  real shift_period_ns;
  real run_period_ns;
  longint compared;
  longint mismatches;
  longint run_cycles;

  function automatic logic plusarg_bit(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value) || !(value inside {0, 1})) begin
      $error("+%s=0 or +%s=1 is missing", name, name);
      return 1'bx;
    end
    return value[0];
  endfunction

  initial begin
    string path;
    int file;
    longint words;
    logic [31:0] word;
    int status;
    logic seen;
    logic expected;

    // Read the run's settings
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "+vectors=FILE is missing");
    if (!$value$plusargs("words=%d", words) || words < 1) $fatal(1, "+words=N is missing");
    if (!$value$plusargs("shift_period_ns=%f", shift_period_ns) || shift_period_ns <= 2.0 * STROBE_BEFORE_NS)
      $fatal(1, "+shift_period_ns=T is missing or too short");
    if (!$value$plusargs("run_period_ns=%f", run_period_ns) || run_period_ns <= 0.0)
      $fatal(1, "+run_period_ns=T is missing");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    $display("applying %0d words from %s, shift at %0.1f ns and run at %0.1f ns", words, path,
             shift_period_ns, run_period_ns);

    // Power-up: clocks low, shift enabled
    clk = 0;
    ref_clk = 0;
    test_mode = plusarg_bit("test_mode");
    rst_n = plusarg_bit("rst_n");
    ref_rst_n = plusarg_bit("ref_rst_n");
    scan_en = 1;
    scan_in = '0;
    compared = 0;
    mismatches = 0;
    run_cycles = 0;
    #(shift_period_ns);

    for (longint index = 0; index < words; index++) begin
      status = $fscanf(file, "%h", word);
      if (status != 1) $fatal(1, "%s ends at word %0d of %0d", path, index, words);

      // At-speed cycles on clk alone, with scan_en and scan_in as they are
      if (word[RUN]) begin
        $display("RUN from %0t for %0d cycles", $realtime, word[23:0]);
        for (int cycle = 0; cycle < int'(word[23:0]); cycle++) begin
          clk = 1;
          #(run_period_ns / 2.0);
          clk = 0;
          #(run_period_ns / 2.0);
        end
        run_cycles += word[23:0];
        $display("RUN ended at %0t", $realtime);
        continue;
      end

      // Shift cycle: the scan clock on both pins, inputs after the edge
      if (word[EDGE]) begin
        clk = 1;
        ref_clk = 1;
      end
      #(INPUT_DELAY_NS);
      scan_en = word[SCAN_ENABLE];
      scan_in = word[7:0];
      #(shift_period_ns / 2.0 - INPUT_DELAY_NS);
      clk = 0;
      ref_clk = 0;

      // Compare the unload
      #(shift_period_ns / 2.0 - STROBE_BEFORE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (word[16 + chain]) begin
          compared++;
          seen = scan_out[chain];
          expected = word[8 + chain];
          if (seen !== expected) mismatches++;
          $display("BIT word %0d chain %0d got %b expected %b", index, chain, seen, expected);
        end
      end
      if (word[MARK]) $display("MARK word %0d compared %0d mismatches %0d", index, compared, mismatches);
      #(STROBE_BEFORE_NS);
    end

    $fclose(file);
    $display("DONE words %0d run %0d compared %0d mismatches %0d", words, run_cycles, compared, mismatches);
    if (mismatches != 0) $error("%0d of %0d compared bits differ", mismatches, compared);
    $finish;
  end

endmodule
