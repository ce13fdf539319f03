"""Lists the nets of a SPEF file whose pins do not share one resistor network."""

import argparse
import sys


def find(parent, node):
    parent.setdefault(node, node)
    root = node
    while parent[root] != root:
        root = parent[root]
    while parent[node] != root:
        parent[node], node = root, parent[node]
    return root


def open_nets(path):
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line[:1] == "*" and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                pins = []
                parent = {}
                section = "net"
                part = None
                continue
            if section != "net":
                continue
            if line.startswith("*CONN"):
                part = "conn"
            elif line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith("*END"):
                nets += 1
                groups = {find(parent, pin) for pin in pins}
                if len(groups) > 1:
                    opens.append((net, len(pins), len(groups)))
                section = None
            elif part == "conn" and line[:2] in ("*I", "*P"):
                pins.append(line.split()[1])
            elif part == "res" and line[:1].isdigit():
                fields = line.split()
                parent[find(parent, fields[1])] = find(parent, fields[2])
    if section == "net":
        raise SystemExit(f"{path}: the file ends inside net {net}")
    if not nets:
        raise SystemExit(f"{path}: no net found")
    return nets, opens


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--out", help="file for the names of the open nets, one a line")
    args = parser.parse_args()
    nets, opens = open_nets(args.spef)
    for net, pins, groups in opens:
        print(f"spef opens: {net} has {pins} pins in {groups} separate networks")
    print(f"spef opens: {len(opens)} of {nets} nets open in {args.spef}")
    if args.out:
        with open(args.out, "w") as out:
            for net, _, _ in opens:
                out.write(net + "\n")
    return 1 if opens else 0


if __name__ == "__main__":
    sys.exit(main())
