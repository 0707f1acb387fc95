#!/usr/bin/env python3
"""Derive a metal-only change of a routed netlist from the synthesis of the changed RTL."""

import argparse
import fnmatch
import itertools
import random
import re

# an input of a spare cell left on its tie cell, which reads 0
TIE = "@tie"


# liberty: pin directions, output functions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        fanout = re.search(r"\bdefault_max_fanout\s*:\s*([\d.]+)", text)
        if fanout:
            cells.setdefault("__max_fanout__", []).append(float(fanout.group(1)))
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_body(text, match.end() - 1)
            pins = {}
            functions = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_body(body, pin_match.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                pins[pin_match.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin_match.group(1)] = function.group(1)
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                bus_body = block_body(body, bus_match.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                pins[bus_match.group(1)] = direction.group(1) if direction else "input"
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def block_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError("unbalanced braces in liberty")


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
    for name in names:
        if name in ("IQ", "IQN", "int_GATE"):
            return None
    code = compile(expression, "<liberty>", "eval")
    return names, code


# structural verilog
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        raise ValueError(f"{path}: no module")
    body = module.group(3)
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    assigns = {}
    for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?);", body):
        assigns[unescape(left)] = unescape(right)
    instances = {}
    statement = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*(?=;)", re.S)
    for match in statement.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [unescape(item) for item in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return {"inputs": inputs, "outputs": outputs, "assigns": assigns, "instances": instances}


class Netlist:
    def __init__(self, path, library):
        data = read_netlist(path)
        self.path = path
        self.library = library
        self.inputs = data["inputs"]
        self.outputs = data["outputs"]
        self.instances = data["instances"]
        self.assigns = data["assigns"]
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin.split("[")[0], "input") if cell else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {name for name, (master, _) in self.instances.items()
                          if master in library and library[master]["sequential"] and "D" in self.instances[name][1]}
        self.functions = {}
        for master, cell in library.items():
            if master.startswith("__"):
                continue
            for pin, function in cell["functions"].items():
                if not cell["sequential"]:
                    compiled = compile_function(function)
                    if compiled is not None:
                        self.functions[(master, pin)] = compiled

    def source_key(self, net):
        """The leaf that a net stands for, or None where a combinational cell drives it."""
        if net in ("1'b0", "1'h0", "0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1", "1"):
            return ("const", "1")
        if net in self.assigns:
            return None
        driver = self.driver.get(net)
        if driver is None:
            if net in self.inputs:
                return ("port", net)
            return ("undriven", net)
        name, pin = driver
        master = self.instances[name][0]
        if (master, pin) in self.functions:
            return None
        return ("pin", name, pin)

    def evaluate(self, net, leaves, mask, cache):
        """Value of a net, as a bit vector over the patterns given by leaves."""
        stack = [net]
        steps = 0
        while stack:
            steps += 1
            if steps > 20 * len(self.instances) + 100:
                raise SystemExit(f"{self.path}: a combinational loop behind {net}")
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in self.assigns:
                source = self.assigns[current]
                if source not in cache:
                    stack.append(source)
                    continue
                cache[current] = cache[source]
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                cache[current] = leaf_value(key, leaves, mask)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            names, code = self.functions[(master, pin)]
            missing = [pins[input_pin] for input_pin in names if pins.get(input_pin) is not None
                       and pins[input_pin] not in cache]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: cache[pins[input_pin]] if input_pin in pins else 0 for input_pin in names}
            cache[current] = eval(code, {}, values) & mask
            stack.pop()
        return cache[net]

    def fan_in(self, net):
        """Combinational cells and leaves behind a net."""
        cells = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.assigns:
                stack.append(self.assigns[current])
                continue
            key = self.source_key(current)
            if key is not None:
                leaves.add(key)
                continue
            name, pin = self.driver[current]
            cells.append(name)
            master, pins = self.instances[name]
            names, _ = self.functions[(master, pin)]
            stack.extend(pins[input_pin] for input_pin in names if input_pin in pins)
        return cells, leaves


def leaf_value(key, leaves, mask):
    if key[0] == "const":
        return mask if key[1] == "1" else 0
    if key not in leaves:
        leaves[key] = leaves["random"].getrandbits(leaves["width"])
    return leaves[key]


def random_leaves(seed, width):
    return {"random": random.Random(seed), "width": width}


def sinks(netlist):
    """Register data inputs, and the inputs of pads, memories and the partition."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.library.get(master)
        if cell is None:
            continue
        if name in netlist.registers:
            points[(name, "D")] = pins["D"]
        elif not cell["sequential"] and not cell["functions"]:
            for pin, net in pins.items():
                if cell["pins"].get(pin.split("[")[0]) == "input":
                    points[(name, pin)] = net
    for port in netlist.outputs:
        points[("<port>", port)] = port
    return points


def compare(reference, base, width, seeds, ignore):
    """Sinks whose value differs, over random patterns of every leaf."""
    reference_sinks = sinks(reference)
    base_sinks = sinks(base)
    common = sorted(point for point in reference_sinks.keys() & base_sinks.keys()
                    if not any(fnmatch.fnmatchcase(f"{point[0]}/{point[1]}", pattern) for pattern in ignore))
    changed = set()
    for seed in seeds:
        leaves = random_leaves(seed, width)
        mask = (1 << width) - 1
        reference_cache = {}
        base_cache = {}
        for point in common:
            value = reference.evaluate(reference_sinks[point], leaves, mask, reference_cache)
            if value != base.evaluate(base_sinks[point], leaves, mask, base_cache):
                changed.add(point)
    return common, changed


def apply_change(base, library, point, circuit):
    """The base netlist with the spare cells connected, as new instances on new nets."""
    outputs = []
    for index, (master, output, inputs, function, choice) in enumerate(circuit):
        name = f"__eco_{index}"
        net = f"__eco_net_{index}"
        pins = {output: net}
        for pin, source in zip(inputs, choice):
            if source == TIE:
                pins[pin] = "1'b0"
            else:
                pins[pin] = outputs[int(source[1:])] if source.startswith("@") else source
        base.instances[name] = (master, pins)
        base.driver[net] = (name, output)
        outputs.append(net)
    name, pin = point
    base.instances[name][1][pin] = outputs[-1]


# exhaustive functions over a small set of leaves
def exhaustive_leaves(keys):
    count = len(keys)
    width = 1 << count
    mask = (1 << width) - 1
    leaves = {"random": random.Random(0), "width": width}
    for index, key in enumerate(keys):
        value = 0
        for pattern in range(width):
            if pattern >> index & 1:
                value |= 1 << pattern
        leaves[key] = value
    return leaves, mask


def spare_masters(base, library):
    """Masters of the spare cells that the base netlist leaves unused."""
    masters = {}
    for name, (master, pins) in base.instances.items():
        if not name.startswith("spare_") or master not in library:
            continue
        outputs = [pin for pin, direction in library[master]["pins"].items() if direction == "output"]
        if len(outputs) != 1 or (master, outputs[0]) not in base.functions:
            continue
        if outputs[0] in pins and base.loads.get(pins[outputs[0]]):
            continue
        masters[master] = masters.get(master, 0) + 1
    return masters


def cell_inputs(library, master):
    cell = library[master]
    output = [pin for pin, direction in cell["pins"].items() if direction == "output"][0]
    names = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    return output, sorted(names)


def gate_function(base, master, output, input_pins):
    names, code = base.functions[(master, output)]

    def function(values):
        scope = {pin: 0 for pin in names}
        scope.update(dict(zip(input_pins, values)))
        return eval(code, {}, scope)
    return function


def search(reference, base, library, register, masters, max_cells):
    reference_net = reference.instances[register][1]["D"]
    base_net = base.instances[register][1]["D"]
    _, reference_support = reference.fan_in(reference_net)
    base_cells, base_support = base.fan_in(base_net)
    keys = sorted(reference_support | base_support)
    if len(keys) > 16:
        raise SystemExit(f"{register}: {len(keys)} inputs in the changed fan-in, too many to search exactly")
    leaves, mask = exhaustive_leaves(keys)
    target = reference.evaluate(reference_net, dict(leaves), mask, {})

    # rewiring points: every data input of the base fan-in, and the register's D pin
    points = [(register, "D")]
    for name in base_cells:
        master, pins = base.instances[name]
        output, inputs = cell_inputs(library, master)
        points.extend((name, pin) for pin in inputs if pin in pins)

    # Candidate sources are the base nets of every input of either fan-in, found by driver name
    # since net names differ between the netlists, and the base fan-in's own nets.
    net_of = {}
    for key in keys:
        if key[0] == "pin":
            net = base.instances.get(key[1], (None, {}))[1].get(key[2])
        elif key[0] == "port":
            net = key[1] if key[1] in base.inputs else None
        else:
            continue
        if net is None:
            raise SystemExit(f"{register}: input {key} has no counterpart in the base netlist")
        net_of[key] = net
    source_nets = [(net, None) for net in net_of.values()]
    for name in base_cells:
        master, pins = base.instances[name]
        output, _ = cell_inputs(library, master)
        source_nets.append((pins[output], name))
    source_nets = sorted(set(source_nets), key=lambda item: item[0])

    # a source takes one more load, which the library's fanout limit must allow
    limit = min(library.get("__max_fanout__", [float("inf")]))
    full = sorted(net for net, _ in source_nets if len(base.loads.get(net, [])) >= limit)
    if full:
        print(f"{register}: left out as sources at the fanout limit of {limit:g}: {', '.join(full)}")
    source_nets = [item for item in source_nets if item[0] not in full]
    base_values = {}
    base.evaluate(base_net, dict(leaves), mask, base_values)
    for key, net in net_of.items():
        base_values[net] = leaves[key]

    # downstream cells of each point, which its new source must not depend on
    def downstream(point):
        name, _ = point
        blocked = set()
        if name == register:
            return blocked
        stack = [name]
        while stack:
            current = stack.pop()
            if current in blocked or current == register:
                continue
            master, pins = base.instances[current]
            if master not in library or library[master]["sequential"] or not library[master]["functions"]:
                continue
            blocked.add(current)
            output, _ = cell_inputs(library, master)
            for load, _ in base.loads.get(pins[output], []):
                stack.append(load)
        return blocked

    # A point may move only where its cell feeds the changed register alone.
    def feeds_register_alone(point):
        name, _ = point
        if name == register:
            return True
        seen = set()
        stack = [name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master, pins = base.instances[current]
            output, _ = cell_inputs(library, master)
            for load, pin in base.loads.get(pins[output], []):
                load_master = base.instances[load][0]
                if load == register and pin == "D":
                    continue
                cell = library.get(load_master)
                if cell is None or cell["sequential"] or not cell["functions"]:
                    return False
                stack.append(load)
        return True

    points = [point for point in points if feeds_register_alone(point)]

    gates = []
    for master in sorted(masters):
        output, inputs = cell_inputs(library, master)
        gates.append((master, output, inputs, gate_function(base, master, output, inputs)))

    solutions = []
    for cell_count in range(1, max_cells + 1):
        for point in points:
            blocked = downstream(point)
            allowed = [net for net, driver in source_nets if driver is None or driver not in blocked]
            for circuit in circuits(gates, allowed, cell_count):
                used = {}
                for part in circuit:
                    used[part[0]] = used.get(part[0], 0) + 1
                if any(count > masters[master] for master, count in used.items()):
                    continue
                new_value = evaluate_circuit(circuit, base_values, mask)
                if rewired_value(base, register, point, new_value, leaves, mask, net_of) == target:
                    solutions.append((cell_count, point, circuit))
        if solutions:
            break
    return keys, target, solutions


def circuits(gates, nets, cell_count):
    """Circuits of exactly cell_count spare cells on the given nets, the last cell's output the result."""
    nets = nets + [TIE]
    if cell_count == 1:
        for master, output, inputs, function in gates:
            for choice in itertools.product(nets, repeat=len(inputs)):
                if len(set(choice)) < len(choice):
                    continue
                yield [(master, output, inputs, function, list(choice))]
        return
    if cell_count > 2:
        return
    for first in gates:
        master, output, inputs, function = first
        for choice in itertools.product(nets, repeat=len(inputs)):
            if len(set(choice)) < len(choice):
                continue
            for second in gates:
                second_master, second_output, second_inputs, second_function = second
                for choice_two in itertools.product(nets + ["@0"], repeat=len(second_inputs)):
                    if "@0" not in choice_two or len(set(choice_two)) < len(choice_two):
                        continue
                    yield [(master, output, inputs, function, list(choice)),
                           (second_master, second_output, second_inputs, second_function, list(choice_two))]


def operand(net, outputs, values):
    if net == TIE:
        return 0
    if net.startswith("@"):
        return outputs[int(net[1:])]
    return values[net]


def evaluate_circuit(circuit, values, mask):
    outputs = []
    for master, output, inputs, function, choice in circuit:
        operands = [operand(net, outputs, values) for net in choice]
        outputs.append(function(operands) & mask)
    return outputs[-1]


def rewired_value(base, register, point, new_value, leaves, mask, net_of):
    name, pin = point
    if name == register:
        return new_value
    cache = {}
    for key, net in net_of.items():
        cache[net] = leaves[key]
    marker = "__eco_point__"
    master, pins = base.instances[name]
    saved = pins[pin]
    pins[pin] = marker
    cache[marker] = new_value
    try:
        # every cell downstream of the point is evaluated afresh
        value = base.evaluate(base.instances[register][1]["D"], dict(leaves), mask, cache)
    finally:
        pins[pin] = saved
    return value


def describe(register, point, circuit, base, library):
    lines = [f"register {{{register}}}"]
    roles = []
    counts = {}
    for master, output, inputs, function, choice in circuit:
        short = re.sub(r"^sg13g2_", "", master).split("_")[0]
        counts[short] = counts.get(short, -1) + 1
        roles.append(f"{short}_{counts[short]}")
    for role, (master, output, inputs, function, choice) in zip(roles, circuit):
        lines.append(f"cell {role} {master}")
    for role, (master, output, inputs, function, choice) in zip(roles, circuit):
        for pin, net in zip(inputs, choice):
            if net == TIE:
                lines.append(f"# {role} {pin} stays on its tie and reads 0")
            elif net.startswith("@"):
                source_role = roles[int(net[1:])]
                source_output = circuit[int(net[1:])][1]
                lines.append(f"connect {role} {pin} {{{source_role} {source_output}}}")
            else:
                driver = base.driver.get(net)
                if driver is None:
                    raise SystemExit(f"net {net} has no driver cell to name it by; ports are reached through pads")
                lines.append(f"connect {role} {pin} {{{{{driver[0]}}} {driver[1]}}}")
    name, pin = point
    last_role = roles[-1]
    lines.append(f"connect {{{name}}} {pin} {{{last_role} {circuit[-1][1]}}}")
    return lines


def cost(base, solution):
    """Fewest spare cells, then no cell of the base left without a load, then the fewest new pins."""
    count, point, circuit = solution
    name, pin = point
    old_net = base.instances[name][1][pin]
    dead = len(base.loads.get(old_net, [])) == 1 and old_net in base.driver
    pins = sum(len(part[2]) for part in circuit)
    return (count, dead, pins, [part[0] for part in circuit], point, [part[4] for part in circuit])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--base", required=True, help="final netlist of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--max-cells", type=int, default=2)
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", default="", help="what the reference was made from, for the header")
    parser.add_argument("--ignore", nargs="*", default=[], help="INSTANCE/PIN patterns left out, such as scan inputs")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    reference = Netlist(arguments.reference, library)
    base = Netlist(arguments.base, library)
    print(f"reference {len(reference.instances)} cells, {len(reference.registers)} registers; "
          f"base {len(base.instances)} cells, {len(base.registers)} registers")
    missing = sorted(reference.registers - base.registers)
    if missing:
        raise SystemExit(f"{len(missing)} registers of the reference are not in the base, e.g. {missing[:5]}")

    common, changed = compare(reference, base, 256, range(4), arguments.ignore)
    print(f"{len(common)} register and macro inputs compared on 1024 random patterns, {len(changed)} differ")
    for name, pin in sorted(changed):
        print(f"  differs: {name}/{pin}")
    if not changed:
        raise SystemExit("no register or macro input differs: nothing to derive")
    unregistered = sorted(point for point in changed if point[0] not in reference.registers)
    if unregistered:
        raise SystemExit(f"inputs of pads or macros differ, which a register change cannot give: {unregistered}")
    changed = {name for name, _ in changed}

    masters = spare_masters(base, library)
    print("spare masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    lines = []
    for register in sorted(changed):
        keys, target, solutions = search(reference, base, library, register, masters, arguments.max_cells)
        print(f"{register}: {len(keys)} inputs, {len(solutions)} solutions")
        if not solutions:
            raise SystemExit(f"{register}: no rewiring with up to {arguments.max_cells} spare cells")
        solutions.sort(key=lambda item: cost(base, item))
        for count, point, circuit in solutions[:10]:
            print(f"  {count} cells at {point[0]}/{point[1]}: " +
                  "; ".join(f"{part[0]}({', '.join(part[4])})" for part in circuit))
        count, point, circuit = solutions[0]
        lines.extend(describe(register, point, circuit, base, library))
        apply_change(base, library, point, circuit)

    # the whole base with the change, against the reference on fresh patterns
    common, changed = compare(reference, base, 256, range(100, 104), arguments.ignore)
    print(f"with the change: {len(common)} inputs compared, {len(changed)} differ")
    if changed:
        raise SystemExit(f"the change leaves differences: {sorted(changed)[:10]}")
    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by scripts/eco_derive.py from {arguments.source or arguments.reference}\n")
        for line in lines:
            handle.write(line + "\n")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
