import csv
import math
import re
from dataclasses import dataclass, field

SIDES = ("west", "south", "east", "north")
OUTWARD = {"west": (-1.0, 0.0), "south": (0.0, -1.0), "east": (1.0, 0.0), "north": (0.0, 1.0)}
ROTATED = {"W", "E", "FW", "FE"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
UNCONNECTED = "NC"


class InputError(Exception):
    pass


@dataclass
class Pad:
    side: str
    position: int
    instance: str
    signal: str
    cell: str = ""
    box: tuple = ()
    bond_pad: str = ""
    bond_box: tuple = ()
    net: str = ""
    lead: int = 0

    @property
    def centre(self):
        return centre_of(self.box)

    @property
    def bond_centre(self):
        return centre_of(self.bond_box) if self.bond_box else None


@dataclass
class Layout:
    path: str
    die: tuple = ()
    components: dict = field(default_factory=dict)
    connections: dict = field(default_factory=dict)


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from error


# LEF: size and class of each macro
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"size": None, "class": ""}
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
            elif name and words[0] == "CLASS" and len(words) > 1:
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                try:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError) as error:
                    raise InputError(f"{path}:{number}: unreadable SIZE of {name}") from error
    if not macros:
        raise InputError(f"no macro in {' '.join(paths)}")
    return macros


def unescape(name):
    return name.replace("\\", "")


# DEF statements one at a time. A net's statement is cut at its first option, because its wires can run
# to thousands of lines.
def statements(handle, cut):
    words = None
    keep = True
    for line in handle:
        text = line.strip()
        if words is None:
            if not text.startswith("-"):
                yield text.split()
                continue
            words, keep = [], True
        if keep:
            head = text
            if cut and text.startswith("+"):
                head, keep = "", False
            elif cut and " + " in text:
                head, keep = text.split(" + ", 1)[0], False
            words.extend(head.replace(";", " ").split())
        if text.endswith(";"):
            yield words
            words = None


def read_def(path):
    layout = Layout(path)
    units = None
    ended = False
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    with handle:
        try:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    if len(values) != 4 or not units:
                        raise InputError(f"{path}: unreadable DIEAREA (or no UNITS before it)")
                    layout.die = tuple(value / units for value in values)
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if not units:
                        raise InputError(f"{path}: {words[0]} comes before UNITS")
                    read_section(layout, handle, words[0], units)
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                    break
        except UnicodeDecodeError as error:
            raise InputError(f"cannot read {path}: {error}") from error
        except (IndexError, ValueError) as error:
            raise InputError(f"{path}: unreadable line ({error})") from error
    if not ended:
        raise InputError(f"{path} does not end with END DESIGN")
    if not layout.die:
        raise InputError(f"{path} has no DIEAREA")
    if not layout.components:
        raise InputError(f"{path} has no COMPONENTS")
    if not layout.connections:
        raise InputError(f"{path} has no NETS or SPECIALNETS")
    return layout


def read_section(layout, handle, section, units):
    for words in statements(handle, cut=section != "COMPONENTS"):
        if not words:
            continue
        if words[0] == "END":
            if words[1:] != [section]:
                raise InputError(f"{layout.path}: {section} ends with 'END {' '.join(words[1:])}'")
            return
        if words[0] != "-":
            raise InputError(f"{layout.path}: unreadable line in {section}: {' '.join(words)[:80]}")
        if section == "COMPONENTS":
            read_component(layout, words, units)
        else:
            net = unescape(words[1])
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:])):
                instance, pin = unescape(match.group(1)), match.group(2)
                if instance not in ("PIN", "*"):
                    layout.connections.setdefault(instance, {})[pin] = net
    raise InputError(f"{layout.path}: {section} does not end")


def read_component(layout, words, units):
    if len(words) < 3:
        raise InputError(f"{layout.path}: unreadable component {' '.join(words)}")
    name, master = unescape(words[1]), words[2]
    place = None
    for index, word in enumerate(words):
        if word in PLACEMENT and words[index + 1] == "(":
            place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
    layout.components[name] = {"master": master, "place": place}


def box_of(layout, macros, name):
    component = layout.components[name]
    macro = macros.get(component["master"])
    if macro is None or macro["size"] is None:
        raise InputError(f"no LEF size for {component['master']} of {name}")
    if component["place"] is None:
        return None
    x, y, orient = component["place"]
    width, height = macro["size"]
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def side_of(die, box):
    x, y = centre_of(box)
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def along(side, point):
    return point[1] if side in ("west", "east") else point[0]


def extent(side, box):
    return (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])


# pad plan: side, position from the south-west corner, instance, signal
def read_pad_plan(path):
    rows = []
    text = read_text(path)
    reader = csv.DictReader(text.splitlines())
    if reader.fieldnames != ["side", "position", "instance", "signal"]:
        raise InputError(f"{path}: header is {reader.fieldnames}, not side,position,instance,signal")
    for number, row in enumerate(reader, 2):
        if None in row or any(value is None or not value.strip() for value in row.values()):
            raise InputError(f"{path}:{number}: unreadable row")
        if row["side"] not in SIDES or not row["position"].isdigit():
            raise InputError(f"{path}:{number}: unknown side or position '{row['side']},{row['position']}'")
        rows.append(Pad(row["side"], int(row["position"]), row["instance"].strip(), row["signal"].strip()))
    if not rows:
        raise InputError(f"{path} has no pads")
    return rows


# list-tables of a reStructuredText file, as lists of rows of cell text
def rst_tables(path):
    tables = []
    rows = None
    indent = 0
    for line in read_text(path).splitlines():
        stripped = line.strip()
        depth = len(line) - len(line.lstrip())
        if stripped.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is None or not stripped or stripped.startswith(":"):
            continue
        elif stripped.startswith("* - "):
            indent = depth
            rows.append([stripped[4:]])
        elif rows and depth == indent + 2 and stripped.startswith("- "):
            rows[-1].append(stripped[2:])
        elif rows and depth >= indent + 4:
            rows[-1][-1] += " " + stripped
        else:
            rows = None
    return [table for table in tables if table]


def find_table(path, header):
    for table in rst_tables(path):
        if [cell.lower() for cell in table[0]] == [cell.lower() for cell in header]:
            return table[1:]
    raise InputError(f"{path} has no table with the header {', '.join(header)}")


def literal_names(cell):
    return re.findall(r"``([^`]+)``", cell)


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{base}[{bit}]" for bit in range(low, high + step, step)]


# ports of the chip with direction and side, from the interface's port table
def read_ports(path):
    ports = {}
    for row in find_table(path, ["Port", "Dir", "Side", "Clock", "Function"]):
        names = literal_names(row[0])
        directions = [word.strip() for word in row[1].split(",")]
        if not names or len(directions) not in (1, len(names)) or row[2] not in SIDES:
            raise InputError(f"{path}: unreadable port row '{row[0]}, {row[1]}, {row[2]}'")
        for index, name in enumerate(names):
            direction = directions[index if len(directions) > 1 else 0]
            for bit in expand(name):
                if bit in ports:
                    raise InputError(f"{path}: port {bit} is listed twice")
                ports[bit] = (direction, row[2])
    return ports


def number_of(cell, path):
    match = re.match(r"^\s*(-?\d+(\.\d+)?)", cell)
    if not match:
        raise InputError(f"{path}: '{cell}' is not a number")
    return float(match.group(1))


PACKAGE_ROWS = {"body": "body", "lead pitch": "pitch", "lead length": "lead_length", "lead width": "lead_width",
                "exposed pad": "exposed_pad"}
BOUND_ROWS = {"wire length": "length", "wire angle": "angle"}


# package outline and wire bounds, from the tables of the bonding document
def read_package(path):
    package = {}
    for row in find_table(path, ["Dimension", "Value (mm)", "Source"]):
        key = row[0].split(",")[0].strip().lower()
        if key in PACKAGE_ROWS:
            package[PACKAGE_ROWS[key]] = number_of(row[1], path) * 1000.0
    for row in find_table(path, ["Bound", "Least", "Most"]):
        key = row[0].split("(")[0].strip().lower()
        if key in BOUND_ROWS:
            scale = 1000.0 if "(mm)" in row[0] else 1.0
            package[BOUND_ROWS[key]] = (number_of(row[1], path) * scale, number_of(row[2], path) * scale)
    missing = [name for name in list(PACKAGE_ROWS.values()) + list(BOUND_ROWS.values()) if name not in package]
    if missing:
        raise InputError(f"{path}: the package or wire tables lack {', '.join(missing)}")
    return package


# Leads are numbered as seen from above, lead 1 at the top of the west side and counting anticlockwise,
# while the pad plan counts every side from its south-west end.
def lead_number(side, position, per_side):
    return {"west": per_side + 1 - position, "south": per_side + position,
            "east": 2 * per_side + position, "north": 4 * per_side + 1 - position}[side]


def lead_box(package, centre, side, position, per_side):
    offset = (position - (per_side + 1) / 2) * package["pitch"]
    half_body = package["body"] / 2
    inner = half_body - package["lead_length"]
    half_width = package["lead_width"] / 2
    x, y = centre
    if side == "west":
        return (x - half_body, y + offset - half_width, x - inner, y + offset + half_width)
    if side == "east":
        return (x + inner, y + offset - half_width, x + half_body, y + offset + half_width)
    if side == "south":
        return (x + offset - half_width, y - half_body, x + offset + half_width, y - inner)
    return (x + offset - half_width, y + inner, x + offset + half_width, y + half_body)


def pads_per_side(plan):
    counts = {side: sum(1 for pad in plan if pad.side == side) for side in SIDES}
    return max(counts.values())


# pad plan joined with the layout: each pad's cell and box, the bond pad on it and the bond pad's net
def join(plan, layout, macros):
    problems = []
    per_side = pads_per_side(plan)
    by_instance = {}
    for pad in plan:
        pad.lead = lead_number(pad.side, pad.position, per_side)
        if pad.instance in by_instance:
            problems.append(f"pad plan: {pad.instance} is listed twice")
        by_instance[pad.instance] = pad
        component = layout.components.get(pad.instance)
        if component is None:
            problems.append(f"pad plan: {pad.instance} ({pad.signal}) is not in {layout.path}")
            continue
        pad.cell = component["master"]
        pad.box = box_of(layout, macros, pad.instance)
        if pad.box is None:
            problems.append(f"{pad.instance} is not placed")
    for name, component in layout.components.items():
        if is_pad_cell(macros.get(component["master"])) and name not in by_instance:
            problems.append(f"pad cell {name} ({component['master']}) is not in the pad plan")
    placed = [pad for pad in plan if pad.box]
    for name, component in layout.components.items():
        if (macros.get(component["master"]) or {}).get("class") != "COVER":
            continue
        box = box_of(layout, macros, name)
        if box is None:
            problems.append(f"bond pad {name} is not placed")
            continue
        side = side_of(layout.die, box)
        middle = along(side, centre_of(box))
        hosts = [pad for pad in placed if side_of(layout.die, pad.box) == side
                 and extent(side, pad.box)[0] <= middle <= extent(side, pad.box)[1]]
        if len(hosts) != 1:
            problems.append(f"bond pad {name} at {point_text(centre_of(box))} lies on {len(hosts)} pad cells, not one")
            continue
        host = hosts[0]
        if host.bond_pad:
            problems.append(f"{host.instance} has two bond pads, {host.bond_pad} and {name}")
            continue
        host.bond_pad, host.bond_box = name, box
        host.net = layout.connections.get(name, {}).get("pad", "")
    return problems


def is_pad_cell(macro):
    return macro is not None and macro["class"].startswith("PAD") and macro["class"] != "PAD SPACER"


def point_text(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


# A wire runs from the bond pad's centre to the middle of its lead, with the die centred in the package.
def wire_of(pad, package, die, per_side):
    centre = centre_of(die)
    return pad.bond_centre, centre_of(lead_box(package, centre, pad.side, pad.position, per_side))


def length_and_angle(side, start, end):
    dx, dy = end[0] - start[0], end[1] - start[1]
    length = math.hypot(dx, dy)
    out_x, out_y = OUTWARD[side]
    normal = dx * out_x + dy * out_y
    tangential = abs(dx * out_y - dy * out_x)
    return length, math.degrees(math.atan2(tangential, normal))


def crosses(first, second):
    (a, b), (c, d) = first, second

    def turn(p, q, r):
        value = (q[0] - p[0]) * (r[1] - p[1]) - (q[1] - p[1]) * (r[0] - p[0])
        return 0 if abs(value) < 1e-9 else (1 if value > 0 else -1)

    def between(p, q, r):
        return min(p[0], q[0]) <= r[0] <= max(p[0], q[0]) and min(p[1], q[1]) <= r[1] <= max(p[1], q[1])

    turns = (turn(a, b, c), turn(a, b, d), turn(c, d, a), turn(c, d, b))
    if turns[0] * turns[1] < 0 and turns[2] * turns[3] < 0:
        return True
    return any(value == 0 and between(p, q, r) for value, (p, q, r) in
               zip(turns, ((a, b, c), (a, b, d), (c, d, a), (c, d, b))))
