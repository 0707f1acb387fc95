import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SITE_WIDTH = 480
ROW_HEIGHT = 3780
SITES = 150
ROWS = 10
ORIGIN = 4800
WIDTHS = {"sg13g2_dfrbpq_1": 27, "sg13g2_a22oi_1": 6, "sg13g2_tielo": 4, "sg13g2_inv_1": 3, "sg13g2_inv_2": 4,
          "sg13g2_nand2_2": 6, "sg13g2_nor2_2": 6, "sg13g2_a21oi_1": 5, "sg13g2_o21ai_1": 5, "sg13g2_mux2_1": 10}
KIND_A = ("sg13g2_inv_2", "sg13g2_nand2_2", "sg13g2_nor2_2", "sg13g2_a21oi_1")
KIND_B = ("sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_o21ai_1", "sg13g2_mux2_1")
INPUTS = {"sg13g2_inv_1": ["A"], "sg13g2_inv_2": ["A"], "sg13g2_nand2_2": ["A", "B"], "sg13g2_nor2_2": ["A", "B"],
          "sg13g2_a21oi_1": ["A1", "A2", "B1"], "sg13g2_o21ai_1": ["A1", "A2", "B1"], "sg13g2_mux2_1": ["A0", "A1", "S"]}
ALARM = "u_core\\/u_test\\/alarm$_DFF_PN0_"
HOLD = "u_core\\/u_tx\\/hold$_DFF_PN0_"
STAGE = "u_core\\/u_sync\\/stage2$_DFF_PN0_"

# spare_test_1 lies nearest the change but has no NOR2
GROUPS = (("spare_test_0", KIND_A, 10, 5), ("spare_test_1", KIND_B, 30, 3), ("spare_sync_0", KIND_A, 110, 6))

CHANGE = f"""# the alarm held low while stage2 is high
register {{{HOLD}}}
cell inv0 sg13g2_inv_2
cell nor0 sg13g2_nor2_2
connect inv0 A {{{{{ALARM}}} Q}}
connect nor0 A {{inv0 Y}}
connect nor0 B {{{{{STAGE}}} Q}}
connect _10_ B1 {{nor0 Y}}
"""


def place(name, master, site, row):
    orient = "N" if row % 2 else "FS"
    return f"- {name} {master} + PLACED ( {ORIGIN + site * SITE_WIDTH} {ORIGIN + row * ROW_HEIGHT} ) {orient} ;"


def write_case(path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN case ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {2 * ORIGIN + SITES * SITE_WIDTH} {2 * ORIGIN + ROWS * ROW_HEIGHT} ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite {ORIGIN} {ORIGIN + row * ROW_HEIGHT} {orient} DO {SITES} BY 1 "
                     f"STEP {SITE_WIDTH} 0 ;")
    components = [place(ALARM, "sg13g2_dfrbpq_1", 2, 1), place("_10_", "sg13g2_a22oi_1", 32, 1),
                  place(HOLD, "sg13g2_dfrbpq_1", 40, 1), place(STAGE, "sg13g2_dfrbpq_1", 120, 8)]
    nets = [f"- clk ( PIN clk ) ( {ALARM} CLK ) ( {HOLD} CLK ) ( {STAGE} CLK ) + USE CLOCK ;",
            f"- u_core\\/u_test\\/alarm ( {ALARM} Q ) ( _10_ B1 ) ( _10_ A1 ) + USE SIGNAL ;",
            f"- u_core\\/u_tx\\/hold ( {HOLD} Q ) ( _10_ A2 ) ( {ALARM} D ) + USE SIGNAL ;",
            f"- u_core\\/u_sync\\/stage2 ( {STAGE} Q ) ( {STAGE} D ) ( _10_ B2 ) + USE SIGNAL ;",
            f"- _31773_ ( _10_ Y ) ( {HOLD} D ) + USE SIGNAL ;"]
    for group, kind, site, row in GROUPS:
        pins = [f"( {group}_tielo L_LO )"]
        components.append(place(f"{group}_tielo", "sg13g2_tielo", site, row).replace("PLACED", "FIXED"))
        site += WIDTHS["sg13g2_tielo"]
        for master in kind:
            name = f"{group}_{master[len('sg13g2_'):]}"
            components.append(place(name, master, site, row).replace("PLACED", "FIXED"))
            pins += [f"( {name} {pin} )" for pin in INPUTS[master]]
            site += WIDTHS[master]
        nets.append(f"- {group}_tie {' '.join(pins)} + USE SIGNAL ;")
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
              "PINS 1 ;", "- clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              f"  + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 150 {ORIGIN + 5 * ROW_HEIGHT} ) N ;",
              "END PINS", f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def make(*arguments):
    result = subprocess.run(["make", "--no-print-directory", "THREADS=2", *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


# the routed base, with the spares firm and they and their tie nets dont_touch, as the flow leaves them
@pytest.fixture(scope="module")
def base(tmp_path_factory):
    folder = tmp_path_factory.mktemp("eco_base")
    write_case(folder / "case.def")
    (folder / "corr").mkdir()
    (folder / "route.tcl").write_text(
        "read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef\n"
        "read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef\n"
        f"read_def {folder / 'case.def'}\n"
        "source $::env(PLATFORM_DIR)/make_tracks.tcl\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "    if {[string match spare_* [$inst getName]]} {\n"
        "        $inst setPlacementStatus FIRM\n"
        "        $inst setDoNotTouch 1\n"
        "    }\n"
        "}\n"
        "foreach net [[ord::get_db_block] getNets] {\n"
        "    if {[string match spare_*_tie [$net getName]]} { $net setDoNotTouch 1 }\n"
        "}\n"
        "set_routing_layers -signal Metal2-Metal5\n"
        "global_route\n"
        "detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5\n"
        "write_db $::env(RESULTS)/10_eco_shift.odb\n")
    code, output = make("corr-session", f"BUILD={folder}", f"SCRIPT={folder / 'route.tcl'}")
    assert code == 0, output
    return folder / "corr" / "10_eco_shift.odb"


def run_stage(base, folder, change):
    results = folder / "corr"
    results.mkdir()
    shutil.copy(base, results / "10_eco_shift.odb")
    constraints = folder / "constraints"
    constraints.mkdir()
    (constraints / "corr_func.sdc").write_text("create_clock -name clk -period 10 [get_ports clk]\n")
    (folder / "change.txt").write_text(change)
    code, output = make("corr-session", f"BUILD={folder}", f"CONSTRAINTS={constraints}", "SCRIPT=flow/eco_metal.tcl",
                        f"ECO_CHANGE={folder / 'change.txt'}", "SIGNAL_LAYERS=Metal2-Metal5", "ROUTE_TIME_LIMIT=300")
    return code, output


def spares_taken(folder):
    rows = (folder / "corr" / "reports" / "eco_metal.txt").read_text().split("\n\n")[1].splitlines()[1:]
    return {fields[0]: fields[1] for fields in (row.split("\t") for row in rows)}


def test_nearest_complete_group(base, tmp_path):
    code, output = run_stage(base, tmp_path, CHANGE)
    assert code == 0, output
    assert spares_taken(tmp_path) == {"inv0": "spare_test_0_inv_2", "nor0": "spare_test_0_nor2_2"}
    report = (tmp_path / "corr" / "reports" / "eco_metal.txt").read_text()
    assert "nets rerouted 5, removed 0" in report
    assert "router violations 0" in report and "antenna violations on the ECO nets 0" in report
    results = tmp_path / "corr"
    check = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_eco_wiring.py"),
                            "--base", str(results / "10_eco_shift.def"), "--changed", str(results / "10_metal.def"),
                            "--nets", str(results / "reports" / "eco_metal_nets.txt")],
                           capture_output=True, text=True, check=False)
    assert check.returncode == 0, check.stdout
    assert "eco_nor0: new" in check.stdout and "spare_test_0_tie: connections and wires changed" in check.stdout


# the register's D input leaves _31773_, whose only load it was, so that net goes and its driver stays
def test_net_that_loses_its_last_load_is_removed(base, tmp_path):
    change = CHANGE.replace("connect _10_ B1 {nor0 Y}", f"connect {{{HOLD}}} D {{nor0 Y}}")
    code, output = run_stage(base, tmp_path, change)
    assert code == 0, output
    report = (tmp_path / "corr" / "reports" / "eco_metal.txt").read_text()
    assert "_31773_\tremoved" in report
    assert "removed 1" in report and "router violations 0" in report


def test_plain_slashes(base, tmp_path):
    code, output = run_stage(base, tmp_path, CHANGE.replace("\\/", "/"))
    assert code == 0, output
    assert "register u_core\\/u_tx\\/hold$_DFF_PN0_" in (tmp_path / "corr" / "reports" / "eco_metal.txt").read_text()


def test_nearest_cell_each(base, tmp_path):
    change = (f"cell inv0 sg13g2_inv_2\ncell inv1 sg13g2_inv_2\nconnect inv0 A {{{{{ALARM}}} Q}}\n"
              "connect inv1 A {inv0 Y}\nconnect _10_ B1 {inv1 Y}\n")
    code, output = run_stage(base, tmp_path, change)
    assert code == 0, output
    assert "no group has every cell" in output
    assert spares_taken(tmp_path) == {"inv0": "spare_test_1_inv_2", "inv1": "spare_test_0_inv_2"}


@pytest.mark.parametrize("change, message", [
    (CHANGE.replace("sg13g2_nor2_2", "sg13g2_nor2_9"), "role nor0: no master sg13g2_nor2_9"),
    (CHANGE.replace("_10_ B1", "_10_ C1"), "_10_ (sg13g2_a22oi_1) has no pin C1"),
    (CHANGE.replace("_10_ B1", "_10_ Y"), "_10_/Y is a signal output pin, not a signal input"),
    (CHANGE.replace("{inv0 Y}", "{inv0 A}"), "inv0/A is a signal input pin, not a signal output"),
    (CHANGE.replace("connect _10_", "connect _11_"), "_11_ is neither a role of the change nor an instance"),
    (CHANGE.replace("register {", "register {u_none").replace("u_none" + "u_core", "u_none"), "is neither a role"),
    (CHANGE.replace("cell nor0", "cell nor1 sg13g2_nor2_2\ncell nor0"), "role nor1 drives nothing"),
    (CHANGE.replace("connect nor0 A", "conect nor0 A"), "is none of register"),
    ("".join(f"cell inv{index} sg13g2_inv_2\n" for index in range(4))
     + "".join(f"connect _10_ {pin} {{inv{index} Y}}\n" for index, pin in enumerate(("A1", "A2", "B1", "B2")))
     + "".join(f"connect inv{index} A {{{{{ALARM}}} Q}}\n" for index in range(4)),
     "role inv3: no free spare sg13g2_inv_2 is left"),
])
def test_bad_change_stops(base, tmp_path, change, message):
    code, output = run_stage(base, tmp_path, change)
    assert code != 0
    assert message in output, output
    assert not (tmp_path / "corr" / "10_metal.odb").exists()
