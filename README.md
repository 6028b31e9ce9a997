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
| doc/library.rst, doc/link.rst, doc/frame.rst, doc/finder.rst, doc/lane.rst, doc/decision.rst, doc/readout.rst, doc/ethernet.rst, doc/registers.rst, doc/spy.rst | unit design notes |
| doc/budget.rst | resource budget |
| doc/faults.rst | the planted-fault check |
| runs/ | run records, among them runs/pnr-full.md (whole design), runs/regions.md (copy regions), runs/upsets.md (upset injection), runs/frame-timing.md (link frame timing, toggle resolution and reset-command runs) and runs/placement.png (placement of run 31, seed 1) |

## Building and testing

The tools are the ones on the `chip` machine image: yosys 0.69 with
read_slang, nextpnr-ecp5 0.11.1, Project Trellis, Verilator 5.046 and
Python 3.11 with numpy and pytest.

    make test        # what CI runs (.ci/run calls it)
    make pnr         # place and route on seeds 1 to 4, side by side
    make pnr TMR_REGIONS=0   # the same without the region constraints (known issue 2)
    make release     # pnr, the long benches, the upset runs, coverage, the netlist smoke test and the physics figures

`make test` generates the constants and tables from the model, then runs
the lint, the model and script tests, the LPF check, every unit bench, the
proc-core bench with its CI upset runs, the pin-level bench with its frame
timing, reset-command and upset-injection runs, the Icarus four-state run,
whole-design synthesis and packing, the netlist TMR, copy-group and I/O
register checks and the planted faults, side by side, and judges them
against tests/known_misses.txt.

Outside CI: `make -C tb/proc upsets` (20,000 upsets over the 10,000-event
run), `make -C tb/top upsets-long` (20,000 upsets at the pins),
`make -C tb/top hooks` (planted link faults, known issue 5),
`make -C tb/top coverage-all COVERAGE_MIN=90` (line coverage of five benches) and
`make -C tb/top netlist` (the pin-level bench on the synthesized netlist) and
`python3 scripts/logic_depth.py build/synth/trigger_top.json` (LUT levels in
front of the flip-flops of each clock).

Every routed seed of `make pnr` is followed by the region check, the hold
check and the clock-crossing check (`scripts/check_regions.py`,
`scripts/check_hold.py`, `scripts/check_crossings.py` with
`flow/crossings.txt`) and packs a bitstream. Each seed starts from an empty
folder, and the target fails when any step of any seed fails. Seed 1 is the
committed seed.

## Status

Each figure names the run or bench that made it and the commit it was made on. The release RTL is that of commit f927fc7, restored by 5b25989 after run 32: the frame counters of 499d9a1 that keep their boundary while the toggle synchronizer alternates, the logic of each fast clock mapped against its own depth, and the link reset released through a second synchronizer. The place-and-route figures come from run 31 on that RTL, the coverage figure and the netlist smoke test from the same RTL and netlist, and the CI figures from 5b25989, whose synthesized netlist has the same SHA-256 as run 31's; later commits change documents and run records only. Rows marked e6e3323 or earlier were checked there and again, where a CI step covers them, by the CI run of 5b25989.

| Item | State | Figure and source | Commit |
|---|---|---|---|
| Model efficiency, prompt tracks crossing all ten superlayers | met | 99.05 ± 0.03 % against at least 93 % (runs/model-physics.md, seed 1000, 20,000 + 20,000 events) | 52f6277 |
| Model rejection of background events by bit 0 | met | 90.45 ± 0.21 % against at least 40 % (same run) | 52f6277 |
| Model signal-event loss by bit 0 | met | 0.12 ± 0.02 % against at most 1 % (same run) | 52f6277 |
| Model tests | pass | 292 passed, 2 slow ones run on request (CI model-tests step) | e6e3323 |
| Finder engine, bit exact against the model | pass | tb/finder: 16,000 peaks, 3,200 at full occupancy, directed cases, reset and upset injection; `full` 160,000 peaks | 4ecde16 |
| Finder engine out of context, 120 MHz | met | model constants: A10 172.6 to 197.7 MHz, A7 172.7 to 186.8 MHz; copies kept or stress constants: 145.9 to 185.2 MHz; grade 8, three seeds (runs/ooc-finder.md, run 9) | 4ecde16 |
| Lane, bit exact against the model | pass | tb/lane: all 15 steps, every track of 1,000 mixed events, full occupancy, table upsets, resets | 09ab5fb |
| Lane out of context, 120 MHz | met | 126.7 to 128.5 MHz at grade 8, three seeds (runs/ooc-lane.md, run 17) | 09ab5fb |
| Link unit out of context, 160 MHz | met | 164.5 to 166.5 MHz with the copies kept, three seeds (runs/ooc-link.md, area cut) | d22208e |
| Link training time | met | at most 570 us per training, so a training and its retry fit the 2 ms allowed (doc/link.rst); links train 477 to 480 us after reset in tb/top | 4fd4bbd |
| Decision and tick units out of context | met | 147.5 to 151.7 MHz for 120, 158.3 to 173.1 MHz for 53 (runs/ooc-decision.md) | 7911cb0 |
| Readout unit out of context | met | proc 135.6 to 143.5 MHz for 120, eth_tx 172.8 to 179.2 MHz for 167, three seeds, copies kept (runs/ooc-readout.md) | 54b5592 |
| MAC out of context, 167 MHz | met | eth_rx 167.3 to 189.9 MHz, eth_tx 171.0 to 178.0 MHz, three seeds, copies kept (runs/ooc-ethernet.md, run 2) | 1d5fd83 |
| Decision, buffer and tick bench | pass | tb/decision: 1,000 events, directed cut and vote cases, resets, resync, cut-set host port, and the `latency_ticks` range: writes of 60, 40, 1, 0 and 81 dropped, every launch at 61 and 80 right (`make -C tb/decision latency`) | de520fe, 0353aa1 |
| Proc-domain pipeline against the model | pass | tb/proc: every decision, track and peak of 300 frames with resets and masked links, and of 10,000 events | e6e3323 |
| 20,000 single upsets in protected state | pass, proc domain only | 20,000 upsets over the 10,000-event run: all 9,988 decisions right and every corrected upset counted; the same with 20,000 register upsets, two in a cycle (runs/upsets.md, rerun on the voted reset) | 9d5c200 |
| Readout bench | pass | tb/readout: 181,379 checks over 6,000 frames with resets, stalls, drops and planted RAM upsets; 7 self tests caught | de520fe |
| Ethernet bench | pass | tb/eth: 896 checks of ARP, register requests, malformed frames, readout datagrams and resets; 15 self tests caught | e6e3323 |
| Register bench | pass | tb/registers: 896 checks of every register, guards, status codes, counters (the tick RAM counts included) and resets; 5 self tests caught | 0353aa1 |
| Spy and playback unit bench | pass, unit alone | tb/spy, written from doc/spy.rst: 15,402,556 checks of recording, playback bit for bit, mode boundaries, host access, refused writes, scrubbing, resets and upsets; 26 self tests caught | e6e3323 |
| Spy unit out of context, 120 MHz | not met | 99.7 to 104.5 MHz at grade 8, three seeds; 7,134 LUT4, 4,422 flip-flops, 16 DP16KD (runs/ooc-spy.md) | ea643e5 |
| Pin-level bench | pass | tb/top: all 300 model frames decided right at exactly 8(k+1)+64 ticks, masks right, no design assertion (CI top-bench step) | e6e3323 |
| Pin-level hooks run | fails on one frame | 3,199 of 3,200 model frames right with planted CRC errors and a dropped link; link 0 loses frame 696 beside its failed probe frame 695 (known issue 5) | e6e3323 |
| Link frame timing at the pins | pass | `make -C tb/top frame-timing`: clean bit boundaries (jitter 0 and 15 ps, no drift) with no failed probe, bad or masked frame; three early and three late links through a resync at frame numbers 1301, 2442 and 700, frame 0 decided from all six links and read out with mask 0; the accept slots moved 1 to 3 ticks, no read-while-write assertion, decisions and readout as doc/link.rst and doc/decision.rst give (CI top-frame-timing step) | e6e3323 |
| Frame toggle resolution at the pins | pass | `make -C tb/top toggle-jitter`: the tick or proc clock drawn 0 or 1 ps late per edge (or 4,167 ps at the bench's other divider phase), six links around each path split; 0 of 200 frames masked beyond the model's mask on every link and no realignment of the proc schedule, against 50 and 51 masked frames on the links at the splits and 102 realignments on 76b686e (runs/frame-timing.md, CI top-frame-timing step) | 499d9a1 |
| Frame toggle resolution at the proc core | pass | `make -C tb/proc jitter`: every toggle 0 or 1 proc cycle late at random, 10,375 checks passed, against 5,089 failures and 168 realignments on 76b686e (CI proc-bench step) | 499d9a1 |
| Reset command against waiting events | pass | `make -C tb/top reset-command`: 30 trials of twelve accepts five frames apart with a reset command over every point of an event; every event the MAC had not taken is discarded and the first event after the command carries counter 0; 10 self tests caught (CI top-reset-command step) | e6e3323 |
| Upset injection at the pins | pass | `make -C tb/top upsets-ci`: 400 upsets in the ctrl unit, the power-on register, the edge-clock start, the RAM count registers, the domain upset counters and the tick commands, and 40 decision buffer upsets, with no decision, readout word, reset or mask changed and every register upset and buffer correction counted; 300 upsets in one 8-bit domain count all counted; 6 self tests caught (CI top-upsets step). `make -C tb/top upsets-long`: 20,000 upsets and 1,000 buffer upsets over 10,000 model frames, 19,603 register upsets and 1,000 corrections counted as predicted, the 269 datagrams as without upsets; the target fails on model frames 696 and 3502, which the run without upsets loses too (known issue 5) | e6e3323 |
| Accept and decision registers in IOLOGIC | pass | `scripts/check_io_registers.py` on the packed netlist: the accept sample and the four decision output registers (asynchronous clear) sit in the IOLOGIC of their pads (CI io-registers step) | e6e3323 |
| External interface budgets | decisions and RGMII transmit met, accept window open, RGMII receive not met | doc/pins.rst, External timing; the clock-network and PLL figures are assumed (known issues 14 and 12) | de520fe |
| Four-state run (Icarus) | pass | no unknown control signal after each domain's reset, 34,133 samples (tb/fourstate) | e6e3323 |
| Line coverage, five benches merged | met | 92.6 % of 2,802 rtl/ lines for tb/top, tb/proc, tb/readout, tb/eth and tb/registers, the spy unit not included (runs/coverage.md) | f927fc7 |
| Netlist smoke test | pass | 40 model frames and 9,457 idle frames right on the whole-design netlist of run 31, launch at 8(k+1)+64, no design assertion; `netlist-bad` reported its changed frame 20 alone (runs/netlist-smoke.md) | f927fc7 |
| Processing latency | met | decision written 117 proc cycles (1.30 us) after the frame's last bit is due; launch at L = 64 ticks (1.6 us) against 2.0 us (tb/proc) | 253c8c8 |
| I/O shell with the edge-clock bridge, place and route | met | every clock met on four seeds (doc/clocks.rst) | 98aea3d |
| LPF check against the pin plan, clock table and Trellis database | pass | tests/constraints | 2f145fc |
| Netlist TMR check, shared-voter mode | pass | 654 groups, 3,355 bits, three flip-flops each (CI) | 5b25989 |
| Copy groups for the region constraints | pass | 3,628 groups, 3,550 flip-flops per copy, no carry chain driving copies (CI) | 5b25989 |
| Whole design, synthesis and packing | pass | 47,410 LUT4, 6,067 CCU2C, 51,064 flip-flops, 99 DP16KD, 32 MULT18X18D; packed into 64,186 of 83,640 logic cells (77 %) and 61 % of the flip-flops (runs/pnr-full.md, run 31; doc/budget.rst has run 22's unit figures) | f927fc7 |
| LUT levels in front of the flip-flops, by clock | measured | link_l and link_r 6 (10 when the design was mapped as one), proc 11 (13), eth_tx 6 (8), eth_rx 4 (6), tick 7 (12), ctrl 16 (17) (`scripts/logic_depth.py`, doc/clocks.rst, runs 25 and 31) | f927fc7 |
| Whole design, place and route, every clock | met on the committed seed 1 and on seed 3; seeds 2 and 4 miss link_clk_left | seed 1: link_clk_left 123.5 MHz against 120, link_clk_right 136.5, proc_clk 97.4 against 90, eth_tx 166.4 and eth_rx 177.6 against 125, tick 116.8 against 40, ctrl 75.1 against 25; seed 3 meets every clock (link_clk_left 138.4); seeds 2 and 4 miss link_clk_left at 117.6 and 119.8 MHz; without region constraints, every seed packs a bitstream (runs/pnr-full.md, run 31; known issue 1) | f927fc7 |
| Hold on the routed design | met | no negative slack on any of the four seeds, worst 0.317 ns, nextpnr's minimum delays, no clock skew assumed (`scripts/check_hold.py`, doc/clocks.rst, run 31) | f927fc7 |
| Clock crossings on the routed design | met | every crossing listed, synchronized as listed and within its bound on all four seeds (`scripts/check_crossings.py`, `flow/crossings.txt`, run 31) | f927fc7 |
| Copies in separate regions on the routed design | met only with five clocks missed | with `flow/pnr/tmr_regions.py` every copy lies in its stripe, hold and crossings met, but link_clk_right 61.7, eth_tx 74.8, link_clk_left 99.5, eth_rx 97.1 and proc 88.3 MHz (run 18, seed 1, runs/regions.md); the timing runs without the constraints have 7,827 to 7,853 of 10,650 copy flip-flops outside their stripes (run 31) | 5813589, f927fc7 |
| CI (`make test` in a clean clone, empty HOME) | pass, over its time aim | 23 steps passed, 1 listed miss (tmr-check), 0 unexpected; 23 minutes 19 seconds for 5b25989 beside a netlist smoke build and a routed timing check (top-level upset injection 19.7 minutes, synthesis and packing 15.9 minutes), and 24 minutes 16 seconds for 5a40fbb beside four place-and-route runs and the coverage runs, against 11 minutes 4 seconds for bee18cf on an idle machine; 5b25989's synthesized netlist is byte-identical to that of run 31 | 5b25989, 5a40fbb |
| Planted faults | pass | 5 caught (one in the LPF), 1 equivalent, 5 do not build, 1 line gone (doc/faults.rst, CI faults step) | 5b25989 |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. **The left link clock misses on two seeds of four.** Run 31 (the release, `TMR_REGIONS=0`) meets every clock on the committed seed 1 (link_clk_left 123.5 MHz) and on seed 3 (138.4 MHz), which meets the release rule, but seeds 2 and 4 miss link_clk_left at 117.6 and 119.8 MHz. Seeds 1 and 2 are limited by the link reset's release: the placer keeps the synchronizer stages near the reset request's source at the top right of the device, 4.0 to 4.4 ns from the vote that drives the link's reset net (8.1 to 8.5 ns in all, doc/link.rst, Resets). Seed 4 is limited by the link status read, from a receiver's voted active pair through its pair multiplexer into the side's answer register (8.35 ns). Run 32 held the link status in plain registers before the side's select and put two more one-stage synchronizers into the link reset: seeds 2, 3 and 4 met every clock, but the committed seed 1 missed at 117.7 MHz, because the extra stages stayed beside the request's source as well, so it was not kept (runs/pnr-full.md). The walker and timer loops of the link's training and probe control, which limited runs 22 to 27, are six LUT levels deep since the logic of each fast clock is mapped against its own depth (doc/clocks.rst, Logic mapping), and on no seed's worst path. The lanes (15,395 LUTs), link units (11,880) and MAC (3,798) stay 1.5 to 2.2 times their estimates (doc/budget.rst, run 22).
2. **The copies are placed in separate regions only at the cost of the clocks.** Three forms of the region constraint were tried on the whole design. Column stripes over all logic sites and over flip-flop sites both stalled nextpnr's annealing refinement (run 14), because a swap can push a copy out of its region, after which nextpnr's bel draw for it never ends (runs/regions.md). The form in `flow/pnr/tmr_regions.py` puts the copies on flip-flop sites of their stripes in every second row and holds every flip-flop that moves alone in a fourth region. It places and routes the whole design with every copy in its stripe, hold and crossings met (run 18, seed 1, 62 minutes), but link_clk_right falls to 61.7 MHz, eth_tx_clk to 74.8, link_clk_left to 99.5, eth_rx to 97.1 and proc_clk to 88.3 MHz (runs/regions.md). The timing runs are therefore made with `TMR_REGIONS=0`, and the region check fails on them (7,827 to 7,853 of 10,650 copy flip-flops outside their stripes in run 31). `make pnr` keeps the regions on.
3. **Only one voter per triplicated bit survives synthesis.** read_slang flattens the design, so the flow keeps the three flip-flops apart with keep attributes and synthesis merges the three voters into one shared majority. The requirement that the copies stay distinct is met for the flip-flops; the plan's three voters per bit is not, because the library's three-voter register costs about 7.5 LUT4 per bit, which the device cannot afford (doc/budget.rst). The strict netlist check (tmr-check) is a listed miss; the shared-voter check must pass.
4. **Lane tables use 14 EBRs per lane against the plan's 8**, because a 36-bit table with a scrub port takes two DP16KD in true dual-port mode; the device has EBRs to spare (99 of 208 used).
5. **Link drift margin and plain link flags.** The link unit's walking flag, last-pair flag and run-close flag are plain flip-flops rebuilt every cycle, and an upset in the run-close flag in the one cycle it is read can write a wrong centre during training (doc/link.rst). The ring path's delay line and ring word register are plain too, so an upset there writes one wrong segment that SECDED and the CRC do not see, which spoils that frame only. `make -C tb/top hooks` fails on one frame: link 0 loses frame 696 as well as its failed probe frame 695, because the probe's failed verdict came after the next frame's first nibbles had been sampled at the probe tap, while doc/link.rst says that a failed probe costs one frame (at 0.128 ps/us, well below the 0.73 ps/us the probes can follow). A longer move latency in the receiver removed that loss at 0 to 50 ps transitions but cost two other frames in the default run, so it was not kept. In 5,000-frame drift runs (before the present eye record), frames lost beyond one per failed probe were 6 at 0.4 ps/us and 95 at 0.8 ps/us. The board's links are synchronous to the reference, so the physical drift is far slower; nothing has been measured on hardware.
6. **Not built:** the connection of the spy and playback unit to the proc core, the register map and the latency ring (the unit itself is built and passes its own bench, doc/spy.rst; out of context it reaches 99.7 to 104.5 MHz against 120 and needs 7,134 LUT4 against the 1,200 of the requirements' estimate, runs/ooc-spy.md); host writes of the lane tables (status 1); the frame-number recovery from link tags after a relock; the switch of retained logic to the local oscillator during a reference loss (the clock selector exists in the library only; DCSC does not route in nextpnr 0.11.1); the system PLL reset control; MDIO (the PHY must come up from its strapped defaults at 1000 Mb/s); registers for the readout unit's dropped accepts and the MAC's bad-frame and dropped-request counts, which are flagged but not counted.
7. **Not run:** the link-loss and reference-loss runs; a run past the 4,096-frame tag wrap after a link reset; upset injection into the link, readout and Ethernet units' own state, the register bridges and the reset synchronizers as a target (`make -C tb/top upsets` covers the ctrl unit, the edge-clock start, the tick commands, the domain counts and the RAM count registers; one 1,000-upset run over every registered instance of the top, masked and counted with the readout unchanged, was made once and is not a target); the independent link bench. The `latency_ticks` range is tested at the tick unit's ports (tb/decision) and not at the pins, because tb/top has no register master.
8. **Readout limits.** An event is read whole only when its accept latency is at most 472 ticks with the builder idle, or 192 ticks behind a full accept queue; later ones may come out empty although the accept latency register takes up to 504 (480 to 504 are affected). The accept and reset commands are triplicated in tick but cross to proc in plain pulse synchronizers, and the tap frame numbers are unprotected, so one upset there can add or lose a command or misfile one cycle's ring writes. The readout sender ORs the mismatch flags of its four triplicated registers into one count step, so two upsets in the same cycle count once. An eth_tx reset in the last 30 or so cycles of an event, after the sender has moved to the next slot, loses that event instead of sending it again from its header. The ring epoch repeats after 16 proc resets. The event FIFO's EBR is read without its output register, which leaves about 1.7 ns of routing margin at 167 MHz (runs/ooc-readout.md).
9. **MAC limits.** Readout datagrams are broadcast until the readout host has sent a request or an ARP request. After a cut event the sender resynchronizes on the next word that looks like a header. A ctrl reset in the middle of a request runs it again, so a write can take effect twice (doc/interface.rst). The bus address and data registers are not triplicated, so an upset there spoils one operation. eth_rx compares the destination addresses byte by byte with the eth_tx address registers instead of a synchronized copy, so a frame that arrives while a guarded address write lands can be judged against a mix of the old and new address (doc/ethernet.rst).
10. **Register map limits.** The count crossings' unprotected step registers can add one wrong step after an upset, and the tick unit's register done flag is a plain flip-flop, so an upset there stalls the tick bridge until a tick reset. The board number crosses to proc as a slowly changing level.
11. **Edge clocks on the right side differ from the plan** where the fabric forces it, and nextpnr 0.11.1 does not write the edge-clock bridge's mode bit, so the flow patches the configuration before ecppack (doc/clocks.rst). Not tried on hardware.
12. **Assumed figures:** the PLL lock time (15 ms), the link arrival window (-100 to +50 ns), the DELAYF move latency and IDDRX2F latency are assumed and marked as such in the documents, and so are the clock-network delay (1.5 to 3.5 ns), the PLL phase and jitter and the board skews of the external budgets (doc/pins.rst, External timing). The hold check assumes no skew on the primary clock network, which nextpnr does not model, and takes the Trellis minimum delays, whose process, voltage and temperature corner is not documented; the worst slack is 0.317 ns (run 31), so a skew above that would fail (doc/clocks.rst).
13. **Limits of the routed checks.** The crossings through dual-clock memories (link rings, readout FIFO, Ethernet buffers, decision buffer LUT RAM) have no routed delay and rest on their protocols, crossings that start at a pin or a PLL lock output are not in the list, and crossings are not hold-checked. Where a unit document gives no bound, the list's bound is derived (one destination cycle for a synchronized bit, two for a held payload) and says so (`flow/crossings.txt`).
14. **External timing budgets.** The RGMII receive budget is not met: with the PHY's receive clock delay on, as ethernet.rst asks, the data hold at the IDDRX1F misses by up to 2.65 ns over the assumed 1.5 to 3.5 ns clock-network delay, and with it off the setup side fails outside 1.0 to 2.7 ns. A delay on the five receive inputs in their IOLOGIC would center the window, and the design has none. The accept line's window (stable 0.7 to 4.8 ns after the rising reference edge at the pins) is a requirement on the global trigger, whose figures are not known, so that budget is open. Both budgets also assume that the system PLL puts the tick edge on the reference edge, which has not been confirmed (doc/pins.rst).
15. **A double upset in a frame counter can leave it one cycle off.** The link and proc frame counters take a toggle within one cycle of their own wrap as on time, so that the boundary does not follow the synchronizer's resolution (doc/link.rst, Frame timing). Two copies of one counter struck at once, which the vote cannot mask, can therefore move the counter by one cycle for good, until the next reset or realignment, where before the next boundary repaired it. In proc that moves the schedule a cycle against the tick, which the read window and the decision buffer's crossing rule still cover for the default L; in a link unit it can move the ring path of a link at a split once. Single upsets are masked as before. `make -C tb/proc upsets-double` shows the wrong bus words of such a strike.
