#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# restamp.py : project header in place of laypnr's stamp
# ----------------------------------------------------------------------------
"""Replace laypnr's header lines in a written view with the project's stamp.

laypnr opens every LEF, Liberty and SDC file that it writes with its name,
version and the libraries of the session. The committed views carry the
project's stamp instead, so that they name no tool and stay equal from one
release of the tool to the next.
"""
import re
import sys

STAMP = "Written by make views (flow/views.tcl) from the routed database of harq_combiner; do not edit."
TOOL_LINES = [
    re.compile(r"^\s*#\s*generated-by: laypnr\b.*$"),
    re.compile(r"^\s*/\*\s*generated-by: laypnr\b.*\*/\s*$"),
    re.compile(r"^\s*#\s*libraries: .*-corner \w+.*$"),
]


def restamp(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    head = 0
    while head < len(lines) and any(pattern.match(lines[head]) for pattern in TOOL_LINES):
        head += 1
    if head == 0:
        sys.exit(f"restamp: {path} does not start with laypnr's stamp")
    stamp = f"/* {STAMP} */" if path.endswith(".lib") else f"# {STAMP}"
    with open(path, "w") as handle:
        handle.write("\n".join([stamp] + lines[head:]))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: restamp.py FILE...")
    for name in sys.argv[1:]:
        restamp(name)
