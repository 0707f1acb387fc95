import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_budget.py"
CLOCK_RATE = 2.0e8
BANK = 8

LIBERTY = """library (small) {
  nom_voltage : 1.0;
  capacitive_load_unit (1,pf);
  lu_table_template (slew) {
    variable_1 : input_transition_time;
    index_1 ("0.01, 0.1");
  }
  cell (buf) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (inv) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (mux) {
    pin (A0) { direction : input; }
    pin (A1) { direction : input; }
    pin (S) { direction : input; }
    pin (X) { direction : output; function : "(!S*A0)+(S*A1)"; }
  }
  cell (flop) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.002; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") { table : "L L L : - : L"; }
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
      capacitance : 0.005;
      internal_power () {
        rise_power (slew) { values ("0.010, 0.012"); }
        fall_power (slew) { values ("0.006, 0.008"); }
      }
    }
    pin (GATE) {
      direction : input;
      clock_gate_enable_pin : true;
      capacitance : 0.002;
      internal_power () {
        rise_power (slew) { values ("0.004, 0.004"); }
        fall_power (slew) { values ("0.002, 0.002"); }
      }
    }
    pin (SCE) { direction : input; clock_gate_test_pin : true; capacitance : 0.002; }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      state_function : "CLK * int_GATE";
      internal_power () {
        related_pin : "CLK";
        rise_power (slew) { values ("0.009, 0.009"); }
        fall_power (slew) { values ("0.005, 0.005"); }
      }
    }
  }
}
"""

LEF = """MACRO buf
  CLASS CORE ;
END buf
MACRO inv
  CLASS CORE ;
END inv
MACRO mux
  CLASS CORE ;
END mux
MACRO flop
  CLASS CORE ;
END flop
MACRO sg13g2_slgcp_1
  CLASS CORE ;
END sg13g2_slgcp_1
MACRO fill
  CLASS CORE SPACER ;
END fill
MACRO padin
  CLASS PAD INPUT ;
  PIN pad
    DIRECTION INOUT ;
  END pad
  PIN p2c
    DIRECTION OUTPUT ;
  END p2c
END padin
MACRO blk
  CLASS BLOCK ;
END blk
"""


def escape(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


class Design:
    # a clock pad and its buffer, a bank of eight enabled registers, a two-bit counter, a block and fill
    def __init__(self, gated=False, gate_last=False):
        self.cells = []
        self.cells.append(("padin", "u_pad_clk", {"pad": "clk", "p2c": "clk_core"}))
        self.cells.append(("buf", "clkbuf_0", {"A": "clk_core", "X": "clknet_0"}))
        bank_clock = "clknet_0"
        if gated:
            self.cells.append(("sg13g2_slgcp_1", "u_core/u_ctrl/u_gate/u_cell",
                               {"CLK": "clknet_0", "GATE": "en", "SCE": "scan_en", "GCLK": "gated"}))
            self.cells.append(("buf", "clkbuf_1", {"A": "gated", "X": "clknet_1"}))
            bank_clock = "clknet_1"
        self.cells.append(("buf", "_10_", {"A": "en", "X": "en_b"}))
        for bit in range(BANK):
            self.cells.append(("flop", f"u_core/u_ctrl/word[{bit}]$_DFFE_PP_",
                               {"CLK": bank_clock, "D": f"next[{bit}]", "Q": f"u_core/u_ctrl/word[{bit}]"}))
            self.cells.append(("mux", f"_{20 + bit}_", {"A0": f"u_core/u_ctrl/word[{bit}]", "A1": f"din[{bit % 2}]",
                                                        "S": "en_b", "X": f"next[{bit}]"}))
        for bit in range(2):
            self.cells.append(("flop", f"u_core/u_count/count[{bit}]$_DFF_PP_",
                               {"CLK": "clknet_0", "D": f"flip[{bit}]", "Q": f"u_core/u_count/count[{bit}]"}))
            self.cells.append(("inv", f"_{40 + bit}_", {"A": f"u_core/u_count/count[{bit}]", "Y": f"flip[{bit}]"}))
        self.cells.append(("blk", "u_core/u_blk", {"clk": "clknet_0", "a": "u_core/u_ctrl/word[0]", "y": "block_out"}))
        self.cells.append(("buf", "_50_", {"A": "block_out", "X": "dout"}))
        if gate_last:
            gate = [cell for cell in self.cells if cell[1] in ("u_core/u_ctrl/u_gate/u_cell", "clkbuf_1")]
            self.cells = [cell for cell in self.cells if cell not in gate] + gate
        self.power = {"padin": 1e-4, "buf": 2e-6, "inv": 1e-6, "mux": 1e-6, "flop": 1e-5, "sg13g2_slgcp_1": 3e-6,
                      "blk": 0.0, "fill": 1e-9}

    def netlist(self):
        lines = ["module top (clk, en, scan_en, din, dout);", " input clk;", " input en;", " input scan_en;",
                 " input [1:0] din;", " output dout;", ""]
        for cell, name, pins in self.cells:
            connections = ",\n    ".join(f".{pin}({escape(net)})" for pin, net in pins.items())
            lines.append(f" {cell} {escape(name)} ({connections});")
        return "\n".join(lines + ["endmodule", ""])

    def table(self):
        rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        for cell, name, _ in self.cells + [("fill", "FILLER_0_0", {})]:
            total = self.power[cell]
            rows.append(f"{name}\t{cell}\t{total * 0.8}\t{total * 0.2}\t0.0\t{total}")
        return "\n".join(rows) + "\n"

    def activity(self, enable_duty):
        values = {"clk": (CLOCK_RATE * 2, 0.5), "en": (1e6, enable_duty), "scan_en": (0, 0),
                  "din[0]": (1e6, 0.5), "din[1]": (1e6, 0.5), "dout": (1e5, 0.5)}
        for cell, name, pins in self.cells:
            for pin, net in pins.items():
                if net.startswith("clk") or net == "gated":
                    value = (CLOCK_RATE * 2 if net != "gated" else CLOCK_RATE * 2 * enable_duty, 0.5)
                elif net == "en_b":
                    value = values["en"]
                elif net.startswith(("u_core/u_count", "flip")):
                    value = (CLOCK_RATE, 0.5)
                else:
                    value = (1e5, 0.1)
                values[name.replace("/", ".") + "." + pin] = value
        lines = []
        for name, (toggle, duty) in values.items():
            text = re.sub(r"([\[\]$])", r"\\\1", name)
            lines.append(f'set "::so::activity({text})" {{{toggle:g} {duty:g}}}')
        lines += ["foreach {objects setter} [list] {", "}"]
        return "\n".join(lines) + "\n"


BLOCK_NETLIST = """module blk (clk, a, y);
 input clk;
 input a;
 output y;

 buf clkbuf_0 (.A(clk), .X(clknet_0));
 flop \\stage[0]$_DFF_PP_  (.CLK(clknet_0), .D(a), .Q(stage0));
 buf _1_ (.A(stage0), .X(y));
endmodule
"""


def figures(clock, sequential, combinational, macro, pad):
    return {"power_mw": clock + sequential + combinational + macro + pad, "clock_power_mw": clock,
            "sequential_power_mw": sequential, "combinational_power_mw": combinational, "macro_power_mw": macro,
            "pad_power_mw": pad, "workload_ns": 1000.0}


def write_run(folder, netlist, table, activity, report):
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    (folder / "layout").mkdir()
    (folder / "layout" / "final.v").write_text(netlist)
    (folder / "power" / "instances.tsv").write_text(table)
    (folder / "activity" / "activity.tcl").write_text(activity)
    (folder / "report.json").write_text(json.dumps({"top": report.pop("top"), "figures": report, "checks": {}}))


def make_runs(root, gated=False, enable_duty=0.25, gate_last=False):
    design = Design(gated, gate_last)
    # 2 uW clock buffer (a second one and 3 uW of gate when gated), 10 flops of 10 uW, 8 muxes and 2 inverters of
    # 1 uW, 2 buffers of 2 uW, a 100 uW pad, a block of 0.034 mW by its own run, 1 nW of fill
    clock = 0.002 + (0.005 if gated else 0.0)
    combinational = 0.014 + 1e-6
    chip = figures(clock, 0.1, combinational, 0.034, 0.1)
    chip["top"] = "top"
    write_run(root / "chip", design.netlist(), design.table(), design.activity(enable_duty), chip)
    block_table = ("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                   "clkbuf_0\tbuf\t1.6e-06\t4e-07\t0.0\t2e-06\n"
                   "stage[0]$_DFF_PP_\tflop\t2.4e-05\t6e-06\t0.0\t3e-05\n"
                   "_1_\tbuf\t1.6e-06\t4e-07\t0.0\t2e-06\n")
    block_activity = ('set "::so::activity(clk)" {4e+08 0.5}\nset "::so::activity(a)" {1e+05 0.1}\n'
                      'set "::so::activity(clkbuf_0.A)" {4e+08 0.5}\nset "::so::activity(clkbuf_0.X)" {4e+08 0.5}\n'
                      'set "::so::activity(stage\\[0\\]\\$_DFF_PP_.CLK)" {4e+08 0.5}\n'
                      'set "::so::activity(stage\\[0\\]\\$_DFF_PP_.D)" {1e+05 0.1}\n'
                      'set "::so::activity(stage\\[0\\]\\$_DFF_PP_.Q)" {1e+05 0.1}\n'
                      'set "::so::activity(_1_.A)" {1e+05 0.1}\nset "::so::activity(_1_.X)" {1e+05 0.1}\n')
    block = figures(0.002, 0.030, 0.002, 0.0, 0.0)
    block["top"] = "blk"
    write_run(root / "corr", BLOCK_NETLIST, block_table, block_activity, block)
    (root / "cells.lib").write_text(LIBERTY)
    (root / "cells.lef").write_text(LEF)
    return root


def run(root, *extra, out=None):
    out = out or root / "record.rst"
    command = [sys.executable, str(SCRIPT), str(root / "chip"), "--block", f"u_core/u_blk={root / 'corr'}",
               "--liberty", str(root / "cells.lib"), "--lef", str(root / "cells.lef"), "--slew", "0.05",
               "--source", "the small run", "--out", str(out)] + [str(item) for item in extra]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr, out


def rows(text, title):
    section = text[text.index(title):]
    found, current = [], None
    for line in section.splitlines():
        if line.startswith("   * - "):
            current = [line[7:]]
            found.append(current)
        elif line.startswith("     - ") and current is not None:
            current.append(line[7:])
        elif line and not line.startswith(" ") and found:
            break
    return found


def test_small_run_passes(tmp_path):
    root = make_runs(tmp_path)
    code, output, out = run(root)
    assert code == 0, output
    assert "PASS power-budget: 3 banks" in output
    text = out.read_text()
    assert "generated by scripts/power_budget.py from the small run." in text
    classes = {row[0]: row[1:] for row in rows(text, "Power by class")}
    assert classes["clock"][:2] == ["0.002", "0.002"]
    assert classes["total"][:2] == ["0.250", "0.250"]
    assert "``u_core/u_blk`` has a row of 0 W" in text and "0.034 mW of ``u_core/u_blk``" in text
    units = {row[0]: row[1:] for row in rows(text, "Power by unit")}
    assert units["``u_core/u_ctrl``"][:4] == ["8", "0.000", "0.080", "0.010"]
    assert units["``u_core/u_blk``"][0] == "1" and units["``u_core/u_blk``"][4] == "0.034"
    assert units["pad ring"][5] == "0.100"
    assert units["clock tree"][1] == "0.002"
    banks = {row[1]: row for row in rows(text, "Register banks")}
    word = banks["``word``"]
    assert word[5] == "0.250" and word[6] == "enable (``en``)" and word[9] == "yes"
    count = banks["``count``"]
    assert count[5] == "1.000" and count[6] == "toggle" and count[9] == "no"
    assert banks["``stage``"][0] == "``u_core/u_blk``"


def test_select_polarity_and_duty(tmp_path):
    root = make_runs(tmp_path, enable_duty=0.75)
    code, output, out = run(root)
    assert code == 0, output
    word = {row[1]: row for row in rows(out.read_text(), "Register banks")}["``word``"]
    assert word[5] == "0.750"


def test_note_above_the_generated_line_is_kept(tmp_path):
    root = make_runs(tmp_path)
    out = tmp_path / "record.rst"
    out.write_text("Budget\n======\n\nA note written by hand.\n\nThe rest of this record was generated by "
                   "scripts/power_budget.py from an older run.\n\nold tables\n")
    code, output, _ = run(root, out=out)
    assert code == 0, output
    text = out.read_text()
    assert text.startswith("Budget\n======\n\nA note written by hand.\n\nThe rest of this record was generated by "
                           "scripts/power_budget.py from the small run.")
    assert "old tables" not in text


def test_missing_file_fails(tmp_path):
    root = make_runs(tmp_path)
    (root / "chip" / "activity" / "activity.tcl").unlink()
    code, output, _ = run(root)
    assert code == 1
    assert "FAIL power-budget:" in output and "activity.tcl is missing" in output


def test_unparsed_table_line_fails(tmp_path):
    root = make_runs(tmp_path)
    table = root / "chip" / "power" / "instances.tsv"
    table.write_text(table.read_text() + "_99_\tbuf\tnot a number\t0\t0\t0\n")
    code, output, _ = run(root)
    assert code == 1
    assert "cannot read line: _99_" in output


def test_unparsed_activity_line_fails(tmp_path):
    root = make_runs(tmp_path)
    activity = root / "chip" / "activity" / "activity.tcl"
    activity.write_text('set "::so::activity(en)" {1e+06}\n' + activity.read_text())
    code, output, _ = run(root)
    assert code == 1
    assert "activity.tcl:1: cannot read line" in output


def test_netlist_cut_short_fails(tmp_path):
    root = make_runs(tmp_path)
    netlist = root / "chip" / "layout" / "final.v"
    netlist.write_text(netlist.read_text()[:-40])
    code, output, _ = run(root)
    assert code == 1
    assert "final.v" in output and "FAIL power-budget" in output


def test_sum_that_disagrees_fails(tmp_path):
    root = make_runs(tmp_path)
    report = root / "chip" / "report.json"
    data = json.loads(report.read_text())
    data["figures"]["clock_power_mw"] *= 1.05
    report.write_text(json.dumps(data))
    code, output, out = run(root)
    assert code == 1
    assert "FAIL power-budget:" in output and "clock power sums to 0.002 mW" in output and "+5.00%" not in output
    assert "-4.76%, more than 1%" in output
    assert out.exists()


def test_sum_within_one_percent_passes(tmp_path):
    root = make_runs(tmp_path)
    report = root / "chip" / "report.json"
    data = json.loads(report.read_text())
    data["figures"]["sequential_power_mw"] *= 1.004
    report.write_text(json.dumps(data))
    code, output, _ = run(root)
    assert code == 0, output
    assert "sequential: 0.100 mW against 0.100 mW in report.json (-0.398%)" in output


def test_table_that_leaves_out_an_instance_fails(tmp_path):
    root = make_runs(tmp_path)
    table = root / "chip" / "power" / "instances.tsv"
    table.write_text("".join(line for line in table.read_text().splitlines(True) if not line.startswith("_41_")))
    code, output, _ = run(root)
    assert code == 1
    assert "the instance table leaves out 1 instances of the netlist, such as _41_" in output


def test_block_counted_twice_fails(tmp_path):
    root = make_runs(tmp_path)
    table = root / "chip" / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("u_core/u_blk\tblk\t0.0\t0.0\t0.0\t0.0", "u_core/u_blk\tblk\t1e-6\t0\t0\t1e-6"))
    code, output, _ = run(root)
    assert code == 1
    assert "has its own power in the instance table" in output


def test_second_run_counts_gated_registers(tmp_path):
    before = make_runs(tmp_path / "before")
    after = make_runs(tmp_path / "after", gated=True)
    code, output, out = run(before, "--compare", after / "chip", "--compare-block", f"u_core/u_blk={after / 'corr'}",
                            "--label", "1.1", "--compare-label", "2.0")
    assert code == 0, output
    text = out.read_text()
    assert "generated by scripts/power_budget.py from the small run and " in text
    units = {row[0]: row[1:] for row in rows(text, "Before and after")}
    assert units["``u_core/u_ctrl``"][:6] == ["17", "17", "8", "8", "0", "8"]
    assert units["clock tree"][:2] == ["1", "3"]
    assert units["``u_core/u_count``"][4:6] == ["0", "0"]
    assert units["clock tree"][6:] == ["0.002", "0.007", "+0.005"]


def test_registers_above_a_gate_are_not_gated(tmp_path):
    # the gated bank is traced first, through the gate to the root that the counter shares
    before = make_runs(tmp_path / "before")
    after = make_runs(tmp_path / "after", gated=True, gate_last=True)
    code, output, out = run(before, "--compare", after / "chip", "--compare-block", f"u_core/u_blk={after / 'corr'}",
                            "--label", "1.1", "--compare-label", "2.0")
    assert code == 0, output
    units = {row[0]: row[1:] for row in rows(out.read_text(), "Before and after")}
    assert units["``u_core/u_ctrl``"][4:6] == ["0", "8"]
    assert units["``u_core/u_count``"][4:6] == ["0", "0"]
