"""Current density check on a small grid, sound and overloaded."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "electromigration.py"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"

# A Metal5 strap of 2 um with a TopMetal1 strap of 4 um over it, joined by a via of 4 cuts, and a
# TopMetal1 supply pin of the block, which the solver takes as a wire.
# Half the LEF limits: Metal5 2 mA/um, so 2 mA; TopMetal1 15 mA/um, so 30 mA; TopVia1 1.4 mA a cut, so 2.8 mA.
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_2000_2000_1_{cuts}_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 530 420  + ROWCOL 1 {cuts}  ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -5000 ) ( 2000 5000 )
        + FIXED ( 80000 95000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 10000 ) via5_6_2000_2000_1_{cuts}_840_840 ;
END SPECIALNETS
END DESIGN
"""


def write_case(folder, strap_ma, cuts=4, stray=False):
    """The DEF and the solver's segment currents, in amperes."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "grid.def").write_text(DEF.format(cuts=cuts))
    rows = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current",
            f"Metal5,0.0000,10.0000,Metal5,50.0000,10.0000,{strap_ma * 1e-3:.3e}",
            "Metal5,50.0000,10.0000,Metal5,100.0000,10.0000,1.000e-04",
            f"Metal5,50.0000,10.0000,TopMetal1,50.0000,10.0000,{strap_ma * 1e-3:.3e}",
            "TopMetal1,50.0000,10.0000,TopMetal1,50.0000,100.0000,2.000e-03",
            "TopMetal1,80.0000,91.0000,TopMetal1,80.0000,99.0000,1.000e-04"]
    if stray:
        rows.append("Metal5,10.0000,30.0000,Metal5,20.0000,30.0000,1.000e-06")
    (folder / "VDD.current.csv").write_text("\n".join(rows) + "\n")
    return folder


def run(folder):
    result = folder / "em.result"
    command = [sys.executable, str(SCRIPT), "--level", "grid", "--def", str(folder / "grid.def"), "--lef", str(TECH_LEF),
               "--currents", str(folder), "--net", "VDD", "--result", str(result)]
    completed = subprocess.run(command, capture_output=True, text=True)
    print(completed.stdout)
    return completed, result.read_text()


def test_sound_grid_passes(tmp_path):
    completed, result = run(write_case(tmp_path, strap_ma=1.5))
    assert completed.returncode == 0
    # 1.5 mA at 1.25 times is 1.875 mA against 2 mA on the strap
    assert "93.8%" in completed.stdout
    assert result.startswith("pass\tworst 93.8%")
    assert "4.00 um wide at (80.00, 91.00)" in completed.stdout


def test_overloaded_strap_fails(tmp_path):
    completed, result = run(write_case(tmp_path, strap_ma=1.7))
    assert completed.returncode == 1
    assert "OVER" in completed.stdout
    assert result.startswith("fail\tworst 106.2%")


def test_via_with_one_cut_fails(tmp_path):
    completed, result = run(write_case(tmp_path, strap_ma=1.0, cuts=1))
    assert completed.returncode == 1
    assert "(1 cuts)" in completed.stdout
    assert "1 over" in result


def test_segment_off_the_grid_fails(tmp_path):
    completed, result = run(write_case(tmp_path, strap_ma=1.0, stray=True))
    assert completed.returncode == 1
    assert "lie on no wire" in result


def test_missing_currents_fail(tmp_path):
    folder = write_case(tmp_path, strap_ma=1.0)
    (folder / "VDD.current.csv").unlink()
    completed, result = run(folder)
    assert completed.returncode == 1
    assert "is missing" in result


# Nine single-cut vias in a 3 x 3 array where the straps cross, which the solver joins into one
# element at its Metal5 node; the element carries the current of all nine.
ARRAY_VIAS = "\n".join(
    f"      NEW Metal5 0 + SHAPE STRIPE ( {50000 + dx} {10000 + dy} ) via5_6_2000_2000_1_1_840_840"
    for dx in (-840, 0, 840) for dy in (-840, 0, 840))


def write_array_case(folder, element_ma):
    folder.mkdir(parents=True, exist_ok=True)
    text = DEF.format(cuts=1).replace(
        "      NEW Metal5 0 + SHAPE STRIPE ( 50000 10000 ) via5_6_2000_2000_1_1_840_840 ;", ARRAY_VIAS + " ;")
    (folder / "grid.def").write_text(text)
    rows = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current",
            "Metal5,0.0000,10.0000,Metal5,50.0000,10.0000,1.000e-03",
            f"Metal5,50.0000,10.0000,TopMetal1,52.0000,12.0000,{element_ma * 1e-3:.3e}",
            "TopMetal1,52.0000,12.0000,TopMetal1,52.0000,100.0000,1.000e-03",
            "TopMetal1,80.0000,91.0000,TopMetal1,80.0000,99.0000,1.000e-04"]
    (folder / "VDD.current.csv").write_text("\n".join(rows) + "\n")
    return folder


def test_joined_element_is_shared_over_its_cuts(tmp_path):
    # 4.5 mA at 1.25 times over nine cuts is 0.625 mA a cut against 0.7 mA
    completed, result = run(write_array_case(tmp_path, element_ma=4.5))
    assert completed.returncode == 0
    assert "TopVia1     89.3%" in completed.stdout


def test_joined_element_over_its_cuts_fails(tmp_path):
    # 5.4 mA at 1.25 times over nine cuts is 0.75 mA a cut against 0.7 mA
    completed, result = run(write_array_case(tmp_path, element_ma=5.4))
    assert completed.returncode == 1
    assert "9 over" in result
