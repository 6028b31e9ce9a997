"""scripts/coverage_report.py on small lcov files in tests/cases/coverage."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "coverage_report.py"
CASES = ROOT / "tests" / "cases" / "coverage"


def report(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True,
                          timeout=60)


def test_figures_per_file_and_total():
    result = report("--min", "70", CASES / "two_files.info")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert any(line.startswith("rtl/lib/sync_bit.sv") and "2 /      3" in line for line in lines)
    assert any(line.startswith("rtl/top/ctrl_unit.sv") and "3 /      4" in line for line in lines)
    assert any(line.startswith("total") and "71.4 %" in line for line in lines)
    assert "tb_top" not in result.stdout


def test_below_threshold_fails():
    result = report("--min", "90", CASES / "two_files.info")
    assert result.returncode == 1
    assert "71.4 % is below 90 %" in result.stderr


def test_missing_data_fails():
    result = report("--min", "0", CASES / "no_such_file.info")
    assert result.returncode == 2
    assert "no_such_file.info" in result.stderr


def test_unparsed_line_fails():
    result = report("--min", "0", CASES / "garbled.info")
    assert result.returncode == 2
    assert "garbled.info:4: unparsed line" in result.stderr


def test_data_without_design_files_fails():
    result = report("--min", "0", CASES / "bench_only.info")
    assert result.returncode == 2
    assert "no line of rtl/" in result.stderr


def test_empty_data_fails(tmp_path):
    empty = tmp_path / "empty.info"
    empty.write_text("")
    result = report("--min", "0", empty)
    assert result.returncode == 2
    assert "no line records" in result.stderr


def test_markdown_table():
    result = report("--min", "0", "--markdown", CASES / "two_files.info")
    assert result.returncode == 0
    assert "| rtl/top/ctrl_unit.sv | 3 | 4 | 75.0 % |" in result.stdout
    assert "| total | 5 | 7 | 71.4 % |" in result.stdout
