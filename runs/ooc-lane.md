# Lane out of context at 120 MHz

One associator and helix-fitter lane (`lane`), synthesized with `synth_ecp5 -nowidelut` after `read_slang`, then placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120`. The tables were loaded from `python3 -m model.generate --out build/generated`. The later runs used the shared flow:

    flow/ooc/ooc.sh -t lane -f LANE_FILELIST -o build/lane/ooc-flow \
        -G 'TABLE_DIRECTORY="build/generated"' -s "1 2 3 4" -x --speed -x 8

The file list holds, in order, `rtl/pkg/trigger_pkg.sv`, `build/generated/trigger_constants_pkg.sv`, `rtl/lib/secded_pkg.sv`, `secded_encode.sv`, `secded_decode.sv`, `tmr_reg_copy.sv`, `tmr_reg.sv`, `ram_secded.sv` and `rtl/lane/lane_pkg.sv`, `lane_sequence.sv`, `lane_expect.sv`, `lane_associate.sv`, `lane_fit.sv`, `lane.sv`.

## Result

The target is not met. With the library's `ram_secded` as it is, the four seeds reach 111.0 to 116.4 MHz, and every worst path is the scrub agent's write-back inside `ram_secded`. With a copy of `ram_secded` that registers the scrub decode, all four seeds pass at 131.3 to 144.3 MHz.

| Run | Netlist | Seeds | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| 1 | first version | 1 | 115.58 | fit sequencer vote, ARCW address, scrub collision compare, DP16KD byte enable, 8.65 ns |
| 2 | table addresses registered | 1 | 114.72 | `ram_secded` scrub decode to DP16KD byte enable, 8.72 ns |
| 3 | EXPA at full depth per seed type | 1 | 111.04 | the same, 9.01 ns |
| 4 | as run 3, shared flow at its default speed grade 6 | 1 to 4 | 87.2, 88.7, 93.5, 85.0 | the same (not the board's grade) |
| 5 | as run 3, shared flow, grade 8 | 1 to 4 | 111.0, 112.5, 116.4, 115.4 | the same in all four, 8.59 to 9.01 ns |
| 6 | run 3 with the scrub decode registered (local copy of `ram_secded`, experiment) | 1 to 4 | 144.3, 137.2, 131.3, 134.0 | peak sequencer vote to the EXPB read register, 7.62 ns |

Lines from run 5, seed 1:

    Info:   clk-to-q  0.40  0.40 Source g_table[6].table_ram.b_stage_TRELLIS_FF_Q_23.Q
    Info:      setup  0.20  9.01 Source g_table[6].table_ram.memory.0.0.ADA1
    Info: 2.22 ns logic, 6.79 ns routing
    ERROR: Max frequency for clock 'clk': 111.04 MHz (FAIL at 120.00 MHz)

## Cause and fix

In run 1 the address of ARCW was formed in the same cycle from the fit sequencer's voted count and went straight into `ram_secded`, where the scrub agent compares it with its own address to skip a colliding write-back. That compare decides the port B byte enables in the same cycle. We now register every table address and read enable, computed from the sequencer's next state and, on a peak strobe, from the arriving record, so no cycle of latency was added. Run 2 shows the lane's paths gone from the top.

What remains is inside the library. The scrub agent decodes the word it has read (`b_stage` through `secded_decode`) and uses the result to enable the write-back to the EBR in the same cycle, which takes 9 LUT levels and most of the cycle in routing between the EBR rows. Run 6 puts one more agent phase between the decode and the write, with the decoder outputs registered, and the lane then meets 120 MHz on every seed. That change belongs in `rtl/lib/ram_secded.sv` and has not been made there, so the lane is recorded as not meeting the target.

The shared flow does not pass a speed grade, so nextpnr times the default grade 6 (run 4). The board's part is grade 8, and runs 5 and 6 pass `--speed 8` as an extra argument.

## Resources

From run 5 (synthesis cells, and the packed cells of nextpnr), against a quarter of the requirements' budget line for four lanes (8,800 LUTs, 32 EBRs, 88 multipliers).

| | One lane | Four lanes | Budget, four lanes |
|---|---|---|---|
| LUT4 + 2 CCU2C | 4,925 (3,479 LUT4, 723 CCU2C) | 19,700 | 8,800 LUTs |
| TRELLIS_COMB after packing | 5,431 | 21,724 | |
| TRELLIS_FF | 4,254 | 17,016 | |
| DP16KD | 14 | 56 | 32 |
| MULT18X18D | 8 | 32 | 88 |
| DPR16X4 | 10 | 40 | |

The lane is over the LUT and EBR lines and well under the multiplier line. The seven `ram_secded` tables account for 2,272 LUT4 equivalents and all 14 EBRs, because the library builds every 36-bit table from two DP16KD in 1024 by 18 true dual-port mode and gives each table two SECDED decoders and a triplicated scrub agent. The lane's own logic is about 2,650 LUT4 equivalents, of which the two association units (12 compares per cycle each) take 1,580. The fit needs 8 multipliers instead of the planned 22, because the table ports deliver two weights per table per cycle and more multipliers would only wait.

## Not checked

Hold time was not looked at, and the lane has one clock. That the three copies of a sequencer survive synthesis was seen only on `lane_sequence` synthesized alone (12 flip-flops for a 4-bit counter), and their region placement is left to the top level. The input ports are not timed out of context, so the paths from the finder's peak registers and the frame unit's lane-bus registers into the lane's input registers are not covered.

# Lane tables as one bank with a shared scrub agent

The seven `ram_secded` tables of the lane were replaced by one `table_bank`: seven `table_bank_ram` tables, each with its own port A read path as before, and one scrub agent that reads the same word of all seven tables in one cycle, checks the XOR of the seven words in one decoder plus a parity per table, and corrects a flagged word table by table through that decoder. The same change clears every pipeline stage of the lane on a reset. The runs below use the shared flow on four seeds, as run 5:

    flow/ooc/ooc.sh -t lane -f LANE_FILELIST -o OUTDIR \
        -G 'TABLE_DIRECTORY="build/generated"' -s "1 2 3 4" -x --speed -x 8

The file list is that of run 5 with `rtl/lib/table_bank_ram.sv` and `rtl/lib/table_bank.sv` in place of `ram_secded.sv`. Run 7 is the committed lane with the present library, rebuilt for the comparison.

| Run | Netlist | Seeds | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| 7 | committed lane, seven `ram_secded` | 1 to 4 | 147.8, 138.2, 141.0, 144.5 | `ram_secded` scrub stage to its uncorrectable flag, 7.23 ns |
| 8 | table bank, first version | 1 to 4 | 104.5, 97.9, 93.8, 93.2 | agent vote, write request, port A address compare in the table, step count, 10.73 ns |
| 9 | bank with a FINISH phase | 1 to 4 | 143.9, 144.6, 145.8, 144.3 | agent vote, oldest-word address, agent address, 6.95 ns |
| 10 | as run 9, depth parameter as a flat vector | 1 to 4 | 126.2, 126.9, 127.8, 134.1 | agent vote, step compare, EXPA read enable, 7.92 ns |
| 11 | waiting count instead of owed count | 1 to 4 | 129.7, 122.6, 134.8, 133.4 | agent vote, port A address compare in ARCW, agent phase, 8.16 ns |
| 12 | agent leaves WRITE on a registered flag (final) | 1 to 4 | 133.2, 133.2, 133.5, 133.8 | peak sequencer vote to the EXPB read register, 7.51 ns (seed 1); agent vote through the oldest-word address, 7.47 to 7.51 ns (seeds 2 to 4) |

Run 7 meets the target, unlike run 5, because the library's `ram_secded` now registers its check result before the write-back, which is the change that run 6 tried.

Lines from run 8, seed 4, and run 12, seed 1:

    ERROR: Max frequency for clock 'clk': 93.21 MHz (FAIL at 120.00 MHz)
    Info: 3.20 ns logic, 7.53 ns routing
    Info: Max frequency for clock 'clk': 133.24 MHz (PASS at 120.00 MHz)

## Cause and fix

In run 8 the agent left its WRITE phase in the cycle in which the table reported the write-back, and a finished word changed the step count in that cycle too. The path went from the agent's vote out to the table, where the write request meets the compare with port A's address, back into the agent and through two carry chains of the count. Run 9 finishes a word in a FINISH cycle of its own and updates the count with one adder, and it met the target with margin. Run 10 changed no logic, only the form of the depth parameter that Icarus needs, yet its worst seed fell to 126.2 MHz, with the step compare in front of the read enables of 14 EBRs on the worst path. Run 11 counts the steps still to be read, so the read enable comes straight from the count, and its worst path was again the round trip to the table's address compare (122.6 MHz). Run 12 leaves WRITE one cycle after the write-back, on a registered flag, so nothing from the table's compare reaches the agent state in the same cycle, and the four seeds now lie within 0.6 MHz.

The lane is now 5 MHz slower than run 7 on the worst seed (133.2 against 138.2 MHz), and the agent's arithmetic on the oldest word in flight (a four-bit population count and a 10-bit subtraction) is three of the four worst paths.

## Resources

Whole-design synthesis recipe (`read_slang` with `-DSYNTHESIS`, the keep attributes on the register copies of `flow/synth.sh`, `synth_ecp5 -nowidelut`) for one lane flattened, and the packed cells of nextpnr from runs 7 and 12.

| | Before (run 7 netlist) | After (run 12 netlist) | Change |
|---|---|---|---|
| LUT4 | 3,286 | 2,689 | -597 |
| CCU2C | 747 | 736 | -11 |
| LUT4 + 2 CCU2C | 4,780 | 4,161 | -619 (13%) |
| TRELLIS_FF | 4,317 | 4,180 | -137 |
| DP16KD | 14 | 14 | 0 |
| MULT18X18D | 8 | 8 | 0 |
| TRELLIS_DPR16X4 | 10 | 10 | 0 |
| TRELLIS_COMB after packing | 5,337 | 4,622 | -715 |

Four lanes save about 2,500 LUT4 equivalents. The whole design, synthesized with the recipe of `flow/synth.sh` from the committed sources with and without this change (the two new files added to the file list), went from 66,364 LUT4 and 6,734 CCU2C (79,832 LUT4 equivalents, 95% of the device) to 63,912 LUT4 and 6,623 CCU2C (77,158, 92%), with 70 DP16KD in both. The seven tables alone, synthesized the same way, went from 1,727 to 1,206 LUT4 equivalents. Seven datapath decoders (about 90 LUT4 each) stay, because the read path of every table is unchanged. A bank with a flag decoder per table instead of the XOR check, synthesized on the way, gave 4,200 for the lane.

The EBR count stays at two DP16KD per table. A 512 by 36 table has one read port, which the datapath holds in up to 6 of every 9 cycles, so the agent could not take the scrub step in every cycle that the lane testbench asks for (its `scrub-rate` step), and each table would need its own check.

## Lane testbench

`make -C tb/lane run` with the bench's `SOURCES` given on the command line, because its list does not yet name the two new files:

| | Before | After |
|---|---|---|
| steps failed | 2 of 15 (`reset`, `scrub-rate`) | 0 of 15 |
| `reset` | 45 of 190 runs failed | 0 of 190 |
| `scrub-rate` | 960 passed, 28 failed | 988 passed, 0 failed |
| `upsets`, `upsets-scrubbing` | 16,064 passed each | 16,064 passed each |

With the `read_tag` stage of the fit cleared only at its input, as before, the `reset` step fails 27 runs again. The bench's upset plan with a scrub step every 1, 2 and 3 cycles (not a bench step) passes at 2 and 3 and loses steps at 1 (EXPB of lane 0 reports 138 passes for 140), as the Tables section of the lane design note says for steps in every cycle around a correction.

## Not checked

The bench never has port A read a word during its write-back, so the wait in WRITE is not covered by it. The bench's pass counts are too coarse to see a word read once too often per correction. Hold time was not looked at, the input ports are not timed out of context, and the region placement of the agent's three copies is left to the top level. `flow/rtl_files.txt`, `flow/lib/library.f` and the lane bench's source list do not yet name the two new files, so CI does not yet lint, build or test the lane with the bank. The whole-design figures above come from a copy of the file list with the two files added.

# Lane pipeline reduced for the whole-design fit

The whole design packs into 94 % of the logic cells and 89 % of the flip-flops, and the four lanes held 16,515 LUT4 equivalents and 15,469 flip-flops of it. One lane out of context had 4,180 flip-flops, of which about 3,300 were the lane's own pipeline registers and the rest the library's tables, agent and counters. We cut the pipeline registers without changing a port, cycle for cycle. The runs below use the file list of runs 7 to 12 and the shared flow on three seeds:

    flow/ooc/ooc.sh -t lane -f LANE_FILELIST -o build/h-lane/ooc-exp7 \
        -G 'TABLE_DIRECTORY="build/generated"' -s "1 2 3" -x --speed -x 8

The synthesis figures come from the recipe of `flow/synth.sh` applied to `lane` alone (`read_slang -DSYNTHESIS`, the keep attributes on the register copies, `synth_ecp5 -nowidelut -run :map_ffs`, `dfflegalize` with `-mince 8 -minsrst 8`, then the rest of `synth_ecp5`), with the lane flattened. Part figures come from one more run with `read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut -noflatten`.

| Run | Netlist | Seeds | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| 13 | committed lane (run 12), rebuilt | 1 to 3 | 133.2, 133.2, 133.5 | peak sequencer vote to the EXPB read register, 7.51 ns |
| 14 | association and fit registers cut | 1 to 3 | 124.0, 129.7, 119.4 | seeds 1 and 2: bus sequencer, expected-phi LUT RAM, subtraction, magnitude. Seed 3: agent vote through the waiting count, 8.37 ns |
| 15 | expected phi registered ahead of the subtraction | 1 to 3 | 124.2, 120.2, 125.6 | seed 2: fit tag, KHYP table, curvature sum, 8.32 ns |
| 16 | codes looked up a cycle early, products unregistered | 1 to 3 | 127.6, 129.1, 129.6 | seeds 1 and 2: agent vote through the waiting count, 7.84 ns. Seed 3: multiplier input register, MULT18X18D, word sum, 7.72 ns |
| 17 | corrections unregistered (final) | 1 to 3 | 128.5, 127.0, 126.7 | seed 1: seed sum, MULT18X18D, z sum, 7.79 ns. Seeds 2 and 3: agent vote through the waiting count, 7.90 ns |

A netlist equal to run 15 in logic, differing only in how the one of the inverted subtraction was written, gave 122.1, 127.1 and 129.4 MHz, so the seeds spread by about 5 MHz on the same logic.

Lines from run 17, seed 1:

    Info: Max frequency for clock 'clk': 128.47 MHz (PASS at 120.00 MHz)
    fit_unit.arc_total_6 -> ... z sum: 7.79 ns, 4.84 ns logic, 2.95 ns routing
    Info:           TRELLIS_FF:    2905/  83640     3%
    Info:         TRELLIS_COMB:    4384/  83640     5%

## Cause and fix

The association unit registered the bus word a second time (180 flip-flops per unit, though the frame register drives the lane buses from flip-flops), then the 17-bit differences, the candidates and four levels of the compare tree, and it held its nine results in a chain that waited for the fit. Now each unit reads a slot's expected phi one cycle early, takes the difference and the magnitude straight from the bus in one cycle, reduces twelve candidates to three and then to one with two compare levels per cycle, and shifts every result into a 14-place chain that shifts in every cycle. The fit takes slots 0 to 8 from fixed places, so the wait is paid at the 11-bit results. The fit kept the arc points, the pair points, two masks and record fields with looked-up codes, in two copies. It now keeps the residuals, the associated mask and the seed fields, forms the pair points at the multiplier inputs and looks up KHYP and TDIP once for both seeds. The expected-phi unit no longer holds the EXPA word for the next slot, because the table's read data holds until its next read.

Run 14 lost 4 to 14 MHz against run 13. Synthesis had moved the expected-phi register in front of the LUT RAM as a registered address, so the RAM read, the subtraction and the magnitude formed one path. We register the value inverted, which synthesis cannot fold into the RAM, and add one instead of subtracting. Run 15 then showed the KHYP lookup and the curvature sum on one path, so both code tables are now read into registers one cycle early. Run 16 moves the fit's start to `b + 17` and drops the product registers, so each MULT18X18D feeds its word-sum adder directly, and run 17 does the same for the two `dk` corrections, which go straight into the z sums and replace the copies of the z totals. The multiplier paths are at 7.7 to 7.8 ns, and the other worst paths are the agent inside `table_bank`, which is library logic.

| Change (flattened lane) | LUT4 | CCU2C | LUT4 + 2 CCU2C | FF |
|---|---|---|---|---|
| committed lane | 2,621 | 728 | 4,077 | 4,180 |
| association pipeline | 2,630 | 722 | 4,074 (-3) | 3,236 (-944) |
| fit residuals and fields, EXPA word from the table port | 2,416 | 718 | 3,852 (-222) | 3,047 (-189) |
| expected phi registered inverted (timing) | 2,468 | 715 | 3,898 (+46) | 3,077 (+30) |
| codes looked up a cycle early (timing) | 2,451 | 724 | 3,899 (+1) | 3,096 (+19) |
| products unregistered, fit starts at `b + 17` | 2,480 | 718 | 3,916 (+17) | 2,971 (-125) |
| corrections unregistered (final) | 2,480 | 705 | 3,890 (-26) | 2,905 (-66) |
| change in all | | | -187 (-4.6 %) | -1,275 (-30.5 %) |

The third row splits into the fit (-205 LUT4 equivalents, -133 flip-flops with the hierarchy kept) and the expected-phi unit (-56 and -56). DP16KD (14), MULT18X18D (8) and DPR16X4 (10) did not change. After packing, run 17 has 4,384 TRELLIS_COMB and 2,905 TRELLIS_FF against 4,622 and 4,180 in run 13. Four lanes would drop about 5,100 flip-flops and 750 LUT4 equivalents from the whole design, about 6 % of the device's flip-flops. Flip-flops with a set/reset input went from 626 on 25 nets to 548 on 17 nets, most of them in the library's tables.

Two more changes were tried and not kept. Adding the products straight into the seed sums (a three-input sum, no word-sum stage, on the netlist of the third row) saved 74 flip-flops but cost 47 LUT4 equivalents, because yosys builds the three-input sum as a LUT compressor. Clamping dt to 14 bits before the dip code is added saved 18 flip-flops and cost 33 LUT4 equivalents.

The LUT count fell by only 5 %, against the third that was aimed at, and the flip-flops by 30 %. The lane's 24 subtractions, 24 magnitudes and 22 compares per cycle take about 1,470 LUT4 equivalents, which no register change touches, and the library cells (tables, agent and counters) are 37 % of the lane's logic and 33 % of its flip-flops.

## Lane and proc testbenches

`make -C tb/lane run` passed all 15 steps after every change kept above. On the final netlist: the directed cases 92 to 428 checks each at leads 6 and 14, `random` 16,028 passed at both leads, `occupancy` 3,228, `reset` 0 of 190 runs failed, `reset-copy` 16,031, `upsets` and `upsets-scrubbing` 16,064 each, `upset-double` 16,028 and `scrub-rate` 988, all with 0 failed, and `bad-input`, `bad-latency` and `bad-image` still report their planted faults. No bench needed a changed hierarchical path, because the table instances kept their names. `make -C tb/proc run` on the final netlist passed all its steps: `ci` 10,374 passed (4,668 tracks), `upsets-ci` and `upsets-ci-registers` 51,884 each (23,644 tracks), and its ten planted faults and five upset self-test cases were all caught. In the `upsets-double` self-test, which upsets two copies of the proc sequencer on purpose, the lanes now also report passes started while another is on the bus, next to the older report of a pass without a peak.

The simulation assertion for a pass that starts while another is on the bus was seen to fire in a throwaway testbench that started a second pass three cycles into the first, and to stay quiet when the second pass followed after nine cycles.

## Not checked

The lane-bus inputs now feed the subtraction and the magnitude without a lane register. Their path from the frame register's lane-bus flip-flops, which fan out to eight association units, is not timed out of context and must be read in the whole-design run. Hold time was not looked at. The agent path inside `table_bank` is the worst path on two of three seeds with 5 to 6 % margin. The whole design was not synthesized or placed with the smaller lane.
