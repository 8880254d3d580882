"""Timing view against port figures, sound and spoiled."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "liberty_compare.py"

# Setup and hold over clock slew (rows) and data slew (columns), clock to output
# over clock slew and load; the early clock to output is in the group with an sdf_cond.
VIEW = """/* a small partition */
library (block_slow) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.1,0.3");
    index_2("0.1,0.5");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.1,0.3");
    index_2("0.01,0.05");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0800;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    pin("data_in[0]") {
      direction : input;
      capacitance : 0.0120;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
 values("-0.30,-0.20",\\
 "-0.40,-0.30");
        }
        fall_constraint(check) {
 values("-0.35,-0.25",\\
 "-0.45,-0.35");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
 values("0.60,0.50",\\
 "0.70,0.60");
        }
        fall_constraint(check) {
 values("0.65,0.55",\\
 "0.75,0.65");
        }
      }
    }
    }
    pin("ready") {
      direction : output;
      capacitance : 0.0100;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
 values("1.90,2.10",\\
 "2.10,2.30");
        }
        cell_fall(delay) {
 values("1.80,2.00",\\
 "2.00,2.20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("2.00,2.20",\\
 "2.20,2.40");
        }
        cell_fall(delay) {
 values("1.95,2.15",\\
 "2.15,2.35");
        }
      }
    }
  }
}
"""

# At a clock slew of 0.2 ns, a data slew of 0.3 ns and 0.02 ns of load (0.03 ns with the
# pin's own), each figure lies halfway along both axes of its tables.
FIGURES = {
    ("data_in[0]", "setup"): -0.30,
    ("data_in[0]", "hold"): 0.65,
    ("ready", "output_late"): 2.20,
    ("ready", "output_early"): 2.00,
}


# The same block with a second clock, reg_clk, that launches ready
REG_CLK_PIN = """    pin("reg_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0700;
    }
"""
TWO_CLOCK_VIEW = VIEW.replace('    pin("ready") {', REG_CLK_PIN + '    pin("ready") {').replace(
    'related_pin : "clk";\n        timing_type : rising_edge;', 'related_pin : "reg_clk";\n        timing_type : rising_edge;')
TWO_CLOCKS = {"data_in[0]": "clk", "ready": "reg_clk"}


def write_figures(path, figures=FIGURES, clocks=None):
    """Port figures as the layout writes them, with a clock column when ports are given clocks."""
    if clocks is None:
        lines = ["# clock clk period 8.68 data_slew 0.3 clock_slew 0.2 load 0.02"]
        lines += [f"{port}\t{kind}\t{value:.4f}" for (port, kind), value in sorted(figures.items())]
    else:
        lines = ["# clock clk period 8.68 clock reg_clk period 32.55 data_slew 0.3 clock_slew 0.2 load 0.02"]
        lines += [f"{port}\t{kind}\t{value:.4f}" + (f"\t{clocks[port]}" if port in clocks else "")
                  for (port, kind), value in sorted(figures.items())]
    path.write_text("\n".join(lines) + "\n")
    return path


def compare(tmp_path, figures=FIGURES, view=VIEW, options=(), clocks=None):
    liberty = tmp_path / "block_slow.lib"
    liberty.write_text(view)
    report = tmp_path / "liberty_check.txt"
    figures_path = write_figures(tmp_path / "ports_slow.txt", figures, clocks)
    completed = subprocess.run([sys.executable, str(SCRIPT), "--cell", "block",
                                "--corner", "slow", str(liberty), str(figures_path),
                                *options, "--report", str(report)], capture_output=True, text=True)
    print(completed.stdout, completed.stderr)
    return completed, report.read_text()


def test_matching_view_passes(tmp_path):
    completed, report = compare(tmp_path)
    assert completed.returncode == 0
    assert re.search(r"^slow\s+[-+]0\.0\s+\S+ \w+$", report, re.M)
    assert re.search(r"^PASS$", report, re.M)


def test_changed_arc_fails(tmp_path):
    view = VIEW.replace('"-0.40,-0.30");\n        }\n        fall_constraint', '"-0.40,0.00");\n        }\n        fall_constraint', 1)
    assert view != VIEW
    completed, report = compare(tmp_path, view=view)
    assert completed.returncode == 1
    assert "slow: data_in[0] setup differs by +75.0 ps" in report
    assert re.search(r"^FAIL$", report, re.M)


def test_figure_beyond_the_limit_fails(tmp_path):
    figures = dict(FIGURES)
    figures[("ready", "output_late")] = 2.26
    completed, report = compare(tmp_path, figures)
    assert completed.returncode == 1
    assert "slow: ready output_late differs by -60.0 ps" in report


def test_figure_within_the_limit_passes(tmp_path):
    figures = dict(FIGURES)
    figures[("ready", "output_early")] = 2.04
    completed, report = compare(tmp_path, figures)
    assert completed.returncode == 0
    assert re.search(r"^slow\s+-40\.0\s+ready output_early$", report, re.M)


def test_missing_arc_fails_unless_expected(tmp_path):
    view = VIEW.replace("timing_type : hold_rising;", "timing_type : removal_rising;")
    completed, report = compare(tmp_path, view=view)
    assert completed.returncode == 1
    assert "data_in[0] has no hold arc" in report
    completed, report = compare(tmp_path, view=view, options=("--no-arc", "data_in[0]:hold"))
    assert completed.returncode == 0
    assert "data_in[0] has no hold arc, as expected" in report


def test_untimed_arc_fails(tmp_path):
    figures = {key: value for key, value in FIGURES.items() if key != ("data_in[0]", "hold")}
    completed, report = compare(tmp_path, figures)
    assert completed.returncode == 1
    assert "data_in[0] has a hold arc that the layout does not time" in report


def test_missing_pin_fails(tmp_path):
    figures = dict(FIGURES)
    figures[("data_in[1]", "setup")] = -0.3
    completed, report = compare(tmp_path, figures)
    assert completed.returncode == 1
    assert "data_in[1] has no pin" in report


def test_two_clocks_pass(tmp_path):
    assert TWO_CLOCK_VIEW.count('related_pin : "reg_clk"') == 2
    completed, report = compare(tmp_path, view=TWO_CLOCK_VIEW, clocks=TWO_CLOCKS)
    assert completed.returncode == 0
    assert re.search(r"^slow\s+output_late\s+ready\s+reg_clk\s+2\.2000\s+2\.2000\s+0\.0$", report, re.M)
    assert re.search(r"^slow\s+setup\s+data_in\[0\]\s+clk\s", report, re.M)
    assert re.search(r"^PASS$", report, re.M)


def test_port_timed_on_the_wrong_clock_fails(tmp_path):
    completed, report = compare(tmp_path, view=TWO_CLOCK_VIEW, clocks={"data_in[0]": "clk", "ready": "clk"})
    assert completed.returncode == 1
    assert "slow: ready has no output_late arc against clk" in report
    assert "slow: ready has a output_late arc that the layout does not time against reg_clk" in report
    assert re.search(r"^FAIL$", report, re.M)


def test_line_without_its_clock_fails(tmp_path):
    completed, report = compare(tmp_path, view=TWO_CLOCK_VIEW, clocks={"ready": "reg_clk"})
    assert completed.returncode == 1
    assert "unreadable line: data_in[0]" in report


def compare_lines(tmp_path, lines, view=TWO_CLOCK_VIEW):
    liberty = tmp_path / "block_slow.lib"
    liberty.write_text(view)
    figures_path = tmp_path / "ports_slow.txt"
    header = "# clock clk period 8.68 clock reg_clk period 32.55 data_slew 0.3 clock_slew 0.2 load 0.02"
    figures_path.write_text("\n".join([header] + lines) + "\n")
    report = tmp_path / "liberty_check.txt"
    completed = subprocess.run([sys.executable, str(SCRIPT), "--cell", "block", "--corner", "slow", str(liberty),
                                str(figures_path), "--report", str(report)], capture_output=True, text=True)
    print(completed.stdout, completed.stderr)
    return completed, report.read_text()


def two_clock_lines():
    return [f"{port}\t{kind}\t{value:.4f}\t{TWO_CLOCKS[port]}" for (port, kind), value in sorted(FIGURES.items())]


def test_port_timed_against_a_second_clock_needs_its_arc(tmp_path):
    completed, report = compare_lines(tmp_path, two_clock_lines() + ["data_in[0]\tsetup\t-0.3000\treg_clk"])
    assert completed.returncode == 1
    assert "slow: data_in[0] has no setup arc against reg_clk" in report
    assert re.search(r"^slow\s+setup\s+data_in\[0\]\s+clk\s", report, re.M)


def test_second_line_for_one_clock_fails(tmp_path):
    completed, report = compare_lines(tmp_path, two_clock_lines() + ["data_in[0]\tsetup\t-0.2000\tclk"])
    assert completed.returncode == 1
    assert "a second line for data_in[0] setup against clk" in report
