// 72-bit block RAM with a write-only port A and a read-write port B, each on its own clock
module readout_ram #(
  parameter int  DEPTH = 1024,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk_a,
  input  logic                     a_write,
  input  logic [ADDRESS_WIDTH-1:0] a_address,
  input  logic [71:0]              a_data,

  input  logic                     clk_b,
  input  logic                     b_enable,
  input  logic                     b_write,
  input  logic [ADDRESS_WIDTH-1:0] b_address,
  input  logic [71:0]              b_data,
  output logic [71:0]              b_read_data
);

  // A read in the cycle the other port writes the same word may return
  // anything. The latency ring checks its entry again after such a read.
  (* no_rw_check *) logic [71:0] memory [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++) memory[i] = '0;
    b_read_data = '0;
  end

  always_ff @(posedge clk_a)
    if (a_write) memory[a_address] <= a_data;

  always_ff @(posedge clk_b)
    if (b_enable) begin
      if (b_write) memory[b_address] <= b_data;
      else         b_read_data <= memory[b_address];
    end

endmodule
