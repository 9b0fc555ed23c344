// SRAM fault model testbench

`timescale 1ns / 1ps

module sram_fault_model_tb;

  localparam real PERIOD_NS = 12.8;

  logic        clk;
  logic        csb0;
  logic        web0;
  logic [3:0]  wmask0;
  logic [7:0]  addr0;
  logic [31:0] din0;
  logic        csb1;
  logic [7:0]  addr1;
  wire  [31:0] model_dout0;
  wire  [31:0] model_dout1;
  wire  [31:0] kit_dout0;
  wire  [31:0] kit_dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_model (
    .clk0 (clk), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0), .dout0 (model_dout0),
    .clk1 (clk), .csb1 (csb1), .addr1 (addr1), .dout1 (model_dout1)
  );

  // The kit's own model under another name
  kit_sram_reference u_kit (
    .clk0 (clk), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0), .dout0 (kit_dout0),
    .clk1 (clk), .csb1 (csb1), .addr1 (addr1), .dout1 (kit_dout1)
  );

  initial begin
    clk = 0;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

  int checks;
  int faults;

  function automatic void fault(string message);
    faults++;
    if (faults <= 40) $display("%0.1f ns: FAULT %s", $realtime, message);
  endfunction

  // Outputs against the kit's model

  bit comparing;

  always @(posedge clk) begin
    if (comparing)
      for (int step = 0; step < 16; step++) begin
        #(PERIOD_NS / 16.0 - 0.01);
        checks++;
        if (model_dout0 !== kit_dout0 || model_dout1 !== kit_dout1)
          fault($sformatf("dout0 %h dout1 %h, the kit's model gives %h %h", model_dout0, model_dout1, kit_dout0,
                          kit_dout1));
        #0.01;
      end
  end

  // Random traffic on both ports, inputs changing just after the rising edge
  // as the wrapper's flops drive them. Port 1 never reads the word that port
  // 0 writes in the same cycle, whose order the kit leaves open.
  task automatic random_traffic(int count);
    comparing = 1;
    repeat (count) begin
      @(posedge clk);
      #0.3;
      csb0 = $urandom % 4 == 0;
      web0 = $urandom % 2;
      wmask0 = $urandom % 3 == 0 ? 4'($urandom) : 4'hf;
      addr0 = $urandom % 24;
      din0 = $urandom;
      csb1 = $urandom % 3 == 0;
      addr1 = $urandom % 24;
      if (!csb0 && !web0 && !csb1 && addr0 == addr1) csb1 = 1;
    end
    idle();
    repeat (2) @(posedge clk);
    comparing = 0;
  endtask

  task automatic idle();
    csb0 = 1;
    web0 = 1;
    wmask0 = 4'hf;
    csb1 = 1;
  endtask

  // Plain operations

  task automatic write(int address, logic [31:0] value);
    @(posedge clk);
    #0.3;
    csb0 = 0;
    web0 = 0;
    addr0 = 8'(address);
    din0 = value;
    @(posedge clk);
    #0.3;
    idle();
    @(negedge clk);
    #0.1;
  endtask

  // Read one word on both ports in the same cycle
  task automatic read(int address, output logic [31:0] port0, output logic [31:0] port1);
    @(posedge clk);
    #0.3;
    csb0 = 0;
    web0 = 1;
    addr0 = 8'(address);
    csb1 = 0;
    addr1 = 8'(address);
    @(posedge clk);
    #0.3;
    idle();
    @(negedge clk);
    #(3.5);
    port0 = model_dout0;
    port1 = model_dout1;
  endtask

  task automatic expect_word(string what, int address, logic [31:0] wanted, logic [31:0] wanted_port1 = 'x);
    logic [31:0] port0;
    logic [31:0] port1;
    if ($isunknown(wanted_port1)) wanted_port1 = wanted;
    read(address, port0, port1);
    checks++;
    if (port0 !== wanted || port1 !== wanted_port1)
      fault($sformatf("%s: word %0d reads %h on port 0 and %h on port 1, %h and %h expected", what, address, port0,
                      port1, wanted, wanted_port1));
  endtask

  task automatic inject(string name, int victim_word, int victim_bit, int aggressor_word, int aggressor_bit,
                        logic trigger, logic forced, logic [31:0] pattern = '0);
    u_model.inject(name, victim_word, victim_bit, aggressor_word, aggressor_bit, trigger, forced, pattern);
    $display("%0.1f ns: %s at word %0d bit %0d, other word %0d bit %0d, trigger %b forced %b", $realtime, name,
             victim_word, victim_bit, aggressor_word, aggressor_bit, trigger, forced);
  endtask

  // Fault cases

  task automatic stuck_cases();
    inject("stuck", 17, 5, 0, 0, 0, 1);
    write(17, 0);
    expect_word("stuck-at 1", 17, 32'h0000_0020);
    write(17, '1);
    expect_word("stuck-at 1", 17, '1);
    write(16, '1);
    write(18, 0);
    expect_word("stuck-at 1, word below", 16, '1);
    expect_word("stuck-at 1, word above", 18, 0);

    inject("stuck", 200, 31, 0, 0, 0, 0);
    write(200, '1);
    expect_word("stuck-at 0", 200, 32'h7fff_ffff);
    write(200, 32'h8000_0001);
    expect_word("stuck-at 0", 200, 32'h0000_0001);
  endtask

  task automatic transition_cases();
    inject("transition", 40, 7, 0, 0, 1, 0);
    write(40, 0);
    expect_word("rising transition", 40, 0);
    write(40, '1);
    expect_word("rising transition", 40, 32'hffff_ff7f);
    write(40, 0);
    expect_word("rising transition", 40, 0);

    inject("transition", 41, 0, 0, 0, 0, 0);
    write(41, 0);
    write(41, '1);
    expect_word("falling transition", 41, '1);
    write(41, 0);
    expect_word("falling transition", 41, 32'h0000_0001);
    write(41, 32'h0000_0001);
    write(41, 32'h0000_0100);
    expect_word("falling transition", 41, 32'h0000_0101);
  endtask

  task automatic inversion_cases();
    // aggressor bit 19 rising inverts bit 3 of the same word
    inject("inversion", 9, 3, 9, 19, 1, 0);
    write(9, 0);
    expect_word("inversion in one word", 9, 0);
    write(9, 32'h0008_0000);
    expect_word("inversion in one word", 9, 32'h0008_0008);
    write(9, 32'h0008_0000);
    expect_word("inversion in one word, no transition", 9, 32'h0008_0000);
    write(9, 32'h0000_0008);
    write(9, 32'h0008_0008);
    expect_word("inversion in one word", 9, 32'h0008_0000);

    // bit 2 of word 30 falling inverts bit 2 of word 100
    inject("inversion", 100, 2, 30, 2, 0, 0);
    write(100, 0);
    write(30, '1);
    expect_word("inversion between words, aggressor rising", 100, 0);
    write(30, 0);
    expect_word("inversion between words", 100, 32'h0000_0004);
    write(30, 0);
    expect_word("inversion between words, no transition", 100, 32'h0000_0004);
    expect_word("inversion between words, aggressor", 30, 0);
  endtask

  task automatic idempotent_cases();
    inject("idempotent", 5, 0, 5, 16, 1, 1);
    write(5, 0);
    write(5, 32'h0001_0000);
    expect_word("idempotent in one word", 5, 32'h0001_0001);
    write(5, 0);
    expect_word("idempotent in one word, aggressor falling", 5, 0);

    inject("idempotent", 6, 31, 6, 30, 1, 0);
    write(6, 0);
    write(6, '1);
    expect_word("idempotent in one word, forced 0", 6, 32'h7fff_ffff);

    inject("idempotent", 3, 10, 250, 20, 0, 0);
    write(3, '1);
    write(250, '1);
    expect_word("idempotent between words, aggressor rising", 3, '1);
    write(250, 0);
    expect_word("idempotent between words", 3, 32'hffff_fbff);
    write(3, '1);
    write(250, 0);
    expect_word("idempotent between words, no transition", 3, '1);
  endtask

  task automatic state_cases();
    inject("state", 70, 30, 70, 1, 0, 1);
    write(70, 0);
    expect_word("state in one word", 70, 32'h4000_0000);
    write(70, 32'h0000_0002);
    expect_word("state in one word, other state", 70, 32'h0000_0002);
    write(70, 32'hbfff_fffd);
    expect_word("state in one word", 70, 32'hffff_fffd);

    inject("state", 128, 8, 127, 8, 1, 0);
    write(127, 0);
    write(128, '1);
    expect_word("state between words, other state", 128, '1);
    write(127, '1);
    expect_word("state between words", 128, 32'hffff_feff);
    write(128, '1);
    expect_word("state between words, victim written", 128, 32'hffff_feff);
    write(127, 0);
    write(128, '1);
    expect_word("state between words, state left", 128, '1);
  endtask

  task automatic decoder_cases();
    logic [31:0] port0;
    logic [31:0] port1;

    write(59, 32'h5959_5959);
    write(61, 32'h6161_6161);
    inject("no_access_fixed", 60, 0, 0, 0, 0, 0, 32'hffff_ffff);
    write(60, 32'h0000_1234);
    expect_word("no access, fixed word", 60, 32'hffff_ffff);
    expect_word("no access, word below", 59, 32'h5959_5959);
    expect_word("no access, word above", 61, 32'h6161_6161);

    write(62, 32'h0f0f_0f0f);
    inject("no_access_old", 62, 0, 0, 0, 0, 0, 32'ha5a5_a5a5);
    write(62, 0);
    expect_word("no access, old word", 62, 32'h0f0f_0f0f);

    inject("two_cells_and", 10, 0, 20, 0, 0, 0);
    write(20, 32'hff00_ff00);
    write(10, 32'h0ff0_0ff0);
    expect_word("two cells, second word", 20, 32'h0ff0_0ff0);
    write(20, 32'hffff_0000);
    expect_word("two cells, second word alone", 20, 32'hffff_0000);
    expect_word("two cells, wired AND", 10, 32'h0ff0_0000);

    inject("two_cells_or", 11, 0, 21, 0, 0, 0);
    write(11, 32'h0000_00f0);
    write(21, 32'h0000_0f00);
    expect_word("two cells, wired OR", 11, 32'h0000_0ff0);
    expect_word("two cells, second word alone", 21, 32'h0000_0f00);

    write(33, 32'h0000_00cc);
    inject("wrong_word", 33, 0, 44, 0, 0, 0);
    write(44, 32'h0000_0044);
    write(33, 32'h0000_0033);
    expect_word("wrong word, the word it selects", 44, 32'h0000_0033);
    write(44, 32'h0000_0055);
    expect_word("wrong word", 33, 32'h0000_0055);
    u_model.clear_fault();
    expect_word("wrong word, its own word untouched", 33, 32'h0000_00cc);
  endtask

  task automatic output_cases();
    inject("output_stuck", 0, 12, 0, 0, 0, 1);
    write(90, 0);
    expect_word("port 1 output stuck at 1", 90, 0, 32'h0000_1000);
    inject("output_stuck", 0, 31, 0, 0, 0, 0);
    write(90, '1);
    expect_word("port 1 output stuck at 0", 90, '1, 32'h7fff_ffff);
  endtask

  // Write the same words into both models so that they agree again
  task automatic align();
    for (int address = 0; address < 256; address++) write(address, {address[7:0], 24'h5a5a5a} ^ $urandom);
  endtask

  initial begin
    checks = 0;
    faults = 0;
    comparing = 0;
    idle();
    addr0 = 0;
    addr1 = 0;
    din0 = 0;

    inject("no_access_old", 222, 0, 0, 0, 0, 0, 32'ha5a5_a5a5);
    write(222, 0);
    expect_word("no access, word unknown at power-up", 222, 32'ha5a5_a5a5);
    u_model.clear_fault();

    $display("%0.1f ns: without a fault, against the kit's model", $realtime);
    align();
    random_traffic(3000);

    stuck_cases();
    transition_cases();
    inversion_cases();
    idempotent_cases();
    state_cases();
    decoder_cases();
    output_cases();

    $display("%0.1f ns: fault cleared, against the kit's model", $realtime);
    u_model.clear_fault();
    align();
    random_traffic(3000);

    $display("%0d checks, %0d faults", checks, faults);
    if (faults != 0) $error("FAULT MODEL FAIL: %0d faults", faults);
    else $display("FAULT MODEL PASS");
    $finish;
  end

endmodule
