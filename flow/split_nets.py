"""Nets whose extracted resistor network does not join all of their pins.

Reads one SPEF written by extract_parasitics and prints, one a line, every net with two or more pins whose
*RES section leaves a pin on a piece of its own (or has no resistors at all). The extractor rebuilds each net's
wire graph from the router's paths, and in pnr6 and pnr10 it left one pin of a net routed whole (LVS passed)
apart from the rest (runs/pnr10.rst); sign-off's parasitics check fails such a net.

    split_nets.py SPEF [--list FILE] [--fail]

--list writes the names to FILE (empty when none). --fail exits 1 when any net is split. A SPEF without a
*D_NET section, or a line that the reader does not parse inside a net, stops it with exit 2.
"""
import argparse
import sys


def find(parent, a):
    while parent.setdefault(a, a) != a:
        parent[a] = parent[parent[a]]
        a = parent[a]
    return a


def split_nets(path):
    names = {}
    split = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    resistors = 0
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if net is None:
                if key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    net = names.get(fields[1], fields[1])
                    pins, parent, resistors, section = [], {}, 0, None
                    nets += 1
                elif section == "map" and key.startswith("*") and len(fields) == 2:
                    names[key] = fields[1]
                continue
            if key == "*END":
                if len(pins) > 1:
                    roots = {find(parent, pin) for pin in pins}
                    if resistors == 0 or len(roots) > 1:
                        split.append(net)
                net = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif section == "*CONN":
                if key not in ("*I", "*P") or len(fields) < 3:
                    raise SystemExit(f"split_nets: {path}:{number}: unparsed pin line: {line.strip()}")
                pins.append(fields[1])
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    raise SystemExit(f"split_nets: {path}:{number}: unparsed capacitance line: {line.strip()}")
            elif section == "*RES":
                if len(fields) != 4:
                    raise SystemExit(f"split_nets: {path}:{number}: unparsed resistor line: {line.strip()}")
                parent[find(parent, fields[1])] = find(parent, fields[2])
                resistors += 1
            else:
                raise SystemExit(f"split_nets: {path}:{number}: unparsed line in {net}: {line.strip()}")
    if net is not None:
        raise SystemExit(f"split_nets: {path}: net {net} has no *END")
    if nets == 0:
        raise SystemExit(f"split_nets: {path}: no *D_NET section")
    return nets, [names.get(name, name) for name in split]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--list")
    parser.add_argument("--fail", action="store_true")
    args = parser.parse_args()
    try:
        nets, split = split_nets(args.spef)
    except SystemExit as error:
        print(error, file=sys.stderr)
        return 2
    except OSError as error:
        print(f"split_nets: {error}", file=sys.stderr)
        return 2
    if args.list:
        with open(args.list, "w") as out:
            out.writelines(name + "\n" for name in split)
    print(f"split_nets: {args.spef}: {len(split)} of {nets} nets split" + (": " + " ".join(split[:10]) if split else ""))
    return 1 if args.fail and split else 0


if __name__ == "__main__":
    sys.exit(main())
