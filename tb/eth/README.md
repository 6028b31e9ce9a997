# MAC testbench

The bench runs `mac_unit` on its byte interfaces. It sends Ethernet frames on
`rx_data`, answers the register bus with a register file of its own, feeds
readout events as the event FIFO does and checks every frame on `tx_data`.
Frames and their expected answers come from `traffic.py`, which builds them
with `struct` and `zlib.crc32` and writes a stimulus file and an expected file
into `build/tb_eth`. A run ends with `N passed, N failed` and exits non-zero
on any failure or simulator error.

```
make -C tb/eth run        # CI: build, the run and the self-test
make -C tb/eth ci         # the run alone
```

## Stimulus

The three clocks are unrelated: eth_rx runs at 7.999 ns (125 ppm fast), eth_tx
at 8 ns and ctrl at 40 ns. Every frame goes out with a full preamble and SFD
after a random gap of 12 to 2,000 idle cycles (30 % of them at exactly 12).
Three hosts send requests, and two more play the readout host at the default
and at a second readout address.

| Phase | Traffic |
|---|---|
| ARP | requests for the board's address from three hosts (answered), for two other addresses (ignored), an ARP reply to the board (ignored) |
| Requests | reads of the eth_tx registers, reads and writes of every class of the register file, addresses outside the map (bits 30 to 24 set), a request without a UDP checksum, random requests of 1 to 12 operations and one of 150 |
| Dropped | bad FCS, bad IPv4 checksum, ports 5002 and 4999, five malformed lengths, 184 operations, RX_ER in mid-frame and a frame to another MAC address, each followed by a read of what it would have written |
| Back to back | a request followed after 12 idle cycles by a second request or an ARP request |
| Burst | eight requests 12 cycles apart, more than the buffers hold |
| Readout | events (a third of them empty) between requests, one held back 300 cycles before its header, stalls of up to 3 cycles between words |
| Destination | readout address and port written, events before and after the new readout host has sent a request, guarded writes while running |
| Resets | three rounds for each of eth_rx, eth_tx and ctrl: a reset that starts while a request is received (eth_rx, eth_tx) or runs on the bus (ctrl), then a request in the first cycle after it (see below) |
| Final | readout port and address written on the `reg_` port, a request from the readout host and an event |

Except in the back-to-back, burst and reset phases, a host waits for its reply
before it sends the next request. A request that may be dropped for want of
room (burst and reset phases) writes only scratch registers and reads only
constant ones, and its first operation writes random data, so its operations
can't be mistaken for another request's.

"First cycle after a reset" means: for eth_rx, the preamble of a request
starts in the first cycle out of reset. For eth_tx, a `reg_` read and an event
header are presented in that cycle and a request ends there. For ctrl, a
request ends there. Resets are asserted at once on all three copies and
released just after an edge of the domain's clock.

The register file behind `bus_*` answers in the cycle of the request (15 %),
after 1 to 12 cycles (75 %) or after 12 to 60 cycles, and status 2 within 14
cycles. Its address classes are
plain registers, scratch registers, constant registers, 12-bit registers,
guarded registers (status 3 while `run_state` is 1), a domain in reset
(status 2) and undecoded addresses (status 1). Addresses 0x200000 to 0x200005
go through a bridge stand-in to the `reg_` port, with a one-cycle or a held
request at random.

## Checks

| Check | Rule |
|---|---|
| Line | 7 preamble bytes 0x55 and the SFD, FCS, 64 to 1,518 bytes, at least 12 idle cycles between frames, `tx_error` never high |
| IPv4 and UDP | version 4, 20-byte header, total length, no fragment, TTL not zero, protocol 17, header checksum, board's source address, UDP length, UDP checksum zero or correct, zero padding to 60 bytes |
| Replies | byte for byte against the expected frame (identification 0, DF, TTL 64, UDP checksum 0), in request order, only after all operations ran |
| ARP | byte for byte, for the board's address only |
| Bus | every operation is the next one of the requests in order, with its data, held until `bus_done`, dropped in the next cycle and low for at least five cycles after that |
| Drops | nothing of a dropped frame runs or is answered, and each one is counted on the counter its reason names, once |
| Room | a request dropped for want of room runs nothing and is counted once by `request_dropped` |
| Readout | one datagram per event taken, with the event's words, counter and header fields, to `readout_ip` and `readout_port` |
| `reg_` port | `reg_done` two cycles after the request, status and data as expected |
| Resets | `tx_enable`, `event_ready` and `bus_request` low while their domain is in reset, nothing of a frame that overlaps an eth_rx reset taken, configuration kept through every reset |
| Status | `mismatch`, `ram_corrected` and `ram_uncorrectable` stay low |

A frame cut by an eth_tx reset is not checked. A frame in the receive pipeline
(32 cycles) at an eth_rx reset may be lost and may count once more. An event
taken but not yet sent at an eth_tx reset may be lost. Nothing else may be
lost at a reset.

## Rules taken from the design notes

The interface document leaves these points open, so the bench follows the
Ethernet MAC and the latency ring documents:

- Bad FCS and RX_ER are counted by `rx_frame_bad`, a request that is not whole
  or has more than 183 operations and a request that finds no free slot by
  `request_dropped`. A bad IPv4 checksum and a wrong port are not counted.
- An operation with address bits 30 to 24 set gets status 1 without a bus
  access.
- Frames carry IPv4 identification 0, DF, TTL 64 and a UDP checksum of zero,
  and come from UDP port 5000.
- The event counter is the number of events taken since the last eth_tx
  reset, and `event_counter` reads the number the next event carries.
- After a ctrl reset the request that was running runs again from its first
  operation. After an eth_tx reset a reply being sent is sent again, and the
  event FIFO presents the event it was sending again from its header.
- The readout goes to the Ethernet address learned from the last reply sent to
  `readout_ip`, which a write of `readout_ip` forgets, and to the broadcast
  address while none is learned.
- The event FIFO leaves at most five cycles between two words of an event,
  so the bench never stalls longer inside an event.
- `reg_address` 6 and 7 are answered with status 1 and zero data.

## Targets

| Target | What it does |
|---|---|
| `run` | `ci` and `self-test` |
| `ci` | the run described above (seed 1, `SCALE=2`, `ROUNDS=3`) |
| `self-test` | the cases below, each of which must exit non-zero with the failure named |
| `build`, `vectors`, `lint`, `clean` | the simulator, the stimulus, a lint of bench and RTL, the outputs |

| Case | Bad input | Failure looked for |
|---|---|---|
| `bad-reply` | one data byte of one expected reply changed | reply byte of that frame |
| `bad-arp` | one byte of one expected ARP reply changed | ARP reply of that frame |
| `bad-operation` | the address of one expected operation changed | bus operation of that frame |
| `bad-readout` | one bit of word 3 of the first full event expected wrong | readout word 3 |
| `bad-preamble` | SFD expected as 0xD4 | preamble byte 7 |
| `bad-fcs` | FCS expected with bit 0 flipped | FCS |
| `bad-padding` | padding expected as 0x01 | padding byte |
| `bad-gap` | 100,000 idle cycles demanded before every frame | idle cycles before a frame |
| `bad-ttl` | every TTL taken as wrong | TTL |
| `bad-ip-checksum` | header checksum summed with an offset | IPv4 header checksum |
| `bad-udp-checksum` | every UDP checksum taken as wrong | UDP checksum |
| `bad-count` | one more counted frame expected at every synchronization point | frames counted |
| `bad-quiet` | each eth_tx reset taken to last 1,000 cycles longer | `event_ready` in reset |
| `bad-spacing` | 1,000 cycles demanded between two bus operations | bus operation spacing |
| `bad-register` | the `reg_` answer expected a cycle late | `reg_done` timing |

## Options

| Make variable | Default | Meaning |
|---|---|---|
| `SEED` | 1 | seed of the traffic and of the simulator |
| `SCALE`, `ROUNDS` | 2, 3 | size of the request phases, reset rounds per domain |
| `TIME_LIMIT` | 300 | seconds before a run counts as failed |
| `PLUSARGS` | | more bench options for `ci` |

| Plusarg | Default | Meaning |
|---|---|---|
| `+stimulus=`, `+expected=` | | the files of `traffic.py`, required |
| `+sync_timeout_us=`, `+await_timeout_us=` | 1000, 400 | waits for outstanding answers |
| `+bus_delay_max=` | 12 | longest usual `bus_done` delay |
| `+rx_period_ps=` | 7999 | eth_rx period |
| `+max_report=`, `+stop_after=` | 40, 0 | `FAIL` lines printed, failures before the run stops |
| `+trace=` | 0 | 1 resets and cut frames, 2 every bus operation, 4 every event word |
| `+skew=` | | the wrong expectations of the self-test |

`traffic.py corrupt` copies an expected file with one reply byte, ARP byte or
operation address changed.

## Results

| Run | Frames in | Frames out | Bus operations | Events | Checks | Wall time |
|---|---|---|---|---|---|---|
| `ci` (seed 1) | 159 | 202, 3 cut by a reset | 651 (status 1: 42, 2: 23, 3: 4) | 86 | 896 passed, 0 failed | 2 s |
| `self-test` | | | | | 15 cases, all caught | 25 s |

The run simulates 1.5 ms. Of the 43 requests that may be dropped, 25 found no
free slot and were counted once each. Two requests ran again after a ctrl
reset and one event was presented again after an eth_tx reset. Seeds 2 to 8
also pass, with 873 to 927 checks each. The build takes about 20 s.

## Known issues

- The interface document says a request is never retried, and the Ethernet
  document has a ctrl reset run the current request again, so its writes may
  be done twice. The bench allows the second run.
- The interface document calls `event_counter` the events sent, and the
  Ethernet document counts events taken, sent or not. The bench follows the
  Ethernet document.
- The reset command of the accept line clears the readout event counter, but
  `mac_unit` has no input for it, so only an eth_tx reset clears it. Not
  tested here.
- Not driven: SECDED errors in the buffers, upsets, events that run short or
  long, an event stalled longer than the FIFO allows, a board address changed
  while running, VLAN tags and IPv4 options. The turn-taking of replies and
  events is not checked beyond order within each kind.
- These checks have not been seen to fail on a bad input: `tx_error`, frame
  length, IPv4 version, fragment and protocol fields, the UDP length, the
  source addresses, `bus_request` held or dropped at the wrong time,
  `tx_enable` and `bus_request` in reset, the drops of frames cut by a reset
  and the status outputs.
