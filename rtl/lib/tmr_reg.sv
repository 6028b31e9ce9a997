// Triplicated register. Each copy reloads the majority of all three on every
// cycle unless written, so an upset copy is repaired on the next edge and
// mismatch is high for exactly that one cycle. The copies sit in kept
// hierarchy (copy_a, copy_b, copy_c) so synthesis can't merge them.
module tmr_reg #(
  parameter int               WIDTH      = 1,
  parameter logic [WIDTH-1:0] INIT       = '0,
  parameter bit               RESETTABLE = 1'b1
) (
  input  logic             clk,
  input  logic [2:0]       reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value,
  output logic             mismatch
);

  logic [WIDTH-1:0] state_a, state_b, state_c;

  /* verilator lint_off PINCONNECTEMPTY */
  (* keep *) tmr_reg_copy #(.WIDTH(WIDTH), .INIT(INIT), .RESETTABLE(RESETTABLE)) copy_a (
    .clk, .reset(reset[0]), .write_enable, .write_data,
    .state_a, .state_b, .state_c,
    .state(state_a), .vote(value)
  );

  (* keep *) tmr_reg_copy #(.WIDTH(WIDTH), .INIT(INIT), .RESETTABLE(RESETTABLE)) copy_b (
    .clk, .reset(reset[1]), .write_enable, .write_data,
    .state_a, .state_b, .state_c,
    .state(state_b), .vote()
  );

  (* keep *) tmr_reg_copy #(.WIDTH(WIDTH), .INIT(INIT), .RESETTABLE(RESETTABLE)) copy_c (
    .clk, .reset(reset[2]), .write_enable, .write_data,
    .state_a, .state_b, .state_c,
    .state(state_c), .vote()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign mismatch = |((state_a ^ state_b) | (state_a ^ state_c));

`ifdef UPSET_INJECTION
  // upset access for simulation, words are the copies
  import "DPI-C" context function void upset_register(input string path, input int kind,
                                                      input int words, input int width);
  export "DPI-C" function upset_flip;
  export "DPI-C" function upset_peek;
  export "DPI-C" function upset_writing;

  int               upset_request = 0;
  logic [WIDTH-1:0] upset_mask [3] = '{default: '0};

  function automatic void upset_flip(input int word, input int position);
    upset_mask[word] = upset_mask[word] ^ (WIDTH'(1) << position);
    upset_request    = upset_request + 1;
  endfunction

  // The flip is made in an initial block, because Verilator refuses a blocking
  // write from anywhere else to a flip-flop that another process assigns.
  initial forever begin
    @(upset_request);
    copy_a.state = copy_a.state ^ upset_mask[0];
    copy_b.state = copy_b.state ^ upset_mask[1];
    copy_c.state = copy_c.state ^ upset_mask[2];
    upset_mask   = '{default: '0};
  end

  function automatic bit upset_peek(input int word, input int position);
    case (word)
      0:       return copy_a.state[position];
      1:       return copy_b.state[position];
      default: return copy_c.state[position];
    endcase
  endfunction

  function automatic bit upset_writing();
    return write_enable;
  endfunction

  initial upset_register($sformatf("%m"), 0, 3, WIDTH);
`endif

endmodule
