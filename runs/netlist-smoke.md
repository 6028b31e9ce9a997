# Netlist smoke test

The synthesized netlist of `trigger_top` ran in the pin-level bench with
Verilator 5.046 and decided every frame right. The netlist was
`build/synth/trigger_top.json` of 2026-12-20 20:24 UTC (SHA-256 b2052418...),
whose cell counts are those of the whole-design synthesis of 75dd8ca (48,624
LUT4, 5,067 CCU2C, 65,583 TRELLIS_FF, 70 DP16KD, 32 MULT18X18D).

    make -C tb/top netlist-convert   # flow/netlist_sim.sh, about 20 s
    make -C tb/top netlist           # build, 40 model frames
    make -C tb/top netlist-bad       # one expected byte changed, must fail

`flow/netlist_sim.sh` copies the JSON netlist into `build/netlist`, records
its date and checksum, and writes it out with `write_verilog -noattr`. The
bench is `tb/top/tb_top.sv` without the clock and link probes, because the
netlist is flat and their paths are gone, so it checks the decision pairs in
every tick and the launch time, not the masks or link status. The cells are
simulated by

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | yosys's `ecp5/common_sim.vh` and `ccu2c_sim.vh`, where they lie |
| EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, DELAYF, IDDRX2F, ODDRX1F | `tb/models` |
| DP16KD, MULT18X18D | `tb/top/netlist_cells.sv` |
| TRELLIS_IO (3) | plain buffers, made by `flow/netlist_sim.sh` |

Yosys ships DP16KD as a black box and has no MULT18X18D model, so we wrote
both for the configurations synth_ecp5 uses: 18-bit ports with byte enables,
36-bit words written on port A and read on port B, and the unregistered
multiplier. Any other configuration stops the simulation. Verilator rejects
yosys's TRELLIS_IO, which tests its enable input for Z, so the script maps the
two output pads onto a buffer and the MDIO pad onto the buffer with enable
that BB is in the RTL runs.

## Result

| Figure | Netlist | RTL (`make run` of the coverage build, a438df0) |
|---|---|---|
| model frames | 40 passed, 0 failed | 300 passed, 0 failed |
| idle frames | 9,457 passed, 0 failed | 9,457 passed, 0 failed |
| launch | `8 (k + 1) + 64` for 13 of 13 frames with nonzero bits | `8 (k + 1) + 64` |
| build | 1,336 s on two cores | |
| simulation | 326 s, 34.1 ms per frame | 119 s, 12.1 ms per frame with coverage |

The netlist took 11 minutes to verilate and 13 minutes to compile, most of it
in one of the two C++ units that Verilator groups for two build jobs. More
build jobs would split the C++ into more units, which we have not tried.

With the expected byte of model frame 20 changed (`make netlist-bad`), the
run reported that frame as its only failure (9,497 passed, 1 failed) and
exited with status 1, as the target requires:

    FAIL model frame 20: decision bits at ticks 232 to 239 were 4 4 4 4 4 4 4 4, expected 1 (decision byte 01)

## Not checked

The link masks, link status, clock spans and decision-buffer write times are
read through probes that need the RTL hierarchy, so the netlist run does not
check them. The run has 40 model frames, one seed and no planted faults. The
cell models were written for this run and have no bench of their own. The
block RAM's output registers, chip selects and cascading, and the
multiplier's registers, are not modelled, since the netlist does not use
them. The I/O cells are buffers, so pad behavior is not simulated, as in the
RTL runs. Timing is not simulated.

## Integrated design

The netlist of the integrated design, with the readout unit, MAC and register
map in `trigger_top`, was built but did not simulate. The block RAM model
stops the run at time 0 because the readout event FIFO is mapped to DP16KD
cells with 9-bit ports, a configuration that `tb/top/netlist_cells.sv` does
not model. No frame was checked.

The netlist was `build/pnr/netlist-run9.json` of 2026-12-20 22:53 UTC
(SHA-256 55514359...), synthesized from the RTL of 2f145fc. The bench,
models and Makefile were those of 5f0c593. The conversion was run by hand
with the netlist named in the script's `NETLIST` variable, because the target
converts only when `build/netlist` holds no converted netlist yet:

    NETLIST=build/pnr/netlist-run9.json flow/netlist_sim.sh
    make -C tb/top netlist NETLIST_JOBS=2 NETLIST_MODELS="..."

The netlist contains five IDDRX1F cells for the RGMII receive data, and
`tb/models/IDDRX1F.sv` is not in the Makefile's list of netlist models. The
list was therefore given on the command line as the seven default models with
`IDDRX1F.sv` added. A build with the default list was not tried.

| Figure | Value |
|---|---|
| cells | 62,098 LUT4, 6,106 CCU2C, 74,706 TRELLIS_FF, 100 TRELLIS_DPR16X4, 99 DP16KD, 32 MULT18X18D, 5 IDDRX1F |
| conversion | 23 s |
| build | 1,729 s on two cores (550 s verilating, 1,072 s compiling) |
| simulation | stopped at time 0, no summary line, target failed |

The stop message was

    %Fatal: netlist_cells.sv:62: Assertion failed in tb_top.dut.readout.fifo_ram.memory.0.0:
      DP16KD tb_top.dut.readout.fifo_ram.memory.0.0: configuration not modelled

Of the 99 block RAMs, the eight of `readout.fifo_ram` have `DATA_WIDTH_A` and
`DATA_WIDTH_B` of 9. The others use the modelled configurations: 18-bit ports
for the lane tables, cut store and readout ring banks, and 36-bit ports for
the link rings and the MAC's request and reply buffers. The netlist test will
run once the block RAM model covers 9-bit ports (2,048 rows of 9 bits) or the
FIFO is mapped to wider ports. `make netlist-bad` was not run, since it uses
the same simulator.

## Whole design, with 9-bit block RAM ports

The bench's DP16KD model now covers both ports 9 bits wide (2,048 words,
addressed on AD[13:3], each the low or high half of an 18-bit row) when the
initial value is zero, which is how the readout FIFO uses them, and any 9-bit
memory with an initial value still stops the run. IDDRX1F is in the
Makefile's list of netlist models. A small bench wrote and read back all
2,048 words of one 9-bit DP16KD through the model with no error, and reported
2,048 errors when its expected values were changed; that bench is not kept.

The netlist was the whole-design synthesis of run 13 (commit d22208e,
`build/synth/trigger_top.json` of 2026-12-21 04:05 UTC, SHA-256 67a84556...),
converted and run with the committed targets:

    make -C tb/top netlist-convert
    make -C tb/top netlist NETLIST_JOBS=3
    make -C tb/top netlist-bad

| Figure | Netlist |
|---|---|
| cells | 46,083 LUT4, 5,692 CCU2C, 48,065 TRELLIS_FF, 100 TRELLIS_DPR16X4, 99 DP16KD, 32 MULT18X18D, 5 IDDRX1F |
| build | 1,067 s on three cores |
| model frames | 40 passed, 0 failed |
| idle frames | 9,457 passed, 0 failed |
| launch | `8 (k + 1) + 64` for 13 of 13 frames with nonzero bits |
| design assertions | 0 failed |
| simulation | 261 s, 27.4 ms per frame |

`make netlist-bad` reported the changed byte of model frame 20 as the only
failure (9,497 passed, 1 failed) and exited with status 1. As before, the
netlist run checks the decision pairs and their launch time, not the link
masks or status, and timing is not simulated.

## Rerun on the run 19 netlist

The whole-design synthesis of run 19 (commit 9d5c200, whose RTL is that of
the latest commit; SHA-256 43a57fc6...) was run with the same targets on the
pin-level bench of commit 185959a, with six Verilator jobs:

| Figure | Netlist |
|---|---|
| cells | 45,986 LUT4, 5,675 CCU2C, 48,312 TRELLIS_FF, 99 DP16KD, 32 MULT18X18D |
| build | 783 s on six cores |
| model frames | 40 passed, 0 failed |
| idle frames | 9,457 passed, 0 failed |
| launch | `8 (k + 1) + 64` for 13 of 13 frames with nonzero bits |
| design assertions | 0 failed |
| simulation | 282 s, 29.5 ms per frame |

`make netlist-bad` again reported the changed byte of model frame 20 as the
only failure (9,497 passed, 1 failed) and exited with status 1.

## Rerun on the run 22 netlist

The whole-design synthesis of run 22 (RTL of commit e6e3323, SHA-256
9f573e64a11a..., the same netlist that CI synthesizes from that commit) was
run with `make -C tb/top netlist-convert netlist netlist-bad` on the bench
of commit bee18cf:

| Figure | Netlist |
|---|---|
| cells | 47,500 LUT4, 5,757 CCU2C, 51,058 TRELLIS_FF, 99 DP16KD, 32 MULT18X18D |
| model frames | 40 passed, 0 failed |
| idle frames | 9,457 passed, 0 failed |
| launch | `8 (k + 1) + 64` for 13 of 13 frames with nonzero bits |
| simulation | 185 s, 19.4 ms per frame |

`make netlist-bad` reported the changed byte of model frame 20 as the only
failure (9,497 passed, 1 failed) and exited with status 1. The whole
conversion, build and both runs took about 21 minutes beside other jobs.

## Run 25's netlist

The netlist of run 25 (RTL of 499d9a1, SHA-256 identical to CI's synthesis of
c90a451) was converted and run with the pin-level bench of 76b686e, whose
`netlist` target is the same as now.

| Check | Result |
|---|---|
| model frames | 40 passed, 0 failed |
| idle frames | 9,457 passed, 0 failed |
| launch | `8 (k + 1) + 64` for 13 of 13 frames with nonzero bits |
| design assertions | 0 failed |
| simulation | 313 s, 32.7 ms per frame, beside a CI run |

`make netlist-bad` was not run on this netlist.

## Run 31's netlist

The netlist of run 31 (RTL of f927fc7, mapped by clock, SHA-256
882dd19d889de2b1..., the same as CI's synthesis of 5b25989) was converted and
run with `make -C tb/top netlist-convert netlist netlist-bad` on the bench of
f927fc7, beside four place-and-route runs.

| Check | Result |
|---|---|
| cells | 47,410 LUT4, 6,067 CCU2C, 51,064 TRELLIS_FF, 99 DP16KD, 32 MULT18X18D |
| model frames | 40 passed, 0 failed |
| idle frames | 9,457 passed, 0 failed |
| launch | `8 (k + 1) + 64` for 13 of 13 frames with nonzero bits |
| design assertions | 0 failed |
| build | 816 s on three cores |
| simulation | 221 s, 23.1 ms per frame |

`make netlist-bad` reported the changed byte of model frame 20 as the only
failure (9,497 passed, 1 failed) and exited with status 1.
