// One link: receiver, ring and the reset synchronizers of both sides
module link_unit
  import link_pkg::*;
#(
  parameter int LINK           = 0,
  parameter int MOVE_LATENCY   = 3,
  parameter int SLOT_SPLIT     = 13,
  parameter int PROBE_INTERVAL = 16
) (
  input  logic                link_clk,
  input  logic                link_reset_request,
  input  logic [15:0]         link_data,
  output logic [3:0]          delay_load_n,
  output logic [3:0]          delay_move,
  output logic [3:0]          delay_direction,

  input  logic                frame_toggle,
  input  logic [11:0]         frame_number,

  output logic                trained,
  output logic                live,
  output logic [3:0][6:0]     taps,
  output logic [7:0]          retrain_count,
  output logic [15:0]         bad_frames,
  output logic [RECEIVER_UPSETS+RING_UPSETS-1:0] upset,

  input  logic                proc_clk,
  input  logic                proc_reset,
  input  logic                read_enable,
  input  logic [11:0]         read_frame,
  input  logic [3:0]          read_pair,
  output logic                read_valid,
  output trigger_pkg::link_segment_t [1:0] read_segments,
  output logic                read_slot_good,
  output logic [1:0]          read_status,
  output logic [1:0]          read_corrected,
  output logic [1:0]          read_uncorrectable
);

  // The link keeps only the slot bits of the frame number.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:2] unused_frame_number;
  assign unused_frame_number = frame_number[11:2];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [2:0] link_reset;
  logic       link_reset_voted;
  logic       request_voted;

  // The request comes from the control logic on the far side of the device,
  // and the stages that take it are placed towards it. A second synchronizer
  // of one stage, set by the first one's vote, releases the domain from next
  // to the link's own logic, so the long route and the domain's reset net
  // each get a cycle of their own. The domain is still released three edges
  // after the request falls.
  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reset_sync #(.STAGES(2)) link_reset_sync (
    .clk(link_clk), .reset_request(link_reset_request),
    .reset_copy(), .reset_voted(request_voted)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tmr_reset_sync #(.STAGES(1)) link_reset_release (
    .clk(link_clk), .reset_request(request_voted),
    .reset_copy(link_reset), .reset_voted(link_reset_voted)
  );

  logic        ring_write;
  logic [1:0]  ring_slot;
  logic [4:0]  ring_index;
  logic        ring_open;
  logic [15:0] ring_data;
  logic        ring_close;
  logic [11:0] ring_tag;
  logic        ring_good;
  logic [1:0]  ring_status;
  logic        ring_flush;

  link_receiver #(
    .LINK           (LINK),
    .MOVE_LATENCY   (MOVE_LATENCY),
    .SLOT_SPLIT     (SLOT_SPLIT),
    .PROBE_INTERVAL (PROBE_INTERVAL)
  ) receiver (
    .clk             (link_clk),
    .reset           (link_reset),
    .link_data,
    .delay_load_n,
    .delay_move,
    .delay_direction,
    .frame_toggle,
    .frame_slot      (frame_number[1:0]),
    .ring_write,
    .ring_slot,
    .ring_index,
    .ring_open,
    .ring_data,
    .ring_close,
    .ring_tag,
    .ring_good,
    .ring_status,
    .ring_flush,
    .trained,
    .taps,
    .retrain_count,
    .bad_frames,
    .upset           (upset[RECEIVER_UPSETS-1:0])
  );

  link_ring ring (
    .write_clock       (link_clk),
    .write_reset       (link_reset),
    .write_reset_voted (link_reset_voted),
    .ring_write,
    .ring_slot,
    .ring_index,
    .ring_open,
    .ring_data,
    .ring_close,
    .ring_tag,
    .ring_good,
    .ring_status,
    .ring_flush,
    .live,
    .upset             (upset[RECEIVER_UPSETS +: RING_UPSETS]),
    .read_clock        (proc_clk),
    .read_reset        (proc_reset),
    .read_enable,
    .read_frame,
    .read_pair,
    .read_valid,
    .read_segments,
    .read_slot_good,
    .read_status,
    .read_corrected,
    .read_uncorrectable
  );

endmodule
