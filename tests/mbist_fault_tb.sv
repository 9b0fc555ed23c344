// Memory fault testbench of the MBIST design

`timescale 1ns / 1ps

module mbist_fault_tb;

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

  localparam int SRAMS = 8;
  localparam int OP_MBIST_START = 8;
  localparam int OP_MBIST_STATUS = 9;

  // Cycles from the MBIST_START answer to the first poll, and the last
  // cycle by which every done bit must be set
  localparam int POLL_FROM = 15000;
  localparam int DONE_BY = 15362 + 200;

  // One fault of the list
  typedef struct {
    int          id;
    int          sram;
    string       kind;
    int          word;
    int          bit_index;
    int          other_word;
    int          other_bit;
    int          trigger;
    int          forced;
    logic [31:0] pattern;
  } fault_t;

  fault_t faults[$];
  fault_t current;

  // SRAM s is lane s/2, the state SRAM where s is even and the parameter
  // SRAM where it is odd, as in the fail flags of MBIST_STATUS
  function automatic string sram_name(int sram);
    if (sram < 0) return "no SRAM";
    return $sformatf("u_lane[%0d].%s", sram / 2, sram % 2 == 0 ? "u_state_ram" : "u_param_ram");
  endfunction

  // Injection

  event injection;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    always @(injection) begin
      harness.dut.u_lane[l].u_state_ram.u_macro.clear_fault();
      harness.dut.u_lane[l].u_param_ram.u_macro.clear_fault();
      if (current.sram == 2 * l)
        harness.dut.u_lane[l].u_state_ram.u_macro.inject(current.kind, current.word, current.bit_index,
          current.other_word, current.other_bit, current.trigger[0], current.forced[0], current.pattern);
      if (current.sram == 2 * l + 1)
        harness.dut.u_lane[l].u_param_ram.u_macro.inject(current.kind, current.word, current.bit_index,
          current.other_word, current.other_bit, current.trigger[0], current.forced[0], current.pattern);
    end
  end

  // Failures of the bench itself, as against the detections that the runner
  // judges

  int errors;

  function automatic void error(string message);
    errors++;
    $error("%0.1f ns: fault %0d: %s", $realtime, current.id, message);
  endfunction

  // Event words

  logic [31:0] queue[$];
  bit          ready_seen;

  always @(negedge clk) begin
    if (evt_valid && ready_seen) evt_valid = 0;
    if (!evt_valid && queue.size() != 0) begin
      evt_valid = 1;
      evt_data = queue.pop_front();
    end
    ready_seen = evt_ready === 1'b1;
  end

  function automatic logic [31:0] header(int op, int lane, int address);
    return {2'b11, 4'(op), 2'(lane), 2'd0, 14'd0, 8'(address)};
  endfunction

  // Status words

  logic [31:0] answers[$];

  always @(posedge clk) begin
    if (rst_n && sts_valid === 1'b1 && sts_ready === 1'b1) answers.push_back(sts_data);
  end

  longint cycle;

  always @(posedge clk) cycle++;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Send a header and take its one-word answer, checking the fields that
  // every MBIST answer shares
  task automatic request(int op, output logic [31:0] answer);
    int lane = $urandom % 4;
    int address = $urandom % 256;
    int guard = 0;
    answers.delete();
    queue.push_back(header(op, lane, address));
    while (answers.size() == 0 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (answers.size() == 0) begin
      error($sformatf("no answer to opcode %0d", op));
      answer = 'x;
      return;
    end
    answer = answers.pop_front();
    if ($isunknown(answer) || answer[31:30] != 2'b11 || answer[29:26] != 4'(op) || answer[25:24] != 2'(lane)
        || answer[23:20] != 4'd0 || answer[7:0] != 8'(address)
        || (op == OP_MBIST_START && answer[19:8] != 12'd0))
      error($sformatf("answer %h to opcode %0d, lane %0d, address %0d", answer, op, lane, address));
    cycles(4);
    if (answers.size() != 0) error($sformatf("%0d more words after the answer to opcode %0d", answers.size(), op));
  endtask

  // One run: the test procedure at the ports with the current fault

  // Runs that follow a run with a flag set, whose flags the core reset must
  // have cleared
  int runs_after_flags;
  logic [7:0] previous_fail;

  task automatic run_fault(int number, int total);
    logic [31:0] answer;
    logic [7:0]  flags_before;
    logic [3:0]  done_before;
    logic [7:0]  fail;
    logic [3:0]  done;
    int          guard;
    longint      started;

    ->injection;
    #1;
    $display("%0.1f ns: fault %0d (%0d of %0d): %s %s word %0d bit %0d, other %0d/%0d, trigger %0d forced %0d",
             $realtime, current.id, number, total, sram_name(current.sram), current.kind, current.word,
             current.bit_index, current.other_word, current.other_bit, current.trigger, current.forced);

    // Reset with test_mode low and wait for the SRAMs to be cleared
    @(negedge clk);
    test_mode = 0;
    cycles(2);
    rst_n = 0;
    cycles(6);
    rst_n = 1;
    guard = 0;
    while (evt_ready !== 1'b1 && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    if (evt_ready !== 1'b1) error("evt_ready never rose after the reset");

    // Flags after the reset, before the test
    test_mode = 1;
    cycles(4);
    request(OP_MBIST_STATUS, answer);
    flags_before = answer[19:12];
    done_before = answer[11:8];
    if (flags_before !== 8'd0 || done_before !== 4'd0)
      error($sformatf("flags %b and done %b after the core reset", flags_before, done_before));
    if (previous_fail != 8'd0) runs_after_flags++;

    // Run the test and poll until every lane is done
    request(OP_MBIST_START, answer);
    started = cycle;
    cycles(POLL_FROM);
    do begin
      request(OP_MBIST_STATUS, answer);
      fail = answer[19:12];
      done = answer[11:8];
    end while (done !== 4'hf && cycle - started < DONE_BY && errors < 20);
    if (done !== 4'hf) error($sformatf("done %b %0d cycles after MBIST_START", done, cycle - started));

    $display("RESULT %0d sram %0d fail %b done %b", current.id, current.sram, fail, done);
    previous_fail = fail;
    test_mode = 0;
  endtask

  // Fault list

  task automatic read_faults(string path);
    int file = $fopen(path, "r");
    fault_t fault;
    string kind;
    int count;
    if (file == 0) begin
      $error("cannot open the fault list %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %s %d %d %d %d %d %d %h\n", fault.id, fault.sram, kind, fault.word,
                      fault.bit_index, fault.other_word, fault.other_bit, fault.trigger, fault.forced,
                      fault.pattern);
      if (count == 10) begin
        fault.kind = kind;
        faults.push_back(fault);
      end else if (count > 0) begin
        $error("fault list %s: a line with %0d fields", path, count);
        $finish;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    errors = 0;
    cycle = 0;
    runs_after_flags = 0;
    previous_fail = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    ref_rst_n = 0;
    evt_valid = 0;
    evt_data = 0;
    sts_ready = 1;
    xoff = 0;
    current.sram = -1;

    if (!$value$plusargs("faults=%s", path)) begin
      $error("no +faults=FILE");
      $finish;
    end
    read_faults(path);
    $display("%0d faults from %s", faults.size(), path);
    cycles(4);
    ref_rst_n = 1;

    foreach (faults[n]) begin
      current = faults[n];
      run_fault(n + 1, faults.size());
      if (errors >= 20) break;
    end

    $display("%0d runs, %0d of them after a run with a flag set, %0d errors", faults.size(), runs_after_flags,
             errors);
    if (errors != 0) $error("MBIST FAULT BENCH FAIL: %0d errors", errors);
    else $display("MBIST FAULT BENCH DONE");
    $finish;
  end

endmodule
