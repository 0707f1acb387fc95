#!/usr/bin/env python3
import argparse
import json
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

from layout_checks import Report, TableError, kit_layers, read_def


def rule_values(path):
    if not os.path.exists(path):
        raise TableError(f"{path} is missing")
    with open(path) as stream:
        rules = json.load(stream).get("drc_rules", {})
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except KeyError as error:
        raise TableError(f"{path} has no rule {error}") from None


def top_cell(layout, name):
    cell = layout.cell(name) if name else None
    if cell is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise TableError(f"the layout has {len(tops)} top cells and none is named {name}")
        cell = tops[0]
    return cell


def special_wires(path, lefs, folder, layer):
    # a map with the special wires alone, so that pins and the cells' abstracts stay out
    os.makedirs(folder, exist_ok=True)
    layer_map = os.path.join(folder, "special_wires.map")
    with open(layer_map, "w") as stream:
        stream.write(f"TopMetal2 SPNET {layer[0]} {layer[1]}\n")
    return read_def(path, lefs, layer_map)


def main():
    parser = argparse.ArgumentParser(description="Spacing beside wide TopMetal2 lines (TM2.bR) in the final layout.")
    parser.add_argument("--gds", help="final GDS, read when it exists")
    parser.add_argument("--def", dest="design", help="final DEF, whose special wires are read when there is no GDS")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the DEF")
    parser.add_argument("--top", help="top cell")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    parser.add_argument("--rules", required=True, help="the kit's rule values (sg13g2_tech_default.json)")
    parser.add_argument("--out", required=True, help="folder for the marker database")
    arguments = parser.parse_args()

    report = Report("check_topmetal2")
    try:
        space, width, run = rule_values(arguments.rules)
        layers = kit_layers(arguments.lyp)
        tm2 = layers["TopMetal2.drawing"]
        inductor = layers["IND.drawing"]
        if arguments.gds and os.path.exists(arguments.gds):
            source = arguments.gds
            layout = db.Layout()
            layout.read(arguments.gds)
        elif arguments.design and os.path.exists(arguments.design):
            source = f"the special wires of {arguments.design} (no GDS at {arguments.gds})"
            layout = special_wires(arguments.design, arguments.lef, arguments.out, tm2)
        else:
            raise TableError(f"neither {arguments.gds} nor {arguments.design} exists")
        cell = top_cell(layout, arguments.top)
    except (TableError, KeyError, RuntimeError, OSError) as error:
        report.fail("topmetal2", str(error))
        return report.finish()

    # The kit's deck keeps inductors out of the wide lines, and finds the wide parts by shrinking
    # and growing by half the width, so a line of exactly that width is not wide. Two wide lines lie
    # on both layers of the check, and each one's own edges would shield the other from it, so the
    # check looks past them.
    dbu = layout.dbu
    shapes = db.Region(cell.begin_shapes_rec(layout.layer(*tm2)))
    lines = shapes - db.Region(cell.begin_shapes_rec(layout.layer(*inductor)))
    half = round(width / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    beside = round((run + 0.001) / dbu)
    pairs = shapes.separation_check(wide, round(space / dbu), min_projection=beside, shielded=False)
    near = shapes.separation_check(wide, round(2 * space / dbu), min_projection=beside, shielded=False)

    print(f"read {source}")
    print(f"  {shapes.count()} TopMetal2 shapes, {wide.count()} wide parts over {width} um")
    if not near.is_empty():
        closest = min(pair.distance() for pair in near.each()) * dbu
        print(f"  closest beside a wide line for over {run} um: {closest:.3f} um")
    if shapes.is_empty():
        report.fail("topmetal2", "the layout has no TopMetal2")
        return report.finish()
    markers = os.path.join(arguments.out, "topmetal2.lyrdb")
    database = rdb.ReportDatabase("TM2.bR")
    category = database.create_category("TM2.bR")
    marked = database.create_cell(cell.name)
    for pair in pairs.each():
        database.create_item(marked.rdb_id(), category.rdb_id()).add_value(pair.to_dtype(dbu))
    os.makedirs(arguments.out, exist_ok=True)
    database.save(markers)
    problems = []
    for pair in sorted(pairs.each(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom)):
        box = pair.bbox().to_dtype(dbu)
        along = min(pair.first.length(), pair.second.length()) * dbu
        problems.append(f"{pair.distance() * dbu:.3f} um apart along {along:.1f} um "
                        f"at ({box.center().x:.2f}, {box.center().y:.2f})")
    report.check("topmetal2/TM2.bR", problems,
                 f"{len(problems)} places closer than {space} um beside a line wider than {width} um for over "
                 f"{run} um (markers in {markers})")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
