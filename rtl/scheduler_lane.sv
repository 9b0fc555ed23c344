// Scheduler lane

module scheduler_lane #(
  parameter int FLOWS_PER_LANE = 176
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cell_time,
  input  logic [19:0] now,
  input  logic        xoff,
  output logic        grant_valid,
  output logic [7:0]  grant_flow,

  input  logic        arrival_valid,
  input  logic [7:0]  arrival_flow,
  output logic        arrival_take,
  output logic        arrival_done,
  output logic        arrival_drop,

  input  logic        config_valid,
  input  logic [1:0]  config_op,
  input  logic [7:0]  config_flow,
  input  logic [31:0] config_wdata,
  output logic        config_take,
  output logic        config_done,
  output logic        config_error,
  output logic [31:0] config_rdata,

  output logic        grant_pulse,
  output logic        init_done
);

  logic             lane_clk;
  logic             gate_enable;
  logic             refresh_request;
  logic             refresh_take;
  logic             update_busy;
  logic             tree_busy;

  logic             root_valid;
  logic [19:0]      root_ts;
  logic [7:0]       root_flow;
  logic             leaf_update;
  logic [7:0]       leaf_flow;
  logic [3:0]       leaf_valid;
  logic [3:0][19:0] leaf_ts;

  logic             grant_check;
  logic             grant_eligible;
  logic [19:0]      grant_ts;
  logic [9:0]       grant_tol;
  logic [7:0]       grant_candidate;
  logic             grant;

  logic             state_csb0;
  logic             state_web0;
  logic [7:0]       state_addr0;
  logic [31:0]      state_din0;
  logic [31:0]      state_dout0;
  logic             state_csb1;
  logic [7:0]       state_addr1;
  logic [31:0]      state_dout1;
  logic             param_csb0;
  logic [7:0]       param_addr0;
  logic [31:0]      param_din0;
  logic             param_csb1;
  logic [7:0]       param_addr1;
  logic [31:0]      param_dout1;

  // Refresh request on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) refresh_request <= 1'b0;
    else if (cell_time == 8'hff) refresh_request <= 1'b1;
    else if (refresh_take) refresh_request <= 1'b0;
  end

  // Open the gate for work waiting or in flight. The reset clears init_done,
  // so the gate also stays open through the reset and the SRAM clearing.
  assign gate_enable = arrival_valid || config_valid || refresh_request || root_valid
                    || update_busy || tree_busy || !init_done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  flow_update #(
    .FLOWS_PER_LANE (FLOWS_PER_LANE)
  ) u_flow_update (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .phase           (cell_time[3:0]),
    .now             (now),
    .arrival_valid   (arrival_valid),
    .arrival_flow    (arrival_flow),
    .arrival_take    (arrival_take),
    .arrival_done    (arrival_done),
    .arrival_drop    (arrival_drop),
    .config_valid    (config_valid),
    .config_op       (config_op),
    .config_flow     (config_flow),
    .config_wdata    (config_wdata),
    .config_take     (config_take),
    .config_done     (config_done),
    .config_error    (config_error),
    .config_rdata    (config_rdata),
    .refresh_request (refresh_request),
    .refresh_take    (refresh_take),
    .init_done       (init_done),
    .busy            (update_busy),
    .root_valid      (root_valid),
    .root_flow       (root_flow),
    .leaf_update     (leaf_update),
    .leaf_flow       (leaf_flow),
    .leaf_valid      (leaf_valid),
    .leaf_ts         (leaf_ts),
    .grant_check     (grant_check),
    .grant_eligible  (grant_eligible),
    .grant_ts        (grant_ts),
    .grant_tol       (grant_tol),
    .grant_candidate (grant_candidate),
    .grant           (grant),
    .state_csb0      (state_csb0),
    .state_web0      (state_web0),
    .state_addr0     (state_addr0),
    .state_din0      (state_din0),
    .state_dout0     (state_dout0),
    .state_csb1      (state_csb1),
    .state_addr1     (state_addr1),
    .state_dout1     (state_dout1),
    .param_csb0      (param_csb0),
    .param_addr0     (param_addr0),
    .param_din0      (param_din0),
    .param_csb1      (param_csb1),
    .param_addr1     (param_addr1),
    .param_dout1     (param_dout1)
  );

  tournament_tree #(
    .FLOWS_PER_LANE (FLOWS_PER_LANE)
  ) u_tree (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .update     (leaf_update),
    .flow       (leaf_flow),
    .leaf_valid (leaf_valid),
    .leaf_ts    (leaf_ts),
    .root_valid (root_valid),
    .root_ts    (root_ts),
    .root_flow  (root_flow),
    .busy       (tree_busy)
  );

  grant_stage u_grant_stage (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .xoff        (xoff),
    .now         (now),
    .check       (grant_check),
    .eligible    (grant_eligible),
    .ts          (grant_ts),
    .tol         (grant_tol),
    .flow        (grant_candidate),
    .grant       (grant),
    .grant_valid (grant_valid),
    .grant_flow  (grant_flow),
    .grant_pulse (grant_pulse)
  );

  sram_256x32 u_state_ram (
    .clk   (lane_clk),
    .rst_n (rst_n),
    .csb0  (state_csb0),
    .web0  (state_web0),
    .addr0 (state_addr0),
    .din0  (state_din0),
    .dout0 (state_dout0),
    .csb1  (state_csb1),
    .addr1 (state_addr1),
    .dout1 (state_dout1)
  );

  // Parameter port 0 only ever writes
  sram_256x32 #(
    .PORT0_READS (1'b0)
  ) u_param_ram (
    .clk   (lane_clk),
    .rst_n (rst_n),
    .csb0  (param_csb0),
    .web0  (1'b0),
    .addr0 (param_addr0),
    .din0  (param_din0),
    .dout0 (),
    .csb1  (param_csb1),
    .addr1 (param_addr1),
    .dout1 (param_dout1)
  );

endmodule
