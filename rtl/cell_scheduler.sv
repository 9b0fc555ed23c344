// Cell scheduler top

module cell_scheduler #(
  parameter int FLOWS_PER_LANE = 176
) (
  input  logic        clk,
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        ref_rst_n,

  input  logic        evt_valid,
  input  logic [31:0] evt_data,
  output logic        evt_ready,

  output logic        sts_valid,
  output logic [31:0] sts_data,
  input  logic        sts_ready,

  output logic [3:0]  grant_valid,
  output logic [31:0] grant_flow,
  input  logic [3:0]  xoff,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // Resets

  logic core_rst_n;
  logic ref_rst_sync_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_ref_reset (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ref_rst_sync_n)
  );

  // Time base

  logic [7:0]  cell_time;
  logic [19:0] now;
  logic        rtc_inc_write;
  logic [19:0] rtc_inc_wdata;
  logic [19:0] rtc_inc;

  cell_timer u_cell_timer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cell_time (cell_time)
  );

  realtime_counter u_rtc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_sync_n),
    .rtc_inc_write (rtc_inc_write),
    .rtc_inc_wdata (rtc_inc_wdata),
    .rtc_inc       (rtc_inc),
    .now           (now)
  );

  // Decoder

  logic [3:0]       arrival_valid;
  logic [3:0][7:0]  arrival_flow;
  logic [3:0]       arrival_take;
  logic [3:0]       arrival_done;
  logic [3:0]       arrival_drop;
  logic [3:0]       config_valid;
  logic [1:0]       config_op;
  logic [7:0]       config_flow;
  logic [31:0]      config_wdata;
  logic [3:0]       config_take;
  logic [3:0]       config_done;
  logic [3:0]       config_error;
  logic [3:0][31:0] config_rdata;
  logic [3:0]       grant_pulse;
  logic [3:0]       init_done;

  config_decoder u_decoder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready),
    .sts_valid     (sts_valid),
    .sts_data      (sts_data),
    .sts_ready     (sts_ready),
    .arrival_valid (arrival_valid),
    .arrival_flow  (arrival_flow),
    .arrival_take  (arrival_take),
    .arrival_done  (arrival_done),
    .arrival_drop  (arrival_drop),
    .config_valid  (config_valid),
    .config_op     (config_op),
    .config_flow   (config_flow),
    .config_wdata  (config_wdata),
    .config_take   (config_take),
    .config_done   (config_done),
    .config_error  (config_error),
    .config_rdata  (config_rdata),
    .grant_pulse   (grant_pulse),
    .init_done     (init_done),
    .rtc_inc_write (rtc_inc_write),
    .rtc_inc_wdata (rtc_inc_wdata),
    .rtc_inc       (rtc_inc)
  );

  // Lanes

  // An instance array rather than a generate block keeps each lane at
  // u_lane[l], so its SRAMs are u_lane[l].u_state_ram and u_lane[l].u_param_ram.
  // Per-lane buses are sliced by lane, and the configuration bus, the time
  // base and the resets go to every lane.
  scheduler_lane #(
    .FLOWS_PER_LANE (FLOWS_PER_LANE)
  ) u_lane [3:0] (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cell_time     (cell_time),
    .now           (now),
    .xoff          (xoff),
    .grant_valid   (grant_valid),
    .grant_flow    (grant_flow),
    .arrival_valid (arrival_valid),
    .arrival_flow  (arrival_flow),
    .arrival_take  (arrival_take),
    .arrival_done  (arrival_done),
    .arrival_drop  (arrival_drop),
    .config_valid  (config_valid),
    .config_op     (config_op),
    .config_flow   (config_flow),
    .config_wdata  (config_wdata),
    .config_take   (config_take),
    .config_done   (config_done),
    .config_error  (config_error),
    .config_rdata  (config_rdata),
    .grant_pulse   (grant_pulse),
    .init_done     (init_done)
  );

endmodule
