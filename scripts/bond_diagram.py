#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from bonding import (SIDES, UNCONNECTED, InputError, OUTWARD, centre_of, join, lead_box, pads_per_side, read_def,
                     read_lef, read_package, read_pad_plan, wire_of)
from layout_checks import TableError, kit_layers

PICTURE_UNIT = 0.001
WIRE_WIDTH = 25.0
NUMBER_HEIGHT = 110.0
LABEL_HEIGHT = 130.0
GROUNDS = {"VSS", "IOVSS"}
POWERS = {"VDD", "IOVDD"}

# drawing layers, from the bottom: colour and whether the shape is filled
STYLE = {
    "body": ("#f4f1ea", True),
    "exposed pad": ("#d9d4c7", True),
    "lead": ("#c8a040", True),
    "die": ("#ffffff", True),
    "die edge": ("#202020", False),
    "seal ring": ("#707070", True),
    "pad cell": ("#c9d6ea", True),
    "bond pad": ("#2b4c8c", True),
    "signal wire": ("#1d7a3a", True),
    "power wire": ("#c0392b", True),
    "ground wire": ("#2c3e8f", True),
    "text": ("#202020", True),
}


def read_gds_shapes(path, layers):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for index, (name, (number, datatype)) in enumerate(layers.items()):
        layer_map.map(db.LayerInfo(number, datatype), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    if len(layout.top_cells()) != 1:
        raise InputError(f"{path} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    shapes = {}
    for index, name in enumerate(layers):
        region = db.Region(top.begin_shapes_rec(layout.layer(*layers[name]))).merged()
        shapes[name] = region.transformed(db.ICplxTrans(layout.dbu / PICTURE_UNIT))
    return shapes


def label(generator, text, height, anchor, side, gap):
    region = generator.text(text, PICTURE_UNIT, height)
    width = region.bbox().width() * PICTURE_UNIT
    x, y = anchor
    # text reads outward from the anchor on every side
    if side == "east":
        transform = db.DCplxTrans(1, 0, False, x + gap, y - height / 2)
    elif side == "west":
        transform = db.DCplxTrans(1, 0, False, x - gap - width, y - height / 2)
    elif side == "north":
        transform = db.DCplxTrans(1, 90, False, x + height / 2, y + gap)
    else:
        transform = db.DCplxTrans(1, 90, False, x + height / 2, y - gap - width)
    return [polygon.to_dtype(PICTURE_UNIT).transformed(transform) for polygon in region.each()]


def outward_point(box, side):
    x, y = centre_of(box)
    return {"west": (box[0], y), "east": (box[2], y), "south": (x, box[1]), "north": (x, box[3])}[side]


def main():
    parser = argparse.ArgumentParser(description="bond diagram of the final layout as a picture")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1600)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        plan = read_pad_plan(args.pads)
        package = read_package(args.package)
        layout = read_def(args.design)
        problems = join(plan, layout, macros)
        if problems:
            raise InputError("; ".join(problems))
        layers = kit_layers(args.lyp)
        kit = {name: layers[name] for name in ("EdgeSeal.drawing", "Passiv.drawing")}
        shapes = read_gds_shapes(args.gds, kit)
    except (InputError, TableError, KeyError) as error:
        print(f"bond-diagram: {error}")
        return 1

    picture = db.Layout()
    picture.dbu = PICTURE_UNIT
    top = picture.create_cell("bond_diagram")
    index = {name: picture.layer(number, 0) for number, name in enumerate(STYLE, 1)}

    def add(name, shape):
        top.shapes(index[name]).insert(shape)

    # package
    centre = centre_of(layout.die)
    half = package["body"] / 2
    add("body", db.DBox(centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half))
    half_pad = package["exposed_pad"] / 2
    add("exposed pad", db.DBox(centre[0] - half_pad, centre[1] - half_pad, centre[0] + half_pad, centre[1] + half_pad))
    lead_one = db.DPoint(centre[0] - half + 250, centre[1] + half - 250)
    add("text", db.DPolygon.ellipse(db.DBox(lead_one - db.DVector(90, 90), lead_one + db.DVector(90, 90)), 32))

    # die
    die = db.DBox(*layout.die)
    add("die", die)
    add("die edge", db.DPolygon(die))
    for polygon in shapes["EdgeSeal.drawing"].each():
        add("seal ring", polygon)
    for pad in plan:
        add("pad cell", db.DBox(*pad.box))
    # passivation openings inside the seal ring are the bond pads
    inner = db.Region(shapes["EdgeSeal.drawing"].bbox().enlarged(-60000, -60000))
    for polygon in (shapes["Passiv.drawing"] & inner).each():
        add("bond pad", polygon)

    # leads, wires and labels
    per_side = pads_per_side(plan)
    generator = db.TextGenerator.default_generator()
    for pad in plan:
        lead = lead_box(package, centre, pad.side, pad.position, per_side)
        add("lead", db.DBox(*lead))
        outer = outward_point(lead, pad.side)
        for polygon in label(generator, str(pad.lead), NUMBER_HEIGHT, outer, pad.side, 60):
            add("text", polygon)
        for polygon in label(generator, pad.signal, LABEL_HEIGHT, outer, pad.side, 330):
            add("text", polygon)
        if not pad.bond_pad or pad.signal == UNCONNECTED:
            continue
        start, end = wire_of(pad, package, layout.die, per_side)
        kind = "power wire" if pad.net in POWERS else "ground wire" if pad.net in GROUNDS else "signal wire"
        add(kind, db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_WIDTH, WIRE_WIDTH / 2, WIRE_WIDTH / 2, True))

    # rendering
    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for name, (colour, filled) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(index[name]).layer}/0@1"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0 if filled else 1
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 1500
    view.zoom_box(db.DBox(centre[0] - half - margin, centre[1] - half - margin,
                          centre[0] + half + margin, centre[1] + half + margin))
    view.save_image(args.out, args.size, args.size)
    print(f"bond-diagram: {args.out}, {sum(1 for pad in plan if pad.bond_pad)} wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
