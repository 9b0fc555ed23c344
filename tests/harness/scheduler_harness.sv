// Block with free-running clocks

`timescale 1ns / 1ps

module scheduler_harness #(
  parameter real PERIOD_NS = 12.8,
  parameter real REF_PERIOD_NS = 51.44
) (
  output logic        clk,
  output logic        ref_clk,
  input  logic        rst_n,
  input  logic        ref_rst_n,
  input  logic        evt_valid,
  input  logic [31:0] evt_data,
  output wire         evt_ready,
  output wire         sts_valid,
  output wire  [31:0] sts_data,
  input  logic        sts_ready,
  output wire  [3:0]  grant_valid,
  output wire  [31:0] grant_flow,
  input  logic [3:0]  xoff,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output wire  [7:0]  scan_out
);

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Start the reference off the core clock's edges
  initial begin
    clk = 0;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    ref_clk = 0;
    #(PERIOD_NS * 0.37);
    forever #(REF_PERIOD_NS / 2.0) ref_clk = !ref_clk;
  end

endmodule
