// Helix fit of the two seeds of a pass.
//
// When both association units finish a pass we keep the nine residuals and
// the record fields of each seed, then read three words from each of ARCW, ZW0
// and ZW1 for the A10 seed and three more for the A7 seed. Every word carries
// two weights, so six multipliers take one word of each table per cycle, with
// the pair points formed on the way in, and three accumulators sum the
// products of a seed. The arc sum gives the curvature change dk, and two more
// multipliers fold C0 dk and C1 dk into the z fit. A seed's track leaves 13
// cycles after its first table read, the A7 seed three cycles after the A10
// seed.
module lane_fit
  import trigger_pkg::*;
  import trigger_constants_pkg::*;
  import lane_pkg::*;
(
  input  logic                          clk,
  input  logic [2:0]                    reset,
  input  logic                          reset_vote,

  input  logic                          pass_done,
  input  seed_t [1:0]                   pass_seed,
  input  logic [1:0][SLOTS-1:0]         found,
  input  logic [1:0][SLOTS-1:0][RESIDUAL_BITS-1:0] residual,

  output logic                          weight_read,
  output logic [8:0]                    arcw_address,
  input  logic [TABLE_DATA_BITS-1:0]    arcw_data,
  output logic [7:0]                    zw0_address,
  input  logic [TABLE_DATA_BITS-1:0]    zw0_data,
  output logic [7:0]                    zw1_address,
  input  logic [TABLE_DATA_BITS-1:0]    zw1_data,
  output logic                          zc_read,
  output logic [6:0]                    zc_address,
  input  logic [TABLE_DATA_BITS-1:0]    zc_data,

  output logic                          track_valid,
  output track_t                        track,

  output logic                          mismatch
);

  localparam int PRODUCT_BITS = FIELD_BITS + RESIDUAL_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 1;
  localparam int ACCUMULATOR_BITS = PRODUCT_BITS + 3;
  localparam int DK_BITS = ACCUMULATOR_BITS - ARC_SHIFT;
  localparam int CORRECTION_BITS = FIELD_BITS + DK_BITS;
  localparam int Z_BITS = (ACCUMULATOR_BITS > CORRECTION_BITS ? ACCUMULATOR_BITS : CORRECTION_BITS) + 1;
  localparam int DT_BITS = Z_BITS - Z_SHIFT;
  localparam int TAN_SUM_BITS = (DT_BITS > 12 ? DT_BITS : 12) + 1;
  localparam int KAPPA_SUM_BITS = (DK_BITS > 12 ? DK_BITS : 12) + 1;
  localparam int N_HALF_CURV = 47;
  localparam int N_HALF_DIP = 2 * N_DIP - 1;

  localparam logic signed [ACCUMULATOR_BITS-1:0] ARC_ROUND =
    ARC_SHIFT > 0 ? ACCUMULATOR_BITS'(1) <<< (ARC_SHIFT - 1) : '0;
  localparam logic signed [ACCUMULATOR_BITS-1:0] Z_ROUND =
    Z_SHIFT > 0 ? ACCUMULATOR_BITS'(1) <<< (Z_SHIFT - 1) : '0;

  if (ARC_SHIFT < 0 || ARC_SHIFT >= ACCUMULATOR_BITS - 1 || Z_SHIFT < 0 || Z_SHIFT >= Z_BITS - 1)
  begin : g_shift_check
    $error("fit shifts outside the widths the lane is built for");
  end

  typedef logic signed [RESIDUAL_BITS-1:0] point_t;
  typedef logic signed [FIELD_BITS-1:0] weight_t;
  typedef logic signed [PRODUCT_BITS-1:0] product_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] slot;
    logic [5:0] curv_half_bin;
    logic [4:0] dip_half_bin;
    logic [9:0] mask;
  } record_t;

  typedef struct packed {
    logic       valid;
    logic       seed_type;
    logic [1:0] word;
  } read_tag_t;

  function automatic logic signed [11:0] saturate(logic signed [31:0] value);
    if (value > 32'sd2047) return 12'sd2047;
    if (value < -32'sd2048) return -12'sd2048;
    return value[11:0];
  endfunction

  // Lookups fill a constant table and index it. A loop with an early return
  // would become a priority chain, which synthesis folds one level per pass.
  function automatic logic signed [11:0] curvature_code_of(logic [5:0] half_bin);
    logic [63:0][11:0] codes;
    codes = '0;
    for (int c = 0; c < N_HALF_CURV; c++) codes[c] = KHYP[c];
    return codes[half_bin];
  endfunction

  function automatic logic signed [11:0] dip_code_of(logic [4:0] half_bin);
    logic [31:0][11:0] codes;
    codes = '0;
    for (int d = 0; d < N_HALF_DIP; d++) codes[d] = TDIP[d];
    return codes[half_bin];
  endfunction

  function automatic logic [1:0] z0_error_of(logic [5:0] stereo_mask);
    int points = $countones(stereo_mask);
    if (points >= 5) return 2'd0;
    if (points == 4) return 2'd1;
    if (points >= 2) return 2'd2;
    return 2'd3;
  endfunction

  // points 0 to 2 are axial, 3 to 5 the pairs (U2, V3), (U5, V6), (U8, V9)
  function automatic logic [5:0] arc_mask_of(int seed_type, logic [9:0] mask);
    logic [2:0] pairs;
    pairs = {mask[7] & mask[8], mask[4] & mask[5], mask[1] & mask[2]};
    if (seed_type == 0) return {pairs, mask[6], mask[3], mask[0]};
    return {pairs, mask[9], mask[3], mask[0]};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] stereo_mask_of(logic [9:0] mask);
    return {mask[8], mask[7], mask[5], mask[4], mask[2], mask[1]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic point_t pair_point(logic present, point_t first, point_t second);
    logic signed [RESIDUAL_BITS:0] sum;
    sum = first + second;
    return present ? point_t'(sum >>> 1) : '0;
  endfunction

  function automatic logic signed [FIELD_BITS-1:0] field(logic [TABLE_DATA_BITS-1:0] data, int index);
    return data[FIELD_BITS * index +: FIELD_BITS];
  endfunction

  // residuals and record fields of a finished pass, axial ones first
  point_t  [1:0][2:0] axial_point;
  point_t  [1:0][5:0] stereo_point;
  logic    [1:0][9:0] mask_now;
  record_t [1:0]      record_1;
  record_t [1:0]      record_2;

  for (genvar t = 0; t < 2; t++) begin : g_points
    localparam int AXIAL [3] = t == 0 ? '{0, 3, 6} : '{0, 3, 9};
    localparam int STEREO [6] = '{1, 2, 4, 5, 7, 8};
    point_t [9:0] value;

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign mask_now[t][superlayer_at(t, k)] = found[t][k];
      assign value[superlayer_at(t, k)]       = residual[t][k];
    end
    assign mask_now[t][SEED_SUPERLAYER[t]] = 1'b0;
    assign value[SEED_SUPERLAYER[t]]       = '0;

    always_ff @(posedge clk) begin
      if (pass_done) begin
        for (int i = 0; i < 3; i++) axial_point[t][i] <= value[AXIAL[i]];
        for (int i = 0; i < 6; i++) stereo_point[t][i] <= value[STEREO[i]];
        record_1[t] <= '{valid: pass_seed[t].valid, slot: pass_seed[t].slot,
                         curv_half_bin: pass_seed[t].curv_half_bin,
                         dip_half_bin: pass_seed[t].dip_half_bin, mask: mask_now[t]};
      end
    end
  end

  // sequence, A10 words in steps 0 to 2, A7 words in steps 3 to 5
  logic       running;
  logic [3:0] step;
  logic       next_running;
  logic [3:0] next_step;

  lane_sequence #(.LENGTH(SLOTS)) sequence_counter (
    .clk,
    .reset,
    .start(pass_done),
    .running,
    .step,
    .next_running,
    .next_step,
    .mismatch
  );

  // The second copy is loaded in the cycle in which the previous pass's A7
  // track takes its fields, one cycle before this pass's first code lookup.
  always_ff @(posedge clk)
    if (running && step == 4'(SLOTS - 3)) record_2 <= record_1;

  // Table reads from registered addresses and enables. When a pass finishes
  // the masks are taken straight from the association results.
  function automatic read_tag_t read_at(logic active, logic [3:0] index);
    read_tag_t result;
    result.valid     = active && index < 4'd6;
    result.seed_type = index >= 4'd3;
    result.word      = result.seed_type ? 2'(index - 4'd3) : index[1:0];
    return result;
  endfunction

  read_tag_t       read;
  read_tag_t       next_read;
  logic            next_zc_read;
  logic            next_zc_seed_type;
  logic [1:0][9:0] next_mask;
  logic [1:0][5:0] next_arc_mask;
  logic [1:0][5:0] next_stereo_mask;

  assign next_read         = read_at(next_running, next_step);
  assign next_zc_read      = next_running && (next_step == 4'd4 || next_step == 4'd7);
  assign next_zc_seed_type = next_step == 4'd7;

  for (genvar t = 0; t < 2; t++) begin : g_next_mask
    assign next_mask[t]        = pass_done ? mask_now[t] : record_1[t].mask;
    assign next_arc_mask[t]    = arc_mask_of(t, next_mask[t]);
    assign next_stereo_mask[t] = stereo_mask_of(next_mask[t]);
  end

  // ZC is read so that C0 and C1 arrive with the seed's dk.
  always_ff @(posedge clk) begin
    read         <= reset_vote ? read_tag_t'('0) : next_read;
    weight_read  <= next_read.valid && !reset_vote;
    arcw_address <= {next_read.seed_type, next_arc_mask[next_read.seed_type], next_read.word};
    zw0_address  <= {next_stereo_mask[next_read.seed_type], next_read.word};
    zw1_address  <= {next_stereo_mask[next_read.seed_type], next_read.word};
    zc_read      <= next_zc_read && !reset_vote;
    zc_address   <= {next_zc_seed_type, next_stereo_mask[next_zc_seed_type]};
  end

  read_tag_t [TABLE_LATENCY-1:0] read_tag;
  logic      [TABLE_LATENCY-1:0] zc_tag;

  // A reset clears every stage, so no read of a dropped pass reaches the sums.
  always_ff @(posedge clk) begin
    read_tag <= reset_vote ? '0 : {read_tag[TABLE_LATENCY-2:0], read};
    zc_tag   <= reset_vote ? '0 : {zc_tag[TABLE_LATENCY-2:0], zc_read};
  end

  // multiplier inputs
  read_tag_t                           tag_4;
  weight_t   [1:0] arc_weight_4;
  weight_t   [1:0] z0_weight_4;
  weight_t   [1:0] dip_weight_4;
  point_t    [1:0] arc_point_4;
  point_t    [1:0] stereo_point_4;
  weight_t         z0_correction_weight;
  weight_t         dip_correction_weight;

  read_tag_t          tag;
  point_t    [2:0]    axial;
  point_t    [5:0]    stereo;
  logic      [5:0]    present;

  assign tag     = read_tag[TABLE_LATENCY-1];
  assign axial   = axial_point[tag.seed_type];
  assign stereo  = stereo_point[tag.seed_type];
  assign present = stereo_mask_of(record_1[tag.seed_type].mask);

  always_ff @(posedge clk) begin
    tag_4 <= reset_vote ? read_tag_t'('0) : tag;
    for (int i = 0; i < 2; i++) begin
      arc_weight_4[i]   <= field(arcw_data, i);
      z0_weight_4[i]    <= field(zw0_data, i);
      dip_weight_4[i]   <= field(zw1_data, i);
      stereo_point_4[i] <= stereo[2 * tag.word + i];
    end
    case (tag.word)
      2'd0:    arc_point_4 <= {axial[1], axial[0]};
      2'd1:    arc_point_4 <= {pair_point(&present[1:0], stereo[0], stereo[1]), axial[2]};
      default: arc_point_4 <= {pair_point(&present[5:4], stereo[4], stereo[5]),
                               pair_point(&present[3:2], stereo[2], stereo[3])};
    endcase
    if (zc_tag[TABLE_LATENCY-1]) begin
      z0_correction_weight  <= field(zc_data, 0);
      dip_correction_weight <= field(zc_data, 1);
    end
  end

  // products, which go straight from the multipliers into the word sums
  product_t [1:0] arc_product;
  product_t [1:0] z0_product;
  product_t [1:0] dip_product;

  for (genvar i = 0; i < 2; i++) begin : g_product
    assign arc_product[i] = arc_weight_4[i] * arc_point_4[i];
    assign z0_product[i]  = z0_weight_4[i] * stereo_point_4[i];
    assign dip_product[i] = dip_weight_4[i] * stereo_point_4[i];
  end

  // word sums
  read_tag_t tag_5;
  logic signed [SUM_BITS-1:0] arc_sum_5, z0_sum_5, dip_sum_5;

  always_ff @(posedge clk) begin
    tag_5     <= reset_vote ? read_tag_t'('0) : tag_4;
    arc_sum_5 <= SUM_BITS'(arc_product[0]) + SUM_BITS'(arc_product[1]);
    z0_sum_5  <= SUM_BITS'(z0_product[0]) + SUM_BITS'(z0_product[1]);
    dip_sum_5 <= SUM_BITS'(dip_product[0]) + SUM_BITS'(dip_product[1]);
  end

  // Seed sums. The rounding constants of the later shifts start the sums.
  read_tag_t tag_6;
  logic signed [ACCUMULATOR_BITS-1:0] arc_total_6, z0_total_6, dip_total_6;

  always_ff @(posedge clk) begin
    tag_6 <= reset_vote ? read_tag_t'('0) : tag_5;
    if (tag_5.valid) begin
      arc_total_6 <= (tag_5.word == 2'd0 ? ARC_ROUND : arc_total_6) + ACCUMULATOR_BITS'(arc_sum_5);
      z0_total_6  <= (tag_5.word == 2'd0 ? Z_ROUND : z0_total_6) + ACCUMULATOR_BITS'(z0_sum_5);
      dip_total_6 <= (tag_5.word == 2'd0 ? Z_ROUND : dip_total_6) + ACCUMULATOR_BITS'(dip_sum_5);
    end
  end

  // Curvature code of the seed whose sums finish next, looked up a cycle
  // early to keep the table off the path through dk.
  logic signed [11:0] curvature_code_6;

  always_ff @(posedge clk)
    curvature_code_6 <= curvature_code_of(record_2[tag_5.seed_type].curv_half_bin);

  // dk, its products and the curvature
  logic seed_done_6;
  logic signed [DK_BITS-1:0] dk_6;

  assign seed_done_6 = tag_6.valid && tag_6.word == 2'd2;
  assign dk_6        = DK_BITS'(arc_total_6 >>> ARC_SHIFT);

  // The corrections go straight from their multipliers into the z sums.
  logic signed [CORRECTION_BITS-1:0] z0_correction, dip_correction;

  assign z0_correction  = z0_correction_weight * dk_6;
  assign dip_correction = dip_correction_weight * dk_6;

  logic       valid_7;
  logic       seed_type_7;
  logic signed [Z_BITS-1:0]         z0_sum_7, dip_sum_7;
  logic signed [KAPPA_SUM_BITS-1:0] kappa_sum_7;

  always_ff @(posedge clk) begin
    valid_7     <= seed_done_6 && !reset_vote;
    seed_type_7 <= tag_6.seed_type;
    z0_sum_7    <= Z_BITS'(z0_total_6) - Z_BITS'(z0_correction);
    dip_sum_7   <= Z_BITS'(dip_total_6) - Z_BITS'(dip_correction);
    kappa_sum_7 <= KAPPA_SUM_BITS'(curvature_code_6) + KAPPA_SUM_BITS'(dk_6);
  end

  // z0 and dip shifted
  logic       valid_8;
  logic       seed_type_8;
  logic signed [11:0]        z0_8, kappa_8;
  logic signed [DT_BITS-1:0] dt_8;
  logic signed [11:0]        dip_code_8;

  always_ff @(posedge clk) begin
    valid_8     <= valid_7 && !reset_vote;
    seed_type_8 <= seed_type_7;
    z0_8        <= saturate(32'(z0_sum_7 >>> Z_SHIFT));
    dt_8        <= DT_BITS'(dip_sum_7 >>> Z_SHIFT);
    kappa_8     <= saturate(32'(kappa_sum_7));
    dip_code_8  <= dip_code_of(record_2[seed_type_7].dip_half_bin);
  end

  // dip
  logic       valid_9;
  logic       seed_type_9;
  logic signed [11:0]             z0_9, kappa_9;
  logic signed [TAN_SUM_BITS-1:0] tan_sum_9;

  always_ff @(posedge clk) begin
    valid_9     <= valid_8 && !reset_vote;
    seed_type_9 <= seed_type_8;
    z0_9        <= z0_8;
    kappa_9     <= kappa_8;
    tan_sum_9   <= TAN_SUM_BITS'(dip_code_8) + TAN_SUM_BITS'(dt_8);
  end

  // tan dip
  logic       valid_10;
  logic       seed_type_10;
  logic signed [11:0] z0_10, kappa_10, tan_dip_10;

  always_ff @(posedge clk) begin
    valid_10     <= valid_9 && !reset_vote;
    seed_type_10 <= seed_type_9;
    z0_10        <= z0_9;
    kappa_10     <= kappa_9;
    tan_dip_10   <= saturate(32'(tan_sum_9));
  end

  // track record
  record_t finished;

  assign finished = record_2[seed_type_10];

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bins;
  assign unused_bins = ^{finished.curv_half_bin, finished.dip_half_bin};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    track_valid <= valid_10 && !reset_vote;
    if (valid_10 && finished.valid && !reset_vote)
      track <= '{valid: 1'b1, seed_slot: finished.slot, curvature: kappa_10, tan_dip: tan_dip_10,
                 z0: z0_10, z0_error: z0_error_of(stereo_mask_of(finished.mask)),
                 missing: 4'(9 - $countones(finished.mask)), assoc_mask: finished.mask, zero: '0};
    else
      track <= '0;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_data;
  assign unused_data = ^{arcw_data[TABLE_DATA_BITS-1:2*FIELD_BITS], zw0_data[TABLE_DATA_BITS-1:2*FIELD_BITS],
                         zw1_data[TABLE_DATA_BITS-1:2*FIELD_BITS], zc_data[TABLE_DATA_BITS-1:2*FIELD_BITS]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
