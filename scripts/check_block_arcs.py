#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from bisect import bisect_right

from layout_checks import Report, TableError, read_table, session_error

# constraint and delay groups of a timing model, by the timing_type that names them
CONSTRAINTS = {
    "setup_rising": ("setup", "rise"), "recovery_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "removal_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"), "removal_falling": ("hold", "fall"),
}
LAUNCHES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
CHECKS_ONLY = {"min_pulse_width", "minimum_period"}
EDGES = ("rise", "fall")


class InputError(Exception):
    pass


# Liberty

TOKENS = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKENS.match(text, position)
        if not match:
            raise InputError(f"Liberty: unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    tokens = tokenize(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise InputError("Liberty: a closing brace without its group")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise InputError(f"Liberty: the file ends inside '{token}'")
        following = tokens[index + 1]
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            if end >= len(tokens) or tokens[end] != ";":
                raise InputError(f"Liberty: attribute '{token}' has no closing semicolon")
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(unquote(tokens[end]))
                end += 1
            if end + 1 >= len(tokens):
                raise InputError(f"Liberty: '{token}' is cut off")
            if tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].complex.setdefault(token, []).append(arguments)
                index = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            raise InputError(f"Liberty: unexpected '{following}' after '{token}'")
    if len(stack) != 1:
        raise InputError("Liberty: the file ends inside a group")
    return root


def numbers(text, what):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise InputError(f"Liberty: {what} '{text}' holds a word where a number belongs") from None


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def __call__(self, **conditions):
        if not self.variables:
            return self.values[0][0]
        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise InputError(f"Liberty: a table over {variable}, which the flat run does not give")
            points.append(conditions[variable])
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], points[0])
        rows = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], rows, points[0])


# linear between the two nearest points, and beyond the ends along the outer pair, as timers do
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect_right(index, point), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def read_table_group(group, templates):
    template = group.arguments[0] if group.arguments else "scalar"
    variables = []
    indices = []
    if template != "scalar":
        if template not in templates:
            raise InputError(f"Liberty: table template {template} is not defined")
        variables, indices = templates[template]
    for number in (1, 2):
        if f"index_{number}" in group.complex:
            indices = list(indices)
            while len(indices) < number:
                indices.append([])
            indices[number - 1] = numbers(group.complex[f"index_{number}"][0][0], "index")
    if "values" not in group.complex:
        raise InputError(f"Liberty: a {group.kind} table without values")
    rows = [numbers(row, "value") for row in group.complex["values"][0]]
    if len(variables) == 2:
        if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
            raise InputError(f"Liberty: a {group.kind} table does not match the size of its template {template}")
    elif len(variables) == 1:
        rows = [[value for row in rows for value in row]]
        if len(rows[0]) != len(indices[0]):
            raise InputError(f"Liberty: a {group.kind} table does not match the size of its template {template}")
    return Table(variables, indices, rows)


class Arc:
    def __init__(self, pin, kind, edge, side, table, related="", detail=""):
        self.pin = pin
        self.kind = kind
        self.edge = edge
        self.side = side
        self.table = table
        self.related = related
        self.detail = detail

    @property
    def key(self):
        return (self.kind, self.pin, self.related, self.edge, self.side)


def timing_groups(pin):
    return pin.find("timing")


def cell_of(library, name):
    cells = [cell for cell in library.find("cell") if cell.arguments and cell.arguments[0] == name]
    if len(cells) != 1:
        raise InputError(f"Liberty: {len(cells)} cells named {name}")
    return cells[0]


def pins_of(cell):
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.arguments:
            pins[name] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            for name in pin.arguments:
                pins[name] = pin
    return pins


def load_model(path, cell_name):
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    with open(path) as stream:
        root = parse_liberty(stream.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {}
    for group in library.find("lu_table_template"):
        variables = [group.attributes[f"variable_{number}"] for number in (1, 2, 3)
                     if f"variable_{number}" in group.attributes]
        indices = [numbers(group.complex[f"index_{number}"][0][0], "index")
                   for number in range(1, len(variables) + 1) if f"index_{number}" in group.complex]
        templates[group.arguments[0]] = (variables, indices)
    pins = pins_of(cell_of(library, cell_name))
    clocks = [name for name, pin in pins.items() if pin.attributes.get("clock") == "true"]
    return pins, clocks, templates


# every arc of the model, with early and late delays told apart: where an output has two groups of one
# kind, the one that carries an sdf_cond holds the early delays
def model_arcs(path, cell_name):
    pins, clocks, templates = load_model(path, cell_name)
    arcs = []
    skipped = []
    for name, pin in sorted(pins.items()):
        groups = timing_groups(pin)
        delays = {}
        for group in groups:
            kind = group.attributes.get("timing_type", "combinational")
            related = group.attributes.get("related_pin", "")
            if kind in CHECKS_ONLY:
                skipped.append(f"{name} {kind}")
            elif kind in CONSTRAINTS:
                side, clock_edge = CONSTRAINTS[kind]
                for edge in EDGES:
                    for table in group.find(f"{edge}_constraint"):
                        arcs.append(Arc(name, side, edge, clock_edge, read_table_group(table, templates), related, kind))
            elif kind in TREE:
                for edge in EDGES:
                    for table in group.find(f"cell_{edge}"):
                        arcs.append(Arc(name, "tree", edge, TREE[kind], read_table_group(table, templates), related, kind))
            elif kind in LAUNCHES or kind == "combinational":
                delays.setdefault((kind, related), []).append(group)
            else:
                raise InputError(f"{path}: pin {name} has a timing type {kind} that the check does not handle")
        for (kind, related), found in delays.items():
            if len(found) > 2:
                raise InputError(f"{path}: pin {name} has {len(found)} {kind} groups from {related}")
            if len(found) == 2:
                marked = [group for group in found if "sdf_cond" in group.attributes]
                if len(marked) != 1:
                    raise InputError(f"{path}: pin {name} has two {kind} groups from {related} that cannot be told apart")
                sides = {"early": marked[0], "late": found[1 - found.index(marked[0])]}
            else:
                sides = {"early": found[0], "late": found[0]}
            for side, group in sides.items():
                for edge in EDGES:
                    for table in group.find(f"cell_{edge}"):
                        arc_kind = "output" if kind in LAUNCHES else "combinational"
                        detail = kind if kind in LAUNCHES else group.attributes.get("timing_sense", "non_unate")
                        arcs.append(Arc(name, arc_kind, edge, side, read_table_group(table, templates), related, detail))
    if len(clocks) != 1:
        raise InputError(f"{path}: the model has {len(clocks)} clock pins, not one")
    return arcs, clocks[0], skipped


def combinational_pairs(path, cell_name):
    arcs, _, _ = model_arcs(path, cell_name)
    return sorted({(arc.related, arc.pin) for arc in arcs if arc.kind == "combinational"})


# parasitics of the block's own port nets: wire in pF and the RC tree below the pin

class PortNet:
    def __init__(self, pin, total):
        self.pin = pin
        self.total = total
        self.capacitance = {}
        self.branches = {}

    def add_capacitance(self, node, value):
        self.capacitance[node] = self.capacitance.get(node, 0.0) + value

    def add_resistance(self, first, second, value):
        self.branches.setdefault(first, []).append((second, value))
        self.branches.setdefault(second, []).append((first, value))

    # Elmore delay in ns from the pin to each node, with the given pin loads in pF at their nodes, as
    # the timer gives a wire
    def delays(self, loads):
        capacitance = dict(self.capacitance)
        for node, value in loads.items():
            capacitance[node] = capacitance.get(node, 0.0) + value
        order = [self.pin]
        parent = {self.pin: (None, 0.0)}
        for node in order:
            for neighbour, resistance in self.branches.get(node, []):
                if neighbour not in parent:
                    parent[neighbour] = (node, resistance)
                    order.append(neighbour)
        below = {node: capacitance.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            below[parent[node][0]] += below[node]
        delay = {self.pin: 0.0}
        for node in order[1:]:
            upper, resistance = parent[node]
            delay[node] = delay[upper] + resistance * below[node] * 1e-3
        return delay


def spef_node(name, names):
    instance, _, pin = name.partition(":")
    return (names.get(instance, instance) + (":" + pin if pin else "")).replace("\\", "")


def port_nets(path):
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    names = {}
    nets = {}
    units = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*C_UNIT", "*R_UNIT"):
                scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}.get(words[2].upper()) if len(words) == 3 else None
                if scale is None:
                    raise InputError(f"{path}: unit line '{line.strip()}' is not understood")
                units[words[0]] = float(words[1]) * scale
            elif words[0] == "*D_NET":
                if len(words) != 3 or "*C_UNIT" not in units or "*R_UNIT" not in units:
                    raise InputError(f"{path}: '{line.strip()}' comes before the units or is cut short")
                name = spef_node(words[1], names)
                net = PortNet(name, float(words[2]) * units["*C_UNIT"])
                nets[name] = net
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net = None
                section = None
            elif net is not None and section == "*CAP" and len(words) in (3, 4):
                net.add_capacitance(spef_node(words[1], names), float(words[-1]) * units["*C_UNIT"])
            elif net is not None and section == "*RES" and len(words) == 4:
                net.add_resistance(spef_node(words[1], names), spef_node(words[2], names),
                                   float(words[3]) * units["*R_UNIT"])
            elif len(words) == 2 and words[0][:1] == "*" and words[0][1:2].isdigit() and not nets:
                names[words[0]] = words[1]
    if not nets:
        raise InputError(f"{path} holds no nets")
    return nets


# the flat run

def read_paths(path):
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    lines = text.rstrip("\n").split("\n")
    closing = lines[-1].split("\t") if lines else []
    if len(closing) != 2 or closing[0] != "end":
        raise InputError(f"{path} has no closing line, so its session stopped early")
    queries = []
    head = None
    body = []
    for line in lines[:-1] + ["path"]:
        if line.split("\t")[0] == "path":
            if head is not None:
                try:
                    document = json.loads("\n".join(body))
                except json.JSONDecodeError as error:
                    raise InputError(f"{path}: the report under '{' '.join(head)}' does not parse ({error})") from None
                if not isinstance(document, dict) or not isinstance(document.get("checks"), list):
                    raise InputError(f"{path}: the report under '{' '.join(head)}' has no list of checks")
                queries.append((head, document["checks"]))
            head = line.split("\t")[1:]
            if line != "path" and len(head) != 4:
                raise InputError(f"{path}: query line '{line}' does not name kind, pin, edge and delay")
            body = []
        else:
            if head is None:
                raise InputError(f"{path} does not begin with a query line")
            body.append(line)
    if str(len(queries)) != closing[1]:
        raise InputError(f"{path}: {len(queries)} reports, but the closing line counts {closing[1]}")
    return queries


ARC_LINE = re.compile(r"^(\S+) ([\^v]) -> (\S+) ([\^v])$")
EFFECTIVE = re.compile(r"\bCeff=([-+0-9.eE]+)")
SYMBOLS = {"^": "rise", "v": "fall"}


# effective capacitance of each arc into a driver of the block's outputs, in pF, by from pin, driver
# pin, output edge and delay
def read_loads(path):
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    with open(path) as stream:
        lines = stream.read().rstrip("\n").split("\n")
    closing = lines[-1].split("\t") if lines else []
    if len(closing) != 2 or closing[0] != "end":
        raise InputError(f"{path} has no closing line, so its session stopped early")
    loads = {}
    reports = 0
    head = None
    edge = None
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "load":
            if len(fields) != 5 or fields[4] not in ("max", "min"):
                raise InputError(f"{path}: report line '{line}' does not name pin, from pin, driver and delay")
            head = fields
            edge = None
            reports += 1
            continue
        if head is None:
            raise InputError(f"{path} does not begin with a report line")
        arc = ARC_LINE.match(line.strip())
        if arc:
            edge = SYMBOLS[arc.group(4)]
            continue
        found = EFFECTIVE.search(line)
        if found:
            if edge is None:
                raise InputError(f"{path}: an effective capacitance under '{' '.join(head)}' before any arc")
            try:
                value = float(found.group(1))
            except ValueError:
                raise InputError(f"{path}: effective capacitance '{found.group(1)}' is not a number") from None
            key = (head[2], head[3], edge, head[4])
            loads[key] = max(value, loads.get(key, value))
            edge = None
    if str(reports) != closing[1]:
        raise InputError(f"{path}: {reports} reports, but the closing line counts {closing[1]}")
    return loads


def effective_load(loads, before, driver, edge, delay):
    key = (before, driver, edge, delay)
    if key not in loads:
        raise InputError(f"no effective capacitance for {before} to {driver} {edge} {delay} in the flat run")
    return loads[key]


def nanoseconds(value, what):
    if not isinstance(value, (int, float)):
        raise InputError(f"the report gives {what} as '{value}', not a number")
    return value * 1e9


class Point:
    def __init__(self, record, block):
        self.pin = record.get("pin", "")
        self.net = record.get("net", "")
        self.arrival = nanoseconds(record.get("arrival"), f"the arrival at {self.pin}")
        self.slew = nanoseconds(record.get("slew", 0.0), f"the slew at {self.pin}")
        self.inside = self.pin.startswith(block + "/")


def points(check, name, block):
    records = check.get(name)
    if not isinstance(records, list) or not records:
        raise InputError(f"a report of {check.get('endpoint')} has no {name}")
    return [Point(record, block) for record in records]


# where a path crosses into the block and out of it
def entries(path):
    return [index for index in range(1, len(path)) if path[index].inside and not path[index - 1].inside]


def exits(path):
    return [index - 1 for index in range(1, len(path)) if path[index - 1].inside and not path[index].inside]


class Flat:
    def __init__(self, side, value, conditions, through, mode, total=None):
        self.side = side
        self.value = value
        self.conditions = conditions
        self.through = through
        self.mode = mode
        self.total = total


# Figures of the flat run as the model states them, counted from the block's clock pin. Setup is the
# data delay from the input pin plus the register's setup time less the capture clock's delay from
# the clock pin, and hold the reverse; a delay to an output counts from the launch clock at the pin.
# The reports give a hold check's margin with the sign of the required time, the reverse of the
# library's hold time. An output counts at the block's driver of the pin, and its table is read at the
# effective capacitance that this driver saw, which is what the top's timer reads at the model's pin.
def flat_figures(queries, pins, wires, loads, inside, block, mode):
    figures = {}
    combinational = {}
    nets = {row["net"]: row["pin"] for row in pins.values()}
    delays = {}

    # The flat path enters the block at the first cell behind the pin, so the block's wire from the pin
    # to that cell is added back, as the model counts from the pin.
    def from_pin(pin, point):
        if pin not in delays:
            if pin not in wires:
                raise InputError(f"the block's parasitics have no net for its pin {pin}")
            delays[pin] = wires[pin].delays(inside.get(pin, {}))
        node = block_node(point.pin, block)
        if node not in delays[pin]:
            raise InputError(f"the block's parasitics of {pin} do not reach {point.pin}")
        return delays[pin][node]

    def keep(key, figure):
        if key not in figures or figure.value > figures[key].value:
            figures[key] = figure

    for (kind, pin, edge, delay), checks in queries:
        for check in checks:
            if check.get("type") not in ("check", "latch_check", "output_delay"):
                continue
            source = points(check, "source_path", block)
            inward = [index for index in entries(source) if nets.get(source[index].net) in pin.split()[:1]]
            outward = exits(source)
            if kind == "input":
                if check.get("type") == "output_delay" or not check.get("endpoint", "").startswith(block + "/") or not inward:
                    continue
                capture = points(check, "target_clock_path", block)
                clock_entries = entries(capture)
                if not clock_entries:
                    continue
                entry = source[inward[-1]]
                clock = capture[clock_entries[0]]
                data = nanoseconds(check.get("data_arrival_time"), "the data arrival") - entry.arrival + from_pin(pin, entry)
                margin = nanoseconds(check.get("margin"), "the margin")
                latency = capture[-1].arrival - clock.arrival
                if delay == "max":
                    side, value = "setup", data + margin - latency
                else:
                    side, value = "hold", -margin + latency - data
                conditions = {"related_pin_transition": clock.slew, "constrained_pin_transition": entry.slew}
                clock_edge = check.get("target_clock_edge", "rise")
                keep((side, pin, edge, clock_edge), Flat(side, value, conditions, check.get("endpoint"), mode))
            elif kind == "output":
                if not source[0].inside or not outward or nets.get(source[outward[0]].net) != pin:
                    continue
                launch = points(check, "source_clock_path", block)
                clock_entries = entries(launch)
                if not clock_entries:
                    continue
                clock = launch[clock_entries[0]]
                driver = source[outward[0]]
                before = source[outward[0] - 1].pin if outward[0] > 0 else launch[-1].pin
                value = driver.arrival - clock.arrival
                side = "late" if delay == "max" else "early"
                conditions = {"input_net_transition": clock.slew,
                              "total_output_net_capacitance": effective_load(loads, before, driver.pin, edge, delay)}
                launch_edge = check.get("source_clock_edge", "rise")
                keep(("output", pin, edge, side, launch_edge), Flat(side, value, conditions, check.get("startpoint"), mode,
                                                                     net_load(pins[pin], wires)))
            elif kind in ("through", "pair"):
                if source[0].inside or not inward:
                    continue
                after = [index for index in outward if index > inward[0]]
                if not after:
                    continue
                entry = source[inward[0]]
                end = nets.get(source[after[0]].net)
                if end is None or (kind == "pair" and end != pin.split()[1]):
                    continue
                value = source[after[0]].arrival - entry.arrival + from_pin(pin.split()[0], entry)
                side = "late" if delay == "max" else "early"
                combinational.setdefault((pin.split()[0], end), []).append(value)
                if kind == "pair":
                    start_edge, end_edge = edge.split()
                    driver = source[after[0]]
                    load = effective_load(loads, source[after[0] - 1].pin, driver.pin, end_edge, delay)
                    conditions = {"input_net_transition": entry.slew, "total_output_net_capacitance": load}
                    keep(("combinational", end, pin.split()[0], end_edge, side, start_edge),
                         Flat(side, value, conditions, check.get("startpoint"), mode, net_load(pins[end], wires)))
    return figures, combinational


def block_node(name, block):
    path, _, pin = name[len(block) + 1:].rpartition("/")
    return f"{path}:{pin}"


# Total capacitance of an output's flat net, shown beside the effective load. A flat net with less wire
# than the block's own means that the block's parasitics were not read at its instance.
def net_load(row, wires):
    name = row["pin"]
    if name not in wires:
        raise InputError(f"the block's parasitics have no net for its pin {name}")
    wire = float(row["wire"])
    if wire - wires[name].total < -1e-6:
        raise InputError(f"the flat net of {name} holds less wire ({wire:.5f} pF) than the block's own "
                         f"({wires[name].total:.5f} pF)")
    return wire + float(row["outside_pins"]) + float(row["inside_pins"])


def read_session(folder, block, wires, mode):
    pins = {row["pin"]: row for row in read_table(os.path.join(folder, "pins.tsv"),
                                                   ("pin", "direction", "net", "wire", "outside_pins", "inside_pins"))}
    tree = read_table(os.path.join(folder, "tree.tsv"), ("edge", "side", "value", "slew", "register"),
                      numeric=("value", "slew"))
    queries = read_paths(os.path.join(folder, "paths.txt"))
    loads = read_loads(os.path.join(folder, "loads.txt"))
    inside = {}
    for row in read_table(os.path.join(folder, "inside.tsv"), ("pin", "load", "capacitance"), numeric=("capacitance",)):
        inside.setdefault(row["pin"], {})[block_node(row["load"], block)] = row["capacitance"]
    figures, combinational = flat_figures(queries, pins, wires, loads, inside, block, mode)
    for row in tree:
        figures[("tree", row["edge"], row["side"])] = Flat(row["side"], row["value"],
                                                           {"input_net_transition": row["slew"]}, row["register"], mode)
    return pins, figures, combinational


# model against flat

class Comparison:
    def __init__(self, arc, model, flat, tolerance):
        self.arc = arc
        self.model = model
        self.flat = flat
        self.difference = flat.value - model
        self.tolerance = tolerance

    @property
    def over(self):
        return abs(self.difference) > self.tolerance

    @property
    def label(self):
        arc = self.arc
        if arc.kind in ("setup", "hold"):
            return f"{arc.pin} {arc.kind} {arc.edge}"
        if arc.kind == "combinational":
            return f"{arc.related} -> {arc.pin} {arc.edge} {arc.side}"
        return f"{arc.pin} {arc.kind} {arc.edge} {arc.side}"


def flat_keys(arc, clock):
    if arc.kind in ("setup", "hold"):
        return [(arc.kind, arc.pin, arc.edge, arc.side)]
    if arc.kind == "output":
        return [("output", arc.pin, arc.edge, arc.side, LAUNCHES[arc.detail])]
    if arc.kind == "tree":
        return [("tree", arc.edge, arc.side)]
    if arc.detail == "positive_unate":
        starts = [arc.edge]
    elif arc.detail == "negative_unate":
        starts = [EDGES[1 - EDGES.index(arc.edge)]]
    else:
        starts = list(EDGES)
    return [("combinational", arc.pin, arc.related, arc.edge, arc.side, start) for start in starts]


def compare(arcs, clock, sessions, tolerance):
    compared = []
    missing = []
    for arc in arcs:
        if arc.kind in ("setup", "hold") and arc.related != clock:
            missing.append(f"{arc.pin} {arc.kind} is related to {arc.related}, not to the clock pin {clock}")
            continue
        found = []
        for figures in sessions:
            found = [figures[key] for key in flat_keys(arc, clock) if key in figures]
            if found:
                break
        if not found:
            missing.append(f"{arc.pin} {arc.detail} {arc.edge} {arc.side}: no such path in the flat run")
            continue
        for flat in found:
            compared.append(Comparison(arc, arc.table(**flat.conditions), flat, tolerance))
    return compared, missing


# timed paths of the flat run that the model has no arc for
def unmodelled(arcs, clock, figures, combinational):
    modelled = set()
    for arc in arcs:
        modelled.update(flat_keys(arc, clock))
    pairs = {(arc.related, arc.pin) for arc in arcs if arc.kind == "combinational"}
    problems = []
    for key, flat in sorted(figures.items()):
        if key[0] in ("setup", "hold", "output") and key not in modelled:
            problems.append(f"{' '.join(key[:4])}: timed in the flat run (through {flat.through}) but not in the model")
    for (start, end), values in sorted(combinational.items()):
        if (start, end) not in pairs:
            problems.append(f"{start} -> {end}: a combinational path of {max(values):.3f} ns that the model lacks")
    return problems


def load_note(flat):
    if flat.total is None:
        return ""
    return f", {flat.conditions['total_output_net_capacitance']:.4f} pF effective of {flat.total:.4f} pF"


def show(comparisons, count):
    worst = sorted(comparisons, key=lambda item: abs(item.difference) - item.tolerance, reverse=True)[:count]
    print(f"  {'arc':40} {'model ns':>9} {'flat ns':>9} {'diff ps':>8}  {'mode':6} through")
    for item in worst:
        mark = " over" if item.over else ""
        print(f"  {item.label:40} {item.model:9.4f} {item.flat.value:9.4f} {item.difference * 1000:+8.1f}  "
              f"{item.flat.mode:6} {item.flat.through}{mark}")


def check_corner(report, corner, arguments):
    item = f"block-arcs/{corner}"
    model = arguments.model.replace("CORNER", corner)
    spef = arguments.block_spef.replace("CORNER", corner)
    arcs, clock, skipped = model_arcs(model, arguments.cell)
    wires = port_nets(spef)
    sessions = []
    unmatched = []
    for mode in arguments.modes:
        folder = os.path.join(arguments.folder, corner, mode)
        try:
            pins, figures, combinational = read_session(folder, arguments.block, wires, mode)
        except TableError as error:
            raise InputError(f"{error} {session_error(folder)}".strip()) from None
        except InputError as error:
            raise InputError(f"{folder}: {error} {session_error(folder)}".strip()) from None
        sessions.append(figures)
        if mode == arguments.modes[0]:
            unmatched = unmodelled(arcs, clock, figures, combinational)
            absent = sorted({arc.pin for arc in arcs} - set(pins))
            if absent:
                raise InputError(f"the flat netlist has no pins {' '.join(absent[:5])} on {arguments.block}")

    compared, missing = compare(arcs, clock, sessions, arguments.tolerance)
    counts = {}
    for comparison in compared:
        counts.setdefault(comparison.flat.mode, 0)
        counts[comparison.flat.mode] += 1
    print(f"corner {corner}: {len(arcs)} arcs in {model}, compared in " +
          ", ".join(f"{mode} {counts[mode]}" for mode in arguments.modes if mode in counts))
    if skipped:
        report.note(f"not compared, being checks without a path: {', '.join(skipped)}")
    show(compared, arguments.show)
    report.check(f"{item}/found", missing, f"every arc of the model has its path in the flat run "
                 f"({len(compared)} comparisons)")
    report.check(f"{item}/modelled", unmatched, "every path through the block's pins in the flat run has an arc")
    for kind in ("setup", "hold", "output", "tree", "combinational"):
        chosen = [comparison for comparison in compared if comparison.arc.kind == kind]
        if not chosen and not any(arc.kind == kind for arc in arcs):
            continue
        over = [f"{item_.label}: model {item_.model:.4f} ns, flat {item_.flat.value:.4f} ns ({item_.flat.mode}, "
                f"{item_.flat.through}{load_note(item_.flat)}), {item_.difference:+.4f} ns against {item_.tolerance:.4f}"
                for item_ in sorted(chosen, key=lambda entry: abs(entry.difference) - entry.tolerance, reverse=True)
                if item_.over]
        worst = max(chosen, key=lambda entry: abs(entry.difference), default=None)
        detail = f"{len(chosen)} arcs within {arguments.tolerance * 1000:.0f} ps"
        if worst is not None:
            detail += f", largest difference {worst.difference * 1000:+.1f} ps ({worst.label})"
        report.check(f"{item}/{kind}", over, detail)


def main():
    parser = argparse.ArgumentParser(description="Compare a block's timing model with flat timing of the final layout.")
    parser.add_argument("folder", nargs="?", help="folder with a session folder per corner and mode")
    parser.add_argument("--model", help="the block's Liberty, with CORNER where the corner's name goes")
    parser.add_argument("--block-spef", help="the block's own parasitics, with CORNER where the corner's name goes")
    parser.add_argument("--cell", default="dpsd_corr")
    parser.add_argument("--block", default="u_core/u_corr", help="the block's instance in the flat netlist")
    parser.add_argument("--corners", nargs="+", default=[])
    parser.add_argument("--modes", nargs="+", default=["func"], help="modes in the order in which an arc is sought")
    parser.add_argument("--tolerance", type=float, default=0.025, help="largest difference in ns")
    parser.add_argument("--show", type=int, default=10, help="rows of the table of worst arcs")
    parser.add_argument("--pairs", metavar="LIBERTY", help="print the pin pairs of the model's combinational arcs and stop")
    arguments = parser.parse_args()

    if arguments.pairs:
        try:
            for start, end in combinational_pairs(arguments.pairs, arguments.cell):
                print(start, end)
        except InputError as error:
            print(f"check_block_arcs: {error}", file=sys.stderr)
            return 1
        return 0
    if not (arguments.folder and arguments.model and arguments.block_spef and arguments.corners):
        parser.error("the folder, --model, --block-spef and --corners are needed")

    report = Report("check_block_arcs")
    for corner in arguments.corners:
        try:
            check_corner(report, corner, arguments)
        except (InputError, TableError, OSError) as error:
            report.fail(f"block-arcs/{corner}", str(error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
