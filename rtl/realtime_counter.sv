// Real-time counter

module realtime_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_clk,
  input  logic        ref_rst_n,

  input  logic        rtc_inc_write,
  input  logic [19:0] rtc_inc_wdata,
  output logic [19:0] rtc_inc,
  output logic [19:0] now
);

  // 4.0187757 in 4.16 fixed point
  localparam logic [19:0] RTC_INC_RESET = 20'd263374;

  logic        ref_toggle;
  logic        toggle_sync;
  logic        toggle_seen;
  logic [35:0] accumulator;

  // toggle on every reference edge
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) ref_toggle <= 1'b0;
    else            ref_toggle <= ~ref_toggle;
  end

  synchronizer u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ref_toggle),
    .q     (toggle_sync)
  );

  // add the increment on every change of the toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      accumulator <= 36'd0;
    end else begin
      toggle_seen <= toggle_sync;
      if (toggle_sync != toggle_seen)
        accumulator <= accumulator + {16'd0, rtc_inc};
    end
  end

  assign now = accumulator[35:16];

  // increment register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)             rtc_inc <= RTC_INC_RESET;
    else if (rtc_inc_write) rtc_inc <= rtc_inc_wdata;
  end

endmodule
