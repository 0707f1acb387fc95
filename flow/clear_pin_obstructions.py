import sys

# The abstract writer turns the pins' own wires into obstructions too, and the top's router then
# reports its via on such a pin as a spacing fault. In a clean layout only the pin's own net lies
# this close to a pin, so the obstructions of the pin's layer are cut back around each pin. The
# vias next to the pin's layer are blocked over the same area instead: a via on the pin, 5 nm wider
# than it, left a notch against the pin's own wire inside the block.
CLEARANCE = 0.3
CUTS = {"Metal1": ["Via1"], "Metal2": ["Via1", "Via2"], "Metal3": ["Via2", "Via3"], "Metal4": ["Via3", "Via4"]}


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle = (max(y0, hy0), min(y1, hy1))
    if hx0 > x0:
        pieces.append((x0, middle[0], hx0, middle[1]))
    if hx1 < x1:
        pieces.append((hx1, middle[0], x1, middle[1]))
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


def main(source, target):
    lines = open(source).read().split("\n")

    # pin rectangles by layer
    holes = {}
    in_pin = False
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            in_pin = False
        elif words[0] == "END" and len(words) == 2 and in_pin and words[1] != "PORT":
            in_pin = False
        if in_pin and words[0] == "LAYER":
            layer = words[1]
        if in_pin and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            holes.setdefault(layer, []).append(
                (x0 - CLEARANCE, y0 - CLEARANCE, x1 + CLEARANCE, y1 + CLEARANCE))

    # obstructions cut back
    output = []
    in_obs = False
    cut = 0
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            in_obs = True
        elif words and words[0] == "END" and in_obs:
            in_obs = False
        if in_obs and words and words[0] == "LAYER":
            layer = words[1]
        if in_obs and words and words[0] == "RECT" and layer in holes:
            indent = line[:len(line) - len(line.lstrip())]
            pieces = [tuple(float(value) for value in words[1:5])]
            for hole in holes[layer]:
                pieces = [part for piece in pieces for part in subtract(piece, hole)]
            if len(pieces) != 1 or pieces[0] != tuple(float(value) for value in words[1:5]):
                cut += 1
            for piece in pieces:
                output.append(indent + "RECT  " + " ".join("%.3f" % value for value in piece) + " ;")
            continue
        output.append(line)
    if not any(holes.values()):
        sys.exit("no pin rectangles found in " + source)

    # via blockages over the cleared areas, at the end of the obstructions
    obs_start = next(index for index, line in enumerate(output) if line.strip() == "OBS")
    obs_end = next(index for index in range(obs_start, len(output)) if output[index].strip() == "END")
    blocked = []
    for layer, boxes in holes.items():
        for via in CUTS.get(layer, []):
            blocked.append("    LAYER %s ;" % via)
            for box in boxes:
                blocked.append("      RECT  " + " ".join("%.3f" % value for value in box) + " ;")
    output[obs_end:obs_end] = blocked
    open(target, "w").write("\n".join(output))
    print("%s: %d obstructions cut back around %d pin shapes" % (target, cut, sum(map(len, holes.values()))))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
