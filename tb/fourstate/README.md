# Four-state power-up run

Icarus Verilog simulates `trigger_top` from power-up with every flip-flop
that has neither a reset nor an initial value at X, and checks that no
control signal is X or Z once its clock domain is out of reset. The bench
drives the 40 MHz reference, the accept line with its slot of eight ticks per
frame, the 25 MHz oscillator, the PHY receive clock and link frames on all 24
pairs from `tb/top/stimulus.py` (100 idle frames, 4 model frames and 4 idle
frames, 21.6 us in all). The pairs carry the frames with one static phase and
no jitter or drift.

    make -C tb/fourstate run        # the run
    make -C tb/fourstate self-test  # an X forced onto buffer_read must be reported
    make -C tb/fourstate all        # both

Icarus 13 (`iverilog -g2012`) is needed, with yosys for the units below. On
one core of a loaded machine, yosys takes about two minutes, Icarus about 15
minutes to compile and four minutes for each run.

## Result

On the sources of commit a438df0, with `rtl/top/link_io.sv` rewritten as
below, `make all` passed. The proc and tick domains leave reset about 4 us
after power-up, the decision outputs are enabled before 12 us, and the link
domains leave reset between 12 and 14 us.

| Run | Samples | Unknown | Exit status |
|---|---|---|---|
| `run` | 34,133 | 0 | 0 |
| `self-test` | 34,127 | 104 (`buffer_read`, then `buffer_done`, from 10.000 us) | 1, as required |

`rtl/top/link_io.sv` put each pair's four bits into `link_data[link][4*pair +: 4]`,
which Icarus rejects (it takes the outer genvar for a variable). The bits now
go into a flat vector that drives `link_data`. Yosys `equiv_make` and
`equiv_simple` prove the old and new module equal (240 of 240 equivalence
cells), and `verilator --lint-only -Wall` stays clean.

## How the design is read

Icarus reads `rtl/pkg`, `rtl/lib`, `rtl/top` and the decision buffer, tick
unit and accept decoder itself. It rejects constructs in the link units and
the proc core, so yosys elaborates those two with `read_slang` and writes them
as plain Verilog (`write_verilog -noattr`, after `chformal -remove`,
`bwmuxmap`, `memory_collect` and `opt_clean`). Yosys makes one module per
`LINK` value, and `wrap_units.py` writes a `link_unit` and a `proc_core` that
pick the right one, so `trigger_top` instantiates them unchanged. The proc
core reads its tables from `build/fourstate/generated` when yosys elaborates
it. Flip-flops without an initial value stay without one in yosys's output, so
they start at X as in the RTL. Note that yosys turns `if` and `case` into
multiplexers, which pass an X select on as X where the RTL would take one
branch, so these units are checked more strictly than Icarus would check their
RTL.

The first constructs Icarus stops on are listed below, with the line numbers
of commit a438df0. Icarus reports only the first errors of a file, so more may
follow once these are rewritten.

| File and line | Construct |
|---|---|
| `rtl/link/link_ring.sv:102`, `rtl/lane/lane_fit.sv:167`, `:385`, `rtl/lane/lane_expect.sv:55` to `:60`, `:121`, `:211`, `rtl/decision/decision_unit.sv:81`, `:131` | struct assignment pattern with member names (`'{valid: ...}`) |
| `rtl/link/link_receiver.sv:545`, `rtl/lane/lane_pkg.sv:23`, `:28` | `inside` |
| `rtl/lane/lane_pkg.sv:6`, `rtl/lane/lane_fit.sv:131`, `:132`, `rtl/lane/lane.sv:68`, `:70`, `rtl/frame/distributor.sv:48`, `rtl/decision/decision_unit.sv:47`, `:48` | unpacked array parameter |
| `rtl/frame/frame_register.sv:119` | packed array parameter with two dimensions |

The constants package is read by Icarus, which sees its tables through the
lookup functions only, because it stops on any array parameter. The finder,
lanes and decision unit index the array parameters, so they still need yosys.

`icarus_models.py` copies `tb/models` into the build folder with two
rewrites. The PLL model's four parameter arrays become lookup functions, and
the delay model's transport delay, written with automatic variables in a
`fork`, becomes a nonblocking assignment with an intra-assignment delay.

## Checks

The watchdog's 0.5 ms reference qualification is shortened to 2 us with a
`defparam` (`QUALIFY_CYCLES` = 50), because Icarus needs hours for 0.5 ms of
the whole board. Every signal below is sampled at every rising edge of its
domain's clock, from the first edge after the domain's voted reset is low.
The link units synchronize `link_reset` themselves, so the link signals are
sampled from the eighth `link_clk_left` cycle after it falls.

| Domain | Reset taken | Signals |
|---|---|---|
| ctrl | `control.reset_voted` | `pll_domains_reset`, `link_reset`, `enable_request`, `scrub_step_ctrl`, `scrub_pass_done_ctrl`, `scrub_late`, `gearbox_reset`, `edge_clocks_ready` |
| link | `link_reset` | `link_trained`, `link_live`, `delay_load_n`, `delay_move`, `delay_direction` (all six links) |
| proc | `proc_reset_voted` | `read_enable`, `read_valid`, `read_slot_good`, `decision_write`, `scrub_pass_done_proc`, `proc_aligned`, `proc_realign`, and `decision_frame`, `decision_byte` while `decision_write` is high |
| tick | `tick_reset_voted` | `decision_tx`, `frame_toggle`, `output_enable`, `buffer_read`, `buffer_done`, `buffer_hit` while `buffer_done` is high, `buffer_decision` while both are high |
| eth | `eth_pll_locked` high | `rgmii_tx_ctl`, `rgmii_txd`, `phy_reset_n`, `phy_mdc` |

The run prints a `FAIL` line for the first unknown samples (up to
`+max_report`, 20 by default) and ends with `N samples, M unknown`. It also
fails when a domain never leaves reset or the decision outputs are never
enabled. `make self-test` forces X onto `buffer_read` for 1 us from 10 us and
passes only when the run reports it and exits non-zero.

## Limits

The links come out of reset about 12.6 us after power-up, when the edge
clocks start, and do not finish training in the run (training takes about
260 us), so every frame is masked and the decisions are zero. The
qualification time is shortened, and the link units and proc core are checked
as yosys elaborates them. Signals inside the units are not checked, only those
at their boundaries.
