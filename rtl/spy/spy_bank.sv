// Frame spy memory.
//
// Two banks of 1024 SECDED words of 64 data bits, with both ports of both
// banks open to the stream, so three or four words move in one cycle. Every
// port reads in three cycles (RAM, register after the RAM, correction) like
// ram_secded. One scrub agent walks all 2048 words (bank in the top address
// bit) and takes port B of a bank only in cycles in which the stream leaves
// both B ports alone. Otherwise it keeps the rules of ram_secded, except that
// a write-back waits for a cycle without any other access to its bank that
// follows one without writes to it.
module spy_bank #(
  localparam int DATA_WIDTH = 64,
  localparam int CODE_WIDTH = secded_pkg::code_width(DATA_WIDTH),
  localparam int ROWS       = 1024,
  localparam int ROW_WIDTH  = $clog2(ROWS)
) (
  input  logic                        clk,
  input  logic [2:0]                  reset,

  // port A of each bank
  input  logic [1:0]                  a_enable,
  input  logic [1:0]                  a_write,
  input  logic [1:0][ROW_WIDTH-1:0]   a_address,
  input  logic [1:0][DATA_WIDTH-1:0]  a_write_data,
  output logic [1:0][DATA_WIDTH-1:0]  a_read_data,
  output logic [1:0]                  a_uncorrectable,

  // port B of each bank, at most one bank read per cycle
  input  logic [1:0]                  b_enable,
  input  logic [1:0]                  b_write,
  input  logic [1:0][ROW_WIDTH-1:0]   b_address,
  input  logic [1:0][DATA_WIDTH-1:0]  b_write_data,
  output logic [DATA_WIDTH-1:0]       b_read_data,
  output logic                        b_uncorrectable,

  input  logic                        scrub_step,
  output logic                        scrub_corrected,
  output logic                        scrub_uncorrectable,
  output logic                        scrub_pass_done,

  output logic                        mismatch
);

  // agent state
  typedef enum logic [2:0] {IDLE, READ, WAIT, CHECK, WRITE} phase_t;

  typedef struct packed {
    phase_t               phase;
    logic                 pending;
    logic                 stale;
    logic                 fixable;
    logic                 broken;
    logic [ROW_WIDTH:0]   address;
  } agent_t;

  agent_t agent;
  agent_t agent_next;

  tmr_reg #(.WIDTH($bits(agent_t)), .INIT('0), .RESETTABLE(1'b1)) agent_state (
    .clk, .reset, .write_enable(1'b1), .write_data(agent_next),
    .value(agent), .mismatch
  );

  logic                  agent_bank;
  logic [ROW_WIDTH-1:0]  agent_row;
  logic                  agent_read;
  logic                  agent_write;
  logic [CODE_WIDTH-1:0] agent_fixed;

  assign agent_bank = agent.address[ROW_WIDTH];
  assign agent_row  = agent.address[ROW_WIDTH-1:0];

  // banks
  logic [1:0][CODE_WIDTH-1:0] a_ram;
  logic [1:0][CODE_WIDTH-1:0] b_ram;
  logic [1:0]                 a_overwrites;
  logic [1:0]                 b_overwrites;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    // The agent never writes a word that port A addresses in the same cycle,
    // so the RAM may return anything on a cross-port read-during-write.
    (* no_rw_check *) logic [CODE_WIDTH-1:0] memory [ROWS];

    initial for (int i = 0; i < ROWS; i++) memory[i] = '0;

    logic [CODE_WIDTH-1:0] a_codeword;
    logic [CODE_WIDTH-1:0] b_codeword;
    logic                  b_port_enable;
    logic                  b_port_write;
    logic [ROW_WIDTH-1:0]  b_port_address;
    logic [CODE_WIDTH-1:0] b_port_data;

    secded_encode #(.DATA_WIDTH(DATA_WIDTH)) a_encode (
      .data(a_write_data[bank]), .codeword(a_codeword)
    );

    secded_encode #(.DATA_WIDTH(DATA_WIDTH)) b_encode (
      .data(b_write_data[bank]), .codeword(b_codeword)
    );

    assign b_port_enable  = b_enable[bank] || (agent_read || agent_write) && agent_bank == 1'(bank);
    assign b_port_write   = b_enable[bank] ? b_write[bank] : agent_write;
    assign b_port_address = b_enable[bank] ? b_address[bank] : agent_row;
    assign b_port_data    = b_enable[bank] ? b_codeword : agent_fixed;

    always_ff @(posedge clk)
      if (a_enable[bank]) begin
        if (a_write[bank]) memory[a_address[bank]] <= a_codeword;
        a_ram[bank] <= memory[a_address[bank]];
      end

    always_ff @(posedge clk)
      if (b_port_enable) begin
        if (b_port_write) memory[b_port_address] <= b_port_data;
        b_ram[bank] <= memory[b_port_address];
      end

  end

  // Writes of the other ports are compared with the agent's word a cycle
  // late, which keeps the stream's address logic out of the agent. A write
  // in the cycle of the agent's read is thus seen in WAIT, and one in a
  // write-back cycle keeps the write-back off because the bank is busy.
  logic [1:0]                a_wrote;
  logic [1:0]                b_wrote;
  logic [1:0][ROW_WIDTH-1:0] a_wrote_row;
  logic [1:0][ROW_WIDTH-1:0] b_wrote_row;

  initial begin
    a_wrote = '0;
    b_wrote = '0;
  end

  always_ff @(posedge clk) begin
    a_wrote     <= a_enable & a_write;
    b_wrote     <= b_enable & b_write;
    a_wrote_row <= a_address;
    b_wrote_row <= b_address;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_overwrite
    assign a_overwrites[bank] = a_wrote[bank] && a_wrote_row[bank] == agent_row
                                && agent_bank == 1'(bank);
    assign b_overwrites[bank] = b_wrote[bank] && b_wrote_row[bank] == agent_row
                                && agent_bank == 1'(bank);
  end

  // port A read paths
  logic [1:0][CODE_WIDTH-1:0] a_stage;
  logic [1:0][DATA_WIDTH-1:0] a_data;
  logic [1:0]                 a_double;
  logic [1:0][1:0]            a_valid;

  for (genvar bank = 0; bank < 2; bank++) begin : g_port_a
    /* verilator lint_off PINCONNECTEMPTY */
    secded_decode #(.DATA_WIDTH(DATA_WIDTH)) a_decode (
      .codeword(a_stage[bank]), .data(a_data[bank]), .corrected(), .uncorrectable(a_double[bank]),
      .corrected_codeword()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  initial a_valid = '0;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      a_valid[bank]         <= {a_valid[bank][0], a_enable[bank] && !a_write[bank]};
      a_stage[bank]         <= a_ram[bank];
      a_read_data[bank]     <= a_data[bank];
      a_uncorrectable[bank] <= a_valid[bank][1] && a_double[bank];
    end
  end

  // stream read path of port B
  logic [1:0]            b_valid;
  logic                  b_from;
  logic [CODE_WIDTH-1:0] b_stage;
  logic [DATA_WIDTH-1:0] b_data;
  logic                  b_double;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_decode #(.DATA_WIDTH(DATA_WIDTH)) b_decode (
    .codeword(b_stage), .data(b_data), .corrected(), .uncorrectable(b_double),
    .corrected_codeword()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  initial b_valid = '0;

  always_ff @(posedge clk) begin
    b_valid         <= {b_valid[0], |(b_enable & ~b_write)};
    b_from          <= b_enable[1] && !b_write[1];
    b_stage         <= b_from ? b_ram[1] : b_ram[0];
    b_read_data     <= b_data;
    b_uncorrectable <= b_valid[1] && b_double;
  end

  // agent read path
  logic [CODE_WIDTH-1:0] agent_stage;
  logic                  agent_single;
  logic                  agent_double;

  always_ff @(posedge clk)
    if (agent.phase == WAIT) agent_stage <= agent_bank ? b_ram[1] : b_ram[0];

  /* verilator lint_off PINCONNECTEMPTY */
  secded_decode #(.DATA_WIDTH(DATA_WIDTH)) agent_decode (
    .codeword(agent_stage), .data(), .corrected(agent_single), .uncorrectable(agent_double),
    .corrected_codeword(agent_fixed)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // scrub sequence
  logic stream_b;
  logic overwritten;
  logic busy;
  logic finish;
  logic last;

  assign stream_b    = |b_enable;
  assign overwritten = |a_overwrites || |b_overwrites;
  assign busy        = stream_b || a_enable[agent_bank];

  assign agent_read  = agent.phase == READ && !stream_b;
  // A write-back also waits for a cycle after one without writes to its
  // bank, so the late comparison has seen every write before it.
  assign agent_write = agent.phase == WRITE && agent.fixable && !agent.broken && !agent.stale
                       && !busy && !a_wrote[agent_bank] && !b_wrote[agent_bank];
  assign scrub_corrected = agent_write;
  assign last        = agent.address == '1;

  always_comb begin
    agent_next          = agent;
    agent_next.pending  = agent.pending || scrub_step;
    finish              = 1'b0;
    scrub_uncorrectable = 1'b0;

    case (agent.phase)
      IDLE:
        if (agent.pending) begin
          agent_next.phase   = READ;
          agent_next.pending = scrub_step;
          agent_next.stale   = 1'b0;
        end
      READ:
        if (agent_read) begin
          agent_next.phase = WAIT;
          agent_next.stale = 1'b0;
        end
      WAIT: begin
        agent_next.phase = CHECK;
        agent_next.stale = agent.stale || overwritten;
      end
      CHECK: begin
        agent_next.phase   = WRITE;
        agent_next.stale   = agent.stale || overwritten;
        agent_next.fixable = agent_single;
        agent_next.broken  = agent_double;
      end
      default:
        if (agent.stale || overwritten) begin
          agent_next.phase   = READ;
          agent_next.stale   = 1'b0;
          agent_next.fixable = 1'b0;
          agent_next.broken  = 1'b0;
        end else if (agent.broken) begin
          scrub_uncorrectable = 1'b1;
          finish              = 1'b1;
        end else if (!agent.fixable)
          finish = 1'b1;
        else if (agent_write)
          finish = 1'b1;
    endcase

    if (finish) begin
      agent_next.address = agent.address + 1'b1;
      agent_next.phase   = phase_t'(agent_next.pending ? READ : IDLE);
      agent_next.pending = 1'b0;
      agent_next.stale   = 1'b0;
      agent_next.fixable = 1'b0;
      agent_next.broken  = 1'b0;
    end
  end

  assign scrub_pass_done = finish && last;

`ifdef UPSET_INJECTION
  // upset access for simulation, word = bank * 1024 + row
  import "DPI-C" context function void upset_register(input string path, input int kind,
                                                      input int words, input int width);
  import "DPI-C" context function void upset_written(input int word, input int source,
                                                     input bit [127:0] data);
  export "DPI-C" function upset_flip;
  export "DPI-C" function upset_peek;

  function automatic void upset_flip(input int word, input int position);
    if (word < ROWS)
      g_bank[0].memory[word] = g_bank[0].memory[word] ^ (CODE_WIDTH'(1) << position);
    else
      g_bank[1].memory[word - ROWS] = g_bank[1].memory[word - ROWS] ^ (CODE_WIDTH'(1) << position);
  endfunction

  function automatic bit upset_peek(input int word, input int position);
    if (word < ROWS) return g_bank[0].memory[word][position];
    return g_bank[1].memory[word - ROWS][position];
  endfunction

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (a_enable[bank] && a_write[bank])
        upset_written(bank * ROWS + int'(a_address[bank]), 0, 128'(bank == 0 ? g_bank[0].a_codeword
                                                                              : g_bank[1].a_codeword));
      if (b_enable[bank] && b_write[bank])
        upset_written(bank * ROWS + int'(b_address[bank]), 0, 128'(bank == 0 ? g_bank[0].b_codeword
                                                                              : g_bank[1].b_codeword));
    end
    if (agent_write) upset_written(int'(agent.address), 1, 128'(agent_fixed));
  end

  initial upset_register($sformatf("%m"), 3, 2 * ROWS, CODE_WIDTH);
`endif

endmodule
