#!/usr/bin/env python3
"""Trace the scan chains of the chip's and corr's final netlists from each scan_out pad back to its scan_in pad,
and compare them with the stitching reports."""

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
        raise SystemExit("FAIL no module %s" % name)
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


class Trace:
    """One chain, walked from its scan_out backwards, so that each net has one driver."""

    def __init__(self, chip, partition, partition_cell):
        self.chip = chip
        self.partition = partition
        self.partition_cell = partition_cell
        self.steps = []
        self.seen = set()
        self.held = set()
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
            if SCAN_FLOP.match(cell) and pin == "Q":
                if name in self.seen:
                    self.error = "loop through %s" % name
                    return None
                self.seen.add(name)
                self.steps.append(("flop", name))
                if netlist.tied_high(pins.get("RESET_B", "")):
                    self.held.add(name)
                net = pins.get("SCD", "")
            elif LATCH.match(cell) and pin == "Q":
                self.steps.append(("latch", name))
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
                if any(kind == "leave" for kind, _ in self.steps):
                    self.error = "second pass through %s" % name
                    return None
                self.steps.append(("leave", "%s/%s" % (name, pin)))
                start = self.walk(self.partition, pin, name + "/")
                if start is None:
                    return None
                if not start.startswith("scan_in["):
                    self.error = "%s/%s leads back to its input %s" % (name, pin, start)
                    return None
                self.steps.append(("enter", "%s/%s" % (name, start)))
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
        next(handle)
        for line in handle:
            fields = line.split()
            if len(fields) >= 6:
                chains[int(fields[0])] = {
                    "length": int(fields[1]), "flops": int(fields[2]), "lockups": int(fields[3]),
                    "first": fields[4].replace("\\", ""), "last": fields[5].replace("\\", "")}
    return chains


def pin_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def check_chain(chain, trace, start, expected, partition_report, chip):
    """Problems of one traced chain, with its steps in shift order."""
    steps = list(reversed(trace.steps))
    kinds = [kind for kind, _ in steps]
    flops = [name for kind, name in steps if kind == "flop"]
    top_flops = [name for name in flops if name in chip.cells]
    problems = []
    if start != "scan_in[%d]" % chain:
        problems.append("starts at %s" % start)
    if trace.inversions % 2:
        problems.append("inverts the data (%d inverters)" % trace.inversions)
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
    else:
        enter = kinds.index("enter")
        leave = kinds.index("leave")
        if enter == 0 or kinds[enter - 1] != "latch":
            problems.append("no lockup latch ahead of corr")
        if leave + 1 >= len(kinds) or kinds[leave + 1] != "latch":
            problems.append("no lockup latch behind corr")
        inner = pin_index(steps[enter][1])
        outer = pin_index(steps[leave][1])
        passed = leave - enter - 1
        length = partition_report.get(inner, {}).get("length")
        if inner != outer or passed != length:
            problems.append("passes %d flops of corr from scan_in[%d] to scan_out[%d], corr's report gives %s" % (
                passed, inner, outer, length))
    return flops, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--corr", required=True)
    parser.add_argument("--report", required=True, help="the chip's scan_chains.txt")
    parser.add_argument("--partition-report", required=True, help="corr's scan_chains.txt")
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--held", help="file for the chain positions that rst_n does not reset")
    parser.add_argument("--top", default="dpsd_chip")
    parser.add_argument("--partition", default="dpsd_corr")
    arguments = parser.parse_args()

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

    failures = []
    owner = {}
    held = []
    for chain in sorted(report):
        trace = Trace(chip, partition, arguments.partition)
        start = trace.walk(chip, "scan_out[%d]" % chain)
        if start is None:
            failures.append("chain %d: %s" % (chain, trace.error))
            for kind, name in trace.steps:
                if kind == "flop":
                    owner.setdefault(name, chain)
            continue
        flops, problems = check_chain(chain, trace, start, report[chain], partition_report, chip)
        for position, name in enumerate(flops):
            if name in owner:
                problems.append("%s is also on chain %d" % (name, owner[name]))
            owner.setdefault(name, chain)
            if name in trace.held:
                held.append("%d %d %s" % (chain, position, name))
        if problems:
            failures.append("chain %d: %s" % (chain, "; ".join(problems)))
        else:
            inside = len([name for name in flops if name not in chip.cells])
            print("PASS chain %d: scan_in[%d] to scan_out[%d], %d flops (%d in corr), %d lockup latches" % (
                chain, chain, chain, len(flops), inside, report[chain]["lockups"]))

    instance = next((name for name, cell in chip.cells.items() if cell == arguments.partition), None)
    if instance is None:
        failures.append("no instance of %s" % arguments.partition)
    every = chip.scan_flops() | {"%s/%s" % (instance, name) for name in partition.scan_flops()}
    missing = sorted(every - set(owner))
    if missing:
        failures.append("%d scan flops on no chain, such as %s" % (len(missing), ", ".join(missing[:3])))
    total = sum(item["length"] for item in report.values())
    if total != len(every):
        failures.append("the report's chains hold %d flops, the netlists %d" % (total, len(every)))

    if arguments.held:
        Path(arguments.held).write_text("".join(line + "\n" for line in held))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("FAIL scan chains: %d problems" % len(failures))
        return 1
    print("PASS scan chains: %d scan flops, each on exactly one chain, %d without reset" % (len(every), len(held)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
