#!/usr/bin/env python3
import argparse
import ast
import json
import math
import os
import re
import subprocess
import sys

GATE_MODULE = "icg"
TEST_ENABLE = "scan_en"
CLOCK_NAME = re.compile(r"^(clk|clk_\w+|\w+_clk)$")
RESET_NAME = re.compile(r"^rst(_\w+)?_n$")


class ProofError(Exception):
    pass


# modules of a source tree: body text, parameters and instances
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(folder):
    if not os.path.isdir(folder):
        raise ProofError(f"{folder} is missing")
    modules = {}
    packages = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith((".sv", ".v")):
            continue
        text = strip_comments(open(os.path.join(folder, name)).read())
        for kind, module, body in re.findall(r"\b(module|package)\s+(\w+)(.*?)\bend\1\b", text, flags=re.S):
            table = modules if kind == "module" else packages
            if module in table:
                raise ProofError(f"{kind} {module} is defined twice in {folder}")
            table[module] = body
    if not modules:
        raise ProofError(f"{folder} holds no module")
    return modules, packages


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ProofError(f"unbalanced parentheses after: {text[start:start + 60]}")


def instances(body, known):
    found = []
    for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
        module = match.group(1)
        if module not in known:
            continue
        position = match.end()
        overrides = ""
        if match.group(2):
            close = balanced(body, match.end() - 1)
            overrides = body[match.end():close]
            position = close + 1
        name = re.match(r"\s*(\w+)\s*(\[[^\]]*\])?\s*\(", body[position:])
        if name:
            found.append((module, name.group(1), overrides))
    return found


# parameter values, as the instantiating module and its packages give them
LITERAL = re.compile(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)")


def to_python(expression):
    bases = {"b": 2, "o": 8, "d": 10, "h": 16}
    text = LITERAL.sub(lambda match: str(int(match.group(3).replace("_", ""), bases[match.group(2).lower()])),
                       expression)
    text = text.replace("$clog2", "clog2").replace("&&", " and ").replace("||", " or ")
    text = re.sub(r"!(?!=)", " not ", text)
    return re.sub(r"(?<![/])/(?![/])", "//", text)


def clog2(value):
    return 0 if value <= 1 else math.ceil(math.log2(value))


def evaluate(expression, names):
    code = to_python(expression.strip())
    tree = ast.parse(code, mode="eval")
    for node in ast.walk(tree):
        if isinstance(node, ast.Name) and node.id not in names and node.id != "clog2":
            raise ProofError(f"{expression.strip()}: {node.id} is not a known parameter")
        if isinstance(node, (ast.Attribute, ast.Lambda, ast.Subscript)):
            raise ProofError(f"{expression.strip()}: not a constant expression")
    return int(eval(compile(tree, "<parameter>", "eval"), {"__builtins__": {}, "clog2": clog2}, names))


def local_names(body, names):
    for name, expression in re.findall(r"\b(?:localparam|parameter)\b[^=;]*?\b(\w+)\s*=\s*([^;,)]+)", body):
        try:
            names[name] = evaluate(expression, names)
        except (ProofError, SyntaxError, ValueError, TypeError, ZeroDivisionError):
            pass
    return names


def scope(module, modules, packages):
    names = {}
    for package in re.findall(r"\bimport\s+(\w+)::\*", modules[module]):
        if package not in packages:
            raise ProofError(f"{module} imports {package}, which is not in the sources")
        local_names(packages[package], names)
    return local_names(modules[module], names)


def overrides(text, names, where):
    if not text.strip():
        return []
    values = []
    position = 0
    while position < len(text):
        match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(text, position)
        if not match:
            if text[position:].strip(" ,\n\t"):
                raise ProofError(f"{where}: parameters must be given by name: {text.strip()}")
            break
        close = balanced(text, match.end() - 1)
        try:
            values.append(f"{match.group(1)}={evaluate(text[match.end():close], names)}")
        except ProofError as error:
            raise ProofError(f"{where}: {error}") from None
        except (SyntaxError, ValueError, TypeError, ZeroDivisionError) as error:
            raise ProofError(f"{where}: {match.group(1)} cannot be evaluated ({error})") from None
        position = close + 1
    return values


# units: the instances of the top, with the clock gates below each
class Tree:
    def __init__(self, folder, top):
        self.modules, self.packages = read_modules(folder)
        if top not in self.modules:
            raise ProofError(f"{folder} has no module {top}")
        self.top = top
        self.children = {name: instances(body, self.modules) for name, body in self.modules.items()}

    def gates(self, module, path=""):
        found = []
        for child, name, _ in self.children[module]:
            if child == GATE_MODULE:
                found.append(path + name)
            else:
                found += self.gates(child, f"{path}{name}/")
        return found

    def units(self):
        names = scope(self.top, self.modules, self.packages)
        return [(name, module, overrides(text, names, f"{self.top}/{name}"))
                for module, name, text in self.children[self.top] if module != GATE_MODULE]


def write_units(path, rows, notes):
    with open(path, "w") as stream:
        for note in notes:
            stream.write(f"# {note}\n")
        for name, module, parameters, boxes in rows:
            stream.write("\t".join([name, module, " ".join(parameters) or "-", " ".join(boxes) or "-"]) + "\n")
    return 0


def list_units(arguments):
    candidate = Tree(arguments.rtl, arguments.top)
    golden = Tree(arguments.golden, arguments.top)
    released = {name: (module, parameters) for name, module, parameters in golden.units()}
    wanted = set(arguments.only.split())
    skipped = set(arguments.skip.split())
    known = {word for name, module, _ in candidate.units() for word in (name, module)} | {arguments.top}
    unknown = (wanted | skipped) - known
    if unknown:
        raise ProofError(f"no unit of {arguments.top} is named {', '.join(sorted(unknown))}")
    if skipped and not arguments.skip_reason:
        raise ProofError("units left out need a reason")

    rows = []
    ungated = []
    left_out = []
    own_gates = [path for path in candidate.gates(arguments.top) if "/" not in path]
    if own_gates and (not wanted or arguments.top in wanted):
        print(f"{arguments.top}: clock gates {', '.join(own_gates)} of its own, proved whole")
        rows.append((arguments.top, arguments.top, [], arguments.box))
    for name, module, parameters in candidate.units():
        if wanted and module not in wanted and name not in wanted:
            continue
        if module in skipped or name in skipped:
            left_out.append(f"{module} ({name})")
            continue
        gates = candidate.gates(module)
        if not gates:
            ungated.append(f"{module} ({name})")
            continue
        if name not in released:
            raise ProofError(f"{module} ({name}) is no instance of release 1.1's {arguments.top}")
        if released[name] != (module, parameters):
            raise ProofError(f"{name} is {' '.join([module, *parameters])}, where release 1.1 has "
                             f"{' '.join([released[name][0], *released[name][1]])}")
        print(f"{module} ({name}): clock gates {', '.join(gates)}")
        rows.append((name, module, parameters, []))
    notes = [f"not compared, no clock gate: {', '.join(ungated)}"] if ungated else []
    if left_out:
        notes.append(f"not compared, {arguments.skip_reason}: {', '.join(left_out)}")
    for note in notes:
        print(note)
    return write_units(arguments.output, rows, notes)


def whole_core(arguments):
    candidate = Tree(arguments.rtl, arguments.top)
    Tree(arguments.golden, arguments.top)
    print(f"{arguments.top} whole, with clock gates {', '.join(candidate.gates(arguments.top)) or 'none'}; "
          f"boxes: {', '.join(arguments.box) or 'none'}")
    return write_units(arguments.output, [(arguments.top, arguments.top, [], arguments.box)], [])


# ports of a flat reference, and the release's wrapper that takes the test enable
def read_ports(path, module):
    if not os.path.exists(path):
        raise ProofError(f"{path} is missing")
    text = strip_comments(open(path).read())
    match = re.search(rf"\bmodule\s+\\?{re.escape(module)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ProofError(f"{path} has no module {module}")
    order = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:signed\s+)?(\[[^\]]+\])?\s*([\w\\$.\[\]]+)\s*;",
                                             match.group(2), flags=re.M):
        ports[name] = (direction, width)
    missing = [name for name in order if name not in ports]
    if missing:
        raise ProofError(f"{path}: no direction for port {', '.join(missing)} of {module}")
    return [(name, *ports[name]) for name in order]


def write_wrapper(path, module, top, ports):
    lines = [f"module {top}({', '.join([name for name, _, _ in ports] + [TEST_ENABLE])});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  input {TEST_ENABLE};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {module} u_release ({connections});", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def describe_job(arguments):
    golden = read_ports(os.path.join(arguments.folder, arguments.golden), arguments.module)
    candidate = read_ports(os.path.join(arguments.folder, arguments.candidate), arguments.module)
    golden_names = {name for name, _, _ in golden}
    candidate_inputs = {name for name, direction, _ in candidate if direction == "input"}
    facts = {
        "golden_top": arguments.module,
        "golden_files": [arguments.golden],
        "candidate_top": arguments.module,
        "candidate_files": [arguments.netlist],
        "clocks": [name for name, direction, _ in golden if direction == "input" and CLOCK_NAME.match(name)],
        "resets": {name: 0 for name, direction, _ in golden if direction == "input" and RESET_NAME.match(name)},
        "held": {},
    }
    if TEST_ENABLE in candidate_inputs:
        facts["held"][TEST_ENABLE] = 0
        # the release has no test enable: a wrapper adds one that nothing reads
        if TEST_ENABLE not in golden_names:
            wrapper = os.path.join(os.path.dirname(arguments.golden), "release_top.v")
            facts["golden_top"] = f"{arguments.module}_release"
            facts["golden_files"].append(wrapper)
            write_wrapper(os.path.join(arguments.folder, wrapper), arguments.module, facts["golden_top"], golden)
    if not facts["clocks"]:
        raise ProofError(f"{arguments.module} has no clock input")
    json.dump(facts, sys.stdout, indent=1)
    print()
    return 0


# summary of the units' results
def describe_rtl(folder):
    def git(*words):
        return subprocess.run(["git", *words], capture_output=True, text=True).stdout.strip()

    root = git("rev-parse", "--show-toplevel")
    path = os.path.realpath(folder)
    if not root or os.path.commonpath([path, os.path.realpath(root)]) != os.path.realpath(root):
        return f"{path}, outside the repository"
    changed = git("status", "--porcelain", "--", folder)
    return f"{folder} at commit {git('rev-parse', '--short', 'HEAD')}" + (", with uncommitted changes" if changed else "")


def summarize(arguments):
    rows = []
    notes = []
    for number, line in enumerate(open(arguments.units), start=1):
        if line.startswith("# "):
            notes.append(line[2:].strip())
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise ProofError(f"{arguments.units} line {number}: not a unit line: {line.strip()}")
        rows.append(fields)

    lines = []
    failed = []
    for name, module, parameters, _ in rows:
        label = module if name == module else f"{module} ({name})"
        path = os.path.join(arguments.results, name, "result.json")
        try:
            result = json.load(open(path))
            passed = result["exit"] == 0 and result["passed"] is True
            text = (f"{'PASS' if passed else 'FAIL'} {label}: exit {result['exit']}, {result['verdict']}; "
                    f"check {result['check_seconds']:.1f} s, unit {result['unit_seconds']:.1f} s")
        except (OSError, ValueError, KeyError, TypeError) as error:
            passed = False
            text = f"FAIL {label}: no result ({path}: {error.__class__.__name__} {error})"
        if parameters != "-":
            text += f" [{parameters}]"
        lines.append(text)
        if not passed:
            failed.append(label)

    header = [f"golden: {arguments.golden}", f"gated RTL: {describe_rtl(arguments.rtl)}"] + notes
    verdict = (f"{len(rows) - len(failed)} of {len(rows)} units pass" if rows
               else "no unit holds a clock gate: nothing compared")
    if failed:
        verdict += f"; failed: {', '.join(failed)}"
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(header + lines + [verdict, ""]))
    print("\n".join(lines + [verdict]))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    units = commands.add_parser("units")
    units.add_argument("--rtl", required=True)
    units.add_argument("--golden", required=True)
    units.add_argument("--top", required=True)
    units.add_argument("--box", action="append", default=[])
    units.add_argument("--only", default="")
    units.add_argument("--skip", default="")
    units.add_argument("--skip-reason", default="")
    units.add_argument("--whole", action="store_true")
    units.add_argument("--output", required=True)

    job = commands.add_parser("job")
    job.add_argument("--folder", required=True)
    job.add_argument("--module", required=True)
    job.add_argument("--golden", required=True)
    job.add_argument("--candidate", required=True)
    job.add_argument("--netlist", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--units", required=True)
    summary.add_argument("--results", required=True)
    summary.add_argument("--golden", required=True)
    summary.add_argument("--rtl", required=True)
    summary.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "units":
            return whole_core(arguments) if arguments.whole else list_units(arguments)
        if arguments.command == "job":
            return describe_job(arguments)
        return summarize(arguments)
    except (ProofError, OSError) as error:
        print(f"gating proof: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
