// Decision unit.
//
// Every track is checked against the eight cut sets as it arrives, and the
// pass bits are ORed into the decision byte of the frame whose delivery window
// is running. Lanes 0 and 2 are checked in the cycle after delivery and lanes
// 1 and 3 a cycle later on the same comparators, so one comparator group
// serves two lanes. The byte and its frame number leave for the decision
// buffer at a fixed cycle of the next window. The first SETTLE_FRAMES
// closes after a reset write nothing, because those frames were partly
// processed before the reset ended.
module decision_unit
  import trigger_pkg::*;
  import trigger_constants_pkg::*;
#(
  parameter int SETTLE_FRAMES = 8
) (
  input  logic                   clk,
  input  logic [2:0]             reset,

  input  logic [4:0]             frame_cycle,
  input  logic [11:0]            frame_number,
  input  logic [N_LINKS-1:0]     link_mask,

  input  logic [N_LANES-1:0]     track_valid,
  input  track_t [N_LANES-1:0]   track,

  output logic                   decision_write,
  output logic [11:0]            decision_frame,
  output logic [7:0]             decision,

  input  logic                   host_request = 1'b0,
  input  logic                   host_write = 1'b0,
  input  logic [3:0]             host_address = '0,
  input  logic [31:0]            host_write_data = '0,
  output logic                   host_done,
  output logic [31:0]            host_read_data,
  output logic                   host_uncorrectable,

  input  logic                   scrub_step,
  output logic                   scrub_corrected,
  output logic                   scrub_uncorrectable,
  output logic                   scrub_pass_done,
  output logic                   read_uncorrectable,
  output logic [2:0]             mismatch
);

  localparam int GROUPS = N_LANES / 2;
  localparam int CUTS = 8;

  logic reset_vote;

  assign reset_vote = (reset[0] & reset[1]) | (reset[0] & reset[2]) | (reset[1] & reset[2]);

  // links whose sector meets the finder span of each seed slot
  localparam int LINK_BASE [N_LINKS] = '{4096, 6144, 8192, 10240, 0, 12288};
  localparam int LINK_SIZE [N_LINKS] = '{2048, 2048, 2048, 2048, 4096, 4096};

  typedef logic [N_SEEDS-1:0][N_LINKS-1:0] reach_t;

  function automatic reach_t seed_reach();
    reach_t reach = '0;
    for (int slot = 0; slot < N_SEEDS; slot++) begin
      int engine     = slot / 2;
      bit seed_type  = engine >= 4;
      int low        = LINK_BASE[engine % 4] + SEED_WINDOW_MIN[seed_type];
      int high       = LINK_BASE[engine % 4] + LINK_SIZE[engine % 4] - 1 + SEED_WINDOW_MAX[seed_type];
      for (int link = 0; link < N_LINKS; link++)
        reach[slot][link] = LINK_BASE[link] <= high && LINK_BASE[link] + LINK_SIZE[link] - 1 >= low;
    end
    return reach;
  endfunction

  localparam reach_t SEED_REACH = seed_reach();

  // track fields the cuts look at
  typedef struct packed {
    logic [3:0]  missing;
    logic [11:0] curvature;
    logic [11:0] tan_dip;
    logic [11:0] z0;
    logic [1:0]  z0_error;
  } fields_t;

  function automatic logic [11:0] magnitude(logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  function automatic fields_t magnitudes(fields_t raw);
    return '{missing: raw.missing, curvature: magnitude(raw.curvature), tan_dip: magnitude(raw.tan_dip),
             z0: magnitude(raw.z0), z0_error: raw.z0_error};
  endfunction

  // Written as a subtraction, a 12-bit compare maps onto one carry chain
  // with no LUTs around it.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic at_most(logic [11:0] value, logic [11:0] limit);
    logic [12:0] difference;
    difference = {1'b0, limit} - {1'b0, value};
    return !difference[12];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic passes(fields_t t, cut_set_t c);
    return c.enable && t.missing <= c.miss_max
        && at_most(c.kappa_min, t.curvature) && at_most(t.curvature, c.kappa_max)
        && at_most(t.tan_dip, c.tan_max) && at_most(t.z0, c.z0_max) && t.z0_error <= c.zerr_max;
  endfunction

  // frame mask and number, taken in window cycle 0
  logic [N_LINKS-1:0] frame_mask;
  logic [11:0]        frame_held;
  logic [11:0]        frame_late;

  always_ff @(posedge clk) begin
    if (frame_cycle == 5'd0) begin
      frame_mask <= link_mask;
      frame_held <= frame_number;
    end
    if (frame_cycle == 5'd17)
      frame_late <= frame_held;
  end

  // arrival, with the vote of the seed slot
  logic [N_LINKS-1:0]    current_mask;
  logic [N_LANES-1:0]    eligible;
  fields_t [N_LANES-1:0] arrive_fields;

  assign current_mask = frame_cycle == 5'd0 ? link_mask : frame_mask;

  always_ff @(posedge clk or posedge reset_vote)
    if (reset_vote) eligible <= '0;
    else
      for (int lane = 0; lane < N_LANES; lane++)
        eligible[lane] <= track_valid[lane] && track[lane].valid
                       && (SEED_REACH[track[lane].seed_slot] & current_mask) == '0;

  always_ff @(posedge clk)
    for (int lane = 0; lane < N_LANES; lane++)
      arrive_fields[lane] <= '{missing: track[lane].missing, curvature: track[lane].curvature,
                               tan_dip: track[lane].tan_dip, z0: track[lane].z0,
                               z0_error: track[lane].z0_error};

  // the odd lane of each group waits one cycle
  logic [GROUPS-1:0]    late_valid;
  fields_t [GROUPS-1:0] late_fields;

  always_ff @(posedge clk or posedge reset_vote)
    if (reset_vote) late_valid <= '0;
    else
      for (int g = 0; g < GROUPS; g++)
        late_valid[g] <= eligible[2*g+1];

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      late_fields[g] <= arrive_fields[2*g+1];

  // magnitudes
  logic [GROUPS-1:0]    check_valid;
  fields_t [GROUPS-1:0] check_fields;

  always_ff @(posedge clk or posedge reset_vote)
    if (reset_vote) check_valid <= '0;
    else
      for (int g = 0; g < GROUPS; g++)
        check_valid[g] <= eligible[2*g] || late_valid[g];

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      check_fields[g] <= magnitudes(eligible[2*g] ? arrive_fields[2*g] : late_fields[g]);

  // cut sets
  cut_set_t [CUTS-1:0] cuts;

  decision_cuts cut_store (
    .clk,
    .reset,
    .reset_vote,
    .frame_cycle,
    .cuts,
    .host_request,
    .host_write,
    .host_address,
    .host_write_data,
    .host_done,
    .host_read_data,
    .host_uncorrectable,
    .scrub_step,
    .scrub_corrected,
    .scrub_uncorrectable,
    .scrub_pass_done,
    .read_uncorrectable,
    .mismatch   (mismatch[1:0])
  );

  // comparison
  logic [GROUPS-1:0][CUTS-1:0] pass;

  always_ff @(posedge clk or posedge reset_vote)
    if (reset_vote) pass <= '0;
    else
      for (int g = 0; g < GROUPS; g++)
        for (int n = 0; n < CUTS; n++)
          pass[g][n] <= check_valid[g] && passes(check_fields[g], cuts[n]);

  // OR over the frame, closed in window cycle 2 of the next window
  logic [CUTS-1:0] collected;
  logic [CUTS-1:0] pass_any;
  logic            close;

  always_comb begin
    pass_any = '0;
    for (int g = 0; g < GROUPS; g++) pass_any |= pass[g];
  end

  assign close = frame_cycle == 5'd2;

  always_ff @(posedge clk or posedge reset_vote)
    if (reset_vote) collected <= '0;
    else            collected <= close ? '0 : collected | pass_any;

  // closes skipped after a reset
  logic [3:0] settle;

  tmr_reg #(.WIDTH(4), .INIT(4'(SETTLE_FRAMES)), .RESETTABLE(1'b1)) settle_count (
    .clk,
    .reset,
    .write_enable(close && settle != '0),
    .write_data  (settle - 4'd1),
    .value       (settle),
    .mismatch    (mismatch[2])
  );

  // buffer write, in window cycle 3
  always_ff @(posedge clk or posedge reset_vote)
    if (reset_vote) decision_write <= 1'b0;
    else            decision_write <= close && settle == '0;

  always_ff @(posedge clk)
    if (close) begin
      decision       <= collected | pass_any;
      decision_frame <= frame_late;
    end

`ifndef SYNTHESIS
  // Schedule rules, checked once the window has run a full frame without a
  // jump: no track in window cycle 17, and the odd lane of a group never
  // delivers in the cycle before its even partner.
  logic [N_LANES-1:0] track_valid_seen;
  logic [4:0]         cycle_seen;
  logic               continuous;
  int                 steady;

  initial steady = 0;

  assign continuous = frame_cycle == (cycle_seen == 5'd17 ? 5'd0 : cycle_seen + 5'd1);

  always_ff @(posedge clk) begin
    track_valid_seen <= track_valid;
    cycle_seen       <= frame_cycle;
    steady           <= continuous ? steady + 1 : 0;
    if (reset == 3'b000) begin
      assert (frame_cycle < 5'(PROC_CYCLES_PER_FRAME))
        else $error("decision_unit: frame_cycle %0d out of range", frame_cycle);
      if (continuous && steady > PROC_CYCLES_PER_FRAME) begin
        assert (!(frame_cycle == 5'd17 && track_valid != '0))
          else $error("decision_unit: track delivered in window cycle 17");
        for (int g = 0; g < GROUPS; g++)
          assert (!(track_valid_seen[2*g+1] && track_valid[2*g]))
            else $error("decision_unit: lane %0d delivered right after lane %0d", 2*g, 2*g+1);
      end
    end
  end

  initial begin
    assert (SETTLE_FRAMES >= 2 && SETTLE_FRAMES <= 15)
      else $fatal(1, "decision_unit: SETTLE_FRAMES must be 2 to 15");
    assert ($bits(cut_set_t) > 32 && $bits(cut_set_t) <= 64)
      else $fatal(1, "decision_unit: a cut set must fit two RAM words");
  end
`endif

endmodule
