import os
import subprocess
import sys
from pathlib import Path

import pytest

db = pytest.importorskip("klayout.db")

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CELLS_LEF = ROOT / "tests" / "cases" / "cells.lef"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"))
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"

pytestmark = pytest.mark.skipif(not (KIT / "sg13g2.lyp").exists() or not TECH_LEF.exists(), reason="needs the kit")


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def gds(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dpsd_chip")
    for (layer, datatype), box in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    layout.write(str(path))
    return path


def topmetal2(tmp_path, layout=None, design=None):
    return run("check_topmetal2.py", "--gds", layout or tmp_path / "none.gds", "--def", design or tmp_path / "none.def",
               "--lef", TECH_LEF, "--top", "dpsd_chip", "--lyp", KIT / "sg13g2.lyp",
               "--rules", KIT / "drc" / "rule_decks" / "sg13g2_tech_default.json", "--out", tmp_path / "out")


TM2 = (134, 0)


@pytest.mark.parametrize("gap, run_length, wide, failing", [
    (4.0, 200.0, 10.0, True),
    (5.0, 200.0, 10.0, False),
    (4.0, 40.0, 10.0, False),
    (4.0, 200.0, 5.0, False),
])
def test_topmetal2_beside_a_wide_line(tmp_path, gap, run_length, wide, failing):
    layout = gds(tmp_path / "chip.gds", [(TM2, (0, 0, 300, wide)), (TM2, (50, wide + gap, 50 + run_length, wide + gap + 2))])
    code, output = topmetal2(tmp_path, layout=layout)
    assert code == (1 if failing else 0), output
    assert ("FAIL topmetal2/TM2.bR" in output) == failing


@pytest.mark.parametrize("gap, failing", [(4.0, True), (5.0, False)])
def test_topmetal2_between_two_wide_lines(tmp_path, gap, failing):
    layout = gds(tmp_path / "chip.gds", [(TM2, (0, 0, 300, 10)), (TM2, (0, 10 + gap, 300, 20 + gap))])
    code, output = topmetal2(tmp_path, layout=layout)
    assert code == (1 if failing else 0), output


def test_topmetal2_beside_an_inductor_is_not_a_wide_line(tmp_path):
    layout = gds(tmp_path / "chip.gds", [(TM2, (0, 0, 300, 10)), ((27, 0), (0, 0, 300, 10)), (TM2, (50, 14, 250, 16))])
    code, output = topmetal2(tmp_path, layout=layout)
    assert code == 0, output


SPECIAL_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpsd_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE RING ( 0 5000 ) ( 300000 5000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 50000 GAP ) ( 250000 GAP ) ;
END SPECIALNETS
END DESIGN
"""


@pytest.mark.parametrize("stripe_y, failing", [(15000, True), (16000, False)])
def test_topmetal2_in_the_special_wires_without_a_gds(tmp_path, stripe_y, failing):
    design = tmp_path / "chip.def"
    design.write_text(SPECIAL_DEF.replace("GAP", str(stripe_y)))
    code, output = topmetal2(tmp_path, design=design)
    assert code == (1 if failing else 0), output
    assert "read the special wires of" in output


def test_topmetal2_without_a_layout_fails(tmp_path):
    code, output = topmetal2(tmp_path)
    assert code == 1
    assert "neither" in output and "exists" in output


# a 300 um core from (50, 50), its keep-out from (290, 290), a buffer, a wire and the grid outside it
KEEP_OUT_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpsd_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 CoreSite 50000 50000 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 50000 346220 FS DO 400 BY 1 STEP 480 0 ;
VIAS 1 ;
    - top_via + RECT Metal5 ( -1000 -1000 ) ( 1000 1000 ) + RECT TopVia1 ( -500 -500 ) ( 500 500 )
      + RECT TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) ;
END VIAS
COMPONENTS 1 ;
    - u1 sg13g2_buf_1 + PLACED ( 100000 100000 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - LAYER Metal1 RECT ( 290000 290000 ) ( 350000 350000 ) ;
    - LAYER Metal2 RECT ( 290000 290000 ) ( 350000 350000 ) ;
    - LAYER Metal3 RECT ( 290000 290000 ) ( 350000 350000 ) ;
    - LAYER Metal4 RECT ( 290000 290000 ) ( 350000 350000 ) ;
    - LAYER Metal5 RECT ( 290000 290000 ) ( 350000 350000 ) ;
    - PLACEMENT RECT ( 290000 290000 ) ( 350000 350000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 3000 + SHAPE STRIPE ( 320000 50000 ) ( 320000 350000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 50000 50000 ) ( 280000 50000 ) ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u1 X )
      + ROUTED Metal2 ( 100000 100000 ) ( 200000 * ) ;
END NETS
END DESIGN
"""


def keep_out(tmp_path, text=KEEP_OUT_DEF, layout=None):
    design = tmp_path / "chip.def"
    design.write_text(text)
    return run("check_keep_out.py", "--def", design, "--gds", layout or tmp_path / "none.gds", "--lef", TECH_LEF,
               "--lef", CELLS_LEF, "--map", KIT / "sg13g2.map", "--lyp", KIT / "sg13g2.lyp")


def test_clear_keep_out_passes(tmp_path):
    code, output = keep_out(tmp_path)
    assert code == 0, output
    assert "keep-out (290.000, 290.000, 350.000, 350.000)" in output
    assert "found as 6 of 6 blockages" in output


def replace(old, new):
    def change(text):
        assert old in text
        return text.replace(old, new)
    return change


KEEP_OUT_FAULTS = {
    "cell inside": (replace("    - u1 sg13g2_buf_1 + PLACED ( 100000 100000 ) N ;",
                            "    - u1 sg13g2_buf_1 + PLACED ( 100000 100000 ) N ;\n"
                            "    - u2 sg13g2_buf_1 + PLACED ( 300000 300000 ) N ;"), "u2 (sg13g2_buf_1) lies in it"),
    "wire inside": (replace("( 100000 100000 ) ( 200000 * )", "( 100000 300000 ) ( 300000 * )"),
                    "Metal2.drawing: 1 shapes of n1"),
    "via down from TopMetal1": (replace("( 320000 50000 ) ( 320000 350000 )", "( 320000 50000 ) ( 320000 350000 )\n"
                                        "      NEW TopMetal1 0 ( 320000 320000 ) top_via"), "TopVia1.drawing"),
    "blockage gone": (replace("    - LAYER Metal3 RECT ( 290000 290000 ) ( 350000 350000 ) ;\n", ""),
                      "0 Metal3 blockages"),
    "blockage of another size": (replace("- PLACEMENT RECT ( 290000 290000 )", "- PLACEMENT RECT ( 280000 290000 )"),
                                 "the placement blockage (280.000, 290.000, 350.000, 350.000) is not the computed"),
}


@pytest.mark.parametrize("fault", sorted(KEEP_OUT_FAULTS))
def test_keep_out_fault_fails(tmp_path, fault):
    change, message = KEEP_OUT_FAULTS[fault]
    code, output = keep_out(tmp_path, change(KEEP_OUT_DEF))
    assert code == 1, output
    assert message in output, output


@pytest.mark.parametrize("shape, failing", [
    (((8, 22), (300, 300, 310, 310)), True),
    (((1, 0), (300, 300, 301, 301)), True),
    (((8, 23), (290, 290, 350, 350)), False),
    (((126, 0), (300, 300, 310, 310)), False),
    (((8, 0), (280, 280, 290, 290)), False),
])
def test_keep_out_in_the_gds(tmp_path, shape, failing):
    layout = gds(tmp_path / "chip.gds", [shape])
    code, output = keep_out(tmp_path, layout=layout)
    assert code == (1 if failing else 0), output
    assert ("FAIL keep-out/gds" in output) == failing


def test_keep_out_without_a_def_fails(tmp_path):
    code, output = run("check_keep_out.py", "--def", tmp_path / "none.def", "--lef", TECH_LEF, "--map",
                       KIT / "sg13g2.map", "--lyp", KIT / "sg13g2.lyp")
    assert code == 1
    assert "none.def is missing" in output
