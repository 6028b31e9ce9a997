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
  parameter int SLOT_SPLIT     = 13,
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

  // link states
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

  // tap test states
  localparam int TEST_IDLE   = 0;
  localparam int TEST_HUNT   = 1;
  localparam int TEST_SELECT = 2;
  localparam int TEST_PASS   = 3;
  localparam int TEST_FAIL   = 4;
  localparam int TEST_STATES = 5;

  // probe states
  localparam int PROBE_IDLE          = 0;
  localparam int PROBE_START         = 1;
  localparam int PROBE_OUT           = 2;
  localparam int PROBE_WAIT          = 3;
  localparam int PROBE_ARMED         = 4;
  localparam int PROBE_APPROACH      = 5;
  localparam int PROBE_HOLD          = 6;
  localparam int PROBE_EVAL          = 7;
  localparam int PROBE_FOLLOW        = 8;
  localparam int PROBE_GUARD         = 9;
  localparam int PROBE_RETURN        = 10;
  localparam int PROBE_NEXT          = 11;
  localparam int PROBE_LOAD          = 12;
  localparam int PROBE_GUARD_FAILED  = 13;
  localparam int PROBE_RETURN_FAILED = 14;
  localparam int PROBE_SHIFT         = 15;
  localparam int PROBE_STATES        = 16;

  // The sweep tests every second tap, 0 to 126.
  localparam int LAST_SWEEP_TAP = MAX_TAP - 1;
  localparam int START_CYCLES   = 4;
  localparam int DESKEW_CYCLES  = 32;
  localparam int TEST_CYCLES    = (HUNT_FRAMES + 2) * FRAME_WORDS;
  localparam int CONFIRM_CYCLES = 8 * FRAME_WORDS;
  localparam int TIMER_WIDTH    = $clog2((TEST_CYCLES > CONFIRM_CYCLES ? TEST_CYCLES : CONFIRM_CYCLES) + 1);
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
  logic                    confirmed;
  logic [1:0]              bad_run;
  logic [4:0]              frame_cycle;
  logic [1:0]              frame_local;
  logic                    timing_valid;
  logic [1:0]              slot;
  logic                    frame_active;
  logic [1:0]              frame_path;
  logic [1:0]              arrival_path;
  logic [PROBE_STATES-1:0] probe_state;
  logic [PROBE_WIDTH-1:0]  probe_timer;
  logic                    probe_side;
  logic [6:0]              tap;
  logic                    move;
  logic                    direction;
  logic                    load_n;
  logic [TEST_STATES-1:0]  test_state;
  logic [6:0]              run_taps;
  logic [6:0]              run_candidate;

  logic [LINK_STATES-1:0]  state_next;
  logic [TIMER_WIDTH-1:0]  timer_next;
  logic [1:0]              active_next;
  logic [4:0]              word_position_next;
  logic [4:0]              active_position;
  logic [4:0]              active_position_next;
  logic                    tap_load;
  logic                    confirmed_next;
  logic [1:0]              bad_run_next;
  logic [4:0]              frame_cycle_next;
  logic [1:0]              frame_local_next;
  logic                    timing_valid_next;
  logic [1:0]              slot_next;
  logic                    frame_active_next;
  logic [1:0]              frame_path_next;
  logic [1:0]              arrival_path_next;
  logic [PROBE_STATES-1:0] probe_state_next;
  logic [PROBE_WIDTH-1:0]  probe_timer_next;
  logic                    probe_side_next;
  logic                    tap_write;
  logic [6:0]              tap_next;
  logic                    move_next;
  logic                    direction_write;
  logic                    direction_next;
  logic [TEST_STATES-1:0]  test_state_next;
  logic                    run_write;
  logic [6:0]              run_taps_next;
  logic [6:0]              run_candidate_next;
  logic                    record_close;
  logic [6:0]              best_taps;
  logic [6:0]              best_taps_next;
  logic [6:0]              centre_ahead;
  logic [6:0]              centre_ahead_next;
  logic [6:0]              next_centre;

  // pairs
  logic [3:0][3:0] nibbles;
  logic [3:0][6:0] centres;
  logic [3:0][6:0] margins;
  logic            load;
  logic            hunt;
  logic            hunt_hit;
  logic [1:0]      hunt_offset;
  logic            lock;
  logic [1:0]      lock_offset;
  logic            choose_done;
  logic            margin_write;
  logic [6:0]      margin_next;
  logic            centre_write;
  logic [6:0]      centre_next;
  logic [6:0]      centre;
  logic            deskew_pass;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    link_pair pair (
      .clk,
      .reset,
      .pair_data     (link_data[4*p +: 4]),
      .selected      (active == 2'(p)),
      .load,
      .lock,
      .lock_offset,
      .centre_write,
      .centre_data   (centre_next),
      .margin_write,
      .margin_data   (margin_next),
      .nibble        (nibbles[p]),
      .centre        (centres[p]),
      .margin        (margins[p]),
      .upset         (upset[LINK_UPSETS + PAIR_UPSETS * p +: PAIR_UPSETS])
    );
  end

  // active pair
  // The walking tap is the active pair's. Every other pair sits at its
  // centre, which is 0 from the load of all delay cells until the pair has
  // been trained. The walking tap takes the new pair's centre one cycle after
  // the probes move on, and until then the pair shows its centre.
  logic [6:0] margin_active;

  always_comb
    for (int p = 0; p < PAIRS; p++)
      taps[p] = active == 2'(p) && !probe_state[PROBE_LOAD] ? tap : centres[p];

  // The comparisons and the probe points see the active pair's centre and
  // margin through registered copies, rebuilt every cycle, which keeps the
  // votes and the pair multiplexer off their paths.
  logic [6:0] centre_copy;
  logic [6:0] margin_copy;

  always_comb begin
    centre        = centres[active];
    margin_active = margins[active];
  end

  always_ff @(posedge clk) begin
    centre_copy <= centre;
    margin_copy <= margin_active;
  end

  // pair skew
  // Once pair 0 is locked, the word position runs one behind pair 0's own
  // position. Every later lock takes its pair's position relative to pair 0
  // from the word position, in the range -12 to 11, and keeps it in the
  // pair's alignment register as -3 to 3, or FAR beyond that. The deskew
  // then delays every pair to the latest one and leaves the delays in the
  // same registers. The relative positions are final one cycle after the
  // last lock, and the registered result is ready long before the deskew
  // state ends.
  localparam logic signed [2:0] FAR = 3'sb100;

  logic signed [2:0]       lock_relative;
  logic [3:0][2:0]         align;
  logic [3:0][2:0]         align_next;
  logic                    align_write;
  logic [3:0][1:0]         skew;
  logic [3:0][1:0]         skew_found;
  logic                    skew_ok;
  logic [4:0]              deskew_position;

  // relative position of a pair locking now, by word position
  function automatic logic [31:0][2:0] relative_table();
    logic [31:0][2:0] table_out;
    for (int position = 0; position < 32; position++) begin
      int difference;
      difference = (WORD_FIRST - 1 - position + 2 * FRAME_WORDS) % FRAME_WORDS;
      if (difference >= FRAME_WORDS / 2) difference -= FRAME_WORDS;
      table_out[position] = difference >= -3 && difference <= 3 ? 3'(difference) : FAR;
    end
    return table_out;
  endfunction

  localparam logic [31:0][2:0] RELATIVE = relative_table();

  assign lock_relative = active == 2'd0 ? 3'sd0 : RELATIVE[word_position];

  // The latest pair is found in one stage and the delays in the next. The
  // latest position is the highest of 0 to -3 that no pair lies below, and a
  // pair beyond the range has none.
  logic signed [2:0] latest;
  logic              far;

  always_ff @(posedge clk) begin
    logic [3:0]        none_below;
    logic signed [2:0] floor_value;
    for (int level = 0; level < 4; level++) begin
      floor_value       = 3'(-level);
      none_below[level] = 1'b1;
      for (int p = 0; p < PAIRS; p++)
        if ($signed(align[p]) < floor_value) none_below[level] = 1'b0;
    end
    latest <= none_below[0] ? 3'sd0 : none_below[1] ? -3'sd1 : none_below[2] ? -3'sd2 : -3'sd3;
    far    <= !none_below[3];
  end

  always_ff @(posedge clk) begin
    logic       ok;
    logic [2:0] delay;
    ok = !far;
    for (int p = 0; p < PAIRS; p++) begin
      delay          = align[p] - 3'(latest);
      skew_found[p] <= delay[1:0];
      if (delay > 3'(MAX_SKEW)) ok = 1'b0;
    end
    skew_ok <= ok;
  end

  // Registered, so it is taken one position ahead. Pair 0 is one ahead of
  // the word position.
  always_ff @(posedge clk) begin
    logic [5:0] ahead;
    ahead = {1'b0, word_position} + 6'd2 - {4'd0, skew_found[0]};
    if (ahead[5]) ahead = ahead + 6'(FRAME_WORDS);
    else if (ahead >= 6'(FRAME_WORDS)) ahead = ahead - 6'(FRAME_WORDS);
    deskew_position <= ahead[4:0];
  end

  always_comb begin
    align_write = lock || deskew_pass;
    for (int p = 0; p < PAIRS; p++) begin
      align_next[p] = align[p];
      if (lock && active == 2'(p)) align_next[p] = lock_relative;
      if (deskew_pass) align_next[p] = {1'b0, skew_found[p]};
      skew[p] = align[p][1:0];
    end
  end

  // deskew lines and word register
  logic [3:0][MAX_SKEW-1:0][3:0] skew_line;
  logic [15:0]                   word;

  always_ff @(posedge clk)
    for (int p = 0; p < PAIRS; p++) begin
      skew_line[p] <= {skew_line[p][MAX_SKEW-2:0], nibbles[p]};
      word[4*p +: 4] <= skew[p] == 2'd0 ? nibbles[p] : skew_line[p][skew[p] - 2'd1];
    end

  // ring paths
  // Every frame reaches the ring through one of three delays, chosen by the
  // frame cycle of its word 0 (see ring slot below). The write flags of a
  // path come from tables on the word position, one cycle ahead.
  localparam int PATH_FAST = 0;
  localparam int PATH_MID  = 1;
  localparam int PATH_SLOW = 2;
  localparam int FAST_FROM = 4;
  localparam int MID_FROM  = 20;
  localparam logic [3:0][4:0] PATH_DELAY = {5'd0, 5'd16, 5'd9, 5'd1};

  function automatic logic [3:0][31:0] path_table(int first, int last);
    logic [3:0][31:0] flags = '0;
    for (int path = 0; path < 3; path++)
      for (int position = 0; position < FRAME_WORDS; position++)
        for (int index = first; index <= last; index++)
          if ((index + int'(PATH_DELAY[path])) % FRAME_WORDS == (position + 1) % FRAME_WORDS)
            flags[path][position] = 1'b1;
    return flags;
  endfunction

  function automatic logic [3:0][31:0][4:0] index_table();
    logic [3:0][31:0][4:0] indices = '0;
    for (int path = 0; path < 3; path++)
      for (int position = 0; position < FRAME_WORDS; position++)
        indices[path][position] =
          5'((position + 1 - WORD_FIRST - int'(PATH_DELAY[path]) + 2 * FRAME_WORDS) % FRAME_WORDS);
    return indices;
  endfunction

  localparam logic [3:0][31:0]      PATH_FIRST   = path_table(WORD_FIRST, WORD_FIRST);
  localparam logic [3:0][31:0]      PATH_SEGMENT = path_table(WORD_FIRST, WORD_LAST);
  localparam logic [3:0][31:0]      PATH_CLOSE   = path_table(FRAME_WORDS, FRAME_WORDS);
  localparam logic [3:0][31:0][4:0] PATH_INDEX   = index_table();

  // position flags of the next cycle
  // They come from the present position rather than the next one, which
  // keeps the increment off their paths. Deskew is the only jump of the word
  // position that matters here (the jump at pair 0's lock comes long before
  // any frame is checked), and hunt and lock are the only jumps of the
  // active pair's position. Once the link is trained, pair p is at the word
  // position plus one plus its delay, so the probe flags are taken from the
  // word position, one value for each delay of the active pair.
  localparam int APPROACH_BEFORE = (APPROACH_POSITION + FRAME_WORDS - 1) % FRAME_WORDS;
  localparam int HOLD_BEFORE     = (HOLD_POSITION + FRAME_WORDS - 1) % FRAME_WORDS;
  localparam int LAST_BEFORE     = (HOLD_LAST + FRAME_WORDS - 1) % FRAME_WORDS;

  function automatic logic [3:0][4:0] word_positions(int pair_position);
    logic [3:0][4:0] positions;
    for (int delay = 0; delay < 4; delay++)
      positions[delay] = 5'((pair_position - 1 - delay + 2 * FRAME_WORDS) % FRAME_WORDS);
    return positions;
  endfunction

  localparam logic [3:0][4:0] APPROACH_WORDS = word_positions(APPROACH_BEFORE);
  localparam logic [3:0][4:0] HOLD_WORDS     = word_positions(HOLD_BEFORE);
  localparam logic [3:0][4:0] LAST_WORDS     = word_positions(LAST_BEFORE);

  logic [1:0] skew_active;

  always_ff @(posedge clk)
    skew_active <= skew[active];

  logic at_sync;
  logic at_header;
  logic at_first;
  logic at_status;
  logic at_crc;
  logic at_approach;
  logic at_hold;
  logic at_hold_last;
  logic at_frame_end;
  logic path_decide;
  logic path_first;
  logic path_segment;
  logic path_close;

  function automatic logic word_next_is(logic jump, logic [4:0] jump_position, logic [4:0] position, int index);
    return jump ? jump_position == 5'(index) : position == 5'((index + FRAME_WORDS - 1) % FRAME_WORDS);
  endfunction

  always_ff @(posedge clk) begin
    at_sync      <= word_next_is(deskew_pass, deskew_position, word_position, WORD_SYNC);
    at_header    <= word_next_is(deskew_pass, deskew_position, word_position, WORD_HEADER);
    at_first     <= word_next_is(deskew_pass, deskew_position, word_position, WORD_FIRST);
    at_status    <= word_next_is(deskew_pass, deskew_position, word_position, WORD_STATUS);
    at_crc       <= word_next_is(deskew_pass, deskew_position, word_position, WORD_CRC);
    // The probe hold is used only while trained, when no pair hunts or locks.
    at_approach  <= word_position == APPROACH_WORDS[skew_active];
    at_hold      <= word_position == HOLD_WORDS[skew_active];
    at_hold_last <= word_position == LAST_WORDS[skew_active];
    at_frame_end <= active_position == 5'(FRAME_WORDS - 2) && !hunt && !lock;
    // Ring writes happen only while trained, when the word position no
    // longer jumps. A frame is decided when its word 0 leaves its delay.
    path_decide  <= at_sync ? frame_cycle >= 5'(FAST_FROM) && frame_cycle < 5'(SLOT_SPLIT)
                  : arrival_path == 2'(PATH_MID) && word_position == PATH_DELAY[PATH_MID] - 5'd1
                 || arrival_path == 2'(PATH_SLOW) && word_position == PATH_DELAY[PATH_SLOW] - 5'd1;
    path_first   <= PATH_FIRST[frame_path][word_position];
    path_segment <= PATH_SEGMENT[frame_path][word_position];
    path_close   <= PATH_CLOSE[frame_path][word_position];
  end

  assign probe_timer = timer[PROBE_WIDTH-1:0];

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
  logic        tag_follows;
  logic        previous_good;
  logic        verdict;

  always_ff @(posedge clk) begin
    if (at_sync) sync_ok <= word == SYNC_WORD;
    // The tag is compared with the last frame's as it comes in. That frame
    // must have been good for the result to count, so the last good tag
    // need not be kept.
    if (at_header) begin
      header_ok   <= word[3:1] == 3'(LINK) && !word[0];
      tag         <= word[15:4];
      tag_follows <= word[15:4] == tag + 12'd1;
    end
    if (at_status) upstream_status <= word[15:14];
    if (at_crc) frame_good <= sync_ok && header_ok && crc == word;
    if (!at_sync && !at_crc) crc <= crc_word(at_header ? 16'hFFFF : crc, word);

    if (verdict) previous_good <= frame_good;
  end

  // Every use of a verdict is gated by the confirming or trained state,
  // except the last frame's result and tag, which may follow every frame.
  assign verdict = at_sync;

  // frame boundary from the tick domain
  // The toggle's edge and the sampling edge coincide nominally, so the
  // synchronizer can resolve on either of two neighbouring cycles from frame
  // to frame. Once the counter has been aligned, a toggle seen within one
  // cycle of the counter's own wrap leaves the counter where it is, so the
  // local boundary does not move with the resolution.
  logic       toggle_sync;
  logic       toggle_seen;
  logic       boundary;
  logic       near_wrap;
  logic       realign;
  logic [1:0] boundary_delay;
  logic       number_load;

  tmr_sync #(.STAGES(2)) toggle_synchronizer (.clk, .data_in(frame_toggle), .data_out(toggle_sync));

  always_ff @(posedge clk) begin
    toggle_seen    <= toggle_sync;
    boundary_delay <= {boundary_delay[0], boundary};
  end

  assign boundary    = toggle_sync ^ toggle_seen;
  assign realign     = boundary && !(timing_valid && near_wrap);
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

  // A test starts with the timer at TEST_CYCLES and the pair's position at
  // 0, so the timer tells the frames of the test apart: the first frame ends
  // at FIRST_FRAME_TIMER and the last hunting frame at SELECT_TIMER.
  localparam int FIRST_FRAME_TIMER = TEST_CYCLES - FRAME_WORDS + 1;
  localparam int SELECT_TIMER      = TEST_CYCLES - HUNT_FRAMES * FRAME_WORDS + 1;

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
    entry           <= candidates[active_position];
    entry_address   <= active_position;
    entry_first     <= timer >= TIMER_WIDTH'(FIRST_FRAME_TIMER);
    entry_hunting   <= test_state[TEST_HUNT];
    entry_selecting <= test_state[TEST_SELECT];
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
    hunt_hit    = test_state[TEST_SELECT] && entry_selecting && select_hits != 4'd0;
    hunt_offset = select_hits[0] ? 2'd0 : select_hits[1] ? 2'd1 : select_hits[2] ? 2'd2 : 2'd3;
  end

  always_ff @(posedge clk) begin
    lock_hit    <= hunt_hit;
    lock_offset <= hunt_offset;
  end

  assign lock = lock_hit && test_state[TEST_PASS];

  // selected candidate
  // A candidate is its offset and the word position of its hit. The word
  // position runs freely through every sweep, so the same bit of the frame
  // gives the same candidate at every tap. It is compared with the run's
  // candidate as soon as it is known, which is two cycles before RECORD.
  logic [6:0] hit_candidate;
  logic       candidate_kept;

  always_ff @(posedge clk) begin
    if (hunt || load)
      candidate_kept <= 1'b0;
    else if (lock_hit)
      candidate_kept <= {lock_offset, word_position} == run_candidate || run_taps == 7'd0;
    if (lock_hit) hit_candidate <= {lock_offset, word_position};
  end

  // test result, registered
  logic passed;
  logic failed;

  always_ff @(posedge clk) begin
    passed <= test_state[TEST_PASS];
    failed <= test_state[TEST_FAIL];
  end

  // eye record
  // The record counts passing taps tested. A run of n of them spans
  // 2n - 1 taps, from its first to its last passing tap, and a passing
  // record at the last tap tested closes its run with one tap more, so every
  // eye is 2h - 1 taps wide for some h (0 for none). A record that closes a
  // new best run writes h into the pair's margin register and the run's
  // centre, h - 1 taps in from its last passing tap, into the pair's centre
  // register. Both come from the voted tap and run count, and the pair keeps
  // them once the sweep is over. The counts change only at records, which are
  // at least a settle time apart, so the comparisons are registered.
  localparam int MIN_EYE_TAPS = (MIN_EYE + 2) / 2;

  logic run_at_least;
  logic run_beyond;
  logic at_last_tap;
  logic run_open;
  logic eye_found;

  assign best_taps = margin_copy;

  always_ff @(posedge clk) begin
    run_at_least <= run_taps >= best_taps;
    run_beyond   <= run_taps > best_taps;
    at_last_tap  <= tap == 7'(LAST_SWEEP_TAP);
    run_open     <= run_taps != 7'd0;
    eye_found    <= best_taps >= 7'(MIN_EYE_TAPS);
  end

  // probe points of the active pair on the side due
  // The probe margin is h - 1 - GUARD taps, at least 1, and the inner point
  // lies one tap inside the probe point, so inner_margin is h - 2 - GUARD,
  // at least 0. The probe point must lie within the taps 0 to 127. The
  // waiting point lies APPROACH_STEPS taps further in, but never beyond the
  // centre. Rebuilt every cycle from the voted centre and h, so an upset here
  // lasts at most three cycles.
  logic [5:0] inner_margin;
  logic [5:0] wait_margin;
  logic [7:0] probe_sum;
  logic [6:0] wait_point;
  logic       probe_valid;
  logic [6:0] probe_inner;
  logic [6:0] probe_tap;

  always_ff @(posedge clk) begin
    inner_margin <= margin_copy > 7'(GUARD + 2) ? 6'(margin_copy - 7'(GUARD + 2)) : 6'd0;
    wait_margin  <= inner_margin > 6'(APPROACH_STEPS) ? inner_margin - 6'(APPROACH_STEPS) : 6'd0;
    probe_sum    <= probe_side ? {1'b0, centre_copy} + {2'b0, inner_margin}
                               : {1'b0, centre_copy} - {2'b0, inner_margin};
    wait_point   <= probe_side ? centre_copy + {1'b0, wait_margin} : centre_copy - {1'b0, wait_margin};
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
    goal_needed  = {tap != centre_copy, tap != probe_inner, tap != wait_point};
    goal_down    = {centre_copy < tap, probe_inner < tap, wait_point < tap};
  end

  // The pair changes in PROBE_NEXT, and the walking tap follows a cycle
  // later, so the decision taken in between is dropped.
  always_ff @(posedge clk) begin
    walk_needed <= goal_needed[goal] && !probe_state[PROBE_LOAD];
    walk_down   <= goal_down[goal];
    settled     <= !goal_needed[goal] && !move;
  end

  // link state
  logic restart;
  logic last_pair;

  // A restart enters START with one cycle more than a reset does, which is
  // how the retrain counter tells them apart.
  assign restart   = state[START] && timer == TIMER_WIDTH'(START_CYCLES + 1);
  // The pair number is always several cycles old where last_pair is read.
  always_ff @(posedge clk)
    last_pair <= active == 2'(PAIRS - 1);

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
  // load before the trained state is at least two, so the registered done
  // flag can be worked out from the current count, and it also stops the
  // count at zero. The trained link counts verdicts for the probes in the
  // low bits instead, from zero.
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
                || load_restart || confirm_pass;
    timer_next   = ({TIMER_WIDTH{load_settle}} & TIMER_WIDTH'(SETTLE_CYCLES))
                 | ({TIMER_WIDTH{load_test}} & TIMER_WIDTH'(TEST_CYCLES))
                 | ({TIMER_WIDTH{load_three}} & TIMER_WIDTH'(3))
                 | ({TIMER_WIDTH{load_six}} & TIMER_WIDTH'(6))
                 | ({TIMER_WIDTH{load_deskew}} & TIMER_WIDTH'(DESKEW_CYCLES))
                 | ({TIMER_WIDTH{load_confirm}} & TIMER_WIDTH'(CONFIRM_CYCLES))
                 | ({TIMER_WIDTH{load_restart}} & TIMER_WIDTH'(START_CYCLES + 1))
                 | ({TIMER_WIDTH{!timer_load && !timer_done}} & (timer - TIMER_WIDTH'(1)));
    if (state[TRAINED] && !link_lost) timer_next = TIMER_WIDTH'(probe_timer_next);
  end

  // word alignment, positions and the run of bad frames
  always_comb begin
    word_position_next = deskew_pass ? deskew_position
                       : lock && active == 2'd0 ? 5'(WORD_FIRST)
                       : word_position == 5'(FRAME_WORDS - 1) ? 5'd0 : word_position + 5'd1;

    active_position_next = hunt ? 5'd0
                         : lock ? 5'(WORD_FIRST + 1)
                         : active_position == 5'(FRAME_WORDS - 1) ? 5'd0 : active_position + 5'd1;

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
    if (test_state[TEST_HUNT] && at_frame_end && timer == TIMER_WIDTH'(SELECT_TIMER))
      test_state_next = TEST_STATES'(1) << TEST_SELECT;
    if (hunt_hit)
      test_state_next = TEST_STATES'(1) << TEST_PASS;
    else if (test_state[TEST_SELECT] && entry_selecting && entry_last)
      test_state_next = TEST_STATES'(1) << TEST_FAIL;
    if (load || state[RECORD] || state[NEXT]) test_state_next = TEST_STATES'(1) << TEST_IDLE;
    if (hunt) test_state_next = TEST_STATES'(1) << TEST_HUNT;
  end

  // eye record of the active pair
  // A failing tap closes a run that is longer than the best so far. START
  // and NEXT clear the record for the next pair's sweep.
  logic clear_record;
  logic close_pass;

  // Whether the record closes a best run is known in the last cycle of
  // TEST, from the test state that sets passed, and is registered.
  logic close_ahead;

  always_ff @(posedge clk)
    close_ahead <= test_state[TEST_PASS] && candidate_kept ? at_last_tap && run_at_least : run_open && run_beyond;

  // A tap passes the record only with the run's candidate. Another candidate
  // closes the run as a failing tap does and starts a new run of one tap.
  logic tap_continues;

  always_comb begin
    tap_continues      = passed && candidate_kept;
    clear_record       = load || state[NEXT];
    close_pass         = state[RECORD] && tap_continues && close_ahead;
    record_close       = state[RECORD] && close_ahead;
    run_write          = clear_record || state[RECORD];
    run_taps_next      = !state[RECORD] || !passed ? 7'd0 : tap_continues ? run_taps + 7'd1 : 7'd1;
    run_candidate_next = state[RECORD] && passed ? hit_candidate : 7'd0;
    best_taps_next     = close_pass ? run_taps + 7'd1 : run_taps;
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
  logic probe_failed;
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
  // while the probed frame is still arriving. The return waits two cycles
  // for the settled flag of the new target. After a failed probe the pair
  // returns to its centre, the centre moves one tap in SHIFT and the pair
  // returns once more, three cycles later because the walker sees the centre
  // through a register. Settled is registered, so a walk also gets one cycle
  // in START with the new target before it is believed.
  logic decide_out;
  logic decide_hold;
  logic to_wait;
  logic to_approach;
  logic to_hold;
  logic to_eval;
  logic skip;
  logic return_done;
  logic shift_due;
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
    shift_due      = probe_state[PROBE_RETURN_FAILED] && settled;
    timeout_return = (probe_state[PROBE_RETURN] || probe_state[PROBE_RETURN_FAILED]) && !settled && verdict
                  && probe_late;

    probe_decide   = decide_out || decide_hold;
    probe_done     = skip || return_done;
    probe_timeout  = timeout_out || timeout_return;
    probe_advance  = probe_state[PROBE_NEXT];

    probe_state_next                 = '0;
    probe_state_next[PROBE_IDLE]     = (probe_state[PROBE_IDLE] && !(verdict && probe_due))
                                    || probe_state[PROBE_LOAD] || probe_timeout;
    probe_state_next[PROBE_START]    = probe_start;
    probe_state_next[PROBE_OUT]      = probe_state[PROBE_START]
                                    || (probe_state[PROBE_OUT] && !decide_out && !to_wait && !timeout_out);
    probe_state_next[PROBE_WAIT]     = to_wait
                                    || (probe_state[PROBE_WAIT] && !decide_out && !probe_arm && !timeout_out);
    probe_state_next[PROBE_ARMED]    = probe_arm || (probe_state[PROBE_ARMED] && !decide_hold && !to_approach);
    probe_state_next[PROBE_APPROACH] = to_approach || (probe_state[PROBE_APPROACH] && !decide_hold && !to_hold);
    probe_state_next[PROBE_HOLD]     = to_hold || (probe_state[PROBE_HOLD] && !decide_hold && !to_eval);
    probe_state_next[PROBE_EVAL]     = to_eval || (probe_state[PROBE_EVAL] && !decide_hold);
    probe_state_next[PROBE_FOLLOW]   = probe_decide || probe_state[PROBE_SHIFT];
    probe_state_next[PROBE_GUARD]    = probe_state[PROBE_FOLLOW] && !probe_failed;
    probe_state_next[PROBE_RETURN]   = probe_state[PROBE_GUARD]
                                    || (probe_state[PROBE_RETURN] && !return_done && !timeout_return);
    probe_state_next[PROBE_GUARD_FAILED]  = probe_state[PROBE_FOLLOW] && probe_failed;
    probe_state_next[PROBE_RETURN_FAILED] = probe_state[PROBE_GUARD_FAILED]
                                         || (probe_state[PROBE_RETURN_FAILED] && !shift_due && !timeout_return);
    probe_state_next[PROBE_SHIFT]    = shift_due;
    probe_state_next[PROBE_NEXT]     = probe_done;
    probe_state_next[PROBE_LOAD]     = probe_state[PROBE_NEXT];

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
  // The pair keeps its own centre. A record that closes a best run writes
  // the run's centre, and after a failed probe, with the pair back at its
  // centre, SHIFT moves it one tap away from the probed side within the tap
  // range. Both values are worked out a cycle ahead into a triplicated
  // register to keep the carry chains off the centre writes. The tap and the
  // run count don't change between TEST and RECORD, nor between
  // RETURN_FAILED with the pair settled and SHIFT. The walking tap takes the
  // next pair's centre in PROBE_LOAD from a triplicated register of its own,
  // which keeps the pair multiplexer off the tap.
  logic follow;

  always_ff @(posedge clk)
    probe_failed <= probe_fail;

  always_comb begin
    if (!state[TRAINED])
      centre_ahead_next = tap + ~run_taps + {6'd0, candidate_kept};
    else if (probe_side)
      centre_ahead_next = tap != 7'd0 ? tap - 7'd1 : tap;
    else
      centre_ahead_next = tap != 7'(MAX_TAP) ? tap + 7'd1 : tap;

    follow       = probe_state[PROBE_SHIFT];
    centre_write = record_close || follow;
    centre_next  = load ? 7'd0 : centre_ahead;
    margin_write = record_close;
    margin_next  = load ? 7'd0 : best_taps_next;
  end

  // walker
  // The sweep steps the tap up once in STEP and once more as soon as MOVE
  // is low in SETTLE, so every second tap is tested. The walker takes over
  // from the walk to the centre on. Walk one tap every other cycle.
  // DIRECTION changes only while MOVE is low, so it is steady at every
  // falling edge of MOVE, where DELAYF steps. The walker stands still while
  // the probe step is out and heads for the centre when the hold ends.
  // The walking tap belongs to the active pair, so it takes the next pair's
  // centre in the cycle after the probes move on. The pair has settled by
  // then, so no step is under way.
  logic walking;
  logic step_sweep;

  // registered from the next link state
  always_ff @(posedge clk)
    walking <= !(state_next[START] || state_next[SETTLE] || state_next[TEST] || state_next[RECORD]
                 || state_next[STEP] || state_next[CHOOSE] || state_next[NEXT]);

  always_comb begin
    step_sweep      = state[STEP] || (state[SETTLE] && tap[0] && !move);
    step_walk       = walking && !move && walk_needed && !probe_state[PROBE_HOLD];
    step_hold       = probe_state[PROBE_APPROACH] && at_hold;
    tap_load        = probe_state[PROBE_LOAD];
    tap_write       = load || state[NEXT] || step_sweep || step_walk || step_hold || tap_load;
    tap_next        = load || state[NEXT] ? 7'd0
                    : tap_load ? next_centre
                    : step_hold ? probe_tap
                    : walk_down && walking ? tap - 7'd1 : tap + 7'd1;
    move_next       = !load && (step_sweep || step_walk || step_hold);
    direction_write = load || step_sweep || step_walk || step_hold;
    direction_next  = !load && walking && (step_hold ? !probe_side : walk_down);
  end

  // frame counter
  // Only the slot bits of the local frame number are kept, and the tag
  // check of the proc side covers the rest. The wrap and the cycles 22, 23
  // and 0 around it are flagged a cycle ahead. Only a realignment moves the
  // cycle otherwise, and it lands on cycle 0.
  logic frame_last;

  always_ff @(posedge clk) begin
    frame_last <= frame_cycle == 5'(FRAME_WORDS - 2) && !realign;
    near_wrap  <= realign || frame_cycle >= 5'(FRAME_WORDS - 3);
  end

  always_comb begin
    frame_cycle_next  = frame_last ? 5'd0 : frame_cycle + 5'd1;
    frame_local_next  = frame_last ? frame_local + 2'd1 : frame_local;
    timing_valid_next = timing_valid;
    if (realign) begin
      frame_cycle_next = '0;
      frame_local_next = frame_local + 2'd1;
    end
    if (number_load) begin
      frame_local_next  = frame_slot;
      timing_valid_next = 1'b1;
    end
  end

  // ring slot
  // A frame goes into the slot of the local frame number in force when its
  // word 0 leaves its delay, and that number is in force from one to three
  // cycles after the local boundary. The delays put the first segment write of every frame in
  // the window that doc/link.rst, Frame timing, derives. A word 0 at frame
  // cycle SLOT_SPLIT or later belongs to the next local frame and waits 16
  // cycles, or 9 from MID_FROM on. One before FAST_FROM waits 9 cycles and
  // the others 1. A frame is decided in the cycle in which the frame before
  // it on the same path closes, and one that would start while a frame of a
  // slower path is still open is not written.
  logic closing;
  logic blocked;

  always_comb begin
    closing = frame_active && path_close;
    blocked = frame_active && !closing;

    arrival_path_next = arrival_path;
    if (at_sync)
      arrival_path_next = frame_cycle >= 5'(FAST_FROM) && frame_cycle < 5'(SLOT_SPLIT) ? 2'(PATH_FAST)
                        : frame_cycle >= 5'(SLOT_SPLIT) && frame_cycle < 5'(MID_FROM) ? 2'(PATH_SLOW)
                        : 2'(PATH_MID);

    slot_next         = slot;
    frame_path_next   = frame_path;
    frame_active_next = frame_active && !closing;
    if (path_decide && !blocked) begin
      slot_next         = frame_local;
      frame_path_next   = arrival_path;
      frame_active_next = state[TRAINED] && timing_valid;
    end
  end

  // ring data
  // The word for the ring is registered after the path select, so the
  // encoder in front of the RAM sees a register, as it did the word register.
  localparam int LINE = int'(PATH_DELAY[PATH_SLOW]) - 1;

  logic [LINE-1:0][15:0] delay_line;
  logic [15:0]           ring_word;
  logic [11:0]           close_tag;
  logic [4:0]            index;

  always_ff @(posedge clk) begin
    delay_line <= {delay_line[LINE-2:0], word};
    case (frame_path)
      2'(PATH_MID):  ring_word <= delay_line[int'(PATH_DELAY[PATH_MID]) - 2];
      2'(PATH_SLOW): ring_word <= delay_line[int'(PATH_DELAY[PATH_SLOW]) - 2];
      default:       ring_word <= word;
    endcase
    index <= PATH_INDEX[frame_path][word_position];
    if (at_sync) close_tag <= tag;
  end

  // triplicated registers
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
  tmr_reg #(.WIDTH(5)) active_position_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(active_position_next), .value(active_position),
    .mismatch(upset[4])
  );
  tmr_reg #(.WIDTH(12)) align_reg (
    .clk, .reset, .write_enable(align_write), .write_data(align_next), .value(align), .mismatch(upset[5])
  );
  tmr_reg #(.WIDTH(1)) confirmed_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(confirmed_next), .value(confirmed), .mismatch(upset[6])
  );
  tmr_reg #(.WIDTH(2)) bad_run_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(bad_run_next), .value(bad_run), .mismatch(upset[7])
  );
  tmr_reg #(.WIDTH(5)) frame_cycle_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(frame_cycle_next), .value(frame_cycle),
    .mismatch(upset[8])
  );
  tmr_reg #(.WIDTH(2)) frame_local_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(frame_local_next), .value(frame_local),
    .mismatch(upset[9])
  );
  tmr_reg #(.WIDTH(1)) timing_valid_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(timing_valid_next), .value(timing_valid),
    .mismatch(upset[10])
  );
  tmr_reg #(.WIDTH(4)) slot_reg (
    .clk, .reset, .write_enable(1'b1), .write_data({frame_path_next, slot_next}), .value({frame_path, slot}),
    .mismatch(upset[11])
  );
  tmr_reg #(.WIDTH(3)) frame_active_reg (
    .clk, .reset, .write_enable(1'b1), .write_data({arrival_path_next, frame_active_next}),
    .value({arrival_path, frame_active}), .mismatch(upset[12])
  );
  tmr_reg #(.WIDTH(PROBE_STATES), .INIT(PROBE_STATES'(1) << PROBE_IDLE)) probe_state_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(probe_state_next), .value(probe_state),
    .mismatch(upset[13])
  );

  tmr_reg #(.WIDTH(1)) probe_side_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(probe_side_next), .value(probe_side),
    .mismatch(upset[14])
  );
  tmr_reg #(.WIDTH(7)) tap_reg (
    .clk, .reset, .write_enable(tap_write), .write_data(tap_next), .value(tap), .mismatch(upset[15])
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
  tmr_reg #(.WIDTH(TEST_STATES), .INIT(TEST_STATES'(1) << TEST_IDLE)) test_state_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(test_state_next), .value(test_state),
    .mismatch(upset[19])
  );

  tmr_reg #(.WIDTH(14)) run_taps_reg (
    .clk, .reset, .write_enable(run_write), .write_data({run_candidate_next, run_taps_next}),
    .value({run_candidate, run_taps}), .mismatch(upset[20])
  );
  tmr_reg #(.WIDTH(7)) next_centre_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(centres[active + 2'd1]), .value(next_centre),
    .mismatch(upset[24])
  );
  tmr_reg #(.WIDTH(7)) centre_ahead_reg (
    .clk, .reset, .write_enable(1'b1), .write_data(centre_ahead_next), .value(centre_ahead),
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
    .write_data(retrain_count + 8'd1), .value(retrain_count), .mismatch(upset[21])
  );
  tmr_reg #(.WIDTH(16)) bad_frames_reg (
    .clk, .reset, .write_enable(count_bad && bad_frames != 16'hFFFF),
    .write_data(bad_frames + 16'd1), .value(bad_frames), .mismatch(upset[22])
  );

  // ring write port
  // The path flags of the cycle after a decision were taken on the old path,
  // and after a move of the boundary the old path can flag a segment there
  // although the new path's first segment comes a cycle later. That cycle
  // therefore writes nothing.
  logic frame_started;

  always_ff @(posedge clk)
    frame_started <= path_decide && !blocked;

  assign ring_write  = frame_active && path_segment && !frame_started;
  assign ring_open   = frame_active && path_first;
  assign ring_slot   = slot;
  assign ring_index  = index;
  assign ring_data   = ring_word;
  assign ring_close  = closing;
  assign ring_tag    = close_tag;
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
