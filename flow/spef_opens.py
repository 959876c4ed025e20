#!/usr/bin/env python3
# nets whose resistor network leaves a pin unreached from the driver, one database name a line;
# the sign-off's parasitics check fails on such a net
import collections
import sys


def unescape(name):
    # the database keeps the escape before a bracket and drops it before a dot
    return name.replace("\\.", ".").replace("\\/", "/")


def read_nets(path):
    names = {}
    nets = []
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if current is None and key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
            elif key == "*D_NET":
                current = {"name": fields[1], "pins": [], "driver": None, "res": []}
                section = None
            elif current is None:
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                nets.append(current)
                current = None
            elif section == "*CONN" and key in ("*I", "*P"):
                pin, direction = fields[1], fields[2]
                current["pins"].append(pin)
                if (key == "*I" and direction == "O") or (key == "*P" and direction == "I"):
                    current["driver"] = pin
            elif section == "*RES":
                current["res"].append((fields[1], fields[2]))
    if current is not None:
        raise ValueError(f"{path}: net {current['name']} has no *END")
    return names, nets


def unreached(net):
    graph = collections.defaultdict(set)
    for first, second in net["res"]:
        graph[first].add(second)
        graph[second].add(first)
    seen = {net["driver"]}
    stack = [net["driver"]]
    while stack:
        node = stack.pop()
        for other in graph[node] - seen:
            seen.add(other)
            stack.append(other)
    return [pin for pin in net["pins"] if pin not in seen]


def main():
    if len(sys.argv) != 2:
        print("usage: spef_opens.py FILE.spef", file=sys.stderr)
        return 2
    try:
        names, nets = read_nets(sys.argv[1])
    except (OSError, ValueError, IndexError) as error:
        print(f"spef_opens: {error}", file=sys.stderr)
        return 2
    if not nets:
        print(f"spef_opens: {sys.argv[1]} holds no *D_NET", file=sys.stderr)
        return 2
    opens = 0
    for net in nets:
        if net["driver"] is None or len(net["pins"]) < 2:
            continue
        missing = unreached(net)
        if missing:
            opens += 1
            print(unescape(names.get(net["name"], net["name"])), flush=True)
            pins = ", ".join(unescape(names.get(pin.split(":")[0], pin)) for pin in missing)
            print(f"spef_opens: {len(missing)} pins unreached: {pins}", file=sys.stderr)
    print(f"spef_opens: {opens} of {len(nets)} nets with pins unreached from their driver", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
