Memory built-in self-test

--- a/rtl/cell_scheduler.sv
+++ b/rtl/cell_scheduler.sv
@@ -56,9 +56,16 @@
   logic [19:0] rtc_inc_wdata;
   logic [19:0] rtc_inc;
 
+  logic        mbist_run;
+  logic [3:0]  mbist_done;
+  logic [7:0]  mbist_fail;
+
+  // The memory test holds the cell timer at 0, so that no lane starts an
+  // event while it runs
   cell_timer u_cell_timer (
     .clk       (clk),
     .rst_n     (core_rst_n),
+    .hold      (test_mode && mbist_run),
     .cell_time (cell_time)
   );
 
@@ -117,7 +124,11 @@
     .init_done     (init_done),
     .rtc_inc_write (rtc_inc_write),
     .rtc_inc_wdata (rtc_inc_wdata),
-    .rtc_inc       (rtc_inc)
+    .rtc_inc       (rtc_inc),
+    .test_mode     (test_mode),
+    .mbist_done    (mbist_done),
+    .mbist_fail    (mbist_fail),
+    .mbist_run     (mbist_run)
   );
 
   // Lanes
@@ -152,7 +163,10 @@
     .config_error  (config_error),
     .config_rdata  (config_rdata),
     .grant_pulse   (grant_pulse),
-    .init_done     (init_done)
+    .init_done     (init_done),
+    .mbist_run     (mbist_run),
+    .mbist_done    (mbist_done),
+    .mbist_fail    (mbist_fail)
   );
 
 endmodule
--- a/rtl/cell_timer.sv
+++ b/rtl/cell_timer.sv
@@ -3,12 +3,14 @@
 module cell_timer (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       hold,
   output logic [7:0] cell_time
 );
 
   always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) cell_time <= 8'd0;
-    else        cell_time <= cell_time + 8'd1;
+    if (!rst_n)    cell_time <= 8'd0;
+    else if (hold) cell_time <= 8'd0;
+    else           cell_time <= cell_time + 8'd1;
   end
 
 endmodule
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -38,7 +38,13 @@
   // real-time counter increment
   output logic             rtc_inc_write,
   output logic [19:0]      rtc_inc_wdata,
-  input  logic [19:0]      rtc_inc
+  input  logic [19:0]      rtc_inc,
+
+  // memory built-in self-test
+  input  logic             test_mode,
+  input  logic [3:0]       mbist_done,
+  input  logic [7:0]       mbist_fail,
+  output logic             mbist_run
 );
 
   localparam logic [3:0] OP_PARAM_WRITE   = 4'd1;
@@ -224,6 +230,35 @@
                           & ~fifo_valid[0][0] & ~fifo_valid[1][0]
                           & ~fifo_valid[2][0] & ~fifo_valid[3][0];
 
+  // Memory test opcodes
+  // The header check still treats MBIST_START and MBIST_STATUS as unknown.
+  // With test_mode high the control takes them out of the error: START
+  // completes as a counter read does, once the arrivals have settled, and
+  // STATUS at once as an RTC_INC read does, each with its header alone.
+  logic take_start;
+  logic take_status;
+  logic status_answer;
+
+  mbist_control u_mbist_control (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .test_mode       (test_mode),
+    .state           (state),
+    .head_valid      (skid_valid[0]),
+    .head            (skid_word[0][31:22]),
+    .status_count    (status_count),
+    .sts_valid       (sts_valid),
+    .packet_counter  (packet_counter),
+    .packet_rtc_read (packet_rtc_read),
+    .packet_opcode   (packet_opcode),
+    .arrival_pending (arrival_pending),
+    .fifo_head_valid ({fifo_valid[3][0], fifo_valid[2][0], fifo_valid[1][0], fifo_valid[0][0]}),
+    .run             (mbist_run),
+    .take_start      (take_start),
+    .take_status     (take_status),
+    .status_answer   (status_answer)
+  );
+
   // Word parser
 
   logic take_arrival;
@@ -298,12 +333,12 @@
             packet_length       <= head_length;
             packet_remaining    <= head_length;
             packet_answer_words <= head_answer_words;
-            packet_error        <= head_error;
+            packet_error        <= head_error & ~(take_start | take_status);
             packet_access       <= ~head_error & (head_opcode >= OP_PARAM_WRITE)
                                                & (head_opcode <= OP_STATE_READ);
-            packet_counter      <= ~head_error & (head_opcode == OP_COUNTER_READ);
+            packet_counter      <= (~head_error & (head_opcode == OP_COUNTER_READ)) | take_start;
             packet_rtc_write    <= ~head_error & (head_opcode == OP_RTC_INC_WRITE);
-            packet_rtc_read     <= ~head_error & (head_opcode == OP_RTC_INC_READ);
+            packet_rtc_read     <= (~head_error & (head_opcode == OP_RTC_INC_READ)) | take_status;
             config_op           <= head_opcode[1:0] - 2'd1;
             config_flow         <= head_address;
           end
@@ -458,6 +493,11 @@
         default: ;
       endcase
     end
+
+    // Put the flags of MBIST_STATUS in outside the branches. status_answer
+    // implies complete, and bits 19:8 of every header are zero, so this is
+    // an OR into the entry written, even in states that no run reaches.
+    if (status_answer) answer_word[0][19:8] = {mbist_fail, mbist_done};
   end
 
   assign rtc_inc_write = complete & packet_rtc_write;
--- /dev/null
+++ b/rtl/mbist_control.sv
@@ -0,0 +1,61 @@
+// MBIST control
+
+module mbist_control (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         test_mode,
+
+  input  logic [1:0]   state,
+  input  logic         head_valid,
+  input  logic [31:22] head,
+  input  logic [2:0]   status_count,
+  input  logic         sts_valid,
+
+  input  logic         packet_counter,
+  input  logic         packet_rtc_read,
+  input  logic [3:0]   packet_opcode,
+  input  logic [3:0]   arrival_pending,
+  input  logic [3:0]   fifo_head_valid,
+
+  output logic         run,
+  output logic         take_start,
+  output logic         take_status,
+  output logic         status_answer
+);
+
+  localparam logic [1:0] IDLE    = 2'd0;
+  localparam logic [1:0] EXECUTE = 2'd2;
+
+  localparam logic [3:0] OP_MBIST_START  = 4'd8;
+  localparam logic [3:0] OP_MBIST_STATUS = 4'd9;
+
+  // status words held, output register included
+  localparam logic [3:0] STATUS_WORDS = 4'd8;
+
+  // Take a header of length 0 as the decoder does. Its header check treats
+  // both opcodes as unknown, which leaves a one-word answer to make room for.
+  logic header_taken;
+
+  assign header_taken = test_mode && state == IDLE && head_valid && head[31:30] == 2'b11
+                     && head[23:22] == 2'd0
+                     && ({1'b0, status_count} + {3'd0, sts_valid}) <= STATUS_WORDS - 4'd1;
+
+  assign take_start  = header_taken && head[29:26] == OP_MBIST_START;
+  assign take_status = header_taken && head[29:26] == OP_MBIST_STATUS;
+
+  // Start the test once MBIST_START has waited out the arrivals, in the
+  // cycle in which it completes
+  logic arrivals_settled;
+
+  assign arrivals_settled = arrival_pending == 4'd0 && fifo_head_valid == 4'd0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) run <= 1'b0;
+    else if (state == EXECUTE && packet_counter && packet_opcode == OP_MBIST_START && arrivals_settled)
+      run <= 1'b1;
+  end
+
+  // MBIST_STATUS completes in the cycle after its header is taken
+  assign status_answer = test_mode && state == EXECUTE && packet_rtc_read && packet_opcode == OP_MBIST_STATUS;
+
+endmodule
--- /dev/null
+++ b/rtl/mbist_sequencer.sv
@@ -0,0 +1,110 @@
+// MBIST sequencer
+
+module mbist_sequencer (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        select,
+
+  output logic        read,
+  output logic        write,
+  output logic [7:0]  addr,
+  output logic [2:0]  write_background,
+  output logic        write_inverse,
+
+  output logic        compare,
+  output logic [2:0]  compare_background,
+  output logic        compare_inverse,
+  output logic        done
+);
+
+  // March C- elements M0 to M5, each over all 256 words, then the next of the
+  // six backgrounds. Background 6 marks the end of the test.
+  localparam logic [2:0] FIRST_ELEMENT  = 3'd0;
+  localparam logic [2:0] LAST_ELEMENT   = 3'd5;
+  localparam logic [2:0] END_BACKGROUND = 3'd6;
+
+  logic [7:0] word_count;
+  logic [2:0] element;
+  logic       write_phase;
+  logic [2:0] background;
+  logic       finished;
+  logic       write_op;
+  logic       last_op_of_word;
+  logic       down;
+  logic       polarity;
+
+  logic [1:0]      read_stage;
+  logic [1:0]      polarity_stage;
+  logic [1:0][2:0] background_stage;
+
+  // Current operation
+  // M0 only writes and M5 only reads. M1 to M4 read each word and then
+  // write it, the write in the second phase.
+  assign finished        = background == END_BACKGROUND;
+  assign write_op        = (element == FIRST_ELEMENT) || (element != LAST_ELEMENT && write_phase);
+  assign last_op_of_word = (element == FIRST_ELEMENT) || (element == LAST_ELEMENT) || write_phase;
+  assign down            = element == 3'd3 || element == 3'd4;
+
+  // Writes in odd elements and reads in even ones take the inverse of the
+  // background
+  assign polarity = element[0] ^ !write_op;
+
+  assign read  = select && !finished && !write_op;
+  assign write = select && !finished && write_op;
+  assign addr  = word_count ^ {8{down}};
+
+  // Each wrapper forms the words from the background and its inverse, so
+  // that four wires run to it in place of a word
+  assign write_background = background;
+  assign write_inverse    = polarity;
+
+  // March state
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_count  <= 8'd0;
+      element     <= FIRST_ELEMENT;
+      write_phase <= 1'b0;
+      background  <= 3'd0;
+    end else if (select && !finished) begin
+      write_phase <= !last_op_of_word;
+      if (last_op_of_word) begin
+        word_count <= word_count + 8'd1;
+        if (word_count == 8'hff) begin
+          if (element == LAST_ELEMENT) begin
+            element    <= FIRST_ELEMENT;
+            background <= background + 3'd1;
+          end else begin
+            element <= element + 3'd1;
+          end
+        end
+      end
+    end
+  end
+
+  // Read pipeline
+  // A read's word is in the wrapper's read registers two cycles after the
+  // cycle in which the sequencer asks for it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_stage       <= '0;
+      polarity_stage   <= '0;
+      background_stage <= '0;
+    end else if (select) begin
+      read_stage       <= {read_stage[0], read};
+      polarity_stage   <= {polarity_stage[0], polarity};
+      background_stage <= {background_stage[0], background};
+    end
+  end
+
+  assign compare            = read_stage[1];
+  assign compare_background = background_stage[1];
+  assign compare_inverse    = polarity_stage[1];
+
+  // Done once the last read has left the first stage, with the edge that
+  // makes its comparison
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)                                    done <= 1'b0;
+    else if (select && finished && !read_stage[0]) done <= 1'b1;
+  end
+
+endmodule
--- /dev/null
+++ b/rtl/mbist_word.sv
@@ -0,0 +1,19 @@
+// MBIST data word
+
+module mbist_word (
+  input  logic [2:0]  background,
+  input  logic        inverse,
+  output logic [31:0] word
+);
+
+  // Bit i of background k (1 to 5) is the inverse of bit k - 1 of i, and
+  // background 0 is solid 0
+  always_comb begin
+    for (int i = 0; i < 32; i++) begin
+      word[i] = inverse;
+      for (int k = 1; k <= 5; k++)
+        if (background == 3'(k) && !i[k - 1]) word[i] = !inverse;
+    end
+  end
+
+endmodule
--- a/rtl/scheduler_lane.sv
+++ b/rtl/scheduler_lane.sv
@@ -29,7 +29,11 @@
   output logic [31:0] config_rdata,
 
   output logic        grant_pulse,
-  output logic        init_done
+  output logic        init_done,
+
+  input  logic        mbist_run,
+  output logic        mbist_done,
+  output logic [1:0]  mbist_fail
 );
 
   logic             lane_clk;
@@ -69,6 +73,16 @@
   logic [7:0]       param_addr1;
   logic [31:0]      param_dout1;
 
+  logic             mbist_select;
+  logic             mbist_read;
+  logic             mbist_write;
+  logic [7:0]       mbist_addr;
+  logic [2:0]       mbist_write_background;
+  logic             mbist_write_inverse;
+  logic             mbist_compare;
+  logic [2:0]       mbist_compare_background;
+  logic             mbist_compare_inverse;
+
   // Refresh request on the ungated clock
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) refresh_request <= 1'b0;
@@ -81,9 +95,12 @@
   assign gate_enable = arrival_valid || config_valid || refresh_request || root_valid
                     || update_busy || tree_busy || !init_done;
 
+  // The memory test selects both SRAMs and holds the clock gate open
+  assign mbist_select = test_mode && mbist_run;
+
   clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (gate_enable),
+    .enable      (gate_enable || mbist_select),
     .test_enable (scan_en),
     .gated_clk   (lane_clk)
   );
@@ -171,6 +188,21 @@
     .grant_pulse (grant_pulse)
   );
 
+  mbist_sequencer u_mbist_sequencer (
+    .clk                (lane_clk),
+    .rst_n              (rst_n),
+    .select             (mbist_select),
+    .read               (mbist_read),
+    .write              (mbist_write),
+    .addr               (mbist_addr),
+    .write_background   (mbist_write_background),
+    .write_inverse      (mbist_write_inverse),
+    .compare            (mbist_compare),
+    .compare_background (mbist_compare_background),
+    .compare_inverse    (mbist_compare_inverse),
+    .done               (mbist_done)
+  );
+
   sram_256x32 u_state_ram (
     .clk       (lane_clk),
     .rst_n     (rst_n),
@@ -182,7 +214,18 @@
     .dout0     (state_dout0),
     .csb1      (state_csb1),
     .addr1     (state_addr1),
-    .dout1     (state_dout1)
+    .dout1     (state_dout1),
+
+    .mbist_select             (mbist_select),
+    .mbist_read               (mbist_read),
+    .mbist_write              (mbist_write),
+    .mbist_addr               (mbist_addr),
+    .mbist_write_background   (mbist_write_background),
+    .mbist_write_inverse      (mbist_write_inverse),
+    .mbist_compare            (mbist_compare),
+    .mbist_compare_background (mbist_compare_background),
+    .mbist_compare_inverse    (mbist_compare_inverse),
+    .mbist_fail               (mbist_fail[0])
   );
 
   // Parameter port 0 only ever writes
@@ -199,7 +242,18 @@
     .dout0     (),
     .csb1      (param_csb1),
     .addr1     (param_addr1),
-    .dout1     (param_dout1)
+    .dout1     (param_dout1),
+
+    .mbist_select             (mbist_select),
+    .mbist_read               (mbist_read),
+    .mbist_write              (mbist_write),
+    .mbist_addr               (mbist_addr),
+    .mbist_write_background   (mbist_write_background),
+    .mbist_write_inverse      (mbist_write_inverse),
+    .mbist_compare            (mbist_compare),
+    .mbist_compare_background (mbist_compare_background),
+    .mbist_compare_inverse    (mbist_compare_inverse),
+    .mbist_fail               (mbist_fail[1])
   );
 
 endmodule
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -15,7 +15,18 @@
 
   input  logic        csb1,
   input  logic [7:0]  addr1,
-  output logic [31:0] dout1
+  output logic [31:0] dout1,
+
+  input  logic        mbist_select,
+  input  logic        mbist_read,
+  input  logic        mbist_write,
+  input  logic [7:0]  mbist_addr,
+  input  logic [2:0]  mbist_write_background,
+  input  logic        mbist_write_inverse,
+  input  logic        mbist_compare,
+  input  logic [2:0]  mbist_compare_background,
+  input  logic        mbist_compare_inverse,
+  output logic        mbist_fail
 );
 
   logic [31:0] macro_dout0;
@@ -23,30 +34,65 @@
   logic        read0;
   logic        read1;
 
+  // Macro inputs, from the functional ports or the MBIST sequencer
+  logic        macro_csb0;
+  logic        macro_web0;
+  logic [7:0]  macro_addr0;
+  logic [31:0] macro_din0;
+  logic        macro_csb1;
+  logic [7:0]  macro_addr1;
+  logic        read0_next;
+  logic        read1_next;
+
+  sram_collar #(
+    .PORT0_READS (PORT0_READS)
+  ) u_collar (
+    .select           (mbist_select),
+    .csb0             (csb0),
+    .web0             (web0),
+    .addr0            (addr0),
+    .din0             (din0),
+    .csb1             (csb1),
+    .addr1            (addr1),
+    .mbist_read       (mbist_read),
+    .mbist_write      (mbist_write),
+    .mbist_addr       (mbist_addr),
+    .mbist_background (mbist_write_background),
+    .mbist_inverse    (mbist_write_inverse),
+    .macro_csb0       (macro_csb0),
+    .macro_web0       (macro_web0),
+    .macro_addr0      (macro_addr0),
+    .macro_din0       (macro_din0),
+    .macro_csb1       (macro_csb1),
+    .macro_addr1      (macro_addr1),
+    .read0_next       (read0_next),
+    .read1_next       (read1_next)
+  );
+
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
     .clk0   (clk),
-    .csb0   (csb0),
-    .web0   (web0),
+    .csb0   (macro_csb0),
+    .web0   (macro_web0),
     .wmask0 (4'hf),
-    .addr0  (addr0),
-    .din0   (din0),
+    .addr0  (macro_addr0),
+    .din0   (macro_din0),
     .dout0  (macro_dout0),
     .clk1   (clk),
-    .csb1   (csb1),
-    .addr1  (addr1),
+    .csb1   (macro_csb1),
+    .addr1  (macro_addr1),
     .dout1  (macro_dout1)
   );
 
-  // Test points on every macro input that logic drives. The parameter
-  // SRAM's web0 is tied low, so it has one tap fewer.
+  // Test points on every macro input that logic drives, after the collar. The
+  // parameter SRAM's web0 is tied low, so it has one tap fewer.
   localparam int TAPS = PORT0_READS ? 51 : 50;
 
   logic [TAPS-1:0] taps;
 
   if (PORT0_READS) begin : g_taps_read_write
-    assign taps = {addr1, csb1, din0, addr0, web0, csb0};
+    assign taps = {macro_addr1, macro_csb1, macro_din0, macro_addr0, macro_web0, macro_csb0};
   end else begin : g_taps_write_only
-    assign taps = {addr1, csb1, din0, addr0, csb0};
+    assign taps = {macro_addr1, macro_csb1, macro_din0, macro_addr0, macro_csb0};
   end
 
   sram_test_points #(
@@ -60,7 +106,7 @@
   // Remember which port read
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) read1 <= 1'b0;
-    else read1 <= !csb1;
+    else read1 <= read1_next;
   end
 
   // The macro drives dout after the falling edge and has only a typical
@@ -73,7 +119,7 @@
   if (PORT0_READS) begin : g_port0_read
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) read0 <= 1'b0;
-      else read0 <= !csb0 && web0;
+      else read0 <= read0_next;
     end
 
     always_ff @(posedge clk) begin
@@ -84,10 +130,24 @@
     assign dout0 = 32'd0;
   end
 
+  // Compare the read registers with the march's expected word
+  sram_comparator #(
+    .PORT0_READS (PORT0_READS)
+  ) u_comparator (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .compare  (mbist_compare),
+    .background (mbist_compare_background),
+    .inverse    (mbist_compare_inverse),
+    .dout0    (dout0),
+    .dout1    (dout1),
+    .fail     (mbist_fail)
+  );
+
   // Check port 1 never reads the word port 0 writes
   read_during_write: assert property (
     @(posedge clk) disable iff (!rst_n)
-    !(!csb0 && !web0 && !csb1 && addr0 == addr1)
-  ) else $error("%m: port 1 reads word %0d while port 0 writes it", addr1);
+    !(!macro_csb0 && !macro_web0 && !macro_csb1 && macro_addr0 == macro_addr1)
+  ) else $error("%m: port 1 reads word %0d while port 0 writes it", macro_addr1);
 
 endmodule
--- /dev/null
+++ b/rtl/sram_collar.sv
@@ -0,0 +1,98 @@
+// SRAM collar
+
+module sram_collar #(
+  parameter bit PORT0_READS = 1'b1
+) (
+  input  logic        select,
+
+  input  logic        csb0,
+  input  logic        web0,
+  input  logic [7:0]  addr0,
+  input  logic [31:0] din0,
+  input  logic        csb1,
+  input  logic [7:0]  addr1,
+
+  input  logic        mbist_read,
+  input  logic        mbist_write,
+  input  logic [7:0]  mbist_addr,
+  input  logic [2:0]  mbist_background,
+  input  logic        mbist_inverse,
+
+  output logic        macro_csb0,
+  output logic        macro_web0,
+  output logic [7:0]  macro_addr0,
+  output logic [31:0] macro_din0,
+  output logic        macro_csb1,
+  output logic [7:0]  macro_addr1,
+  output logic        read0_next,
+  output logic        read1_next
+);
+
+  // Keep both inputs and the output of every multiplexer, so that synthesis
+  // of the whole block merges none of them into the logic on either side, as
+  // the layout's netlist of this module stands alone
+  (* keep *) logic        function_csb0;
+  (* keep *) logic        function_web0;
+  (* keep *) logic [7:0]  function_addr0;
+  (* keep *) logic [31:0] function_din0;
+  (* keep *) logic        function_csb1;
+  (* keep *) logic [7:0]  function_addr1;
+  (* keep *) logic        test_csb0;
+  (* keep *) logic [7:0]  test_addr;
+  (* keep *) logic [31:0] test_din0;
+  (* keep *) logic        test_csb1;
+
+  assign function_csb0  = csb0;
+  assign function_web0  = web0;
+  assign function_addr0 = addr0;
+  assign function_din0  = din0;
+  assign function_csb1  = csb1;
+  assign function_addr1 = addr1;
+
+  // Port controls of the march's operation. Where port 0 only writes, a read
+  // leaves it deselected.
+  assign test_csb0 = PORT0_READS ? !(mbist_read || mbist_write) : !mbist_write;
+  assign test_addr = mbist_addr;
+  mbist_word u_word (
+    .background (mbist_background),
+    .inverse    (mbist_inverse),
+    .word       (test_din0)
+  );
+  assign test_csb1 = !mbist_read;
+
+  // Select each pin
+  (* keep *) logic        pin_csb0;
+  (* keep *) logic        pin_web0;
+  (* keep *) logic [7:0]  pin_addr0;
+  (* keep *) logic [31:0] pin_din0;
+  (* keep *) logic        pin_csb1;
+  (* keep *) logic [7:0]  pin_addr1;
+
+  assign pin_csb0  = select ? test_csb0 : function_csb0;
+  assign pin_addr0 = select ? test_addr : function_addr0;
+  assign pin_din0  = select ? test_din0 : function_din0;
+  assign pin_csb1  = select ? test_csb1 : function_csb1;
+  assign pin_addr1 = select ? test_addr : function_addr1;
+
+  // The parameter SRAM's web0 stays as the wrapper ties it
+  if (PORT0_READS) begin : g_web0
+    (* keep *) logic test_web0;
+
+    assign test_web0 = !mbist_write;
+    assign pin_web0  = select ? test_web0 : function_web0;
+  end else begin : g_web0_tied
+    assign pin_web0 = function_web0;
+  end
+
+  assign macro_csb0  = pin_csb0;
+  assign macro_web0  = pin_web0;
+  assign macro_addr0 = pin_addr0;
+  assign macro_din0  = pin_din0;
+  assign macro_csb1  = pin_csb1;
+  assign macro_addr1 = pin_addr1;
+
+  // Load enables of the read registers, from the pins
+  assign read1_next = !pin_csb1;
+  assign read0_next = PORT0_READS ? (!pin_csb0 && pin_web0) : 1'b0;
+
+endmodule
--- /dev/null
+++ b/rtl/sram_comparator.sv
@@ -0,0 +1,38 @@
+// SRAM comparator
+
+module sram_comparator #(
+  parameter bit PORT0_READS = 1'b1
+) (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        compare,
+  input  logic [2:0]  background,
+  input  logic        inverse,
+  input  logic [31:0] dout0,
+  input  logic [31:0] dout1,
+  output logic        fail
+);
+
+  // Expected word of the read
+  logic [31:0] expected;
+
+  mbist_word u_word (
+    .background (background),
+    .inverse    (inverse),
+    .word       (expected)
+  );
+
+  // Compare the read registers of every port that reads. Port 0 of the
+  // state SRAM has read registers on bits 31:12 alone, since nothing else
+  // reads bits 11:0, so those are left out.
+  logic mismatch;
+
+  assign mismatch = (|(dout1 ^ expected)) || (PORT0_READS && (|(dout0[31:12] ^ expected[31:12])));
+
+  // Hold the flag until the core reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)                   fail <= 1'b0;
+    else if (compare && mismatch) fail <= 1'b1;
+  end
+
+endmodule
