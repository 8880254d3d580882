"""Except list of the frozen check, written and checked."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "frozen_except.py"

BEGIN = "# begin ECO cells: written by scripts/frozen_except.py from the ECO stage's reports; do not edit"
END = "# end ECO cells"

HEAD = """design = "design.json"

[frozen]
start = "build/tracker_top/routed.def"
keep = ["ports", "pins", "placement"]
"""

TAIL = """
[antenna]
ratio = 400
"""

STALE = HEAD + BEGIN + '\nexcept = [\n  "_00001_",\n]\n' + END + "\n" + TAIL

# The sweep and the finish stage both name _00012_, and the reports hold a blank line.
REMOVED = "_00012_\n_00007_\n\n_00031_\n"
MOVED = "u_out.drive_buf\n_00012_\n"
CURRENT = HEAD + BEGIN + """
except = [
  "_00007_",
  "_00012_",
  "_00031_",
  "u_out.drive_buf",
]
""" + END + "\n" + TAIL


def run(tmp_path, config, *options, removed=REMOVED, moved=MOVED):
    path = tmp_path / "level.toml"
    path.write_text(config)
    (tmp_path / "removed.txt").write_text(removed)
    (tmp_path / "moved.txt").write_text(moved)
    completed = subprocess.run([sys.executable, str(SCRIPT), "--config", str(path),
                                "--names", str(tmp_path / "removed.txt"), str(tmp_path / "moved.txt"), *options],
                               capture_output=True, text=True)
    print(completed.stdout, completed.stderr)
    return completed, path.read_text()


def test_list_is_written_between_the_markers(tmp_path):
    completed, text = run(tmp_path, STALE)
    assert completed.returncode == 0
    assert text == CURRENT
    assert "4 cells written" in completed.stdout


def test_second_run_changes_nothing(tmp_path):
    completed, first = run(tmp_path, STALE)
    assert completed.returncode == 0
    completed, second = run(tmp_path, first)
    assert completed.returncode == 0
    assert second == first == CURRENT


def test_current_list_passes_the_check(tmp_path):
    completed, text = run(tmp_path, CURRENT, "--check")
    assert completed.returncode == 0
    assert "lists the 4 cells" in completed.stdout
    assert text == CURRENT


def test_stale_list_fails_the_check(tmp_path):
    completed, text = run(tmp_path, STALE, "--check")
    assert completed.returncode == 1
    assert "does not list the 4 cells" in completed.stdout
    assert text == STALE


def test_one_name_more_or_less_fails_the_check(tmp_path):
    completed, text = run(tmp_path, CURRENT, "--check", moved=MOVED + "u_spare_3\n")
    assert completed.returncode == 1
    completed, text = run(tmp_path, CURRENT, "--check", moved="_00012_\n")
    assert completed.returncode == 1
    assert text == CURRENT


def test_config_without_markers_is_refused(tmp_path):
    config = HEAD + 'except = [\n  "_00001_",\n]\n' + TAIL
    completed, text = run(tmp_path, config)
    assert completed.returncode != 0
    assert "needs one pair of marker lines" in completed.stderr
    assert text == config

    # an end marker alone, or a second begin marker, is refused as well
    for spoiled in (config + END + "\n", STALE.replace(END, BEGIN + "\n" + END)):
        completed, text = run(tmp_path, spoiled, "--check")
        assert completed.returncode != 0
        assert "needs one pair of marker lines" in completed.stderr
        assert text == spoiled


def test_name_with_a_quote_is_refused(tmp_path):
    completed, text = run(tmp_path, STALE, moved='bad"name\n')
    assert completed.returncode != 0
    assert "cannot write the name" in completed.stderr
    assert text == STALE
