// Spy unit testbench: proc schedule, taps, host port and a reference of the four spies

// The message is formatted only for a failure.
`define CHECK(section, condition, message) \
  begin if (!ok(section, condition)) fail(section, $sformatf message); end

module tb_spy;
  import trigger_pkg::*;

  // spies, modes and the stream table
  localparam int SPIES = 4;
  localparam int FRAME_SPY = 0;
  localparam int PEAK_SPY = 1;
  localparam int TRACK_SPY = 2;
  localparam int DECISION_SPY = 3;
  localparam int OFF = 0;
  localparam int RECORD = 1;
  localparam int PLAY = 2;
  localparam int ENTRIES = 64;
  localparam int MAX_WORDS = 2048;
  localparam int RING = 256;
  localparam int HISTORY = 64;
  localparam int BOUNDARY_CYCLE [SPIES] = '{1, 3, 5, 13};
  localparam int BOUNDARY_LEAD [SPIES] = '{-1, 1, 3, 4};
  localparam int ENTRY_WORDS [SPIES] = '{32, 16, 16, 2};
  localparam int MEMORY_WORDS [SPIES] = '{2048, 1024, 1024, 128};
  localparam int REGISTER_BASE [SPIES] = '{'h1000, 'h2000, 'h3000, 'h4000};
  localparam int LAST_OFFSET [SPIES] = '{17, 29, 30, 7};
  localparam string SPY_NAME [SPIES] = '{"frame spy", "peak spy", "track spy", "decision spy"};
  localparam longint FIRST_FRAME = 4096 - 240;
  localparam longint ACCESS_LIMIT = 21;
  localparam longint ACCESS_TIMEOUT = 400;
  localparam int HOLD_FRAMES = 8;

  // result sections
  localparam int REGISTERS = 0;
  localparam int RECORD_RING = 1;
  localparam int RECORD_COUNTS = 2;
  localparam int HOST_RECORD = 3;
  localparam int REFUSED = 4;
  localparam int BOUNDARY = 5;
  localparam int PLAYBACK = 6;
  localparam int SCRUB = 7;
  localparam int RESET = 8;
  localparam int RESET_ACCESS = 9;
  localparam int UPSETS = 10;
  localparam int STAGES = 11;
  localparam int HOLD = 12;
  localparam int HOST_PORT = 13;
  localparam int PORT_A = 14;
  localparam int MISMATCH = 15;
  localparam int SECTIONS = 16;
  localparam string SECTION_NAME [SECTIONS] = '{
    "registers", "record ring", "record counts", "host against record", "refused writes",
    "mode boundary", "playback", "scrub", "reset", "reset access", "upsets", "stages", "hold",
    "host port", "port A", "mismatch"};
  localparam string SECTION_KEY [SECTIONS] = '{
    "registers", "record_ring", "record_counts", "host_record", "refused", "boundary", "playback",
    "scrub", "reset", "reset_access", "upsets", "stages", "hold", "host_port", "port_a", "mismatch"};

  typedef struct packed {
    logic [7:0]  epoch;
    logic [23:0] frame;
  } source_t;

  localparam logic [7:0] MIXED_EPOCH = 8'hff;
  localparam logic [7:0] ALTERED_EPOCH = 8'hfe;

  typedef struct {
    int     spy;
    longint frame;
    int     mode;
    longint start;
    int     writes;
    bit     doubles;
    bit     recorded;
  } entry_t;

  typedef struct {
    int     ctrl_mode;
    int     ctrl_count;
    bit     fresh;
    int     active;
    bit     counting;
    int     left;
    bit     count_reached;
    bit     uncorrectable;
    bit     uncorrectable_known;
    longint last_finished;
    bit     last_valid;
  } spy_state_t;

  // clock and schedule
  logic clk;
  logic [2:0] reset;
  logic [4:0] frame_cycle;
  logic [11:0] frame_number;
  logic running;
  longint frame_index;
  longint cycle;

  initial clk = 1'b0;
  always #5556 clk = ~clk;

  initial cycle = 0;

  // taps
  logic [N_LINKS-1:0] read_valid;
  link_segment_t [N_LINKS-1:0][1:0] read_segments;
  logic [N_LINKS-1:0] read_slot_good;
  logic [N_LINKS-1:0][1:0] read_corrected;
  logic [N_LINKS-1:0][1:0] read_uncorrectable;
  logic [N_ENGINES-1:0] peak_valid;
  peak_t [N_ENGINES-1:0] peak;
  logic [N_LANES-1:0] track_valid;
  track_t [N_LANES-1:0] track;
  logic decision_ready;
  logic decision_complete;
  logic [11:0] decision_frame;
  logic [7:0] decision;

  // stages and flags
  logic [N_LINKS-1:0] staged_read_valid;
  link_segment_t [N_LINKS-1:0][1:0] staged_read_segments;
  logic [N_LINKS-1:0] staged_read_slot_good;
  logic [N_LINKS-1:0][1:0] staged_read_corrected;
  logic [N_LINKS-1:0][1:0] staged_read_uncorrectable;
  logic [N_ENGINES-1:0] staged_peak_valid;
  peak_t [N_ENGINES-1:0] staged_peak;
  logic [N_LANES-1:0] staged_track_valid;
  track_t [N_LANES-1:0] staged_track;
  logic staged_decision_write;
  logic [11:0] staged_decision_frame;
  logic [7:0] staged_decision;
  logic played;
  logic playback_hold;

  // host port, scrub and upsets
  logic spy_request;
  logic spy_write;
  logic [14:0] spy_address;
  logic [31:0] spy_write_data;
  logic spy_done;
  logic [2:0] spy_status;
  logic [31:0] spy_read_data;
  logic scrub_step;
  logic [3:0] scrub_corrected;
  logic [3:0] scrub_uncorrectable;
  logic [3:0] scrub_pass_done;
  logic [3:0] read_uncorrectable_flags;
  logic [25:0] mismatch;

  spy_unit dut (
    .clk, .reset, .frame_cycle, .frame_number, .running,
    .read_valid, .read_segments, .read_slot_good, .read_corrected, .read_uncorrectable,
    .staged_read_valid, .staged_read_segments, .staged_read_slot_good, .staged_read_corrected,
    .staged_read_uncorrectable,
    .peak_valid, .peak, .staged_peak_valid, .staged_peak,
    .track_valid, .track, .staged_track_valid, .staged_track,
    .decision_ready, .decision_complete, .decision_frame, .decision,
    .staged_decision_write, .staged_decision_frame, .staged_decision, .played,
    .playback_hold,
    .spy_request, .spy_write, .spy_address, .spy_write_data, .spy_done, .spy_status, .spy_read_data,
    .scrub_step, .scrub_corrected, .scrub_uncorrectable, .scrub_pass_done,
    .playback_uncorrectable(read_uncorrectable_flags),
    .mismatch
  );

  // library upset hooks
  import "DPI-C" function int registry_instances();
  import "DPI-C" function string registry_path(input int index);
  import "DPI-C" function int registry_kind(input int index);
  import "DPI-C" function int registry_words(input int index);
  import "DPI-C" function int registry_width(input int index);
  import "DPI-C" function void registry_flip(input int index, input int word, input int position);
  import "DPI-C" function void registry_cycle(input longint value);
  import "DPI-C" function int registry_next_write(output int index, output int word, output int source,
                                                  output longint at);

  // outputs and host signals as they stand in each cycle
  logic [N_LINKS-1:0] sampled_staged_read_valid;
  link_segment_t [N_LINKS-1:0][1:0] sampled_staged_read_segments;
  logic [N_LINKS-1:0] sampled_staged_read_slot_good;
  logic [N_LINKS-1:0][1:0] sampled_staged_read_corrected;
  logic [N_LINKS-1:0][1:0] sampled_staged_read_uncorrectable;
  logic [N_ENGINES-1:0] sampled_staged_peak_valid;
  peak_t [N_ENGINES-1:0] sampled_staged_peak;
  logic [N_LANES-1:0] sampled_staged_track_valid;
  track_t [N_LANES-1:0] sampled_staged_track;
  logic sampled_staged_decision_write;
  logic [11:0] sampled_staged_decision_frame;
  logic [7:0] sampled_staged_decision;
  logic sampled_played;
  logic sampled_playback_hold;
  logic sampled_spy_request;
  logic sampled_spy_write;
  logic [14:0] sampled_spy_address;
  logic [31:0] sampled_spy_write_data;
  logic sampled_spy_done;
  logic [2:0] sampled_spy_status;
  logic [31:0] sampled_spy_read_data;
  logic [3:0] sampled_scrub_corrected;
  logic [3:0] sampled_scrub_uncorrectable;
  logic [3:0] sampled_scrub_pass_done;
  logic [3:0] sampled_read_uncorrectable_flags;
  logic [25:0] sampled_mismatch;

  always @(negedge clk) begin
    registry_cycle(cycle);
    sampled_staged_read_valid = staged_read_valid;
    sampled_staged_read_segments = staged_read_segments;
    sampled_staged_read_slot_good = staged_read_slot_good;
    sampled_staged_read_corrected = staged_read_corrected;
    sampled_staged_read_uncorrectable = staged_read_uncorrectable;
    sampled_staged_peak_valid = staged_peak_valid;
    sampled_staged_peak = staged_peak;
    sampled_staged_track_valid = staged_track_valid;
    sampled_staged_track = staged_track;
    sampled_staged_decision_write = staged_decision_write;
    sampled_staged_decision_frame = staged_decision_frame;
    sampled_staged_decision = staged_decision;
    sampled_played = played;
    sampled_playback_hold = playback_hold;
    sampled_spy_request = spy_request;
    sampled_spy_write = spy_write;
    sampled_spy_address = spy_address;
    sampled_spy_write_data = spy_write_data;
    sampled_spy_done = spy_done;
    sampled_spy_status = spy_status;
    sampled_spy_read_data = spy_read_data;
    sampled_scrub_corrected = scrub_corrected;
    sampled_scrub_uncorrectable = scrub_uncorrectable;
    sampled_scrub_pass_done = scrub_pass_done;
    sampled_read_uncorrectable_flags = read_uncorrectable_flags;
    sampled_mismatch = mismatch;
  end

  // options
  int unsigned run_seed = 1;
  string only = "";
  string skew = "";
  int max_report = 20;
  longint trace_from = -1;

  // results
  int passes [SECTIONS];
  int failures [SECTIONS];
  int reported [SECTIONS];

  function automatic void fail(int section, string message);
    failures[section]++;
    if (reported[section] < max_report) $display("FAIL %s: %s", SECTION_NAME[section], message);
    else if (reported[section] == max_report) $display("FAIL %s: further failures not shown", SECTION_NAME[section]);
    reported[section]++;
  endfunction

  function automatic bit ok(int section, bit good);
    if (good) passes[section]++;
    return good;
  endfunction

  function automatic void check(int section, bit good, string message);
    if (!ok(section, good)) fail(section, message);
  endfunction

  // a planted fault of the self-test, by name
  function automatic bit planted(string name);
    return skew == name;
  endfunction

  function automatic bit selected(int section);
    if (only == "") return 1'b1;
    for (int i = 0; i + SECTION_KEY[section].len() <= only.len(); i++)
      if (only.substr(i, i + SECTION_KEY[section].len() - 1) == SECTION_KEY[section]) return 1'b1;
    return 1'b0;
  endfunction

  // data of a source
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] draw(source_t source, int spy, int index);
    return mix(mix({run_seed, source}) ^ {32'(spy), 32'(index)});
  endfunction

  function automatic logic [15:0] segment_of(source_t source, int superlayer, int slot);
    return draw(source, 0, superlayer * 16 + slot)[15:0];
  endfunction

  function automatic logic slot_good_of(source_t source, int superlayer, int link);
    return draw(source, 0, 256 + superlayer * 8 + link)[3:0] != 4'd0;
  endfunction

  function automatic logic [39:0] peak_of(source_t source, int slot);
    return draw(source, 1, slot)[39:0];
  endfunction

  function automatic logic [63:0] track_of(source_t source, int slot);
    return {draw(source, 2, slot)[63:7], 7'd0};
  endfunction

  function automatic logic [7:0] decision_of(source_t source);
    return draw(source, 3, 0)[7:0];
  endfunction

  function automatic logic complete_of(source_t source);
    return draw(source, 3, 1)[3:0] != 4'd0;
  endfunction

  // word i of an entry recorded from a source for frame number k
  function automatic logic [63:0] entry_word(int spy, source_t source, logic [11:0] k, int i);
    logic [63:0] word;
    word = '0;
    case (spy)
      FRAME_SPY:
        if (i < 30) begin
          for (int b = 0; b < 4; b++)
            word[48 - 16 * b +: 16] = segment_of(source, i / 3, 4 * (i % 3) + b);
        end else if (i == 30) begin
          for (int s = 0; s < N_SUPERLAYERS; s++)
            for (int l = 0; l < N_LINKS; l++) word[6 * s + l] = slot_good_of(source, s, l);
        end else begin
          word[12:0] = {1'b1, k};
        end
      PEAK_SPY: word[45:0] = {k[11:6], peak_of(source, i)};
      TRACK_SPY: word = {track_of(source, i)[63:7], 1'b0, k[11:6]};
      default:
        if (i == 0) word[11:0] = {k[8:6], complete_of(source), decision_of(source)};
        else word[11:0] = k;
    endcase
    return word;
  endfunction

  function automatic int register_address(int spy, int word, int half);
    return REGISTER_BASE[spy] + (spy == DECISION_SPY ? word : 2 * word + half);
  endfunction

  function automatic logic [31:0] register_value(int spy, logic [63:0] word, int half);
    case (spy)
      PEAK_SPY: return half != 0 ? {18'd0, word[45:32]} : word[31:0];
      DECISION_SPY: return {20'd0, word[11:0]};
      default: return half != 0 ? word[63:32] : word[31:0];
    endcase
  endfunction

  function automatic logic [63:0] merge_register(int spy, logic [63:0] word, int half, logic [31:0] data);
    case (spy)
      PEAK_SPY: return half != 0 ? {18'd0, data[13:0], word[31:0]} : {18'd0, word[45:32], data};
      DECISION_SPY: return {52'd0, data[11:0]};
      default: return half != 0 ? {data, word[31:0]} : {word[63:32], data};
    endcase
  endfunction

  // the half holding the frame bits
  function automatic int frame_half(int spy);
    return spy == PEAK_SPY ? 1 : 0;
  endfunction

  // schedule arithmetic
  function automatic longint time_of(int frame_cycle_value, longint frame);
    return (frame - FIRST_FRAME) * 18 + frame_cycle_value;
  endfunction

  function automatic int cycle_of(longint at);
    return int'(at % 18);
  endfunction

  function automatic longint frame_of(longint at);
    return FIRST_FRAME + at / 18;
  endfunction

  function automatic bit port_used(int spy, int mode, longint offset);
    if (mode == RECORD)
      case (spy)
        FRAME_SPY: return offset >= 7 && offset <= 17;
        PEAK_SPY: return (offset >= 13 && offset <= 20) || (offset >= 22 && offset <= 29);
        TRACK_SPY: return (offset >= 14 && offset <= 21) || (offset >= 23 && offset <= 30);
        default: return offset >= 6 && offset <= 7;
      endcase
    if (mode == PLAY)
      case (spy)
        FRAME_SPY: return offset >= 1 && offset <= 11;
        PEAK_SPY: return offset >= 1 && offset <= 16;
        TRACK_SPY: return offset >= 1 && offset <= 16;
        default: return offset == 1;
      endcase
    return 1'b0;
  endfunction

  // record cycles of word i as offsets from the boundary
  function automatic void word_window(int spy, int i, output int first, output int last);
    case (spy)
      FRAME_SPY: begin
        first = i < 30 ? 7 + i / 3 : (i == 30 ? 17 : 7);
        last = i < 30 ? first : 17;
      end
      PEAK_SPY: begin
        first = i % 2 == 0 ? 13 : 22;
        last = first + 7;
      end
      TRACK_SPY: begin
        first = i % 2 == 0 ? 14 : 23;
        last = first + 7;
      end
      default: begin
        first = 6;
        last = 7;
      end
    endcase
  endfunction

  // words that a playback reads
  function automatic bit word_played(int spy, int i);
    if (spy == FRAME_SPY) return i <= 30;
    if (spy == DECISION_SPY) return i == 0;
    return 1'b1;
  endfunction

  // schedule controls, set ahead by the test thread
  longint reset_start = 0;
  longint stop_start = -1;
  longint stop_end = -1;
  longint reset_end = 6;
  longint run_resume = 36;
  longint last_disruption = 0;
  int scrub_period = 8;
  int current_epoch = 1;

  // reference state
  spy_state_t state [SPIES];
  logic [63:0] model_old [SPIES][MAX_WORDS];
  logic [63:0] model_mid [SPIES][MAX_WORDS];
  logic [63:0] model_now [SPIES][MAX_WORDS];
  longint model_settle [SPIES][MAX_WORDS];
  bit [2:0] model_accept [SPIES][MAX_WORDS];
  bit [2:0] model_transit [SPIES][MAX_WORDS];
  bit [1:0] model_known [SPIES][MAX_WORDS];
  bit [1:0] model_old_known [SPIES][MAX_WORDS];
  bit model_double [SPIES][MAX_WORDS];
  bit model_stopped [SPIES][MAX_WORDS];
  source_t memory_source [SPIES][ENTRIES];
  int entry_mode [SPIES][RING];
  longint entry_mode_frame [SPIES][RING];
  source_t played_source [SPIES][RING];
  int frame_epoch [RING];
  longint frame_epoch_frame [RING];
  entry_t flight [$];
  bit busy_history [SPIES][HISTORY];

  // hold reference
  longint hold_tail = -1000;
  bit hold_condition_last = 1'b0;
  longint hold_change = -100;
  bit hold_high [HISTORY];
  bit hold_low [HISTORY];
  bit hold_seen [HISTORY];
  bit reset_history [HISTORY];

  // host access tracking
  longint request_start = -1;
  bit request_last = 1'b0;
  bit refused_at_start [SPIES];
  longint reset_release = -1;
  bit reset_last = 1'b1;
  bit running_last = 1'b0;
  bit check_reads = 1'b1;
  bit port_checks = 1'b1;
  longint last_latency = 0;
  longint last_done = 0;

  // scrub and upset counts
  int seen_corrected [SPIES];
  int seen_scrub_uncorrectable [SPIES];
  int seen_read_uncorrectable [SPIES];
  int seen_pass_done [SPIES];
  int expected_read_uncorrectable [SPIES];
  int double_words [SPIES];
  int mismatch_seen = 0;
  bit mismatch_expected = 1'b0;

  // spy of each hooked memory, -1 for others
  int memory_spy [$];
  int frame_banks [2];
  int frame_bank_count = 0;
  int frame_single = -1;
  int frame_map = 0;
  int hooked_memory [SPIES];

  // taps of the previous cycle
  logic [N_LINKS-1:0] last_read_valid;
  link_segment_t [N_LINKS-1:0][1:0] last_read_segments;
  logic [N_LINKS-1:0] last_read_slot_good;
  logic [N_LINKS-1:0][1:0] last_read_corrected;
  logic [N_LINKS-1:0][1:0] last_read_uncorrectable;
  logic [N_ENGINES-1:0] last_peak_valid;
  peak_t [N_ENGINES-1:0] last_peak;
  logic [N_LANES-1:0] last_track_valid;
  track_t [N_LANES-1:0] last_track;
  logic last_decision_ready;
  logic last_decision_complete;
  logic [11:0] last_decision_frame;
  logic [7:0] last_decision;
  logic last_hold;

  // reference lookups
  function automatic int mode_of(int spy, longint k);
    int slot = int'(k % RING);
    return entry_mode_frame[spy][slot] == k ? entry_mode[spy][slot] : OFF;
  endfunction

  function automatic int epoch_of(longint k);
    int slot = int'(k % RING);
    if (frame_epoch_frame[slot] != k) begin
      frame_epoch_frame[slot] = k;
      frame_epoch[slot] = current_epoch;
    end
    return frame_epoch[slot];
  endfunction

  // What the tap of a spy carries for frame k: the live frame, or what the
  // units behind a playing spy make of its stored frame. A unit fed from two
  // different frames gives data of its own (the mixed epoch).
  function automatic source_t tap_source(int spy, longint k);
    source_t frames;
    source_t stage;
    source_t tap;
    frames = '{epoch: 8'(epoch_of(k)), frame: k[23:0]};
    if (spy == FRAME_SPY) return frames;
    if (mode_of(FRAME_SPY, k) == PLAY) frames = played_source[FRAME_SPY][k % RING];
    tap = frames;
    if (spy == PEAK_SPY) return tap;
    stage = mode_of(PEAK_SPY, k) == PLAY ? played_source[PEAK_SPY][k % RING] : tap;
    tap = stage == frames ? stage : '{epoch: MIXED_EPOCH, frame: k[23:0]};
    if (spy == TRACK_SPY) return tap;
    stage = mode_of(TRACK_SPY, k) == PLAY ? played_source[TRACK_SPY][k % RING] : tap;
    tap = stage == frames ? stage : '{epoch: MIXED_EPOCH, frame: k[23:0]};
    return tap;
  endfunction

  function automatic bit clean(longint k);
    return last_disruption < time_of(7, k - 1);
  endfunction

  function automatic bit hold_condition();
    for (int n = 0; n < SPIES; n++)
      if (state[n].ctrl_mode == PLAY || state[n].active == PLAY) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_flight(int spy);
    foreach (flight[i]) if (flight[i].spy == spy) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit refuses(int spy);
    return state[spy].ctrl_mode != OFF || state[spy].active != OFF;
  endfunction

  function automatic bit waiting(int spy);
    return state[spy].fresh || state[spy].ctrl_mode != state[spy].active;
  endfunction

  // host word and half of a register address, -1 for control and status
  function automatic void decode_address(int address, output int spy, output int word, output int half);
    spy = -1;
    word = 0;
    half = 0;
    for (int n = 0; n < SPIES; n++)
      if (address >= REGISTER_BASE[n] && address < REGISTER_BASE[n] + (n == DECISION_SPY ? 128 : 4096)) begin
        spy = n;
        word = n == DECISION_SPY ? address - REGISTER_BASE[n] : (address - REGISTER_BASE[n]) / 2;
        half = n == DECISION_SPY ? 0 : (address - REGISTER_BASE[n]) % 2;
      end
  endfunction

  // the register values a read may return, given when it was asked
  function automatic bit read_matches(int spy, int word, int half, longint asked, logic [31:0] value,
                                      output bit known);
    bit [2:0] choices;
    if (planted("entry") && spy != DECISION_SPY) word = (word + ENTRY_WORDS[spy]) % MEMORY_WORDS[spy];
    choices = asked <= model_settle[spy][word] ? model_transit[spy][word] : model_accept[spy][word];
    known = model_known[spy][word][half] && !model_double[spy][word];
    if (asked <= model_settle[spy][word] && !model_old_known[spy][word][half]) known = 1'b0;
    if (!known) return 1'b1;
    if (choices[0] && register_value(spy, model_old[spy][word], half) == value) return 1'b1;
    if (choices[1] && register_value(spy, model_mid[spy][word], half) == value) return 1'b1;
    if (choices[2] && register_value(spy, model_now[spy][word], half) == value) return 1'b1;
    return 1'b0;
  endfunction

  // the one value a played word can have, if the reference knows it
  function automatic bit stable_word(int spy, int w, output logic [63:0] value);
    value = model_now[spy][w];
    if (model_known[spy][w] != 2'b11 || model_double[spy][w]) return 1'b0;
    if (model_accept[spy][w] == 3'b001) value = model_old[spy][w];
    else if (model_accept[spy][w] == 3'b010) value = model_mid[spy][w];
    else if (model_accept[spy][w] != 3'b100) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string expected_text(int spy, int word, int half);
    return $sformatf("now %08h old %08h (choices %03b/%03b)", register_value(spy, model_now[spy][word], half),
                     register_value(spy, model_old[spy][word], half), model_accept[spy][word],
                     model_transit[spy][word]);
  endfunction

  // Before a word changes again, its value after a cut becomes the one
  // choice left, or unknown when a cut left two.
  function automatic void settle_word(int spy, int w);
    case (model_accept[spy][w])
      3'b100: ;
      3'b001: model_now[spy][w] = model_old[spy][w];
      3'b010: model_now[spy][w] = model_mid[spy][w];
      default: model_known[spy][w] = 2'b00;
    endcase
    if (model_accept[spy][w] == 3'b001 && model_old_known[spy][w] != 2'b11) model_known[spy][w] = 2'b00;
    model_accept[spy][w] = 3'b100;
  endfunction

  // A record entry starts: every word changes in its cycles.
  task automatic start_record(int spy, longint k, longint at);
    source_t source = tap_source(spy, k);
    int e = int'(k % ENTRIES);
    memory_source[spy][e] = source;
    for (int i = 0; i < ENTRY_WORDS[spy]; i++) begin
      int w = e * ENTRY_WORDS[spy] + i;
      settle_word(spy, w);
      model_old[spy][w] = model_now[spy][w];
      model_old_known[spy][w] = model_double[spy][w] ? 2'b00 : model_known[spy][w];
      model_now[spy][w] = entry_word(spy, source, k[11:0], i);
      model_mid[spy][w] = {51'd0, 1'b0, k[11:0]};
      model_transit[spy][w] = spy == FRAME_SPY && i == 31 ? 3'b111 : 3'b101;
      model_accept[spy][w] = 3'b100;
      model_settle[spy][w] = at + LAST_OFFSET[spy] + 2;
      model_known[spy][w] = 2'b11;
      model_stopped[spy][w] = 1'b0;
      if (model_double[spy][w]) double_words[spy]--;
      model_double[spy][w] = 1'b0;
    end
  endtask

  // A reset in cycle r cuts a record entry that began at start.
  task automatic cut_record(int spy, longint k, longint start, longint r);
    int e = int'(k % ENTRIES);
    int first;
    int last;
    memory_source[spy][e] = '{epoch: ALTERED_EPOCH, frame: k[23:0]};
    cut_entries[spy]++;
    for (int i = 0; i < ENTRY_WORDS[spy]; i++) begin
      int w = e * ENTRY_WORDS[spy] + i;
      word_window(spy, i, first, last);
      model_settle[spy][w] = r;
      if (spy == FRAME_SPY && i == 31) begin
        if (r < start + 7) model_accept[spy][w] = 3'b001;
        else if (r == start + 7) model_accept[spy][w] = 3'b011;
        else if (r < start + 17) model_accept[spy][w] = 3'b010;
        else if (r == start + 17) model_accept[spy][w] = 3'b110;
        else model_accept[spy][w] = 3'b100;
      end else if (r < start + first) model_accept[spy][w] = 3'b001;
      else if (r <= start + last) model_accept[spy][w] = planted("cut") ? 3'b100 : 3'b101;
      else model_accept[spy][w] = 3'b100;
      if (model_accept[spy][w][0] && model_old_known[spy][w] != 2'b11) model_known[spy][w] = 2'b00;
    end
  endtask

  task automatic take_boundary(int spy, longint k, longint at);
    int e = int'(k % ENTRIES);
    int mode;
    if (state[spy].counting && state[spy].left == 0 && !state[spy].fresh) begin
      state[spy].active = OFF;
      state[spy].ctrl_mode = OFF;
      state[spy].ctrl_count = 0;
      state[spy].count_reached = 1'b1;
      state[spy].counting = 1'b0;
    end else if (state[spy].ctrl_mode != OFF && state[spy].active != OFF
                 && state[spy].ctrl_mode != state[spy].active) begin
      state[spy].active = OFF;
    end else begin
      state[spy].active = state[spy].ctrl_mode;
      if (state[spy].fresh) begin
        state[spy].counting = state[spy].ctrl_mode != OFF && state[spy].ctrl_count != 0;
        state[spy].left = state[spy].ctrl_count - 1;
      end else if (state[spy].counting && state[spy].active != OFF) begin
        state[spy].left--;
      end
      if (state[spy].active == OFF) state[spy].counting = 1'b0;
      state[spy].fresh = 1'b0;
    end

    mode = state[spy].active;
    entry_mode[spy][k % RING] = mode;
    entry_mode_frame[spy][k % RING] = k;
    if (mode == OFF) return;

    flight.push_back('{spy: spy, frame: k, mode: mode, start: at, writes: 0, doubles: 1'b0, recorded: 1'b0});
    if (mode == PLAY) begin
      played_source[spy][k % RING] = memory_source[spy][e];
      for (int i = 0; i < ENTRY_WORDS[spy]; i++)
        if (model_double[spy][e * ENTRY_WORDS[spy] + i] && word_played(spy, i)) begin
          expected_read_uncorrectable[spy]++;
          flight[$].doubles = 1'b1;
        end
    end else if (clean(k)) begin
      start_record(spy, k, at);
      flight[$].recorded = 1'b1;
    end
  endtask

  task automatic apply_reset(longint r);
    foreach (flight[i])
      if (flight[i].recorded && r <= flight[i].start + LAST_OFFSET[flight[i].spy])
        cut_record(flight[i].spy, flight[i].frame, flight[i].start, r);
    flight.delete();
    for (int n = 0; n < SPIES; n++) begin
      state[n].active = OFF;
      state[n].last_valid = 1'b0;
    end
    hold_tail = -1000;
  endtask

  // The schedule stops without a reset: the modes stay, and the quiet taps
  // leave the entries in flight partly written.
  task automatic apply_stop(longint r);
    foreach (flight[i])
      if (flight[i].recorded && r <= flight[i].start + LAST_OFFSET[flight[i].spy]) begin
        stop_record(flight[i].spy, flight[i].frame, flight[i].start, r);
        flight[i].recorded = 1'b0;
      end
  endtask

  // tap cycle of word i as an offset from the boundary
  function automatic int tap_offset(int spy, int i);
    case (spy)
      FRAME_SPY: return i < 30 ? 6 + i / 3 : 15;
      PEAK_SPY: return i % 2 == 0 ? 12 : 21;
      TRACK_SPY: return i % 2 == 0 ? (i < 8 ? 12 : 15) : (i < 8 ? 21 : 24);
      default: return 5;
    endcase
  endfunction

  // A word whose tap came after the stop was never live, so it keeps its old
  // value. One whose tap came before may or may not be written, because the
  // stages keep their data without a reset. Word 30 is left open.
  task automatic stop_record(int spy, longint k, longint start, longint r);
    int e = int'(k % ENTRIES);
    memory_source[spy][e] = '{epoch: ALTERED_EPOCH, frame: k[23:0]};
    cut_entries[spy]++;
    if (trace_from == -2)
      $display("stop in cycle %0d cuts the %s entry of frame %0d (entry %0d), boundary in cycle %0d", r, SPY_NAME[spy],
               k % 4096, e, start);
    for (int i = 0; i < ENTRY_WORDS[spy]; i++) begin
      int w = e * ENTRY_WORDS[spy] + i;
      model_settle[spy][w] = r + 20;
      if (spy == FRAME_SPY && i == 31) begin
        if (r <= start + 6) model_accept[spy][w] = 3'b001;
        else if (r <= start + 15) model_accept[spy][w] = 3'b011;
        else model_accept[spy][w] = 3'b111;
      end else if (spy == FRAME_SPY && i == 30 && r > start + 6) begin
        model_known[spy][w] = 2'b00;
      end else begin
        model_accept[spy][w] = r > start + tap_offset(spy, i) ? 3'b101 : 3'b001;
        model_stopped[spy][w] = 1'b1;
      end
      if (model_accept[spy][w][0] && model_old_known[spy][w] != 2'b11) model_known[spy][w] = 2'b00;
    end
  endtask

  task automatic expire_entries(longint at);
    for (int i = flight.size() - 1; i >= 0; i--)
      if (at > flight[i].start + LAST_OFFSET[flight[i].spy]) begin
        int spy = flight[i].spy;
        if (flight[i].recorded && hooked_memory[spy] >= 0 && port_checks)
          `CHECK(PORT_A, flight[i].writes == entry_writes(spy) + int'(planted("port")),
            ("%s entry of frame %0d: %0d record writes on port A, expected %0d", SPY_NAME[spy],
              flight[i].frame % 4096, flight[i].writes, entry_writes(spy) + int'(planted("port"))))
        if (flight[i].doubles) state[spy].uncorrectable = 1'b1;
        state[spy].last_finished = flight[i].frame;
        state[spy].last_valid = 1'b1;
        flight.delete(i);
      end
  endtask

  // host accesses, checked when they finish
  task automatic finish_access(longint at);
    int spy;
    int word;
    int half;
    int address = int'(sampled_spy_address);
    longint from = request_start > reset_release ? request_start : reset_release;
    bit known;
    logic [31:0] data = sampled_spy_read_data;
    logic [2:0] status = sampled_spy_status;

    last_latency = at - request_start;
    last_done = at;
    decode_address(address, spy, word, half);

    if (address < 2 * SPIES) begin
      int n = address / 2;
      `CHECK(HOST_PORT, at - from == 1,
        ("register %04h answered %0d cycles after the request, expected 1", address, at - from))
      if (address % 2 == 0 && sampled_spy_write) begin
        int mode = int'(sampled_spy_write_data[1:0]) == 3 ? 0 : int'(sampled_spy_write_data[1:0]);
        int count = int'(sampled_spy_write_data[14:8]) > 64 ? 64 : int'(sampled_spy_write_data[14:8]);
        `CHECK(REGISTERS, status == 3'd0 && data == {17'd0, 7'(count), 6'd0, 2'(mode)},
          ("spy_control[%0d] write %08h answered status %0d data %08h", n, sampled_spy_write_data, status,
            data))
      end else if (address % 2 == 0) begin
        `CHECK(REGISTERS, status == 3'd0 && data == {17'd0, 7'(state[n].ctrl_count + int'(planted("control"))), 6'd0,
                                                      2'(state[n].ctrl_mode)},
          ("spy_control[%0d] read %08h status %0d, expected mode %0d count %0d", n, data, status,
            state[n].ctrl_mode, state[n].ctrl_count + int'(planted("control"))))
      end else if (sampled_spy_write) begin
        `CHECK(REGISTERS, status != 3'd0, ("spy_status[%0d] write taken", n))
      end else begin
        bit quiet = !in_flight(n);
        `CHECK(REGISTERS, status == 3'd0 && data[1:0] == 2'(state[n].active) && data[3] == (state[n].count_reached ^ planted("status"))
            && data[2] == waiting(n) && data[7:6] == 2'd0 && data[15] == 1'b0 && data[31:28] == 4'd0,
          ("spy_status[%0d] %08h: active %0d waiting %0d reached %0d, expected %0d %0d %0d", n, data, data[1:0],
            data[2], data[3], state[n].active, waiting(n), state[n].count_reached ^ planted("status")))
        `CHECK(HOLD, data[5] == sampled_playback_hold || data[5] == last_hold,
          ("spy_status[%0d] hold bit %0d against playback_hold %0d", n, data[5], sampled_playback_hold))
        if (quiet && state[n].uncorrectable_known)
          `CHECK(REGISTERS, data[4] == (state[n].uncorrectable ^ planted("flag")),
            ("spy_status[%0d] uncorrectable bit %0d, expected %0d", n, data[4],
             state[n].uncorrectable ^ planted("flag")))
        // Entries left may count the entry under way or not.
        if (!state[n].fresh) begin
          int left = int'(data[14:8]);
          bit good = state[n].counting ? left == state[n].left || left == state[n].left + 1 : left == 0;
          `CHECK(REGISTERS, good,
            ("spy_status[%0d] entries left %0d, expected %0d", n, left, state[n].counting ? state[n].left : 0))
        end
        if (quiet && state[n].last_valid && state[n].active == OFF)
          `CHECK(REGISTERS, data[27:16] == state[n].last_finished[11:0],
            ("spy_status[%0d] last frame %0d, expected %0d", n, data[27:16], state[n].last_finished % 4096))
      end
      return;
    end

    if (spy < 0) return;
    `CHECK(HOST_PORT, at - from <= (planted("latency") ? 4 : ACCESS_LIMIT),
      ("%s access %04h took %0d cycles", SPY_NAME[spy], address, at - from))
    if (!sampled_spy_write) begin
      bit free = !busy_history[spy][(at - 3) % HISTORY] || !busy_history[spy][(at - 4) % HISTORY];
      if (planted("free")) free = !busy_history[spy][(at - 1) % HISTORY] && !busy_history[spy][(at - 2) % HISTORY];
      `CHECK(HOST_PORT, free,
        ("%s read %04h answered in frame cycle %0d, three or four cycles after a stream cycle", SPY_NAME[spy],
          address, cycle_of(at)))
      if (check_reads) begin
        bit good = read_matches(spy, word, half, request_start, data, known);
        if (known && request_start <= model_settle[spy][word]) begin
          if (data == register_value(spy, model_now[spy][word], half)) reads_newer++;
          else if (data == register_value(spy, model_old[spy][word], half)) reads_older++;
        end else if (known && model_accept[spy][word] == 3'b101
                     && model_old[spy][word] != model_now[spy][word]) begin
          if (data == register_value(spy, model_now[spy][word], half)) cut_newer[model_stopped[spy][word]]++;
          else if (data == register_value(spy, model_old[spy][word], half)) cut_older[model_stopped[spy][word]]++;
        end
        if (known) begin
          `CHECK(current_section, good && status == 0,
            ("%s word %0d half %0d (entry %0d) read %08h status %0d, expected %s", SPY_NAME[spy], word, half,
              word / ENTRY_WORDS[spy], data, status, expected_text(spy, word, half)))
        end else if (model_double[spy][word]) begin
          `CHECK(SCRUB, status == (planted("double") ? 3'd0 : 3'd4),
            ("%s word %0d with a double error read with status %0d", SPY_NAME[spy], word, status))
        end
      end
    end else begin
      bit refuse = refused_at_start[spy] || refuses(spy);
      bit either = refused_at_start[spy] != refuses(spy);
      if (planted("refused")) refuse = 1'b0;
      if (either) `CHECK(REFUSED, status == 3'd3 || status == 3'd0 || status == 3'd4,
        ("%s write status %0d", SPY_NAME[spy], status))
      else if (refuse) `CHECK(REFUSED, status == 3'd3,
        ("%s write to word %0d while mode %0d requested %0d: status %0d, expected 3", SPY_NAME[spy], word,
          state[spy].active, state[spy].ctrl_mode, status))
      else `CHECK(current_section == REFUSED ? REFUSED : REGISTERS,
          status == (model_double[spy][word] ? 3'd4 : 3'd0),
        ("%s write to word %0d while off: status %0d", SPY_NAME[spy], word, status))
      if (status == 3'd0 || status == 3'd4) begin
        logic [63:0] merged;
        settle_word(spy, word);
        merged = merge_register(spy, model_now[spy][word], half, sampled_spy_write_data);
        `CHECK(current_section == REFUSED ? REFUSED : REGISTERS, data == register_value(spy, merged, half),
          ("%s write %08h to word %0d half %0d answered %08h", SPY_NAME[spy], sampled_spy_write_data, word,
            half, data))
        model_old[spy][word] = model_now[spy][word];
        model_now[spy][word] = merged;
        model_accept[spy][word] = 3'b100;
        model_transit[spy][word] = 3'b101;
        model_settle[spy][word] = at;
        model_old_known[spy][word] = model_known[spy][word];
        model_known[spy][word][half] = 1'b1;
        if (spy == DECISION_SPY) model_known[spy][word] = 2'b11;
        if (model_double[spy][word]) begin
          model_known[spy][word][1 - half] = spy == DECISION_SPY;
          model_double[spy][word] = 1'b0;
          double_words[spy]--;
        end
        memory_source[spy][word / ENTRY_WORDS[spy]] = '{epoch: ALTERED_EPOCH, frame: 24'(word)};
      end
    end
  endtask

  task automatic apply_control(longint at);
    int n = int'(sampled_spy_address) / 2;
    if (!sampled_spy_write || sampled_spy_address >= 15'(2 * SPIES) || sampled_spy_address[0]
        || sampled_spy_status != 3'd0)
      return;
    state[n].ctrl_mode = int'(sampled_spy_write_data[1:0]) == 3 ? 0 : int'(sampled_spy_write_data[1:0]);
    state[n].ctrl_count = int'(sampled_spy_write_data[14:8]) > 64 ? 64 : int'(sampled_spy_write_data[14:8]);
    state[n].fresh = 1'b1;
    state[n].count_reached = 1'b0;
    state[n].uncorrectable = 1'b0;
    state[n].uncorrectable_known = 1'b1;
  endtask

  // played fields checked against stored words, and those left out as unknown
  int reads_older = 0;
  int cut_older [2] = '{0, 0};
  int cut_newer [2] = '{0, 0};
  int reads_newer = 0;
  int played_checked [SPIES];
  int played_unknown [SPIES];
  int cut_entries [SPIES];
  longint last_play_seen [SPIES] = '{default: -100};
  bit peak_live_strobe = 1'b1;

  function automatic void count_played(int spy, bit play, bit known);
    if (play && known) played_checked[spy]++;
    if (play && !known) played_unknown[spy]++;
  endfunction

  // stage outputs against the taps of the cycle before or the stored words
  task automatic check_stages(longint at);
    int c = int'(frame_cycle);
    longint f = frame_index;
    bit quiet = reset[0] && reset_history[(at - 1) % HISTORY];
    if (quiet) begin
      `CHECK(STAGES, sampled_staged_read_valid == '0 && sampled_staged_peak_valid == '0
          && sampled_staged_track_valid == '0 && !sampled_staged_decision_write,
        ("stage valid flags set in reset, cycle %0d", at))
      return;
    end
    if (reset[0] || reset_history[(at - 1) % HISTORY]) return;

    `CHECK(STAGES, sampled_staged_read_valid == last_read_valid
        && sampled_staged_read_corrected == last_read_corrected
        && sampled_staged_read_uncorrectable == last_read_uncorrectable,
      ("frame stage flags in cycle %0d of frame %0d: valid %02h corrected %03h, expected %02h %03h", c, f % 4096,
        sampled_staged_read_valid, sampled_staged_read_corrected, last_read_valid, last_read_corrected))
    `CHECK(STAGES, sampled_staged_peak_valid == (planted("live") ? peak_valid : last_peak_valid),
      ("peak stage strobes %02h in cycle %0d, expected %02h", sampled_staged_peak_valid, c, last_peak_valid))
    `CHECK(STAGES, sampled_staged_track_valid == last_track_valid,
      ("track stage strobes %01h in cycle %0d, expected %01h", sampled_staged_track_valid, c, last_track_valid))

    // Away from any playback a stage passes its whole tap, one cycle late, in
    // every cycle and not only at the strobes. The peak stage holds a pass
    // until the next strobe, so after a playback it is judged from the first
    // live strobe on.
    for (int n = 0; n < SPIES; n++) begin
      foreach (flight[i])
        if (flight[i].spy == n && flight[i].mode == PLAY) last_play_seen[n] = at;
    end
    if (last_play_seen[PEAK_SPY] == at) peak_live_strobe = 1'b0;
    else if (last_peak_valid != '0) peak_live_strobe = 1'b1;
    if (at > last_play_seen[FRAME_SPY] + 40)
      `CHECK(STAGES, sampled_staged_read_segments == last_read_segments
                     && sampled_staged_read_slot_good == last_read_slot_good,
        ("frame stage data in cycle %0d differ from the ring reads of the cycle before", c))
    if (at > last_play_seen[PEAK_SPY] + 40 && peak_live_strobe)
      `CHECK(STAGES, sampled_staged_peak == (planted("held") ? peak : last_peak),
        ("peak stage in cycle %0d of frame %0d differs from the peaks of the cycle before", c, f % 4096))
    if (at > last_play_seen[TRACK_SPY] + 40)
      `CHECK(STAGES, sampled_staged_track == last_track,
        ("track stage in cycle %0d differs from the tracks of the cycle before", c))
    if (at > last_play_seen[DECISION_SPY] + 40)
      `CHECK(STAGES, sampled_staged_decision == last_decision && sampled_staged_decision_frame == last_decision_frame,
        ("decision stage in cycle %0d differs from the decision of the cycle before", c))

    // frame stage, superlayer c - 8 of frame f + 1
    if (last_read_valid != '0 && c >= 8) begin
      longint k = f + 1;
      int s = c - 8;
      int e = int'(k % ENTRIES);
      bit play = mode_of(FRAME_SPY, k) == PLAY;
      if (planted("cycle") && play) s = s == 9 ? 0 : s + 1;
      for (int l = 0; l < N_LINKS; l++) begin
        logic good_expected = last_read_slot_good[l];
        int w30 = e * 32 + 30;
        logic [63:0] stored;
        bit known = stable_word(FRAME_SPY, w30, stored);
        if (play) good_expected = stored[6 * s + l];
        count_played(FRAME_SPY, play, known);
        if (!play || known)
          `CHECK(STAGES, sampled_staged_read_slot_good[l] == good_expected,
            ("frame %0d superlayer %0d link %0d good flag %0d, expected %0d (%s)", k % 4096, s, l,
              sampled_staged_read_slot_good[l], good_expected, play ? "played" : "live"))
        for (int t = 0; t < 2; t++) begin
          int b = 2 * l + t;
          int w = e * 32 + 3 * s + b / 4;
          logic [63:0] segment_word;
          bit segment_known = stable_word(FRAME_SPY, w, segment_word);
          logic [15:0] wanted = play ? segment_word[48 - 16 * (b % 4) +: 16] : last_read_segments[l][t];
          count_played(FRAME_SPY, play, segment_known);
          if (!play || segment_known)
            `CHECK(STAGES, sampled_staged_read_segments[l][t] == wanted,
              ("frame %0d superlayer %0d slot %0d: %04h, expected %04h (%s)", k % 4096, s, b,
                sampled_staged_read_segments[l][t], wanted, play ? "played" : "live"))
        end
      end
    end

    // peak stage, pass 0 in cycle 16 and pass 1 in cycle 7
    if (last_peak_valid != '0) begin
      longint k = c == 16 ? f - 1 : f - 2;
      int p = c == 16 ? 0 : 1;
      bit play;
      `CHECK(STAGES, c == 16 || c == 7, ("peak stage strobe in cycle %0d", c))
      play = mode_of(PEAK_SPY, k) == PLAY;
      for (int g = 0; g < N_ENGINES; g++) begin
        int slot = 2 * g + p;
        int w = int'(k % ENTRIES) * 16 + slot;
        logic [63:0] stored;
        bit known = stable_word(PEAK_SPY, planted("cycle") ? w ^ 1 : w, stored);
        peak_t wanted = play ? peak_t'(stored[39:0]) : last_peak[g];
        count_played(PEAK_SPY, play, known);
        if (!play || known)
          `CHECK(STAGES, sampled_staged_peak[g] == wanted,
            ("peak of frame %0d slot %0d in cycle %0d: %010h, expected %010h (%s)", k % 4096, slot, at,
              sampled_staged_peak[g], wanted, play ? "played" : "live"))
      end
    end

    // track stage in cycles 0, 3, 9 and 12 of frame k + 4
    if (last_track_valid != '0) begin
      longint k = f - 4;
      int p = c == 0 ? 0 : c == 3 ? 1 : c == 9 ? 2 : 3;
      bit play;
      `CHECK(STAGES, c == 0 || c == 3 || c == 9 || c == 12, ("track stage strobe in cycle %0d", c))
      play = mode_of(TRACK_SPY, k) == PLAY;
      for (int l = 0; l < N_LANES; l++) begin
        int slot = 8 * (p % 2) + 2 * l + p / 2;
        int w = int'(k % ENTRIES) * 16 + slot;
        logic [63:0] stored;
        bit known = stable_word(TRACK_SPY, w, stored);
        track_t wanted = play ? track_t'({stored[63:7], 7'd0}) : last_track[l];
        count_played(TRACK_SPY, play, known);
        if (!play || known)
          `CHECK(STAGES, sampled_staged_track[l] == wanted,
            ("track of frame %0d slot %0d: %016h, expected %016h (%s)", k % 4096, slot, sampled_staged_track[l],
              wanted, play ? "played" : "live"))
      end
    end

    // decision stage in cycle 1 of frame k + 5
    if (last_decision_ready) begin
      longint k = f - 5;
      int w = int'(k % ENTRIES) * 2;
      bit play = mode_of(DECISION_SPY, k) == PLAY;
      logic [63:0] stored;
      bit known = stable_word(DECISION_SPY, w, stored);
      logic wanted_write = play ? stored[8] : last_decision_complete;
      logic [7:0] wanted = play ? stored[7:0] : last_decision;
      `CHECK(STAGES, c == 1, ("decision stage in cycle %0d", c))
      `CHECK(STAGES, sampled_staged_decision_frame == last_decision_frame,
        ("decision stage frame %0d, expected %0d", sampled_staged_decision_frame, last_decision_frame))
      count_played(DECISION_SPY, play, known);
      if (!play || known)
        `CHECK(STAGES, sampled_staged_decision_write == wanted_write && sampled_staged_decision == wanted,
          ("decision of frame %0d: write %0d byte %02h, expected %0d %02h (%s)", k % 4096,
            sampled_staged_decision_write, sampled_staged_decision, wanted_write, wanted,
            play ? "played" : "live"))
      `CHECK(HOLD, (sampled_played ^ planted("played")) == sampled_playback_hold
                   || (sampled_played ^ planted("played")) == last_hold,
        ("played flag %0d with the decision of frame %0d, hold %0d", sampled_played, k % 4096,
          sampled_playback_hold))
    end else begin
      `CHECK(STAGES, !sampled_staged_decision_write, ("decision stage write in cycle %0d without a decision", c))
    end
  endtask

  // Hold against the reference, judged four cycles late so that a change of
  // the requested mode may reach the flag a cycle early or late.
  task automatic check_hold(longint at);
    bit condition = hold_condition();
    longint f = frame_index;
    int c = int'(frame_cycle);
    int extra = planted("hold") ? 1 : planted("hold_short") ? -1 : 0;
    if (condition != hold_condition_last) hold_change = at;
    hold_condition_last = condition;
    if ((c == 17 || c == 0) && condition) hold_tail = c == 17 ? f + 1 : f;
    hold_high[at % HISTORY] = condition || f <= hold_tail + HOLD_FRAMES - 1 + extra;
    hold_low[at % HISTORY] = !condition && (f > hold_tail + HOLD_FRAMES + extra
                                            || (f == hold_tail + HOLD_FRAMES + extra && c >= 2));
    hold_seen[at % HISTORY] = sampled_playback_hold;
    if (at >= 8 && hold_change < at - 7 && !reset_history[(at - 4) % HISTORY]
        && !reset_history[(at - 5) % HISTORY]) begin
      longint y = at - 4;
      if (hold_high[y % HISTORY])
        `CHECK(HOLD, hold_seen[y % HISTORY],
          ("playback_hold low in cycle %0d of frame %0d (last playback boundary frame %0d)", cycle_of(y),
            frame_of(y) % 4096, hold_tail % 4096))
      else if (hold_low[y % HISTORY])
        `CHECK(HOLD, !hold_seen[y % HISTORY],
          ("playback_hold high in cycle %0d of frame %0d (last playback boundary frame %0d)", cycle_of(y),
            frame_of(y) % 4096, hold_tail % 4096))
    end
  endtask

  // port A writes of the hooked ram_secded spies
  // whether a recording of entry e writes memory row (index, row) at an offset
  // from its boundary: any word of the entry for the ram_secded spies, the
  // words of the stream cycle for the frame spy
  function automatic bit written_here(int spy, int e, int offset, int index, int row);
    int candidate_index;
    int candidate_row;
    if (spy != FRAME_SPY) return row / ENTRY_WORDS[spy] == e;
    if (planted("stream_word") && offset < 17) offset = offset == 7 ? 16 : offset - 1;
    for (int i = 0; i < 32; i++)
      if (offset == 17 ? i >= 30 : (i / 3 == offset - 7 && i < 30) || (offset == 7 && i == 31)) begin
        locate(FRAME_SPY, e * 32 + i, candidate_index, candidate_row);
        if (candidate_index == index && candidate_row == row) return 1'b1;
      end
    return 1'b0;
  endfunction

  // all record writes of one entry
  function automatic int entry_writes(int spy);
    return spy == FRAME_SPY ? 33 : ENTRY_WORDS[spy];
  endfunction

  task automatic drain_writes(longint at);
    int index;
    int word;
    int source;
    longint when;
    while (registry_next_write(index, word, source, when) != 0) begin
      int spy = index < memory_spy.size() ? memory_spy[index] : -1;
      bit placed = 1'b0;
      if (spy < 0 || source != 0 || !port_checks) continue;
      `CHECK(PORT_A, !reset_history[when % HISTORY], ("%s port A write in reset", SPY_NAME[spy]))
      foreach (flight[i])
        if (flight[i].spy == spy && flight[i].mode == RECORD && port_used(spy, RECORD, when - flight[i].start)
            && written_here(spy, int'(flight[i].frame % ENTRIES), int'(when - flight[i].start), index, word)) begin
          flight[i].writes++;
          placed = 1'b1;
        end
      if (!placed) begin
        int host_spy;
        int host_word;
        int host_half;
        int host_index;
        int host_row;
        decode_address(int'(sampled_spy_address), host_spy, host_word, host_half);
        if (host_spy >= 0) locate(host_spy, host_word, host_index, host_row);
        placed = sampled_spy_request && sampled_spy_write && host_spy == spy && host_index == index && host_row == word;
        `CHECK(PORT_A, !placed || !busy_history[spy][when % HISTORY],
          ("%s host write of word %0d in a stream cycle (%0d)", SPY_NAME[spy], word, cycle_of(when)))
      end
      `CHECK(PORT_A, placed,
        ("%s port A write of word %0d in cycle %0d of frame %0d, outside its record cycles", SPY_NAME[spy], word,
          cycle_of(when), frame_of(when) % 4096))
    end
  endtask

  task automatic count_flags(longint at);
    if (reset_release < 0) return;
    for (int n = 0; n < SPIES; n++) begin
      seen_corrected[n] += int'(sampled_scrub_corrected[n]);
      seen_scrub_uncorrectable[n] += int'(sampled_scrub_uncorrectable[n]);
      seen_read_uncorrectable[n] += int'(sampled_read_uncorrectable_flags[n]);
      seen_pass_done[n] += int'(sampled_scrub_pass_done[n]);
      if (sampled_scrub_uncorrectable[n] || sampled_read_uncorrectable_flags[n])
        `CHECK(SCRUB, double_words[n] > 0,
          ("%s reports an uncorrectable word in cycle %0d, none planted", SPY_NAME[n], at))
    end
    mismatch_seen += $countones(sampled_mismatch);
    if (!mismatch_expected)
      `CHECK(MISMATCH, sampled_mismatch == '0,
        ("mismatch %07h in cycle %0d without an upset", sampled_mismatch, at))
  endtask

  // drive cycle y
  task automatic drive(longint y);
    int c = cycle_of(y);
    longint f = frame_of(y);
    bit in_reset = y >= reset_start && y < reset_end;
    bit run = !(y >= reset_start && y < run_resume) && !(y >= stop_start && y < stop_end);
    logic [N_LINKS-1:0] valid_next = '0;
    link_segment_t [N_LINKS-1:0][1:0] segments_next = '0;
    logic [N_LINKS-1:0] good_next = '0;
    logic [N_LINKS-1:0][1:0] corrected_next = '0;
    logic [N_LINKS-1:0][1:0] uncorrectable_next = '0;
    logic [N_LANES-1:0] track_valid_next = '0;
    track_t [N_LANES-1:0] track_next = '0;

    if (in_reset || !run) last_disruption = y;
    reset <= {3{in_reset}};
    running <= run;
    frame_cycle <= 5'(c);
    frame_number <= f[11:0];
    frame_index <= f;
    scrub_step <= y % scrub_period == 0;

    // ring reads of frame f + 1
    if (c >= 7 && c <= 16 && clean(f + 1)) begin
      source_t source = tap_source(FRAME_SPY, f + 1);
      logic [63:0] noise = draw('{epoch: 8'(epoch_of(f + 1)), frame: 24'(f + 1)}, 5, c);
      valid_next = '1;
      for (int l = 0; l < N_LINKS; l++) begin
        good_next[l] = slot_good_of(source, c - 7, l);
        for (int t = 0; t < 2; t++) begin
          segments_next[l][t] = segment_of(source, c - 7, 2 * l + t);
          corrected_next[l][t] = noise[4 * l + 2 * t +: 2] == 2'b11 && noise[40 + l];
          uncorrectable_next[l][t] = noise[24 + 2 * l + t] && noise[50 + l] && noise[56 + t];
        end
      end
    end
    read_valid <= valid_next;
    read_segments <= segments_next;
    read_slot_good <= good_next;
    read_corrected <= corrected_next;
    read_uncorrectable <= uncorrectable_next;

    // peak strobes of frame f - 1 (pass 0) and f - 2 (pass 1)
    if ((c == 15 && clean(f - 1)) || (c == 6 && clean(f - 2))) begin
      longint k = c == 15 ? f - 1 : f - 2;
      source_t source = tap_source(PEAK_SPY, k);
      peak_valid <= '1;
      for (int g = 0; g < N_ENGINES; g++) peak[g] <= peak_t'(peak_of(source, 2 * g + (c == 15 ? 0 : 1)));
    end else begin
      peak_valid <= '0;
    end

    // track strobes of frame f - 3 (cycle 17) and f - 4
    if ((c == 17 && clean(f - 3)) || ((c == 2 || c == 8 || c == 11) && clean(f - 4))) begin
      longint k = c == 17 ? f - 3 : f - 4;
      int p = c == 17 ? 0 : c == 2 ? 1 : c == 8 ? 2 : 3;
      source_t source = tap_source(TRACK_SPY, k);
      track_valid_next = '1;
      for (int l = 0; l < N_LANES; l++) track_next[l] = track_t'(track_of(source, 8 * (p % 2) + 2 * l + p / 2));
    end
    track_valid <= track_valid_next;
    track <= track_next;

    // decision write of frame f - 5
    if (c == 0 && clean(f - 5)) begin
      source_t source = tap_source(DECISION_SPY, f - 5);
      decision_ready <= 1'b1;
      decision_frame <= 12'(f - 5);
      decision <= decision_of(source);
      decision_complete <= complete_of(source);
    end else begin
      decision_ready <= 1'b0;
    end
  endtask

  // the reference step of every cycle
  always @(posedge clk) begin
    automatic longint at = cycle;
    automatic int c = int'(frame_cycle);

    if (trace_from >= 0 && at >= trace_from && at < trace_from + 40)
      $display("trace %0d: request %0d write %0d address %04h done %0d status %0d data %08h", at, sampled_spy_request,
               sampled_spy_write, sampled_spy_address, sampled_spy_done, sampled_spy_status, sampled_spy_read_data);
    reset_history[at % HISTORY] = reset[0];
    if (reset[0] && !reset_last) apply_reset(at);
    if (!running && running_last && !reset[0]) apply_stop(at);
    if (!reset[0] && reset_last) reset_release = at;

    if (sampled_spy_request && !request_last) begin
      request_start = at;
      for (int n = 0; n < SPIES; n++) refused_at_start[n] = refuses(n);
    end
    // Cycle 0 ends with the first clock edge, which applies the reset.
    if (sampled_spy_done && at > 0)
      `CHECK(HOST_PORT, !reset[0] && sampled_spy_request && at > request_start,
        ("spy_done in cycle %0d (reset %0d, request %0d)", at, reset[0], sampled_spy_request))

    drain_writes(at);
    check_stages(at);
    count_flags(at);
    expire_entries(at);

    for (int n = 0; n < SPIES; n++) begin
      automatic bit busy = 1'b0;
      foreach (flight[i])
        if (flight[i].spy == n && port_used(n, flight[i].mode, at - flight[i].start)) busy = 1'b1;
      busy_history[n][at % HISTORY] = busy;
    end

    if (running && !reset[0])
      for (int n = 0; n < SPIES; n++)
        if (c == BOUNDARY_CYCLE[n]) take_boundary(n, frame_index - BOUNDARY_LEAD[n], at);

    // busy cycles of entries that start now
    for (int n = 0; n < SPIES; n++)
      foreach (flight[i])
        if (flight[i].spy == n && port_used(n, flight[i].mode, at - flight[i].start))
          busy_history[n][at % HISTORY] = 1'b1;

    if (sampled_spy_done && !reset[0]) begin
      finish_access(at);
      apply_control(at);
    end
    check_hold(at);

    // taps of this cycle for the next one's stage check
    last_read_valid = read_valid;
    last_read_segments = read_segments;
    last_read_slot_good = read_slot_good;
    last_read_corrected = read_corrected;
    last_read_uncorrectable = read_uncorrectable;
    last_peak_valid = peak_valid;
    last_peak = peak;
    last_track_valid = track_valid;
    last_track = track;
    last_decision_ready = decision_ready;
    last_decision_complete = decision_complete;
    last_decision_frame = decision_frame;
    last_decision = decision;
    last_hold = sampled_playback_hold;
    request_last = sampled_spy_request && !sampled_spy_done;
    reset_last = reset[0];
    running_last = running;

    drive(at + 1);
    cycle = at + 1;
  end

  // The test thread acts just after a rising edge, when cycle names the
  // cycle that has begun and the sampled signals hold the one before.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // whatever the caller drives next is seen in cycle y
  task automatic before_cycle(longint y);
    if (cycle > y) begin
      `CHECK(HOST_PORT, 1'b0, ("bench schedule missed cycle %0d (now %0d)", y, cycle))
      return;
    end
    while (cycle < y) tick();
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) tick();
  endtask

  task automatic host_access(bit write, int address, logic [31:0] data, output logic [31:0] read_data,
                             output logic [2:0] status);
    longint waited = 0;
    spy_request = 1'b1;
    spy_write = write;
    spy_address = 15'(address);
    spy_write_data = data;
    do begin
      tick();
      waited++;
    end while (!sampled_spy_done && waited < (planted("timeout") ? 2 : ACCESS_TIMEOUT));
    `CHECK(HOST_PORT, sampled_spy_done, ("access to %04h not answered in %0d cycles", address, waited))
    read_data = sampled_spy_read_data;
    status = sampled_spy_status;
    spy_request = 1'b0;
    spy_write = 1'b0;
    tick();
  endtask

  task automatic host_read(int address, output logic [31:0] data, output logic [2:0] status);
    host_access(1'b0, address, '0, data, status);
  endtask

  task automatic host_write(int address, logic [31:0] data, output logic [2:0] status);
    logic [31:0] ignored;
    host_access(1'b1, address, data, ignored, status);
  endtask

  // A control write kept away from the spy's boundary, where the request may
  // be taken at either of two boundaries, and from the frame boundary, where
  // the hold may or may not count the frame.
  task automatic write_control(int spy, int mode, int count);
    logic [2:0] status;
    longint y = cycle;
    while (cycle_of(y) == BOUNDARY_CYCLE[spy] || cycle_of(y + 1) == BOUNDARY_CYCLE[spy] || cycle_of(y) >= 16
           || cycle_of(y) == 0)
      y++;
    before_cycle(y);
    host_write(2 * spy, {17'd0, 7'(count), 6'd0, 2'(mode)}, status);
  endtask

  // A control write taken at the boundary of entry k
  task automatic write_control_for_entry(int spy, int mode, int count, longint k);
    logic [2:0] status;
    longint boundary = time_of(BOUNDARY_CYCLE[spy], k + BOUNDARY_LEAD[spy]);
    before_cycle(boundary - 11);
    host_write(2 * spy, {17'd0, 7'(count), 6'd0, 2'(mode)}, status);
  endtask

  task automatic read_status(int spy, output logic [31:0] data);
    logic [2:0] status;
    host_read(2 * spy + 1, data, status);
  endtask

  // wait until the reference has every spy in the mask off with no stream left
  task automatic wait_idle(int mask, longint limit);
    longint start = cycle;
    bit busy;
    do begin
      tick();
      busy = 1'b0;
      for (int n = 0; n < SPIES; n++)
        if (mask[n] && (state[n].ctrl_mode != OFF || state[n].active != OFF || in_flight(n))) busy = 1'b1;
    end while (busy && cycle - start < limit);
    `CHECK(HOST_PORT, !busy, ("spies %b still running after %0d cycles", mask, limit))
    wait_cycles(4);
  endtask

  task automatic read_entry(int spy, int e, bit full);
    logic [31:0] data;
    logic [2:0] status;
    for (int i = 0; i < ENTRY_WORDS[spy]; i++) begin
      int w = e * ENTRY_WORDS[spy] + i;
      if (full) begin
        host_read(register_address(spy, w, 0), data, status);
        if (spy != DECISION_SPY) host_read(register_address(spy, w, 1), data, status);
      end else if (spy == FRAME_SPY ? i == 31 : spy == DECISION_SPY ? i == 1 : 1'b1) begin
        host_read(register_address(spy, w, frame_half(spy)), data, status);
      end
    end
  endtask

  task automatic read_all(int spy, bit full);
    for (int e = 0; e < ENTRIES; e++) read_entry(spy, e, full);
  endtask

  task automatic read_statuses();
    logic [31:0] data;
    for (int n = 0; n < SPIES; n++) read_status(n, data);
  endtask

  // Each case starts on fresh data, so no recording can pass for another.
  task automatic begin_section(int section);
    current_section = section;
    current_epoch++;
  endtask

  int current_section = REGISTERS;
  longint idle_latency [SPIES] = '{default: -1};

  // control normalization, status, half-word writes while off
  task automatic test_registers();
    logic [31:0] data;
    logic [2:0] status;
    begin_section(REGISTERS);
    for (int n = 0; n < SPIES; n++) begin
      host_read(2 * n, data, status);
      read_status(n, data);
      write_control(n, 3, 0);
      host_read(2 * n, data, status);
      write_control(n, 0, 100);
      host_read(2 * n, data, status);
      write_control(n, 0, 0);
      host_read(2 * n + 1, data, status);
    end
    for (int n = 0; n < SPIES; n++)
      for (int e = 0; e < 3; e++)
        for (int i = 0; i < ENTRY_WORDS[n]; i++) begin
          int w = (e * 21 % ENTRIES) * ENTRY_WORDS[n] + i;
          logic [63:0] value = draw('{epoch: 8'd0, frame: 24'(w)}, n, e);
          host_write(register_address(n, w, 0), value[31:0], status);
          if (n != DECISION_SPY) host_write(register_address(n, w, 1), value[63:32], status);
          host_read(register_address(n, w, 0), data, status);
          if (idle_latency[n] < 0 || last_latency < idle_latency[n]) idle_latency[n] = last_latency;
          if (n != DECISION_SPY) begin
            host_write(register_address(n, w, 0), ~value[31:0], status);
            host_read(register_address(n, w, 1), data, status);
            host_read(register_address(n, w, 0), data, status);
          end
        end
    for (int n = 0; n < SPIES; n++) $display("idle read latency of the %s: %0d cycles", SPY_NAME[n], idle_latency[n]);
  endtask

  // Record all four spies as a ring for 70 frames, stop and read all of it back
  task automatic test_record_ring();
    begin_section(RECORD_RING);
    for (int n = 0; n < SPIES; n++) write_control(n, RECORD, 0);
    wait_cycles(70 * 18);
    for (int n = 0; n < SPIES; n++) write_control(n, OFF, 0);
    wait_idle(4'hf, 200);
    read_statuses();
    for (int n = 0; n < SPIES; n++) read_all(n, 1'b1);
  endtask

  // Counts of 1, 17 and 64: exactly N entries, then off with count reached
  task automatic test_record_counts();
    logic [31:0] data;
    logic [2:0] status;
    int counts [3] = '{1, 17, 64};
    begin_section(RECORD_COUNTS);
    foreach (counts[i]) begin
      current_epoch++;
      for (int n = 0; n < SPIES; n++) write_control(n, RECORD, counts[i]);
      if (counts[i] > 4) begin
        wait_cycles(4 * 18 + 9);
        read_statuses();
      end
      wait_idle(4'hf, (counts[i] + 6) * 18);
      read_statuses();
      for (int n = 0; n < SPIES; n++) host_read(2 * n, data, status);
      for (int n = 0; n < SPIES; n++) begin
        longint last = state[n].last_finished;
        read_all(n, 1'b0);
        read_entry(n, int'((last - counts[i] + 1) % ENTRIES), 1'b1);
        read_entry(n, int'(last % ENTRIES), 1'b1);
        read_entry(n, int'((last + 1) % ENTRIES), 1'b1);
      end
    end
  endtask

  // word of entry e that a recording writes at an offset from its boundary
  function automatic int written_word(int spy, int e, int offset, int pick);
    int i;
    case (spy)
      FRAME_SPY: i = offset == 17 ? 30 + pick % 2 : 3 * (offset - 7) + pick % 3;
      PEAK_SPY: i = offset <= 20 ? 2 * (offset - 13) : 2 * (offset - 22) + 1;
      TRACK_SPY: i = offset <= 17 ? 2 * (offset - 14) : offset <= 21 ? 8 + 2 * (offset - 18)
                   : offset <= 26 ? 2 * (offset - 23) + 1 : 9 + 2 * (offset - 27);
      default: i = offset - 6;
    endcase
    return e * ENTRY_WORDS[spy] + i;
  endfunction

  // Reads asked in every cycle of a frame for the word that the recording
  // writes in that cycle or the next one it uses.
  task automatic test_host_record();
    logic [31:0] data;
    logic [2:0] status;
    begin_section(HOST_RECORD);
    for (int n = 0; n < SPIES; n++) write_control(n, RECORD, 0);
    wait_cycles(8 * 18);
    for (int n = 0; n < SPIES; n++)
      for (int c = 0; c < 18; c++) begin
        longint y = cycle + 2;
        int w = -1;
        while (cycle_of(y) != c) y++;
        for (longint t = y; w < 0; t++)
          for (longint j = frame_of(t) - 2; j <= frame_of(t); j++) begin
            longint boundary = time_of(BOUNDARY_CYCLE[n], j);
            if (w < 0 && port_used(n, RECORD, t - boundary))
              w = written_word(n, int'((j - BOUNDARY_LEAD[n]) % ENTRIES), int'(t - boundary), c);
          end
        before_cycle(y);
        host_read(register_address(n, w, c % 2 == 0 || n == DECISION_SPY ? 0 : 1), data, status);
      end
    for (int n = 0; n < SPIES; n++) write_control(n, OFF, 0);
    wait_idle(4'hf, 200);
  endtask

  // Memory writes refused while a spy records, plays or waits for a boundary
  task automatic test_refused();
    logic [2:0] status;
    logic [31:0] data;
    begin_section(REFUSED);
    for (int n = 0; n < SPIES; n++) begin
      int w = (n * 5 + 3) * ENTRY_WORDS[n];
      longint y;

      // requested, not yet taken
      y = time_of(BOUNDARY_CYCLE[n], frame_of(cycle) + 2) + 2;
      before_cycle(y);
      host_write(2 * n, {17'd0, 7'd0, 6'd0, 2'(RECORD)}, status);
      host_write(register_address(n, w, 0), 32'h5a5a_0f0f, status);

      // recording
      wait_cycles(3 * 18);
      for (int i = 0; i < 3; i++) host_write(register_address(n, w + i, 0), 32'h1234_5678 + i, status);

      // off requested, still recording
      y = time_of(BOUNDARY_CYCLE[n], frame_of(cycle) + 2) + 2;
      before_cycle(y);
      host_write(2 * n, 32'd0, status);
      host_write(register_address(n, w, 0), 32'h0bad_0bad, status);
      wait_idle(1 << n, 200);

      // playing
      write_control(n, PLAY, 0);
      wait_cycles(3 * 18);
      for (int i = 0; i < 3; i++) host_write(register_address(n, w + i, 0), 32'h8765_4321 + i, status);
      write_control(n, OFF, 0);
      wait_idle(1 << n, 200);
      wait_cycles(9 * 18);

      // off: taken
      host_write(register_address(n, w, 0), 32'h600d_600d, status);
      for (int i = 0; i < 3; i++) host_read(register_address(n, w + i, 0), data, status);
    end
  endtask

  // Requests in every cycle of a frame: a count of 1 records exactly the
  // entry of the first boundary after the request.
  task automatic test_boundary();
    logic [31:0] data;
    logic [2:0] status;
    begin_section(BOUNDARY);
    for (int n = 0; n < SPIES; n++) write_control(n, RECORD, 0);
    wait_cycles(68 * 18);
    for (int n = 0; n < SPIES; n++) write_control(n, OFF, 0);
    wait_idle(4'hf, 300);
    for (int n = 0; n < SPIES; n++)
      for (int c = 0; c < 18; c++) begin
        longint y = time_of(c, frame_of(cycle) + 2);
        longint strict = y + 2;
        longint early;
        longint k_strict;
        longint k_early;
        bit ambiguous;
        int mismatches_strict = 0;
        int mismatches_early = 0;
        logic [63:0] before_words [32];
        logic [63:0] early_words [32];

        current_epoch++;
        while (cycle_of(strict) != BOUNDARY_CYCLE[n]) strict++;
        early = strict - 18;
        ambiguous = early >= y;
        k_strict = frame_of(strict) - BOUNDARY_LEAD[n];
        k_early = k_strict - 1;
        if (planted("boundary") && n == FRAME_SPY) k_strict++;
        for (int i = 0; i < ENTRY_WORDS[n]; i++)
          before_words[i] = model_now[n][int'(k_strict % ENTRIES) * ENTRY_WORDS[n] + i];

        before_cycle(y);
        check_reads = 1'b0;
        port_checks = !ambiguous;
        host_write(2 * n, {17'd0, 7'd1, 6'd0, 2'(RECORD)}, status);
        wait_idle(1 << n, 6 * 18);
        for (int i = 0; i < ENTRY_WORDS[n]; i++)
          early_words[i] = entry_word(n, tap_source(n, k_early), k_early[11:0], i);

        // each word against the strict outcome and the earlier one
        for (int i = 0; i < ENTRY_WORDS[n]; i++)
          for (int h = 0; h < (n == DECISION_SPY ? 1 : 2); h++) begin
            int ws = int'(k_strict % ENTRIES) * ENTRY_WORDS[n] + i;
            int we = int'(k_early % ENTRIES) * ENTRY_WORDS[n] + i;
            logic [31:0] strict_value;
            logic [31:0] early_value;
            host_read(register_address(n, ws, h), data, status);
            strict_value = register_value(n, entry_word(n, tap_source(n, k_strict), k_strict[11:0], i), h);
            early_value = register_value(n, before_words[i], h);
            if (data != strict_value) mismatches_strict++;
            if (data != early_value) mismatches_early++;
            host_read(register_address(n, we, h), data, status);
            if (data != register_value(n, model_now[n][we], h)) mismatches_strict++;
            if (data != register_value(n, early_words[i], h)) mismatches_early++;
          end
        check_reads = 1'b1;
        port_checks = 1'b1;

        if (mismatches_strict == 0) begin
          check(BOUNDARY, 1'b1, "");
        end else if (mismatches_early == 0 && ambiguous) begin
          $display("note: %s record request in cycle %0d (reply in cycle %0d) taken at the boundary in cycle %0d",
                   SPY_NAME[n], c, (c + 1) % 18, cycle_of(early));
          check(BOUNDARY, 1'b1, "");
          for (int i = 0; i < ENTRY_WORDS[n]; i++) begin
            int ws = int'(k_strict % ENTRIES) * ENTRY_WORDS[n] + i;
            int we = int'(k_early % ENTRIES) * ENTRY_WORDS[n] + i;
            model_now[n][ws] = before_words[i];
            model_now[n][we] = early_words[i];
            model_accept[n][ws] = 3'b100;
            model_accept[n][we] = 3'b100;
            model_known[n][we] = 2'b11;
          end
          state[n].last_finished = k_early;
        end else begin
          `CHECK(BOUNDARY, 1'b0,
            ("%s record request in cycle %0d: frames %0d, %0d differ in %0d registers (boundary after), %0d (before)",
              SPY_NAME[n], c, k_early % 4096, k_strict % 4096, mismatches_strict, mismatches_early))
        end
      end

    // Playback requests in every cycle but the two next to the boundary, judged
    // by the stage outputs: exactly one entry played, its neighbours live.
    for (int n = 0; n < SPIES; n++)
      for (int c = 0; c < 18; c++) begin
        longint y = time_of(c, frame_of(cycle) + 2);
        if (c == BOUNDARY_CYCLE[n] || (c + 1) % 18 == BOUNDARY_CYCLE[n]) continue;
        current_epoch++;
        before_cycle(y);
        host_write(2 * n, {17'd0, 7'd1, 6'd0, 2'(PLAY)}, status);
        wait_idle(1 << n, 6 * 18);
      end

    // record to playback and back: one entry off each way
    current_epoch++;
    for (int n = 0; n < SPIES; n++) write_control(n, RECORD, 0);
    wait_cycles(4 * 18);
    for (int n = 0; n < SPIES; n++) write_control(n, PLAY, 0);
    wait_cycles(5 * 18);
    for (int n = 0; n < SPIES; n++) write_control(n, RECORD, 0);
    wait_cycles(5 * 18);
    for (int n = 0; n < SPIES; n++) write_control(n, OFF, 0);
    wait_idle(4'hf, 300);
    read_statuses();
    for (int n = 0; n < SPIES; n++) read_all(n, n != FRAME_SPY);
    for (int n = 0; n < SPIES; n++) begin
      longint last = state[n].last_finished;
      for (int back = 0; back < 16; back++) read_entry(n, int'((last - back) % ENTRIES), 1'b1);
    end
    test_count_end();
  endtask

  // A spy_control write asked in the cycle in which a count of 2 ends. The
  // host's write must win: it is taken at that boundary or the next, and
  // spy_control is not cleared under it.
  task automatic test_count_end();
    logic [31:0] data;
    logic [2:0] status;
    for (int n = 0; n < SPIES; n++) begin
      longint k = frame_of(cycle) + 6;
      longint end_time = time_of(BOUNDARY_CYCLE[n], k + 2 + BOUNDARY_LEAD[n]);
      longint probe = k + int'(planted("count_end"));
      int late_off = 0;
      int early_off = 0;
      logic [63:0] before2 [32];
      logic [63:0] before5 [32];
      current_epoch++;
      for (int i = 0; i < ENTRY_WORDS[n]; i++) begin
        before2[i] = model_now[n][int'((k + 2) % ENTRIES) * ENTRY_WORDS[n] + i];
        before5[i] = model_now[n][int'((k + 5) % ENTRIES) * ENTRY_WORDS[n] + i];
      end
      write_control_for_entry(n, RECORD, 2, k);
      before_cycle(end_time);
      check_reads = 1'b0;
      port_checks = 1'b0;
      host_write(2 * n, {17'd0, 7'd3, 6'd0, 2'(RECORD)}, status);
      host_read(2 * n, data, status);
      wait_idle(1 << n, 12 * 18);

      // entries k + 2 and k + 5 tell a take at the count's end from one a boundary later
      for (int i = 0; i < ENTRY_WORDS[n]; i++)
        for (int h = 0; h < (n == DECISION_SPY ? 1 : 2); h++) begin
          int w2 = int'((probe + 2) % ENTRIES) * ENTRY_WORDS[n] + i;
          int w5 = int'((probe + 5) % ENTRIES) * ENTRY_WORDS[n] + i;
          logic [31:0] written2 = register_value(n, entry_word(n, tap_source(n, k + 2), 12'(k + 2), i), h);
          logic [31:0] written5 = register_value(n, entry_word(n, tap_source(n, k + 5), 12'(k + 5), i), h);
          host_read(register_address(n, w2, h), data, status);
          if (data != register_value(n, before2[i], h)) late_off++;
          if (data != written2) early_off++;
          host_read(register_address(n, w5, h), data, status);
          if (data != written5) late_off++;
          if (data != register_value(n, before5[i], h)) early_off++;
        end
      check_reads = 1'b1;
      port_checks = 1'b1;
      `CHECK(BOUNDARY, late_off == 0 || early_off == 0,
        ("%s write in the cycle a count ends: entries of frames %0d and %0d match neither outcome (%0d, %0d registers off)",
         SPY_NAME[n], (k + 2) % 4096, (k + 5) % 4096, late_off, early_off))
      if (late_off != 0 && early_off == 0) begin
        $display("note: %s takes a write asked in the cycle its count ends at that boundary", SPY_NAME[n]);
        for (int i = 0; i < ENTRY_WORDS[n]; i++) begin
          int w2 = int'((k + 2) % ENTRIES) * ENTRY_WORDS[n] + i;
          int w5 = int'((k + 5) % ENTRIES) * ENTRY_WORDS[n] + i;
          model_now[n][w2] = entry_word(n, tap_source(n, k + 2), 12'(k + 2), i);
          model_now[n][w5] = before5[i];
          model_accept[n][w2] = 3'b100;
          model_accept[n][w5] = 3'b100;
        end
        state[n].last_finished = k + 4;
      end
    end
  endtask

  // Record 64 frames in all four spies, then play the frame spy alone and with
  // each other spy while the rest record.
  logic [63:0] first_recording [SPIES][MAX_WORDS];

  task automatic check_against_first(int spy);
    logic [31:0] data;
    logic [2:0] status;
    int differences = 0;
    logic [63:0] frame_bits;
    case (spy)
      PEAK_SPY: frame_bits = {18'd0, 6'h3f, 40'd0};
      TRACK_SPY: frame_bits = 64'h3f;
      default: frame_bits = 64'he00;
    endcase
    for (int w = 0; w < MEMORY_WORDS[spy]; w++)
      if (spy != DECISION_SPY || w % 2 == 0)
        for (int h = 0; h < (spy == DECISION_SPY ? 1 : 2); h++) begin
          host_read(register_address(spy, planted("first") ? (w + 2 * ENTRY_WORDS[spy]) % MEMORY_WORDS[spy] : w, h),
                    data, status);
          if ((data & ~register_value(spy, frame_bits, h)) != (register_value(spy, first_recording[spy][w], h)
                                                                & ~register_value(spy, frame_bits, h)))
            differences++;
        end
    `CHECK(PLAYBACK, differences == 0,
      ("%s recorded behind playback: %0d registers differ from the first recording", SPY_NAME[spy], differences))
  endtask

  task automatic play_round(int playing_mask);
    longint k = frame_of(cycle) + 4;
    for (int n = 0; n < SPIES; n++)
      write_control_for_entry(n, playing_mask[n] ? PLAY : RECORD, 64, k);
    wait_idle(4'hf, 85 * 18);
    read_statuses();
  endtask

  task automatic test_playback();
    begin_section(PLAYBACK);
    play_round(4'h0);
    for (int n = 0; n < SPIES; n++)
      for (int w = 0; w < MEMORY_WORDS[n]; w++) first_recording[n][w] = model_now[n][w];
    for (int n = 0; n < SPIES; n++) read_all(n, 1'b1);
    play_round(4'h1);
    for (int n = 1; n < SPIES; n++) check_against_first(n);
    play_round(4'h3);
    check_against_first(TRACK_SPY);
    check_against_first(DECISION_SPY);
    play_round(4'h5);
    check_against_first(PEAK_SPY);
    check_against_first(DECISION_SPY);
    play_round(4'h9);
    check_against_first(PEAK_SPY);
    check_against_first(TRACK_SPY);
    wait_cycles((HOLD_FRAMES + 2) * 18);
  endtask

  // upset hooks of the memories
  task automatic find_memories();
    memory_spy.delete();
    frame_bank_count = 0;
    frame_single = -1;
    for (int n = 0; n < SPIES; n++) hooked_memory[n] = -1;
    for (int i = 0; i < registry_instances(); i++) begin
      string path = registry_path(i);
      int spy = -1;
      if (registry_kind(i) == 3) begin
        if (registry_width(i) == 53 && registry_words(i) == 1024) spy = PEAK_SPY;
        else if (registry_width(i) == 18 && registry_words(i) == 128) spy = DECISION_SPY;
        else if (registry_width(i) == 72 && registry_words(i) == 2048) spy = FRAME_SPY;
        else if (registry_width(i) == 72 && registry_words(i) == 1024) begin
          spy = TRACK_SPY;
          for (int j = 0; j + 5 <= path.len(); j++)
            if (path.substr(j, j + 4) == "frame" || path.substr(j, j + 3) == "bank") spy = FRAME_SPY;
        end
        $display("memory hook %0d: %s, %0d x %0d bits, %s", i, path, registry_words(i), registry_width(i),
                 spy < 0 ? "not a spy" : SPY_NAME[spy]);
      end
      memory_spy.push_back(spy);
      if (spy == FRAME_SPY && registry_words(i) == 2048) frame_single = i;
      else if (spy == FRAME_SPY && frame_bank_count < 2) frame_banks[frame_bank_count++] = i;
      else if (spy > 0) hooked_memory[spy] = i;
    end
    hooked_memory[FRAME_SPY] = frame_bank_count == 2 ? frame_banks[0] : frame_single;
  endtask

  // memory and row of host word w
  function automatic void locate(int spy, int w, output int index, output int row);
    int e = w / ENTRY_WORDS[spy];
    int i = w % ENTRY_WORDS[spy];
    if (spy != FRAME_SPY) begin
      index = hooked_memory[spy];
      row = w;
    end else begin
      int s = i / 3;
      int bank = i < 30 ? (i % 3 < 2 ? s % 2 : 1 - s % 2) : i - 30;
      row = i < 30 ? 16 * e + 3 * (s / 2) + (i % 3) : 16 * e + 15;
      if (frame_bank_count == 2) begin
        index = frame_banks[bank];
      end else begin
        index = frame_single;
        row = frame_map == 0 ? 1024 * bank + row : frame_map == 1 ? 2 * row + bank : w;
      end
    end
  endfunction

  // The frame spy's banks are one hooked memory of 2,048 rows, so we find
  // where the bank rows lie by planting a double error and reading it back.
  task automatic probe_frame_rows();
    logic [31:0] data;
    logic [2:0] status;
    int w = 33 * 32 + 4;
    int index;
    int row;
    bit found = 1'b0;
    if (frame_bank_count == 2 || frame_single < 0) return;
    check_reads = 1'b0;
    double_words[FRAME_SPY]++;
    for (int candidate = 0; candidate < 3 && !found; candidate++) begin
      frame_map = candidate;
      locate(FRAME_SPY, w, index, row);
      registry_flip(index, row, 5);
      registry_flip(index, row, 6);
      host_read(register_address(FRAME_SPY, w, 0), data, status);
      found = status == 3'd4;
      registry_flip(index, row, 5);
      registry_flip(index, row, 6);
    end
    wait_cycles(20000);
    double_words[FRAME_SPY]--;
    check_reads = 1'b1;
    if (found) $display("frame spy rows: layout %0d of the single hooked memory", frame_map);
    else hooked_memory[FRAME_SPY] = -1;
  endtask

  int planted_single [SPIES];

  task automatic plant(int spy, int w, bit double_error);
    int index;
    int row;
    int position;
    locate(spy, w, index, row);
    position = int'(draw('{epoch: 8'd0, frame: 24'(w)}, 9, spy)[15:0]) % registry_width(index);
    registry_flip(index, row, position);
    if (double_error) begin
      registry_flip(index, row, (position + 1) % registry_width(index));
      model_double[spy][w] = 1'b1;
      double_words[spy]++;
    end else begin
      planted_single[spy]++;
    end
  endtask

  // wait for passes of every spy's agent
  task automatic wait_passes(int count, longint limit);
    int start [SPIES];
    longint first = cycle;
    bit short;
    for (int n = 0; n < SPIES; n++) start[n] = seen_pass_done[n];
    do begin
      wait_cycles(18);
      short = 1'b0;
      for (int n = 0; n < SPIES; n++) if (seen_pass_done[n] - start[n] < count) short = 1'b1;
    end while (short && cycle - first < limit);
    `CHECK(SCRUB, !short, ("scrub passes not finished after %0d cycles", limit))
  endtask

  // Single and double errors in played words and in a stopped recording
  task automatic test_scrub();
    logic [31:0] data;
    logic [2:0] status;
    int corrected_start [SPIES];
    int read_start [SPIES];
    int read_expected_start [SPIES];
    int pass_uncorrectable [SPIES];
    int pass_start [SPIES];
    int pass_end [SPIES];
    int extra = planted("scrub") ? 1 : 0;
    bit usable = 1'b1;

    begin_section(SCRUB);
    scrub_period = 1;
    probe_frame_rows();
    for (int n = 0; n < SPIES; n++)
      if (hooked_memory[n] < 0) begin
        check(SCRUB, 1'b0, $sformatf("%s: no memory hook found, its errors can't be planted", SPY_NAME[n]));
        usable = 1'b0;
      end

    // a fresh recording of every entry
    current_epoch++;
    for (int n = 0; n < SPIES; n++) write_control(n, RECORD, 0);
    wait_cycles(68 * 18);
    for (int n = 0; n < SPIES; n++) write_control(n, OFF, 0);
    wait_idle(4'hf, 300);

    for (int n = 0; n < SPIES; n++) begin
      corrected_start[n] = seen_corrected[n];
      read_start[n] = seen_read_uncorrectable[n];
      read_expected_start[n] = expected_read_uncorrectable[n];
      if (hooked_memory[n] < 0) continue;
      for (int i = 0; i < 3; i++)
        plant(n, (10 + 17 * i) * ENTRY_WORDS[n] + (i * 5) % (n == DECISION_SPY ? 1 : 16), 1'b0);
      plant(n, 40 * ENTRY_WORDS[n] + (n == DECISION_SPY ? 0 : 4), 1'b1);
    end

    // playback over every entry with the errors in place
    play_round(4'hf);
    wait_passes(2, 80000);
    for (int n = 0; n < SPIES; n++) begin
      `CHECK(SCRUB,
          seen_read_uncorrectable[n] - read_start[n] == expected_read_uncorrectable[n] - read_expected_start[n],
        ("%s: %0d playback reads reported uncorrectable, expected %0d", SPY_NAME[n],
          seen_read_uncorrectable[n] - read_start[n], expected_read_uncorrectable[n] - read_expected_start[n]))
      `CHECK(SCRUB, seen_corrected[n] - corrected_start[n] == 3 + extra,
        ("%s: %0d corrections counted for 3 single errors in played words", SPY_NAME[n],
          seen_corrected[n] - corrected_start[n]))
    end
    read_statuses();

    // one full pass counts each double error once
    for (int n = 0; n < SPIES; n++) begin
      pass_start[n] = seen_pass_done[n];
      pass_uncorrectable[n] = -1;
      pass_end[n] = -1;
    end
    for (int guard = 0; guard < 200000; guard++) begin
      bit open = 1'b0;
      tick();
      for (int n = 0; n < SPIES; n++) begin
        if (seen_pass_done[n] == pass_start[n] + 1 && pass_uncorrectable[n] < 0)
          pass_uncorrectable[n] = seen_scrub_uncorrectable[n];
        if (seen_pass_done[n] == pass_start[n] + 2 && pass_end[n] < 0) pass_end[n] = seen_scrub_uncorrectable[n];
        if (seen_pass_done[n] < pass_start[n] + 2) open = 1'b1;
      end
      if (!open) break;
    end
    for (int n = 0; n < SPIES; n++)
      `CHECK(SCRUB, pass_end[n] - pass_uncorrectable[n] == double_words[n] + int'(planted("pass")),
        ("%s: %0d uncorrectable reports in one pass, %0d double errors planted", SPY_NAME[n],
          pass_end[n] - pass_uncorrectable[n], double_words[n] + int'(planted("pass"))))

    // stopped recording: more errors, then repair of the doubles by the host
    for (int n = 0; n < SPIES; n++) begin
      corrected_start[n] = seen_corrected[n];
      if (hooked_memory[n] < 0) continue;
      for (int i = 0; i < 2; i++) plant(n, (20 + 9 * i) * ENTRY_WORDS[n] + (n == DECISION_SPY ? 1 : 7 + i), 1'b0);
      plant(n, 50 * ENTRY_WORDS[n] + 1, 1'b1);
    end
    wait_passes(2, 80000);
    for (int n = 0; n < SPIES; n++)
      `CHECK(SCRUB, seen_corrected[n] - corrected_start[n] == 2,
        ("%s: %0d corrections counted for 2 single errors in a stopped recording", SPY_NAME[n],
          seen_corrected[n] - corrected_start[n]))
    for (int n = 0; n < SPIES; n++)
      for (int i = 0; i < 3; i++) begin
        int w = (10 + 17 * i) * ENTRY_WORDS[n] + (i * 5) % (n == DECISION_SPY ? 1 : 16);
        host_read(register_address(n, w, 0), data, status);
        if (n != DECISION_SPY) host_read(register_address(n, w, 1), data, status);
      end
    for (int n = 0; n < SPIES; n++)
      for (int w = 0; w < MEMORY_WORDS[n]; w++)
        if (model_double[n][w]) begin
          logic [63:0] value = draw('{epoch: 8'd1, frame: 24'(w)}, n, 77);
          host_read(register_address(n, w, 0), data, status);
          host_write(register_address(n, w, 0), value[31:0], status);
          if (n != DECISION_SPY) host_write(register_address(n, w, 1), value[63:32], status);
          host_read(register_address(n, w, 0), data, status);
        end
    for (int n = 0; n < SPIES; n++) pass_uncorrectable[n] = seen_scrub_uncorrectable[n] + seen_corrected[n];
    wait_passes(1, 80000);
    for (int n = 0; n < SPIES; n++)
      `CHECK(SCRUB, seen_scrub_uncorrectable[n] + seen_corrected[n] == pass_uncorrectable[n],
        ("%s: reports after the repair", SPY_NAME[n]))
    scrub_period = 8;
    if (!usable) $display("scrub: part of the planted errors could not be placed");
  endtask

  // Reset in every cycle of a frame, in record (count 6) and in playback, with
  // an access asked in the reset, cut off by it or asked just after it
  task automatic test_reset();
    logic [31:0] data;
    logic [2:0] status;
    begin_section(RESET);
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 18; c++) begin
        longint r;
        longint first_after;
        int probe = c % SPIES;
        current_epoch++;
        if (round == 0) for (int n = 0; n < SPIES; n++) write_control(n, RECORD, 6);
        else if (c == 0) for (int n = 0; n < SPIES; n++) write_control(n, PLAY, 0);
        wait_cycles(3 * 18);
        r = time_of(c, frame_of(cycle) + 1);
        reset_start = r;
        reset_end = r + 3 + (c % 3);
        run_resume = time_of(0, frame_of(reset_end) + 1 + c % 2);
        first_after = reset_end;
        if (trace_from == -2)
          $display("reset trial %0d/%0d: reset in cycles %0d to %0d (frame %0d cycle %0d), running again from %0d",
                   round, c, r, reset_end - 1, frame_of(r) % 4096, cycle_of(r), run_resume);

        current_section = RESET_ACCESS;
        if (c % 4 == 2) begin
          // cut off by the reset
          before_cycle(r - 2);
          host_read(register_address(probe, 9 * ENTRY_WORDS[probe], 0), data, status);
        end else if (c % 4 == 0) begin
          // asked in the reset
          before_cycle(r + 1);
          host_read(c % 8 == 0 ? 2 * probe + 1 : register_address(probe, 5 * ENTRY_WORDS[probe], 0), data, status);
          `CHECK(RESET_ACCESS, last_done >= reset_end,
            ("access asked in reset answered in cycle %0d, before the reset ended in cycle %0d", last_done,
              reset_end))
        end else begin
          // first cycle after the reset, a status read or each spy in turn
          probe = (c / 2) % SPIES;
          before_cycle(first_after);
          host_read(c % 8 == 1 ? 2 * probe + 1 : register_address(probe, 7 * ENTRY_WORDS[probe], 0), data, status);
          if (c % 8 != 1 && idle_latency[probe] > 0)
            `CHECK(RESET_ACCESS, last_latency == idle_latency[probe] + int'(planted("first_access")),
              ("%s read in the first cycle after reset took %0d cycles, %0d when idle", SPY_NAME[probe],
                last_latency, idle_latency[probe] + int'(planted("first_access"))))
        end
        current_section = RESET;

        if (round == 0) begin
          wait_idle(4'hf, 30 * 18);
          read_statuses();
          for (int n = 0; n < SPIES; n++) begin
            longint last = state[n].last_finished;
            for (int back = 0; back < 10; back++) read_entry(n, int'((last - back) % ENTRIES), back < 6);
          end
        end else begin
          wait_cycles(6 * 18);
          read_statuses();
        end
      end
    for (int n = 0; n < SPIES; n++) write_control(n, OFF, 0);
    wait_idle(4'hf, 300);
    wait_cycles((HOLD_FRAMES + 2) * 18);

    // the schedule stopping for two frames without a reset
    for (int c = 0; c < 18; c += 3) begin
      longint r;
      current_epoch++;
      for (int n = 0; n < SPIES; n++) write_control(n, RECORD, 6);
      wait_cycles(3 * 18);
      r = time_of(c, frame_of(cycle) + 1);
      stop_start = r;
      stop_end = time_of(0, frame_of(r) + 3);
      wait_idle(4'hf, 30 * 18);
      read_statuses();
      for (int n = 0; n < SPIES; n++) begin
        longint last = state[n].last_finished;
        for (int back = 0; back < 10; back++) read_entry(n, int'((last - back) % ENTRIES), back < 6);
      end
    end
    for (int n = 0; n < SPIES; n++) read_all(n, 1'b0);
  endtask

  // Single upsets in the unit's triplicated registers while it records and plays
  task automatic test_upsets();
    int registers [$];
    int per_upset = planted("mismatch") ? 2 : 1;
    int register_count;
    begin_section(UPSETS);
    for (int i = 0; i < registry_instances(); i++)
      if (registry_kind(i) == 0) registers.push_back(i);
    check(UPSETS, registers.size() > 0, "no triplicated register offers an upset hook");
    if (registers.size() == 0) return;
    register_count = registers.size();
    $display("upsets: %0d triplicated registers", register_count);
    for (int phase = 0; phase < 2; phase++) begin
      current_epoch++;
      for (int n = 0; n < SPIES; n++) write_control(n, phase == 0 ? RECORD : PLAY, 0);
      wait_cycles(3 * 18);
      for (int u = 0; u < 120; u++) begin
        logic [63:0] choice;
        int index;
        int copy;
        int position;
        int seen_before;
        choice = draw('{epoch: 8'(phase), frame: 24'(u)}, 11, 0);
        index = int'(choice[15:0]) % register_count;
        index = registers[index];
        copy = int'(choice[23:16]) % 3;
        position = int'(choice[47:24]) % registry_width(index);
        tick();
        mismatch_expected = !planted("unannounced");
        seen_before = mismatch_seen;
        registry_flip(index, copy, position);
        wait_cycles(8);
        `CHECK(UPSETS, mismatch_seen - seen_before == per_upset,
          ("upset in copy %0d bit %0d of %s: %0d mismatch flag cycles", copy, position, registry_path(index),
            mismatch_seen - seen_before))
        mismatch_expected = 1'b0;
        wait_cycles(3 + u % 7);
      end
      for (int n = 0; n < SPIES; n++) write_control(n, OFF, 0);
      wait_idle(4'hf, 300);
      read_statuses();
    end
    for (int n = 0; n < SPIES; n++) read_all(n, n != FRAME_SPY);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("only=%s", only));
    void'($value$plusargs("skew=%s", skew));
    void'($value$plusargs("max_report=%d", max_report));
    void'($value$plusargs("trace=%d", trace_from));

    for (int n = 0; n < SPIES; n++) begin
      state[n] = '{ctrl_mode: OFF, ctrl_count: 0, fresh: 1'b0, active: OFF, counting: 1'b0, left: 0,
                   count_reached: 1'b0, uncorrectable: 1'b0, uncorrectable_known: 1'b0, last_finished: 0,
                   last_valid: 1'b0};
      for (int w = 0; w < MAX_WORDS; w++) begin
        model_now[n][w] = '0;
        model_old[n][w] = '0;
        model_mid[n][w] = '0;
        model_settle[n][w] = -1;
        model_accept[n][w] = 3'b100;
        model_transit[n][w] = 3'b100;
        model_known[n][w] = 2'b00;
        model_old_known[n][w] = 2'b00;
        model_double[n][w] = 1'b0;
      end
      for (int e = 0; e < ENTRIES; e++) memory_source[n][e] = '{epoch: ALTERED_EPOCH, frame: 24'(e)};
      for (int i = 0; i < RING; i++) entry_mode_frame[n][i] = -1;
      hooked_memory[n] = -1;
    end
    for (int i = 0; i < RING; i++) frame_epoch_frame[i] = -1;

    reset = '1;
    running = 1'b0;
    frame_cycle = '0;
    frame_number = FIRST_FRAME[11:0];
    frame_index = FIRST_FRAME;
    read_valid = '0;
    read_segments = '0;
    read_slot_good = '0;
    read_corrected = '0;
    read_uncorrectable = '0;
    peak_valid = '0;
    peak = '0;
    track_valid = '0;
    track = '0;
    decision_ready = 1'b0;
    decision_complete = 1'b0;
    decision_frame = '0;
    decision = '0;
    spy_request = 1'b0;
    spy_write = 1'b0;
    spy_address = '0;
    spy_write_data = '0;
    scrub_step = 1'b0;

    wait_cycles(60);
    find_memories();

    if (selected(REGISTERS)) test_registers();
    if (selected(RECORD_RING)) test_record_ring();
    if (selected(RECORD_COUNTS)) test_record_counts();
    if (selected(HOST_RECORD)) test_host_record();
    if (selected(REFUSED)) test_refused();
    if (selected(BOUNDARY)) test_boundary();
    if (selected(PLAYBACK)) test_playback();
    if (selected(SCRUB)) test_scrub();
    if (selected(RESET)) test_reset();
    if (selected(UPSETS)) test_upsets();
    wait_cycles(40);

    begin
      automatic int total_passes = 0;
      automatic int total_failures = 0;
      for (int s = 0; s < SECTIONS; s++) begin
        $display("test %-20s %6d passed, %0d failed", SECTION_NAME[s], passes[s], failures[s]);
        total_passes += passes[s];
        total_failures += failures[s];
      end
      for (int n = 0; n < SPIES; n++)
        $display("%s: %0d played fields checked, %0d unknown, %0d entries cut, %0d corrected, %0d uncorrectable",
                 SPY_NAME[n], played_checked[n], played_unknown[n], cut_entries[n], seen_corrected[n],
                 seen_scrub_uncorrectable[n]);
      $display("reads during a word's recording: %0d returned the older frame, %0d the newer", reads_older,
               reads_newer);
      $display("reads of words that a reset may have left: %0d older, %0d newer", cut_older[0], cut_newer[0]);
      $display("reads of words live before a stop: %0d older, %0d newer", cut_older[1], cut_newer[1]);
      $display("simulated %0d proc cycles (seed %0d)", cycle, run_seed);
      if (total_passes + total_failures == 0) begin
        $display("FAIL bench: nothing was checked");
        total_failures = 1;
      end
      $display("%0d passed, %0d failed", total_passes, total_failures);
      if (total_failures > 0) $fatal(1, "spy bench failed");
      $finish;
    end
  end

endmodule
