"""LUT levels per clock: chains are counted, a carry chain counts once, limits and bad netlists fail."""
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "logic_depth.py"
TOP = {"top": "00000000000000000000000000000001"}


def lut(a, z):
    return {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
            "connections": {"A": [a], "Z": [z]}}


def flip_flop(d, q, clock):
    return {"type": "TRELLIS_FF",
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [d], "Q": [q]}}


def carry(a, cin, s, cout):
    return {"type": "CCU2C",
            "port_directions": {"A0": "input", "CIN": "input", "S0": "output", "COUT": "output"},
            "connections": {"A0": [a], "CIN": [cin], "S0": [s], "COUT": [cout]}}


def netlist(chain=3, loop=False):
    """A flip-flop on clock fast feeding another through `chain` LUTs and a two-cell carry chain
    on clock slow."""
    cells = {"launch": flip_flop(90, 10, 2), "capture": flip_flop(10 + chain, 91, 2)}
    for index in range(chain):
        cells[f"lut{index}"] = lut(10 + index, 11 + index)
    cells["carry0"] = carry(91, 50, 60, 61)
    cells["carry1"] = carry(92, 61, 62, 63)
    cells["sum"] = flip_flop(62, 92, 3)
    if loop:
        cells["lut0"] = lut(10 + chain, 11)
    netnames = {"fast": {"bits": [2]}, "slow": {"bits": [3]}}
    return {"modules": {"top": {"attributes": TOP, "cells": cells, "netnames": netnames}}}


def run(tmp_path, design, *options):
    path = tmp_path / "netlist.json"
    path.write_text(design if isinstance(design, str) else json.dumps(design))
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True)


def test_levels_per_clock(tmp_path):
    result = run(tmp_path, netlist(chain=3))
    assert result.returncode == 0, result.stderr
    rows = {line.split()[0]: line.split() for line in result.stdout.splitlines()[1:]}
    assert rows["fast"][1:3] == ["2", "3"]
    # the carry input adds no level, so the sum is one level deep, not two
    assert rows["slow"][1:3] == ["1", "1"]


def test_limit_met_passes(tmp_path):
    result = run(tmp_path, netlist(chain=3), "--max", "fast=3")
    assert result.returncode == 0
    assert "PASS" in result.stdout


def test_limit_exceeded_fails(tmp_path):
    result = run(tmp_path, netlist(chain=4), "--max", "fast=3")
    assert result.returncode == 1
    assert "FAIL: fast has 4 LUT levels" in result.stdout


def test_limit_on_missing_clock_fails(tmp_path):
    result = run(tmp_path, netlist(), "--max", "link=6")
    assert result.returncode == 1
    assert "no flip-flop on clock link" in result.stdout


def test_bad_limit_fails(tmp_path):
    result = run(tmp_path, netlist(), "--max", "fast")
    assert result.returncode != 0


def test_combinational_loop_fails(tmp_path):
    result = run(tmp_path, netlist(chain=3, loop=True))
    assert result.returncode != 0
    assert "combinational loop" in result.stderr


def test_missing_top_fails(tmp_path):
    result = run(tmp_path, {"modules": {}})
    assert result.returncode != 0


def test_unreadable_netlist_fails(tmp_path):
    result = run(tmp_path, "{ not json")
    assert result.returncode != 0
    assert not (tmp_path / "absent.json").exists()
    absent = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.json")],
                            capture_output=True, text=True)
    assert absent.returncode != 0
