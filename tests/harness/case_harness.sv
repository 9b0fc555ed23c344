// Case replay harness

`timescale 1ns / 1ps

module case_harness;

  real period_ns = 12.8;
  real ref_period_ns = 51.44;
  real ref_offset_ns;
  bit ref_locked;
  bit ref_running;
  int ref_slot;
  longint cycle;
  longint release_cycle;
  int fd;
  string case_path;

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
  wire  [7:0]  scan_out;

  cell_scheduler dut (
    .clk         (clk),
    .ref_clk     (ref_clk),
    .rst_n       (rst_n),
    .ref_rst_n   (ref_rst_n),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (evt_ready),
    .sts_valid   (sts_valid),
    .sts_data    (sts_data),
    .sts_ready   (sts_ready),
    .grant_valid (grant_valid),
    .grant_flow  (grant_flow),
    .xoff        (xoff),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  bit [31:0] queue[$];
  bit accepted;
  bit rst_low_seen;
  bit [3:0] last_xoff;
  bit last_ready;
  bit [35:0] last_grant;
  longint quiet_cycles;

  initial begin
    clk = 0;
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // Locked reference: edges in cycles of one residue modulo 4
  always @(posedge clk) begin
    #(ref_offset_ns);
    if (ref_locked && ref_running) begin
      if (cycle % 4 == ref_slot) ref_clk = 1;
      else if (cycle % 4 == (ref_slot + 2) % 4) ref_clk = 0;
    end
  end

  initial begin
    ref_clk = 0;
    forever begin
      wait (!ref_locked && ref_running);
      #(ref_period_ns / 2.0);
      if (!ref_locked && ref_running) ref_clk = 1;
      #(ref_period_ns / 2.0);
      ref_clk = 0;
    end
  end

  always @(posedge ref_clk) $display("K %0d", cycle);
  always @(ref_rst_n) $display("Q %0d %0d", cycle, ref_rst_n);
  always @(negedge rst_n) rst_low_seen = 1;

  // Trace of the ports, sampled ahead of each rising edge
  always @(posedge clk) begin : trace
    bit reset_seen;
    reset_seen = rst_low_seen || !rst_n;
    rst_low_seen = !rst_n;
    if (reset_seen) $display("R %0d", cycle);
    if (xoff != last_xoff) $display("X %0d %0d", cycle, xoff);
    last_xoff = xoff;
    if (evt_ready !== last_ready) $display("Y %0d %0d", cycle, evt_ready);
    last_ready = evt_ready;
    accepted = evt_valid && evt_ready === 1'b1;
    if (accepted) $display("A %0d %h", cycle, evt_data);
    if (sts_valid === 1'b1 && sts_ready) $display("S %0d %h", cycle, sts_data);
    if ({grant_valid, grant_flow} !== last_grant)
      $display("G %0d %b %h", cycle, grant_valid, grant_flow);
    last_grant = {grant_valid, grant_flow};
    if (scan_out !== 8'd0) $display("N %0d scan_out %h", cycle, scan_out);
    quiet_cycles = (sts_valid === 1'b1 || queue.size() != 0) ? 0 : quiet_cycles + 1;
    cycle++;
  end

  always @(negedge clk) begin
    if (!evt_valid || accepted) begin
      if (queue.size() != 0) begin
        evt_valid = 1;
        evt_data = queue.pop_front();
      end else begin
        evt_valid = 0;
        evt_data = {$urandom};
      end
    end
    accepted = 0;
  end

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic core_reset(int n);
    @(negedge clk);
    #(period_ns / 8.0) rst_n = 0;
    repeat (n) @(negedge clk);
    #(period_ns / 8.0) rst_n = 1;
    release_cycle = cycle + 2;
    ref_slot = int'(release_cycle % 4);
  endtask

  task automatic ref_reset(int n);
    @(negedge ref_clk);
    #(ref_period_ns / 8.0) ref_rst_n = 0;
    repeat (n) @(posedge ref_clk);
    #(ref_period_ns / 8.0) ref_rst_n = 1;
  endtask

  task automatic run_case();
    string line;
    string command;
    int value;
    int count;
    bit [31:0] word;
    real number;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line[0] == "#") continue;
      count = $sscanf(line, "%s", command);
      case (command)
        "lock": begin
          ref_locked = 1;
          ref_running = 1;
        end
        "free": begin
          void'($sscanf(line, "%s %f", command, number));
          ref_period_ns = number;
          ref_locked = 0;
          ref_running = 1;
        end
        "start": begin
          repeat (2) @(posedge ref_clk);
          #(period_ns / 8.0) ref_rst_n = 1;
          core_reset(4);
          @(negedge clk);
          while (evt_ready !== 1'b1) @(negedge clk);
        end
        "stop": ref_running = 0;
        "run": ref_running = 1;
        "reset": begin
          void'($sscanf(line, "%s %d", command, value));
          core_reset(value);
        end
        "refreset": begin
          void'($sscanf(line, "%s %d", command, value));
          ref_reset(value);
        end
        "ready": begin
          @(negedge clk);
          while (evt_ready !== 1'b1) @(negedge clk);
        end
        "phase": begin
          void'($sscanf(line, "%s %d", command, value));
          @(negedge clk);
          while ((cycle - release_cycle) % 16 != value) @(negedge clk);
        end
        "idle": begin
          void'($sscanf(line, "%s %d", command, value));
          wait_cycles(value);
        end
        "word": begin
          void'($sscanf(line, "%s %h", command, word));
          queue.push_back(word);
        end
        "flush": begin
          @(negedge clk);
          while (queue.size() != 0 || evt_valid) @(negedge clk);
        end
        "settle": begin
          sts_ready = 1;
          @(negedge clk);
          while (queue.size() != 0 || evt_valid || quiet_cycles < 48) @(negedge clk);
        end
        "xoff": begin
          void'($sscanf(line, "%s %d", command, value));
          xoff = value[3:0];
        end
        "sts": begin
          void'($sscanf(line, "%s %d", command, value));
          sts_ready = value[0];
        end
        default: $display("# unknown command %s", command);
      endcase
    end
  endtask

  initial begin
    ref_offset_ns = period_ns * 0.26;
    rst_n = 0;
    ref_rst_n = 0;
    evt_valid = 0;
    evt_data = 0;
    sts_ready = 1;
    xoff = 0;
    cycle = 0;
    release_cycle = 0;
    last_xoff = 0;
    last_ready = 0;
    last_grant = 0;
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case=FILE");
    fd = $fopen(case_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", case_path);
    $display("P %0.3f", period_ns);
    run_case();
    wait_cycles(64);
    $display("END %0d", cycle);
    $finish;
  end

  initial begin
    #20ms;
    $display("TIMEOUT %0d", cycle);
    $finish;
  end

endmodule
