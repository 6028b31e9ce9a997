// Link status, frame masks and decision write times inside trigger_top

  longint link_reset_end = -1;
  longint trained_time [LINKS];
  int     retrains_before [LINKS];
  int     losses [LINKS];
  int     masks_seen = 0;
  int     masks_misplaced = 0;
  int     copy_lag_min = 1000;
  int     copy_lag_max = -1000;
  int     writes_seen = 0;
  int     writes_misplaced = 0;
  real    write_ticks_min = 1.0e9;
  real    write_ticks_max = -1.0e9;
  byte    writes [MAX_FRAMES];
  bit     links_final = 1'b0;
  int     probe_reports = 0;
  logic [5:0] bad_seen [MAX_FRAMES];

  initial
    for (int i = 0; i < MAX_FRAMES; i++) begin
      writes[i] = 0;
      bad_seen[i] = '0;
    end

  initial
    for (int link = 0; link < LINKS; link++) begin
      trained_time[link] = -1;
      losses[link] = 0;
    end

  always @(negedge dut.link_reset) link_reset_end = $time;

  function automatic bit links_running();
    return link_reset_end >= 0 && !dut.link_reset && !links_final;
  endfunction

  // link status counters
  logic [7:0]      retrain_now [LINKS];
  logic [7:0]      probe_now [LINKS];
  logic [15:0]     bad_now [LINKS];
  logic [15:0]     crc_now [LINKS];
  logic [3:0][6:0] taps_now [LINKS];
  logic [3:0][7:0] eyes_now [LINKS];
  logic [7:0]      retrain_count [LINKS];
  logic [7:0]      probe_failures [LINKS];
  logic [15:0]     bad_frames [LINKS];
  logic [15:0]     crc_counts [LINKS];
  logic [3:0][6:0] taps [LINKS];
  logic [3:0][7:0] eye_widths [LINKS];

  // The counters are taken when the last frame has been checked, because
  // the pairs go quiet after it and every link then loses its training.
  initial begin
    wait (loaded);
    #(tick_time(TICKS * (frames + postamble)) + 150000 - $time);
    links_final = 1'b1;
    retrain_count = retrain_now;
    probe_failures = probe_now;
    bad_frames = bad_now;
    crc_counts = crc_now;
    taps = taps_now;
    eye_widths = eyes_now;
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_link_probe
    assign retrain_now[link] = dut.g_link[link].link_unit.retrain_count;
    assign bad_now[link]     = dut.g_link[link].link_unit.bad_frames;
    assign taps_now[link]    = dut.g_link[link].link_unit.taps;
`ifdef LINK_COUNTERS
    assign probe_now[link]   = dut.g_link[link].link_unit.probe_failures;
    assign crc_now[link]     = dut.g_link[link].link_unit.crc_errors;
    assign eyes_now[link]    = dut.g_link[link].link_unit.eye_widths;
`else
    // Without the counter ports, failed probes are counted from the
    // receiver's one-cycle verdict strobe.
    logic [7:0] probe_count = '0;

    always @(posedge dut.g_link[link].link_clk)
      if (dut.g_link[link].link_unit.receiver.probe_fail)
        probe_count <= probe_count + 8'd1;

    assign probe_now[link]   = probe_count;
    assign crc_now[link]     = '0;
    assign eyes_now[link]    = '0;
`endif

    always @(posedge dut.g_link[link].link_unit.trained)
      if (links_running() && trained_time[link] < 0) begin
        trained_time[link] = $time;
        retrains_before[link] = dut.g_link[link].link_unit.retrain_count;
      end

    always @(negedge dut.g_link[link].link_unit.trained)
      if (links_running() && trained_time[link] >= 0) losses[link]++;

    // A failed probe and a bad frame are counted just after the verdict of
    // their frame, which comes shortly after that frame's last bit.
    always @(probe_now[link])
      if (links_running() && trained_time[link] >= 0) begin
        longint frame;
        frame = frame_now() - 1;
        if (frame + preamble >= 0 && frame + preamble < MAX_FRAMES) probe_failed[frame + preamble][link] = 1'b1;
        if (probe_reports < max_report) begin
          probe_reports++;
          $display("probe: link %0d failed a probe on frame %0d", link, frame);
        end
      end

    always @(bad_now[link])
      if (links_running() && trained_time[link] >= 0) begin
        longint frame;
        frame = frame_now() - 1;
        if (frame + preamble >= 0 && frame + preamble < MAX_FRAMES) bad_seen[frame + preamble][link] = 1'b1;
      end
  end

  // Frame cycle of the local frame in which word 0 of each model frame sits
  // in the word register. A link whose local boundary moves against it shows
  // two neighbouring cycles.
  int word_cycles [LINKS][24];

  initial
    for (int link = 0; link < LINKS; link++)
      for (int cycle = 0; cycle < 24; cycle++) word_cycles[link][cycle] = 0;

  for (genvar link = 0; link < LINKS; link++) begin : g_word_probe
    always @(posedge dut.g_link[link].link_clk)
      if (links_running() && dut.g_link[link].link_unit.trained && dut.g_link[link].link_unit.receiver.at_sync
          && frame_now() >= 0 && frame_now() <= frames && dut.g_link[link].link_unit.receiver.frame_cycle < 24)
        word_cycles[link][dut.g_link[link].link_unit.receiver.frame_cycle]++;
  end

  // Frame cycle of each receiver's own counter, and of the proc sequencer's,
  // in the cycle where the synchronized frame_toggle changes. Two cycles show
  // that the synchronizer resolved differently from frame to frame, whether or
  // not the counter followed it.
  int toggle_cycles [LINKS][24];
  int proc_toggle_cycles [24];

  initial begin
    for (int link = 0; link < LINKS; link++)
      for (int cycle = 0; cycle < 24; cycle++) toggle_cycles[link][cycle] = 0;
    for (int cycle = 0; cycle < 24; cycle++) proc_toggle_cycles[cycle] = 0;
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_toggle_probe
    always @(posedge dut.g_link[link].link_clk)
      if (links_running() && dut.g_link[link].link_unit.trained && dut.g_link[link].link_unit.receiver.boundary
          && frame_now() >= 0 && frame_now() <= frames && dut.g_link[link].link_unit.receiver.frame_cycle < 24)
        toggle_cycles[link][dut.g_link[link].link_unit.receiver.frame_cycle]++;
  end

  always @(posedge dut.proc_clk)
    if (loaded && dut.processing.sequencer.boundary && frame_now() >= 0 && frame_now() <= frames
        && dut.processing.sequencer.frame_cycle < 18)
      proc_toggle_cycles[dut.processing.sequencer.frame_cycle]++;

  function automatic string histogram(int counts [24]);
    string text;
    text = "";
    for (int cycle = 0; cycle < 24; cycle++)
      if (counts[cycle] > 0) text = {text, text == "" ? "" : ", ", $sformatf("%0d in %0d", cycle, counts[cycle])};
    return text == "" ? "never seen" : text;
  endfunction

  // Bench frame of a 12-bit frame number seen now, taken as the nearest one
  // to the frame the number is expected for.
  function automatic longint frame_now();
    return floor_div(floor_div($time - ORIGIN_PS, TICK_PS) - TICKS * preamble, TICKS);
  endfunction

  function automatic longint frame_of(logic [11:0] number, longint near);
    longint delta;
    delta = floor_mod(longint'(number) - near, 4096);
    return near + (delta >= 2048 ? delta - 4096 : delta);
  endfunction

  // Frame masks, taken where proc stores them for the decision unit. Frame
  // numbers are only known from the resync before frame 0 on, so a copy
  // that is not one to three frames old counts as out of place from then on.
  always @(posedge dut.proc_clk)
    if (loaded && dut.processing.frame_cycle == 5'd1 && !dut.processing.reset_voted) begin
      longint now;
      longint frame;
      int     lag;
      now = frame_now();
      frame = frame_of(dut.processing.copied_frame - number_offset(now - 2), now - 2);
      lag = int'(now - frame);
      if (lag >= 1 && lag <= 3) begin
        if (frame >= 0 && frame < frames) begin
          masks_seen++;
          if (lag < copy_lag_min) copy_lag_min = lag;
          if (lag > copy_lag_max) copy_lag_max = lag;
          seen_mask[frame + preamble] = {!dut.processing.copied_valid, 1'b0, dut.processing.copied_mask};
        end
      end else if (now >= 3 && now < frames + 3) begin
        masks_misplaced++;
        if (masks_misplaced <= 5)
          $display("FAIL frame mask of frame number %0d seen in frame %0d", dut.processing.copied_frame, now);
      end
    end

  // proc schedule realignments during the model frames
  int realignments = 0;

  always @(posedge dut.proc_clk)
    if (loaded && dut.proc_realign && frame_now() >= 0 && frame_now() < frames) realignments++;

  // decision writes, in ticks after the frame's last bit is due
  always @(posedge dut.proc_clk)
    if (loaded && dut.decision_write) begin
      longint now;
      longint frame;
      real    ticks;
      now = frame_now();
      frame = frame_of(dut.decision_frame - number_offset(now - 7), now - 7);
      ticks = real'($time - tick_time(TICKS * (frame + 1))) / TICK_PS;
      if (ticks >= 0.0 && ticks < 96.0) begin
        if (frame >= 0 && frame < frames) begin
          writes_seen++;
          writes[frame + preamble]++;
          if (ticks < write_ticks_min) write_ticks_min = ticks;
          if (ticks > write_ticks_max) write_ticks_max = ticks;
        end
      end else if (now >= 12 && now < frames + 12) begin
        writes_misplaced++;
        if (writes_misplaced <= 5)
          $display("FAIL decision of frame number %0d written in frame %0d", dut.decision_frame, now);
      end
    end

  function automatic bit planted_on(longint frame, int link);
    for (int i = 0; i < crc_errors; i++)
      if (crc_error_frame[i] == frame && crc_error_link[i] == link) return 1'b1;
    return 1'b0;
  endfunction

  task automatic link_results();
    int     bad_reports;
    longint first_trained;
    longint last_trained;
    bit     all_trained;

    all_trained = 1'b1;
    bad_reports = 0;
    first_trained = -1;
    last_trained = -1;
    for (int link = 0; link < LINKS; link++) begin
      int planted;
      int on_probe;
      int missed;
      int retrains;
      bit dropped;

      planted = 0;
      on_probe = 0;
      missed = 0;
      for (int i = 0; i < crc_errors; i++)
        if (crc_error_link[i] == link) begin
          planted++;
          on_probe += probe_failed[crc_error_frame[i] + preamble][link];
          missed += !bad_seen[crc_error_frame[i] + preamble][link];
        end
      dropped = 1'b0;
      for (int i = 0; i < drops; i++) dropped |= drop_link[i] == link;
      retrains = trained_time[link] < 0 ? 0 : retrain_count[link] - retrains_before[link];

      if (trained_time[link] < 0 || trained_time[link] > tick_time(0)) all_trained = 1'b0;
      if (trained_time[link] >= 0 && (first_trained < 0 || trained_time[link] < first_trained))
        first_trained = trained_time[link];
      if (trained_time[link] > last_trained) last_trained = trained_time[link];

      $display("link %0d: drift %0.3f ps/us, trained at %0.1f us, %0d retrains and %0d losses after that, %0d probe failures, %0d bad frames (%0d planted), %0d CRC errors, taps %0d %0d %0d %0d, eyes %0d %0d %0d %0d",
               link, drift_span_ps == 0 ? 0.0 : drift_rate_ps_per_us[link], trained_time[link] / 1.0e6,
               retrains, losses[link], probe_failures[link], bad_frames[link], planted, crc_counts[link],
               taps[link][0], taps[link][1], taps[link][2], taps[link][3],
               eye_widths[link][0], eye_widths[link][1], eye_widths[link][2], eye_widths[link][3]);

      // A link without a planted drop must stay trained and lose exactly the
      // frames planted on it and one frame for each failed probe. A planted
      // frame that is also a probed frame fails that probe and is one bad
      // frame.
      if (!dropped) begin
        item($sformatf("link %0d stays trained", link), trained_time[link] >= 0 && retrains == 0 && losses[link] == 0,
             $sformatf("%0d retrains, %0d losses", retrains, losses[link]));
        item($sformatf("link %0d bad frames", link), bad_frames[link] == planted + probe_failures[link] - on_probe,
             $sformatf("%0d, %0d planted, %0d failed probes, %0d of them on a planted frame", bad_frames[link],
                       planted, probe_failures[link], on_probe));
        if (clean_links)
          item($sformatf("link %0d clean", link), probe_failures[link] == 0 && bad_frames[link] == 0,
               $sformatf("%0d failed probes, %0d bad frames", probe_failures[link], bad_frames[link]));
        if (planted > 0)
          item($sformatf("link %0d planted frames bad", link), missed == 0,
               $sformatf("%0d of %0d planted frames not counted bad", missed, planted));
        for (int k = -preamble; k < frames + postamble && bad_reports < max_report; k++)
          if (bad_seen[k + preamble][link] && !probe_failed[k + preamble][link] && !planted_on(k, link)) begin
            bad_reports++;
            $display("bad frame: link %0d frame %0d is neither planted nor a failed probe's", link, k);
          end
      end
    end

    // A dropped link is masked from its first dropped frame and comes back
    // once, for good.
    for (int i = 0; i < drops; i++) begin
      int  link;
      int  back;
      int  flips;
      bit  masked;
      link = drop_link[i];
      back = -1;
      flips = 0;
      for (int k = drop_first[i]; k < frames; k++) begin
        masked = seen_mask[k + preamble][link] || seen_mask[k + preamble][7];
        if (k >= drop_last[i] && !masked && back < 0) back = k;
        if (back >= 0 && masked) flips++;
      end
      if (back < 0)
        $display("link %0d dropped for frames %0d to %0d: still masked at frame %0d", link, drop_first[i],
                 drop_last[i] - 1, frames - 1);
      else
        $display("link %0d dropped for frames %0d to %0d: unmasked again from frame %0d, %0d frames (%0.1f us) %s",
                 link, drop_first[i], drop_last[i] - 1, back, back - drop_last[i], (back - drop_last[i]) * 0.2,
                 "after the drop");
      item($sformatf("link %0d back after its drop", link), back >= 0 && flips == 0 && losses[link] > 0,
           back < 0 ? "still masked at the end" : $sformatf("from frame %0d, masked again in %0d frames", back, flips));
    end

`ifndef LINK_COUNTERS
    $display("link status: this link unit has no probe, CRC or eye outputs, so no frame is taken as probe-masked");
`endif
    $display("training: links trained %0.1f to %0.1f us after the link reset ended at %0.1f us",
             (first_trained - link_reset_end) / 1.0e6, (last_trained - link_reset_end) / 1.0e6,
             link_reset_end / 1.0e6);
    item("links trained before frame 0", all_trained,
         $sformatf("last at %0.1f us, frame 0 at %0.1f us", last_trained / 1.0e6, tick_time(0) / 1.0e6));
    $display("frame masks: %0d model frames seen, copied %0d to %0d frames after their own",
             masks_seen, copy_lag_min, copy_lag_max);

    // frames lost per link
    for (int link = 0; link < LINKS; link++) begin
      int lost;
      lost = 0;
      for (int k = 0; k < frames; k++)
        lost += seen_mask[k + preamble][7:6] == 2'b00 && seen_mask[k + preamble][link]
                && !control[k + preamble][32 + link];
      $display("frame masks: link %0d masked in %0d of %0d model frames beyond the model's mask", link, lost, frames);
    end
    for (int link = 0; link < LINKS; link++) begin
      string cycles;
      cycles = "";
      for (int cycle = 0; cycle < 24; cycle++)
        if (word_cycles[link][cycle] > 0)
          cycles = {cycles, cycles == "" ? "" : ", ", $sformatf("%0d in %0d", cycle, word_cycles[link][cycle])};
      $display("link %0d word 0: frame cycle %s", link, cycles == "" ? "never seen" : cycles);
    end
    for (int link = 0; link < LINKS; link++)
      $display("link %0d toggle: frame cycle %s", link, histogram(toggle_cycles[link]));
    $display("proc toggle: frame cycle %s", histogram(proc_toggle_cycles));
    item("frame masks in place", masks_misplaced == 0 && masks_seen == frames,
         $sformatf("%0d of %0d model frames, %0d out of place", masks_seen, frames, masks_misplaced));
    $display("processing: decision bytes written %0.2f to %0.2f ticks after the frame's last bit, launched at %0d",
             write_ticks_min, write_ticks_max, latency);
    $display("processing: %0d realignments of the schedule during the model frames", realignments);
    begin
      int once;
      once = 0;
      for (int k = 0; k < frames; k++) once += writes[k + preamble] == 1;
      item("decision writes", once == frames && writes_seen == frames && writes_misplaced == 0
                              && write_ticks_max < latency,
           $sformatf("%0d of %0d model frames written once, %0d writes in all, %0d out of place", once, frames,
                     writes_seen, writes_misplaced));
    end
  endtask
