import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run(*arguments):
    return subprocess.run([sys.executable, "-m", "model.hram_eye", *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=300)


def test_prints_read_table():
    result = run("read")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0] == "READ, worst widest run"
    rows = [line for line in lines if line.strip().endswith(" ns") and "taps" in line]
    assert len(rows) == 5


def test_prints_every_table():
    result = run()
    assert result.returncode == 0, result.stderr
    for title in ("READ", "WRITE", "PHASE OF CLK_HRAM_90 AND CLK_HRAM_270", "TRACKING"):
        assert title in result.stdout


def test_refuses_unknown_command():
    result = run("eye")
    assert result.returncode != 0
