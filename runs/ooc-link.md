# Out-of-context run of one link unit

One `link_unit` (receiver, ring and both reset synchronizers) was linted,
synthesized and placed and routed alone on the LFE5U-85F, CABGA756, speed 8.
The link clock was constrained to 160 MHz and the proc clock to 120 MHz, a
third above their 120 MHz and 90 MHz. The 160 MHz target is not met in this
first run: the best seed reaches 132.4 MHz. It is met on all four seeds from
the section Closing 160 MHz with the copies kept on. After the section Area
cut: fewer triplicated bits, `ooc.sh` meets it on seeds 1 to 3, and with the
copies kept it is met on seeds 1 to 3 again after the fix in Copies kept of
that section.

## Commands

Tools: yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, verilator 5.046.
The sources are `rtl/pkg/trigger_pkg.sv`, `rtl/lib/{secded_pkg, sync_bit,
tmr_sync, secded_encode, secded_decode, tmr_reg_copy, tmr_reg,
tmr_reset_chain, tmr_reset_sync}.sv` and `rtl/link/{link_pkg, link_pair,
link_receiver, link_ring, link_unit}.sv`, in that order.

```
verilator --lint-only -Wall --top-module link_unit lint.vlt $SOURCES
yosys -p "read_slang --keep-hierarchy $SOURCES --top link_unit;
          synth_ecp5 -nowidelut -top link_unit; flatten; opt_clean; stat;
          write_json link_unit.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed S \
    --json link_unit.json --pre-pack clocks.py --report report-S.json
```

`clocks.py` holds `ctx.addClock("link_clk", 160)` and
`ctx.addClock("proc_clk", 120)`. `lint.vlt` switches off UNUSEDPARAM for
`trigger_pkg.sv` alone, because verilator reports every constant of that
package that a design does not use, wherever the package is listed.

`read_slang` must be given `--keep-hierarchy`. Without it the whole design
is elaborated into one module, synthesis merges the three copies of every
triplicated register and of every reset chain, and the same unit shows 864
flip-flops instead of 2,544 (the 16-bit bad-frame counter had 16 flip-flops
instead of 48). The out-of-context script in `flow/ooc` reads the sources
without that option, so it was not used for this run.

## Results

| Seed | link_clk (MHz) | proc_clk (MHz) |
|---|---|---|
| 1 | 131.35 | 164.47 |
| 2 | 123.66 | 171.61 |
| 3 | 132.40 | 156.72 |
| 4 | 131.41 | 167.22 |

```
Info: Max frequency for clock 'proc_clk': 156.72 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'link_clk': 132.40 MHz (FAIL at 160.00 MHz)
Info: Max delay posedge link_clk -> posedge proc_clk: 2.87 ns
```

| Resource (synthesis, one link unit) | Count |
|---|---|
| LUT4 | 6,003 |
| of which in triplicated register copies (vote and write mux) | 3,513 |
| CCU2C (carry cells) | 371 |
| TRELLIS_DPR16X4 (candidate tables, 8 per pair) | 32 |
| TRELLIS_FF | 2,544 |
| of which in triplicated register copies | 1,734 (578 bits) |
| DP16KD | 2 |

nextpnr reports 7,353 of 83,640 TRELLIS_COMB, 2,544 TRELLIS_FF, 32 TRELLIS_RAMW
and 2 of 208 DP16KD. The link-to-proc path is the slot record read straight
into the proc side's capture register. It is not timed as a constraint, and its
routed delay is 2.87 ns.

## Closing the link clock

The first place and route reached 38.9 MHz. The pair deskew was worked out in
32-bit integers in one cycle. We rewrote it in 6-bit arithmetic over a
five-stage pipeline, which the deskew state waits for, and reached 72.9 MHz
and then 82.0 MHz.

From there, every worst path ran from a triplicated register through its
voter, a decode, a select and a data mux into the next register's copy
mux. The vote and the copy mux take two of the four or five LUT levels that a
6.25 ns cycle allows, and a cycle is spent entirely on routing after about
seven levels. We took out the following in turn:

- the command from the link to the pairs is one-hot and registered twice, once
  in the link and once in each pair;
- the pair status seen by the link, the walker decisions, the position and
  timer flags, the probe points and the eye comparisons are registered one
  cycle ahead;
- the hold condition of each register goes through its write enable, so the
  copy mux does useful work;
- the pair has one state machine for training and one for tracking, and the
  link state is one-hot with a parallel timer load and a separate probe delay
  counter.

| Step | link_clk, seed 1 (MHz) |
|---|---|
| first run | 38.9 |
| deskew in narrow arithmetic, pipelined | 72.9, then 82.0 |
| command register, registered pair status, position and timer flags | 113 to 125 |
| one-hot command, write enables for holds, registered eye comparisons | 113 to 140 |
| split pair state machine, one-hot link state, parallel timer load | 126 to 136 |
| final design, four seeds | 123.7 to 132.4 |

Figures within one step vary by up to 15 MHz with placement alone.

The remaining worst paths are all of the same kind: the one-hot link state,
the registered pair status and the tag check into the link state and
confirmation registers, and the tracking state of a pair into its next
state. Each has seven or eight LUT levels including the vote and the copy mux.
Getting to 160 MHz needs either a copy that leaves out its write mux when
it is always written (about 1,750 LUTs less per unit and one level less on
every path) or another stage of pipelining in the link state machine.

## Area

The requirements estimate 5,400 LUTs for all six link receivers. One unit uses
6,003, so six would use about 36,000, 43% of the device. More than half of it
is the 578 triplicated bits at six LUTs each (three copies of a vote and a
write mux). The largest groups are the per-pair training and tracking
registers (97 bits per pair), the status counters (64 bits), the two command
registers to the pairs (61 bits) and the slot records (64 bits). Sharing one
training controller between the links of a side, trimming the status
counters, and a write-always copy without a mux would each take a large part
of that back. None of these has been done.

## Smoke bench

A smoke bench (not part of the project) drove the unit with a model of the
DELAYF, the IDDRX2F and a serialized frame stream in Verilator: pair offsets
of 12.3, 13.8, 17.55 and 14.95 bits, an eye open for 65% of a bit, a 3-cycle
move latency and random segment data. In one run of 8,200 frames the link
trained in 31,200 cycles (1,300 frames) with eyes of 54 and 55 taps. A single
bit error cost exactly that frame. A flipped RAM bit was corrected and
counted once. A drift of 0.1 bit over 2,000 frames was followed with 13
failed probes, each costing one frame and none causing a retrain. Ten frames
of noise caused one retrain. After a link reset in mid-traffic, no frame read
as good until four fresh frames had been written. A drift of 0.25 bit over
2,000 frames (one tap every 96 frames) is faster than the follower. There the
centres lag, some failed probes cost two or three frames, and the link still
does not retrain. The slot assertion fired when the bench read each slot 80
cycles after its boundary, and it stayed silent for read delays of 8 to 66
cycles. The CRC function was checked against an independent CRC-16/CCITT-FALSE
that gives 0x29B1 for "123456789".

Not checked: the four-state (Icarus) run, the netlist simulation, and any
figure of the real I/O cells. The move latency of 3 cycles and the IDDRX2F
latency used in the frame timing are assumed.

## Area cut: shared training and probing

The whole design synthesizes to about 78,000 LUT4 equivalents (LUT4 plus
twice CCU2C) on the 83,640 LUT4 of the device, too dense to place, and the six
link units took 19,985 of them and 15,117 flip-flops against an estimate of
5,400 LUTs. Most of a unit was triplicated state built once per pair (the
tap test, eye record, walk target and tracking state of each of the four
pairs, and two command registers to reach them) and triplicated status that
nothing reads. The training and probing logic now exists once per link and
serves the pairs in turn, and each pair keeps only its parked centre, margin,
bit offset and position. The triplicated bits went from 578 to 273 and the
mismatch flags from 99 to 48. The proc-side read port and the ring are
unchanged.

Status that neither the specification nor the register map in the interface
document asks for was removed: the eye widths, the CRC-error, tag-error and
probe-failure counters and the last tag. With the tag-error counter gone the
link's frame counter keeps only the two slot bits of the frame number. The
retrain and bad-frame counters keep their widths, because the register map
reads both and an 8-bit bad-frame count would saturate after 6 ms of the
bench's drift, which fails a probe about every 120 frames.

### Method

Each step was measured with one `link_unit` synthesized the way
`flow/synth.sh` reads the whole design: flat, with keep attributes on the
flip-flops of every copy and synchronizer chain, so the three voters of a bit
merge into one.

```
yosys -p "read_slang $SOURCES --top link_unit -DSYNTHESIS; hierarchy -check -top link_unit;
          chformal -remove;
          setattr -set keep 1 t:\$*dff* */*copy_?.* %i;
          setattr -set keep 1 t:\$*dff* */*sync_?.* %i;
          setattr -set keep 1 w:*copy_?.state;
          synth_ecp5 -nowidelut -top link_unit; stat; write_json link_unit.json"
python3 scripts/check_tmr.py --shared-voter link_unit.json
nextpnr-ecp5 --85k --package CABGA756 --out-of-context --json link_unit.json --freq 160 \
    --seed S --speed 8 --report report.json
flow/ooc/ooc.sh -t link_unit -f FILELIST -o OUT -c 160 -x --speed -x 8
```

`check_tmr.py --shared-voter` passes on the new netlist (48 groups, 273 bits,
three flip-flops and one shared voter each) and fails on the netlist that
`ooc.sh` writes, whose copies are merged.

| Step (whole-design style, `upset` out) | LUT4 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|
| before | 3,398 | 369 | 2,544 | 32 |
| one tap test, eye record, walker and probe sequence for the pairs in turn, unread status removed, frame counter down to its slot bits | 1,970 | 158 | 1,430 | 8 |
| one walking tap instead of four tap registers, skew found by one subtractor visiting the pairs, timer used as the probe hold, one-bit confirmation | 1,873 | 116 | 1,308 | 8 |
| walk target worked out instead of stored, sweep steps without the walker, probe point from one adder, one move bit | 1,770 | 111 | 1,270 | 8 |
| for timing: registered tag comparison, centre follow a cycle later in each pair, skew positions registered | 1,818 | 133 | 1,298 | 8 |
| active pair's centre held in the link and parked in the pair | 1,789 | 109 | 1,319 | 8 |
| for timing: probe timer simplified, probe point pipelined, a state for moving on to the next pair (final) | 1,788 | 109 | 1,323 | 8 |

### Results

| Synthesis of one link unit | LUT4 | CCU2C | LUT4 eq. | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| whole-design style, before | 3,398 | 369 | 4,136 | 2,544 | 32 | 2 |
| whole-design style, after | 1,788 | 109 | 2,006 | 1,323 | 8 | 2 |
| as `trigger_top` connects it (status and `upset` open), before | 2,644 | 369 | 3,382 | 2,538 | 32 | 2 |
| as `trigger_top` connects it, after | 1,432 | 109 | 1,650 | 1,317 | 8 | 2 |
| hierarchy kept, before | 6,003 | 371 | 6,745 | 2,544 | 32 | 2 |
| hierarchy kept, after | 3,025 | 111 | 3,247 | 1,323 | 8 | 2 |
| `ooc.sh` (copies merged), before | 2,035 | 371 | 2,777 | 1,332 | 32 | 2 |
| `ooc.sh` (copies merged), after | 983 | 111 | 1,205 | 757 | 8 | 2 |

Six units as the top connects them come to about 9,900 LUT4 equivalents and
7,900 flip-flops instead of 19,985 and 15,117. That is still 1.8 times the
requirements' estimate. The largest parts left are the mismatch trees of the
273 triplicated bits (about 330 LUT4 once the flags are connected), the ring's
read side with its two SECDED decoders and the slot record multiplexer (about
250), the 60 bits of slot records, and the per-pair nibble and word alignment.

A write-always register needs no variant of `tmr_reg` in this flow. An 8-bit
counter built as a `tmr_reg` comes to 25 LUT4 and 4 CCU2C whether its
`write_enable` is tied high or driven, and swapping 18 of the unit's 22
write-always registers for a copy without the write multiplexer leaves it at
1,788 LUT4, because the flat netlist folds the multiplexer into the next-state
logic and merges the three copies' logic. With the hierarchy kept the same
swap saves 249 LUT4 (3,025 to 2,776), but that copy has no voter of its own
and fails the default mode of `check_tmr.py`, so no such cell was added.

| Seed | kept copies, before (MHz) | kept copies, after (MHz) | `ooc.sh`, before (MHz) | `ooc.sh`, after (MHz) |
|---|---|---|---|---|
| 1 | link 135.6, proc 168.8 | link 144.0, proc 178.9 | link 159.9, proc 167.6 | link 156.6, proc 172.6 |
| 2 | link 139.8, proc 165.5 | link 135.0, proc 175.5 | link 167.9, proc 164.4 | link 169.5, proc 172.2 |
| 3 | link 131.5, proc 171.6 | link 145.9, proc 180.5 | link 157.2, proc 182.0 | link 164.3, proc 163.5 |
| 4 | link 140.3, proc 165.1 | link 145.1, proc 165.2 | link 164.3, proc 167.6 | link 170.2, proc 172.9 |
| TRELLIS_COMB | 4,740 | 2,182 | 3,385 | 1,385 |

Both columns put 160 MHz on both clocks, so the proc clock is held to more
than its 120 MHz target here. The netlist with kept copies still misses
160 MHz on every seed (135.0 to 145.9 MHz against 131.5 to 140.3 before).
`ooc.sh` reads the sources without keep attributes, so its netlist has no
triplication left. It meets 160 MHz on seeds 2 to 4 and misses on seed 1:

```
| 1 | link_clk 156.6, proc_clk 172.6 | missed | 1385 | 757 |
    receiver.at_sync_TRELLIS_FF_Q -> receiver.probe_due_TRELLIS_FF_Q.DI: 6.38 ns, 8 LUT levels, 1.44 ns logic, 4.55 ns routing
Target missed on seed(s) 1.
```

The first cut was slower (104.7 to 111.4 MHz with kept copies), because the
active pair's centre went through a four-way multiplexer into the follow
arithmetic and the probe point. Registering the tag comparison, moving the
follow one cycle later, keeping the active pair's centre in the link and
giving the move to the next pair a state of its own brought it to the figures
above. The worst paths left run from the voted active pair and probe state
through the tap multiplexer into the walking tap and the parked centres,
six or seven LUT levels.

### Training time

Training one pair at a time takes about four times as long. A tap takes at
most 258 cycles, so a training takes at most about 134,500 link cycles
(1.12 ms) instead of about 34,000 (283 us).

| Smoke bench | before | after |
|---|---|---|
| training after the link reset | 31,202 cycles (260 us) | 116,258 cycles (969 us) |
| training after ten frames of noise | 31,066 cycles | 116,170 cycles |
| training after a reset held for 4,200 frames | 31,224 cycles | 116,352 cycles |
| taps after training | 100 58 79 45 | 100 58 79 45 |

One attempt fits the 2 ms that the relock sequence allows for link training.
A training that fails and starts again ends after about 2.2 ms, which the
budget does not cover.

### Smoke bench

The smoke bench of the first run (not part of the project) was made
self-checking and run on the old and the new unit. It serializes frames on
four pairs with a DELAYF and IDDRX2F model, a 3-cycle move latency and an eye
open for 65% of a bit, and checks that the link trains within 2 ms, that a
single bit error, a wrong tag with a good CRC and each failed probe cost
exactly one frame and the bad-frame counter counts them, that a drift of 0.1
bit over 2,000 frames causes no retrain, that a flipped RAM bit is corrected
once, that ten frames of noise cause exactly one retrain, that after a link
reset held for 4,200 frames no frame reads as good until live and the 36
frames after it are good, that no good frame has a wrong segment, that the
tap outputs follow the delay cell model and that no mismatch flag rises.

| Scenario | before | after |
|---|---|---|
| pair phases 12.30, 13.80, 17.55 and 14.95 bits, drift 0.1 bit | pass (15 failed probes) | pass (17 failed probes) |
| drift -0.1 bit | pass | pass |
| phases 2.0, 9.5, 13.9 and 5.3 bits (skew near 3 cycles) | pass | pass |
| phases 0.1 to 0.4 bits | pass | pass |
| reads 62 and 8 cycles after the boundary | pass | pass |
| drift 0.25 bit | fail: 101 bad frames for 43 failed probes, no retrain | fail: 93 bad frames for 42 failed probes, no retrain |

A drift of 0.25 bit over 2,000 frames is faster than the follower, as
recorded in the first run, and fails the one-frame check in both. The checks
fail, as they should, on three hidden bit errors in the stimulus, on a copy
whose link retrains after one bad frame, on a copy that moves the centre
towards the probed side, and on a copy that picks the slot from the received
tag (the ring's slot assertion stops it).

`verilator --lint-only -Wall` of the link files is clean. `make -C tb/proc
run` passes (0 steps failed), and it does not compile the link files.

### Not done or not checked

- `rtl/top/trigger_top.sv` still connects the five removed status ports, so
  the whole-design lint, synthesis and the top-level bench stop on them. With
  those five lines taken out the whole-design lint is clean. The whole design
  was not synthesized again.
- The link clock misses 160 MHz with kept copies on every seed.
- A second training attempt runs past the 2 ms budget.
- The chosen centre and margin are written into their registers from
  untriplicated registers, as before, so an upset there in the cycle of the
  write leaves a centre that only the probes move back.
- No injection run, netlist simulation or four-state run. The smoke bench is
  not a project test.

## Closing 160 MHz with the copies kept

This run took the link clock from 135.0 to 145.9 MHz to 165.6 to 168.1 MHz
on the four seeds, with every triplicated register kept and checked. The
netlists were made as in Area cut, Method (flat `read_slang`, the keep
attributes of `flow/synth.sh`, `synth_ecp5 -nowidelut`), placed and routed
with `nextpnr-ecp5 --85k --package CABGA756 --out-of-context --freq 160
--speed 8 --seed S`, at most three seeds at a time. `--freq 160` holds both
clocks to 160 MHz. The base netlist was run again and gave the earlier
figures seed for seed.

### Cause

Every worst path ran from a voted register through six or seven LUT levels
into a copy of another one:

```
ERROR: Max frequency for clock 'link_clk': 134.95 MHz (FAIL at 160.00 MHz)
  receiver.active_reg.copy_a.state -> receiver.centre_reg.copy_a.state: 7 LUT levels, 7.02 ns
ERROR: Max frequency for clock 'link_clk': 145.14 MHz (FAIL at 160.00 MHz)
  receiver.probe_state_reg.copy_c.state -> receiver.g_pair[1].pair.centre_reg.copy_b.state: 6 LUT levels
```

A routed level costs about 0.8 ns here (0.18 ns in the LUT, the rest in
routing), so 6.25 ns holds six levels after the clock-to-out and little more.
Counted on the synthesized netlist, 52 flip-flop inputs sat behind eight LUT
levels and 84 behind seven. Most had the same shape: the vote, a decode of
the four-bit probe state or a multiplexer on the voted pair number, an
increment or a compare, and the copy's write multiplexer. Two groups of flags
that were registered to save a level cost one instead. The word and pair
position flags were worked out from the next position and the probe count
flags from the next count, so the whole next-state logic sat in front of
them. The probe also loaded the training timer for its hold and its return,
which put the probe decision into the timer's next state.

### Changes

- The position flags come from the present position, with the deskew, hunt
  and lock jumps handled beside it, and the ring opens a slot on the word-2
  flag instead of comparing the segment index.
- The probe count flags, the full run of bad frames and the frame counter's
  wrap come from values one cycle old, which never change in the cycle
  before they are read. The timer's done flag replaces its zero test.
- The probe no longer uses the timer. The hold ends at a position of the
  pair, and the two cycles of the return's guard are two states.
- The probe state is one-hot (12 states, earlier 9 in four bits).
- The walker compares the tap with the waiting point, the inner point and the
  centre at once, and the probe state picks the result.
- The next pair's centre and the centre that a failed probe moves to are
  worked out a cycle ahead into a new 15-bit triplicated register. An
  untriplicated register there would write an upset straight into a centre,
  so it has its own mismatch flag and `upset` is 49 bits wide.
- The tap test addresses its table through a one-hot copy of the pair number
  one cycle old, and the pair's sync pattern is registered. The lock reaches
  the pair one cycle later (position word 3) and counts only while the test
  shows its pass.
- The tag is compared with the stored tag plus one, the eye margin takes two
  stages, the skew bound is tested on the bits of the difference, and the
  verdict is the word-0 flag, because all its uses are gated by their state.

After these, no flip-flop input is behind more than six levels.

| Seed | before: link_clk, proc_clk (MHz) | after: link_clk, proc_clk (MHz) |
|---|---|---|
| 1 | 144.0, 178.9 | 165.6, 174.1 |
| 2 | 135.0, 175.5 | 168.1, 184.3 |
| 3 | 145.9, 180.5 | 166.0, 175.3 |
| 4 | 145.1, 165.2 | 166.9, 187.6 |
| TRELLIS_COMB, TRELLIS_FF | 2,182, 1,323 | 2,382, 1,431 |

```
Info: Max frequency for clock 'link_clk': 165.56 MHz (PASS at 160.00 MHz)   (seed 1)
Info: Max frequency for clock 'link_clk': 168.14 MHz (PASS at 160.00 MHz)   (seed 2)
```

The worst paths left are the link state into the timer through the loss of
the link, the timer's own decrement, and the skew round, all six levels or a
carry chain. `check_tmr.py --shared-voter` passes on the new netlist with 49
groups and 296 bits.

`flow/ooc/link_unit.f` now lists the unit's sources, so the shared script
runs it as `flow/ooc/ooc.sh -t link_unit -f flow/ooc/link_unit.f -o OUT -c 160
-x --speed -x 8`. It reads the sources without keep attributes and merges the
copies, and it gives 197.0, 185.7, 171.4 and 192.8 MHz on seeds 1 to 4 (1,548
TRELLIS_COMB, 819 TRELLIS_FF). These figures do not stand for the protected
design.

| Synthesis of one link unit | LUT4 | CCU2C | LUT4 eq. | FF |
|---|---|---|---|---|
| whole-design style, before | 1,788 | 109 | 2,006 | 1,323 |
| whole-design style, after | 1,880 | 143 | 2,166 | 1,431 |
| as `trigger_top` connects it, before | 1,432 | 109 | 1,650 | 1,317 |
| as `trigger_top` connects it, after | 1,471 | 143 | 1,757 | 1,425 |

Six units grow by about 640 LUT4 equivalents and 650 flip-flops, most of it
in the three tap compares of the walker (carry cells), the one-hot probe
state and the new triplicated register.

## Shorter training

One training took up to about 134,500 link cycles (1.12 ms), so a training
and one retry did not fit the 2 ms of the relock sequence. The first attempt
cut the test from 8 to 4 frames per tap. In the top-level testbench it found
eyes at the far ends of the tap range (pair 3 centred at taps 9, 116 and 117
on three links), and the links failed more probes. The test keeps a
candidate only if the CRC word changes within the test, and over four idle
frames the two parities of one CRC nibble stay put often enough to fail a
tap inside the eye, which splits it. That attempt was dropped.

The sweep now tests every second tap with the full 8 frames. A run of `n`
passing taps tested is `2n - 1` taps wide, so each eye edge is known to one
tap, well inside the guard of 4. The longest training is about 68,400 cycles
(570 us), and a training with one retry ends within 1.14 ms.

| Training | before | after |
|---|---|---|
| bound, one training | about 134,500 cycles (1.12 ms) | about 68,400 cycles (570 us) |
| top-level testbench, after the link reset | 940.7 to 947.7 us | 476.7 to 480.3 us |
| smoke bench (not a project test), after the link reset | 116,258 cycles | 58,898 cycles (491 us) |
| smoke bench, taps after training | 100 58 79 45 | 100 58 80 46 |

## Cost of a failed probe

`make -C tb/top run` failed on the base design because link 0 lost 9 frames
for 8 failed probes. A trace of the receiver in that run showed the extra
frame: the frame after a probe that had passed, sampled while the pair
walked back from its inner point. The cause is in the probe sequence. The
pair waited at its inner point, one tap from the probe point, for the whole
frame before the probed one and walked back only after the probed frame's
verdict, so the frames on both sides saw the inner point on their sync, tag
and CRC words. With jitter the eye edge is a slope several taps wide, and
the tap next to the probe point fails almost as often as the probe point
itself. The first verdict after the arm, for the frame before the probed
one, was also skipped without looking at it.

The pair now waits three taps further in, walks to the inner point in the
last nibbles of the frame before, holds the probe point for raw nibbles 2 to
21 and heads back right after the hold. The neighbouring frames never come
closer than two taps to the probe point. A bad frame before the probed one
ends the probe as a failed one and sends the pair back at once. The drift
sweep stimulus of the top-level testbench (5,000 model frames, seed 1), all
six links together:

| Drift of the fastest link | design | failed probes | bad frames | beyond one per probe | model frames failed |
|---|---|---|---|---|---|
| 0.2 ps/us | before | 92 | 93 | 1 | 1 |
| 0.2 ps/us | after | 107 | 107 | 0 | 0 |
| 0.4 ps/us | before | 169 | 226 | 57 | 16 |
| 0.4 ps/us | waiting point only | 227 | 243 | 16 | 1 |
| 0.4 ps/us | after | 215 | 221 | 6 | 3 |
| 0.8 ps/us | before | 334 | 642 | 308 | 162 |
| 0.8 ps/us | after | 341 | 436 | 95 | 20 |

"Waiting point only" is the new sequence without the early end after a bad
frame before the probed one and with the hold on raw nibbles 1 to 21, which
left that frame's CRC word one tap from the probe point. The "before" and
"waiting point only" rows ran a copy of the bench with a module bound into
the receiver that prints its probe states, which is also how the extra
frames were placed.

`make -C tb/top run` now passes (9,787 passed, 0 failed, no design
assertion), with 16 failed probes and 16 bad frames over the six links, so
the top-bench line left the known misses. Frames next to a probed one can
still be lost when the eye edge moves past them faster than the probes
follow, as at 0.4 ps/us and above, so the one-frame rule holds at the bench's
default drift of 0.2 ps/us and not beyond it. The smoke bench at 0.25 bit
over 2,000 frames still fails its one-frame check (78 bad frames for 44
failed probes, earlier 93 for 42), because that drift is faster than the
follower. The smoke bench's other scenarios of Area cut pass on the new
unit.

`make -C tb/top hooks` fails on the new unit and on the base unit alike. The
dropped link 4 retrains in about 2,400 frames (480 us), and the run ends
1,650 frames after the drop, so the link is still masked at the end. Of the
177 model frames that fail, 150 come after the 1,500 frames that the bench
allows either way, and 27 lie inside them where a failed probe on another
link adds to the mask, which the bench does not combine with that window.
The base unit needs twice as long and fails the same way (167 model
frames). In both, a
planted CRC error that falls on a probe is counted once as a bad frame and
once as a failed probe, which breaks the bench's sum for that link (link 3
here, link 1 on the base unit). The run length and that sum belong to the
bench.

### Not done or not checked

- `make -C tb/top hooks` fails as described above.
- The whole design was not synthesized or placed again.
- `make lint` stops on eight PINMISSING warnings at `trigger_top.sv` line 203
  (new `proc_core` ports that the top does not connect yet). The link files
  lint clean on their own and give no warning in the whole-design lint.
- No injection run, netlist simulation or four-state run.
- The chosen centre and margin are still written from untriplicated
  registers at the end of a pair's sweep.

## Area cut: fewer triplicated bits

The six link units took 12,374 LUT4 equivalents and 8,396 flip-flops in the
whole-design netlist, against the requirements' estimate of 5,400 LUTs, and
the whole design does not place. This run made each unit smaller without
changing its ports: the ring contents, the frame timing, training, the probes
and the status and mismatch outputs behave as before, except for the few
cycles of probe timing noted below.

### Method

One `link_unit` was synthesized in the whole-design style, the way
`flow/synth.sh` does it: flat `read_slang`, the keep attributes on the copies
and synchronizer chains, `synth_ecp5 -nowidelut` split around the same
`dfflegalize -mince 8 -minsrst 8` step. It was instantiated in a small wrapper
that leaves `read_status` open, as `trigger_top` does (the wrapper is not kept
in the repository). LUT4 equivalents are LUT4 plus two per CCU2C and four per
16x4 LUT RAM, as in the resource budget. The same netlist was placed with
nextpnr to see the timing with the copies kept.

```
yosys -p "read_slang $SOURCES wrapper.sv --top link_unit_top -DSYNTHESIS; hierarchy -check -top link_unit_top;
          chformal -remove; <keep attributes of flow/synth.sh>;
          synth_ecp5 -nowidelut -top link_unit_top -run :map_ffs;
          dfflegalize <cell list of flow/synth.sh> -mince 8 -minsrst 8;
          synth_ecp5 -nowidelut -top link_unit_top -run map_ffs:; stat; write_json link_unit_top.json"
python3 scripts/check_tmr.py --shared-voter link_unit_top.json
nextpnr-ecp5 --85k --package CABGA756 --out-of-context --json link_unit_top.json --freq 160 --speed 8 --seed 1
flow/ooc/ooc.sh -t link_unit -f flow/ooc/link_unit.f -o build/h-link/ooc_final -c 160 -s "1 2 3" -x --speed -x 8
make -C tb/top ci
verilator --lint-only -Wall --top-module trigger_top flow/lint.vlt cells_bb_ecp5.v flow/io/lint_pads.v $RTL
make -C tb/fourstate run
```

The bench and the whole-design lint were run on an export of the committed
tree (before) and on the same export with the new `rtl/link` copied in
(after), both under `build/h-link/`, with the bench's C++ build limited to two
jobs. The four-state run was made on the second export only. To see where
the area went, the cells were also charged to the registers they feed,
splitting shared logic evenly.

### Cause

Replacing `tmr_reg` by a single flip-flop takes the unit from 1,929 LUT4 and
1,422 flip-flops to 1,158 and 831, so the 296 triplicated bits cost 771 LUT4
and 591 flip-flops. Each bit has three flip-flops, one shared voter and about
1.3 LUT4 of mismatch tree. The mismatch trees alone feed 376 of the 2,239
LUT4 equivalents. The rest of the cost was spread out: two copies of the CRC
tree, the 27 bits of slot record and frame number captured on the proc side
for each read, the ring's write pipeline, the skew round with its own
subtractor, two one-hot state registers of 13 and 12 bits, and a 15-bit
triplicated register of precomputed centres.

The base also misses 160 MHz on the proc clock on seed 1:

```
| 1 | link_clk 179.0, proc_clk 157.4 | missed | 1540 | 816 |
    ring.code_odd_held_TRELLIS_FF_Q_14 -> read_uncorrectable_TRELLIS_FF_Q.DI: 6.35 ns, 8 LUT levels, 1.58 ns logic, 4.37 ns routing
```

The decoder's range compare of the syndrome maps to a carry chain behind the
syndrome tree.

### Changes

Each row gives the unit with that change and every change above it
(whole-design style, as the top connects the unit).

| Step | LUT4 | CCU2C | LUT4 eq. | FF |
|---|---|---|---|---|
| before | 1,921 | 143 | 2,239 | 1,416 |
| ring: tag bits 11 to 2 kept, bits 1 and 0 folded into the good flag, tag compared on the way into the proc capture register, RAM written straight from the encoder, read outputs without reset; one CRC tree; each pair keeps its own centre (the link's centre and the 15-bit register of precomputed centres removed), the walking tap loaded in a state of its own; eye record as tap counts | 1,771 | 120 | 2,043 | 1,248 |
| pair positions replaced by one position of the active pair and a 3-bit alignment field per pair, which holds the relative position and then the delay | 1,680 | 105 | 1,922 | 1,173 |
| status bits as plain registers, probe points without the staging registers | 1,666 | 109 | 1,916 | 1,133 |
| probe counter kept in the timer, frames of a tap test told apart by the timer | 1,639 | 113 | 1,897 | 1,112 |
| tag checked against the last frame's as it comes in | 1,644 | 113 | 1,902 | 1,100 |
| eye record kept in the centre and margin of the pair under training | 1,629 | 113 | 1,887 | 1,070 |
| for timing: latest pair and delays in two stages, decoder flags through a table | 1,609 | 109 | 1,859 | 1,074 |
| for timing: centre written when a best run closes, margin register holds h | 1,614 | 109 | 1,864 | 1,080 |
| probe state kept as its number (4 bits instead of 12) | 1,590 | 109 | 1,840 | 1,053 |
| link state kept as its number (4 bits instead of 13) | 1,593 | 109 | 1,843 | 1,026 |
| for timing: centre moved after a failed probe once the pair is back (SHIFT), registered copies of the active pair's centre and margin, probe flags from the word position and the pair's delay (final) | 1,598 | 95 | 1,820 | 1,042 |

The status bits of a slot are frame data that no decision uses and that the
top leaves open, so they are no longer triplicated. With the keep attributes
the old copies stayed in the whole-design netlist although nothing read them.

The decoder flags are worked out in `link_ring` from the same syndrome as the
decoder's (synthesis shares it) and a table of the single-error syndromes,
which replaces the carry chain. It also saved 20 LUT4.

### Results

| Synthesis of one link unit | LUT4 | CCU2C | LUT4 eq. | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| whole-design style, as the top connects it, before | 1,921 | 143 | 2,239 | 1,416 | 8 | 2 |
| whole-design style, as the top connects it, after | 1,598 | 95 | 1,820 | 1,042 | 8 | 2 |
| whole-design style, `link_unit` as top, before | 1,929 | 143 | 2,247 | 1,422 | 8 | 2 |
| whole-design style, `link_unit` as top, after | 1,633 | 95 | 1,855 | 1,059 | 8 | 2 |

That is 18.7 % fewer LUT4 equivalents and 26.4 % fewer flip-flops as the top
connects the unit. Six units would save about 2,500 LUT4 equivalents and
2,240 flip-flops, and the mismatch counters of the top take 54 fewer flags.
`check_tmr.py --shared-voter` passes with 40 groups and 211 bits (49 and 296
before) and fails, as it should, on the `ooc.sh` netlist, whose copies are
merged.

`ooc.sh` merges the copies, so its figures do not stand for the protected
design, but it is the project's out-of-context check. It was run with seeds 1
and 2 in `build/h-link/ooc_final` and seed 3 in `build/h-link/ooc_final3`, to
stay within three cores next to the four-state run.

| `ooc.sh`, 160 MHz | before | after |
|---|---|---|
| LUT4, CCU2C, TRELLIS_FF | 1,038, 143, 816 | 1,119, 95, 623 |
| seed 1: link_clk, proc_clk (MHz) | 179.0, 157.4, missed | 164.9, 195.4, met |
| seed 2 | 187.3, 174.1, met | 178.4, 172.7, met |
| seed 3 | 182.1, 180.8, met | 176.9, 180.0, met |

```
| 1 | link_clk 164.9, proc_clk 195.4 | met | 1463 | 623 |
    receiver.probe_side_reg.copy_a.write_data_TRELLIS_FF_DI_Q_CCU2C_S1_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_A_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q -> taps_LUT4_Z_6_B_TRELLIS_FF_Q_1.DI: 6.06 ns, 11 LUT levels, 1.54 ns logic, 4.13 ns routing
| 3 | link_clk 176.9, proc_clk 180.0 | met | 1463 | 623 |
```

The worst link path of seed 1 is the centre that a failed probe moves to, from
the walking tap through its increment into a pair's centre. Before the probe
moved the centre after the return, the same step came from the active pair's
centre through the pair multiplexer, and seed 1 reached only 155.5 MHz.

With the copies kept (the whole-design style netlist above, seed 1), the link
clock reaches 141.6 MHz against 162.4 MHz before, and the proc clock 166.7
MHz against 165.8 MHz:

```
Info: Max frequency for clock 'link_clk': 162.36 MHz (PASS at 160.00 MHz)    (before)
ERROR: Max frequency for clock 'link_clk': 141.56 MHz (FAIL at 160.00 MHz)   (after)
```

The worst path runs from the numbered link state through its decode into the
timer. A copy of the final tree with the link state one-hot again reaches
156.4 MHz with the copies kept, at 18 LUT4 and 27 flip-flops more, and its
worst path is the tap into the centre of a new best run.

### Bench

| `make -C tb/top` | before | after |
|---|---|---|
| `run` | 9,787 passed, 0 failed | 9,787 passed, 0 failed |
| training after the link reset | 476.7 to 480.3 us | 476.5 to 480.3 us |
| `run`, failed probes and bad frames, links 0 to 5 | 3/3, 4/4, 3/3, 0/0, 5/5, 1/1 | 5/5, 3/3, 4/4, 0/0, 5/5, 1/1 |
| `hooks` | 11,107 passed, 179 failed | 11,105 passed, 181 failed |
| `hooks`, model frames failed | 177 | 178 |
| `bad-mask` | frame 30 reported alone | frame 30 reported alone |

Every failed probe still costs exactly one frame in `run`, and no link
retrains. The probes come a few cycles later than before (the walking tap is
loaded one cycle after the probes move on, and a failed probe moves the centre
after the return), so they fall on other frames and their number differs.

`make -C tb/top ci` fails before and after, because `hooks` fails as recorded
in Cost of a failed probe: the dropped link 4 is still masked at the end, and
on link 3 a planted CRC error that falls on a probe is counted both as a bad
frame and as a failed probe. After the change `hooks` also reports link 0 with
13 bad frames for 12 failed probes.
Frame 695 was lost to a failed probe and frame 696, the one after it, was lost
as well. The base design failed a probe on the same frame and kept frame 696.
The walk back after a failed probe is the same up to the centre, and it passes
through frame 696 before it reaches the centre, so the cause is more likely
the drift state left by the earlier, differently timed probes than the later
centre move. No trace was made to show which.

The whole-design lint is clean before and after. The four-state run passes
after the change (34,133 samples, 0 unknown, every domain checked after
reset). The ring's read outputs no longer have a reset of their own, and they
are zero from the first proc clock edge in reset, because they are gated by
the reset valid flag.

### Copies kept

With the copies kept, the area cut missed 160 MHz on the link clock on all
three seeds (141.6, 152.8 and 148.0 MHz). Every worst path ended in a copy of
a triplicated register after six or seven LUT levels, and most of them
started at a vote that was then decoded:

```
ERROR: Max frequency for clock 'link_clk': 141.56 MHz (FAIL at 160.00 MHz)   (seed 1)
worst path: receiver.state_reg.copy_a.state -> receiver.timer_reg.copy_a.state, 7.06 ns, 7 LUT levels
```

A vote and a 4-bit compare do not fit in one LUT4, so a state number adds a
level behind every vote. With the link state one-hot again the link clock
reached 156.4, 155.3 and 153.4 MHz, and the worst paths moved to the adders
and the pair multiplexer in front of the centres and the walking tap. We then
made these changes, each exact in its cycle:

- The link state (13 bits), the probe state (16) and the tap test state (5)
  are one-hot again.
- The centre that a record or a failed probe writes is worked out one cycle
  ahead into a new 7-bit triplicated register (centre ahead). The tap and run
  count do not change between the two cycles (TEST before RECORD, and
  RETURN_FAILED with the pair settled before SHIFT). The tap range is checked
  there as well, so SHIFT writes the unchanged tap at 0 or 127.
- The walking tap takes the next pair's centre from a second new 7-bit
  triplicated register (next centre), rebuilt every cycle from the voted
  centres.
- The walking flag is registered from the next link state, the last-pair flag
  from the voted pair number, and the record's decision to close a best run
  in the last cycle of TEST. The step direction is gated by the walking flag
  instead of the sweep step, and the probe hold and load lose their trained
  term, because a link loss loads the tap first.

The three new flags are plain registers rebuilt every cycle, as listed under
Protection in the link document. `check_tmr.py --shared-voter` passes with 42
groups and 248 bits. Out of context, with `--freq 160` on both clocks:

| Seed | kept copies, before (MHz) | kept copies, after (MHz) | `ooc.sh`, before (MHz) | `ooc.sh`, after (MHz) |
|---|---|---|---|---|
| 1 | link 141.6, proc 166.7 | link 166.5, proc 189.2 | link 164.9, proc 195.4 | link 190.3, proc 180.6 |
| 2 | link 152.8, proc 181.8 | link 166.3, proc 183.8 | link 178.4, proc 172.7 | link 166.1, proc 168.1 |
| 3 | link 148.0, proc 197.2 | link 164.5, proc 188.0 | link 176.9, proc 180.0 | link 188.5, proc 180.5 |

```
yosys -p "<Method, with wrapper.sv>"; python3 scripts/check_tmr.py --shared-voter link_unit_top.json
nextpnr-ecp5 --85k --package CABGA756 --out-of-context --json link_unit_top.json --freq 160 --speed 8 --seed S
flow/ooc/ooc.sh -t link_unit -f flow/ooc/link_unit.f -o build/h-link2/ooc_final -c 160 -s "1 2 3" -x --speed -x 8
```

The kept-copies worst paths left are 6.01 to 6.08 ns, all six levels: the
walking tap through its increment back into the tap, the timer through the
restart test into the retrain counter, and the frame check through the probe
decisions into the timer. The intermediate netlists show how thin the margin
is:

| Netlist, kept copies | LUT4 | FF | link_clk, seeds 1 to 3 (MHz) |
|---|---|---|---|
| link state one-hot, rest as in the area cut | 1,616 | 1,069 | 156.4, 155.3, 153.4 |
| and centre ahead (also carrying the next centre) and registered flags, with the probe and test states numbered | 1,666 | 1,093 | 166.4, 154.1, 162.4 |
| and probe state one-hot | 1,674 | 1,129 | 164.0, 159.9, 166.4 |
| and step direction from the walking flag, test state one-hot | 1,701 | 1,135 | 158.1, 169.4, 167.1 |
| and next centre in a register of its own (final) | 1,681 | 1,156 | 166.5, 166.3, 164.5 |
| final with the probe state numbered | 1,683 | 1,120 | 156.4, 164.7, 166.9 |

The fix takes back part of the area cut:

| One link unit, whole-design style, as the top connects it | LUT4 | CCU2C | LUT4 eq. | FF | triplicated bits |
|---|---|---|---|---|---|
| before the area cut | 1,921 | 143 | 2,239 | 1,416 | 296 |
| after the area cut | 1,598 | 95 | 1,820 | 1,042 | 211 |
| after the fix | 1,681 | 95 | 1,903 | 1,156 | 248 |

That is 15.0 % fewer LUT4 equivalents and 18.4 % fewer flip-flops than before
the area cut, instead of 18.7 % and 26.4 %. Six units grow by about 500 LUT4
equivalents and 680 flip-flops over the area cut.

The bench was run on an export of the committed tree with the new `rtl/link`
copied in, under `build/h-link2/`, with its C++ build on two jobs, and the
whole-design lint on the same export. Both are as before:

| `make -C tb/top run` | after the area cut | after the fix |
|---|---|---|
| checks | 9,787 passed, 0 failed | 9,787 passed, 0 failed |
| training after the link reset | 476.5 to 480.3 us | 476.5 to 480.3 us |
| failed probes and bad frames, links 0 to 5 | 5/5, 3/3, 4/4, 0/0, 5/5, 1/1 | 5/5, 3/3, 4/4, 0/0, 5/5, 1/1 |

The taps at the end and the frames of every failed probe are the same too.
`hooks`, `ci` and the four-state run were not run after the fix, and in the
working tree only the link unit was linted (clean).

### Not done or not checked

- The aim of a third less was not reached on LUTs (18.7 %, 15.0 % after the
  fix in Copies kept) or flip-flops (26.4 %, 18.4 % after the fix). The
  largest parts left are the triplicated bits (211, 248 after the fix) with
  their mismatch trees (about 270 LUT4 for 211), the two SECDED decoders
  (about 110), the tap test (about 120) and the 44 bits of slot records.
  Sharing one training controller between the three links of a side, which
  changes the top, would take a large part of the rest.
- With the copies kept the link clock meets 160 MHz on seeds 1 to 3 by 4.5
  to 6.5 MHz, and every worst path is six levels, so a small change can tip a
  seed. Seed 4 was not run.
- The whole design was not synthesized again. No injection run, netlist
  simulation or drift sweep was made.
