import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_derive.py"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

HEADER = """module top (clk, rst_n, a, b, c, y);
 input clk;
 input rst_n;
 input a;
 input b;
 input c;
 output y;
 sg13g2_dfrbpq_1 r1 (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(q1));
 sg13g2_dfrbpq_1 r2 (.CLK(clk), .D(b), .RESET_B(rst_n), .Q(q2));
 sg13g2_dfrbpq_1 r3 (.CLK(clk), .D(d3), .RESET_B(rst_n), .Q(q3));
 sg13g2_dfrbpq_1 r4 (.CLK(clk), .D(c), .RESET_B(rst_n), .Q(q4));
 sg13g2_buf_1 out (.A(q3), .X(y));
"""

BASE = HEADER + """ sg13g2_nand2_1 g1 (.A(q1), .B(q2), .Y(d3));
 sg13g2_tielo spare_x_0_tielo (.L_LO(tie));
 sg13g2_inv_2 spare_x_0_inv_2 (.A(tie));
 sg13g2_nor2_2 spare_x_0_nor2_2 (.A(tie), .B(tie));
endmodule
"""

# r3 takes NOT(q1 AND q2 OR q4)
REFERENCE = HEADER + """ sg13g2_a21oi_1 g9 (.A1(q1), .A2(q2), .B1(q4), .Y(d3));
endmodule
"""


def run(tmp_path, base, reference, *extra):
    (tmp_path / "base.v").write_text(base)
    (tmp_path / "reference.v").write_text(reference)
    output = tmp_path / "change.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--reference", str(tmp_path / "reference.v"),
                             "--base", str(tmp_path / "base.v"), "--liberty", str(LIBERTY),
                             "--output", str(output), *extra], capture_output=True, text=True)
    return result, output


def test_change_from_two_spares(tmp_path):
    result, output = run(tmp_path, BASE, REFERENCE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 differ" in result.stdout
    assert "with the change: " in result.stdout and ", 0 differ" in result.stdout
    lines = [line for line in output.read_text().splitlines() if not line.startswith("#")]
    assert lines[0] == "register {r3}"
    assert sorted(line for line in lines if line.startswith("cell ")) == ["cell inv_0 sg13g2_inv_2",
                                                                         "cell nor2_0 sg13g2_nor2_2"]
    assert "connect {r3} D {nor2_0 Y}" in lines
    assert "connect inv_0 A {{g1} Y}" in lines
    assert {"connect nor2_0 A {inv_0 Y}", "connect nor2_0 B {inv_0 Y}"} & set(lines)
    assert {"connect nor2_0 A {{r4} Q}", "connect nor2_0 B {{r4} Q}"} & set(lines)


def test_fails_without_a_change(tmp_path):
    result, output = run(tmp_path, BASE, BASE.replace("g1 ", "g7 "))
    assert result.returncode != 0
    assert "nothing to derive" in result.stderr
    assert not output.exists()


def test_fails_without_spares(tmp_path):
    base = "\n".join(line for line in BASE.splitlines() if "spare_" not in line) + "\n"
    result, output = run(tmp_path, base, REFERENCE)
    assert result.returncode != 0
    assert "no rewiring" in result.stderr


def test_fails_on_a_changed_output(tmp_path):
    reference = BASE.replace("sg13g2_buf_1 out (.A(q3), .X(y));", "sg13g2_inv_1 out (.A(q3), .Y(y));")
    result, _ = run(tmp_path, BASE, reference)
    assert result.returncode != 0
    assert "inputs of pads or macros differ" in result.stderr


def test_fails_on_a_missing_register(tmp_path):
    reference = REFERENCE.replace("endmodule", " sg13g2_dfrbpq_1 r5 (.CLK(clk), .D(q3), .RESET_B(rst_n), .Q(q5));\nendmodule")
    result, _ = run(tmp_path, BASE, reference)
    assert result.returncode != 0
    assert "not in the base" in result.stderr


def test_fails_on_a_missing_netlist(tmp_path):
    (tmp_path / "reference.v").write_text(REFERENCE)
    result = subprocess.run([sys.executable, str(SCRIPT), "--reference", str(tmp_path / "reference.v"),
                             "--base", str(tmp_path / "absent.v"), "--liberty", str(LIBERTY),
                             "--output", str(tmp_path / "change.txt")], capture_output=True, text=True)
    assert result.returncode != 0
