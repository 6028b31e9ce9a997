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
| `make ci` | `run` and `hooks` |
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

`run`, `hooks` and `drift-sweep` share one simulator, so they must not be
started side by side while it is out of date. `make run` fails with a message
while no file of `flow/rtl_files.txt` holds `trigger_top`. The simulators are
built with Verilator's `-O3` and a light C++ optimization (`OPTIMIZE`), which
runs about eight times faster than the default options. The top-level build
takes about 3.5 minutes on 15 cores, the shell run about 3 ms of wall time
per simulated frame and `trigger_top` 4 to 6 ms.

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
| `CLKDIVF` | divide by 2, first rising edge after RST drives the output high | `DIV = "3.5"`, ALIGNWD (stops the simulation) |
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
