// Clock bring-up checks on the clocking instance, which every top names "clocks"

  longint first_ref_rise = -1;
  longint sys_lock_time = -1;
  longint eth_lock_time = -1;
  longint ready_time = -1;
  longint last_eth_tx_rise = -1;
  int     lock_cycles = 64;
  bit     clocks_settled = 1'b0;
  int     tick_edges = 0;
  int     tick_errors = 0;
  int     eth90_edges = 0;
  int     eth90_errors = 0;
  int     txc_edges = 0;
  int     txc_errors = 0;

  always @(posedge ref_clk) if (first_ref_rise < 0) first_ref_rise = $time;
  always @(posedge dut.clocks.sys_pll_locked) if (sys_lock_time < 0) sys_lock_time = $time;
  always @(posedge dut.clocks.eth_pll_locked) if (eth_lock_time < 0) eth_lock_time = $time;
  always @(posedge dut.clocks.edge_clocks_ready) if (ready_time < 0) ready_time = $time;

  // The monitors start 1 us after the edge clocks are ready and stop for good
  // shortly before a reference stop.
  initial begin
    void'($value$plusargs("pll_lock_cycles=%d", lock_cycles));
    wait (loaded);
    wait (ready_time >= 0);
    #1000000;
    clocks_settled = 1'b1;
    if (ref_stop_tick >= 0) begin
      if (tick_time(ref_stop_tick) - 4 * TICK_PS > $time) #(tick_time(ref_stop_tick) - 4 * TICK_PS - $time);
      clocks_settled = 1'b0;
    end
  end

  // A PLL output moved by +pll_late may be that much off its grid.
  function automatic longint system_late(int output_index);
    return dut.clocks.system_pll.late_output == output_index ? dut.clocks.system_pll.late_ps : 0;
  endfunction

  function automatic longint local_late(int output_index);
    return dut.clocks.local_pll.late_output == output_index ? dut.clocks.local_pll.late_ps : 0;
  endfunction

  // Every clock of the system PLL repeats exactly every 100 ns. The Ethernet
  // clocks repeat with the oscillator, which is a few ppm off 40 ns.
  localparam int MONITORS = 8;
  localparam string MONITOR_NAMES [MONITORS] = '{"proc", "tick", "eclk_left", "eclk_right", "link_clk_left",
                                                  "link_clk_right", "eth_tx", "eth_tx90"};
  int monitor_edges [MONITORS];
  int monitor_errors [MONITORS];

  clock_monitor #(.NAME("proc"), .CYCLES(9), .SPAN_PS(100000)) proc_monitor (
    .clock(dut.clocks.proc_clk), .enable(clocks_settled),
    .late_ps(system_late(1)), .edges(monitor_edges[0]), .errors(monitor_errors[0]));
  clock_monitor #(.NAME("tick"), .CYCLES(4), .SPAN_PS(100000)) tick_monitor (
    .clock(dut.clocks.tick_clk), .enable(clocks_settled),
    .late_ps(system_late(2)), .edges(monitor_edges[1]), .errors(monitor_errors[1]));
  clock_monitor #(.NAME("eclk_left"), .CYCLES(24), .SPAN_PS(100000)) eclk_left_monitor (
    .clock(dut.clocks.eclk_left), .enable(clocks_settled),
    .late_ps(system_late(0)), .edges(monitor_edges[2]), .errors(monitor_errors[2]));
  clock_monitor #(.NAME("eclk_right"), .CYCLES(24), .SPAN_PS(100000)) eclk_right_monitor (
    .clock(dut.clocks.eclk_right), .enable(clocks_settled),
    .late_ps(system_late(0)), .edges(monitor_edges[3]), .errors(monitor_errors[3]));
  clock_monitor #(.NAME("link_clk_left"), .CYCLES(12), .SPAN_PS(100000)) link_left_monitor (
    .clock(dut.clocks.link_clk_left), .enable(clocks_settled), .late_ps(system_late(0)), .edges(monitor_edges[4]),
    .errors(monitor_errors[4]));
  clock_monitor #(.NAME("link_clk_right"), .CYCLES(12), .SPAN_PS(100000)) link_right_monitor (
    .clock(dut.clocks.link_clk_right), .enable(clocks_settled), .late_ps(system_late(0)), .edges(monitor_edges[5]),
    .errors(monitor_errors[5]));
  clock_monitor #(.NAME("eth_tx"), .CYCLES(5), .SPAN_PS(40000), .TOLERANCE_PS(4)) eth_tx_monitor (
    .clock(dut.clocks.eth_tx_clk), .enable(clocks_settled),
    .late_ps(local_late(0)), .edges(monitor_edges[6]), .errors(monitor_errors[6]));
  clock_monitor #(.NAME("eth_tx90"), .CYCLES(5), .SPAN_PS(40000), .TOLERANCE_PS(4)) eth_tx90_monitor (
    .clock(dut.clocks.eth_tx_clk90), .enable(clocks_settled), .late_ps(local_late(1)), .edges(monitor_edges[7]),
    .errors(monitor_errors[7]));

  // phases
  int tick_late_edges = 0;

  always @(posedge dut.clocks.tick_clk)
    if (clocks_settled) begin
      tick_edges++;
      tick_late_edges += $time != last_ref_rise;
      if ($time < last_ref_rise || $time > last_ref_rise + system_late(2)) begin
        tick_errors++;
        if (tick_errors <= 5) $display("FAIL tick clock rose at %0t ps, reference at %0t ps", $time, last_ref_rise);
      end
    end

  // link clock phase against the reference, for the frame timing cases
  longint link_phase [2][$];

  always @(posedge dut.clocks.link_clk_left)
    if (clocks_settled && link_phase[0].size() < 3) link_phase[0].push_back(floor_mod($time, TICK_PS));

  always @(posedge dut.clocks.link_clk_right)
    if (clocks_settled && link_phase[1].size() < 3) link_phase[1].push_back(floor_mod($time, TICK_PS));

  always @(posedge dut.clocks.eth_tx_clk) last_eth_tx_rise = $time;

  always @(posedge dut.clocks.eth_tx_clk90)
    if (clocks_settled) begin
      eth90_edges++;
      if ($time - last_eth_tx_rise < 1999 || $time - last_eth_tx_rise > 2001) eth90_errors++;
    end

  always @(posedge rgmii_txc)
    if (clocks_settled) begin
      txc_edges++;
      if ($time - last_eth_tx_rise < 1999 || $time - last_eth_tx_rise > 2001) txc_errors++;
    end

  task automatic clock_results();
    longint lock_limit;
    lock_limit = first_ref_rise + (lock_cycles + 4) * TICK_PS;
    item("system PLL lock", sys_lock_time >= 0 && sys_lock_time <= lock_limit,
         sys_lock_time < 0 ? "never locked" : $sformatf("locked at %0.3f us", sys_lock_time / 1.0e6));
    item("local PLL lock", eth_lock_time >= 0 && eth_lock_time <= (lock_cycles + 4) * 40000 + 40000,
         eth_lock_time < 0 ? "never locked" : $sformatf("locked at %0.3f us", eth_lock_time / 1.0e6));
    item("edge clocks ready", ready_time >= 0 && sys_lock_time >= 0 && ready_time - sys_lock_time <= 20000000,
         ready_time < 0 ? "never ready" : $sformatf("%0.2f us after lock", (ready_time - sys_lock_time) / 1.0e6));
    for (int i = 0; i < MONITORS; i++)
      item({"clock ", MONITOR_NAMES[i]}, monitor_edges[i] > 0 && monitor_errors[i] == 0,
           $sformatf("%0d spans checked, %0d wrong", monitor_edges[i], monitor_errors[i]));
    item("tick clock on reference edges", tick_edges > 0 && tick_errors == 0,
         $sformatf("%0d edges, %0d off, %0d of them late by up to %0d ps", tick_edges, tick_errors, tick_late_edges,
                   system_late(2)));
    if (link_phase[0].size() == 3)
      $display("clocks: link_clk_left rises %0d, %0d and %0d ps after a reference edge", link_phase[0][0],
               link_phase[0][1], link_phase[0][2]);
    if (link_phase[1].size() == 3)
      $display("clocks: link_clk_right rises %0d, %0d and %0d ps after a reference edge", link_phase[1][0],
               link_phase[1][1], link_phase[1][2]);
    item("eth_tx90 2 ns after eth_tx", eth90_edges > 0 && eth90_errors == 0,
         $sformatf("%0d edges, %0d off", eth90_edges, eth90_errors));
    item("rgmii_txc 2 ns after eth_tx", txc_edges > 0 && txc_errors == 0,
         $sformatf("%0d edges, %0d off", txc_edges, txc_errors));
  endtask
