# MAC unit out of context

`mac_unit` (receive, register master, transmit and both packet buffers) was
linted, synthesized and placed and routed alone on the LFE5U-85F, CABGA756,
speed 8, with every clock at 167 MHz, a third above the 125 MHz of eth_rx and
eth_tx. ctrl runs at 25 MHz and was held to the same 167 MHz, because the
out-of-context script has one target for all clocks.

## Commands

Tools: yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, verilator 5.046.
The file list holds `rtl/lib/{secded_pkg, secded_encode, secded_decode,
sync_bit, tmr_sync, tmr_reg_copy, tmr_reg, pulse_sync}.sv` and
`rtl/eth/{eth_pkg, eth_buffer, eth_receive, eth_register_master,
eth_transmit, mac_unit}.sv`, in that order.

```
verilator --lint-only -Wall --top-module mac_unit flow/lint.vlt $SOURCES
flow/ooc/ooc.sh -t mac_unit -f FILELIST -o build/h-eth/ooc -c 167 -s "1 2 3" -x --speed -x 8
flow/ooc/ooc.sh -t mac_unit -f FILELIST -o build/h-eth/ooc-seed4 -c 167 -s 4 -x --speed -x 8
```

The lint is clean. `ooc.sh` reads the sources with plain `read_slang`, so the
three copies of every triplicated bit are merged in its netlist, and
`scripts/check_tmr.py --shared-voter` rejects it (275 problems in 7 groups).
The unit was therefore also synthesized the way `flow/synth.sh` reads the
whole design, flat with keep attributes on the copy flip-flops, and placed
with the same nextpnr options:

```
yosys -p "read_slang $SOURCES --top mac_unit -DSYNTHESIS; hierarchy -check -top mac_unit;
          chformal -remove;
          setattr -set keep 1 t:\$*dff* */*copy_?.* %i;
          setattr -set keep 1 t:\$*dff* */*sync_?.* %i;
          setattr -set keep 1 w:*copy_?.state;
          synth_ecp5 -nowidelut -top mac_unit; stat; write_json mac_unit.json"
python3 scripts/check_tmr.py --shared-voter mac_unit.json
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 167 --seed S \
    --json mac_unit.json --report report-S.json
```

`check_tmr.py --shared-voter` passes on that netlist: 8 groups, 413 bits,
three flip-flops and one shared voter each.

## Results

| Seed | `ooc.sh` netlist (MHz) | Kept copies (MHz) |
|---|---|---|
| 1 | rx 173.4, tx 183.6, ctrl 177.1 | rx 172.1, tx 173.9, ctrl 171.4 |
| 2 | rx 179.6, tx 173.3, ctrl 175.5 | rx 172.5, tx 171.0, ctrl 165.0 |
| 3 | rx 169.2, tx 171.1, ctrl 180.0 | rx 172.7, tx 170.4, ctrl 164.5 |
| 4 | rx 169.7, tx 176.9, ctrl 166.4 | not run |

```
| 1 | clk_ctrl 177.1, clk_rx 173.4, clk_tx 183.6 | met | 3444 | 3013 |
| 2 | clk_ctrl 175.5, clk_rx 179.6, clk_tx 173.3 | met | 3444 | 3013 |
| 3 | clk_ctrl 180.0, clk_rx 169.2, clk_tx 171.1 | met | 3444 | 3013 |
| 4 | clk_ctrl 166.4, clk_rx 169.7, clk_tx 176.9 | missed | 3444 | 3013 |
```

Both 125 MHz clocks meet 167 MHz on every seed, in the script's netlist and
in the netlist with kept copies, which is what the whole design builds. The
script marks seed 4 as missed because ctrl reaches 166.4 MHz there. ctrl
needs 25 MHz, and the script has one target for all clocks. With kept copies
ctrl reaches 164.5 to 171.4 MHz.

| Resource | `ooc.sh` netlist | Kept copies |
|---|---|---|
| LUT4 | 2,676 | 3,712 |
| CCU2C | 277 | 277 |
| LUT4 + 2 CCU2C | 3,230 | 4,266 |
| TRELLIS_FF | 3,013 | 3,593 |
| TRELLIS_COMB after packing | 3,444 | 4,480 |
| DP16KD | 4 | 4 |

The requirements put the MAC, register bus and readout at 2,500 LUTs and 6
RAMs. The unit uses 4 RAMs and is 71% over the LUT line with its copies kept.
The largest parts are the 413 triplicated bits (129 of them the address
registers and 85 the eth_rx slot flags with the copy of the MAC and IPv4
address), the two SECDED
encoders and decoders of 64 bits, and the 46-byte header shift register of
the transmitter. None of these has been reduced.

## Closing the clocks

The first run reached rx 152.7, tx 130.1 and ctrl 134.1 MHz (seed 1). Every
worst path ran from a triplicated register through its voter, a phase
decode, a wide compare or an adder and a multiplexer into the next state.
The steps, seed 1 unless noted:

| Step | rx | tx | ctrl |
|---|---|---|---|
| first run | 152.7 | 130.1 | 134.1 |
| verdict parts registered at the frame end, arbitration from registered inputs, buffer write encoded between two registers | 135.9 | 131.6 | 142.7 |
| address and length checks registered, limits of the register master loaded with the count, byte positions of the transmitter registered a cycle ahead | 163.5 | 142.5 | 158.1 |
| one-hot phases, addresses captured and compared after the frame | 172.9 | 151.0 | 154.2 |
| IPv4 checksum in a seven-stage pipeline, look-ahead word compares in ctrl | 173.0 | 155.2 | 155.4 |
| SECDED decode split over two stages (read latency 3 to 4), header load registered | 172.4 | 168.9 | 169.5 |
| arbitration decided a cycle ahead with a settled flag that implies IDLE | 175.1 | 179.1 | 175.1 |
| register port answers in two cycles, counts compared a cycle late, field decode from a plain copy of the position | 166.7 | 180.3 | 170.1 |
| events before the readout host is known are broadcast instead of dropped, which removes a branch from the idle decision (final) | 173.4 | 183.6 | 177.1 |

Figures within one step vary by up to 20 MHz with placement. The remaining
worst paths are six LUT levels with 4 to 4.5 ns of routing: the transmitter's
position and phase update, the receive verdict into the next phase, and the
register master's next state.

## Crossings

nextpnr reports the largest delays between the clocks of seed 1 of the script
run as 1.14 ns (ctrl to eth_rx), 1.11 ns (ctrl to eth_tx), 1.02 ns (eth_rx to
ctrl), 1.11 ns (eth_tx to ctrl) and 1.18 ns (eth_tx to eth_rx, the address
copy). The address copy needs less than 16 ns, the design note's bound. These
are out-of-context figures and must be checked again in the routed design.

## Smoke bench

A smoke bench outside the repository (`build/h-eth/bench`, Verilator 5.046,
`--binary --timing`) drives the unit with an eth_rx clock 0.01% off eth_tx,
a register-map model that answers 1 to 6 ctrl cycles after a request, an
event FIFO and a frame checker on the transmit side. The checker tests the
preamble, the FCS against an independent CRC-32, the IPv4 header checksum,
the lengths and padding, and the 12-byte gap. The bench covers:

- ARP requests for the board and for another address,
- an event before a readout address is known (broadcast), and events after
  it (counter and every word),
- read, write, undecoded and outside-the-map operations, zero and 183
  operations, and a second host,
- five kinds of malformed request, each counted once,
- six frames for other addresses, ports and fragments (not counted, the
  broadcast one answered),
- a bad FCS and an RX_ER,
- four requests with six events waiting, all answered and sent,
- the eth_tx registers and a change of the board and readout addresses,
- one upset in each of the eight triplicated registers (one mismatch cycle
  each, traffic unchanged),
- a single and a double error in a stored request word (one correction, and
  the request dropped with one uncorrectable count),
- an eth_tx reset in an event frame with a register access in the first cycle
  after it, an eth_rx reset in a frame, and a ctrl reset in a request, which
  is then run again and answered once.

| Run | Result |
|---|---|
| final RTL | pass, 29 frames checked, shortest gap 12 bytes, one-read reply 1.86 us |
| bench expects a wrong sequence number | fail: `reads and writes: reply byte 3 is 01, expected 00` |
| transmitter gap shortened by one byte | fail: `inter-frame gap of 11 bytes` |

Two faults were found by the bench and fixed: ARP frames handed ctrl the
count of the bytes that follow the ARP fields as operations, and after a
ctrl reset a buffer read issued during the reset was taken as the first
word of the repeated request.

## Unit bench

The unit bench in `tb/eth`, which is written from the design note apart from
the RTL, was run once on the final unit with `make -C tb/eth run`: 896 checks passed and none failed, and its 15 self-test cases were all
caught. An earlier run on the unit that dropped events before the readout
host was known failed two of its checks, which expect those events to arrive.

## Not done or not checked

- ctrl misses the script's 167 MHz on seed 4 (166.4 MHz). It runs at 25 MHz.
- The unit is over its LUT line.
- No four-state (Icarus) simulation, netlist simulation, injection run,
  coverage or hold analysis. The unit compiles with Icarus Verilog 13
  (`-g2012`). nextpnr-ecp5 0.11.1 prints no hold figures.
- Region placement of the copies and the routed crossing delays are left to
  the whole design.

## Run 2: smaller unit

The whole design packs into 94 % of the logic cells, and in its netlist the
MAC with the register master took 4,016 LUT4 equivalents and 3,586
flip-flops. We synthesized the unit again with its hierarchy kept
(`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`, `stat`
per module) to see where that goes. Before the change the biggest parts were
the transmitter's 46-byte header shift register and its payload register
(432 flip-flops), the write and read pipelines of the two packet buffers
(370 flip-flops each), the triplicated copy of the board's MAC and IPv4
address in eth_rx (85 bits, 255 flip-flops), and the seven-stage IPv4
checksum pipeline (121 flip-flops).

### What was changed

| Change | Flip-flops | Notes |
|---|---|---|
| eth_rx reads the eth_tx address registers instead of a triplicated copy, and compares the destination MAC and target IPv4 address byte by byte as they arrive | -316 | 82 triplicated bits and 80 captured bits go, 16 are added for the expected bytes |
| Packet buffers write the RAM straight from the encoder, whose parity bit is taken from the data alone (three LUT levels) | -312 | 156 per buffer |
| Request buffer, read in ctrl at 25 MHz, holds the address for two cycles and decodes in one, with the same four-cycle latency | -126 | |
| Header and payload share one 64-bit shift register, fed a word at a time from a registered AND-OR of the header fields, with the source address taken in the preamble | -212 | 434 before, 222 after |
| IPv4 checksum added one term per cycle with an end-around carry | -84 | 121 before, 37 after |
| Register master drives `bus_*` straight from the request buffer's output word, and its unused triplicated count field is gone | -81 | 24 of them triplicated |
| Smaller eth_rx checks: ether type as two flags, expected-byte masks as three flags, one length register less | -41 | |
| Flags registered for timing (see below), less two registers no longer needed | +4 | |

The rows are counted from the RTL. They add up to 1,168, and synthesis
gives 1,148, because it trims constant and duplicate bits a little
differently in the two versions.

The hierarchy-kept figures per module, LUT4 equivalents and flip-flops
outside the triplicated copies, went from 1,561 and 859 to 1,386 and 573
(transmit), 828 and 598 to 723 and 510 (receive), 297 and 87 to 290 and 30
(register master), 295 and 370 to 276 and 88 (request buffer, encoders and
decoders included) and 295 and 370 to 313 and 214 (reply buffer). The
triplicated state went from 413 to 322 bits. The LUT saving is small next
to the flip-flop saving, because most of the remaining logic is protection
(322 triplicated bits, three 64-bit SECDED encoders and one decoder) and the
byte datapath, which did not change.

Nothing changed at the ports. `make -C tb/eth run` gives the same log as
before to the last line (896 checks passed, the same cycle numbers in every
line, 15 self-test cases caught), and so do `make -C tb/registers run` and
`make -C tb/readout run`.

### Closing the clocks

ctrl is now held to 33.3 MHz, a third above its 25 MHz, with a one-line
pre-pack script. The request buffer's one-cycle decode runs at about
90 MHz, so the old single 167 MHz target no longer makes sense for ctrl.

The first placement, of a netlist synthesized with the whole-design
settings, reached tx 151, 132 and 160 MHz. The serial checksum
decoded its step counter in front of the adder and chose the fold after it,
and the header word was a 12-way multiplexer feeding the shift register.
The term is now registered a cycle ahead and the carry is folded in at the
next addition, and the header word is chosen with registered one-hot
selects. Later runs showed, one at a time, the commit flag fanning out to
all 128 address bits, the readout-address match behind the broken-header
check, the header AND-OR mapped as a chain of six LUTs, the RAM address
adder in front of the reply buffer, the SFD compare inside the receive
state, the arbitration decision, the phase-end position compares and the
event-pop condition. Each was moved into a register a cycle ahead: a
one-hot register-write select, the match and a `learn` flag, a
`header_next` register, a registered payload address, `sfd_in` and
`preamble_in`, `reply_go` and `event_go`, one `phase_end` flag and load
flags that include the word and event counts. At that point the kept-copy
netlist met every seed, but the netlist synthesized the way `flow/synth.sh`
does it (with `dfflegalize -mince 8 -minsrst 8`) still missed, on the
32-bit readout-address compare and on the receive position, whose
saturation test sat behind the voters. The compare is now registered in two
halves, and the position limit is a flag registered a cycle ahead
(`position_full`). The seed-1 report of the final kept-copy run:

```
Info: Max frequency for clock   'clk_rx': 189.93 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_tx': 171.03 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_ctrl': 89.61 MHz (PASS at 33.30 MHz)
```

### Results

Kept copies, synthesized and placed as in Commands above, ctrl at 33.3 MHz.
The "before" column is the committed RTL run the same way now.

| Figure | Before | After | Change |
|---|---|---|---|
| LUT4 | 3,714 | 3,364 | -9.4 % |
| CCU2C | 277 | 218 | |
| LUT4 + 2 CCU2C | 4,268 | 3,800 | -11.0 % |
| TRELLIS_FF | 3,593 | 2,445 | -32.0 % |
| DP16KD | 4 | 4 | |
| Triplicated bits (`check_tmr.py --shared-voter`) | 413 | 322 | |
| Seed 1, MHz | rx 169.3, tx 162.6 | rx 189.9, tx 171.0 | |
| Seed 2, MHz | rx 165.9, tx 164.9 | rx 180.6, tx 178.0 | |
| Seed 3, MHz | rx 176.5, tx 163.3 | rx 167.3, tx 175.7 | |

The committed RTL misses 167 MHz on all three seeds in this run, although
the record above has it at 170 MHz and more with ctrl at 167 MHz. The
placements differ, and tx sits within a few percent of the target either
way. With the new RTL every seed meets both 125 MHz clocks, and ctrl reaches
84.2 to 91.4 MHz. `check_tmr.py --shared-voter` passes (8 groups, 322 bits).

Synthesized as `flow/synth.sh` does it, the unit takes LUT4 3,359, CCU2C 215
and TRELLIS_FF 2,445 (3,737, 275 and 3,593 before) and reaches rx 184.9,
175.6 and 183.4 MHz and tx 173.9, 168.8 and 176.8 MHz on seeds 1 to 3. The
committed RTL reached rx 180.7, 173.8 and 163.4 MHz and tx 170.0, 165.2 and
157.3 MHz there, so it missed on seeds 2 and 3.

`ooc.sh` gives LUT4 2,658, CCU2C 218 and TRELLIS_FF 2,035 (2,676, 277 and
3,013 before), with rx 181.8, 186.9 and 172.4 MHz and tx 182.6, 183.0 and
172.1 MHz on seeds 1 to 3. Its summary says "missed", because it holds ctrl
to the same 167 MHz.

### Commands

```
echo 'ctx.addClock("clk_ctrl", 33.3)' > build/h-mac/ctrl_clock.py
yosys -p "read_slang $SOURCES --top mac_unit -DSYNTHESIS; hierarchy -check -top mac_unit;
          chformal -remove;
          setattr -set keep 1 t:\$*dff* */*copy_?.* %i;
          setattr -set keep 1 t:\$*dff* */*sync_?.* %i;
          setattr -set keep 1 w:*copy_?.state;
          synth_ecp5 -nowidelut -top mac_unit; stat; write_json mac_unit.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 167 \
    --pre-pack build/h-mac/ctrl_clock.py --seed S --json mac_unit.json --report report-S.json
python3 scripts/check_tmr.py --shared-voter mac_unit.json
flow/ooc/ooc.sh -t mac_unit -f FILELIST -o build/h-mac/ooc -c 167 -s "1 2 3" \
    -x --speed -x 8 -x --pre-pack -x build/h-mac/ctrl_clock.py
yosys -p "read_slang $SOURCES --top mac_unit -DSYNTHESIS --keep-hierarchy;
          hierarchy -check -top mac_unit; chformal -remove;
          synth_ecp5 -nowidelut -noflatten -top mac_unit; stat"
make -C tb/eth run; make -C tb/registers run; make -C tb/readout run
```

For the netlist of the `flow/synth.sh` kind, the single `synth_ecp5` call is
replaced by `synth_ecp5 -nowidelut -top mac_unit -run :map_ffs`, the
script's `dfflegalize ... -mince 8 -minsrst 8` and `synth_ecp5 -nowidelut
-top mac_unit -run map_ffs:`.

### Not done or not checked

- The unit is still above the requirements' 2,500 LUTs, and the LUT saving
  (11 %) is well short of a third.
- rx has 0.3 MHz of margin on seed 3 of the kept-copy run, and tx 1.8 MHz
  on seed 2 of the `flow/synth.sh`-style run. Seed 4 was not run.
- A register write to `readout_ip` in the one cycle where the fetch of a
  reply takes its readout-address match is now compared against the old
  address instead of the new one. The bench does not reach that cycle.
- No four-state, netlist or injection run. The unit bench drives no upset
  into the new flags, which are datapath registers.
