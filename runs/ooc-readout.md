# Readout unit out of context

`readout_unit` (latency ring, event builder, event FIFO and its eth_tx sender) was synthesized with `synth_ecp5 -nowidelut` and placed and routed alone on the LFE5U-85F in the CABGA756 package at speed grade 8, with per-clock targets a third above the clocks: proc at 120 MHz, eth_tx at 167 MHz and tick at 53 MHz. The shared flow was run as

    flow/ooc/ooc.sh -t readout_unit -f FILELIST -o build/h-readout/ooc -c 120 -s "1 2 3" \
        -x --speed -x 8 -x --pre-pack -x clocks.py

where `clocks.py` holds `ctx.addClock("clk_proc", 120)`, `ctx.addClock("clk_tick", 53)` and `ctx.addClock("clk_eth", 167)`, and the file list holds `rtl/pkg/trigger_pkg.sv`, `rtl/lib/secded_pkg.sv`, `secded_encode.sv`, `secded_decode.sv`, `sync_bit.sv`, `tmr_sync.sv`, `tmr_reg_copy.sv`, `tmr_reg.sv`, `tmr_reset_chain.sv`, `tmr_reset_sync.sv`, `pulse_sync.sv` and `rtl/readout/readout_ram.sv`, `readout_decode.sv`, `readout_sender.sv`, `readout_unit.sv`. The summary script compares every clock with the single `-c` target, so the eth_tx figures below are judged by nextpnr's own result at 167 MHz.

`ooc.sh` reads the sources with plain `read_slang`, which merges the copies of the registers with `RESETTABLE` 0 (the FIFO pointers, the sender's slot count and counts, the ring epoch). The unit was therefore also built the way `flow/synth.sh` builds the whole design (flattened, `keep` on the copy flip-flops, "whole-design style" below), and with `read_slang --best-effort-hierarchy` as the RTL library document describes ("hierarchy"), each placed on seeds 1 to 3 with the same clocks. `scripts/check_tmr.py` accepts the final hierarchy netlist: 11 groups, 160 bits, three flip-flops and three voters each.

## Result

The final unit (run 13) meets proc at 120 MHz, eth_tx at 167 MHz and tick at 53 MHz on all three seeds with `ooc.sh` and in the whole-design style. The hierarchy netlist meets eth_tx and tick on all seeds but proc only on seed 1.

| Run | Change | Netlist | proc, seeds 1 to 3 (MHz) | eth_tx (MHz) | Worst failing path |
|---|---|---|---|---|---|
| 1 | first version | `ooc.sh` | 112.5, 106.6, 111.6 | 115.8, 108.6, 109.7 | header mux and encoder into the FIFO RAM data, 9.38 ns |
| 2 | correction in two stages, FIFO write registered | `ooc.sh`, seeds 1, 2 | 99.6, 104.8 | 142.8, 145.5 | builder vote, step table, ring clock enable, 10.04 ns |
| 3 | read location kept with the step | `ooc.sh`, seeds 1, 2 | 105.8, 112.8 | 162.0, 172.5 | slot count decode and free-slot sum into the queue write, 9.45 ns |
| 5 | slot claims counted | `ooc.sh`, seeds 1, 2 | 135.9, 128.5 | 169.7, 173.7 | none |
| 6 | ring epoch, FIFO reset request | `ooc.sh` | 135.3, 131.7, 139.4 | 162.3, 167.8, 156.3 | FIFO RAM to its register, 4.26 ns clock-to-out and 2.14 ns routing |
| 7 | register beside the FIFO RAM | `ooc.sh` | 128.6, 133.0, 135.7 | 175.7, 162.1, 180.5 | the same, 6.17 ns |
| 9 | FIFO pointers never reset, slot advance in its own phase | `ooc.sh` | 132.2, 132.8, 134.7 | 182.4, 164.9, 180.3 | the same, 6.06 ns |
| 9 | | hierarchy | 116.6, 117.6, 124.7 | 168.8, 168.5, 157.2 | builder vote to the queue's next state through the dequeue, 8.58 ns |
| 11 | queue flags registered, per-lane track rows | whole-design style | 135.5, 140.5, 129.7 | 162.9, 164.4, 167.3 | sender slot vote, waiting compare, phase flags, 6.14 ns |
| 12 | phase flags set with the phase | whole-design style | 132.0, 136.2, 129.8 | 189.0, 173.6, 182.7 | none |
| 13 | free-slot flag set after a reset, waiting flags in their own register | `ooc.sh` | 139.6, 136.7, 127.8 | 180.9, 184.1, 170.4 | none |
| 13 | | whole-design style | 135.6, 142.4, 143.5 | 178.0, 172.8, 179.2 | none |
| 13 | | hierarchy | 123.8, 119.2, 111.5 | 182.2, 182.1, 180.8 | builder vote to the queue's next state through the dequeue, 8.97 ns, 7.32 ns of it routing |

Run 9, `ooc.sh`, seed 2:

    Info:   clk-to-q  4.26  4.26 Source fifo_ram.memory.0.1.DOB5
    Info:    routing  1.80  6.06 Net fifo_read_data[14] (49,46) -> (49,19)
    Info:      setup  0.00  6.06 Source sender.capture_word_TRELLIS_FF_Q_15.M
    ERROR: Max frequency for clock  'clk_eth': 164.93 MHz (FAIL at 167.00 MHz)

Run 13, hierarchy, seed 3:

    Info:      logic  0.18  5.74 Source dequeue_LUT4_Z.F
    Info:      setup  0.00  8.97 Source queue_register.copy_b.state_TRELLIS_FF_Q_1.DI
    Info: 1.65 ns logic, 7.32 ns routing
    ERROR: Max frequency for clock 'clk_proc': 111.46 MHz (FAIL at 120.00 MHz)

## Cause and fix

The first version decoded each word in one stage and formed every read decision from the voted state in the same cycle. At 167 MHz the 64-bit SECDED decode alone is too deep, so `readout_decode` forms the syndrome in one registered stage and corrects in the next, and the FIFO write is registered before its encoder (run 2). The builder's next RAM location is now kept in its triplicated state beside the step, so the read enable no longer passes the step table (run 3). The free-slot check added the published, queued and building counts in the enqueue cycle. It is now a flag registered a cycle ahead from those counts, which is safe because only an enqueue adds a claim and accepts are a frame apart (runs 4 to 12).

From run 6 the eth_tx path that limits is the FIFO block RAM's clock-to-out of 4.26 ns, which leaves 1.73 ns of the 5.99 ns cycle for routing to the first register. That register now feeds nothing but the next one, so the placer can keep it beside the RAM, and the sender keeps its slot count in binary beside the Gray count, registers whether a slot is waiting, and advances the slot in a phase of its own. With the copies kept, the hierarchy netlist could not merge the voters into the logic after them, and its worst paths were the builder's dequeue and the sender's next state. The queue's ready flag is now registered (it may lag by a cycle because the builder stays busy for at least six cycles after a dequeue), each lane's ring row is formed from its own record, mismatches in eth_tx are counted a cycle late, the sender's phase flags are set together with the phase, and its waiting flags have a register of their own. The hierarchy netlist still misses proc on two seeds, on paths that are three quarters routing between the voters' separate modules. The whole design is not built that way (`flow/synth.sh` flattens it and keeps the copy flip-flops), so we left it there. Using the DP16KD's own output register would remove the RAM path entirely. yosys does not infer it, and an instantiated DP16KD would need the vendor simulation model in every testbench, so we did not.

## Resources

Final netlists (run 13), against the requirements' line for the latency buffer and event builder (2,000 LUTs, 24 RAMs):

| | `ooc.sh` | Whole-design style | Hierarchy | Budget line |
|---|---|---|---|---|
| LUT4 + 2 CCU2C | 2,504 (2,404 LUT4, 50 CCU2C) | 2,768 (2,672, 48) | | 2,000 |
| TRELLIS_COMB after packing | 2,592 | 2,852 | 3,596 | |
| TRELLIS_FF | 1,178 | 1,467 | 1,467 | |
| DP16KD | 24 | 24 | 24 | 24 |
| TRELLIS_DPR16X4 | 3 | 3 | 3 | |

The whole-design style is how the unit enters the whole design. It is about 38% over the LUT line. The largest parts are the nine SECDED encoders of the ring and FIFO write ports, the two two-stage decoders and 160 triplicated bits.

## Smoke simulation

A testbench outside the repository (`build/h-readout/smoke`, Verilator 5.046, `--binary --timing`) drives the frame, track and decision taps on the proc schedule, accepts in tick and a MAC in eth_tx, and checks every event word against a model of the ring. It covers steady accepts, a MAC taking one word in eight cycles, a burst of accepts in 20 frames in a row (7 dropped and counted), the FIFO filling while the MAC stops (32 events stored, 8 dropped), a stale accept (empty event), single and double upsets in a segment word, a track record, the entry tag and the decision word, an upset in a FIFO word (one correction counted), upsets in the builder's and the sender's triplicated state (one mismatch pulse each), a reset command while events wait, an eth_tx reset in the middle of an event (the event is sent again whole) and a proc reset, after which an entry written before it reads out empty. It passes, and copies of the unit with three planted faults (segment words in reversed order, the second tag read counted, the epoch left out of the tag checks) each fail it. It measured at most 0.83 us from an accept leaving the tick unit to the builder's last read of a full event, at most 0.87 us per full event in the builder, and at most five idle cycles between two words of an event with the MAC always ready.

Not run: a run past the 4,096-frame wrap of the frame number, an accept timed into the first proc cycle after a reset, the routed delays of the crossings, and a whole-design placement with the unit in it.
