// One input pair of a link: what differs from pair to pair. Only the pair the
// link selects takes the shared logic's writes, and the others sit at their
// own centres.
module link_pair
  import link_pkg::*;
(
  input  logic             clk,
  input  logic [2:0]       reset,

  input  logic [3:0]       pair_data,

  input  logic             selected,
  input  logic             load,
  input  logic             lock,
  input  logic [1:0]       lock_offset,
  input  logic             centre_write,
  input  logic [6:0]       centre_data,
  input  logic             margin_write,
  input  logic [6:0]       margin_data,

  output logic [3:0]       nibble,
  output logic [6:0]       centre,
  output logic [6:0]       margin,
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

  // triplicated registers
  tmr_reg #(.WIDTH(7)) centre_reg (
    .clk, .reset, .write_enable(load || (selected && centre_write)), .write_data(centre_data),
    .value(centre), .mismatch(upset[0])
  );
  tmr_reg #(.WIDTH(7)) margin_reg (
    .clk, .reset, .write_enable(load || (selected && margin_write)), .write_data(margin_data), .value(margin),
    .mismatch(upset[1])
  );
  tmr_reg #(.WIDTH(2)) offset_reg (
    .clk, .reset, .write_enable(selected && lock), .write_data(lock_offset), .value(offset),
    .mismatch(upset[2])
  );

endmodule
