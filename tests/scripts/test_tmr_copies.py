"""Copy flip-flops for the region constraints: complete groups pass, a missing copy or a shared carry chain fails."""
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "tmr_copies.py"


def flip_flop(q, d):
    return {"type": "TRELLIS_FF", "connections": {"Q": [q], "DI": [d], "CLK": [1]}}


def netlist(copies="abc", chain_feeds=()):
    cells, netnames = {}, {}
    for index, letter in enumerate(copies):
        q, d = 10 + index, 20 + index
        cells[f"ff_{letter}"] = flip_flop(q, d)
        netnames[f"counter.copy_{letter}.state"] = {"bits": [q]}
    cells["other"] = flip_flop(30, 31)
    netnames["counter.copy_a.state_LUT4_Z"] = {"bits": [30]}
    if chain_feeds:
        cells["adder"] = {"type": "CCU2C", "connections": {
            "CIN": [40], "COUT": [41], "S0": [20 + copies.index(chain_feeds[0])],
            "S1": [20 + copies.index(chain_feeds[1])]}}
    return {"modules": {"trigger_top": {"cells": cells, "netnames": netnames}}}


def run(tmp_path, design):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design))
    out = tmp_path / "copies.json"
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_complete_groups_pass_and_ignore_cells_named_after_copies(tmp_path):
    result, out = run(tmp_path, netlist())
    assert result.returncode == 0, result.stdout
    assert json.loads(out.read_text()) == {"ff_a": "a", "ff_b": "b", "ff_c": "c"}


def test_missing_copy_fails(tmp_path):
    result, _ = run(tmp_path, netlist(copies="ab"))
    assert result.returncode != 0
    assert "incomplete group" in result.stdout


def test_carry_chain_driving_two_copies_fails(tmp_path):
    result, _ = run(tmp_path, netlist(chain_feeds="ab"))
    assert result.returncode != 0
    assert "carry chain" in result.stdout


def test_missing_top_fails(tmp_path):
    result, _ = run(tmp_path, {"modules": {}})
    assert result.returncode != 0
