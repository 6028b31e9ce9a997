# Proc-domain testbench

The bench runs `proc_core` (proc sequencer, distributor, frame register, eight
finder engines, four lanes and the decision unit) on model vectors and checks
every decision byte against the frame file. It also checks the finder buses,
every peak at the engine outputs and every track at the lane outputs through
hierarchical references, so that a wrong decision can be traced to the unit
that caused it. A run ends with `N passed, N failed` and exits non-zero on any
failure, on any simulator error (the lane and decision unit assertions
included) and when no model frame was decided.

```
make -C tb/proc run       # CI: builds, 300-frame runs, bad input, self-tests
make -C tb/proc long      # 10,000 events
make -C tb/proc upsets    # 10,000 events with 20,000 upsets
```

## Stimulus

The proc clock runs at 90 MHz (11.111 ns). A stand-in for the tick domain
toggles `frame_toggle` every 18 proc cycles, `+toggle_delay_ps` after the
rising edge of a fixed cycle, and presents the number of the tick frame that
begins there. Boundary `n` is where frame `n - 1`'s last bit is due. Idle
frames (no segments) run before frame 0 of the file and after its last frame.

Because the tick and proc edges coincide, the sequencer's synchronizer can see
the toggle in either of two neighbouring cycles, decided afresh in every frame.
With `+toggle_jitter=SEED` the stand-in toggles one cycle late in a random half
of the frames, drawn from a hash of the seed and the frame number. The frame
itself does not move, so the ring windows stay where they are. The sequencer
aligns to the first toggle that it sees after a reset, and when that toggle was
late, the bench expects the passes and decisions one cycle later until the next
reset. Every later toggle is then one cycle early, on time or one cycle late
for the counter, and none of them may realign the schedule. The run prints how
many of each it offered and fails when there were no early or no late ones.

Six ring read ports stand in for `link_ring`. A read request with address
`{frame[1:0], pair}` is answered three cycles later with `read_valid`, the two
segments of that superlayer and the slot's good flag, as the ring's read
pipeline does. Segments are rebuilt from the frame file with the offset from
the link base (`4096 + 2048 l` for links 0 to 3, 0 for link 4, 12288 for
link 5) and a random quality code, and invalid slots read as zero. A link that
the file marks masked reads as not good and carries random valid-looking
segments, which must never reach the buses. One ring word in 16, picked by a
hash, carries a `read_corrected` flag. `scrub_step` is pulsed every eighth
cycle.

A ring slot holds frame `k` from 135 ns after frame `k`'s last bit is due
until 50 ns before boundary `k + 4`. These are assumed figures. A frame may end
up to 50 ns late (Interfaces, section Board ports), and
the receiver needs about ten link cycles more before the slot's record is
closed. The slot is reopened by the first segment of frame `k + 4`, which
arrives about 25 ns before boundary `k + 4` when that frame is 100 ns early. A
read outside this window is reported and answered with a bad slot.

The power-up reset ends seven cycles after boundary `3 - PREAMBLE`. Each entry
of `+resets` asserts all three reset copies 5.3 cycles after boundary
`assert_frame` and releases them just after the rising edge that starts cycle
`offset` counted from the cycle in which boundary `release_frame` toggles. An
offset of 2 puts the synchronized boundary in the first cycle after the
release, which is the first access after the reset ends.

## Checks

| Check | Rule |
|---|---|
| Decision | Every write carries the frame file's byte for its frame number (zero for idle frames), at most once per frame, and the same number of cycles after the boundary at which the frame's last bit is due. |
| Completeness | Every frame whose first bit is due after the last reset ended is decided. Frames whose first bit was due before a release and less than 11 frames before that reset was asserted were in flight and need no decision. |
| Latency | The decision offset plus one frame for the crossing to tick fits into 80 ticks. |
| Finder bus | The frame on the bus is the one whose ten ring reads completed last. Both buses and all eight seeds match it in every pass cycle, and pass 0 starts at the same offset from the boundary in every frame. |
| Peaks | Every pass gives one `peak_valid` per engine at one fixed latency, and the 40-bit record matches the file. |
| Tracks | Every pass gives an A10 and an A7 track per lane, each at its own fixed latency, and the 64-bit record matches the file. |
| Ring reads | Every read falls inside its frame's window. |
| Corrections | `ram_corrected_count` equals the flags planted on first reads of ring words since the last reset, plus the scrub write-backs of injected upsets, compared in the gap after each frame's reads. |
| Quiet in reset | No ring read and no decision write while the voted reset is asserted. |
| Status | `upset_count` and `ram_uncorrectable_count` stay zero, and the sequencer never reports `realign`. In the upset build `upset_count` follows the injected upsets instead (see below). |

The peak and track latencies are taken from the first strobes after power-up,
which belong to the oldest passes, and then held. Passes of the one frame
that is on the finder bus after a reset before any frame was copied are not
compared, nor are passes in flight at a reset or at the end of the run.

## Targets

| Target | What it does |
|---|---|
| `ci` | the CI vectors: 220 mixed events with six masked-link frames, then 80 full-occupancy events with two, as 300 frames, and three proc resets (`RESETS`) |
| `jitter` | the `ci` run with `+toggle_jitter=$(JITTER_SEED)` |
| `bad-input` | the CI vectors with one decision byte changed, which must fail as exactly one more failure, reported for that frame |
| `self-test` | the cases below, each of which must exit non-zero with the failure named |
| `long` | 10,000 mixed events with nine masked-link frames and one reset |
| `upsets` | the `long` vectors with 20,000 upsets drawn from every protected bit |
| `upsets-registers` | the same with the upsets drawn from the register and synchronizer copies alone |
| `upsets-pairs` | as `upsets-registers`, with two upsets in different registers in each upset cycle (fails, see Known issues) |
| `upsets-ci`, `upsets-ci-registers` | the CI vectors and resets with 400 upsets of each kind of draw |
| `upsets-self-test` | the upset cases below |
| `build`, `upsets-build`, `vectors`, `clean` | the two simulators, the vectors again, the outputs |

`run` builds both simulators and runs `ci`, `jitter`, `bad-input`, `self-test`,
`upsets-ci`, `upsets-ci-registers` and `upsets-self-test`.

| Case | Bad input | Failure looked for |
|---|---|---|
| `bad-peak` | one peak's C2 changed in a copy of the vectors | peak mismatch of that slot |
| `bad-track` | one track's z0 changed in a copy | track mismatch of that slot |
| `bad-segment` | every valid segment of frame 120 served with one bit flipped | A10 bus of frame 120 |
| `bad-window` | the bench takes the slots to close 300 ns after the last bit | ring read outside its window |
| `bad-phase` | the tick boundary moves two cycles later from frame 150 on | the sequencer realigns |
| `bad-number` | the tick stand-in presents frame number 150 twice | decision written again |
| `bad-hidden-reset` | a reset that the completeness check is not told about | no decision written |
| `bad-count` | `read_corrected` raised once without a read | correction count |
| `bad-quiet` | the bench takes each reset to last 40 cycles longer | ring read in reset |
| `bad-upset` | one reset copy released a cycle after the other two | `upset_count` |

| Upset case | Bad input or expectation | Failure looked for |
|---|---|---|
| `upsets-double` | two copies of the sequencer's frame cycle register struck at once, three times | A10 bus word of the pass under way |
| `upsets-skip-count` | 20 engine copy upsets, one left out of the expected count | `upset_count` |
| `upsets-skip-correction` | 20 table upsets, one write-back left out of the expected count | `ram_corrected_count` |
| `upsets-ram-double` | 20 table upsets of two bits in one word | `ram_uncorrectable_count` |
| `upsets-uncounted` | 20 upsets in the upset counter's own copies, with the bench told that they are not counted | `upset_count` |

## Options

| Make variable | Default | Meaning |
|---|---|---|
| `SEED`, `FULL_SEED` | 1, 2 | model seeds of the mixed and full-occupancy parts |
| `MIXED_EVENTS`, `FULL_EVENTS` | 220, 80 | sizes of the two parts |
| `MIXED_MASKS`, `FULL_MASKS`, `LONG_MASKS` | see the Makefile | `frame:link` pairs masked by the model |
| `JITTER_SEED` | 1 | seed of the `jitter` run |
| `RESETS`, `LONG_RESETS` | `90:95:2,150:156:2,240:244:9`, `5000:5006:2` | `assert_frame:release_frame:offset[:skew[:hidden]]` |
| `LONG_EVENTS` | 10000 | events of the long run |
| `PLUSARGS` | | more bench options for `ci`, `long` and the upset runs |
| `UPSETS`, `CI_UPSETS` | 20000, 400 | upsets of the long and the CI upset runs |
| `UPSET_SEED` | 1 | seed of the upset draw |
| `UPSET_POSTAMBLE` | 1200 | idle frames after the vectors in the upset runs |
| `UNCOUNTED` | (none) | registers whose mismatch flag does not reach `upset_count` |
| `JOBS` | 0 | Verilator jobs, 0 for one per core |

| Plusarg | Default | Meaning |
|---|---|---|
| `+frames=` | | frame file, required |
| `+preamble=`, `+postamble=` | 16, 14 | idle frames before and after the file |
| `+toggle_cycle=`, `+toggle_delay_ps=` | 0, 4000 | phase of the tick boundary |
| `+toggle_jitter=` | 0 | seed of the late toggles, 0 for none |
| `+ring_close_ns=`, `+ring_open_ns=` | 135, -50 | slot window, from the last bit and from boundary `k + 4` |
| `+correct_rate=` | 16 | one ring word in this many carries a correction flag |
| `+scrub_interval=` | 8 | cycles between `scrub_step` pulses |
| `+max_report=` | 40 | `FAIL` lines printed |
| `+debug_cycles=` | 0 | print the read port for the first cycles |
| `+flip_frame=`, `+repeat_frame=`, `+jump_frame=`, `+stray_correction=`, `+reset_extend=` | | the bad inputs of the self-test |
| `+jump_cycles=` | 2 | cycles by which the boundary moves at `+jump_frame` |
| `+upsets=` | 0 | upsets to inject (upset build only) |
| `+upset_seed=` | 1 | seed of the draw and of the upset cycles |
| `+upset_kinds=` | 31 | kinds drawn from, a sum of 1 (register copies), 2 (synchronizer chains), 4 (reset synchronizer chains), 8 (RAM words) and 16 (table words) |
| `+upset_filter=` | | only instances whose path contains this text |
| `+upset_guard=` | 40 | cycles kept free of upsets on both sides of a reset |
| `+upset_settle=` | 20000 | cycles after which a RAM upset must have been written back |
| `+uncounted=` | | comma-separated path parts of registers whose flag is not counted |
| `+upset_burst=` | 1 | upsets in each upset cycle, each in a register or word of its own |
| `+upset_copies=`, `+upset_skip_count=`, `+upset_skip_correction=` | 1, 0, 0 | the bad inputs of the upset self-test |

`frames.py join` numbers several frame files into one, and `frames.py corrupt`
copies a frame file with one decision, peak or track changed.

## Upset injection

The upset build (`build/tb_proc_upsets`) defines `UPSET_INJECTION`, which
turns on a simulation hook in `tmr_reg`, `tmr_sync`, `tmr_reset_sync`,
`ram_secded` and `table_bank_ram`. Synthesis and the other benches do not
see it. Each instance registers itself with `upset_registry.cpp` through DPI at
time zero, and offers to flip one bit of one copy, chain stage or RAM word.
The RAM cells also report every write with its address and data. Each upset
is drawn uniformly over all registered bits, so the kinds are hit in
proportion to their size.

The upset cycles are drawn one at random in each equal share of the cycles
from the power-up release to the end of the vectors, with one upset in each
unless `+upset_burst` asks for more. Each is made at
the falling clock edge. No upset falls within 40 cycles of a reset, because
the mismatch flags are pipelined through unreset registers and a count just
before a reset is cleared. A RAM word with an upset is not struck again
until its scrub write-back, and a synchronizer until its chains have shifted
the upset out. A register is not struck twice in one cycle, because its
copy is repaired at the next edge. The
postamble gives the scrub agents time for a full pass after the last upset.

| Check | Rule |
|---|---|
| Datapath | The bench's own checks of decisions, buses, peaks and tracks pass unchanged. |
| Repair | One edge after a copy upset the three copies agree, and so do the three synchronizer chains once the upset has been shifted out. |
| Upset count | In every cycle out of reset, `upset_count` equals the copy upsets made at least 7 cycles earlier since the last reset (flag register, five adder levels, count). Upsets in the copies listed in `UNCOUNTED` must not be counted. |
| Write-backs | Every scrub write-back is to a word with a pending upset and restores the codeword it held before the upset. |
| Correction count | A write-back is expected in `ram_corrected_count` 3 cycles after it in a lane table and 2 cycles after it in the cut RAM, and is then part of the Corrections check. |
| Settled | No RAM upset made more than `+upset_settle` cycles before the end is still waiting for its write-back. |
| Injected | Every planned upset found a free bit. |

A run prints the population, the upsets by unit and kind, and the counts.
For a register copy it also tells how many upsets fell in a cycle in which
the register was written, which repairs the copy by the write instead of the
vote. The flag is taken from the copies, so these are counted like the
others. A RAM word that a datapath write overwrites before its write-back is
reported as overwritten and is not expected in the count.

## Results

| Run | Frames | Decisions | Peaks | Tracks | Bus passes | Wall time |
|---|---|---|---|---|---|---|
| `ci` | 300 + 31 idle | 266 model and 22 idle, all right, none missing | 4,800 | 4,668 | 612 | 0.6 s |
| `long` | 10,000 + 31 idle | 9,988 model and 22 idle, all right, none missing | 160,256 | 160,188 | 20,038 | 20 s |
| `upsets` | 10,000 + 1,217 idle | 9,988 model and 1,208 idle, all right, none missing | 179,232 | 179,164 | 22,410 | 37 to 59 s |
| `jitter` | 300 + 31 idle | 266 model and 22 idle, all right, none missing | 4,800 | 4,668 | 612 | 1.9 s |
| `upsets-ci` | 300 + 1,217 idle | 266 model and 1,208 idle, all right, none missing | 23,776 | 23,644 | 2,984 | 7 s |

The decision is written 117 proc cycles (about 1.31 us) after the frame's last
bit is due, so `L` must be at least 61 ticks. After an alignment to a late
toggle it is written at 118 cycles (1.32 us), which needs no larger `L`. With
seed 1 the `jitter` run offers the aligned sequencer 48 toggles one cycle
early, 156 on time and 106 one cycle late. Ring reads fall between 157 and 266
ns after the last bit for every toggle phase tried, 22 ns inside the assumed
window, and up to 274 ns in the `jitter` run. `peak_valid` is high 32 cycles
after the first bus cycle of its pass and the tracks 70 (A10) and 73 (A7)
cycles after it. Verilator builds the bench in about two minutes on 15 cores,
about one minute of it to verilate. The upset build took 183 s with one job
per core and 214 s with three. The counts of the upset runs are recorded in
Upset injection in the proc domain.

## Known issues

- The slot window of the ring stand-in rests on an assumed receiver latency.
  The receiver of `rtl/link` has no stated figure for it.
- These checks have not been seen to fail on a bad input: a missing or an
  extra `peak_valid` or `track_valid` at the learned latency (`bad-phase`
  shows missing ones only), a frame read but never put on the bus, a pass
  with no frame read, `bus_valid` low inside a pass, a decision for a frame
  that has not ended, a decision write in reset and the 80-tick latency
  limit. `ram_uncorrectable_count` is seen to fail only in the upset build
  (`upsets-ram-double`).
- `link_mask_force` is tied low and `read_uncorrectable` is never raised.
- The lane buses are not compared directly, only through the tracks.
- The synchronizer chains of the tick toggle have no mismatch flag, so their
  upsets are masked but not counted.
- `proc_core` contains no reset synchronizer, so the hook of
  `tmr_reset_sync` is not exercised here. The link rings and the decision
  buffer are outside `proc_core` as well.
- The upset latencies (7 cycles to `upset_count`, 2 and 3 cycles from a
  write-back to `ram_corrected_count`) are constants of the bench and must
  follow any change of the counter pipeline.
