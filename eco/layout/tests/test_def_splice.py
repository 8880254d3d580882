"""Splice of a routed patch into a patched DEF, sound and refused."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "def_splice.py"

TECH_LEF = """VIA Via1_XY DEFAULT
  LAYER Metal1 ;
  LAYER Via1 ;
  LAYER Metal2 ;
END Via1_XY
VIA Via2_YX DEFAULT
  LAYER Metal2 ;
  LAYER Via2 ;
  LAYER Metal3 ;
END Via2_YX
VIA Via3_XY DEFAULT
  LAYER Metal3 ;
  LAYER Via3 ;
  LAYER Metal4 ;
END Via3_XY
"""

HEAD = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 1 ;
    - via1_array + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + ROWCOL 1 2  ;
END VIAS
"""

# held: kept wiring with a Metal4 hop and a Metal2 run that the branch meets in its middle
KEPT = """    - hold ( u_hold Q ) ( u_load A ) ( spare_nor B ) + USE SIGNAL
      + ROUTED Metal4 ( 10000 2000 ) ( * 9000 )
      NEW Metal2 ( 2000 5000 ) ( 9000 * )
      NEW Metal3 ( 10000 9000 ) Via3_XY
      NEW Metal1 ( 2000 5000 ) Via1_XY ;
"""
OTHER = """    - other ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 4000 )
      NEW Metal1 ( 1000 1000 ) Via1_XY ;
"""
NEW_UNROUTED = """    - fresh ( spare_nor Y ) ( u_join C ) + USE SIGNAL ;
"""
NEW_ROUTED = """    - fresh ( spare_nor Y ) ( u_join C ) + USE SIGNAL
      + ROUTED Metal3 ( 4000 8000 ) ( 7000 * )
      NEW Metal2 ( 4000 8000 ) via2_array
      NEW Metal2 ( 7000 8000 ) Via2_YX ;
"""
# the branch runs on the kept wire's track for 400 nm, then meets it at x = 6000
BRANCH = """    - hold__branch ( PIN hold__anchor ) ( spare_nor B ) + USE SIGNAL
      + ROUTED Metal2 ( 6000 5000 ) ( 6400 * )
      NEW Metal2 ( 6400 5000 ) ( * 7000 )
      NEW Metal1 ( 6400 7000 ) Via1_XY ;
"""
ANCHOR_PIN = """PINS 1 ;
    - hold__anchor + NET hold__branch + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 6000 5000 ) N ;
END PINS
"""
ROUTED_VIAS = """VIAS 2 ;
    - via1_array + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + ROWCOL 1 2  ;
    - via2_array + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + ROWCOL 1 2  ;
END VIAS
"""


def nets_section(*entries):
    return f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\nEND DESIGN\n"


def patched_def(other=OTHER):
    return HEAD + nets_section(KEPT, other, NEW_UNROUTED)


def routed_def(fresh=NEW_ROUTED, branch=BRANCH):
    head = HEAD.replace(HEAD[HEAD.index("VIAS"):], ROUTED_VIAS)
    held_other = "    - other ( u_a Y ) ( u_b A ) + USE SIGNAL ;\n"
    return head + ANCHOR_PIN + nets_section(held_other, fresh, branch)


def run(tmp_path, patched=None, routed=None, start=None):
    (tmp_path / "tech.lef").write_text(TECH_LEF)
    (tmp_path / "patched.def").write_text(patched if patched is not None else patched_def())
    (tmp_path / "routed.def").write_text(routed if routed is not None else routed_def())
    (tmp_path / "start.def").write_text(start if start is not None else HEAD + nets_section(OTHER))
    (tmp_path / "nets.txt").write_text("hold\nfresh\n")
    (tmp_path / "kept.txt").write_text("hold\n")
    command = [sys.executable, str(SCRIPT), "--patched", str(tmp_path / "patched.def"),
               "--routed", str(tmp_path / "routed.def"), "--nets", str(tmp_path / "nets.txt"),
               "--kept", str(tmp_path / "kept.txt"), "--held-layers", "Metal4", "Via3",
               "--lef", str(tmp_path / "tech.lef"), "--start", str(tmp_path / "start.def"),
               "--report", str(tmp_path / "splice.rpt"), "--patch-only", str(tmp_path / "patch_only.def"),
               "--output", str(tmp_path / "spliced.def")]
    return subprocess.run(command, capture_output=True, text=True)


def entry(text, name):
    lines = text.splitlines()
    first = next(i for i, line in enumerate(lines) if line.strip().startswith(f"- {name} "))
    last = next(i for i in range(first, len(lines)) if lines[i].rstrip().endswith(";"))
    return [" ".join(line.split()) for line in lines[first:last + 1]]


def test_splice_keeps_other_nets_and_joins_branch(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    spliced = (tmp_path / "spliced.def").read_text()

    # a net outside the patch keeps its text, a new net takes its routed entry
    assert entry(spliced, "other") == entry(patched_def(), "other")
    assert entry(spliced, "fresh") == entry(NEW_ROUTED, "fresh")

    # the new via joins the VIAS section, which counts it
    assert "VIAS 2 ;" in spliced
    assert "- via2_array + VIARULE via2Array" in spliced

    # the kept net keeps its Metal4 hop; its Metal2 run is split where the
    # branch meets it, and the branch's stretch on that track is dropped
    hold = entry(spliced, "hold")
    assert "+ ROUTED Metal4 ( 10000 2000 ) ( * 9000 )" in hold
    assert "NEW Metal3 ( 10000 9000 ) Via3_XY" in hold
    assert "NEW Metal2 ( 2000 5000 ) ( 6400 * )" in hold
    assert "NEW Metal2 ( 6400 5000 ) ( 9000 * )" in hold
    assert not any("( 6000 5000 ) ( 6400 * )" in line for line in hold)
    assert "NEW Metal2 ( 6400 5000 ) ( * 7000 )" in hold
    assert hold[-1].endswith(";") and sum(line.endswith(";") for line in hold) == 1
    assert "hold__branch" not in spliced and "hold__anchor" not in spliced

    # the picture's DEF holds the patch's wiring alone
    alone = (tmp_path / "patch_only.def").read_text()
    assert entry(alone, "other") == ["- other ( u_a Y ) ( u_b A ) + USE SIGNAL ;"]
    assert entry(alone, "hold") == hold
    report = (tmp_path / "splice.rpt").read_text()
    assert "1 nets outside the patch read as in the start DEF" in report
    assert "1 via definitions added: via2_array" in report


def test_new_wiring_on_held_layer_refused(tmp_path):
    climbing = NEW_ROUTED.replace("NEW Metal2 ( 7000 8000 ) Via2_YX", "NEW Metal3 ( 7000 8000 ) Via3_XY")
    result = run(tmp_path, routed=routed_def(fresh=climbing))
    assert result.returncode != 0
    assert "net fresh has new wiring on held layers: Metal3 ( 7000 8000 ) Via3_XY" in result.stderr


def test_other_net_changed_refused(tmp_path):
    moved = OTHER.replace("( * 4000 )", "( * 4400 )")
    result = run(tmp_path, patched=patched_def(other=moved))
    assert result.returncode != 0
    assert "1 nets outside the patch differ from the start DEF, first other" in result.stderr


def test_branch_to_foreign_pin_refused(tmp_path):
    stray = BRANCH.replace("( spare_nor B )", "( spare_nand A )")
    result = run(tmp_path, routed=routed_def(branch=stray))
    assert result.returncode != 0
    assert "branch hold__branch has pins that net hold lacks" in result.stderr


def test_routed_net_with_other_pins_refused(tmp_path):
    rewired = NEW_ROUTED.replace("( u_join C )", "( u_join D )")
    result = run(tmp_path, routed=routed_def(fresh=rewired))
    assert result.returncode != 0
    assert "net fresh has other pins in the routed DEF" in result.stderr
