// Register master in ctrl. It takes the request slots in the order eth_rx
// filled them, reads every word of a slot once to check it, copying the
// header into a reply slot, and then runs the operations one at a time on the
// register bus. Each answer is written to the reply slot, which goes to
// eth_tx when the last operation is done. A request with an uncorrectable
// word is given back unexecuted and without a reply.
module eth_register_master
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic [2:0]  reset,

  input  logic [1:0]  filled,
  output logic [1:0]  taken,
  output logic [1:0]  ready,
  input  logic [1:0]  sent,

  output logic        request_read,
  output logic [8:0]  request_address,
  input  logic        request_busy,
  input  logic        request_valid,
  input  logic [63:0] request_data,
  input  logic        request_corrected,
  input  logic        request_uncorrectable,

  output logic        reply_write,
  output logic [8:0]  reply_address,
  output logic [63:0] reply_data,

  output logic        bus_request,
  output logic        bus_write,
  output logic [23:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [2:0]  bus_status,
  input  logic [31:0] bus_read_data,

  output logic        ram_corrected,
  output logic        ram_uncorrectable,
  output logic [1:0]  mismatch
);

  localparam logic [2:0] NOT_DECODED   = 3'd1;
  localparam logic [2:0] UNCORRECTABLE = 3'd4;

  // execution state
  // one-hot phase
  localparam int IDLE   = 0;
  localparam int COUNT  = 1;
  localparam int CHECK  = 2;
  localparam int FETCH  = 3;
  localparam int WAIT   = 4;
  localparam int BUS    = 5;
  localparam int FINISH = 6;
  localparam int DROP   = 7;
  localparam int PHASES = 8;

  typedef struct packed {
    logic [PHASES-1:0] phase;
    logic [7:0] issued;
    logic [7:0] received;
    logic       broken;
    logic       request;
  } master_t;

  master_t state;
  master_t state_next;

  localparam int MASTER_BITS = $bits(master_t);
  localparam logic [MASTER_BITS-1:0] MASTER_INIT = {PHASES'(1), (MASTER_BITS - PHASES)'(0)};

  tmr_reg #(.WIDTH($bits(master_t)), .INIT(MASTER_INIT), .RESETTABLE(1'b1)) master_state (
    .clk, .reset, .write_enable(1'b1), .write_data(state_next),
    .value(state), .mismatch(mismatch[0])
  );

  // slot handshakes, kept through a reset
  typedef struct packed {
    logic [1:0] taken;
    logic       request_slot;
    logic [1:0] ready;
    logic       reply_slot;
  } handshake_t;

  handshake_t handshake;
  handshake_t handshake_next;
  logic [1:0] filled_sync;
  logic [1:0] sent_sync;

  tmr_reg #(.WIDTH($bits(handshake_t)), .INIT('0), .RESETTABLE(1'b0)) handshake_state (
    .clk, .reset, .write_enable(1'b1), .write_data(handshake_next),
    .value(handshake), .mismatch(mismatch[1])
  );

  tmr_sync #(.STAGES(2), .WIDTH(2)) filled_crossing (
    .clk, .data_in(filled), .data_out(filled_sync)
  );

  tmr_sync #(.STAGES(2), .WIDTH(2)) sent_crossing (
    .clk, .data_in(sent), .data_out(sent_sync)
  );

  assign taken = handshake.taken;
  assign ready = handshake.ready;

  logic reset_vote;
  logic request_waiting;
  logic reply_free;
  logic start;

  assign reset_vote = (reset[0] & reset[1]) | (reset[0] & reset[2]) | (reset[1] & reset[2]);

  logic [1:0] requests_open;
  logic [1:0] replies_open;

  assign requests_open   = filled_sync ^ handshake.taken;
  assign replies_open    = handshake.ready ^ sent_sync;
  assign request_waiting = handshake.request_slot ? requests_open[1] : requests_open[0];
  assign reply_free      = handshake.reply_slot ? !replies_open[1] : !replies_open[0];

  // Reads still in flight from before a reset must not be taken for this request.
  assign start = state.phase[IDLE] && request_waiting && reply_free && !request_busy && !reset_vote;

  // Limits and compares are registered. The limits are loaded with the count,
  // the operation compare may lag a cycle because operations are several
  // cycles apart, and the word compares look one cycle ahead.
  logic [7:0] word_total;
  logic [7:0] last_index;
  logic [7:0] last_issue;
  logic       no_operation;
  logic       more_words;
  logic       last_word;
  logic       last_operation;
  logic       skip;
  logic [2:0] skip_status;
  logic [7:0] issued_ahead;
  logic [7:0] received_ahead;

  assign issued_ahead   = more_words ? state.issued + 1'b1 : state.issued;
  assign received_ahead = request_valid ? state.received + 1'b1 : state.received;

  always_ff @(posedge clk) begin
    if (state.phase[COUNT]) begin
      word_total   <= request_data[7:0] + 8'(HEADER_WORDS);
      last_index   <= request_data[7:0] + 8'(HEADER_WORDS - 1);
      last_issue   <= request_data[7:0] - 1'b1;
      no_operation <= request_data[7:0] == '0;
    end
    more_words     <= state.phase[COUNT] || (state.phase[CHECK] && issued_ahead != word_total);
    last_word      <= state.phase[CHECK] && received_ahead == last_index;
    last_operation <= state.issued == last_issue;
  end

  assign skip           = request_uncorrectable || request_data[62];
  assign skip_status    = request_uncorrectable ? UNCORRECTABLE : NOT_DECODED;

  always_comb begin
    state_next = state;
    state_next.phase = '0;

    if (state.phase[IDLE]) begin
      if (start) state_next.phase[COUNT] = 1'b1;
      else       state_next.phase[IDLE]  = 1'b1;
    end

    if (state.phase[COUNT]) begin
      if (!request_valid) state_next.phase[COUNT] = 1'b1;
      else begin
        state_next.issued   = '0;
        state_next.received = '0;
        state_next.broken   = 1'b0;
        if (request_uncorrectable || request_data[7:0] > 8'(MAX_OPERATIONS))
          state_next.phase[DROP]  = 1'b1;
        else
          state_next.phase[CHECK] = 1'b1;
      end
    end

    if (state.phase[CHECK]) begin
      if (more_words) state_next.issued = state.issued + 1'b1;
      if (request_valid) begin
        state_next.received = state.received + 1'b1;
        if (request_uncorrectable) state_next.broken = 1'b1;
      end
      if (!(request_valid && last_word)) state_next.phase[CHECK] = 1'b1;
      else begin
        state_next.issued   = '0;
        state_next.received = '0;
        if (state.broken || request_uncorrectable) state_next.phase[DROP]   = 1'b1;
        else if (no_operation)                     state_next.phase[FINISH] = 1'b1;
        else                                       state_next.phase[FETCH]  = 1'b1;
      end
    end

    if (state.phase[FETCH]) state_next.phase[WAIT] = 1'b1;

    if (state.phase[WAIT]) begin
      if (!request_valid) state_next.phase[WAIT] = 1'b1;
      else if (!skip) begin
        state_next.request    = 1'b1;
        state_next.phase[BUS] = 1'b1;
      end
    end

    if (state.phase[BUS] && !bus_done) state_next.phase[BUS] = 1'b1;
    if (state.phase[BUS] && bus_done) state_next.request = 1'b0;

    // next operation
    if ((state.phase[WAIT] && request_valid && skip) || (state.phase[BUS] && bus_done)) begin
      state_next.issued   = state.issued + 1'b1;
      state_next.received = '0;
      if (last_operation) state_next.phase[FINISH] = 1'b1;
      else                state_next.phase[FETCH]  = 1'b1;
    end

    // The last reply word reaches the RAM two cycles after its write.
    if (state.phase[FINISH]) begin
      state_next.received = state.received + 1'b1;
      if (state.received[1]) state_next.phase[IDLE]   = 1'b1;
      else                   state_next.phase[FINISH] = 1'b1;
    end

    if (state.phase[DROP]) state_next.phase[IDLE] = 1'b1;

    // An empty phase vector starts over.
    if (state.phase == '0) state_next.phase[IDLE] = 1'b1;
  end

  always_comb begin
    handshake_next = handshake;

    if (state.phase[FINISH] && state.received[1]) begin
      handshake_next.ready = handshake.ready ^ (handshake.reply_slot ? 2'b10 : 2'b01);
      handshake_next.reply_slot                  = !handshake.reply_slot;
    end

    if ((state.phase[FINISH] && state.received[1]) || state.phase[DROP]) begin
      handshake_next.taken = handshake.taken ^ (handshake.request_slot ? 2'b10 : 2'b01);
      handshake_next.request_slot                  = !handshake.request_slot;
    end
  end

  // request buffer reads
  always_comb begin
    request_read    = start || (state.phase[CHECK] && more_words) || state.phase[FETCH];
    request_address = {handshake.request_slot, 8'd2};
    if (state.phase[CHECK]) request_address = {handshake.request_slot, state.issued};
    if (state.phase[FETCH]) request_address = {handshake.request_slot, state.issued + 8'(HEADER_WORDS)};
  end

  // Word 2 is read twice, and only its first read counts a correction.
  logic counted;

  assign counted = request_valid
                && (state.phase[COUNT] || (state.phase[CHECK] && state.received != 8'd2));

  initial begin
    ram_corrected     = 1'b0;
    ram_uncorrectable = 1'b0;
  end

  always_ff @(posedge clk) begin
    ram_corrected     <= counted && request_corrected;
    ram_uncorrectable <= counted && request_uncorrectable;
  end

  // The buffer holds its last word until the next read, which comes only
  // after bus_done, so the operation is driven straight from it.
  assign bus_request    = state.request;
  assign bus_write      = request_data[63];
  assign bus_address    = request_data[55:32];
  assign bus_write_data = request_data[31:0];

  // reply buffer writes: header words during the check, then one answer per operation
  always_comb begin
    reply_write   = 1'b0;
    reply_address = {handshake.reply_slot, state.issued + 8'(HEADER_WORDS)};
    reply_data    = {29'd0, bus_status, bus_read_data};
    if (state.phase[CHECK]) begin
      reply_write   = request_valid && state.received < 8'(HEADER_WORDS);
      reply_address = {handshake.reply_slot, state.received};
      reply_data    = request_data;
    end
    if (state.phase[WAIT]) begin
      reply_write = request_valid && skip;
      reply_data  = {29'd0, skip_status, 32'd0};
    end
    if (state.phase[BUS]) reply_write = bus_done;
  end

endmodule
