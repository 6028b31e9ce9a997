// Packet buffer between two clocks: 64-bit words stored as 72-bit SECDED
// codewords in one block RAM pair, written from one domain and read from the
// other. A word is encoded on the way in and corrected on the way out, four
// cycles after the read. The ports never meet on one word, because a slot
// belongs either to the writer or to the reader, so the RAM's
// read-during-write behaviour does not matter.
module eth_buffer #(
  parameter int  DEPTH         = 512,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH),
  localparam int CODE_WIDTH    = secded_pkg::code_width(64)
) (
  input  logic                     clk_write,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [63:0]              write_data,

  input  logic                     clk_read,
  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic                     read_busy,
  output logic                     read_valid,
  output logic [63:0]              read_data,
  output logic                     read_corrected,
  output logic                     read_uncorrectable
);

  (* no_rw_check *) logic [CODE_WIDTH-1:0] memory [DEPTH];

  initial for (int i = 0; i < DEPTH; i++) memory[i] = '0;

  // write side, encoded between two registers
  logic                     taken;
  logic [ADDRESS_WIDTH-1:0] taken_address;
  logic [63:0]              taken_data;
  logic [CODE_WIDTH-1:0]    codeword;
  logic [CODE_WIDTH-1:0]    stored_word;
  logic [ADDRESS_WIDTH-1:0] stored_address;
  logic                     store;

  secded_encode #(.DATA_WIDTH(64)) encoder (.data(taken_data), .codeword);

  initial begin
    taken = 1'b0;
    store = 1'b0;
  end

  always_ff @(posedge clk_write) begin
    taken          <= write_enable;
    taken_address  <= write_address;
    taken_data     <= write_data;
    store          <= taken;
    stored_address <= taken_address;
    stored_word    <= codeword;
  end

  always_ff @(posedge clk_write)
    if (store) memory[stored_address] <= stored_word;

  // Read side. The decode is split over two stages: the syndrome and parity
  // are registered, and the flip and flags are worked out from them.
  localparam int CHECK_WIDTH = CODE_WIDTH - 65;

  logic [CODE_WIDTH-1:0]  ram_word;
  logic [CODE_WIDTH-1:0]  stage_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CODE_WIDTH-1:0]  recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]            syndrome_data;
  logic [CHECK_WIDTH-1:0] syndrome;
  logic                   odd;
  logic [63:0]            flip;
  logic [3:0]             valid;

  always_ff @(posedge clk_read)
    if (read_enable) ram_word <= memory[read_address];

  secded_encode #(.DATA_WIDTH(64)) recheck (.data(stage_word[63:0]), .codeword(recomputed));

  for (genvar i = 0; i < 64; i++) begin : g_flip
    assign flip[i] = odd && syndrome == CHECK_WIDTH'(secded_pkg::data_position(i));
  end

  initial valid = '0;

  always_ff @(posedge clk_read) begin
    valid              <= {valid[2:0], read_enable};
    stage_word         <= ram_word;
    syndrome_data      <= stage_word[63:0];
    syndrome           <= stage_word[64 +: CHECK_WIDTH] ^ recomputed[64 +: CHECK_WIDTH];
    odd                <= ^stage_word;
    read_data          <= syndrome_data ^ flip;
    read_corrected     <= valid[2] && odd && syndrome <= CHECK_WIDTH'(CODE_WIDTH - 1);
    read_uncorrectable <= valid[2] && (odd ? syndrome > CHECK_WIDTH'(CODE_WIDTH - 1) : syndrome != '0);
  end

  assign read_busy  = |valid;
  assign read_valid = valid[3];

endmodule
