#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_wiring.py : splice routed nets into a DEF
# ----------------------------------------------------------------------------
"""Put the wiring of the nets routed in a scratch session into the edit's DEF.

A net routed whole takes the scratch wiring in place of none. A branch net
(ECO_branch_NAME) adds its wiring to NAME, whose own wiring stays. Every
other line of the edit's DEF is kept as it is.
"""

import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of each net in the NETS section, by name."""
    entries = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = (match.group(1).replace("\\", ""), number)
        if current is not None and line.rstrip().endswith(";"):
            entries[current[0]] = (current[1], number)
            current = None
    if not inside:
        sys.exit("splice_wiring: no NETS section")
    return entries


def wiring(lines, start, end):
    """Wiring lines of an entry, from its first + ROUTED to its end."""
    for number in range(start, end + 1):
        if re.match(r"\s*\+ ROUTED ", lines[number]):
            return lines[number:end + 1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--routes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco", required=True, help="name of the ECO, the prefix of its branch nets")
    parser.add_argument("--layers", nargs="+", required=True, help="routing and via layers the change may use")
    args = parser.parse_args()

    edit = open(args.edit).read().split("\n")
    scratch = open(args.scratch).read().split("\n")
    edit_nets = net_entries(edit)
    scratch_nets = net_entries(scratch)

    plan = []
    for line in open(args.routes):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[1] not in ("whole", "branch"):
            sys.exit(f"splice_wiring: route line not read: {line.strip()}")
        plan.append(fields[:2])

    replaced = {}
    for name, route in plan:
        if name not in edit_nets:
            sys.exit(f"splice_wiring: {name} is not in {args.edit}")
        source = name if route == "whole" else args.eco + "_branch_" + name
        if source not in scratch_nets:
            sys.exit(f"splice_wiring: {source} is not in {args.scratch}")
        new_wiring = wiring(scratch, *scratch_nets[source])
        if new_wiring is None:
            sys.exit(f"splice_wiring: {source} has no wiring in {args.scratch}")
        used = set(re.findall(r"(?:ROUTED|NEW) (\w+)", " ".join(new_wiring)))
        used |= set(re.findall(r"\)\s+(VIA\w+)", " ".join(new_wiring)))
        outside = sorted(used - set(args.layers))
        if outside:
            sys.exit(f"splice_wiring: {source} uses {' '.join(outside)}, outside {' '.join(args.layers)}")
        start, end = edit_nets[name]
        old_wiring = wiring(edit, start, end)
        if route == "whole":
            if old_wiring is not None:
                sys.exit(f"splice_wiring: {name} is routed whole but keeps wiring in {args.edit}")
            head = edit[start:end + 1]
            head[-1] = re.sub(r"\s*;\s*$", "", head[-1])
            replaced[start] = (end, head + new_wiring)
        else:
            if old_wiring is None:
                sys.exit(f"splice_wiring: {name} takes a branch but has no wiring in {args.edit}")
            body = edit[start:end + 1]
            body[-1] = re.sub(r"\s*;\s*$", "", body[-1])
            branch = list(new_wiring)
            branch[0] = re.sub(r"\+ ROUTED ", "NEW ", branch[0], count=1)
            replaced[start] = (end, body + branch)
        print(f"splice_wiring: {name} {route}, {len(new_wiring)} wiring lines")

    out = []
    number = 0
    while number < len(edit):
        if number in replaced:
            end, block = replaced[number]
            out.extend(block)
            number = end + 1
        else:
            out.append(edit[number])
            number += 1
    open(args.out, "w").write("\n".join(out))
    print(f"splice_wiring: {len(replaced)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
