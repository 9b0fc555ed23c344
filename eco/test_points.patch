SRAM test points

--- a/rtl/cell_scheduler.sv
+++ b/rtl/cell_scheduler.sv
@@ -132,6 +132,7 @@
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .cell_time     (cell_time),
     .now           (now),
     .xoff          (xoff),
--- a/rtl/scheduler_lane.sv
+++ b/rtl/scheduler_lane.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic [7:0]  cell_time,
   input  logic [19:0] now,
   input  logic        xoff,
@@ -171,32 +172,34 @@
   );
 
   sram_256x32 u_state_ram (
-    .clk   (lane_clk),
-    .rst_n (rst_n),
-    .csb0  (state_csb0),
-    .web0  (state_web0),
-    .addr0 (state_addr0),
-    .din0  (state_din0),
-    .dout0 (state_dout0),
-    .csb1  (state_csb1),
-    .addr1 (state_addr1),
-    .dout1 (state_dout1)
+    .clk       (lane_clk),
+    .rst_n     (rst_n),
+    .test_mode (test_mode),
+    .csb0      (state_csb0),
+    .web0      (state_web0),
+    .addr0     (state_addr0),
+    .din0      (state_din0),
+    .dout0     (state_dout0),
+    .csb1      (state_csb1),
+    .addr1     (state_addr1),
+    .dout1     (state_dout1)
   );
 
   // Parameter port 0 only ever writes
   sram_256x32 #(
     .PORT0_READS (1'b0)
   ) u_param_ram (
-    .clk   (lane_clk),
-    .rst_n (rst_n),
-    .csb0  (param_csb0),
-    .web0  (1'b0),
-    .addr0 (param_addr0),
-    .din0  (param_din0),
-    .dout0 (),
-    .csb1  (param_csb1),
-    .addr1 (param_addr1),
-    .dout1 (param_dout1)
+    .clk       (lane_clk),
+    .rst_n     (rst_n),
+    .test_mode (test_mode),
+    .csb0      (param_csb0),
+    .web0      (1'b0),
+    .addr0     (param_addr0),
+    .din0      (param_din0),
+    .dout0     (),
+    .csb1      (param_csb1),
+    .addr1     (param_addr1),
+    .dout1     (param_dout1)
   );
 
 endmodule
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   input  logic        csb0,
   input  logic        web0,
@@ -36,6 +37,26 @@
     .dout1  (macro_dout1)
   );
 
+  // Test points on every macro input that logic drives. The parameter
+  // SRAM's web0 is tied low, so it has one tap fewer.
+  localparam int TAPS = PORT0_READS ? 51 : 50;
+
+  logic [TAPS-1:0] taps;
+
+  if (PORT0_READS) begin : g_taps_read_write
+    assign taps = {addr1, csb1, din0, addr0, web0, csb0};
+  end else begin : g_taps_write_only
+    assign taps = {addr1, csb1, din0, addr0, csb0};
+  end
+
+  sram_test_points #(
+    .WIDTH (TAPS)
+  ) u_test_points (
+    .clk       (clk),
+    .test_mode (test_mode),
+    .taps      (taps)
+  );
+
   // Remember which port read
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) read1 <= 1'b0;
--- /dev/null
+++ b/rtl/sram_test_points.sv
@@ -0,0 +1,31 @@
+// SRAM test points
+
+module sram_test_points #(
+  parameter int WIDTH = 51
+) (
+  input logic             clk,
+  input logic             test_mode,
+  input logic [WIDTH-1:0] taps
+);
+
+  localparam int GROUPS = (WIDTH + 7) / 8;
+
+  // Gate each tap on its own. The keep holds the gates ahead of the XOR
+  // trees, so that nothing behind them toggles in functional operation.
+  (* keep *) logic [WIDTH-1:0] gated;
+
+  assign gated = taps & {WIDTH{test_mode}};
+
+  // Compact each group of eight taps into one register
+  logic [8*GROUPS-1:0] padded;
+
+  assign padded = (8 * GROUPS)'(gated);
+
+  // Nothing reads these until the layout stitches them into the chains
+  (* keep *) logic [GROUPS-1:0] observe;
+
+  always_ff @(posedge clk) begin
+    for (int g = 0; g < GROUPS; g++) observe[g] <= ^padded[8 * g +: 8];
+  end
+
+endmodule
