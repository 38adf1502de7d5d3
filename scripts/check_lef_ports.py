#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef_ports.py : signal pins on the same edges, same order
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN (\S+)\s*$")
USE = re.compile(r"^\s*USE (\w+) ;")
LAYER = re.compile(r"^\s*LAYER (\w+) ;")
RECT = re.compile(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;")
SIZE = re.compile(r"^\s*SIZE (\S+) BY (\S+) ;")


def read_lef(path):
    """Signal pins of a LEF macro: name -> (layer, x0, y0, x1, y1), and its size."""
    pins = {}
    size = None
    name = None
    use = None
    with open(path) as handle:
        for line in handle:
            if size is None and SIZE.match(line):
                width, height = SIZE.match(line).groups()
                size = (float(width), float(height))
            match = PIN.match(line)
            if match:
                name = match.group(1)
                use = None
                layer = None
                continue
            if name is None:
                continue
            if USE.match(line):
                use = USE.match(line).group(1)
            elif LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif RECT.match(line) and use == "SIGNAL":
                if name in pins:
                    raise ValueError(f"{path}: pin {name} has more than one shape")
                pins[name] = (layer,) + tuple(float(value) for value in RECT.match(line).groups())
            elif line.strip() == f"END {name}":
                name = None
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE line or no signal pin")
    return pins, size


def edge(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    if x0 <= 0.001:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.001:
        return "east", (y0 + y1) / 2
    if y0 <= 0.001:
        return "south", (x0 + x1) / 2
    if y1 >= height - 0.001:
        return "north", (x0 + x1) / 2
    return "inside", 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the abstract whose edges and order hold")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        reference, reference_size = read_lef(args.reference)
        pins, size = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"check_lef_ports: could not run: {error}")
        sys.exit(1)

    faults = []
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    if missing:
        faults.append(f"{len(missing)} pins missing, first {missing[:4]}")
    if extra:
        faults.append(f"{len(extra)} pins not in the reference, first {extra[:4]}")

    orders = {}
    for name in sorted(set(pins) & set(reference)):
        old_edge, old_place = edge(reference[name], reference_size)
        new_edge, new_place = edge(pins[name], size)
        if old_edge != new_edge:
            faults.append(f"{name} on the {new_edge} edge, was {old_edge}")
            continue
        if pins[name][0] != reference[name][0]:
            faults.append(f"{name} on {pins[name][0]}, was {reference[name][0]}")
        orders.setdefault(new_edge, []).append((old_place, new_place, name))

    for side, items in sorted(orders.items()):
        old_order = [name for _, _, name in sorted(items, key=lambda item: (item[0], item[2]))]
        new_order = [name for _, _, name in sorted(items, key=lambda item: (item[1], item[2]))]
        if old_order != new_order:
            first = next(index for index, (a, b) in enumerate(zip(old_order, new_order)) if a != b)
            faults.append(f"{side} edge order differs from pin {first}: {new_order[first]} where the reference has {old_order[first]}")
        print(f"{side:<6} {len(items):>4} pins")

    for fault in faults:
        print(fault)
    if faults:
        print("check_lef_ports: FAIL")
        sys.exit(1)
    print(f"check_lef_ports: PASS, {len(pins)} signal pins on the edges and in the order of {args.reference}")


if __name__ == "__main__":
    main()
