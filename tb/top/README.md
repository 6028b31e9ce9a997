# Top-level testbench

The bench drives the board's pins the way the crate does and checks the
decision pairs against the reference model. It makes the 40 MHz reference and
the 25 MHz oscillator (37 ppm slow by default), and the simulation models in
`tb/models/` turn them into the board's clocks. Six links are serialized at
480 Mb/s on all 24 pairs, most significant bit of each nibble first, and
frame `k`'s last bit ends at tick `8 (k + 1)` plus a fixed delay. Every link
has its own static phase, every pair a few bits of extra skew, and each link
drifts slowly inside a bounded span. Each edge gets a random jitter. The
accept pair carries one slot per frame, idle except for a resync before
frame 0 and an accept every 37 frames.

## Phase drift

The links are synchronous to the same 40 MHz machine reference as the board,
so link data and edge clock have no frequency offset. Only the phase moves,
with temperature, by the order of picoseconds per second in a crate. A run of
a few milliseconds has to speed that up to show anything, but it must stay
slow against the receivers' eye probing, which comes round to each pair and
side about every 34 us and moves a centre by one 25 ps tap per failed probe.
A drift of 3 ps/us would be a frequency offset of 3 ppm, which the design
does not have to follow.

The bench therefore drifts the fastest link by 0.2 ps/us by default (the
others by 0.5 to 1 times that), back and forth over 600 ps. That is about
four times slower than one tap per probe round, and it still moves a link by
100 to 160 ps between training and the end of `make run` and by up to 250 ps
in `make hooks`, so the probes are exercised. The drift sweep below measures how
far the receivers go.

## Checks

The decision pairs are sampled in the middle of every tick. Frame `k` must
show bits 0 to 3 of its decision byte for exactly the eight ticks from
`8 (k + 1) + L`, and every other frame, idle ones included, must show zeros.
A frame passes when all eight samples are right. On `trigger_top` the bench
also reads, inside the design:

* the link mask that proc stores for every frame, which must equal the
  model's mask (a link with a planted CRC error is masked in exactly that
  frame, and no other link is ever masked),
* the status of every link unit (trained, retrains, failed probes, bad
  frames, taps and eye widths), taken after the last frame,
* the time of every decision buffer write.

A failed eye probe costs the probed frame by design, so a frame whose mask
has one more link, on which a probe failed in that frame, is checked against
the model's decision with that link masked too. In an ambiguous frame (see
Planted link faults) this holds for either of its two masks. Such frames are
counted as probe-masked. Every link without a planted drop must never retrain
and must count exactly one bad frame for each frame that is planted or costs
a failed probe. A planted CRC error in a probed frame fails that probe, and
it is still one bad frame. Every planted frame must be among the bad frames,
and a bad frame that is neither planted nor probed is listed in a
`bad frame:` line. The failed probes are read from the link unit's
`probe_failures` output. A link unit without it is built without
`LINK_COUNTERS`, and the bench then counts them from the receiver's
`probe_fail` strobe. The frame of a failed probe or a bad frame is the one
whose last bit came just before the count changed.

After the run the bench measures the launch time on its own: for every
offset `d` it counts the model frames with nonzero bits that show them for
the eight ticks from `8 (k + 1) + d`, and the best offset must be `L`.

The bench prints a `FAIL` line for every frame that does not pass (up to
`+max_report`), then one line per group and the closing `N passed, N failed`.
It exits non-zero on any failure and when no model frame was checked. The
simulate step also counts the design's own assertion errors, which do not
stop the run, adds them to the failures of its last line and fails on any.

The integrated top must be `trigger_top` with the ports of `io_shell_top` and
a clocking instance named `clocks`, which the clock checks probe. Its sources
are those of `flow/rtl_files.txt`. They are copied into `build/tb_top/top/`
before each build, because the RTL may change while a build runs, and their
SHA-256 sums are kept in `sources.sha256` next to the simulator. With
`RTL_REVISION` set to a commit they are taken from that commit instead, which
keeps the bench usable while the working tree is half way through a change.
The simulators run from the repository root so that the design finds its
tables in `build/generated`.

## Stimulus

`stimulus.py` runs the model (`python3 -m model.vectors`) and writes a
directory that the bench reads with `+stimulus=DIR`.

| File | Content |
|---|---|
| `run.txt` | frame counts, `L`, first checked tick, planted faults and disturbances |
| `links.hex` | 24 words per link and frame, preamble and closing frames included |
| `control.hex` | per frame the expected byte and link mask, a second byte and mask, the accept slot command and dropped links |
| `masked.hex` | per frame the decision bits with each link masked in addition to the expected mask, then to the other mask |
| `model*/` | the model runs behind them |

`frame_timing.py` rewrites such a directory for the frame timing cases below.
It moves the first model frames in front of frame 0, where only their
decision bits are checked, gives every frame its tag anew and places the
resyncs and accepts. Its `run.txt` may add `slot_shift F S`. Control word bit
18 marks a frame in front of frame 0 whose readout event is checked.

Frames before 0 are idle frames with valid sync, tag and CRC, made with
`model.link.encode_frame`. They cover the board's start-up, so the preamble
must be longer than it. The control unit holds the PLL domains in reset for
its 0.5 ms qualification after lock, and the link receivers then train in
about 480 us. All six links are trained 982 us after power-up (4,910
frames), and the default preamble is 9,500 frames.

## Targets

| Target | What it runs |
|---|---|
| `make run` | `trigger_top`, 300 model frames after the preamble (first CI step) |
| `make hooks` | `trigger_top` with planted link faults, then `bad-mask`, `bad-count` and `bad-probe-mask` (second CI step) |
| `make ci` | `run`, `hooks` and `frame-timing` |
| `make bad-mask` | a frame expected masked but sent intact, which must be the only failure |
| `make bad-count` | a CRC error listed for a frame sent intact, which must fail the link's bad-frame count and planted-frame check and nothing else |
| `make bad-probe-mask` | the `hooks` stimulus with the expected bits of every probe-masked frame changed, all of which must fail |
| `make drift-sweep` | four drift rates on `trigger_top`, a measurement |
| `make long` | `trigger_top`, 10,000 model frames (release) |
| `make occupancy` | `trigger_top`, 200 frames with all 120 slots valid |
| `make shell` | `io_shell_top`: clocks, PLL lock, gearbox bit order, delay taps, accept and RGMII registers |
| `make shell-bad` | the shell run on three bad inputs, each of which must fail its check |
| `make checker` | the bench against `decision_oracle`, a stand-in that launches the expected bytes |
| `make bad-input` | one expected byte changed, which must be the only failure |
| `make bad-latency` | the bench expecting `L + 1`, which must fail |
| `make self-test` | `shell`, `shell-bad`, `checker`, `bad-input` and `bad-latency` |
| `make upsets` | `trigger_top` with 400 upsets and 40 decision buffer upsets, beside the same run without them (see Upset injection) |
| `make upsets-self-test` | six bad inputs of the upset checks, each of which must fail |
| `make upsets-many` | 300 upsets in the tick domain's upset counter, more than an 8-bit count holds, all of which must be counted |
| `make upsets-ci` | `upsets`, then `upsets-many` beside `upsets-self-test` |
| `make upsets-long` | 20,000 upsets and 1,000 decision buffer upsets in a run of 10,000 model frames (release) |
| `make reset-command` | `reset-command-run` and `reset-command-self-test` (see Reset command and readout) |
| `make reset-command-run` | `tb_reset_command` on `trigger_top`: reset commands against a backlog of readout events |
| `make reset-command-self-test` | ten bad expectations on a two-trial run, each of which must give its own failure |
| `make clean-eye` | `trigger_top`, 60 model frames with clean bit boundaries and no drift, at jitter 0 and 15 ps, where no probe may fail and no frame be bad or masked |
| `make early-resync` | `trigger_top`, three early and three late links and a resync in mid-run at frame numbers 1301, 2442 and 700 |
| `make phase-shift` | `trigger_top`, the accept slots moved 1, 2 and 3 ticks later, through the realignment to the new launch grid |
| `make toggle-jitter` | `trigger_top`, 200 model frames with the tick or proc clock drawn late at random edges, links at the path splits at both link clock phases or spread over the window, where no frame may be bad or masked |
| `make frame-timing` | `clean-eye`, `early-resync`, `phase-shift` and `toggle-jitter` |

`run`, `hooks` and `drift-sweep` share one simulator, so they must not be
started side by side while it is out of date. `make run` fails with a message
while no file of `flow/rtl_files.txt` holds `trigger_top`. The simulators are
built with Verilator's `-O3` and a light C++ optimization (`OPTIMIZE`), which
runs about eight times faster than the default options. The top-level build
takes about 3.5 minutes on 15 cores, the shell run about 3 ms of wall time
per simulated frame and `trigger_top` 4 to 6 ms.

## Link eye and frame timing

These targets hold the links still (`+drift_ps_per_us=0 +drift_span_ps=0`), so
an eye edge never moves after training. The link document (Drift following)
says that a probe fails only once the eye edge has passed the probe point, so
with `+clean_links` a single failed probe fails the run, as does any bad frame
or a frame mask beyond the model's. `make clean-eye` runs a transition region
of 0 and 30 ps at the sampling flip-flop (`+jitter_ps=0` and `15`).

`make early-resync` sets the static phase of every link with
`+link_delay_ps`. Links 0, 2 and 3 end their frames 96, 46 and 33 ns before
their boundary and links 1, 4 and 5 end them 6, 20 and 35 ns after it, each
pair later by its own skew. A start-up resync sets the numbering, and a
second one in the slot of frame -1 comes at frame number 1301, 2442 or 700
(1, 2 and 0 modulo 4). The 24 model frames before it carry the old numbers,
and frames 0, 2 and 4 after it carry tracks, which must be decided from all
six links. The frames launched after the resync are zero if their entries
were written before it (1.30 us after the frame's last bit) or if they were
copied after it (278 ns after), as the operation document's frame timing
gives. A frame within two ticks of either rule may show either value.

`make phase-shift` moves every slot from the slot of frame -40 on `S` ticks
later, among 64 model frames in front of frame 0. The slots of frames -40 to
-37 are bad at the old phase, which loses it, and sixteen good slots find the
new one and end frame -21 or -20 early. From frame -21 on, the frame that the
bench numbers `k` ends at the new boundary of tick frame `k + 2`, so it is
tagged `k + 1` and launched at tick `8 (k + 1) + L + S` of the bench. Each
link arrives inside the window against both grids, `25 S` ns earlier against
the new one. Launches with the enable off must be zero: from the boundary
after the loss, until the 16th boundary after the realignment. A frame next to
either end may show either value, and no design assertion may fire.

`make toggle-jitter` moves the resolution of a `frame_toggle` synchronizer
from frame to frame. With `+pll_late=INSTANCE:OUTPUT:PS` the PLL model puts
every rising edge of one output (0 to 3 for CLKOP to CLKOS3) of the instances
whose name contains `INSTANCE` either on its grid or `PS` ps late, drawn from
`+pll_late_seed` (1 unless given, and the target passes `SEED`). The falling
edge moves with it, and the clock checks allow that output `PS` ps. A
malformed value stops the run.

In the device nothing ties the edge-clock dividers to the tick clock, and a
divider can start on either of the two edge-clock edges in a link cycle.
Which one it is depends only on where the edge clock is when STOP falls, and
in the bench the reference and the oscillator start at the same times in
every run, so the start sequence always releases STOP at the same point. At
the default clock offsets that puts the link clocks 4,166 ps after the tick
edges.
With `+clkdivf_phase=1` the divider model lets the first edge after reset go
by, so the link clocks rise on the tick edges, and any other value than 0 or
1 stops the run. At that phase a link edge coinciding with a tick edge takes
the new toggle, because the divided clock rises a delta cycle after the tick
clock, and a tick clock 1 ps late leaves the toggle to the next link edge.
The proc clock rises on every fourth tick edge, where it always takes the
old toggle, and drawn 1 ps late it takes the new one.

| Run | Link clock phase | Clock drawn late | Last bit against the boundary |
|---|---|---|---|
| `toggle_tick_split` | on the tick edges | tick, 1 ps | +0.5 to +8 ns, 1.5 ns apart |
| `toggle_slow_split` | on the tick edges | tick, 1 ps | -66 to -58 ns, 1.6 ns apart |
| `toggle_midway_split` | 4,166 ps after them | tick, 4,167 ps | +0.5 to +8 ns, 1.5 ns apart |
| `toggle_proc_spread` | 4,166 ps after them | proc, 1 ps | -96, -80, -40, -20, +20 and +44 ns |

Pair skew is held below 0.4 ns (`+skew_bits=0`), so each link's last bit
comes within 0.4 ns of its `+link_delay_ps`. The six links of a split run
cover 7.5 ns of the 8.33 ns link cycle, so some of them have word 0 at the
frame cycle where the path changes, whatever the exact delays inside the
receiver. The divider phase moves the local boundary and the word register
by the same half link cycle, so the splits lie at the same arrivals at both
phases. The midway run covers the phase that the other frame timing runs use.

Each run has 200 model frames with the checks of `clean-eye`, so a frame
lost on any link fails it. The bench prints for every link the model frames
masked beyond the model's mask, the frame cycles at which word 0 was in the
word register and the frame cycles of its own counter at which the
synchronized toggle changed, the same for the proc sequencer, and the proc
schedule's realignments. A split run also fails when no link saw the toggle
at two frame cycles, the proc run when the proc sequencer did not, and a run
fails when no PLL took its `+pll_late`. These checks do not depend on whether
the design moves its boundary with the toggle. The four runs go side by side
and take about a minute each.

With `+readout_check` the bench decodes the RGMII transmit pins and checks
the readout event of every accepted model frame, and of the marked frames
before frame 0. Each must be a full event with the frame's number, the
model's link mask and its decision byte. An accept in the slot of frame `j`
names frame `j - 17` at the default accept latency of 128 ticks. The accepts
of these runs name frames 28 (`clean-eye`), -20, 0, 1, 2 and 4
(`early-resync`) and -60, -10, -5, 0, 3 and 8 (`phase-shift`). In
`phase-shift` the accepts that name frames -55 and -47 come in a bad slot and
while the phase is searched, so the board must ignore them and send no event
of those frames. Control word bit 19 marks such a frame.

## Planted link faults

`make hooks` sends links 1, 3 and 5 with a bad CRC in frames 20, 41 and 88 and
holds the pairs of link 4 low for frames 120 to 149. Each CRC error changes
that frame's decision bits in the model, so the bits check as well as the mask
check sees whether the mask costs exactly its frame. A dropped link is
expected masked while it is down. It then retrains, which takes a time the
stimulus can't fix, so for the 2,850 frames after the drop both the masked and
the normal decision are allowed. That is one whole training (at most 570 us),
which has already begun when the fourth dropped frame failed. The mask seen in
proc picks one of the two for every frame, the link must come back once and
stay, and every such frame is counted as ambiguous. The run has 3,200 model
frames, so the 200 frames after that window are checked against the normal
decision alone.

The hook for a proc reset in mid-traffic cannot run on `trigger_top`. Its
link, proc and tick domains all take one reset request from the control
unit, so there is no reset of proc alone to assert. A run that asks for one
fails with a message. The reference-stop hook is in the bench but is not run
in CI.

## Upset injection

`make upsets` builds `trigger_top` a second time, with `UPSET_INJECTION`
defined and the proc bench's registry (`tb/proc/upset_registry.cpp`) linked
in, so every `tmr_reg`, `tmr_sync` and `tmr_reset_sync` of the design
registers its copies. The bench strikes the classes of `upset_classes.txt` in
turn and draws the bit uniformly within the class. The classes are the
control unit as a whole, its power-on register, the edge-clock start sequence
of the clocking unit, the corrected and uncorrectable RAM word counts of the
top, the top's upset counters and the tick unit's command pulses. A class that matches no registered instance
fails the run, so a register of these units that is left in plain flip-flops
is caught rather than skipped.

The upsets fall in a window from frame `UPSET_FROM` (-2,000, about 500 us
after the last link has trained) to the end of the model frames, one in a
random ctrl cycle of each equal share of the window. Each is made at a
falling edge of ctrl, the slowest clock, so every copy has been repaired and
every synchronizer chain flushed before the next upset. A flip that would
land within 5 ps of a rising edge of a design clock is moved 7 ps later,
because the simulator may order a flip and a clock edge in one time step
either way. In the same window `BUFFER_PLANTS` model frames, spread evenly,
get one bit of their decision buffer entry flipped two ticks after proc
writes it, about six ticks before the tick unit reads it.

The same simulator runs the same stimulus without upsets beside the upset
run, and its RGMII transmit frames are the reference for the readout.
`upset_report.py` then judges both logs and the readout. Besides the checks
above, which still fail on a wrong decision, a retrain or a wrong mask, the
upset run has these:

| Check | Passes when |
|---|---|
| `upset class NAME registered` | the class matches at least one registered instance |
| `upsets injected` | every planned upset found a free bit of its class |
| `upset_count` | the register map's count rose across the window by exactly the number of register copy upsets |
| `buffer upsets planted` | every planned entry was flipped before its read |
| `ram_correct_count` | rose by exactly the number of planted entries |
| `ram_fail_count` | did not change |
| `no reset, no disable` | from the window on, no domain reset, `link_reset` or `pll_domains_reset` rises and neither `edge_clocks_ready` nor the output enable falls |
| `readout` | every transmit frame, with the time of its first edge, is that of the run without upsets, and that run sent at least one |

A synchronizer chain has no mismatch flag, so its upsets are masked but not
expected in `upset_count`. The RAM counts are already high when the window
opens (95,670 corrected and 24,000 uncorrectable words in the CI run). They
come from the RAM contents that `+verilator+rand+reset+2` draws at random
at start-up, and with `+verilator+rand+reset+0` they are zero. The bench
therefore compares the rise of every count across the window.

| Bad input (`make upsets-self-test`) | Case | Must fail |
|---|---|---|
| two copies of the power-on register struck at once, twice | `upsets-double` | `pll_domains_reset rose` |
| 20 upsets, one left out of the expected count | `upsets-skip-count` | `upset_count` |
| 10 planted entries, one left out of the expected count | `upsets-skip-correction` | `ram_correct_count` |
| 10 entries with two bits flipped | `upsets-buffer-double` | `ram_fail_count` |
| a class that matches no instance | `upsets-missing-class` | `upset class missing registered` |
| the reference readout of `make upsets` with one nibble changed | `upsets-readout` | `readout` |

The five simulations of the self-test run side by side and reuse the
stimulus of `make upsets`.

| Make variable | Default | Meaning |
|---|---|---|
| `UPSETS`, `LONG_UPSETS`, `MANY_UPSETS` | 400, 20000, 300 | upsets of `upsets`, `upsets-long` and `upsets-many` |
| `BUFFER_PLANTS`, `LONG_BUFFER_PLANTS` | 40, 1000 | decision buffer entries flipped |
| `UPSET_EVENTS`, `LONG_UPSET_EVENTS` | 300, 10000 | model frames |
| `UPSET_SEED` | 1 | seed of the registry's draws |
| `UPSET_FROM` | -2000 | first frame of the window |
| `UPSET_CLASSES` | `upset_classes.txt` | class list |
| `UPSET_JOBS` | 4 | Verilator jobs of the build |

| Plusarg | Meaning |
|---|---|
| `+upsets=`, `+upset_classes=` | number of upsets, class list |
| `+upset_from=`, `+upset_to=` | window in frames, to the end of the model frames by default |
| `+upset_only=` | strike only the class named |
| `+upset_copies=2` | flip the same bit of a second copy too (a bad input) |
| `+upset_skip_count=` | leave that many register upsets out of the expected count (a bad input) |
| `+buffer_plants=`, `+buffer_bits=` | decision buffer entries flipped, bits flipped in each |
| `+buffer_skip=` | leave that many entries out of the expected count (a bad input) |
| `+readout_capture=` | file for the RGMII transmit frames |
| `+upset_list=` | file for the path and kind of every registered instance |

`make upsets-ci` on seed 1, with the upset simulator built on four cores of
a shared machine:

| Figure | `upsets` | `upsets-many` |
|---|---|---|
| registered instances | 744 | 744 |
| upsets, of them in register copies | 400, 391 | 300, 300 |
| upsets of each class | 40 | 300 in the tick counter |
| `upset_count` rise | 391 | 300 |
| decision buffer upsets, `ram_correct_count` rise | 40, 40 | 0, 0 |
| `ram_fail_count` rise | 0 | 0 |
| resets, disables | none | none |
| model frames | 300 passed, 0 failed | 300 passed, 0 failed |
| readout | 7 transmit frames as without upsets | |
| wall time | 172 s for the pair, after a build of 2 to 2.7 min | |

The nine upsets not counted hit synchronizer chains of the ctrl and
edge-clock-start classes, which are outvoted but have no mismatch flag. `make upsets-ci` takes about 7 minutes after the build. The upset
simulator runs at about 20 ms per simulated frame, against 3 to 6 ms for the
`run` simulator, and the cause has not been traced. `make upsets-long`
(474 s for the pair) counted 19,603 of 19,603 register upsets and 1,000 of
1,000 buffer corrections with the 269 datagrams unchanged, and fails on
model frames 696 and 3502, which the run without upsets loses too (see
Results).

## Options

| Make variable | Default | Meaning |
|---|---|---|
| `EVENTS`, `LONG_EVENTS` | 300, 10000 | model frames |
| `SEED`, `KIND` | 1, mixed | model events and line conditions |
| `LATENCY` | 64 | `L` in ticks, to match the design's default register value |
| `PREAMBLE` | 9500 | idle frames before frame 0 |
| `MASK_LINKS` | | `frame:link` pairs sent with a bad CRC, expected masked |
| `DROP` | | `link:first:last`, the link's pairs held low for those frames |
| `HOOK_CRC`, `HOOK_DROP`, `HOOK_EVENTS` | see above, 3200 | faults of `make hooks` |
| `BAD_MASK`, `BAD_CRC` | 30:2, 30:2 | `frame:link` of `make bad-mask` and `make bad-count` |
| `SWEEP_DRIFTS`, `SWEEP_EVENTS` | 0.2 0.4 0.8 3.2, 5000 | drift rates and model frames of the sweep |
| `RTL_REVISION` | | commit to take the design sources from |
| `CLEAN_EVENTS`, `CLEAN_JITTERS` | 60, 0 15 | model frames and jitters of `make clean-eye` |
| `RESYNC_NUMBERS`, `RESYNC_DELAYS`, `RESYNC_ACCEPTS` | see above | frame numbers at the resync, link phases and accepted frames of `make early-resync` |
| `SHIFT_FRAME`, `SHIFT_TICKS`, `SHIFT_ACCEPTS`, `SHIFT_IGNORED` | -40, 1 2 3, see above | first moved slot, moves, accepted frames and frames of ignored accepts of `make phase-shift` |
| `SHIFT_DELAYS_1` to `SHIFT_DELAYS_3` | | link phases for each move |
| `TOGGLE_CASES`, `TOGGLE_EVENTS` | all four, 200 | runs and model frames of `make toggle-jitter` |
| `TOGGLE_TICK_LATE`, `TOGGLE_MIDWAY_LATE`, `TOGGLE_PROC_LATE` | see above | clock options of its runs |
| `PROC_RESET` | | `frame:ticks`, proc reset from tick `8 frame + 3` |
| `REF_STOP` | | `frame:ticks`, reference held low from tick `8 frame + 3` |
| `PLUSARGS` | | bench options below |

| Plusarg | Default | Meaning |
|---|---|---|
| `+delay_ps=` | 10000 | last bit after its tick boundary, before skew and drift |
| `+skew_bits=` | 3 | extra skew of a pair, whole bits, plus up to 400 ps |
| `+jitter_ps=` | 100 | uniform jitter of every edge, plus or minus |
| `+drift_ps_per_us=` | 0.2 | drift rate of the fastest link |
| `+drift_span_ps=` | 600 | span the drift moves back and forth in |
| `+osc_ppm=`, `+rx_ppm=` | -37, 23 | oscillator and PHY receive clock offsets |
| `+pll_lock_cycles=` | 64 | input cycles before a PLL model asserts LOCK |
| `+max_report=` | 40 | `FAIL` lines printed for frames |
| `+probe_mask_error` | | change the expected bits of every probe-masked frame (a bad input for the bench) |
| `+clean_links` | | fail on any failed probe, bad frame or frame mask beyond the model's |
| `+link_delay_ps=` | | six link phases in ps, comma separated, in place of `+delay_ps` and the random offsets |
| `+readout_check` | | check the readout events of the accepted frames at the RGMII pins |

The bench stops with an error when a pair's arrival leaves the window of
100 ns before to 50 ns after its boundary. Around a proc reset or a reference
stop, frames launched while the outputs must be off are expected zero, and
frames nearby may be zero or right.

## Primitive models

The models are written for simulation only, from the behavior described in
the Lattice ECP5 sysCLOCK and high-speed I/O technical notes and the family
data sheet, and are never synthesized. No yosys cell model is used. Of those,
the design instantiates only OB and BB, which reach the pad through
TRELLIS_IO, and its tristate test does not build in Verilator.

| Model | Behavior | Not modelled |
|---|---|---|
| `EHXPLLL` | outputs on a grid of eighth VCO periods, re-anchored on every input edge, feedback output aligned to CLKI, `CPHASE = DIV - 1` is zero phase, LOCK after `+pll_lock_cycles`, outputs low and LOCK low after two missing input edges or while RST is enabled and high | dynamic phase shift, standby wake, lock time of the data sheet, duty cycle of odd dividers (always 50%) |
| `ECLKSYNCB` | STOP taken on the falling edge, output gated low | stop latency of the device |
| `CLKDIVF` | divide by 2, first rising edge after RST drives the output high, the second with `+clkdivf_phase=1` | `DIV = "3.5"`, ALIGNWD (stops the simulation) |
| `ECLKBRIDGECS` | select between the two inputs | glitch-free switching |
| `DELAYF` | 128 taps of 25 ps, a step on each falling edge of MOVE, LOADN loads `DEL_VALUE`, CFLAG at the end in the DIRECTION given | other `DEL_MODE` values, tap spread with process and temperature |
| `IDDRX2F` | samples on both ECLK edges, Q0 the earliest of four, presented on SCLK | ALIGNWD (stops the simulation), setup and hold |
| `IDDRX1F`, `ODDRX1F` | rising-edge bit on Q0 or D0 | setup and hold |
| `OB`, `BB` | plain buffers | pad electrical behavior |

## Results

`make run` and `make hooks` on seed 1, built on three cores of a shared
machine, so the wall times vary:

| Figure | `run` | `hooks` |
|---|---|---|
| model frames | 300 passed, 0 failed | 3,199 passed, 1 failed |
| idle frames | 9,457 passed, 0 failed | 9,457 passed, 0 failed |
| other checks | 30 passed, 0 failed | 31 passed, 1 failed |
| design assertion errors | 0 | 0 |
| ambiguous frames | 0 | 2,850, of which 2,364 took the masked value |
| probe-masked frames | 6 | 51, of which 41 on the other mask |
| launch | `8 (k + 1) + 64` for 76 of 79 frames | `8 (k + 1) + 64` for 96 of 98 frames |
| decision buffer write | 52.44 ticks (1.31 us) after the last bit | same |
| links trained | 476.5 to 480.3 us after the link reset | same |
| link 4 after its drop | | unmasked 2,365 frames (473 us) after it, one retrain |
| bad frames of links 1, 3 and 5 | | 18, 4 and 10, which are 17, 4 and 9 failed probes and one planted frame each, the one on link 3 a probed frame |
| wall time | 4 min 45 s to 5 min 31 s, of which 235 to 276 s build and 39 to 40 s simulation | 5 to 7 min without the build: 65 to 115 s stimulus, 56 to 78 s simulation, then 45 to 72 s for each of `bad-mask`, `bad-count` and `bad-probe-mask` |

`make hooks` fails on frame 696, which link 0 loses beyond its failed
probes (19 bad frames for 18 failed probes). Link 0 probes pair 0 on the
left side of its eye, from centre tap 62 to probe point 29. It is armed in
frame 695 and steps in over that frame's last nibbles as the link document
gives. Frame 695 is bad, so the probe fails there and the pair heads back,
but the verdict comes only 70 ns into frame 696, whose first nibbles have
then been sampled at the probe point. Frame 696 is bad too. The link
document allows a second frame only when the drift outruns the probes, and
link 0 drifts at 0.128 ps/us, well below the tap per 34 us that the probes
follow. The bench therefore keeps this as a failure of the design.

The link eye and frame timing targets on seed 1 take about 2.5 minutes
without the build, their runs side by side:

| Run | Result | Design assertion errors |
|---|---|---|
| `clean-eye`, jitter 0 and 15 ps | 9,554 passed, 0 failed each, no failed probe or bad frame | 0 |
| `early-resync`, numbers 1301, 2442 and 700 | 9,640 passed, 0 failed each, frame 0 unmasked and read out with mask 0 | 0 |
| `phase-shift`, 1, 2 and 3 ticks | 9,672 to 9,673 passed, 0 failed each, decisions, masks and readout right | 0 |
| `toggle-jitter`, four runs | 9,694 passed, 0 failed each, no link masked beyond the model, no realignment, toggle seen at link frame cycles 22 and 23 (93 and 108 times) or proc cycles 11 and 12 (96 and 105) | 0 |

The drift sweep below was not rerun with the present bench.

| Drift (ps/us) | Model frames | Retrains | Failed probes | Bad frames | Beyond one per probe |
|---|---|---|---|---|---|
| 0.2 | 4,997 passed, 3 failed | 0 | 31 | 34 | 3 |
| 0.4 | 4,989 passed, 11 failed | 0 | 132 | 143 | 11 |
| 0.8 | 4,848 passed, 152 failed | 0 | 241 | 389 | 148 |
| 3.2 | 3,293 passed, 1,707 failed | 1 | 469 | 1,082 | 613 |

Each link of the sweep is one sample at its own rate. No link retrained up
to 2.05 ps/us, and the first retrain came at 2.56 ps/us. That figure owes
much to the 600 ps span, which a trained eye nearly covers without following.
Frames are lost well before it. Every failed probe costs a frame, and from
0.2 ps/us on some frames sampled at a probe's inner point, one tap inside the
probe point, are lost as well, before the probed frame or while the pair
walks back, even after a probe that passed. The bench counts those as
failures, so `make long` at the default drift is expected to fail a few
frames.

## Reset command and readout

`tb_reset_command.sv` is a second bench on `trigger_top`. It drives the accept
line and decodes the readout datagrams on the RGMII transmit pins, which is
where both the event counter and the outcome of a reset command can be seen.
The links are held low, so every frame is written into the latency ring with
all links masked, and in these runs every accept gave a full event of 48
words. The clocks
are those of the main bench (oscillator 37 ppm slow, PHY receive clock 23 ppm
fast, no jitter).

The run starts with a resync in frame 2,700, after the control unit's 0.5 ms
qualification, so that frame numbers are known, and one accept 40 frames
later must come out as a datagram with counter 0. Then come the trials. In
each trial twelve accepts arrive five frames apart, so the MAC, which needs
3.63 us per full datagram, falls behind and events wait in the FIFO. A reset
command goes in the slot `offset` frames after the first accept, and an
accept that would share that slot moves to the next frame. The next trial
starts ten frames after the events of the later accepts have been sent, and
at least 40 frames after the command.

| Offsets | Where the command's boundary falls |
|---|---|
| 22 to 43 | at 200 ns steps over the whole of the second event, from the end of the first to the start of the third |
| 59, 77, 95, 113 | 66 to 164 ns before the end of the third to sixth event |
| 60, 78, 96, 114 | just after the start of the fourth or fifth event, or 37 and 67 ns after the end of the fifth and sixth |

Each full datagram shifts the next one by 32 ns against the frame grid, which
is how the later offsets reach other points near an event's end. The
positions above are those of the run on the present design, and the run
prints them for every trial (`trial` lines).

The transmit pins are read as the PHY reads them while `phy_reset_n` is high:
the low nibble and TX_EN at the rising edge of TXC, the high nibble and
TX_EN xor TX_ER at the falling edge. A datagram's start is the first nibble
of its preamble.

| Check | Rule |
|---|---|
| `frame`, `line gap`, `line error` | preamble and SFD, FCS, at least 12 idle bytes between frames, no TX_ER |
| `datagram` | broadcast destination (no readout host has been learned), the board's MAC and IPv4 address, IPv4 total length `32 + 8 n`, identification 0, DF, TTL 64, protocol 17 and a good header checksum, UDP from port 5000 to 5001, length `12 + 8 n`, checksum 0 |
| `event` | `n` is 48 or 2, header 0xA5 with board number 0 and its zero fields clear, the empty bit set exactly when `n` is 2 (then link mask 0x3F and decision 0), trailer 0x5A with the header's frame number and the word count |
| `order` | each event is that of an accept still waiting, found by its frame number, which is `j - 17 - (r + 1)` for an accept in slot `j` after a resync in slot `r` |
| `lost` | an accept may give no event only when a reset command came between it and the next event sent, and every accept after a trial's command is sent |
| `discard` | an event accepted before a reset command starts on the pins less than 120 ns after the command's boundary |
| `counter` | the event counter restarts at 0 with the first event of an accept made after a reset command and goes up by one per event. An event accepted before the command carries the count it would have had without the command |
| `scenario` | at least two accepts that are five or more frames old have not started at the command, and the first accept comes out |

An event that was accepted before a command may still start on the pins
shortly after the boundary, because the discard begins at the FIFO's read
side up to 83 ns after the boundary (interface document, Readout) and the MAC
may take a waiting header until then. The first preamble nibble reaches the
pins 26 ns after the header is taken, so the bench allows
120 ns. Such an event keeps its count, so an earlier event that goes out with
counter 0 fails `counter` wherever it starts.

The self-test reruns the first two trials with one wrong expectation each:

| Skew | Wrong expectation | Failure looked for |
|---|---|---|
| `counter` | the first event after a command carries 1 | `counter` |
| `boundary` | every boundary 4 us early | `discard` |
| `number` | accepts name the frame after their own | `order` |
| `lost` | one more accept after the first command | `lost` |
| `waiting` | twelve events waiting at the command | `scenario` |
| `fcs` | FCS with bit 0 flipped | `frame` |
| `datagram` | destination port 5002 | `datagram` |
| `event` | trailer tag 0x5B | `event` |
| `gap` | 100,000 idle bytes before every frame | `line gap` |
| `tx_error` | TX_ER read inverted | `line error` |

The simulator is built into `build/tb_top/reset_command/` from its own copy
of the sources of `flow/rtl_files.txt`, with `RESET_COMMAND_JOBS` (4) Verilator
jobs. `RESET_COMMAND_PLUSARGS` passes options to the run: `+offsets=22-43,59`,
`+trials=`, `+window_ns=`, `+resync_frame=`, `+osc_ppm=`, `+rx_ppm=` and
`+max_report=`.

`make reset-command-run` passes on the present design with 1,696 checks in
30 trials and 198 datagrams. Three events accepted before their command
started on the pins after its boundary (29, 59 and 97 ns after it), each with
the count it would have had without the command. The simulation takes
15 to 17 s for 7,100 frames (1.42 ms), the self-test about 20 s with four runs
at a time, and the build about 2 minutes.

Limits of this bench:

- The events carry no segments or tracks, so only their format and frame
  numbers are checked here. `tb/readout` checks their contents.
- The readout host never sends a request, so the datagrams go to the
  broadcast address, no reply takes turns with an event and the
  `event_counter` register is not read.
- A discard that begins up to about 10 ns later than the interface document
  allows would pass the 120 ns margin.
- The command's phase against the eth_tx clock only moves with the 37 ppm
  offset, and the start-up is taken to end by frame 2,700. A slower start
  fails the first accept's check.
