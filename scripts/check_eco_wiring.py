#!/usr/bin/env python3
import argparse
import os
import sys

from layout_checks import Report

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SHOWN_WORDS = 8


class DefError(Exception):
    pass


# statements of each section by name, as their words joined by single spaces
def read_def(path):
    if not os.path.exists(path):
        raise DefError(f"{path} is missing")
    with open(path) as stream:
        lines = stream.read().split("\n")
    sections = {}
    current = None
    declared = 0
    statement = []
    ended = False
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                if words[0] in sections:
                    raise DefError(f"{path} line {number}: a second {words[0]} section")
                current = words[0]
                try:
                    declared = int(words[1])
                except ValueError:
                    raise DefError(f"{path} line {number}: {words[1]} is no count") from None
                sections[current] = {}
            elif words == ["END", "DESIGN"]:
                ended = True
            continue
        if words == ["END", current]:
            if statement:
                raise DefError(f"{path} line {number}: the last statement of {current} is not closed")
            if len(sections[current]) != declared:
                raise DefError(f"{path}: {current} declares {declared} statements and holds {len(sections[current])}")
            current = None
            continue
        if not statement and words[0] != "-":
            raise DefError(f"{path} line {number}: not a statement of {current}: {line.strip()}")
        statement += words
        if statement[-1] == ";":
            if len(statement) < 3:
                raise DefError(f"{path} line {number}: a statement without a name")
            name = statement[1]
            if name in sections[current]:
                raise DefError(f"{path} line {number}: {name} is given twice in {current}")
            sections[current][name] = statement
            statement = []
    if current is not None:
        raise DefError(f"{path} ends inside {current}")
    if not ended:
        raise DefError(f"{path} has no END DESIGN, so it is cut short")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise DefError(f"{path} has no {section}")
    return sections


def read_nets(path):
    if not os.path.exists(path):
        raise DefError(f"{path} is missing")
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        raise DefError(f"{path} lists no ECO net")
    return names


# where two statements first part, with a few words of each
def difference(name, base, changed):
    if base is None:
        return f"{name} is new"
    if changed is None:
        return f"{name} is gone"
    index = next((i for i, (left, right) in enumerate(zip(base, changed)) if left != right),
                 min(len(base), len(changed)))
    start = max(0, index - 2)
    before = " ".join(base[start:start + SHOWN_WORDS])
    after = " ".join(changed[start:start + SHOWN_WORDS])
    return f"{name}: '{before}' became '{after}'"


def connections(words):
    return next((words[:index] for index, word in enumerate(words) if word in ("+", ";")), words)


def compare(base, changed, names):
    return [difference(name, base.get(name), changed.get(name)) for name in sorted(names)
            if base.get(name) != changed.get(name)]


def main():
    parser = argparse.ArgumentParser(description="compare a metal ECO's layout with its base")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--changed", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    arguments = parser.parse_args()
    report = Report("check_eco_wiring")

    try:
        base = read_def(arguments.base)
        changed = read_def(arguments.changed)
        eco_nets = read_nets(arguments.nets)
    except DefError as error:
        report.fail("inputs", str(error))
        return report.finish()

    for section, item in (("COMPONENTS", "components"), ("PINS", "pins"), ("SPECIALNETS", "special nets")):
        before = base.get(section, {})
        after = changed.get(section, {})
        names = set(before) | set(after)
        report.check(item, compare(before, after, names), f"{len(names)} compared with the base")

    before = base["NETS"]
    after = changed["NETS"]
    others = (set(before) | set(after)) - set(eco_nets)
    report.check("other nets", compare(before, after, others),
                 f"{len(others)} outside the ECO compared with the base, connections and wires")

    problems = []
    states = []
    for name in eco_nets:
        if name not in before and name not in after:
            problems.append(f"{name} is in neither layout")
        elif before.get(name) == after.get(name):
            problems.append(f"{name} is listed for the ECO but is the same as in the base")
        elif name not in before:
            states.append(f"{name}: new")
        elif name not in after:
            states.append(f"{name}: removed")
        elif connections(before[name]) != connections(after[name]):
            states.append(f"{name}: connections and wires changed")
        else:
            states.append(f"{name}: wires changed")
    report.check("ECO nets", problems, f"{len(states)} of {len(eco_nets)} changed")
    for state in states:
        report.note(state)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
