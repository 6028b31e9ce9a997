// Three reset synchronizers and their majority, which resets the whole domain.
// An upset in one chain is outvoted and resets nothing.
module tmr_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic       clk,
  input  logic       reset_request,
  output logic [2:0] reset_copy,
  output logic       reset_voted
);

  logic [2:0] chain;

  (* keep *) tmr_reset_chain #(.STAGES(STAGES)) copy_a (.clk, .reset_request, .reset(chain[0]));
  (* keep *) tmr_reset_chain #(.STAGES(STAGES)) copy_b (.clk, .reset_request, .reset(chain[1]));
  (* keep *) tmr_reset_chain #(.STAGES(STAGES)) copy_c (.clk, .reset_request, .reset(chain[2]));

  assign reset_voted = (chain[0] & chain[1]) | (chain[0] & chain[2]) | (chain[1] & chain[2]);

  // The copies of the domain's registers all take the voted reset. nextpnr puts
  // the eight flip-flops of a logic tile on one set/reset net, so a reset net
  // per copy would keep the copies of a register out of a shared tile and, on a
  // full device, leave one of them far from its logic.
  assign reset_copy = {3{reset_voted}};

`ifdef UPSET_INJECTION
  // upset access for simulation, word c * STAGES + s is stage s of chain c
  import "DPI-C" context function void upset_register(input string path, input int kind,
                                                      input int words, input int width);
  export "DPI-C" function upset_flip;
  export "DPI-C" function upset_peek;

  int                upset_request = 0;
  logic [STAGES-1:0] upset_mask [3] = '{default: '0};

  function automatic void upset_flip(input int word, input int position);
    upset_mask[word / STAGES] = upset_mask[word / STAGES] ^ (STAGES'(1) << (word % STAGES));
    upset_request             = upset_request + 1;
  endfunction

  // The flip is made in an initial block, because Verilator refuses a blocking
  // write from anywhere else to a flip-flop that another process assigns.
  initial forever begin
    @(upset_request);
    copy_a.stage = copy_a.stage ^ upset_mask[0];
    copy_b.stage = copy_b.stage ^ upset_mask[1];
    copy_c.stage = copy_c.stage ^ upset_mask[2];
    upset_mask   = '{default: '0};
  end

  function automatic bit upset_peek(input int word, input int position);
    case (word / STAGES)
      0:       return copy_a.stage[word % STAGES];
      1:       return copy_b.stage[word % STAGES];
      default: return copy_c.stage[word % STAGES];
    endcase
  endfunction

  initial upset_register($sformatf("%m"), 2, 3 * STAGES, 1);
`endif

endmodule
