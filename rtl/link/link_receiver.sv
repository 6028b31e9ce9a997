// Link receiver: trains the four pairs of one link in turn with one tap test,
// one eye record and one walker, lines the pairs up into words and checks
// every frame. Each frame goes into the ring slot given by the link domain's
// own frame counter, and four bad frames in a row start a new training. While
// trained, one pair at a time probes one side of its eye on a whole frame, and
// a bad probed frame moves that pair's centre, which follows drift.
module link_receiver
  import link_pkg::*;
#(
  parameter int LINK           = 0,
  parameter int MOVE_LATENCY   = 3,
  parameter int SLOT_SPLIT     = 12,
  parameter int HUNT_FRAMES    = 8,
  parameter int GUARD          = 4,
  parameter int MIN_EYE        = 8,
  parameter int SETTLE_CYCLES  = 16,
  parameter int PROBE_INTERVAL = 16,
  parameter int MAX_SKEW       = 3
) (
  input  logic                  clk,
  input  logic [2:0]            reset,

  input  logic [15:0]           link_data,
  output logic [3:0]            delay_load_n,
  output logic [3:0]            delay_move,
  output logic [3:0]            delay_direction,

  input  logic                  frame_toggle,
  input  logic [1:0]            frame_slot,

  output logic                  ring_write,
  output logic [1:0]            ring_slot,
  output logic [4:0]            ring_index,
  output logic                  ring_open,
  output logic [15:0]           ring_data,
  output logic                  ring_close,
  output logic [11:0]           ring_tag,
  output logic                  ring_good,
  output logic [1:0]            ring_status,
  output logic                  ring_flush,

  output logic                  trained,
  output logic [3:0][6:0]       taps,
  output logic [7:0]            retrain_count,
  output logic [15:0]           bad_frames,
  output logic [RECEIVER_UPSETS-1:0] upset
);

  // link states, one bit each
  localparam int START        = 0;
  localparam int SETTLE       = 1;
  localparam int TEST         = 2;
  localparam int RECORD       = 3;
  localparam int STEP         = 4;
  localparam int CHOOSE       = 5;
  localparam int GOTO         = 6;
  localparam int ALIGN_SETTLE = 7;
  localparam int ALIGN        = 8;
  localparam int NEXT         = 9;
  localparam int DESKEW       = 10;
  localparam int CONFIRM      = 11;
  localparam int TRAINED      = 12;
  localparam int LINK_STATES  = 13;

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_HUNT,
    TEST_SELECT,
    TEST_PASS,
    TEST_FAIL
  } test_state_t;

  // probe states, one bit each
  localparam int PROBE_IDLE     = 0;
  localparam int PROBE_START    = 1;
  localparam int PROBE_OUT      = 2;
  localparam int PROBE_WAIT     = 3;
  localparam int PROBE_ARMED    = 4;
  localparam int PROBE_APPROACH = 5;
  localparam int PROBE_HOLD     = 6;
  localparam int PROBE_EVAL     = 7;
  localparam int PROBE_FOLLOW   = 8;
  localparam int PROBE_GUARD    = 9;
  localparam int PROBE_RETURN   = 10;
  localparam int PROBE_NEXT     = 11;
  localparam int PROBE_STATES   = 12;

  // The sweep tests every second tap, 0 to 126.
  localparam int LAST_SWEEP_TAP = MAX_TAP - 1;
  localparam int START_CYCLES   = 4;
  localparam int DESKEW_CYCLES  = 32;
  localparam int TEST_CYCLES    = (HUNT_FRAMES + 2) * FRAME_WORDS;
  localparam int CONFIRM_CYCLES = 8 * FRAME_WORDS;
  localparam int TIMER_WIDTH    = $clog2((TEST_CYCLES > CONFIRM_CYCLES ? TEST_CYCLES : CONFIRM_CYCLES) + 1);
  localparam int FRAMES_WIDTH   = $clog2(HUNT_FRAMES);
  localparam int PROBE_WIDTH    = $clog2(PROBE_INTERVAL > 8 ? PROBE_INTERVAL : 8);

  // The probe step is decided at this position of the frame before the
  // probed one, and the tap stays out for raw nibbles 2 to 21 of the probed
  // frame. The pair waits APPROACH_STEPS taps inside its inner point and
  // walks there in the last nibbles of the frame before, so that frame and
  // the one after never see a tap closer than two taps to the probe point.
  localparam int HOLD_FIRST        = 2;
  localparam int HOLD_POSITION     = (2 * FRAME_WORDS - 4 - MOVE_LATENCY + HOLD_FIRST) % FRAME_WORDS;
  localparam int HOLD_NIBBLES      = 20;
  localparam int HOLD_LAST         = (HOLD_POSITION + HOLD_NIBBLES - 1) % FRAME_WORDS;
  localparam int APPROACH_STEPS    = 3;
  localparam int APPROACH_POSITION = (HOLD_POSITION - 2 * APPROACH_STEPS - 2 + FRAME_WORDS) % FRAME_WORDS;

  if (MAX_SKEW > 3 || MAX_SKEW < 1) begin : g_skew_check
    $error("link_receiver: MAX_SKEW must be 1 to 3");
  end
  if (HUNT_FRAMES < 2 || SETTLE_CYCLES >= TEST_CYCLES) begin : g_test_check
    $error("link_receiver: HUNT_FRAMES must be at least 2 and SETTLE_CYCLES below the test time");
  end
  if (PROBE_INTERVAL < 2) begin : g_probe_check
    $error("link_receiver: PROBE_INTERVAL must be at least 2");
  end
  // The pair is armed in word 2, up to MAX_SKEW + 2 positions later on the
  // pair's own count, and must be armed before its approach starts.
  if (APPROACH_POSITION <= WORD_FIRST + MAX_SKEW + 2 || APPROACH_POSITION >= HOLD_POSITION) begin : g_approach_check
    $error("link_receiver: MOVE_LATENCY leaves no room for the probe approach");
  end

  // voted state
  logic [LINK_STATES-1:0]  state;
  logic [TIMER_WIDTH-1:0]  timer;
  logic [1:0]              active;
  logic [4:0]              word_position;
  logic [3:0][1:0]         skew;
  logic                    confirmed;
  logic [1:0]              bad_run;
  logic [4:0]              frame_cycle;
  logic [1:0]              frame_local;
  logic                    timing_valid;
  logic [1:0]              slot;
  logic                    frame_active;
  logic [PROBE_STATES-1:0] probe_state;
  logic [PROBE_WIDTH-1:0]  probe_timer;
  logic                    probe_side;
  logic [6:0]              tap;
  logic                    move;
  logic                    direction;
  logic                    load_n;
  test_state_t             test_state;
  logic [FRAMES_WIDTH-1:0] frames_seen;
  logic [7:0]              run_length;
  logic [6:0]              best_end;
  logic [7:0]              best_width;

  logic [LINK_STATES-1:0]  state_next;
  logic [TIMER_WIDTH-1:0]  timer_next;
  logic [1:0]              active_next;
  logic [4:0]              word_position_next;
  logic                    confirmed_next;
  logic [1:0]              bad_run_next;
  logic [4:0]              frame_cycle_next;
  logic [1:0]              frame_local_next;
  logic                    timing_valid_next;
  logic [1:0]              slot_next;
  logic                    frame_active_next;
  logic [PROBE_STATES-1:0] probe_state_next;
  logic [PROBE_WIDTH-1:0]  probe_timer_next;
  logic                    probe_side_next;
  logic                    tap_write;
  logic [6:0]              tap_next;
  logic                    move_next;
  logic                    direction_write;
  logic                    direction_next;
  test_state_t             test_state_next;
  logic                    frames_write;
  logic [FRAMES_WIDTH-1:0] frames_next;
  logic                    run_write;
  logic [7:0]              run_length_next;
  logic                    best_write;
  logic [6:0]              best_end_next;
  logic [7:0]              best_width_next;

  // pairs
  logic [3:0][3:0] nibbles;
  logic [3:0][4:0] positions;
  logic [3:0][6:0] centres;
  logic [3:0][5:0] margins;
  logic            load;
  logic            hunt;
  logic            hunt_hit;
  logic [1:0]      hunt_offset;
  logic            lock;
  logic [1:0]      lock_offset;
  logic            choose_done;
  logic [6:0]      chosen_centre;
  logic [5:0]      chosen_margin;
  logic            park;
  logic [6:0]      centre;
  logic            deskew_pass;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    link_pair pair (
      .clk,
      .reset,
      .pair_data     (link_data[4*p +: 4]),
      .selected      (active == 2'(p)),
      .load,
      .hunt,
      .lock,
      .lock_offset,
      .park,
      .park_centre   (centre),
      .choose        (choose_done),
      .chosen_margin,
      .nibble        (nibbles[p]),
      .position      (positions[p]),
      .centre        (centres[p]),
      .margin        (margins[p]),
      .upset         (upset[LINK_UPSETS + PAIR_UPSETS * p +: PAIR_UPSETS])
    );
  end

  // active pair
  // The walking tap and the centre here are the active pair's. Every other
  // pair sits at its parked centre, which is 0 from the load of all delay
  // cells until the pair has been trained.
  logic [5:0] margin_active;
  logic [4:0] position_active;
  logic [6:0] centre_following;

  always_comb
    for (int p = 0; p < PAIRS; p++) taps[p] = active == 2'(p) ? tap : centres[p];

  // The tap test reads its table at the active pair's position through a
  // one-hot copy of the pair number, one cycle old, which keeps the vote off
  // that path. The pair number never changes during a test.
  logic [3:0] active_select;

  always_ff @(posedge clk)
    active_select <= 4'b0001 << active;

  always_comb begin
    margin_active   = margins[active];
    position_active = '0;
    for (int p = 0; p < PAIRS; p++)
      if (active_select[p]) position_active = position_active | positions[p];
  end

  // pair skew
  // Each pair's position is taken relative to pair 0 in the range -12 to 11,
  // and every pair is delayed to the latest one. The relative positions don't
  // change while the pairs hold their lock, so one subtractor visits the pairs
  // in turn: every round of eight cycles finds the latest pair first and then
  // the delay of each pair, and the deskew state waits for a whole round after
  // the last lock.
  logic [2:0]         skew_step;
  logic [4:0]         skew_position;
  logic [4:0]         skew_base;
  logic [1:0]         skew_pair_read;
  logic               skew_second_read;
  logic [1:0]         skew_pair;
  logic               skew_second;
  logic signed [5:0]  relative;
  logic signed [5:0]  latest_seen;
  logic signed [5:0]  latest;
  logic               skew_ok_seen;
  logic [3:0][1:0]    skew_found;
  logic               skew_ok;
  logic [4:0]         deskew_position;

  always_ff @(posedge clk) begin
    logic signed [5:0] difference;
    logic signed [5:0] spread;
    logic              ok;

    skew_step        <= skew_step + 3'd1;
    skew_position    <= positions[skew_step[1:0]];
    skew_base        <= positions[0];
    skew_pair_read   <= skew_step[1:0];
    skew_second_read <= skew_step[2];

    skew_pair   <= skew_pair_read;
    skew_second <= skew_second_read;
    difference   = $signed({1'b0, skew_position}) - $signed({1'b0, skew_base});
    relative    <= difference < -6'sd12 ? difference + 6'sd24
                 : difference > 6'sd11 ? difference - 6'sd24 : difference;

    spread = relative - latest;
    ok     = (skew_pair == 2'd0 || skew_ok_seen) && (spread[5] || spread[4:0] <= 5'(MAX_SKEW));
    if (!skew_second) begin
      if (skew_pair == 2'd0 || relative < latest_seen) latest_seen <= relative;
      if (skew_pair == 2'd3) latest <= relative < latest_seen ? relative : latest_seen;
    end else begin
      skew_found[skew_pair] <= spread[1:0];
      skew_ok_seen          <= ok;
      if (skew_pair == 2'd3) skew_ok <= ok;
    end
  end

  // Registered, so it is taken one position ahead.
  always_ff @(posedge clk) begin
    logic [5:0] ahead;
    ahead = {1'b0, positions[0]} + 6'd1 - {4'd0, skew_found[0]};
    if (ahead[5]) ahead = ahead + 6'(FRAME_WORDS);
    else if (ahead >= 6'(FRAME_WORDS)) ahead = ahead - 6'(FRAME_WORDS);
    deskew_position <= ahead[4:0];
  end

  // deskew lines and word register
  logic [3:0][MAX_SKEW-1:0][3:0] skew_line;
  logic [15:0]                   word;

  always_ff @(posedge clk)
    for (int p = 0; p < PAIRS; p++) begin
      skew_line[p] <= {skew_line[p][MAX_SKEW-2:0], nibbles[p]};
      word[4*p +: 4] <= skew[p] == 2'd0 ? nibbles[p] : skew_line[p][skew[p] - 2'd1];
    end

  // position flags of the next cycle
  // They come from the present position rather than the next one, which
  // keeps the increment off their paths. Deskew is the only jump of the word
  // position, and hunt and lock are the only jumps of a pair's position.
  localparam int APPROACH_BEFORE = (APPROACH_POSITION + FRAME_WORDS - 1) % FRAME_WORDS;
  localparam int HOLD_BEFORE     = (HOLD_POSITION + FRAME_WORDS - 1) % FRAME_WORDS;
  localparam int LAST_BEFORE     = (HOLD_LAST + FRAME_WORDS - 1) % FRAME_WORDS;

  logic at_sync;
  logic at_header;
  logic at_first;
  logic at_segment;
  logic at_status;
  logic at_crc;
  logic       at_approach;
  logic       at_hold;
  logic       at_hold_last;
  logic       at_frame_end;
  logic [3:0] ends_next;
  logic [3:0] approaches_next;
  logic [3:0] holds_next;
  logic [3:0] hold_lasts_next;

  function automatic logic word_next_is(logic jump, logic [4:0] jump_position, logic [4:0] position, int index);
    return jump ? jump_position == 5'(index) : position == 5'((index + FRAME_WORDS - 1) % FRAME_WORDS);
  endfunction

  always_comb
    for (int p = 0; p < PAIRS; p++) begin
      ends_next[p]       = positions[p] == 5'(FRAME_WORDS - 2);
      approaches_next[p] = positions[p] == 5'(APPROACH_BEFORE);
      holds_next[p]      = positions[p] == 5'(HOLD_BEFORE);
      hold_lasts_next[p] = positions[p] == 5'(LAST_BEFORE);
    end

  always_ff @(posedge clk) begin
    at_sync      <= word_next_is(deskew_pass, deskew_position, word_position, WORD_SYNC);
    at_header    <= word_next_is(deskew_pass, deskew_position, word_position, WORD_HEADER);
    at_first     <= word_next_is(deskew_pass, deskew_position, word_position, WORD_FIRST);
    at_segment   <= deskew_pass ? deskew_position >= 5'(WORD_FIRST) && deskew_position <= 5'(WORD_LAST)
                                : word_position >= 5'(WORD_FIRST - 1) && word_position <= 5'(WORD_LAST - 1);
    at_status    <= word_next_is(deskew_pass, deskew_position, word_position, WORD_STATUS);
    at_crc       <= word_next_is(deskew_pass, deskew_position, word_position, WORD_CRC);
    // The probe hold is used only while trained, when no pair hunts or locks.
    at_approach  <= approaches_next[active];
    at_hold      <= holds_next[active];
    at_hold_last <= hold_lasts_next[active];
    at_frame_end <= ends_next[active] && !hunt && !lock;
  end

  // timer flags
  // The done flag is high exactly while the count is zero, because every
  // load is at least two. The probe flags and the full run of bad frames
  // come from counts one cycle old, which is right because those counts
  // never change in the cycle before a verdict.
  logic timer_done;
  logic timer_load;
  logic probe_due;
  logic probe_late;
  logic probe_counted;
  logic run_full;

  always_ff @(posedge clk) begin
    timer_done    <= !timer_load && timer <= TIMER_WIDTH'(1);
    probe_due     <= probe_timer == PROBE_WIDTH'(PROBE_INTERVAL - 1);
    probe_late    <= probe_timer == PROBE_WIDTH'(7);
    probe_counted <= probe_timer != '0;
    run_full      <= bad_run == 2'd3;
  end

  // frame checks
  logic        sync_ok;
  logic        header_ok;
  logic [11:0] tag;
  logic [15:0] crc;
  logic [1:0]  upstream_status;
  logic        frame_good;
  logic [11:0] tag_expected;
  logic        tag_follows;
  logic        previous_good;
  logic        verdict;

  logic [1:0] slot_frame;
  assign slot_frame = frame_local + (frame_cycle >= 5'(SLOT_SPLIT) ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (at_sync) sync_ok <= word == SYNC_WORD;
    if (at_header) begin
      header_ok <= word[3:1] == 3'(LINK) && !word[0];
      tag       <= word[15:4];
    end
    if (at_status) upstream_status <= word[15:14];
    if (at_crc) frame_good <= sync_ok && header_ok && crc == word;
    if (at_header) crc <= crc_word(16'hFFFF, word);
    else if (!at_sync && !at_crc) crc <= crc_word(crc, word);

    if (verdict) previous_good <= frame_good;
    if (verdict && frame_good) tag_expected <= tag + 12'd1;

    // Both tags are steady for a frame before the verdict, so the
    // comparison is registered.
    tag_follows <= tag == tag_expected;
  end

  // Every use of a verdict is gated by the confirming or trained state,
  // except the last frame's result and tag, which may follow every frame.
  assign verdict = at_sync;

  // frame boundary from the tick domain
  logic       toggle_sync;
  logic       toggle_seen;
  logic       boundary;
  logic [1:0] boundary_delay;
  logic       number_load;

  tmr_sync #(.STAGES(2)) toggle_synchronizer (.clk, .data_in(frame_toggle), .data_out(toggle_sync));

  always_ff @(posedge clk) begin
    toggle_seen    <= toggle_sync;
    boundary_delay <= {boundary_delay[0], boundary};
  end

  assign boundary    = toggle_sync ^ toggle_seen;
  assign number_load = boundary_delay[1];

  // tap test of the active pair
  // The test reads the active pair's raw nibbles through its own history,
  // which has the same latency as the pair's, so a lock found here holds for
  // the pair's nibbles.
  logic [4:0][3:0] test_history;
  logic [3:0]      sync_nibble;
  logic [3:0]      zero_mask;
  logic [3:0]      match;
  logic [3:0][1:0] parity;

  always_ff @(posedge clk)
    test_history <= {test_history[3:0], link_data[4*active +: 4]};

  function automatic logic [3:0] history_slice(logic [7:0] window, logic [1:0] bit_offset);
    return window[7 - bit_offset -: 4];
  endfunction

  // The pattern of the active pair is registered. The pair number changes
  // only when training moves on, long before the next test.
  logic header_pair;

  always_ff @(posedge clk) begin
    sync_nibble <= SYNC_WORD[4*active +: 4];
    zero_mask   <= active == 2'd3 ? 4'b0011 : 4'b1111;
    header_pair <= active == 2'd0;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] word_header;
      logic [3:0] word_sync;
      logic [3:0] word_crc;
      logic [3:0] word_status;
      word_header = history_slice({test_history[1], test_history[0]}, 2'(b));
      word_sync   = history_slice({test_history[2], test_history[1]}, 2'(b));
      word_crc    = history_slice({test_history[3], test_history[2]}, 2'(b));
      word_status = history_slice({test_history[4], test_history[3]}, 2'(b));
      match[b]  = word_sync == sync_nibble && (word_status & zero_mask) == 4'd0
               && (!header_pair || word_header == {3'(LINK), 1'b0});
      parity[b] = {^word_crc[3:2], ^word_crc[1:0]};
    end
  end

  // One entry per position of the frame, read in one cycle and rewritten in
  // the next. Every entry comes round again only 24 cycles later. The table
  // is scratch state: an upset can only spoil this training attempt, which
  // the link check then rejects.
  typedef struct packed {
    logic [3:0]      alive;
    logic [3:0]      changed;
    logic [3:0][1:0] parity;
  } candidate_t;

  (* ram_style = "distributed" *) candidate_t candidates [FRAME_WORDS];
  candidate_t      entry;
  candidate_t      entry_next;
  logic [4:0]      entry_address;
  logic            entry_first;
  logic            entry_hunting;
  logic            entry_selecting;
  logic [3:0]      entry_match;
  logic [3:0][1:0] entry_parity;
  logic            entry_last;

  always_ff @(posedge clk) begin
    entry           <= candidates[position_active];
    entry_address   <= position_active;
    entry_first     <= frames_seen == '0;
    entry_hunting   <= test_state == TEST_HUNT;
    entry_selecting <= test_state == TEST_SELECT;
    entry_match     <= match;
    entry_parity    <= parity;
    entry_last      <= at_frame_end;
  end

  always_comb begin
    entry_next.parity = entry_parity;
    if (entry_first) begin
      entry_next.alive   = entry_match;
      entry_next.changed = '0;
    end else begin
      entry_next.alive = entry.alive & entry_match;
      for (int b = 0; b < 4; b++)
        entry_next.changed[b] = entry.changed[b] || entry.parity[b] != entry_parity[b];
    end
  end

  always_ff @(posedge clk)
    if (entry_hunting) candidates[entry_address] <= entry_next;

  // A hit means the nibble one cycle back was word 1, so the nibble now
  // being formed is word 2. The lock reaches the pair one cycle later, when
  // the nibble being formed is word 3, and the two nibbles formed meanwhile
  // still use the old offset, which nobody reads. The lock counts only while
  // the test shows its pass, so a stray lock flag can't move a trained pair.
  logic [3:0] select_hits;
  logic       lock_hit;

  always_comb begin
    select_hits = entry.alive & entry.changed & entry_match;
    hunt_hit    = test_state == TEST_SELECT && entry_selecting && select_hits != 4'd0;
    hunt_offset = select_hits[0] ? 2'd0 : select_hits[1] ? 2'd1 : select_hits[2] ? 2'd2 : 2'd3;
  end

  always_ff @(posedge clk) begin
    lock_hit    <= hunt_hit;
    lock_offset <= hunt_offset;
  end

  assign lock = lock_hit && test_state == TEST_PASS;

  // test result, registered
  logic passed;
  logic failed;

  always_ff @(posedge clk) begin
    passed <= test_state == TEST_PASS;
    failed <= test_state == TEST_FAIL;
  end

  // eye record
  // The lengths change only at records, which are at least a settle time
  // apart, so the comparisons are registered. A run counts two for every
  // passing tap tested and spans one tap less, from its first to its last
  // passing tap. A passing record at the last tap tested closes its run
  // with one more.
  logic run_at_least;
  logic run_beyond;
  logic at_last_tap;
  logic run_open;
  logic eye_found;

  always_ff @(posedge clk) begin
    run_at_least <= run_length >= best_width;
    run_beyond   <= run_length > best_width + 8'd1;
    at_last_tap  <= tap == 7'(LAST_SWEEP_TAP);
    run_open     <= run_length != 8'd0;
    eye_found    <= best_width >= 8'(MIN_EYE);
  end

  // centre and margin of the best run
  // The margin takes two stages. The record changes only at records, and
  // the choice is taken six cycles into CHOOSE.
  logic [6:0] half_width;
  logic [7:0] margin_left;

  assign half_width = best_width[7:1];

  always_ff @(posedge clk) begin
    margin_left   <= {1'b0, half_width} - 8'(GUARD) - {7'd0, !best_width[0]};
    chosen_centre <= best_end - half_width;
    chosen_margin <= margin_left[7] || margin_left == 8'd0 ? 6'd1 : margin_left[5:0];
  end

  // probe points of the active pair on the side due
  // The inner point lies one tap inside the probe point, and the probe point
  // must lie within the taps 0 to 127. The waiting point lies APPROACH_STEPS
  // taps further in, but never beyond the centre. Rebuilt every cycle from
  // the voted centre and margin, so an upset here lasts at most three cycles.
  logic [6:0] probe_centre;
  logic [5:0] probe_margin;
  logic [5:0] wait_margin;
  logic [7:0] probe_sum;
  logic [6:0] wait_point;
  logic       probe_valid;
  logic [6:0] probe_inner;
  logic [6:0] probe_tap;

  always_ff @(posedge clk) begin
    probe_centre <= centre;
    probe_margin <= margin_active;
    wait_margin  <= margin_active > 6'(APPROACH_STEPS + 1) ? margin_active - 6'(APPROACH_STEPS + 1) : 6'd0;
    probe_sum    <= {1'b0, probe_centre}
                  + (probe_side ? {2'b0, probe_margin} - 8'd1 : 8'd1 - {2'b0, probe_margin});
    wait_point   <= probe_side ? probe_centre + {1'b0, wait_margin} : probe_centre - {1'b0, wait_margin};
    probe_valid  <= !probe_sum[7] && (probe_side ? probe_sum[6:0] != 7'(MAX_TAP) : probe_sum[6:0] != 7'd0);
  end

  assign probe_inner = probe_sum[6:0];
  assign probe_tap = probe_side ? tap + 7'd1 : tap - 7'd1;

  // walk target and walker decisions, one cycle old
  // The active pair walks to its waiting point and then to its inner point
  // while it probes, and to its centre otherwise, from the end of the hold
  // on. The tap is compared with all three at once and the state picks the
  // result. A step is taken only in a cycle after MOVE was high, when these
  // reflect the stepped tap. The states that wait for the walk give the
  // flags a cycle to catch up with a new target. The tap arithmetic itself
  // uses the voted tap, so the tap register and the delay cell can't
  // disagree.
  logic       toward_wait;
  logic       toward_inner;
  logic [2:0] goal_needed;
  logic [2:0] goal_down;
  logic [1:0] goal;
  logic       walk_needed;
  logic       walk_down;
  logic       settled;

  always_comb begin
    toward_wait  = probe_state[PROBE_START] || probe_state[PROBE_OUT] || probe_state[PROBE_WAIT]
                || probe_state[PROBE_ARMED];
    toward_inner = probe_state[PROBE_APPROACH];
    goal         = toward_inner ? 2'd1 : toward_wait ? 2'd0 : 2'd2;
    goal_needed  = {tap != centre, tap != probe_inner, tap != wait_point};
    goal_down    = {centre < tap, probe_inner < tap, wait_point < tap};
  end

  always_ff @(posedge clk) begin
    walk_needed <= goal_needed[goal];
    walk_down   <= goal_down[goal];
    settled     <= !goal_needed[goal] && !move;
  end

  // link state
  logic restart;
  logic last_pair;

  // A restart enters START with one cycle more than a reset does, which is
  // how the retrain counter tells them apart.
  assign restart   = state[START] && timer == TIMER_WIDTH'(START_CYCLES + 1);
  assign last_pair = active == 2'(PAIRS - 1);

  // transitions
  logic start_done;
  logic settle_done;
  logic test_done;
  logic record_last;
  logic record_more;
  logic goto_fail;
  logic goto_done;
  logic align_go;
  logic align_pass;
  logic align_fail;
  logic deskew_fail;
  logic confirm_pass;
  logic confirm_fail;
  logic link_lost;

  always_comb begin
    start_done   = state[START] && timer_done;
    settle_done  = state[SETTLE] && timer_done;
    test_done    = state[TEST] && (passed || failed || timer_done);
    record_last  = state[RECORD] && tap == 7'(LAST_SWEEP_TAP);
    record_more  = state[RECORD] && tap != 7'(LAST_SWEEP_TAP);
    choose_done  = state[CHOOSE] && timer_done;
    goto_fail    = state[GOTO] && timer_done && !eye_found;
    goto_done    = state[GOTO] && timer_done && eye_found && settled;
    align_go     = state[ALIGN_SETTLE] && timer_done;
    align_pass   = state[ALIGN] && passed;
    align_fail   = state[ALIGN] && !passed && (failed || timer_done);
    deskew_pass  = state[DESKEW] && timer_done && skew_ok;
    deskew_fail  = state[DESKEW] && timer_done && !skew_ok;
    confirm_pass = state[CONFIRM] && verdict && frame_good && confirmed
                && tag_follows;
    confirm_fail = state[CONFIRM] && !confirm_pass && timer_done;
    link_lost    = state[TRAINED] && verdict && !frame_good && run_full;
  end

  always_comb begin
    state_next               = '0;
    state_next[START]        = goto_fail || align_fail || deskew_fail || confirm_fail || link_lost
                            || (state[START] && !start_done);
    state_next[SETTLE]       = start_done || state[STEP] || state[NEXT] || (state[SETTLE] && !settle_done);
    state_next[TEST]         = settle_done || (state[TEST] && !test_done);
    state_next[RECORD]       = test_done;
    state_next[STEP]         = record_more;
    state_next[CHOOSE]       = record_last || (state[CHOOSE] && !choose_done);
    state_next[GOTO]         = choose_done || (state[GOTO] && !goto_fail && !goto_done);
    state_next[ALIGN_SETTLE] = goto_done || (state[ALIGN_SETTLE] && !align_go);
    state_next[ALIGN]        = align_go || (state[ALIGN] && !align_pass && !align_fail);
    state_next[NEXT]         = align_pass && !last_pair;
    state_next[DESKEW]       = (align_pass && last_pair) || (state[DESKEW] && !timer_done);
    state_next[CONFIRM]      = deskew_pass || (state[CONFIRM] && !confirm_pass && !confirm_fail);
    state_next[TRAINED]      = confirm_pass || (state[TRAINED] && !link_lost);
  end

  // Timer loads come from different states, so they never coincide. Every
  // load is at least two, so the registered done flag can be worked out from
  // the current count, and it also stops the count at zero. The trained link
  // doesn't use the timer.
  logic load_settle;
  logic load_test;
  logic load_three;
  logic load_six;
  logic load_deskew;
  logic load_confirm;
  logic load_restart;
  logic probe_decide;
  logic step_hold;

  always_comb begin
    load_settle  = start_done || state[STEP] || state[NEXT] || goto_done;
    load_test    = settle_done || align_go;
    load_three   = state[RECORD];
    load_six     = choose_done;
    load_deskew  = align_pass && last_pair;
    load_confirm = deskew_pass;
    load_restart = goto_fail || align_fail || deskew_fail || confirm_fail || link_lost;
    timer_load   = load_settle || load_test || load_three || load_six || load_deskew || load_confirm
                || load_restart;
    timer_next   = ({TIMER_WIDTH{load_settle}} & TIMER_WIDTH'(SETTLE_CYCLES))
                 | ({TIMER_WIDTH{load_test}} & TIMER_WIDTH'(TEST_CYCLES))
                 | ({TIMER_WIDTH{load_three}} & TIMER_WIDTH'(3))
                 | ({TIMER_WIDTH{load_six}} & TIMER_WIDTH'(6))
                 | ({TIMER_WIDTH{load_deskew}} & TIMER_WIDTH'(DESKEW_CYCLES))
                 | ({TIMER_WIDTH{load_confirm}} & TIMER_WIDTH'(CONFIRM_CYCLES))
                 | ({TIMER_WIDTH{load_restart}} & TIMER_WIDTH'(START_CYCLES + 1))
                 | ({TIMER_WIDTH{!timer_load && !timer_done}} & (timer - TIMER_WIDTH'(1)));
  end

  // word alignment and the run of bad frames
  always_comb begin
    word_position_next = deskew_pass ? deskew_position
                       : word_position == 5'(FRAME_WORDS - 1) ? 5'd0 : word_position + 5'd1;

    confirmed_next = confirmed;
    if (deskew_pass) confirmed_next = 1'b0;
    if (state[CONFIRM] && verdict && !confirm_pass) confirmed_next = frame_good;

    bad_run_next = bad_run;
    if (confirm_pass) bad_run_next = '0;
    if (state[TRAINED] && verdict) bad_run_next = frame_good ? 2'd0 : bad_run + 2'd1;
  end

  // tap test state
  assign load = state[START];
  assign hunt = settle_done || align_go;

  always_comb begin
    test_state_next = test_state;
    unique case (test_state)
      TEST_HUNT:
        if (at_frame_end && frames_seen == FRAMES_WIDTH'(HUNT_FRAMES - 1)) test_state_next = TEST_SELECT;
      TEST_SELECT:
        if (hunt_hit) test_state_next = TEST_PASS;
        else if (entry_selecting && entry_last) test_state_next = TEST_FAIL;
      default: ;
    endcase
    if (load || state[RECORD] || state[NEXT]) test_state_next = TEST_IDLE;
    if (hunt) test_state_next = TEST_HUNT;

    frames_write = hunt || (test_state == TEST_HUNT && at_frame_end);
    frames_next  = hunt ? '0 : frames_seen + FRAMES_WIDTH'(1);
  end

  // eye record of the active pair
  // A failing tap closes a run that is longer than the best so far. START
  // and NEXT clear the record for the next pair's sweep.
  logic clear_record;
  logic close_pass;
  logic close_fail;

  always_comb begin
    clear_record    = load || state[NEXT];
    close_pass      = state[RECORD] && passed && at_last_tap && run_at_least;
    close_fail      = state[RECORD] && !passed && run_open && run_beyond;
    run_write       = clear_record || state[RECORD];
    run_length_next = state[RECORD] && passed ? run_length + 8'd2 : 8'd0;
    best_write      = clear_record || close_pass || close_fail;
    best_width_next = clear_record ? 8'd0 : close_pass ? run_length + 8'd1 : run_length - 8'd1;
    best_end_next   = close_pass ? tap : tap - 7'd2;
  end

  // probes
  // One pair at a time walks to its waiting point and is armed in word 2 of
  // a frame that was preceded by a good one. Late in that frame it walks on
  // to its inner point, steps out at its hold position and stays there for
  // the probed frame, then walks back to its centre. The second verdict
  // after the arm is the probed frame's. A bad frame while the pair walks
  // out, waits or approaches ends the probe as a failed one. A probe that
  // has not ended within eight frames sends the pair back to its centre.
  logic probe_fail;
  logic probe_advance;
  logic probe_timeout;
  logic step_walk;

  // The probe timer counts verdicts. It starts again whenever a probe
  // starts, is armed or decided and whenever the probes move on or time out.
  logic probe_start;
  logic probe_arm;
  logic probe_done;

  // The first verdict after the arm is for the frame before the probed one.
  // If that frame is bad, the probe fails at once and the pair heads back
  // while the probed frame is still arriving. The return waits two cycles,
  // for the centre to follow and for the settled flag of the new target.
  // Settled is registered, so a walk also gets one cycle in START with the
  // new target before it is believed.
  logic decide_out;
  logic decide_hold;
  logic to_wait;
  logic to_approach;
  logic to_hold;
  logic to_eval;
  logic skip;
  logic return_done;
  logic timeout_out;
  logic timeout_return;

  always_comb begin
    probe_start    = probe_state[PROBE_IDLE] && verdict && probe_due && probe_valid;
    skip           = probe_state[PROBE_IDLE] && verdict && probe_due && !probe_valid;
    decide_out     = (probe_state[PROBE_OUT] || probe_state[PROBE_WAIT]) && verdict && !frame_good;
    to_wait        = probe_state[PROBE_OUT] && settled && !decide_out;
    probe_arm      = probe_state[PROBE_WAIT] && at_first && previous_good;
    timeout_out    = ((probe_state[PROBE_OUT] && !settled) || probe_state[PROBE_WAIT])
                  && verdict && frame_good && probe_late;
    decide_hold    = (probe_state[PROBE_ARMED] || probe_state[PROBE_APPROACH] || probe_state[PROBE_HOLD]
                      || probe_state[PROBE_EVAL]) && verdict && (probe_counted || !frame_good);
    to_approach    = probe_state[PROBE_ARMED] && at_approach && !decide_hold;
    to_hold        = probe_state[PROBE_APPROACH] && at_hold && !decide_hold;
    to_eval        = probe_state[PROBE_HOLD] && at_hold_last && !decide_hold;
    return_done    = probe_state[PROBE_RETURN] && settled;
    timeout_return = probe_state[PROBE_RETURN] && !settled && verdict && probe_late;

    probe_decide   = decide_out || decide_hold;
    probe_done     = skip || return_done;
    probe_timeout  = timeout_out || timeout_return;
    probe_advance  = probe_state[PROBE_NEXT];

    probe_state_next                 = '0;
    probe_state_next[PROBE_IDLE]     = (probe_state[PROBE_IDLE] && !(verdict && probe_due))
                                    || probe_state[PROBE_NEXT] || probe_timeout;
    probe_state_next[PROBE_START]    = probe_start;
    probe_state_next[PROBE_OUT]      = probe_state[PROBE_START]
                                    || (probe_state[PROBE_OUT] && !decide_out && !to_wait && !timeout_out);
    probe_state_next[PROBE_WAIT]     = to_wait
                                    || (probe_state[PROBE_WAIT] && !decide_out && !probe_arm && !timeout_out);
    probe_state_next[PROBE_ARMED]    = probe_arm || (probe_state[PROBE_ARMED] && !decide_hold && !to_approach);
    probe_state_next[PROBE_APPROACH] = to_approach || (probe_state[PROBE_APPROACH] && !decide_hold && !to_hold);
    probe_state_next[PROBE_HOLD]     = to_hold || (probe_state[PROBE_HOLD] && !decide_hold && !to_eval);
    probe_state_next[PROBE_EVAL]     = to_eval || (probe_state[PROBE_EVAL] && !decide_hold);
    probe_state_next[PROBE_FOLLOW]   = probe_decide;
    probe_state_next[PROBE_GUARD]    = probe_state[PROBE_FOLLOW];
    probe_state_next[PROBE_RETURN]   = probe_state[PROBE_GUARD]
                                    || (probe_state[PROBE_RETURN] && !return_done && !timeout_return);
    probe_state_next[PROBE_NEXT]     = probe_done;

    probe_timer_next = verdict ? probe_timer + PROBE_WIDTH'(1) : probe_timer;
    if (probe_start || probe_arm || probe_decide || probe_done || probe_timeout) probe_timer_next = '0;

    if (!state[TRAINED]) begin
      probe_state_next = PROBE_STATES'(1) << PROBE_IDLE;
      probe_timer_next = '0;
      probe_start      = 1'b0;
      probe_arm        = 1'b0;
      probe_decide     = 1'b0;
      probe_done       = 1'b0;
      probe_advance    = 1'b0;
      probe_timeout    = 1'b0;
    end

    probe_fail = probe_decide && !frame_good;
  end

  // active pair and probe side
  // Training takes the pairs in turn. A trained link probes the last trained
  // pair first and goes on in pair order, turning to the other side of the
  // eyes after pair 3.
  always_comb begin
    active_next     = active;
    probe_side_next = probe_side;
    if (load) active_next = '0;
    if (state[NEXT] || probe_advance) active_next = active + 2'd1;
    if (probe_advance && last_pair) probe_side_next = !probe_side;
  end

  // centre of the active pair
  // The centre is parked in the pair when training or probing moves on to
  // the next pair, which brings its own. A failed probe moves the centre one
  // tap away from the probed side, as far as the tap range allows, in the
  // first cycle of the return.
  logic       probe_failed;
  logic       follow;
  logic       centre_write;
  logic [6:0] centre_next;

  // The next pair's centre and the followed centre are worked out a cycle
  // ahead into a triplicated register. The first is read only when the
  // probes move on and the second only in the cycle after a decision, and
  // neither the pair, the side nor a centre changes in the cycle before.
  logic [6:0] centre_followed;
  logic       centre_room;

  always_ff @(posedge clk)
    probe_failed <= probe_fail;

  tmr_reg #(.WIDTH(15)) follow_reg (
    .clk, .reset, .write_enable(1'b1),
    .write_data({centres[active + 2'd1], probe_side ? centre - 7'd1 : centre + 7'd1,
                 probe_side ? centre != 7'd0 : centre != 7'(MAX_TAP)}),
    .value({centre_following, centre_followed, centre_room}), .mismatch(upset[27])
  );

  always_comb begin
    park         = state[NEXT] || probe_advance;
    follow       = probe_failed && probe_state[PROBE_FOLLOW] && centre_room;
    centre_write = load || state[NEXT] || choose_done || probe_advance || follow;
    centre_next  = load || state[NEXT] ? 7'd0
                 : choose_done ? chosen_centre
                 : probe_advance ? centre_following
                 : centre_followed;
  end

  // walker
  // The sweep steps the tap up once in STEP and once more as soon as MOVE
  // is low in SETTLE, so every second tap is tested. The walker takes over
  // from the walk to the centre on. Walk one tap every other cycle.
  // DIRECTION changes only while MOVE is low, so it is steady at every
  // falling edge of MOVE, where DELAYF steps. The walker stands still while
  // the probe step is out and heads for the centre when the hold ends.
  // The walking tap belongs to the active pair, so it takes the next pair's
  // centre when the probes move on. The pair has settled by then, so no step
  // is under way.
  logic walking;
  logic step_sweep;

  always_comb begin
    walking         = !(state[START] || state[SETTLE] || state[TEST] || state[RECORD] || state[STEP]
                        || state[CHOOSE] || state[NEXT]);
    step_sweep      = state[STEP] || (state[SETTLE] && tap[0] && !move);
    step_walk       = walking && !move && walk_needed && !probe_state[PROBE_HOLD];
    step_hold       = probe_state[PROBE_APPROACH] && at_hold && state[TRAINED];
    tap_write       = load || state[NEXT] || step_sweep || step_walk || step_hold || probe_advance;
    tap_next        = load || state[NEXT] ? 7'd0
                    : probe_advance ? centre_following
                    : step_hold ? probe_tap
                    : walk_down && !step_sweep ? tap - 7'd1 : tap + 7'd1;
    move_next       = !load && (step_sweep || step_walk || step_hold);
    direction_write = load || step_sweep || step_walk || step_hold;
    direction_next  = !load && !step_sweep && (step_hold ? !probe_side : walk_down);
  end

  // frame counter
  // Only the slot bits of the local frame number are kept, and the tag
  // check of the proc side covers the rest. The wrap is flagged a cycle
  // ahead. Only a boundary moves the cycle otherwise, and it clears the flag.
  logic frame_last;

  always_ff @(posedge clk)
    frame_last <= frame_cycle == 5'(FRAME_WORDS - 2) && !boundary;

  always_comb begin
    frame_cycle_next  = frame_last ? 5'd0 : frame_cycle + 5'd1;
    frame_local_next  = frame_last ? frame_local + 2'd1 : frame_local;
    timing_valid_next = timing_valid;
    if (boundary) begin
      frame_cycle_next = '0;
      frame_local_next = frame_local + 2'd1;
    end
    if (number_load) begin
      frame_local_next  = frame_slot;
      timing_valid_next = 1'b1;
    end
  end

  // ring slot of the frame starting now
  // The link is trained after this verdict if it confirms now or was
  // trained and is not lost. Spelled out here, because the whole next state
  // is too deep for the frame flag.
  logic trained_after;

  always_comb begin
    trained_after     = (state[CONFIRM] && frame_good && confirmed && tag_follows)
                     || (state[TRAINED] && (frame_good || !run_full));
    slot_next         = slot;
    frame_active_next = frame_active;
    if (at_sync) begin
      slot_next         = slot_frame;
      frame_active_next = trained_after && timing_valid;
    end
  end

  // triplicated registers
  logic [2:0] test_state_bits;

  tmr_reg #(.WIDTH(LINK_STATES), .INIT(LINK_STATES'(1) << START)) state_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(state_next), .value(state), .mismatch(upset[0])
  );
  tmr_reg #(.WIDTH(TIMER_WIDTH), .INIT(TIMER_WIDTH'(START_CYCLES))) timer_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(timer_next), .value(timer), .mismatch(upset[1])
  );
  tmr_reg #(.WIDTH(2)) active_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(active_next), .value(active), .mismatch(upset[2])
  );
  tmr_reg #(.WIDTH(5)) word_position_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(word_position_next), .value(word_position),
    .mismatch(upset[3])
  );
  tmr_reg #(.WIDTH(8)) skew_reg (
    .clk, .reset, .write_enable(deskew_pass), .write_data(skew_found), .value(skew), .mismatch(upset[4])
  );
  tmr_reg #(.WIDTH(1)) confirmed_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(confirmed_next), .value(confirmed), .mismatch(upset[5])
  );
  tmr_reg #(.WIDTH(2)) bad_run_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(bad_run_next), .value(bad_run), .mismatch(upset[6])
  );
  tmr_reg #(.WIDTH(5)) frame_cycle_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(frame_cycle_next), .value(frame_cycle),
    .mismatch(upset[7])
  );
  tmr_reg #(.WIDTH(2)) frame_local_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(frame_local_next), .value(frame_local),
    .mismatch(upset[8])
  );
  tmr_reg #(.WIDTH(1)) timing_valid_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(timing_valid_next), .value(timing_valid),
    .mismatch(upset[9])
  );
  tmr_reg #(.WIDTH(2)) slot_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(slot_next), .value(slot), .mismatch(upset[10])
  );
  tmr_reg #(.WIDTH(1)) frame_active_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(frame_active_next), .value(frame_active),
    .mismatch(upset[11])
  );
  tmr_reg #(.WIDTH(PROBE_STATES), .INIT(PROBE_STATES'(1) << PROBE_IDLE)) probe_state_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(probe_state_next), .value(probe_state),
    .mismatch(upset[12])
  );

  tmr_reg #(.WIDTH(PROBE_WIDTH)) probe_timer_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(probe_timer_next), .value(probe_timer),
    .mismatch(upset[13])
  );
  tmr_reg #(.WIDTH(1)) probe_side_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(probe_side_next), .value(probe_side),
    .mismatch(upset[14])
  );
  tmr_reg #(.WIDTH(7)) tap_reg (
    .clk, .reset, .write_enable(tap_write), .write_data(tap_next), .value(tap), .mismatch(upset[15])
  );
  tmr_reg #(.WIDTH(7)) centre_reg (
    .clk, .reset, .write_enable(centre_write), .write_data(centre_next), .value(centre), .mismatch(upset[26])
  );
  tmr_reg #(.WIDTH(1)) move_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(move_next), .value(move), .mismatch(upset[16])
  );
  tmr_reg #(.WIDTH(1)) direction_reg (
    .clk, .reset, .write_enable(direction_write), .write_data(direction_next), .value(direction),
    .mismatch(upset[17])
  );
  tmr_reg #(.WIDTH(1), .INIT(1'b0)) load_n_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(!load), .value(load_n), .mismatch(upset[18])
  );
  tmr_reg #(.WIDTH(3), .INIT(3'(TEST_IDLE))) test_state_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(test_state_next), .value(test_state_bits),
    .mismatch(upset[19])
  );
  assign test_state = test_state_t'(test_state_bits);

  tmr_reg #(.WIDTH(FRAMES_WIDTH)) frames_reg (
    .clk, .reset, .write_enable(frames_write), .write_data(frames_next), .value(frames_seen),
    .mismatch(upset[20])
  );
  tmr_reg #(.WIDTH(8)) run_length_reg (
    .clk, .reset, .write_enable(run_write), .write_data(run_length_next), .value(run_length),
    .mismatch(upset[21])
  );
  tmr_reg #(.WIDTH(7)) best_end_reg (
    .clk, .reset, .write_enable(close_pass || close_fail), .write_data(best_end_next), .value(best_end),
    .mismatch(upset[22])
  );
  tmr_reg #(.WIDTH(8)) best_width_reg (
    .clk, .reset, .write_enable(best_write), .write_data(best_width_next), .value(best_width),
    .mismatch(upset[23])
  );

  // status counters, saturating
  // The bad-frame increment is registered first, so it counts one cycle
  // after its verdict.
  logic count_bad;

  always_ff @(posedge clk)
    count_bad <= state[TRAINED] && verdict && !frame_good;

  tmr_reg #(.WIDTH(8)) retrain_count_reg (
    .clk, .reset, .write_enable(restart && retrain_count != 8'hFF),
    .write_data(retrain_count + 8'd1), .value(retrain_count), .mismatch(upset[24])
  );
  tmr_reg #(.WIDTH(16)) bad_frames_reg (
    .clk, .reset, .write_enable(count_bad && bad_frames != 16'hFFFF),
    .write_data(bad_frames + 16'd1), .value(bad_frames), .mismatch(upset[25])
  );

  // ring write port
  assign ring_write  = frame_active && at_segment;
  assign ring_open   = frame_active && at_first;
  assign ring_slot   = slot;
  assign ring_index  = word_position - 5'(WORD_FIRST);
  assign ring_data   = word;
  assign ring_close  = frame_active && at_sync;
  assign ring_tag    = tag;
  assign ring_good   = frame_good;
  assign ring_status = upstream_status;
  assign ring_flush  = !state[TRAINED];

  // delay cells
  assign delay_load_n    = {PAIRS{load_n}};
  // The move of the active pair goes out through an AND with the voted pair
  // number. That number only changes while MOVE is low, so no pair sees a
  // glitch.
  always_comb
    for (int p = 0; p < PAIRS; p++) delay_move[p] = move && active == 2'(p);
  assign delay_direction = {PAIRS{direction}};

  assign trained = state[TRAINED];

endmodule
