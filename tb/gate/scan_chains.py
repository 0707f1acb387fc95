#!/usr/bin/env python3
"""Scan chains of the chip's and corr's final netlists, traced back from each scan_out pad."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
CONSTANTS = ("", "1'b0", "1'b1")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits(expression):
    """The nets of a concatenation, least significant first."""
    parts = [part for part in re.split(r",\s*", expression.strip()[1:-1].strip()) if part]
    return [net_name(part) for part in reversed(parts)]


def module_text(text, name):
    match = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(name), text, re.S | re.M)
    if not match:
        raise SystemExit("FAIL scan chains: no module %s" % name)
    return match.group(0)


def ports(text):
    """Port directions of a module, bit by bit."""
    result = {}
    for direction, high, low, names in DECLARATION.findall(text):
        for name in (part.strip() for part in names.split(",")):
            if high:
                for index in range(int(low), int(high) + 1):
                    result["%s[%d]" % (name, index)] = direction
            else:
                result[name] = direction
    return result


def cell_outputs(model_files):
    """Output pins of each cell, from the kit's simulation models."""
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for direction, _, _, declared in DECLARATION.findall(match.group(2)):
                if direction == "output":
                    names.update(part.strip() for part in declared.split(","))
            outputs[match.group(1)] = names
    # an output pad drives its bond pad, which the model declares inout
    for cell in outputs:
        if cell.startswith("sg13g2_IOPadOut"):
            outputs[cell].add("pad")
    return outputs


class Netlist:
    def __init__(self, text, top, outputs):
        body = module_text(text, top)
        self.ports = ports(body)
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        for cell, instance, connections in INSTANCE.findall(body[body.index(";") + 1:]):
            instance = net_name(instance)
            self.cells[instance] = cell
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                if expression.startswith("{"):
                    for index, net in enumerate(bits(expression)):
                        pins["%s[%d]" % (pin, index)] = net
                else:
                    pins[pin] = net_name(expression)
            self.pins[instance] = pins
            driven = outputs.get(cell, set())
            for pin, net in pins.items():
                if pin.split("[")[0] in driven or pin in driven:
                    self.drivers.setdefault(net, []).append((instance, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, []).append((None, port))

    def scan_flops(self):
        return {name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)}

    def tied_high(self, net):
        """Whether a net is a tie-high cell's output, through buffers."""
        while True:
            drivers = self.drivers.get(net, [])
            if net == "1'b1":
                return True
            if len(drivers) != 1 or drivers[0][0] is None:
                return False
            cell = self.cells[drivers[0][0]]
            if cell.startswith("sg13g2_tiehi"):
                return True
            if not BUFFER.match(cell):
                return False
            net = self.pins[drivers[0][0]].get("A", "")

    def reset_value(self, instance):
        """What a pulse of rst_n leaves in a flop in test mode: '0', '1', or 'h' where both pins are tied off."""
        pins = self.pins[instance]
        clears = "RESET_B" in pins and not self.tied_high(pins["RESET_B"])
        presets = "SET_B" in pins and not self.tied_high(pins["SET_B"])
        if clears:
            return "0"
        if presets:
            return "1"
        return "h"


class Trace:
    """One chain, walked from its scan_out backwards, so that each net has one driver. Each step keeps the
    parity of the inverters between it and scan_out."""

    def __init__(self, chip, partition, partition_cell):
        self.chip = chip
        self.partition = partition
        self.partition_cell = partition_cell
        self.steps = []
        self.seen = set()
        self.inversions = 0
        self.error = None

    def walk(self, netlist, net, prefix=""):
        while True:
            drivers = netlist.drivers.get(net, [])
            if len(drivers) != 1:
                self.error = "net %s%s has %d drivers" % (prefix, net, len(drivers))
                return None
            instance, pin = drivers[0]
            if instance is None:
                return pin
            cell = netlist.cells[instance]
            name = prefix + instance
            pins = netlist.pins[instance]
            if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
                if name in self.seen:
                    self.error = "loop through %s" % name
                    return None
                self.seen.add(name)
                self.inversions += pin == "Q_N"
                self.steps.append(("flop", name, self.inversions % 2, netlist.reset_value(instance)))
                net = pins.get("SCD", "")
            elif LATCH.match(cell) and pin in ("Q", "Q_N"):
                self.inversions += pin == "Q_N"
                self.steps.append(("latch", name, self.inversions % 2, None))
                net = pins.get("D", "")
            elif BUFFER.match(cell):
                net = pins.get("A", "")
            elif INVERTER.match(cell):
                self.inversions += 1
                net = pins.get("A", "")
            elif cell.startswith("sg13g2_IOPadIn") and pin == "p2c":
                net = pins.get("pad", "")
            elif cell.startswith("sg13g2_IOPadOut") and pin == "pad":
                net = pins.get("c2p", "")
            elif netlist is self.chip and cell == self.partition_cell and pin.startswith("scan_out["):
                if any(step[0] == "leave" for step in self.steps):
                    self.error = "second pass through %s" % name
                    return None
                self.steps.append(("leave", "%s/%s" % (name, pin), self.inversions % 2, None))
                start = self.walk(self.partition, pin, name + "/")
                if start is None:
                    return None
                if not start.startswith("scan_in["):
                    self.error = "%s/%s leads back to its input %s" % (name, pin, start)
                    return None
                self.steps.append(("enter", "%s/%s" % (name, start), self.inversions % 2, None))
                net = pins.get(start, "")
            else:
                self.error = "reaches pin %s of %s (%s)" % (pin, name, cell)
                return None
            if net in CONSTANTS:
                self.error = "cut at %s, whose input is %s" % (name, net or "open")
                return None


def read_report(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:6] != ["chain", "length", "flops", "lockups", "first", "last"]:
            raise SystemExit("FAIL scan chains: %s has no header line" % path)
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or not all(field.isdigit() for field in fields[:4]):
                raise SystemExit("FAIL scan chains: %s line %d not understood: %s" % (path, number, line.strip()))
            chains[int(fields[0])] = {
                "length": int(fields[1]), "flops": int(fields[2]), "lockups": int(fields[3]),
                "first": fields[4].replace("\\", ""), "last": fields[5].replace("\\", "")}
    if not chains:
        raise SystemExit("FAIL scan chains: %s lists no chain" % path)
    return chains


def pin_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def route(steps, partition_name):
    """The chain in shift order, in words: runs of the top's flops, latches and the pass through corr."""
    words = []
    count = 0
    for step in steps:
        if step[0] == "flop" and not step[1].startswith(partition_name):
            count += 1
            continue
        if count:
            words.append("%d flops" % count)
            count = 0
        if step[0] == "latch":
            words.append("latch")
        elif step[0] == "enter":
            words.append("corr from %s" % step[1].rsplit("/", 1)[1])
        elif step[0] == "leave":
            words.append("to %s" % step[1].rsplit("/", 1)[1])
    if count:
        words.append("%d flops" % count)
    merged = []
    for word in words:
        if merged and merged[-1].startswith("corr from") and word.startswith("to "):
            merged[-1] += " " + word
        else:
            merged.append(word)
    return ", ".join(merged)


def check_chain(chain, trace, start, expected, partition_report, chip):
    """Problems of one traced chain, with its steps in shift order."""
    steps = list(reversed(trace.steps))
    kinds = [step[0] for step in steps]
    flops = [step for step in steps if step[0] == "flop"]
    top_flops = [step[1] for step in flops if step[1] in chip.cells]
    problems = []
    if start != "scan_in[%d]" % chain:
        problems.append("starts at %s" % start)
    if len(flops) != expected["length"]:
        problems.append("%d flops, the report gives %d" % (len(flops), expected["length"]))
    if len(top_flops) != expected["flops"]:
        problems.append("%d flops outside corr, the report gives %d" % (len(top_flops), expected["flops"]))
    if kinds.count("latch") != expected["lockups"]:
        problems.append("%d lockup latches, the report gives %d" % (kinds.count("latch"), expected["lockups"]))
    if top_flops and (top_flops[0] != expected["first"] or top_flops[-1] != expected["last"]):
        problems.append("runs from %s to %s, the report gives %s to %s" % (
            top_flops[0], top_flops[-1], expected["first"], expected["last"]))
    if kinds.count("enter") != 1:
        problems.append("passes corr %d times" % kinds.count("enter"))
        return problems

    # corr is clocked on its own tree, so a latch must hold the bit wherever one of the top's flops is next to it
    enter = kinds.index("enter")
    leave = kinds.index("leave")
    if "flop" in kinds[:enter] and kinds[enter - 1] != "latch":
        problems.append("no lockup latch ahead of corr")
    if "flop" in kinds[leave + 1:] and kinds[leave + 1] != "latch":
        problems.append("no lockup latch behind corr")
    inner = pin_index(steps[enter][1])
    outer = pin_index(steps[leave][1])
    passed = leave - enter - 1
    length = partition_report.get(inner, {}).get("length")
    if inner != outer or passed != length:
        problems.append("passes %d flops of corr from scan_in[%d] to scan_out[%d], corr's report gives %s" % (
            passed, inner, outer, length))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--corr", required=True)
    parser.add_argument("--report", required=True, help="the chip's scan_chains.txt")
    parser.add_argument("--partition-report", required=True, help="corr's scan_chains.txt")
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--expected", required=True, help="file for what each scan_out must give")
    parser.add_argument("--top", default="dpsd_chip")
    parser.add_argument("--partition", default="dpsd_corr")
    arguments = parser.parse_args()

    # emptied first, so that the bench never reads an earlier run's chains
    expected_file = Path(arguments.expected)
    expected_file.parent.mkdir(parents=True, exist_ok=True)
    expected_file.write_text("")
    for path in (arguments.chip, arguments.corr, arguments.report, arguments.partition_report):
        if not Path(path).is_file():
            print("FAIL scan chains: %s is missing" % path)
            return 1
    outputs = cell_outputs(arguments.models)
    partition = Netlist(Path(arguments.corr).read_text(), arguments.partition, outputs)
    outputs[arguments.partition] = {port for port, direction in partition.ports.items() if direction == "output"}
    chip = Netlist(Path(arguments.chip).read_text(), arguments.top, outputs)
    report = read_report(arguments.report)
    partition_report = read_report(arguments.partition_report)
    instance = next((name for name, cell in chip.cells.items() if cell == arguments.partition), None)
    if instance is None:
        print("FAIL scan chains: no instance of %s" % arguments.partition)
        return 1

    failures = []
    owner = {}
    lines = []
    held = 0
    for chain in sorted(report):
        trace = Trace(chip, partition, arguments.partition)
        start = trace.walk(chip, "scan_out[%d]" % chain)
        if start is None:
            failures.append("chain %d: %s" % (chain, trace.error))
            for step in trace.steps:
                if step[0] == "flop":
                    owner.setdefault(step[1], chain)
            # the bench still shifts it, at the report's length and with every flop reset to 0
            lines.append("%d %d 0 %s" % (chain, report[chain]["length"], "0" * report[chain]["length"]))
            continue
        steps = list(reversed(trace.steps))
        flops = [step for step in steps if step[0] == "flop"]
        problems = check_chain(chain, trace, start, report[chain], partition_report, chip)
        for step in flops:
            if step[1] in owner:
                problems.append("%s is also on chain %d" % (step[1], owner[step[1]]))
            owner.setdefault(step[1], chain)

        # seen at scan_out after rst_n: a reset value through the inverters behind its flop, or 'h' for a flop
        # that keeps its bit
        seen = "".join(reset if reset == "h" else str(int(reset) ^ parity) for _, _, parity, reset in flops)
        held += seen.count("h")
        inverted = trace.inversions % 2
        lines.append("%d %d %d %s" % (chain, len(flops), inverted, seen))
        if problems:
            failures.append("chain %d: %s" % (chain, "; ".join(problems)))
        else:
            print("PASS chain %d: scan_in[%d], %s, scan_out[%d]: %d flops, %d lockup latches, %s" % (
                chain, chain, route(steps, instance + "/"), chain, len(flops), report[chain]["lockups"],
                "inverted" if inverted else "not inverted"))

    every = chip.scan_flops() | {"%s/%s" % (instance, name) for name in partition.scan_flops()}
    missing = sorted(every - set(owner))
    if missing:
        failures.append("%d scan flops on no chain, such as %s" % (len(missing), ", ".join(missing[:3])))
    total = sum(item["length"] for item in report.values())
    if total != len(every):
        failures.append("the report's chains hold %d flops, the netlists %d" % (total, len(every)))
    partition_total = sum(item["length"] for item in partition_report.values())
    if partition_total != len(partition.scan_flops()):
        failures.append("corr's report holds %d flops, its netlist %d" % (partition_total, len(partition.scan_flops())))

    expected_file.write_text("".join(line + "\n" for line in lines))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("FAIL scan chains: %d problems" % len(failures))
        return 1
    print("PASS scan chains: %d scan flops, each on exactly one chain, %d without reset" % (len(every), held))
    return 0


if __name__ == "__main__":
    sys.exit(main())
