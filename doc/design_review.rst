Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Rows 1 to 17 come from that
round and rows 18 to 21 from a second reading of the plan. Every finding has a
test or a run, and the last column says whether it exists and what it showed.
A row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 18 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A SECDED segment is 22 bits, so a ring one EBR wide gives one segment
       per proc cycle, 18 per frame against the 20 that a link sends and the
       72 reads that two buses need.
     - Serious
     - Each ring is two EBRs wide, and each frame is copied once, in 10
       cycles, into the frame register in proc that drives both buses, the
       lanes, the spies and the latency ring.
     - Top-level bench at full occupancy (every one of the 120 slots valid in
       every frame).
     - Passed in the proc-core bench (80 full-occupancy events) and the
       finder bench (200). The pin-level bench has not run at full
       occupancy.
   * - 2
     - Twelve bin-table reads per cycle in all 18 cycles use every port of
       six EBRs, so the scrubber never gets a port.
     - Serious
     - Bins are uniform in phi per superlayer (offset and shift), so engines
       hold no tables.
     - Synthesis report shows no EBR in an engine. Scrub-pass watchdog run.
     - Synthesis shows no EBR in any engine (runs/pnr-full.md, runs 2 and
       13, and the unit table of doc/budget.rst). The scrub-pass watchdog is
       built in the control unit but no run has shown it.
   * - 3
     - An A7 peak of six hits can hold all six inner superlayers or miss A4,
       U5 and V6, and a 4-bit total can't tell them apart.
     - Serious
     - The A7 bus sends A1 to V6 first and A7 engines keep a 3-bit inner
       count per hypothesis.
     - Directed finder bench cases with both patterns, and model tests of the
       rejection rule.
     - Passed: finder bench case inner_rejection and the model tests of the
       rule.
   * - 4
     - Two upsets in neighboring cycles or registers give one rising edge of
       a domain's OR, and a ring word read four times counts one upset four
       times.
     - Serious
     - A pipelined population count of mismatch flags every cycle, and one
       designated counting read per buffer word.
     - Injection bench with adjacent pairs and the count check of the
       20,000-upset run.
     - Passed in the proc-core bench: 20,000 upsets over the 10,000-event
       run, and 20,000 register upsets two to a cycle, are each counted
       once (runs/upsets.md). The link, tick, ctrl and Ethernet domains are
       outside that bench.
   * - 5
     - A bit error that turns tag 5 into 7 overwrites a slot still being
       read, and a stale slot is used as frame 5.
     - Serious
     - Slots follow the link domain's own frame counter. The received tag and
       CRC result are stored with the slot, and a slot is used only when its
       tag is the frame being processed.
     - Link bench with corrupted tag bits and CRC errors in mid-traffic.
     - Seen in the link unit's own smoke bench (not committed). The
       independent link bench is not written.
   * - 6
     - One bit error in word 0 starts a sweep of up to 128 taps and masks the
       sector for over 128 frames.
     - Serious
     - A bad frame is masked alone and the taps kept. A link retrains after
       four bad frames in a row, and drift is followed on the known words.
     - Link bench: a single error costs exactly one frame, and a drift run
       completes without a retrain.
     - Pin-level bench: 16 failed drift probes cost 16 frames and no link
       retrains over 300 frames at 0.2 ps/us. Above that drift a probe can
       still cost a second frame (doc/link.rst). The independent link bench
       is not written.
   * - 7
     - After a proc reset or a relock, the tick side launches decision bytes
       left from earlier frames.
     - Serious
     - Decision bytes and latency-ring entries carry their frame number, a
       mismatch launches zeros or reads out an empty event, and a triplicated
       output enable in tick is cleared by any PLL-domain reset.
     - Proc reset in mid-traffic and a reference-loss run, checking every
       output frame.
     - Proc resets in mid-traffic pass in the proc-core bench, and the
       readout bench sees frames written before a proc reset read out as
       empty events. The reference-loss run has not been made.
   * - 8
     - An upset in a single bridge register writes the same wrong value into
       all three shadow copies, unseen and uncounted.
     - Serious
     - No master and shadow copies. Configuration is triplicated in its
       consumer domain, survives that domain's reset, and host writes are
       checked by read-back.
     - Domain reset keeps configuration. Injection into the bridge during a
       write shows the read-back mismatch.
     - A tick reset keeps L and the accept latency in the decision bench,
       and the register bench checks that configuration survives each target
       domain's reset. Injection into the bridge has not been run.
   * - 9
     - 240 hypothesis selects and counters and a 239-node compare tree need
       about 4,400 LUTs against 3,600.
     - Serious
     - Counts are snapshotted when a pass ends and an argmax scans about 30
       per cycle during the next pass.
     - Out-of-context run of one engine at 120 MHz with its LUT figure.
     - Passed: both variants meet 120 MHz at grade 8 on three seeds
       (runs/ooc-finder.md, run 9), A10 1,714 and A7 1,868 LUT4 with the
       copies kept. The engines now keep occupancy bitmaps instead of the
       counts, and the scan counts each chunk as it reads it.
   * - 10
     - About 1,240 triplicated bits and SECDED on every read port cost
       several thousand LUTs that no unit line named.
     - Serious
     - A bottom-up budget in the specification, no engine tables, 72-bit
       buffer words and no master copies.
     - Full synthesis utilization against the bottom-up budget.
     - Run: the whole design needs 74 % of the logic cells and 57 % of
       the flip-flops and places and routes (runs/pnr-full.md, runs 13
       and 16).
       The lanes, link units and MAC stay 1.4 to 2.1 times their estimates
       (doc/budget.rst).
   * - 11
     - EBR clock-to-out, SECDED correction, routing to a DSP row and the
       multiplier need about 10.3 ns of the 11.1 ns cycle.
     - Serious
     - EBR output registers, correction in its own stage, registered
       multiplier inputs, units closed alone a third faster than their
       clocks.
     - Out-of-context lane run at 120 MHz.
     - Passed: 126.7 to 128.5 MHz at grade 8 on three seeds
       (runs/ooc-lane.md, run 17).
   * - 12
     - Two writes that narrow a cut straddle a frame boundary, and a write to
       L moves the launch time.
     - Minor
     - A configure and a running state. The bus refuses writes that shape a
       decision while running.
     - Such a write while running gets an error reply.
     - Passed in the register bench: 13 guarded addresses written while
       running get status 3 and reach no target.
   * - 13
     - 64 frames of 120 segments need at least 7 EBRs, not 3.
     - Minor
     - 16 EBRs for the four spies, all in proc.
     - 64-frame record and playback test.
     - Passed in the spy unit's own bench (tb/spy): all four spies record
       64 frames, read back through the host port and play back bit for bit
       (doc/spy.rst). The unit is not yet connected in the design.
   * - 14
     - A seed interval of 5 cycles gives 20 cycles of work in an 18-cycle
       frame, so a lane's latency drifts.
     - Minor
     - Four fixed seed slots per 18 cycles.
     - Fixed-latency assertion in the lane and top-level benches.
     - Passed: the lane bench checks every track's latency and the proc-
       core bench every decision's write cycle.
   * - 15
     - Spy memories collect upsets over hours of playback.
     - Minor
     - A spy in playback is scrubbed like a table.
     - Injection during playback.
     - Passed in tb/spy: single errors planted in played words are
       corrected and counted once, double errors reported as uncorrectable.
       The unit is not yet connected in the design.
   * - 16
     - A per-bank ECLKSYNCB with a per-side CLKDIVF leaves one bank's SCLK
       with no defined phase to its ECLK.
     - Minor
     - One ECLKSYNCB and one CLKDIVF per side, the neighbor bank's edge clock
       and the edge-clock bridge to the right side.
     - Placed design and the constraint check.
     - The I/O shell routes with the edge clocks on four seeds and packs
       (doc/clocks.rst), and so does the whole design (runs/pnr-full.md,
       run 13). The right side differs from the plan where the fabric
       forces it. The LPF check passes.
   * - 17
     - nextpnr --pack-only does no timing analysis, so a changed FREQUENCY
       line passes.
     - Minor
     - An LPF check against the pin plan, the clock table and the Trellis
       database, with synthesis and simulation in parallel in CI.
     - The planted constraint fault is caught by the LPF check.
     - Passed: the planted LOCATE fault (F001 in tests/cases/faults.csv) is
       caught by the LPF check.
   * - 18
     - One upset in the last flip-flop of a domain's reset synchronizer
       clears all three copies of every state machine in the domain at once.
     - Serious
     - Each domain has three synchronizers, and their vote resets every copy
       and the untriplicated logic, so one upset in any synchronizer
       flip-flop resets nothing. A first fix gave each copy its own
       synchronizer, but nextpnr puts all flip-flops of a logic tile on one
       set/reset net, so the copies of a register could never share a tile
       (runs/pnr-full.md, run 16).
     - Injection into the synchronizer flip-flops in the injection bench.
     - Built and used by every triplicated register. Injection into the
       synchronizer flip-flops has not been run.
   * - 19
     - With the reference off for hours, PLL domains have no clock, so
       triplicated configuration and tables are never corrected and upsets
       accumulate until they outvote.
     - Serious
     - While the system PLL is out, the retained registers, tables and scrub
       agents run from the local oscillator through a glitch-free clock
       selector and stay outside the domain reset.
     - Reference-loss run with upsets injected during the loss.
     - The clock selector is in the library (fabric, because DCSC does not
       route in nextpnr 0.11.1) but not yet in the top level. Not run.
   * - 20
     - The 12-bit tag wraps every 4,096 frames, which is a multiple of the
       four ring slots, so after a reset of a link domain its old slots pass
       the tag check when the count comes round.
     - Serious
     - Each link stays masked from its reset until it has written four fresh
       frames, and entries in the latency ring and decision buffer are
       invalidated at reset.
     - Link-domain reset in mid-traffic held past 4,096 frames.
     - Built in the link unit. A run past 4,096 frames has not been made.
   * - 21
     - With two frame buffers, frame ``k + 2`` overwrites frame ``k`` while the
       lanes still associate frame ``k``'s last seeds.
     - Serious
     - The frame register keeps each frame until the last lane has read it:
       the lane buses repeat the finder buses' sequence from their own copy
       39 cycles later.
     - Proc-core bench comparing every track with the model at full
       occupancy, with frames that differ from one to the next.
     - Passed in the proc-core bench: every track and decision matches the
       model over 300 frames and 10,000 events with frames that differ from
       one to the next.
