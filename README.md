# Level-1 track trigger board

FPGA image for the Level-1 track trigger of one drift-chamber octant on an
LFE5U-85F-8BG756. Six 480 Mb/s LVDS links bring up to 120 segments per 200 ns
frame, eight Hough finder engines score 240 curvature-by-dip hypotheses for up
to 16 seeds, four associator and helix-fitter lanes fit the peaks, and eight
cut sets give the decision bits, of which four leave on LVDS pairs a fixed
number of reference ticks after the frame's last bit. A 64-frame latency
ring keeps every frame, accepted frames go out as UDP datagrams on the RGMII
port, and register requests arrive on the same port. Protected state is
triplicated and block RAM carries SECDED.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | chamber model, generator, link frame, finder, lanes, fit, cuts, table formats, bit for bit |
| doc/interface.rst | board ports, accept line, decision outputs, readout format, register map, collision outcomes |
| doc/operation.rst | frame timing, run states, loss and relock, resets |
| doc/clocks.rst, doc/pins.rst | clock plan and the pin and bank plan |
| doc/protection.rst | triplication, SECDED, scrubbing, the one-frame argument |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/library.rst, doc/link.rst, doc/frame.rst, doc/finder.rst, doc/lane.rst, doc/decision.rst, doc/readout.rst, doc/ethernet.rst, doc/registers.rst | unit design notes |
| doc/budget.rst | resource budget |
| doc/faults.rst | the planted-fault check |
| runs/ | run records |

## Building and testing

The tools are the ones on the `chip` machine image: yosys 0.69 with
read_slang, nextpnr-ecp5 0.11.1, Project Trellis, Verilator 5.046 and
Python 3.11 with numpy and pytest.

    make test        # what CI runs (.ci/run calls it)
    make pnr         # place and route on seeds 1 to 4, side by side
    make release     # pnr, the long benches and the physics figures

`make test` generates the constants and tables from the model, then runs
the lint, the model and script tests, the LPF check, every unit bench, the
proc-core bench with its CI upset runs, the pin-level bench, the Icarus
four-state run, whole-design synthesis and packing, the netlist TMR and
copy-group checks and the planted faults, side by side, and judges them
against tests/known_misses.txt.

Outside CI: `make -C tb/proc upsets` (20,000 upsets over the 10,000-event
run), `make -C tb/top coverage-all COVERAGE_MIN=90` (line coverage of five benches) and
`make -C tb/top netlist` (the pin-level bench on the synthesized netlist).

## Status

Each figure names the run or bench that made it and the commit it was made on.

| Item | State | Figure and source | Commit |
|---|---|---|---|
| Model efficiency, prompt tracks crossing all ten superlayers | met | 99.05 ± 0.03 % against at least 93 % (runs/model-physics.md, seed 1000, 20,000 + 20,000 events) | 52f6277 |
| Model rejection of background events by bit 0 | met | 90.45 ± 0.21 % against at least 40 % (same run) | 52f6277 |
| Model signal-event loss by bit 0 | met | 0.12 ± 0.02 % against at most 1 % (same run) | 52f6277 |
| Model tests | pass | 292 passed, 2 slow ones run on request (CI model-tests step) | 2f145fc |
| Finder engine, bit exact against the model | pass | tb/finder: 16,000 peaks, 3,200 at full occupancy, directed cases, reset and upset injection | 2f145fc |
| Finder engine out of context, 120 MHz | met | A10 152.9 to 170.3 MHz, A7 134.8 to 159.9 MHz at grade 8, four seeds (runs/ooc-finder.md, run 8) | cad1d11 |
| Lane, bit exact against the model | pass | tb/lane: all 15 steps, every track of 1,000 mixed events, full occupancy, table upsets, resets | 2f145fc |
| Lane out of context, 120 MHz | met | 133.2 to 133.8 MHz at grade 8, four seeds (runs/ooc-lane.md, run 12) | 727ae7b |
| Link unit out of context, 160 MHz | met | 165.6 to 168.1 MHz with the copies kept, four seeds (runs/ooc-link.md) | 4fd4bbd |
| Link training time | met | at most 570 us per training, so a training and its retry fit the 2 ms allowed (doc/link.rst); links train 477 to 480 us after reset in tb/top | 4fd4bbd |
| Decision and tick units out of context | met | 147.5 to 151.7 MHz for 120, 158.3 to 173.1 MHz for 53 (runs/ooc-decision.md) | 7911cb0 |
| Readout unit out of context | met | proc 135.6 to 143.5 MHz for 120, eth_tx 172.8 to 179.2 MHz for 167, three seeds, copies kept (runs/ooc-readout.md) | 54b5592 |
| MAC out of context, 167 MHz | met | eth_rx 172.1 to 172.7 MHz, eth_tx 170.4 to 173.9 MHz, three seeds, copies kept (runs/ooc-ethernet.md) | 54b5592 |
| Decision, buffer and tick bench | pass | tb/decision: 1,000 events, directed cut and vote cases, resets, resync, cut-set host port | 2f145fc |
| Proc-domain pipeline against the model | pass | tb/proc: every decision, track and peak of 300 frames with resets and masked links, and of 10,000 events | 2f145fc |
| 20,000 single upsets in protected state | pass, proc domain only | 20,000 upsets over the 10,000-event run: all 9,988 decisions right and every corrected upset counted; the same with 20,000 register upsets, two in a cycle (runs/upsets.md) | 54b5592 |
| Readout bench | pass | tb/readout: 180,637 checks over 6,000 frames with resets, stalls, drops and planted RAM upsets; 7 self tests caught | 2f145fc |
| Ethernet bench | pass | tb/eth: 896 checks of ARP, register requests, malformed frames, readout datagrams and resets; 15 self tests caught | 2f145fc |
| Register bench | pass | tb/registers: 896 checks of every register, guards, status codes, counters and resets; 5 self tests caught | 2f145fc |
| Pin-level bench | pass | tb/top: all 300 model frames decided right at exactly 8(k+1)+64 ticks, masks right, 16 failed probes cost 16 frames, no design assertion | 2f145fc |
| Four-state run (Icarus) | pass | no unknown control signal after each domain's reset, 34,133 samples (tb/fourstate) | 2f145fc |
| Line coverage, five benches merged | met | 93.3 % of 2,670 rtl/ lines for tb/top, tb/proc, tb/readout, tb/eth and tb/registers; tb/top and tb/proc alone 84.5 % (runs/coverage.md) | 5f0c593 with the readout edit of 8b86020 |
| Netlist smoke test | pass on the main path, fails on the whole design | 40 model frames right on the netlist of 75dd8ca; on the integrated netlist the simulation stops at time 0 because the bench's DP16KD model has no 9-bit mode (runs/netlist-smoke.md) | 75dd8ca, 2f145fc |
| Processing latency | met | decision written 117 proc cycles (1.30 us) after the frame's last bit is due; launch at L = 64 ticks (1.6 us) against 2.0 us (tb/proc) | 253c8c8 |
| I/O shell with the edge-clock bridge, place and route | met | every clock met on four seeds (doc/clocks.rst) | 98aea3d |
| LPF check against the pin plan, clock table and Trellis database | pass | tests/constraints | 2f145fc |
| Netlist TMR check, shared-voter mode | pass | 682 groups, 3,423 bits, three flip-flops each (run 10 netlist) | 8b86020 |
| Copy groups for the region constraints | pass | 3,696 groups, three copies each, no carry chain driving copies (run 10 netlist); main path 2,515 groups (run 8) | 8b86020 |
| Whole design, synthesis and packing | runs, does not fit | 62,031 LUT4, 6,098 CCU2C, 74,703 flip-flops, 99 DP16KD, 32 MULT18X18D (run 10); packed into 79,173 of 83,640 logic cells (94 %) and 89 % of the flip-flops (CI synth-pack step; runs/pnr-full.md; doc/budget.rst) | 8b86020, 734498c |
| Whole design, place and route | not reached | the heap placer fails its first legalisation at 94 % (run 9) | 2f145fc |
| Main path, place and route | not reached | 75 % of the logic cells and 78 % of the flip-flops; the static placer's strict legalisation did not finish in 79 minutes on three seeds (65 minutes without regions), and the heap placer failed its first legalisation (runs/pnr-full.md, run 8) | 4fd4bbd |
| CI (`make test` in a clean clone, empty HOME) | pass | 18 steps passed, 1 listed miss (tmr-check), 0 unexpected; 29 minutes 37 seconds (synthesis and packing 29 minutes, four-state run 20 minutes) | 734498c |
| Planted faults | pass | 5 caught (one in the LPF), 1 equivalent, 3 do not build (doc/faults.rst, CI faults step) | 2f145fc |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. **The whole design does not fit the device as built.** With the readout unit, the MAC and the register map added, synthesis gives 74,710 LUT4 equivalents and 74,706 flip-flops, which nextpnr packs into 94 % of the logic cells and 89 % of the flip-flops, and the heap placer fails its first legalisation (runs/pnr-full.md, run 9). The lanes (16,515), link units (12,374), MAC (4,016) and register map with its counters (4,324) are 1.5 to 2.3 times their estimates (doc/budget.rst). No clock of the whole design has a routed figure, hold is unchecked and no bitstream of the whole design exists.
2. **The main path does not finish placement either.** Without the readout unit, MAC and register map (commit 4fd4bbd) the design packs into 75 % of the logic cells and 78 % of the flip-flops. Global placement takes 12 minutes, but the static placer's strict legalisation had not finished after 79 minutes on three seeds, nor after 65 minutes without the region constraints, and the heap placer fails its first legalisation (runs/pnr-full.md, run 8). Three attempts have missed this target: the area reduction from 101 % to 75 % of the logic cells (run 4), the unmapping of rare set/reset and enable controls (1,197 to 386 control sets, run 6), and the removal of carry chains that fed several copies (runs 6 to 8). The limit is flip-flop density under nextpnr's rule of two set/reset lines per PLC tile; the finder engines hold 32,544 flip-flops and the lanes 15,469 (doc/budget.rst), and the next step is to move the engines' snapshots and the frame register's rings out of flip-flops.
3. **Only one voter per triplicated bit survives synthesis.** read_slang flattens the design, so the flow keeps the three flip-flops apart with keep attributes and synthesis merges the three voters into one shared majority. The requirement that the copies stay distinct is met for the flip-flops; the plan's three voters per bit is not, because the library's three-voter register costs about 7.5 LUT4 per bit, which the device cannot afford (doc/budget.rst). The strict netlist check (tmr-check) is a listed miss; the shared-voter check must pass.
4. **Lane tables use 14 EBRs per lane against the plan's 8**, because a 36-bit table with a scrub port takes two DP16KD in true dual-port mode; the device has EBRs to spare (99 of 208 used).
5. **Link drift margin.** A failed drift probe costs only its own frame at the bench's drift of 0.2 ps/us. In 5,000-frame drift runs, frames lost beyond one per failed probe were 6 at 0.4 ps/us and 95 at 0.8 ps/us. `make -C tb/top hooks` fails: the dropped link needs about 2,400 frames to retrain and the run ends 1,650 frames after the drop, and a planted CRC error on a probe frame is counted twice by the bench. The board's links are synchronous to the reference, so the physical drift is far slower; nothing has been measured on hardware.
6. **Not built:** the spy and playback memories; host writes of the lane tables (status 1); the frame-number recovery from link tags after a relock; the switch of retained logic to the local oscillator during a reference loss (the clock selector exists in the library only; DCSC does not route in nextpnr 0.11.1); the system PLL reset control; MDIO (the PHY must come up from its strapped defaults at 1000 Mb/s); registers for the readout unit's dropped accepts and the MAC's bad-frame and dropped-request counts, which are flagged but not counted.
7. **Not run:** the link-loss and reference-loss runs; a run past the 4,096-frame tag wrap after a link reset; upset injection outside the proc core (link, tick, ctrl, Ethernet and readout domains, the reset synchronizers and the register bridges); the crossing and region checks on a routed design; the independent link bench.
8. **Readout limits.** An event is read whole only when its accept latency is at most 472 ticks with the builder idle, or 192 ticks behind a full accept queue; later ones may come out empty although the accept latency register allows 504. The accept and reset command cross from tick in plain pulse synchronizers, and the tap frame numbers are unprotected, so one upset there can add or lose a command or misfile one cycle's ring writes. The ring epoch repeats after 16 proc resets. The event FIFO's EBR is read without its output register, which leaves about 1.7 ns of routing margin at 167 MHz (runs/ooc-readout.md).
9. **MAC limits.** Readout datagrams are broadcast until the readout host has sent a request or an ARP request. After a cut event the sender resynchronizes on the next word that looks like a header. A ctrl reset in the middle of a request runs it again, so a write can take effect twice (doc/interface.rst). The bus address and data registers are not triplicated, so an upset there spoils one operation.
10. **Register map limits.** The count crossings' unprotected step registers can add one wrong step after an upset, and the tick unit's register done flag is a plain flip-flop, so an upset there stalls the tick bridge until a tick reset. The board number crosses to proc as a slowly changing level.
11. **Netlist smoke test of the whole design fails** before its first frame: the integrated netlist builds (29 minutes), but the readout FIFO's block RAMs use 9-bit ports, which the bench's own DP16KD model (tb/top/netlist_cells.sv) does not cover, and IDDRX1F is missing from the target's model list (runs/netlist-smoke.md). The two-bench coverage target (`make -C tb/top coverage`) gives 84.5 % on the integrated tree; the five-bench target (`coverage-all`) gives 93.3 %.
12. **CI takes longer than twenty minutes**, about 30 minutes in a clean clone, because whole-design synthesis and packing alone take about 29 minutes on one core and the four-state run about 20 minutes.
13. **Edge clocks on the right side differ from the plan** where the fabric forces it, and nextpnr 0.11.1 does not write the edge-clock bridge's mode bit, so the flow patches the configuration before ecppack (doc/clocks.rst). Not tried on hardware.
14. **Assumed figures:** the PLL lock time (15 ms), the link arrival window (-100 to +50 ns), the DELAYF move latency and IDDRX2F latency are assumed and marked as such in the documents.
