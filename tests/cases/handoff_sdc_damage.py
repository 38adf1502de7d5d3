#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc_damage.py : damaged copies of a hand-off SDC
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# The core clock at 894 ps, so that every clk setup check loses 10 ps
PERIOD = re.compile(r"^(create_clock -name clk -period )904(\.0*)?(?=\s)", re.MULTILINE)
# A line that reads the sign-off's SDC helper, after current_design
DESIGN = re.compile(r"^current_design .*$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=("period", "source"))
    parser.add_argument("sdc")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.sdc) as sdc:
        text = sdc.read()
    if args.damage == "period":
        text, count = PERIOD.subn(r"\g<1>894.0000", text)
    else:
        text, count = DESIGN.subn(lambda line: line.group(0) + "\nsource /opt/signoff/sdc.tcl", text, count=1)

    # A copy that missed its damage would pass as a bad input.
    if count != 1:
        sys.exit(f"{args.sdc}: {count} places to damage, 1 expected")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
