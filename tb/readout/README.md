# Readout unit testbench

The bench runs `readout_unit` alone with its three clocks and checks every word that leaves the event FIFO against its own scoreboard of the latency ring. Each frame gets random segment words, a random link mask, sixteen track records and a decision byte, which are driven into the frame, track and decision taps at the real frame rate. Accepts name frames at several accept latencies, and the scoreboard decides for each accept whether its frame is still in the ring and what the event must hold. The bench and its scoreboard were written from the interface document (Accept line, Readout, Where requests meet, Readout and register boundaries), the operation document (Frame timing, Resets), the protection document and the specification (Track record), before the unit's source was read. The readout design note (Latency ring and event builder) came later and settled the points listed under "Rules from the design note". A run ends with `N passed, N failed` and exits non-zero on any failure, on any simulator error and when nothing was checked.

```
make -C tb/readout run        # CI: build, 6,000-frame run, late-track run, self-test
make -C tb/readout long       # 60,000 frames
make -C tb/readout lint       # Verilator lint of the bench with the unit
```

Outputs and logs go to `build/tb_readout/`. A run with `PLUSARGS=+trace` prints every accept, header, drop pulse and planted upset.

## Stimulus

**Clocks.** Proc (90 MHz) and tick (40 MHz) share one time base and rise together every 100 ns, so a frame is exactly 18 proc cycles and 8 ticks. Each of their edges is moved by its own random jitter of up to 20 ps, so the order of coinciding edges changes from frame to frame. The eth_tx clock runs at 125 MHz with a drift of +37 ppm and the same jitter. Inputs change at the edges of their own clock.

**Frames.** Frame `k` is tapped in proc cycles `18 (k + 1) + 15 + s` for `s` = 0 to 9, carrying frame register slots `12 s + 2 l + j`. A frame has all, two thirds, one third or none of its segments valid, at random, and about four frames in ten have one or more links not good. The words of a link that is not good are random. The four lanes deliver at proc cycles `18 (k + 1) + 100 + d` with `d` = 0, 3, 9 and 12 (slots `2 l`, `8 + 2 l`, `2 l + 1` and `9 + 2 l`), and the decision byte follows at `18 (k + 1) + 117`, the timing of the operation document. A track record is valid with its seed slot in seven cases out of ten, and otherwise all zeros as the specification gives it. Outside these cycles the data inputs carry random values. Frame numbers start at 4000, so they wrap at 4096 within the first 100 frames.

**Accepts.** The accept for the command slot of frame `j` is driven in the tick that starts at tick `8 (j + 1)` and names `j - 1 - L / 8` for an accept latency `L`. No two commands are closer than one frame, as the accept line allows. The run repeats a 1,200-frame cycle:

| Frames | Phase | Accepts | `event_ready` |
|---|---|---|---|
| 0 to 149 | normal | one frame in 50 (100 kHz), `L` = 64 | high |
| 150 to 299 | stream | runs of 2 to 4 back-to-back accepts, `L` from 64 to 320 | high in 6 cycles of 10 |
| 300 to 339 | burst | every frame, `L` = 128 | low (8 us stall) |
| 340 to 419 | drain | none | high |
| 420 to 519 | stale | one in four, half of them naming a frame 64 to 364 frames older than the latency gives or one not yet written | high |
| 520 to 619 | ring edge | one in eight, `L` of 488, 496 and 504 | high |
| 620 to 699 | proc reset | one in three, `L` = 64 | high |
| 700 to 779 | tick reset | one in ten | high |
| 780 to 859 | eth reset | frame 790, then one in ten | high |
| 860 to 959 | reset command | every second frame from 870 to 908 and one in 20 otherwise, the command at 900 | low from 880 to 919 |
| 960 to 1099 | upsets | one in four, `L` = 64 | high in 9 cycles of 10 |
| 1100 to 1199 | quiet | four accepts from 1110, then one in 50 | low from 1110 to 1139 |

An accept of frame number 0 is sent in frame 20 of the run, before any frame 0 has been written, and must read out empty.

**Resets.** Each domain's reset is asserted alone, with all three copies together, between two edges and released at an edge of its own clock. The proc reset comes 2 to 32 cycles after an accept, so the builder is busy, and lasts 5 to 60 cycles or a little longer, because it is released so that the first tap cycle of a frame is the first cycle after the reset, and that frame is accepted later. The taps stop during the reset, and tracks and decisions of frames tapped before it are not delivered afterwards. The tick reset lasts 12 to 32 ticks. An accept sent during it must be ignored, and an accept in the first tick after it must be served. The eth reset comes one cycle after the MAC has taken the twelfth word of an event and lasts 8 to 48 cycles, with `event_ready` held high throughout and in the first cycle after it.

**Upsets.** SECDED errors are planted through hierarchical references into the ring's four banks and into the FIFO RAM (`MEMORIES` in the Makefile gives the paths, which were taken from the unit's source after the bench was written). A word is found by its data bits, so the scoreboard does not depend on the address layout. In the upsets phase every accepted frame gets one or two upsets when its accept is sent, three in four of them single and one in four double, in the segment words and track records. One frame in six gets one upset in its entry tag or decision word instead, single or double with equal odds. In the quiet phase, upsets go into up to four events held in the FIFO by the stall. A FIFO upset is planted only where the words are found exactly once, because a slot can still hold words of an older event.

## Checks

| Check | Rule |
|---|---|
| word | Every word of a full event equals the scoreboard's: header (0xA5, board number, frame number, link mask, error bit, decision byte), the 30 segment words in slot order, the 16 track records in seed-slot order with their zero field clear, and the trailer with a count of 48. A double error in a data word comes out as read. An empty event is a header with the empty bit, link mask 0x3F and decision 0, then a trailer with a count of 2. |
| empty rule | An event is full only when its frame was completely written in the current ring epoch (no proc reset since its tap began) and the next frame into its entry had not begun when the accept was taken. It must be full when, in addition, the accept was clear of every reset margin and the entry was not rewritten before the builder's latest possible read (0.90 us plus 0.88 us per accept still on its way, up to nine) or before the event was read out. |
| order | Events come in the order of their accepts. An accept may be missing only when at least eight accepts were on their way when it came, or when a reset or reset command came before its event was read out. An event that names no pending accept fails. |
| torn | The first word of an event is a header, `event_last` is set on its trailer and on no other word, and its length is 48 or 2. Only an eth reset may cut an event, because the MAC is then in reset too. |
| reset | `event_valid` stays low from the second eth edge of an eth reset to its end. |
| event_dropped | The pulses are at least the accepts lost to a full queue outside any reset, and at most all lost accepts. |
| ram_corrected, ram_uncorrectable | The pulses are at least the upsets planted in events that were read out, and at most all upsets planted. A double error in a tag or decision word gives an empty event with its error bit and one uncorrectable pulse. |
| mismatch | Zero in every proc cycle after power-up. |
| planting, scenario | Every planned upset found its word, and the reset steps and both kinds of event took place. |

Reset margins are counted from the end of each reset at the sampling tick of the accept: 5 proc cycles for a proc reset, 9 for an eth reset and 28 from a reset command, which are the note's four cycles after a clear plus its three-cycle release and 15-cycle command clear.

## Rules from the design note

The interface document leaves these points open, and the scoreboard takes them from the readout design note (Latency ring and event builder):

- An accept is dropped when eight accepts are queued or all 32 FIFO slots are claimed. The bench can't see the queue, so it allows a drop whenever eight or more accepts are on their way.
- An empty event carries link mask 0x3F, decision 0, and its error bit when the tag or decision word was uncorrectable. A full event sets the error bit for an uncorrectable segment or track word.
- A proc reset advances the ring epoch, so a frame written before it reads out empty after it.
- Accepts are taken again from the fourth proc cycle after a reset or a clear, and a proc reset, an eth reset and a reset command all clear the queue and the FIFO.
- The builder reads an entry within 0.90 us of an accept when idle, plus 0.88 us for each accept ahead.
- The tag and decision words hold the frame number in bits 11 to 0 and the epoch in bits 62 to 59, which the bench needs to plant upsets there. Track records leave with their seven zero bits clear, whatever the ring held there.
- A ring word is counted at the builder's read for its own frame, and a FIFO word when the sender reads it.

## Steps

| Target | What it does |
|---|---|
| `ci` | 6,000 frames, seed 1, five passes of the scenario |
| `late` | 1,200 frames, seed 2, tracks from cycle 130 and the decision at cycle 148 (14 cycles before the earliest accept), eth drift -91 ppm, jitter 60 ps |
| `self-test` | seven runs, each of which must fail in the check named: `word` (one expected word of the sixth full event flipped), `empty` (stale frames taken to be in the ring), `order` (two accepts swapped), `tear` (one word of the eleventh full event lost on the way in), `count` (one more correction expected), `drop` (no drop allowed), `ghost` (the accept sent during the tick reset expected) |
| `long` | 60,000 frames, 50 passes of the scenario |

A self-test run that names its target failure passes only when that exact failure is reported.

## Results

`make -C tb/readout run` passes and takes about 30 s from an empty build folder, most of it the Verilator build. `make -C tb/readout long` passes in about 30 s.

| Run | Passed | Failed | Accepts | Full | Empty | Dropped | Lost at resets |
|---|---|---|---|---|---|---|---|
| `ci` | 180,637 | 0 | 1,137 | 692 | 177 | 157 | 111 |
| `late` | 40,042 | 0 | 239 | 149 | 34 | 34 | 22 |
| `long` | 1,767,444 | 0 | 11,075 | 6,874 | 1,568 | 1,394 | 1,239 |
| `self-test` | each of the seven runs fails in its check | | | | | | |

In the `ci` run, 171 events fell in the window where either outcome is allowed, and 27 frames written before a proc reset read out empty after it. The event_dropped pulses (160) lie between the bound of 157 and 268. The upsets were 146 single and 54 double in ring data words, 12 single and 13 double in tag and decision words, and 15 single and 5 double in the FIFO. The unit gave 169 corrected pulses (169 to 173 allowed) and 69 uncorrectable ones (69 to 72). Each of the five eth resets cut an event, and each of these events came again whole after the reset. Seeds 2 to 4 of the `ci` run pass as well.

The `torn` check has failed on a real unit. An earlier version of the unit, which cleared the FIFO's read side at a proc reset or a reset command, cut the event that the MAC was taking at three of the five proc resets and two of the five reset commands of the `ci` run. With the current unit no proc reset or reset command cuts an event.

## Findings

The unit passes every check. These points of the readout design note differ from what the runs show:

- The Resets section says that an eth reset clears the FIFO on both sides and that an event the MAC is taking when the eth side is cleared stops without its trailer. In every run, the event cut by an eth reset was sent again whole after the reset, and no proc reset or reset command cut an event. The bench accepts either outcome for an eth reset, so the note should say which one holds.
- The note says that the sender delivers two words in every five cycles and that no more than four cycles pass between two words of an event. With `event_ready` held high, five idle cycles follow the header, and a backlog of full events leaves the FIFO every 169 eth cycles (1.35 us) instead of about 120. Both are well inside the needs of a MAC that takes one word every eight cycles at 100 kHz.

## Limits

- The bench sees only the ports, so the drop rule is a bound. A drop is allowed whenever eight accepts are on their way, even when some of them have already been built into the FIFO.
- An event's outcome is free while its entry is being rewritten, within the builder's read bound of the note. In the ring-edge phase (`L` of 488 to 504) and under a backlog, a wrong empty event there would not be caught.
- No upset is planted into triplicated registers, so `mismatch` is only checked to stay zero, and no single reset copy is asserted alone.
- The eth side has no word to offer in the first cycle after an eth reset, because the reset clears the FIFO, so that access is exercised with `event_ready` high but moves no data.
- `board_number` is constant in a run. Accepts that name a frame whose write is still in progress are not sent, since no accept latency of 64 ticks or more can name one.
- No run lasts longer than 16 proc resets with an unwritten entry left over, so the repeat of the four-bit ring epoch is not exercised.
- The FIFO upsets depend on finding their words in a slot, so they are placed at one stall per pass, at most four each time.

## Files

| File | Purpose |
|---|---|
| `tb_readout.sv` | the bench, its stimulus and its scoreboard |
| `bench.vlt` | lint waivers for the bench |
| `Makefile` | build, runs, self-test |
