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
