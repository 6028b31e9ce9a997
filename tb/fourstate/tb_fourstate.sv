`timescale 1ps / 1ps
// Four-state power-up run of trigger_top, looking for X and Z on control signals after reset

module tb_fourstate;

  localparam longint TICK_PS   = 25000;
  localparam longint ORIGIN_PS = 150000;
  localparam int     WORDS     = 24;
  localparam int     LINKS     = 6;
  localparam int     MAX_FRAMES = 512;

  // A bit lasts 6250/3 ps, computed in thirds so every frame repeats exactly.
  localparam longint BIT_THIRDS = 6250;
  localparam longint DELAY_PS   = 10000;

  // pins
  logic [23:0] link_rx;
  logic        ref_clk;
  logic        accept_rx;
  wire  [3:0]  decision_tx;
  logic        osc_clk;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  logic        rgmii_rxc;
  logic        rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;

  pullup (phy_mdio);

  trigger_top dut (
    .link_rx      (link_rx),
    .ref_clk      (ref_clk),
    .accept_rx    (accept_rx),
    .decision_tx  (decision_tx),
    .osc_clk      (osc_clk),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .phy_mdc      (phy_mdc),
    .phy_mdio     (phy_mdio),
    .phy_reset_n  (phy_reset_n)
  );

  // The watchdog qualifies the reference for 0.5 ms, which Icarus would take
  // hours to simulate, so we shorten it to 2 us. Nothing else is changed.
  defparam dut.control.QUALIFY_CYCLES = 50;

  // stimulus from tb/top/stimulus.py
  reg [15:0] link_words [0:MAX_FRAMES * LINKS * WORDS];
  reg [63:0] control [0:MAX_FRAMES];
  integer    frames;
  string     stimulus;
  reg        loaded;

  initial begin
    loaded = 1'b0;
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      $display("FAIL no +stimulus=DIR given");
      $finish_and_return(1);
    end
    if (!$value$plusargs("frames=%d", frames) || frames > MAX_FRAMES) begin
      $display("FAIL +frames=N missing or above %0d", MAX_FRAMES);
      $finish_and_return(1);
    end
    link_words[frames * LINKS * WORDS] = 16'h0;
    control[frames] = 64'h0;
    $readmemh({stimulus, "/links.hex"}, link_words, 0, frames * LINKS * WORDS);
    $readmemh({stimulus, "/control.hex"}, control, 0, frames);
    if (link_words[frames * LINKS * WORDS] !== 16'h5a5a || control[frames] !== 64'h5a5a5a5a5a5a5a5a) begin
      $display("FAIL links.hex or control.hex does not hold %0d frames", frames);
      $finish_and_return(1);
    end
    loaded = 1'b1;
  end

  // links, one static phase for all pairs and no jitter
  genvar pair;
  generate
    for (pair = 0; pair < 24; pair = pair + 1) begin : g_line
      initial begin : serialize
        longint index;
        longint due;
        reg [15:0] word;
        link_rx[pair] = 1'b0;
        wait (loaded);
        for (index = 0; index < frames * 96; index = index + 1) begin
          word = link_words[((index / 96) * LINKS + pair / 4) * WORDS + (index % 96) / 4];
          due = ORIGIN_PS + DELAY_PS + (index * BIT_THIRDS) / 3;
          if (due > $time) #(due - $time);
          link_rx[pair] = word[4 * (pair % 4) + 3 - index % 4];
        end
        #(BIT_THIRDS / 3);
        link_rx[pair] = 1'b0;
      end
    end
  endgenerate

  // reference and accept slots, one slot of eight ticks per frame
  initial begin : reference
    longint tick;
    reg [1:0] command;
    ref_clk = 1'b0;
    accept_rx = 1'b0;
    wait (loaded);
    for (tick = 0; tick < 8 * frames; tick = tick + 1) begin
      #(ORIGIN_PS + tick * TICK_PS - TICK_PS / 2 - $time);
      ref_clk = 1'b0;
      command = control[tick / 8][21:20];
      case (tick % 8)
        0: accept_rx = 1'b1;
        2: accept_rx = command[1];
        3: accept_rx = command[0];
        7: accept_rx = !(command[1] ^ command[0]);
        default: accept_rx = 1'b0;
      endcase
      #(TICK_PS / 2);
      ref_clk = 1'b1;
    end
    #(TICK_PS);
    finish_run();
  end

  // local oscillator (25 MHz) and PHY receive clock (125 MHz)
  initial begin
    osc_clk = 1'b0;
    #7000;
    forever #20000 osc_clk = !osc_clk;
  end

  initial begin
    rgmii_rxc = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    #3000;
    forever #4000 rgmii_rxc = !rgmii_rxc;
  end

  // X and Z checks
  integer samples;
  integer failures;
  integer reported;
  integer max_report;
  reg [4:0] live;

  initial begin
    samples = 0;
    failures = 0;
    reported = 0;
    live = 5'b0;
    max_report = 20;
    void'($value$plusargs("max_report=%d", max_report));
  end

  task automatic sample(input string domain, input string name, input bit unknown);
    samples = samples + 1;
    if (unknown) begin
      failures = failures + 1;
      if (reported < max_report) begin
        reported = reported + 1;
        $display("FAIL %0s: %0s is unknown at %0.3f us", domain, name, $time / 1.0e6);
      end
    end
  endtask

  `define UNKNOWN(signal) ((^(signal)) === 1'bx)

  // Each domain is checked from its first clock edge after its reset ends.
  // The link units synchronize link_reset themselves, so their outputs are
  // checked from the eighth link cycle after the request falls.
  reg     ctrl_out;
  reg     proc_out;
  reg     tick_out;
  reg     eth_out;
  integer link_cycles;

  initial begin
    ctrl_out = 1'b0;
    proc_out = 1'b0;
    tick_out = 1'b0;
    eth_out = 1'b0;
    link_cycles = 0;
  end

  always @(posedge dut.ctrl_clk) begin
    if (ctrl_out) begin
      sample("ctrl", "pll_domains_reset", `UNKNOWN(dut.pll_domains_reset));
      sample("ctrl", "link_reset", `UNKNOWN(dut.link_reset));
      sample("ctrl", "enable_request", `UNKNOWN(dut.enable_request));
      sample("ctrl", "scrub_step_ctrl", `UNKNOWN(dut.scrub_step_ctrl));
      sample("ctrl", "scrub_pass_done_ctrl", `UNKNOWN(dut.scrub_pass_done_ctrl));
      sample("ctrl", "scrub_late", `UNKNOWN(dut.scrub_late));
      sample("ctrl", "gearbox_reset", `UNKNOWN(dut.gearbox_reset));
      sample("ctrl", "edge_clocks_ready", `UNKNOWN(dut.edge_clocks_ready));
      live[0] = 1'b1;
    end
    ctrl_out <= dut.control.reset_voted === 1'b0;
  end

  always @(posedge dut.link_clk_left) begin
    if (link_cycles >= 8) begin
      sample("link", "link_trained", `UNKNOWN(dut.link_trained));
      sample("link", "link_live", `UNKNOWN(dut.link_live));
      sample("link", "delay_load_n", `UNKNOWN(dut.delay_load_n));
      sample("link", "delay_move", `UNKNOWN(dut.delay_move));
      sample("link", "delay_direction", `UNKNOWN(dut.delay_direction));
      live[1] = 1'b1;
    end
    if (dut.link_reset === 1'b0) link_cycles = link_cycles + (link_cycles < 8);
    else link_cycles = 0;
  end

  always @(posedge dut.proc_clk) begin
    if (proc_out) begin
      sample("proc", "read_enable", `UNKNOWN(dut.read_enable));
      sample("proc", "read_valid", `UNKNOWN(dut.read_valid));
      sample("proc", "read_slot_good", `UNKNOWN(dut.read_slot_good));
      sample("proc", "decision_write", `UNKNOWN(dut.decision_write));
      if (dut.decision_write === 1'b1) begin
        sample("proc", "decision_frame", `UNKNOWN(dut.decision_frame));
        sample("proc", "decision_byte", `UNKNOWN(dut.decision_byte));
      end
      sample("proc", "scrub_pass_done_proc", `UNKNOWN(dut.scrub_pass_done_proc));
      sample("proc", "proc_aligned", `UNKNOWN(dut.proc_aligned));
      sample("proc", "proc_realign", `UNKNOWN(dut.proc_realign));
      live[2] = 1'b1;
    end
    proc_out <= dut.proc_reset_voted === 1'b0;
  end

  always @(posedge dut.tick_clk) begin
    if (tick_out) begin
      sample("tick", "decision_tx", `UNKNOWN(decision_tx));
      sample("tick", "frame_toggle", `UNKNOWN(dut.frame_toggle));
      sample("tick", "output_enable", `UNKNOWN(dut.output_enable));
      sample("tick", "buffer_read", `UNKNOWN(dut.buffer_read));
      sample("tick", "buffer_done", `UNKNOWN(dut.buffer_done));
      if (dut.buffer_done === 1'b1) begin
        sample("tick", "buffer_hit", `UNKNOWN(dut.buffer_hit));
        if (dut.buffer_hit === 1'b1) sample("tick", "buffer_decision", `UNKNOWN(dut.buffer_decision));
      end
      live[3] = 1'b1;
    end
    tick_out <= dut.tick_reset_voted === 1'b0;
  end

  always @(posedge dut.eth_tx_clk) begin
    if (eth_out) begin
      sample("eth", "rgmii_tx_ctl", `UNKNOWN(rgmii_tx_ctl));
      sample("eth", "rgmii_txd", `UNKNOWN(rgmii_txd));
      sample("eth", "phy_reset_n", `UNKNOWN(phy_reset_n));
      sample("eth", "phy_mdc", `UNKNOWN(phy_mdc));
      live[4] = 1'b1;
    end
    eth_out <= dut.eth_pll_locked === 1'b1;
  end

  // X forced onto one handshake for the self-test
  initial begin : inject
    integer at_us;
    if ($value$plusargs("inject_x_us=%d", at_us)) begin
      #(at_us * 1000000);
      $display("forcing X onto buffer_read for 1 us from %0.3f us", $time / 1.0e6);
      force dut.buffer_read = 1'bx;
      #1000000;
      release dut.buffer_read;
    end
  end

  // progress and summary
  initial begin
    wait (loaded);
    forever begin
      #2000000;
      $display("%0.1f us: resets ctrl %b link %b proc %b tick %b, eth lock %b, output enable %b, %0d samples",
               $time / 1.0e6, dut.control.reset_voted, dut.link_reset, dut.proc_reset_voted,
               dut.tick_reset_voted, dut.eth_pll_locked, dut.output_enable, samples);
    end
  end

  task automatic finish_run();
    $display("domains checked after reset: ctrl %b, link %b, proc %b, tick %b, eth %b",
             live[0], live[1], live[2], live[3], live[4]);
    if (live !== 5'b11111) begin
      failures = failures + 1;
      $display("FAIL a domain never left reset, so its signals were not checked");
    end
    if (dut.output_enable !== 1'b1) begin
      failures = failures + 1;
      $display("FAIL the decision outputs were never enabled");
    end
    $display("simulated %0.1f us", $time / 1.0e6);
    $display("%0d samples, %0d unknown", samples, failures);
    if (failures > 0 || samples == 0) $finish_and_return(1);
    $finish;
  endtask

endmodule
