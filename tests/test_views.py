"""Abstract and constraint checks on a small level, sound and spoiled."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_views.py"

PIN = """  PIN {name}
    DIRECTION {direction} ;
    USE {use} ;
    PORT
      LAYER {layer} ;
        RECT  {rect} ;
    END
  END {name}
"""

PINS = {
    "clk": ("INPUT", "SIGNAL", "Metal4", "30 0 30.4 1"),
    "data_in[0]": ("INPUT", "SIGNAL", "Metal2", "10 0 10.2 0.72"),
    "data_in[1]": ("INPUT", "SIGNAL", "Metal2", "12 0 12.2 0.72"),
    "ready": ("OUTPUT", "SIGNAL", "Metal3", "99.28 20 100 20.2"),
    "VDD": ("INOUT", "POWER", "TopMetal1", "20 0 24 50"),
    "VSS": ("INOUT", "GROUND", "TopMetal1", "40 0 44 50"),
}

NETLIST = """module block (clk,
    ready,
    data_in);
 input clk;
 output ready;
 input [1:0] data_in;

 sg13g2_buf_1 u_buffer (.A(clk),
    .X(ready));
endmodule
"""

LAYOUT = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -25000 ) ( 2000 25000 )
        + FIXED ( 22000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -25000 ) ( 2000 25000 )
        + FIXED ( 42000 25000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 30200 500 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 10100 360 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -360 ) ( 100 360 )
      + PLACED ( 12100 360 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 99640 20100 ) E ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 22000 0 ) ( 22000 50000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 42000 0 ) ( 42000 50000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_buffer A ) + USE SIGNAL
      + ROUTED Metal4 ( 30200 0 ) ( 30200 9000 ) Via3_YX
      NEW Metal3 ( 30200 9000 ) ( 60000 9000 ) ;
    - ready ( PIN ready ) ( u_buffer X ) + USE SIGNAL
      + ROUTED Metal2 ( 60000 9000 ) ( 60000 20100 ) Via2_YX
      NEW Metal3 ( 60000 20100 ) ( 100000 20100 ) ;
END NETS
END DESIGN
"""

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4"]


def write_lef(path, pins=PINS, obstructed=OBSTRUCTED):
    text = "VERSION 5.8 ;\nMACRO block\n  CLASS BLOCK ;\n  SIZE 100 BY 50 ;\n"
    for name, (direction, use, layer, rect) in pins.items():
        text += PIN.format(name=name, direction=direction, use=use, layer=layer, rect=rect)
    text += "  OBS\n" + "".join(f"    LAYER {layer} ;\n     RECT  0 0 100 50 ;\n" for layer in obstructed) + "  END\n"
    text += "END block\nEND LIBRARY\n"
    path.write_text(text)
    return path


def check_lef(tmp_path, lef, options=("--open-layer", "TopMetal1")):
    netlist = tmp_path / "block.v"
    netlist.write_text(NETLIST)
    layout = tmp_path / "block.def"
    layout.write_text(LAYOUT)
    report = tmp_path / "lef_check.txt"
    completed = subprocess.run([sys.executable, str(SCRIPT), "lef", "--cell", "block", "--lef", str(lef),
                                "--netlist", str(netlist), "--layout", str(layout),
                                "--supply", "VDD:POWER:TopMetal1", "--supply", "VSS:GROUND:TopMetal1", *options,
                                "--report", str(report)], capture_output=True, text=True)
    print(completed.stdout)
    return completed, report.read_text()


def test_sound_abstract_passes(tmp_path):
    completed, report = check_lef(tmp_path, write_lef(tmp_path / "block.lef"))
    assert completed.returncode == 0
    assert "signal pins: 4 of 4 ports, on Metal2, Metal3, Metal4" in report
    assert "TopMetal1: no obstruction, on purpose" in report
    assert report.rstrip().endswith("PASS")


def test_missing_signal_pin_fails(tmp_path):
    pins = {name: pin for name, pin in PINS.items() if name != "data_in[1]"}
    completed, report = check_lef(tmp_path, write_lef(tmp_path / "block.lef", pins))
    assert completed.returncode == 1
    assert "port data_in[1] has no pin" in report


def test_missing_supply_pin_fails(tmp_path):
    pins = {name: pin for name, pin in PINS.items() if name != "VSS"}
    completed, report = check_lef(tmp_path, write_lef(tmp_path / "block.lef", pins))
    assert completed.returncode == 1
    assert "supply VSS has no pin" in report


def test_missing_obstruction_fails(tmp_path):
    completed, report = check_lef(tmp_path, write_lef(tmp_path / "block.lef", obstructed=["Metal1", "Metal2", "Metal4"]))
    assert completed.returncode == 1
    assert "Metal3 is in use but has no obstruction" in report


def test_open_supply_layer_needs_a_reason(tmp_path):
    completed, report = check_lef(tmp_path, write_lef(tmp_path / "block.lef"), options=())
    assert completed.returncode == 1
    assert "TopMetal1 is in use but has no obstruction" in report


def test_open_signal_layer_fails(tmp_path):
    obstructed = ["Metal1", "Metal2", "Metal4"]
    completed, report = check_lef(tmp_path, write_lef(tmp_path / "block.lef", obstructed=obstructed),
                                  options=("--open-layer", "TopMetal1", "--open-layer", "Metal3"))
    assert completed.returncode == 1
    assert "Metal3 is left open but carries signal wires" in report


def test_moved_pin_fails(tmp_path):
    pins = dict(PINS)
    pins["data_in[0]"] = ("INPUT", "SIGNAL", "Metal2", "14 0 14.2 0.72")
    completed, report = check_lef(tmp_path, write_lef(tmp_path / "block.lef", pins))
    assert completed.returncode == 1
    assert "pin data_in[0] lies otherwise than in the layout" in report


def test_pin_off_the_edge_fails(tmp_path):
    pins = dict(PINS)
    pins["ready"] = ("OUTPUT", "SIGNAL", "Metal3", "90 20 90.72 20.2")
    completed, report = check_lef(tmp_path, write_lef(tmp_path / "block.lef", pins))
    assert completed.returncode == 1
    assert "pin ready has a shape off the outline's edge" in report


def test_wrong_direction_fails(tmp_path):
    pins = dict(PINS)
    pins["ready"] = ("INPUT", "SIGNAL", "Metal3", "99.28 20 100 20.2")
    completed, report = check_lef(tmp_path, write_lef(tmp_path / "block.lef", pins))
    assert completed.returncode == 1
    assert "pin ready is INPUT, the port OUTPUT" in report


SOUND_SDC = """# generated
current_design block
create_clock -name clk -period 8.6800 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 4.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane.q$_DFF_PP0_/CLK}] [get_ports {data_in[0]}]
set_output_delay 4.3000 -clock [get_clocks {clk}] -max -add_delay [get_ports {ready}]
set_timing_derate -late 1.0500
"""

SLACKS = "slow\t0.7893\t0.2063\nfast\t3.4682\t0.0943\n"


def check_sdc(tmp_path, sdc_text, written_slacks=SLACKS):
    sdc = tmp_path / "block_func.sdc"
    sdc.write_text(sdc_text)
    source = tmp_path / "func_source.slack"
    source.write_text(SLACKS)
    written = tmp_path / "func_written.slack"
    written.write_text(written_slacks)
    report = tmp_path / "sdc_check.txt"
    completed = subprocess.run([sys.executable, str(SCRIPT), "sdc", "--mode", "func", str(sdc), str(source), str(written),
                                "--report", str(report)], capture_output=True, text=True)
    print(completed.stdout)
    return completed, report.read_text()


def test_resolved_constraints_pass(tmp_path):
    completed, report = check_sdc(tmp_path, SOUND_SDC)
    assert completed.returncode == 0
    assert "func: " in report and ", 2 port delays" in report
    assert "func slow setup: worst slack 0.7893 ns from the source, 0.7893 ns read back" in report


def test_sourced_budget_file_fails(tmp_path):
    completed, report = check_sdc(tmp_path, SOUND_SDC + "source /opt/signoff/sdc.tcl\n")
    assert completed.returncode == 1
    assert "sources a file" in report
    assert "names a path of the sign-off installation or the flow" in report


def test_unresolved_budget_fails(tmp_path):
    completed, report = check_sdc(tmp_path, SOUND_SDC + "set_input_delay {*}$core -max 4.3 [get_ports {data_in[1]}]\n")
    assert completed.returncode == 1
    assert "reads a Tcl variable" in report
    assert "the port delay is no number" in report


def test_changed_slack_fails(tmp_path):
    completed, report = check_sdc(tmp_path, SOUND_SDC, written_slacks="slow\t0.7893\t0.2063\nfast\t3.4682\t0.0421\n")
    assert completed.returncode == 1
    assert "func fast hold: worst slack 0.0421 ns read back against 0.0943 ns" in report
