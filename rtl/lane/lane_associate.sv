// Association unit of one seed type.
//
// The peak side writes the expected phi of every slot of the coming pass and
// the seed record ahead of the pass. In each lane-bus cycle we subtract the
// slot's expected phi from the 12 segments as they come off the bus, and a
// tree of compares reduces them to the nearest one in two more cycles. The
// window check feeds a result chain that shifts in every cycle, and the fit
// takes the nine slots from fixed places in it when pass_done is high,
// seventeen cycles after the pass started.
module lane_associate
  import trigger_pkg::*;
  import trigger_constants_pkg::*;
  import lane_pkg::*;
#(
  parameter int SEED_TYPE = 0
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          expect_write,
  input  logic [3:0]                    expect_slot,
  input  logic signed [EXPECT_BITS-1:0] expect_phi,
  input  logic                          seed_write,
  input  seed_t                         seed,

  input  logic                          bus_start,
  input  logic                          bus_active,
  input  logic [3:0]                    bus_slot,
  input  bus_word_t                     bus_word,

  output logic                          pass_done,
  output seed_t                         pass_seed,
  output logic [SLOTS-1:0]              found,
  output logic [SLOTS-1:0][RESIDUAL_BITS-1:0] residual
);

  typedef struct packed {
    logic                      outside;
    logic [MAGNITUDE_BITS-1:0] magnitude;
    logic                      negative;
  } candidate_t;

  typedef struct packed {
    logic                     found;
    logic [RESIDUAL_BITS-1:0] residual;
  } result_t;

  // Slot 8 has moved this far along the chain when pass_done is high.
  localparam int RESULT_LAG = 5;
  localparam int CHAIN = SLOTS + RESULT_LAG;

  // The lookup fills a constant table and indexes it, so synthesis sees no
  // priority chain.
  function automatic logic [MAGNITUDE_BITS-1:0] window_at(logic [3:0] slot);
    logic [15:0][MAGNITUDE_BITS-1:0] windows;
    windows = '0;
    for (int k = 0; k < SLOTS; k++) windows[k] = MAGNITUDE_BITS'(ASSOC_WINDOW[SEED_TYPE][superlayer_at(SEED_TYPE, k)]);
    return windows[slot];
  endfunction

  // A difference beyond the magnitude range is marked outside and never wins
  // against a near one. Note that -2^MAGNITUDE_BITS is outside too.
  function automatic candidate_t candidate_of(logic present, logic signed [EXPECT_BITS-1:0] difference);
    candidate_t result;
    logic [MAGNITUDE_BITS:0] negated;
    logic high_zero;
    logic high_ones;
    negated   = -difference[MAGNITUDE_BITS:0];
    high_zero = ~|difference[EXPECT_BITS-1:MAGNITUDE_BITS];
    high_ones = &difference[EXPECT_BITS-1:MAGNITUDE_BITS];
    result.negative  = difference[EXPECT_BITS-1];
    result.outside   = !present || (result.negative ? !high_ones || negated[MAGNITUDE_BITS] : !high_zero);
    result.magnitude = result.negative ? negated[MAGNITUDE_BITS-1:0] : difference[MAGNITUDE_BITS-1:0];
    return result;
  endfunction

  // the lower bus position keeps a tie
  function automatic candidate_t nearer(candidate_t lower, candidate_t upper);
    if ({upper.outside, upper.magnitude} < {lower.outside, lower.magnitude}) return upper;
    return lower;
  endfunction

  // expected phi per slot, read one cycle ahead of the bus
  logic signed [EXPECT_BITS-1:0] expected [SLOTS];
  logic [3:0]                    next_slot;
  logic signed [EXPECT_BITS-1:0] expected_inverse;

  always_ff @(posedge clk)
    if (expect_write) expected[expect_slot] <= expect_phi;

  assign next_slot = bus_active && bus_slot != 4'(SLOTS - 1) ? bus_slot + 4'd1 : 4'd0;

  // At the shortest peak lead a slot is written in the cycle before its bus
  // slot, so that write is passed straight through. The value is registered
  // inverted because synthesis would otherwise move the register to the RAM
  // address and leave the RAM read in front of the subtraction.
  always_ff @(posedge clk)
    expected_inverse <= ~(expect_write && expect_slot == next_slot ? expect_phi : expected[next_slot]);

  // Seed records: the handover is written by the peak side and taken when the
  // pass starts, so a pass that finds no fresh handover has an invalid seed.
  seed_t handover;
  seed_t active_seed;

  always_ff @(posedge clk) begin
    if (seed_write)
      handover <= seed;
    else if (bus_start)
      handover.valid <= 1'b0;
    if (bus_start)
      active_seed <= handover;
    if (bus_active && bus_slot == 4'(SLOTS - 1))
      pass_seed <= active_seed;

    if (reset) begin
      handover.valid    <= 1'b0;
      active_seed.valid <= 1'b0;
      pass_seed.valid   <= 1'b0;
    end
  end

  // candidates from the bus word
  candidate_t candidate_1 [BUS_SEGMENTS];
  logic       valid_1;
  logic [3:0] slot_1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUS_SEGMENTS; i++)
      candidate_1[i] <= candidate_of(bus_word[i].valid, $signed({3'b000, bus_word[i].phi}) + expected_inverse
                                    + EXPECT_BITS'(1));
    slot_1  <= bus_slot;
    valid_1 <= bus_active && !reset;
  end

  // nearest of each group of four, then of the three
  candidate_t group_2 [3];
  candidate_t nearest_3;
  logic       valid_2, valid_3;
  logic [3:0] slot_2, slot_3;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++)
      group_2[g] <= nearer(nearer(candidate_1[4 * g], candidate_1[4 * g + 1]),
                           nearer(candidate_1[4 * g + 2], candidate_1[4 * g + 3]));
    nearest_3 <= nearer(nearer(group_2[0], group_2[1]), group_2[2]);

    {slot_2, slot_3} <= {slot_1, slot_2};
    {valid_2, valid_3} <= reset ? 2'b00 : {valid_1, valid_2};
  end

  // window check into the result chain, newest first
  result_t                    result_3;
  result_t [CHAIN-1:0]        chain;
  logic    [RESULT_LAG:0]     done;

  always_comb begin
    result_3.found    = !nearest_3.outside && nearest_3.magnitude <= window_at(slot_3);
    result_3.residual = !result_3.found     ? '0
                      : nearest_3.negative ? -{1'b0, nearest_3.magnitude}
                      :                      {1'b0, nearest_3.magnitude};
  end

  always_ff @(posedge clk) begin
    chain <= {chain[CHAIN-2:0], result_3};
    done  <= reset ? '0 : {done[RESULT_LAG-1:0], valid_3 && slot_3 == 4'(SLOTS - 1)};
  end

  assign pass_done = done[RESULT_LAG];

  for (genvar k = 0; k < SLOTS; k++) begin : g_result
    assign found[k]    = chain[CHAIN - 1 - k].found;
    assign residual[k] = chain[CHAIN - 1 - k].residual;
  end

endmodule
