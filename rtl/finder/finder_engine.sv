// Hough finder engine of one seed type.
//
// In every bus cycle we subtract the seed phi from the 12 segments, bin them
// with the superlayer's offset and shift, and hold the occupancy bitmap of that
// cycle's position in the pass. When the last bitmap is in, all nine are copied
// into a snapshot, and finder_scan counts the hits of each hypothesis from it
// as it reads that hypothesis's chunk. Every control signal is a tap of one
// triplicated shift register of bus_first, so the engine keeps no other state
// from one pass to the next.
module finder_engine
  import trigger_pkg::*;
  import trigger_constants_pkg::*;
#(
  parameter int SEED_TYPE = 0,
  localparam int CONTROL_BITS = 35
) (
  input  logic                    clk,
  input  logic [2:0]              reset,
  input  logic                    bus_valid,
  input  logic                    bus_first,
  input  bus_word_t               bus_segments,
  input  segment_t                seed,
  input  logic [3:0]              seed_slot,
  output logic                    peak_valid,
  output peak_t                   peak,
  output logic [CONTROL_BITS-1:0] mismatch
);

  localparam int POSITIONS = 9;
  localparam int INNER_POSITIONS = 6;
  localparam int ROWS = 24;
  localparam int HYPOTHESES = ROWS * N_DIP;
  localparam int U_BITS = 18;
  localparam int MAX_SHIFT = U_BITS - 6;

  function automatic int superlayer_at(int position);
    if (SEED_TYPE == 0 || position < INNER_POSITIONS) return position;
    return position + 1;
  endfunction

  function automatic int widest_occupancy();
    int widest = 1;
    for (int k = 0; k < POSITIONS; k++)
      if (BIN_COUNT[SEED_TYPE][superlayer_at(k)] > widest)
        widest = BIN_COUNT[SEED_TYPE][superlayer_at(k)];
    return widest;
  endfunction

  localparam int BINS = widest_occupancy();

  function automatic bit constants_fit();
    for (int k = 0; k < POSITIONS; k++) begin
      int count = BIN_COUNT[SEED_TYPE][superlayer_at(k)];
      int shift = BIN_SHIFT[SEED_TYPE][superlayer_at(k)];
      int offset = BIN_OFFSET[SEED_TYPE][superlayer_at(k)];
      if (count < 1 || count > 32 || shift < 0 || shift > MAX_SHIFT) return 1'b0;
      if (offset < -65536 || offset > 65535) return 1'b0;
    end
    return 1'b1;
  endfunction

  if (N_HYP != HYPOTHESES) begin : hypothesis_count_check
    $fatal(1, "N_HYP must be 24 N_DIP");
  end
  if (!constants_fit()) begin : constants_check
    $fatal(1, "finder constants outside the ranges the engine is built for");
  end

  // pass markers (mark[j] is bus_first delayed by j + 1 cycles), from the
  // control chain below
  localparam int MARKS = 14;
  localparam int SCAN_STEPS = 17;
  localparam int PASS_BITS = MARKS + SCAN_STEPS;
  logic [PASS_BITS-1:0] pass;
  logic [MARKS-1:0]     mark;
  logic [3:0]           cycle_valid;

  assign mark = pass[MARKS-1:0];

  // input registers
  bus_word_t  word_in;
  segment_t   seed_hold;
  logic [3:0] slot_hold;

  always_ff @(posedge clk) begin
    word_in <= bus_segments;
    if (bus_first && bus_valid) begin
      seed_hold <= seed;
      slot_hold <= seed_slot;
    end
  end

  // offset, shift and range mask of the cycle's superlayer
  logic signed [U_BITS-1:0] offset;
  logic [MAX_SHIFT:0]       shift_next;
  logic [U_BITS-1:0]        mask_next;

  always_comb begin
    offset = '0;
    shift_next = '0;
    mask_next = '0;
    for (int k = 0; k < POSITIONS; k++) begin
      offset |= U_BITS'(BIN_OFFSET[SEED_TYPE][superlayer_at(k)]) & {U_BITS{mark[k]}};
      shift_next |= (MAX_SHIFT + 1)'(mark[k]) << BIN_SHIFT[SEED_TYPE][superlayer_at(k)];
      mask_next |= {U_BITS{mark[k]}} << (BIN_SHIFT[SEED_TYPE][superlayer_at(k)] + 5);
    end
  end

  logic signed [U_BITS-1:0] base;
  logic [MAX_SHIFT:0]       shift_select;
  logic [U_BITS-1:0]        high_mask;
  bus_word_t                word_base;

  always_ff @(posedge clk) begin
    base <= offset - U_BITS'(seed_hold.phi);
    shift_select <= shift_next;
    high_mask <= mask_next;
    word_base <= word_in;
  end

  // difference to the bin range of every segment
  logic [U_BITS-1:0]       u [BUS_SEGMENTS];
  logic [BUS_SEGMENTS-1:0] present;
  logic [MAX_SHIFT:0]      shift_late;
  logic [U_BITS-1:0]       mask_late;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUS_SEGMENTS; i++) begin
      u[i] <= U_BITS'(word_base[i].phi) + base;
      present[i] <= word_base[i].valid;
    end
    shift_late <= shift_select;
    mask_late <= high_mask;
  end

  // bin of every segment, decoded as high and low one-hot halves
  logic [4:0]              field [BUS_SEGMENTS];
  logic [BUS_SEGMENTS-1:0] in_range;
  logic [7:0]              high [BUS_SEGMENTS];
  logic [3:0]              low [BUS_SEGMENTS];

  always_comb begin
    for (int i = 0; i < BUS_SEGMENTS; i++) begin
      field[i] = '0;
      for (int q = 0; q <= MAX_SHIFT; q++)
        if (shift_late[q]) field[i] |= u[i][q +: 5];
      in_range[i] = present[i] && (u[i] & mask_late) == '0;
    end
  end

  // The decodes here and in the offset selection above are compares and
  // AND-OR terms rather than shifts or ifs, because yosys turns the latter
  // into synchronous resets, each on a set/reset net of its own.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUS_SEGMENTS; i++) begin
      for (int b = 0; b < 8; b++) high[i][b] <= field[i][4:2] == 3'(b);
      for (int b = 0; b < 4; b++) low[i][b] <= in_range[i] && field[i][1:0] == 2'(b);
    end
  end

  // occupancy bitmap of every position
  logic [31:0] occupancy;
  logic [31:0] hold [POSITIONS];

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < BUS_SEGMENTS; i++)
      for (int b = 0; b < BINS; b++)
        occupancy[b] |= high[i][b / 4] & low[i][b % 4];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < POSITIONS; k++)
      if (mark[k + 3])
        hold[k] <= occupancy & ~({32{1'b1}} << BIN_COUNT[SEED_TYPE][superlayer_at(k)])
                   & {32{cycle_valid[3]}};
  end

  // snapshot of the pass
  // The copy is taken one edge after the last position is written, which is
  // also the edge where the next pass writes hold[0], so this tap can't move
  // later. The snapshot then lasts until the scan has read its last chunk.
  localparam int SNAPSHOT_MARK = POSITIONS + 3;

  logic [31:0]          snapshot [POSITIONS];
  logic [POSITIONS-1:0] terms [HYPOTHESES];

  always_ff @(posedge clk) begin
    if (mark[SNAPSHOT_MARK])
      snapshot <= hold;
  end

  for (genvar h = 0; h < HYPOTHESES; h++) begin : hypothesis
    for (genvar k = 0; k < POSITIONS; k++) begin : position
      assign terms[h][k] = snapshot[k][HYP_POS[SEED_TYPE][superlayer_at(k)][h]];
    end
  end

  // seed of the pass for the scan
  segment_t   seed_pass;
  logic [3:0] slot_pass;

  always_ff @(posedge clk) begin
    if (mark[5]) begin
      seed_pass <= seed_hold;
      slot_pass <= slot_hold;
    end
  end

  // control chain
  // Each bit is its own tmr_reg, so that upsets in two bits in one cycle raise
  // two mismatch flags. The chain reloads every cycle, so an upset copy is
  // overwritten at the next edge and its flag is high for that one cycle.
  logic [CONTROL_BITS-1:0] control;
  logic [CONTROL_BITS-1:0] control_next;

  assign control_next = {cycle_valid[2:0], bus_valid, pass[PASS_BITS-2:0], bus_first & bus_valid};

  for (genvar j = 0; j < CONTROL_BITS; j++) begin : control_bit
    tmr_reg #(.WIDTH(1), .INIT(1'b0), .RESETTABLE(1'b1)) stage (
      .clk(clk),
      .reset(reset),
      .write_enable(1'b1),
      .write_data(control_next[j]),
      .value(control[j]),
      .mismatch(mismatch[j])
    );
  end

  assign pass = control[PASS_BITS-1:0];
  assign cycle_valid = control[CONTROL_BITS-1:PASS_BITS];

  // reset of the untriplicated peak_valid
  logic reset_voted;

  assign reset_voted = (reset[0] & reset[1]) | (reset[0] & reset[2]) | (reset[1] & reset[2]);

  finder_scan #(
    .SEED_TYPE(SEED_TYPE),
    .DIPS(N_DIP),
    .POSITIONS(POSITIONS),
    .INNER_POSITIONS(INNER_POSITIONS),
    .MIN_HITS(MIN_HITS),
    .STEPS(SCAN_STEPS)
  ) scan (
    .clk(clk),
    .reset(reset_voted),
    .step(pass[PASS_BITS-1:MARKS-1]),
    .terms(terms),
    .seed(seed_pass),
    .seed_slot(slot_pass),
    .peak_valid(peak_valid),
    .peak(peak)
  );

endmodule
