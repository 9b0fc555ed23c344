// 256x32 SRAM wrapper

module sram_256x32 #(
  parameter bit PORT0_READS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csb0,
  input  logic        web0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,

  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read0;
  logic        read1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // Remember which port read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read1 <= 1'b0;
    else read1 <= !csb1;
  end

  // The macro drives dout after the falling edge and has only a typical
  // timing view, so its outputs go straight into flops and nowhere else.
  always_ff @(posedge clk) begin
    if (read1) dout1 <= macro_dout1;
  end

  // Port 0 read register, left out where port 0 only writes
  if (PORT0_READS) begin : g_port0_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) read0 <= 1'b0;
      else read0 <= !csb0 && web0;
    end

    always_ff @(posedge clk) begin
      if (read0) dout0 <= macro_dout0;
    end
  end else begin : g_port0_write_only
    assign read0 = 1'b0;
    assign dout0 = 32'd0;
  end

  // Check port 1 never reads the word port 0 writes
  read_during_write: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(!csb0 && !web0 && !csb1 && addr0 == addr1)
  ) else $error("%m: port 1 reads word %0d while port 0 writes it", addr1);

endmodule
