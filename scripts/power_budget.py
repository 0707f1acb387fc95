#!/usr/bin/env python3
import argparse
import bisect
import collections
import itertools
import json
import math
import os
import re
import sys

CLASSES = ("clock", "sequential", "combinational", "macro", "pad")
FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw", "macro": "macro_power_mw", "pad": "pad_power_mw"}
TOLERANCE_PCT = 1.0
CLOCK_TREE = "clock tree"
PAD_RING = "pad ring"
TOP_LEVEL = "top level"
SYNTHESIS_TAG = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
ENABLE_TAG = re.compile(r"\$_(?:S?DFFC?E|DFFSRE|ALDFFE)_")
BIT_INDEX = re.compile(r"\[\d+\]")
GATE_CELL = "sg13g2_slgcp_1"
MIN_BANK = 8
MAX_DEPTH = 5
MAX_CHAIN = 16
MAX_GATES = 200
EXACT_INPUTS = 12


class BudgetError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise BudgetError(f"{path} is missing")
    return path


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


def liberty_groups(path):
    with open(need(path)) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value += " " + tokens[position]
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attrs"][name] = value.strip('"')
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [item.strip('"') for item in tokens[position + 1:close] if item != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, values)
            else:
                raise BudgetError(f"{path}: cannot read Liberty near '{name} {tokens[position]}'")
        if kind != "file":
            raise BudgetError(f"{path}: Liberty group {kind} is not closed")
        return node

    try:
        return group("file", [])
    except (IndexError, ValueError):
        raise BudgetError(f"{path}: the Liberty ends inside a statement")


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", " ".join(text) if isinstance(text, list) else text) if item]


class Table:
    def __init__(self, node, templates):
        template = templates.get(node["args"][0] if node["args"] else "", {})
        variables = [template.get("attrs", {}).get(f"variable_{index}") for index in (1, 2)]
        first = node["attrs"].get("index_1") or template.get("attrs", {}).get("index_1")
        second = node["attrs"].get("index_2") or template.get("attrs", {}).get("index_2")
        rows = [numbers(row) for row in node["attrs"].get("values", [])]
        self.axes = []
        for variable, index in zip(variables, (first, second)):
            if index:
                self.axes.append((variable or "", numbers(index)))
        if not rows:
            raise BudgetError(f"a Liberty table of template {node['args']} has no values")
        self.values = rows if len(self.axes) == 2 else [[value for row in rows for value in row]]

    def at(self, slew, load):
        def position(axis, value):
            points = axis[1]
            if len(points) == 1:
                return 0, 0, 0.0
            index = min(max(bisect.bisect_left(points, value), 1), len(points) - 1)
            low, high = points[index - 1], points[index]
            return index - 1, index, (value - low) / (high - low)

        def pick(variable):
            return load if "capacitance" in variable else slew

        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            low, high, weight = position(self.axes[0], pick(self.axes[0][0]))
            row = self.values[0]
            return row[low] + (row[high] - row[low]) * weight
        row_low, row_high, row_weight = position(self.axes[0], pick(self.axes[0][0]))
        column_low, column_high, column_weight = position(self.axes[1], pick(self.axes[1][0]))

        def along(row):
            values = self.values[row]
            return values[column_low] + (values[column_high] - values[column_low]) * column_weight

        return along(row_low) + (along(row_high) - along(row_low)) * row_weight


class Library:
    def __init__(self, path):
        root = liberty_groups(path)
        libraries = [node for node in root["groups"] if node["kind"] == "library"]
        if not libraries:
            raise BudgetError(f"{path} holds no Liberty library")
        library = libraries[0]
        self.voltage = float(library["attrs"].get("nom_voltage", "0") or 0)
        templates = {node["args"][0]: node for node in library["groups"] if node["kind"].endswith("_template") and node["args"]}
        self.cells = {}
        self.truths = {}
        for cell in library["groups"]:
            if cell["kind"] != "cell":
                continue
            pins = {}
            for pin in cell["groups"]:
                if pin["kind"] != "pin":
                    continue
                powers = []
                for power in pin["groups"]:
                    if power["kind"] != "internal_power":
                        continue
                    tables = {table["kind"]: Table(table, templates) for table in power["groups"]
                              if table["kind"] in ("rise_power", "fall_power", "power")}
                    powers.append({"related": power["attrs"].get("related_pin"), "when": power["attrs"].get("when"),
                                   "tables": tables})
                for name in pin["args"]:
                    pins[name] = {"direction": pin["attrs"].get("direction", ""),
                                  "function": pin["attrs"].get("function"),
                                  "clock": pin["attrs"].get("clock") == "true",
                                  "enable": pin["attrs"].get("clock_gate_enable_pin") == "true",
                                  "capacitance": float(pin["attrs"].get("capacitance", "0") or 0),
                                  "power": powers}
            kinds = {node["kind"] for node in cell["groups"]}
            self.cells[cell["args"][0]] = {
                "pins": pins,
                "sequential": bool(kinds & {"ff", "latch", "ff_bank", "latch_bank"}),
                "flop": bool(kinds & {"ff", "ff_bank"}),
                "gate": "clock_gating_integrated_cell" in cell["attrs"],
            }

    def truth(self, cell, pin):
        function = self.cells[cell]["pins"][pin]["function"]
        if function is None or self.cells[cell]["sequential"] or self.cells[cell]["gate"]:
            return None
        if (cell, pin) not in self.truths:
            self.truths[(cell, pin)] = truth_table(function)
        return self.truths[(cell, pin)]

    def outputs(self, cell):
        return [name for name, pin in self.cells[cell]["pins"].items() if pin["direction"] == "output"]

    def energy(self, cell, pin, related, slew, load):
        # rise and fall energy of the first entry without a when, or the mean of the entries with one
        entries = [power for power in self.cells[cell]["pins"][pin]["power"] if power["related"] == related]
        if not entries:
            raise BudgetError(f"Liberty has no internal power of {cell}/{pin} related to {related}")
        plain = [power for power in entries if not power["when"]]
        chosen = plain[:1] or entries
        total = 0.0
        for power in chosen:
            for kind in ("rise_power", "fall_power", "power"):
                if kind in power["tables"]:
                    total += power["tables"][kind].at(slew, load)
        return total / len(chosen)


def truth_table(function):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    text = re.sub(r"(?<![\w])([A-Za-z_]\w*)'", r" not \1", text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"not", "and", "or"})
    code = compile("(" + text.strip() + ")", function, "eval")
    ones, zeros = [], []
    for combination in itertools.product((0, 1), repeat=len(names)):
        value = eval(code, {}, {name: bool(bit) for name, bit in zip(names, combination)})
        (ones if value else zeros).append(combination)
    return names, ones, zeros


# run folder

def read_report(run):
    with open(need(os.path.join(run, "report.json"))) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise BudgetError(f"{run}/report.json cannot be read: {error}")
    figures = report.get("figures", {})
    for key in ["power_mw"] + list(FIGURES.values()):
        if not isinstance(figures.get(key), (int, float)):
            raise BudgetError(f"{run}/report.json has no figure {key}")
    return report


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BudgetError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BudgetError(f"{path}:{number}: cannot read line: {line.strip()}")
            if fields[0] in rows:
                raise BudgetError(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not rows:
        raise BudgetError(f"{path} holds no instance")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise BudgetError(f"{path}:{number}: cannot read line: {line}")
    if not activity:
        raise BudgetError(f"{path} holds no activity")
    return activity


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_netlist(path):
    try:
        return netlist_statements(path)
    except (IndexError, ValueError):
        raise BudgetError(f"{path}: the netlist ends inside a statement or holds one that cannot be read")


def netlist_statements(path):
    with open(need(path)) as stream:
        tokens = [token for token in VERILOG_TOKEN.findall(stream.read()) if not token.startswith(("//", "/*"))]
    position = 0

    def name():
        nonlocal position
        token = tokens[position]
        position += 1
        text = token[1:] if token.startswith("\\") else token
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            close = tokens.index("]", position)
            text += "[" + "".join(tokens[position + 1:close]) + "]"
            position = close + 1
        return text

    def fail(message):
        raise BudgetError(f"{path}: {message} near token {position}: {' '.join(tokens[position:position + 6])}")

    if "module" not in tokens:
        fail("no module")
    position = tokens.index("module") + 1
    top = name()
    close = tokens.index(";", position)
    position = close + 1
    ports = {}
    instances = {}
    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            bits = None
            if tokens[position] == "[":
                close = tokens.index("]", position)
                high, low = [int(item) for item in "".join(tokens[position + 1:close]).split(":")]
                bits = range(min(high, low), max(high, low) + 1)
                position = close + 1
            while tokens[position] != ";":
                if tokens[position] == ",":
                    position += 1
                    continue
                signal = name()
                if keyword != "wire":
                    for bit in ([f"{signal}[{index}]" for index in bits] if bits else [signal]):
                        ports[bit] = keyword
            position += 1
            continue
        cell = tokens[position]
        position += 1
        if position >= len(tokens):
            fail("statement cut short")
        instance = name()
        if tokens[position] != "(":
            fail(f"cannot read the statement of {cell}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." :
                fail(f"cannot read a connection of {instance}")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"cannot read pin {pin} of {instance}")
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    nets.append(name())
                position += 1
            elif tokens[position] != ")":
                nets.append(name())
            if tokens[position] != ")":
                fail(f"cannot read the net on {instance}/{pin}")
            position += 1
            nets = ["1'b" + net[-1] if re.match(r"\d+'[bB]", net) else net for net in nets]
            if len(nets) == 1:
                pins[pin] = nets[0]
            for index, net in enumerate(reversed(nets) if len(nets) > 1 else []):
                pins[f"{pin}[{index}]"] = net
        position += 1
        if tokens[position] != ";":
            fail(f"no semicolon after {instance}")
        position += 1
        if instance in instances:
            fail(f"instance {instance} appears twice")
        instances[instance] = (cell, pins)
    else:
        fail("no endmodule")
    return top, ports, instances


def read_lef(paths):
    classes, directions = {}, collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(need(path)) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro, pin = words[1], None
                elif words[:1] == ["CLASS"] and macro and macro not in classes:
                    classes[macro] = words[1].rstrip(";")
                elif words[:1] == ["PIN"] and macro and len(words) > 1:
                    pin = words[1]
                    directions[macro].setdefault(pin, "inout")
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return classes, directions


# classes, units and banks of one level

def key(instance, pin):
    return instance.replace("/", ".") + "." + pin


def unit_of(instance, prefix, sequential):
    # chip units are the instances below u_core, a block's those below its top
    parts = instance.split("/")
    if prefix:
        if len(parts) > 1:
            return prefix + parts[0]
        return prefix.rstrip("/") if sequential else None
    if parts[0] == "u_core":
        return "/".join(parts[:2]) if len(parts) > 2 else "u_core"
    return None


def bank_of(instance):
    return BIT_INDEX.sub("", SYNTHESIS_TAG.sub("", instance))


class Level:
    def __init__(self, run, library, lef, netlist=None, blocks=None, prefix=""):
        self.run = run
        self.library = library
        self.prefix = prefix
        self.report = read_report(run)
        self.table = read_instances(run)
        self.activity = read_activity(run)
        self.top, self.ports, self.instances = read_netlist(netlist or os.path.join(run, "layout", "final.v"))
        self.blocks = blocks or {}
        self.lef_classes, self.lef_directions = lef
        self.figures = self.report["figures"]
        self.check_table()
        self.connect()
        self.trace_clocks()
        self.classify()
        self.attribute()

    def cell_kind(self, instance, cell):
        if instance in self.blocks:
            return "block"
        lef = self.lef_classes.get(cell)
        if lef in ("PAD", "COVER"):
            return "pad"
        if lef == "BLOCK":
            return "macro"
        if cell in self.library.cells:
            return "standard"
        if lef in ("CORE", "ENDCAP"):
            return "physical"
        raise BudgetError(f"{instance}: cell {cell} is in neither the LEF nor the Liberty given")

    def check_table(self):
        missing = sorted(set(self.instances) - set(self.table))
        if missing:
            raise BudgetError(f"{self.run}: the instance table leaves out {len(missing)} instances of the netlist, "
                              f"such as {', '.join(missing[:3])}")
        for instance in self.blocks:
            if instance not in self.table:
                raise BudgetError(f"{self.run}: block instance {instance} is not in the instance table")
        self.kinds = {}
        for instance, row in self.table.items():
            cell = self.instances[instance][0] if instance in self.instances else row["cell"]
            if cell != row["cell"]:
                raise BudgetError(f"{instance} is {cell} in the netlist and {row['cell']} in the instance table")
            self.kinds[instance] = self.cell_kind(instance, cell)

    def pin_direction(self, instance, cell, pin):
        if instance in self.blocks:
            direction = self.blocks[instance].ports.get(pin)
        elif cell in self.library.cells:
            direction = self.library.cells[cell]["pins"].get(pin, {}).get("direction")
        else:
            direction = self.lef_directions.get(cell, {}).get(pin)
        if direction is None:
            raise BudgetError(f"{self.run}: the direction of {cell}/{pin} on {instance} is in neither the Liberty, "
                              "the LEF nor the block's netlist")
        return direction

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.pin_direction(instance, cell, pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def standard(self, instance):
        return self.kinds.get(instance) == "standard"

    def sequential(self, instance):
        return self.standard(instance) and self.library.cells[self.instances[instance][0]]["sequential"]

    def clock_pins(self, instance):
        cell, pins = self.instances[instance]
        return [pin for pin in pins if self.library.cells[cell]["pins"].get(pin, {}).get("clock")]

    def clock_inputs(self, instance):
        cell, pins = self.instances[instance]
        info = self.library.cells[cell]
        inputs = [pin for pin in pins if info["pins"].get(pin, {}).get("direction") == "input"]
        if info["gate"]:
            return [pin for pin in inputs if info["pins"][pin]["clock"]], True
        if len(inputs) == 1:
            return inputs, False
        selects = [pin for pin in inputs if re.fullmatch(r"S\d?", pin)]
        if selects and self.library.truth(cell, self.library.outputs(cell)[0]):
            return [pin for pin in inputs if pin not in selects], False
        return [], False

    def selected(self, instance, inputs):
        # the data input that a multiplexer passes with its selects at their usual levels in the workload
        cell, pins = self.instances[instance]
        output = self.library.outputs(cell)[0]
        names, ones, zeros = self.library.truth(cell, output)
        levels = {name: int(self.duty(pins[name])[1] > 0.5) for name in names if name not in inputs}
        for candidate in inputs:
            position = names.index(candidate)
            rows = [(combination, True) for combination in ones] + [(combination, False) for combination in zeros]
            if all(combination[position] == value for combination, value in rows
                   if all(combination[names.index(name)] == level for name, level in levels.items())):
                return candidate
        raise BudgetError(f"{self.run}: cannot tell which input of clock multiplexer {instance} is in use")

    def duty(self, net):
        if net in ("1'b0", "1'b1"):
            return float(net[-1])
        source = self.driver.get(net)
        if source is None:
            raise BudgetError(f"{self.run}: net {net} has no driver")
        instance, pin = source
        name = pin if instance is None else key(instance, pin)
        if name not in self.activity:
            raise BudgetError(f"{self.run}: no activity for {name}")
        return self.activity[name]

    def trace_clocks(self):
        # walk back from every clock pin of a register, latch or gate to a pad, a port or a register
        self.clock_cells = set()
        clock_nets = set()
        self.sink_root = {}
        self.gated = set()
        memo = {}

        def walk(net):
            # a net is gated when a clock gate drives it or any net above it
            if net in memo:
                return memo[net]
            path = []
            gates = []
            root = None
            above = False
            while True:
                if net in memo:
                    root, above = memo[net]
                    break
                path.append(net)
                clock_nets.add(net)
                source = self.driver.get(net)
                if source is None or source[0] is None:
                    root = ("port", net)
                    gates.append(False)
                    break
                instance, pin = source
                if not self.standard(instance) or self.sequential(instance):
                    root = ("pin", f"{instance}/{pin}")
                    gates.append(False)
                    break
                inputs, is_gate = self.clock_inputs(instance)
                if not inputs:
                    root = ("pin", f"{instance}/{pin}")
                    gates.append(False)
                    break
                self.clock_cells.add(instance)
                gates.append(is_gate)
                pins = self.instances[instance][1]
                chosen = inputs[0] if len(inputs) == 1 else self.selected(instance, inputs)
                for other in inputs:
                    if other != chosen:
                        walk(pins[other])
                net = pins[chosen]
            gated = above
            for step, is_gate in zip(reversed(path), reversed(gates)):
                gated = gated or is_gate
                memo[step] = (root, gated)
            return memo[path[0]] if path else (root, above)

        for instance, (cell, pins) in self.instances.items():
            if not self.standard(instance):
                continue
            info = self.library.cells[cell]
            if not (info["sequential"] or info["gate"]):
                continue
            for pin in self.clock_pins(instance):
                root, gated = walk(pins[pin])
                if info["sequential"]:
                    self.sink_root[instance] = root
                    if gated:
                        self.gated.add(instance)
        roots = {net for net in clock_nets if self.driver.get(net) is None or self.driver[net][0] is None
                 or not self.standard(self.driver[net][0]) or self.sequential(self.driver[net][0])}
        pending = [net for net in clock_nets if net not in roots]
        seen = set(pending)
        while pending:
            net = pending.pop()
            for instance, pin in self.loads.get(net, []):
                if not self.standard(instance) or self.sequential(instance) or instance in self.clock_cells:
                    continue
                self.clock_cells.add(instance)
                for output in self.library.outputs(self.instances[instance][0]):
                    following = self.instances[instance][1].get(output)
                    if following and following not in seen:
                        seen.add(following)
                        pending.append(following)

    def classify(self):
        self.classes = {}
        for instance, kind in self.kinds.items():
            if kind in ("block", "macro"):
                self.classes[instance] = "macro"
            elif kind == "pad":
                self.classes[instance] = "pad"
            elif instance in self.clock_cells:
                self.classes[instance] = "clock"
            elif kind == "standard" and self.library.cells[self.table[instance]["cell"]]["sequential"]:
                self.classes[instance] = "sequential"
            else:
                self.classes[instance] = "combinational"
        self.sums = dict.fromkeys(CLASSES, 0.0)
        for instance, row in self.table.items():
            self.sums[self.classes[instance]] += row["total"] * 1e3
        for instance, block in self.blocks.items():
            if abs(self.table[instance]["total"]) > 1e-12:
                raise BudgetError(f"{self.run}: block {instance} has its own power in the instance table, "
                                  "so its run's power would count twice")
            self.sums["macro"] += block.figures["power_mw"]
        self.total = sum(self.sums.values())
        self.differences = {}
        for name in ("total",) + CLASSES:
            figure = self.figures["power_mw" if name == "total" else FIGURES[name]]
            mine = self.total if name == "total" else self.sums[name]
            percent = 100.0 * (mine - figure) / figure if figure else (0.0 if abs(mine) < 1e-9 else math.inf)
            self.differences[name] = (mine, figure, percent)

    def failures(self):
        found = []
        for name, (mine, figure, percent) in self.differences.items():
            if abs(percent) > TOLERANCE_PCT:
                found.append(f"{self.run}: {name} power sums to {mine:.3f} mW against {figure:.3f} mW in report.json "
                             f"({percent:+.2f}%, more than {TOLERANCE_PCT:g}%)")
        return found

    def attribute(self):
        self.units = {}
        pending = []
        for instance in self.table:
            kind = self.classes[instance]
            if instance in self.blocks:
                self.units[instance] = self.prefix + instance
            elif kind == "pad":
                self.units[instance] = PAD_RING
            elif kind == "clock":
                self.units[instance] = CLOCK_TREE
            else:
                unit = unit_of(instance, self.prefix, kind == "sequential")
                if unit:
                    self.units[instance] = unit
                elif instance in self.instances:
                    pending.append(instance)
                else:
                    self.units[instance] = TOP_LEVEL
        real = lambda unit: unit not in (None, PAD_RING, CLOCK_TREE, TOP_LEVEL)
        pending_set = set(pending)
        fanout = {}
        for instance in pending:
            cell, pins = self.instances[instance]
            following = []
            for output in self.library.outputs(cell) if cell in self.library.cells else []:
                net = pins.get(output)
                following += [load for load, _ in self.loads.get(net, [])] if net else []
            fanout[instance] = following
        order = self.topological(pending, fanout, pending_set)
        for instance in reversed(order):
            votes = collections.Counter(self.units.get(load) for load in fanout[instance] if real(self.units.get(load)))
            if votes:
                self.units[instance] = min(votes, key=lambda unit: (-votes[unit], unit))
        for instance in order:
            if instance in self.units:
                continue
            cell, pins = self.instances[instance]
            votes = collections.Counter()
            for pin, net in pins.items():
                source = self.driver.get(net)
                if source and source[0] is not None and real(self.units.get(source[0])) and pin not in self.library.outputs(cell):
                    votes[self.units[source[0]]] += 1
            self.units[instance] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else TOP_LEVEL

    @staticmethod
    def topological(nodes, edges, within):
        incoming = collections.Counter()
        for node in nodes:
            for following in edges[node]:
                if following in within:
                    incoming[following] += 1
        ready = sorted(node for node in nodes if incoming[node] == 0)
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for following in edges[node]:
                if following in within:
                    incoming[following] -= 1
                    if incoming[following] == 0:
                        ready.append(following)
        if len(order) != len(nodes):
            order += sorted(set(nodes) - set(order))
        return order

    # registers

    def registers(self):
        return [instance for instance in self.instances
                if self.standard(instance) and self.library.cells[self.instances[instance][0]]["flop"]]

    def clock_rate(self, instance):
        kind, name = self.sink_root[instance]
        toggle = self.activity.get(name if kind == "port" else key(*name.rsplit("/", 1)))
        if toggle is None or toggle[0] <= 0:
            raise BudgetError(f"{self.run}: no clock activity at {name}, the clock of {instance}")
        return toggle[0] / 2.0

    def clock_name(self, instance):
        kind, name = self.sink_root[instance]
        if kind == "pin":
            pad, pin = name.rsplit("/", 1)
            if self.kinds.get(pad) == "pad":
                for pad_pin, net in self.instances[pad][1].items():
                    if net in self.ports:
                        return net
            if self.sequential(pad):
                return self.instances[pad][1].get(pin, name)
        return name

    def cone(self, net, own, leaf_limit=None):
        # gates in front of D, through buffer chains and a few levels of logic, in evaluation order
        gates = []
        depth_of = {net: (0, 0)}
        frontier = [net]
        leaves = 1
        while frontier:
            current = frontier.pop(0)
            depth, chain = depth_of[current]
            source = self.driver.get(current)
            if (source is None or source[0] is None or current == own or not self.standard(source[0])
                    or self.sequential(source[0]) or source[0] in self.clock_cells):
                continue
            cell, pins = self.instances[source[0]]
            truth = self.library.truth(cell, source[1])
            if truth is None:
                continue
            names, ones, zeros = truth
            single = len(names) == 1
            if single and chain >= MAX_CHAIN or not single and depth >= MAX_DEPTH or len(gates) >= MAX_GATES:
                continue
            inputs = [pins.get(name) for name in names]
            if None in inputs:
                return None
            added = [item for item in dict.fromkeys(inputs) if item not in depth_of]
            if leaf_limit and leaves - 1 + len(added) > leaf_limit:
                continue
            leaves += len(added) - 1
            gates.append((current, inputs, ones, zeros))
            for following in added:
                depth_of[following] = (depth, chain + 1) if single else (depth + 1, 0)
                frontier.append(following)
        by_output = {gate[0]: gate for gate in gates}
        order, state = [], {}
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(by_output[current])
                continue
            if current not in by_output or current in state:
                continue
            state[current] = True
            stack.append((current, True))
            stack += [(item, False) for item in by_output[current][1]]
        return order

    def exact_selects(self, data, own):
        # every net and level that holds Q, over all values of a cone of few inputs
        gates = self.cone(data, own, EXACT_INPUTS)
        if not gates:
            return []
        outputs = {gate[0] for gate in gates}
        leaves = [net for net in dict.fromkeys(item for gate in gates for item in gate[1]) if net not in outputs]
        if own not in leaves:
            return []
        size = 1 << len(leaves)
        every = (1 << size) - 1
        values = {"1'b0": 0, "1'b1": every}
        for index, leaf in enumerate(leaves):
            if leaf not in values:
                block = 1 << index
                pattern = ((1 << block) - 1) << block
                while pattern.bit_length() < size:
                    pattern |= pattern << (2 * block)
                values[leaf] = pattern & every
        for output, inputs, ones, zeros in gates:
            levels = [(values[net] ^ every, values[net]) for net in inputs]
            result = 0
            for combination in ones:
                term = every
                for level, bit in zip(levels, combination):
                    term &= level[bit]
                result |= term
            values[output] = result
        differs = values[data] ^ values[own]
        if not differs:
            return []
        selects = []
        for net, table in values.items():
            if net in (data, own) or net.startswith("1'b") or table in (0, every):
                continue
            for polarity in (0, 1):
                region = table if polarity else table ^ every
                if not region & differs and (region ^ every) & differs:
                    selects.append((net, polarity))
        return selects

    def hold_selects(self, instance):
        pins = self.instances[instance][1]
        data, own = pins.get("D"), pins.get("Q")
        if data is None or own is None:
            return []
        return self.exact_selects(data, own) or self.unknown_selects(data, own)

    def unknown_selects(self, data, own):
        # every net and level that holds Q, shown by three-valued simulation with the other inputs unknown
        gates = self.cone(data, own)
        if not gates:
            return []
        outputs = {gate[0] for gate in gates}
        candidates = [net for net in dict.fromkeys(list(outputs) + [item for gate in gates for item in gate[1]])
                      if net not in (data, own) and not net.startswith("1'b")]
        if not candidates:
            return []
        width = 4 * len(candidates) + 2
        every = (1 << width) - 1
        low_q = high_q = 0
        forced = {}
        for index, net in enumerate(candidates):
            base = 4 * index
            forced[net] = (0b0011 << base, 0b1100 << base)
            low_q |= 0b0101 << base
            high_q |= 0b1010 << base
        low_q |= 1 << (width - 2)
        high_q |= 1 << (width - 1)
        free = 1 << (width - 2) | 1 << (width - 1)
        values = {own: (low_q, high_q), "1'b0": (every, 0), "1'b1": (0, every)}

        def force(net, value):
            if net in forced:
                zero, one = forced[net]
                value = ((value[0] & ~(zero | one)) | zero, (value[1] & ~(zero | one)) | one)
            return value

        def get(net):
            if net not in values:
                values[net] = force(net, (every, every))
            return values[net]

        for output, inputs, ones, zeros in gates:
            levels = [get(net) for net in inputs]
            may = []
            for table in (zeros, ones):
                result = 0
                for combination in table:
                    term = every
                    for level, bit in zip(levels, combination):
                        term &= level[bit]
                    result |= term
                may.append(result)
            values[output] = force(output, (may[0], may[1]))
        zero, one = values[data]
        held_low = zero & ~one & low_q
        held_high = one & ~zero & high_q
        if held_low & free and held_high & free:
            return []
        selects = []
        for index, net in enumerate(candidates):
            base = 4 * index
            for polarity in (0, 1):
                if held_low >> (base + 2 * polarity) & 1 and held_high >> (base + 2 * polarity + 1) & 1:
                    selects.append((net, polarity))
        return selects

    def banks(self):
        found = collections.OrderedDict()
        for instance in sorted(self.registers()):
            unit = self.units[instance]
            path = self.prefix + instance
            below = path[len(unit) + 1:] if path.startswith(unit + "/") else instance
            found.setdefault((unit, bank_of(below)), []).append(instance)
        return found


# the estimate

class Estimate:
    def __init__(self, library, slew, gate_fanout):
        if GATE_CELL not in library.cells:
            raise BudgetError(f"the Liberty given has no {GATE_CELL}")
        self.slew = slew
        gate = library.cells[GATE_CELL]
        clock_pin = [name for name, pin in gate["pins"].items() if pin["clock"]]
        enable_pin = [name for name, pin in gate["pins"].items() if pin["enable"]]
        output = library.outputs(GATE_CELL)
        if not clock_pin or not enable_pin or not output:
            raise BudgetError(f"{GATE_CELL} lacks a clock, enable or output pin in Liberty")
        self.clock_pin, self.enable_pin, self.output = clock_pin[0], enable_pin[0], output[0]
        self.load = gate_fanout
        volts = library.voltage
        self.clock_energy = library.energy(GATE_CELL, self.clock_pin, None, slew, 0.0) + \
            gate["pins"][self.clock_pin]["capacitance"] * volts * volts
        self.open_energy = library.energy(GATE_CELL, self.output, self.clock_pin, slew, gate_fanout)
        self.enable_energy = library.energy(GATE_CELL, self.enable_pin, None, slew, 0.0) / 2.0 + \
            gate["pins"][self.enable_pin]["capacitance"] * volts * volts / 2.0

    def cost(self, cycles, load, enable_toggles):
        # watts, from pJ per event
        return 1e-12 * (cycles * (self.clock_energy + load * self.open_energy) + enable_toggles * self.enable_energy)


def leaf_shares(level):
    shares = {}
    for instance in level.registers():
        pins = level.instances[instance][1]
        for pin in level.clock_pins(instance):
            source = level.driver.get(pins[pin])
            if source and source[0] in level.clock_cells:
                shares[instance] = level.table[source[0]]["total"] / max(len(level.loads[pins[pin]]), 1)
    return shares


def union(fractions):
    remaining = 1.0
    for fraction in fractions:
        remaining *= 1.0 - min(max(fraction, 0.0), 1.0)
    return 1.0 - remaining


def bank_rows(level, estimate):
    leaves = leaf_shares(level)
    rows = []
    for (unit, bank), members in level.banks().items():
        cycles = level.clock_rate(members[0])
        traced = {}
        for member in members:
            if ENABLE_TAG.search(member.rsplit("/", 1)[-1]):
                selects = level.hold_selects(member)
                if selects:
                    traced[member] = selects

        def fraction(choice):
            toggle, high = level.duty(choice[0])
            return (high if choice[1] == 0 else 1.0 - high), toggle

        select = ""
        covered = members
        counts = collections.Counter(choice for found in traced.values() for choice in set(found))
        widest = max(counts.values(), default=0)
        if widest and (widest == len(members) or widest >= max(MIN_BANK, len(members) / 2.0)):
            best = min(sorted(choice for choice in counts if counts[choice] == widest),
                       key=lambda choice: fraction(choice)[0])
            covered = [member for member in members if best in traced.get(member, ())]
            low, enable_toggles = fraction(best)
            high = low
            select = ("" if best[1] == 0 else "not ") + best[0]
            method = "enable" if len(covered) == len(members) else f"enable, {len(covered)} of {len(members)}"
        else:
            # Selects that hold a single register of a larger bank are often data, not an enable, so only
            # shared ones count, each taken for as many registers as it holds.
            loads = {}
            uncovered = set(members)
            while True:
                counts = collections.Counter(choice for member in uncovered for choice in set(traced.get(member, ())))
                if not counts or max(counts.values()) < min(2, len(members)):
                    break
                best = min(counts, key=lambda choice: (-counts[choice], fraction(choice)[0], choice))
                loads[best] = fraction(best)[0]
                uncovered = {member for member in uncovered if best not in traced.get(member, ())}
            for member in sorted(uncovered):
                toggle = level.activity.get(key(member, "Q"))
                if toggle is None:
                    raise BudgetError(f"{level.run}: no activity for {member}/Q")
                loads[member] = toggle[0] / level.clock_rate(member)
            low, high = max(loads.values()), union(loads.values())
            enable_toggles = 2.0 * high * cycles
            method = "toggle" if len(uncovered) == len(members) else "enables" if not uncovered else "mixed"
        low, high = min(max(low, 0.0), 1.0), min(max(high, 0.0), 1.0)
        clock_driven = sum(level.table[member]["internal"] for member in covered)
        leaf = sum(leaves.get(member, 0.0) for member in covered)

        def saving(load):
            return (1.0 - load) * (clock_driven + leaf)

        def cost(load):
            return estimate.cost(cycles, load, enable_toggles)

        big = len(covered) >= MIN_BANK
        if big and saving(high) > cost(high):
            verdict = "yes"
        elif big and saving(low) > cost(low):
            verdict = "maybe"
        else:
            verdict = "no"
        rows.append({"unit": unit, "bank": bank, "registers": len(members), "covered": len(covered),
                     "clock": ", ".join(sorted({level.clock_name(member) for member in members})),
                     "power": sum(level.table[member]["total"] for member in members), "low": low, "high": high,
                     "method": method, "select": select, "saving": saving(high), "cost": cost(high),
                     "best_saving": saving(low), "best_cost": cost(low), "verdict": verdict})
    return rows


# summaries

def unit_table(level):
    table = collections.OrderedDict()
    for instance, row in level.table.items():
        unit = level.units[instance]
        entry = table.setdefault(unit, {"cells": 0, "registers": 0, "gated": 0, **dict.fromkeys(CLASSES, 0.0)})
        entry[level.classes[instance]] += row["total"] * 1e3
        if instance in level.instances and level.standard(instance):
            entry["cells"] += 1
        if instance in level.instances and level.standard(instance) and level.library.cells[row["cell"]]["flop"]:
            entry["registers"] += 1
            if instance in level.gated:
                entry["gated"] += 1
    for instance, block in level.blocks.items():
        entry = table[level.units[instance]]
        entry["macro"] += block.figures["power_mw"]
        entry["registers"] += len(block.registers())
        entry["gated"] += len(block.gated)
        entry["cells"] += sum(1 for name in block.instances if block.standard(name))
    return table


def unit_order(units):
    def rank(unit):
        if unit == CLOCK_TREE:
            return (2, unit)
        if unit == PAD_RING:
            return (3, unit)
        if unit == TOP_LEVEL:
            return (4, unit)
        return (1, unit)
    return sorted(units, key=rank)


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else "\\"))
    return lines + [""]


def milli(value):
    return f"{value:.3f}"


def micro(value):
    return f"{value * 1e6:.1f}"


def percent(value):
    return f"{100.0 * value:.1f}%"


def section(title, mark="-"):
    return [title, mark * len(title), ""]


def record(level, estimate, rows):
    lines = []
    figures = level.figures
    lines += section("Power by class")
    lines.append(f"The instance table holds {len(level.table):,} instances, every one of the routed netlist's "
                 f"{len(level.instances):,} among them, and each is counted in exactly one class below. The "
                 f"workload ran {figures.get('workload_ns', 0) / 1e3:,.1f} us at typ_1p20V_25C. A run fails here "
                 f"when the table leaves out an instance of the netlist or a class differs from report.json by more "
                 f"than {TOLERANCE_PCT:g}%.")
    lines.append("")
    body = []
    for name in CLASSES + ("total",):
        mine, figure, difference = level.differences[name]
        body.append([name, milli(mine), milli(figure), f"{mine - figure:+.4f}", f"{difference:+.3f}%"])
    lines += rst_table(["class", "sum of the table (mW)", "report.json (mW)", "difference (mW)", "difference"], body)
    for instance, block in level.blocks.items():
        power = block.figures["power_mw"]
        lines.append(f"``{instance}`` has a row of 0 W in the instance table. It is counted at the power of its "
                     f"own sign-off run on the same workload, {milli(power)} mW, which is added once to the macro "
                     f"class. The macro class is therefore {milli(level.sums['macro'] - power)} mW of SRAMs and "
                     f"{milli(power)} mW of ``{instance}``, and power_mw is the table's {milli(level.total - power)} mW "
                     f"plus {milli(power)} mW. The block's own run divides it as follows:")
        lines.append("")
        inner = [[name, milli(block.differences[name][0]), milli(block.differences[name][1])]
                 for name in CLASSES + ("total",)]
        lines += rst_table(["class", "sum of its table (mW)", "its report.json (mW)"], inner)
        for note in level.report.get("checks", {}).get("power", {}).get("notes", []):
            if block.top in note:
                lines += ["The sign-off run notes this itself:", "", ".. code-block:: text", "", f"   {note}", ""]

    lines += section("Power by unit")
    lines.append("Every cell of a clock network (buffers, inverters, clock multiplexers and clock gates) is "
                 "counted in the clock tree row, and every pad cell in the pad ring. Logic that synthesis left "
                 "without a hierarchical name is given to the unit that most of its loads belong to, or else to "
                 "that of its drivers, so the buffers in front of a block's inputs count with the block. Top level "
                 "holds fill, taps, spare cells and ties. Registers are flip-flops, those of hardened blocks included.")
    lines.append("")
    units = unit_table(level)
    total = sum(sum(entry[name] for name in CLASSES) for entry in units.values())
    body = []
    for unit in unit_order(units):
        entry = units[unit]
        power = sum(entry[name] for name in CLASSES)
        body.append([label(unit), f"{entry['registers']:,}"] + [milli(entry[name]) for name in CLASSES]
                    + [milli(power), percent(power / total)])
    body.append(["total", f"{sum(entry['registers'] for entry in units.values()):,}"]
                + [milli(sum(units[unit][name] for unit in units)) for name in CLASSES] + [milli(total), "100.0%"])
    lines += rst_table(["unit", "registers", "clock tree (mW)", "sequential (mW)", "combinational (mW)",
                        "macro (mW)", "pad (mW)", "total (mW)", "share"], body)

    lines += section("Estimate of a gate")
    lines.append(f"A gate on a bank whose registers load on a fraction L of their clock's f cycles a second saves "
                 f"S = (1 - L) (P_reg + P_leaf) and costs C = f (E_clk + L E_open) + r E_enable. P_reg is the "
                 f"internal power of the bank's registers in the instance table, most of which their clock edges "
                 f"draw. P_leaf is the bank's share of the leaf buffers that drive its clock pins, each leaf's "
                 f"power split evenly over its loads, and the trunk above the leaves is taken as unchanged. "
                 f"E_clk, E_open and E_enable are those of {GATE_CELL} in the typical Liberty at an input "
                 f"transition of {estimate.slew * 1e3:.0f} ps: E_clk = {estimate.clock_energy:.4f} pJ a cycle on "
                 f"its clock pin, with that pin's load on the leaf net, E_open = {estimate.open_energy:.4f} pJ a "
                 f"cycle on its output while open, into {estimate.load * 1e3:.1f} fF (eight register clock pins), "
                 f"and E_enable = {estimate.enable_energy:.4f} pJ a transition of its enable, which toggles r "
                 f"times a second. The enable is the select that synthesis already made for the bank's "
                 f"multiplexers, so no other enable logic is counted.")
    lines.append("")

    lines += section("Register banks")
    lines.append("A bank is the registers of one unit whose names differ only in their bit indexes, and its load L "
                 "is the fraction of its clock's cycles on which it loads. Where synthesis mapped a register with an "
                 "enable (``$_DFFE_`` and the like), the gates in front of D in the routed netlist were searched for "
                 "the selects that hold Q at one of their levels, and the register loads while its select is at the "
                 "other level in the workload. A bank whose registers share one select shows it (method enable), "
                 "where a leading not means that the select is low while the bank loads. Where one select holds at "
                 f"least half of a bank of {MIN_BANK} or more, the row counts those registers alone (enable, k of "
                 "n). Otherwise each select shared by several registers, and each other register by the rate at "
                 "which its output changes, which is a lower bound, gives a load, and L lies between the largest of "
                 "these and the value they would give if they were independent (methods enables, mixed and "
                 f"toggle). S and C are given at the upper value. A bank of at least {MIN_BANK} registers is worth a "
                 "gate (yes) when S exceeds C there, and maybe when it does so only at the lower value. Power is "
                 "that of the registers themselves. A clock is named by its port, or by the register that divides "
                 "it, and a block's banks take the load from the block's own run.")
    lines.append("")
    body = []
    for row in rows:
        load = f"{row['low']:.3f}"
        if f"{row['high']:.3f}" != load:
            load += f" to {row['high']:.3f}"
        method = row["method"] + (f" (``{row['select']}``)" if row["select"] else "")
        body.append([f"``{row['unit']}``", f"``{row['bank']}``", row["clock"], str(row["registers"]), micro(row["power"]),
                     load, method, micro(row["saving"]), micro(row["cost"]), row["verdict"]])
    lines += rst_table(["unit", "bank", "clock", "registers", "power (uW)", "load", "method", "S (uW)", "C (uW)",
                        "gate"], body)

    lines += section("Saving by unit")
    chosen = [row for row in rows if row["verdict"] == "yes"]
    lines.append(f"{len(chosen)} banks of {sum(row['covered'] for row in chosen):,} registers are worth a gate, "
                 f"for a net saving of {milli(sum(row['saving'] - row['cost'] for row in chosen) * 1e3)} mW. The "
                 f"{sum(1 for row in rows if row['verdict'] == 'maybe')} banks marked maybe would add up to "
                 f"{milli(sum(row['best_saving'] - row['best_cost'] for row in rows if row['verdict'] == 'maybe') * 1e3)} "
                 "mW at their lower load.")
    lines.append("")
    by_unit = collections.OrderedDict()
    for row in rows:
        entry = by_unit.setdefault(row["unit"], {"registers": 0, "gated": 0, "gates": 0, "saving": 0.0, "cost": 0.0,
                                                 "maybe": 0.0})
        entry["registers"] += row["registers"]
        if row["verdict"] == "yes":
            entry["gated"] += row["covered"]
            entry["gates"] += 1
            entry["saving"] += row["saving"]
            entry["cost"] += row["cost"]
        elif row["verdict"] == "maybe":
            entry["maybe"] += row["best_saving"] - row["best_cost"]
    body = [[f"``{unit}``", f"{entry['registers']:,}", f"{entry['gated']:,}", str(entry["gates"]),
             milli(entry["saving"] * 1e3), milli(entry["cost"] * 1e3), milli((entry["saving"] - entry["cost"]) * 1e3),
             milli(entry["maybe"] * 1e3)] for unit, entry in by_unit.items()]
    lines += rst_table(["unit", "registers", "in banks worth a gate", "gates", "S (mW)", "C (mW)", "S - C (mW)",
                        "maybe, at the lower load (mW)"], body)
    return lines


def label(unit):
    return unit if unit in (CLOCK_TREE, PAD_RING, TOP_LEVEL) else f"``{unit}``"


def comparison(before, after, labels):
    lines = section("Before and after")
    lines += ["Cells are the standard cells of each routed netlist. A register is gated when its clock pin is "
              f"driven from the output of a clock gate ({GATE_CELL}) through the clock tree. Power is each run's "
              "own, by the same units as above.", ""]
    units_before, units_after = unit_table(before), unit_table(after)
    names = unit_order(set(units_before) | set(units_after))
    empty = {"cells": 0, "registers": 0, "gated": 0, **dict.fromkeys(CLASSES, 0.0)}
    body = []
    for unit in names:
        first, second = units_before.get(unit, empty), units_after.get(unit, empty)
        power_first = sum(first[name] for name in CLASSES)
        power_second = sum(second[name] for name in CLASSES)
        body.append([label(unit), f"{first['cells']:,}", f"{second['cells']:,}", f"{first['registers']:,}", f"{second['registers']:,}",
                     f"{first['gated']:,}", f"{second['gated']:,}", milli(power_first), milli(power_second),
                     f"{power_second - power_first:+.3f}"])
    lines += rst_table(["unit", f"cells, {labels[0]}", f"cells, {labels[1]}", f"registers, {labels[0]}",
                        f"registers, {labels[1]}", f"gated, {labels[0]}", f"gated, {labels[1]}",
                        f"power, {labels[0]} (mW)", f"power, {labels[1]} (mW)", "change (mW)"], body)
    body = []
    for name in CLASSES + ("total",):
        first, second = before.differences[name][1], after.differences[name][1]
        body.append([name, milli(first), milli(second), f"{second - first:+.3f}"])
    lines += rst_table(["class", f"{labels[0]} (mW)", f"{labels[1]} (mW)", "change (mW)"], body)
    return lines


# command line

def block_argument(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError("--block takes INSTANCE=RUN")
    return tuple(text.split("=", 1))


def load_level(run, blocks, library, lef):
    loaded = {}
    for instance, block_run in blocks:
        loaded[instance] = Level(block_run, library, lef, prefix=instance + "/")
    return Level(run, library, lef, blocks=loaded)


def kept_note(path, marker):
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        text = stream.read()
    index = text.find(marker)
    if index < 0:
        return None
    return text[:text.rfind("\n", 0, index) + 1]


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, class and register bank.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--block", action="append", type=block_argument, default=[], help="INSTANCE=RUN of a hardened block")
    parser.add_argument("--compare", help="a second sign-off run folder, shown beside the first")
    parser.add_argument("--compare-block", action="append", type=block_argument, default=[])
    parser.add_argument("--liberty", required=True, help="standard cells at the typical corner")
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give the cells' classes")
    parser.add_argument("--slew", type=float, default=0.055, help="clock transition at the leaves, ns")
    parser.add_argument("--source", default=None, help="what the run is, for the record")
    parser.add_argument("--compare-source", default=None)
    parser.add_argument("--label", default="before", help="the run's name in the side-by-side tables")
    parser.add_argument("--compare-label", default="after")
    parser.add_argument("--title", default="Power budget")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        library = Library(arguments.liberty)
        lef = read_lef(arguments.lef)
        level = load_level(arguments.run, arguments.block, library, lef)
        failures = level.failures()
        for block in level.blocks.values():
            failures += block.failures()
        flop_cells = [cell for cell, info in library.cells.items() if info["flop"]]
        register_cap = min(library.cells[cell]["pins"][pin]["capacitance"]
                           for cell in flop_cells for pin, info in library.cells[cell]["pins"].items() if info["clock"])
        estimate = Estimate(library, arguments.slew, 8 * register_cap)
        rows = bank_rows(level, estimate)
        for block in level.blocks.values():
            rows += bank_rows(block, estimate)
        other = None
        if arguments.compare:
            other = load_level(arguments.compare, arguments.compare_block, library, lef)
            failures += other.failures()
            for block in other.blocks.values():
                failures += block.failures()
    except BudgetError as error:
        print(f"FAIL power-budget: {error}")
        return 1

    source = arguments.source or arguments.run
    marker = "was generated by scripts/power_budget.py"
    lines = []
    note = kept_note(arguments.out, marker)
    if note is None:
        lines += [arguments.title, "=" * len(arguments.title), ""]
    else:
        lines.append(note.rstrip("\n"))
        lines.append("")
    generated = f"The rest of this record {marker} from {source}"
    if other is not None:
        generated += f" and {arguments.compare_source or arguments.compare}"
    lines += [generated + ".", ""]
    lines += record(level, estimate, rows)
    if other is not None:
        lines += comparison(level, other, (arguments.label, arguments.compare_label))
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")

    for failure in failures:
        print(f"FAIL power-budget: {failure}")
    for name in ("total",) + CLASSES:
        mine, figure, difference = level.differences[name]
        print(f"{name}: {mine:.3f} mW against {figure:.3f} mW in report.json ({difference:+.3f}%)")
    print(f"{'FAIL' if failures else 'PASS'} power-budget: {len(rows)} banks written to {arguments.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
