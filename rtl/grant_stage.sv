// Grant stage

module grant_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xoff,
  input  logic [19:0] now,

  input  logic        check,
  input  logic        eligible,
  input  logic [19:0] ts,
  input  logic [9:0]  tol,
  input  logic [7:0]  flow,
  output logic        grant,

  output logic        grant_valid,
  output logic [7:0]  grant_flow,
  output logic        grant_pulse
);

  logic        xoff_q;
  logic [19:0] slack;

  // Register XOFF
  always_ff @(posedge clk) begin
    xoff_q <= xoff;
  end

  // Test the tolerance
  assign slack = now + {10'd0, tol} - ts;
  assign grant = check && eligible && !xoff_q && !slack[19];

  // Register the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_flow  <= 8'd0;
    end else begin
      grant_valid <= grant;
      if (grant) grant_flow <= flow;
    end
  end

  assign grant_pulse = grant_valid;

endmodule
