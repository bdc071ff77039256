"""Nets whose extracted resistor network leaves a pin apart from the rest.

The extraction orders each routed wire before it builds the net's resistors (extract_parasitics), and on one net of
run route-29 (spare_32_lo, after the first detailed route) the ordered wire fell into two parts, although the routed
shapes join every pin: sign-off's parasitics check then finds the net with partial parasitics. This script reads a
SPEF, joins each net's connection points through its resistors, and prints the name of every net with two or more
connection points that are not all joined, one a line, in the database's spelling (the SPEF's escaped hierarchy
dividers undone). It ends with status 2 when the SPEF cannot be read as one, so that a missing or cut file is never
read as a clean one.

    spef_opens.py SPEF [--fail]

With --fail, it ends with status 1 when any net is split.
"""

import sys


def database_name(name):
    """SPEF escapes the hierarchy divider; the database spells it plainly and keeps the escaped brackets."""
    return name.replace("\\.", ".").replace("\\/", "/")


def split_nets(path):
    names = {}
    split = []
    nets = 0
    section = None
    net = None
    pins = []
    links = {}

    def find(node):
        while links.setdefault(node, node) != node:
            links[node] = links[links[node]]
            node = links[node]
        return node

    with open(path) as source:
        lines = iter(source)
        header = next(lines, "")
        if not header.startswith("*SPEF"):
            raise ValueError(f"{path}: not a SPEF file")
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if section == "map" and word.startswith("*") and word[1:].isdigit() and len(fields) == 2:
                names[word] = fields[1]
                continue
            if word == "*NAME_MAP":
                section = "map"
            elif word == "*D_NET":
                if net is not None:
                    raise ValueError(f"{path}: *D_NET {fields[1]} inside net {net}")
                net = fields[1]
                pins = []
                links = {}
                section = None
            elif word == "*CONN":
                section = "conn"
            elif word == "*CAP":
                section = "cap"
            elif word == "*RES":
                section = "res"
            elif word == "*END":
                if net is None:
                    raise ValueError(f"{path}: *END outside a net")
                nets += 1
                if len(pins) > 1 and len({find(pin) for pin in pins}) > 1:
                    split.append(database_name(names.get(net, net)))
                net = None
                section = None
            elif section == "conn" and word in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "res":
                if len(fields) < 4:
                    raise ValueError(f"{path}: resistor line cut short in net {net}: {line.strip()}")
                links[find(fields[1])] = find(fields[2])
    if net is not None:
        raise ValueError(f"{path}: net {net} has no *END")
    if nets == 0:
        raise ValueError(f"{path}: no net")
    return nets, split


def main(argv):
    if len(argv) not in (2, 3) or (len(argv) == 3 and argv[2] != "--fail"):
        print("usage: spef_opens.py SPEF [--fail]", file=sys.stderr)
        return 2
    try:
        nets, split = split_nets(argv[1])
    except (OSError, ValueError, StopIteration) as error:
        print(f"spef opens: {error}", file=sys.stderr)
        return 2
    for name in split:
        print(name)
    print(f"spef opens: {len(split)} of {nets} nets split in {argv[1]}", file=sys.stderr)
    if split and len(argv) == 3:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
