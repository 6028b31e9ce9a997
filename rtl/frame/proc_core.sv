// Proc-domain pipeline.
//
// The distributor copies each frame from the link rings into the frame
// register, which drives eight finder engines and, 39 cycles later, the lane
// buses of four lanes. The decision unit collects the sixteen tracks of a
// frame and writes the decision byte. Every step runs on the fixed 18-cycle
// schedule of the proc sequencer, so the latency is the same for every frame.
module proc_core
  import trigger_pkg::*;
#(
  parameter string TABLE_DIRECTORY = "build/generated",
  // A pass's peak strobe comes 32 cycles after the pass starts, and a lane
  // needs its peaks 6 to 14 cycles ahead of the lane pass, so the delay must
  // lie between 38 and 46. We take 39 for one cycle of margin.
  parameter int    LANE_BUS_DELAY  = 39,
  // the frame cycle, counted from the frame's own cycle 0, one cycle before
  // its track delivery window opens, and the ring read latency
  parameter int    DELIVERY_START  = 68,
  parameter int    READ_LATENCY    = 3
) (
  input  logic                    clk,
  input  logic [2:0]              reset,

  // tick frame boundary
  input  logic                    frame_toggle,
  input  logic [11:0]             tick_frame_number,

  // ring read ports of the six links
  output logic                    read_enable,
  output logic [11:0]             read_frame,
  output logic [3:0]              read_pair,
  input  logic [N_LINKS-1:0]      read_valid,
  input  link_segment_t [N_LINKS-1:0][1:0] read_segments,
  input  logic [N_LINKS-1:0]      read_slot_good,
  input  logic [N_LINKS-1:0][1:0] read_corrected,
  input  logic [N_LINKS-1:0][1:0] read_uncorrectable,

  input  logic [N_LINKS-1:0]      link_mask_force,
  output logic [N_LINKS-1:0]      masked_frame,

  // host access to the cut sets
  input  logic                    cut_request,
  input  logic                    cut_write,
  input  logic [3:0]              cut_address,
  input  logic [31:0]             cut_write_data,
  output logic                    cut_done,
  output logic [31:0]             cut_read_data,
  output logic                    cut_uncorrectable,

  // decision buffer write
  output logic                    decision_write,
  output logic [11:0]             decision_frame,
  output logic [7:0]              decision,

  // latency ring taps
  output logic                    segment_valid,
  output logic [3:0]              segment_index,
  output logic [11:0]             segment_frame,
  output link_segment_t [N_LINKS-1:0][1:0] segments,
  output logic [N_LINKS-1:0]      segment_link_good,
  output logic [N_LANES-1:0]      lane_track_valid,
  output track_t [N_LANES-1:0]    lane_track,
  output logic [11:0]             track_frame,

  // scrub schedule and counts
  input  logic                    scrub_step,
  output logic                    scrub_pass_done,
  output logic [31:0]             upset_count,
  output logic [15:0]             ram_corrected_count,
  output logic [15:0]             ram_uncorrectable_count,
  output logic                    aligned,
  output logic                    realign
);

  logic reset_voted;
  assign reset_voted = (reset[0] & reset[1]) | (reset[0] & reset[2]) | (reset[1] & reset[2]);

  // schedule
  logic [4:0]  frame_cycle;
  logic        frame_parity;
  logic [11:0] frame_number;
  logic        running;
  logic [7:0]  sequencer_mismatch;

  proc_sequencer sequencer (
    .clk               (clk),
    .reset             (reset),
    .frame_toggle      (frame_toggle),
    .tick_frame_number (tick_frame_number),
    .frame_cycle       (frame_cycle),
    .frame_parity      (frame_parity),
    .frame_number      (frame_number),
    .aligned           (aligned),
    .running           (running),
    .realign           (realign),
    .mismatch          (sequencer_mismatch)
  );

  // A realignment moves the schedule under the frames in flight, so the
  // datapath is held in reset for four cycles and drops them, as it does after
  // a reset. The hold flag is triplicated, because one plain flip-flop here
  // would drop every frame in flight on a single upset.
  logic [2:0] hold_count;
  logic [2:0] hold_next;
  logic       hold_mismatch;
  logic       hold_active;
  logic       hold_flag_mismatch;
  logic [2:0] datapath_reset;
  logic       datapath_reset_voted;

  assign hold_next = realign ? 3'd4 : hold_count != 3'd0 ? hold_count - 3'd1 : 3'd0;

  tmr_reg #(.WIDTH(3)) realign_hold (
    .clk          (clk),
    .reset        (reset),
    .write_enable (1'b1),
    .write_data   (hold_next),
    .value        (hold_count),
    .mismatch     (hold_mismatch)
  );

  tmr_reg #(.WIDTH(1)) hold_flag (
    .clk          (clk),
    .reset        (reset),
    .write_enable (1'b1),
    .write_data   (hold_next != 3'd0),
    .value        (hold_active),
    .mismatch     (hold_flag_mismatch)
  );

  assign datapath_reset       = reset | {3{hold_active}};
  assign datapath_reset_voted = (datapath_reset[0] & datapath_reset[1])
                              | (datapath_reset[0] & datapath_reset[2])
                              | (datapath_reset[1] & datapath_reset[2]);

  // ring reads and frame copy
  logic               copy_valid;
  logic [3:0]         copy_superlayer;
  bus_word_t          copy_word;
  logic [N_LINKS-1:0] copied_mask;
  logic [11:0]        copied_frame;
  logic               copied_valid;
  logic [3:0]         ring_corrected;
  logic               ring_uncorrectable;

  distributor #(.READ_LATENCY(READ_LATENCY)) frame_copy (
    .clk                (clk),
    .reset              (datapath_reset_voted),
    .frame_cycle        (frame_cycle),
    .frame_number       (frame_number),
    .running            (running),
    .link_mask_force    (link_mask_force),
    .read_enable        (read_enable),
    .read_frame         (read_frame),
    .read_pair          (read_pair),
    .read_valid         (read_valid),
    .read_segments      (read_segments),
    .read_slot_good     (read_slot_good),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable),
    .copy_valid         (copy_valid),
    .copy_superlayer    (copy_superlayer),
    .copy_word          (copy_word),
    .copied_mask        (copied_mask),
    .copied_frame       (copied_frame),
    .copied_valid       (copied_valid),
    .corrected_count    (ring_corrected),
    .uncorrectable      (ring_uncorrectable)
  );

  // frame register and buses
  logic       bus_valid;
  logic       bus_first;
  logic       bus_pass;
  bus_word_t  bus_a10;
  bus_word_t  bus_a7;
  segment_t   seed [N_ENGINES];
  logic [3:0] seed_slot [N_ENGINES];
  logic [N_LANES-1:0] lane_bus_valid;
  logic [N_LANES-1:0] lane_bus_first;
  bus_word_t  lane_bus_a10;
  bus_word_t  lane_bus_a7;

  frame_register #(.LANE_BUS_DELAY(LANE_BUS_DELAY)) frames (
    .clk             (clk),
    .reset           (datapath_reset_voted),
    .frame_cycle     (frame_cycle),
    .frame_parity    (frame_parity),
    .running         (running),
    .copy_valid      (copy_valid),
    .copy_superlayer (copy_superlayer),
    .copy_word       (copy_word),
    .bus_valid       (bus_valid),
    .bus_first       (bus_first),
    .bus_pass        (bus_pass),
    .bus_a10         (bus_a10),
    .bus_a7          (bus_a7),
    .seed            (seed),
    .seed_slot       (seed_slot),
    .lane_bus_valid  (lane_bus_valid),
    .lane_bus_first  (lane_bus_first),
    .lane_bus_a10    (lane_bus_a10),
    .lane_bus_a7     (lane_bus_a7)
  );

  // finder engines
  logic  peak_valid [N_ENGINES];
  peak_t peak [N_ENGINES];
  logic [N_ENGINES-1:0][34:0] engine_mismatch;

  for (genvar engine = 0; engine < N_ENGINES; engine++) begin : g_engine
    finder_engine #(.SEED_TYPE(engine < 4 ? 0 : 1)) engine_unit (
      .clk          (clk),
      .reset        (datapath_reset),
      .bus_valid    (bus_valid),
      .bus_first    (bus_first),
      .bus_segments (engine < 4 ? bus_a10 : bus_a7),
      .seed         (seed[engine]),
      .seed_slot    (seed_slot[engine]),
      .peak_valid   (peak_valid[engine]),
      .peak         (peak[engine]),
      .mismatch     (engine_mismatch[engine])
    );
  end

  // lanes
  logic [N_LANES-1:0]   track_valid;
  track_t [N_LANES-1:0] track;
  logic [N_LANES-1:0][6:0] lane_scrub_corrected;
  logic [N_LANES-1:0][6:0] lane_scrub_uncorrectable;
  logic [N_LANES-1:0][6:0] lane_scrub_pass_done;
  logic [N_LANES-1:0]      lane_read_uncorrectable;
  logic [N_LANES-1:0][9:0] lane_mismatch;

  for (genvar lane_index = 0; lane_index < N_LANES; lane_index++) begin : g_lane
    lane #(.TABLE_DIRECTORY(TABLE_DIRECTORY)) lane_unit (
      .clk                 (clk),
      .reset               (datapath_reset),
      .peak_a10_valid      (peak_valid[lane_index]),
      .peak_a10            (peak[lane_index]),
      .peak_a7_valid       (peak_valid[lane_index + 4]),
      .peak_a7             (peak[lane_index + 4]),
      .lane_bus_valid      (lane_bus_valid[lane_index]),
      .lane_bus_first      (lane_bus_first[lane_index]),
      .lane_bus_a10        (lane_bus_a10),
      .lane_bus_a7         (lane_bus_a7),
      .track_valid         (track_valid[lane_index]),
      .track               (track[lane_index]),
      .scrub_step          (scrub_step),
      .scrub_corrected     (lane_scrub_corrected[lane_index]),
      .scrub_uncorrectable (lane_scrub_uncorrectable[lane_index]),
      .scrub_pass_done     (lane_scrub_pass_done[lane_index]),
      .read_uncorrectable  (lane_read_uncorrectable[lane_index]),
      .mismatch            (lane_mismatch[lane_index])
    );
  end

  // The tracks of frame k arrive from DELIVERY_START cycles after its first
  // finder pass, which spans a frame boundary of the proc schedule, so the
  // decision unit runs on a schedule shifted by that much.
  localparam int DELIVERY_FRAMES = DELIVERY_START / PROC_CYCLES_PER_FRAME;
  localparam int DELIVERY_CYCLE  = DELIVERY_START % PROC_CYCLES_PER_FRAME;

  logic [4:0]         delivery_cycle;
  logic [11:0]        delivery_frame;
  logic [N_LINKS-1:0] mask_history [4];
  logic [3:0]         complete_history;
  logic [N_LINKS-1:0] delivery_mask;
  logic               delivery_complete;

  always_ff @(posedge clk) begin
    if (int'(frame_cycle) >= DELIVERY_CYCLE) begin
      delivery_cycle <= 5'(int'(frame_cycle) - DELIVERY_CYCLE);
      delivery_frame <= frame_number - 12'(DELIVERY_FRAMES);
    end else begin
      delivery_cycle <= 5'(int'(frame_cycle) + PROC_CYCLES_PER_FRAME - DELIVERY_CYCLE);
      delivery_frame <= frame_number - 12'(DELIVERY_FRAMES + 1);
    end
  end

  // masks of the last four frames, by frame number, and whether each was
  // copied whole after the last reset
  always_ff @(posedge clk) begin
    if (frame_cycle == 5'd1)
      mask_history[copied_frame[1:0]] <= copied_mask;
  end

  always_ff @(posedge clk or posedge datapath_reset_voted) begin
    if (datapath_reset_voted)
      complete_history <= '0;
    else if (frame_cycle == 5'd1)
      complete_history[copied_frame[1:0]] <= copied_valid;
  end

  assign delivery_mask     = mask_history[delivery_frame[1:0]];
  assign delivery_complete = complete_history[delivery_frame[1:0]];

  logic       decision_scrub_corrected;
  logic       decision_scrub_uncorrectable;
  logic       decision_scrub_pass_done;
  logic       decision_read_uncorrectable;
  logic [2:0] decision_mismatch;

  logic decision_ready;

  // The gate below drops the writes of frames in flight at a reset, so the
  // unit's own settling count is set to its least. Its default of eight
  // closes also drops the first frames that start after a reset ends.
  decision_unit #(.SETTLE_FRAMES(2)) decisions (
    .clk                 (clk),
    .reset               (datapath_reset),
    .frame_cycle         (delivery_cycle),
    .frame_number        (delivery_frame),
    .link_mask           (delivery_mask),
    .track_valid         (track_valid),
    .track               (track),
    .decision_write      (decision_ready),
    .decision_frame      (decision_frame),
    .decision            (decision),
    .scrub_step          (scrub_step),
    .scrub_corrected     (decision_scrub_corrected),
    .scrub_uncorrectable (decision_scrub_uncorrectable),
    .scrub_pass_done     (decision_scrub_pass_done),
    .read_uncorrectable  (decision_read_uncorrectable),
    .mismatch            (decision_mismatch),
    .host_request        (cut_request),
    .host_write          (cut_write),
    .host_address        (cut_address),
    .host_write_data     (cut_write_data),
    .host_done           (cut_done),
    .host_read_data      (cut_read_data),
    .host_uncorrectable  (cut_uncorrectable)
  );

  // one pulse per masked link and frame, for the masked-frame counters
  always_ff @(posedge clk)
    masked_frame <= frame_cycle == 5'd1 && running ? copied_mask : '0;

  // The decision unit writes a byte for every window, so the write of a frame
  // that was not copied whole after the last reset is dropped here. The flag
  // follows the unit's own frame number pipeline: taken in window cycle 0,
  // passed on in cycle 17 and used from the close in cycle 2 of the next one.
  logic complete_held;
  logic complete_late;
  logic complete_write;

  always_ff @(posedge clk or posedge datapath_reset_voted) begin
    if (datapath_reset_voted) begin
      complete_held  <= 1'b0;
      complete_late  <= 1'b0;
      complete_write <= 1'b0;
    end else begin
      if (delivery_cycle == 5'd0)  complete_held  <= delivery_complete;
      if (delivery_cycle == 5'd17) complete_late  <= complete_held;
      if (delivery_cycle == 5'd2)  complete_write <= complete_late;
    end
  end

  assign decision_write = decision_ready && complete_write;

  // latency ring taps
  // The frame copy ends inside the frame it starts in, so the bus frame
  // number plus one names the frame being copied in every copy cycle. It is
  // registered, because the readout unit's tag encoder sits across the device
  // from the sequencer. The frame number changes only at a frame boundary,
  // outside the copy, or when the sequencer reloads it from the tick domain,
  // which mixes two numbers into that frame's entry with or without the
  // register.
  logic [11:0] segment_frame_held;

  always_ff @(posedge clk) segment_frame_held <= frame_number + 12'd1;

  assign segment_valid     = copy_valid;
  assign segment_index     = copy_superlayer;
  assign segment_frame     = segment_frame_held;
  assign segments          = read_segments;
  assign segment_link_good = read_slot_good & ~link_mask_force;

`ifndef SYNTHESIS
  logic [11:0] frame_number_before;

  always @(posedge clk) begin
    if (!datapath_reset_voted && copy_valid && frame_number == frame_number_before)
      assert (segment_frame_held == frame_number + 12'd1)
        else $error("segment frame register lags the frame number in a copy cycle");
    frame_number_before <= frame_number;
  end
`endif
  assign lane_track_valid  = track_valid;
  assign lane_track        = track;
  assign track_frame       = delivery_frame;

  // upset and correction counts
  // The counter's own flag is one of its inputs, so an upset in its copies
  // is counted too.
  localparam int FLAGS = 1 + 8 + 2 + N_ENGINES * 35 + N_LANES * 10 + 3;

  logic upset_seen;

  mismatch_counter #(.FLAGS(FLAGS), .COUNT_WIDTH(32)) upsets (
    .clk      (clk),
    .reset    (reset),
    .clear    (1'b0),
    .flags    ({upset_seen, sequencer_mismatch, hold_mismatch, hold_flag_mismatch, engine_mismatch,
                lane_mismatch, decision_mismatch}),
    .count    (upset_count),
    .mismatch (upset_seen)
  );

  // The correction flags are registered before they are summed, because the
  // cut store's scrub flag arrives late through its host-port arbitration.
  logic [3:0]                    ring_corrected_held;
  logic [N_LANES-1:0][6:0]       lane_corrected_held;
  logic                          decision_corrected_held;
  logic [5:0]                    ram_corrected;

  always_ff @(posedge clk) begin
    ring_corrected_held     <= ring_corrected;
    lane_corrected_held     <= lane_scrub_corrected;
    decision_corrected_held <= decision_scrub_corrected;
    ram_corrected <= 6'(ring_corrected_held)
                   + 6'($countones(lane_corrected_held))
                   + 6'(decision_corrected_held);
    if (reset_voted) begin
      ram_corrected_count     <= '0;
      ram_uncorrectable_count <= '0;
    end else begin
      ram_corrected_count <= ram_corrected_count + 16'(ram_corrected);
      if (ring_uncorrectable || |lane_scrub_uncorrectable || |lane_read_uncorrectable
          || decision_scrub_uncorrectable || decision_read_uncorrectable)
        ram_uncorrectable_count <= ram_uncorrectable_count + 16'd1;
    end
  end

  // one pulse each time every table has finished a scrub pass
  // The pass flags are registered first. In the whole design the cut
  // store's agent logic and the 29-input AND in front of pass_seen were the
  // slowest proc path, and a pass report a cycle later changes nothing.
  localparam int TABLES = N_LANES * 7 + 1;
  logic [TABLES-1:0] pass_seen;
  logic [TABLES-1:0] pass_now;

  always_ff @(posedge clk)
    pass_now <= reset_voted ? '0 : {lane_scrub_pass_done, decision_scrub_pass_done};

  always_ff @(posedge clk) begin
    if (reset_voted) begin
      pass_seen       <= '0;
      scrub_pass_done <= 1'b0;
    end else if (&(pass_seen | pass_now)) begin
      pass_seen       <= '0;
      scrub_pass_done <= 1'b1;
    end else begin
      pass_seen       <= pass_seen | pass_now;
      scrub_pass_done <= 1'b0;
    end
  end

endmodule
