#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_scaled_arc.py : block model copy with one arc scaled
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# The arc that is scaled
PIN = "desc_valid"
RELATED_PIN = "clk"
TIMING_TYPE = "setup_rising"
TABLE = "rise_constraint"
FACTOR = 1.1


def block_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return at + 1
    raise ValueError(f"group at {start} is not closed")


def blocks(text, pattern, start, end):
    for match in re.finditer(pattern, text[start:end]):
        yield start + match.start(), block_end(text, start + match.start())


def scaled(text):
    pins = list(blocks(text, rf'pin\s*\(\s*"?{re.escape(PIN)}"?\s*\)\s*{{', 0, len(text)))
    if len(pins) != 1:
        raise ValueError(f"{len(pins)} pins named {PIN}")
    found = []
    for start, end in blocks(text, r"timing\s*\(\s*\)\s*{", *pins[0]):
        group = text[start:end]
        if re.search(rf'related_pin\s*:\s*"?{RELATED_PIN}"?\s*;', group) and \
                re.search(rf"timing_type\s*:\s*{TIMING_TYPE}\s*;", group):
            found += list(blocks(text, rf"{TABLE}\s*\([^)]*\)\s*{{", start, end))
    if len(found) != 1:
        raise ValueError(f"{len(found)} {TABLE} tables in {TIMING_TYPE} arcs of {PIN} against {RELATED_PIN}")
    start, end = found[0]
    table = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) * FACTOR:.4f}",
                   text[start:end].split("values", 1)[1])
    return text[:start] + text[start:end].split("values", 1)[0] + "values" + table + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="block timing model to copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.lib) as source:
            text = scaled(source.read())
    except (OSError, ValueError) as error:
        print(f"liberty_scaled_arc: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: {TABLE} of {PIN} against {RELATED_PIN} ({TIMING_TYPE}) scaled by {FACTOR}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
