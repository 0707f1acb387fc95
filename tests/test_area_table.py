import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "area_table.py"

LEF = """MACRO sg13g2_inv_1
  SIZE 1.44 BY 3.78 ;
END sg13g2_inv_1
MACRO sg13g2_dfrbpq_1
  SIZE 12.96 BY 3.78 ;
END sg13g2_dfrbpq_1
MACRO sg13g2_sdfrbpq_1
  SIZE 16.8 BY 3.78 ;
END sg13g2_sdfrbpq_1
MACRO sg13g2_tiehi
  SIZE 1.92 BY 3.78 ;
END sg13g2_tiehi
"""

UNITS = """module dpsd_chip (a);
  input a;
  sg13g2_inv_1 \\u_core/u_loop/_1_ (.A(a), .Y(n1));
  sg13g2_dfrbpq_1 \\u_core/u_loop/q_reg (.D(n1), .Q(n2));
  sg13g2_inv_1 \\u_core/u_test/_2_ (.A(n2), .Y(n3));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (.A_DIN(n3));
endmodule
"""

FLAT = """module dpsd_chip (a);
  input a;
  sg13g2_inv_1 _1_ (.A(a), .Y(n1));
  sg13g2_dfrbpq_1 \\u_core/u_loop/q_reg (.D(n1), .Q(n2));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (.A_DIN(n2));
endmodule
"""

DEF = """VERSION 5.8 ;
COMPONENTS 5 ;
    - _1_ sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - u_core/u_loop/q_reg sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - rebuffer3 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - tie_sram sg13g2_tiehi + PLACED ( 0 0 ) N ;
    - u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 0 0 ) N ;
END COMPONENTS
NETS 2 ;
    - n2 ( u_core/u_loop/q_reg Q ) ( _1_ A ) ;
    - high ( tie_sram L_HI ) ( u_sram A_BIST_EN ) ;
END NETS
END DESIGN
"""


def run(tmp_path, lef=LEF, units=UNITS):
    (tmp_path / "cells.lef").write_text(lef)
    (tmp_path / "units.v").write_text(units)
    (tmp_path / "flat.v").write_text(FLAT)
    (tmp_path / "final.def").write_text(DEF)
    output = tmp_path / "table.rst"
    result = subprocess.run([sys.executable, str(SCRIPT), "--lef", str(tmp_path / "cells.lef"),
                             "--part", "small", str(tmp_path / "units.v"), str(tmp_path / "flat.v"),
                             str(tmp_path / "final.def"), "--output", str(output)],
                            capture_output=True, text=True)
    return result, output


def rows(text):
    table = {}
    for block in text.split("   * - ")[1:]:
        lines = block.split("\n\n")[0].splitlines()
        cells = [line.strip().lstrip("- ").strip() for line in lines]
        table[cells[0]] = cells[1:]
    return table


def test_units_and_classes(tmp_path):
    result, output = run(tmp_path)
    assert result.returncode == 0, result.stderr
    table = rows(output.read_text())
    assert table["``u_loop``"] == ["2", "54", "1"]
    assert table["``u_test``"] == ["1", "5", "0"]
    assert table["total, kept units"] == ["3", "60", "1"]
    assert table["total, flat synthesis"] == ["2", "54", "1"]
    assert table["timing repair"] == ["1", "5"]
    assert table["ties on SRAM inputs"] == ["1", "7"]
    assert table["synthesized logic and registers"] == ["2", "69"]


def test_cell_without_size_fails(tmp_path):
    result, _ = run(tmp_path, lef=LEF.replace("sg13g2_inv_1", "sg13g2_buf_1"))
    assert result.returncode == 1
    assert "no size for sg13g2_inv_1" in result.stderr


def test_empty_netlist_fails(tmp_path):
    result, _ = run(tmp_path, units="module dpsd_chip (a);\n  input a;\nendmodule\n")
    assert result.returncode == 1
    assert "no cell instances" in result.stderr
