// Event FIFO read side.
//
// The builder publishes whole events as a Gray count of filled slots. We read
// the header of the next slot first, take the event's length from its empty
// bit, and then stream the remaining words through two correction stages into
// a two-word output buffer. Corrections, uncorrectable words and our own
// register upsets are counted in Gray counters that the proc side drains.
module readout_sender #(
  parameter int  SLOT_BITS = 5,
  parameter int  WORD_BITS = 6,
  localparam int COUNT_BITS = SLOT_BITS + 1
) (
  input  logic                           clk,
  input  logic [2:0]                     reset,

  input  logic [COUNT_BITS-1:0]          write_count,
  output logic [COUNT_BITS-1:0]          read_count,
  input  logic                           discard,

  output logic                           ram_enable,
  output logic [SLOT_BITS+WORD_BITS-1:0] ram_address,
  input  logic [71:0]                    ram_data,

  output logic                           event_valid,
  output logic [63:0]                    event_data,
  output logic                           event_last,
  input  logic                           event_ready,

  output logic [4:0]                     corrected_count,
  output logic [4:0]                     uncorrectable_count,
  output logic [4:0]                     mismatch_count
);

  localparam logic [WORD_BITS-1:0] FULL_WORDS  = WORD_BITS'(48);
  localparam int                   EMPTY_BIT   = 29;

  function automatic logic [COUNT_BITS-1:0] to_gray(logic [COUNT_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic reset_voted;

  assign reset_voted = (reset[0] & reset[1]) | (reset[0] & reset[2]) | (reset[1] & reset[2]);

  // published slots and the discard request of a reset command
  logic [COUNT_BITS-1:0] write_sync;
  logic                  discard_sync;

  tmr_sync #(.STAGES(2), .WIDTH(COUNT_BITS)) write_crossing (
    .clk(clk), .data_in(write_count), .data_out(write_sync)
  );

  tmr_sync #(.STAGES(2)) discard_crossing (
    .clk(clk), .data_in(discard), .data_out(discard_sync)
  );

  // read state
  // The slot count is never reset, like the builder's, so a reset only sends
  // us back to the header of the event we were reading. Whether a slot waits
  // is registered for timing, so SETTLE follows every slot advance to let it
  // see the new count before the next header read.
  typedef enum logic [2:0] {SETTLE, HEADER, LENGTH, BODY, ADVANCE} phase_t;

  typedef struct packed {
    phase_t                phase;
    logic                  in_header;
    logic                  in_body;
    logic [WORD_BITS-1:0]  word;
    logic                  at_last;
    logic [2:0]            header_wait;
  } sender_t;

  typedef struct packed {
    logic [COUNT_BITS-1:0] read_count;
    logic [COUNT_BITS-1:0] read_slot;
  } slot_t;

  sender_t state;
  sender_t state_next;
  slot_t   slot;
  slot_t   slot_next;
  logic    state_mismatch;
  logic    slot_mismatch;

  tmr_reg #(.WIDTH($bits(sender_t))) state_register (
    .clk, .reset, .write_enable(1'b1), .write_data(state_next),
    .value(state), .mismatch(state_mismatch)
  );

  tmr_reg #(.WIDTH($bits(slot_t)), .RESETTABLE(1'b0)) slot_register (
    .clk, .reset, .write_enable(state.phase == ADVANCE), .write_data(slot_next),
    .value(slot), .mismatch(slot_mismatch)
  );

  assign slot_next = '{read_count: to_gray(slot.read_slot + 1'b1), read_slot: slot.read_slot + 1'b1};

  // whether a published slot waits, and whether it may be read
  typedef struct packed {
    logic waiting;
    logic ready;
  } pending_t;

  pending_t pending;
  logic     pending_mismatch;

  tmr_reg #(.WIDTH($bits(pending_t))) pending_register (
    .clk, .reset, .write_enable(1'b1),
    .write_data(pending_t'{waiting: slot.read_count != write_sync,
                           ready:   slot.read_count != write_sync && !discard_sync}),
    .value(pending), .mismatch(pending_mismatch)
  );

  assign read_count = slot.read_count;

  // read pipeline
  logic        ram_valid;
  logic        ram_last;
  logic        capture_valid;
  logic        capture_last;
  logic [71:0] capture_word;
  logic        stage_valid;
  logic        stage_last;
  logic [71:0] stage_word;
  logic        decode_valid;
  logic [1:0]  decode_last;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_corrected;
  logic        word_uncorrectable;

  logic [1:0]       buffer_valid;
  logic [1:0][63:0] buffer_data;
  logic [1:0]       buffer_last;

  logic room;
  logic issue;
  logic next_is_last;

  assign issue        = room && (state.in_body || (state.in_header && pending.ready));
  assign next_is_last = state.word == FULL_WORDS - WORD_BITS'(2);

  assign ram_enable  = issue;
  assign ram_address = {slot.read_slot[SLOT_BITS-1:0], state.word};

  initial begin
    ram_valid     = 1'b0;
    capture_valid = 1'b0;
    stage_valid   = 1'b0;
    decode_valid  = 1'b0;
    ram_last      = 1'b0;
    capture_last  = 1'b0;
    capture_word  = '0;
    stage_last    = 1'b0;
    stage_word    = '0;
    decode_last   = '0;
  end

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) begin
      ram_valid     <= 1'b0;
      capture_valid <= 1'b0;
      stage_valid   <= 1'b0;
      decode_valid  <= 1'b0;
    end else begin
      ram_valid     <= issue;
      capture_valid <= ram_valid;
      stage_valid   <= capture_valid;
      decode_valid  <= stage_valid;
    end

  // The RAM's clock-to-out takes most of an eth_tx cycle, so the first
  // register feeds nothing but the second and can sit beside the RAM.
  always_ff @(posedge clk) begin
    ram_last     <= state.phase == BODY && state.at_last;
    capture_last <= ram_last;
    capture_word <= ram_data;
    stage_last   <= capture_last;
    stage_word   <= capture_word;
    decode_last  <= {decode_last[0], stage_last};
  end

  readout_decode fifo_decode (
    .clk, .reset(reset_voted), .valid_in(stage_valid), .codeword(stage_word),
    .valid_out(word_valid), .data(word_data), .corrected(word_corrected),
    .uncorrectable(word_uncorrectable)
  );

  // The header's length is taken on a fixed count after its read, never from
  // a flag in the pipeline, so an upset there cannot stall the sender.
  always_comb begin
    state_next = state;
    case (state.phase)
      ADVANCE:
        state_next.phase = SETTLE;
      SETTLE: begin
        state_next.phase     = HEADER;
        state_next.in_header = 1'b1;
      end
      HEADER:
        if (discard_sync && pending.waiting) begin
          state_next.phase     = ADVANCE;
          state_next.in_header = 1'b0;
        end else if (issue) begin
          state_next.phase       = LENGTH;
          state_next.in_header   = 1'b0;
          state_next.word        = WORD_BITS'(1);
          state_next.header_wait = 3'd5;
        end
      LENGTH: begin
        state_next.header_wait = state.header_wait - 3'd1;
        if (state.header_wait == 3'd1) begin
          state_next.phase   = BODY;
          state_next.in_body = 1'b1;
          state_next.at_last = word_data[EMPTY_BIT];
        end
      end
      default:
        if (issue) begin
          state_next.word    = state.word + 1'b1;
          state_next.at_last = next_is_last;
          if (state.at_last) begin
            state_next.phase   = ADVANCE;
            state_next.in_body = 1'b0;
            state_next.word    = '0;
            state_next.at_last = 1'b0;
          end
        end
    endcase
  end

  // output buffer
  logic [1:0]       buffer_valid_next;
  logic [1:0][63:0] buffer_data_next;
  logic [1:0]       buffer_last_next;

  always_comb begin
    buffer_valid_next = buffer_valid;
    buffer_data_next  = buffer_data;
    buffer_last_next  = buffer_last;

    if (event_ready && buffer_valid[0]) begin
      buffer_valid_next = {1'b0, buffer_valid[1]};
      buffer_data_next[0] = buffer_data[1];
      buffer_last_next[0] = buffer_last[1];
    end

    if (word_valid) begin
      if (!buffer_valid_next[0]) begin
        buffer_valid_next[0] = 1'b1;
        buffer_data_next[0]  = word_data;
        buffer_last_next[0]  = decode_last[1];
      end else begin
        buffer_valid_next[1] = 1'b1;
        buffer_data_next[1]  = word_data;
        buffer_last_next[1]  = decode_last[1];
      end
    end
  end

  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) buffer_valid <= '0;
    else             buffer_valid <= buffer_valid_next;

  // at most two words in the pipeline and the buffer
  always_ff @(posedge clk or posedge reset_voted)
    if (reset_voted) room <= 1'b1;
    else             room <= 3'(issue) + 3'(ram_valid) + 3'(capture_valid) + 3'(stage_valid)
                             + 3'(decode_valid) + 3'(buffer_valid_next[0]) + 3'(buffer_valid_next[1]) < 3'd2;

  always_ff @(posedge clk) begin
    buffer_data <= buffer_data_next;
    buffer_last <= buffer_last_next;
  end

  assign event_valid = buffer_valid[0];
  assign event_data  = buffer_data[0];
  assign event_last  = buffer_last[0];

  // Counts for the proc side. They are never reset, so a reset on either
  // side can neither invent nor lose a count.
  typedef struct packed {
    logic [4:0] binary;
    logic [4:0] gray;
  } count_t;

  typedef struct packed {
    count_t corrected;
    count_t uncorrectable;
    count_t mismatch;
  } counts_t;

  function automatic count_t count_step(logic [4:0] binary);
    logic [4:0] next;
    next = binary + 5'd1;
    return '{binary: next, gray: next ^ (next >> 1)};
  endfunction

  counts_t counts;
  counts_t counts_next;
  logic    counts_mismatch;

  // mismatches counted a cycle late for timing
  logic mismatch_seen;

  initial mismatch_seen = 1'b0;

  always_ff @(posedge clk)
    mismatch_seen <= state_mismatch || slot_mismatch || pending_mismatch || counts_mismatch;

  always_comb begin
    counts_next = counts;
    if (word_corrected)
      counts_next.corrected = count_step(counts.corrected.binary);
    if (word_uncorrectable)
      counts_next.uncorrectable = count_step(counts.uncorrectable.binary);
    if (mismatch_seen)
      counts_next.mismatch = count_step(counts.mismatch.binary);
  end

  tmr_reg #(.WIDTH($bits(counts_t)), .RESETTABLE(1'b0)) counts_register (
    .clk, .reset, .write_enable(1'b1), .write_data(counts_next),
    .value(counts), .mismatch(counts_mismatch)
  );

  assign corrected_count     = counts.corrected.gray;
  assign uncorrectable_count = counts.uncorrectable.gray;
  assign mismatch_count      = counts.mismatch.gray;

  initial begin
    room         = 1'b1;
    buffer_valid = '0;
    buffer_data  = '0;
    buffer_last  = '0;
  end

endmodule
