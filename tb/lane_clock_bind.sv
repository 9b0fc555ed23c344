// Lane clock checks

module lane_clock_check (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic test_enable,
  input logic grant_check
);

  // The gate passes the rising edge that ends a cycle in which either of its
  // enables is high
  logic edge_passes;
  assign edge_passes = enable || test_enable;

  // Both XOFF registers must load at the edges that end phases 0 and 1
  sampled_twice: assert property (@(posedge clk) disable iff (!rst_n)
                                  grant_check |-> $past(edge_passes, 1) && $past(edge_passes, 2))
    else $error("%m: lane clock stopped at an edge ahead of a grant decision, XOFF sample stale");

endmodule

// RTL runs only, since a netlist has no gate enable by this name
bind scheduler_lane lane_clock_check u_lane_clock_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .enable      (u_clock_gate.enable),
  .test_enable (u_clock_gate.test_enable),
  .grant_check (grant_check)
);
