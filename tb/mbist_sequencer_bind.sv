// MBIST sequencer checks

module mbist_sequencer_check (
  input logic       clk,
  input logic       rst_n,
  input logic       select,
  input logic [7:0] word_count,
  input logic [2:0] element,
  input logic       write_phase,
  input logic [2:0] background,
  input logic [1:0] read_stage,
  input logic       done
);

  // The sequencer advances only while its select is high (specification,
  // Memory built-in self-test): with the select low at an edge of the lane
  // clock, the march state and the read pipeline keep their values there
  held: assert property (@(posedge clk) disable iff (!rst_n)
                         !select |=> $stable({word_count, element, write_phase, background, read_stage, done}))
    else $error("%m: MBIST sequencer moved with its select low");

endmodule

// RTL runs only, since a netlist has no sequencer registers by these names
bind mbist_sequencer mbist_sequencer_check u_sequencer_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .select      (select),
  .word_count  (word_count),
  .element     (element),
  .write_phase (write_phase),
  .background  (background),
  .read_stage  (read_stage),
  .done        (done)
);
