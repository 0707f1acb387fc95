import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
MODES = ["func", "shift"]
PROJECT_SDC = [ROOT / "constraints" / f"chip_{mode}.sdc" for mode in ("func", "shift", "bist")]
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"))
CELL_LIB = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"


def run(script, *arguments, env=None):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True, check=False, env=env)
    return result.returncode, result.stdout + result.stderr


def table(path, header, rows):
    lines = ["\t".join(header)] + ["\t".join(str(value) for value in row) for row in rows] + [f"end\t{len(rows)}"]
    path.write_text("\n".join(lines) + "\n")


def session(folder, slack=None, crossing=None, annotation=None, arrivals=None, slews=None):
    folder.mkdir(parents=True, exist_ok=True)
    table(folder / "inputs.tsv", ["file", "bytes", "modified"], [["build/chip/final.v", 10, "2026-01-01T00:00:00"]])
    table(folder / "annotation.tsv", ["mode", "driver", "kind", "loads"],
          annotation if annotation is not None else [["func", "clk_core", "port", 0]])
    table(folder / "slack.tsv", ["mode", "side", "wns", "tns", "failing", "endpoints"],
          slack if slack is not None else [[mode, side, 0.2, 0.0, 0, 100] for mode in MODES for side in ("setup", "hold")])
    table(folder / "crossing.tsv", ["mode", "side", "slack", "startpoint", "endpoint"],
          crossing if crossing is not None else
          [[mode, side, 0.3, "u_core/u_corr/a_reg/Q", "u_core/b_reg/D"] for mode in MODES for side in ("setup", "hold")])
    table(folder / "arrivals.tsv", ["pin", "level", "cell", "clocks", "late_rise", "early_rise"],
          arrivals if arrivals is not None else [
              ["u_core/a_reg/CLK", "top", "sg13g2_sdfrbpq_1", "clk_core", 2.60, 2.40],
              ["u_core/b_reg/CLK", "top", "sg13g2_sdfrbpq_1", "clk_core", 2.70, 2.50],
              ["u_core/u_host_tx/c_reg/CLK", "top", "sg13g2_sdfrbpq_1", "clk_div4", 4.00, 3.70],
              ["u_core/u_corr/d_reg/CLK", "corr", "sg13g2_sdfrbpq_1", "clk_core", 2.66, 2.45],
              ["u_core/u_state0/u_macro/A_CLK", "sram", "RM_IHPSG13_1P_64x64_c2_bm_bist", "clk_core", 2.25, 2.05]])
    table(folder / "slews.tsv", ["pin", "kind", "cell", "slew", "clocks"],
          slews if slews is not None else [
              ["u_core/a_reg/CLK", "sink", "sg13g2_sdfrbpq_1", 0.08, "clk_core"],
              ["clkbuf_1/A", "tree", "sg13g2_buf_8", 0.20, "clk_core"],
              ["u_pad_clk_core/pad", "tree", "sg13g2_IOPadIn", 1.00, "clk_core"]])
    return folder


def timing(folder, corners=("slow",)):
    return run("check_flat_timing.py", folder, "--corners", *corners, "--modes", *MODES)


def arrival(folder, corners=("slow",)):
    return run("check_clock_arrival.py", folder, "--corners", *corners, "--clock", "clk_core", "--lead-corner", "slow",
               "--lead-window", "0.3", "0.5", "--aim", "0.4")


def test_good_session_passes(tmp_path):
    session(tmp_path / "slow")
    code, output = timing(tmp_path)
    assert code == 0, output
    assert "check_flat_timing: 5 passed, 0 failed" in output


def edit(name, old, new):
    def change(folder):
        path = folder / name
        text = path.read_text()
        assert old in text
        path.write_text(text.replace(old, new, 1))
    return change


TIMING_FAULTS = {
    "setup missed": (edit("slack.tsv", "func\tsetup\t0.2\t0.0\t0", "func\tsetup\t-0.05\t-0.1\t2"),
                     "FAIL flat-timing/slow/func/setup"),
    "hold missed across corr": (
        lambda folder: (edit("slack.tsv", "shift\thold\t0.2\t0.0\t0", "shift\thold\t-0.3\t-0.3\t1")(folder),
                        edit("crossing.tsv", "shift\thold\t0.3", "shift\thold\t-0.3")(folder)),
        "-0.300 ns u_core/u_corr/a_reg/Q -> u_core/b_reg/D"),
    "table missing": (lambda folder: (folder / "slack.tsv").unlink(), "slack.tsv is missing"),
    "table cut short": (edit("crossing.tsv", "end\t4\n", ""), "has no closing row"),
    "word for a number": (edit("crossing.tsv", "func\tsetup\t0.3", "func\tsetup\tINF?"), "is not a number"),
    "no endpoint": (edit("slack.tsv", "func\thold\t0.2\t0.0\t0\t100", "func\thold\t\t0.0\t0\t0"), "no timed endpoint"),
    "nothing crosses corr": (lambda folder: table(folder / "crossing.tsv", ["mode", "side", "slack", "startpoint", "endpoint"], []),
                             "no timed path crosses corr's pins"),
    "mode missing": (lambda folder: table(folder / "slack.tsv", ["mode", "side", "wns", "tns", "failing", "endpoints"],
                                          [["func", side, 0.2, 0.0, 0, 100] for side in ("setup", "hold")]),
                     "FAIL flat-timing/slow/shift/setup: the session reported 0 rows"),
    "wire without parasitics": (edit("annotation.tsv", "func\tclk_core\tport\t0", "func\t_123_/X\tmissing\t3"),
                                "_123_/X drives 3 inputs in mode func"),
}


@pytest.mark.parametrize("fault", sorted(TIMING_FAULTS))
def test_timing_fault_fails(tmp_path, fault):
    change, message = TIMING_FAULTS[fault]
    change(session(tmp_path / "slow"))
    code, output = timing(tmp_path)
    assert code == 1, output
    assert "FAIL" in output and message in output, output


def test_session_that_never_ran_fails(tmp_path):
    folder = tmp_path / "slow"
    folder.mkdir()
    (folder / "session.log").write_text("Error: flat_timing.tcl, 21 build/chip/final.spef is missing\n")
    code, output = timing(tmp_path)
    assert code == 1
    assert "final.spef is missing" in output


def test_lead_within_window_passes_and_other_clocks_stay_out(tmp_path):
    session(tmp_path / "slow")
    code, output = arrival(tmp_path)
    assert code == 0, output
    assert "1 pins of other clocks left out" in output
    assert "lead the top registers by 0.400 to 0.400 ns" in output


ARRIVAL_FAULTS = {
    "memory clock too early": (edit("arrivals.tsv", "clk_core\t2.25\t2.05", "clk_core\t2.0\t1.8"), "leads by 0.650 ns"),
    "memory clock too late": (edit("arrivals.tsv", "clk_core\t2.25\t2.05", "clk_core\t2.5\t2.3"), "leads by 0.150 ns"),
    "corr not linked": (edit("arrivals.tsv", "u_core/u_corr/d_reg/CLK\tcorr", "u_core/u_corr/d_reg/CLK\tother"),
                        "no corr registers on the clock"),
    "table missing": (lambda folder: (folder / "arrivals.tsv").unlink(), "arrivals.tsv is missing"),
}


@pytest.mark.parametrize("fault", sorted(ARRIVAL_FAULTS))
def test_arrival_fault_fails(tmp_path, fault):
    change, message = ARRIVAL_FAULTS[fault]
    change(session(tmp_path / "slow"))
    code, output = arrival(tmp_path)
    assert code == 1, output
    assert message in output, output


def test_lead_is_judged_at_its_corner_only(tmp_path):
    session(tmp_path / "slow")
    edit("arrivals.tsv", "clk_core\t2.25\t2.05", "clk_core\t2.5\t2.3")(session(tmp_path / "fast"))
    code, output = arrival(tmp_path, corners=("slow", "fast"))
    assert code == 0, output
    assert "(judged at the other corner)" in output


def slew(folder, *sdc):
    return run("check_clock_slew.py", folder, "--corners", "slow", "--sdc", *sdc)


def test_project_constraints_set_no_clock_path_limit(tmp_path):
    session(tmp_path / "slow")
    code, output = slew(tmp_path, *PROJECT_SDC)
    assert code == 0, output
    assert "0 of them with -clock_path" in output
    assert "0.080 at u_core/a_reg/CLK" in output


@pytest.mark.parametrize("limit, failing", [(0.15, True), (0.25, False)])
def test_clock_path_limit_is_checked_at_every_tree_pin(tmp_path, limit, failing):
    main = tmp_path / "main.sdc"
    main.write_text("create_clock -name clk_core -period 7 [get_ports clk_core]\n"
                    "source [file join [file dirname [info script]] limits.tcl]\n")
    (tmp_path / "limits.tcl").write_text(f"set_max_transition {limit} -clock_path [get_clocks {{clk_core}}]\n")
    session(tmp_path / "slow", slews=[["u_core/a_reg/CLK", "sink", "sg13g2_sdfrbpq_1", 0.08, "clk_core"],
                                      ["clkbuf_1/A", "tree", "sg13g2_buf_8", 0.20, "clk_core"]])
    code, output = slew(tmp_path, main)
    assert code == (1 if failing else 0), output
    assert ("clkbuf_1/A 0.200 ns over" in output) == failing


def test_constraints_that_cannot_be_followed_fail(tmp_path):
    main = tmp_path / "main.sdc"
    main.write_text("source [file join [file dirname [info script]] missing.tcl]\n")
    session(tmp_path / "slow")
    code, output = slew(tmp_path, main)
    assert code == 1
    assert "missing.tcl is missing" in output


def test_empty_clock_network_fails(tmp_path):
    session(tmp_path / "slow", slews=[])
    code, output = slew(tmp_path, *PROJECT_SDC)
    assert code == 1
    assert "0 clock pins and 0 tree pins read" in output


# a register in the top, one in the block between them, and the block's net files beside the top's
TOP_NETLIST = """module top (clk, din, dout);
  input clk; input din; output dout;
  wire q1, y, one;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 first (.CLK(clk), .D(din), .RESET_B(one), .Q(q1));
  blk u_blk (.clk(clk), .a(q1), .y(y));
  sg13g2_dfrbpq_1 last (.CLK(clk), .D(y), .RESET_B(one), .Q(dout));
endmodule
"""
BLOCK_NETLIST = """module blk (clk, a, y);
  input clk; input a; output y;
  wire n1, q2, one;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_buf_1 in_buf (.A(a), .X(n1));
  sg13g2_dfrbpq_1 middle (.CLK(clk), .D(n1), .RESET_B(one), .Q(q2));
  sg13g2_buf_1 out_buf (.A(q2), .X(y));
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
    (folder / "top.spef").write_text(spef("top", [("one", [("tie:L_HI", "O"), ("first:RESET_B", "I"), ("last:RESET_B", "I")]),
                                                  ("q1", [("first:Q", "O"), ("u_blk:a", "I")]),
                                                  ("y", [("u_blk:y", "O"), ("last:D", "I")])]))
    (folder / "blk.spef").write_text(spef("blk", [("one", [("tie:L_HI", "O"), ("middle:RESET_B", "I")]),
                                                  ("a", [("a", "I"), ("in_buf:A", "I")]),
                                                  ("n1", [("in_buf:X", "O"), ("middle:D", "I")]),
                                                  ("q2", [("middle:Q", "O"), ("out_buf:A", "I")]),
                                                  ("y", [("out_buf:X", "O"), ("y", "O")])]))
    sdc = folder / "func.sdc"
    sdc.write_text(f"create_clock -name clk_core -period {period} [get_ports clk]\n"
                   "set_input_delay 0.1 -clock clk_core [get_ports din]\nset_output_delay 0.1 -clock clk_core [get_ports dout]\n")
    return sdc


def make_files():
    makefile = (ROOT / "Makefile").read_text()
    return ["-f", "Makefile"] + ([] if "scripts/checks.mk" in makefile else ["-f", "scripts/checks.mk"])


def layout_tool():
    result = subprocess.run(["make", "-s", "-f", "tools/tools.mk", "--eval", "command: ; @echo $(LAYOUT)", "command"],
                            cwd=ROOT, capture_output=True, text=True, check=False)
    words = result.stdout.split()
    return shutil.which(words[0]) if result.returncode == 0 and words else None


NO_LAYOUT_TOOL = layout_tool() is None or not CELL_LIB.exists()


# the check's own make rule on the small design, in place of the chip
def flat_check(folder, sdc, top_spef):
    result = subprocess.run(
        ["make", "-s", *make_files(), "check-flat-timing", f"BUILD={folder}", "FLAT_CORNERS=slow", "CHECK_THREADS=1",
         "chip_TOP=top", f"flat_libs_slow={CELL_LIB}", f"CHIP_NETLIST={folder / 'top.v'}", f"CORR_NETLIST={folder / 'blk.v'}",
         f"CHIP_SPEF={top_spef}", f"CORR_SPEF={folder / 'blk.spef'}", "CORR_INSTANCE=u_blk", f"FLAT_MODES=func {sdc} shift {sdc}"],
        cwd=ROOT, capture_output=True, text=True, check=False, timeout=600)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.skipif(NO_LAYOUT_TOOL, reason="needs the layout tool and the kit")
@pytest.mark.parametrize("period, failing", [(10.0, False), (0.2, True)])
def test_session_times_both_levels(tmp_path, period, failing):
    sdc = small_design(tmp_path, period)
    code, output = flat_check(tmp_path, sdc, tmp_path / "top.spef")
    assert (code != 0) == failing, output
    assert "first/Q -> u_blk/middle/D" in output or "u_blk/middle/Q -> last/D" in output
    assert ("FAIL flat-timing/slow/func/setup" in output) == failing
    arrivals = (tmp_path / "checks" / "timing" / "slow" / "arrivals.tsv").read_text()
    assert "u_blk/middle/CLK\tcorr" in arrivals and "first/CLK\ttop" in arrivals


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
    top_spef.write_text(top_spef.read_text().replace("*D_NET q1", "*D_NET gone"))
    code, output = flat_check(tmp_path, sdc, top_spef)
    assert code != 0
    assert "first/Q drives 1 inputs in mode func" in output


def test_every_check_has_a_make_target():
    result = subprocess.run(["make", "-n", *make_files(), "layout-checks"], cwd=ROOT, capture_output=True, text=True, check=False)
    assert result.returncode == 0, result.stderr
    for script in ("flat_timing.tcl", "check_flat_timing.py", "check_clock_arrival.py", "check_clock_slew.py",
                   "check_topmetal2.py", "check_keep_out.py", "ir_drop.tcl", "check_ir_drop.py"):
        assert script in result.stdout, script
