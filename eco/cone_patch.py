#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of beaune_ptr.

Finds the endpoints (register inputs, macro inputs and output ports) whose
fan-in cone differs between the release netlist and the patched one, and
writes a Tcl file of edits that copies those cones into the routed database:
new cells and nets, new registers, and the endpoints moved onto the copied
logic. Registers, macros and ports are matched by name. Gate and net names
differ between the two netlists, so the cones are compared by structure,
with buffers skipped and cell names reduced to their function.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def bits_of(expression):
    """The bits of a connection, most significant first, as net names or constants."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(bits_of(part))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width, base, digits = int(constant[1]), constant[2], constant[3].replace("_", "")
        value = bin(int(digits, 16))[2:] if base == "h" else digits
        value = value.zfill(width)[-width:]
        return ["1'b" + bit for bit in value]
    select = re.fullmatch(r"(\\\S+|\w+)\s*\[(\d+)\]", expression)
    if select:
        return [f"{unescape(select[1])}[{select[2]}]"]
    return [unescape(expression)]


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    if current.strip():
        parts.append(current)
    return parts


def liberty_directions(files):
    """Output pins of every cell with their Liberty functions."""
    outputs = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*([^}]*?)direction\s*:\s*\"?(\w+)", body, re.S):
                if pin[3] == "output":
                    rest = body[pin.end():]
                    following = re.search(r"\bpin\s*\(", rest)
                    rest = rest[:following.start()] if following else rest
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest)
                    pins[pin[1]] = function[1] if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*\"?(\w+)", body, re.S):
                if bus[2] == "output":
                    pins[bus[1]] = None
            outputs.setdefault(cell[1], pins)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.ports = {}
        for kind, high, low, name in DECLARATION.findall(body):
            if kind in ("input", "output"):
                name = unescape(name)
                if high:
                    for index in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{index}]"] = kind
                else:
                    self.ports[name] = kind
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = unescape(name)
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                bits = bits_of(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - position}]"] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in outputs.get(master, ()) or base in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}
        for left, right in ASSIGN.findall(body):
            for target, source in zip(bits_of(left), bits_of(right)):
                self.aliases[target] = source
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)

    def source(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net


def function_of(master):
    return re.sub(r"x\w+_ASAP7_75t_\w+$", "", master)


SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeregfile)")
BUFFERS = re.compile(r"^(BUF|HB)")


PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


def random_pattern(leaf):
    """The same pattern for a leaf of either netlist, drawn from its name."""
    import hashlib
    seed = hashlib.sha256(repr(leaf).encode()).digest()
    import random
    return random.Random(seed).getrandbits(PATTERNS)


def evaluate(function, values):
    """A Liberty function over pattern integers."""
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: f"values['{word[1]}']", expression)
    return eval(expression, {"values": values}) & MASK


class Cones:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.leaves = {}

    def leaf(self, net):
        """What a net is when it ends a cone, or None for logic."""
        net = self.netlist.source(net)
        if net.startswith("1'b"):
            return ("const", net[-1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("open", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        master = self.netlist.cells[name][0]
        if SEQUENTIAL.match(master):
            return ("cell", name, pin)
        if master.startswith("TIE"):
            return ("const", "1" if master.startswith("TIEHI") else "0")
        return None

    def value(self, net):
        """The net's value over the random leaf patterns, as one integer of PATTERNS bits."""
        net = self.netlist.source(net)
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                result = MASK if leaf[1] == "1" else 0
            else:
                result = random_pattern(leaf)
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            function = self.functions[master][pin]
            if function is None:
                sys.exit(f"cone_patch: no Liberty function for {master}/{pin}")
            values = {p: self.value(n) for p, n in pins.items() if p not in self.functions[master]}
            result = evaluate(function, values)
        self.memo[net] = result
        return result

    def support(self, net):
        """The leaves that a net's cone reads, constants aside."""
        net = self.netlist.source(net)
        if net in self.leaves:
            return self.leaves[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = frozenset() if leaf[0] == "const" else frozenset([leaf])
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            result = frozenset().union(*(self.support(n) for p, n in pins.items() if p not in self.functions[master]))
        self.leaves[net] = result
        return result

    def endpoints(self):
        """Each input pin of a register, clock gate or macro, and each output port, with its net."""
        found = {}
        for name, (master, pins) in self.netlist.cells.items():
            if SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if (name, pin) != self.netlist.driver.get(self.netlist.source(net)):
                        found[(name, pin)] = net
        for port, kind in self.netlist.ports.items():
            if kind == "output":
                found[("port", port)] = port
        return found

    def cone(self, net, cells):
        """Combinational cells behind a net, up to registers, macros, ports and constants."""
        net = self.netlist.source(net)
        if self.leaf(net) is not None:
            return
        name, pin = self.netlist.driver[net]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.netlist.cells[name]
        for p, n in pins.items():
            if p not in self.functions[master]:
                self.cone(n, cells)


def tcl_word(text):
    return "{" + text + "}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, for pin directions")
    parser.add_argument("--tcl", required=True, help="edits to write")
    parser.add_argument("--report", required=True, help="changed endpoints and cone sizes")
    arguments = parser.parse_args()

    outputs = liberty_directions(arguments.lib)
    old, new = Netlist(arguments.old, outputs), Netlist(arguments.new, outputs)
    old_cones, new_cones = Cones(old, outputs), Cones(new, outputs)
    old_ends, new_ends = old_cones.endpoints(), new_cones.endpoints()

    # Changed endpoints
    changed = {}
    for key, net in sorted(new_ends.items()):
        # Random patterns rarely reach a rule that needs many leaves to agree
        # (a small elapsed count with high epoch bits set), so a cone that
        # reads other leaves counts as changed too.
        if key not in old_ends or old_cones.value(old_ends[key]) != new_cones.value(net) \
                or old_cones.support(old_ends[key]) != new_cones.support(net):
            changed[key] = net
    removed = sorted(key for key in old_ends if key not in new_ends)
    new_cells = sorted(name for name in new.cells if name not in old.cells and SEQUENTIAL.match(new.cells[name][0]))
    gone_cells = sorted(name for name in old.cells if name not in new.cells and SEQUENTIAL.match(old.cells[name][0]))
    if removed or gone_cells:
        sys.exit(f"cone_patch: the patched netlist drops registers or endpoints: {(removed + gone_cells)[:5]}")

    # Cones to copy
    cone = set()
    for key, net in changed.items():
        new_cones.cone(net, cone)
    cone = sorted(cone)

    # Edits
    net_names = {}

    def reference(net):
        """A net of the copy: an existing driver in the database, a constant, or a new net."""
        net = new.source(net)
        leaf = new_cones.leaf(net)
        if leaf is None:
            return ("new", net_names.setdefault(net, f"eco1_net_{len(net_names)}"))
        if leaf[0] == "cell" and leaf[1] in new_cells:
            return ("new", net_names.setdefault(net, f"eco1_net_{len(net_names)}"))
        return leaf

    lines = ["# Generated by eco/cone_patch.py from the two synthesized netlists; not to be edited"]
    for name in new_cells:
        master, pins = new.cells[name]
        sibling = sibling_of(name, old)
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            connections += [pin, format_reference(reference(net))]
        if (name, "CLK") not in new_ends or new_cones.value(new.cells[name][1]["CLK"]) != old_cones.value(old.cells[sibling][1]["CLK"]):
            sys.exit(f"cone_patch: the clock of {name} is not that of {sibling}")
        lines.append(f"eco_register {tcl_word(name)} {master} {tcl_word(sibling)} {{{' '.join(connections)}}}")
    for name in cone:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, format_reference(reference(net))]
        lines.append(f"eco_cell eco1_cell_{cone.index(name)} {master} {{{' '.join(connections)}}}")
    for (name, pin), net in sorted(changed.items()):
        if name in new_cells:
            continue
        kind = "port" if name == "port" else "cell"
        lines.append(f"eco_endpoint {kind} {tcl_word(pin if kind == 'port' else name)} {tcl_word(pin)} {format_reference(reference(net))}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    with open(arguments.report, "w") as report:
        report.write(f"registers added\t{len(new_cells)}\n")
        report.write(f"endpoints changed\t{len(changed)}\n")
        report.write(f"cone cells\t{len(cone)}\n")
        report.write(f"cone nets\t{len(net_names)}\n")
        for (name, pin) in sorted(changed):
            report.write(f"endpoint\t{name}\t{pin}\n")
    print(f"cone_patch: {len(new_cells)} registers added, {len(changed)} endpoints changed, {len(cone)} cells in their cones")


def sibling_of(name, old):
    """The release register of the same name with the nearest lower bit."""
    match = re.fullmatch(r"(.*)\[(\d+)\](.*)", name)
    if not match:
        sys.exit(f"cone_patch: new register {name} has no bit index")
    for index in range(int(match[2]) - 1, -1, -1):
        for suffix in (match[3], "$_DFF_P_", "$_DFFE_PP_"):
            candidate = f"{match[1]}[{index}]{suffix}"
            if candidate in old.cells:
                return candidate
    sys.exit(f"cone_patch: new register {name} has no sibling in the release netlist")


def format_reference(reference):
    return "{" + " ".join(str(part) for part in reference) + "}"


if __name__ == "__main__":
    main()
