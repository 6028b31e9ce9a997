# Spy unit testbench

The bench runs `spy_unit` alone on the proc schedule and plays every unit
around it: the proc sequencer (`frame_cycle`, `frame_number`, `running`),
the ring reads, the eight engines, the four lanes, the decision unit and the
host port of `proc_registers`. A reference model written from the
specification of the spy and playback memories predicts, cycle by cycle, the
mode of every entry, the words that each recording writes, the stage outputs
and the hold, and the host port reads the memories back against it. A run
ends with `N passed, N failed` and exits non-zero on any failure or simulator
error.

```
make -C tb/spy run      # CI: build, the run and the self-test
make -C tb/spy ci       # the run alone
```

## Stimulus

The schedule runs 18 cycles per frame from frame number 3,856, so the 12-bit
frame number wraps during the run. Each tap carries the data of its frame in
the cycles that the specification gives (Modes, Stream cycles):

| Tap | Cycles for frame `k` | Data |
|---|---|---|
| ring reads | 7 to 16 of `k - 1`, superlayer `c - 7` | 12 random link words, 6 good flags (one in 16 low), rare corrected and uncorrectable flags, zero outside the reads |
| peaks | 15 of `k + 1` (pass 0) and 6 of `k + 2` (pass 1), all eight strobes together | random 40-bit records, held between strobes |
| tracks | 17 of `k + 3`, then 2, 8 and 11 of `k + 4` | random bits 63 to 7, bits 6 to 0 zero, zero outside strobes |
| decision | 0 of `k + 5` | random byte, `decision_complete` low in one frame in 16 |

Data are a hash of the seed, the frame and a per-test epoch, so every test
records frames that no earlier test left in the memories. A tap stays quiet
for a frame whose pipeline a reset or a stop of `running` cut. When a spy
plays, the units behind it are modelled as giving what they gave for the
recorded frame, which is what makes a played run repeat the recorded one.
`scrub_step` comes every 8 cycles, and every cycle in the scrub test.

DUT outputs are sampled on the falling edge. The host side acts just after the
rising edge and holds `spy_request` until `spy_done`, as `proc_registers`
does. Memory errors and register upsets go in through the library's upset
hooks (`UPSET_INJECTION`, with `registry.cpp`). The same hooks report every
datapath write of the four memories, both banks and ports of the frame spy's
included.

## Checks

| Test | What is checked | Specification |
|---|---|---|
| registers | `spy_control` read-back, mode 3 read as 0 and count 100 as 64, half-word writes and reads of every spy while off (the other half kept) | Registers |
| record ring | all four spies record for 70 frames, then all 8,320 registers read back against the frames driven, frame bits and complete flags included | Verification 1 |
| record counts | counts of 1, 17 and 64: exactly `N` entries, then off with count reached, mode and count cleared, entries left and last frame in `spy_status` | Modes, Verification 1 |
| host against record | reads asked in every cycle of a frame, each for the word that the recording writes in that cycle or its next one: the older or the newer frame | Where requests meet, Verification 5 |
| refused writes | writes while a spy waits for record, records, waits for off or plays: status 3 and no effect, then taken once off | Refused writes, Verification 4 |
| mode boundary | a record request with a count of 1 in every cycle of a frame, for every spy: exactly one whole entry, at the spy's boundary; a playback request in every cycle judged by the stage outputs; record to playback and back with one entry off each way; a `spy_control` write in the cycle in which a count ends | Modes, Where requests meet, Verification 3 |
| playback | all four record the same 64 frames, then the frame spy plays alone and with each other spy while the rest record: every entry recorded behind playback equals the first recording apart from its frame bits | Playback, Verification 2 |
| scrub | 3 single and 1 double error per spy in played words, 2 and 1 more in a stopped recording: corrected on read, counted once by the agent, doubles once per pass and at every playback read, status 4 to the host, repaired by writing both halves | Protection, Verification 6 |
| reset | a reset in every cycle of a frame while recording (count 6) and while playing, and `running` low for two frames without a reset: contents kept, cut entries marked by frame bits or complete flag, the mode and count go on at the first boundary | Resets, Verification 8 |
| reset access | accesses asked in the reset, cut off by it, and asked in the first cycle after it: no `spy_done` in reset, the first-cycle read as fast as an idle one | Resets, Verification 9 |
| upsets | 240 single upsets in the unit's 26 triplicated registers while recording and playing: one mismatch cycle each, streams and entries unchanged | Protection, Verification 10 |

These run in every cycle of every test:

| Check | What is checked |
|---|---|
| stages | stage valid, corrected and uncorrectable flags one cycle after the tap; at each strobe the live data or the stored word of a playing entry, bits 6 to 0 of a played track zero, `staged_decision_write` and byte from bit 8 and bits 7 to 0 of word `2e`; away from playback every data bit of every stage one cycle after its tap, in every cycle |
| hold | `playback_hold` high while any spy requests or plays back and through eight frames after the last frame boundary with one, low after, `spy_status` bit 5 and `played` equal to it |
| host port | `spy_done` only for a request and never in reset, control and status answered in the next cycle, memory accesses within 21 cycles, every read three or four cycles before its reply in a cycle the stream leaves free |
| port A | every record write in the documented cycles of its entry (33, 16, 16 and 2 per entry), for the frame spy the three words of each stream cycle, word 31 in stream cycle 0 and words 30 and 31 in cycle 0, no write in reset, host writes in free cycles |
| mismatch | no mismatch flag without an upset |

## Reading of the specification

Where the specification leaves a choice, the bench takes both outcomes or
the rule below.

- A `spy_control` write whose request or reply falls in the spy's boundary
  cycle may be taken at that boundary or the next one, and the log notes a
  take at the earlier one. Requests in the other 16 cycles of a frame are
  checked strictly.
- A `spy_control` write asked in the cycle in which a count ends must leave
  its value in `spy_control`, and may be taken at that boundary or, after one
  entry off, at the next.
- Entries left may or may not count the entry under way.
- A read is free when the cycle three or four before its reply is free of the
  stream, because the specification gives the three cycles of the read but
  not the cycles between the request and the read.
- `staged_decision_write` is the latency ring's write: `decision_ready` and
  `decision_complete` when live, `decision_ready` and bit 8 when played.
  `played` may follow the hold of the tap cycle or of the stage cycle.
- When `running` falls without a reset, a word whose strobe came before the
  stop may or may not be written, and one whose strobe would have come later
  must keep its old value.
- The hold may drop in cycle 0 or 1 of the ninth frame.
- The specification has the stage load `select ? stored : live` in every
  cycle, and the peak stage hold a pass until the next strobe. The unit's
  peak stage keeps a played record after a reset until the next live strobe,
  so away from playback the bench judges the peak stage only from the first
  live strobe after the last playback. The lanes take the peaks at the strobe
  alone.

## Targets

| Target | What it does |
|---|---|
| `run` | `ci` and `self-test` |
| `ci` | the tests above in one run |
| `self-test` | the planted faults below, each of which must exit non-zero with the failure named |
| `build`, `lint`, `clean` | the simulator, a lint of bench and RTL, the outputs |

| Case | Planted fault |
|---|---|
| `bad-entry` | the reference reads entry `e + 1` where the host reads entry `e` |
| `bad-held` | the peak stage expected to follow the peaks of its own cycle |
| `bad-stream-word` | the frame spy's words expected one stream cycle late |
| `bad-port` | one port A record write more expected per entry |
| `bad-status` | count reached expected inverted in `spy_status` |
| `bad-control` | `spy_control` expected with its count plus one |
| `bad-timeout` | the host gives up on an access after two cycles |
| `bad-live` | the peak stage strobes expected in the cycle of the tap |
| `bad-latency` | accesses expected within 4 cycles instead of 21 |
| `bad-free` | reads expected one or two cycles after a free cycle |
| `bad-refused` | refused writes expected to be taken |
| `bad-hold`, `bad-hold-short` | the hold expected one frame longer or shorter than eight |
| `bad-played` | `played` expected inverted against the hold |
| `bad-boundary` | the frame spy's record entry expected one frame late |
| `bad-count-end` | the count's end expected one frame before the write meets it |
| `bad-cycle` | played frame and peak words expected one stream cycle off |
| `bad-first` | recordings behind playback compared with entries two on |
| `bad-scrub`, `bad-pass` | one correction more, or one uncorrectable report more per pass |
| `bad-double`, `bad-flag` | status 0 for a double error, the uncorrectable status bit inverted |
| `bad-cut` | every word of an entry cut by a reset expected written |
| `bad-first-access` | the first access after a reset expected a cycle slower than idle |
| `bad-mismatch`, `bad-unannounced` | two mismatch cycles per upset, upsets not announced |

| Plusarg | Default | Meaning |
|---|---|---|
| `+seed=` | 1 | data and upset draws |
| `+only=` | all | tests to run, by the keys of `SECTION_KEY` (for example `playback,scrub`) |
| `+max_report=` | 20 | `FAIL` lines printed per check |
| `+skew=` | | the planted fault of a self-test case |
| `+trace=` | | 40 cycles of the host port from this cycle, or -2 for the reset trials |

## Results

`make run` takes about 90 s, of which 45 s build the simulator. The run
simulates 672,000 proc cycles in 13 s.

| Run | Checks | Result |
|---|---|---|
| `ci` | 15.4 million | all passed |
| `self-test` | 26 cases | all caught |

Of the played fields, about 112,000 (frame spy), 6,100 (peak), 5,500 (track)
and 330 (decision) were compared with stored words, and 110 entries were cut
by a reset or a stop. 68 reads met a word being recorded, 16 of them
returning the older frame and 52 the newer, and of 703 reads of words that a
reset may or may not have written, 416 found the old word and 287 the new. Every spy answers an idle read in
5 cycles.

## Known issues

- The frame spy's memory is one hooked instance of 2,048 rows. The bench
  takes bank 1 to lie in rows 1,024 and up, which the scrub test confirms by
  planting a double error and reading it back, so the frame spy's port
  checks and planted errors rest on that layout.
- A host read's exact cycle is not seen, only that the cycle three or four
  before its reply was free, and the order of the slots within a peak or
  track pass is not checked.
- Not tested: a host write meeting a scrub write-back on one word, a record
  write between the agent's read and its write-back, the stages between
  strobes while a spy plays, a ring read with `read_valid` low inside a
  running frame, `read_corrected` counting, and anything outside the unit:
  the register map's refusal of play and memory writes in the running state,
  the decision buffer's refusal of held writes and zeros on the output pairs.
- When `running` falls without a reset, the unit writes most words whose
  strobe came before the stop but not all (8 of 406 reads in the run found
  the old word, for example the last two pass-0 words of a peak entry). The bench accepts either, since the
  specification does not say what a stop does to an entry under way.
- The power-up value of the uncorrectable status bit is not checked before
  the first `spy_control` write, because with random initial values the
  unit can come up with it set.
- The checks not seen to fail on a planted fault are the data of control
  writes, the reserved status bits, the last-frame and entries-left fields,
  `spy_done` without a request or in reset, the stage flags in reset, the
  decision stage frame, the corrected and uncorrectable stage flags and the
  host write cycle check of port A.
