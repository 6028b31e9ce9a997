// Event counts from one domain into ctrl. The source side turns the low bits
// of its running counts into increments and adds them to a triplicated pending
// count. A toggle handshake, always running, moves the pending count into a
// hold register. In the cycle the acknowledge arrives the held value shows
// on delta for ctrl to add, and ctrl asks again at once.
module count_crossing #(
  parameter int CHANNELS = 1,
  parameter int WIDTH    = 8,
  parameter int STAGES   = 2
) (
  input  logic                             clk_source,
  input  logic                             source_reset,
  input  logic [CHANNELS-1:0][WIDTH-1:0]   source_count,
  output logic                             source_mismatch,

  input  logic                             clk_control,
  output logic [CHANNELS-1:0][WIDTH-1:0]   delta,
  output logic                             control_mismatch
);

  // source side state
  typedef struct packed {
    logic                           acknowledge;
    logic [CHANNELS-1:0][WIDTH-1:0] pending;
  } source_t;

  source_t source;
  source_t source_next;
  logic    request;
  logic    answered;
  logic    request_sync;
  logic    transfer;
  logic    acknowledge_sync;

  // increments
  // The count is taken one cycle late and the step is dropped while the reset
  // is high now or was high then. A reset that clears the count between two
  // edges is then never seen as a step backwards.
  logic [CHANNELS-1:0][WIDTH-1:0] count_taken;
  logic [CHANNELS-1:0][WIDTH-1:0] previous;
  logic [CHANNELS-1:0][WIDTH-1:0] step;
  logic                           reset_taken;
  logic                           quiet;

  initial begin
    count_taken = '0;
    previous    = '0;
    step        = '0;
    reset_taken = 1'b1;
  end

  assign quiet = source_reset || reset_taken;

  always_ff @(posedge clk_source) begin
    count_taken <= source_count;
    reset_taken <= source_reset;
    previous    <= quiet ? '0 : count_taken;
    for (int c = 0; c < CHANNELS; c++)
      step[c] <= quiet ? '0 : count_taken[c] - previous[c];
  end

  // pending counts, saturating
  tmr_sync #(.STAGES(STAGES)) request_crossing (
    .clk(clk_source), .data_in(request), .data_out(request_sync)
  );

  assign transfer = request_sync != source.acknowledge;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [WIDTH:0] sum;

    assign sum                    = {1'b0, source.pending[c]} + {1'b0, step[c]};
    assign source_next.pending[c] = transfer ? step[c] : sum[WIDTH] ? '1 : sum[WIDTH-1:0];
  end

  assign source_next.acknowledge = request_sync;

  tmr_reg #(.WIDTH($bits(source_t)), .INIT('0), .RESETTABLE(1'b0)) source_state (
    .clk(clk_source), .reset(3'b000), .write_enable(1'b1), .write_data(source_next),
    .value(source), .mismatch(source_mismatch)
  );

  // Held from the transfer until the next one, so ctrl reads it as a stable
  // multi-bit value behind the acknowledge.
  logic [CHANNELS-1:0][WIDTH-1:0] hold;

  initial hold = '0;

  always_ff @(posedge clk_source)
    if (transfer) hold <= source.pending;

  // control side
  tmr_sync #(.STAGES(STAGES)) acknowledge_crossing (
    .clk(clk_control), .data_in(source.acknowledge), .data_out(acknowledge_sync)
  );

  // zero in every other cycle
  assign answered = request == acknowledge_sync;
  assign delta    = answered ? hold : '0;

  tmr_reg #(.WIDTH(1), .INIT(1'b0), .RESETTABLE(1'b0)) request_toggle (
    .clk(clk_control), .reset(3'b000), .write_enable(answered), .write_data(!request),
    .value(request), .mismatch(control_mismatch)
  );

endmodule
