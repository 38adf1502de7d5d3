#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_place.py : placed DEF with an overlapping macro and a loose supply
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Second SRAM moved onto the first
placements = re.findall(r"(- (\S+u_sram) fakeram_256x128 \+ FIXED \( (\d+) (\d+) \) (\w+) ;)", text)
if len(placements) < 2:
    sys.exit("no two fixed SRAMs found in " + source)
first, second = placements[0], placements[1]
moved = second[0].replace("( %s %s )" % (second[2], second[3]), "( %s %s )" % (first[2], first[3]))
text = text.replace(second[0], moved, 1)

# Cells' VDD pins taken off the supply net
if "( * VDD )" not in text:
    sys.exit("no VDD connection found in " + source)
text = text.replace("( * VDD )", "", 1)

open(target, "w").write(text)
print("moved %s onto %s, took the cells' VDD pins off the supply net" % (second[1], first[1]))
