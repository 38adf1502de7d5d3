#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cells.py : SLVT share and clock-gated flop share
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_report  # noqa: E402
from netlist import Netlist, NetlistError, flavour, is_physical  # noqa: E402

# Limits of the specification
MAX_SLVT_SHARE = 0.28
MIN_GATED_SHARE = 0.90

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


def clock_source(netlist, net):
    """Follows a clock net back through buffers and inverters to what drives it:
    ('gate', name), ('port', name) or ('other', cell)."""
    for _ in range(64):
        net = netlist.resolve(net)
        if netlist.ports.get(net) == "input":
            return "port", net
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return "other", f"{len(drivers)} drivers on {net}"
        instance, pin = drivers[0]
        cell = netlist.cell(instance)
        if CLOCK_GATE.match(cell):
            return "gate", instance
        if not CLOCK_BUFFER.match(cell):
            return "other", cell
        net = netlist.pin_net(instance, "A")
        if net is None:
            return "other", f"{instance} has no input"
    return "other", "buffer loop"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def check(args):
    netlist = Netlist(args.netlist)
    lines = []

    # threshold flavours
    counts = {}
    unknown = []
    for name, (cell, _) in netlist.instances.items():
        if is_physical(cell):
            continue
        kind = flavour(cell)
        if kind is None:
            if not cell.startswith("fakeram"):
                unknown.append(cell)
            continue
        counts[kind] = counts.get(kind, 0) + 1
    if unknown:
        raise NetlistError(f"{len(unknown)} instances of cells of no known flavour, such as {unknown[0]}")
    cells = sum(counts.values())
    if cells == 0:
        raise NetlistError("no standard cells")
    slvt_share = counts.get("SL", 0) / cells
    for kind, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        lines.append(f"{label:5s} {counts.get(kind, 0):7d} cells  {100.0 * counts.get(kind, 0) / cells:5.1f}%")
    slvt_ok = slvt_share <= MAX_SLVT_SHARE
    lines.append(f"slvt_share {'pass' if slvt_ok else 'FAIL'}: {100.0 * slvt_share:.1f}% of {cells} standard cells "
                 f"(taps, fillers and macros left out) against at most {100.0 * MAX_SLVT_SHARE:.0f}%")

    # clock gating
    sources = {"gate": 0, "port": 0, "other": 0}
    ungated = {}
    for name, (cell, pins) in netlist.instances.items():
        if not FLOP.match(cell):
            continue
        if "CLK" not in pins:
            raise NetlistError(f"flop {name} has no clock")
        kind, source = clock_source(netlist, pins["CLK"])
        sources[kind] += 1
        if kind != "gate":
            ungated[source] = ungated.get(source, 0) + 1
    flops = sum(sources.values())
    if flops == 0:
        raise NetlistError("no flops")
    gated_share = sources["gate"] / flops
    for source, count in sorted(ungated.items(), key=lambda item: -item[1])[:5]:
        lines.append(f"ungated {count:6d} flops on {source}")
    gated_ok = gated_share >= MIN_GATED_SHARE
    lines.append(f"gated_flop_share {'pass' if gated_ok else 'FAIL'}: {100.0 * gated_share:.1f}% of {flops} flops "
                 f"behind clock gates against at least {100.0 * MIN_GATED_SHARE:.0f}%")

    check_report.write(args.out, lines)
    return 0 if slvt_ok and gated_ok else 1


if __name__ == "__main__":
    check_report.run("cells", check, arguments(), (NetlistError, OSError, ValueError, IndexError, KeyError))
