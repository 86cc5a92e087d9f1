#!/usr/bin/env python3
"""Coupling capacitance of chosen nets in a SPEF, with their largest neighbours."""

import argparse
import re
import sys
from collections import defaultdict

SHOWN = 5


class SpefError(Exception):
    pass


def read_spef(path):
    """Name map, each net's total capacitance, pin-to-net map and coupling by net pair."""
    names = {}
    totals = {}
    pins = {}
    couplings = []
    net = None
    section = None
    unit = False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head == "*C_UNIT":
                if words[1:] != ["1", "PF"]:
                    raise SpefError(f"{path}:{number}: capacitance unit is not 1 PF: {line.strip()}")
                unit = True
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "skip"
                continue
            if head == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: *D_NET line is not 'name total'")
                net = words[1]
                totals[net] = float(words[2])
                section = None
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {head} outside a net")
                section = head
                continue
            if head == "*END":
                net = None
                section = None
                continue
            if section == "map":
                if len(words) != 2 or not re.fullmatch(r"\*\d+", head):
                    raise SpefError(f"{path}:{number}: name map line not understood: {line.strip()}")
                names[head] = words[1]
            elif section == "*CONN":
                if head not in ("*I", "*P") or len(words) < 3:
                    raise SpefError(f"{path}:{number}: connection line not understood: {line.strip()}")
                pins[words[1]] = net
            elif section == "*CAP":
                if len(words) == 4:
                    couplings.append((net, words[1], words[2], float(words[3])))
                elif len(words) != 3:
                    raise SpefError(f"{path}:{number}: capacitance line not understood: {line.strip()}")
            elif section in ("*RES", "skip"):
                continue
            elif section is None and net is None and head.startswith("*"):
                continue
            else:
                raise SpefError(f"{path}:{number}: line outside any section: {line.strip()}")
    if not unit:
        raise SpefError(f"{path}: no *C_UNIT")
    if not totals:
        raise SpefError(f"{path}: no *D_NET")
    return names, totals, pins, couplings


def node_net(node, totals, pins):
    """Net of a SPEF node: a net's internal node (*N:k), a net itself, or an instance pin."""
    if node in totals:
        return node
    if node in pins:
        return pins[node]
    base = node.split(":")[0]
    if base in totals:
        return base
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", nargs="+", help="net names as the layout gives them")
    parser.add_argument("--before", help="SPEF of the same block before the change, for the neighbours' totals")
    args = parser.parse_args()

    try:
        names, totals, pins, couplings = read_spef(args.spef)
        before_totals = {}
        if args.before:
            before_names, before_raw, _, _ = read_spef(args.before)
            before_totals = {before_names.get(key, key): value for key, value in before_raw.items()}
    except (OSError, ValueError, SpefError) as error:
        print(f"FAIL spef-coupling: {error}")
        return 1

    by_name = {names.get(key, key): key for key in totals}
    # Each net lists its own coupling capacitors, so a pair is counted from the owner's side alone
    pairs = defaultdict(float)
    unknown = 0
    for owner, first, second, value in couplings:
        first_net = node_net(first, totals, pins)
        second_net = node_net(second, totals, pins)
        if first_net is None or second_net is None or owner not in (first_net, second_net):
            unknown += 1
            continue
        other = second_net if first_net == owner else first_net
        if other != owner:
            pairs[(owner, other)] += value
    if unknown:
        print(f"FAIL spef-coupling: {unknown} coupling capacitors with a node on no known net or not on their own net")
        return 1

    print(f"{'net':<12} {'total_ff':>9} {'coupled_ff':>10}  {'neighbour':<40} {'to_it_ff':>8} {'its_total_ff':>12} {'before_ff':>9}")
    for name in args.nets:
        key = by_name.get(name)
        if key is None:
            print(f"FAIL spef-coupling: no net {name} in {args.spef}")
            return 1
        neighbours = sorted(((value, other) for (owner, other), value in pairs.items() if owner == key), reverse=True)
        coupled = sum(value for value, _ in neighbours)
        for rank, (value, other) in enumerate(neighbours[:SHOWN]):
            other_name = names.get(other, other)
            before = before_totals.get(other_name)
            before_text = f"{before * 1000:.3f}" if before is not None else "-"
            lead = f"{name:<12} {totals[key] * 1000:>9.3f} {coupled * 1000:>10.3f}" if rank == 0 else " " * 33
            print(f"{lead}  {other_name:<40} {value * 1000:>8.3f} {totals[other] * 1000:>12.3f} {before_text:>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
