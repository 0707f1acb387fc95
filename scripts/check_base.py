import argparse
import hashlib
import os
import re
import sys

from layout_checks import Report

FIGURE = re.compile(r"([0-9a-f]{64}) [ *]([^/\s]+)/(\S+)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="compare rebuilt views with the checksums of a release")
    parser.add_argument("figures", help="sha256sum lines, LEVEL/FILE, with # comments")
    parser.add_argument("--folder", action="append", default=[], metavar="LEVEL=DIR",
                        help="folder that holds the rebuilt files of a level")
    arguments = parser.parse_args()
    report = Report("check_base")

    folders = {}
    for entry in arguments.folder:
        level, _, folder = entry.partition("=")
        if not level or not folder:
            report.fail("base/arguments", f"--folder {entry} is not LEVEL=DIR")
        folders[level] = folder

    if not os.path.exists(arguments.figures):
        report.fail("base/figures", f"{arguments.figures} is missing")
        return report.finish()
    figures = []
    with open(arguments.figures) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = FIGURE.fullmatch(line)
            if not match:
                report.fail("base/figures", f"{arguments.figures} line {number} is not a checksum and LEVEL/FILE")
                continue
            figures.append(match.groups())
    if not figures:
        report.fail("base/figures", f"{arguments.figures} holds no checksum")

    for expected, level, name in figures:
        item = f"base/{level}/{name}"
        if level not in folders:
            report.fail(item, f"no --folder for level {level}")
            continue
        path = os.path.join(folders[level], name)
        if not os.path.isfile(path):
            report.fail(item, f"{path} is missing")
            continue
        found = sha256(path)
        if found == expected:
            report.check(item, [], f"{path} sha256 {found}")
        else:
            report.fail(item, f"{path} sha256 {found}, the release's {expected}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
