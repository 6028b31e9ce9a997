// Proc-domain testbench: proc_core between a tick stand-in and six link ring read ports
module tb_proc;
  import trigger_pkg::*;

  parameter string TABLE_DIRECTORY = "build/generated";

  localparam int FRAME_CYCLES = PROC_CYCLES_PER_FRAME;
  localparam int PAIRS = 10;
  localparam int PASS_CYCLES = 9;
  localparam int TICK_START = 5;
  localparam int PEAK_WAIT = 200;
  localparam int TRACK_WAIT = 400;
  localparam int DECISION_SPAN = 11 * FRAME_CYCLES;
  localparam int LATENCY_LIMIT_NS = 2000;
  localparam int TICK_NS = 25;
  localparam int LINK_BASE [N_LINKS] = '{4096, 6144, 8192, 10240, 0, 12288};
  localparam int A10_ORDER [PASS_CYCLES] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
  localparam int A7_ORDER [PASS_CYCLES] = '{0, 1, 2, 3, 4, 5, 7, 8, 9};

  // 90 MHz, one cycle is 11.111 ns
  localparam longint HIGH_PS = 5556;
  localparam longint PERIOD_PS = 11111;

  logic clk = 1'b0;
  always begin
    #(HIGH_PS) clk = 1'b1;
    #(PERIOD_PS - HIGH_PS) clk = 1'b0;
  end

  // Cycle c runs from the c-th rising edge to the next. Monitors sample at the
  // edge that ends a cycle and see the old value of cycle.
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic longint cycle_start_ps(longint c);
    return HIGH_PS + (c - 1) * PERIOD_PS;
  endfunction

  // design under test
  logic [2:0]                       reset;
  logic                             frame_toggle;
  logic [11:0]                      tick_frame_number;
  logic                             read_enable;
  logic [11:0]                      read_frame;
  logic [3:0]                       read_pair;
  logic [N_LINKS-1:0]               read_valid;
  link_segment_t [N_LINKS-1:0][1:0] read_segments;
  logic [N_LINKS-1:0]               read_slot_good;
  logic [N_LINKS-1:0][1:0]          read_corrected;
  logic [N_LINKS-1:0][1:0]          read_uncorrectable;
  logic [N_LINKS-1:0]               link_mask_force;
  logic                             decision_write;
  logic [11:0]                      decision_frame;
  logic [7:0]                       decision;
  logic                             scrub_step;
  logic                             scrub_pass_done;
  logic [31:0]                      upset_count;
  logic [15:0]                      ram_corrected_count;
  logic [15:0]                      ram_uncorrectable_count;
  logic                             aligned;
  logic                             realign;

  // register ports and masked-frame pulses, idle here
  logic [N_LINKS-1:0]               masked_frame;
  logic                             cut_request = 1'b0;
  logic                             cut_write = 1'b0;
  logic [3:0]                       cut_address = '0;
  logic [31:0]                      cut_write_data = '0;
  logic                             cut_done;
  logic [31:0]                      cut_read_data;
  logic                             cut_uncorrectable;

  // latency ring taps, not checked here
  logic                             segment_valid;
  logic [3:0]                       segment_index;
  logic [11:0]                      segment_frame;
  link_segment_t [N_LINKS-1:0][1:0] segments;
  logic [N_LINKS-1:0]               segment_link_good;
  logic [N_LANES-1:0]               lane_track_valid;
  track_t [N_LANES-1:0]             lane_track;
  logic [11:0]                      track_frame;

  proc_core #(.TABLE_DIRECTORY(TABLE_DIRECTORY)) dut (.*);

  logic reset_voted;
  assign reset_voted = (reset[0] & reset[1]) | (reset[0] & reset[2]) | (reset[1] & reset[2]);

  assign link_mask_force = '0;

  // options
  string  frames_path;
  int     preamble = 16;
  int     postamble = 14;
  int     release_frame = 3;
  int     toggle_cycle = 0;
  int     toggle_delay_ps = 4000;
  int     ring_close_ns = 135;
  int     ring_open_ns = -50;
  int     correct_rate = 16;
  int     scrub_interval = 8;
  int     max_report = 40;
  int     jump_frame = 1000000;
  int     jump_cycles = 2;
  int     toggle_jitter = 0;
  int     flip_frame = -1000000;
  int     repeat_frame = -1000000;
  int     stray_correction = -1;
  int     reset_extend = 0;

  // reference frames
  int          frame_count = 0;
  logic [14:0] segment_table [];
  logic [39:0] peak_table [];
  logic [63:0] track_table [];
  logic [7:0]  decision_table [];
  logic [5:0]  mask_table [];

  function automatic bit is_vector(int f);
    return f >= 0 && f < frame_count;
  endfunction

  function automatic logic [14:0] segment_of(int f, int index);
    return is_vector(f) ? segment_table[f * FRAME_SEGMENTS + index] : 15'd0;
  endfunction

  function automatic logic [39:0] peak_of(int f, int slot);
    return is_vector(f) ? peak_table[f * N_SEEDS + slot] : 40'd0;
  endfunction

  function automatic logic [63:0] track_of(int f, int slot);
    return is_vector(f) ? track_table[f * N_SEEDS + slot] : 64'd0;
  endfunction

  function automatic logic [7:0] decision_of(int f);
    return is_vector(f) ? decision_table[f] : 8'd0;
  endfunction

  function automatic logic [5:0] mask_of(int f);
    return is_vector(f) ? mask_table[f] : 6'd0;
  endfunction

  function automatic logic [11:0] number_of(int f);
    return 12'(((f % 4096) + 4096) % 4096);
  endfunction

  // the frame with this 12-bit number nearest to frame near
  function automatic int absolute(logic [11:0] number, int near);
    int difference;
    difference = int'(number) - int'(number_of(near));
    if (difference > 2047) difference -= 4096;
    if (difference < -2048) difference += 4096;
    return near + difference;
  endfunction

  task automatic load(string path);
    int     fd;
    int     code;
    logic [63:0] value;
    int     lines;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open frame file %s", path);
    lines = 0;
    while (!$feof(fd)) begin
      string line;
      code = $fgets(line, fd);
      if (code > 1) lines++;
    end
    $fclose(fd);

    frame_count = lines;
    segment_table = new[frame_count * FRAME_SEGMENTS];
    peak_table = new[frame_count * N_SEEDS];
    track_table = new[frame_count * N_SEEDS];
    decision_table = new[frame_count];
    mask_table = new[frame_count];

    fd = $fopen(path, "r");
    for (int f = 0; f < frame_count; f++) begin
      code = $fscanf(fd, "%h", value);
      if (code != 1) $fatal(1, "%s line %0d: missing frame number", path, f + 1);
      if (value != 64'(number_of(f)))
        $fatal(1, "%s line %0d: frame number %0h, expected %0h", path, f + 1, value, number_of(f));
      code = $fscanf(fd, "%h", value);
      if (code != 1 || value > 64'h3f) $fatal(1, "%s line %0d: bad link mask", path, f + 1);
      mask_table[f] = value[5:0];
      for (int i = 0; i < FRAME_SEGMENTS; i++) begin
        code = $fscanf(fd, "%h", value);
        if (code != 1 || value > 64'h7fff) $fatal(1, "%s line %0d: bad segment %0d", path, f + 1, i);
        segment_table[f * FRAME_SEGMENTS + i] = value[14:0];
      end
      for (int i = 0; i < N_SEEDS; i++) begin
        code = $fscanf(fd, "%h", value);
        if (code != 1 || value >> 40 != 0) $fatal(1, "%s line %0d: bad peak %0d", path, f + 1, i);
        peak_table[f * N_SEEDS + i] = value[39:0];
      end
      for (int i = 0; i < N_SEEDS; i++) begin
        code = $fscanf(fd, "%h", value);
        if (code != 1) $fatal(1, "%s line %0d: bad track %0d", path, f + 1, i);
        track_table[f * N_SEEDS + i] = value;
      end
      code = $fscanf(fd, "%h", value);
      if (code != 1 || value > 64'hff) $fatal(1, "%s line %0d: bad decision", path, f + 1);
      decision_table[f] = value[7:0];
    end
    code = $fscanf(fd, "%h", value);
    if (code == 1) $fatal(1, "%s: data after line %0d", path, frame_count);
    $fclose(fd);
  endtask

  // reports
  int reported = 0;
  int failures = 0;

  function automatic void report(string message);
    failures++;
    if (reported < max_report) $display("FAIL %s", message);
    else if (reported == max_report) $display("further failures not shown");
    reported++;
  endfunction

  function automatic string describe_peak(logic [39:0] raw);
    peak_t p;
    p = raw;
    return $sformatf("%010h (valid %0d, slot %0d, seed phi %0d, C2 %0d, D2 %0d, M %0d, missing %0d)",
                     raw, p.valid, p.seed_slot, p.seed_phi, p.curv_half_bin, p.dip_half_bin,
                     p.hits, p.missing_inner);
  endfunction

  function automatic string describe_track(logic [63:0] raw);
    track_t t;
    t = raw;
    return $sformatf("%016h (valid %0d, slot %0d, curvature %0d, tan dip %0d, z0 %0d, z0 error %0d, missing %0d, mask %010b)",
                     raw, t.valid, t.seed_slot, t.curvature, t.tan_dip, t.z0, t.z0_error,
                     t.missing, t.assoc_mask);
  endfunction

  function automatic string describe_decision(logic [7:0] value);
    return $sformatf("%02h (bits 7-0 %08b)", value, value);
  endfunction

  function automatic string describe_segment(logic [14:0] s);
    return s[14] ? $sformatf("phi %0d", s[13:0]) : "invalid";
  endfunction

  // tick stand-in
  // Boundary n is where frame n - 1's last bit is due and tick frame n begins.
  int first_frame;
  int last_frame;
  int tick_frame;
  bit schedule_ready = 1'b0;

  function automatic longint boundary_cycle(int n);
    return TICK_START + longint'(n - first_frame) * FRAME_CYCLES + toggle_cycle
           + (n >= jump_frame ? jump_cycles : 0);
  endfunction

  function automatic longint boundary_ps(int n);
    return cycle_start_ps(boundary_cycle(n)) + toggle_delay_ps;
  endfunction

  // The synchronizer may resolve the toggle a cycle late, because the tick and
  // proc edges coincide. We model that by a per-frame draw, hashed from the
  // seed and the frame so it does not depend on the order of calls. The frame
  // itself stays where it is, and so do the ring windows.
  function automatic int toggle_late(int n);
    int unsigned x;
    if (toggle_jitter == 0) return 0;
    x = int'(toggle_jitter) * 32'h9e3779b9 ^ int'(n) * 32'h85ebca6b;
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return int'(x[0]);
  endfunction

  function automatic longint toggle_at_cycle(int n);
    return boundary_cycle(n) + toggle_late(n);
  endfunction

  task automatic wait_until_ps(longint at);
    if (at > longint'($time)) #(at - longint'($time));
  endtask

  initial begin : tick_standin
    frame_toggle = 1'b0;
    tick_frame_number = '0;
    wait (schedule_ready);
    tick_frame = first_frame - 1;
    tick_frame_number = number_of(tick_frame);
    for (int n = first_frame; n <= last_frame; n++) begin
      wait_until_ps(cycle_start_ps(toggle_at_cycle(n)) + toggle_delay_ps);
      frame_toggle = ~frame_toggle;
      tick_frame_number = n == repeat_frame + 1 ? number_of(n - 1) : number_of(n);
      tick_frame = n;
    end
  end

  // reset schedule
  typedef struct {
    int     assert_frame;
    int     release_frame;
    int     release_offset;
    int     skew;
    bit     hidden;
    longint assert_cycle;
    longint release_cycle;
    int     aligned_frame;
  } reset_t;

  reset_t resets [$];
  longint quiet_until = 0;

  // The sequencer aligns to the first toggle that its synchronizer passes on
  // out of reset, two cycles after the toggle's own cycle.
  function automatic void plan_resets();
    foreach (resets[i]) begin
      resets[i].assert_cycle = resets[i].assert_frame == first_frame - 1 ? 0
                               : boundary_cycle(resets[i].assert_frame) + 5;
      resets[i].release_cycle = boundary_cycle(resets[i].release_frame) + resets[i].release_offset;
      resets[i].aligned_frame = resets[i].release_frame - 1;
      while (toggle_at_cycle(resets[i].aligned_frame) + 2 < resets[i].release_cycle)
        resets[i].aligned_frame++;
    end
  endfunction

  // A late toggle at the alignment moves the whole schedule one cycle later
  // until the next reset.
  function automatic int schedule_late(longint now);
    int late;
    late = 0;
    foreach (resets[i])
      if (resets[i].release_cycle <= now) late = toggle_late(resets[i].aligned_frame);
    return late;
  endfunction

  task automatic apply_resets();
    foreach (resets[i]) begin
      longint assert_at;
      longint release_at;
      assert_at = resets[i].assert_cycle;
      release_at = resets[i].release_cycle;
      if (assert_at > 0) begin
        wait_until_ps(cycle_start_ps(assert_at) + 3700);
        reset = 3'b111;
      end
      // Release just after the rising edge that starts the release cycle, so
      // that cycle is the first one the logic sees out of reset.
      wait_until_ps(cycle_start_ps(release_at) + 1000);
      if (resets[i].skew > 0) begin
        // copy 2 leaves reset one cycle after the majority
        reset = 3'b100;
        wait_until_ps(cycle_start_ps(release_at + 1) + 1000);
        reset = 3'b000;
      end else begin
        reset = 3'b000;
      end
      quiet_until = release_at + reset_extend;
    end
  endtask

  // What the logic sees in the first cycle after a release: the boundary that
  // the synchronizer passes on in that cycle, if any.
  function automatic string release_note(reset_t r);
    string edge_name;
    for (int n = r.release_frame - 1; n <= r.release_frame + 1; n++)
      if (toggle_at_cycle(n) + 2 == r.release_cycle) begin
        if ((n - first_frame) % 2 == 0) edge_name = "rising";
        else edge_name = "falling";
        return $sformatf("synchronized boundary %0d (toggle %s) in the first cycle after release", n, edge_name);
      end
    return "no boundary in the first cycle after release";
  endfunction

  function automatic bit frame_exempt(int f);
    foreach (resets[i]) begin
      if (resets[i].hidden) continue;
      if (boundary_cycle(f) < resets[i].release_cycle
          && boundary_cycle(f) + DECISION_SPAN > resets[i].assert_cycle)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ring read ports
  typedef struct packed {
    logic                             valid;
    link_segment_t [N_LINKS-1:0][1:0] segments;
    logic [N_LINKS-1:0]               good;
    logic [N_LINKS-1:0][1:0]          corrected;
  } reply_t;

  reply_t reply [3];

  longint read_earliest_ps = 64'h7fffffffffffffff;
  longint read_latest_ps = -64'h7fffffffffffffff;
  int  ring_reads = 0;
  int  ring_outside = 0;
  int  expected_corrected = 0;
  int  scrub_expected = 0;
  int  injected_corrected = 0;
  bit  word_seen [longint];
  bit [PAIRS-1:0] pairs_read [int];
  int  copied [$];

  function automatic bit correction_planted(int f, int pair, int link, int slot);
    int hash;
    if (correct_rate <= 0) return 1'b0;
    hash = (f * 7919 + pair * 104729 + link * 1299709 + slot * 15485863) & 32'h7fffffff;
    hash = hash ^ (hash >> 7);
    return hash % correct_rate == 0;
  endfunction

  function automatic link_segment_t garbage_segment();
    link_segment_t s;
    s = link_segment_t'($urandom);
    s.valid = 1'b1;
    return s;
  endfunction

  // A task, not a function: Verilator turns an if around a function call into
  // a conditional expression and then runs the call in every cycle.
  task automatic serve(input logic [11:0] number, input logic [3:0] pair, input longint now,
                       output reply_t r);
    int     f;
    longint opens;
    longint closes;
    longint at;
    bit     readable;

    r = '0;
    r.valid = 1'b1;
    f = absolute(number, tick_frame);
    at = cycle_start_ps(now + 1);
    if (at - boundary_ps(f + 1) < read_earliest_ps) read_earliest_ps = at - boundary_ps(f + 1);
    if (at - boundary_ps(f + 1) > read_latest_ps) read_latest_ps = at - boundary_ps(f + 1);
    opens = boundary_ps(f + 1) + longint'(ring_close_ns) * 1000;
    closes = boundary_ps(f + 4) + longint'(ring_open_ns) * 1000;
    readable = f >= first_frame && at >= opens && at < closes && pair < 4'(PAIRS);
    ring_reads++;

    if (!readable) begin
      ring_outside++;
      report($sformatf("ring read of frame %0d pair %0d at %.1f ns after its last bit was due, outside %0d to %0d ns",
                       f, pair, real'(at - boundary_ps(f + 1)) / 1000.0, ring_close_ns,
                       (boundary_ps(f + 4) - boundary_ps(f + 1)) / 1000 + ring_open_ns));
      for (int link = 0; link < N_LINKS; link++)
        for (int slot = 0; slot < 2; slot++)
          r.segments[link][slot] = garbage_segment();
      return;
    end

    for (int link = 0; link < N_LINKS; link++) begin
      r.good[link] = !mask_of(f)[link];
      for (int slot = 0; slot < 2; slot++) begin
        logic [14:0] s;
        s = segment_of(f, 12 * int'(pair) + 2 * link + slot);
        if (!r.good[link]) begin
          r.segments[link][slot] = garbage_segment();
        end else if (s[14]) begin
          r.segments[link][slot].valid = 1'b1;
          r.segments[link][slot].quality = 3'($urandom);
          r.segments[link][slot].offset = 12'((int'(s[13:0]) - LINK_BASE[link] + 16384) % 16384);
          if (f == flip_frame)
            r.segments[link][slot].offset[0] = ~r.segments[link][slot].offset[0];
        end
        r.corrected[link][slot] = correction_planted(f, int'(pair), link, slot);
      end
    end

    // Each ring word is counted at its first read after the last reset.
    if (!word_seen.exists(longint'(f) * 16 + longint'(pair))) begin
      word_seen[longint'(f) * 16 + longint'(pair)] = 1'b1;
      expected_corrected += $countones(r.corrected);
    end
    injected_corrected += $countones(r.corrected);

    begin
      bit [PAIRS-1:0] seen;
      seen = pairs_read.exists(f) ? pairs_read[f] : '0;
      seen[pair] = 1'b1;
      pairs_read[f] = seen;
      if (seen == '1) begin
        copied.push_back(f);
        pairs_read.delete(f);
      end
    end
  endtask

  int debug_cycles = 0;
  always @(posedge clk)
    if (debug_cycles > 0 && cycle < longint'(debug_cycles))
      $display("debug cycle %0d reset %b frame_cycle %0d read_enable %b read_frame %0d read_pair %0d",
               cycle, reset, dut.frame_cycle, read_enable, read_frame, read_pair);

  always @(posedge clk or posedge reset_voted) begin
    if (reset_voted) begin
      reply[0] <= '0;
      reply[1] <= '0;
      reply[2] <= '0;
    end else begin
      reply_t served;
      served = '0;
      if (read_enable) serve(read_frame, read_pair, cycle, served);
      reply[0] <= served;
      reply[1] <= reply[0];
      reply[2] <= reply[1];
    end
  end

  // A correction flag outside a read is a bad input that the count must not take.
  bit stray_active;
  bit stray_done = 1'b0;

  always_comb begin
    stray_active = stray_correction >= 0 && !stray_done && cycle >= longint'(stray_correction)
                   && !reply[2].valid && !reset_voted;
    read_valid = {N_LINKS{reply[2].valid}};
    read_segments = reply[2].segments;
    read_slot_good = reply[2].good;
    read_corrected = reply[2].corrected;
    read_corrected[0][0] = read_corrected[0][0] | stray_active;
    read_uncorrectable = '0;
  end

  always @(posedge clk)
    if (stray_active) begin
      stray_done = 1'b1;
      expected_corrected++;
      $display("read_corrected raised in cycle %0d without a read", cycle);
    end

  // The correction count is compared in the gap after each frame's reads,
  // eight cycles after the last one, when the count has taken every reply and
  // the next frame's reads have not started.
  longint last_read_cycle = -100;
  int     count_compared = 0;
  int     count_failed = 0;
  longint count_last_cycle;
  int     count_last_ring;
  int     count_last_scrub;
  int     count_last_value;

  always @(posedge clk) begin
    if (reset_voted) begin
      last_read_cycle = -100;
    end else begin
      if (read_enable) last_read_cycle = cycle;
      if (cycle == last_read_cycle + 8) begin
        count_compared++;
        count_last_cycle = cycle;
        count_last_ring = expected_corrected;
        count_last_scrub = scrub_expected;
        count_last_value = int'(ram_corrected_count);
        if (ram_corrected_count != 16'(expected_corrected + scrub_expected)) begin
          count_failed++;
          report($sformatf("cycle %0d: ram_corrected_count %0d, expected %0d ring words and %0d scrub write-backs corrected since the last reset",
                           cycle, ram_corrected_count, expected_corrected, scrub_expected));
        end
      end
    end
  end

  // scrub schedule
  always @(posedge clk) scrub_step <= scrub_interval > 0 && (cycle + 1) % scrub_interval == 0;

  // quiet ports in reset
  int quiet_checked = 0;
  int quiet_failed = 0;

  always @(posedge clk) begin
    // The state before the first edge is not checked.
    if (cycle > 0 && (reset_voted || cycle < quiet_until)) begin
      quiet_checked++;
      if (read_enable) begin
        quiet_failed++;
        report($sformatf("cycle %0d: ring read while the proc logic is in reset", cycle));
      end
      if (decision_write) begin
        quiet_failed++;
        report($sformatf("cycle %0d: decision write while the proc logic is in reset", cycle));
      end
    end
    if (reset_voted) begin
      word_seen.delete();
      pairs_read.delete();
      copied.delete();
      expected_corrected = 0;
    end
  end

  // finder passes
  typedef struct {
    int     frame;
    int     pass;
    bit     checked;
    longint start;
    bit     a10_done;
    bit     a7_done;
  } pass_t;

  pass_t  engine_queue [N_ENGINES][$];
  pass_t  lane_queue [N_LANES][$];
  pass_t  bus_pass_now;
  int     bus_step = PASS_CYCLES;
  bit     bus_word_bad;
  bit     copy_seen = 1'b0;
  int     pass_offset = -1;
  int     pass_offset_frame;
  int     bus_passed = 0;
  int     bus_failed = 0;
  int     bus_unchecked = 0;
  int     last_pass0_frame;
  longint last_pass0_start = -100;

  function automatic bus_word_t frame_word(int f, int superlayer);
    bus_word_t w;
    for (int e = 0; e < BUS_SEGMENTS; e++) w[e] = segment_of(f, 12 * superlayer + e);
    return w;
  endfunction

  function automatic bit same_segment(segment_t got, logic [14:0] want);
    return got.valid == want[14] && (!want[14] || got.phi == want[13:0]);
  endfunction

  function automatic string word_difference(bus_word_t got, bus_word_t want);
    string text;
    text = "";
    for (int e = 0; e < BUS_SEGMENTS; e++)
      if (!same_segment(got[e], want[e]))
        text = {text, $sformatf("\n     link %0d slot %0d: expected %s, got %s", e / 2, e % 2,
                                describe_segment(want[e]), describe_segment(got[e]))};
    return text;
  endfunction

  function automatic bit words_equal(bus_word_t got, bus_word_t want);
    for (int e = 0; e < BUS_SEGMENTS; e++)
      if (!same_segment(got[e], want[e])) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void start_pass(longint now);
    pass_t p;
    p.pass = int'(dut.bus_pass);
    p.start = now;
    p.checked = 1'b0;
    p.frame = 0;
    p.a10_done = 1'b0;
    p.a7_done = 1'b0;

    if (p.pass == 0) begin
      if (copied.size() > 0) begin
        copy_seen = 1'b1;
        while (copied.size() > 1) begin
          report($sformatf("frame %0d was read from the rings but never put on the finder bus", copied[0]));
          bus_failed++;
          void'(copied.pop_front());
        end
        p.frame = copied.pop_front();
        p.checked = 1'b1;
      end else if (copy_seen) begin
        report($sformatf("cycle %0d: finder pass 0 with no frame read from the rings", now));
        bus_failed++;
      end
      last_pass0_frame = p.checked ? p.frame : -1000000;
      last_pass0_start = now;
    end else if (now == last_pass0_start + PASS_CYCLES && last_pass0_frame != -1000000) begin
      p.frame = last_pass0_frame;
      p.checked = 1'b1;
    end

    if (!p.checked) bus_unchecked++;
    bus_pass_now = p;
    bus_step = 0;
    bus_word_bad = 1'b0;

    // fixed place of the passes in the frame
    if (p.checked && p.pass == 0) begin
      int offset;
      offset = int'(now - boundary_cycle(p.frame + 1)) - schedule_late(now);
      if (pass_offset < 0 && offset >= 0) begin
        pass_offset = offset;
        pass_offset_frame = p.frame;
      end else if (offset != pass_offset) begin
        report($sformatf("frame %0d: first finder pass %0d cycles after its last bit was due, not %0d as in frame %0d",
                         p.frame, offset + schedule_late(now), pass_offset + schedule_late(now), pass_offset_frame));
        bus_word_bad = 1'b1;
      end
    end

    for (int e = 0; e < N_ENGINES; e++) begin
      engine_queue[e].push_back(p);
      if (p.checked) begin
        logic [14:0] want;
        want = segment_of(p.frame, 12 * (e < 4 ? SEED_SL_A10 : SEED_SL_A7) + 2 * (e % 4) + p.pass);
        if (!same_segment(dut.seed[e], want) || dut.seed_slot[e] != 4'(2 * e + p.pass)) begin
          report($sformatf("frame %0d pass %0d: engine %0d seed expected %s slot %0d, got %s slot %0d",
                           p.frame, p.pass, e, describe_segment(want), 2 * e + p.pass,
                           describe_segment(dut.seed[e]), dut.seed_slot[e]));
          bus_word_bad = 1'b1;
        end
      end
    end
    for (int j = 0; j < N_LANES; j++) lane_queue[j].push_back(p);
  endfunction

  function automatic void check_bus_cycle(longint now);
    if (dut.bus_valid && dut.bus_first) begin
      if (bus_step < PASS_CYCLES) begin
        report($sformatf("cycle %0d: finder pass started %0d cycles after the one before", now, bus_step));
        if (bus_pass_now.checked) bus_failed++;
      end
      start_pass(now);
    end
    if (bus_step >= PASS_CYCLES) return;

    if (bus_pass_now.checked) begin
      bus_word_t want_a10;
      bus_word_t want_a7;
      want_a10 = frame_word(bus_pass_now.frame, A10_ORDER[bus_step]);
      want_a7 = frame_word(bus_pass_now.frame, A7_ORDER[bus_step]);
      if (!dut.bus_valid) begin
        report($sformatf("frame %0d pass %0d: bus_valid low in bus cycle %0d", bus_pass_now.frame,
                         bus_pass_now.pass, bus_step));
        bus_word_bad = 1'b1;
      end
      if (!words_equal(dut.bus_a10, want_a10)) begin
        report($sformatf("frame %0d pass %0d: A10 bus, superlayer %0d%s", bus_pass_now.frame,
                         bus_pass_now.pass, A10_ORDER[bus_step], word_difference(dut.bus_a10, want_a10)));
        bus_word_bad = 1'b1;
      end
      if (!words_equal(dut.bus_a7, want_a7)) begin
        report($sformatf("frame %0d pass %0d: A7 bus, superlayer %0d%s", bus_pass_now.frame,
                         bus_pass_now.pass, A7_ORDER[bus_step], word_difference(dut.bus_a7, want_a7)));
        bus_word_bad = 1'b1;
      end
    end

    bus_step++;
    if (bus_step == PASS_CYCLES && bus_pass_now.checked) begin
      if (bus_word_bad) bus_failed++;
      else bus_passed++;
    end
  endfunction

  // engine peaks
  int peak_latency = -1;
  int peak_passed = 0;
  int peak_failed = 0;
  int peak_unchecked = 0;
  int peak_dropped = 0;

  // The engines start clean after a reset, so the first strobe after power-up
  // belongs to the oldest pass of its engine, and that gives the latency.
  function automatic void learn_peak_latency(longint now);
    for (int e = 0; e < N_ENGINES && peak_latency < 0; e++)
      if (dut.peak_valid[e] && engine_queue[e].size() > 0) begin
        peak_latency = int'(now - engine_queue[e][0].start);
        $display("peak latency %0d cycles from the pass start, learned on engine %0d", peak_latency, e);
      end
  endfunction

  function automatic void check_peak(int e, longint now);
    peak_t got;
    got = dut.peak[e];

    if (peak_latency < 0) begin
      peak_failed++;
      report($sformatf("cycle %0d: engine %0d peak_valid before its latency was known, peak %s", now, e,
                       describe_peak(got)));
      return;
    end

    while (engine_queue[e].size() > 0 && engine_queue[e][0].start + peak_latency < now) begin
      pass_t p;
      p = engine_queue[e].pop_front();
      if (p.checked) begin
        peak_failed++;
        report($sformatf("frame %0d slot %0d: no peak_valid from engine %0d at %0d cycles after the pass start",
                         p.frame, 2 * e + p.pass, e, peak_latency));
      end
    end

    if (engine_queue[e].size() == 0 || engine_queue[e][0].start + peak_latency != now) begin
      peak_failed++;
      report($sformatf("cycle %0d: engine %0d peak_valid with no pass %0d cycles before, peak %s",
                       now, e, peak_latency, describe_peak(got)));
      return;
    end

    begin
      pass_t p;
      logic [39:0] want;
      p = engine_queue[e].pop_front();
      if (!p.checked) begin
        peak_unchecked++;
        return;
      end
      want = peak_of(p.frame, 2 * e + p.pass);
      if (got !== want) begin
        peak_failed++;
        report($sformatf("frame %0d slot %0d: engine %0d peak mismatch\n     expected %s\n     got      %s",
                         p.frame, 2 * e + p.pass, e, describe_peak(want), describe_peak(got)));
      end else begin
        peak_passed++;
      end
    end
  endfunction

  function automatic void expire_peaks(longint now);
    for (int e = 0; e < N_ENGINES; e++)
      while (engine_queue[e].size() > 0
             && engine_queue[e][0].start + (peak_latency < 0 ? PEAK_WAIT : peak_latency) < now) begin
        pass_t p;
        p = engine_queue[e].pop_front();
        if (!p.checked) continue;
        peak_failed++;
        if (peak_latency < 0)
          report($sformatf("frame %0d slot %0d: no peak_valid from engine %0d within %0d cycles of the pass start",
                           p.frame, 2 * e + p.pass, e, PEAK_WAIT));
        else
          report($sformatf("frame %0d slot %0d: no peak_valid from engine %0d at %0d cycles after the pass start",
                           p.frame, 2 * e + p.pass, e, peak_latency));
      end
  endfunction

  // lane tracks
  int track_latency [2] = '{-1, -1};
  int track_passed = 0;
  int track_failed = 0;
  int track_unchecked = 0;
  int track_dropped = 0;

  // string literals of different lengths in a ?: come out padded
  function automatic string kind_name(int kind);
    string name;
    if (kind == 0) name = "A10";
    else name = "A7";
    return name;
  endfunction

  function automatic int lane_slot(int j, int kind, int pass);
    return 2 * (j + 4 * kind) + pass;
  endfunction

  function automatic void compare_track(int j, int kind, pass_t p, logic [63:0] got);
    logic [63:0] want;
    if (!p.checked) begin
      track_unchecked++;
      return;
    end
    want = track_of(p.frame, lane_slot(j, kind, p.pass));
    if (got !== want) begin
      track_failed++;
      report($sformatf("frame %0d slot %0d: lane %0d %s track mismatch\n     expected %s\n     got      %s",
                       p.frame, lane_slot(j, kind, p.pass), j, kind_name(kind),
                       describe_track(want), describe_track(got)));
    end else begin
      track_passed++;
    end
  endfunction

  // The first strobe of a lane after power-up is the A10 track of its oldest
  // pass and the second one the A7 track.
  function automatic void learn_track_latency(longint now);
    if (track_latency[1] >= 0) return;
    for (int j = 0; j < N_LANES; j++)
      if (dut.track_valid[j] && lane_queue[j].size() > 0) begin
        int kind;
        kind = track_latency[0] < 0 ? 0 : 1;
        track_latency[kind] = int'(now - lane_queue[j][0].start);
        $display("%s track latency %0d cycles from the pass start, learned on lane %0d",
                 kind_name(kind), track_latency[kind], j);
        if (kind == 1 && (track_latency[1] - track_latency[0]) % PASS_CYCLES == 0)
          $fatal(1, "A10 and A7 tracks of a lane cannot be told apart by time");
        return;
      end
  endfunction

  function automatic void check_track(int j, longint now);
    track_t got;
    got = dut.track[j];

    if (track_latency[0] < 0 || (track_latency[1] < 0 && now != lane_queue[j][0].start + track_latency[0])) begin
      track_failed++;
      report($sformatf("cycle %0d: lane %0d track_valid before its latency was known, track %s", now, j,
                       describe_track(got)));
      return;
    end
    if (track_latency[1] < 0) begin
      // the A10 track that gave the latency
      lane_queue[j][0].a10_done = 1'b1;
      compare_track(j, 0, lane_queue[j][0], got);
      return;
    end

    foreach (lane_queue[j][i]) begin
      if (!lane_queue[j][i].a10_done && lane_queue[j][i].start + track_latency[0] == now) begin
        lane_queue[j][i].a10_done = 1'b1;
        compare_track(j, 0, lane_queue[j][i], got);
        return;
      end
      if (!lane_queue[j][i].a7_done && lane_queue[j][i].start + track_latency[1] == now) begin
        lane_queue[j][i].a7_done = 1'b1;
        compare_track(j, 1, lane_queue[j][i], got);
        return;
      end
    end
    track_failed++;
    report($sformatf("cycle %0d: lane %0d track_valid at no expected cycle, track %s", now, j,
                     describe_track(got)));
  endfunction

  function automatic void expire_tracks(longint now);
    int wait_cycles;
    wait_cycles = track_latency[0] < 0 || track_latency[1] < 0 ? TRACK_WAIT
                : (track_latency[0] > track_latency[1] ? track_latency[0] : track_latency[1]);
    for (int j = 0; j < N_LANES; j++)
      while (lane_queue[j].size() > 0 && lane_queue[j][0].start + wait_cycles < now) begin
        pass_t p;
        p = lane_queue[j].pop_front();
        if (!p.checked) continue;
        for (int kind = 0; kind < 2; kind++) begin
          if (kind == 0 ? p.a10_done : p.a7_done) continue;
          track_failed++;
          if (track_latency[0] < 0 || track_latency[1] < 0)
            report($sformatf("frame %0d slot %0d: no track from lane %0d within %0d cycles of the pass start",
                             p.frame, lane_slot(j, kind, p.pass), j, TRACK_WAIT));
          else
            report($sformatf("frame %0d slot %0d: no track from lane %0d at %0d cycles after the pass start",
                             p.frame, lane_slot(j, kind, p.pass), j, track_latency[kind]));
        end
      end
  endfunction

  // decisions
  int     decision_offset = -1;
  int     decision_late = 0;
  int     decision_offset_frame;
  int     decision_passed = 0;
  int     decision_failed = 0;
  int     model_passed = 0;
  int     model_failed = 0;
  int     idle_passed = 0;
  int     idle_failed = 0;
  int     decided [int];
  int     realign_count = 0;

  function automatic void check_decision(longint now);
    int  f;
    int  offset;
    bit  good;
    logic [7:0] want;

    f = absolute(decision_frame, tick_frame);
    good = 1'b1;
    want = decision_of(f);

    if (f >= tick_frame || f < first_frame) begin
      report($sformatf("cycle %0d: decision %s for frame %0d, which has not ended (tick frame %0d)",
                       now, describe_decision(decision), f, tick_frame));
      decision_failed++;
      return;
    end

    if (decided.exists(f)) begin
      report($sformatf("frame %0d: decision written again at cycle %0d, %s (first at cycle %0d)",
                       f, now, describe_decision(decision), decided[f]));
      decision_failed++;
      return;
    end
    decided[f] = int'(now);

    offset = int'(now - boundary_cycle(f + 1)) - schedule_late(now);
    if (schedule_late(now) > 0) decision_late = 1;
    if (decision_offset < 0) begin
      decision_offset = offset;
      decision_offset_frame = f;
    end else if (offset != decision_offset) begin
      report($sformatf("frame %0d: decision written %0d cycles after its last bit was due, not %0d as in frame %0d",
                       f, offset + schedule_late(now), decision_offset + schedule_late(now), decision_offset_frame));
      good = 1'b0;
    end

    if (decision !== want) begin
      report($sformatf("frame %0d: decision mismatch, link mask %06b\n     expected %s\n     got      %s",
                       f, mask_of(f), describe_decision(want), describe_decision(decision)));
      good = 1'b0;
    end

    if (good) decision_passed++;
    else decision_failed++;
    if (is_vector(f)) begin
      if (good) model_passed++;
      else model_failed++;
    end else begin
      if (good) idle_passed++;
      else idle_failed++;
    end
  endfunction

  // monitors
  always @(posedge clk) begin
    if (reset_voted) begin
      for (int e = 0; e < N_ENGINES; e++) begin
        foreach (engine_queue[e][i]) if (engine_queue[e][i].checked) peak_dropped++;
        engine_queue[e].delete();
      end
      for (int j = 0; j < N_LANES; j++) begin
        foreach (lane_queue[j][i])
          if (lane_queue[j][i].checked) track_dropped += 2 - lane_queue[j][i].a10_done - lane_queue[j][i].a7_done;
        lane_queue[j].delete();
      end
      bus_step = PASS_CYCLES;
      copy_seen = 1'b0;
      last_pass0_start = -100;
    end else begin
      check_bus_cycle(cycle);
      if (peak_latency < 0) learn_peak_latency(cycle);
      learn_track_latency(cycle);
      for (int e = 0; e < N_ENGINES; e++)
        if (dut.peak_valid[e]) check_peak(e, cycle);
      for (int j = 0; j < N_LANES; j++)
        if (dut.track_valid[j]) check_track(j, cycle);
      expire_peaks(cycle);
      expire_tracks(cycle);
      if (decision_write) check_decision(cycle);
      if (realign) begin
        realign_count++;
        report($sformatf("cycle %0d: the proc sequencer realigned to a frame boundary", cycle));
      end
    end
  end

  // upset injection
`ifdef UPSET_INJECTION
  import "DPI-C" function void upset_seed(input int seed);
  import "DPI-C" function longint upset_random(input longint limit);
  import "DPI-C" function int upset_instances();
  import "DPI-C" function string upset_path(input int index);
  import "DPI-C" function int upset_kind(input int index);
  import "DPI-C" function int upset_stages(input int index);
  import "DPI-C" function longint upset_figure(input int index, input int what);
  import "DPI-C" function longint upset_select(input string filter, input int kinds);
  import "DPI-C" function int upset_strike(input longint cycle, input int copies, output int word,
                                           output int position);
  import "DPI-C" function int upset_copies_agree(input int index);
  import "DPI-C" function longint upset_take(input int kind);
  import "DPI-C" function longint upset_total(input int what, input longint cycle);

  localparam int REGISTER = 0;
  localparam int SYNCHRONIZER = 1;
  localparam int RESET_SYNCHRONIZER = 2;
  localparam int RAM = 3;
  localparam int TABLE = 4;

  // A copy upset in cycle c shows in upset_count from cycle c + 7: the flag
  // register, five adder levels and the count. The bench takes a write-back
  // at the falling edge after the edge that writes the word, in cycle n, and
  // it shows in ram_corrected_count from n + 3 for a lane table (the bank
  // registers its report) and from n + 2 for the cut RAM, because the core
  // registers every correction flag before the sum.
  localparam int COUNT_LATENCY = 7;
  localparam int TABLE_LATENCY = 3;
  localparam int RAM_LATENCY = 2;

  int     upset_target = 0;
  int     upset_seed_value = 1;
  int     upset_copies = 1;
  int     upset_burst = 1;
  int     upset_guard = 40;
  int     upset_settle = 20000;
  int     upset_skip_count = 0;
  int     upset_skip_correction = 0;
  string  upset_filter = "";
  int     upset_kinds = 31;
  string  uncounted_list = "";
  longint upset_population;
  longint upset_schedule [$];
  int     upsets_done = 0;
  int     upsets_missed = 0;
  longint last_upset_cycle = -10;
  int     upsets_next_cycle = 0;
  int     upsets_same_cycle = 0;

  typedef struct {
    longint cycle;
    string  path;
  } due_t;

  due_t   count_due [$];
  string  due_paths;
  longint correction_due [$];
  longint expected_upsets = 0;
  longint scrub_total = 0;
  longint scrub_at_reset = 0;
  int     count_compared_cycles = 0;
  int     count_wrong = 0;
  int     repair_failed = 0;
  int     counted_total = 0;
  int     uncounted_total = 0;

  typedef struct {
    longint cycle;
    int     index;
  } repair_t;

  repair_t repair_queue [$];

  // figures by unit and kind
  int group_upsets [string];
  int group_uncounted [string];

  function automatic string upset_unit(string path);
    string rest;
    int    start;
    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    rest = path.substr(start, path.len() - 1);
    if (rest.len() > 7 && rest.substr(0, 6) == "g_lane[") return {"lane ", rest.substr(7, 7)};
    if (rest.len() > 9 && rest.substr(0, 8) == "g_engine[") return "engines";
    for (int i = 0; i < rest.len(); i++)
      if (rest[i] == ".") return rest.substr(0, i - 1);
    return rest;
  endfunction

  function automatic string upset_kind_name(int kind);
    string name;
    case (kind)
      REGISTER:           name = "register copies";
      SYNCHRONIZER:       name = "synchronizer chains";
      RESET_SYNCHRONIZER: name = "reset synchronizer chains";
      RAM:                name = "RAM words";
      default:            name = "table words";
    endcase
    return name;
  endfunction

  function automatic string upset_group(int index);
    return {upset_unit(upset_path(index)), ", ", upset_kind_name(upset_kind(index))};
  endfunction

  function automatic bit listed_uncounted(string path);
    int start;
    start = 0;
    for (int i = 0; i <= uncounted_list.len(); i++)
      if (i == uncounted_list.len() || uncounted_list[i] == ",") begin
        string item;
        item = uncounted_list.substr(start, i - 1);
        start = i + 1;
        if (item.len() == 0) continue;
        for (int k = 0; k + item.len() <= path.len(); k++)
          if (path.substr(k, k + item.len() - 1) == item) return 1'b1;
      end
    return 1'b0;
  endfunction

  // One upset cycle is drawn at random within each equal share of the cycles
  // from the power-up release to the end of the model frames. Cycles within
  // upset_guard of a reset are left out, because the flag pipeline is not
  // reset and a count taken just before a reset would be cleared.
  function automatic bit near_reset(longint c);
    foreach (resets[i]) begin
      longint assert_at;
      longint release_at;
      assert_at = i == 0 ? 0 : boundary_cycle(resets[i].assert_frame) + 5;
      release_at = boundary_cycle(resets[i].release_frame) + resets[i].release_offset
                   + (resets[i].skew > 0 ? 1 : 0) + reset_extend;
      if (c >= assert_at - upset_guard && c <= release_at + upset_guard) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic plan_upsets();
    longint eligible [$];
    longint share;
    int     cycles;
    for (longint c = 1; c < boundary_cycle(frame_count); c++)
      if (!near_reset(c)) eligible.push_back(c);
    if (upset_burst < 1 || upset_target % upset_burst != 0)
      $fatal(1, "+upsets=%0d must be a multiple of +upset_burst=%0d", upset_target, upset_burst);
    cycles = upset_target / upset_burst;
    if (cycles > eligible.size()) $fatal(1, "%0d upset cycles exceed the %0d cycles open to upsets",
                                         cycles, eligible.size());
    for (int k = 0; k < cycles; k++) begin
      longint first;
      longint next;
      first = longint'(k) * eligible.size() / cycles;
      next = longint'(k + 1) * eligible.size() / cycles;
      upset_schedule.push_back(eligible[first + upset_random(next - first)]);
    end
    $display("upset plan: %0d upsets in %0d of %0d open cycles, from cycle %0d to %0d", upset_target,
             cycles, eligible.size(), cycles > 0 ? upset_schedule[0] : 0,
             cycles > 0 ? upset_schedule[cycles - 1] : 0);
  endtask

  task automatic strike(longint c);
    int    index;
    int    word;
    int    position;
    int    kind;
    string group;

    index = upset_strike(c, upset_copies, word, position);
    if (index < 0) begin
      upsets_missed++;
      report($sformatf("cycle %0d: no free protected bit found for an upset", c));
      return;
    end
    upsets_done++;
    if (c == last_upset_cycle) upsets_same_cycle++;
    if (c == last_upset_cycle + 1) upsets_next_cycle++;
    last_upset_cycle = c;
    kind = upset_kind(index);
    group = upset_group(index);
    group_upsets[group] = group_upsets.exists(group) ? group_upsets[group] + 1 : 1;

    if (kind == REGISTER) begin
      if (listed_uncounted(upset_path(index))) begin
        uncounted_total++;
        group_uncounted[group] = group_uncounted.exists(group) ? group_uncounted[group] + 1 : 1;
      end else if (upset_skip_count > 0) begin
        upset_skip_count = 0;
        counted_total++;
        $display("upset in %s copy %0d bit %0d in cycle %0d left out of the expected count",
                 upset_path(index), word, position, c);
      end else begin
        due_t d;
        d.cycle = c + COUNT_LATENCY;
        d.path = upset_path(index);
        counted_total++;
        count_due.push_back(d);
      end
    end
    if (kind != RAM && kind != TABLE) begin
      repair_t r;
      r.cycle = c + longint'(upset_stages(index)) + (kind == RESET_SYNCHRONIZER ? 2 : 0);
      r.index = index;
      repair_queue.push_back(r);
    end
  endtask

  initial begin : upset_injection
    wait (schedule_ready);
    upset_seed(upset_seed_value);
    upset_population = upset_select(upset_filter, upset_kinds);
    if (upset_target > 0 && upset_population == 0)
      $fatal(1, "no protected bit matches +upset_filter=%s and +upset_kinds=%0d", upset_filter, upset_kinds);
    plan_upsets();
    foreach (upset_schedule[k]) begin
      while (cycle < upset_schedule[k]) @(negedge clk);
      repeat (upset_burst) strike(upset_schedule[k]);
    end
  end

  // At the falling edge of cycle m: the copies struck a cycle or a chain
  // length ago agree again, and the counts due in cycle m are added.
  always @(negedge clk) begin
    while (repair_queue.size() > 0 && repair_queue[0].cycle <= cycle) begin
      repair_t r;
      r = repair_queue.pop_front();
      if (upset_copies_agree(r.index) == 0) begin
        repair_failed++;
        report($sformatf("cycle %0d: copies of %s still differ after an upset", cycle, upset_path(r.index)));
      end
    end

    for (longint n = upset_take(TABLE); n > 0; n--) correction_due.push_back(cycle + TABLE_LATENCY);
    for (longint n = upset_take(RAM); n > 0; n--) correction_due.push_back(cycle + RAM_LATENCY);
    correction_due.sort();

    if (reset_voted) begin
      scrub_at_reset += correction_due.size();
      count_due.delete();
      correction_due.delete();
      expected_upsets = 0;
      scrub_expected = 0;
    end else begin
      due_paths = "";
      while (count_due.size() > 0 && count_due[0].cycle <= cycle) begin
        due_t d;
        d = count_due.pop_front();
        due_paths = {due_paths, " ", d.path};
        expected_upsets++;
      end
      while (correction_due.size() > 0 && correction_due[0] <= cycle) begin
        void'(correction_due.pop_front());
        if (upset_skip_correction > 0) begin
          upset_skip_correction = 0;
          $display("write-back due in cycle %0d left out of the expected correction count", cycle);
        end else begin
          scrub_expected++;
          scrub_total++;
        end
      end
    end
  end

  // upset_count in every cycle out of reset
  always @(posedge clk)
    if (!reset_voted) begin
      count_compared_cycles++;
      if (upset_count != 32'(expected_upsets)) begin
        count_wrong++;
        report($sformatf("cycle %0d: upset_count %0d, expected %0d copy upsets since the last reset, due in this cycle:%s",
                         cycle, upset_count, expected_upsets, due_paths.len() > 0 ? due_paths : " none"));
        expected_upsets = longint'(upset_count);
      end
    end

  function automatic void upset_summary(longint end_cycle);
    longint bits [string];
    longint corrected [string];
    longint overwritten [string];
    longint waiting [string];
    longint by_write [string];
    longint totals [5];
    longint upsets_by_kind [5];

    for (int i = 0; i < upset_instances(); i++) begin
      string group;
      int    kind;
      group = upset_group(i);
      kind = upset_kind(i);
      if (!bits.exists(group)) begin
        bits[group] = 0;
        corrected[group] = 0;
        overwritten[group] = 0;
        waiting[group] = 0;
        by_write[group] = 0;
      end
      bits[group] += upset_figure(i, 0);
      corrected[group] += upset_figure(i, 2);
      overwritten[group] += upset_figure(i, 3);
      waiting[group] += upset_figure(i, 4);
      by_write[group] += upset_figure(i, 5);
    end
    foreach (totals[k]) begin
      totals[k] = 0;
      upsets_by_kind[k] = 0;
    end
    for (int i = 0; i < upset_instances(); i++) begin
      int kind;
      kind = upset_kind(i);
      totals[kind] += upset_figure(i, 0);
      upsets_by_kind[kind] += upset_figure(i, 1);
    end

    $display("upset population: %0d protected bits, %0d in the draw (filter \"%s\", kinds %0d)",
             totals[0] + totals[1] + totals[2] + totals[3] + totals[4], upset_population, upset_filter,
             upset_kinds);
    for (int k = 0; k < 5; k++)
      if (totals[k] > 0)
        $display("upset kind %s: %0d bits, %0d upsets", upset_kind_name(k), totals[k], upsets_by_kind[k]);
    foreach (bits[group]) begin
      int    n;
      string kind;
      n = group_upsets.exists(group) ? group_upsets[group] : 0;
      kind = group.substr(group.len() - 5, group.len() - 1);
      if (kind == "words")
        $display("upset unit %s: %0d bits, %0d upsets, %0d written back, %0d overwritten first, %0d waiting",
                 group, bits[group], n, corrected[group], overwritten[group], waiting[group]);
      else if (kind == "opies")
        $display("upset unit %s: %0d bits, %0d upsets, %0d of them repaired by a write, %0d in copies whose flag is not counted",
                 group, bits[group], n, by_write[group],
                 group_uncounted.exists(group) ? group_uncounted[group] : 0);
      else
        $display("upset unit %s: %0d bits, %0d upsets", group, bits[group], n);
    end
    $display("upsets: %0d injected of %0d planned, %0d copy upsets expected in upset_count, %0d in copies listed as not counted, %0d scrub write-backs expected in ram_corrected_count, %0d cleared with the count by a reset, %0d still in the count pipeline at the end",
             upsets_done, upset_target, counted_total, uncounted_total, scrub_total, scrub_at_reset,
             correction_due.size());
    $display("upset spacing: %0d upsets in the cycle after another, %0d in the cycle of another",
             upsets_next_cycle, upsets_same_cycle);
    $display("upset counts: upset_count %0d at the end, expected %0d since the last reset; ram_corrected_count %0d in cycle %0d, expected %0d ring words and %0d write-backs since the last reset, modulo 2^16",
             upset_count, expected_upsets, count_last_value, count_last_cycle, count_last_ring, count_last_scrub);
    $display("upset checks: upset_count compared in %0d cycles, %0d wrong; %0d copies not repaired; %0d write-backs without an upset, %0d not restoring the word; %0d words still waiting at the end, %0d of them struck before cycle %0d; %0d redraws",
             count_compared_cycles, count_wrong, repair_failed, upset_total(2, 0), upset_total(3, 0),
             upset_total(4, 0), upset_total(5, end_cycle - upset_settle), end_cycle - upset_settle,
             upset_total(6, 0));
  endfunction

  // failures of the upset checks, each counted once
  function automatic int upset_failures(longint end_cycle);
    int failed;
    failed = 0;
    if (upsets_done != upset_target) begin
      failed++;
      report($sformatf("%0d of %0d upsets injected", upsets_done, upset_target));
    end
    if (upset_target > 0 && count_compared_cycles == 0) begin
      failed++;
      report("upset_count was never compared");
    end
    if (count_wrong > 0) failed++;
    if (repair_failed > 0) failed++;
    if (upset_total(2, 0) > 0) begin
      failed++;
      report($sformatf("%0d scrub write-backs of words that had no upset", upset_total(2, 0)));
    end
    if (upset_total(3, 0) > 0) begin
      failed++;
      report($sformatf("%0d scrub write-backs did not restore the word as it was before its upset",
                       upset_total(3, 0)));
    end
    if (upset_total(5, end_cycle - upset_settle) > 0) begin
      failed++;
      report($sformatf("%0d RAM upsets struck before cycle %0d were never written back",
                       upset_total(5, end_cycle - upset_settle), end_cycle - upset_settle));
    end
    return failed;
  endfunction
`endif

  // run
  string reset_list;

  function automatic void parse_resets(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        string item;
        reset_t r;
        int fields [5];
        int count;
        int field_start;
        item = text.substr(start, i - 1);
        start = i + 1;
        if (item.len() == 0) continue;
        count = 0;
        field_start = 0;
        for (int k = 0; k <= item.len(); k++)
          if (k == item.len() || item[k] == ":") begin
            if (count < 5) fields[count] = item.substr(field_start, k - 1).atoi();
            count++;
            field_start = k + 1;
          end
        if (count < 3) $fatal(1, "+resets item %s: need assert_frame:release_frame:offset[:skew[:hidden]]", item);
        r.assert_frame = fields[0];
        r.release_frame = fields[1];
        r.release_offset = fields[2];
        r.skew = count > 3 ? fields[3] : 0;
        r.hidden = count > 4 ? fields[4] != 0 : 1'b0;
        if (r.release_frame <= r.assert_frame) $fatal(1, "+resets item %s: release before assertion", item);
        resets.push_back(r);
      end
    end
  endfunction

  initial begin
    longint end_cycle;
    int     decisions_missing;
    int     scalar_passed;
    int     scalar_failed;
    int     total_passed;
    int     total_failed;

    reset = 3'b111;
    if (!$value$plusargs("frames=%s", frames_path)) $fatal(1, "no +frames=FILE given");
    void'($value$plusargs("preamble=%d", preamble));
    void'($value$plusargs("postamble=%d", postamble));
    void'($value$plusargs("release_frame=%d", release_frame));
    void'($value$plusargs("toggle_cycle=%d", toggle_cycle));
    void'($value$plusargs("toggle_delay_ps=%d", toggle_delay_ps));
    void'($value$plusargs("ring_close_ns=%d", ring_close_ns));
    void'($value$plusargs("ring_open_ns=%d", ring_open_ns));
    void'($value$plusargs("correct_rate=%d", correct_rate));
    void'($value$plusargs("scrub_interval=%d", scrub_interval));
    void'($value$plusargs("max_report=%d", max_report));
    void'($value$plusargs("jump_frame=%d", jump_frame));
    void'($value$plusargs("jump_cycles=%d", jump_cycles));
    void'($value$plusargs("toggle_jitter=%d", toggle_jitter));
    void'($value$plusargs("flip_frame=%d", flip_frame));
    void'($value$plusargs("repeat_frame=%d", repeat_frame));
    void'($value$plusargs("stray_correction=%d", stray_correction));
    void'($value$plusargs("reset_extend=%d", reset_extend));
    void'($value$plusargs("debug_cycles=%d", debug_cycles));
    if (!$value$plusargs("resets=%s", reset_list)) reset_list = "";
`ifdef UPSET_INJECTION
    void'($value$plusargs("upsets=%d", upset_target));
    void'($value$plusargs("upset_seed=%d", upset_seed_value));
    void'($value$plusargs("upset_copies=%d", upset_copies));
    void'($value$plusargs("upset_burst=%d", upset_burst));
    void'($value$plusargs("upset_guard=%d", upset_guard));
    void'($value$plusargs("upset_settle=%d", upset_settle));
    void'($value$plusargs("upset_skip_count=%d", upset_skip_count));
    void'($value$plusargs("upset_skip_correction=%d", upset_skip_correction));
    void'($value$plusargs("upset_filter=%s", upset_filter));
    void'($value$plusargs("upset_kinds=%d", upset_kinds));
    void'($value$plusargs("uncounted=%s", uncounted_list));
`endif
    if (toggle_cycle < 0 || toggle_cycle >= FRAME_CYCLES) $fatal(1, "+toggle_cycle must be 0 to 17");
    if (toggle_delay_ps < 1 || toggle_delay_ps >= PERIOD_PS - 1000)
      $fatal(1, "+toggle_delay_ps must keep the toggle clear of the next edge");
    // The realignment at a jump would have to be predicted from both draws.
    if (toggle_jitter != 0 && jump_frame < 1000000) $fatal(1, "+toggle_jitter and +jump_frame exclude each other");
    if (jump_cycles < 1 || jump_cycles >= FRAME_CYCLES) $fatal(1, "+jump_cycles must be 1 to 17");

    load(frames_path);
    $display("%s: %0d frames, %0d preamble, %0d postamble", frames_path, frame_count, preamble, postamble);

    // power-up reset, then the listed ones
    begin
      reset_t power_up;
      power_up.assert_frame = -preamble - 1;
      power_up.release_frame = -preamble + release_frame;
      power_up.release_offset = 7;
      power_up.skew = 0;
      power_up.hidden = 1'b0;
      resets.push_back(power_up);
    end
    parse_resets(reset_list);
    for (int i = 2; i < resets.size(); i++)
      if (resets[i].assert_frame <= resets[i - 1].release_frame)
        $fatal(1, "+resets must be in order and apart");
    if (resets.size() > 1 && resets[1].assert_frame <= resets[0].release_frame)
      $fatal(1, "the first of +resets comes before the power-up reset ends");

    first_frame = -preamble;
    last_frame = frame_count + postamble;
    end_cycle = boundary_cycle(last_frame) + 2 * FRAME_CYCLES;
    plan_resets();
    schedule_ready = 1'b1;

    apply_resets();
    foreach (resets[i]) begin
      string note;
      note = release_note(resets[i]);
      if (resets[i].skew > 0) note = {note, ", copy 2 released one cycle late"};
      if (resets[i].hidden) note = {note, ", not announced to the decision check"};
      $display("reset %0d: asserted in cycle %0d (frame %0d), released in cycle %0d, %s", i,
               resets[i].assert_cycle, resets[i].assert_frame, resets[i].release_cycle, note);
    end

    while (cycle < end_cycle) @(posedge clk);
    @(negedge clk);
    // passes still in flight when the run ends are not checked
    for (int e = 0; e < N_ENGINES; e++)
      foreach (engine_queue[e][i]) if (engine_queue[e][i].checked) peak_unchecked++;
    for (int j = 0; j < N_LANES; j++)
      foreach (lane_queue[j][i]) if (lane_queue[j][i].checked) track_unchecked += 2;

    // every frame that started after a reset ended is decided
    decisions_missing = 0;
    begin
      string spans;
      int    span_start;
      spans = "";
      span_start = first_frame - 2;
      for (int f = first_frame; f <= frame_count; f++) begin
        bit open;
        open = f < frame_count && !decided.exists(f) && (boundary_cycle(f) < resets[0].release_cycle || frame_exempt(f));
        if (open && span_start < first_frame - 1) span_start = f;
        if (!open && span_start >= first_frame - 1) begin
          spans = {spans, $sformatf(" %0d-%0d", span_start, f - 1)};
          span_start = first_frame - 2;
        end
      end
      if (spans.len() == 0) spans = " none";
      $display("frames not decided, in flight at a reset:%s", spans);
    end
    for (int f = first_frame; f < frame_count; f++) begin
      if (boundary_cycle(f) < resets[0].release_cycle || frame_exempt(f)) continue;
      if (!decided.exists(f)) begin
        decisions_missing++;
        if (is_vector(f)) report($sformatf("frame %0d: no decision written", f));
        else report($sformatf("frame %0d: no decision written (idle frame)", f));
      end
    end

    scalar_passed = 0;
    scalar_failed = 0;

    if (count_failed > 0 || count_compared == 0) begin
      scalar_failed++;
      if (count_compared == 0) report("the correction count was never compared");
    end else begin
      scalar_passed++;
    end
    if (ram_uncorrectable_count != 16'd0) begin
      scalar_failed++;
      report($sformatf("ram_uncorrectable_count %0d with no uncorrectable word offered", ram_uncorrectable_count));
    end else begin
      scalar_passed++;
    end
`ifdef UPSET_INJECTION
    begin
      int failed;
      failed = upset_failures(end_cycle);
      scalar_failed += failed;
      if (failed == 0) scalar_passed++;
    end
`else
    if (upset_count != 32'd0) begin
      scalar_failed++;
      report($sformatf("upset_count %0d with no upset injected", upset_count));
    end else begin
      scalar_passed++;
    end
`endif
    if (realign_count > 0) scalar_failed++;
    else scalar_passed++;

    // toggle jitter as the aligned sequencer sees it
    if (toggle_jitter != 0) begin
      int drawn_late;
      int early;
      int on_time;
      int late;
      drawn_late = 0;
      early = 0;
      on_time = 0;
      late = 0;
      for (int n = first_frame; n <= last_frame; n++) begin
        longint seen;
        int     epoch;
        drawn_late += toggle_late(n);
        seen = toggle_at_cycle(n) + 2;
        epoch = -1;
        foreach (resets[i]) if (resets[i].release_cycle <= seen) epoch = i;
        if (epoch < 0 || n <= resets[epoch].aligned_frame) continue;
        if (epoch + 1 < resets.size() && seen >= resets[epoch + 1].assert_cycle) continue;
        case (toggle_late(n) - toggle_late(resets[epoch].aligned_frame))
          -1: early++;
          0: on_time++;
          default: late++;
        endcase
      end
      $display("toggle jitter: %0d of %0d boundaries a cycle late, seen by the aligned sequencer %0d early, %0d on time, %0d late",
               drawn_late, last_frame - first_frame + 1, early, on_time, late);
      if (early == 0 || late == 0) begin
        scalar_failed++;
        report("toggle jitter gave no early or no late toggle, try another seed");
      end else begin
        scalar_passed++;
      end
    end
    if (quiet_failed > 0) scalar_failed++;
    else scalar_passed++;
    if (peak_latency < 0 || track_latency[0] < 0 || track_latency[1] < 0) begin
      scalar_failed++;
      report("no peak or track strobe was seen");
    end
    if (model_passed + model_failed == 0) begin
      scalar_failed++;
      report("no model frame was decided");
    end

    // summary
    $display("ring reads: %0d, %0d outside their frame's window, %0d corrections planted, count compared after %0d frames, %0d wrong",
             ring_reads, ring_outside, injected_corrected, count_compared, count_failed);
    if (ring_reads > 0)
      $display("ring reads from %.1f to %.1f ns after the frame's last bit was due, window %0d to %0d ns",
               real'(read_earliest_ps) / 1000.0, real'(read_latest_ps) / 1000.0, ring_close_ns,
               (boundary_ps(4) - boundary_ps(1)) / 1000 + ring_open_ns);
    $display("bus passes: %0d passed, %0d failed, %0d not checked", bus_passed, bus_failed, bus_unchecked);
    if (pass_offset >= 0)
      $display("first finder pass %0d cycles after the frame's last bit is due", pass_offset);
    $display("peaks: %0d passed, %0d failed, %0d of passes without a frame or in flight at the end, %0d dropped by resets",
             peak_passed, peak_failed, peak_unchecked, peak_dropped);
    $display("tracks: %0d passed, %0d failed, %0d of passes without a frame or in flight at the end, %0d dropped by resets",
             track_passed, track_failed, track_unchecked, track_dropped);
    $display("model frames: %0d passed, %0d failed", model_passed, model_failed);
    $display("idle frames: %0d passed, %0d failed", idle_passed, idle_failed);
    $display("decisions missing: %0d", decisions_missing);
    if (decision_offset >= 0) begin
      int latency_ns;
      int ticks;
      latency_ns = int'(((longint'(decision_offset + decision_late) + 1) * PERIOD_PS - longint'(toggle_delay_ps) + 999)
                        / 1000);
      ticks = (latency_ns + 200 + TICK_NS - 1) / TICK_NS;
      $display("decision written %0d cycles (%0d ns) after the frame's last bit is due, L of at least %0d ticks with one frame for the crossing",
               decision_offset + decision_late, latency_ns, ticks);
      if (decision_late > 0)
        $display("decision written one cycle earlier while the sequencer is aligned to a toggle that was not late");
      if (ticks > LATENCY_LIMIT_NS / TICK_NS) begin
        scalar_failed++;
        report($sformatf("decision latency needs L = %0d ticks, above %0d", ticks, LATENCY_LIMIT_NS / TICK_NS));
      end else begin
        scalar_passed++;
      end
    end
    $display("quiet ports checked in %0d cycles in reset", quiet_checked);
    $display("other checks: %0d passed, %0d failed (corrections, uncorrectable, upsets, realign, quiet in reset, latency)",
             scalar_passed, scalar_failed);
    $display("simulated %0d frames, %0d cycles", last_frame - first_frame + 1, cycle);
`ifdef UPSET_INJECTION
    upset_summary(end_cycle);
`endif

    total_passed = bus_passed + peak_passed + track_passed + decision_passed + scalar_passed;
    total_failed = ring_outside + bus_failed + peak_failed + track_failed + decision_failed + decisions_missing
                   + scalar_failed;
    if (total_failed == 0 && failures > 0) total_failed = failures;
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed > 0 || model_passed == 0) $fatal(1, "proc bench failed");
    $finish;
  end

endmodule
