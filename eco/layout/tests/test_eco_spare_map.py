"""Spare map of a small register block: taps proved, term mapped, bad inputs refused."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_spare_map.py"

LIBERTY = """library (spare_cells) {
  cell (sg13g2_inv_1) { pin (Y) { direction : output; function : "!A"; } pin (A) { direction : input; } }
  cell (sg13g2_nand2_1) {
    pin (Y) { direction : output; function : "!(A*B)"; } pin (A) { direction : input; } pin (B) { direction : input; }
  }
  cell (sg13g2_nor2_1) {
    pin (Y) { direction : output; function : "!(A+B)"; } pin (A) { direction : input; } pin (B) { direction : input; }
  }
  cell (sg13g2_a21oi_1) {
    pin (Y) { direction : output; function : "!((A1*A2)+B1)"; }
    pin (A1) { direction : input; } pin (A2) { direction : input; } pin (B1) { direction : input; }
  }
  cell (sg13g2_o21ai_1) {
    pin (Y) { direction : output; function : "!((A1+A2)*B1)"; }
    pin (A1) { direction : input; } pin (A2) { direction : input; } pin (B1) { direction : input; }
  }
  cell (sg13g2_a22oi_1) {
    pin (Y) { direction : output; function : "!((A1*A2)+(B1*B2))"; }
    pin (A1) { direction : input; } pin (A2) { direction : input; }
    pin (B1) { direction : input; } pin (B2) { direction : input; }
  }
  cell (sg13g2_mux2_1) {
    pin (X) { direction : output; function : "(!S*A0)+(S*A1)"; }
    pin (A0) { direction : input; } pin (A1) { direction : input; } pin (S) { direction : input; }
  }
  cell (sg13g2_dfrbpq_1) {
    pin (Q) { direction : output; } pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; } pin (RESET_B) { direction : input; }
  }
  cell (sg13g2_sdfrbpq_1) {
    pin (Q) { direction : output; } pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; } pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; } pin (SCE) { direction : input; }
  }
  cell (sg13g2_tiehi) { pin (L_HI) { direction : output; function : "1"; } }
  cell (sg13g2_tielo) { pin (L_LO) { direction : output; function : "0"; } }
}
"""

SIZES = {"sg13g2_inv_1": 0.96, "sg13g2_nand2_1": 1.44, "sg13g2_nor2_1": 1.44, "sg13g2_a21oi_1": 1.92,
         "sg13g2_o21ai_1": 1.92, "sg13g2_a22oi_1": 2.4, "sg13g2_mux2_1": 4.32, "sg13g2_dfrbpq_1": 12.0,
         "sg13g2_sdfrbpq_1": 15.0, "sg13g2_tiehi": 1.44, "sg13g2_tielo": 1.44}

REGISTER_PINS = ".CLK(clk), .RESET_B(rst_n)"
HOLD = ["u_rb.hold[0]", "u_rb.hold[1]", "u_rb.hold[2]", "u_rb.hold[3]"]


def escaped(name):
    return f"\\{name} " if re.search(r"[\[\]$.]", name) else name


def register(name, suffix, d_net, q_net, scan):
    master = "sg13g2_sdfrbpq_1" if scan else "sg13g2_dfrbpq_1"
    extra = ", .SCD(scan_in), .SCE(scan_en)" if scan else ""
    return f"  {master} {escaped(name + suffix)} (.Q({q_net}), .D({d_net}), {REGISTER_PINS}{extra});\n"


def netlist(scan, revision_high, select_value=2, spares=True, rising_bit=False):
    """The block as routed (scan flops, spares) or as the new release synthesizes it.

    STATUS-like read data rh reads mem at address 1 and, in the new release,
    the OR of the hold bits at the select address. REVISION bit 0 (rb) reads 1
    from its high tie in the old release and 0 from its low tie in the new;
    with rising_bit, bit 1 (rb1) goes from 0 to 1 as well.
    """
    lines = ["module block (clk, rst_n, scan_in, scan_en, din, dout);\n",
             "  input clk;\n  input rst_n;\n  input scan_in;\n  input scan_en;\n  input din;\n  output dout;\n"]
    body = []
    body.append(register("u_rb.core_addr[0]", "$_DFF_P_", "din", "addr0_q", scan))
    body.append(register("u_rb.core_addr[1]", "$_DFF_P_", "din", "addr1_q", scan))
    body.append(register("u_rb.core_write", "$_DFF_P_", "din", "write_q", scan))
    body.append(register("u_rb.mem", "$_DFF_PP0_", "din", "mem_q", scan))
    body.append(register("u_rb.mem_b", "$_DFF_PP0_", "din", "mem_b_q", scan))
    for index, name in enumerate(HOLD):
        body.append(register(name, "$_DFF_PP0_", "din", f"h{index}_q", scan))
    body.append("  sg13g2_inv_1 g_a0n (.A(addr0_q), .Y(a0_n));\n")
    body.append("  sg13g2_inv_1 g_a1n (.A(addr1_q), .Y(a1_n));\n")
    if select_value == 2:
        body.append("  sg13g2_nand2_1 g_seln (.A(addr1_q), .B(a0_n), .Y(sel_n));\n")
    else:
        body.append("  sg13g2_nand2_1 g_seln (.A(addr1_q), .B(addr0_q), .Y(sel_n));\n")
    body.append("  sg13g2_inv_1 g_sel (.A(sel_n), .Y(sel));\n")
    body.append("  sg13g2_nand2_1 g_decoy (.A(addr1_q), .B(addr0_q), .Y(decoy_n));\n")
    body.append("  sg13g2_nor2_1 g_dsel (.A(addr1_q), .B(a0_n), .Y(dsel));\n")
    body.append("  sg13g2_nor2_1 g_dselb (.A(addr1_q), .B(addr0_q), .Y(dsel_b));\n")
    body.append("  sg13g2_nand2_1 g_q (.A(dsel_b), .B(mem_b_q), .Y(q_n));\n")
    if scan:
        body.append("  sg13g2_nand2_1 g_p (.A(dsel), .B(mem_q), .Y(p_n));\n")
    else:
        body.append("  sg13g2_nor2_1 g_n01 (.A(h0_q), .B(h1_q), .Y(n01));\n")
        body.append("  sg13g2_nor2_1 g_n23 (.A(h2_q), .B(h3_q), .Y(n23));\n")
        body.append("  sg13g2_nand2_1 g_any (.A(n01), .B(n23), .Y(hold_any));\n")
        body.append("  sg13g2_a22oi_1 g_p (.A1(dsel), .A2(mem_q), .B1(sel), .B2(hold_any), .Y(p_n));\n")
    body.append("  sg13g2_a21oi_1 g_d (.A1(p_n), .A2(q_n), .B1(write_q), .Y(d_rh));\n")
    body.append(register("u_rb.rh", "$_DFF_PP0_", "d_rh", "rh_q", scan))
    for bit in (0, 1, 4):
        high = escaped(f"u_rb.u_rev.g_bit[{bit}].u_high")
        low = escaped(f"u_rb.u_rev.g_bit[{bit}].u_low")
        level = {0: revision_high, 1: rising_bit and not revision_high, 4: None}[bit]
        if level is None:
            body.append(f"  sg13g2_tiehi {high} ();\n  sg13g2_tielo {low} ();\n")
        elif level:
            body.append(f"  sg13g2_tiehi {high} (.L_HI(rv{bit}));\n  sg13g2_tielo {low} ();\n")
        else:
            body.append(f"  sg13g2_tiehi {high} ();\n  sg13g2_tielo {low} (.L_LO(rv{bit}));\n")
    body.append("  sg13g2_nand2_1 g_rb (.A(rv0), .B(dsel), .Y(d_rb));\n")
    body.append(register("u_rb.rb", "$_DFF_PP0_", "d_rb", "rb_q", scan))
    body.append("  sg13g2_nand2_1 g_rb1 (.A(rv1), .B(dsel), .Y(d_rb1));\n")
    body.append(register("u_rb.rb1", "$_DFF_PP0_", "d_rb1", "rb1_q", scan))
    # the hold bits' own load
    body.append("  sg13g2_nor2_1 g_use0 (.A(h0_q), .B(h1_q), .Y(use0));\n")
    body.append("  sg13g2_nor2_1 g_use1 (.A(h2_q), .B(h3_q), .Y(use1));\n")
    body.append("  sg13g2_nand2_1 g_out (.A(use0), .B(use1), .Y(dout));\n")
    if spares:
        for island in (1, 2):
            high, low0, low1 = (f"spare_{island}_tie_high_0", f"spare_{island}_tie_low_0",
                                f"spare_{island}_tie_low_1")
            body.append(f"  sg13g2_tiehi spare_{island}_tiehi_0 (.L_HI({high}));\n")
            body.append(f"  sg13g2_tielo spare_{island}_tielo_0 (.L_LO({low0}));\n")
            body.append(f"  sg13g2_tielo spare_{island}_tielo_1 (.L_LO({low1}));\n")
            body.append(f"  sg13g2_nor2_1 spare_{island}_nor2_0 (.A({low1}), .B({low1}));\n")
            body.append(f"  sg13g2_nand2_1 spare_{island}_nand2_0 (.A({high}), .B({high}));\n")
            body.append(f"  sg13g2_o21ai_1 spare_{island}_o21ai_0 (.A1({high}), .A2({high}), .B1({high}));\n")
            body.append(f"  sg13g2_a21oi_1 spare_{island}_a21oi_0 (.A1({low1}), .A2({low1}), .B1({low1}));\n")
            body.append(f"  sg13g2_mux2_1 spare_{island}_mux2_0 (.A0({low0}), .A1({low0}), .S({low0}));\n")
    return "".join(lines + body + ["endmodule\n"])


# places in microns: registers in a row, the read gates between them, two islands
PLACES = {
    "u_rb.core_addr[0]$_DFF_P_": (10, 10), "u_rb.core_addr[1]$_DFF_P_": (10, 20),
    "u_rb.core_write$_DFF_P_": (10, 30), "u_rb.mem$_DFF_PP0_": (10, 40), "u_rb.mem_b$_DFF_PP0_": (10, 50),
    "u_rb.hold[0]$_DFF_PP0_": (60, 10), "u_rb.hold[1]$_DFF_PP0_": (60, 20),
    "u_rb.hold[2]$_DFF_PP0_": (60, 60), "u_rb.hold[3]$_DFF_PP0_": (60, 70),
    "g_a0n": (30, 10), "g_a1n": (30, 20), "g_seln": (30, 30), "g_sel": (30, 35), "g_decoy": (30, 40),
    "g_dsel": (30, 45), "g_dselb": (30, 50), "g_q": (35, 50), "g_p": (40, 40), "g_d": (45, 40),
    "u_rb.rh$_DFF_PP0_": (50, 40), "g_rb": (40, 60), "u_rb.rb$_DFF_PP0_": (50, 60),
    "u_rb.u_rev.g_bit[0].u_high": (35, 60), "u_rb.u_rev.g_bit[0].u_low": (36, 60),
    "u_rb.u_rev.g_bit[1].u_high": (35, 61), "u_rb.u_rev.g_bit[1].u_low": (36, 61),
    "u_rb.u_rev.g_bit[4].u_high": (35, 62), "u_rb.u_rev.g_bit[4].u_low": (36, 62),
    "g_rb1": (40, 61), "u_rb.rb1$_DFF_PP0_": (50, 61),
    "g_use0": (80, 15), "g_use1": (80, 65), "g_out": (90, 40),
}
ISLANDS = {1: (70, 15), 2: (70, 65)}
SPARE_KINDS = [("tiehi_0", "sg13g2_tiehi"), ("tielo_0", "sg13g2_tielo"), ("tielo_1", "sg13g2_tielo"),
               ("nor2_0", "sg13g2_nor2_1"), ("nand2_0", "sg13g2_nand2_1"), ("o21ai_0", "sg13g2_o21ai_1"),
               ("a21oi_0", "sg13g2_a21oi_1"), ("mux2_0", "sg13g2_mux2_1")]


def masters():
    found = {}
    for line in netlist(True, True).splitlines():
        match = re.match(r"\s*(sg13g2_\w+)\s+\\?(\S+)", line)
        if match:
            found[match.group(2)] = match.group(1)
    return found


def layout_def(held_nets):
    """DEF of the routed block: places, and each net's wiring on Metal2 or, if held, Metal4."""
    lines = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;"]
    places = dict(PLACES)
    for island, (x, y) in ISLANDS.items():
        for number, (kind, master) in enumerate(SPARE_KINDS):
            places[f"spare_{island}_{kind}"] = (x + 2 * number, y)
    cells = masters()
    lines.append(f"COMPONENTS {len(places)} ;")
    for name, (x, y) in places.items():
        status = "FIXED" if name.startswith("spare_") else "PLACED"
        text = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {text} {cells[name]} + {status} ( {x * 1000} {y * 1000} ) N ;")
    lines.append("END COMPONENTS")
    nets = sorted(set(re.findall(r"\.\w+\((\w+)\)", netlist(True, True))) - {"clk", "rst_n", "scan_in", "scan_en"})
    lines.append(f"NETS {len(nets)} ;")
    for net in nets:
        layer = "Metal4" if net in held_nets else "Metal2"
        lines.append(f"    - {net} ( PIN {net} ) + USE SIGNAL")
        lines.append(f"      + ROUTED {layer} ( 1000 1000 ) ( * 5000 )")
        lines.append(f"      NEW Metal2 ( 1000 1000 ) Via1_XY ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def lef():
    return "".join(f"MACRO {name}\n  SIZE {width} BY 3.78 ;\nEND {name}\n" for name, width in SIZES.items())


def run(tmp_path, old=None, new=None, held=("h0_q", "d_rh"), extra=()):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "cells.lef").write_text(lef())
    (tmp_path / "old.v").write_text(old if old is not None else netlist(True, True))
    (tmp_path / "new.v").write_text(new if new is not None else netlist(False, False, spares=False))
    (tmp_path / "old.def").write_text(layout_def(set(held)))
    command = [sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "old.v"), "--new", str(tmp_path / "new.v"),
               "--def", str(tmp_path / "old.def"), "--lef", str(tmp_path / "cells.lef"),
               "--liberty", str(tmp_path / "cells.lib"), "--point", "u_rb.rh$_DFF_PP0_/D",
               "--hold", "u_rb.hold[*]", "--address", "u_rb.core_addr", "--value", "2",
               "--write", "u_rb.core_write", "--ties", "u_rb.u_rev.*",
               "--compare", "u_rb.rh$_DFF_PP0_/D", "u_rb.rb*$_DFF_PP0_/D", "--probe", "2",
               "--held-layers", "Metal4", "Via3", "--islands", "2", "--group", "2", "--vectors", "4000",
               "--report", str(tmp_path / "map.rpt"), "--output", str(tmp_path / "connections.tcl"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def tcl_list(text, name):
    body = re.search(rf"set {name} \{{\n(.*?)\n\}}", text, re.S)
    return [] if body is None else [line.strip() for line in body.group(1).splitlines() if line.strip()]


def test_taps_join_and_spares(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    report = (tmp_path / "map.rpt").read_text()
    tcl = (tmp_path / "connections.tcl").read_text()

    # the select nets are proved, and the decoy (address 3) is not among them
    assert re.search(r"^select: sel$", report, re.M)
    assert re.search(r"^select_n: sel_n$", report, re.M)
    assert "decoy_n" not in re.search(r"^select.*$", report, re.M).group(0)
    assert re.search(r"^write: write_q$", report, re.M)

    # the term joins the AND input of the read gate, ahead of the write gate
    assert "term joins and_not at g_d/A1, cutting net p_n" in report
    assert "join or_read at u_rb.rh$_DFF_PP0_/D (net d_rh, held layers)" in report

    # one NOR2 an island, then the a21oi that takes both halves with the select
    connections = tcl_list(tcl, "eco_connections")
    assert "{{g_d} A1 {eco12_hold_join}}" in connections
    aoi = [c for c in connections if re.match(r"\{\{spare_\d_a21oi_0\} B1 \{sel_n\}\}", c)]
    assert len(aoi) == 1
    mux = [c for c in connections if re.match(r"\{\{spare_\d_mux2_0\} A0 \{p_n\}\}", c)]
    assert len(mux) == 1
    hold_pins = [c for c in connections if re.search(r"\{h\d_q\}", c)]
    assert len(hold_pins) == 4
    assert all(re.match(r"\{\{spare_\d_(nor2_0\} [AB]|o21ai_0\} A[12]) ", c) for c in hold_pins)

    # REVISION bit 0 moves from its high tie to its low one
    assert tcl_list(tcl, "eco_disconnections") == ["{{u_rb.u_rev.g_bit[0].u_high} L_HI}"]
    assert "{{u_rb.u_rev.g_bit[0].u_low} L_LO {rv0}}" in connections

    # the held hold bit keeps its wiring; every net of the patch is listed once
    assert tcl_list(tcl, "eco_branch_nets") == ["{h0_q}"]
    patch = tcl_list(tcl, "eco_patch_nets")
    assert len(patch) == len(set(patch))
    for net in ("p_n", "sel_n", "rv0", "h0_q", "h3_q", "eco12_hold_join", "eco12_hold_read"):
        assert "{" + net + "}" in patch
    assert f"nets of the patch: {len(patch)}" in report
    assert "3 register inputs agree with the new synthesis" in report


def test_wrong_synthesis_refused(tmp_path):
    # a new release that selects address 3 differs from the term that the taps build
    result = run(tmp_path, new=netlist(False, False, select_value=3, spares=False))
    assert result.returncode != 0
    assert "differ from the new synthesis at u_rb.rh$_DFF_PP0_/D" in result.stderr + result.stdout


def test_missed_revision_refused(tmp_path):
    # ties outside the pattern are not rewired, and the comparison of rb's cone fails
    result = run(tmp_path, extra=["--ties", "u_rb.u_other.*"])
    assert result.returncode != 0
    assert "differ from the new synthesis at u_rb.rb$_DFF_PP0_/D" in result.stderr


def test_held_cone_refused(tmp_path):
    # with the whole cone on held layers no pin can take the term
    result = run(tmp_path, held=("h0_q", "d_rh", "p_n", "q_n", "write_q"))
    assert result.returncode != 0
    assert "no pin of the cone can take the term on the free layers" in result.stderr


def test_falling_and_rising_bits_trade_ties(tmp_path):
    # bit 0 falls and bit 1 rises: the two ties trade nets, and no tie gains its first pin
    result = run(tmp_path, old=netlist(True, True, rising_bit=True),
                 new=netlist(False, False, spares=False, rising_bit=True))
    assert result.returncode == 0, result.stderr
    tcl = (tmp_path / "connections.tcl").read_text()
    connections = tcl_list(tcl, "eco_connections")
    assert "{{u_rb.u_rev.g_bit[1].u_low} L_LO {rv0}}" in connections
    assert "{{u_rb.u_rev.g_bit[0].u_high} L_HI {rv1}}" in connections
    assert sorted(tcl_list(tcl, "eco_disconnections")) == ["{{u_rb.u_rev.g_bit[0].u_high} L_HI}",
                                                            "{{u_rb.u_rev.g_bit[1].u_low} L_LO}"]
    assert not any("g_bit[0].u_low" in c or "g_bit[1].u_high" in c for c in connections)


def test_avoided_tie_takes_spare_tie(tmp_path):
    result = run(tmp_path, extra=["--avoid", "u_rb.u_rev.g_bit[0].u_low"])
    assert result.returncode == 0, result.stderr
    connections = tcl_list((tmp_path / "connections.tcl").read_text(), "eco_connections")
    assert "{{u_rb.u_rev.g_bit[4].u_low} L_LO {rv0}}" in connections
    assert not any("g_bit[0].u_low" in c for c in connections)
