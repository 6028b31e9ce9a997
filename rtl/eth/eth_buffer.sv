// Packet buffer between two clocks: 64-bit words stored as 72-bit SECDED
// codewords in one block RAM pair, written from one domain and read from the
// other. A word is encoded on the way in and corrected on the way out, four
// cycles after the read. The ports never meet on one word, because a slot
// belongs either to the writer or to the reader, so the RAM's
// read-during-write behaviour does not matter. A reader in ctrl clears
// READ_PIPELINE and does the whole decode in one cycle.
module eth_buffer #(
  parameter int  DEPTH         = 512,
  parameter bit  READ_PIPELINE = 1'b1,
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

  // write side
  localparam int CHECK_WIDTH = CODE_WIDTH - 65;

  // Data bits covered by an even number of check bits, whose XOR is the
  // overall parity of the codeword
  function automatic logic [63:0] parity_mask();
    logic [63:0] mask;
    for (int i = 0; i < 64; i++)
      mask[i] = $countones(CHECK_WIDTH'(secded_pkg::data_position(i))) % 2 == 0;
    return mask;
  endfunction

  localparam logic [63:0] PARITY_MASK = parity_mask();

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CODE_WIDTH-1:0] encoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CODE_WIDTH-1:0] codeword;

  secded_encode #(.DATA_WIDTH(64)) encoder (.data(write_data), .codeword(encoded));

  // The encoder takes the parity over its own check bits, six or seven LUT
  // levels in all. The same bit from the data alone is three levels, so a
  // registered writer at 125 MHz can write the RAM straight from the encoder.
  assign codeword = {^(write_data & PARITY_MASK), encoded[CODE_WIDTH-2:0]};

  always_ff @(posedge clk_write)
    if (write_enable) memory[write_address] <= codeword;

  // read side
  logic [3:0]            valid;
  logic [CODE_WIDTH-1:0] ram_word;

  initial valid = '0;

  always_ff @(posedge clk_read)
    valid <= {valid[2:0], read_enable};

  assign read_busy  = |valid;
  assign read_valid = valid[3];

  if (READ_PIPELINE) begin : g_read_pipeline
    // The decode is split over two stages: the syndrome and parity are
    // registered, and the flip and flags are worked out from them.
    logic [CODE_WIDTH-1:0]  stage_word;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CODE_WIDTH-1:0]  recomputed;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0]            syndrome_data;
    logic [CHECK_WIDTH-1:0] syndrome;
    logic                   odd;
    logic [63:0]            flip;

    always_ff @(posedge clk_read)
      if (read_enable) ram_word <= memory[read_address];

    secded_encode #(.DATA_WIDTH(64)) recheck (.data(stage_word[63:0]), .codeword(recomputed));

    for (genvar i = 0; i < 64; i++) begin : g_flip
      assign flip[i] = odd && syndrome == CHECK_WIDTH'(secded_pkg::data_position(i));
    end

    always_ff @(posedge clk_read) begin
      stage_word         <= ram_word;
      syndrome_data      <= stage_word[63:0];
      syndrome           <= stage_word[64 +: CHECK_WIDTH] ^ recomputed[64 +: CHECK_WIDTH];
      odd                <= ^stage_word;
      read_data          <= syndrome_data ^ flip;
      read_corrected     <= valid[2] && odd && syndrome <= CHECK_WIDTH'(CODE_WIDTH - 1);
      read_uncorrectable <= valid[2] && (odd ? syndrome > CHECK_WIDTH'(CODE_WIDTH - 1) : syndrome != '0);
    end
  end else begin : g_read_late
    // At 25 MHz the decode fits one cycle. The address waits two cycles
    // instead of the data, which keeps the latency of the pipelined side with
    // far fewer flip-flops.
    logic [1:0]                    read_waiting;
    logic [1:0][ADDRESS_WIDTH-1:0] address_waiting;
    logic [63:0]                   decoded;
    logic                          corrected;
    logic                          uncorrectable;

    initial read_waiting = '0;

    always_ff @(posedge clk_read) begin
      read_waiting    <= {read_waiting[0], read_enable};
      address_waiting <= {address_waiting[0], read_address};
    end

    always_ff @(posedge clk_read)
      if (read_waiting[1]) ram_word <= memory[address_waiting[1]];

    /* verilator lint_off PINCONNECTEMPTY */
    secded_decode #(.DATA_WIDTH(64)) decoder (
      .codeword(ram_word), .data(decoded), .corrected, .uncorrectable, .corrected_codeword()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge clk_read) begin
      read_data          <= decoded;
      read_corrected     <= valid[2] && corrected;
      read_uncorrectable <= valid[2] && uncorrectable;
    end
  end

endmodule
