"""Stricter antenna deck on a small layout and on written reports."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "strict_antenna.py"
sys.path.insert(0, str(ROOT / "scripts"))
import strict_antenna  # noqa: E402

KIT_DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / strict_antenna.KIT_DECK

REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>'Ant.b_Metal2'</name></category>
  <category><name>'Ant.d_Via1'</name></category>
 </categories>
 <items>
{items}
 </items>
</report-database>
"""

ITEM = """  <item>
   <category>'{category}'</category>
   <cell>T</cell>
   <values>
    <value>polygon: (0,0;0,1;1,1;1,0)</value>
    <value>[#{key}] float: {ratio}</value>
   </values>
  </item>"""


def run_report(tmp_path, items):
    report = tmp_path / "t.lyrdb"
    report.write_text(REPORT.format(items="\n".join(items)))
    result = tmp_path / "t.result"
    completed = subprocess.run([sys.executable, str(SCRIPT), "--gds", "unused", "--topcell", "T", "--work",
                                str(tmp_path / "work"), "--result", str(result), "--report-only", str(report)],
                               capture_output=True, text=True)
    print(completed.stdout)
    return completed, result.read_text()


def test_report_without_markers_passes(tmp_path):
    completed, result = run_report(tmp_path, [])
    assert completed.returncode == 0
    assert result.startswith("pass\t0 markers")


def test_ratio_within_a_tenth_stands(tmp_path):
    completed, result = run_report(tmp_path, [ITEM.format(category="Ant.b_Metal2", key="sum_m1_m2", ratio=215.0)])
    assert completed.returncode == 0
    assert "worst metal ratio 215.0" in result


def test_ratio_above_220_fails(tmp_path):
    completed, result = run_report(tmp_path, [ITEM.format(category="Ant.b_Metal2", key="sum_m1_m2", ratio=250.0)])
    assert completed.returncode == 1
    assert result.startswith("fail")
    assert "Ant.b_Metal2: ratio 250.0" in result


def test_via_ratio_above_22_fails(tmp_path):
    completed, result = run_report(tmp_path, [ITEM.format(category="Ant.d_Via1", key="sum_v1", ratio=30.0)])
    assert completed.returncode == 1


def test_marker_without_ratio_fails(tmp_path):
    completed, result = run_report(tmp_path, [ITEM.format(category="Ant.b_Metal2", key="other", ratio=1.0)])
    assert completed.returncode == 1
    assert "1 unread" in result


def test_report_without_categories_fails(tmp_path):
    report = tmp_path / "t.lyrdb"
    report.write_text("<report-database><categories/><items/></report-database>")
    result = tmp_path / "t.result"
    completed = subprocess.run([sys.executable, str(SCRIPT), "--gds", "unused", "--topcell", "T", "--work",
                                str(tmp_path / "work"), "--result", str(result), "--report-only", str(report)],
                               capture_output=True, text=True)
    assert completed.returncode == 1
    assert "no Ant.b category" in result.read_text()


def test_changed_kit_deck_is_refused(tmp_path):
    deck = tmp_path / "antenna.drc"
    deck.write_text("script_dir = 'x'\nput('has_diode', area(d) > 0.16 ? 1 : 0)\n")
    with pytest.raises(SystemExit):
        strict_antenna.derive_deck(str(deck), str(tmp_path / "strict.drc"))


def draw_gate_behind_metal2(path):
    """A gate whose 400 um2 Metal2 plate meets its driver's drain only on Metal3."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("T")
    shapes = {name: top.shapes(layout.layer(*number)) for name, number in
              {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
               "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0)}.items()}
    # gate and its poly contact
    shapes["activ"].insert(db.Box(0, 0, 1000, 2000))
    shapes["poly"].insert(db.Box(-1200, 900, 1500, 1030))
    shapes["poly"].insert(db.Box(-1200, 800, -500, 1130))
    shapes["cont"].insert(db.Box(-1000, 885, -840, 1045))
    shapes["metal1"].insert(db.Box(-1100, 785, -700, 1145))
    shapes["via1"].insert(db.Box(-1010, 870, -820, 1060))
    # the plate, then Metal3 to the driver
    shapes["metal2"].insert(db.Box(-1200, 700, 38800, 10700))
    shapes["via2"].insert(db.Box(38000, 9000, 38190, 9190))
    shapes["metal3"].insert(db.Box(37000, 8000, 50000, 9500))
    shapes["activ"].insert(db.Box(49000, 0, 51000, 2000))
    shapes["cont"].insert(db.Box(49500, 500, 49660, 660))
    shapes["metal1"].insert(db.Box(49400, 400, 49800, 800))
    shapes["via1"].insert(db.Box(49490, 490, 49680, 680))
    shapes["metal2"].insert(db.Box(49400, 400, 49800, 9500))
    shapes["via2"].insert(db.Box(49500, 9000, 49690, 9190))
    layout.write(str(path))


@pytest.mark.skipif(shutil.which("klayout") is None or not KIT_DECK.is_file(), reason="needs KLayout and the kit's deck")
def test_deck_flags_plate_that_only_metal3_protects(tmp_path):
    pytest.importorskip("klayout.db")
    gds = tmp_path / "plate.gds"
    draw_gate_behind_metal2(gds)
    result = tmp_path / "plate.result"
    completed = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(gds), "--topcell", "T", "--work",
                                str(tmp_path / "work"), "--result", str(result), "--threads", "1"],
                               capture_output=True, text=True)
    print(completed.stdout, completed.stderr)
    assert completed.returncode == 1
    text = result.read_text()
    assert text.startswith("fail")
    assert "Ant.b_Metal2: ratio" in text
