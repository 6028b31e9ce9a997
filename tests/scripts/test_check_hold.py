"""Hold check on a small routed two-clock design: it passes as routed and fails on planted faults."""
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "timing"
SCRIPT = ROOT / "scripts" / "check_hold.py"
sys.path.insert(0, str(ROOT / "scripts"))

import check_hold
import routed_timing


def place_and_route(folder, route=True):
    """Synthesize and route tests/cases/timing/pair.v on the 25k."""
    netlist = folder / "pair.json"
    output = folder / ("routed.json" if route else "placed.json")
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {CASES / 'pair.v'}; synth_ecp5 -top pair -json {netlist}"],
                   check=True, cwd=folder, env=dict(os.environ, TMPDIR="/tmp"), timeout=60)
    subprocess.run(["nextpnr-ecp5", "--25k", "--package", "CABGA381", "--speed", "8", "--seed", "1",
                    "--json", str(netlist), "--lpf", str(CASES / "pair.lpf"), "--write", str(output),
                    "-l", str(folder / "pnr.log"), "-q", *([] if route else ["--no-route"])],
                   check=True, timeout=60)
    return output


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    return place_and_route(tmp_path_factory.mktemp("pair"))


def check(design_file, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(design_file), "--work", str(design_file.parent / "work"),
                           "--device", "25k", *options], capture_output=True, text=True, timeout=300)


def test_routed_design_passes(routed):
    result = check(routed, "--clock", "clk_a", "--clock", "clk_b")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout
    for line in result.stdout.splitlines():
        if line.startswith(("clk_a ", "clk_b ")):
            assert float(line.split()[2]) > 0.2


def test_skew_beyond_the_margin_fails(routed):
    result = check(routed, "--skew", "1.0")
    assert result.returncode == 1
    assert "endpoints have negative hold slack" in result.stdout


def test_lengthened_hold_time_fails(routed):
    design = routed_timing.load(routed, routed.parent / "work", "25k", log=lambda line: None)
    pin = ("flag_seen_TRELLIS_FF_Q", "M")
    assert pin in design.checks
    design.checks[pin]["hold"] = (1.5, 1.5)
    _, _, endpoints, _ = check_hold.hold_paths(design, 0.0)
    negative = [endpoint["pin"] for endpoint in endpoints if endpoint["slack"] < 0]
    assert negative == [pin]


def test_missing_clock_fails(routed):
    result = check(routed, "--clock", "clk_a", "--clock", "clk_c")
    assert result.returncode == 1
    assert "clock clk_c has no timed hold path" in result.stdout


def test_unrouted_design_cannot_be_evaluated(tmp_path):
    placed = place_and_route(tmp_path, route=False)
    result = check(placed)
    assert result.returncode == 1
    assert "cannot evaluate" in result.stderr and "not routed" in result.stderr


def test_missing_design_cannot_be_evaluated(tmp_path):
    result = check(tmp_path / "routed.json")
    assert result.returncode == 1
    assert "does not exist" in result.stderr


def test_delays_agree_with_nextpnr(routed):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "routed_timing.py"), str(routed),
                             "--work", str(routed.parent / "work"), "--device", "25k",
                             "--log", str(routed.parent / "pnr.log")], capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "figures agree with nextpnr's" in result.stdout


def test_edited_log_figure_fails(routed, tmp_path):
    log = (routed.parent / "pnr.log").read_text()
    edited = tmp_path / "pnr.log"
    edited.write_text(log.replace("Max frequency for clock '$glbnet$clk_a", "Max frequency for clock '$glbnet$clk_b"))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "routed_timing.py"), str(routed),
                             "--work", str(routed.parent / "work"), "--device", "25k", "--log", str(edited)],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 1
    assert "MISMATCH" in result.stdout


def test_upper_carry_halves_need_their_own_arcs(routed):
    # without the correction the counter's carry chain comes out longer than nextpnr times it
    work = routed.parent / "work"
    routed_timing.load(routed, work, "25k", log=lambda line: None)
    celltypes, iopaths, checks, interconnects = routed_timing.parse_sdf(work / "routed.sdf")
    cells, pin_net, async_nets = routed_timing.read_netlist(routed)
    log = (routed.parent / "pnr.log").read_text()
    agreement = {}
    for corrected in (False, True):
        arcs = routed_timing.correct_carries(cells, iopaths, routed_timing.carry_arcs()) if corrected else iopaths
        design = routed_timing.Design(routed, cells, pin_net, async_nets, celltypes, arcs, checks, interconnects,
                                      {"sinks": 0, "unrouted": []})
        agreement[corrected] = {row[0]: row[3] for row in routed_timing.compare_log(design, log)}
    assert not agreement[False]["clk_a period"]
    assert all(agreement[True].values())
