// Three synchronizer chains of one signal, voted in the destination domain
module tmr_sync #(
  parameter int               STAGES = 2,
  parameter int               WIDTH  = 1,
  parameter logic [WIDTH-1:0] INIT   = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] chain_a, chain_b, chain_c;

  (* keep *) sync_bit #(.STAGES(STAGES), .WIDTH(WIDTH), .INIT(INIT)) sync_a (.clk, .data_in, .data_out(chain_a));
  (* keep *) sync_bit #(.STAGES(STAGES), .WIDTH(WIDTH), .INIT(INIT)) sync_b (.clk, .data_in, .data_out(chain_b));
  (* keep *) sync_bit #(.STAGES(STAGES), .WIDTH(WIDTH), .INIT(INIT)) sync_c (.clk, .data_in, .data_out(chain_c));

  assign data_out = (chain_a & chain_b) | (chain_a & chain_c) | (chain_b & chain_c);

`ifdef UPSET_INJECTION
  // upset access for simulation, word c * STAGES + s is stage s of chain c
  import "DPI-C" context function void upset_register(input string path, input int kind,
                                                      input int words, input int width);
  export "DPI-C" function upset_flip;
  export "DPI-C" function upset_peek;

  int                      upset_request = 0;
  logic [STAGES*WIDTH-1:0] upset_mask [3] = '{default: '0};

  function automatic void upset_flip(input int word, input int position);
    int shift;
    shift                     = (word % STAGES) * WIDTH + position;
    upset_mask[word / STAGES] = upset_mask[word / STAGES] ^ ((STAGES * WIDTH)'(1) << shift);
    upset_request             = upset_request + 1;
  endfunction

  // The flip is made in an initial block, because Verilator refuses a blocking
  // write from anywhere else to a flip-flop that another process assigns.
  initial forever begin
    @(upset_request);
    sync_a.stage = sync_a.stage ^ upset_mask[0];
    sync_b.stage = sync_b.stage ^ upset_mask[1];
    sync_c.stage = sync_c.stage ^ upset_mask[2];
    upset_mask   = '{default: '0};
  end

  function automatic bit upset_peek(input int word, input int position);
    case (word / STAGES)
      0:       return sync_a.stage[word % STAGES][position];
      1:       return sync_b.stage[word % STAGES][position];
      default: return sync_c.stage[word % STAGES][position];
    endcase
  endfunction

  initial upset_register($sformatf("%m"), 1, 3 * STAGES, WIDTH);
`endif

endmodule
