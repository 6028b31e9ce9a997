"""Region check on a placed design: copies in their own stripes pass, a copy outside or unplaced fails."""
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_regions.py"

# With stripes of 4 columns: a in x = 0 to 3, b in 5 to 8, c in 10 to 13,
# and the gaps at x = 4, 9 and 14.
PLACED = {"ff_a": "X1/Y10/SLICEA.FF0", "ff_b": "X6/Y10/SLICEB.FF1", "ff_c": "X26/Y10/SLICEC.FF0"}


def run(tmp_path, bels, copies=None):
    cells = {name: {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": bel}} for name, bel in bels.items()}
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps({"modules": {"trigger_top": {"cells": cells}}}))
    listing = tmp_path / "copies.json"
    listing.write_text(json.dumps(copies or {"ff_a": "a", "ff_b": "b", "ff_c": "c"}))
    return subprocess.run([sys.executable, str(SCRIPT), str(routed), str(listing), "--stripe", "4"],
                          capture_output=True, text=True)


def test_copies_in_their_stripes_pass(tmp_path):
    result = run(tmp_path, PLACED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "a=1 b=1 c=1" in result.stdout


def test_copy_in_another_stripe_fails(tmp_path):
    result = run(tmp_path, dict(PLACED, ff_b="X2/Y10/SLICEA.FF1"))
    assert result.returncode == 1
    assert "ff_b of copy b" in result.stdout and "region a" in result.stdout


def test_copy_in_a_gap_fails(tmp_path):
    result = run(tmp_path, dict(PLACED, ff_c="X14/Y3/SLICEA.FF0"))
    assert result.returncode == 1
    assert "region gap" in result.stdout


def test_unplaced_or_missing_copy_fails(tmp_path):
    result = run(tmp_path, dict(PLACED, ff_a=""))
    assert result.returncode != 0 and "no placement" in result.stderr
    result = run(tmp_path, PLACED, copies={"ff_a": "a", "ff_b": "b", "ff_c": "c", "ff_d": "a"})
    assert result.returncode != 0 and "ff_d" in result.stderr
