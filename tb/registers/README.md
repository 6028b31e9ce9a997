# Register map testbench

The bench runs `register_map` with its target blocks, `proc_registers` and two
`link_registers`, and drives the `bus_*` port as the MAC's register master
does. Every register of the map is read and written, and each access is
checked for its status, its data, its latency and what reached the target
domain. A run ends with `N passed, N failed` and exits non-zero on any
failure or simulator error.

```
make -C tb/registers run      # CI: build, the run and the self-test
make -C tb/registers ci       # the run alone
```

## Stimulus

Each domain has its own clock, unrelated to the others and able to stop
while low: ctrl 40 ns, tick 25 ns, proc 11.112 ns, link left 8.334 ns, link
right 8.332 ns, eth_tx 8 ns and eth_rx 7.998 ns. The bus master holds
`bus_request` until `bus_done`. Half of its accesses start in the cycle after
the previous `bus_done`, the earliest the map takes one, and the rest one
cycle later.

Stand-ins take the place of the blocks outside the register map:

| Stand-in | Behaviour |
|---|---|
| tick unit register port | four registers (`latency_ticks`, `accept_latency`, `frame_number`, `accept_status`), the last two read-only, answered one tick after the request |
| MAC `reg_` port | the six eth_tx registers with their widths, answered two eth_tx cycles after the request |
| decision unit host port | sixteen cut words, bits 31 to 23 of every odd word not stored, served in cycles 16 and 17 of an 18-cycle window, a read answered three cycles later and a write four, `host_uncorrectable` on request |
| proc core | `masked_frame` pulses, `link_mask_force` observed |
| link units | `trained`, `retrain_count`, `bad_frames` and `taps`, random per side |
| count sources | running 8-bit counts of every domain, stepped by 1 to 3, cleared without a step by the domain's reset, and `ctrl_mismatch` pulses |

Resets are asserted at once and released just after an edge of the domain's
own clock. A target domain's reset is released one of its cycles before a
ctrl edge, so that the next access starts in the first ctrl cycle after the
release.

## Checks

| Test | What is checked |
|---|---|
| Control registers | `board_id`, `board_number` (all eight values, bits above 2 ignored), `run_state`, `status` after its synchronizers, `scrub_pass_time` with and without the late flag, `relock_count` with its clear and wrap, writes to read-only registers answered with the value |
| Undecoded addresses | 24 addresses around every decoded range, read and written: status 1, nothing reaches a target |
| Tick, eth_tx | every register read, the writable ones written and read back, read-only ones written without effect |
| Proc | all sixteen cut words written and read back (at most 12 cycles), status 4 for an uncorrectable word, `link_mask_force` and its output, `masked_frames` of every link with a clear and saturation at 65,535, lane-table addresses answered status 1 |
| Links | `link_status` and the four taps of all six links, writes answered with the value |
| Counters | `upset_count`, `ram_correct_count` and `ram_fail_count` after steps from every domain (with wrap of the 8-bit counts) and ctrl mismatch pulses, their clears, and domain resets that clear a running count without a step |
| Guarded writes | 13 guarded addresses written while running: status 3 and nothing reaches the target, reads and unguarded writes served, values unchanged after returning to configure |
| Domain resets | tick, proc, both link sides and eth_tx held in reset: status 2 within 16 cycles, no effect, then a read in the first ctrl cycle after the release served normally |
| Configuration kept | `link_mask_force`, `masked_frames` and a cut word through a proc reset, `link_mask_force` at the port during the reset |
| Stopped clocks | each target clock stopped: status 2 at most 16 cycles after the request, twice, then served once the clock runs again |
| Ctrl reset | an access waiting in proc dropped without `bus_done`, then `board_number` and `run_state` kept and the counters and relock base cleared |
| Ctrl first cycle | `board_id` and then `latency_ticks` read in the first ctrl cycle after a ctrl reset |

Every access is also checked for `bus_done` no earlier than the cycle after
the request and within 16 cycles, for exactly one request at the right target
with the right address, write flag and data (link targets have no write
flag), and for exactly one host-port access per cut-set access. The mismatch
outputs of every side stay low, and `board_number` and `running` follow their
registers.

## Targets

| Target | What it does |
|---|---|
| `run` | `ci` and `self-test` |
| `ci` | the tests above in one run |
| `self-test` | the cases below, each of which must exit non-zero with the failure named |
| `build`, `lint`, `clean` | the simulator, a lint of bench and RTL, the outputs |

| Case | Wrong expectation | Failure looked for |
|---|---|---|
| `bad-value` | `board_id` expected with bit 0 flipped | data of `board_id` |
| `bad-status` | status 0 expected for undecoded addresses | status of the first undecoded read |
| `bad-forward` | undecoded addresses expected at the proc target | never reached the proc target |
| `bad-latency` | every access expected within one cycle | answered after more cycles |
| `bad-count` | one more upset expected in every counter check | data of `upset_count` |

| Plusarg | Default | Meaning |
|---|---|---|
| `+max_report=`, `+stop_after=` | 40, 0 | `FAIL` lines printed, failures before the run stops |
| `+first_ctrl_delay=` | 0 | ctrl cycles between the release of the ctrl reset and the first access |
| `+trace=` | 0 | every access and every target request |
| `+skew=` | | the wrong expectations of the self-test |

## Results

`make run` takes about 45 s, most of it to build. The run simulates 813 us,
and 128 of its accesses follow the previous `bus_done` in the next cycle.

| Run | Checks | Result |
|---|---|---|
| `ci` | 896 | 896 passed, 0 failed |
| `self-test` | 5 cases | all caught |

The first runs failed one check, a real fault. A read of `latency_ticks`
(0x010000) started in the first ctrl cycle after a ctrl reset got no
`bus_done`, and the map then answered nothing more until the next ctrl reset.
The map took the access as soon as its voted reset fell, while `reg_bridge`
ignores requests until its own master-reset synchronizer has released. The
map now sends the request again while the bridge is neither busy nor
answering, and the first access after a ctrl reset is served (ctrl first
cycle, 2 passed).

## Known issues

- The tick unit, the MAC port and the decision unit's host port are
  stand-ins written from the register map document, so their own register
  behaviour (limits of `latency_ticks`, the real window timing) is not
  tested here.
- Not tested: a counter read or clear in the same cycle as an increment, the
  saturation of the 32-bit counters and of the 8-bit pending counts, a target
  that answers late after its clock stops with a write pending, a decision
  unit reset during a cut access, injected upsets (the bridge injection of
  the design review's finding 8 included) and `scrub_late` together with a
  pass time other than the limit.
- These checks have not been seen to fail on a bad input: the target address,
  write flag and data of a forwarded access, a second request at a target,
  the host-port count, `bus_done` without a request, the status 2 bound, the
  mismatch outputs and the `board_number` and `running` outputs.
