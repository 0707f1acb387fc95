import argparse
import os
import sys
from collections import Counter

from layout_checks import Report, TableError, kit_layers

# the kit's metal and via layers, which a metal-only change may touch in every purpose
WIRING = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
          "TopMetal1", "TopMetal2", "TopVia1", "TopVia2"}
SHOWN = 3


def read_gds(path):
    import klayout.db as db

    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise TableError(f"{path} cannot be read: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise TableError(f"{path} has {len(tops)} top cells, not one")
    return layout


def drawn(layout):
    top = layout.top_cell()
    return {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if not top.begin_shapes_rec(index).at_end()}


def where(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"


def main():
    parser = argparse.ArgumentParser(description="compare the base layers of a revision's GDS with its release's")
    parser.add_argument("--gds", required=True, help="GDS of the revision")
    parser.add_argument("--reference", required=True, help="GDS of the release")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, which name every layer")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    report = Report("check_base_layers")

    try:
        names = {source: name for name, source in kit_layers(arguments.lyp).items()}
        missing = sorted(WIRING - {name.split(".")[0] for name in names.values()})
        if missing:
            raise TableError(f"{arguments.lyp} names no {' '.join(missing)}, so it is not the kit's layer table")
        revision = read_gds(arguments.gds)
        release = read_gds(arguments.reference)
    except TableError as error:
        report.fail("base-layers/inputs", str(error))
        return report.finish()

    import klayout.db as db

    if revision.dbu != release.dbu or revision.top_cell().name != release.top_cell().name:
        report.fail("base-layers/inputs", f"{arguments.gds} has cell {revision.top_cell().name} at {revision.dbu} um, "
                    f"{arguments.reference} cell {release.top_cell().name} at {release.dbu} um")
        return report.finish()
    dbu = revision.dbu
    layouts = {"revision": (revision, drawn(revision)), "release": (release, drawn(release))}

    # a layer that the kit does not name can be neither compared nor passed over
    sources = set()
    for label, (layout, present) in layouts.items():
        for source in sorted(present):
            if source not in names:
                report.fail(f"base-layers/{source[0]}/{source[1]}",
                            f"the {label}'s layer {source[0]}/{source[1]} is not named in {arguments.lyp}")
        sources.update(present)
    sources &= names.keys()
    base = sorted(source for source in sources if names[source].split(".")[0] not in WIRING)
    skipped = sorted(source for source in sources if names[source].split(".")[0] in WIRING)

    # Polygons are stored whole, so that the counts are those of the files.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    store.max_vertex_count = 0
    store.max_area_ratio = 0
    for source in base:
        item = f"base-layers/{names[source]}"
        regions, texts = {}, {}
        for label, (layout, _) in layouts.items():
            index = layout.layer(*source)
            regions[label] = db.Region(layout.top_cell().begin_shapes_rec(index), store)
            shapes = db.Texts(layout.top_cell().begin_shapes_rec(index), store)
            texts[label] = Counter((text.string, text.x, text.y) for text in shapes.each())
        counts = {label: regions[label].count() + sum(texts[label].values()) for label in layouts}

        problems = []
        difference = regions["revision"] ^ regions["release"]
        if not difference.is_empty():
            boxes = []
            for polygon in difference.each():
                boxes.append(polygon.bbox())
                if len(boxes) == SHOWN:
                    break
            problems.append(f"{difference.count()} areas differ, as at " + "; ".join(where(box, dbu) for box in sorted(boxes)))
        for label, other in [("revision", "release"), ("release", "revision")]:
            extra = sorted((texts[label] - texts[other]).elements())
            if extra:
                string, x, y = extra[0]
                problems.append(f"{len(extra)} texts only in the {label}, as '{string}' at ({x * dbu:.3f}, {y * dbu:.3f}) um")
        if counts["revision"] != counts["release"]:
            problems.append(f"{counts['revision']} shapes in the revision, {counts['release']} in the release")
        if problems:
            detail = f"{source[0]}/{source[1]}, {counts['revision']} and {counts['release']} shapes"
        else:
            detail = f"{source[0]}/{source[1]}, {counts['revision']} shape{'s' if counts['revision'] != 1 else ''} in each"
        report.check(item, problems, detail)

    report.note(f"{len(base)} base layers compared")
    report.note(f"{len(skipped)} metal and via layers not compared: " + " ".join(names[source] for source in skipped))
    report.note(f"{len(names) - len(sources)} layers of the kit are drawn in neither GDS")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
