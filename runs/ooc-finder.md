# Finder engine out of context at 120 MHz

Each run placed and routed one `finder_engine` on the LFE5U-85F (CABGA756) with `flow/ooc/ooc.sh` (yosys `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --85k --package CABGA756 --out-of-context --freq 120`), one nextpnr process per placement seed. The target is 120 MHz for the 90 MHz proc clock. "Model" runs use the constants package that `model/generate.py` writes (up to 19 bins per superlayer, shifts 8 to 10). "Stress" runs use values made up to load the structure: 32 bins in every superlayer, shifts 2 to 9 (eight different ones per seed type), offsets from -4,000 to 16,000 and random hypothesis bins. `flow/ooc/finder_constants.py --kind stress --dips 10` (or 11) writes that package again, and `--kind model --dips 11` the model's constants for 11 dip bins. Every figure below comes from the runs' `synth_stat.txt`, `report.json` and `nextpnr.log`.

## Run 1: the hit and the count in one cycle

The first engine (A10, model constants, seed 1, the same yosys and nextpnr commands by hand before the script existed) registered the nine occupancy bits and formed the hit and the 4-bit count in the next cycle. It missed by 1.5 ns:

```
Info:   clk-to-q  0.52  0.52 Source gate[0]_TRELLIS_FF_Q_36.Q
Info:    routing  1.92  2.44 Net gate[0][40] (41,8) -> (24,7)
...
Info:    routing  0.94  9.17 Net total[811] (25,18) -> (25,19)
Info:                          Sink hypothesis[37].full.count_TRELLIS_FF_Q_2.M
Info: 1.94 ns logic, 7.23 ns routing
ERROR: Max frequency for clock 'clk': 109.04 MHz (FAIL at 120.00 MHz)
```

ABC mapped the nine-input OR and the increment six LUTs deep, and the occupancy bits fan out to many hypotheses across the engine. We registered the hit of every hypothesis (240 flip-flops, one cycle of latency), so the count path is the increment alone. The axial terms of the hit come first, so hypotheses of one curvature row share them when their bins agree. An earlier synthesis had also put a MULT18X18D on the `3 * chunk` of the peak record, which is now written as a shift and an add.

## Run 2 and 3: the occupancy decode

With the hit registered, both variants met on four seeds with the model constants (A10 124.9 to 132.9 MHz, A7 128.0 to 136.7 MHz). The worst path went from the bin registers to the occupancy registers, 6 LUT levels. With the stress constants, where every superlayer has 32 bins, the same path failed on every seed:

```
bin[1]_TRELLIS_FF_Q_8 -> gate[0]_TRELLIS_FF_Q_175.M: 8.84 ns, 6 LUT levels, 1.42 ns logic, 6.90 ns routing
ERROR: Max frequency for clock 'clk': 113.11 MHz (FAIL at 120.00 MHz)
```

A bin compare over five bits and the valid flag is two levels before the OR over 12 segments. We registered each bin as one-hot halves (8 and 4 bits) instead, so a bin bit is one AND of two register outputs and the OR stays three levels deep.

## Run 4 and 5: the adder and the shift selection

The decode then moved into the adder stage, which failed with the stress constants because eight shift values need an 8-way selection after the 18-bit carry chain:

```
Info:   clk-to-q  0.52  0.52 Source base_TRELLIS_FF_Q.Q
Info:    routing  1.36  1.88 Net base[0] (51,3) -> (52,5)
...
Info:      setup  0.00  9.22 Source high[1]_TRELLIS_FF_Q_12.M
Info: 2.67 ns logic, 6.56 ns routing
ERROR: Max frequency for clock 'clk': 108.41 MHz (FAIL at 120.00 MHz)
```

The model constants still met (124.3 MHz worst), with the same path 8.04 ns long. We registered the sum `u` of every segment before the shift selection. To keep the latency, run 5 also took the A7 inner-plus-outer add into the cycle of the chunk multiplexer. That closed the engine side (stress A10 135.6 to 140.1 MHz) but broke the A7 scan, because the chunk selects fan out to 150 LUTs:

```
scan.step_TRELLIS_FF_Q_13 -> scan.value[0]_TRELLIS_FF_Q_182.DI: 8.74 ns, 5 LUT levels, 1.18 ns logic, 7.04 ns routing
ERROR: Max frequency for clock 'clk': 114.38 MHz (FAIL at 120.00 MHz)
```

We put the add back in a stage of its own, which costs one cycle for both variants so that every engine keeps the same latency.

## Run 6 and 7: final

Run 6 is the RTL as committed, with N_DIP = 10, and a last run of `flow/ooc/ooc.sh -t finder_engine -f flow/ooc/finder_engine.f -o build/finder/ooc-a10 -G SEED_TYPE=0` (and the same for A7) on the committed files gave the same figures seed for seed. Run 7 builds the same RTL with N_DIP = 11 (264 hypotheses), using the model's own constants for that size and stress constants of the same kind.

| Run | Case | Variant | Seeds | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| 1 | model, D = 10 | A10 | 1 | 109.0 missed | 3,436 | 3,297 |
| 2 | model, D = 10 | A10 | 1-4 | 124.9-132.9 | 3,317 | 3,526 |
| 2 | model, D = 10 | A7 | 1-4 | 128.0-136.7 | 3,686 | 4,735 |
| 3 | stress, D = 10 | A10 | 1-4 | 113.1-116.6 missed | 4,184 | 3,729 |
| 3 | stress, D = 10 | A7 | 1-4 | 117.2-120.1, 3 missed | 4,550 | 5,023 |
| 4 | model, D = 10 | A10 | 1-4 | 124.3-126.6 | 3,248 | 3,562 |
| 4 | model, D = 10 | A7 | 1-4 | 128.1-139.4 | 3,607 | 4,759 |
| 4 | stress, D = 10 | A10 | 1-3 | 108.4-111.1 missed | 3,956 | 3,801 |
| 4 | stress, D = 10 | A7 | 1-3 | 106.5-112.9 missed | 4,322 | 5,095 |
| 5 | model, D = 10 | A10 | 1-4 | 135.9-158.6 | 3,243 | 3,581 |
| 5 | model, D = 10 | A7 | 1-4 | 125.7-131.7 | 3,650 | 4,746 |
| 5 | stress, D = 10 | A10 | 1-3 | 135.6-140.1 | 3,970 | 3,901 |
| 5 | stress, D = 10 | A7 | 1-3 | 114.4-120.9, 2 missed | 4,319 | 5,163 |
| 6 | model, D = 10 | A10 | 1-4 | 125.8-147.8 | 3,259 | 3,702 |
| 6 | model, D = 10 | A7 | 1-4 | 129.9-139.5 | 3,625 | 4,897 |
| 6 | stress, D = 10 | A10 | 1-3 | 135.0-145.0 | 3,969 | 4,022 |
| 6 | stress, D = 10 | A7 | 1-3 | 129.4-140.3 | 4,311 | 5,314 |
| 7 | model, D = 11 | A10 | 1-3 | 132.4-143.8 | 3,519 | 3,971 |
| 7 | model, D = 11 | A7 | 1-3 | 134.0-146.2 | 4,082 | 5,374 |
| 7 | stress, D = 11 | A10 | 1-3 | 130.4-135.6 | 4,289 | 4,301 |
| 7 | stress, D = 11 | A7 | 1-3 | 126.9-133.7 | 4,670 | 5,723 |

In run 6 the worst paths were the first-maximum search over the 30 lanes of a chunk (7 LUT levels, 7.70 ns for A7 seed 4), the seed subtraction after the offset selection (7.95 ns for A10 seed 3, mostly carry chain) and the bin decode of the stress constants (7.41 ns). Routing is about 70% of each.

With the model constants, synthesis gives 2,987 LUT4, 107 CCU2C and 3,702 flip-flops for A10 and 3,353 LUT4, 107 CCU2C and 4,897 flip-flops for A7, with no block RAM, LUT RAM or multiplier. The unit estimate of the requirements is 3,600 LUTs per engine. The A10 engine (3,259 TRELLIS_COMB) is below it and the A7 engine (3,625) is 25 LUTs above it. With N_DIP = 11 and the model's constants for it, the engines need 3,519 (A10) and 4,082 (A7), and every run 7 seed meets 120 MHz.

## Checks of the flow itself

`flow/ooc/ooc_report.py` fails a run when a seed misses the target, as on the folders of runs 3, 4 and 5:

```
$ python3 flow/ooc/ooc_report.py --target 120 --top finder_engine build/finder/run3-stress10-a10
...
Target missed on seed(s) 1, 2, 3, 4.
exit status 1
```

It also fails when a report it needs is missing. With the report of one seed of run 6 removed from a copy of the run folder:

```
$ python3 flow/ooc/ooc_report.py --target 120 --top finder_engine build/finder/check-missing
ooc_report: build/finder/check-missing/seed-2/report.json is missing
exit status 1
```

## Not checked

The runs time only the engine. The paths from the finder buses into the engine's input registers and from peak to the lanes are not timed here, and nextpnr does not time the I/O of an out-of-context design. The stress constants are one draw of random values, not a worst case.

## Run 8: triplicated control chain, at the board's grade

Every enable of the engine came from 35 plain flip-flops: the 14 pass markers, the 17 scan steps and the 4-bit bus_valid delay. An upset that sets a marker acts as a pass start at the wrong time and spoils the pass being counted and the pass being scanned, which lie in two frames when it hits the first pass of a frame. We made the markers and the scan steps one 31-bit chain in `finder_engine` and put each of the 35 bits in a `tmr_reg` of its own. The engine's reset became the three copy resets (`reset[2:0]`), and a 35-bit `mismatch` output gives one flag per bit. `peak_valid` stays a plain register but is now cleared asynchronously by the vote of the three resets. The latency is still 23 cycles.

`flow/ooc/ooc.sh` passes no `--speed`, so runs 1 to 7 timed nextpnr's default grade 6, while the board is grade 8. Run 8 uses `-x --speed -x 8` throughout, and the committed RTL of runs 6 and 7 was run again at grade 8 as the reference. The script reads the sources with plain `read_slang`, which dissolves the copies' hierarchy and merges the three voters of every bit, so its figures understate the cost (8b below). The netlists that keep the copies apart were made by hand, with the same source order plus `rtl/lib/tmr_reg_copy.sv` and `rtl/lib/tmr_reg.sv`:

    yosys -p "read_slang --top finder_engine -G SEED_TYPE=T --best-effort-hierarchy FILES; \
              synth_ecp5 -nowidelut -top finder_engine -json finder_engine.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json finder_engine.json \
              --freq 120 --seed N --report report.json
    python3 scripts/check_tmr.py finder_engine.json

`check_tmr.py` passes on all six of them: `35 groups, 35 bits, three flip-flops and three voters each`. Every seed meets 120 MHz.

| Run | RTL and netlist | Case | Variant | Fmax on seeds 1 to 4 (MHz) | LUT4 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| 8a | committed, `ooc.sh` | model, D = 10 | A10 | 179.1, 196.5, 178.7, 184.7 | 2,987 | 3,259 | 3,702 |
| 8a | committed, `ooc.sh` | model, D = 10 | A7 | 186.2, 173.5, 196.7, 174.9 | 3,353 | 3,625 | 4,897 |
| 8b | triplicated, `ooc.sh` (voters merged) | model, D = 10 | A10 | 168.2, 175.9, 168.2, 173.7 | 3,058 | 3,330 | 3,772 |
| 8b | triplicated, `ooc.sh` (voters merged) | model, D = 10 | A7 | 163.3, 161.9, 166.8, 166.7 | 3,433 | 3,705 | 4,967 |
| 8c | triplicated, copies kept | model, D = 10 | A10 | 157.4, 158.7, 170.3, 152.9 | 3,233 | 3,505 | 3,772 |
| 8c | triplicated, copies kept | model, D = 10 | A7 | 159.9, 152.3, 139.9, 134.8 | 3,598 | 3,870 | 4,967 |
| 8c | triplicated, copies kept | stress, D = 10 | A10 | 166.5, 158.0, 160.9, 171.1 | 3,921 | 4,217 | 4,092 |
| 8c | triplicated, copies kept | stress, D = 10 | A7 | 159.1, 141.3, 152.6, 155.7 | 4,268 | 4,564 | 5,384 |
| 8c | triplicated, copies kept | model, D = 11 | A10 | 137.1, 141.3, 139.5, 159.9 | 3,499 | 3,771 | 4,041 |
| 8c | triplicated, copies kept | model, D = 11 | A7 | 140.9, 156.2, 157.8, 161.2 | 4,061 | 4,333 | 5,444 |

All runs use 107 CCU2C (119 with the stress constants). The LUT4 column of 8c is the flattened count of the kept netlist.

## Cost

| Engine, model constants, D = 10 | LUT4 | TRELLIS_COMB | TRELLIS_FF | Worst Fmax at grade 8 (MHz) |
|---|---|---|---|---|
| A10 before (8a) | 2,987 | 3,259 | 3,702 | 178.7 |
| A10 after (8c) | 3,233 (+246) | 3,505 (+246) | 3,772 (+70) | 152.9 |
| A7 before (8a) | 3,353 | 3,625 | 4,897 | 173.5 |
| A7 after (8c) | 3,598 (+245) | 3,870 (+245) | 4,967 (+70) | 134.8 |

The chain costs seven LUT4 per bit: a voter and a hold multiplexer in each copy, and the flag. The multiplexer stays because the copy is its own module and never sees that `write_enable` is tied high, so it is 105 of the 245 LUT4. With the stress constants and with 11 dip bins the step from runs 6 and 7 is the same, 248 to 253 `TRELLIS_COMB`. For eight engines that is about 1,960 LUTs. The 280 flags also widen the proc domain's `mismatch_counter` from 48 to 328 flags, which `synth_ecp5 -nowidelut` puts at 900 instead of 346 LUT4, 119 instead of 29 CCU2C and 892 instead of 204 flip-flops, so the whole change costs about 2,700 LUT4 equivalents. The A7 engine is now 7.5% above the requirements' estimate of 3,600 LUTs per engine, and the A10 engine 3% below it.

The worst path of most seeds now starts at a copy of the count clear, goes through copy A's voter into the offset selection and the seed subtraction, and ends at `base`. From 8c, A7, seed 4:

```
Info:   clk-to-q  0.40  0.40 Source control_bit[4].stage.copy_b.state_TRELLIS_FF_Q.Q
Info:    routing  2.30  2.69 Net control_bit[4].stage.state_b (16,18) -> (43,7)
Info:      logic  0.18  2.87 Source control_bit[4].stage.copy_a.vote_LUT4_Z.F
Info:    routing  2.00  4.87 Net clear (43,7) -> (20,17)
...
Info:      setup  0.00  7.42 Source base_TRELLIS_FF_Q_13.DI
Info: 1.95 ns logic, 5.46 ns routing
Info: Max frequency for clock 'clk': 134.83 MHz (PASS at 120.00 MHz)
```

Copy B sits 27 columns from the voter, because nothing holds the copies together out of context. In the full design the region script places the copies in separate column stripes a few tiles apart, so this path has to be checked again at the top level. Before the change the worst paths at grade 8 were the first-maximum search (5.60 ns) and the same offset path from a plain marker flip-flop (5.76 ns).

## Not checked

The flow script's own figures (8b) are not the design as built, because they merge the voters. Stress constants with 11 dip bins and the grade-6 figures of the new chain were not run. The paths into `bus_first`, `bus_valid` and out of `mismatch` are not timed out of context. The copies' region placement was not applied.

## Run 9: occupancy bitmaps instead of counters

The whole design did not place on the LFE5U-85F (the record of whole-design synthesis and place and route, run 9). It packed into 94% of the logic cells and 89% of the flip-flops, and the eight engines held 32,544 of those flip-flops and 27,951 LUT4 equivalents. Most of an engine's flip-flops were the 240 hypothesis counts (4 bits, or 3 and 2 bits for A7 engines, each with a synchronous clear), the registered hit of every hypothesis and the 240-count snapshot of the scan.

The count of a hypothesis is the number of positions whose occupancy bitmap has the hypothesis's bit set, so we now keep the bitmaps and count when the scan reads them. Each position has a hold register of `NB` bits, loaded only at `mark[k + 3]`. At `mark[12]` all nine are copied into a snapshot. That is one edge after the last position is loaded and the same edge at which the next pass loads `hold[0]`, and the snapshot then lasts until the scan reads its last chunk at `pass[21]`. The chunk multiplexer of the scan selects nine term bits per lane instead of a count word, and the next stage adds them up with a tree of full adders into `value[0]`, so every scan stage, the 23-cycle latency and the ports are as before. A7 lanes carry the missing inner count in 2 bits (3 for more than two missing) instead of the 3-bit inner count, which takes 180 flip-flops off their lane pipeline.

In the first synthesis of the new RTL the A10 engine still had at least 70 set/reset nets, against 100 before. Yosys makes a synchronous reset of any register input that is zero under some condition, and it did so for the one-hot bin decode, the hold registers, the offset and shift selection and the chunk and dip encoders, and in A7 engines for the missing code (30 more nets). We wrote those as compares and AND-OR terms. Each engine now has six set/reset nets (the three copy resets of the control chain, the voted reset of `peak_valid`, the zeroing of a rejected record and the clear of the pending neighbor) and 16 enable nets, and 151 of its flip-flops use a set/reset net. Before the change an engine had 100 (A10) or 75 (A7) set/reset nets, on 1,340 or 1,570 flip-flops, most of them the count clears, and 7 enable nets.

Commands, with `SEED_TYPE=1` for A7. The model runs use `flow/ooc/finder_engine.f`, and the stress runs a copy of it that names the package written by `flow/ooc/finder_constants.py --kind stress --dips 10 --out build/h-finder/stress10`. The baseline is the previous RTL, run the same way.

    flow/ooc/ooc.sh -t finder_engine -f flow/ooc/finder_engine.f -o build/h-finder/new-a10 \
        -G SEED_TYPE=0 -s "1 2 3" -x --speed -x 8

| Case | Variant | RTL | LUT4 | CCU2C | TRELLIS_FF | Fmax on seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| model, D = 10 | A10 | before | 3,058 | 107 | 3,772 | 168.2, 175.9, 168.2 |
| model, D = 10 | A10 | after | 1,548 | 107 | 1,695 | 188.0, 197.7, 172.6 |
| model, D = 10 | A7 | before | 3,433 | 107 | 4,967 | 163.3, 161.9, 166.8 |
| model, D = 10 | A7 | after | 1,687 | 107 | 2,060 | 178.3, 172.7, 186.8 |
| stress, D = 10 | A10 | before | 3,758 | 119 | 4,092 | 134.8, 131.0, 152.2 |
| stress, D = 10 | A10 | after | 3,078 | 119 | 2,370 | 166.7, 180.4, 175.4 |
| stress, D = 10 | A7 | before | 4,101 | 119 | 5,384 | 164.4, 156.9, 143.5 |
| stress, D = 10 | A7 | after | 3,181 | 119 | 2,730 | 183.4, 173.4, 181.8 |

The "before" figures of the model constants are those of run 8b, seed for seed. As in run 8b, `ooc.sh` merges the voters of the control chain, so we also built the netlists that keep the copies apart, with the commands of run 8 (`--best-effort-hierarchy`) and three seeds. `check_tmr.py` passes on all of them (`35 groups, 35 bits, three flip-flops and three voters each`). The "before" rows are those of run 8c, which used four seeds.

| Case | Variant | LUT4 before | LUT4 after | TRELLIS_COMB before | TRELLIS_COMB after | TRELLIS_FF before | TRELLIS_FF after | Fmax after, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|---|
| model, D = 10 | A10 | 3,233 | 1,714 | 3,505 | 1,986 | 3,772 | 1,695 | 176.5, 185.2, 184.9 |
| model, D = 10 | A7 | 3,598 | 1,868 | 3,870 | 2,140 | 4,967 | 2,060 | 178.9, 183.4, 181.5 |
| stress, D = 10 | A10 | 3,921 | 3,224 | 4,217 | 3,520 | 4,092 | 2,370 | 167.3, 174.3, 163.9 |
| stress, D = 10 | A7 | 4,268 | 3,374 | 4,564 | 3,670 | 5,384 | 2,730 | 152.7, 145.9, 155.9 |
| model, D = 11 | A10 | 3,499 | 1,811 | 3,771 | 2,083 | 4,041 | 1,749 | 174.9, 180.5, 176.3 |
| model, D = 11 | A7 | 4,061 | 2,115 | 4,333 | 2,387 | 5,444 | 2,235 | 166.8, 175.0, 161.6 |

With the model constants, four engines of each variant now need 14,328 LUT4 and 15,020 flip-flops out of context, against 27,324 and 34,956 before. The flip-flops that are left are mostly the input and binning registers (`word_in`, `word_base`, `u`, `high`, `low`, about 600), the lane pipeline of the scan (`value`, `candidate`, `first`, `equal`, 480, and 360 more for the A7 missing count), the hold registers and the snapshot (218 for A10 and 222 for A7 with the model constants, 576 with the stress constants), the registered lane terms (108 and 121, because yosys merges lanes whose terms are the same bits) and the 105 flip-flops of the control chain. We kept `word_in` and `word_base`. The seed is only valid with bus_first, so dropping either stage would put the seed subtraction of position 0 on the input ports.

With the model constants the worst path is still the one of run 8, from a copy of a pass marker through copy A's voter and the offset selection into `base`. In the netlists that keep the copies, the chunk selects into the term registers come up as well, since each select now drives up to 270 multiplexers. From the stress constants, A10, seed 3:

```
Info:   clk-to-q  0.40  0.40 Source control_bit[17].stage.copy_c.state_TRELLIS_FF_Q.Q
Info:    routing  1.99  2.38 Net control_bit[17].stage.state_c (50,17) -> (25,12)
Info:      logic  0.18  2.56 Source control_bit[17].stage.copy_a.vote_LUT4_Z.F
Info:    routing  1.14  3.70 Net control[17] (25,12) -> (17,3)
...
Info:      setup  0.00  6.10 Source scan.term_TRELLIS_FF_Q_57.DI
Info: 1.29 ns logic, 4.81 ns routing
Info: Max frequency for clock 'clk': 163.88 MHz (PASS at 120.00 MHz)
```

The finder testbench (`make -C tb/finder run`) and the proc-core testbench (`make -C tb/proc run`) pass against the model with the new RTL, and `verilator --lint-only -Wall` as in CI is clean.

| Testbench | Run | Result |
|---|---|---|
| finder, `make -C tb/finder run` | 8 directed cases, 1,000 random frames, 200 at full occupancy, reset, 400 frames with upsets | 720, 16,000, 3,200, 15,968 and 6,400 peaks passed, 0 failed, 1,149 upsets and 1,149 flags |
| finder, `run` self-checks | bad-input, upset-double | both caught, as required |
| finder, `make -C tb/finder full` | the same with 10,000 random frames | 160,000 random and 159,968 reset peaks passed, 0 failed |
| finder, `random occupancy reset upset` with `GENERATED` set to the model's constants for D = 11 | 300 and 60 frames | 4,800, 960, 4,768 and 960 peaks passed, 0 failed, 210 upsets and 210 flags |
| finder, the same with `finder_constants.py --kind fine --dips 10` | 300 and 60 frames | 4,800, 960, 4,768 and 960 peaks passed, 0 failed, 210 upsets and 210 flags |
| proc core, `make -C tb/proc run` | CI frames, bad input, self-tests, CI upset runs | 10,374 checks passed (4,800 peaks), 0 failed, 10 and 5 self-test cases caught, 51,884 checks passed in each upset run |

The proc-core testbench measures the peak 32 cycles after the pass start, which is the 23-cycle latency after the ninth bus cycle, as before.

### Not checked

The whole design was not synthesized or placed again, so the saving there is only estimated from these figures. The copies' region placement was not applied, and the chunk-select path above has to be checked at the top level with the copies in their stripes. Stress constants with 11 dip bins were not run. Row F007 of the planted-fault table named the count clear. The table run then found its line gone and dropped the row, and row F010 was drawn from the engine in its place (doc/faults.rst).
