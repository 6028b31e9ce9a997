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
