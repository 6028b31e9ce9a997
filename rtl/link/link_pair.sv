// One input pair of a link: what differs from pair to pair. Only the pair the
// link selects takes the shared logic's writes, and the others sit at their
// parked centres.
module link_pair
  import link_pkg::*;
(
  input  logic             clk,
  input  logic [2:0]       reset,

  input  logic [3:0]       pair_data,

  input  logic             selected,
  input  logic             load,
  input  logic             hunt,
  input  logic             lock,
  input  logic [1:0]       lock_offset,
  input  logic             park,
  input  logic [6:0]       park_centre,
  input  logic             choose,
  input  logic [5:0]       chosen_margin,

  output logic [3:0]       nibble,
  output logic [4:0]       position,
  output logic [6:0]       centre,
  output logic [5:0]       margin,
  output logic [PAIR_UPSETS-1:0] upset
);

  function automatic logic [3:0] history_slice(logic [7:0] window, logic [1:0] bit_offset);
    return window[7 - bit_offset -: 4];
  endfunction

  // raw nibbles, newest first
  logic [1:0][3:0] history;
  logic [1:0]      offset;

  always_ff @(posedge clk) begin
    history <= {history[0], pair_data};
    nibble  <= history_slice({history[1], history[0]}, offset);
  end

  // position in the frame
  logic [4:0] position_next;

  always_comb begin
    position_next = position == 5'(FRAME_WORDS - 1) ? 5'd0 : position + 5'd1;
    if (selected && lock) position_next = 5'(WORD_FIRST + 1);
    if (selected && hunt) position_next = '0;
  end

  // triplicated registers
  tmr_reg #(.WIDTH(7)) centre_reg (
    .clk, .reset, .write_enable(load || (selected && park)), .write_data(load ? 7'd0 : park_centre),
    .value(centre), .mismatch(upset[0])
  );
  tmr_reg #(.WIDTH(6)) margin_reg (
    .clk, .reset, .write_enable(selected && choose), .write_data(chosen_margin), .value(margin),
    .mismatch(upset[1])
  );
  tmr_reg #(.WIDTH(2)) offset_reg (
    .clk, .reset, .write_enable(selected && lock), .write_data(lock_offset), .value(offset),
    .mismatch(upset[2])
  );
  tmr_reg #(.WIDTH(5)) position_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(position_next), .value(position), .mismatch(upset[3])
  );

endmodule
