// Track trigger board top level.
//
// The I/O shell brings the six links in through DELAYF and IDDRX2F on two
// edge-clock trees and makes every clock. Each link unit trains its pairs,
// checks its frames and writes them into its ring. The proc core reads the
// rings, finds, fits and decides, and the tick unit launches the decision
// bits at the fixed latency. The control unit supervises the reference and
// releases the domain resets. The event builder, the MAC with the register
// bus, and the spy memories are not part of this image yet, so the RGMII port
// is held idle.
module trigger_top
  import trigger_pkg::*;
#(
  parameter string TABLE_DIRECTORY = "build/generated",
  parameter logic [6:0] LATENCY_DEFAULT = 7'd64
) (
  input  logic [23:0] link_rx,
  input  logic        ref_clk,
  input  logic        accept_rx,
  output logic [3:0]  decision_tx,

  input  logic        osc_clk,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n
);

  // clocks
  logic ctrl_clk;
  logic eclk_left;
  logic eclk_right;
  logic link_clk_left;
  logic link_clk_right;
  logic proc_clk;
  logic tick_clk;
  logic eth_tx_clk;
  logic eth_tx_clk90;
  logic eth_rx_clk;
  logic sys_pll_locked;
  logic eth_pll_locked;
  logic gearbox_reset;
  logic edge_clocks_ready;

  assign eth_rx_clk = rgmii_rxc;

  board_clocking clocks (
    .ref_clk           (ref_clk),
    .osc_clk           (osc_clk),
    .ctrl_clk          (ctrl_clk),
    .eclk_left         (eclk_left),
    .eclk_right        (eclk_right),
    .link_clk_left     (link_clk_left),
    .link_clk_right    (link_clk_right),
    .proc_clk          (proc_clk),
    .tick_clk          (tick_clk),
    .eth_tx_clk        (eth_tx_clk),
    .eth_tx_clk90      (eth_tx_clk90),
    .sys_pll_locked    (sys_pll_locked),
    .eth_pll_locked    (eth_pll_locked),
    .gearbox_reset     (gearbox_reset),
    .edge_clocks_ready (edge_clocks_ready)
  );

  // link pads
  logic [N_LINKS-1:0][3:0] delay_load_n;
  logic [N_LINKS-1:0][3:0] delay_move;
  logic [N_LINKS-1:0][3:0] delay_direction;
  logic [23:0]             delay_limit;
  logic [N_LINKS-1:0][15:0] link_data;

  link_io links (
    .link_pad        (link_rx),
    .eclk_left       (eclk_left),
    .eclk_right      (eclk_right),
    .link_clk_left   (link_clk_left),
    .link_clk_right  (link_clk_right),
    .gearbox_reset   (gearbox_reset),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_limit     (delay_limit),
    .link_data       (link_data)
  );

  // control
  logic        pll_domains_reset;
  logic        link_reset;
  logic        enable_request;
  logic        scrub_step_ctrl;
  logic        scrub_pass_done_ctrl;
  logic        scrub_late;
  logic [15:0] relock_count;
  logic [19:0] scrub_pass_time;
  logic [7:0]  ctrl_mismatch;
  logic        frame_toggle;
  logic [11:0] tick_frame_number;

  ctrl_unit control (
    .clk               (ctrl_clk),
    .sys_pll_locked    (sys_pll_locked),
    .edge_clocks_ready (edge_clocks_ready),
    .frame_toggle      (frame_toggle),
    .scrub_pass_done   (scrub_pass_done_ctrl),
    .pll_domains_reset (pll_domains_reset),
    .link_reset        (link_reset),
    .enable_request    (enable_request),
    .scrub_step        (scrub_step_ctrl),
    .scrub_late        (scrub_late),
    .relock_count      (relock_count),
    .scrub_pass_time   (scrub_pass_time),
    .mismatch          (ctrl_mismatch)
  );

  // proc resets, also used by the ring read ports
  logic [2:0]  proc_reset;
  logic        proc_reset_voted;

  // link units
  logic [N_LINKS-1:0]      read_valid;
  link_segment_t [N_LINKS-1:0][1:0] read_segments;
  logic [N_LINKS-1:0]      read_slot_good;
  logic [N_LINKS-1:0][1:0] read_corrected;
  logic [N_LINKS-1:0][1:0] read_uncorrectable;
  logic                    read_enable;
  logic [11:0]             read_frame;
  logic [3:0]              read_pair;
  logic [N_LINKS-1:0]      link_trained;
  logic [N_LINKS-1:0]      link_live;

  for (genvar link = 0; link < N_LINKS; link++) begin : g_link
    // links 0 to 2 on the left banks, 3 to 5 on the right
    logic link_clk;
    assign link_clk = link < 3 ? link_clk_left : link_clk_right;

    /* verilator lint_off PINCONNECTEMPTY */
    link_unit #(.LINK(link)) link_unit (
      .link_clk           (link_clk),
      .link_reset_request (link_reset),
      .link_data          (link_data[link]),
      .delay_load_n       (delay_load_n[link]),
      .delay_move         (delay_move[link]),
      .delay_direction    (delay_direction[link]),
      .frame_toggle       (frame_toggle),
      .frame_number       (tick_frame_number),
      .trained            (link_trained[link]),
      .live               (link_live[link]),
      .taps               (),
      .retrain_count      (),
      .bad_frames         (),
      .upset              (),
      .proc_clk           (proc_clk),
      .proc_reset         (proc_reset_voted),
      .read_enable        (read_enable),
      .read_frame         (read_frame),
      .read_pair          (read_pair),
      .read_valid         (read_valid[link]),
      .read_segments      (read_segments[link]),
      .read_slot_good     (read_slot_good[link]),
      .read_status        (),
      .read_corrected     (read_corrected[link]),
      .read_uncorrectable (read_uncorrectable[link])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // proc
  logic        scrub_step_proc;
  logic        scrub_pass_done_proc;
  logic        decision_write;
  logic [11:0] decision_frame;
  logic [7:0]  decision_byte;
  logic [31:0] proc_upset_count;
  logic [15:0] ram_corrected_count;
  logic [15:0] ram_uncorrectable_count;
  logic        proc_aligned;
  logic        proc_realign;

  tmr_reset_sync proc_reset_sync (
    .clk           (proc_clk),
    .reset_request (pll_domains_reset),
    .reset_copy    (proc_reset),
    .reset_voted   (proc_reset_voted)
  );

  pulse_sync scrub_step_crossing (
    .clk_source      (ctrl_clk),
    .pulse_in        (scrub_step_ctrl),
    .clk_destination (proc_clk),
    .pulse_out       (scrub_step_proc)
  );

  pulse_sync scrub_pass_crossing (
    .clk_source      (proc_clk),
    .pulse_in        (scrub_pass_done_proc),
    .clk_destination (ctrl_clk),
    .pulse_out       (scrub_pass_done_ctrl)
  );

  proc_core #(.TABLE_DIRECTORY(TABLE_DIRECTORY)) processing (
    .clk                     (proc_clk),
    .reset                   (proc_reset),
    .frame_toggle            (frame_toggle),
    .tick_frame_number       (tick_frame_number),
    .read_enable             (read_enable),
    .read_frame              (read_frame),
    .read_pair               (read_pair),
    .read_valid              (read_valid),
    .read_segments           (read_segments),
    .read_slot_good          (read_slot_good),
    .read_corrected          (read_corrected),
    .read_uncorrectable      (read_uncorrectable),
    .link_mask_force         ('0),
    .decision_write          (decision_write),
    .decision_frame          (decision_frame),
    .decision                (decision_byte),
    .scrub_step              (scrub_step_proc),
    .scrub_pass_done         (scrub_pass_done_proc),
    .upset_count             (proc_upset_count),
    .ram_corrected_count     (ram_corrected_count),
    .ram_uncorrectable_count (ram_uncorrectable_count),
    .aligned                 (proc_aligned),
    .realign                 (proc_realign)
  );

  // tick
  logic [2:0]  tick_reset;
  logic        tick_reset_voted;
  logic        buffer_read;
  logic [11:0] buffer_frame;
  logic        buffer_done;
  logic        buffer_hit;
  logic [7:0]  buffer_decision;
  logic [3:0]  decision_bits;
  logic        output_enable;
  logic [8:0]  tick_mismatch;

  tmr_reset_sync tick_reset_sync (
    .clk           (tick_clk),
    .reset_request (pll_domains_reset),
    .reset_copy    (tick_reset),
    .reset_voted   (tick_reset_voted)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  decision_buffer launch_buffer (
    .clk_proc           (proc_clk),
    .reset_proc         (proc_reset),
    .write              (decision_write),
    .write_frame        (decision_frame),
    .write_decision     (decision_byte),
    .clk_tick           (tick_clk),
    .reset_tick         (tick_reset),
    .read               (buffer_read),
    .read_frame         (buffer_frame),
    .read_done          (buffer_done),
    .read_hit           (buffer_hit),
    .read_decision      (buffer_decision),
    .read_corrected     (),
    .read_uncorrectable ()
  );

  tick_unit #(.LATENCY_DEFAULT(LATENCY_DEFAULT)) timing (
    .clk                 (tick_clk),
    .reset               (tick_reset),
    .accept_line         (accept_rx),
    .tick_phase          (),
    .frame_number        (tick_frame_number),
    .frame_toggle        (frame_toggle),
    .accept              (),
    .accept_frame        (),
    .resync              (),
    .reset_command       (),
    .slot_locked         (),
    .enable_request      (enable_request),
    .output_enable       (output_enable),
    .buffer_read         (buffer_read),
    .buffer_frame        (buffer_frame),
    .buffer_done         (buffer_done),
    .buffer_hit          (buffer_hit),
    .buffer_bits         (buffer_decision[3:0]),
    .decision_out        (decision_bits),
    .register_request    (1'b0),
    .register_write      (1'b0),
    .register_address    (2'd0),
    .register_write_data (32'd0),
    .register_done       (),
    .register_read_data  (),
    .mismatch            (tick_mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The tick unit registers the bits and clears them asynchronously with the
  // tick reset, which the watchdog asserts when the reference stops.
  assign decision_tx = decision_bits;

  // Ethernet port held idle
  rgmii_io ethernet (
    .eth_tx_clk      (eth_tx_clk),
    .eth_tx_clk90    (eth_tx_clk90),
    .eth_rx_clk      (eth_rx_clk),
    .tx_data         (8'd0),
    .tx_enable       (1'b0),
    .tx_error        (1'b0),
    .rx_data         (),
    .rx_valid        (),
    .rx_error        (),
    .mdc             (1'b0),
    .mdio_out        (1'b0),
    .mdio_drive      (1'b0),
    .mdio_in         (),
    .phy_reset_n     (eth_pll_locked),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .phy_mdc         (phy_mdc),
    .phy_mdio        (phy_mdio),
    .phy_reset_pad_n (phy_reset_n)
  );

endmodule
