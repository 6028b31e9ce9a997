// Dual-clock frame ring of one link: four slots of 20 segments in two EBRs
// (even and odd segments), so the proc side reads two SECDED segments per
// cycle. Each slot's tag, good flag and upstream status are triplicated in the
// link domain. A slot reads as good only when its tag is the frame asked for,
// its frame passed its checks, and every slot has been written since the link
// was last reset or lost its training.
module link_ring
  import link_pkg::*;
(
  // link side
  input  logic              write_clock,
  input  logic [2:0]        write_reset,
  input  logic              write_reset_voted,

  input  logic              ring_write,
  input  logic [1:0]        ring_slot,
  input  logic [4:0]        ring_index,
  input  logic              ring_open,
  input  logic [15:0]       ring_data,
  input  logic              ring_close,
  input  logic [11:0]       ring_tag,
  input  logic              ring_good,
  input  logic [1:0]        ring_status,
  input  logic              ring_flush,

  output logic              live,
  output logic [RING_UPSETS-1:0] upset,

  // proc side
  input  logic              read_clock,
  input  logic              read_reset,

  input  logic              read_enable,
  input  logic [11:0]       read_frame,
  input  logic [3:0]        read_pair,

  output logic              read_valid,
  output trigger_pkg::link_segment_t [1:0] read_segments,
  output logic              read_slot_good,
  output logic [1:0]        read_status,
  output logic [1:0]        read_corrected,
  output logic [1:0]        read_uncorrectable
);

  localparam int CODE_WIDTH = secded_pkg::code_width(16);
  localparam int DEPTH      = RING_SLOTS * 16;

  typedef struct packed {
    logic [1:0]  status;
    logic        good;
    logic [11:0] tag;
  } slot_meta_t;

  // write pipeline
  logic [CODE_WIDTH-1:0] code;
  logic [CODE_WIDTH-1:0] write_code;
  logic                  write_even;
  logic                  write_odd;
  logic [5:0]            write_address;

  secded_encode #(.DATA_WIDTH(16)) encoder (.data(ring_data), .codeword(code));

  always_ff @(posedge write_clock or posedge write_reset_voted)
    if (write_reset_voted) begin
      write_even <= 1'b0;
      write_odd  <= 1'b0;
    end else begin
      write_even <= ring_write && !ring_index[0];
      write_odd  <= ring_write && ring_index[0];
    end

  always_ff @(posedge write_clock) begin
    write_code    <= code;
    write_address <= {ring_slot, ring_index[4:1]};
  end

  // segment memories
  (* ram_style = "block" *) logic [CODE_WIDTH-1:0] memory_even [DEPTH];
  (* ram_style = "block" *) logic [CODE_WIDTH-1:0] memory_odd  [DEPTH];

  always_ff @(posedge write_clock) begin
    if (write_even) memory_even[write_address] <= write_code;
    if (write_odd)  memory_odd[write_address]  <= write_code;
  end

  // slot records
  // The good flag drops at the frame's first segment and is set again, with
  // the tag, once the CRC word has been checked.
  slot_meta_t [RING_SLOTS-1:0] meta;
  logic       [RING_SLOTS-1:0] fresh;
  logic       [RING_SLOTS-1:0] fresh_next;

  for (genvar s = 0; s < RING_SLOTS; s++) begin : g_slot
    logic       opening;
    logic       closing;
    slot_meta_t meta_next;

    always_comb begin
      opening   = ring_open && ring_slot == 2'(s);
      closing   = ring_close && ring_slot == 2'(s);
      meta_next = meta[s];
      if (opening) meta_next.good = 1'b0;
      if (closing) meta_next = '{status: ring_status, good: ring_good, tag: ring_tag};
    end

    tmr_reg #(.WIDTH($bits(slot_meta_t))) meta_reg (
      .clk(write_clock), .reset(write_reset), .write_enable(opening || closing),
      .write_data(meta_next), .value(meta[s]), .mismatch(upset[s])
    );
  end

  always_comb begin
    fresh_next = fresh;
    if (ring_close) fresh_next[ring_slot] = 1'b1;
    if (ring_flush) fresh_next = '0;
  end

  tmr_reg #(.WIDTH(RING_SLOTS)) fresh_reg (
    .clk(write_clock), .reset(write_reset), .write_enable(1'b1),
    .write_data(fresh_next), .value(fresh), .mismatch(upset[RING_SLOTS])
  );

  assign live = &fresh;

  // read pipeline
  // The slot records are read straight from the link domain. The frame
  // timing keeps a slot's record still for at least three frames around its
  // reads, and the assertion below checks that no read meets a write.
  logic                  live_sync;
  logic [5:0]            read_address;
  logic [CODE_WIDTH-1:0] code_even;
  logic [CODE_WIDTH-1:0] code_odd;
  logic                  valid_captured;
  logic                  valid_decoded;
  logic [11:0]           frame_captured;
  slot_meta_t            meta_captured;
  logic                  live_captured;
  logic [CODE_WIDTH-1:0] code_even_held;
  logic [CODE_WIDTH-1:0] code_odd_held;
  logic                  slot_good_held;
  logic [1:0]            status_held;

  tmr_sync #(.STAGES(2)) live_synchronizer (.clk(read_clock), .data_in(live), .data_out(live_sync));

  assign read_address = {read_frame[1:0], read_pair};

  always_ff @(posedge read_clock) begin
    code_even <= memory_even[read_address];
    code_odd  <= memory_odd[read_address];
  end

  always_ff @(posedge read_clock or posedge read_reset)
    if (read_reset) begin
      valid_captured <= 1'b0;
      valid_decoded  <= 1'b0;
    end else begin
      valid_captured <= read_enable;
      valid_decoded  <= valid_captured;
    end

  always_ff @(posedge read_clock) begin
    frame_captured <= read_frame;
    meta_captured  <= meta[read_frame[1:0]];
    live_captured  <= live_sync;
    code_even_held <= code_even;
    code_odd_held  <= code_odd;
    slot_good_held <= live_captured && meta_captured.good && meta_captured.tag == frame_captured;
    status_held    <= meta_captured.status;
  end

  // correction
  logic [1:0][15:0] data;
  logic [1:0]       corrected;
  logic [1:0]       uncorrectable;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_decode #(.DATA_WIDTH(16)) decoder_even (
    .codeword(code_even_held), .data(data[0]), .corrected(corrected[0]),
    .uncorrectable(uncorrectable[0]), .corrected_codeword()
  );
  secded_decode #(.DATA_WIDTH(16)) decoder_odd (
    .codeword(code_odd_held), .data(data[1]), .corrected(corrected[1]),
    .uncorrectable(uncorrectable[1]), .corrected_codeword()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge read_clock or posedge read_reset)
    if (read_reset) begin
      read_valid         <= 1'b0;
      read_segments      <= '0;
      read_slot_good     <= 1'b0;
      read_status        <= '0;
      read_corrected     <= '0;
      read_uncorrectable <= '0;
    end else begin
      read_valid         <= valid_decoded;
      read_segments      <= valid_decoded ? data : '0;
      read_slot_good     <= valid_decoded && slot_good_held;
      read_status        <= valid_decoded ? status_held : 2'd0;
      read_corrected     <= valid_decoded ? corrected : 2'd0;
      read_uncorrectable <= valid_decoded ? uncorrectable : 2'd0;
    end

`ifndef SYNTHESIS
  // A slot is open from its first segment write until its record is closed.
  logic [RING_SLOTS-1:0] open_slots;

  always_ff @(posedge write_clock or posedge write_reset_voted)
    if (write_reset_voted) begin
      open_slots <= '0;
    end else begin
      if (ring_open) open_slots[ring_slot] <= 1'b1;
      if (ring_close) open_slots[ring_slot] <= 1'b0;
    end

  always_ff @(posedge read_clock)
    if (read_enable) begin
      assert (!open_slots[read_frame[1:0]])
        else $error("link_ring: read of slot %0d while its frame is being written", read_frame[1:0]);
      assert (read_pair < 4'(RING_PAIRS))
        else $error("link_ring: read of word pair %0d", read_pair);
    end
`endif

endmodule
