import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFINES_24 = "DPSD_LANES=4 DPSD_PART24=1"


def make(build, *arguments):
    return subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), f"BUILD={build}", "PART=24", *arguments],
                          capture_output=True, text=True, timeout=1200)


# corr24 synthesized with the given defines stands in for its placed netlist, and the check then compares
# it with the RTL at the part's own defines
def check_corr24(build, defines, fault=None):
    corr = build / "24" / "corr"
    synthesis = make(build, f"{corr}/synth.v", f"DEFINES={defines}")
    assert synthesis.returncode == 0, synthesis.stderr
    if fault:
        netlist = corr / "synth.v"
        text = netlist.read_text()
        assert fault[0] in text, fault[0]
        netlist.write_text(text.replace(fault[0], fault[1], 1))
    database = make(build, "corr-session", f"SCRIPT={ROOT}/tests/netlist_db.tcl")
    assert database.returncode == 0, database.stdout + database.stderr
    result = make(build, "-o", f"{corr}/6_place.odb", f"{corr}/reports/equivalence.txt")
    log = corr / "logs" / "equivalence.log"
    return result, log.read_text() if log.exists() else ""


def test_part_netlist_is_proved(tmp_path):
    result, log = check_corr24(tmp_path / "build", DEFINES_24)
    assert result.returncode == 0, result.stderr
    assert "--top dpsd_corr24 -D DPSD_LANES=4" in result.stdout
    assert "Verdict: EQUIVALENT" in log


# a netlist of three lanes under the derivative's module name must not pass against its four-lane RTL
def test_netlist_of_other_lanes_fails(tmp_path):
    result, log = check_corr24(tmp_path / "build", DEFINES_24.replace("DPSD_LANES=4", "DPSD_LANES=3"))
    assert result.returncode != 0
    assert "Verdict: EQUIVALENT" not in log
    assert not (tmp_path / "build" / "24" / "corr" / "reports" / "equivalence.txt").exists()


# one AND gate of the netlist made an OR, with the ports unchanged
def test_netlist_with_a_changed_gate_fails(tmp_path):
    result, log = check_corr24(tmp_path / "build", DEFINES_24, (" sg13g2_and2_1 ", " sg13g2_or2_1 "))
    assert result.returncode != 0
    assert "Verdict: EQUIVALENT" not in log and "unmatched-top-ports" not in log
