// Argmax scan of the hypothesis counts of one pass.
//
// The engine's snapshot gives every hypothesis one term bit per position, and
// the scan reads the terms of three curvature rows per cycle, so the eight
// chunks take eight cycles. Each chunk counts its terms, finds its maximum one
// bit per stage, then its first maximum and the neighbor equalities, and the
// last stage keeps the first maximum over the chunks. A curvature neighbor
// that lies in the next chunk is settled when that chunk arrives, so no chunk
// is read twice. The stage enables are taps of the engine's triplicated
// control chain.
module finder_scan
  import trigger_pkg::*;
#(
  parameter int SEED_TYPE = 0,
  parameter int DIPS = 10,
  parameter int POSITIONS = 9,
  parameter int INNER_POSITIONS = 6,
  parameter int MIN_HITS = 6,
  parameter int STEPS = 17
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [STEPS:0]       step,
  input  logic [POSITIONS-1:0] terms [24*DIPS],
  input  segment_t             seed,
  input  logic [3:0]           seed_slot,
  output logic                 peak_valid,
  output peak_t                peak
);

  localparam int ROWS = 24;
  localparam int CHUNK_ROWS = 3;
  localparam int CHUNKS = ROWS / CHUNK_ROWS;
  localparam int LANES = CHUNK_ROWS * DIPS;
  localparam int BITS = 4;

  // Stage timing, in cycles after load. Chunk k is read at READ + k and
  // reaches the chunk result registers at RESULT + k.
  localparam int READ = 1;
  localparam int RESULT = READ + BITS + 4;
  localparam int DONE = RESULT + CHUNKS;

  if (STEPS != DONE) begin : step_count_check
    $fatal(1, "the control chain must give one step per scan stage");
  end

  // step[j] is the pass end (load) delayed by j cycles
  logic load;

  assign load = step[0];

  // seed of the pass
  segment_t   seed_snapshot;
  logic [3:0] slot_snapshot;

  always_ff @(posedge clk) begin
    if (load) begin
      seed_snapshot <= seed;
      slot_snapshot <= seed_slot;
    end
  end

  // chunk read
  logic [POSITIONS-1:0] term_next [LANES];
  logic [POSITIONS-1:0] term [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      term_next[i] = '0;
      for (int k = 0; k < CHUNKS; k++)
        term_next[i] |= terms[k * LANES + i] & {POSITIONS{step[READ + k]}};
    end
  end

  always_ff @(posedge clk) begin
    term <= term_next;
  end

  // counts of the chunk
  function automatic logic [1:0] full_add(logic a, logic b, logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  function automatic logic [BITS-1:0] count_ones(logic [8:0] bits);
    logic [1:0] lower, middle, upper, ones, twos;
    logic       carry;

    lower = full_add(bits[0], bits[1], bits[2]);
    middle = full_add(bits[3], bits[4], bits[5]);
    upper = full_add(bits[6], bits[7], bits[8]);
    ones = full_add(lower[0], middle[0], upper[0]);
    twos = full_add(lower[1], middle[1], upper[1]);
    carry = twos[0] & ones[1];
    return {twos[1] & carry, twos[1] ^ carry, twos[0] ^ ones[1], ones[0]};
  endfunction

  logic [BITS-1:0]  value [BITS+1][LANES];
  logic [1:0]       missing [BITS+1][LANES];
  logic [LANES-1:0] candidate [BITS+1];
  logic [BITS-1:0]  top [BITS+1];

  // A7 lanes carry the missing inner count, 3 standing for more than two,
  // because the record needs nothing else from the inner count. That keeps
  // the lane pipeline one bit narrower. The code is written as logic, not as
  // a case, so that synthesis puts no synchronous reset on the lane registers.
  logic [BITS-1:0] inner_count [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++)
      inner_count[i] = count_ones(9'(term[i][INNER_POSITIONS-1:0]));
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      value[0][i] <= count_ones(9'(term[i]));
      if (SEED_TYPE == 0)
        missing[0][i] <= '0;
      else
        missing[0][i] <= {~inner_count[i][2] | (inner_count[i][1:0] == 2'b00),
                          ~inner_count[i][2] | inner_count[i][0]};
    end
  end

  assign candidate[0] = '1;
  assign top[0] = '0;

  // maximum, one bit per stage from the top
  for (genvar r = 0; r < BITS; r++) begin : round
    localparam int B = BITS - 1 - r;
    logic [LANES-1:0] bit_set;
    logic             any;

    always_comb begin
      for (int i = 0; i < LANES; i++) bit_set[i] = value[r][i][B];
      any = |(candidate[r] & bit_set);
    end

    always_ff @(posedge clk) begin
      candidate[r+1] <= candidate[r] & (bit_set | {LANES{~any}});
      top[r+1] <= top[r] | (BITS'(any) << B);
      value[r+1] <= value[r];
      missing[r+1] <= missing[r];
    end
  end

  // first maximum of the chunk
  logic [LANES-1:0] first_next;
  logic [LANES-1:0] first;
  logic [LANES-1:0] equal;
  logic [BITS-1:0]  chunk_top;
  logic [1:0]       chunk_missing [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++)
      first_next[i] = candidate[BITS][i] && (i == 0 || (candidate[BITS] & ((LANES'(1) << i) - 1)) == '0);
  end

  always_ff @(posedge clk) begin
    first <= first_next;
    equal <= candidate[BITS];
    chunk_top <= top[BITS];
    chunk_missing <= missing[BITS];
  end

  // chunk result
  logic [CHUNK_ROWS-1:1] row_hit;
  logic [DIPS-1:0]       column_hit;
  logic [1:0]            row_next;
  logic [3:0]            dip_next;
  logic                  dip_up_next;
  logic                  curvature_up_next;
  logic [1:0]            missing_next;

  always_comb begin
    for (int row = 1; row < CHUNK_ROWS; row++)
      row_hit[row] = |first[row * DIPS +: DIPS];
    row_next = {row_hit[2], row_hit[1]};

    column_hit = '0;
    for (int row = 0; row < CHUNK_ROWS; row++)
      column_hit |= first[row * DIPS +: DIPS];
    dip_next = '0;
    for (int d = 0; d < DIPS; d++)
      dip_next |= 4'(d) & {4{column_hit[d]}};

    dip_up_next = 1'b0;
    for (int i = 0; i < LANES - 1; i++)
      if (i % DIPS != DIPS - 1) dip_up_next |= first[i] & equal[i + 1];

    curvature_up_next = 1'b0;
    for (int i = 0; i < LANES - DIPS; i++)
      curvature_up_next |= first[i] & equal[i + DIPS];

    missing_next = '0;
    for (int i = 0; i < LANES; i++)
      if (first[i]) missing_next |= chunk_missing[i];
  end

  logic [BITS-1:0] result_top;
  logic [1:0]      result_row;
  logic [3:0]      result_dip;
  logic            result_dip_up;
  logic            result_curvature_up;
  logic [DIPS-1:0] result_last_row;
  logic [DIPS-1:0] result_first_row;
  logic [1:0]      result_missing;

  always_ff @(posedge clk) begin
    result_top <= chunk_top;
    result_row <= row_next;
    result_dip <= dip_next;
    result_dip_up <= dip_up_next;
    result_curvature_up <= curvature_up_next;
    result_last_row <= first[(CHUNK_ROWS - 1) * DIPS +: DIPS];
    result_first_row <= equal[0 +: DIPS];
    result_missing <= missing_next;
  end

  // first maximum over the chunks
  logic       chunk_first;
  logic       chunk_last;
  logic [2:0] chunk;

  assign chunk_first = step[RESULT];
  assign chunk_last = step[RESULT + CHUNKS - 1];

  always_comb begin
    chunk = '0;
    for (int k = 0; k < CHUNKS; k++)
      chunk |= 3'(k) & {3{step[RESULT + k]}};
  end

  logic [BITS-1:0] best;
  logic [2:0]      best_chunk;
  logic [1:0]      best_row;
  logic [3:0]      best_dip;
  logic            best_dip_up;
  logic            best_curvature_up;
  logic [DIPS-1:0] pending;
  logic [1:0]      best_missing;

  // A maximum in the last row of a chunk leaves its curvature neighbor
  // pending, and the next chunk settles it whether or not it wins.
  always_ff @(posedge clk) begin
    if (chunk_first || result_top > best) begin
      best <= result_top;
      best_chunk <= chunk;
      best_row <= result_row;
      best_dip <= result_dip;
      best_dip_up <= result_dip_up;
      best_curvature_up <= result_curvature_up;
      pending <= chunk_last ? '0 : result_last_row;
      best_missing <= result_missing;
    end else if (pending != '0) begin
      best_curvature_up <= result_top == best && (pending & result_first_row) != '0;
      pending <= '0;
    end
  end

  // seed of the pass while the chunks are in flight
  segment_t   seed_scan;
  logic [3:0] slot_scan;

  always_ff @(posedge clk) begin
    if (step[RESULT - 1]) begin
      seed_scan <= seed_snapshot;
      slot_scan <= slot_snapshot;
    end
  end

  // peak record
  logic [4:0] curvature;
  logic [3:0] missing_inner;
  logic       accepted;
  peak_t      record;

  always_comb begin
    curvature = {1'b0, best_chunk, 1'b0} + 5'(best_chunk) + 5'(best_row);
    if (SEED_TYPE == 0) missing_inner = 4'd9 - best;
    else missing_inner = 4'(best_missing);
    accepted = seed_scan.valid && best >= BITS'(MIN_HITS) && missing_inner <= 4'd2;

    record = '0;
    if (accepted) begin
      record.valid = 1'b1;
      record.seed_slot = slot_scan;
      record.seed_phi = seed_scan.phi;
      record.curv_half_bin = {curvature, best_curvature_up};
      record.dip_half_bin = {best_dip, best_dip_up};
      record.hits = best;
      record.missing_inner = missing_inner[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step[DONE]) peak <= record;
  end

  // The reset is asynchronous, so no strobe leaves while reset is asserted.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) peak_valid <= 1'b0;
    else peak_valid <= step[DONE];
  end

endmodule
