// Spy and playback memories.
//
// Four spies watch the proc pipeline where one unit hands a frame to the
// next: the ring reads before the distributor, the engine peaks, the lane
// tracks and the decision write. Each puts one register stage into its path,
// and the stage passes either the live stream or a stored one read from its
// SECDED memory on exactly the live stream's cycles. Entry k mod 64 holds
// frame k in every spy, and each spy changes mode only at its own entry
// boundary, so an entry is never split between two modes.
module spy_unit
  import trigger_pkg::*;
(
  input  logic                              clk,
  input  logic [2:0]                        reset,

  // proc schedule, frame_number names the frame on the finder buses
  input  logic [4:0]                        frame_cycle,
  input  logic [11:0]                       frame_number,
  input  logic                              running,

  // frame spy tap, ring data of frame k in cycles 7 to 16 of frame k-1
  input  logic [N_LINKS-1:0]                read_valid,
  input  link_segment_t [N_LINKS-1:0][1:0]  read_segments,
  input  logic [N_LINKS-1:0]                read_slot_good,
  input  logic [N_LINKS-1:0][1:0]           read_corrected,
  input  logic [N_LINKS-1:0][1:0]           read_uncorrectable,

  // frame stage to the distributor, cycles 8 to 17 of frame k-1
  output logic [N_LINKS-1:0]                staged_read_valid,
  output link_segment_t [N_LINKS-1:0][1:0]  staged_read_segments,
  output logic [N_LINKS-1:0]                staged_read_slot_good,
  output logic [N_LINKS-1:0][1:0]           staged_read_corrected,
  output logic [N_LINKS-1:0][1:0]           staged_read_uncorrectable,

  // peak spy tap, strobes of frame k in cycle 15 of k+1 and 6 of k+2
  input  logic [N_ENGINES-1:0]              peak_valid,
  input  peak_t [N_ENGINES-1:0]             peak,

  // peak stage to the lanes, cycle 16 of k+1 and 7 of k+2
  output logic [N_ENGINES-1:0]              staged_peak_valid,
  output peak_t [N_ENGINES-1:0]             staged_peak,

  // track spy tap, strobes of frame k in cycle 17 of k+3 and 2, 8, 11 of k+4
  input  logic [N_LANES-1:0]                track_valid,
  input  track_t [N_LANES-1:0]              track,

  // track stage to the decision unit and latency ring, cycles 0, 3, 9, 12 of k+4
  output logic [N_LANES-1:0]                staged_track_valid,
  output track_t [N_LANES-1:0]              staged_track,

  // decision spy tap, write of frame k in cycle 0 of k+5
  input  logic                              decision_ready,
  input  logic                              decision_complete,
  input  logic [11:0]                       decision_frame,
  input  logic [7:0]                        decision,

  // decision stage to the latency ring, cycle 1 of k+5
  output logic                              staged_decision_write,
  output logic [11:0]                       staged_decision_frame,
  output logic [7:0]                        staged_decision,
  output logic                              played,

  // decision-buffer write hold
  output logic                              playback_hold,

  // host port
  input  logic                              spy_request,
  input  logic                              spy_write,
  input  logic [14:0]                       spy_address,
  input  logic [31:0]                       spy_write_data,
  output logic                              spy_done,
  output logic [2:0]                        spy_status,
  output logic [31:0]                       spy_read_data,

  // scrub schedule and counts, bit n is spy n
  input  logic                              scrub_step,
  output logic [3:0]                        scrub_corrected,
  output logic [3:0]                        scrub_uncorrectable,
  output logic [3:0]                        scrub_pass_done,
  output logic [3:0]                        playback_uncorrectable,

  output logic [25:0]                       mismatch
);

  localparam logic [1:0] OFF    = 2'd0;
  localparam logic [1:0] RECORD = 2'd1;
  localparam logic [1:0] PLAY   = 2'd2;

  localparam int FRAMES    = 0;
  localparam int PEAKS     = 1;
  localparam int TRACKS    = 2;
  localparam int DECISIONS = 3;
  localparam int SPIES     = 4;

  // mode taken at the end of this frame cycle
  localparam logic [4:0] BOUNDARY [SPIES] = '{5'd1, 5'd3, 5'd5, 5'd13};

  localparam int PEAK_DATA     = 46;
  localparam int TRACK_DATA    = 64;
  localparam int DECISION_DATA = 12;
  localparam int TRACK_BITS    = 57;

  logic reset_voted;
  assign reset_voted = (reset[0] & reset[1]) | (reset[0] & reset[2]) | (reset[1] & reset[2]);

  logic [4:0]  cycle;
  logic [11:0] frame;

  assign cycle = frame_cycle;
  assign frame = frame_number;

  // modes, counts and status

  typedef struct packed {
    logic [1:0] mode;
    logic [6:0] count;
  } control_t;

  typedef struct packed {
    logic [1:0] active;
    logic [1:0] previous;
  } modes_t;

  typedef struct packed {
    logic pending;
    logic reached;
    logic bad_read;
  } flags_t;

  control_t [SPIES-1:0]       control;
  control_t [SPIES-1:0]       control_next;
  modes_t [SPIES-1:0]         modes;
  modes_t [SPIES-1:0]         modes_next;
  logic [SPIES-1:0][6:0]      left;
  logic [SPIES-1:0][6:0]      left_next;
  logic [SPIES-1:0][11:0]     last_frame;
  logic [SPIES-1:0][11:0]     last_next;
  flags_t [SPIES-1:0]         flags;
  flags_t [SPIES-1:0]         flags_next;
  logic [SPIES-1:0][4:0]      spy_mismatch;

  // The streams' port A accesses are planned a cycle ahead and kept with the
  // mode, so the RAM ports are driven from voted registers. The host's
  // accesses come from its own state in the same way.
  localparam int PLAN_WIDTH [SPIES] = '{4, 13, 13, 10};

  logic [SPIES-1:0][12:0]     plan;
  logic [SPIES-1:0][12:0]     plan_next;
  logic [3:0]                 frame_plan_next;
  logic [12:0]                peak_plan_next;
  logic [12:0]                track_plan_next;
  logic [9:0]                 decision_plan_next;

  assign plan_next = {13'(decision_plan_next), track_plan_next, peak_plan_next,
                      13'(frame_plan_next)};

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_plan;
  assign unused_plan = ^{plan_next[FRAMES][12:4], plan_next[DECISIONS][12:10],
                         plan[FRAMES][12:4], plan[DECISIONS][12:10]};
  /* verilator lint_on UNUSEDSIGNAL */

  logic [SPIES-1:0]           control_written;
  control_t                   written_control;
  logic [SPIES-1:0]           finished;
  logic [SPIES-1:0][11:0]     finished_frame;
  logic [SPIES-1:0]           bad_read_seen;
  logic [SPIES-1:0]           tail_end;

  logic [1:0]                 active [SPIES];
  logic [1:0]                 previous [SPIES];

  for (genvar n = 0; n < SPIES; n++) begin : g_mode
    assign active[n]   = modes[n].active;
    assign previous[n] = modes[n].previous;
  end

  // host value of spy_control, a mode of 3 is off and counts stop at 64
  always_comb begin
    written_control.mode  = spy_write_data[1:0] == 2'd3 ? OFF : spy_write_data[1:0];
    written_control.count = spy_write_data[14:8] > 7'd64 ? 7'd64 : spy_write_data[14:8];
  end

  for (genvar n = 0; n < SPIES; n++) begin : g_spy
    logic       boundary;
    logic [1:0] requested;
    logic [6:0] count;
    logic       pending;
    logic [1:0] taken;

    assign boundary  = running && !reset_voted && cycle == BOUNDARY[n];
    assign requested = control[n].mode;
    assign count     = control[n].count;
    assign pending   = flags[n].pending;

    // A host write in the boundary cycle is taken at the next boundary. It
    // wins over a count that ends here, whose stop is then dropped.
    always_comb begin
      control_next[n] = control_written[n] ? written_control : control[n];
      modes_next[n]   = modes[n];
      left_next[n]    = left[n];
      flags_next[n]   = flags[n];
      taken           = requested;

      if (control_written[n]) begin
        flags_next[n].pending  = 1'b1;
        flags_next[n].reached  = 1'b0;
        flags_next[n].bad_read = 1'b0;
      end
      if (bad_read_seen[n]) flags_next[n].bad_read = 1'b1;

      if (tail_end[n]) modes_next[n].previous = OFF;

      if (boundary) begin
        // record and play meet only across one entry in off
        if (modes[n].active != OFF && requested != OFF && modes[n].active != requested)
          taken = OFF;
        else if (pending) begin
          left_next[n]          = requested == OFF || count == 7'd0 ? 7'd0 : count - 7'd1;
          flags_next[n].pending = 1'b0;
        end else if (requested != OFF && count != 7'd0) begin
          if (left[n] == 7'd0 && !control_written[n]) begin
            taken                  = OFF;
            control_next[n]        = '0;
            flags_next[n].reached  = 1'b1;
          end else if (left[n] != 7'd0)
            left_next[n] = left[n] - 7'd1;
        end
        modes_next[n].active   = taken;
        modes_next[n].previous = n == PEAKS || n == TRACKS ? modes[n].active : OFF;
      end
    end

    tmr_reg #(.WIDTH($bits(control_t)), .RESETTABLE(1'b0)) control_register (
      .clk, .reset, .write_enable(1'b1), .write_data(control_next[n]),
      .value(control[n]), .mismatch(spy_mismatch[n][0])
    );

    localparam int WIDTH = PLAN_WIDTH[n];

    logic [WIDTH-1:0] planned;

    tmr_reg #(.WIDTH($bits(modes_t) + WIDTH), .RESETTABLE(1'b1)) mode_register (
      .clk, .reset, .write_enable(1'b1), .write_data({plan_next[n][WIDTH-1:0], modes_next[n]}),
      .value({planned, modes[n]}), .mismatch(spy_mismatch[n][1])
    );

    assign plan[n] = 13'(planned);

    tmr_reg #(.WIDTH(7), .RESETTABLE(1'b0)) left_register (
      .clk, .reset, .write_enable(1'b1), .write_data(left_next[n]),
      .value(left[n]), .mismatch(spy_mismatch[n][2])
    );

    assign last_next[n] = finished[n] ? finished_frame[n] : last_frame[n];

    tmr_reg #(.WIDTH(12), .RESETTABLE(1'b0)) last_register (
      .clk, .reset, .write_enable(1'b1), .write_data(last_next[n]),
      .value(last_frame[n]), .mismatch(spy_mismatch[n][3])
    );

    tmr_reg #(.WIDTH($bits(flags_t)), .RESETTABLE(1'b0)) flag_register (
      .clk, .reset, .write_enable(1'b1), .write_data(flags_next[n]),
      .value(flags[n]), .mismatch(spy_mismatch[n][4])
    );
  end

  // Record writes of the peak and track spies run on past the next boundary,
  // so the mode of the entry before stays until its last write.
  assign tail_end = {1'b0, cycle == 5'd17, cycle == 5'd14, 1'b0};

  // entries finished, by the last stream cycle of each entry
  always_comb begin
    finished[FRAMES]          = cycle == 5'd0 && active[FRAMES] == RECORD
                             || cycle == 5'd12 && active[FRAMES] == PLAY;
    finished_frame[FRAMES]    = cycle == 5'd0 ? frame : frame + 12'd1;
    finished[PEAKS]           = cycle == 5'd14 && previous[PEAKS] == RECORD
                             || cycle == 5'd1 && active[PEAKS] == PLAY;
    finished_frame[PEAKS]     = frame - 12'd2;
    finished[TRACKS]          = cycle == 5'd17 && previous[TRACKS] == RECORD
                             || cycle == 5'd3 && active[TRACKS] == PLAY;
    finished_frame[TRACKS]    = frame - 12'd4;
    finished[DECISIONS]       = cycle == 5'd2 && active[DECISIONS] == RECORD
                             || cycle == 5'd14 && active[DECISIONS] == PLAY;
    finished_frame[DECISIONS] = cycle == 5'd2 ? frame - 12'd5 : frame - 12'd4;
  end

  // decision-buffer hold

  logic [3:0] hold_count;
  logic [3:0] hold_next;
  logic       playing;
  logic       hold_mismatch;

  always_comb begin
    playing = 1'b0;
    for (int n = 0; n < SPIES; n++)
      playing |= control[n].mode == PLAY || active[n] == PLAY;
  end

  always_comb begin
    hold_next = hold_count;
    if (cycle == 5'(PROC_CYCLES_PER_FRAME - 1))
      hold_next = playing ? 4'd8 : hold_count != 4'd0 ? hold_count - 4'd1 : 4'd0;
  end

  tmr_reg #(.WIDTH(4), .RESETTABLE(1'b1)) hold_register (
    .clk, .reset, .write_enable(1'b1), .write_data(hold_next),
    .value(hold_count), .mismatch(hold_mismatch)
  );

  assign playback_hold = playing || hold_count != 4'd0;

  // port A cycles of the streams

  function automatic logic stream_busy(int n, logic [4:0] at, logic [1:0] mode, logic [1:0] earlier);
    case (n)
      FRAMES:
        return mode == RECORD && (at >= 5'd8 || at == 5'd0)
            || mode == PLAY && at >= 5'd2 && at <= 5'd12;
      PEAKS:
        return mode == PLAY && at != 5'd2 && at != 5'd3
            || mode == RECORD && (at >= 5'd16 || at <= 5'd3)
            || earlier == RECORD && at >= 5'd4 && at <= 5'd14 && at != 5'd6;
      TRACKS:
        return mode == PLAY && at != 5'd4 && at != 5'd5
            || mode == RECORD && at >= 5'd1 && at <= 5'd5
            || earlier == RECORD && at >= 5'd6 && at != 5'd9;
      default:
        return mode == PLAY && at == 5'd14
            || mode == RECORD && (at == 5'd1 || at == 5'd2);
    endcase
  endfunction

  // The host port plans its access a cycle ahead, and it keeps the free
  // cycles of the streams another cycle ahead in its own state. A cycle that
  // a boundary can still change counts as busy in any mode.
  logic [4:0]       cycle_next;
  logic [4:0]       cycle_later;
  logic [SPIES-1:0] free_later;
  logic [SPIES-1:0] quiet_later;

  assign cycle_next  = cycle == 5'(PROC_CYCLES_PER_FRAME - 1) ? 5'd0 : cycle + 5'd1;
  assign cycle_later = cycle_next == 5'(PROC_CYCLES_PER_FRAME - 1) ? 5'd0 : cycle_next + 5'd1;

  for (genvar n = 0; n < SPIES; n++) begin : g_busy
    logic open;
    logic busy;
    assign open = cycle == BOUNDARY[n] || cycle_next == BOUNDARY[n];
    assign busy = stream_busy(n, cycle_later, active[n], previous[n])
               || open && (stream_busy(n, cycle_later, RECORD, active[n])
                           || stream_busy(n, cycle_later, PLAY, active[n]));
    assign free_later[n]  = !busy;
    assign quiet_later[n] = !busy && previous[n] == OFF && !(open && active[n] != OFF);
  end

  // host access

  typedef enum logic [2:0] {
    HOST_IDLE, HOST_ACCESS, HOST_READ_ISSUE, HOST_READ, HOST_STORE, HOST_WRITE_ISSUE, HOST_REPLY
  } host_phase_t;

  typedef struct packed {
    host_phase_t      phase;
    logic [1:0]       count;
    logic [SPIES-1:0] read_free;   // the next cycle leaves port A to the host
    logic [SPIES-1:0] write_free;  // and no record write of an older entry is due
    logic             refused;
    logic [SPIES-1:0] control_write;  // spy_control written in the reply cycle
    logic             frame_port;     // a frame bank's port A belongs to the host in this cycle
  } host_t;

  // After a reset every spy is off, so every cycle is free.
  localparam host_t HOST_RESET = '{phase: HOST_IDLE, count: 2'd0, read_free: '1, write_free: '1,
                                   refused: 1'b0, control_write: '0, frame_port: 1'b0};

  host_t host;
  host_t host_next;
  logic  host_mismatch;

  // address decode, the request is held until spy_done
  logic [2:0]  space;
  logic        register_access;
  logic        memory_access;
  logic [1:0]  register_spy;
  logic        status_register;
  logic [1:0]  target;
  logic        half;
  logic [10:0] word;
  logic        refused;

  assign space           = spy_address[14:12];
  assign register_access = space == 3'd0 && spy_address[11:3] == '0;
  assign register_spy    = spy_address[2:1];
  assign status_register = spy_address[0];
  assign memory_access   = space == 3'd1
                        || (space == 3'd2 || space == 3'd3) && !spy_address[11]
                        || space == 3'd4 && spy_address[11:7] == '0;
  assign target          = 2'(space - 3'd1);
  assign half            = space != 3'd4 && spy_address[0];
  assign word            = space == 3'd4 ? {4'd0, spy_address[6:0]} : spy_address[11:1];
  assign refused         = memory_access && spy_write
                        && (control[target].mode != OFF || active[target] != OFF);

  logic             host_start;
  logic             host_store;
  logic             host_arrival;
  logic             host_read_soon;
  logic             host_write_soon;
  logic [SPIES-1:0] host_soon;
  logic [63:0]      host_data_soon;

  assign host_start   = host.phase == HOST_IDLE && spy_request && !reset_voted;
  assign host_store   = host.phase == HOST_WRITE_ISSUE;
  assign host_arrival = host.phase == HOST_READ && host.count == 2'd2;

  // A write also waits for the last record writes of the entry before. A
  // refused write reads the word like any access and is answered with
  // status 3 instead of being written, which keeps the mode logic out of the
  // port's path.
  logic read_free;
  logic write_free;

  assign read_free  = host.read_free[target];
  assign write_free = host.write_free[target];

  always_comb begin
    host_next            = host;
    host_next.read_free  = free_later;
    host_next.write_free = quiet_later;
    host_next.control_write = '0;
    host_next.frame_port    = host_soon[FRAMES];
    case (host.phase)
      HOST_IDLE:
        if (host_start) begin
          host_next.phase   = !memory_access ? HOST_REPLY
                            : read_free ? HOST_READ_ISSUE : HOST_ACCESS;
          host_next.count   = '0;
          host_next.refused = refused;
          if (register_access && spy_write && !status_register)
            host_next.control_write = SPIES'(1 << register_spy);
        end
      HOST_ACCESS:
        if (read_free) host_next.phase = HOST_READ_ISSUE;
      HOST_READ_ISSUE:
        host_next.phase = HOST_READ;
      HOST_READ: begin
        host_next.count = host.count + 2'd1;
        if (host_arrival)
          host_next.phase = !spy_write || host.refused ? HOST_REPLY
                          : write_free ? HOST_WRITE_ISSUE : HOST_STORE;
      end
      HOST_STORE:
        if (write_free) host_next.phase = HOST_WRITE_ISSUE;
      HOST_WRITE_ISSUE:
        host_next.phase = HOST_REPLY;
      default:
        host_next.phase = HOST_IDLE;
    endcase
  end

  tmr_reg #(.WIDTH($bits(host_t)), .INIT(HOST_RESET), .RESETTABLE(1'b1)) host_register (
    .clk, .reset, .write_enable(1'b1), .write_data(host_next),
    .value(host), .mismatch(host_mismatch)
  );

  assign control_written = host.control_write;

  // register values
  logic [31:0] control_value;
  logic [31:0] status_value;

  always_comb begin
    control_t shown;
    shown         = register_access && spy_write ? written_control : control[register_spy];
    control_value = {17'd0, shown.count, 6'd0, shown.mode};
    status_value  = {4'd0, last_frame[register_spy], 1'd0, left[register_spy], 2'd0,
                     playback_hold, flags[register_spy].bad_read, flags[register_spy].reached,
                     flags[register_spy].pending || control[register_spy].mode != active[register_spy],
                     active[register_spy]};
  end

  // the word read for the host, merged with a written half
  logic [63:0] host_word;
  logic        host_double;
  logic [63:0] word_mask;
  logic [63:0] merged;
  logic [63:0] host_value;
  logic [63:0] host_merged;

  always_comb begin
    case (target)
      2'd1:    word_mask = 64'((65'd1 << PEAK_DATA) - 1);
      2'd3:    word_mask = 64'((65'd1 << DECISION_DATA) - 1);
      default: word_mask = '1;
    endcase
    merged     = (half ? {spy_write_data, host_word[31:0]} : {host_word[63:32], spy_write_data})
               & word_mask;
    host_value = spy_write && !host.refused ? merged : host_word & word_mask;
  end

  always_ff @(posedge clk) begin
    if (host_arrival) host_merged <= merged;
    if (host_start || host_arrival) begin
      spy_status    <= !host_arrival && !register_access && !memory_access ? 3'd1
                     : host_arrival && host.refused ? 3'd3
                     : host_arrival && host_double ? 3'd4 : 3'd0;
      spy_read_data <= host_arrival ? (half ? host_value[63:32] : host_value[31:0])
                     : status_register ? status_value : control_value;
    end
  end

  assign spy_done = host.phase == HOST_REPLY;

  // host access in the next cycle, with its word
  assign host_read_soon  = host_start && memory_access && read_free
                        || host.phase == HOST_ACCESS && read_free;
  assign host_write_soon = host_arrival && spy_write && !host.refused && write_free
                        || host.phase == HOST_STORE && write_free;
  assign host_soon       = {SPIES{host_read_soon || host_write_soon}} & SPIES'(1 << target);
  assign host_data_soon  = host_arrival ? merged : host_merged;

  // frame spy

  // stage, one select copy per stored word and one for the good flags
  logic [3:0]            frame_select;
  logic                  frame_take;
  logic [2:0][63:0]      frame_played;
  logic [5:0]            frame_played_good;

  assign frame_take = active[FRAMES] == PLAY && cycle >= 5'd6 && cycle <= 5'd15;

  always_ff @(posedge clk or posedge reset_voted) begin
    if (reset_voted) begin
      staged_read_valid         <= '0;
      staged_read_corrected     <= '0;
      staged_read_uncorrectable <= '0;
    end else begin
      staged_read_valid         <= read_valid;
      staged_read_corrected     <= read_corrected;
      staged_read_uncorrectable <= read_uncorrectable;
    end
  end

  // Each select copy is a flip-flop of its own, which flow/synth.sh keeps
  // apart by its fanout_copy name.
  for (genvar copy = 0; copy < 4; copy++) begin : g_frame_select
    logic fanout_copy_select;

    always_ff @(posedge clk or posedge reset_voted)
      if (reset_voted) fanout_copy_select <= 1'b0;
      else             fanout_copy_select <= frame_take;

    assign frame_select[copy] = fanout_copy_select;
  end

  // word j carries bus slots 4j to 4j+3, slot 2l+t being link l slot t
  link_segment_t [N_LINKS-1:0][1:0] frame_stage_next;
  logic [N_LINKS-1:0]               frame_good_stage_next;

  always_comb begin
    for (int link = 0; link < N_LINKS; link++)
      for (int slot = 0; slot < SLOTS_PER_LINK; slot++)
        frame_stage_next[link][slot] = frame_select[link / 2]
          ? frame_played[link / 2][63 - 16 * ((2 * link + slot) % 4) -: 16]
          : read_segments[link][slot];
    frame_good_stage_next = frame_select[3] ? frame_played_good : read_slot_good;
  end

  always_ff @(posedge clk) begin
    staged_read_segments  <= frame_stage_next;
    staged_read_slot_good <= frame_good_stage_next;
  end

  // record side
  logic             frame_recording;
  logic             frame_playing;
  logic [2:0][63:0] frame_words_next;
  logic [59:0]      frame_good_next;
  logic [11:0]      frame_header_entry;
  logic [9:0]       frame_written;
  logic [59:0]      frame_good;
  logic             frame_record;
  logic             frame_play_flags;
  logic             frame_play;
  logic [5:0]       frame_entry;

  // Write words are registered a cycle ahead, so the encoders start from
  // flip-flops. A recording stage passes the live stream, so the words are
  // taken from the live inputs.
  always_comb begin
    for (int j = 0; j < 3; j++)
      for (int i = 0; i < 4; i++)
        frame_words_next[j][63 - 16 * i -: 16] =
          read_segments[(4 * j + i) / 2][(4 * j + i) % 2];
  end

  assign frame_recording       = active[FRAMES] == RECORD;
  assign frame_playing         = active[FRAMES] == PLAY;
  assign frame_entry           = cycle == 5'd0 ? frame[5:0] : frame[5:0] + 6'd1;
  assign frame_record          = active[FRAMES] == RECORD && cycle >= 5'd8 && &staged_read_valid;
  assign frame_play_flags      = frame_playing && cycle == 5'd2;
  assign frame_play            = frame_playing && cycle >= 5'd3 && cycle <= 5'd12;
  assign frame_header_entry    = frame + 12'd1;

  logic [9:0] frame_written_next;

  always_comb begin
    frame_written_next = frame_written;
    if (cycle == 5'd7) frame_written_next = '0;
    for (int s = 0; s < N_SUPERLAYERS; s++)
      if (cycle == 5'(8 + s) && frame_record) frame_written_next[s] = 1'b1;
  end

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) frame_written <= '0;
    else             frame_written <= frame_written_next;

  always_comb begin
    frame_good_next = frame_good;
    for (int s = 0; s < N_SUPERLAYERS; s++)
      if (cycle == 5'(8 + s)) frame_good_next[6 * s +: 6] = staged_read_slot_good;
  end

  always_ff @(posedge clk) frame_good <= frame_good_next;

  // bank ports
  logic [1:0]       bank_a_enable;
  logic [1:0]       bank_a_write;
  logic [1:0][9:0]  bank_a_address;
  logic [1:0][63:0] bank_a_data;
  logic [1:0][63:0] bank_a_read;
  logic [1:0]       bank_a_double;
  logic [1:0]       bank_b_enable;
  logic [1:0]       bank_b_write;
  logic [1:0][9:0]  bank_b_address;
  logic [1:0][63:0] bank_b_data;
  logic [63:0]      bank_b_read;
  logic             bank_b_double;

  // host word placement, word 3s+j of an entry, bank in bit 4
  function automatic logic [4:0] frame_place(int index);
    int s;
    int j;
    if (index == 30) return {1'b0, 4'd15};
    if (index == 31) return {1'b1, 4'd15};
    s = index / 3;
    j = index % 3;
    return {1'(j < 2 ? s % 2 : 1 - s % 2), 4'(3 * (s / 2) + j)};
  endfunction

  function automatic logic [31:0][4:0] place_table();
    logic [31:0][4:0] places;
    for (int index = 0; index < 32; index++) places[index] = frame_place(index);
    return places;
  endfunction

  localparam logic [31:0][4:0] FRAME_PLACE = place_table();

  logic [4:0] host_frame_place;
  logic       host_frame;

  assign host_frame_place = FRAME_PLACE[word[4:0]];
  assign host_frame       = host.frame_port;

  // port plans by frame cycle, ports A0, A1, B0, B1
  typedef struct packed {
    logic       on;
    logic [3:0] row;
  } port_plan_t;

  function automatic port_plan_t frame_plan(int port, int at, bit play);
    port_plan_t access;
    int         s;
    int         first;
    access = '0;
    first = play ? 3 : 8;
    if (!play && at == 0 && port < 2) access = '{on: 1'b1, row: 4'd15};
    if (play && at == 2 && port == 0) access = '{on: 1'b1, row: 4'd15};
    if (at >= first && at < first + N_SUPERLAYERS) begin
      s = at - first;
      if (port == s % 2)           access = '{on: 1'b1, row: 4'(3 * (s / 2))};
      else if (port == 1 - s % 2)  access = '{on: 1'b1, row: 4'(3 * (s / 2) + 2)};
      else if (port == 2 + s % 2)  access = '{on: 1'b1, row: 4'(3 * (s / 2) + 1)};
      else if (!play && s == 0)    access = '{on: 1'b1, row: 4'd15};
    end
    return access;
  endfunction

  function automatic logic [31:0][4:0] plan_table(int port, bit play);
    logic [31:0][4:0] plans = '0;
    for (int at = 0; at < PROC_CYCLES_PER_FRAME; at++) plans[at] = frame_plan(port, at, play);
    return plans;
  endfunction

  localparam logic [3:0][31:0][4:0] RECORD_PLAN = {plan_table(3, 0), plan_table(2, 0),
                                                   plan_table(1, 0), plan_table(0, 0)};
  localparam logic [3:0][31:0][4:0] PLAY_PLAN   = {plan_table(3, 1), plan_table(2, 1),
                                                   plan_table(1, 1), plan_table(0, 1)};

  port_plan_t [3:0] record_plan;
  port_plan_t [3:0] play_plan;
  logic             frame_go_next;
  logic [1:0]       host_bank;

  // Ring data are valid for the write in the next cycle when they arrive now.
  assign frame_go_next = cycle_next == 5'd0 ? &frame_written_next : &read_valid;

  always_comb begin
    frame_plan_next = '0;
    for (int port = 0; port < 4; port++) begin
      record_plan[port] = RECORD_PLAN[port][cycle];
      play_plan[port]   = PLAY_PLAN[port][cycle];
      frame_plan_next[port] =
        modes_next[FRAMES].active == RECORD && RECORD_PLAN[port][cycle_next][4] && frame_go_next
        || modes_next[FRAMES].active == PLAY && PLAY_PLAN[port][cycle_next][4];
    end
    for (int bank = 0; bank < 2; bank++) begin
      host_bank[bank] = host_frame && host_frame_place[4] == 1'(bank);

      bank_a_enable[bank]  = plan[FRAMES][bank] || host_bank[bank];
      bank_a_write[bank]   = host_bank[bank] ? host_store : frame_recording;
      bank_a_address[bank] = host_bank[bank] ? {word[10:5], host_frame_place[3:0]}
                           : {frame_entry, frame_playing ? play_plan[bank].row
                                                              : record_plan[bank].row};

      bank_b_enable[bank]  = plan[FRAMES][2 + bank];
      bank_b_write[bank]   = frame_recording;
      bank_b_address[bank] = {frame_entry, frame_playing ? play_plan[2 + bank].row
                                                              : record_plan[2 + bank].row};
    end
  end

  // Words 30 and 31 of the header are written in cycle 0 of the next frame
  // and word 31 without complete in cycle 8 of this one, both for frame
  // number plus one.
  logic [1:0] host_bank_soon;

  assign host_bank_soon = {2{host_write_soon && target == 2'(FRAMES)}}
                        & {host_frame_place[4], !host_frame_place[4]};

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_a_data[bank] <= host_bank_soon[bank] ? host_data_soon
                         : cycle_next == 5'd0 ? (bank == 0 ? {4'd0, frame_good_next}
                                                           : {51'd0, 1'b1, frame_header_entry})
                         : cycle_next[0] == 1'(bank) ? frame_words_next[0] : frame_words_next[2];
      bank_b_data[bank] <= bank == 1 && cycle_next == 5'd8 ? {51'd0, 1'b0, frame_header_entry}
                                                           : frame_words_next[1];
    end
  end

  spy_bank frame_memory (
    .clk,
    .reset,
    .a_enable            (bank_a_enable),
    .a_write             (bank_a_write),
    .a_address           (bank_a_address),
    .a_write_data        (bank_a_data),
    .a_read_data         (bank_a_read),
    .a_uncorrectable     (bank_a_double),
    .b_enable            (bank_b_enable),
    .b_write             (bank_b_write),
    .b_address           (bank_b_address),
    .b_write_data        (bank_b_data),
    .b_read_data         (bank_b_read),
    .b_uncorrectable     (bank_b_double),
    .scrub_step,
    .scrub_corrected     (scrub_corrected[FRAMES]),
    .scrub_uncorrectable (scrub_uncorrectable[FRAMES]),
    .scrub_pass_done     (scrub_pass_done[FRAMES]),
    .mismatch            (mismatch[22])
  );

  // playback, three cycles from the read to the decoded word
  typedef struct packed {
    logic flags;
    logic words;
    logic even;
  } frame_tag_t;

  frame_tag_t [2:0] frame_tag;
  logic [59:0]      frame_flags;

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) frame_tag <= '0;
    else frame_tag <= {frame_tag[1:0], frame_tag_t'{frame_play_flags, frame_play, cycle[0]}};

  always_ff @(posedge clk) begin
    if (frame_tag[2].flags) frame_flags <= bank_a_read[0][59:0];
    if (frame_tag[2].words) begin
      frame_played[0]   <= frame_tag[2].even ? bank_a_read[0] : bank_a_read[1];
      frame_played[1]   <= bank_b_read;
      frame_played[2]   <= frame_tag[2].even ? bank_a_read[1] : bank_a_read[0];
      frame_played_good <= frame_flags[5:0];
      frame_flags       <= frame_flags >> 6;
    end
  end

  assign bad_read_seen[FRAMES] = frame_tag[2].flags && bank_a_double[0]
                              || frame_tag[2].words && (|bank_a_double || bank_b_double);

  // peak spy

  logic [N_ENGINES-1:0]            peak_select;
  logic                            peak_take;
  logic [N_ENGINES-1:0]            peak_held;
  logic [N_ENGINES-1:0]            peak_held_next;
  logic [N_ENGINES-1:0][39:0]      peak_played;

  assign peak_take      = cycle == 5'd14 && active[PEAKS] == PLAY
                       || cycle == 5'd5 && previous[PEAKS] == PLAY;
  assign peak_held_next = cycle == 5'd15 || cycle == 5'd6 ? peak_valid : peak_held;

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) begin
      staged_peak_valid <= '0;
      peak_held         <= '0;
    end else begin
      staged_peak_valid <= peak_valid;
      peak_held         <= peak_held_next;
    end

  for (genvar engine = 0; engine < N_ENGINES; engine++) begin : g_peak_select
    logic fanout_copy_select;

    always_ff @(posedge clk or posedge reset_voted)
      if (reset_voted) fanout_copy_select <= 1'b0;
      else             fanout_copy_select <= peak_take;

    assign peak_select[engine] = fanout_copy_select;
  end

  // The stage holds a pass's records until the next strobe, like the engine.
  always_ff @(posedge clk)
    for (int engine = 0; engine < N_ENGINES; engine++)
      if (peak_valid[engine])
        staged_peak[engine] <= peak_select[engine] ? peak_played[engine] : peak[engine];

  // stream slots, engine e of pass p is slot 2e+p
  typedef struct packed {
    logic       record;
    logic       tail;
    logic [2:0] record_engine;
    logic       record_pass;
    logic [1:0] record_back;
    logic       play;
    logic [2:0] play_engine;
    logic       play_pass;
    logic [1:0] play_back;
  } peak_slots_t;

  function automatic peak_slots_t peak_slots(logic [4:0] at);
    peak_slots_t slots;
    slots = '0;
    slots.record_back = 2'd2;
    if (at >= 5'd16 || at <= 5'd5) begin
      slots.record        = 1'b1;
      slots.tail          = at >= 5'd4 && at <= 5'd5;
      slots.record_engine = at >= 5'd16 ? 3'(at - 5'd16) : 3'(at + 5'd2);
      slots.record_back   = at >= 5'd16 ? 2'd1 : 2'd2;
    end else if (at >= 5'd7 && at <= 5'd14) begin
      slots.record        = 1'b1;
      slots.tail          = 1'b1;
      slots.record_engine = 3'(at - 5'd7);
      slots.record_pass   = 1'b1;
    end
    slots.play        = !(at == 5'd2 || at == 5'd3);
    slots.play_engine = at >= 5'd12 ? 3'(at - 5'd12) : at <= 5'd1 ? 3'(at + 5'd6) : 3'(at - 5'd4);
    slots.play_pass   = at >= 5'd12 || at <= 5'd1;
    slots.play_back   = at <= 5'd1 ? 2'd2 : 2'd1;
    return slots;
  endfunction

  // frame number during the next cycle
  logic [11:0] frame_soon_number;
  logic [5:0]  frame_soon;

  assign frame_soon_number = frame + 12'(cycle == 5'(PROC_CYCLES_PER_FRAME - 1));
  assign frame_soon        = frame_soon_number[5:0];

  peak_slots_t peak_soon;

  assign peak_soon = peak_slots(cycle_next);

  always_comb begin
    logic       write;
    logic       read;
    logic [1:0] mode;
    mode  = peak_soon.tail ? modes_next[PEAKS].previous : modes_next[PEAKS].active;
    write = peak_soon.record && mode == RECORD && peak_held_next[peak_soon.record_engine];
    read  = peak_soon.play && modes_next[PEAKS].active == PLAY;
    peak_plan_next = host_soon[PEAKS] ? {2'b11, host_write_soon, word[9:0]} : {1'b0, write || read, write,
      read ? {frame_soon - 6'(peak_soon.play_back), peak_soon.play_engine, peak_soon.play_pass}
           : {frame_soon - 6'(peak_soon.record_back), peak_soon.record_engine,
              peak_soon.record_pass}};
  end

  logic                  peak_read;
  logic [5:0]            peak_word_bits;
  logic [PEAK_DATA-1:0]  peak_word;
  logic [PEAK_DATA-1:0]  peak_read_data;
  logic                  peak_read_double;

  assign peak_word_bits    = 6'((frame_soon_number - 12'(peak_soon.record_back)) >> 6);

  always_ff @(posedge clk)
    peak_word <= host_write_soon && target == 2'(PEAKS) ? host_data_soon[PEAK_DATA-1:0]
               : {peak_word_bits, peak_valid[peak_soon.record_engine] ? peak[peak_soon.record_engine]
                                                                     : staged_peak[peak_soon.record_engine]};
  assign peak_read         = plan[PEAKS][11] && !plan[PEAKS][10] && !plan[PEAKS][12];

  /* verilator lint_off PINCONNECTEMPTY */
  ram_secded #(.DATA_WIDTH(PEAK_DATA), .DEPTH(1024)) peak_memory (
    .clk,
    .reset,
    .a_enable            (plan[PEAKS][11]),
    .a_write             (plan[PEAKS][10]),
    .a_address           (plan[PEAKS][9:0]),
    .a_write_data        (peak_word),
    .a_read_valid        (),
    .a_read_data         (peak_read_data),
    .a_corrected         (),
    .a_uncorrectable     (peak_read_double),
    .scrub_step,
    .scrub_corrected     (scrub_corrected[PEAKS]),
    .scrub_uncorrectable (scrub_uncorrectable[PEAKS]),
    .scrub_pass_done     (scrub_pass_done[PEAKS]),
    .mismatch            (mismatch[23])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  typedef struct packed {
    logic       valid;
    logic [2:0] engine;
  } peak_tag_t;

  peak_tag_t [2:0] peak_tag;

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) peak_tag <= '0;
    else peak_tag <= {peak_tag[1:0], peak_tag_t'{peak_read, plan[PEAKS][3:1]}};

  always_ff @(posedge clk)
    if (peak_tag[2].valid) peak_played[peak_tag[2].engine] <= peak_read_data[39:0];

  assign bad_read_seen[PEAKS] = peak_tag[2].valid && peak_read_double;

  // track spy

  logic [N_LANES-1:0]              track_select;
  logic                            track_take;
  logic                            track_half_next;
  logic                            track_half;
  logic [1:0][N_LANES-1:0][TRACK_BITS-1:0] track_played;

  assign track_take = (cycle == 5'd16 || cycle == 5'd1) && active[TRACKS] == PLAY
                   || (cycle == 5'd7 || cycle == 5'd10) && previous[TRACKS] == PLAY;
  assign track_half_next = cycle == 5'd1 || cycle == 5'd10;

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) staged_track_valid <= '0;
    else             staged_track_valid <= track_valid;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_track_select
    logic fanout_copy_select;

    always_ff @(posedge clk or posedge reset_voted)
      if (reset_voted) fanout_copy_select <= 1'b0;
      else             fanout_copy_select <= track_take;

    assign track_select[lane] = fanout_copy_select;
  end

  always_ff @(posedge clk) begin
    track_half <= track_half_next;
    for (int lane = 0; lane < N_LANES; lane++)
      staged_track[lane] <= {track_select[lane] ? track_played[track_half][lane]
                                                : track[lane][63:7], 7'd0};
  end

  // capture of one pass, strobe p in half p[0]
  logic [1:0][N_LANES-1:0][TRACK_BITS-1:0] track_capture;
  logic [1:0][N_LANES-1:0]                 track_captured;
  logic [1:0][N_LANES-1:0]                 track_captured_next;
  logic                                    track_capture_now;
  logic                                    track_capture_half;

  assign track_capture_now  = cycle == 5'd0 || cycle == 5'd3 || cycle == 5'd9 || cycle == 5'd12;
  assign track_capture_half = cycle == 5'd3 || cycle == 5'd12;

  always_comb begin
    track_captured_next = track_captured;
    if (track_capture_now) track_captured_next[track_capture_half] = staged_track_valid;
  end

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) track_captured <= '0;
    else             track_captured <= track_captured_next;

  logic [1:0][N_LANES-1:0][TRACK_BITS-1:0] track_capture_next;

  always_comb begin
    track_capture_next = track_capture;
    if (track_capture_now)
      for (int lane = 0; lane < N_LANES; lane++)
        track_capture_next[track_capture_half][lane] = staged_track[lane][63:7];
  end

  always_ff @(posedge clk) track_capture <= track_capture_next;

  // stream slots, strobe p of lane l is slot 8 p[0] + 2l + p[1]
  typedef struct packed {
    logic       record;
    logic       tail;
    logic [1:0] record_strobe;
    logic [1:0] record_lane;
    logic       play;
    logic [1:0] play_strobe;
    logic [1:0] play_lane;
    logic [2:0] play_back;
  } track_slots_t;

  function automatic track_slots_t track_slots(logic [4:0] at);
    track_slots_t slots;
    slots = '0;
    slots.record = at != 5'd0 && at != 5'd9;
    slots.tail   = at >= 5'd6;
    if (at >= 5'd14) begin
      slots.record_strobe = 2'd3;
      slots.record_lane   = 2'(at - 5'd14);
    end else if (at >= 5'd10) begin
      slots.record_strobe = 2'd2;
      slots.record_lane   = 2'(at - 5'd10);
    end else if (at >= 5'd5) begin
      slots.record_strobe = 2'd1;
      slots.record_lane   = 2'(at - 5'd5);
    end else
      slots.record_lane   = 2'(at - 5'd1);
    slots.play        = at != 5'd4 && at != 5'd5;
    slots.play_back   = at <= 5'd3 ? 3'd4 : 3'd3;
    slots.play_strobe = at <= 5'd3 ? 2'd3 : 2'((at - 5'd6) >> 2);
    slots.play_lane   = at <= 5'd3 ? at[1:0] : 2'(at - 5'd6);
    return slots;
  endfunction

  track_slots_t track_soon;

  assign track_soon = track_slots(cycle_next);

  always_comb begin
    logic       write;
    logic       read;
    logic [1:0] mode;
    mode  = track_soon.tail ? modes_next[TRACKS].previous : modes_next[TRACKS].active;
    write = track_soon.record && mode == RECORD
         && track_captured_next[track_soon.record_strobe[0]][track_soon.record_lane];
    read  = track_soon.play && modes_next[TRACKS].active == PLAY;
    track_plan_next = host_soon[TRACKS] ? {2'b11, host_write_soon, word[9:0]} : {1'b0, write || read, write,
      read ? {frame_soon - 6'(track_soon.play_back), track_soon.play_strobe[0],
              track_soon.play_lane, track_soon.play_strobe[1]}
           : {frame_soon - 6'd4, track_soon.record_strobe[0], track_soon.record_lane,
              track_soon.record_strobe[1]}};
  end

  logic                   track_read;
  logic [5:0]             track_word_bits;
  logic [TRACK_DATA-1:0]  track_word;
  logic [TRACK_DATA-1:0]  track_read_data;
  logic                   track_read_double;

  assign track_word_bits    = 6'((frame_soon_number - 12'd4) >> 6);

  always_ff @(posedge clk)
    track_word <= host_write_soon && target == 2'(TRACKS) ? host_data_soon
                : {track_capture_next[track_soon.record_strobe[0]][track_soon.record_lane], 1'b0,
                   track_word_bits};
  assign track_read         = plan[TRACKS][11] && !plan[TRACKS][10] && !plan[TRACKS][12];

  /* verilator lint_off PINCONNECTEMPTY */
  ram_secded #(.DATA_WIDTH(TRACK_DATA), .DEPTH(1024)) track_memory (
    .clk,
    .reset,
    .a_enable            (plan[TRACKS][11]),
    .a_write             (plan[TRACKS][10]),
    .a_address           (plan[TRACKS][9:0]),
    .a_write_data        (track_word),
    .a_read_valid        (),
    .a_read_data         (track_read_data),
    .a_corrected         (),
    .a_uncorrectable     (track_read_double),
    .scrub_step,
    .scrub_corrected     (scrub_corrected[TRACKS]),
    .scrub_uncorrectable (scrub_uncorrectable[TRACKS]),
    .scrub_pass_done     (scrub_pass_done[TRACKS]),
    .mismatch            (mismatch[24])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  typedef struct packed {
    logic       valid;
    logic       half;
    logic [1:0] lane;
  } track_tag_t;

  track_tag_t [2:0] track_tag;

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) track_tag <= '0;
    else track_tag <= {track_tag[1:0], track_tag_t'{track_read, plan[TRACKS][3], plan[TRACKS][2:1]}};

  always_ff @(posedge clk)
    if (track_tag[2].valid)
      track_played[track_tag[2].half][track_tag[2].lane] <= track_read_data[63:7];

  assign bad_read_seen[TRACKS] = track_tag[2].valid && track_read_double;

  // decision spy

  logic            decision_select;
  logic [8:0]      decision_played;
  logic            staged_ready;

  logic       decision_write_next;
  logic [7:0] decision_next;

  assign decision_write_next = decision_ready
                            && (decision_select ? decision_played[8] : decision_complete);
  assign decision_next       = decision_select ? decision_played[7:0] : decision;

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) begin
      decision_select       <= 1'b0;
      staged_ready          <= 1'b0;
      staged_decision_write <= 1'b0;
      played                <= 1'b0;
    end else begin
      decision_select       <= cycle == 5'd17 && active[DECISIONS] == PLAY;
      staged_ready          <= decision_ready;
      staged_decision_write <= decision_write_next;
      played                <= playback_hold;
    end

  always_ff @(posedge clk) begin
    staged_decision       <= decision_next;
    staged_decision_frame <= decision_frame;
  end

  // word 2e in cycle 1 and 2e+1 in cycle 2 of a live write, read in cycle 14
  always_comb begin
    logic write;
    logic read;
    write = modes_next[DECISIONS].active == RECORD
         && (cycle_next == 5'd1 && decision_ready || cycle_next == 5'd2 && staged_ready);
    read  = modes_next[DECISIONS].active == PLAY && cycle_next == 5'd14;
    decision_plan_next = host_soon[DECISIONS] ? {2'b11, host_write_soon, word[6:0]}
                       : {1'b0, write || read, write,
      read ? {frame_soon - 6'd4, 1'b0} : {frame_soon - 6'd5, cycle_next == 5'd2}};
  end

  logic                     decision_read;
  logic [11:0]              decision_word_frame;
  logic [DECISION_DATA-1:0] decision_word;
  logic [DECISION_DATA-1:0] decision_read_data;
  logic                     decision_read_double;

  assign decision_word_frame   = frame_soon_number - 12'd5;

  always_ff @(posedge clk)
    decision_word <= host_write_soon && target == 2'(DECISIONS) ? host_data_soon[DECISION_DATA-1:0]
                   : cycle_next == 5'd2 ? decision_word_frame
                   : {decision_word_frame[8:6], decision_ready && decision_complete, decision};
  assign decision_read         = plan[DECISIONS][8] && !plan[DECISIONS][7] && !plan[DECISIONS][9];

  /* verilator lint_off PINCONNECTEMPTY */
  ram_secded #(.DATA_WIDTH(DECISION_DATA), .DEPTH(128)) decision_memory (
    .clk,
    .reset,
    .a_enable            (plan[DECISIONS][8]),
    .a_write             (plan[DECISIONS][7]),
    .a_address           (plan[DECISIONS][6:0]),
    .a_write_data        (decision_word),
    .a_read_valid        (),
    .a_read_data         (decision_read_data),
    .a_corrected         (),
    .a_uncorrectable     (decision_read_double),
    .scrub_step,
    .scrub_corrected     (scrub_corrected[DECISIONS]),
    .scrub_uncorrectable (scrub_uncorrectable[DECISIONS]),
    .scrub_pass_done     (scrub_pass_done[DECISIONS]),
    .mismatch            (mismatch[25])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [2:0] decision_tag;

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) decision_tag <= '0;
    else decision_tag <= {decision_tag[1:0], decision_read};

  always_ff @(posedge clk)
    if (decision_tag[2]) decision_played <= decision_read_data[8:0];

  assign bad_read_seen[DECISIONS] = decision_tag[2] && decision_read_double;

  // host word from the addressed memory

  always_comb begin
    case (target)
      2'd0: begin
        host_word   = bank_a_read[host_frame_place[4]];
        host_double = bank_a_double[host_frame_place[4]];
      end
      2'd1: begin
        host_word   = 64'(peak_read_data);
        host_double = peak_read_double;
      end
      2'd2: begin
        host_word   = track_read_data;
        host_double = track_read_double;
      end
      default: begin
        host_word   = 64'(decision_read_data);
        host_double = decision_read_double;
      end
    endcase
  end

  // counts and flags

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) playback_uncorrectable <= '0;
    else             playback_uncorrectable <= bad_read_seen;

  assign mismatch[19:0] = spy_mismatch;

  assign mismatch[20] = hold_mismatch;
  assign mismatch[21] = host_mismatch;

`ifndef SYNTHESIS
  // host accesses only in the free cycles of the streams
  always_ff @(posedge clk)
    if (reset == 3'b000)
      for (int n = 0; n < SPIES; n++)
        assert (!host_soon[n]
                || !stream_busy(n, cycle_next, modes_next[n].active, modes_next[n].previous)
                && !(host_write_soon && modes_next[n].previous != OFF))
          else $error("host access planned in a stream cycle of spy %0d", n);
`endif

endmodule
