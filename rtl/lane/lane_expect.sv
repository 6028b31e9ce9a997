// Expected phi of both seeds of a pass.
//
// A peak strobe starts a nine-step sequence, and slot q of the coming pass
// is worked on three cycles after step q. Each seed type reads its five EXPA
// words from its own table in the step of the first slot that needs them, and
// the slot after uses the same word. The shared EXPB table is read six
// times per pass, each pair word just before its first slot. We add the seed
// phi to the EXPA field, one cycle later the EXPB field, and write the slot's
// expected phi to the association unit. The seed record goes along with slot 0.
module lane_expect
  import trigger_pkg::*;
  import lane_pkg::*;
(
  input  logic                          clk,
  input  logic [2:0]                    reset,
  input  logic                          reset_vote,

  input  logic                          peak_strobe,
  input  logic [1:0]                    peak_valid,
  input  peak_t [1:0]                   peak,

  output logic [1:0]                    expa_read,
  output logic [1:0][9:0]               expa_address,
  input  logic [1:0][TABLE_DATA_BITS-1:0] expa_data,
  output logic                          expb_read,
  output logic [6:0]                    expb_address,
  input  logic [TABLE_DATA_BITS-1:0]    expb_data,

  output logic [1:0]                    expect_write,
  output logic [1:0][3:0]               expect_slot,
  output logic [1:0][EXPECT_BITS-1:0]   expect_phi,
  output logic [1:0]                    seed_write,
  output seed_t [1:0]                   seed,

  output logic                          mismatch
);

  typedef struct packed {
    logic        valid;
    logic [3:0]  slot;
    logic [13:0] phi;
    logic [5:0]  curv_half_bin;
    logic [4:0]  dip_half_bin;
  } held_peak_t;

  typedef struct packed {
    logic       valid;
    logic       seed_type;
    logic [1:0] word;
  } pair_read_t;

  // EXPB reads per step, each pair word read just before the pass needs it
  function automatic pair_read_t pair_read_at(logic [3:0] step);
    case (step)
      4'd0:    return '{valid: 1'b1, seed_type: 1'b0, word: 2'd0};
      4'd1:    return '{valid: 1'b1, seed_type: 1'b1, word: 2'd0};
      4'd3:    return '{valid: 1'b1, seed_type: 1'b0, word: 2'd1};
      4'd4:    return '{valid: 1'b1, seed_type: 1'b1, word: 2'd1};
      4'd6:    return '{valid: 1'b1, seed_type: 1'b1, word: 2'd2};
      4'd7:    return '{valid: 1'b1, seed_type: 1'b0, word: 2'd2};
      default: return '0;
    endcase
  endfunction

  // a slot reads its EXPA word unless the slot before read it
  // Slot lookups fill a constant table and index it. A loop with an early
  // return would become a priority chain, which synthesis folds one level per
  // pass.
  function automatic logic reads_expa(int seed_type, logic [3:0] step);
    logic [15:0] flags;
    flags = '0;
    for (int k = 0; k < SLOTS; k++)
      flags[k] = k == 0 || superlayer_at(seed_type, k) / 2 != superlayer_at(seed_type, k - 1) / 2;
    return flags[step];
  endfunction

  function automatic logic [2:0] expa_word(int seed_type, logic [3:0] step);
    logic [15:0][2:0] words;
    words = '0;
    for (int k = 0; k < SLOTS; k++) words[k] = 3'(superlayer_at(seed_type, k) / 2);
    return words[step];
  endfunction

  function automatic logic upper_field(int seed_type, logic [3:0] slot);
    logic [15:0] flags;
    flags = '0;
    for (int k = 0; k < SLOTS; k++) flags[k] = superlayer_at(seed_type, k) % 2 == 1;
    return flags[slot];
  endfunction

  function automatic logic stereo_slot(int seed_type, logic [3:0] slot);
    logic [15:0] flags;
    flags = '0;
    for (int k = 0; k < SLOTS; k++) flags[k] = is_stereo(superlayer_at(seed_type, k));
    return flags[slot];
  endfunction

  function automatic logic second_of_pair(int seed_type, logic [3:0] slot);
    logic [15:0] flags;
    flags = '0;
    for (int k = 0; k < SLOTS; k++) flags[k] = is_second_of_pair(superlayer_at(seed_type, k));
    return flags[slot];
  endfunction

  // sequence
  logic       running;
  logic [3:0] step;
  logic       next_running;
  logic [3:0] next_step;

  lane_sequence #(.LENGTH(SLOTS)) sequence_counter (
    .clk,
    .reset,
    .start(peak_strobe),
    .running,
    .step,
    .next_running,
    .next_step,
    .mismatch
  );

  // peaks
  held_peak_t [1:0]  held;
  logic [1:0][13:0]  seed_phi;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (peak_strobe)
        held[t] <= '{valid: peak_valid[t] && peak[t].valid, slot: peak[t].seed_slot,
                     phi: peak[t].seed_phi, curv_half_bin: peak[t].curv_half_bin,
                     dip_half_bin: peak[t].dip_half_bin};
      // The seed phi is needed until slot 8, after the next peak may have arrived.
      if (running && step == 4'd2)
        seed_phi[t] <= held[t].phi;
    end
    if (reset_vote) begin
      held[0].valid <= 1'b0;
      held[1].valid <= 1'b0;
    end
  end

  // Table reads. Addresses and enables come from registers, so they are
  // formed from the next step and, with a strobe, from the arriving peak.
  logic [1:0][5:0] next_curv_half_bin;
  logic [1:0][4:0] next_dip_half_bin;
  pair_read_t      next_pair_read;
  pair_read_t      pair_read;

  for (genvar t = 0; t < 2; t++) begin : g_next
    assign next_curv_half_bin[t] = peak_strobe ? peak[t].curv_half_bin : held[t].curv_half_bin;
    assign next_dip_half_bin[t]  = peak_strobe ? peak[t].dip_half_bin : held[t].dip_half_bin;
  end

  assign next_pair_read = next_running ? pair_read_at(next_step) : '0;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      expa_read[t]    <= next_running && reads_expa(t, next_step) && !reset_vote;
      expa_address[t] <= {1'(t), next_curv_half_bin[t], expa_word(t, next_step)};
    end
    pair_read    <= reset_vote ? pair_read_t'('0) : next_pair_read;
    expb_read    <= next_pair_read.valid && !reset_vote;
    expb_address <= {next_dip_half_bin[next_pair_read.seed_type], next_pair_read.word};
  end

  // tags travel with the reads
  logic [TABLE_LATENCY-1:0]      slot_valid;
  logic [TABLE_LATENCY-1:0][3:0] slot_tag;
  pair_read_t [TABLE_LATENCY-1:0] pair_tag;

  // A reset clears every stage, so no slot of a dropped pass is written later.
  always_ff @(posedge clk) begin
    slot_valid <= reset_vote ? '0 : {slot_valid[TABLE_LATENCY-2:0], running};
    slot_tag   <= {slot_tag[TABLE_LATENCY-2:0], step};
    pair_tag   <= reset_vote ? '0 : {pair_tag[TABLE_LATENCY-2:0], pair_read};
  end

  // Seed phi plus EXPA. The table's corrected read data holds until its next
  // read, so the slot after a read takes the same word from the table port.
  logic [1:0]                   partial_valid;
  logic [1:0][3:0]              partial_slot;
  logic [1:0][EXPECT_BITS-2:0]  partial;
  logic [1:0][2*FIELD_BITS-1:0] pair_word;

  for (genvar t = 0; t < 2; t++) begin : g_partial
    logic [3:0]                   slot;
    logic signed [FIELD_BITS-1:0] expa_field;

    assign slot       = slot_tag[TABLE_LATENCY-1];
    assign expa_field = upper_field(t, slot) ? expa_data[t][2*FIELD_BITS-1:FIELD_BITS]
                                             : expa_data[t][FIELD_BITS-1:0];

    always_ff @(posedge clk) begin
      partial[t]       <= $signed({2'b00, seed_phi[t]}) + (EXPECT_BITS-1)'(expa_field);
      partial_slot[t]  <= slot;
      partial_valid[t] <= slot_valid[TABLE_LATENCY-1] && !reset_vote;
      if (pair_tag[TABLE_LATENCY-1].valid && pair_tag[TABLE_LATENCY-1].seed_type == 1'(t))
        pair_word[t] <= expb_data[2*FIELD_BITS-1:0];
    end
  end

  // plus EXPB, to the association units
  for (genvar t = 0; t < 2; t++) begin : g_expect
    logic signed [FIELD_BITS-1:0] expb_field;

    assign expb_field = !stereo_slot(t, partial_slot[t])   ? '0
                      : second_of_pair(t, partial_slot[t]) ? pair_word[t][2*FIELD_BITS-1:FIELD_BITS]
                      :                                      pair_word[t][FIELD_BITS-1:0];

    assign expect_write[t] = partial_valid[t];
    assign expect_slot[t]  = partial_slot[t];
    assign expect_phi[t]   = $signed(partial[t]) + EXPECT_BITS'(expb_field);
    assign seed_write[t]   = partial_valid[t] && partial_slot[t] == '0;
    assign seed[t]         = '{valid: held[t].valid, slot: held[t].slot,
                               curv_half_bin: held[t].curv_half_bin,
                               dip_half_bin: held[t].dip_half_bin};
  end

  // The table data is 29 bits and bit 28 is zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_data;
  assign unused_data = ^{expa_data[0][TABLE_DATA_BITS-1], expa_data[1][TABLE_DATA_BITS-1],
                         expb_data[TABLE_DATA_BITS-1]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
