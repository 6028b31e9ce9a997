// Two clock domains with a synchronized flag, a reset chain, a held payload and a dual-clock RAM
module pair_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);
  (* async_reg = "true" *) reg [1:0] stage = 2'b00;

  always @(posedge clk)
    stage <= {stage[0], data_in};

  assign data_out = stage[1];
endmodule

module pair_reset_chain (
  input  wire clk,
  input  wire request,
  output wire reset
);
  (* async_reg = "true" *) reg [1:0] stage = 2'b11;

  always @(posedge clk or posedge request)
    if (request) stage <= 2'b11;
    else         stage <= {stage[0], 1'b0};

  assign reset = stage[1];
endmodule

module pair (
  input  wire       clk_a,
  input  wire       clk_b,
  input  wire       step,
  output reg  [7:0] result
);
  reg  [7:0] count = 8'd0;
  reg        flag = 1'b0;
  reg  [7:0] memory [0:511];
  reg  [8:0] write_address = 9'd0;
  reg  [8:0] read_address = 9'd0;
  reg  [7:0] read_word = 8'd0;
  reg  [7:0] payload = 8'd0;
  reg        flag_seen = 1'b0;
  reg        reset_request = 1'b0;
  wire       flag_sync;
  wire       reset_b;

  // source side
  always @(posedge clk_a) begin
    if (step) count <= count + 8'd1;
    if (count[2:0] == 3'd7) flag <= !flag;
    memory[write_address] <= count;
    write_address <= write_address + 9'd1;
    reset_request <= count == 8'hff;
  end

  (* keep_hierarchy *) pair_sync sync (.clk(clk_b), .data_in(flag), .data_out(flag_sync));
  (* keep_hierarchy *) pair_reset_chain reset_chain (.clk(clk_b), .request(reset_request), .reset(reset_b));

  // destination side
  always @(posedge clk_b) begin
    flag_seen <= flag_sync;
    if (flag_sync != flag_seen) payload <= count;
    read_word <= memory[read_address];
    read_address <= read_address + 9'd3;
    result <= reset_b ? 8'd0 : payload ^ read_word;
  end
endmodule
