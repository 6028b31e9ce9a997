// Frame register, finder buses and lane buses.
//
// Each bus reads the end of a short shift ring, not a multiplexer over stored
// frames. Superlayers 0 to 5, which both buses show together, go round a
// six-word ring and superlayers 6 to 9 round a four-word ring, so a pass
// leaves every ring as it found it. In the second pass each word leaves its
// ring after its last read, and the same superlayer of the next frame takes
// its place. The leaving words wait a frame in a chain and a few cycles in a
// delay line, then fill the lane rings the same way, so the lane buses repeat
// the finder buses LANE_BUS_DELAY cycles later.
module frame_register
  import trigger_pkg::*;
#(
  parameter int LANE_BUS_DELAY = 39
) (
  input  logic clk,
  input  logic reset,

  // frame schedule from the proc sequencer
  input  logic [4:0]  frame_cycle,
  // The rings need no buffer parity. The port stays for the proc core.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        frame_parity,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        running,

  // copy port, superlayer copy_superlayer of the frame that starts next
  input  logic        copy_valid,
  input  logic [3:0]  copy_superlayer,
  input  bus_word_t   copy_word,

  // finder buses
  output logic        bus_valid,
  output logic        bus_first,
  output logic        bus_pass,
  output bus_word_t   bus_a10,
  output bus_word_t   bus_a7,
  output segment_t    seed [N_ENGINES],
  output logic [3:0]  seed_slot [N_ENGINES],

  // lane buses
  output logic [N_LANES-1:0] lane_bus_valid,
  output logic [N_LANES-1:0] lane_bus_first,
  output bus_word_t   lane_bus_a10,
  output bus_word_t   lane_bus_a7
);

  localparam int COMMON = 6;
  localparam int TAIL   = 4;
  localparam int FRAME_WORDS = COMMON + TAIL;
  localparam int PASS_CYCLES = 9;
  localparam int FRAME = PROC_CYCLES_PER_FRAME;

  // A word leaves the finder rings in its last finder read and must enter the
  // lane rings in its last lane read of the frame before, LANE_BUS_DELAY - 18
  // cycles later. The wait chain gives 18 of them.
  localparam int HOLD = LANE_BUS_DELAY - 2 * FRAME;

  // schedule
  // Every control is a fixed function of the frame cycle, kept in a table so
  // that it costs at most two LUT levels from the sequencer's vote. The ring
  // steps come straight from it, so no single upset can move a ring.
  typedef struct packed {
    logic       pass;              // finder pass 1
    logic       first;             // first cycle of a finder pass
    logic       common_step;       // common rings step, buses show their word
    logic       tail_step;
    logic       common_load;       // the step replaces the word that leaves
    logic       wait_step;
    logic       lane_first;
    logic       lane_common_step;
    logic       lane_tail_step;
    logic       lane_common_load;
    logic       lane_tail_load;
    logic       take_common;       // a copy now is due in the next common load
    logic       take_tail;
    logic [3:0] take_superlayer;   // superlayer due then
  } control_t;

  localparam int CONTROL_BITS = $bits(control_t);

  // The common ring steps in pass cycles 0 to 5. The tail ring steps in pass
  // cycles 6 to 8 and once more in pass cycle 0, which brings it round in
  // four steps and lets superlayer 9 enter a cycle after the frame boundary.
  function automatic control_t control_at(int cycle);
    int pass_cycle = cycle % PASS_CYCLES;
    int pass       = cycle / PASS_CYCLES;
    int lane       = (cycle - LANE_BUS_DELAY % FRAME + FRAME) % FRAME;
    int lane_pass_cycle = lane % PASS_CYCLES;
    int lane_pass       = lane / PASS_CYCLES;
    int next       = (cycle + 1) % FRAME;
    int next_pass_cycle = next % PASS_CYCLES;
    int next_pass       = next / PASS_CYCLES;
    control_t c;
    c.pass             = pass == 1;
    c.first            = pass_cycle == 0;
    c.common_step      = pass_cycle < COMMON;
    c.tail_step        = pass_cycle == 0 || pass_cycle >= COMMON;
    c.common_load      = pass == 1 && pass_cycle < COMMON;
    c.wait_step        = pass == 1 || cycle == 0;
    c.lane_first       = lane_pass_cycle == 0;
    c.lane_common_step = lane_pass_cycle < COMMON;
    c.lane_tail_step   = lane_pass_cycle == 0 || lane_pass_cycle >= COMMON;
    c.lane_common_load = lane_pass == 1 && lane_pass_cycle < COMMON;
    c.lane_tail_load   = lane_pass == 1 ? lane_pass_cycle >= COMMON : lane_pass_cycle == 0;
    c.take_common      = next_pass == 1 && next_pass_cycle < COMMON;
    c.take_tail        = next_pass == 1 ? next_pass_cycle >= COMMON : next_pass_cycle == 0;
    c.take_superlayer  = next_pass == 1 ? 4'(next_pass_cycle) : 4'(FRAME_WORDS - 1);
    return c;
  endfunction

  function automatic logic [31:0][CONTROL_BITS-1:0] control_table();
    logic [31:0][CONTROL_BITS-1:0] table_bits = '0;
    for (int cycle = 0; cycle < FRAME; cycle++)
      table_bits[cycle] = control_at(cycle);
    return table_bits;
  endfunction

  localparam logic [31:0][CONTROL_BITS-1:0] CONTROL = control_table();

  control_t now;
  assign now = CONTROL[frame_cycle];

  // The distributor delivers superlayer s in frame cycle 8 + s, one cycle
  // before the word it replaces is read for the last time, so it waits one
  // cycle here. It is taken only in the load step of its own superlayer.
  bus_word_t copy_held;
  logic      common_take;
  logic      tail_take;
  logic      copy_due;

  assign copy_due = copy_valid && copy_superlayer == now.take_superlayer;

  always_ff @(posedge clk) begin
    copy_held   <= copy_word;
    common_take <= copy_due && now.take_common;
    tail_take   <= copy_due && now.take_tail;
  end

  // finder rings, tail at index 0
  bus_word_t common_ring [COMMON];
  bus_word_t tail_ring [TAIL];

  always_ff @(posedge clk) begin
    if (now.common_step) begin
      for (int i = 0; i < COMMON - 1; i++)
        common_ring[i] <= common_ring[i + 1];
      common_ring[COMMON-1] <= common_take ? copy_held : common_ring[0];
    end
    if (now.tail_step) begin
      for (int i = 0; i < TAIL - 1; i++)
        tail_ring[i] <= tail_ring[i + 1];
      tail_ring[TAIL-1] <= tail_take ? copy_held : tail_ring[0];
    end
  end

  // finder buses
  always_ff @(posedge clk) begin
    bus_a10  <= now.common_step ? common_ring[0] : tail_ring[0];
    bus_a7   <= now.common_step ? common_ring[0] : tail_ring[1];
    bus_pass <= now.pass;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= 1'b0;
      bus_first <= 1'b0;
    end else begin
      bus_valid <= running && frame_cycle < 5'(FRAME);
      bus_first <= running && now.first;
    end
  end

  // Seeds, slot = pass. In the first cycle of pass 0 the A10 seed word is
  // still in copy_held and the A7 seed word is next to the tail ring's end.
  // In the first cycle of pass 1 they are at the end and next to it.
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      if (now.first) begin
        if (engine < 4)
          seed[engine] <= now.pass ? tail_ring[0][2 * engine + 1] : copy_held[2 * engine];
        else
          seed[engine] <= tail_ring[1][2 * (engine % 4) + int'(now.pass)];
      end
      seed_slot[engine] <= 4'(2 * engine) + {3'b000, now.pass};
    end
  end

  // Words leaving the finder rings, one per cycle from pass 1 cycle 0 to the
  // next frame's cycle 0, wait one frame in this chain.
  bus_word_t wait_chain [FRAME_WORDS];

  always_ff @(posedge clk) begin
    if (now.wait_step) begin
      for (int i = 0; i < FRAME_WORDS - 1; i++)
        wait_chain[i] <= wait_chain[i + 1];
      wait_chain[FRAME_WORDS-1] <= now.common_load ? common_ring[0] : tail_ring[0];
    end
  end

  // delay line to the lane rings
  bus_word_t lane_word;

  if (HOLD > 0) begin : g_hold
    bus_word_t hold_line [HOLD];

    always_ff @(posedge clk) begin
      hold_line[HOLD-1] <= wait_chain[0];
      for (int i = 0; i < HOLD - 1; i++)
        hold_line[i] <= hold_line[i + 1];
    end

    assign lane_word = hold_line[0];
  end else begin : g_no_hold
    assign lane_word = wait_chain[0];
  end

  // lane rings
  bus_word_t lane_common_ring [COMMON];
  bus_word_t lane_tail_ring [TAIL];

  always_ff @(posedge clk) begin
    if (now.lane_common_step) begin
      for (int i = 0; i < COMMON - 1; i++)
        lane_common_ring[i] <= lane_common_ring[i + 1];
      lane_common_ring[COMMON-1] <= now.lane_common_load ? lane_word : lane_common_ring[0];
    end
    if (now.lane_tail_step) begin
      for (int i = 0; i < TAIL - 1; i++)
        lane_tail_ring[i] <= lane_tail_ring[i + 1];
      lane_tail_ring[TAIL-1] <= now.lane_tail_load ? lane_word : lane_tail_ring[0];
    end
  end

  always_ff @(posedge clk) begin
    lane_bus_a10 <= now.lane_common_step ? lane_common_ring[0] : lane_tail_ring[0];
    lane_bus_a7  <= now.lane_common_step ? lane_common_ring[0] : lane_tail_ring[1];
  end

  // The lane bus is valid only for frames that were on the finder bus after
  // the last reset, so every lane pass has its peaks.
  logic [LANE_BUS_DELAY-1:0] lane_valid_pipe;

  always_ff @(posedge clk) begin
    if (reset) lane_valid_pipe <= '0;
    else       lane_valid_pipe <= {lane_valid_pipe[LANE_BUS_DELAY-2:0], running};
  end

  // Every lane gets its own valid and first flags. A shared pair fanned out
  // across the device to all four lanes' bus logic and was the worst proc path
  // of one seed. flow/synth.sh keeps the fanout_copy flip-flops apart.
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_flags
    logic fanout_copy_valid;
    logic fanout_copy_first;

    always_ff @(posedge clk) begin
      if (reset) begin
        fanout_copy_valid <= 1'b0;
        fanout_copy_first <= 1'b0;
      end else begin
        fanout_copy_valid <= lane_valid_pipe[LANE_BUS_DELAY-1];
        fanout_copy_first <= lane_valid_pipe[LANE_BUS_DELAY-1] && now.lane_first;
      end
    end

    assign lane_bus_valid[lane] = fanout_copy_valid;
    assign lane_bus_first[lane] = fanout_copy_first;
  end

  if (HOLD < 0 || HOLD > 9) begin : delay_check
    $fatal(1, "LANE_BUS_DELAY must lie between 36 and 45 cycles");
  end

  // The seed taps above rely on this layout.
  if (SEED_SL_A10 != FRAME_WORDS - 1 || SEED_SL_A7 != COMMON) begin : seed_check
    $fatal(1, "seed superlayers must be the last one and the first of the tail ring");
  end

endmodule
