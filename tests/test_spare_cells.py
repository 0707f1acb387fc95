import random
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SITE_WIDTH = 480
ROW_HEIGHT = 3780
SITES = 400
ROWS = 40
ORIGIN = 10000
TIE = "sg13g2_tielo"
FANOUT_LIMIT = 8
INPUTS = {"sg13g2_inv_1": 1, "sg13g2_inv_2": 1, "sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2, "sg13g2_a21oi_1": 3,
          "sg13g2_o21ai_1": 3, "sg13g2_mux2_1": 3}


def write_case(folder, named=True, blocked=False, cells=600):
    width = SITES * SITE_WIDTH
    height = ROWS * ROW_HEIGHT
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN case ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {width + 2 * ORIGIN} {height + 2 * ORIGIN} ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite {ORIGIN} {ORIGIN + row * ROW_HEIGHT} {orient} DO {SITES} BY 1 "
                     f"STEP {SITE_WIDTH} 0 ;")
    generator = random.Random(7)
    lines.append(f"COMPONENTS {cells} ;")
    for index in range(cells):
        left = index % 2 == 0
        x = ORIGIN + generator.randrange(0, width // 2 - 2000) + (0 if left else width // 2)
        y = ORIGIN + generator.randrange(0, height - ROW_HEIGHT)
        if not named or index % 3:
            name = f"_{index}_"
        else:
            name = f"u_core\\/u_{'alpha' if left else 'beta'}\\/state_reg\\[{index}\\]"
        lines.append(f"- {name} sg13g2_inv_1 + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    if blocked:
        lines += ["BLOCKAGES 1 ;", f"- PLACEMENT RECT ( {ORIGIN} {ORIGIN} ) ( {ORIGIN + width} {ORIGIN + height} ) ;",
                  "END BLOCKAGES"]
    lines.append("END DESIGN")
    (folder / "case.def").write_text("\n".join(lines) + "\n")


def make(*arguments):
    result = subprocess.run(["make", "--no-print-directory", "THREADS=2", *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def run_stage(folder, share):
    constraints = folder / "constraints"
    constraints.mkdir(exist_ok=True)
    (constraints / "corr_func.sdc").write_text("create_clock -name clk -period 10\n")
    results = folder / "corr"
    results.mkdir(exist_ok=True)
    (folder / "make_db.tcl").write_text(
        "read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef\n"
        "read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef\n"
        f"read_def {folder / 'case.def'}\n"
        "write_db $::env(RESULTS)/5_stitch.odb\n")
    code, output = make("corr-session", f"BUILD={folder}", f"CONSTRAINTS={constraints}", f"SCRIPT={folder / 'make_db.tcl'}")
    assert code == 0, output
    code, output = make(f"BUILD={folder}", f"CONSTRAINTS={constraints}", f"corr_SPARE_AREA={share}",
                        "-o", results / "5_stitch.odb", results / "5_spares.odb")
    log = results / "logs" / "spare_cells.log"
    return code, output + (log.read_text() if log.exists() else "")


def spare_layout(folder):
    (folder / "dump.tcl").write_text("read_db $::env(RESULTS)/5_spares.odb\nwrite_def $::env(RESULTS)/5_spares.def\n")
    code, output = make("corr-session", f"BUILD={folder}", f"SCRIPT={folder / 'dump.tcl'}")
    assert code == 0, output
    text = (folder / "corr" / "5_spares.def").read_text()
    components = {}
    for name, master, status, x, y in re.findall(r"^\s*- (\S+) (\S+) \+ (PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", text, re.M):
        components[name.replace("\\", "")] = (master, status, int(x), int(y))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block)
    return components, nets


def test_groups_are_tied_and_spread(tmp_path):
    write_case(tmp_path)
    code, output = run_stage(tmp_path, 0.05)
    assert code == 0, output
    components, nets = spare_layout(tmp_path)
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    regions = {name.split("_")[1] for name in spares}
    assert regions == {"alpha", "beta"}, sorted(spares)

    ties = [name for name, value in spares.items() if value[0] == TIE]
    assert ties
    loads_of = {}
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if pin == "L_LO"]
        if drivers:
            loads_of[drivers[0]] = [(inst, pin) for inst, pin in pins if pin != "L_LO"]
    for tie in ties:
        assert 0 < len(loads_of[tie]) <= FANOUT_LIMIT
        assert all(inst.startswith(tie[:-len("tielo")]) for inst, _ in loads_of[tie])
    tied = {inst for loads in loads_of.values() for inst, _ in loads}
    for name, (master, status, x, y) in spares.items():
        assert status == "FIXED", name
        if master != TIE:
            assert name in tied, name
            assert sum(1 for loads in loads_of.values() for inst, _ in loads if inst == name) == INPUTS[master]

    # alpha's registers lie in the west half, beta's in the east
    middle = ORIGIN + SITES * SITE_WIDTH // 2
    for name, (_, _, x, _) in spares.items():
        assert (x < middle) == ("_alpha_" in name), name
    report = (tmp_path / "corr" / "reports" / "spare_cells.txt").read_text()
    assert f"groups {len(ties)}," in report


def test_no_share_leaves_the_layout(tmp_path):
    write_case(tmp_path)
    code, output = run_stage(tmp_path, 0)
    assert code == 0, output
    components, _ = spare_layout(tmp_path)
    assert not [name for name in components if name.startswith("spare_")]
    assert "no spare cells" in (tmp_path / "corr" / "reports" / "spare_cells.txt").read_text()


@pytest.mark.parametrize("case, message", [
    ({"named": False}, "no cell of the level is named after a module"),
    ({"blocked": True}, "no free place"),
])
def test_bad_layout_fails(tmp_path, case, message):
    write_case(tmp_path, **case)
    code, output = run_stage(tmp_path, 0.05)
    assert code != 0
    assert message in output
    assert not (tmp_path / "corr" / "5_spares.odb").exists()
