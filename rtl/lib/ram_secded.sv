// SECDED table in true dual-port block RAM. Port A serves the datapath with a
// fixed three-cycle read (RAM, RAM output stage, correction stage) and encodes
// host writes. Port B belongs to the scrub agent, which reads one word per
// scrub_step, checks it and writes back the corrected codeword after a single
// error. The agent's state, including the check result, is triplicated.
module ram_secded #(
  parameter int    DATA_WIDTH = 29,
  parameter int    DEPTH      = 512,
  parameter string INIT_FILE  = "",
  localparam int   CODE_WIDTH    = secded_pkg::code_width(DATA_WIDTH),
  localparam int   ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic [2:0]               reset,

  input  logic                     a_enable,
  input  logic                     a_write,
  input  logic [ADDRESS_WIDTH-1:0] a_address,
  input  logic [DATA_WIDTH-1:0]    a_write_data,
  output logic                     a_read_valid,
  output logic [DATA_WIDTH-1:0]    a_read_data,
  output logic                     a_corrected,
  output logic                     a_uncorrectable,

  input  logic                     scrub_step,
  output logic                     scrub_corrected,
  output logic                     scrub_uncorrectable,
  output logic                     scrub_pass_done,

  output logic                     mismatch
);

  // Collisions between the ports are avoided by the scrub agent, so the RAM
  // is free to return anything on a cross-port read-during-write.
  (* no_rw_check *) logic [CODE_WIDTH-1:0] memory [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++) memory[i] = '0;
    if (INIT_FILE != "") $readmemh(INIT_FILE, memory);
  end

  // port A
  logic [CODE_WIDTH-1:0] a_codeword;
  logic [CODE_WIDTH-1:0] a_ram;
  logic [CODE_WIDTH-1:0] a_stage;
  logic [DATA_WIDTH-1:0] a_data;
  logic                  a_single;
  logic                  a_double;
  logic [2:0]            a_valid;

  secded_encode #(.DATA_WIDTH(DATA_WIDTH)) a_encode (.data(a_write_data), .codeword(a_codeword));

  always_ff @(posedge clk)
    if (a_enable) begin
      if (a_write) memory[a_address] <= a_codeword;
      a_ram <= memory[a_address];
    end

  /* verilator lint_off PINCONNECTEMPTY */
  secded_decode #(.DATA_WIDTH(DATA_WIDTH)) a_decode (
    .codeword(a_stage), .data(a_data), .corrected(a_single), .uncorrectable(a_double),
    .corrected_codeword()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  initial a_valid = '0;

  always_ff @(posedge clk) begin
    a_valid         <= {a_valid[1:0], a_enable && !a_write};
    a_stage         <= a_ram;
    a_read_data     <= a_data;
    a_corrected     <= a_valid[1] && a_single;
    a_uncorrectable <= a_valid[1] && a_double;
  end

  assign a_read_valid = a_valid[2];

  // scrub agent state
  typedef enum logic [2:0] {IDLE, READ, WAIT, CHECK, WRITE} phase_t;

  typedef struct packed {
    phase_t                   phase;
    logic                     pending;
    logic                     stale;
    logic                     fixable;
    logic                     broken;
    logic [ADDRESS_WIDTH-1:0] address;
  } agent_t;

  agent_t agent;
  agent_t agent_next;

  tmr_reg #(.WIDTH($bits(agent_t)), .INIT('0), .RESETTABLE(1'b1)) agent_state (
    .clk, .reset, .write_enable(1'b1), .write_data(agent_next),
    .value(agent), .mismatch
  );

  // port B
  logic                  b_enable;
  logic                  b_write;
  logic [CODE_WIDTH-1:0] b_ram;
  logic [CODE_WIDTH-1:0] b_stage;
  logic [CODE_WIDTH-1:0] b_fixed;
  logic                  b_single;
  logic                  b_double;

  always_ff @(posedge clk)
    if (b_enable) begin
      if (b_write) memory[agent.address] <= b_fixed;
      b_ram <= memory[agent.address];
    end

  always_ff @(posedge clk)
    if (agent.phase == WAIT) b_stage <= b_ram;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_decode #(.DATA_WIDTH(DATA_WIDTH)) b_decode (
    .codeword(b_stage), .data(), .corrected(b_single), .uncorrectable(b_double),
    .corrected_codeword(b_fixed)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // scrub sequence
  logic a_hits;
  logic a_overwrites;
  logic finish;
  logic last;

  assign a_hits       = a_enable && a_address == agent.address;
  assign a_overwrites = a_hits && a_write;
  assign last         = agent.address == ADDRESS_WIDTH'(DEPTH - 1);

  always_comb begin
    agent_next          = agent;
    agent_next.pending  = agent.pending || scrub_step;
    b_enable            = 1'b0;
    b_write             = 1'b0;
    finish              = 1'b0;
    scrub_corrected     = 1'b0;
    scrub_uncorrectable = 1'b0;

    case (agent.phase)
      IDLE:
        if (agent.pending) begin
          agent_next.phase   = READ;
          agent_next.pending = scrub_step;
          agent_next.stale   = 1'b0;
        end
      READ: begin
        b_enable         = 1'b1;
        agent_next.phase = WAIT;
        agent_next.stale = agent.stale || a_overwrites;
      end
      WAIT: begin
        agent_next.phase = CHECK;
        agent_next.stale = agent.stale || a_overwrites;
      end
      CHECK: begin
        agent_next.phase   = WRITE;
        agent_next.stale   = agent.stale || a_overwrites;
        agent_next.fixable = b_single;
        agent_next.broken  = b_double;
      end
      default:
        // A word that port A has written since the read is read again.
        if (agent.stale || a_overwrites) begin
          agent_next.phase   = READ;
          agent_next.stale   = 1'b0;
          agent_next.fixable = 1'b0;
          agent_next.broken  = 1'b0;
        end else if (agent.broken) begin
          scrub_uncorrectable = 1'b1;
          finish              = 1'b1;
        end else if (!agent.fixable)
          finish = 1'b1;
        else if (!a_hits) begin
          b_enable        = 1'b1;
          b_write         = 1'b1;
          scrub_corrected = 1'b1;
          finish          = 1'b1;
        end
    endcase

    if (finish) begin
      agent_next.address = last ? '0 : agent.address + 1'b1;
      agent_next.phase   = phase_t'(agent_next.pending ? READ : IDLE);
      agent_next.pending = 1'b0;
      agent_next.stale   = 1'b0;
      agent_next.fixable = 1'b0;
      agent_next.broken  = 1'b0;
    end
  end

  assign scrub_pass_done = finish && last;

`ifdef UPSET_INJECTION
  // upset access for simulation, with a report of every write
  import "DPI-C" context function void upset_register(input string path, input int kind,
                                                      input int words, input int width);
  import "DPI-C" context function void upset_written(input int word, input int source,
                                                     input bit [127:0] data);
  export "DPI-C" function upset_flip;
  export "DPI-C" function upset_peek;

  function automatic void upset_flip(input int word, input int position);
    memory[word] = memory[word] ^ (CODE_WIDTH'(1) << position);
  endfunction

  function automatic bit upset_peek(input int word, input int position);
    return memory[word][position];
  endfunction

  always @(posedge clk) begin
    if (a_enable && a_write) upset_written(int'(a_address), 0, 128'(a_codeword));
    if (b_enable && b_write) upset_written(int'(agent.address), 1, 128'(b_fixed));
  end

  initial upset_register($sformatf("%m"), 3, DEPTH, CODE_WIDTH);
`endif

endmodule
