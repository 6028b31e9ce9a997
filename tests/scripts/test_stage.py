"""Content-hash stages: run once, skip when unchanged, rerun on a content change."""
import subprocess
import sys
from pathlib import Path

STAGE = Path(__file__).resolve().parents[2] / "scripts" / "stage.py"


def run_stage(tmp_path, *command):
    return subprocess.run(
        [sys.executable, str(STAGE), "demo", "--inputs", "input.txt",
         "--outputs", "output.txt", "--stamps", "stamps", "--", *command],
        cwd=tmp_path, capture_output=True, text=True)


def test_stage_runs_skips_and_reruns(tmp_path):
    (tmp_path / "input.txt").write_text("one\n")
    copy = ("cp", "input.txt", "output.txt")
    first = run_stage(tmp_path, *copy)
    assert first.returncode == 0, first.stderr
    assert (tmp_path / "output.txt").read_text() == "one\n"

    second = run_stage(tmp_path, *copy)
    assert "up to date" in second.stdout

    (tmp_path / "input.txt").write_text("two\n")
    third = run_stage(tmp_path, *copy)
    assert "up to date" not in third.stdout
    assert (tmp_path / "output.txt").read_text() == "two\n"


def test_stage_fails_on_missing_input_and_failed_command(tmp_path):
    missing = run_stage(tmp_path, "true")
    assert missing.returncode != 0
    (tmp_path / "input.txt").write_text("one\n")
    failed = run_stage(tmp_path, "false")
    assert failed.returncode != 0
    assert not (tmp_path / "stamps" / "demo.sha256").exists()


def test_stage_fails_when_output_not_written(tmp_path):
    (tmp_path / "input.txt").write_text("one\n")
    result = run_stage(tmp_path, "true")
    assert result.returncode != 0
    assert "outputs missing" in result.stdout
