# Whole-design synthesis and place and route

The whole design (`trigger_top`, every unit built so far) is synthesized by
`flow/synth.sh` (yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut`) and placed
and routed by `flow/pnr.sh` (nextpnr-ecp5 0.11.1, `--85k --package CABGA756
--speed 8`, the board's LPF, no allow-fail or allow-unconstrained option).
This record keeps every attempt.

## Run 1: first synthesis, copies merged

The first netlist (RTL of the integrated top before the finder's control was
triplicated) synthesized in 32 minutes to 54,245 LUT4, 6,291 CCU2C,
691 DPR16X4, 58,519 flip-flops, 70 DP16KD and 32 MULT18X18D. A check of the
netlist then showed that not one of the 1,399 triplicated bits had three
flip-flops left: `read_slang` flattens the design, the three copies of a
register and of its reset synchronizer have identical inputs, and `opt_merge`
folds them into one. The per-copy `keep_hierarchy` attribute of the library
does not survive the flattening.

nextpnr packed it into 75,875 of 83,640 TRELLIS_COMB cells (90.7%):

    Info:          TRELLIS_FF:   58519/  83640    69%
    Info:        TRELLIS_COMB:   75875/  83640    90%
    Info: ⌁   group COMB pre-spacer utilisation 90.72% (target 70.00%)

The static placer (seeds 1 and 2, no TMR regions because no copies were
left) finished global placement but its strict legalisation of 86,221 cells
had not ended after 50 minutes, and both runs were stopped. The heap placer
(seed 3, one thread) took 1,046 s for its first iteration and was stopped too.

## Run 2: copies kept apart

`flow/synth.sh` now puts a keep attribute on the flip-flops of every
`copy_a`, `copy_b` and `copy_c` (and of the `sync_a/b/c` synchronizer chains)
before `synth_ecp5`, which keeps three flip-flops per bit. The voter logic of
the three copies stays merged into one majority function per bit, which the
shared-voter mode of `scripts/check_tmr.py` accepts and its default mode does
not. Keeping the flip-flops also keeps status counters that nothing reads yet
(the register bus is not built), and with them their logic.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT |
|---|---|---|---|---|---|---|
| Run 1, copies merged | 54,245 | 6,291 | 691 | 58,519 | 70 | 32 |
| Run 2, copies kept | 64,960 | 6,644 | 241 | 72,011 | 70 | 32 |

The frame register moved from LUT RAM to flip-flops between the two runs
(LUT RAM would need SECDED). Per unit, run 2 gives (LUT4 plus twice CCU2C):

| Unit | LUT4 eq. | FF | Estimate in the requirements |
|---|---|---|---|
| Eight finder engines | 26,765 | 31,508 | 28,800 |
| Four lanes | 18,972 | 15,716 | 8,800 |
| Six link units | 19,985 | 15,117 | 5,400 |
| Frame register | 8,125 | 7,208 | (in the link line) |
| Decision unit | 1,620 | 1,472 | 1,800 |
| Sequencer, ring reader, tick, control | 2,781 | 990 | |
| Total | 78,248 | 72,011 | 54,000 |

nextpnr needs 84,852 TRELLIS_COMB cells for it, 101% of the device:

    Info:          TRELLIS_FF:   72011/  83640    86%
    Info:        TRELLIS_COMB:   84852/  83640   101%

The heap placer with ten threads was stopped once this was seen. The design
does not fit the LFE5U-85F as it stands.

## Run 3: finder control triplicated

The netlist of commit cad1d11 (the finder's control bits triplicated and the
proc core wired to their mismatch flags) gives 66,361 LUT4, 6,734 CCU2C,
241 DPR16X4, 73,573 flip-flops, 70 DP16KD and 32 MULT18X18D. The netlist
check passes in its shared-voter mode and, as expected, not in its default
three-voter mode:

    check_tmr: PASS: 942 groups, 4456 bits, three flip-flops and one shared voter each

The design holds 4,456 triplicated bits, against the plan's first count of
about 1,240, and most of the difference is in the link units' per-pair
training state and status counters.

A diagnostic netlist of the same RTL with the copies left to merge
(`KEEP_COPIES=0`, which does not meet the protection rules) packs into 76,065
logic cells (90%). With six threads each, the heap placer took 688 s for its
first iteration and had not finished its second 40 minutes later, and the
static placer's strict legalisation of 90,417 cells had not ended after 50
minutes. Both were stopped. At this density neither placer finishes in a
working session, so the area reduction comes before any further run.

## Cause and fix after runs 2 and 3

The lanes and the link units are two to four times their estimates. In the
lanes, each of seven tables has its own two SECDED decoders, its own
triplicated scrub agent and two EBRs. In the link units, every status counter
is triplicated and the training logic is built once per pair. The frame
register spent 8,125 LUT4 on multiplexers in front of four buses.

The frame register is now built from shift rings (doc/frame.rst): 1,774
instead of 11,050 LUT4 when synthesized alone, and about 8,000 LUT4 less
inside the proc core. The lanes then got one scrub agent and one scrub decoder each, and the link
units shared training logic and narrower status (run 4). The estimates are
not targets to pad or cut to; the requirement is that the whole function
fits and meets its clocks.

## Run 4: after the area work

The CI synth-pack step on commit 75dd8ca (frame register rings, one scrub
agent per lane, shared link training) gives 48,624 LUT4, 5,067 CCU2C,
97 DPR16X4, 65,583 flip-flops, 70 DP16KD and 32 MULT18X18D, with 2,302
triplicated bits in 614 groups, all with three flip-flops (shared-voter
check). nextpnr packs it into 75% of the logic cells:

    Info:          TRELLIS_FF:   65583/  83640    78%
    Info:        TRELLIS_COMB:   62770/  83640    75%

Commit 727ae7b, before the link change, packed into 75,634 logic cells (90%)
and 72,909 flip-flops. This netlist has not been placed yet.

## Run 5: HEAD netlist at 75 %, region constraints on every copy cell

The netlist of commit f3b4be9 (the same RTL as 75dd8ca) was placed on four
seeds side by side, static placer on seeds 1 to 3 and heap with three threads
on seed 4. The region script stopped at once: it counted 2,344, 2,356 and
2,341 copy flip-flops instead of equal numbers. The link units' proc-domain
reset synchronizers leave their copy outputs open, so synthesis names the
last stage of copies b and c after copy a's net. The run went on with the
check reporting only.

The heap placer then failed its first legalisation:

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_909$CCU2_COMB0'
    of type 'TRELLIS_COMB' after 10001 attempts

The region script constrained every cell with a copy's name, and synthesis
names many merged cells after the copies, so one carry chain held cells of
copies a and b and could go in neither region. With only the flip-flops
constrained (run 5b), the heap placer failed on a flip-flop whose sync set
line drives nothing else, and all three static seeds, and a fourth with no
regions at all, stayed in strict legalisation for 30 to 45 minutes:

    Info: Strict legalising 85985 cells...

The netlist had 1,197 control sets (clock, set/reset, enable), 952 set/reset
nets and 378 control sets of a single flip-flop. nextpnr-ecp5 allows two
set/reset lines per PLC tile, so a flip-flop with a private sync reset takes
a slice pair for itself, and at 78 % of the flip-flops the legaliser runs out
of room for such cells.

## Run 6: rare controls unmapped

`flow/synth.sh` now runs `dfflegalize -mince 8 -minsrst 8` before synth_ecp5
maps the flip-flops, so a sync reset or enable shared by fewer than eight
flip-flops becomes D logic:

| Netlist | LUT4 | CCU2C | FF | Control sets | Set/reset nets | Single-FF sets |
|---|---|---|---|---|---|---|
| Run 5 (f3b4be9) | 48,624 | 5,067 | 65,583 | 1,197 | 952 | 378 |
| Run 6 (f3b4be9, unmapped below 8) | 48,975 | 5,035 | 65,576 | 386 | 229 | 19 |

The three static seeds passed global placement and again did not leave
strict legalisation, and the heap placer failed on another flip-flop. A new
check of the netlist (`scripts/tmr_copies.py`) found the cause: the control
unit's relock count is written every cycle, so its adder drives the three
copies' flip-flops directly, nextpnr packs such flip-flops into the adder's
slices, and no region can hold a chain with copies a, b and c. The placer
searches for a legal place for that cluster without end.

The relock count is now written only when a loss is seen, the link units
take the proc reset from the top level instead of building their own
synchronizers, and the copies are found from their output nets instead of
cell names. `scripts/tmr_copies.py` runs before every placement and fails on
an incomplete group or a carry chain shared by copies, so such a netlist
stops with a message instead of hanging the placer.

## Run 7: the integrated design

With the readout unit, the MAC and the register map wired in, the integrated
tree synthesized to 61,981 LUT4, 6,107 CCU2C and 74,702 flip-flops, and
nextpnr packed it into 94 % of the logic cells:

    Info:          TRELLIS_FF:   74702/  83640    89%
    Info:        TRELLIS_COMB:   79153/  83640    94%

The copy check found one more carry chain driving three copies (the readout
pointer register). With those 18 flip-flops left unconstrained as a
diagnostic, the heap placer failed its first legalisation at once, and the
static seeds were stopped in global placement. The pointer register is now
written only when a pointer moves.

## Run 8: the main path after the fixes

Commit 4fd4bbd (the main path: link units, proc core, tick and control, with
the relock and reset fixes, before the readout unit, MAC and register map
were added) synthesized in 27 minutes to 49,265 LUT4, 5,227 CCU2C,
66,160 flip-flops, 70 DP16KD and 32 MULT18X18D. The copy check passes:

    tmr_copies: 2515 copy groups, flip-flops a=2499 b=2499 c=2499
    tmr_copies: PASS

Placed with `flow/pnr.sh` on seeds 1 to 3 (static) and 4 (heap, three
threads), and on seed 5 without regions (static):

| Seed | Placer | Regions | Global placement | Strict legalisation |
|---|---|---|---|---|
| 1, 2, 3 | static | yes | 12 minutes | not finished after 79 minutes, stopped |
| 5 | static | no | 11 minutes | not finished after 65 minutes, stopped |
| 4 | heap, 3 threads | yes | | failed after 5 minutes |

    Info: Strict legalising 86252 cells...

    ERROR: Unable to find legal placement for cell
    'timing.accept_latency_register.copy_c.state_TRELLIS_FF_Q_4' of type
    'TRELLIS_FF' after 10001 attempts

A second heap run with `--placer-heap-cell-placement-timeout 1` failed the
same way (the limit stayed at 10,000 attempts per cell). The static
legaliser places cells one at a time by random search around their global
position and rips up weakly placed neighbours when the search radius grows,
so at 78 % of the flip-flops, with two set/reset lines per PLC tile, it keeps
displacing cells. It stops with an error only after eight times as many
attempts as there are cells, which was not reached in 79 minutes. The run
without regions behaved the same, so the region constraints are not the
cause.

The main path is therefore not placed either. What the device needs is fewer
flip-flops and LUTs, not another placer setting: the finder engines hold
32,544 flip-flops and the lanes 15,469 (doc/budget.rst).

## Run 9: the integrated design after the pointer fix

The integrated tree of commit 2f145fc synthesized to 62,098 LUT4,
6,106 CCU2C, 74,706 flip-flops, 99 DP16KD and 32 MULT18X18D (79,268 logic
cells, 94 %). The copy check fails on one more chain, the readout queue
register's free-slot flag. The heap placer without regions failed its first
legalisation after 8 minutes:

    ERROR: Unable to find legal placement for cell
    'processing.g_engine[7].engine_unit.gate[0]_TRELLIS_FF_Q_4' of type
    'TRELLIS_FF' after 10001 attempts

The whole design does not fit at this size. The per-unit figures are in
the resource budget document.

## Run 10: the integrated design after the carry-chain fixes

The tree of commit 8b86020 synthesized to 62,031 LUT4, 6,098 CCU2C,
74,703 flip-flops, 99 DP16KD and 32 MULT18X18D. The copy check now passes
(3,696 groups, three copies each, no carry chain driving copies), and so does
the shared-voter TMR check (682 groups, 3,423 bits). It was not placed,
because it is larger than the run 9 netlist that the heap placer could not
legalise.

## Run 11: the run 10 netlist with the static and SA placers

To see whether either placer would finish at 94 % given time, the run 10
netlist was placed again without regions: the static placer on seed 2 and
the simulated-annealing placer (`--placer sa`) on seed 1, side by side. The
SA placer's random initial placement stopped gaining at 130,000 of 154,107
cells and was still there 15 minutes later. The static placer finished
global placement in 6 minutes and then sat in strict legalisation for 85
minutes:

    Info: overlap: COMB=9.9%, FF=6.5%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 103604 cells...

Both runs were stopped. The design itself had to become smaller, and the
next runs are on the reworked units.

## Run 12: the reworked units, before the last lane and link changes

The finder engines were reworked to keep occupancy bitmaps instead of
counters, and the lanes, link units and MAC were made smaller (doc/budget.rst
compares the units). Two intermediate trees were synthesized while the last
lane and link changes were still being tested, and placed with the regions
on:

| Netlist | LUT4 | CCU2C | FF | Logic cells | Flip-flops |
|---|---|---|---|---|---|
| 12a: new finder, MAC and link area cut, old lanes | 46,569 | 5,739 | 51,615 | 74 % | 61 % |
| 12b: 12a with the new lanes | 46,088 | 5,675 | 47,667 | 74 % | 56 % |

Both placers now passed legalisation. The heap placer on 12a (seed 2, four
threads) got through its first legalisation, which it never did at 94 %, and
the static placer on 12a (seed 1) and 12b (seed 3) finished global placement
and strict legalisation in about ten minutes. All three then stayed in the
annealing refinement (run 14) and were stopped when the run 13 netlist was
ready.

## Run 13: the whole design of commit d22208e

The tree of commit d22208e synthesized in 19 minutes to 46,083 LUT4,
5,692 CCU2C, 100 DPR16X4, 48,065 flip-flops, 99 DP16KD and 32 MULT18X18D.
The copy check passes (3,314 groups, 3,237 flip-flops per copy), and nextpnr
packs it into

    Info:          TRELLIS_FF:   48065/  83640    57%
    Info:        TRELLIS_COMB:   61981/  83640    74%
    Info:              DP16KD:      99/    208    47%
    Info:          MULT18X18D:      32/    156    20%
    Info:             EHXPLLL:       2/      4    50%
    Info:                DCCA:       8/     56    14%

Seeds 1 to 3 (static) and 4 (heap, three threads) with the region
constraints all passed legalisation within 15 minutes and then did not get
past the first iteration of the annealing refinement (run 14). Seed 6
(static) without the regions placed and routed the whole design in 35
minutes: global placement and legalisation 10 minutes, refinement 601 s,
routing 795 s (255,060 arcs). It is the first routed run of the whole
design.

| Clock | Target (MHz) | Placement estimate (MHz) | Routed (MHz) | Result |
|---|---|---|---|---|
| link_clk_left | 120 | 62.9 | 79.9 | fail |
| link_clk_right | 120 | 83.8 | 98.5 | fail |
| proc_clk | 90 | 71.0 | 84.2 | fail |
| eth_tx_clk | 125 | 120.5 | 136.8 | pass |
| rgmii_rxc (eth_rx) | 125 | 124.0 | 145.4 | pass |
| tick_clk | 40 | 157.4 | 135.3 | pass |
| osc_clk (ctrl) | 25 | 78.9 | 77.0 | pass |
| eth_tx_clk90 | 125 | | | no interior paths (ODDRX1F clock only) |

nextpnr-ecp5 0.11.1 reports no hold figure, so hold is unchecked. The
worst link path runs from a copy of the probe state through its vote, the
walking-tap decision and the tap arithmetic into a copy of the tap
register, nine LUT levels with 10.5 ns of its 12.5 ns in routing. The two
copies at its ends sit 35 to 40 tiles from the logic between them:

    Info:   clk-to-q  0.40  0.40 Source g_link[0].link_unit.receiver.probe_state_reg.copy_a.state_TRELLIS_FF_Q_6.Q
    Info:    routing  3.68  4.08 Net g_link[0].link_unit.receiver.probe_state_reg.state_a[6] (36,2) -> (2,43)
    ...
    Info:    routing  3.17 12.52 Net g_link[0]...walk_down_..._LUT4_D_Z[6] (6,38) -> (38,2)
    Info:      setup  0.00 12.52 Source g_link[0].link_unit.receiver.tap_reg.copy_b.state_TRELLIS_FF_Q_6.M
    Info: 2.02 ns logic, 10.51 ns routing

The worst proc path runs from the cut store's control register through its
scrub agent and the host write guard into the AND of the 29 scrub-pass flags
and the set/reset input of `pass_seen`, eleven LUT levels:

    Info:   clk-to-q  0.40  0.40 Source processing.decisions.cut_store.control_register.copy_a.state_TRELLIS_FF_Q.Q
    ...
    Info:    routing  1.78 11.60 Net processing.scrub_pass_done_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_Z (59,31) -> (25,30)
    Info:      setup  0.29 11.88 Source processing.pass_seen_TRELLIS_FF_Q_20.LSR
    Info: 2.84 ns logic, 9.04 ns routing

The region check on the routed design (`scripts/check_regions.py`) fails, as
it must without the constraints: 7,067 of the 9,711 copy flip-flops are
outside their copy's stripe.

## Run 14: the region constraints slow the refinement

With the copies constrained to their stripes, the annealing refinement that
both placers run after legalisation did not reach its fifth iteration in 32
to 56 minutes on any seed, while without the regions it ran 30 iterations in
601 s (run 13, seed 6). Sampling the process with `perf` showed most of the
time in one hash-chain lookup loop that does not appear in the run without
regions, so we take it to be the placer's region membership test. Region
pools with only the flip-flop sites (seeds 7 and 8, less than half the
sites) showed the same loop and the same stall. nextpnr's source was not
rebuilt or traced, so the exact cause is not known.

| Seeds | Regions | Refinement |
|---|---|---|
| 1, 2, 3 (static), 4 (heap) | logic, flip-flop and RAM sites of each stripe | still in iteration 1 to 4 after 32 to 56 minutes, stopped |
| 5 (static, `--no-tmdriv`) | the same | still in iteration 1 to 4 after 15 minutes, stopped |
| 7, 8 (static) | flip-flop sites only | still in iteration 1 to 4 after 12 minutes, stopped |
| 6 (static) | none | 30 iterations, 601 s |

A script that moves the copies into their stripes after an unconstrained
placement was tried on the I/O shell. A flip-flop fed through its slice's
direct LUT input then has no route, so it would have to move with its LUT.
That was not built.

## Run 15: scrub-pass flags registered, four seeds

The worst proc path of run 13 ended in the AND of the 29 scrub-pass flags
and the set/reset input of `pass_seen`, so the flags now pass a register
first (commit e2e1e6a). The tree synthesized to 46,079 LUT4, 5,677 CCU2C and
48,082 flip-flops (74 % of the logic cells, 57 % of the flip-flops), and
`make pnr`'s four seeds ran side by side with `TMR_REGIONS=0` (static
placer), each in 42 to 47 minutes on a shared machine. Every seed routed,
and every routed configuration packs into a bitstream. Figures in MHz, from
`scripts/pnr_summary.py build/pnr 1 2 3 4`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 13, seed 6 | Run 13, seed 2 |
|---|---|---|---|---|---|---|---|
| link_clk_left | 120 | 83.1 | 123.7 | 89.0 | 103.6 | 79.9 | 110.0 |
| link_clk_right | 120 | 110.3 | 111.0 | 104.8 | 102.4 | 98.5 | 125.2 |
| proc_clk | 90 | 89.7 | 92.4 | 96.6 | 84.8 | 84.2 | 70.0 |
| eth_tx_clk | 125 | 130.7 | 146.4 | 133.8 | 156.0 | 136.8 | 140.5 |
| rgmii_rxc (eth_rx) | 125 | 158.9 | 176.8 | 145.7 | 174.0 | 145.4 | 122.6 |
| tick_clk | 40 | 121.2 | 132.2 | 100.4 | 128.1 | 135.3 | 128.9 |
| osc_clk (ctrl) | 25 | 77.9 | 78.9 | 75.0 | 75.7 | 77.0 | 75.1 |

proc_clk now meets 90 MHz on seeds 2 and 3 and misses by 0.3 and 5.2 MHz on
seeds 1 and 4. The link clocks miss on every seed except link_clk_left on
seed 2. The Ethernet, tick and ctrl clocks meet on every seed of run 15. No
seed meets every clock, and hold is not reported.

The worst paths are now dominated by routing between units rather than by
logic depth. On seed 4 the proc path runs from the frame register's lane-bus
valid flag to a lane's bus sequencer and the address of its expected-phi
LUT RAM, with two legs of more than 1.7 ns and one of 3.3 ns:

    Info:    routing  3.34  4.37 Net processing.g_lane[0].lane_unit.bus_start (88,37) -> (97,93)
    Info:    routing  1.73  6.78 Net processing.g_lane[1].lane_unit.bus_sequence.counter.copy_a.write_data_LUT4_Z_2_D[2] (97,93) -> (68,87)
    Info:      setup  0.00 11.80 Source processing.g_lane[1].lane_unit.g_associate[1].associate_unit.expected_inverse_TRELLIS_FF_Q_14.DI
    Info: 2.02 ns logic, 9.78 ns routing

The link paths are the link state machine's timer (seed 2, right side, ten
LUT levels) and, on seed 3, the left side's upset counter, whose copy
flip-flops lie far apart (1.44 ns logic, 9.80 ns routing). On seed 1 the
proc path is the proc domain's RAM correction count (2.90 ns logic, 8.25 ns
routing).

The region check fails on every seed, as it must without the constraints
(7,115 to 7,180 of 9,711 copy flip-flops outside their stripes).

## Run 16: one reset net per domain

The routed run 15 showed why one copy of so many registers sat far from its
logic. nextpnr puts the eight flip-flops of a logic tile on one clock and one
set/reset net (every tile of every seed has exactly one of each), and each
copy took the reset of its own synchronizer chain, so the copies of a register
could never share a tile. With 142 set/reset nets and 10,137 of the device's
tiles holding flip-flops, the legaliser put the odd copy wherever a tile with
its reset was free: on seed 3 one copy of the left link side's upset counter
sat at (72,87) while every cell it connects to was at (113,36).
`tmr_reset_sync` now drives all three copy resets from the vote of its three
chains (commit dd7c6cf), and the proc core registers its RAM correction
flags before their sum (the cut store's scrub flag was the worst proc path of
seeds 1 to 3).

The tree synthesized to 46,200 LUT4, 5,688 CCU2C and 48,115 flip-flops, with
3,301 copy groups of three flip-flops. The four seeds ran side by side with
`TMR_REGIONS=0`, each in 35 to 37 minutes. Legalisation now adds 61,000 to
65,000 to the global placement's wirelength instead of 119,000 to 136,000,
and the refinement ends at 397,107 to 415,980 against 450,397 to 478,363 in
run 15. Figures in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 15, best |
|---|---|---|---|---|---|---|
| link_clk_left | 120 | 128.0 | 121.5 | 128.4 | 120.3 | 123.7 |
| link_clk_right | 120 | 138.6 | 139.9 | 128.1 | 135.7 | 111.0 |
| proc_clk | 90 | 94.9 | 92.2 | 95.0 | 79.8 | 96.6 |
| eth_tx_clk | 125 | 136.3 | 140.0 | 145.7 | 131.1 | 156.0 |
| rgmii_rxc (eth_rx) | 125 | 162.9 | 174.4 | 166.2 | 185.7 | 176.8 |
| tick_clk | 40 | 145.2 | 148.3 | 149.1 | 149.0 | 132.2 |
| osc_clk (ctrl) | 25 | 76.5 | 76.9 | 74.5 | 76.4 | 78.9 |

Seeds 1, 2 and 3 meet every clock, and seed 4 misses proc_clk. The worst
link paths are now the link state machine's timer next-state logic, about
ten LUT levels with 5.2 to 6.2 ns of routing, all inside one link unit. The
worst proc path on seeds 1, 2 and 4 starts at the frame register's lane-bus
valid flag, which fans out to the bus logic of all four lanes:

    Info:    routing  1.82  2.22 Net processing.lane_bus_valid (91,40) -> (91,69)
    Info:    routing  3.05  5.45 Net processing.g_lane[0].lane_unit.bus_start (91,69) -> (37,80)
    Info:      setup  0.00 12.53 Source processing.g_lane[2].lane_unit.g_associate[0].associate_unit.expected_inverse_TRELLIS_FF_Q_6.DI
    Info: 2.02 ns logic, 10.51 ns routing

On seed 3 it runs from the readout unit's ring epoch, used by every tag and
codeword of the latency ring, across the device into the decision word's
encoder (4.0 ns on one leg).

The hold check (`scripts/check_hold.py`) passes on every seed with a worst
slack of 0.359 ns, with nextpnr's minimum delays and no clock skew assumed.
The crossing check (`scripts/check_crossings.py`) first failed on every seed:
the last flip-flop of each reset chain was named after the net it drives, so
its output no longer carried the `async_reg` net, and the check took it for
an ordinary register on the reset request. The check now also accepts a
flip-flop reached on its reset whose data input comes straight from an
`async_reg` stage on the same clock, and the reset rows' bound is one ctrl
cycle, since every copy takes the voted reset and chains released on
neighbouring edges are outvoted. It then passed on every seed. The least
margins were the frame toggle from tick into the left link clock (6.11 ns
against 8.33 ns) and the ring slot records into proc (6.09 ns against
8.33 ns).

A fifth run with the region constraints (seed 1, `TMR_REGIONS=1`) passed
legalisation (wirelength 413,731) but its annealing refinement was still in
its first iteration 35 minutes later and was stopped. One reset net per
domain does not cure the stall of run 14.

The lane-bus flags are now duplicated per lane and the readout epoch is
registered once per user (run 17).

## Run 17: lane-bus flags per lane, epoch per user

Commit 55df292 gives each lane its own copy of the lane-bus valid and first
flags and each user of the readout epoch its own registered copy, kept apart
in synthesis by their `fanout_copy` names (46,272 LUT4, 48,134 flip-flops).
Seeds 3 and 4 were stopped in routing to free the machine for run 18, which
carries the same changes. On seeds 1 and 2 the lane-bus path was gone, but
other cross-unit paths came up:

| Clock | Target | Seed 1 | Seed 2 (link only) |
|---|---|---|---|
| link_clk_left | 120 | 111.9 | 108.8 |
| link_clk_right | 120 | 133.9 | |
| proc_clk | 90 | 89.1 | |

On seed 1 the proc path runs from the sequencer's frame number through the
readout unit's entry-complete compare and tag encoder into a ring EBR
(11.23 ns), and the left link path from a link unit's state into the left
register bridge's answer register, which the placer puts near the register
map (8.93 ns, 7.10 ns of routing). On seed 2 the left link path is a link
unit's voted reset, whose synchronizer sat 64 columns from the unit, into the
reset of a counter copy pulled towards the register map (8.33 ns of routing).

## Run 18: lane lookups and the realignment hold flag

Commit 5813589 adds the lane lookup tables (synthesis in 12.5 instead of 20
minutes) and the triplicated realignment hold flag: 45,937 LUT4, 5,679
CCU2C, 48,234 flip-flops, 99 DP16KD, 32 MULT18X18D, packed into 61,793 logic
cells (73 %) and 48,234 flip-flops (57 %). The four seeds ran side by side
in 33 to 34 minutes each.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 125.4 | 116.8 | 122.7 | 111.0 |
| link_clk_right | 120 | 130.4 | 129.4 | 128.2 | 141.4 |
| proc_clk | 90 | 97.8 | 90.2 | 86.9 | 95.5 |
| eth_tx_clk | 125 | 149.7 | 120.9 | 146.4 | 136.8 |
| rgmii_rxc (eth_rx) | 125 | 179.1 | 168.9 | 182.8 | 181.7 |
| tick_clk | 40 | 129.1 | 145.0 | 128.8 | 123.4 |
| osc_clk (ctrl) | 25 | 80.8 | 75.2 | 76.4 | 79.5 |

Seed 1 meets every clock. Seed 2 misses link_clk_left and eth_tx_clk, seed 3
proc_clk and seed 4 link_clk_left. The worst left link paths of seeds 2 and
4 are the link state machine's timer and tap-walk logic inside one unit
(2.0 to 2.2 ns of logic, 6.4 to 7.0 ns of routing). Seed 3's proc path is the
frame number into the readout tag encoder seen in run 17 (11.51 ns). Seed 2's
eth_tx path runs from the eth_tx reset vote through the MAC's transmit
handshake into the readout sender's state (8.27 ns against 8.00 ns). Hold and
every crossing pass on every seed, and the region check fails on every seed,
as it must without the constraints.

## Run 18 with the region constraints

A fifth run of the run 18 netlist, seed 1, used the rewritten region script
(copy flip-flops on flip-flop sites of their stripes in every second row,
lone flip-flops in a fourth region, runs/regions.md). It placed, with the
refinement finishing in 547 s, and routed in 2,461 s, 62 minutes in all. The
region check passes on the routed design (all 9,675 copy flip-flops in their
stripes), and so do hold and the crossing check, but five clocks miss:
link_clk_left 99.5, link_clk_right 61.7, proc_clk 88.3, eth_tx_clk 74.8 and
eth_rx 97.1 MHz, with tick 124.7 and ctrl 57.4 MHz met. Legalisation raised
the wirelength to 755,857 against 460,000 to 485,000 without the regions.

## Run 19: segment frame number and link status answers registered

Commit 9d5c200 registers the segment frame number that the proc core gives
the readout unit (run 18, seed 3) and the link status answers (run 17,
seed 1): 45,986 LUT4, 5,675 CCU2C, 48,312 flip-flops, packed into 61,830
logic cells (73 %) and 57 % of the flip-flops. The four seeds ran side by
side in 31 to 34 minutes each.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 120.7 | 126.7 | 122.4 | 116.7 |
| link_clk_right | 120 | 126.3 | 136.1 | 140.8 | 133.4 |
| proc_clk | 90 | 96.4 | 104.2 | 97.3 | 82.4 |
| eth_tx_clk | 125 | 147.1 | 144.3 | 148.5 | 151.5 |
| rgmii_rxc (eth_rx) | 125 | 181.3 | 181.9 | 169.7 | 168.0 |
| tick_clk | 40 | 136.6 | 129.9 | 125.5 | 127.5 |
| osc_clk (ctrl) | 25 | 73.9 | 76.5 | 75.6 | 78.4 |

Seeds 1, 2 and 3 meet every clock, and seed 4 misses link_clk_left and
proc_clk. Seed 1's left link clock has 0.6 % to spare, on the link state
machine's timer logic (2.02 ns of logic, 6.27 ns of routing). Seed 4's left
link path is a link unit's voted reset, whose synchronizer the placer put 59
rows from the unit, into the reset of a counter copy near the register map:

    Info:    routing  4.11  4.50 Net g_link[0].link_unit.link_reset_sync.copy_b.stage_TRELLIS_FF_DI_Q[0] (46,12) -> (29,71)
    Info:    routing  3.60  8.28 Net g_link[0].link_unit.link_reset[0] (29,71) -> (53,23)
    Info: 0.86 ns logic, 7.71 ns routing

Seed 4's proc path runs from the cut store's control register through the
host-port arbitration into the cut RAM's scrub address (12.14 ns, 9.41 ns of
routing).

Hold passes on every seed (worst 0.317 ns on proc). The crossing check first
failed on every seed: the registered link status answers had no row, and the
two rows for the bridges' own held payload matched nothing any more. With the
list changed to match, every crossing is listed, synchronized and within its
bound on every seed. The region check fails, as it must without the
constraints (7,106 to 7,144 of 9,681 copy flip-flops outside).

## Run 20: link, protection and I/O register mends, first trial

The mends of the link eye record and slot timing, the triplicated ctrl and
clocking state, the RAM correction counters, the latency range and the
IOLOGIC registers of the accept line and the decisions, before the readout
mend (uncommitted state on 7cc6a06, later part of de520fe): 46,950 LUT4,
5,690 CCU2C, 50,536 flip-flops. Four seeds side by side, 24 minutes each.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 128.7 | 121.8 | 135.0 | 126.2 |
| link_clk_right | 120 | 127.4 | 127.6 | 127.0 | 139.1 |
| proc_clk | 90 | 93.7 | 91.2 | 95.8 | 94.7 |
| eth_tx_clk | 125 | 123.3 | 144.0 | 130.2 | 120.0 |
| rgmii_rxc (eth_rx) | 125 | 176.5 | 167.1 | 164.6 | 175.4 |
| tick_clk | 40 | 108.5 | 107.2 | 105.9 | 96.5 |
| osc_clk (ctrl) | 25 | 73.3 | 72.5 | 72.9 | 72.6 |

eth_tx missed on seeds 1 and 4. The path starts at the eth_tx reset
synchronizer, which the placer put near the register map, and runs as data
through the MAC's `event_ready` (which held a `!reset_vote` term) into the
readout sender's state:

    Info:    routing  2.21  3.72 Net eth_tx_reset[0] (101,20) -> (75,4)
    Info:      logic  0.18  3.90 Source mac.transmit.settled_next_LUT4_Z_C_LUT4_Z.F
    ...
    Info: 1.84 ns logic, 6.50 ns routing

The tick clock fell from 125 to 137 MHz (run 19) to 97 to 109 MHz, because
the accept sample now sits in the IOLOGIC at the left edge and its logic
lies mid-chip (`timing.line (0,14) -> (92,27)`, 4.45 ns), which the 40 MHz
clock absorbs. Hold and crossings passed on every seed; regions failed as
expected without the constraints.

## Run 21: with the reset-command mend of the readout sender

Run 20's state with the readout sender and MAC changes of the reset command.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 125.5 | 132.8 | 128.3 | 133.4 |
| link_clk_right | 120 | 125.1 | 132.1 | 117.6 | 130.9 |
| proc_clk | 90 | 100.2 | 89.7 | 101.5 | 96.6 |
| eth_tx_clk | 125 | 121.4 | 130.8 | 136.3 | 132.7 |
| rgmii_rxc (eth_rx) | 125 | 119.4 | 113.8 | 159.7 | 150.9 |
| tick_clk | 40 | 103.2 | 105.5 | 96.6 | 103.4 |
| osc_clk (ctrl) | 25 | 71.9 | 71.1 | 73.6 | 71.7 |

Only seed 4 met every clock. Three causes were read from the reports:

* eth_tx, seed 1: the same reset-as-data path as in run 20.
* eth_rx, seeds 1 and 2: the receiver's field decode and the multiplexer over
  the eth_tx address registers shared LUTs, and one path ran from x=114 to
  x=65 and back to x=117 (8.4 ns, 1.65 ns of logic).
* proc, seed 2: the cut store's control state through the host-port
  arbitration, the cut RAM's port A address and the scrub agent's same-word
  compare into the agent state (11.0 ns, the path of run 19's seed 4).

The fixes that followed: the MAC's event load flags are reset asynchronously
and `event_ready` has no reset term (de520fe); the receiver's address selects
and header-row flags are registered a cycle ahead (ee2872f); the cut store
chooses each port A access a cycle ahead and holds it in its control register
(0353aa1).

## Run 22: integrated mends with the eth_tx fix

Commit de520fe with the tick command pulses triplicated and the domain
upset counts made to wrap (0353aa1 without the cut-store change). A first
attempt stopped every seed before nextpnr: the wrapping 8-bit counts let
yosys drive all three copies of each count from one carry chain, which
`scripts/tmr_copies.py` rejects:

    tmr_copies: carry chain tick_counter.counter.copy_a.write_data_CCU2C_S1_1 drives several copies
    tmr_copies: FAIL, 0 incomplete groups, 6 shared carry chains

A wrapping count is now the low bits of a 32-bit saturating total, which
passes. Synthesis: 47,500 LUT4, 5,757 CCU2C, 51,058 flip-flops, 99 DP16KD,
32 MULT18X18D; packed into 63,500 logic cells (75 %) and 61 % of the
flip-flops. Four seeds in 22 to 27 minutes.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 120.4 | 119.8 | 122.2 | 129.2 |
| link_clk_right | 120 | 121.5 | 121.7 | 131.9 | 128.8 |
| proc_clk | 90 | 97.5 | 100.1 | 98.6 | 100.3 |
| eth_tx_clk | 125 | 134.1 | 146.7 | 154.8 | 145.9 |
| rgmii_rxc (eth_rx) | 125 | 173.3 | 162.2 | 175.8 | 152.4 |
| tick_clk | 40 | 104.6 | 106.1 | 114.4 | 101.1 |
| osc_clk (ctrl) | 25 | 69.7 | 72.6 | 71.9 | 68.7 |

Seeds 1, 3 and 4 met every clock, and seed 2 missed link_clk_left by
0.2 MHz. eth_tx gained 11 to 27 MHz over run 21. The link paths are the
receiver's timer again: the trained bit of the state register, the probe
state's verdict logic and the probe timer's increment into the shared timer
(about ten levels, 2.0 to 2.2 ns of logic and 6.0 to 6.3 ns of routing).
Hold, crossings and the bitstream passed on every seed.

## Run 23: every mend, with the cut-store and receiver timing fixes

Commit ee2872f: 47,590 LUT4, 5,765 CCU2C, 51,092 flip-flops, 99 DP16KD,
32 MULT18X18D; packed into 63,618 logic cells (76 %) and 61 % of the
flip-flops. Four seeds in 22 to 24 minutes.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 117.4 | 113.5 | 101.8 | 121.0 |
| link_clk_right | 120 | 124.1 | 131.0 | 123.0 | 138.7 |
| proc_clk | 90 | 98.6 | 99.0 | 98.8 | 99.8 |
| eth_tx_clk | 125 | 148.6 | 152.2 | 167.6 | 157.9 |
| rgmii_rxc (eth_rx) | 125 | 181.8 | 174.6 | 178.2 | 185.5 |
| tick_clk | 40 | 108.7 | 106.5 | 96.0 | 113.2 |
| osc_clk (ctrl) | 25 | 72.5 | 69.3 | 70.1 | 70.4 |

proc (98.6 to 99.8 MHz), eth_tx and eth_rx now have room on every seed, but
link_clk_left misses on seeds 1 to 3, and only seed 4 meets every clock. The
three left-link paths are of three kinds:

* seed 1: the receiver's timer, as in run 22 (8.5 ns, 2.2 ns of logic);
* seed 2: the link status read, from a receiver's active pair through its
  `taps` multiplexer and the link select into the answer register of
  `link_registers`, across 46 rows (8.8 ns);
* seed 3: link 0's reset synchronizer placed at x=96, next to the reset
  request's source, so that its vote and the reset net cross the chip
  (`link_reset_sync.copy_b.stage ... (96,26) -> (19,72)` 5.79 ns, then
  3.17 ns to the flip-flops), the path of run 19's seed 4.

Hold (worst 0.332 ns, proc, seed 1), crossings and the bitstream passed on
every seed. The fixes that followed: the trained link counts probe verdicts
in a probe timer of its own, so the probe logic no longer feeds the training
timer's select, and `link_registers` registers the taps before its link
select. The reset synchronizer's placement was not changed.

## Run 24: own probe timer and registered taps

Commit 527a276: 47,632 LUT4, 5,762 CCU2C, 51,354 flip-flops. Four seeds in
about 25 minutes.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 119.1 | 115.9 | 143.6 | 125.3 |
| link_clk_right | 120 | 129.5 | 127.8 | 118.4 | 123.8 |
| proc_clk | 90 | 100.5 | 102.1 | 96.4 | 95.3 |
| eth_tx_clk | 125 | 159.5 | 160.3 | 159.5 | 160.6 |
| rgmii_rxc (eth_rx) | 125 | 171.2 | 143.5 | 152.5 | 167.6 |
| tick_clk | 40 | 116.9 | 119.5 | 99.8 | 114.1 |
| osc_clk (ctrl) | 25 | 71.9 | 73.0 | 70.4 | 73.4 |

Again only seed 4 met every clock, and the failing link paths were new
ones: seed 1's training timer with one net across 69 rows (the receiver's
logic spread over the die), seed 2's link 0 reset synchronizer placed at
x=57 (4.31 ns, then 3.46 ns to the flip-flops), and seed 3's right-side ring
write, from the ring word register through the SECDED encoder to a ring
EBR placed 95 columns away. Hold, crossings and the bitstream passed.

## Run 25: frame counters that keep their boundary

Commit 499d9a1 (run 22's RTL with the link receiver and proc sequencer
taking a toggle within one cycle of their wrap as on time): 47,518 LUT4,
5,779 CCU2C, 51,064 flip-flops, 99 DP16KD, 32 MULT18X18D; packed into 63,598
logic cells (76 %). Four seeds side by side, `TMR_REGIONS=0`.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 117.4 | 117.8 | 127.9 | 109.5 |
| link_clk_right | 120 | 133.7 | 129.1 | 127.7 | 134.8 |
| proc_clk | 90 | 96.3 | 90.7 | 99.5 | 98.0 |
| eth_tx_clk | 125 | 156.3 | 135.5 | 152.9 | 145.4 |
| rgmii_rxc (eth_rx) | 125 | 172.6 | 165.9 | 166.8 | 177.9 |
| tick_clk | 40 | 109.4 | 108.8 | 106.8 | 94.8 |
| osc_clk (ctrl) | 25 | 71.2 | 71.2 | 73.7 | 73.9 |

Only seed 3 met every clock. The change added a handful of LUTs to the
link frame counter and the proc sequencer, none of them on a reported path.
Seeds 1 and 2 failed on the link status read, from a receiver's voted
active pair through its taps multiplexer and the side's link select into
`link_registers`' answer register, with one net across 55 rows (3.29 ns,
(8,84) to (6,29)). Seed 4 failed inside link 1's receiver, from the voted tap
through the walker's decisions back into the tap register, about ten LUT
levels spread over rows 50 to 79 (9.13 ns). Hold (worst 0.359 ns),
crossings and the bitstream passed on every seed; the region check failed
as before (7,783 to 7,855 of 10,611 copy flip-flops outside their stripes).

## Run 26: link status registered before the link select

`link_registers` took the status and taps of its three links into plain
registers before the link select (47,643 LUT4, 5,770 CCU2C, 51,382
flip-flops). link_clk_left then missed on all four seeds: 116.8, 113.3, 109.6
and 94.4 MHz. The status read left the reports, but three seeds failed on
the receiver's tap and walker loop of run 25's seed 4, and seed 2 on the
receiver's training timer, each with the link's logic spread over 20 to 50
rows; seed 4's tap register sat at row 25 and its walker at rows 51 to 74
(10.6 ns). Every other clock met, hold and crossings passed. The change was
not kept.

Runs 22 to 26 show the cause plainly. The link unit's training and probe
control is about ten LUT levels deep, closes at 160 MHz alone, and fails at
120 MHz whenever the placer spreads one receiver over more than about 20
rows, which happens on a different receiver and path with every small
change of the netlist. Nothing in the flow kept a link unit together.

## Run 27: link units in boxes next to their pins

Run 25's netlist (same SHA-256 as CI's synthesis of c90a451) with
`flow/pnr/link_regions.py`: each link unit in a box of 14 columns by about
30 rows next to its pins, 64 to 70 % full, and every other cell outside the
boxes, 79 % full. The first two attempts did not finish. With a margin of 1.8
the static placer's overlap grew again from 21 % to 31 %, and with 1.35 its
strict legalisation ran for 13 minutes without end, as HeAP stopped with no
legal site for a cell, because the packer's unnamed carry-chain cells and
LUT-paired flip-flops had been given other regions than the cells they are
tied to. With those groups kept together all four seeds placed and routed:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 116.0 | 115.0 | 112.4 | 113.3 |
| link_clk_right | 120 | 119.2 | 121.3 | 116.6 | 119.0 |
| proc_clk | 90 | 79.1 | 74.2 | 73.9 | 76.8 |
| eth_tx_clk | 125 | 157.7 | 157.3 | 140.3 | 153.3 |
| rgmii_rxc (eth_rx) | 125 | 174.4 | 164.3 | 168.1 | 180.2 |
| tick_clk | 40 | 112.9 | 109.8 | 104.4 | 110.5 |
| osc_clk (ctrl) | 25 | 74.2 | 73.5 | 71.8 | 72.5 |

The boxes made things worse. The script picks a cell's link by its name, and
synthesis names some shared logic after a link unit: seed 1's proc path runs
from the proc register bridge through LUTs named after link 3's and link 1's
ring (`read_slot_good`) at (111,37) and (15,63), part of the proc register
read multiplexer, back to the bridge at (57,49), with 4.94 and 2.59 ns nets
(12.6 ns). The link status read likewise crossed three boxes. The remainder
at 79 % also left the proc logic less room. `LINK_REGIONS` is therefore off
by default; the script stays, with its tests, for a later attempt that would
assign cells by their connections rather than their names.

## Cause: one mapping for every clock

`synth_ecp5` maps the whole flat design in one `abc9` call. `abc9` maps for
the deepest path of the module and then recovers area on every shorter path
up to that depth, and the deepest path is the 25 MHz register map's request
decode. `scripts/logic_depth.py` on run 25's netlist gives the LUT levels in
front of the flip-flops of each clock:

    clock                    flip-flops deepest  flip-flops at the four deepest levels
    proc_clk                      36069      13  13: 16, 12: 45, 11: 28, 10: 33
    link_clk_left                  4710      10  10: 27, 9: 95, 8: 19, 7: 25
    link_clk_right                 4710      10  10: 9, 9: 108, 8: 23, 7: 20
    eth_tx_clk                     2700       8  8: 2, 7: 18, 6: 13, 5: 194
    osc_clk                        1377      17  17: 50, 16: 12, 15: 62, 14: 193

The link unit synthesized alone in the same flow has at most seven levels.
So the link logic in the whole design carried three or four LUT levels more
than it needs, and every route that the placer stretched across a receiver
came on top of them. That, rather than the mend's few LUTs, is why the link
clock closed on some seeds and not on others.

## Run 28: link and Ethernet logic mapped in modules of their own

Synthesis as in run 25, but before the LUT mapping the logic in front of the
link flip-flops, and then that in front of the Ethernet flip-flops, was moved
into a module of its own with `submod`, so that `abc9` mapped each against
its own deepest path, and the design was flattened again. The link logic fell
to six levels and eth_tx to six, for 191 LUT4 more. Four seeds, `TMR_REGIONS=0`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 135.7 | 102.1 | 126.0 | 141.0 |
| link_clk_right | 120 | 154.9 | 134.1 | 135.7 | 157.5 |
| proc_clk | 90 | 92.3 | 85.1 | 99.0 | 95.6 |
| eth_tx_clk | 125 | 159.7 | 118.9 | 159.0 | 160.3 |
| rgmii_rxc (eth_rx) | 125 | 160.4 | 156.7 | 164.2 | 167.2 |
| tick_clk | 40 | 106.2 | 108.0 | 107.5 | 98.9 |
| osc_clk (ctrl) | 25 | 75.7 | 73.8 | 73.7 | 74.2 |

Seeds 1, 3 and 4 met every clock. Seed 2 missed link_clk_left on a new path,
the link reset's release: the last stages of link 0's reset synchronizer sat
at (86,29), beside the control logic that drives the reset request, 5.08 ns
from the LUT that votes them, which then drives the reset input of every
flip-flop of the link (3.85 ns), 9.79 ns in all. Its proc and eth_tx misses
were spread paths of a poor placement (lane bus sequence, readout sender).

## Run 29: every fast clock mapped in a module of its own

The same with link, eth_rx, eth_tx, proc and tick each in its own module:
link logic six levels, proc ten, tick eight, 347 LUT4 more than run 25.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 147.5 | 122.3 | 119.6 | 101.0 |
| link_clk_right | 120 | 147.5 | 140.9 | 148.5 | 134.6 |
| proc_clk | 90 | 100.0 | 92.6 | 97.0 | 99.4 |
| eth_tx_clk | 125 | 150.5 | 158.4 | 152.1 | 153.1 |
| rgmii_rxc (eth_rx) | 125 | 165.5 | 161.3 | 151.5 | 161.0 |
| tick_clk | 40 | 112.0 | 104.9 | 103.6 | 96.8 |
| osc_clk (ctrl) | 25 | 72.9 | 72.3 | 68.6 | 75.8 |

Seeds 1 and 2 met every clock, and seeds 3 and 4 missed link_clk_left on the
link reset's release alone (8.36 and 9.90 ns, the synchronizer at (46,13)
and (65,20)). Where the reset was not the worst path, the left link clock's
worst path was 6.8 to 7.4 ns in runs 28 and 29.

The module split was not kept, because `submod` names and orders the new
module's ports in an order that changes from run to run: three syntheses of
the same sources gave three netlists (47,832 to 47,875 LUT4). Classic `abc`
maps a selection of cells in place, against the selection's own deepest
path, and gives the same netlist every time (two syntheses, one SHA-256).
`flow/synth.sh` now does that for each fast clock in turn and leaves the rest
to `abc9` (doc/clocks.rst, Logic mapping).

## Run 30: each fast clock mapped by abc

Run 25's RTL with the committed mapping: link logic six levels, proc 11,
eth_tx five, tick seven, 47,317 LUT4 and 6,067 CCU2C (run 25: 47,518 and
5,779).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 107.0 | 125.9 | 156.7 | 148.4 |
| link_clk_right | 120 | 133.8 | 142.2 | 143.7 | 128.0 |
| proc_clk | 90 | 103.9 | 83.2 | 95.3 | 90.9 |
| eth_tx_clk | 125 | 160.0 | 156.0 | 168.6 | 169.2 |
| rgmii_rxc (eth_rx) | 125 | 169.5 | 176.7 | 175.8 | 177.2 |
| tick_clk | 40 | 93.4 | 122.1 | 111.5 | 105.4 |
| osc_clk (ctrl) | 25 | 69.7 | 73.3 | 74.2 | 75.0 |

Seeds 3 and 4 met every clock. Seed 1 missed link_clk_left on the link
reset's release again (9.34 ns, the synchronizer at (62,19)). Seed 2 missed
proc_clk on the frame register's wait-chain enable, which this netlist decodes
in six LUT levels from the sequencer's cycle where run 25's took four, with
2.1 to 2.8 ns routes between them (12.0 ns); the same mapping gives four
levels again on the RTL of run 31, so this is a draw of `abc`'s area
recovery in the proc logic. The link reset's release was the left link
clock's worst path on six of the twelve seeds of runs 28 to 30 (7.93 to
9.90 ns); on the other six the worst path was 6.38 to 7.94 ns. Hold and
crossings passed on every seed of runs 28 to 30.

The reset request of all six links comes from one LUT in the control logic
at the top right of the device, and it sets every stage of every link's
synchronizer asynchronously, so the placer keeps those stages near it. The
vote of the last stages drives the reset input of every flip-flop of the
link, so one cycle held both the route across the device and the domain's
reset net. The link unit now takes the request through a `tmr_reset_sync` of
two stages, whose vote sets a second one of a single stage, and that one's
vote resets the domain (doc/link.rst, Resets). The domain is still released
three edges after the request falls, and the single stage can sit next to
the link's logic.

## Run 31: mapping by clock and the link reset released near the link

Commit f927fc7: the mapping of run 30 and the link reset through a second
synchronizer of one stage. 47,410 LUT4, 6,067 CCU2C, 51,064 flip-flops, 99
DP16KD, 32 MULT18X18D, packed into 64,186 logic cells (76.7 %); link logic
six LUT levels, proc 11. A second synthesis from the same sources gave the
same netlist (SHA-256 882dd19d889de2b1...).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 123.5 | 117.6 | 138.4 | 119.8 |
| link_clk_right | 120 | 136.5 | 136.8 | 133.9 | 149.4 |
| proc_clk | 90 | 97.4 | 93.0 | 95.2 | 99.0 |
| eth_tx_clk | 125 | 166.4 | 166.3 | 175.0 | 180.0 |
| rgmii_rxc (eth_rx) | 125 | 177.6 | 159.5 | 164.6 | 178.8 |
| tick_clk | 40 | 116.8 | 117.1 | 110.6 | 108.1 |
| osc_clk (ctrl) | 25 | 75.1 | 75.5 | 76.0 | 77.5 |

The committed seed 1 and seed 3 met every clock. Seeds 1 and 2 were limited
by the reset again, now from the one-stage synchronizer, which the placer put
at (32,9) and (39,19), 4.0 and 4.4 ns from the vote that drives the link's
reset net (8.10 and 8.50 ns). Seed 4 missed by 0.02 ns on the link status
read, from link 2's active pair through its pair multiplexer across 38 rows
into the side's answer register (8.35 ns, six LUTs). Hold (worst slack
0.317 ns), crossings and the bitstream passed on all four seeds. Seed 2's
hold and crossing checks failed to run at first, because a second
extraction of its timing graph was started beside them in the same folder;
they were run again alone on the same routed design and passed.

## Run 32: link status held, two relays in the link reset

Commit 5a40fbb, on run 31's paths: the status and taps of the three links
taken into plain registers before the side's link select, the retrain
increment registered before its counter, and the link reset through two
one-stage synchronizers after the two-stage one, released four edges after
the request. 47,378 LUT4, 6,061 CCU2C, 51,406 flip-flops, 64,138 logic cells.
CI's synthesis of 5a40fbb in a clean clone gave the same netlist.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_clk_left | 120 | 117.7 | 122.9 | 153.1 | 143.2 |
| link_clk_right | 120 | 142.4 | 146.8 | 136.4 | 146.2 |
| proc_clk | 90 | 96.7 | 98.0 | 93.6 | 102.5 |
| eth_tx_clk | 125 | 175.1 | 182.8 | 180.3 | 163.7 |
| rgmii_rxc (eth_rx) | 125 | 181.6 | 154.5 | 178.2 | 175.0 |
| tick_clk | 40 | 116.5 | 113.2 | 109.8 | 107.2 |
| osc_clk (ctrl) | 25 | 73.2 | 76.2 | 73.4 | 72.9 |

The status read left the reports, and seeds 2, 3 and 4 met every clock, but
the committed seed 1 missed link_clk_left on the reset release again (8.49
ns). The relays did not move the last stage towards the link: the placer
kept all three synchronizers of link 0 between (77,25) and (102,21), next to
the request's source, and the last stage at (80,25) was 4.66 ns from the vote
that drives the link's reset net at (24,69). Each stage of the chain is
pulled as much towards the stage before as towards the one after, so the
chain does not stretch. Hold (worst slack 0.311 ns), crossings and the
bitstream passed on all four seeds, and the netlist smoke test passed on its
netlist (40 model and 9,457 idle frames, the changed byte of `netlist-bad`
found alone). Because the committed seed missed, commit 5b25989 restored
f927fc7's RTL.

## Release: the RTL of run 31

The release RTL is that of commit f927fc7, restored by 5b25989, and its
layout of record is run 31 without any region constraint. The committed
seed 1 meets every clock (link_clk_left 123.5 MHz) and so does seed 3
(138.4 MHz); seeds 2 and 4 miss link_clk_left at 117.6 and 119.8 MHz. Hold,
crossings and the bitstream pass on all four seeds. The release therefore
meets the rule of every clock on the committed seed and on one other, all
four reported. What limits the left link clock now is the link reset's
release (runs 28 to 32) and, on one seed, the link status read. The walker
and timer loops of the training and probe control, which limited runs 22 to
27, are six LUT levels deep now and on no seed's worst path.

## Placement picture

`runs/placement.png` shows the routed whole design of run 31, seed 1, drawn
by `scripts/placement_png.py` with one pixel block per tile, coloured by the
unit that owns most of its cells: link units green on the left and right
banks, finder engines red, lanes blue, frame register and sequencer yellow,
decision unit purple, readout unit cyan, MAC and register map pink, the rest
grey. The black rows are the block RAM and multiplier rows.

## Not checked

The timing runs are made without the region constraints, so their copies
are not in separate regions, and the one routed run with the regions misses
five clocks (run 18 with the region constraints). Hold is checked by
`scripts/check_hold.py` with nextpnr's minimum delays and no clock skew,
because nextpnr models none (doc/clocks.rst). The crossings through
dual-clock memories have no routed delay. No bitstream was tried on a board.
