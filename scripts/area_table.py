#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

MACRO = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|RM_IHPSG13|dpsd_corr|bondpad)")
REGISTER = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)

# layout classes, by instance name, in the order they are tried
LAYOUT_CLASSES = [
    ("filler", re.compile(r"^(FILLER_|IO_FILL_)")),
    ("spare cells", re.compile(r"^spare_")),
    ("scan lockups", re.compile(r"^scan_lockup")),
    ("clock tree", re.compile(r"^(clkbuf_|gate_clock_|clock|macro|mux)")),
    ("hold buffers", re.compile(r"^hold")),
    ("timing repair", re.compile(r"^(rebuffer|split|clone|gate_sizing)")),
    ("slew, load and fanout repair", re.compile(r"^(load_slew|fanout|max)")),
    ("remapped logic", re.compile(r"^remap")),
    ("antenna diodes", re.compile(r"^(band_antenna|ANTENNA)")),
]


class TableError(Exception):
    pass


def read_areas(lef_files):
    areas = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not areas:
        raise TableError("no cell sizes in " + " ".join(lef_files))
    return areas


def netlist_cells(path):
    text = open(path).read()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise TableError(f"{path}: no module")
    cells = [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(body.group(1))
             if master not in ("input", "output", "inout", "wire", "assign", "module")]
    if not cells:
        raise TableError(f"{path}: no cell instances")
    return cells


def unit_of(name):
    parts = name.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    if parts[0] == "u_core":
        return "u_core (glue)"
    return "chip (glue)"


def by_unit(cells, areas):
    table = defaultdict(Counter)
    for master, name in cells:
        if MACRO.match(master):
            continue
        if master not in areas:
            raise TableError(f"no size for {master} ({name})")
        row = table[unit_of(name)]
        row["cells"] += 1
        row["area"] += areas[master]
        row["registers"] += bool(REGISTER.match(master))
        row["clock gates"] += bool(CLOCK_GATE.match(master))
    return table


def def_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise TableError(f"{path}: no COMPONENTS")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise TableError(f"{path}: no NETS")
    loads = defaultdict(list)
    for net in re.findall(r"^\s*-\s+\S+(.*?);", nets.group(1), re.S | re.M):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)
        for instance, _ in pins:
            loads[instance.replace("\\", "")].append([p[0].replace("\\", "") for p in pins])
    return [(name.replace("\\", ""), master) for name, master in components], loads


def layout_classes(path, areas):
    components, nets = def_components(path)
    masters = {name: master for name, master in components}
    table = defaultdict(Counter)
    for name, master in components:
        if MACRO.match(master):
            continue
        if master not in areas:
            raise TableError(f"no size for {master} ({name})")
        kind = next((label for label, pattern in LAYOUT_CLASSES if pattern.match(name)), None)
        if kind is None and master.startswith("sg13g2_tie"):
            memory = any(MACRO.match(masters.get(pin, "")) and masters[pin].startswith("RM_")
                         for net in nets.get(name, []) for pin in net)
            kind = "ties on SRAM inputs" if memory else "other ties"
        if kind is None:
            kind = "synthesized logic and registers"
        table[kind]["cells"] += 1
        table[kind]["area"] += areas[master]
    return table


def rst_table(title, columns, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(value) for value in row[1:])
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--part", action="append", nargs=4, metavar=("LABEL", "UNITS_NETLIST", "FLAT_NETLIST", "FINAL_DEF"),
                        required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        areas = read_areas(args.lef)
        units, flats, layouts = {}, {}, {}
        for label, units_netlist, flat_netlist, final_def in args.part:
            units[label] = by_unit(netlist_cells(units_netlist), areas)
            flats[label] = by_unit(netlist_cells(flat_netlist), areas)
            layouts[label] = layout_classes(final_def, areas)
    except (OSError, TableError) as error:
        print(f"area table: {error}", file=sys.stderr)
        return 1

    labels = [part[0] for part in args.part]
    names = sorted({unit for table in units.values() for unit in table},
                   key=lambda unit: -max(units[label][unit]["cells"] for label in labels))
    columns = ["unit"] + [f"{heading}, {label}" for label in labels for heading in ("cells", "area um2", "registers")]
    rows = []
    for unit in names:
        row = [f"``{unit}``" if unit.startswith("u_") and " " not in unit else unit]
        for label in labels:
            entry = units[label][unit]
            row += [number(entry["cells"]), number(entry["area"]), number(entry["registers"])]
        rows.append(row)
    total = ["total, kept units"]
    flat = ["total, flat synthesis"]
    for label in labels:
        total += [number(sum(e["cells"] for e in units[label].values())),
                  number(sum(e["area"] for e in units[label].values())),
                  number(sum(e["registers"] for e in units[label].values()))]
        flat += [number(sum(e["cells"] for e in flats[label].values())),
                 number(sum(e["area"] for e in flats[label].values())),
                 number(sum(e["registers"] for e in flats[label].values()))]
    rows += [total, flat]
    text = rst_table("Standard cells at synthesis by unit, pads and macros left out", columns, rows) + "\n"

    kinds = sorted({kind for table in layouts.values() for kind in table},
                   key=lambda kind: -max(layouts[label][kind]["area"] for label in labels))
    columns = ["class"] + [f"{heading}, {label}" for label in labels for heading in ("cells", "area um2")]
    rows = []
    for kind in kinds:
        row = [kind]
        for label in labels:
            row += [number(layouts[label][kind]["cells"]), number(layouts[label][kind]["area"])]
        rows.append(row)
    text += rst_table("Standard cells of the final layout by class, pads and macros left out", columns, rows)
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
