import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import gating_proof  # noqa: E402

FAULT = ROOT / "tests" / "faults" / "threshold_gate_misses_write.patch"
FIXES = ROOT / "scripts" / "release_1_1_with_3_1.patch"


def gated_tree(root, *patches):
    """A copy of rtl/, with any patches applied."""
    root.mkdir()
    shutil.copytree(ROOT / "rtl", root / "rtl")
    for patch in patches:
        subprocess.run(["patch", "-d", str(root), "-p1", "--batch", "--quiet", "-i", str(patch)], check=True)
    return root / "rtl"


def release_tree(root):
    """Release 1.1's RTL with release 3.1's fixes, the golden itself, where no unit holds a gate."""
    root.mkdir()
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "15a9f91", "rtl"], capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(root)], input=archive.stdout, check=True)
    subprocess.run(["patch", "-d", str(root), "-p1", "--batch", "--forward", "--fuzz=0", "--quiet", "-i", str(FIXES)],
                   check=True)
    return root / "rtl"


def prove(tmp_path, rtl, *settings, goal="prove-gating"):
    proof = tmp_path / "proof"
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), goal, f"GATING_RTL={rtl}",
                             f"GATING_PROOF={proof}", *settings], capture_output=True, text=True, timeout=1800)
    summary = proof / ("core_summary.txt" if goal == "prove-gating-core" else "summary.txt")
    return result, result.stdout + result.stderr, summary.read_text() if summary.exists() else ""


def edit(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new))


def test_gated_unit_equals_the_release(tmp_path):
    result, log, summary = prove(tmp_path, gated_tree(tmp_path / "tree"), "UNITS=pps_tag")
    assert result.returncode == 0, log[-3000:]
    assert "pps_tag (u_pps): clock gates u_gate_report" in log
    assert "PASS pps_tag (u_pps): exit 0, equivalent register by register, 36 registers paired, " \
           "1 clock gates taken as enables" in summary
    assert "1 of 1 units pass" in summary
    assert "golden: release 1.1 (rtl/ of 6535c4c with eco/alarm_inhibit.patch, equal to rtl/ of 15a9f91) with " \
           "release 3.1's fixes (scripts/release_1_1_with_3_1.patch)" in summary


def test_gate_that_misses_a_load_condition_fails(tmp_path):
    assert FAULT.read_text().startswith("deliberate test bug")
    result, log, summary = prove(tmp_path, gated_tree(tmp_path / "tree", FAULT), "UNITS=test_eng")
    assert result.returncode != 0
    assert "FAIL test_eng (u_test): exit 1, not equivalent at" in summary, log[-3000:]
    assert "among them the registers" in summary and "threshold[" in summary
    assert "0 of 1 units pass; failed: test_eng (u_test)" in summary


def test_change_beside_the_gate_fails(tmp_path):
    rtl = gated_tree(tmp_path / "tree")
    edit(rtl / "pps_tag.sv", "rep_cycle <= frame_cycle;", "rep_cycle <= frame_cycle + 8'd1;")
    result, log, summary = prove(tmp_path, rtl, "UNITS=pps_tag")
    assert result.returncode != 0
    assert "FAIL pps_tag (u_pps): exit 1, not equivalent at rep_cycle" in summary, log[-3000:]


def test_port_beside_the_test_enable_fails(tmp_path):
    rtl = gated_tree(tmp_path / "tree")
    edit(rtl / "pps_tag.sv", "input  logic                     scan_en\n",
         "input  logic                     scan_en,\n    output logic pps_seen\n")
    edit(rtl / "pps_tag.sv", "assign pps_rise", "assign pps_seen = pps_sync;\n    assign pps_rise")
    result, log, summary = prove(tmp_path, rtl, "UNITS=pps_tag")
    assert result.returncode != 0
    assert "FAIL pps_tag (u_pps): exit 3, candidate refused" in summary, log[-3000:]
    assert "pps_seen" in summary


def test_unit_that_does_not_elaborate_fails(tmp_path):
    rtl = gated_tree(tmp_path / "tree")
    edit(rtl / "pps_tag.sv", "rep_valid <= 1'b1;", "rep_valid <= 1'b1")
    result, log, summary = prove(tmp_path, rtl, "UNITS=pps_tag")
    assert result.returncode != 0
    assert "FAIL pps_tag (u_pps): reference of the gated RTL failed" in log
    assert "FAIL pps_tag (u_pps): no result" in summary


def test_check_that_outlives_its_time_fails(tmp_path):
    result, log, summary = prove(tmp_path, gated_tree(tmp_path / "tree"), "UNITS=pps_tag", "GATING_TIMEOUT=0.01")
    assert result.returncode != 0
    assert "FAIL pps_tag (u_pps): exit 124, time-out" in summary, log[-3000:]


def test_gate_beside_a_read_past_the_end_is_proved_from_reset(tmp_path):
    # group_data[7] of the lane feed is x in release 1.1, and the proof register by register gives no answer
    result, log, summary = prove(tmp_path, gated_tree(tmp_path / "tree"), "UNITS=u_ingest_l")
    assert result.returncode == 0, log[-3000:]
    assert "PASS ingest (u_ingest_l): exit 0, equivalent from reset" in summary
    assert "register by register no answer: registers do not pair one to one: lane_sample[" in summary
    assert "[REFERENCE=0]" in summary


def test_unit_without_an_answer_fails(tmp_path):
    result, log, summary = prove(tmp_path, gated_tree(tmp_path / "tree"), "UNITS=test_eng", "GATING_BUDGET=1")
    assert result.returncode != 0
    assert "FAIL test_eng (u_test): exit 2, no answer" in summary, log[-3000:]


def test_units_without_a_gate_are_not_compared(tmp_path):
    result, log, summary = prove(tmp_path, release_tree(tmp_path / "release"), "UNITS=pps_tag sched", "GATING_CHANGED=")
    assert result.returncode == 0, log[-3000:]
    assert "not compared, no clock gate: sched (u_sched), pps_tag (u_pps)" in log
    assert "no unit holds a clock gate: nothing compared" in summary


def test_unknown_unit_fails(tmp_path):
    result, log, _ = prove(tmp_path, gated_tree(tmp_path / "tree"), "UNITS=pps_tags")
    assert result.returncode != 0
    assert "no unit of dpsd_core is named pps_tags" in log


def test_release_missing_from_history_fails(tmp_path):
    result, log, _ = prove(tmp_path, gated_tree(tmp_path / "tree"), "GATING_RELEASE=0123456789abcdef")
    assert result.returncode != 0
    assert "commit 0123456789abcdef is not in this clone" in log


def test_fixes_that_do_not_apply_exactly_fail(tmp_path):
    # the fault is written against the gated test engine, which release 1.1 lacks
    result, log, _ = prove(tmp_path, gated_tree(tmp_path / "tree"), "UNITS=pps_tag", f"GATING_FIXES={FAULT}")
    assert result.returncode != 0
    assert f"{FAULT} does not apply exactly to release 1.1" in log
    assert "PASS" not in log


def test_golden_that_is_not_the_fold_fails(tmp_path):
    # release 1.0's RTL lacks the alarm inhibit that the patch adds
    result, log, _ = prove(tmp_path, gated_tree(tmp_path / "tree"), "GATING_FOLD=fb37284")
    assert result.returncode != 0
    assert "differs from rtl/ of fb37284" in log


def test_whole_core(tmp_path):
    result, log, summary = prove(tmp_path, release_tree(tmp_path / "release"), goal="prove-gating-core")
    assert result.returncode == 0, log[-3000:]
    assert "dpsd_core whole, with clock gates none; boxes: dpsd_corr" in log
    assert "PASS dpsd_core: exit 0, equivalent" in summary


# units from the sources, on small trees
def write_tree(folder, files):
    folder.mkdir(parents=True)
    for name, text in files.items():
        (folder / name).write_text(text)
    return folder


PACKAGE = "package small_pkg;\n    localparam int DEPTH = 3;\nendpackage\n"
LEAF = "module leaf #(parameter int WIDTH = 1) (input logic clk);\nendmodule\n"
GATED_LEAF = ("module gated (input logic clk, input logic scan_en);\n    logic gclk;\n"
              "    icg u_gate_bank (.clk(clk), .enable(1'b1), .test_enable(scan_en), .gclk(gclk));\nendmodule\n")
ICG = "module icg (input logic clk, input logic enable, input logic test_enable, output logic gclk);\nendmodule\n"


def top(body):
    return ("module top\n    import small_pkg::*;\n(input logic clk, input logic scan_en);\n"
            "    localparam int STAGES = DEPTH - 1;\n" + body + "endmodule\n")


def list_units(tmp_path, candidate, golden, *words):
    output = tmp_path / "units.tsv"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gating_proof.py"), "units", "--rtl",
                             str(candidate), "--golden", str(golden), "--top", "top", "--output", str(output),
                             *words], capture_output=True, text=True)
    return result, output.read_text() if output.exists() else ""


def test_gate_below_a_unit_is_found_with_the_unit_parameters(tmp_path):
    wrapper = "module outer #(parameter int WIDTH = 1) (input logic clk, input logic scan_en);\n" \
              "    gated u_inner (.clk(clk), .scan_en(scan_en));\nendmodule\n"
    body = ("    // outer u_comment (.clk(clk));\n"
            "    outer #(\n        .WIDTH(STAGES * 2 + 8'h01)\n    ) u_outer (.clk(clk), .scan_en(scan_en));\n"
            "    leaf u_leaf (.clk(clk));\n")
    files = {"small_pkg.sv": PACKAGE, "leaf.sv": LEAF, "gated.sv": GATED_LEAF, "icg.sv": ICG,
             "outer.sv": wrapper, "top.sv": top(body)}
    candidate = write_tree(tmp_path / "candidate", files)
    golden = write_tree(tmp_path / "golden", files)
    result, units = list_units(tmp_path, candidate, golden)
    assert result.returncode == 0, result.stderr
    assert "outer (u_outer): clock gates u_inner/u_gate_bank" in result.stdout
    assert "not compared, no clock gate: leaf (u_leaf)" in result.stdout
    assert units.splitlines() == ["# not compared, no clock gate: leaf (u_leaf)", "u_outer\touter\tWIDTH=5\t-"]


def test_gates_of_the_top_prove_it_whole(tmp_path):
    body = "    logic gclk;\n    icg u_gate_top (.clk(clk), .enable(1'b1), .test_enable(scan_en), .gclk(gclk));\n"
    files = {"small_pkg.sv": PACKAGE, "icg.sv": ICG, "top.sv": top(body)}
    result, units = list_units(tmp_path, write_tree(tmp_path / "candidate", files),
                               write_tree(tmp_path / "golden", files), "--box", "leaf")
    assert result.returncode == 0, result.stderr
    assert units.splitlines() == ["top\ttop\t-\tleaf"]


@pytest.mark.parametrize("golden_body, message", [
    ("    gated u_other (.clk(clk), .scan_en(scan_en));\n", "gated (u_gated) is no instance of release 1.1's top"),
    ("    leaf u_gated (.clk(clk));\n", "u_gated is gated, where release 1.1 has leaf"),
])
def test_unit_unlike_the_release_fails(tmp_path, golden_body, message):
    files = {"small_pkg.sv": PACKAGE, "leaf.sv": LEAF, "gated.sv": GATED_LEAF, "icg.sv": ICG}
    candidate = write_tree(tmp_path / "candidate", {**files, "top.sv": top(
        "    gated u_gated (.clk(clk), .scan_en(scan_en));\n")})
    golden = write_tree(tmp_path / "golden", {**files, "top.sv": top(golden_body)})
    result, _ = list_units(tmp_path, candidate, golden)
    assert result.returncode == 1
    assert message in result.stderr


@pytest.mark.parametrize("override, message", [
    (".WIDTH(UNKNOWN + 1)", "top/u_outer: UNKNOWN + 1: UNKNOWN is not a known parameter"),
    ("5", "u_outer: parameters must be given by name"),
])
def test_parameter_that_cannot_be_read_fails(tmp_path, override, message):
    wrapper = "module outer #(parameter int WIDTH = 1) (input logic clk, input logic scan_en);\n" \
              "    gated u_inner (.clk(clk), .scan_en(scan_en));\nendmodule\n"
    files = {"small_pkg.sv": PACKAGE, "gated.sv": GATED_LEAF, "icg.sv": ICG, "outer.sv": wrapper,
             "top.sv": top(f"    outer #({override}) u_outer (.clk(clk), .scan_en(scan_en));\n")}
    result, _ = list_units(tmp_path, write_tree(tmp_path / "candidate", files), write_tree(tmp_path / "golden", files))
    assert result.returncode == 1
    assert message in result.stderr


def test_tree_without_the_top_fails(tmp_path):
    files = {"small_pkg.sv": PACKAGE, "leaf.sv": LEAF}
    result, _ = list_units(tmp_path, write_tree(tmp_path / "candidate", files), write_tree(tmp_path / "golden", files))
    assert result.returncode == 1
    assert "has no module top" in result.stderr


# ports of a reference and the release's wrapper
REFERENCE = """module unit(clk, rst_n, data, result);
  input clk;
  wire clk;
  input rst_n;
  input [7:0] data;
  output [7:0] result;
endmodule
"""


def test_release_without_the_test_enable_gets_a_wrapper(tmp_path):
    (tmp_path / "in").mkdir()
    (tmp_path / "in" / "golden.v").write_text(REFERENCE)
    (tmp_path / "in" / "candidate.v").write_text(REFERENCE.replace("result);", "result, scan_en);\n  input scan_en;"))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gating_proof.py"), "job", "--folder",
                             str(tmp_path), "--module", "unit", "--golden", "in/golden.v", "--candidate",
                             "in/candidate.v", "--netlist", "in/candidate.gates.v"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    facts = __import__("json").loads(result.stdout)
    assert facts["golden_top"] == "unit_release"
    assert facts["clocks"] == ["clk"] and facts["resets"] == {"rst_n": 0} and facts["held"] == {"scan_en": 0}
    wrapper = (tmp_path / "in" / "release_top.v").read_text()
    assert "module unit_release(clk, rst_n, data, result, scan_en);" in wrapper
    assert "  input [7:0] data;" in wrapper and "  input scan_en;" in wrapper
    assert "unit u_release (.clk(clk), .rst_n(rst_n), .data(data), .result(result));" in wrapper


def test_reference_with_an_undeclared_port_fails(tmp_path):
    (tmp_path / "golden.v").write_text(REFERENCE.replace("  input [7:0] data;\n", ""))
    with pytest.raises(gating_proof.ProofError, match="no direction for port data of unit"):
        gating_proof.read_ports(str(tmp_path / "golden.v"), "unit")


# summary
def test_summary_fails_on_a_missing_or_unreadable_result(tmp_path):
    (tmp_path / "units.tsv").write_text("u_a\ta\t-\t-\nu_b\tb\tWIDTH=2\t-\n")
    (tmp_path / "u_a").mkdir()
    (tmp_path / "u_a" / "result.json").write_text("{\"exit\": 0, \"passed\": true")
    output = tmp_path / "summary.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gating_proof.py"), "summary", "--units",
                             str(tmp_path / "units.tsv"), "--results", str(tmp_path), "--rtl", str(ROOT / "rtl"),
                             "--golden", "release", "--output", str(output)], capture_output=True, text=True)
    assert result.returncode == 1
    text = output.read_text()
    assert "FAIL a (u_a): no result" in text and "FAIL b (u_b): no result" in text and "[WIDTH=2]" in text
    assert "0 of 2 units pass; failed: a (u_a), b (u_b)" in text


def test_summary_fails_on_a_line_it_cannot_read(tmp_path):
    (tmp_path / "units.tsv").write_text("u_a a - -\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gating_proof.py"), "summary", "--units",
                             str(tmp_path / "units.tsv"), "--results", str(tmp_path), "--rtl", str(ROOT / "rtl"),
                             "--golden", "release", "--output", str(tmp_path / "summary.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "line 1: not a unit line" in result.stderr


def test_changed_units_are_left_out_with_their_reason(tmp_path):
    result, log, summary = prove(tmp_path, release_tree(tmp_path / "release"), "UNITS=pps_tag sched",
                                 "GATING_CHANGED=sched")
    assert result.returncode == 0, log[-3000:]
    assert "not compared, changed in revision 3.0 and proved against release 2.0 (make prove-recovery): " \
           "sched (u_sched)" in summary
    assert "not compared, no clock gate: pps_tag (u_pps)" in summary


def test_unknown_changed_unit_fails(tmp_path):
    result, log, _ = prove(tmp_path, gated_tree(tmp_path / "tree"), "UNITS=pps_tag", "GATING_CHANGED=schedule")
    assert result.returncode != 0
    assert "no unit of dpsd_core is named schedule" in log


def test_units_left_out_need_a_reason(tmp_path):
    folder = tmp_path / "units"
    folder.mkdir()
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gating_proof.py"), "units", "--rtl",
                             str(ROOT / "rtl"), "--golden", str(ROOT / "rtl"), "--top", "dpsd_core", "--skip", "sched",
                             "--output", str(folder / "units.tsv")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "units left out need a reason" in result.stdout + result.stderr
