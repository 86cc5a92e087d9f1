#!/usr/bin/env python3
"""Routing layers of the seven-layer stack, in the layout's DEF and in its GDS."""

import os
import re
import sys

import klayout.db as db

CHECK = "layers"
ROUTING_LAYERS = {f"M{index}" for index in range(1, 8)}
CUT_LAYERS = {f"V{index}" for index in range(0, 7)}
REMOVED = ("M8", "M9", "V7", "V8")
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}
ROUTE_WORDS = {"SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE", "RECT", "VIRTUAL", "VIA"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHAPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
          "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def read_text(path):
    if not path or not os.path.isfile(path):
        fail(f"cannot read '{path}'")
    with open(path) as handle:
        return handle.read()


def lef_via_layers(lef_text):
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1\s*$", lef_text, re.M | re.S):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M))
    return vias


def def_sections(def_text):
    sections = {}
    for name in ("VIAS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", def_text, re.M | re.S)
        sections[name] = match.group(1) if match else None
    return sections


def def_via_layers(section):
    vias = {}
    for statement in section.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed VIAS entry '{' '.join(words[:6])}'")
        layers = set()
        for position, word in enumerate(words):
            if word in ("RECT", "POLYGON") and position + 1 < len(words):
                layers.add(words[position + 1])
            if word == "LAYERS":
                layers.update(words[position + 1:position + 4])
        if not layers:
            fail(f"via {words[1]} names no layer")
        vias[words[1]] = layers
    return vias


def route_layers(section, section_name, vias):
    """Wire layers and via layers of every net, by net use."""
    found = {}
    for statement in section.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed {section_name} entry '{' '.join(words[:6])}'")
        use = "SIGNAL"
        if "USE" in words:
            use = words[words.index("USE") + 1]
        layers = found.setdefault(use, set())
        in_route = False
        depth = 0
        position = 2
        while position < len(words):
            word = words[position]
            position += 1
            if word == "(":
                depth += 1
                continue
            if word == ")":
                depth -= 1
                continue
            if depth:
                continue
            if word in ROUTE_STARTS:
                in_route = True
                layers.add(words[position])
                position += 1
                continue
            if word == "+":
                if position >= len(words):
                    fail(f"{section_name} entry {words[1]} ends on '+'")
                keyword = words[position]
                if keyword in ("RECT", "POLYGON"):
                    layers.add(words[position + 1])
                in_route = keyword in ROUTE_WORDS or keyword in ROUTE_STARTS
                continue
            if not in_route:
                continue
            if word in ROUTE_WORDS or word in SHAPES or word in ORIENTATIONS or word == "*" or re.fullmatch(r"-?\d+", word):
                continue
            if word not in vias:
                fail(f"{section_name} entry {words[1]} uses via or word '{word}', which is not known")
            layers.update(vias[word])
    return found


def layer_map(lyt_text, path):
    """GDS layer and datatype of each name in the LEF and DEF layer map."""
    bodies = [body for body in re.findall(r"layer_map\(([^)]*)\)", lyt_text) if body.strip()]
    if len(bodies) != 1:
        fail(f"{path} has {len(bodies)} filled layer maps, not one")
    mapping = {}
    for entry in bodies[0].split(";"):
        match = re.fullmatch(r"\s*'([^':]+?)\s*:\s*(\d+)/(\d+)'\s*", entry)
        if not match:
            fail(f"unparsed layer map entry {entry.strip()} in {path}")
        mapping[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return mapping


def main():
    def_path = os.environ.get("LAYOUT_DEF", "")
    gds_path = os.environ.get("LAYOUT_GDS", "")
    tech_dir = os.environ.get("TECH_DIR", "")
    platform_dir = os.environ.get("PLATFORM_DIR", "")
    if not tech_dir or not platform_dir:
        fail("TECH_DIR and PLATFORM_DIR must be set")
    faults = []

    # Wires and vias of the DEF
    lef_vias = lef_via_layers(read_text(os.path.join(tech_dir, "asap7_tech_7m.lef")))
    sections = def_sections(read_text(def_path))
    for name, body in sections.items():
        if body is None:
            fail(f"{def_path} has no {name} section")
    vias = dict(lef_vias)
    vias.update(def_via_layers(sections["VIAS"]))
    print(f"layout  {def_path}")
    for section_name in ("NETS", "SPECIALNETS"):
        for use, layers in sorted(route_layers(sections[section_name], section_name, vias).items()):
            if not layers:
                continue
            print(f"{section_name:<12} {use:<8} {' '.join(sorted(layers))}")
            beyond = layers - ROUTING_LAYERS - CUT_LAYERS
            if beyond:
                faults.append(f"{section_name} {use} wires on {' '.join(sorted(beyond))}")
    routed = route_layers(sections["NETS"], "NETS", vias)
    if not any(layers & ROUTING_LAYERS for layers in routed.values()):
        print("note: the DEF holds no signal routing yet")

    # Layer maps: the built one must have lost the removed layers, the kit's
    # gives their GDS numbers.
    built_path = os.path.join(tech_dir, "asap7_7m.lyt")
    kit_path = os.path.join(platform_dir, "KLayout", "asap7.lyt")
    built = layer_map(read_text(built_path), built_path)
    kit = layer_map(read_text(kit_path), kit_path)
    removed = {name: number for name, number in kit.items() if name.split(".")[0] in REMOVED}
    missing = [layer for layer in REMOVED if layer not in kit]
    if missing:
        fail(f"the kit's layer map has no {' '.join(missing)}")
    for name, number in built.items():
        if name.split(".")[0] in REMOVED:
            faults.append(f"the built layer map still has {name}")
        if number in removed.values():
            faults.append(f"the built layer map puts {name} on {number[0]}/{number[1]}, a removed layer's number")
    removed_layers = {number[0] for number in removed.values()}

    # Shapes in the GDS
    layout = db.Layout()
    if not gds_path or not os.path.isfile(gds_path):
        fail(f"cannot read '{gds_path}'")
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells")
    names = {number: name for name, number in built.items()}
    names.update({number: name for name, number in removed.items()})
    print(f"GDS     {gds_path} (top cell {tops[0].name})")
    print("layer      name         shapes")
    for index in sorted(layout.layer_indexes(), key=lambda item: (layout.get_info(item).layer, layout.get_info(item).datatype)):
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        shapes = 0
        iterator = tops[0].begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes == 0:
            continue
        name = names.get(number, "(cell layer)")
        print(f"{info.layer:>4}/{info.datatype:<5} {name:<12} {shapes:>8}")
        if info.layer in removed_layers:
            faults.append(f"the GDS has {shapes} shapes on {info.layer}/{info.datatype} ({name})")

    if faults:
        fail("; ".join(faults))
    print(f"PASS {CHECK}: no wire above M7 in the DEF, no shape on {', '.join(REMOVED)} in the GDS")


if __name__ == "__main__":
    main()
