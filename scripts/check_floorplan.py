#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 53.0
# The placed design still lacks the clock tree, the hold buffers and the late repair, which add
# about two points at the first estimate, so the window is wider than the final layout needs.
UTILIZATION_TOLERANCE = 2.5
KEEP_OUT_FRACTION = 0.2
# blockages may be snapped to the placement grid, so they need cover the keep-out only to within a site
GRID_TOLERANCE = 0.5
METAL_BELOW_TOP = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CORR_SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3"}
CHAIN_COUNT = 3
CHAIN_SPREAD = 0.02
# module of the corr partition, dpsd_corr24 in the 24-channel part (--corr-top)
CORR_TOP = "dpsd_corr"

# signal pads of each side, from the end nearer the south-west corner
PAD_ORDER = {
    "west": ["clk_core", "rst_n", "pps", "rhcp_clk", "rhcp_i", "rhcp_q"],
    "east": ["lhcp_clk", "lhcp_i", "lhcp_q", "bist_status", "spare_e", "reserved_e"],
    "south": ["host_rx_clk", "host_rx_d", "host_rx_frame", "host_tx_clk", "host_tx_d", "host_tx_frame"],
    "north": ["alarm", "irq", "test_mode", "scan_en", "scan_in", "scan_out", "spare_n", "reserved_n"],
}
SUPPLY_PAD = re.compile(r"^u_pad_(vdd|vss|iovdd|iovss)_[nsew]$")

# corr ports by edge: state in and out at the north, samples at the end of their own port, sums
# and their qualifiers at the south (rhcp in the west half, lhcp in the east half); clock, reset
# and test pins anywhere
CORR_PIN_EDGES = [
    (re.compile(r"^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)\b"), None, None),
    (re.compile(r"^(st|slot|ch|nxt)_"), "north", None),
    (re.compile(r"^rhcp_"), "west", None),
    (re.compile(r"^lhcp_"), "east", None),
    (re.compile(r"^sum_r_"), "south", "west"),
    (re.compile(r"^sum_l_"), "south", "east"),
    (re.compile(r"^sum_"), "south", None),
]

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES",
            "COMPONENTMASKSHIFT", "HISTORY"}


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_rects = defaultdict(list)


def read_lef(paths):
    macros = {}
    site_heights = {}
    for path in paths:
        with open(path) as stream:
            words = [line.split("#")[0].split() for line in stream]
        macro = None
        pin = None
        site = None
        layer = None
        for line in words:
            if not line:
                continue
            key = line[0]
            if key == "SITE" and macro is None and len(line) == 2:
                site = line[1]
            elif site and key == "SIZE":
                site_heights[site] = float(line[3])
            elif site and key == "END":
                site = None
            elif key == "MACRO":
                macro = Macro(line[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro.kind = " ".join(word for word in line[1:] if word != ";")
            elif key == "SIZE" and pin is None:
                macro.width = float(line[1])
                macro.height = float(line[3])
            elif key == "PIN":
                pin = line[1]
                macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and key == "DIRECTION":
                macro.pins[pin]["direction"] = line[1]
            elif pin is not None and key == "USE":
                macro.pins[pin]["use"] = line[1]
            elif pin is not None and key == "LAYER":
                layer = line[1]
            elif pin is not None and key == "RECT":
                numbers = [float(word) for word in line[1:] if word != ";" and word != "MASK"][-4:]
                macro.pin_rects[pin].append((layer, tuple(numbers)))
            elif key == "END" and len(line) > 1:
                if pin is not None and line[1] == pin:
                    pin = None
                elif line[1] == macro.name:
                    macro = None
                    pin = None
    return macros, site_heights.get("CoreSite", 3.78)


def def_tokens(path):
    with open(path) as stream:
        for line in stream:
            if "#" in line:
                line = line[:line.index("#")]
            for word in line.split():
                if word.endswith(";") and word != ";":
                    yield word[:-1]
                    yield ";"
                else:
                    yield word


def points_in(words, count=None):
    points = []
    index = 0
    while index < len(words) and (count is None or len(points) < count):
        if words[index] == "(":
            close = words.index(")", index)
            points.append(words[index + 1:close])
            index = close + 1
        else:
            index += 1
    return points


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(rects, box):
    xs = sorted({box[0], box[2]} | {x for rect in rects for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for rect in rects for y in (rect[1], rect[3]) if box[1] < y < box[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rects):
                return False
    return True


class Design:
    def __init__(self, path, macros, site_height):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.wires = []
        self.net_layers = defaultdict(set)
        self.net_pins = defaultdict(list)
        self.pin_net = {}
        self.macros = macros
        self.site_height = site_height
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        ending = False
        for word in def_tokens(path):
            if ending:
                ending = False
                if word == section or section is None or word == "DESIGN":
                    section = None
                    continue
            if not statement and word == "END":
                ending = True
                continue
            if word != ";":
                statement.append(word)
                continue
            if statement:
                if section is None and statement[0] in SECTIONS:
                    section = statement[0]
                elif section is None:
                    self.header(statement)
                elif statement[0] == "-":
                    self.member(section, statement)
            statement = []

    def scale(self, value):
        return float(value) / self.units

    def header(self, words):
        if words[0] == "UNITS":
            self.units = float(words[-1])
        elif words[0] == "DIEAREA":
            points = [(self.scale(x), self.scale(y)) for x, y in points_in(words)]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW" and words[2] == "CoreSite":
            x, y = self.scale(words[3]), self.scale(words[4])
            count = int(words[words.index("DO") + 1]) if "DO" in words else 1
            step = self.scale(words[words.index("STEP") + 1]) if "STEP" in words else 0.48
            self.rows.append((x, y, x + count * step, y + self.site_height))

    def member(self, section, words):
        if section == "COMPONENTS":
            self.component(words)
        elif section == "PINS":
            self.pin(words)
        elif section == "BLOCKAGES":
            self.blockage(words)
        elif section == "SPECIALNETS":
            self.net(words, special=True)
        elif section == "NETS":
            self.net(words, special=False)

    def component(self, words):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                place = (self.scale(words[index + 2]), self.scale(words[index + 3]), words[index + 5])
        self.components[name] = {"master": master, "place": place}

    def pin(self, words):
        name = words[1]
        info = {"net": None, "direction": "", "use": "SIGNAL", "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                info["net"] = words[index + 1]
            elif word == "DIRECTION":
                info["direction"] = words[index + 1]
            elif word == "USE":
                info["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                corners = [point[:2] for point in points_in(words[index + 2:], 2)]
                pending.append((layer, [(self.scale(x), self.scale(y)) for x, y in corners]))
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y = self.scale(words[index + 2]), self.scale(words[index + 3])
                orient = words[index + 5]
                for layer, corners in pending:
                    moved = [transform(cx, cy, orient) for cx, cy in corners]
                    xs = [x + cx for cx, _ in moved]
                    ys = [y + cy for _, cy in moved]
                    info["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                pending = []
            index += 1
        self.pins[name] = info

    def blockage(self, words):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        soft = "SOFT" in words or "PARTIAL" in words
        index = 0
        while index < len(words):
            if words[index] in ("RECT", "POLYGON"):
                points = []
                index += 1
                while index < len(words) and words[index] == "(":
                    points.append((self.scale(words[index + 1]), self.scale(words[index + 2])))
                    index += 4
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                self.blockages.append((kind, layer, soft, (min(xs), min(ys), max(xs), max(ys))))
            else:
                index += 1

    def net(self, words, special):
        name = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 1] != "*":
                self.net_pins[name].append((words[index + 1], words[index + 2]))
                self.pin_net[(words[index + 1], words[index + 2])] = name
            index = words.index(")", index) + 1
        layer = None
        width = 0.0
        last = None
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or word == "NEW":
                index += 1 if word == "NEW" else 2
                layer = words[index]
                if not special:
                    self.net_layers[name].add(layer)
                index += 1
                width = 0.0
                if special and re.match(r"^\d", words[index]):
                    width = self.scale(words[index])
                    index += 1
                last = None
            elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
                shape_layer = words[index + 2]
                corners = []
                index += 3
                while index < len(words) and words[index] == "(":
                    corners.append((self.scale(words[index + 1]), self.scale(words[index + 2])))
                    index += 4
                self.record(name, shape_layer, corners, special)
            elif word == "+":
                index += 3
            elif word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
            elif word == "(" and layer is not None:
                x = last[0] if words[index + 1] == "*" else self.scale(words[index + 1])
                y = last[1] if words[index + 2] == "*" else self.scale(words[index + 2])
                half = width / 2
                start = last or (x, y)
                self.record(name, layer, [(min(x, start[0]) - half, min(y, start[1]) - half),
                                          (max(x, start[0]) + half, max(y, start[1]) + half)], special)
                last = (x, y)
                index = words.index(")", index) + 1
            else:
                index += 1

    def record(self, net, layer, corners, special):
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        if xs and layer in METAL_BELOW_TOP:
            shapes = self.special_shapes if special else self.wires
            shapes.append((net, layer, (min(xs), min(ys), max(xs), max(ys))))

    def box(self, name):
        component = self.components[name]
        if component["place"] is None:
            return None
        x, y, orient = component["place"]
        macro = self.macros.get(component["master"])
        if macro is None:
            return None
        width, height = macro.width, macro.height
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        if not self.rows:
            return self.die
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.opened = 0
        self.passing = set()

    def check(self, name, problems, detail):
        key = f"floorplan/{name}"
        if problems and key in self.pending:
            self.opened += 1
            print(f"OPEN {name}: {detail} ({self.pending.pop(key)})")
        elif problems:
            self.failed += 1
            print(f"FAIL {name}: {detail}")
        else:
            self.passed += 1
            self.passing.add(name)
            print(f"PASS {name}: {detail}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     and {len(problems) - 20} more")

    def skip(self, name, reason):
        print(f"SKIP {name}: {reason}")

    def stale(self):
        for key in sorted(set(self.pending) & {f"floorplan/{name}" for name in self.passing}):
            self.failed += 1
            print(f"FAIL {key}: the pending row lists a check that passes, so it must go")


def read_pending(path):
    rows = {}
    if path and os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and words[0].startswith("floorplan/"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def is_standard_cell(macro):
    kind = macro.kind.split()
    if not kind or kind[0] != "CORE":
        return False
    if len(kind) > 1 and kind[1] in ("SPACER", "WELLTAP", "ENDCAP"):
        return False
    return not re.search(r"fill|decap|tap", macro.name)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def cell_area(design, problems):
    total = 0.0
    core = design.core()
    for name, component in design.components.items():
        macro = design.macros.get(component["master"])
        if macro is None:
            if component["master"] != CORR_TOP and component["place"] and inside(component["place"], core):
                problems.append(f"{name}: no LEF for {component['master']}")
            continue
        if is_standard_cell(macro):
            total += macro.width * macro.height
    return total


def check_utilization(report, chip, corr):
    problems = []
    core = chip.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = cell_area(chip, problems) + cell_area(corr, problems)
    memories = sum(chip.macros[c["master"]].width * chip.macros[c["master"]].height
                   for c in chip.components.values() if c["master"].startswith("RM_IHPSG13"))
    utilization = 100.0 * (cells + memories) / core_area
    low, high = TARGET_UTILIZATION - UTILIZATION_TOLERANCE, TARGET_UTILIZATION + UTILIZATION_TOLERANCE
    if not low <= utilization <= high:
        problems.append(f"{utilization:.1f}% lies outside {low:.1f}% to {high:.1f}%")
    report.check("utilization", problems,
                 f"{utilization:.1f}% ({cells:.0f} um2 of cells in both levels, {memories:.0f} um2 of SRAMs, "
                 f"core {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um; target {TARGET_UTILIZATION:.0f}% "
                 f"+/- {UTILIZATION_TOLERANCE})")


# The square core at which the cells of both levels and the SRAMs fill the target share, on the site and
# row grid, and the die around it with the floorplan's ring of 60 um margin, 180 um pads and 140 um of bond
# pads and seal ring on each side.
SITE_WIDTH = 0.48
RING_WIDTH = 380.0


def outline_at_target(chip, corr, site_height):
    problems = []
    cells = cell_area(chip, problems) + cell_area(corr, problems)
    memories = sum(chip.macros[c["master"]].width * chip.macros[c["master"]].height
                   for c in chip.components.values() if c["master"].startswith("RM_IHPSG13"))
    if problems:
        raise ValueError("; ".join(problems))
    side = math.sqrt((cells + memories) / (TARGET_UTILIZATION / 100.0))
    width = math.ceil(side / SITE_WIDTH - 1e-9) * SITE_WIDTH
    height = math.ceil(side / site_height - 1e-9) * site_height
    die = math.ceil(max(width, height) + 2 * RING_WIDTH)
    return cells, memories, width, height, die


def check_keep_out(report, chip):
    core = chip.core()
    width, height = core[2] - core[0], core[3] - core[1]
    keep_out = (core[2] - KEEP_OUT_FRACTION * width, core[3] - KEEP_OUT_FRACTION * height, core[2], core[3])
    inner = (keep_out[0] + GRID_TOLERANCE, keep_out[1] + GRID_TOLERANCE,
             keep_out[2] - GRID_TOLERANCE, keep_out[3] - GRID_TOLERANCE)
    problems = []
    for name in chip.components:
        box = chip.box(name)
        if box is not None and overlaps(box, keep_out):
            problems.append(f"instance {name} ({chip.components[name]['master']}) lies in it")
    for layer in METAL_BELOW_TOP:
        rects = [b[3] for b in chip.blockages if b[0] == "LAYER" and b[1] == layer and not b[2]]
        if not covers(rects, inner):
            problems.append(f"no routing blockage covers it on {layer}")
    placement = [b[3] for b in chip.blockages if b[0] == "PLACEMENT" and not b[2]]
    rows_inside = [row for row in chip.rows if overlaps(row, keep_out)]
    if rows_inside and not covers(placement, inner):
        problems.append(f"{len(rows_inside)} rows enter it without a placement blockage over it")
    for net, layer, rect in chip.special_shapes + chip.wires:
        if layer in METAL_BELOW_TOP and overlaps(rect, keep_out):
            problems.append(f"net {net} has {layer} inside it")
    report.check("keep-out", problems,
                 f"north-east corner ({keep_out[0]:.1f}, {keep_out[1]:.1f}) to ({keep_out[2]:.1f}, {keep_out[3]:.1f}) um "
                 f"is free of cells, and blocked on Metal1 to Metal5")


def pad_group(name):
    match = re.match(r"^u_pad_(.*?)\d*$", name)
    return match.group(1) if match else name


def check_pads(report, chip):
    die = chip.die
    problems = []
    found = defaultdict(list)
    for name, component in chip.components.items():
        if not component["master"].startswith("sg13g2_IOPad") or SUPPLY_PAD.match(name):
            continue
        box = chip.box(name)
        if box is None:
            problems.append(f"pad {name} is not placed")
            continue
        gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        side = min(gaps, key=gaps.get)
        along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
        found[side].append((along, pad_group(name), name))
    for side, order in PAD_ORDER.items():
        groups = [group for _, group, _ in sorted(found[side])]
        for group, name in [(g, n) for _, g, n in found[side] if g not in order]:
            problems.append(f"{name} lies on the {side} side")
        placed = [group for group in groups if group in order]
        ranks = [order.index(group) for group in placed]
        if ranks != sorted(ranks):
            problems.append(f"{side} side runs {' '.join(dict.fromkeys(placed))}, not {' '.join(order)}")
        missing = [group for group in order if group not in groups]
        if missing:
            problems.append(f"{side} side lacks {' '.join(missing)}")
    report.check("pads", problems, "each signal pad lies on its own side, in order from the south-west corner")


def pin_edge(macro):
    rects = [rect for pin, shapes in macro.pin_rects.items()
             if macro.pins.get(pin, {}).get("use", "SIGNAL") == "SIGNAL" for _, rect in shapes]
    if not rects:
        return None
    middle = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
    return "bottom" if middle < macro.height / 2 else "top"


def check_macros(report, chip):
    problems = []
    band = [name for name, c in chip.components.items() if c["master"] == CORR_TOP]
    if len(band) != 1 or chip.components[band[0]]["place"] is None:
        report.check("macros", ["the corr partition is missing or not placed"], "SRAM pin edges face the corr band")
        return
    band_box = chip.box(band[0])
    corr_y = (band_box[1] + band_box[3]) / 2 if band_box else chip.components[band[0]]["place"][1]
    count = 0
    for name, component in chip.components.items():
        if not component["master"].startswith("RM_IHPSG13") or component["place"] is None:
            continue
        count += 1
        macro = chip.macros[component["master"]]
        edge = pin_edge(macro)
        orient = component["place"][2]
        if orient in ("S", "FS"):
            edge = {"bottom": "top", "top": "bottom"}[edge]
        elif orient not in ("N", "FN"):
            problems.append(f"{name} is turned ({orient})")
            continue
        box = chip.box(name)
        wanted = "bottom" if (box[1] + box[3]) / 2 > corr_y else "top"
        if edge != wanted:
            problems.append(f"{name} ({orient}) has its pins on its {edge} edge, away from the band")
    if count != 9:
        problems.append(f"{count} SRAMs are placed, not 9")
    report.check("macros", problems, f"the pin edges of {count} SRAMs face the corr band")


def corr_edge(design, shape):
    die = design.die
    rect = shape[1]
    gaps = {"west": rect[0] - die[0], "east": die[2] - rect[2], "south": rect[1] - die[1], "north": die[3] - rect[3]}
    return min(gaps, key=gaps.get), (rect[0] + rect[2]) / 2 < (die[0] + die[2]) / 2


def check_corr_pins(report, corr):
    problems = []
    count = 0
    for name, info in corr.pins.items():
        if info["use"] in ("POWER", "GROUND") or not info["shapes"]:
            continue
        count += 1
        layers = {layer for layer, _ in info["shapes"]}
        if not layers <= CORR_SIGNAL_LAYERS:
            problems.append(f"pin {name} lies on {' '.join(sorted(layers))}")
        for pattern, edge, half in CORR_PIN_EDGES:
            if pattern.match(name):
                break
        else:
            problems.append(f"pin {name} belongs to no interface")
            continue
        side, west = corr_edge(corr, info["shapes"][0])
        if edge is not None and side != edge:
            problems.append(f"pin {name} lies on the {side} edge, not the {edge}")
        if half is not None and (half == "west") != west:
            problems.append(f"pin {name} lies outside the {half} half")
    report.check("corr-pins", problems, f"{count} signal pins lie on their interface's edge, on Metal1 to Metal3")


def check_corr_layers(report, corr):
    problems = []
    for net, layers in corr.net_layers.items():
        high = layers - CORR_SIGNAL_LAYERS
        if high:
            problems.append(f"net {net} uses {' '.join(sorted(high))}")
    if not corr.wires:
        report.skip("corr-routing", "no signal is routed yet")
        return
    report.check("corr-routing", problems, "signal nets use Metal1 to Metal3")

PASS_THROUGH = [
    (re.compile(r"^sg13g2_(buf|dlygate)"), "A", ["X"]),
    (re.compile(r"^sg13g2_inv"), "A", ["Y"]),
    (re.compile(r"^sg13g2_dl"), "D", ["Q"]),
    (re.compile(r"^sg13g2_IOPadIn"), "pad", ["p2c"]),
    (re.compile(r"^sg13g2_IOPadOut"), "c2p", ["pad"]),
]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


def output_pins(design, instance):
    master = design.components[instance]["master"]
    macro = design.macros.get(master)
    return [pin for pin, info in (macro.pins.items() if macro else []) if info["direction"] == "OUTPUT"]


def next_scan_inputs(design, nets, stop_ports):
    following = []
    end = None
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.net_pins.get(net, []):
            master = design.components.get(instance, {}).get("master", "")
            if instance == "PIN":
                end = pin if pin in stop_ports else end
            elif SCAN_FLOP.match(master) and pin == "SCD":
                following.append((instance, None))
            elif master == CORR_TOP and pin.startswith("scan_in"):
                following.append((instance, pin[len("scan_in"):].strip("[]")))
            else:
                for pattern, entry, exits in PASS_THROUGH:
                    if pattern.match(master) and pin == entry:
                        nets.extend(design.pin_net[(instance, exit)] for exit in exits if (instance, exit) in design.pin_net)
                        break
    return following, end


def trace_chain(design, start_net, stop_port, corr_chains, visited):
    flops = 0
    nets = [start_net]
    while True:
        following, end = next_scan_inputs(design, nets, {stop_port})
        if len(following) > 1:
            names = " ".join(instance for instance, _ in following[:4])
            raise ValueError(f"chain to {stop_port} forks after {flops} registers into {names}")
        if not following:
            return flops, end
        instance, corr_chain = following[0]
        if instance in visited and corr_chain is None:
            raise ValueError(f"{instance} lies on two chains or on a loop")
        visited.add(instance)
        if corr_chain is not None:
            if corr_chain not in corr_chains:
                raise ValueError(f"{instance}/scan_in[{corr_chain}] enters no chain of corr")
            flops += corr_chains[corr_chain]
            outputs = [f"scan_out[{corr_chain}]"]
        else:
            flops += 1
            outputs = output_pins(design, instance)
        nets = [design.pin_net[(instance, pin)] for pin in outputs if (instance, pin) in design.pin_net]


def chains(design, corr_chains):
    lengths = {}
    visited = set()
    for index in range(CHAIN_COUNT):
        start = design.pin_net.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            lengths[str(index)] = (0, None)
            continue
        lengths[str(index)] = trace_chain(design, start, f"scan_out[{index}]", corr_chains, visited)
    return lengths


def check_scan(report, chip, corr):
    try:
        corr_lengths = chains(corr, {})
        corr_chains = {index: flops for index, (flops, _) in corr_lengths.items()}
        lengths = chains(chip, corr_chains)
    except ValueError as error:
        report.check("scan-chains", [str(error)], "three chains from scan_in to scan_out")
        return
    if not any(flops for flops, _ in lengths.values()):
        report.skip("scan-chains", "the chains are not stitched yet")
        return
    problems = [f"chain {index} ends before scan_out[{index}] after {flops} registers"
                for index, (flops, end) in lengths.items() if end is None]
    counts = [flops for flops, _ in lengths.values()]
    spread = (max(counts) - min(counts)) / max(counts)
    if spread > CHAIN_SPREAD:
        problems.append(f"the longest chain is {100 * spread:.1f}% longer than the shortest")
    report.check("scan-chains", problems,
                 f"lengths {' '.join(str(c) for c in counts)} (corr {' '.join(str(c) for c in corr_chains.values())}), "
                 f"within {100 * CHAIN_SPREAD:.0f}%")


def default_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    ]


def main():
    global CORR_TOP
    parser = argparse.ArgumentParser(description="Check placed layouts against the floorplan and scan targets.")
    parser.add_argument("--chip", help="DEF of the chip", default=None)
    parser.add_argument("--corr", help="DEF of the corr partition", default=None)
    parser.add_argument("--lef", action="append", help="LEF files, in place of the kit's")
    parser.add_argument("--corr-top", default=CORR_TOP, help="module of the corr partition")
    parser.add_argument("--outline", action="store_true",
                        help="print the square outline at the target utilization from the DEFs of both levels")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(__file__), "..", "signoff", "pending"),
                        help="list of open items, whose floorplan/CHECK rows let those checks fail")
    arguments = parser.parse_args()
    CORR_TOP = arguments.corr_top
    if not arguments.chip and not arguments.corr:
        parser.error("name --chip, --corr or both")
    for path in (arguments.chip, arguments.corr):
        if path and not os.path.exists(path):
            parser.error(f"{path} does not exist")

    macros, site_height = read_lef(arguments.lef or default_lefs())
    report = Report(read_pending(arguments.pending))
    corr = Design(arguments.corr, macros, site_height) if arguments.corr else None
    if corr is not None and corr.die is not None:
        block = macros.setdefault(CORR_TOP, Macro(CORR_TOP))
        block.kind = "BLOCK"
        block.width, block.height = corr.die[2] - corr.die[0], corr.die[3] - corr.die[1]
    chip = Design(arguments.chip, macros, site_height) if arguments.chip else None

    if corr is not None:
        check_corr_pins(report, corr)
        check_corr_layers(report, corr)
    if chip is not None:
        check_keep_out(report, chip)
        check_pads(report, chip)
        check_macros(report, chip)
    if chip is not None and corr is not None:
        check_utilization(report, chip, corr)
        check_scan(report, chip, corr)
    else:
        report.skip("utilization", "needs the DEFs of both levels")
        report.skip("scan-chains", "needs the DEFs of both levels")

    if arguments.outline:
        if chip is None or corr is None:
            parser.error("--outline needs the DEFs of both levels")
        cells, memories, width, height, die = outline_at_target(chip, corr, site_height)
        print(f"outline at {TARGET_UTILIZATION:.0f}%: {cells:.0f} um2 of cells in both levels and {memories:.0f} um2 "
              f"of SRAMs give a core of {width:.2f} x {height:.2f} um and a die of {die} x {die} um")

    report.stale()
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed, {report.opened} open")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
