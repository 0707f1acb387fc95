import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb" / "gate"))
import scan_chains

# the final netlists, or others of the same design named by the make variables of the checks
INPUTS = {
    "GATE_CHIP": ROOT / "build" / "chip" / "final.v",
    "GATE_CORR": ROOT / "build" / "corr" / "final.v",
    "GATE_CHAINS": ROOT / "build" / "chip" / "reports" / "scan_chains.txt",
    "GATE_CORR_CHAINS": ROOT / "build" / "corr" / "reports" / "scan_chains.txt",
}
INPUTS = {name: Path(os.environ.get(name, default)) for name, default in INPUTS.items()}

# These tests need the routed netlists, so make signoff runs them after the layout and CI leaves them out.
@pytest.fixture(autouse=True)
def final_netlists():
    missing = [str(path) for path in INPUTS.values() if not path.is_file()]
    assert not missing, "missing: " + " ".join(missing)


def run_check(target, chip, work):
    settings = {name: str(path) for name, path in INPUTS.items()}
    settings.update(GATE_CHIP=str(chip), GATE=str(work))
    command = ["make", "--no-print-directory", target] + ["%s=%s" % item for item in settings.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def connection(text, instance, pin):
    """Span of the net on a pin of an instance in a written netlist."""
    name = re.escape(instance) if re.fullmatch(r"\w+", instance) else r"\\" + re.escape(instance) + r"\s"
    start = re.compile(r"^\s*\w+\s+%s\s*\(" % name, re.M).search(text).end()
    end = text.index(");", start)
    match = re.compile(r"\.%s\((\{[^}]*\}|[^()]*)\)" % re.escape(pin)).search(text, start, end)
    assert match, "%s has no pin %s" % (instance, pin)
    return match.span(1)


def shift_order(chain):
    """The flops of a chain in shift order, corr's with its instance name in front."""
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    outputs = scan_chains.cell_outputs(sorted(kit.glob("sg13g2_*/verilog/*.v")))
    partition = scan_chains.Netlist(INPUTS["GATE_CORR"].read_text(), "dpsd_corr", outputs)
    outputs["dpsd_corr"] = {port for port, direction in partition.ports.items() if direction == "output"}
    chip = scan_chains.Netlist(INPUTS["GATE_CHIP"].read_text(), "dpsd_chip", outputs)
    trace = scan_chains.Trace(chip, partition, "dpsd_corr")
    assert trace.walk(chip, "scan_out[%d]" % chain) == "scan_in[%d]" % chain, trace.error
    return [name for kind, name in reversed(trace.steps) if kind == "flop"]


def test_crossed_chains_fail(tmp_path):
    # Flops at the same place of two chains of equal length trade their scan inputs, so that every length
    # and every delay stays and only the chains' outputs are crossed.
    first = shift_order(1)[100]
    second = shift_order(2)[100]
    assert not first.startswith("u_core/u_corr/") and not second.startswith("u_core/u_corr/")
    text = INPUTS["GATE_CHIP"].read_text()
    spans = sorted([connection(text, first, "SCD"), connection(text, second, "SCD")])
    nets = [text[start:end] for start, end in spans]
    text = text[:spans[0][0]] + nets[1] + text[spans[0][1]:spans[1][0]] + nets[0] + text[spans[1][1]:]
    mutant = tmp_path / "crossed.v"
    mutant.write_text(text)

    code, output = run_check("scan-sim", mutant, tmp_path / "gate")
    assert code != 0, output
    assert "FAIL chain 1: starts at scan_in[2]" in output
    assert "FAIL chain 2: starts at scan_in[1]" in output
    lengths = scan_chains.read_report(INPUTS["GATE_CHAINS"])
    assert "chain 2's pattern comes back after %d cycles" % lengths[1]["length"] in output
    assert "chain 1's pattern comes back after %d cycles" % lengths[2]["length"] in output
    assert "FAIL pass 0 chain 0:" not in output
    assert "FAIL gate_scan_tb" in output


def test_cut_chain_fails(tmp_path):
    victim = shift_order(0)[500]
    assert not victim.startswith("u_core/u_corr/")
    text = INPUTS["GATE_CHIP"].read_text()
    start, end = connection(text, victim, "SCD")
    mutant = tmp_path / "cut.v"
    mutant.write_text(text[:start] + "1'b0" + text[end:])

    code, output = run_check("scan-sim", mutant, tmp_path / "gate")
    assert code != 0, output
    assert "FAIL chain 0: cut at %s, whose input is 1'b0" % victim in output
    assert "scan flops on no chain" in output
    assert "FAIL pass 0 chain 0:" in output and "no pattern comes back" in output
    assert "FAIL gate_scan_tb" in output


def test_stuck_bist_write_bit_fails(tmp_path):
    # bit 63 of the BIST write data of u_acc_r1 (failing macro bit 4) held at 0
    text = INPUTS["GATE_CHIP"].read_text()
    start, end = connection(text, "u_core/u_accum_r/u_acc_r1/u_macro", "A_BIST_DIN")
    nets = text[start + 1:end - 1].split(",")
    mutant = tmp_path / "stuck.v"
    mutant.write_text(text[:start] + "{1'b0," + ",".join(nets[1:]) + "}" + text[end:])

    code, output = run_check("bist-sim", mutant, tmp_path / "gate")
    assert code != 0, output
    assert "failing macros 0x010" in output
    assert "FAIL gate_bist_tb" in output
