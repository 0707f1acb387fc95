import re

import pya

# fill squares: GDS layer, side and pitch in um, space to the layer's own shapes, and the direction of
# the routing whose gaps the second pass fills
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
METALS = {"Metal1": (8, 2.0, 2.6, 0.6, None), "Metal2": (10, 4.4, 5.0, 1.0, "vertical"),
          "Metal3": (30, 3.6, 5.0, 1.0, "horizontal"), "Metal4": (50, 3.4, 5.0, 1.0, "vertical"),
          "Metal5": (67, 3.4, 5.0, 1.0, "horizontal")}
GAP_SPACE, GAP_WIDTH, GAP_LENGTH = 0.5, 1.0, 5.0
ACTIV, GATPOLY = 1, 5
ACTIV_SQUARE, POLY_SQUARE, FRONT_PITCH = 3.7, 4.1, 5.0
EDGE_SEAL = (39, 0)
WIRING_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
GRID = 0.005

# clearances in um: from cell outlines for Activ and GatPoly, from macros and pads for metal, from
# the seal ring's inner edge, and around the keep-out
CELL_CLEARANCE = 1.5
MACRO_CLEARANCE = 1.0
SEAL_CLEARANCE = 5.0
KEEPOUT_CLEARANCE = 1.0
MACRO_HEIGHT = 10.0
TILE = 250.0

threads = int(globals().get("threads", 4))
metal2_side = float(globals().get("metal2_side", 4.4))
METALS["Metal2"] = (10, metal2_side) + METALS["Metal2"][2:]
blocks = globals().get("blocks", "").split()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


grid = um(GRID)

# The keep-out is the box that the DEF both blocks for placement and obstructs on Metal1 to Metal5.
text = open(design).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
blockages = text.partition("\nBLOCKAGES ")[2].partition("\nEND BLOCKAGES")[0]
rect = r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
placed = set(re.findall(r"- PLACEMENT " + rect, blockages))
obstructed = [set(re.findall(r"- LAYER %s %s" % (metal, rect), blockages)) for metal in METALS]
# Its corners need not lie on the manufacturing grid, so it is widened to the grid.
keepout = pya.Region()
for corners in sorted(placed.intersection(*obstructed)):
    left, bottom, right, upper = (um(int(value) / units) for value in corners)
    keepout.insert(pya.Box(left // grid * grid, bottom // grid * grid, -(-right // grid) * grid, -(-upper // grid) * grid))
print("keep-out: %s" % (", ".join(str(box.bbox().to_dtype(dbu)) for box in keepout.each()) or "none"))

# Fill stays inside the seal ring, and off the keep-out on every layer that it covers.
ring = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
if ring.is_empty():
    raise RuntimeError("the layout has no seal ring on layer %d/%d" % EDGE_SEAL)
inside = ring.holes().sized(-um(SEAL_CLEARANCE)) - keepout.sized(um(KEEPOUT_CLEARANCE))


# Cell outlines keep out Activ and GatPoly. The kit's macros, pads and pad ring fillers, told from the
# row cells by their height, keep out every layer. Hardened blocks get metal fill over them like the
# rows, clear of their own shapes, since their GDS has none and must stay as it was signed off. The
# DEF's vias are cells too, and keep out nothing.
def wiring_only(cell):
    drawn = [layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()]
    return cell.child_cells() == 0 and all(number in WIRING_LAYERS for number in drawn)


outlines, macros, vias = pya.Region(), pya.Region(), {}
for instance in top.each_inst():
    cell = instance.cell
    if vias.setdefault(cell.cell_index(), wiring_only(cell)):
        continue
    for place in instance.cell_inst.each_cplx_trans():
        outlines.insert(cell.bbox().transformed(place))
        if cell.bbox().height() > um(MACRO_HEIGHT) and cell.name not in blocks:
            macros.insert(cell.bbox().transformed(place))
outlines.merge()
macros.merge()


def free_of(allowed, number, space, placed=None):
    processor = pya.TilingProcessor()
    processor.dbu, processor.scale_to_dbu, processor.threads = dbu, False, threads
    processor.frame = top.dbbox()
    processor.tile_size(TILE, TILE)
    processor.tile_border(2 * space * dbu, 2 * space * dbu)
    processor.input("allowed", allowed)
    processor.input("own", top.begin_shapes_rec(layout.layer(number, 0)))
    processor.input("placed", placed if placed is not None else pya.Region())
    processor.var("space", space)
    free = pya.Region()
    processor.output("free", free)
    processor.queue("_output(free, (_tile & allowed) - own.sized(space) - placed.sized(space))")
    processor.execute("free area of layer %d" % number)
    return free.merged()


# Squares are placed where they fit, on a raster that is fitted to each piece of free area. The squares
# are then sorted, so that the file is the same for the same layout.
def fill(free, squares, pitch):
    pattern, holder = layout.create_cell("fill_pattern"), layout.create_cell("fill_holder")
    for number, side in squares:
        half = um(side) // 2
        pattern.shapes(layout.layer(number, FILL_DATATYPE)).insert(pya.Box(-half, -half, half, half))
    step = um(pitch)
    holder.fill_region(free, pattern.cell_index(), pattern.bbox(), pya.Vector(step, 0), pya.Vector(0, step),
                       None, None, pya.Vector(), None, pya.Box())
    for number, _ in squares:
        index = layout.layer(number, FILL_DATATYPE)
        boxes = sorted((shape.bbox() for shape in pya.Region(holder.begin_shapes_rec(index)).each()), key=lambda box: (box.left, box.bottom))
        shapes = top.shapes(index)
        for box in boxes:
            shapes.insert(box)
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(pattern.cell_index())
    return len(boxes)


# Where a top wire meets a hardened block's pin from the side and the block's via overhangs the pin by a
# grid step, the joined shape has a notch narrower than the layer's spacing, which the router does not
# see in the block's abstract. Each such notch next to a block's edge is filled on the top's layer.
NOTCH_SPACE = {"Metal1": 0.18, "Metal2": 0.21, "Metal3": 0.21, "Metal4": 0.21, "Metal5": 0.21}
EDGE_REACH = 1.0
block_edges = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in blocks:
        for place in instance.cell_inst.each_cplx_trans():
            box = instance.cell.bbox().transformed(place)
            block_edges += pya.Region(box.enlarged(um(EDGE_REACH), um(EDGE_REACH))) - pya.Region(box.enlarged(-um(EDGE_REACH), -um(EDGE_REACH)))


def notch_patch(pair):
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low, high = max(min(first.x1, first.x2), min(second.x1, second.x2)), min(max(first.x1, first.x2), max(second.x1, second.x2))
        if low < high:
            return pya.Box(low, min(first.y1, second.y1), high, max(first.y1, second.y1))
    if first.dx() == 0 and second.dx() == 0:
        low, high = max(min(first.y1, first.y2), min(second.y1, second.y2)), min(max(first.y1, first.y2), max(second.y1, second.y2))
        if low < high:
            return pya.Box(min(first.x1, second.x1), low, max(first.x1, second.x1), high)
    return pair.bbox()


for metal, (number, *_) in METALS.items():
    if block_edges.is_empty():
        break
    index = layout.layer(number, 0)
    near = pya.Region(top.begin_shapes_rec_touching(index, block_edges.bbox())).interacting(block_edges).merged()
    notches = [pair for pair in near.notch_check(um(NOTCH_SPACE[metal])).each() if block_edges.interacting(pya.Region(pair.bbox())).count() > 0]
    for pair in notches:
        patch = notch_patch(pair)
        top.shapes(index).insert(patch)
        print("%s: notch at the block's edge filled with %s" % (metal, patch.to_dtype(dbu)))
    if notches:
        near = pya.Region(top.begin_shapes_rec_touching(index, block_edges.bbox())).interacting(block_edges).merged()
        left = [pair for pair in near.notch_check(um(NOTCH_SPACE[metal])).each() if block_edges.interacting(pya.Region(pair.bbox())).count() > 0]
        if left:
            raise RuntimeError("%s: %d notches left at the block's edge, the first at %s" % (metal, len(left), left[0].bbox().to_dtype(dbu)))

# Activ and GatPoly in stacks, each poly square covering its Activ square by 0.2 um all round
count = fill(inside - outlines.sized(um(CELL_CLEARANCE)), [(GATPOLY, POLY_SQUARE), (ACTIV, ACTIV_SQUARE)], FRONT_PITCH)
print("Activ and GatPoly: %d squares" % count)


# A second pass fills the gaps that routing leaves. The free area is cut across the routing into boxes
# as wide as each gap, and each box gets bars of up to 5 um, 0.5 um from wires and from other fill.
def spans(low, high):
    gap, longest = um(GAP_SPACE), um(GAP_LENGTH)
    if high - low < um(GAP_WIDTH):
        return []
    count = -(-(high - low + gap) // (longest + gap))
    length = (high - low - (count - 1) * gap) // count // grid * grid
    return [(low + step * (length + gap), low + step * (length + gap) + length) for step in range(count)]


def fill_gaps(free, number, direction):
    mode = pya.Polygon.TD_htrapezoids if direction == "vertical" else pya.Polygon.TD_vtrapezoids
    inset = um(GAP_SPACE / 2)
    bars = []
    for piece in free.decompose_trapezoids_to_region(mode).each():
        if piece.is_box():
            box = piece.bbox().enlarged(-inset, -inset)
            bars += [pya.Box(left, bottom, right, upper) for left, right in spans(box.left, box.right)
                     for bottom, upper in spans(box.bottom, box.top)]
    shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
    for bar in sorted(bars, key=lambda box: (box.left, box.bottom)):
        shapes.insert(bar)
    return len(bars)


allowed = inside - macros.sized(um(MACRO_CLEARANCE))
for metal, (number, side, pitch, space, direction) in METALS.items():
    allowed_here = allowed - pya.Region(top.begin_shapes_rec(layout.layer(number, NO_FILL_DATATYPE)))
    count = fill(free_of(allowed_here, number, um(space)), [(number, side)], pitch)
    print("%s: %d squares" % (metal, count))
    if direction:
        placed = pya.Region(top.shapes(layout.layer(number, FILL_DATATYPE)))
        count = fill_gaps(free_of(allowed_here, number, um(GAP_SPACE / 2), placed), number, direction)
        print("%s: %d bars in the routing's gaps" % (metal, count))

# Each piece of free area gets its own raster, so squares of two pieces that meet can stand closer than
# the fill rules' 0.42 um. Both shapes of every such pair are dropped.
FILL_SPACE = 0.42
for number, *_ in METALS.values():
    shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
    markers = pya.Region(shapes).space_check(um(FILL_SPACE)).polygons(1)
    close = pya.Region(shapes).interacting(markers)
    doomed = {polygon.bbox() for polygon in close.each()}
    for shape in [shape for shape in shapes.each() if shape.bbox() in doomed]:
        shapes.erase(shape)
    print("layer %d: %d fill shapes dropped for their space to other fill" % (number, len(doomed)))

# every fill shape on the manufacturing grid
for number in [ACTIV, GATPOLY] + [number for number, *_ in METALS.values()]:
    for shape in top.shapes(layout.layer(number, FILL_DATATYPE)).each():
        box = shape.bbox()
        if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
            raise RuntimeError("fill off the grid on layer %d at %s" % (number, box.to_dtype(dbu)))

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print("wrote " + output)
