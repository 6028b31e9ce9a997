"""Crossing check on a small routed two-clock design: the listed crossings pass, planted list faults fail."""
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "timing"
SCRIPT = ROOT / "scripts" / "check_crossings.py"
sys.path.insert(0, str(ROOT / "scripts"))

import check_crossings
import routed_timing


def route_pair(folder):
    """Synthesize and route tests/cases/timing/pair.v on the 25k."""
    netlist = folder / "pair.json"
    routed = folder / "routed.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {CASES / 'pair.v'}; synth_ecp5 -top pair -json {netlist}"],
                   check=True, cwd=folder, env=dict(os.environ, TMPDIR="/tmp"), timeout=60)
    subprocess.run(["nextpnr-ecp5", "--25k", "--package", "CABGA381", "--speed", "8", "--seed", "1",
                    "--json", str(netlist), "--lpf", str(CASES / "pair.lpf"), "--write", str(routed),
                    "-l", str(folder / "pnr.log"), "-q"], check=True, timeout=60)
    return routed


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    return route_pair(tmp_path_factory.mktemp("pair"))


def check(routed, tmp_path, listing):
    path = tmp_path / "crossings.txt"
    path.write_text(listing)
    return subprocess.run([sys.executable, str(SCRIPT), str(routed), "--work", str(routed.parent / "work"),
                           "--device", "25k", "--list", str(path)], capture_output=True, text=True, timeout=300)


def listed():
    return (CASES / "pair_crossings.txt").read_text()


def test_listed_crossings_pass(routed, tmp_path):
    result = check(routed, tmp_path, listed())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout
    assert "12 crossings, 4 rows" in result.stdout


def test_missing_row_fails(routed, tmp_path):
    result = check(routed, tmp_path, listed().replace("payload*", "# payload*"))
    assert result.returncode == 1
    assert "8 crossings match no row" in result.stdout
    assert "payload_TRELLIS_FF_Q" in result.stdout


def test_row_matching_nothing_fails(routed, tmp_path):
    result = check(routed, tmp_path, listed() + "result*  clk_a  clk_b  held  25.000  no such crossing\n")
    assert result.returncode == 1
    assert "(result*) matches no crossing" in result.stdout


def test_tight_bound_fails(routed, tmp_path):
    result = check(routed, tmp_path, listed().replace("held          25.000", "held          0.100"))
    assert result.returncode == 1
    assert "above the bound 0.100 ns" in result.stdout


def test_unsynchronized_destination_fails(routed, tmp_path):
    result = check(routed, tmp_path, listed().replace("held          25.000", "synchronizer  25.000"))
    assert result.returncode == 1
    assert "not the first stage of an async_reg synchronizer" in result.stdout


def test_reset_row_on_a_data_input_fails(routed, tmp_path):
    result = check(routed, tmp_path, listed().replace("sync.stage*    clk_a  clk_b  synchronizer",
                                                      "sync.stage*    clk_a  clk_b  reset       "))
    assert result.returncode == 1
    assert "not the reset input of an async_reg synchronizer" in result.stdout


def test_second_stage_is_not_a_first_stage(routed, tmp_path):
    design = routed_timing.load(routed, routed.parent / "work", "25k", log=lambda line: None)
    assert check_crossings.first_stage(design, "sync.stage_TRELLIS_FF_Q")
    assert not check_crossings.first_stage(design, "sync.data_out_TRELLIS_FF_Q")
    assert not check_crossings.first_stage(design, "flag_seen_TRELLIS_FF_Q")


def test_bad_list_cannot_be_evaluated(routed, tmp_path):
    result = check(routed, tmp_path, listed() + "payload*  clk_a  clk_b  handshake  25.000  unknown method\n")
    assert result.returncode == 1
    assert "unknown method handshake" in result.stderr
    result = check(routed, tmp_path, listed().replace("25.000", "soon"))
    assert result.returncode == 1
    assert "is not a number" in result.stderr
