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


# r3 takes NOT(q1 AND q2) AND NOT q4, which a multiplexer gives with one input left on its tie
REFERENCE_GATED = HEADER + """ sg13g2_a21oi_1 g9 (.A1(q1), .A2(q2), .B1(q4), .Y(n9));
 sg13g2_nor2_1 g8 (.A(n9), .B(q4), .Y(unused));
 sg13g2_o21ai_1 g7 (.A1(q1), .A2(q4), .B1(q2), .Y(n7));
 sg13g2_nand2b_1 g6 (.A_N(q4), .B(n6), .Y(n5));
 sg13g2_nand2_1 g5 (.A(q1), .B(q2), .Y(n6));
 sg13g2_inv_1 g4 (.A(n5), .Y(d3));
endmodule
"""

BASE_MUX = BASE.replace(""" sg13g2_inv_2 spare_x_0_inv_2 (.A(tie));
 sg13g2_nor2_2 spare_x_0_nor2_2 (.A(tie), .B(tie));
""", """ sg13g2_mux2_1 spare_x_0_mux2_1 (.A0(tie), .A1(tie), .S(tie));
""")


def test_change_with_an_input_on_the_tie(tmp_path):
    result, output = run(tmp_path, BASE_MUX, REFERENCE_GATED)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = output.read_text().splitlines()
    assert "cell mux2_0 sg13g2_mux2_1" in lines
    assert "# mux2_0 A1 stays on its tie and reads 0" in lines
    assert "connect mux2_0 A0 {{g1} Y}" in lines
    assert "connect mux2_0 S {{r4} Q}" in lines
    assert "connect {r3} D {mux2_0 X}" in lines


def test_fails_where_the_source_is_at_the_fanout_limit(tmp_path):
    loads = "".join(f" sg13g2_dfrbpq_1 f{index} (.CLK(clk), .D(d3), .RESET_B(rst_n), .Q(p{index}));\n"
                    for index in range(7))
    result, _ = run(tmp_path, BASE_MUX.replace("endmodule", loads + "endmodule"),
                    REFERENCE_GATED.replace("endmodule", loads.replace("(d3)", "(n6)") + "endmodule"))
    assert result.returncode != 0
    assert "left out as sources at the fanout limit of 8: d3" in result.stdout
    assert "no rewiring" in result.stderr
