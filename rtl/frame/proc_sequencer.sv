// Proc frame schedule.
//
// An 18-cycle frame counter and the number of the frame on the finder buses,
// both triplicated. The tick domain toggles frame_toggle at every frame
// boundary and holds the new frame number for the whole frame. We align the
// counter to the synchronized toggle and count on by ourselves in between.
// Proc and tick come from one PLL with coinciding edges, so the toggle is seen
// on one of two neighbouring cycles, and either is on time. A boundary that
// lands further away realigns the schedule and is reported.
module proc_sequencer
  import trigger_pkg::*;
#(
  // frame_cycle value in the cycle after an aligning boundary is seen
  parameter int SYNC_CYCLE = 12,
  // bus frame number = tick frame number at the boundary - FRAME_LAG
  parameter int FRAME_LAG = 3
) (
  input  logic        clk,
  input  logic [2:0]  reset,

  input  logic        frame_toggle,
  input  logic [11:0] tick_frame_number,

  output logic [4:0]  frame_cycle,
  output logic        frame_parity,
  output logic [11:0] frame_number,
  output logic        aligned,
  output logic        running,
  output logic        realign,
  output logic [7:0]  mismatch
);

  logic toggle_sync;
  logic toggle_seen;
  logic boundary;

  tmr_sync #(.STAGES(2)) toggle_synchronizer (
    .clk      (clk),
    .data_in  (frame_toggle),
    .data_out (toggle_sync)
  );

  // Every register from here on is triplicated, because an upset in the
  // edge detector or the reload pipeline would move the schedule.
  logic [1:0] boundary_pipe;
  logic [2:0] pipe_mismatch;

  // The edge detector keeps following the toggle through a reset. Cleared
  // instead, it would see a boundary that is not there when the toggle is high
  // at the release, or miss one in the first cycle after the release.
  tmr_reg #(.WIDTH(1), .RESETTABLE(1'b0)) toggle_register (
    .clk          (clk),
    .reset        (reset),
    .write_enable (1'b1),
    .write_data   (toggle_sync),
    .value        (toggle_seen),
    .mismatch     (pipe_mismatch[0])
  );

  assign boundary = toggle_sync != toggle_seen;

  tmr_reg #(.WIDTH(2)) boundary_register (
    .clk          (clk),
    .reset        (reset),
    .write_enable (1'b1),
    .write_data   ({boundary_pipe[0], boundary}),
    .value        (boundary_pipe[1:0]),
    .mismatch     (pipe_mismatch[1])
  );

  // The tick frame number changed at the boundary and holds for 18 proc
  // cycles, so sampling it two cycles after the synchronized toggle is safe.
  logic [11:0] tick_number_sample;

  tmr_reg #(.WIDTH(12)) sample_register (
    .clk          (clk),
    .reset        (reset),
    .write_enable (boundary_pipe[0]),
    .write_data   (tick_frame_number),
    .value        (tick_number_sample),
    .mismatch     (pipe_mismatch[2])
  );

  // counters
  logic [4:0]  cycle_next;
  logic [11:0] number_next;
  logic        aligned_next;
  logic        on_time;

  // A realignment to the other cycle of the pair would cut a frame to 17 or
  // stretch it to 19 cycles under the frames in flight.
  assign on_time = frame_cycle >= 5'(SYNC_CYCLE - 2) && frame_cycle <= 5'(SYNC_CYCLE);

  always_comb begin
    cycle_next   = frame_cycle == 5'(PROC_CYCLES_PER_FRAME - 1) ? 5'd0 : frame_cycle + 5'd1;
    number_next  = frame_cycle == 5'(PROC_CYCLES_PER_FRAME - 1) ? frame_number + 12'd1 : frame_number;
    aligned_next = aligned;
    if (boundary && !(aligned && on_time)) begin
      cycle_next   = 5'(SYNC_CYCLE);
      aligned_next = 1'b1;
    end
  end

  // The frame number is reloaded from the tick domain two cycles after every
  // boundary, which also carries a resync through. No wrap falls in between.
  logic load_number_d;
  assign load_number_d = boundary_pipe[1];

  tmr_reg #(.WIDTH(5)) cycle_register (
    .clk          (clk),
    .reset        (reset),
    .write_enable (1'b1),
    .write_data   (cycle_next),
    .value        (frame_cycle),
    .mismatch     (mismatch[0])
  );

  tmr_reg #(.WIDTH(12)) number_register (
    .clk          (clk),
    .reset        (reset),
    .write_enable (1'b1),
    .write_data   (load_number_d ? tick_number_sample - 12'(FRAME_LAG) : number_next),
    .value        (frame_number),
    .mismatch     (mismatch[1])
  );

  tmr_reg #(.WIDTH(1)) aligned_register (
    .clk          (clk),
    .reset        (reset),
    .write_enable (1'b1),
    .write_data   (aligned_next),
    .value        (aligned),
    .mismatch     (mismatch[2])
  );

  assign frame_parity = frame_number[0];

  // The datapath starts at the first frame after alignment, once the frame
  // number has been loaded.
  tmr_reg #(.WIDTH(1)) running_register (
    .clk          (clk),
    .reset        (reset),
    .write_enable (aligned && frame_cycle == 5'(PROC_CYCLES_PER_FRAME - 1)),
    .write_data   (1'b1),
    .value        (running),
    .mismatch     (mismatch[4])
  );

  initial begin
    assert (SYNC_CYCLE + 3 < PROC_CYCLES_PER_FRAME && SYNC_CYCLE >= 2)
      else $fatal(1, "the frame number reload must not straddle a wrap");
  end

  logic realign_mismatch;

  tmr_reg #(.WIDTH(1)) realign_register (
    .clk          (clk),
    .reset        (reset),
    .write_enable (1'b1),
    .write_data   (boundary && aligned && !on_time),
    .value        (realign),
    .mismatch     (realign_mismatch)
  );

  // one flag per register, so two upsets in one cycle count as two
  assign mismatch[3]   = realign_mismatch;
  assign mismatch[7:5] = pipe_mismatch;

endmodule
