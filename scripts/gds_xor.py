#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files with the same top cell."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from decimal import Decimal

try:
    import klayout.db as db
except ImportError as error:
    print(f"gds-xor: failed: no klayout Python module in {sys.executable} ({error})", file=sys.stderr)
    sys.exit(1)

THREADS = 4
GDS_HEADER = bytes((0, 6, 0, 2))
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
COLUMNS = ("kind", "layer", "name", "old", "new", "xor_area_um2", "xor_count", "xor_box_um", "differs")


class CompareError(Exception):
    pass


def properties_names(path):
    """Layer names of the kit's layer properties file, by (layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        if not source:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not match:
            raise CompareError(f"unparsed layer source '{source}' in {path}")
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        words = text.split()
        if not words:
            continue
        if len(words) == 2 and words[1].lower() in PURPOSES:
            name = words[0] + PURPOSES[words[1].lower()]
        else:
            name = "_".join(words)
        names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise CompareError(f"{path} names no layer")
    return names


def technology_names(path):
    """Names of the LEF and DEF layer map in the kit's technology file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError(f"cannot read technology {path}: {error.strerror}")
    bodies = [body for body in re.findall(r"layer_map\(([^)]*)\)", text) if body.strip()]
    if len(bodies) != 1:
        raise CompareError(f"{path} has {len(bodies)} filled layer maps, not one")
    names = {}
    for entry in bodies[0].split(";"):
        match = re.fullmatch(r"\s*'([^':]+?)\s*:\s*(\d+)/(\d+)'\s*", entry)
        if not match:
            raise CompareError(f"unparsed layer map entry {entry.strip()} in {path}")
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    return names


def layer_names(platform_dir):
    # The properties file has the most layers; the layer map fills in the
    # ones it leaves unnamed, such as the die area.
    names = technology_names(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    names.update(properties_names(os.path.join(platform_dir, "KLayout", "asap7.lyp")))
    return names


def read_layout(path, role):
    if not os.path.isfile(path):
        raise CompareError(f"{role} GDS {path} does not exist")
    # KLayout reads other formats too, LEF and DEF among them
    with open(path, "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            raise CompareError(f"{role} file {path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        reason = str(error).splitlines()[0] if str(error) else "read error"
        raise CompareError(f"cannot read {role} GDS {path}: {reason}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{role} GDS {path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def cell_names(layout, top):
    return {layout.cell(index).name for index in top.called_cells()} | {top.name}


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def labels(layout, top, index):
    """Texts of one layer, flattened, by string and position."""
    found = Counter()
    cells = [layout.cell(cell) for cell in top.called_cells()] + [top]
    if not any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) for cell in cells):
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        position = iterator.trans() * shape.text_pos
        found[(shape.text_string, position.x, position.y)] += 1
        iterator.next()
    return found


def micron_area(area, dbu):
    value = (Decimal(area) * Decimal(repr(dbu)) ** 2).normalize()
    return format(value, "f")


def micron_box(box, dbu):
    return " ".join(f"{value * dbu:.4f}" for value in (box.left, box.bottom, box.right, box.top))


def compare_layer(key, old, new, store):
    """Shapes and texts of one layer in both files."""
    (old_layout, old_top, old_indexes), (new_layout, new_top, new_indexes) = old, new
    # A layer missing from one file is compared as an empty one
    old_index = old_indexes.get(key)
    if old_index is None:
        old_index = old_layout.layer(*key)
    new_index = new_indexes.get(key)
    if new_index is None:
        new_index = new_layout.layer(*key)

    # Shapes, merged; texts are left out of the regions
    old_region = db.Region(old_top.begin_shapes_rec(old_index), store)
    new_region = db.Region(new_top.begin_shapes_rec(new_index), store)
    shapes = {"old": old_region.count(), "new": new_region.count(), "area": 0, "count": 0, "box": None}
    difference = old_region ^ new_region
    if not difference.is_empty():
        flat = difference.dup()
        flat.flatten()
        flat.merge()
        shapes.update(area=flat.area(), count=flat.count(), box=flat.bbox())

    # Texts
    old_labels = labels(old_layout, old_top, old_index)
    new_labels = labels(new_layout, new_top, new_index)
    unmatched = (old_labels - new_labels) + (new_labels - old_labels)
    texts = {"old": sum(old_labels.values()), "new": sum(new_labels.values()), "count": sum(unmatched.values())}
    return shapes, texts


def run(arguments):
    platform_dir = arguments.platform_dir
    if not platform_dir:
        raise CompareError("no platform folder: set FLOW_HOME or give --platform-dir")
    names = layer_names(platform_dir)

    old_layout, old_top = read_layout(arguments.old, "old")
    new_layout, new_top = read_layout(arguments.new, "new")
    if old_top.name != new_top.name:
        raise CompareError(f"top cells differ: {old_top.name} in {arguments.old}, {new_top.name} in {arguments.new}")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise CompareError(f"database units differ: {old_layout.dbu} um in old, {new_layout.dbu} um in new")
    dbu = old_layout.dbu
    print(f"gds-xor: old {arguments.old}, new {arguments.new}, top cell {old_top.name}, "
          f"unit {dbu} um, {THREADS} threads")

    rows = []

    # Cell lists
    old_cells = cell_names(old_layout, old_top)
    new_cells = cell_names(new_layout, new_top)
    only_old = sorted(old_cells - new_cells)
    only_new = sorted(new_cells - old_cells)
    rows.append(("cells", "-", "-", len(old_cells), len(new_cells), "-", len(only_old) + len(only_new), "-",
                 "yes" if only_old or only_new else "no"))
    rows += [("cell", "-", name, 1, 0, "-", "-", "-", "yes") for name in only_old]
    rows += [("cell", "-", name, 0, 1, "-", "-", "-", "yes") for name in only_new]

    # Layers
    old_indexes = layer_indexes(old_layout)
    new_indexes = layer_indexes(new_layout)
    keys = sorted(set(old_indexes) | set(new_indexes))
    store = db.DeepShapeStore()
    store.threads = THREADS
    differing = []
    for key in keys:
        layer = f"{key[0]}/{key[1]}"
        name = names.get(key, "-")
        shapes, texts = compare_layer(key, (old_layout, old_top, old_indexes), (new_layout, new_top, new_indexes), store)
        shapes_differ = shapes["count"] > 0
        texts_differ = texts["count"] > 0 or texts["old"] != texts["new"]
        box = micron_box(shapes["box"], dbu) if shapes["box"] else "-"
        rows.append(("shapes", layer, name, shapes["old"], shapes["new"], micron_area(shapes["area"], dbu),
                     shapes["count"], box, "yes" if shapes_differ else "no"))
        if texts["old"] or texts["new"]:
            rows.append(("texts", layer, name, texts["old"], texts["new"], "-", texts["count"], "-",
                         "yes" if texts_differ else "no"))
        if shapes_differ or texts_differ:
            differing.append(name if name != "-" else layer)
            parts = []
            if shapes_differ:
                parts.append(f"XOR {micron_area(shapes['area'], dbu)} um2 in {shapes['count']} polygons "
                             f"within {box} um")
            if texts_differ:
                parts.append(f"labels {texts['old']} old, {texts['new']} new, {texts['count']} unmatched")
            print(f"layer {layer} {name} differs: {'; '.join(parts)}")

    # Report
    try:
        with open(arguments.report, "w") as handle:
            handle.write(f"# old {arguments.old}\n# new {arguments.new}\n")
            handle.write("\t".join(COLUMNS) + "\n")
            for row in rows:
                handle.write("\t".join(str(value) for value in row) + "\n")
    except OSError as error:
        raise CompareError(f"cannot write report {arguments.report}: {error.strerror}")

    if only_old or only_new:
        listed = []
        if only_old:
            listed.append(f"{len(only_old)} only in old ({' '.join(only_old[:10])}{' ...' if len(only_old) > 10 else ''})")
        if only_new:
            listed.append(f"{len(only_new)} only in new ({' '.join(only_new[:10])}{' ...' if len(only_new) > 10 else ''})")
        print(f"gds-xor: cell lists differ: {', '.join(listed)}")
    else:
        print(f"gds-xor: cell lists same, {len(old_cells)} cells")
    print(f"gds-xor: report {arguments.report}")
    if differing:
        print(f"gds-xor: {len(differing)} of {len(keys)} layers differ: {' '.join(differing)}")
    else:
        print(f"gds-xor: 0 of {len(keys)} layers differ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS to compare with it")
    parser.add_argument("--report", required=True, help="TSV report to write")
    flow_home = os.environ.get("FLOW_HOME", "")
    default_platform = os.path.join(flow_home, "platforms", "asap7") if flow_home else ""
    parser.add_argument("--platform-dir", default=default_platform,
                        help="ASAP7 platform folder with KLayout/asap7.lyp and asap7.lyt")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except CompareError as error:
        print(f"gds-xor: failed: {error}", file=sys.stderr)
        sys.exit(1)
    except Exception as error:
        reason = str(error).splitlines()[0] if str(error) else ""
        print(f"gds-xor: failed: {type(error).__name__}: {reason}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
