// Link status registers of one side, three links. The answer is registered
// and given one cycle after the request, so that the read multiplexer and the
// bridge's answer register need not sit next to each other.
module link_registers (
  input  logic                 clk,
  input  logic [2:0]           reset,

  input  logic                 request,
  input  logic [4:0]           address,
  output logic                 done,
  output logic [2:0]           status,
  output logic [31:0]          read_data,

  input  logic [2:0]           trained,
  input  logic [2:0][7:0]      retrain_count,
  input  logic [2:0][15:0]     bad_frames,
  input  logic [2:0][3:0][6:0] taps,

  output logic                 mismatch
);

  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_UNKNOWN = 3'd1;

  logic [1:0] link;
  logic [2:0] register;
  logic       known;

  assign link     = address[4:3];
  assign register = address[2:0];
  assign known    = link <= 2'd2 && register <= 3'd4;

  logic [3:0][6:0] link_taps;
  logic [31:0]     link_status;

  logic [31:0] selected;

  always_comb begin
    case (link)
      2'd0:    begin link_taps = taps[0]; link_status = {bad_frames[0], retrain_count[0], 7'd0, trained[0]}; end
      2'd1:    begin link_taps = taps[1]; link_status = {bad_frames[1], retrain_count[1], 7'd0, trained[1]}; end
      default: begin link_taps = taps[2]; link_status = {bad_frames[2], retrain_count[2], 7'd0, trained[2]}; end
    endcase
    case (register)
      3'd0:    selected = link_status;
      3'd1:    selected = 32'(link_taps[0]);
      3'd2:    selected = 32'(link_taps[1]);
      3'd3:    selected = 32'(link_taps[2]);
      3'd4:    selected = 32'(link_taps[3]);
      default: selected = '0;
    endcase
    if (!known) selected = '0;
  end

  // answer one cycle after the request
  always_ff @(posedge clk) begin
    read_data <= selected;
    status    <= known ? STATUS_DONE : STATUS_UNKNOWN;
  end

  // The done flag is triplicated, because a lost done would leave the bridge
  // waiting for an answer until the next link reset.
  tmr_reg #(.WIDTH(1)) answer (
    .clk, .reset, .write_enable(1'b1), .write_data(request), .value(done), .mismatch
  );

endmodule
