#!/usr/bin/env python3
"""Write simulation models of kit cells from their Liberty functions.

The kit's standard-cell models take their inputs through timing-check delayed
nets, which stay undriven where specify blocks are ignored, and its pad models
have an inout pad that Verilator takes as a driver of the chip's inputs.
"""

import re
import sys


def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced braces")


def cell_text(library, name):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), library)
    if not match:
        raise SystemExit("cell %s is not in the library" % name)
    return block(library, match.start())


def pins(cell):
    result = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", cell):
        body = block(cell, match.start())
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", body))
        result[match.group(1)] = attributes
    return result


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(\w+)'", r"~\1", text)


def model(name, cell):
    cell_pins = pins(cell)
    ports = [pin for pin, attributes in cell_pins.items() if attributes.get("direction") in ("input", "output", "inout")]
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    for pin in ports:
        lines.append("    %s %s;" % (cell_pins[pin]["direction"], pin))

    gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"(\w+)\"", cell)
    if gating:
        if gating.group(1) not in ("latch_posedge_precontrol", "latch_posedge"):
            raise SystemExit("%s: clock gate %s is not modelled" % (name, gating.group(1)))
        clock = [p for p, a in cell_pins.items() if a.get("clock_gate_clock_pin") == "true"][0]
        enable = [p for p, a in cell_pins.items() if a.get("clock_gate_enable_pin") == "true"][0]
        test = [p for p, a in cell_pins.items() if a.get("clock_gate_test_pin") == "true"]
        output = [p for p, a in cell_pins.items() if a.get("clock_gate_out_pin") == "true"][0]
        lines.append("    reg enabled;")
        lines.append("    always_latch if (!%s) enabled = %s;" % (clock, " | ".join([enable] + test)))
        lines.append("    assign %s = %s & enabled;" % (output, clock))
    else:
        for pin in ports:
            function = cell_pins[pin].get("function")
            if cell_pins[pin]["direction"] == "output":
                if not function:
                    raise SystemExit("%s: output %s has no function" % (name, pin))
                lines.append("    assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: cell_models.py LIBERTY CELL...")
    with open(sys.argv[1]) as handle:
        library = handle.read()
    sys.stdout.write("`timescale 1ns/1ps\n")
    for name in sys.argv[2:]:
        sys.stdout.write(model(name, cell_text(library, name)))


if __name__ == "__main__":
    main()
