"""ECO patch of small netlists, sound and refused."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_patch.py"

LIBERTY = """library (eco_cells) {
  cell (sg13g2_inv_1) {
    pin (Y) { direction : output; function : "!A"; }
    pin (A) { direction : input; }
  }
  cell (sg13g2_buf_1) {
    pin (X) { direction : output; function : "A"; }
    pin (A) { direction : input; }
  }
  cell (sg13g2_nand2_1) {
    pin (Y) { direction : output; function : "!(A&B)"; }
    pin (A) { direction : input; }
    pin (B) { direction : input; }
  }
  cell (sg13g2_nand2_2) {
    pin (Y) { direction : output; function : "!(A&B)"; }
    pin (A) { direction : input; }
    pin (B) { direction : input; }
  }
  cell (sg13g2_dfrbpq_1) {
    pin (Q) { direction : output; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
  }
  cell (sg13g2_sdfrbpq_1) {
    pin (Q) { direction : output; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
  }
  cell (sg13g2_slgcp_1) {
    pin (int_GATE) { direction : internal; }
    pin (GCLK) { direction : output; }
    pin (CLK) { direction : input; clock : true; }
    pin (GATE) { direction : input; }
    pin (SCE) { direction : input; }
  }
  cell (sg13g2_tiehi) {
    pin (L_HI) { direction : output; function : "1"; }
  }
  cell (sg13g2_tielo) {
    pin (L_LO) { direction : output; function : "0"; }
  }
  cell (antenna_pair) {
    pin (data_in) { direction : input; }
    pin (data_out) { direction : output; }
  }
}
"""

HEADER = """module block (clk, rst_n, scan_en, din, dout);
  input clk;
  input rst_n;
  input scan_en;
  input din;
  output dout;
"""

# r_a to r_c form a shift line, and r_out drives the output port.
REGISTERS = [("r_a", "din", "a_q"), ("r_b", "a_q", "b_q"), ("r_c", "b_q", "c_q"), ("r_out", "out_d", "dout")]

# The routed netlist has scan flops, the synthesized one plain flops.
OLD_GATES = """  sg13g2_nand2_1 g_ab (.A(a_q), .B(b_q), .Y(ab_n));
  sg13g2_nand2_1 g_ac (.A(a_q), .B(c_q), .Y(ac_n));
  sg13g2_nand2_1 g_out (.A(ab_n), .B(ac_n), .Y(out_d));
"""

# The same function as g_ab under another name and drive, ahead of new logic on r_c.
NEW_GATES = """  sg13g2_nand2_2 _1_ (.A(a_q), .B(b_q), .Y(n1));
  sg13g2_inv_1 _2_ (.A(c_q), .Y(n2));
  sg13g2_nand2_1 _3_ (.A(n1), .B(n2), .Y(out_d));
"""


def instance_name(name):
    return f"\\{name} " if re.search(r"[^\w$]", name) else name


def registers(master, entries=REGISTERS):
    scan = ", .SCD(din), .SCE(scan_en)" if master.startswith("sg13g2_s") else ""
    return "".join(f"  {master} {instance_name(name)} (.CLK(clk), .RESET_B(rst_n), .D({d}){scan}, .Q({q}));\n"
                   for name, d, q in entries)


def old_netlist(gates=OLD_GATES, entries=REGISTERS):
    return registers("sg13g2_sdfrbpq_1", entries) + gates


def new_netlist(gates=NEW_GATES, entries=REGISTERS):
    return registers("sg13g2_dfrbpq_1", entries) + gates


def placed_def(body, absent=()):
    components = []
    for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s*\(", body, re.M):
        master, name = match.groups()
        if name not in absent:
            escaped = re.sub(r"([\[\].])", r"\\\1", name)
            components.append(f"- {escaped} {master} + PLACED ( 0 0 ) N ;")
    lines = ["VERSION 5.8 ;", "DESIGN block ;", f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]
    return "\n".join(lines + ["END DESIGN"]) + "\n"


def tcl_words(text):
    """Words of Tcl text, with each braced group as a nested list."""
    root = []
    stack = []
    current = root
    word = ""
    for char in text + " ":
        if (char.isspace() or char in "{}") and word:
            current.append(word)
            word = ""
        if char == "{":
            current.append([])
            stack.append(current)
            current = current[-1]
        elif char == "}":
            current = stack.pop()
        elif not char.isspace():
            word += char
    assert not stack, "unbalanced braces in the patch"
    return root


def read_patch(path):
    text = "\n".join(line for line in path.read_text().splitlines() if not line.startswith("#"))
    words = tcl_words(text)
    assert words[0::3] == ["set"] * 3
    lists = dict(zip(words[1::3], words[2::3]))
    assert sorted(lists) == ["eco_cells", "eco_endpoints", "eco_registers"]

    # cells by name, with each connection as "kind name [pin]"
    def cells(entries):
        result = {}
        for (name,), master, connections in entries:
            result[name] = (master, {pin: " ".join(ref) for pin, ref in zip(connections[0::2], connections[1::2])})
        return result

    endpoints = {(name, pin): " ".join(ref) for (name,), pin, ref in lists["eco_endpoints"]}
    return cells(lists["eco_registers"]), cells(lists["eco_cells"]), endpoints


def eco(tmp_path, old, new, points=("r_out/D",), absent=()):
    liberty = tmp_path / "cells.lib"
    liberty.write_text(LIBERTY)
    (tmp_path / "old.v").write_text(HEADER + old + "endmodule\n")
    (tmp_path / "new.v").write_text(HEADER + new + "endmodule\n")
    (tmp_path / "routed.def").write_text(placed_def(old, absent))
    patch = tmp_path / "patch.tcl"
    report = tmp_path / "patch.rpt"
    completed = subprocess.run([sys.executable, str(SCRIPT), "--old", str(tmp_path / "old.v"),
                                "--new", str(tmp_path / "new.v"), "--placed", str(tmp_path / "routed.def"),
                                "--liberty", str(liberty), "--points", *points,
                                "--report", str(report), "--output", str(patch)], capture_output=True, text=True)
    print(completed.stdout, completed.stderr)
    return completed, patch, report


def patched(tmp_path, old, new, points=("r_out/D",), absent=()):
    completed, patch, report = eco(tmp_path, old, new, points, absent)
    assert completed.returncode == 0, completed.stderr
    return (*read_patch(patch), report.read_text())


def test_changed_cone_is_copied_around_equal_gate(tmp_path):
    added, cells, endpoints, report = patched(tmp_path, old_netlist(), new_netlist())
    assert added == {}
    assert sorted(master for master, _ in cells.values()) == ["sg13g2_inv_1", "sg13g2_nand2_1"]
    assert all(name.startswith("eco_") for name in cells)
    nand = next(pins for master, pins in cells.values() if master == "sg13g2_nand2_1")
    inverter = next(pins for master, pins in cells.values() if master == "sg13g2_inv_1")

    # the equal nand is reused, the new inverter reads r_c
    assert nand["A"] == "pin g_ab Y"
    assert nand["B"] == inverter["Y"]
    assert inverter["A"] == "pin r_c Q"
    assert endpoints == {("r_out", "D"): nand["Y"]}
    assert nand["Y"].startswith("net eco_net_")

    assert "named points: 1\n  r_out/D\n" in report
    assert "gates copied: 2\n" in report
    assert "old gates reused: 1\n" in report
    assert "other points that differ in structure only: 0\n" in report


@pytest.mark.parametrize("wrapper", [
    "  sg13g2_buf_1 _4_ (.A(m1), .X(n1));\n",
    "  sg13g2_inv_1 _4_ (.A(m1), .Y(m2));\n  sg13g2_inv_1 _5_ (.A(m2), .Y(n1));\n",
], ids=["buffer", "inverter_pair"])
def test_equal_gate_is_reused_through(tmp_path, wrapper):
    gates = NEW_GATES.replace(".Y(n1)", ".Y(m1)") + wrapper
    added, cells, endpoints, report = patched(tmp_path, old_netlist(), new_netlist(gates))
    assert sorted(master for master, _ in cells.values()) == ["sg13g2_inv_1", "sg13g2_nand2_1"]
    nand = next(pins for master, pins in cells.values() if master == "sg13g2_nand2_1")
    assert nand["A"] == "pin g_ab Y"
    assert "old gates reused: 1\n" in report


def test_single_inverter_is_not_reused_as_its_input(tmp_path):
    gates = NEW_GATES.replace(".Y(n1)", ".Y(m1)") + "  sg13g2_inv_1 _4_ (.A(m1), .Y(n1));\n"
    added, cells, endpoints, report = patched(tmp_path, old_netlist(), new_netlist(gates))
    assert sorted(master for master, _ in cells.values()) == ["sg13g2_inv_1", "sg13g2_inv_1", "sg13g2_nand2_1"]
    nand = next(pins for master, pins in cells.values() if master == "sg13g2_nand2_1")
    assert {"A": "pin g_ab Y", "Y": nand["A"]} in [pins for master, pins in cells.values()]


# Same master as g_ab, but reading r_c in place of r_b.
def test_gate_reading_another_register_is_not_reused(tmp_path):
    gates = "  sg13g2_nand2_1 _1_ (.A(a_q), .B(c_q), .Y(n1));\n  sg13g2_inv_1 _2_ (.A(n1), .Y(out_d));\n"
    added, cells, endpoints, report = patched(tmp_path, old_netlist(), new_netlist(gates))
    assert [pins["A"] for master, pins in cells.values()] == ["pin g_ac Y"]

    # with g_ac gone from the layout, the nand is copied and g_ab stays out
    added, cells, endpoints, report = patched(tmp_path, old_netlist(), new_netlist(gates), absent=("g_ac",))
    nand = next(pins for master, pins in cells.values() if master == "sg13g2_nand2_1")
    assert (nand["A"], nand["B"]) == ("pin r_a Q", "pin r_c Q")
    assert "g_ab" not in (tmp_path / "patch.tcl").read_text()
    assert "old gates reused: 0\n" in report


def test_new_register_takes_its_scan_twin(tmp_path):
    gates = """  sg13g2_nand2_1 _1_ (.A(a_q), .B(b_q), .Y(n1));
  sg13g2_slgcp_1 cg_new (.CLK(clk), .GATE(din), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 r_new (.CLK(gated_clk), .RESET_B(rst_n), .D(n1), .Q(new_q));
  sg13g2_nand2_1 _3_ (.A(new_q), .B(c_q), .Y(out_d));
"""
    added, cells, endpoints, report = patched(tmp_path, old_netlist(), new_netlist(gates))
    master, pins = added["r_new"]
    assert master == "sg13g2_sdfrbpq_1"
    assert pins["D"] == "pin g_ab Y"
    assert pins["RESET_B"] == "port rst_n"
    gate_master, gate_pins = added["cg_new"]
    assert gate_master == "sg13g2_slgcp_1"
    assert gate_pins == {"CLK": "port clk", "GATE": "port din", "SCE": "port scan_en", "GCLK": pins["CLK"]}
    assert pins["CLK"].startswith("net eco_net_")

    # the changed cone reads the new register
    assert list(cells.values()) == [("sg13g2_nand2_1", {"A": pins["Q"], "B": "pin r_c Q", "Y": endpoints["r_out", "D"]})]
    assert "new registers and clock gates: 2\n  cg_new sg13g2_slgcp_1\n  r_new sg13g2_dfrbpq_1\n" in report


# The old nand reads an old tie, and the new logic reads either that tie or a new one.
def test_logic_of_a_new_tie_is_copied_with_it(tmp_path):
    old = old_netlist() + "  sg13g2_tielo tie_old (.L_LO(low_old));\n" \
        "  sg13g2_nand2_1 g_low (.A(a_q), .B(low_old), .Y(low_n));\n"
    gates = "  sg13g2_tielo {tie} (.L_LO(low));\n  sg13g2_nand2_1 _5_ (.A(a_q), .B(low), .Y(out_d));\n"

    added, cells, endpoints, report = patched(tmp_path, old, new_netlist(gates.format(tie="tie_old")))
    assert cells == {}
    assert endpoints == {("r_out", "D"): "pin g_low Y"}

    added, cells, endpoints, report = patched(tmp_path, old, new_netlist(gates.format(tie="tie_new")))
    master, tie_pins = cells["tie_new"]
    assert master == "sg13g2_tielo"
    nand = next(pins for master, pins in cells.values() if master == "sg13g2_nand2_1")
    assert nand == {"A": "pin r_a Q", "B": tie_pins["L_LO"], "Y": endpoints["r_out", "D"]}
    assert tie_pins["L_LO"].startswith("net eco_net_")
    assert "old gates reused: 0\n" in report


def test_open_new_tie_is_added_without_connections(tmp_path):
    kept = "  sg13g2_tiehi tie_kept (.L_HI(kept_high));\n"
    gates = NEW_GATES + kept + "  sg13g2_tiehi tie_spare (.L_HI(spare_high));\n  sg13g2_tielo tie_bare (.L_LO());\n"
    added, cells, endpoints, report = patched(tmp_path, old_netlist(OLD_GATES + kept), new_netlist(gates))
    assert cells["tie_spare"] == ("sg13g2_tiehi", {})
    assert cells["tie_bare"] == ("sg13g2_tielo", {})
    assert "tie_kept" not in cells
    assert "gates copied: 4\n" in report


# Brackets and dots of a pattern are literal, so only the first register is named.
def test_pattern_with_brackets_matches_literally(tmp_path):
    steps = ["u.step[15]_reg", "u.step1_reg", "u.step5_reg", "u_step[15]_reg"]
    old_entries = REGISTERS + [(name, "a_q", f"step_q{number}") for number, name in enumerate(steps)]
    new_entries = REGISTERS + [(name, f"step_d{number}", f"step_q{number}") for number, name in enumerate(steps)]
    inverters = "".join(f"  sg13g2_inv_1 _{10 + number}_ (.A(a_q), .Y(step_d{number}));\n" for number in range(len(steps)))
    added, cells, endpoints, report = patched(tmp_path, old_netlist(entries=old_entries),
                                              new_netlist(OLD_GATES + inverters, new_entries), points=("u.step[15]*/D",))
    [(master, pins)] = cells.values()
    assert (master, pins["A"]) == ("sg13g2_inv_1", "pin r_a Q")
    assert endpoints == {("u.step[15]_reg", "D"): pins["Y"]}
    assert "named points: 1\n  u.step[15]_reg/D\n" in report
    assert "other points that differ in structure only: 3\n" in report


OLD_PARTITION = old_netlist() + "  antenna_pair u_pair (.data_in(c_q), .data_out(pair_out));\n"
NEW_PARTITION = new_netlist() + "  antenna_pair u_pair (.data_in(c_q), .data_out(pair_out));\n"

REFUSALS = {
    "unknown_master": (old_netlist(), new_netlist(NEW_GATES + "  sg13g2_xor2_1 _9_ (.A(a_q), .B(b_q), .X(x));\n"),
                       ("r_out/D",), "no Liberty for sg13g2_xor2_1 (_9_)"),
    "missing_pin": (old_netlist(), new_netlist(NEW_GATES + "  sg13g2_inv_1 _9_ (.B(a_q), .Y(x));\n"),
                    ("r_out/D",), "sg13g2_inv_1 has no pin B"),
    "assign": (old_netlist(), new_netlist(NEW_GATES + "  assign x = a_q;\n"),
               ("r_out/D",), "assign statements are not handled"),
    "no_match": (old_netlist(), new_netlist(), ("r_out/D", "r_gone/D"), "no point matches r_gone/D"),
    "gate_pin": (old_netlist(), new_netlist(), ("_3_/A",), "no point matches _3_/A"),
    "output_port": (old_netlist(), new_netlist(), ("port/dout",),
                    "point port/dout is not a register or clock gate input"),
    "partition_pin": (OLD_PARTITION, NEW_PARTITION, ("u_pair/data_in",),
                      "point u_pair/data_in is not a register or clock gate input"),
    "new_partition": (old_netlist(), NEW_PARTITION, ("r_out/D",), "new cut cell u_pair is no register or clock gate"),
    "flop_gone": (old_netlist(), new_netlist(NEW_GATES.replace("c_q", "b_q"), REGISTERS[:2] + REGISTERS[3:]),
                  ("r_out/D",), "cut cells gone from the new netlist: r_c"),
    "constant": (old_netlist(), new_netlist(NEW_GATES.replace(".B(n2)", ".B(1'b1)")),
                 ("r_out/D",), "constant 1'b1 in a cone is not handled"),
    "undriven": (old_netlist(), new_netlist(NEW_GATES.replace(".B(n2)", ".B(floating)")),
                 ("r_out/D",), "undriven net floating in a cone"),
}


@pytest.mark.parametrize("case", sorted(REFUSALS))
def test_refusal(tmp_path, case):
    old, new, points, message = REFUSALS[case]
    completed, patch, report = eco(tmp_path, old, new, points)
    assert completed.returncode != 0
    assert message in completed.stderr
    assert "Traceback" not in completed.stderr
    assert not patch.exists()

MEMORY = """  cell (RM_IHPSG13_1P_512x64_c2_bm_bist) {
    pin (A_DIN) { direction : input; }
    pin (A_DOUT) { direction : output; }
  }
}
"""


# An old clock gate gains SCE in the new netlist, and the point is not named.
def test_unnamed_new_pin_on_old_cell_is_refused_with_a_message(tmp_path):
    old = old_netlist() + "  sg13g2_slgcp_1 cg (.CLK(clk), .GATE(din), .GCLK(g));\n"
    new = new_netlist() + "  sg13g2_slgcp_1 cg (.CLK(clk), .GATE(din), .SCE(scan_en), .GCLK(g));\n"
    completed, patch, report = eco(tmp_path, old, new)
    assert completed.returncode != 0
    assert "Traceback" not in completed.stderr
    assert "cg/SCE is new on an old cell" in completed.stderr


# A memory macro is a cut point but neither a register nor a clock gate.
def test_named_memory_input_is_refused(tmp_path, monkeypatch):
    monkeypatch.setattr(sys.modules[__name__], "LIBERTY", LIBERTY.rstrip().rstrip("}") + MEMORY)
    old = old_netlist() + "  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (.A_DIN(c_q), .A_DOUT(m));\n"
    new = new_netlist() + "  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (.A_DIN(n2), .A_DOUT(m));\n"
    completed, patch, report = eco(tmp_path, old, new, points=("u_mem/A_DIN",))
    assert completed.returncode != 0
    assert "point u_mem/A_DIN is not a register or clock gate input" in completed.stderr
