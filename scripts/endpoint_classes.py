#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# endpoint_classes.py : failing endpoints grouped by unit and register
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys


def register(pin):
    """Register name of a start or end pin, without bit, cell suffix or pin."""
    if "/" not in pin:
        return re.sub(r"\[\d+\]$", "", pin) + " (port)"
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\\", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def unit(name):
    if name.endswith("(port)"):
        return "ports"
    first = name.split(".")[0]
    if re.match(r"g_\w+\[\d+\]$", first) and "." in name:
        first = re.sub(r"\[\d+\]", "[*]", first) + "." + name.split(".")[1]
    return first


def generic(name):
    """Register name with instance indices of generate loops folded."""
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    rows = []
    with open(args.endpoints) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["slack_ps", "depth", "start", "end"]:
            sys.exit(f"{args.endpoints}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.endpoints}:{number}: unparsed line")
            rows.append((float(fields[0]), int(fields[1]), fields[2], fields[3]))
    if not rows:
        print("no failing endpoint")
        return

    by_unit = collections.defaultdict(list)
    by_class = collections.defaultdict(list)
    for slack, depth, start, end in rows:
        start_reg = generic(register(start))
        end_reg = generic(register(end))
        by_unit[unit(end_reg)].append((slack, depth))
        by_class[(start_reg, end_reg)].append((slack, depth))

    print(f"{len(rows)} endpoints, worst {min(r[0] for r in rows):.1f} ps, total {sum(r[0] for r in rows):.0f} ps")
    print()
    print(f"{'end unit':<36} {'count':>6} {'worst ps':>9} {'depth':>6}")
    for name, items in sorted(by_unit.items(), key=lambda item: min(s for s, _ in item[1])):
        print(f"{name:<36} {len(items):>6} {min(s for s, _ in items):>9.1f} {max(d for _, d in items):>6}")
    print()
    print(f"{'start register':<48} {'end register':<48} {'count':>6} {'worst ps':>9} {'depth':>6}")
    classes = sorted(by_class.items(), key=lambda item: min(s for s, _ in item[1]))
    for (start_reg, end_reg), items in classes[:args.top]:
        print(f"{start_reg:<48} {end_reg:<48} {len(items):>6} {min(s for s, _ in items):>9.1f} {max(d for _, d in items):>6}")
    if len(classes) > args.top:
        print(f"... {len(classes) - args.top} more classes")


if __name__ == "__main__":
    main()
