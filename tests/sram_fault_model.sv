// SRAM macro with one injected fault

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 8;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter VERBOSE = 0;
  parameter T_HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  typedef enum int {
    NO_FAULT,
    STUCK,
    TRANSITION,
    INVERSION,
    IDEMPOTENT,
    STATE,
    NO_ACCESS_FIXED,
    NO_ACCESS_OLD,
    TWO_CELLS_AND,
    TWO_CELLS_OR,
    WRONG_WORD,
    OUTPUT_STUCK
  } fault_kind_t;

  // Fault fields
  // word and bit_index name the victim cell, or the faulty address and the
  // output bit. other_word and other_bit name the aggressor cell, the second
  // word of two cells or the word that a wrong address selects. trigger is
  // the aggressor's value after its transition, or its state, and for a
  // transition fault the value that the cell cannot take. forced is the
  // victim's value and pattern the fixed word of a decoder fault.
  fault_kind_t           kind = NO_FAULT;
  int                    word;
  int                    bit_index;
  int                    other_word;
  int                    other_bit;
  logic                  trigger;
  logic                  forced;
  logic [DATA_WIDTH-1:0] pattern;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg [DATA_WIDTH-1:0] dout0;

  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg [DATA_WIDTH-1:0] dout1_cells;

  function automatic fault_kind_t kind_of(string name);
    case (name)
      "none":            return NO_FAULT;
      "stuck":           return STUCK;
      "transition":      return TRANSITION;
      "inversion":       return INVERSION;
      "idempotent":      return IDEMPOTENT;
      "state":           return STATE;
      "no_access_fixed": return NO_ACCESS_FIXED;
      "no_access_old":   return NO_ACCESS_OLD;
      "two_cells_and":   return TWO_CELLS_AND;
      "two_cells_or":    return TWO_CELLS_OR;
      "wrong_word":      return WRONG_WORD;
      "output_stuck":    return OUTPUT_STUCK;
      default: begin
        $error("%m: unknown fault kind %s", name);
        return NO_FAULT;
      end
    endcase
  endfunction

  // Set one fault in place of any earlier one. Testbenches call this and
  // clear_fault() through a hierarchical reference to the macro instance.
  task automatic inject(string name, int victim_word, int victim_bit, int aggressor_word, int aggressor_bit,
                        logic trigger_value, logic forced_value, logic [DATA_WIDTH-1:0] fixed_word);
    kind = kind_of(name);
    word = victim_word;
    bit_index = victim_bit;
    other_word = aggressor_word;
    other_bit = aggressor_bit;
    trigger = trigger_value;
    forced = forced_value;
    pattern = fixed_word;

    // Settle the cells at once. A word cut off from its writes keeps what it
    // holds, but it cannot stay unknown, since a real cell powers up to 0 or
    // 1, so an unknown word takes the fault's fixed word.
    case (kind)
      STUCK: mem[word][bit_index] = forced;
      STATE: apply_state();
      NO_ACCESS_OLD: if ($isunknown(mem[word])) mem[word] = pattern;
      default: ;
    endcase
    if (VERBOSE) $display("%m: fault %s word %0d bit %0d other %0d/%0d trigger %b forced %b pattern %h", name, word,
                          bit_index, other_word, other_bit, trigger, forced, pattern);
  endtask

  task automatic clear_fault();
    kind = NO_FAULT;
  endtask

  // State coupling holds whenever the aggressor holds its state
  task automatic apply_state();
    if (kind == STATE && mem[other_word][other_bit] === trigger) mem[word][bit_index] = forced;
  endtask

  // Store a word into one row of cells
  task automatic store(int row, logic [DATA_WIDTH-1:0] value);
    logic [DATA_WIDTH-1:0] old = mem[row];
    logic [DATA_WIDTH-1:0] new_value = value;

    if (kind == TRANSITION && row == word && old[bit_index] === !trigger && new_value[bit_index] === trigger)
      new_value[bit_index] = !trigger;
    mem[row] = new_value;
    if (kind == STUCK && row == word) mem[row][bit_index] = forced;

    // Aggressor transitions act after the write, so they also reach a victim
    // in the word just written
    if ((kind == INVERSION || kind == IDEMPOTENT) && row == other_word && old[other_bit] === !trigger
        && mem[row][other_bit] === trigger)
      mem[word][bit_index] = kind == INVERSION ? !mem[word][bit_index] : forced;
    if (row == word || row == other_word) apply_state();
  endtask

  // Write through the address decoder, each row taking the bytes that the
  // mask enables
  task automatic write_word(logic [ADDR_WIDTH-1:0] address, logic [DATA_WIDTH-1:0] value,
                            logic [NUM_WMASKS-1:0] mask);
    int rows [$];
    logic [DATA_WIDTH-1:0] merged;

    if ((kind == NO_ACCESS_FIXED || kind == NO_ACCESS_OLD) && address == word) return;
    if (kind == WRONG_WORD && address == word) rows.push_back(other_word);
    else rows.push_back(address);
    if ((kind == TWO_CELLS_AND || kind == TWO_CELLS_OR) && address == word) rows.push_back(other_word);
    foreach (rows[r]) begin
      merged = mem[rows[r]];
      for (int b = 0; b < NUM_WMASKS; b++)
        if (mask[b]) merged[8 * b +: 8] = value[8 * b +: 8];
      store(rows[r], merged);
    end
  endtask

  // Read through the address decoder
  function automatic logic [DATA_WIDTH-1:0] read_word(logic [ADDR_WIDTH-1:0] address);
    if (address == word)
      case (kind)
        NO_ACCESS_FIXED: return pattern;
        WRONG_WORD:      return mem[other_word];
        TWO_CELLS_AND:   return mem[word] & mem[other_word];
        TWO_CELLS_OR:    return mem[word] | mem[other_word];
        default: ;
      endcase
    return mem[address];
  endfunction

  // Port 0
  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #(T_HOLD) dout0 = {DATA_WIDTH{1'bx}};
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) write_word(addr0_reg, din0_reg, wmask0_reg);
  end

  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) dout0 <= #(DELAY) read_word(addr0_reg);
  end

  // Port 1
  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    if (!csb0 && !web0 && !csb1 && (addr0 == addr1))
      $display("%0t: %m: port 1 reads word %0d while port 0 writes it", $time, addr1);
    #(T_HOLD) dout1_cells = {DATA_WIDTH{1'bx}};
  end

  always @(negedge clk1) begin
    if (!csb1_reg) dout1_cells <= #(DELAY) read_word(addr1_reg);
  end

  assign dout1 = kind == OUTPUT_STUCK
               ? (dout1_cells & ~(DATA_WIDTH'(1) << bit_index)) | (DATA_WIDTH'(forced) << bit_index) : dout1_cells;

endmodule
