#!/usr/bin/env python3
import argparse
import sys

from bonding import UNCONNECTED, InputError, join, read_def, read_lef, read_pad_plan, read_ports, read_text

START = ".. pad list start"
END = ".. pad list end"
CORE = "core, 1.2 V"
INPUT_OUTPUT = "I/O, 3.3 V"
SUPPLIES = {"VDD": ("power", CORE), "VSS": ("ground", CORE), "IOVDD": ("power", INPUT_OUTPUT),
            "IOVSS": ("ground", INPUT_OUTPUT)}
HEADER = ["Lead", "Side", "Pad", "Cell", "Pad centre (µm)", "Bond pad centre (µm)", "Signal", "Direction", "Supply"]


def point(value):
    return f"{value[0]:,.1f}, {value[1]:,.1f}"


def row_of(pad, ports):
    if pad.signal == UNCONNECTED:
        direction, supply = "none", "none"
    elif pad.signal in SUPPLIES:
        direction, supply = SUPPLIES[pad.signal]
    elif pad.signal in ports:
        direction, supply = ports[pad.signal][0], INPUT_OUTPUT
    else:
        raise InputError(f"{pad.signal} of {pad.instance} is neither a port nor a supply")
    bond = point(pad.bond_centre) if pad.bond_pad else "none, unbonded"
    signal = pad.signal if pad.signal == UNCONNECTED else f"``{pad.signal}``"
    return [str(pad.lead), pad.side, f"``{pad.instance}``", f"``{pad.cell}``", point(pad.centre), bond, signal,
            direction, supply]


def table(plan, ports):
    lines = ["", ".. list-table::", "   :header-rows: 1", ""]
    for cells in [HEADER] + [row_of(pad, ports) for pad in sorted(plan, key=lambda pad: pad.lead)]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="pad list in package lead order, written into the bonding document")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        plan = read_pad_plan(args.pads)
        ports = read_ports(args.ports)
        layout = read_def(args.design)
        problems = join(plan, layout, macros)
        if problems:
            raise InputError("; ".join(problems))
        text = read_text(args.doc)
        lines = text.splitlines()
        if lines.count(START) != 1 or lines.count(END) != 1 or lines.index(START) > lines.index(END):
            raise InputError(f"{args.doc} needs one '{START}' line and one '{END}' line after it")
        generated = lines[:lines.index(START) + 1] + table(plan, ports) + lines[lines.index(END):]
    except InputError as error:
        print(f"pad-list: {error}")
        return 1

    with open(args.doc, "w", encoding="utf-8") as handle:
        handle.write("\n".join(generated) + "\n")
    print(f"pad-list: {len(plan)} pads written into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
