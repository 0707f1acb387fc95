#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

import klayout.db as db

from check_floorplan import METAL_BELOW_TOP, Design, overlaps, read_lef
from layout_checks import Report, TableError, kit_layers, read_def

KEEP_OUT_FRACTION = 0.2
# layers of the devices, the cells and the metal stack below TopMetal1
BELOW_TOP_METAL1 = {"Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD", "SalBlock", "ThickGateOx",
                    "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "MIM",
                    "Vmim", "TopVia1"}
# purposes that draw nothing on a mask; nofill marks where fill must stay out and is welcome here
MARKERS = {"label", "text", "nofill", "noqrc"}


def forbidden_layers(layers):
    found = {}
    for name, source in layers.items():
        base, _, purpose = name.partition(".")
        if (base in BELOW_TOP_METAL1 and purpose not in MARKERS) or name == "prBoundary.drawing":
            found[source] = name
    return found


def keep_out_of(design, report):
    core = design.core()
    if not design.rows:
        raise TableError(f"{design.path} has no rows, so its core is unknown")
    width, height = core[2] - core[0], core[3] - core[1]
    computed = (core[2] - KEEP_OUT_FRACTION * width, core[3] - KEEP_OUT_FRACTION * height, core[2], core[3])
    tolerance = 1.0 / design.units
    corner = [(kind, layer, box) for kind, layer, soft, box in design.blockages
              if not soft and abs(box[2] - core[2]) <= tolerance and abs(box[3] - core[3]) <= tolerance]
    problems = []
    found = {}
    for name in ["placement"] + METAL_BELOW_TOP:
        boxes = [box for kind, layer, box in corner
                 if (kind == "PLACEMENT" and name == "placement") or (kind == "LAYER" and layer == name)]
        if len(boxes) != 1:
            problems.append(f"{len(boxes)} {name} blockages at the north-east corner of the core, not one")
            continue
        found[name] = boxes[0]
        if any(abs(a - b) > tolerance for a, b in zip(boxes[0], computed)):
            problems.append(f"the {name} blockage {fmt(boxes[0])} is not the computed {fmt(computed)}")
    report.check("keep-out/outline", problems,
                 f"core {fmt(core)}, keep-out {fmt(computed)} ({width * KEEP_OUT_FRACTION:.2f} x "
                 f"{height * KEEP_OUT_FRACTION:.2f} um), found as {len(found)} of 6 blockages")
    return computed


def fmt(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


def check_cells(report, design, keep_out):
    problems = []
    for name, component in design.components.items():
        box = design.box(name)
        if box is None and component["place"] is not None:
            x, y, _ = component["place"]
            if keep_out[0] <= x < keep_out[2] and keep_out[1] <= y < keep_out[3]:
                problems.append(f"{name} ({component['master']}, no LEF) is placed in it")
        elif box is not None and overlaps(box, keep_out):
            problems.append(f"{name} ({component['master']}) lies in it at {fmt(box)}")
    report.check("keep-out/cells", problems, f"{len(problems)} of {len(design.components)} instances of {design.path} in it")


# net names, which the DEF reader puts on the wires but not on the vias
def nets_of(layout, cell, index, box):
    nets = set()
    iterator = cell.begin_shapes_rec_overlapping(index, box)
    while not iterator.at_end():
        owner = iterator.shape().prop_id
        if owner:
            properties = layout.properties(owner)
            pairs = properties.items() if isinstance(properties, dict) else properties
            nets.update(str(value) for key, value in pairs if key == "net")
        iterator.next()
    return nets


def shapes_inside(layout, keep_out, layers, net_names):
    cell = layout.top_cell()
    box = db.DBox(*keep_out).to_itype(layout.dbu)
    inside = db.Region(box)
    found = defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layers.get((info.layer, info.datatype))
        if name is None:
            continue
        shapes = db.Region(cell.begin_shapes_rec_overlapping(index, box)) & inside
        if shapes.is_empty():
            continue
        nets = sorted(nets_of(layout, cell, index, box)) if net_names else []
        found[name] = (shapes.count(), shapes.bbox().to_dtype(layout.dbu), nets)
    return found


def check_shapes(report, item, found, source):
    problems = []
    for name, (count, bbox, nets) in sorted(found.items()):
        owners = f" of {', '.join(nets[:5])}" if nets else ""
        problems.append(f"{name}: {count} shapes{owners} within ({bbox.left:.3f}, {bbox.bottom:.3f}, "
                        f"{bbox.right:.3f}, {bbox.top:.3f})")
    report.check(item, problems, f"{len(problems)} layers below TopMetal1 with shapes in it, in {source}")


def main():
    parser = argparse.ArgumentParser(description="The north-east keep-out of the routed chip.")
    parser.add_argument("--def", dest="design", required=True, help="final DEF")
    parser.add_argument("--gds", help="final GDS, checked as well when it exists")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of every cell of the DEF")
    parser.add_argument("--map", required=True, help="the kit's LEF and DEF layer map")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    arguments = parser.parse_args()

    report = Report("check_keep_out")
    try:
        if not os.path.exists(arguments.design):
            raise TableError(f"{arguments.design} is missing")
        layers = forbidden_layers(kit_layers(arguments.lyp))
        macros, site_height = read_lef(arguments.lef)
        design = Design(arguments.design, macros, site_height)
        keep_out = keep_out_of(design, report)
    except (TableError, RuntimeError, OSError) as error:
        report.fail("keep-out", str(error))
        return report.finish()

    check_cells(report, design, keep_out)
    try:
        routed = read_def(arguments.design, arguments.lef, arguments.map)
        check_shapes(report, "keep-out/wiring", shapes_inside(routed, keep_out, layers, True),
                     f"the wires, vias, pins and fill of {arguments.design}")
    except (TableError, RuntimeError) as error:
        report.fail("keep-out/wiring", str(error))

    if arguments.gds and os.path.exists(arguments.gds):
        try:
            layout = db.Layout()
            layout.read(arguments.gds)
            check_shapes(report, "keep-out/gds", shapes_inside(layout, keep_out, layers, False),
                         f"{arguments.gds}, fill included")
        except RuntimeError as error:
            report.fail("keep-out/gds", str(error))
    else:
        report.note(f"no GDS at {arguments.gds}, so only the DEF is checked")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
