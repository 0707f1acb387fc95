import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_wiring"


def run(base, changed, nets=CASES / "nets.txt"):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_eco_wiring.py"), "--base", str(base),
                             "--changed", str(changed), "--nets", str(nets)], capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def edited(folder, old, new, source=CASES / "changed.def"):
    text = source.read_text()
    assert text.count(old) == 1, old
    path = folder / "edited.def"
    path.write_text(text.replace(old, new))
    return path


def test_changed_nets_listed():
    code, output = run(CASES / "base.def", CASES / "changed.def")
    assert code == 0, output
    assert "check_eco_wiring: 5 passed, 0 failed" in output
    assert "u_core\\/alarm: connections and wires changed" in output
    assert "spare_core_0_tie: connections and wires changed" in output
    assert "eco_inv0: new" in output


def test_missing_file(tmp_path):
    code, output = run(CASES / "base.def", tmp_path / "absent.def")
    assert code == 1
    assert "FAIL inputs" in output and "absent.def is missing" in output


def test_moved_cell(tmp_path):
    changed = edited(tmp_path, "_100_ sg13g2_a22oi_1 + PLACED ( 9600 3780 ) N", "_100_ sg13g2_a22oi_1 + PLACED ( 10080 3780 ) N")
    code, output = run(CASES / "base.def", changed)
    assert code == 1
    assert "FAIL components" in output and "_100_:" in output
    assert "PASS other nets" in output


def test_changed_wire_of_other_net(tmp_path):
    changed = edited(tmp_path, "+ ROUTED Metal2 ( 10560 4620 ) ( 12300 * ) ;", "+ ROUTED Metal2 ( 10560 4620 ) ( 12780 * ) ;")
    code, output = run(CASES / "base.def", changed)
    assert code == 1
    assert "FAIL other nets" in output and "_31773_:" in output
    assert "PASS components" in output


def test_changed_special_net(tmp_path):
    changed = edited(tmp_path, "FOLLOWPIN ( 0 3780 ) ( 40000 3780 )", "FOLLOWPIN ( 0 3780 ) ( 39000 3780 )")
    code, output = run(CASES / "base.def", changed)
    assert code == 1
    assert "FAIL special nets" in output and "VSS:" in output


def test_net_outside_the_list(tmp_path):
    nets = tmp_path / "nets.txt"
    nets.write_text("u_core\\/alarm\nspare_core_0_tie\n")
    code, output = run(CASES / "base.def", CASES / "changed.def", nets)
    assert code == 1
    assert "FAIL other nets" in output and "eco_inv0 is new" in output


def test_listed_net_unchanged(tmp_path):
    nets = tmp_path / "nets.txt"
    nets.write_text("u_core\\/alarm\nspare_core_0_tie\neco_inv0\nclknet\n")
    code, output = run(CASES / "base.def", CASES / "changed.def", nets)
    assert code == 1
    assert "FAIL ECO nets" in output and "clknet is listed for the ECO but is the same as in the base" in output


def test_cut_short(tmp_path):
    changed = edited(tmp_path, "END NETS\nEND DESIGN\n", "")
    code, output = run(CASES / "base.def", changed)
    assert code == 1
    assert "FAIL inputs" in output and "ends inside NETS" in output


def test_count_differs(tmp_path):
    changed = edited(tmp_path, "COMPONENTS 7 ;", "COMPONENTS 8 ;")
    code, output = run(CASES / "base.def", changed)
    assert code == 1
    assert "COMPONENTS declares 8 statements and holds 7" in output
