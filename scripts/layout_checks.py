import os
import re


class TableError(Exception):
    pass


class Report:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, item, problems, detail):
        if problems:
            self.failed += 1
            print(f"FAIL {item}: {detail}")
        else:
            self.passed += 1
            print(f"PASS {item}: {detail}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     and {len(problems) - 20} more")

    def fail(self, item, detail):
        self.failed += 1
        print(f"FAIL {item}: {detail}")

    def note(self, text):
        print(f"     {text}")

    def finish(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


# A session's table has a header, tab-separated rows and a closing row "end <count>", so that a
# table cut short by a failed session is never read as a complete one.
def read_table(path, columns, numeric=()):
    if not os.path.exists(path):
        raise TableError(f"{path} is missing")
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != list(columns):
        raise TableError(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 2:
            if number != len(lines) or fields[1] != str(len(rows)):
                raise TableError(f"{path} line {number}: the closing row does not match the {len(rows)} rows read")
            return rows
        if len(fields) != len(columns):
            raise TableError(f"{path} line {number}: {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        for column in numeric:
            try:
                row[column] = float(row[column])
            except ValueError:
                raise TableError(f"{path} line {number}: {column} '{row[column]}' is not a number") from None
        rows.append(row)
    raise TableError(f"{path} has no closing row, so its session stopped early")


def session_error(folder):
    path = os.path.join(folder, "session.log")
    if not os.path.exists(path):
        return "no session ran (no session.log)"
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("Error") or "[ERROR" in line:
                return line.strip()
    return ""


def kit_layers(lyp):
    if not os.path.exists(lyp):
        raise TableError(f"{lyp} is missing")
    with open(lyp) as stream:
        text = stream.read()
    layers = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", text):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise TableError(f"{lyp} names no layers")
    return layers


# KLayout draws the DEF's own shapes on the layers that the map gives, and the LEF files only
# name its cells and vias. Relative LEF paths would count from the DEF's folder.
def read_def(path, lefs, layer_map):
    import klayout.db as db

    for file in [path, layer_map] + lefs:
        if not os.path.exists(file):
            raise TableError(f"{file} is missing")
    options = db.LoadLayoutOptions()
    options.lefdef_config.map_file = os.path.abspath(layer_map)
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.net_property_name = "net"
    options.warn_level = 0
    layout = db.Layout()
    layout.read(path, options)
    return layout
