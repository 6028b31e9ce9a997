# Link frame timing and reset-command runs

Pin-level runs of `trigger_top` (tb/top/README.md) that found and then
checked the mends of the link eye record, the ring slot timing, the read
window around a realignment and the reset command's discard. Each was run on
7cc6a06 and on the mended design with the same bench.

| Target | 7cc6a06 | Mended (de520fe and later) |
|---|---|---|
| `clean-eye`, jitter 0 | 9,476 passed, 78 failed: every model frame, 66 to 477 bad frames and 26 to 191 failed probes per link, 4 retrains | 9,554 passed, 0 failed, no failed probe |
| `clean-eye`, jitter 15 ps | 9,479 passed, 75 failed, 35 to 342 bad frames per link | 9,554 passed, 0 failed |
| `early-resync`, resync at 1301 | frame 0 masked (0x0d) and launched zero | 9,640 passed, 0 failed, frame 0 mask 0 |
| `early-resync`, at 2442 and 700 | 13 failed each, 11 "read of slot 3 while its frame is being written" | 9,640 passed, 0 failed |
| `phase-shift`, 1, 2 and 3 ticks | 7, 12 and 15 read-while-write assertions, decisions and readout right | 0 failed |
| `reset-command` | 1,722 passed, 23 failed: events accepted before the command sent with counter 0 | 1,696 passed, 0 failed |

The first mend of the read window failed `phase-shift` with 2, 5 and 6
failures of its own new assertion: in the cycle after a frame decision the
ring took a segment write into a slot that was not open, because the path
flags of that cycle had been taken on the old path after the boundary moved.
That cycle now writes nothing, and the runs pass.

On the mended design the eye of a clean link stops at the change of
candidate, so the probe points lie inside the bit and no probe fails without
drift. A failed probe under drift can still cost a second frame (`make
hooks`, frame 696), as on 7cc6a06; that is known issue 5 of the README.

## Toggle resolution

`make -C tb/top toggle-jitter` draws one system PLL output 0 or N ps late at
every rising edge, so that a `frame_toggle` synchronizer takes the toggle at
one edge or the next, at random from frame to frame. In the split runs the
edge-clock dividers start one edge later (`+clkdivf_phase=1`), so the link
clocks rise on the tick edges, and the tick clock is drawn 1 ps late. Six
links are spread over one link cycle around the fast/middle split (last bit
0.5 to 8 ns after the boundary) or the slow/middle split (-66 to -58 ns). The
midway run keeps the bench's usual divider phase (link edges 4,166 ps after
the tick edges) and draws the tick clock 4,167 ps late. The proc run draws
the proc clock 1 ps late. Each run has 200 model frames, the strict checks of
`clean-eye` (no frame masked beyond the model's mask) and its readout check.

| Run | 76b686e | Mended |
|---|---|---|
| `tick_split` | links 3 to 5 masked in 50 of 200 frames, word 0 at frame cycle 3 in 108 and 4 in 93 | 0 masked, word 0 at cycle 3 only |
| `slow_split` | links 3 to 5 masked in 51 of 200, word 0 at cycle 19 or 20, readout of frames 65, 139 and 176 with mask 0x38 | 0 masked, word 0 at cycle 19 only |
| `midway_split` | links 3 to 5 masked in 50 of 200 | 0 masked |
| `proc_spread` | 102 realignments of the proc schedule, 125 model frames failed, 1 of 200 decisions written | 0 realignments, 0 failed |
| toggle seen, split runs (link frame cycle) | 0, 22 or 23 | 22 or 23 (93 and 108 frames) |
| toggle seen, proc run (proc frame cycle) | 10, 11 or 12 | 11 or 12 (96 and 105 frames) |

On 76b686e the local boundary followed each resolution, so a link whose
word 0 sat at a split went from the slower path to the faster one whenever
the boundary came a cycle early, and that frame was dropped because the
previous one was still open. The proc sequencer realigned on every toggle a
cycle off and held its datapath in reset. Now a toggle seen within one cycle
of the counter's own wrap leaves the counter alone (doc/link.rst, Frame
timing). Each run also fails unless the late output was taken and the
toggle was seen at two cycles of the counter, which it does with the jitter
off and with an instance name that matches no PLL. A malformed
`+clkdivf_phase` or `+pll_late` stops the run.

The proc-core bench has the same case at its ports (`make -C tb/proc
jitter`, each toggle 0 or 1 proc cycle late): 289 passed and 5,089 failed
with 168 realignments on 76b686e, 10,375 passed and 0 failed now. Two of
its self-tests changed with the rule. `bad-phase` moves the boundary two
cycles instead of one, since one is now on time, and `upsets-double` looks
for the wrong bus words of the pass under way, because a double upset that
moves the counter by one cycle is now kept until the next reset instead of
being realigned (known issue 15 of the README).

The 0 or 1 ps draws rely on the simulator's delta ordering between the tick
clock and the divided clock. The guard above fails if that ordering ever
stops giving both resolutions.
