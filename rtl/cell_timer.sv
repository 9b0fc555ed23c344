// Cell timer

module cell_timer (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] cell_time
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cell_time <= 8'd0;
    else        cell_time <= cell_time + 8'd1;
  end

endmodule
