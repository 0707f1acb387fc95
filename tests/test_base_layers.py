import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_base_layers.py"
LYP = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"

ACTIV, ACTIV_FILL, GATPOLY_FILL, CONT = (1, 0), (1, 22), (5, 22), (6, 0)
METAL1_FILL, TEXT = (8, 22), (63, 0)


# a chip of two cell instances, fill squares in the top cell and a label
def chip(path, change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dpsd_chip")
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layout.layer(*ACTIV)).insert(db.DBox(0.5, 0.5, 1.5, 2.5))
    cell.shapes(layout.layer(*CONT)).insert(db.DBox(0.9, 1.0, 1.06, 1.16))
    for x in (10, 20):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, 10))))
    for x in (40, 45):
        top.shapes(layout.layer(*GATPOLY_FILL)).insert(db.DBox(x - 2.05, 37.95, x + 2.05, 42.05))
        top.shapes(layout.layer(*ACTIV_FILL)).insert(db.DBox(x - 1.85, 38.15, x + 1.85, 41.85))
        top.shapes(layout.layer(*METAL1_FILL)).insert(db.DBox(x - 1, 49, x + 1, 51))
    top.shapes(layout.layer(*TEXT)).insert(db.DText("VDD", db.DTrans(db.DVector(5, 5))))
    if change:
        change(layout, top, cell)
    layout.write(str(path))
    return path


def run(revision, release, lyp=LYP):
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(revision), "--reference", str(release),
                             "--lyp", str(lyp), "--threads", "1"], capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def first_shape(top, layer):
    return next(iter(top.shapes(top.layout().layer(*layer)).each()))


def test_the_same_chip_passes_and_names_its_layers(tmp_path):
    code, output = run(chip(tmp_path / "revision.gds"), chip(tmp_path / "release.gds"))
    assert code == 0, output
    assert "PASS base-layers/Activ.filler: 1/22, 2 shapes in each" in output
    assert "PASS base-layers/Cont.drawing: 6/0, 2 shapes in each" in output
    assert "PASS base-layers/TEXT.drawing: 63/0, 1 shape in each" in output
    assert "Metal1.filler" in output.split("not compared: ")[1]
    assert "check_base_layers: 5 passed, 0 failed" in output


def test_a_moved_activ_fill_square_fails_with_its_place(tmp_path):
    def move(layout, top, cell):
        first_shape(top, ACTIV_FILL).transform(db.Trans(db.Vector(500, 0)))

    code, output = run(chip(tmp_path / "revision.gds", move), chip(tmp_path / "release.gds"))
    assert code == 1, output
    assert "FAIL base-layers/Activ.filler" in output
    assert "(38.150, 38.150) to (38.650, 41.850) um" in output
    assert "PASS base-layers/GatPoly.filler" in output


def test_metal_fill_is_not_compared(tmp_path):
    def move(layout, top, cell):
        first_shape(top, METAL1_FILL).transform(db.Trans(db.Vector(3000, 0)))

    code, output = run(chip(tmp_path / "revision.gds", move), chip(tmp_path / "release.gds"))
    assert code == 0, output


def test_a_change_inside_a_cell_fails_at_each_instance(tmp_path):
    def widen(layout, top, cell):
        first_shape(cell, CONT).box = db.Box(900, 1000, 1100, 1160)

    code, output = run(chip(tmp_path / "revision.gds", widen), chip(tmp_path / "release.gds"))
    assert code == 1, output
    assert "FAIL base-layers/Cont.drawing" in output
    assert "2 areas differ" in output and "(11.060, 11.000)" in output


def test_an_extra_shape_on_another_fails_on_the_count(tmp_path):
    def double(layout, top, cell):
        top.shapes(layout.layer(*ACTIV_FILL)).insert(first_shape(top, ACTIV_FILL).dbox)

    code, output = run(chip(tmp_path / "revision.gds", double), chip(tmp_path / "release.gds"))
    assert code == 1, output
    assert "3 shapes in the revision, 2 in the release" in output


def test_a_changed_label_fails(tmp_path):
    def rename(layout, top, cell):
        first_shape(top, TEXT).text_string = "VSS"

    code, output = run(chip(tmp_path / "revision.gds", rename), chip(tmp_path / "release.gds"))
    assert code == 1, output
    assert "1 texts only in the revision, as 'VSS' at (5.000, 5.000) um" in output


def test_a_layer_in_one_file_only_fails(tmp_path):
    def well(layout, top, cell):
        top.shapes(layout.layer(31, 0)).insert(db.DBox(0, 0, 5, 5))

    code, output = run(chip(tmp_path / "revision.gds"), chip(tmp_path / "release.gds", well))
    assert code == 1, output
    assert "FAIL base-layers/NWell.drawing: 31/0, 0 and 1 shapes" in output


def test_an_unknown_layer_fails(tmp_path):
    def stray(layout, top, cell):
        top.shapes(layout.layer(250, 77)).insert(db.DBox(0, 0, 1, 1))

    code, output = run(chip(tmp_path / "revision.gds", stray), chip(tmp_path / "release.gds"))
    assert code == 1, output
    assert "FAIL base-layers/250/77: the revision's layer 250/77 is not named" in output


def test_missing_or_unreadable_inputs_fail(tmp_path):
    release = chip(tmp_path / "release.gds")
    code, output = run(tmp_path / "none.gds", release)
    assert code == 1 and "none.gds is missing" in output, output
    broken = tmp_path / "broken.gds"
    broken.write_bytes(b"not a layout")
    code, output = run(broken, release)
    assert code == 1 and "cannot be read" in output, output
    code, output = run(release, release, lyp=tmp_path / "none.lyp")
    assert code == 1 and "none.lyp is missing" in output, output


def test_a_layer_table_without_the_metals_fails(tmp_path):
    lyp = tmp_path / "partial.lyp"
    lyp.write_text("<layer-properties><properties><name>Activ.drawing</name><source>1/0@1</source></properties>"
                   "</layer-properties>\n")
    release = chip(tmp_path / "release.gds")
    code, output = run(release, release, lyp=lyp)
    assert code == 1, output
    assert "so it is not the kit's layer table" in output
