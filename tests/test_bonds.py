import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_bonds.py"
PADS = ROOT / "flow" / "pads.csv"
PORTS = ROOT / "doc" / "interface.rst"
PACKAGE = ROOT / "doc" / "pads.rst"
SUPPLIES = ["VDD", "VSS", "IOVDD", "IOVSS"]

# the ring of the chip's floorplan: pads of 80 x 180 um at 140 um from the die edge, bond pads outside them
DIE = 2439
PAD_OFFSET = 140
PAD_WIDTH = 80
PAD_HEIGHT = 180
BOND_SIZE = 70
BOND_OFFSET = 70
SIDE_START = PAD_OFFSET + PAD_HEIGHT
PITCH = (DIE - 2 * SIDE_START) / 16

LEF = """VERSION 5.8 ;
MACRO test_pad
  CLASS PAD INOUT ;
  SIZE 80 BY 180 ;
END test_pad
MACRO test_corner
  CLASS PAD SPACER ;
  SIZE 180 BY 180 ;
END test_corner
MACRO test_bond
  CLASS COVER ;
  SIZE 70 BY 70 ;
END test_bond
END LIBRARY
"""


def read_plan(path=PADS):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def placements(row):
    """Lower-left corners and orientations of a pad cell and its bond pad, as the floorplan places them."""
    along = round(SIDE_START + (int(row["position"]) - 0.5) * PITCH - PAD_WIDTH / 2)
    bond_along = along + 5
    side = row["side"]
    if side == "west":
        return (PAD_OFFSET, along, "FW"), (BOND_OFFSET, bond_along, "FW")
    if side == "east":
        return (DIE - PAD_OFFSET - PAD_HEIGHT, along, "W"), (DIE - BOND_OFFSET - BOND_SIZE, bond_along, "W")
    if side == "south":
        return (along, PAD_OFFSET, "N"), (bond_along, BOND_OFFSET, "N")
    return (along, DIE - PAD_OFFSET - PAD_HEIGHT, "FS"), (bond_along, DIE - BOND_OFFSET - BOND_SIZE, "FS")


def make_def(rows, swap=None, drop_bond=None, extra_bond=None):
    places = {row["instance"]: placements(row) for row in rows}
    if swap:
        first, second = swap
        places[first], places[second] = places[second], places[first]
    components = []
    nets = {}
    for row in rows:
        name = row["instance"]
        (x, y, orient), (bond_x, bond_y, bond_orient) = places[name]
        components.append(f"    - {name} test_pad + FIXED ( {x * 1000} {y * 1000} ) {orient} ;")
        bonded = row["signal"] != "NC" or name == extra_bond
        if bonded and name != drop_bond:
            components.append(f"    - IO_BOND_{name} test_bond + FIXED ( {bond_x * 1000} {bond_y * 1000} ) {bond_orient} ;")
            net = row["signal"] if row["signal"] != "NC" else "stray"
            nets.setdefault(net, []).append(f"( IO_BOND_{name} pad )")
    components.append("    - IO_CORNER_SOUTH_WEST_INST test_corner + FIXED ( 140000 140000 ) N ;")
    special = [f"    - {net} ( PIN {net} ) {' '.join(pins)} + USE POWER ;" for net, pins in nets.items() if net in SUPPLIES]
    signal = [f"    - {net} ( PIN {net} ) {' '.join(pins)}\n      + USE SIGNAL ;" for net, pins in nets.items()
              if net not in SUPPLIES]
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN dpsd_chip ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {DIE * 1000} {DIE * 1000} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
        f"NETS {len(signal)} ;", *signal, "END NETS", "END DESIGN", ""])


def write_plan(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["side", "position", "instance", "signal"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def run(tmp_path, design_text=None, design=None, pads=PADS, package=PACKAGE, ports=PORTS):
    lef = tmp_path / "pads.lef"
    lef.write_text(LEF)
    if design is None:
        design = tmp_path / "chip.def"
        design.write_text(design_text)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(design), "--lef", str(lef), "--pads", str(pads),
         "--ports", str(ports), "--package", str(package), "--supplies", *SUPPLIES],
        capture_output=True, text=True, check=False, timeout=120)
    return result.returncode, result.stdout + result.stderr


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL ")]


def test_good_ring_passes(tmp_path):
    code, output = run(tmp_path, make_def(read_plan()))
    assert code == 0, output
    assert failures(output) == []
    assert "62 bonded pads, 46 ports, 4 supplies a side" in output
    assert "check-bonds: PASS, 0 failures" in output


def test_pads_swapped_on_a_side_fail(tmp_path):
    code, output = run(tmp_path, make_def(read_plan(), swap=("u_pad_rhcp_i0", "u_pad_rhcp_i1")))
    assert code == 1, output
    assert "FAIL layout: u_pad_rhcp_i0 (rhcp_i[0]) is pad 7 of the west side, planned 6" in output
    assert "FAIL wires: wire of lead 11 (rhcp_i[0]) crosses wire of lead 10 (rhcp_i[1])" in output


def test_pads_swapped_across_sides_fail(tmp_path):
    code, output = run(tmp_path, make_def(read_plan(), swap=("u_pad_rst_n", "u_pad_alarm")))
    assert code == 1, output
    assert "FAIL signals: rst_n is bonded on the north side, specified west" in output
    assert "FAIL signals: alarm is bonded on the west side, specified north" in output


def test_crossing_wire_fails(tmp_path):
    rows = read_plan()
    for row in rows:
        if row["instance"] in ("u_pad_host_tx_d0", "u_pad_host_tx_d1"):
            row["position"] = "12" if row["position"] == "11" else "11"
    pads = tmp_path / "pads.csv"
    write_plan(pads, rows)
    code, output = run(tmp_path, make_def(read_plan()), pads=pads)
    assert code == 1, output
    assert "FAIL wires: wire of lead 28 (host_tx_d[0]) crosses wire of lead 27 (host_tx_d[1])" in output


def test_missing_supply_fails(tmp_path):
    code, output = run(tmp_path, make_def(read_plan(), drop_bond="u_pad_vdd_n"))
    assert code == 1, output
    assert "FAIL signals: u_pad_vdd_n (VDD) has no bond pad" in output
    assert "FAIL signals: VDD has 0 bonded pads on the north side, not one" in output


def test_bonded_reserved_site_fails(tmp_path):
    code, output = run(tmp_path, make_def(read_plan(), extra_bond="u_pad_reserved_e"))
    assert code == 1, output
    assert "FAIL signals: u_pad_reserved_e is reserved (NC) but has bond pad IO_BOND_u_pad_reserved_e" in output


def test_wire_bounds_fail(tmp_path):
    text = PACKAGE.read_text()
    bounds = "   * - wire length (mm)\n     - 0.50\n     - 5.00\n"
    assert bounds in text
    package = tmp_path / "pads.rst"
    package.write_text(text.replace(bounds, "   * - wire length (mm)\n     - 0.50\n     - 4.00\n")
                       .replace("   * - wire angle (degrees)\n     - 0\n     - 45", "   * - wire angle (degrees)\n     - 0\n     - 40"))
    code, output = run(tmp_path, make_def(read_plan()), package=package)
    assert code == 1, output
    assert "FAIL wires: lead 1 (IOVDD): wire 4312 um long, outside 500 to 4000 um" in output
    assert "FAIL wires: lead 64 (VDD): wire at 42.4 deg, outside 0 to 40 deg" in output


@pytest.mark.parametrize("case", ["missing", "empty", "cut", "no end", "bad number"])
def test_unreadable_def_fails(tmp_path, case):
    good = make_def(read_plan())
    design = tmp_path / "chip.def"
    if case == "empty":
        design.write_text("")
    elif case == "cut":
        design.write_text(good[:good.index("END COMPONENTS")])
    elif case == "no end":
        design.write_text(good.replace("END DESIGN", ""))
    elif case == "bad number":
        design.write_text(good.replace("FIXED ( 140000 ", "FIXED ( 14o000 ", 1))
    code, output = run(tmp_path, design=design)
    assert code == 1, output
    assert "FAIL input:" in output
    assert "check-bonds: FAIL" in output


def test_unreadable_port_table_fails(tmp_path):
    ports = tmp_path / "interface.rst"
    ports.write_text(PORTS.read_text().replace("     - Side\n", "     - Edge\n", 1))
    code, output = run(tmp_path, make_def(read_plan()), ports=ports)
    assert code == 1, output
    assert "has no table with the header Port, Dir, Side, Clock, Function" in output
