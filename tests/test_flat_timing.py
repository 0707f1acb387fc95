import os
import shutil
import subprocess
from pathlib import Path

import pytest

from timing_tables import MODES, ROOT, SIDES, edit, run, session, table

PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"))
CELL_LIB = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
CROSSING = ["mode", "side", "direction", "slack", "startpoint", "endpoint"]


def timing(folder, corners=("slow",), scales=("slow=1.12",)):
    return run("check_flat_timing.py", folder, "--corners", *corners, "--modes", *MODES, "--scales", *scales)


def test_good_session_passes(tmp_path):
    session(tmp_path / "slow")
    code, output = timing(tmp_path)
    assert code == 0, output
    assert "check_flat_timing: 6 passed, 0 failed" in output
    assert "func   setup through corr  none" in output


def no_paths(direction):
    def change(folder):
        rows = [line.split("\t") for line in (folder / "crossing.tsv").read_text().split("\n")[1:-2]]
        table(folder / "crossing.tsv", CROSSING, [row for row in rows if row[2] != direction])
    return change


TIMING_FAULTS = {
    "setup missed": (edit("slack.tsv", "func\tsetup\t0.2\t0.0\t0", "func\tsetup\t-0.05\t-0.1\t2"),
                     "FAIL flat-timing/slow/func/setup"),
    "hold missed out of corr": (
        lambda folder: (edit("slack.tsv", "shift\thold\t0.2\t0.0\t0", "shift\thold\t-0.3\t-0.3\t1")(folder),
                        edit("crossing.tsv", "shift\thold\tout\t0.4", "shift\thold\tout\t-0.3")(folder)),
        "-0.300 ns out u_core/u_corr/a_reg/Q -> u_core/b_reg/D"),
    "negative slack through corr": (
        lambda folder: (edit("slack.tsv", "func\tsetup\t0.2\t0.0\t0", "func\tsetup\t-0.1\t-0.1\t1")(folder),
                        (folder / "crossing.tsv").write_text((folder / "crossing.tsv").read_text().replace(
                            "end\t8\n", "func\tsetup\tthrough\t-0.1\tu_core/b_reg/Q\tu_core/c_reg/D\nend\t9\n"))),
        "-0.100 ns through u_core/b_reg/Q -> u_core/c_reg/D"),
    "slack table missing": (lambda folder: (folder / "slack.tsv").unlink(), "slack.tsv is missing"),
    "crossing table missing": (lambda folder: (folder / "crossing.tsv").unlink(), "crossing.tsv is missing"),
    "parasitics table missing": (lambda folder: (folder / "parasitics.tsv").unlink(), "parasitics.tsv is missing"),
    "table cut short": (edit("crossing.tsv", "end\t8\n", ""), "has no closing row"),
    "word for a number": (edit("crossing.tsv", "func\tsetup\tinto\t0.3", "func\tsetup\tinto\tINF?"), "is not a number"),
    "unknown direction": (edit("crossing.tsv", "func\tsetup\tinto", "func\tsetup\taround"), "unknown direction 'around'"),
    "no endpoint": (edit("slack.tsv", "func\thold\t0.2\t0.0\t0\t100", "func\thold\t\t0.0\t0\t0"), "no timed endpoint"),
    "nothing enters corr": (no_paths("into"), "no timed path enters corr"),
    "nothing leaves corr": (no_paths("out"), "no timed path leaves corr"),
    "mode missing": (lambda folder: table(folder / "slack.tsv", ["mode", "side", "wns", "tns", "failing", "endpoints"],
                                          [["func", side, 0.2, 0.0, 0, 100] for side in SIDES]),
                     "FAIL flat-timing/slow/shift/setup: the session reported 0 rows"),
    "wire without parasitics": (edit("annotation.tsv", "func\tclk_core\tport\t0", "func\t_123_/X\tmissing\t3"),
                                "_123_/X drives 3 inputs in mode func"),
    "nominal parasitics at the slow corner": (edit("parasitics.tsv", "final_slow.spef\t1.12", "final.spef\t1.0"),
                                              "build/chip/final.spef at top counts capacitance in 1 pF, not 1.12 pF"),
    "parasitics without a unit": (edit("parasitics.tsv", "final_slow.spef\t1.12", "final_slow.spef\tnone"),
                                  "has no capacitance unit that can be read"),
}


@pytest.mark.parametrize("fault", sorted(TIMING_FAULTS))
def test_timing_fault_fails(tmp_path, fault):
    change, message = TIMING_FAULTS[fault]
    change(session(tmp_path / "slow"))
    code, output = timing(tmp_path)
    assert code == 1, output
    assert "FAIL" in output and message in output, output


def test_missing_corner_fails(tmp_path):
    session(tmp_path / "slow")
    code, output = timing(tmp_path, corners=("slow", "fast"), scales=("slow=1.12", "fast=0.88"))
    assert code == 1, output
    assert "FAIL flat-timing/fast:" in output and "fast/parasitics.tsv is missing" in output


def test_session_that_never_ran_fails(tmp_path):
    folder = tmp_path / "slow"
    folder.mkdir()
    (folder / "session.log").write_text("Error: flat_timing.tcl, 21 build/chip/final_slow.spef is missing\n")
    code, output = timing(tmp_path)
    assert code == 1
    assert "final_slow.spef is missing" in output


# Registers in the top and one in the block between them, a path through the block from one top
# register to another, a register behind a clock mux and one behind a clock gate after the mux.
TOP_NETLIST = """module top (clk, din, tm, dout);
  input clk; input din; input tm; output dout;
  wire q1, y, z, one, mclk, gclk, gq, gd;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 first (.CLK(clk), .D(din), .RESET_B(one), .Q(q1));
  blk u_blk (.clk(clk), .a(q1), .y(y), .b(q1), .z(z));
  sg13g2_dfrbpq_1 last (.CLK(clk), .D(y), .RESET_B(one), .Q(dout));
  sg13g2_dfrbpq_1 beyond (.CLK(clk), .D(z), .RESET_B(one), .Q());
  sg13g2_mux2_2 clock_mux (.A0(clk), .A1(clk), .S(tm), .X(mclk));
  sg13g2_dfrbpq_1 muxed (.CLK(mclk), .D(din), .RESET_B(one), .Q());
  sg13g2_slgcp_1 clock_gate (.CLK(mclk), .GATE(q1), .SCE(tm), .GCLK(gclk));
  sg13g2_dfrbpq_1 gated (.CLK(gclk), .D(gd), .RESET_B(one), .Q(gq));
  sg13g2_inv_1 toggle (.A(gq), .Y(gd));
endmodule
"""
BLOCK_NETLIST = """module blk (clk, a, y, b, z);
  input clk; input a; output y; input b; output z;
  wire n1, q2, one;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_buf_1 in_buf (.A(a), .X(n1));
  sg13g2_dfrbpq_1 middle (.CLK(clk), .D(n1), .RESET_B(one), .Q(q2));
  sg13g2_buf_1 out_buf (.A(q2), .X(y));
  sg13g2_buf_1 through_buf (.A(b), .X(z));
endmodule
"""


def spef(design, nets):
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "test"', '*VERSION ""',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for name, pins in nets:
        lines += [f"*D_NET {name} 0.01", "*CONN"]
        lines += [f"*P {pin} {kind}" if ":" not in pin else f"*I {pin} {kind}" for pin, kind in pins]
        lines += ["*CAP", f"1 {pins[0][0]} 0.01", "*RES"]
        lines += [f"{index} {pins[0][0]} {pin} 1.0" for index, (pin, _) in enumerate(pins[1:], start=1)] + ["*END", ""]
    return "\n".join(lines)


def small_design(folder, period):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "top.v").write_text(TOP_NETLIST)
    (folder / "blk.v").write_text(BLOCK_NETLIST)
    (folder / "top.spef").write_text(spef("top", [
        ("one", [("tie:L_HI", "O"), ("first:RESET_B", "I"), ("last:RESET_B", "I"), ("beyond:RESET_B", "I"),
                 ("muxed:RESET_B", "I"), ("gated:RESET_B", "I")]),
        ("q1", [("first:Q", "O"), ("u_blk:a", "I"), ("u_blk:b", "I"), ("clock_gate:GATE", "I")]),
        ("gq", [("gated:Q", "O"), ("toggle:A", "I")]),
        ("gd", [("toggle:Y", "O"), ("gated:D", "I")]),
        ("y", [("u_blk:y", "O"), ("last:D", "I")]),
        ("z", [("u_blk:z", "O"), ("beyond:D", "I")]),
        ("mclk", [("clock_mux:X", "O"), ("muxed:CLK", "I"), ("clock_gate:CLK", "I")]),
        ("gclk", [("clock_gate:GCLK", "O"), ("gated:CLK", "I")])]))
    (folder / "blk.spef").write_text(spef("blk", [("one", [("tie:L_HI", "O"), ("middle:RESET_B", "I")]),
                                                  ("a", [("a", "I"), ("in_buf:A", "I")]),
                                                  ("n1", [("in_buf:X", "O"), ("middle:D", "I")]),
                                                  ("q2", [("middle:Q", "O"), ("out_buf:A", "I")]),
                                                  ("y", [("out_buf:X", "O"), ("y", "O")]),
                                                  ("b", [("b", "I"), ("through_buf:A", "I")]),
                                                  ("z", [("through_buf:X", "O"), ("z", "O")])]))
    sdc = folder / "func.sdc"
    sdc.write_text(f"create_clock -name clk_core -period {period} [get_ports clk]\n"
                   "set_input_delay 0.3 -clock clk_core [get_ports {din tm}]\n"
                   "set_output_delay 0.1 -clock clk_core [get_ports dout]\n")
    return sdc


def layout_tool():
    result = subprocess.run(["make", "-s", "-f", "tools/tools.mk", "--eval", "command: ; @echo $(LAYOUT)", "command"],
                            cwd=ROOT, capture_output=True, text=True, check=False)
    words = result.stdout.split()
    return shutil.which(words[0]) if result.returncode == 0 and words else None


NO_LAYOUT_TOOL = layout_tool() is None or not CELL_LIB.exists()


# the check's own make rule on the small design, in place of the chip
def flat_check(folder, sdc, top_spef, target="check-flat-timing"):
    result = subprocess.run(
        ["make", "-s", "-f", "Makefile", target, f"BUILD={folder}", "FLAT_CORNERS=slow", "CHECK_THREADS=1",
         "chip_TOP=top", f"flat_libs_slow={CELL_LIB}", f"CHIP_NETLIST={folder / 'top.v'}", f"CORR_NETLIST={folder / 'blk.v'}",
         f"CHIP_SPEF_slow={top_spef}", f"CORR_SPEF_slow={folder / 'blk.spef'}", "SPEF_SCALE_slow=1", "CORR_INSTANCE=u_blk",
         "CLOCK_MUXES=clock_mux", f"FLAT_MODES=func {sdc} shift {sdc}"],
        cwd=ROOT, capture_output=True, text=True, check=False, timeout=600)
    return result.returncode, result.stdout + result.stderr


def session_rows(folder, name):
    lines = (folder / "checks" / "timing" / "slow" / name).read_text().split("\n")
    return [line.split("\t") for line in lines[1:] if line and not line.startswith("end\t")]


@pytest.mark.skipif(NO_LAYOUT_TOOL, reason="needs the layout tool and the kit")
@pytest.mark.parametrize("period, failing", [(10.0, False), (0.2, True)])
def test_session_times_both_levels(tmp_path, period, failing):
    sdc = small_design(tmp_path, period)
    code, output = flat_check(tmp_path, sdc, tmp_path / "top.spef")
    assert (code != 0) == failing, output
    assert "first/Q -> u_blk/middle/D" in output and "u_blk/middle/Q -> last/D" in output
    assert "through corr" in output and "first/Q -> beyond/D" in output
    assert ("FAIL flat-timing/slow/func/setup" in output) == failing
    assert "PASS flat-timing/slow/corner-parasitics" in output

    arrivals = session_rows(tmp_path, "arrivals.tsv")
    assert ["u_blk/middle/CLK", "corr"] in [row[:2] for row in arrivals]
    assert ["muxed/CLK", "top", "sg13g2_dfrbpq_1", "clock_mux"] in [row[:4] for row in arrivals]
    assert {row[5] for row in arrivals} == set(MODES)
    ports = {row[0]: row[4] for row in arrivals if row[5] == "shift"}
    assert ports == {"first/CLK": "1", "last/CLK": "1", "muxed/CLK": "1", "gated/CLK": "0", "beyond/CLK": "0",
                     "u_blk/middle/CLK": "0"}
    assert ["gated/CLK", "top", "sg13g2_dfrbpq_1", "clock_mux"] in [row[:4] for row in arrivals]
    assert session_rows(tmp_path, "muxes.tsv") == [["clock_mux", "sg13g2_mux2_2", "2"]]
    gates = session_rows(tmp_path, "gates.tsv")
    assert [row[:5] for row in gates] == [["clock_gate", "sg13g2_slgcp_1", mode, "clk_core", "1"] for mode in MODES]
    assert all(float(row[6]) > float(row[5]) for row in gates)
    slews = session_rows(tmp_path, "slews.tsv")
    assert {(row[0], row[1], row[3]) for row in slews if row[1] == "block"} == {("u_blk/clk", "block", mode) for mode in MODES}
    assert {row[3] for row in slews if row[0] == "clock_mux/X"} == set(MODES)


@pytest.mark.skipif(NO_LAYOUT_TOOL, reason="needs the layout tool and the kit")
def test_session_without_parasitics_fails(tmp_path):
    sdc = small_design(tmp_path, 10.0)
    code, output = flat_check(tmp_path, sdc, tmp_path / "absent.spef")
    assert code != 0
    assert "absent.spef is missing" in output


@pytest.mark.skipif(NO_LAYOUT_TOOL, reason="needs the layout tool and the kit")
def test_session_finds_a_net_without_parasitics(tmp_path):
    sdc = small_design(tmp_path, 10.0)
    top_spef = tmp_path / "top.spef"
    text = top_spef.read_text()
    start = text.index("*D_NET mclk ")
    top_spef.write_text(text[:start] + text[text.index("*END", start) + len("*END"):])
    code, output = flat_check(tmp_path, sdc, top_spef)
    assert code != 0
    assert "clock_mux/X drives 2 inputs in mode func" in output


@pytest.mark.skipif(NO_LAYOUT_TOOL, reason="needs the layout tool and the kit")
def test_session_on_another_corner_parasitics_fails(tmp_path):
    sdc = small_design(tmp_path, 10.0)
    top_spef = tmp_path / "top.spef"
    top_spef.write_text(top_spef.read_text().replace("*C_UNIT 1 PF", "*C_UNIT 1.12 PF"))
    code, output = flat_check(tmp_path, sdc, top_spef)
    assert code != 0
    assert "FAIL flat-timing/slow/corner-parasitics" in output
    assert "counts capacitance in 1.12 pF, not 1 pF" in output


def test_every_check_has_a_make_target():
    result = subprocess.run(["make", "-n", "-f", "Makefile", "layout-checks"], cwd=ROOT, capture_output=True, text=True,
                            check=False)
    assert result.returncode == 0, result.stderr
    for script in ("flat_timing.tcl", "check_flat_timing.py", "check_clock_arrival.py", "check_clock_slew.py",
                   "check_topmetal2.py", "check_keep_out.py", "ir_drop.tcl", "check_ir_drop.py"):
        assert script in result.stdout, script
    for corner in ("slow", "typ", "fast"):
        assert f"final_{corner}.spef" in result.stdout, corner
