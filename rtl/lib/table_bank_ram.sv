// One read-only SECDED table of a table_bank. Port A serves the datapath
// with the same three-cycle corrected read as ram_secded. Port B belongs to
// the bank's shared scrub agent: a read shows the word in b_word two cycles
// later and its parity one cycle after that, and a write-back goes in unless
// port A addresses the same word in that cycle.
module table_bank_ram #(
  parameter int    DATA_WIDTH = 29,
  parameter int    DEPTH      = 512,
  parameter string INIT_FILE  = "",
  localparam int   CODE_WIDTH    = secded_pkg::code_width(DATA_WIDTH),
  localparam int   ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,

  input  logic                     a_enable,
  input  logic [ADDRESS_WIDTH-1:0] a_address,
  output logic                     a_read_valid,
  output logic [DATA_WIDTH-1:0]    a_read_data,
  output logic                     a_corrected,
  output logic                     a_uncorrectable,

  input  logic                     b_read,
  input  logic                     b_write,
  input  logic [ADDRESS_WIDTH-1:0] b_address,
  input  logic [CODE_WIDTH-1:0]    b_write_data,
  output logic                     b_written,
  output logic [CODE_WIDTH-1:0]    b_word,
  output logic                     b_odd
);

  // The write-back never meets a port A access to the same word, so the RAM
  // is free to return anything on a cross-port read-during-write.
  (* no_rw_check *) logic [CODE_WIDTH-1:0] memory [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++) memory[i] = '0;
    if (INIT_FILE != "") $readmemh(INIT_FILE, memory);
  end

  // port A
  logic [CODE_WIDTH-1:0] a_ram;
  logic [CODE_WIDTH-1:0] a_stage;
  logic [DATA_WIDTH-1:0] a_data;
  logic                  a_single;
  logic                  a_double;
  logic [2:0]            a_valid;

  always_ff @(posedge clk)
    if (a_enable) a_ram <= memory[a_address];

  /* verilator lint_off PINCONNECTEMPTY */
  secded_decode #(.DATA_WIDTH(DATA_WIDTH)) a_decode (
    .codeword(a_stage), .data(a_data), .corrected(a_single), .uncorrectable(a_double),
    .corrected_codeword()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  initial a_valid = '0;

  always_ff @(posedge clk) begin
    a_valid         <= {a_valid[1:0], a_enable};
    a_stage         <= a_ram;
    a_read_data     <= a_data;
    a_corrected     <= a_valid[1] && a_single;
    a_uncorrectable <= a_valid[1] && a_double;
  end

  assign a_read_valid = a_valid[2];

  // port B
  logic                  b_enable;
  logic [CODE_WIDTH-1:0] b_ram;
  logic                  b_loaded;

  assign b_written = b_write && !(a_enable && a_address == b_address);
  assign b_enable  = b_read || b_written;

  always_ff @(posedge clk)
    if (b_enable) begin
      if (b_written) memory[b_address] <= b_write_data;
      b_ram <= memory[b_address];
    end

  // The stage holds zero unless the RAM delivered a read, so the bank can
  // combine the stages of all its tables with an XOR.
  initial begin
    b_loaded = 1'b0;
    b_word   = '0;
    b_odd    = 1'b0;
  end

  always_ff @(posedge clk) begin
    b_loaded <= b_read;
    b_word   <= b_loaded ? b_ram : '0;
    b_odd    <= ^b_word;
  end

`ifdef UPSET_INJECTION
  // upset access for simulation, with a report of every write-back
  import "DPI-C" context function void upset_register(input string path, input int kind,
                                                      input int words, input int width);
  import "DPI-C" context function void upset_written(input int word, input int source,
                                                     input bit [127:0] data);
  export "DPI-C" function upset_flip;
  export "DPI-C" function upset_peek;

  function automatic void upset_flip(input int word, input int position);
    memory[word] = memory[word] ^ (CODE_WIDTH'(1) << position);
  endfunction

  function automatic bit upset_peek(input int word, input int position);
    return memory[word][position];
  endfunction

  always @(posedge clk)
    if (b_written) upset_written(int'(b_address), 1, 128'(b_write_data));

  initial upset_register($sformatf("%m"), 4, DEPTH, CODE_WIDTH);
`endif

endmodule
