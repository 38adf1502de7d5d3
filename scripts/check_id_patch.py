#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_id_patch.py : a bench patch changes the expected ID only
# ----------------------------------------------------------------------------

import re
import sys

ID_LINE = re.compile(r"^(\s*localparam logic \[31:0\] ID_VALUE\s*= )32'h4851_[0-9A-Fa-f]{4};$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_id_patch.py PATCH")
    path = sys.argv[1]
    files = []
    removed = []
    added = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.startswith("--- ") or line.startswith("+++ "):
            files.append(line[4:].split("\t")[0])
        elif line.startswith("-"):
            removed.append((number, line[1:]))
        elif line.startswith("+"):
            added.append((number, line[1:]))
        elif not (line.startswith(" ") or line.startswith("@@ ") or line.startswith("diff ") or line == ""):
            print(f"{path}:{number}: unparsed line: {line!r}")
            sys.exit(1)

    faults = []
    targets = sorted(set(name.split("/", 1)[-1] for name in files))
    if targets != ["tb/harq_combiner_tb.sv"]:
        faults.append(f"patch touches {targets}, not the testbench alone")
    if len(removed) != 1 or len(added) != 1:
        faults.append(f"{len(removed)} lines removed and {len(added)} added, not one of each")
    for number, line in removed + added:
        if not ID_LINE.match(line):
            faults.append(f"line {number} is not the ID_VALUE line: {line.strip()}")
    if len(removed) == 1 and len(added) == 1:
        old = ID_LINE.match(removed[0][1])
        new = ID_LINE.match(added[0][1])
        if old and new and old.group(1) != new.group(1):
            faults.append("the ID_VALUE line changes outside its value")
        if removed[0][1] == added[0][1]:
            faults.append("the ID is not changed")

    for fault in faults:
        print(f"{path}: {fault}")
    if faults:
        print("check_id_patch: FAIL")
        sys.exit(1)
    print(f"{path}: expected ID {removed[0][1].split('=')[1].strip()} -> {added[0][1].split('=')[1].strip()}, nothing else")
    print("check_id_patch: PASS")


if __name__ == "__main__":
    main()
