# Line coverage of the RTL

The pin-level bench and the proc-core bench were built with Verilator 5.046
`--coverage-line` and their line counts merged with `verilator_coverage`. The
sources were those of commit a438df0, taken with `git archive` because the
working tree held other changes at the time. Commit f3b4be9 has the same
`rtl/`, `tb/top` and `tb/proc`, so the figures hold for it too.

| Bench | Run | Result |
|---|---|---|
| tb/top | `run`: 9,500 idle frames, 300 model frames (seed 1), 12 closing frames | 9,786 passed, 1 failed (the listed miss of one link's bad-frame count), 0 design assertions |
| tb/proc | `ci`: 220 mixed and 80 full-occupancy model frames with masked links and three proc resets | 10,374 passed, 0 failed |

The coverage builds take 439 s (tb/top) and 499 s (tb/proc) on two and one
cores. The pin-level run takes 119 s, about 10 % longer than without coverage.
A failing bench ends in `$fatal`, which aborts before Verilator writes its
coverage file, so the coverage builds link `tb/top/coverage_stop.cpp`, which
writes the file first.

## Result

The total is 90.8 % of 1,497 lines, against the release target of 90 %.

| File | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/decision/accept_decoder.sv | 22 | 28 | 78.6 % |
| rtl/decision/decision_buffer.sv | 43 | 43 | 100.0 % |
| rtl/decision/decision_cuts.sv | 17 | 17 | 100.0 % |
| rtl/decision/decision_unit.sv | 67 | 77 | 87.0 % |
| rtl/decision/tick_unit.sv | 32 | 35 | 91.4 % |
| rtl/finder/finder_engine.sv | 64 | 78 | 82.1 % |
| rtl/finder/finder_scan.sv | 105 | 105 | 100.0 % |
| rtl/frame/distributor.sv | 51 | 51 | 100.0 % |
| rtl/frame/frame_register.sv | 61 | 91 | 67.0 % |
| rtl/frame/proc_core.sv | 47 | 47 | 100.0 % |
| rtl/frame/proc_sequencer.sv | 7 | 7 | 100.0 % |
| rtl/lane/lane.sv | 7 | 9 | 77.8 % |
| rtl/lane/lane_associate.sv | 69 | 69 | 100.0 % |
| rtl/lane/lane_expect.sv | 63 | 71 | 88.7 % |
| rtl/lane/lane_fit.sv | 117 | 117 | 100.0 % |
| rtl/lane/lane_sequence.sv | 6 | 6 | 100.0 % |
| rtl/lib/mismatch_counter.sv | 12 | 20 | 60.0 % |
| rtl/lib/pulse_sync.sv | 6 | 6 | 100.0 % |
| rtl/lib/ram_secded.sv | 56 | 69 | 81.2 % |
| rtl/lib/secded_decode.sv | 1 | 7 | 14.3 % |
| rtl/lib/secded_encode.sv | 0 | 6 | 0.0 % |
| rtl/lib/sync_bit.sv | 3 | 3 | 100.0 % |
| rtl/lib/table_bank.sv | 29 | 52 | 55.8 % |
| rtl/lib/table_bank_ram.sv | 24 | 24 | 100.0 % |
| rtl/lib/tmr_reg_copy.sv | 6 | 6 | 100.0 % |
| rtl/lib/tmr_reset_chain.sv | 4 | 4 | 100.0 % |
| rtl/link/link_pair.sv | 9 | 9 | 100.0 % |
| rtl/link/link_receiver.sv | 312 | 315 | 99.0 % |
| rtl/link/link_ring.sv | 65 | 65 | 100.0 % |
| rtl/top/clocking.sv | 27 | 27 | 100.0 % |
| rtl/top/ctrl_unit.sv | 27 | 32 | 84.4 % |
| rtl/top/trigger_top.sv | 1 | 1 | 100.0 % |
| total | 1,360 | 1,497 | 90.8 % |

Verilator counts lines inside procedural blocks. A file of continuous
assignments, instances and declarations has no line to count, so these
design files do not appear: `rtl/pkg/trigger_pkg.sv`, `rtl/lib/secded_pkg.sv`,
`tmr_sync.sv`, `tmr_reg.sv`, `tmr_reset_sync.sv`, `rtl/link/link_pkg.sv`,
`link_unit.sv`, `rtl/lane/lane_pkg.sv`, `rtl/top/link_io.sv` and
`rgmii_io.sv`. Four library files are in the file list but not used by
`trigger_top`, and have no lines either: `dual_clock_fifo.sv`, `reg_bridge.sv`,
`clock_select.sv` and `clock_gate_chain.sv`. Most lines of the SECDED encoder
and decoder are in the functions that compute their check masks, which run
when the design is elaborated and never in simulation, so they show as unhit. The lowest real figures are the
table bank (55.8 %), the library's mismatch counter (60.0 %) and the frame
register (67.0 %). Neither bench writes a table from the host, which has no
port yet, and the upset paths are exercised by the unit benches, which were
not merged.

## Check

`scripts/coverage_report.py` reads the merged lcov file and prints the figure
of every file under `rtl/` and the total. It exits 1 below the threshold and
2 when a file is missing, holds no line record or no line of `rtl/`, or has a
line it cannot parse. On this data:

    $ python3 scripts/coverage_report.py --min 90 build/coverage/merged.info
    coverage: total line coverage 90.8 % meets 90 %          (exit 0)
    $ python3 scripts/coverage_report.py --min 95 build/coverage/merged.info
    coverage: total line coverage 90.8 % is below 95 %       (exit 1)
    $ python3 scripts/coverage_report.py --min 90 build/coverage/missing.info
    coverage: build/coverage/missing.info: No such file or directory   (exit 2)

The step is not in CI. In a clean checkout it is

    make -C tb/top coverage COVERAGE_MIN=90

which builds both benches with coverage in `build/coverage`, runs them,
merges the data and runs the report. It fails while the pin-level bench has
its listed miss, because a failing run fails the target, although the merge
and the report still run. The report alone is
`python3 scripts/coverage_report.py --min 90 build/coverage/merged.info`.

## All five benches

With the readout unit, MAC and register map in `trigger_top`, the line
counts of the readout, MAC and register map benches are merged with those of
the pin-level and proc-core benches. The sources were those of commit 5f0c593
with uncommitted edits in `rtl/readout/readout_unit.sv` (SHA-256 6f9abce6...),
the same file in every build. Each unit bench has a `coverage` target that
builds it with `--coverage-line` in its own folder under `build/coverage` and
writes one data file per run. The five-bench step is

    make -C tb/top coverage-all COVERAGE_MIN=90

which runs the two earlier coverage runs and the three unit targets, then
merges every data file into `build/coverage/all_benches.info` and runs the
report. A missing or empty data file fails the merge with status 2. The
`coverage` target still merges the pin-level and proc-core benches alone.

| Bench | Run | Data file | Result |
|---|---|---|---|
| tb/top | `run`: 9,500 idle frames, 300 model frames (seed 1), 12 closing frames | `top.dat` | 9,787 passed, 0 failed, 0 design assertions |
| tb/proc | `ci` | `proc.dat` | 10,374 passed, 0 failed |
| tb/readout | `ci`: 6,000 frames | `readout.dat` | 180,681 passed, 0 failed |
| tb/readout | `late`: 1,200 frames, seed 2 | `readout_late.dat` | 39,968 passed, 0 failed |
| tb/eth | `ci` | `eth.dat` | 896 passed, 0 failed |
| tb/registers | `ci` | `registers.dat` | 896 passed, 0 failed |

On one core each, the coverage builds took 758 s (tb/top), 522 s (tb/proc),
59 s (tb/readout), 61 s (tb/eth) and 269 s (tb/registers). The pin-level run
took 139 s and every other run less than 3 s.

Verilator 5.046 writes C++ that does not compile (`__Vfork_2__sync` not
declared) when the fork blocks of the register map bench carry line coverage,
so that target leaves `tb/registers/tb_registers.sv` without it. The report
counts only `rtl/`, so the figures do not change.

### Result

The total is 93.3 % of 2,670 lines, against the release target of 90 %. The
pin-level and proc-core data files alone give 84.5 % of the same lines, so the
two-bench `coverage` target would fail at 90 % on this design. That figure was
computed from the same data files, and the `coverage` target itself was not
run.

| File | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/decision/accept_decoder.sv | 22 | 28 | 78.6 % |
| rtl/decision/decision_buffer.sv | 43 | 43 | 100.0 % |
| rtl/decision/decision_cuts.sv | 27 | 36 | 75.0 % |
| rtl/decision/decision_unit.sv | 71 | 81 | 87.7 % |
| rtl/decision/tick_unit.sv | 32 | 35 | 91.4 % |
| rtl/eth/eth_buffer.sv | 25 | 25 | 100.0 % |
| rtl/eth/eth_receive.sv | 180 | 190 | 94.7 % |
| rtl/eth/eth_register_master.sv | 95 | 97 | 97.9 % |
| rtl/eth/eth_transmit.sv | 215 | 220 | 97.7 % |
| rtl/eth/mac_unit.sv | 11 | 11 | 100.0 % |
| rtl/finder/finder_engine.sv | 64 | 78 | 82.1 % |
| rtl/finder/finder_scan.sv | 105 | 105 | 100.0 % |
| rtl/frame/distributor.sv | 51 | 51 | 100.0 % |
| rtl/frame/frame_register.sv | 61 | 91 | 67.0 % |
| rtl/frame/proc_core.sv | 49 | 49 | 100.0 % |
| rtl/frame/proc_sequencer.sv | 7 | 7 | 100.0 % |
| rtl/lane/lane.sv | 7 | 9 | 77.8 % |
| rtl/lane/lane_associate.sv | 69 | 69 | 100.0 % |
| rtl/lane/lane_expect.sv | 63 | 71 | 88.7 % |
| rtl/lane/lane_fit.sv | 117 | 117 | 100.0 % |
| rtl/lane/lane_sequence.sv | 6 | 6 | 100.0 % |
| rtl/lib/mismatch_counter.sv | 12 | 20 | 60.0 % |
| rtl/lib/pulse_sync.sv | 6 | 6 | 100.0 % |
| rtl/lib/ram_secded.sv | 56 | 69 | 81.2 % |
| rtl/lib/reg_bridge.sv | 40 | 44 | 90.9 % |
| rtl/lib/secded_decode.sv | 1 | 7 | 14.3 % |
| rtl/lib/secded_encode.sv | 0 | 6 | 0.0 % |
| rtl/lib/sync_bit.sv | 3 | 3 | 100.0 % |
| rtl/lib/table_bank.sv | 29 | 52 | 55.8 % |
| rtl/lib/table_bank_ram.sv | 24 | 24 | 100.0 % |
| rtl/lib/tmr_reg_copy.sv | 6 | 6 | 100.0 % |
| rtl/lib/tmr_reset_chain.sv | 4 | 4 | 100.0 % |
| rtl/link/link_pair.sv | 9 | 9 | 100.0 % |
| rtl/link/link_receiver.sv | 342 | 342 | 100.0 % |
| rtl/link/link_ring.sv | 65 | 65 | 100.0 % |
| rtl/readout/readout_decode.sv | 27 | 27 | 100.0 % |
| rtl/readout/readout_ram.sv | 9 | 9 | 100.0 % |
| rtl/readout/readout_sender.sv | 109 | 110 | 99.1 % |
| rtl/readout/readout_unit.sv | 220 | 233 | 94.4 % |
| rtl/registers/count_crossing.sv | 17 | 17 | 100.0 % |
| rtl/registers/link_registers.sv | 13 | 14 | 92.9 % |
| rtl/registers/proc_registers.sv | 29 | 29 | 100.0 % |
| rtl/registers/register_map.sv | 80 | 80 | 100.0 % |
| rtl/top/clocking.sv | 27 | 27 | 100.0 % |
| rtl/top/ctrl_unit.sv | 27 | 32 | 84.4 % |
| rtl/top/trigger_top.sv | 16 | 16 | 100.0 % |
| total | 2,491 | 2,670 | 93.3 % |

These design files have no countable line in any of the five builds:
`rtl/pkg/trigger_pkg.sv`, `rtl/lib/secded_pkg.sv`, `tmr_sync.sv`, `tmr_reg.sv`,
`tmr_reset_sync.sv`, `dual_clock_fifo.sv`, `clock_select.sv`,
`clock_gate_chain.sv`, `rtl/link/link_pkg.sv`, `link_unit.sv`,
`rtl/lane/lane_pkg.sv`, `rtl/eth/eth_pkg.sv`, `rtl/top/link_io.sv` and
`rgmii_io.sv`. The new units are covered at 92.9 % or better in every file.
The lowest figures are still the SECDED encoder and decoder, whose lines sit
in elaboration-time functions, the table bank (55.8 %), the mismatch counter
(60.0 %) and the frame register (67.0 %). None of the merged runs writes a
table from the host, and the upset runs of the proc bench (`upsets-ci`) are
not among the merged runs.

On the merged data, the report exits 1 with a 95 % threshold:

    $ python3 scripts/coverage_report.py --min 95 build/coverage/all_benches.info
    coverage: total line coverage 93.3 % is below 95 %       (exit 1)
    $ make -C tb/top coverage-merge-all COVERAGE=/tmp/coverage-empty
    coverage: no data in /tmp/coverage-empty/top.dat          (exit 2)

## Five benches on the reworked units

`make -C tb/top coverage-all COVERAGE_MIN=90 COVERAGE_JOBS=2` was run again on
commit 16e900b (the RTL of d22208e, with the finder engines on occupancy
bitmaps, the shorter lane pipeline, the smaller link units and MAC). Every
bench passed (tb/top 9,787 checks, tb/proc 10,374), and the merged total is
92.9 % of 2,716 lines:

| File | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/decision/accept_decoder.sv | 22 | 28 | 78.6 % |
| rtl/decision/decision_buffer.sv | 43 | 43 | 100.0 % |
| rtl/decision/decision_cuts.sv | 27 | 36 | 75.0 % |
| rtl/decision/decision_unit.sv | 71 | 81 | 87.7 % |
| rtl/decision/tick_unit.sv | 32 | 35 | 91.4 % |
| rtl/eth/eth_buffer.sv | 26 | 31 | 83.9 % |
| rtl/eth/eth_receive.sv | 204 | 208 | 98.1 % |
| rtl/eth/eth_register_master.sv | 89 | 91 | 97.8 % |
| rtl/eth/eth_transmit.sv | 235 | 236 | 99.6 % |
| rtl/eth/mac_unit.sv | 11 | 11 | 100.0 % |
| rtl/finder/finder_engine.sv | 54 | 68 | 79.4 % |
| rtl/finder/finder_scan.sv | 118 | 118 | 100.0 % |
| rtl/frame/distributor.sv | 51 | 51 | 100.0 % |
| rtl/frame/frame_register.sv | 61 | 91 | 67.0 % |
| rtl/frame/proc_core.sv | 49 | 49 | 100.0 % |
| rtl/frame/proc_sequencer.sv | 7 | 7 | 100.0 % |
| rtl/lane/lane.sv | 7 | 9 | 77.8 % |
| rtl/lane/lane_associate.sv | 58 | 58 | 100.0 % |
| rtl/lane/lane_expect.sv | 61 | 69 | 88.4 % |
| rtl/lane/lane_fit.sv | 119 | 120 | 99.2 % |
| rtl/lane/lane_sequence.sv | 6 | 6 | 100.0 % |
| rtl/lib/mismatch_counter.sv | 12 | 20 | 60.0 % |
| rtl/lib/pulse_sync.sv | 6 | 6 | 100.0 % |
| rtl/lib/ram_secded.sv | 56 | 69 | 81.2 % |
| rtl/lib/reg_bridge.sv | 40 | 44 | 90.9 % |
| rtl/lib/secded_decode.sv | 1 | 7 | 14.3 % |
| rtl/lib/secded_encode.sv | 0 | 6 | 0.0 % |
| rtl/lib/sync_bit.sv | 3 | 3 | 100.0 % |
| rtl/lib/table_bank.sv | 29 | 52 | 55.8 % |
| rtl/lib/table_bank_ram.sv | 24 | 24 | 100.0 % |
| rtl/lib/tmr_reg_copy.sv | 6 | 6 | 100.0 % |
| rtl/lib/tmr_reset_chain.sv | 4 | 4 | 100.0 % |
| rtl/link/link_pair.sv | 5 | 5 | 100.0 % |
| rtl/link/link_receiver.sv | 351 | 364 | 96.4 % |
| rtl/link/link_ring.sv | 62 | 66 | 93.9 % |
| rtl/readout/readout_decode.sv | 27 | 27 | 100.0 % |
| rtl/readout/readout_ram.sv | 9 | 9 | 100.0 % |
| rtl/readout/readout_sender.sv | 109 | 110 | 99.1 % |
| rtl/readout/readout_unit.sv | 220 | 233 | 94.4 % |
| rtl/registers/count_crossing.sv | 17 | 17 | 100.0 % |
| rtl/registers/link_registers.sv | 13 | 14 | 92.9 % |
| rtl/registers/proc_registers.sv | 29 | 29 | 100.0 % |
| rtl/registers/register_map.sv | 80 | 80 | 100.0 % |
| rtl/top/clocking.sv | 27 | 27 | 100.0 % |
| rtl/top/ctrl_unit.sv | 27 | 32 | 84.4 % |
| rtl/top/trigger_top.sv | 16 | 16 | 100.0 % |
| total | 2,524 | 2,716 | 92.9 % |

## Rerun on commit a455ed1

`make -C tb/top coverage-all COVERAGE_MIN=90` was run again after the voted
reset, the fan-out copies, the lane lookup tables, the triplicated hold flag
and the registered link status answers: 2,550 of 2,741 lines, 93.0 %, which
meets 90 %. Every file kept its figure or rose except for the lines that the
changes added. The spy unit (rtl/spy) is not in the design yet, so these
five benches do not reach it; its own bench (tb/spy) was not measured for
coverage.

## Rerun on commit f2e43ed

`make -C tb/top coverage-all COVERAGE_MIN=90` on the release RTL (that of
run 22, e6e3323), with the same five benches and their CI targets: 2,595 of
2,801 lines, 92.6 %, which meets 90 %. The mends added 60 lines to the
count (the ring arrival delays, the triplicated ctrl and clocking state,
the readout discard, the tick commands). The new pin-level targets
(frame-timing, reset-command, upsets) are not among the merged benches, so
their lines count only where the five CI targets reach them. The lowest
files are `decision_cuts.sv` (75.0 %), `accept_decoder.sv` (78.6 %) and
`finder_engine.sv` (79.4 %).

## Rerun on commits f927fc7 and 5a40fbb

`make -C tb/top coverage-all COVERAGE_MIN=90` with the same five benches and
their CI targets. On f927fc7, the release RTL (run 31 in runs/pnr-full.md,
restored by 5b25989): 2,596 of 2,802 lines, 92.6 %, which meets 90 %. The
second link reset synchronizer added one line, which is hit. On 5a40fbb (run
32, not kept): 2,602 of 2,808 lines, 92.7 %.
