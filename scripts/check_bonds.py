#!/usr/bin/env python3
import argparse
import itertools
import sys
from collections import defaultdict

from bonding import (SIDES, UNCONNECTED, InputError, along, join, length_and_angle, crosses, pads_per_side,
                     read_def, read_lef, read_package, read_pad_plan, read_ports, side_of, wire_of)


def check_plan(plan, per_side):
    problems = []
    places = defaultdict(list)
    for pad in plan:
        places[(pad.side, pad.position)].append(pad.instance)
    for side in SIDES:
        for position in range(1, per_side + 1):
            found = places.get((side, position), [])
            if len(found) != 1:
                problems.append(f"pad plan: {side} {position} holds {len(found)} pads")
    return problems


def check_placement(plan, layout):
    problems = []
    for side in SIDES:
        placed = sorted((pad for pad in plan if pad.side == side and pad.box),
                        key=lambda pad: along(side, pad.centre))
        for rank, pad in enumerate(placed, 1):
            found = side_of(layout.die, pad.box)
            if found != side:
                problems.append(f"{pad.instance} ({pad.signal}) lies on the {found} side, planned {side}")
            elif rank != pad.position:
                problems.append(f"{pad.instance} ({pad.signal}) is pad {rank} of the {side} side, planned {pad.position}")
    return problems


def check_signals(plan, layout, ports, supplies):
    problems = []
    bonded = defaultdict(list)
    for pad in plan:
        if pad.signal == UNCONNECTED:
            if pad.bond_pad:
                problems.append(f"{pad.instance} is reserved (NC) but has bond pad {pad.bond_pad}")
            continue
        if not pad.bond_pad:
            if pad.box:
                problems.append(f"{pad.instance} ({pad.signal}) has no bond pad")
            continue
        if not pad.net:
            problems.append(f"bond pad {pad.bond_pad} on {pad.instance} is connected to no net")
            continue
        if pad.net != pad.signal:
            problems.append(f"{pad.instance} is bonded to {pad.net}, planned {pad.signal}")
        bonded[pad.net].append(side_of(layout.die, pad.box))
    for signal, (_, side) in sorted(ports.items()):
        sides = bonded.get(signal, [])
        if len(sides) != 1:
            problems.append(f"{signal} has {len(sides)} bonded pads, not one")
        elif sides[0] != side:
            problems.append(f"{signal} is bonded on the {sides[0]} side, specified {side}")
    for supply in supplies:
        for side in SIDES:
            count = bonded.get(supply, []).count(side)
            if count != 1:
                problems.append(f"{supply} has {count} bonded pads on the {side} side, not one")
    for net in sorted(set(bonded) - set(ports) - set(supplies)):
        problems.append(f"{net} is bonded but is neither a port of the specification nor a supply")
    return problems


def check_wires(plan, layout, package, per_side):
    problems = []
    wires = []
    lengths, angles = [], []
    for pad in plan:
        if not pad.bond_pad:
            continue
        wire = wire_of(pad, package, layout.die, per_side)
        wires.append((pad, wire))
        length, angle = length_and_angle(pad.side, *wire)
        lengths.append(length)
        angles.append(angle)
        least, most = package["length"]
        if not least <= length <= most:
            problems.append(f"lead {pad.lead} ({pad.signal}): wire {length:.0f} um long, outside {least:.0f} to {most:.0f} um")
        if not package["angle"][0] <= angle <= package["angle"][1]:
            problems.append(f"lead {pad.lead} ({pad.signal}): wire at {angle:.1f} deg, outside "
                            f"{package['angle'][0]:g} to {package['angle'][1]:g} deg")
    for (first, first_wire), (second, second_wire) in itertools.combinations(wires, 2):
        if crosses(first_wire, second_wire):
            problems.append(f"wire of lead {first.lead} ({first.signal}) crosses wire of lead {second.lead} ({second.signal})")
    summary = (f"{len(wires)} wires, {min(lengths, default=0):.0f} to {max(lengths, default=0):.0f} um long, "
               f"at most {max(angles, default=0):.1f} deg") if wires else "no wires"
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="bonded pads and wires of the final layout")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pads", required=True, help="pad plan (csv)")
    parser.add_argument("--ports", required=True, help="document with the port table")
    parser.add_argument("--package", required=True, help="document with the package and wire tables")
    parser.add_argument("--supplies", nargs="+", required=True, help="supplies bonded once on every side")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        plan = read_pad_plan(args.pads)
        ports = read_ports(args.ports)
        package = read_package(args.package)
        layout = read_def(args.design)
        per_side = pads_per_side(plan)
        results = [("plan", check_plan(plan, per_side), f"{len(plan)} pads, {per_side} a side")]
        problems = join(plan, layout, macros)
        results.append(("layout", problems + check_placement(plan, layout), args.design))
        bonded = sum(1 for pad in plan if pad.bond_pad)
        results.append(("signals", check_signals(plan, layout, ports, args.supplies),
                        f"{bonded} bonded pads, {len(ports)} ports, {len(args.supplies)} supplies a side"))
        problems, summary = check_wires(plan, layout, package, per_side)
        results.append(("wires", problems, summary))
    except InputError as error:
        print(f"FAIL input: {error}")
        print("check-bonds: FAIL (input unreadable)")
        return 1
    except Exception as error:
        print(f"FAIL input: {type(error).__name__}: {error}")
        print("check-bonds: FAIL (check stopped)")
        return 1

    failures = 0
    for name, problems, detail in results:
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        failures += len(problems)
        print(f"{name}: {'PASS' if not problems else f'FAIL, {len(problems)} failures'} ({detail})")
    print(f"check-bonds: {'PASS' if not failures else 'FAIL'}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
