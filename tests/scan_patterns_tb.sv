// Scan pattern testbench

`timescale 1ns / 1ps

module scan_patterns_tb;

  localparam int CHAINS = 8;
  localparam int FORCED = 46;
  localparam int OBSERVED = 78;
  localparam real INPUT_DELAY_NS = 4.0;
  localparam real STROBE_BEFORE_NS = 8.0;

  // Cycle word fields
  localparam int EDGE = 24;
  localparam int SCAN_ENABLE = 25;
  localparam int RESET = 26;
  localparam int CAPTURE = 27;
  localparam int KEEP = 28;
  localparam int MARK = 29;

  logic              clk;
  logic              rst_n;
  logic              ref_rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [FORCED-1:0] forced;
  wire  [OBSERVED-1:0] observed;

  // Forced inputs: scan_in, evt_valid, evt_data, sts_ready, xoff
  // Observed outputs: scan_out, evt_ready, sts_valid, sts_data, grant_valid, grant_flow
  cell_scheduler dut (
    .clk         (clk),
    .ref_clk     (clk),
    .rst_n       (rst_n),
    .ref_rst_n   (ref_rst_n),
    .evt_valid   (forced[8]),
    .evt_data    (forced[40:9]),
    .evt_ready   (observed[8]),
    .sts_valid   (observed[9]),
    .sts_data    (observed[41:10]),
    .sts_ready   (forced[41]),
    .grant_valid (observed[45:42]),
    .grant_flow  (observed[77:46]),
    .xoff        (forced[45:42]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (forced[7:0]),
    .scan_out    (observed[7:0])
  );

  real period_ns;
  logic [FORCED-1:0] rest;
  logic hold_test_mode;
  logic hold_rst_n;
  logic hold_ref_rst_n;
  longint compared;
  longint mismatches;
  int reports;

  function automatic logic plusarg_bit(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value) || !(value inside {0, 1})) begin
      $error("+%s=0 or +%s=1 is missing", name, name);
      return 1'bx;
    end
    return value[0];
  endfunction

  task automatic report(longint cycle, string what, logic seen, logic expected);
    mismatches++;
    if (reports > 0) begin
      reports--;
      $display("MISMATCH cycle %0d %s got %b expected %b", cycle, what, seen, expected);
    end
  endtask

  initial begin
    string path;
    int file;
    longint cycles;
    logic [31:0] word;
    logic [FORCED-1:0] force_value;
    logic [OBSERVED-1:0] strobe_value;
    logic [OBSERVED-1:0] strobe_mask;
    int status;
    logic seen;

    // Read the run's settings
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "+vectors=FILE is missing");
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) $fatal(1, "+cycles=N is missing");
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 2.0 * STROBE_BEFORE_NS)
      $fatal(1, "+period_ns=T is missing or too short");
    if (!$value$plusargs("rest=%h", rest)) $fatal(1, "+rest=HEX is missing");
    if (!$value$plusargs("reports=%d", reports)) reports = 20;
    hold_test_mode = plusarg_bit("test_mode");
    hold_rst_n = plusarg_bit("rst_n");
    hold_ref_rst_n = plusarg_bit("ref_rst_n");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    $display("applying %0d cycles of %0.1f ns from %s", cycles, period_ns, path);

    // Power-up: clock low, shift enabled, inputs at rest
    clk = 0;
    test_mode = hold_test_mode;
    rst_n = hold_rst_n;
    ref_rst_n = hold_ref_rst_n;
    scan_en = 1;
    forced = rest;
    compared = 0;
    mismatches = 0;
    #(period_ns);

    for (longint cycle = 0; cycle < cycles; cycle++) begin
      status = $fscanf(file, "%h", word);
      if (status != 1) $fatal(1, "%s ends at cycle %0d of %0d", path, cycle, cycles);
      if (word[CAPTURE]) begin
        status = $fscanf(file, "%h %h %h", force_value, strobe_value, strobe_mask);
        if (status != 3) $fatal(1, "%s: cycle %0d has no capture vectors", path, cycle);
      end

      // Rising edge and reset at the start of the cycle
      if (word[EDGE]) clk = 1;
      rst_n = word[RESET] ? 1'b0 : hold_rst_n;
      ref_rst_n = word[RESET] ? 1'b0 : hold_ref_rst_n;

      // Drive the inputs
      #(INPUT_DELAY_NS);
      if (!word[KEEP]) begin
        scan_en = word[SCAN_ENABLE];
        if (word[CAPTURE]) forced = force_value;
        else forced = {rest[FORCED-1:CHAINS], word[7:0]};
      end

      #(period_ns / 2.0 - INPUT_DELAY_NS);
      clk = 0;

      // Compare the outputs
      #(period_ns / 2.0 - STROBE_BEFORE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (word[16 + chain]) begin
          compared++;
          seen = observed[chain];
          if (seen !== word[8 + chain]) report(cycle, $sformatf("scan_out[%0d]", chain), seen, word[8 + chain]);
        end
      end
      if (word[CAPTURE]) begin
        for (int bit_index = 0; bit_index < OBSERVED; bit_index++) begin
          if (strobe_mask[bit_index]) begin
            compared++;
            seen = observed[bit_index];
            if (seen !== strobe_value[bit_index])
              report(cycle, $sformatf("output %0d", bit_index), seen, strobe_value[bit_index]);
          end
        end
      end
      if (word[MARK]) $display("MARK cycle %0d compared %0d mismatches %0d", cycle, compared, mismatches);
      #(STROBE_BEFORE_NS);
    end

    $fclose(file);
    $display("DONE cycles %0d compared %0d mismatches %0d", cycles, compared, mismatches);
    if (mismatches != 0) $error("%0d of %0d compared bits differ", mismatches, compared);
    $finish;
  end

endmodule
