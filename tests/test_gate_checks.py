import os
import re
import shutil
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
PARTITION = "u_core/u_corr"
# module names of the part, dpsd_chip24 and dpsd_corr24 in the 24-channel one
CHIP_TOP = os.environ.get("CHIP_TOP", "dpsd_chip")
CORR_TOP = os.environ.get("CORR_TOP", "dpsd_corr")
WORK = Path(os.environ.get("GATE_TESTS", ROOT / "build" / "gate" / "tests"))


# These tests need the routed netlists, so make signoff runs them after the layout and CI leaves them out.
# Without the netlists they fail rather than skip.
@pytest.fixture(autouse=True)
def final_netlists():
    missing = [str(path) for path in INPUTS.values() if not path.is_file()]
    assert not missing, "missing: " + " ".join(missing)


# mutants and bench output go under the build folder, one folder a test
@pytest.fixture
def work(request):
    folder = WORK / request.node.name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


def run_check(target, work, **changes):
    settings = {name: str(path) for name, path in INPUTS.items()}
    settings.update(GATE=str(work))
    settings.update({name: str(value) for name, value in changes.items()})
    command = ["make", "--no-print-directory", target] + ["%s=%s" % item for item in settings.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=False, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def connection(text, instance, pin):
    """Span of the net on a pin of an instance in a written netlist."""
    name = re.escape(instance) if re.fullmatch(r"\w+", instance) else r"\\" + re.escape(instance) + r"\s"
    start = re.compile(r"^\s*\w+\s+%s\s*\(" % name, re.M).search(text).end()
    end = text.index(");", start)
    match = re.compile(r"\.%s\((\{[^}]*\}|[^()]*)\)" % re.escape(pin)).search(text, start, end)
    assert match, "%s has no pin %s" % (instance, pin)
    return match.span(1)


def replace_spans(text, changes):
    """Text with each (start, end) span replaced, the spans apart from each other."""
    for (start, end), new in sorted(changes, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def shift_steps(chain):
    """The steps of a chain in shift order, corr's flops with the instance name in front."""
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    outputs = scan_chains.cell_outputs(sorted(kit.glob("sg13g2_*/verilog/*.v")))
    partition = scan_chains.Netlist(INPUTS["GATE_CORR"].read_text(), CORR_TOP, outputs)
    outputs[CORR_TOP] = {port for port, direction in partition.ports.items() if direction == "output"}
    chip = scan_chains.Netlist(INPUTS["GATE_CHIP"].read_text(), CHIP_TOP, outputs)
    trace = scan_chains.Trace(chip, partition, CORR_TOP)
    assert trace.walk(chip, "scan_out[%d]" % chain) == "scan_in[%d]" % chain, trace.error
    return [step[:2] for step in reversed(trace.steps)]


def shift_order(chain):
    return [name for kind, name in shift_steps(chain) if kind == "flop"]


def test_crossed_chains_fail(work):
    # Flops at the same place of two chains trade their scan inputs, so that every length and every delay
    # stays and only the chains' outputs are crossed. The place is taken at the top, past corr's flops,
    # whichever end of the chains corr stands at.
    orders = [shift_order(1), shift_order(2)]
    place = next(index for index in range(100, len(orders[0]))
                 if not any(order[index].startswith(PARTITION) for order in orders))
    first, second = (order[place] for order in orders)
    text = INPUTS["GATE_CHIP"].read_text()
    spans = [connection(text, first, "SCD"), connection(text, second, "SCD")]
    nets = [text[start:end] for start, end in spans]
    mutant = work / "crossed.v"
    mutant.write_text(replace_spans(text, [(spans[0], nets[1]), (spans[1], nets[0])]))

    code, output = run_check("scan-sim", work / "gate", GATE_CHIP=mutant)
    assert code != 0, output
    assert "FAIL chain 1: starts at scan_in[2]" in output
    assert "FAIL chain 2: starts at scan_in[1]" in output
    lengths = scan_chains.read_report(INPUTS["GATE_CHAINS"])
    assert "FAIL chain 1 random:" in output and "FAIL chain 2 random:" in output
    assert "chain 2's bits come back after %d cycles" % lengths[1]["length"] in output
    assert "chain 1's bits come back after %d cycles" % lengths[2]["length"] in output
    assert "FAIL chain 0" not in output
    assert "FAIL gate_scan_tb" in output


def test_cut_chain_fails(work):
    victim = shift_order(0)[500]
    assert not victim.startswith(PARTITION)
    text = INPUTS["GATE_CHIP"].read_text()
    mutant = work / "cut.v"
    mutant.write_text(replace_spans(text, [(connection(text, victim, "SCD"), "1'b0")]))

    code, output = run_check("scan-sim", work / "gate", GATE_CHIP=mutant)
    assert code != 0, output
    assert "FAIL chain 0: cut at %s, whose input is 1'b0" % victim in output
    assert "scan flops on no chain" in output
    assert "FAIL chain 0 flush:" in output and "no pattern comes back" in output
    assert "FAIL gate_scan_tb" in output


def test_report_off_by_one_fails(work):
    lines = INPUTS["GATE_CHAINS"].read_text().splitlines()
    fields = lines[1].split()
    length = int(fields[1])
    fields[1] = str(length + 1)
    report = work / "scan_chains.txt"
    report.write_text("\n".join([lines[0], " ".join(fields)] + lines[2:]) + "\n")

    code, output = run_check("scan-sim", work / "gate", GATE_CHAINS=report)
    assert code != 0, output
    assert "%d flops, the report gives %d" % (length, length + 1) in output
    assert "FAIL chain 0 length: first bit out after %d cycles, traced %d, reported %d" % (
        length, length, length + 1) in output
    assert "FAIL chain 1" not in output
    assert "FAIL gate_scan_tb" in output


def test_chains_entering_corr_first_pass(work):
    # Each chain is rewired from scan_in straight into corr, then through the lockup latch behind corr, the
    # flops that followed corr and last the flops that led to it, which is how the chains are stitched from
    # now on. A netlist whose chains already enter corr first is taken as it is. Chain 1 also gains an
    # inverter, so its data and reset values come out inverted.
    text = INPUTS["GATE_CHIP"].read_text()
    if all(shift_steps(chain)[0][0] == "enter" for chain in range(3)):
        tail = connection(text, "u_pad_scan_out1", "c2p")
        last_net = text[tail[0]:tail[1]]
        text = replace_spans(text, [(tail, "scan_test_inverted")])
        header_end = text.index(";") + 1
        text = text[:header_end] + "\n wire scan_test_inverted;" + text[header_end:]
        text = text[:text.rindex("endmodule")] + (
            " sg13g2_inv_1 scan_test_inverter (.A(%s), .Y(scan_test_inverted));\n" % last_net) + "endmodule\n"
        mutant = work / "corr_first.v"
        mutant.write_text(text)
        code, output = run_check("scan-sim", work / "gate", GATE_CHIP=mutant)
        assert code == 0, output
        for chain in range(3):
            assert re.search(r"PASS chain %d: scan_in\[%d\], corr from scan_in\[%d\] to scan_out\[%d\], latch, " % (
                (chain,) * 4), output), output
        length = scan_chains.read_report(INPUTS["GATE_CHAINS"])[1]["length"]
        assert "PASS chain 1 length: first bit out after %d cycles, as traced and reported, inverted" % length in output
        assert "PASS chain 1 after rst_n" in output
        assert "PASS scan shift" in output
        return
    corr_pins = connection(text, PARTITION, "scan_in")
    corr_nets = [part.strip() for part in text[corr_pins[0] + 1:corr_pins[1] - 1].split(",")]
    changes = []
    report = ["chain length flops lockups first last"]
    old_report = scan_chains.read_report(INPUTS["GATE_CHAINS"])
    for chain in range(3):
        steps = shift_steps(chain)
        kinds = [kind for kind, _ in steps]
        enter = kinds.index("enter")
        leave = kinds.index("leave")
        assert kinds[enter - 1] == "latch" and kinds[leave + 1] == "latch"
        leading = [name for kind, name in steps[:enter] if kind == "flop"]
        following = [name for kind, name in steps[leave + 1:] if kind == "flop"]
        head = connection(text, leading[0], "SCD")
        tail = connection(text, "u_pad_scan_out%d" % chain, "c2p")
        before_corr = connection(text, steps[enter - 1][1], "D")
        corr_nets[len(corr_nets) - 1 - chain] = text[head[0]:head[1]]
        last_net = text[tail[0]:tail[1]]
        if chain == 1:
            text_insert = " sg13g2_inv_1 scan_test_inverter (.A(%s), .Y(scan_test_inverted));\n" % last_net
            last_net = "scan_test_inverted"
        changes += [(head, last_net), (tail, text[before_corr[0]:before_corr[1]])]
        old = old_report[chain]
        report.append("%d %d %d %d %s %s" % (chain, old["length"], old["flops"], old["lockups"] - 1, following[0],
                                             leading[-1]))
    changes.append((corr_pins, "{" + ",\n    ".join(corr_nets) + "}"))
    text = replace_spans(text, changes)
    header_end = text.index(";") + 1
    text = text[:header_end] + "\n wire scan_test_inverted;" + text[header_end:]
    text = text[:text.rindex("endmodule")] + text_insert + "endmodule\n"
    mutant = work / "corr_first.v"
    mutant.write_text(text)
    chains = work / "scan_chains.txt"
    chains.write_text("\n".join(report) + "\n")

    code, output = run_check("scan-sim", work / "gate", GATE_CHIP=mutant, GATE_CHAINS=chains)
    assert code == 0, output
    for chain in range(3):
        assert re.search(r"PASS chain %d: scan_in\[%d\], corr from scan_in\[%d\] to scan_out\[%d\], latch, " % (
            (chain,) * 4), output), output
    assert "PASS chain 1 length: first bit out after %d cycles, as traced and reported, inverted" % (
        old_report[1]["length"]) in output
    assert "PASS chain 1 after rst_n" in output
    assert "PASS scan shift" in output


def test_stuck_bist_write_bit_fails(work):
    # bit 63 of the BIST write data of u_acc_r1 (failing macro bit 4) held at 0
    text = INPUTS["GATE_CHIP"].read_text()
    start, end = connection(text, "u_core/u_accum_r/u_acc_r1/u_macro", "A_BIST_DIN")
    nets = text[start + 1:end - 1].split(",")
    mutant = work / "stuck.v"
    mutant.write_text(text[:start] + "{1'b0," + ",".join(nets[1:]) + "}" + text[end:])

    code, output = run_check("bist-sim", work / "gate", GATE_CHIP=mutant)
    assert code != 0, output
    assert "failing macros 0x010 (u_acc_r1), expected 0x000 (none)" in output
    assert "FAIL gate_bist_tb" in output


def test_wrong_macro_flagged_fails(work):
    code, output = run_check("bist-sim-fault", work / "gate", BIST_FAULT_EXPECT="u_acc_l1")
    assert code != 0, output
    assert "failing macros 0x020 (u_acc_l0), expected 0x040 (u_acc_l1)" in output
    assert "FAIL gate_bist_tb" in output


def test_missing_bist_report_fails(work):
    # host_rx_frame never reaches the core, so no packet is taken and neither STATUS nor BIST is reported
    text = INPUTS["GATE_CHIP"].read_text()
    mutant = work / "no_frame.v"
    mutant.write_text(replace_spans(text, [(connection(text, "u_pad_host_rx_frame", "pad"), "1'b0")]))

    code, output = run_check("bist-sim-fault", work / "gate", GATE_CHIP=mutant)
    assert code != 0, output
    assert "no BIST report within" in output
    assert "FAIL gate_bist_tb" in output


def test_missing_netlist_fails(work):
    code, output = run_check("scan-sim", work / "gate", GATE_CORR=work / "absent.v")
    assert code != 0, output
    assert "FAIL scan-sim: %s is missing" % (work / "absent.v") in output


def test_stopped_bench_fails(work):
    environment = dict(os.environ, GATE_TIME_LIMIT="2")
    command = ["make", "--no-print-directory", "scan-sim", "GATE=%s" % (work / "gate")] + [
        "%s=%s" % (name, path) for name, path in INPUTS.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=False, env=environment,
                            timeout=600)
    assert result.returncode != 0, result.stdout
    assert "FAIL gate_scan_tb: stopped after 2 s" in result.stdout
