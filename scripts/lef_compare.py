#!/usr/bin/env python3
"""Differences between two LEF abstracts of a block."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_STATEMENTS = {"FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
CLASSES = {"COVER", "RING", "BLOCK", "PAD", "CORE", "ENDCAP"}
DIRECTIONS = {("INPUT",), ("OUTPUT",), ("OUTPUT", "TRISTATE"), ("INOUT",), ("FEEDTHRU",)}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
# Words that open a statement or block; inside another statement they mean a missing semicolon
RESERVED = {"END", "MACRO", "PIN", "PORT", "OBS", "LAYER", "RECT", "POLYGON", "PATH", "VIA", "DIRECTION", "USE",
            "CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SHAPE"}
SHOWN_SHAPES = 4


class LefError(Exception):
    pass


class Reader:
    """Words of a LEF file with their line numbers; comments are dropped."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise LefError(f"cannot read {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise LefError(f"{path} is not a text file")
        self.path = path
        self.words = []
        for number, line in enumerate(lines, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                self.words.append((word, number))
        self.position = 0

    def error(self, message, line=None):
        if line is None:
            line = self.words[min(self.position, len(self.words) - 1)][1] if self.words else 0
        return LefError(f"{self.path} line {line}: {message}")

    def at_end(self):
        return self.position >= len(self.words)

    def next(self, context):
        if self.at_end():
            raise self.error(f"file ends inside {context}")
        word, line = self.words[self.position]
        self.position += 1
        return word, line

    def statement(self, context, allowed=()):
        """Words up to the next semicolon."""
        words = []
        while True:
            word, line = self.next(context)
            if word == ";":
                return words
            if word in RESERVED and word not in allowed:
                raise self.error(f"'{word}' inside a statement of {context}: missing ';'?", line)
            words.append(word)

    def end(self, name, context):
        word, line = self.next(context)
        if word != name:
            raise self.error(f"'END {name}' expected, found 'END {word}'", line)


def number(reader, word, line):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise reader.error(f"'{word}' is not a number", line)
    if not value.is_finite():
        raise reader.error(f"'{word}' is not a number", line)
    return value


def text(value):
    return format(value.normalize(), "f")


def shape_area(shape):
    _, kind, _, coordinates = shape
    if kind == "RECT":
        left, bottom, right, top = coordinates
        return (right - left) * (top - bottom)
    points = list(zip(coordinates[0::2], coordinates[1::2]))
    twice = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2


def shape_text(shape):
    layer, kind, mask, coordinates = shape
    masked = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{masked} {' '.join(text(value) for value in coordinates)}"


def read_shapes(reader, context):
    """Layers and shapes of a PORT or OBS, up to its END."""
    shapes = []
    port_class = ""
    layer = None
    while True:
        word, line = reader.next(context)
        if word == "END":
            return shapes, port_class
        if word == "CLASS" and context.startswith("PORT"):
            port_class = " ".join(reader.statement(context))
            continue
        if word == "LAYER":
            words = reader.statement(context)
            if not words:
                raise reader.error("LAYER without a name", line)
            options = words[1:]
            while options:
                if options[0] == "EXCEPTPGNET":
                    options = options[1:]
                elif options[0] in ("SPACING", "DESIGNRULEWIDTH") and len(options) >= 2:
                    number(reader, options[1], line)
                    options = options[2:]
                else:
                    raise reader.error(f"unexpected '{options[0]}' in LAYER {words[0]}", line)
            layer = " ".join(words)
            continue
        if word in ("RECT", "POLYGON"):
            if layer is None:
                raise reader.error(f"{word} before any LAYER", line)
            words = reader.statement(context)
            mask = ""
            if words and words[0] == "MASK":
                if len(words) < 2:
                    raise reader.error(f"{word} MASK without a number", line)
                mask = words[1]
                words = words[2:]
            values = [number(reader, value, line) for value in words]
            if word == "RECT":
                if len(values) != 4:
                    raise reader.error(f"RECT with {len(values)} numbers, not 4", line)
                left, right = sorted(values[0::2])
                bottom, top = sorted(values[1::2])
                shapes.append((layer, "RECT", mask, (left, bottom, right, top)))
            else:
                if len(values) < 6 or len(values) % 2:
                    raise reader.error(f"POLYGON with {len(values)} numbers", line)
                shapes.append((layer, "POLYGON", mask, tuple(values)))
            continue
        if word in ("PATH", "VIA", "WIDTH", "ITERATE"):
            raise reader.error(f"{word} shapes are not compared by this script", line)
        raise reader.error(f"unexpected '{word}' in {context}", line)


def read_pin(reader, name):
    pin = {"direction": None, "use": None, "ports": [], "other": []}
    context = f"PIN {name}"
    while True:
        word, line = reader.next(context)
        if word == "END":
            reader.end(name, context)
            return pin
        if word == "DIRECTION":
            words = tuple(reader.statement(context))
            if words not in DIRECTIONS:
                raise reader.error(f"unknown DIRECTION '{' '.join(words)}'", line)
            pin["direction"] = " ".join(words)
        elif word == "USE":
            words = reader.statement(context)
            if len(words) != 1 or words[0] not in USES:
                raise reader.error(f"unknown USE '{' '.join(words)}'", line)
            pin["use"] = words[0]
        elif word == "PORT":
            shapes, port_class = read_shapes(reader, f"PORT of pin {name}")
            pin["ports"].append((port_class, tuple(sorted(shapes))))
        elif word in PIN_STATEMENTS:
            pin["other"].append(" ".join([word] + reader.statement(context)))
        elif word.startswith("ANTENNA"):
            pin["other"].append(" ".join([word] + reader.statement(context, allowed={"LAYER"})))
        else:
            raise reader.error(f"unexpected '{word}' in {context}", line)


def read_macro(reader, name):
    macro = {"name": name, "class": None, "origin": None, "size": None, "pins": {}, "obstructions": [], "other": []}
    context = f"MACRO {name}"
    while True:
        word, line = reader.next(context)
        if word == "END":
            reader.end(name, context)
            return macro
        if word == "CLASS":
            words = reader.statement(context)
            if not words or words[0] not in CLASSES:
                raise reader.error(f"unknown CLASS '{' '.join(words)}'", line)
            macro["class"] = " ".join(words)
        elif word == "ORIGIN":
            words = reader.statement(context)
            if len(words) != 2:
                raise reader.error("ORIGIN needs two numbers", line)
            macro["origin"] = tuple(number(reader, value, line) for value in words)
        elif word == "SIZE":
            words = reader.statement(context)
            if len(words) != 3 or words[1] != "BY":
                raise reader.error("SIZE needs 'width BY height'", line)
            macro["size"] = (number(reader, words[0], line), number(reader, words[2], line))
        elif word == "PIN":
            pin_name, _ = reader.next(context)
            if pin_name in macro["pins"]:
                raise reader.error(f"pin {pin_name} is defined twice", line)
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            shapes, _ = read_shapes(reader, f"OBS of {name}")
            macro["obstructions"] += shapes
        elif word in MACRO_STATEMENTS:
            macro["other"].append(" ".join([word] + reader.statement(context)))
        else:
            raise reader.error(f"unexpected '{word}' in {context}", line)


def read_lef(path):
    reader = Reader(path)
    library = []
    macros = []
    while not reader.at_end():
        word, line = reader.next("the library")
        if word in LIBRARY_STATEMENTS:
            library.append(" ".join([word] + reader.statement(word)))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while True:
                inner, _ = reader.next(word)
                if inner == "END":
                    reader.end(word, word)
                    break
                library.append(" ".join([word, inner] + reader.statement(word)))
        elif word == "MACRO":
            name, _ = reader.next("MACRO")
            macros.append(read_macro(reader, name))
        elif word == "END":
            reader.end("LIBRARY", "the library")
            if not reader.at_end():
                raise reader.error(f"'{reader.words[reader.position][0]}' after END LIBRARY")
        else:
            raise reader.error(f"unexpected '{word}'", line)
    if len(macros) != 1:
        raise LefError(f"{path} has {len(macros)} macros, not one")
    macro = macros[0]
    macro["library"] = library
    return macro


def by_layer(shapes):
    layers = {}
    for shape in shapes:
        layers.setdefault(shape[0], []).append(shape)
    return layers


def listed(items):
    shown = "; ".join(items[:SHOWN_SHAPES])
    return shown + (f"; and {len(items) - SHOWN_SHAPES} more" if len(items) > SHOWN_SHAPES else "")


def compare_lists(label, old, new):
    differences = []
    old_count, new_count = Counter(old), Counter(new)
    for item in sorted((old_count - new_count).elements()):
        differences.append(f"{label} only in old: {item}")
    for item in sorted((new_count - old_count).elements()):
        differences.append(f"{label} only in new: {item}")
    return differences


def compare_pin(name, old, new):
    differences = []
    for field in ("direction", "use"):
        if old[field] != new[field]:
            differences.append(f"pin {name} {field.upper()}: {old[field]} in old, {new[field]} in new")
    differences += compare_lists(f"pin {name} statement", old["other"], new["other"])
    if sorted(old["ports"]) == sorted(new["ports"]):
        return differences
    old_shapes = Counter(shape for _, shapes in old["ports"] for shape in shapes)
    new_shapes = Counter(shape for _, shapes in new["ports"] for shape in shapes)
    only_old = sorted((old_shapes - new_shapes).elements())
    only_new = sorted((new_shapes - old_shapes).elements())
    parts = []
    if len(old["ports"]) != len(new["ports"]):
        parts.append(f"{len(old['ports'])} ports in old, {len(new['ports'])} in new")
    if only_old:
        parts.append(f"only in old {listed([shape_text(shape) for shape in only_old])}")
    if only_new:
        parts.append(f"only in new {listed([shape_text(shape) for shape in only_new])}")
    if not parts:
        parts.append("same shapes, grouped in other ports or with another port CLASS")
    differences.append(f"pin {name} ports differ: {', '.join(parts)}")
    return differences


def compare(old, new):
    differences = []
    if old["name"] != new["name"]:
        differences.append(f"macro name: {old['name']} in old, {new['name']} in new")
    differences += compare_lists("library statement", old["library"], new["library"])
    if old["class"] != new["class"]:
        differences.append(f"CLASS: {old['class']} in old, {new['class']} in new")
    for field, label in (("size", "SIZE"), ("origin", "ORIGIN")):
        values = []
        for macro in (old, new):
            value = macro[field]
            values.append(f"{text(value[0])} {'BY ' if field == 'size' else ''}{text(value[1])}" if value else "not given")
        if (old[field] or ()) != (new[field] or ()):
            differences.append(f"{label}: {values[0]} in old, {values[1]} in new")
    differences += compare_lists("macro statement", old["other"], new["other"])

    # Pins
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append(f"pin {name} only in old")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append(f"pin {name} only in new")
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        differences += compare_pin(name, old["pins"][name], new["pins"][name])

    # Obstructions: the summed area counts overlaps twice
    old_layers, new_layers = by_layer(old["obstructions"]), by_layer(new["obstructions"])
    for layer in sorted(set(old_layers) | set(new_layers)):
        old_shapes, new_shapes = old_layers.get(layer, []), new_layers.get(layer, [])
        same = Counter(old_shapes) == Counter(new_shapes)
        line = (f"OBS {layer}: {len(old_shapes)} shapes {text(sum(map(shape_area, old_shapes), Decimal(0)))} um2 in old, "
                f"{len(new_shapes)} shapes {text(sum(map(shape_area, new_shapes), Decimal(0)))} um2 in new")
        if same:
            print(f"{line}, identical")
        else:
            differences.append(f"{line}, differ")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="LEF of the earlier release")
    parser.add_argument("new", help="LEF to compare with it")
    arguments = parser.parse_args()
    try:
        old = read_lef(arguments.old)
        new = read_lef(arguments.new)
    except LefError as error:
        print(f"lef-compare: failed: {error}", file=sys.stderr)
        sys.exit(1)
    for role, path, macro in (("old", arguments.old, old), ("new", arguments.new, new)):
        shapes = sum(len(shapes) for pin in macro["pins"].values() for _, shapes in pin["ports"])
        print(f"lef-compare: {role} {path}: macro {macro['name']}, {len(macro['pins'])} pins with {shapes} port shapes, "
              f"{len(macro['obstructions'])} OBS shapes")
    differences = compare(old, new)
    for difference in differences:
        print(difference)
    if differences:
        print(f"lef-compare: {len(differences)} differences")
    else:
        print("lef-compare: identical")


if __name__ == "__main__":
    main()
