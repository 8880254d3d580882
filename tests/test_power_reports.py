"""Power reports on two small runs, sound, overloaded and broken."""

import json
import os
import struct
import subprocess
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_reports.py"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"

# Each rail has a 2 um Metal5 strap and a 4 um TopMetal1 strap joined by a via of 4 cuts.
# Half the LEF limits: Metal5 2 mA, TopVia1 2.8 mA, TopMetal1 30 mA.
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {size}000 {size}000 ) ;
VIAS 1 ;
    - via5_6_2000_2000_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 530 420  + ROWCOL 1 4  ;
END VIAS
COMPONENTS {count} ;
{components}
END COMPONENTS
SPECIALNETS 2 ;
{nets}
END SPECIALNETS
END DESIGN
"""

NET = """    - {net} ( * {net} ) + USE {use}
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 {y}000 ) ( {size}000 {y}000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( {x}000 0 ) ( {x}000 {size}000 )
      NEW Metal5 0 + SHAPE STRIPE ( {x}000 {y}000 ) via5_6_2000_2000_1_4_840_840 ;"""

PARTITION_LEF = """VERSION 5.8 ;
MACRO antenna_pair
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 48 0 52 100 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 68 0 72 100 ;
    END
  END VSS
END antenna_pair
END LIBRARY
"""


def write_level(folder, design, size, components, straps, nodes, strap_ma, stated_mv=None):
    """A run folder: DEF, segment currents, node voltages and the report's drop of each rail."""
    (folder / "layout").mkdir(parents=True, exist_ok=True)
    (folder / "ir").mkdir(exist_ok=True)
    lines = [f"    - {name} {master} + {'FIXED' if master == 'antenna_pair' else 'PLACED'} ( {x}000 {y}000 ) {turn} ;"
             for name, (master, x, y, turn) in components.items()]
    nets = [NET.format(net=net, use="POWER" if net == "VDD" else "GROUND", x=x, y=y, size=size)
            for net, (x, y) in straps.items()]
    (folder / "layout" / "final.def").write_text(DEF.format(design=design, size=size, count=len(lines),
                                                            components="\n".join(lines), nets="\n".join(nets)))
    items = []
    for net, (x, y) in straps.items():
        amperes = f"{strap_ma * 1e-3:.3e}"
        (folder / "ir" / f"{net}.current.csv").write_text("\n".join([
            "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current",
            f"Metal5,0.0000,{y}.0000,Metal5,{x}.0000,{y}.0000,{amperes}",
            f"Metal5,{x}.0000,{y}.0000,TopMetal1,{x}.0000,{y}.0000,{amperes}",
            f"TopMetal1,{x}.0000,{y}.0000,TopMetal1,{x}.0000,{size}.0000,{amperes}"]) + "\n")
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for name, (nx, ny, drop_mv) in nodes.items():
            volts = (1.2 - drop_mv * 1e-3) if net == "VDD" else drop_mv * 1e-3
            rows.append(f"{name},{net},Metal1,{nx:.4f},{ny:.4f},{volts:.6f}")
        (folder / "ir" / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
        worst = stated_mv if stated_mv is not None else max(drop for _, _, drop in nodes.values())
        items.append({"name": f"drop/{net}", "status": "pass",
                      "text": f"{worst / 12:.5g} % (at most 1), {worst:.3g} mV at u_cell (20, 50)"})
    report = {"name": design, "verdict": "PASS", "inputs": {},
              "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": ["static"]},
                         "power": {"status": "pass", "items": [], "figures": {"power_mw": {"value": 1.5}}}}}
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def write_runs(tmp_path, top_mv=None, strap_ma=1.0, stated_mv=None):
    """The partition with a filler at its worst node, and a top with two copies of it."""
    write_level(tmp_path / "pair", "antenna_pair", 100,
                {"u_cell": ("sg13g2_inv_1", 20, 50, "N"), "FILLER_0": ("sg13g2_fill_1", 22, 50, "N")},
                {"VDD": (50, 10), "VSS": (70, 30)},
                {"u_cell": (20.0, 50.0, 0.4), "FILLER_0": (22.0, 50.0, 0.5)}, strap_ma, stated_mv)
    top_mv = top_mv or {"u_pair0": 1.0, "u_pair1": 1.5, "u_top": 2.0}
    places = {"u_pair0": (60.0, 60.0), "u_pair1": (200.0, 60.0), "u_top": (130.0, 200.0)}
    write_level(tmp_path / "top", "tracker_top", 300,
                {"u_pair0": ("antenna_pair", 10, 10, "N"), "u_pair1": ("antenna_pair", 150, 10, "FN"),
                 "u_top": ("sg13g2_buf_1", 130, 200, "N")},
                {"VDD": (130, 250), "VSS": (140, 270)},
                {name: (*places[name], drop) for name, drop in top_mv.items()}, 1.0)
    (tmp_path / "antenna_pair.lef").write_text(PARTITION_LEF)
    return tmp_path


def run(tmp_path):
    out = tmp_path / "power"
    command = [sys.executable, str(SCRIPT), "--partition", f"antenna_pair={tmp_path / 'pair'}",
               "--top", f"tracker_top={tmp_path / 'top'}", "--lef", str(TECH_LEF),
               "--partition-lef", str(tmp_path / "antenna_pair.lef"), "--net", "VDD", "--net", "VSS", "--out", str(out)]
    completed = subprocess.run(command, capture_output=True, text=True)
    print(completed.stdout, completed.stderr)
    return completed, out


def read_png(path):
    """Width, height and palette indexes of a PNG, with every chunk's CRC checked."""
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    position, chunks = 8, {}
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        assert struct.unpack(">I", data[position + 8 + length:position + 12 + length])[0] == zlib.crc32(kind + body)
        chunks[kind] = chunks.get(kind, b"") + body
        position += 12 + length
    width, height, depth, colour = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
    assert (depth, colour) == (8, 3)
    rows = zlib.decompress(chunks[b"IDAT"])
    assert len(rows) == height * (width + 1)
    return [rows[row * (width + 1) + 1:(row + 1) * (width + 1)] for row in range(height)]


def test_sound_runs_pass(tmp_path):
    completed, out = run(write_runs(tmp_path))
    assert completed.returncode == 0
    pair = (out / "antenna_pair.rpt").read_text()
    # the filler holds the worst node, 0.5 mV at peak, 0.625 mV at 1.25 times
    assert "0.500    0.625  0.0521  (22.00, 50.00) Metal1" in pair
    assert "FILLER_0 (sg13g2_fill_1), next to u_cell (sg13g2_inv_1)" in pair
    # u_pair1: (0.5 + 1.5) mV at 1.25 times is 2.5 mV, and its worst point is mirrored into the top
    assert "u_pair1           0.625    1.875    2.500  0.2083  (228.00, 60.00)" in pair
    # 1 mA at 1.25 times on a Metal5 limit of 2 mA
    assert "VDD   Metal5       62.5%" in pair
    assert "VDD   Metal2           -         -         -  no supply element" in pair
    assert "power reports: PASS" in (out / "summary.rpt").read_text()


def test_drop_maps_are_small_pictures(tmp_path):
    completed, out = run(write_runs(tmp_path))
    assert completed.returncode == 0
    for name in ("antenna_pair-drop-VDD.png", "antenna_pair-drop-VSS.png", "tracker_top-drop-VDD.png",
                 "tracker_top-drop-VSS.png"):
        print(f"reading {name}")
        assert (out / name).stat().st_size < 300_000
        rows = read_png(out / name)
        assert len(rows[0]) == 912 and len(rows) == 974

    # 8.8 px a um below a 30 px title and beside a 16 px margin: u_cell (20, 50) has the least drop
    # and the filler (22, 50) the most, which is ringed in black around a black centre
    rows = read_png(out / "antenna_pair-drop-VDD.png")
    assert rows[469][192] == 16
    assert rows[469][209] == 1 and rows[469][219] == 1
    # at 2.93 px a um, (60, 80) of the top lies in u_pair0, which is grey but for its own node
    assert read_png(out / "tracker_top-drop-VDD.png")[30 + 879 - 234][16 + 176] == 2


def test_drop_over_the_limit_fails(tmp_path):
    # (0.5 + 19) mV at 1.25 times is 24.4 mV, 2.03% of 1.2 V
    completed, out = run(write_runs(tmp_path, top_mv={"u_pair0": 1.0, "u_pair1": 19.0, "u_top": 19.5}))
    assert completed.returncode == 1
    summary = (out / "summary.rpt").read_text()
    assert "over: VDD drop with the levels added at 2.031%" in summary
    assert "power reports: FAIL" in summary
    assert "VDD   u_pair1           0.625   23.750   24.375  2.0312  (228.00, 60.00)                  FAIL" in (
        out / "tracker_top.rpt").read_text()


def test_current_over_the_limit_fails(tmp_path):
    # 1.7 mA at 1.25 times is 2.125 mA against 2 mA on the Metal5 strap
    completed, out = run(write_runs(tmp_path, strap_ma=1.7))
    assert completed.returncode == 1
    summary = (out / "summary.rpt").read_text()
    assert "over: antenna_pair VDD Metal5 at 106.2%" in summary
    assert "over: antenna_pair VSS Metal5 at 106.2%" in summary
    assert "TopVia1" not in summary


def test_missing_voltage_file_fails(tmp_path):
    (write_runs(tmp_path) / "pair" / "ir" / "VSS.voltage.csv").unlink()
    completed, out = run(tmp_path)
    assert completed.returncode == 1
    assert "VSS.voltage.csv is missing" in (out / "summary.rpt").read_text()
    assert not (out / "antenna_pair.rpt").exists()


def test_missing_run_folder_fails(tmp_path):
    write_runs(tmp_path)
    (tmp_path / "top").rename(tmp_path / "elsewhere")
    completed, out = run(tmp_path)
    assert completed.returncode == 1
    assert f"run folder {tmp_path / 'top'} is missing" in (out / "summary.rpt").read_text()


def test_unreadable_voltage_line_fails(tmp_path):
    path = write_runs(tmp_path) / "top" / "ir" / "VDD.voltage.csv"
    path.write_text(path.read_text().replace("200.0000,60.0000", "200.0000,sixty"))
    completed, out = run(tmp_path)
    assert completed.returncode == 1
    assert "VDD.voltage.csv:3: unreadable node" in (out / "summary.rpt").read_text()


def test_unreadable_current_line_fails(tmp_path):
    path = write_runs(tmp_path) / "pair" / "ir" / "VSS.current.csv"
    path.write_text(path.read_text().replace("TopMetal1,70.0000,30.0000,", "TopMetal1,70.0000,thirty,"))
    completed, out = run(tmp_path)
    assert completed.returncode == 1
    assert "VSS.current.csv: unreadable row" in (out / "summary.rpt").read_text()


def test_unreadable_report_fails(tmp_path):
    (write_runs(tmp_path) / "top" / "report.json").write_text('{"checks": ')
    completed, out = run(tmp_path)
    assert completed.returncode == 1
    assert "is not JSON" in (out / "summary.rpt").read_text()


def test_report_that_disagrees_with_the_voltages_fails(tmp_path):
    completed, out = run(write_runs(tmp_path, stated_mv=0.8))
    assert completed.returncode == 1
    assert "has its worst drop at 0.5 mV" in (out / "summary.rpt").read_text()


def test_changed_abstract_is_named(tmp_path):
    report_path = write_runs(tmp_path) / "top" / "report.json"
    report = json.loads(report_path.read_text())
    report["inputs"] = {"build/antenna_pair/abstract/antenna_pair.lef": "0" * 64}
    report_path.write_text(json.dumps(report))
    completed, out = run(tmp_path)
    assert completed.returncode == 0
    assert "warning: " in (out / "summary.rpt").read_text()

    # the run's own copy of the view has the same supply pins, so no warning
    view = tmp_path / "top" / "macros" / "antenna_pair" / "signoff_view.lef"
    view.parent.mkdir(parents=True)
    view.write_text(PARTITION_LEF.replace("antenna_pair", "signoff_view"))
    completed, out = run(tmp_path)
    assert completed.returncode == 0
    assert "warning: " not in (out / "summary.rpt").read_text()
    assert "but not in its size or supply pins" in completed.stdout
