#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# logic_power.py : logic power by unit, and the raw-clock branch
# ----------------------------------------------------------------------------
# Synthesis is flat, so logic cells carry no unit name. Each logic cell is
# given the units of the first registers, clock gates or SRAMs that its
# output reaches. The second table lists the sinks that the clock pin reaches
# through buffers alone, by unit and cell. An analysis for the run records,
# not a check: it fails only when it cannot read its inputs.
import argparse
import collections
import re
import sys

RUNS = ("idle", "partial", "workload")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\?[^\s\)]+(?:\s*\[\d+\])?)\s*\)")
OUTPUTS = ("Y", "GCLK", "Q", "QN", "CON", "SN")
SEQUENTIAL = ("SDF", "DFF", "ICG", "fakeram")


def plain(name):
    return name.replace("\\", "").replace(" ", "")


def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"logic power: cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"logic power: {path}:{number}: unparsed line: {line.rstrip()}")
            power[plain(fields[0])] = float(fields[3])
    if not power:
        sys.exit(f"logic power: no instances in {path}")
    return power


def read_netlist(path):
    cell = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for match in INSTANCE.finditer(open(path).read()):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cell[name] = master
        for pin, net in PIN.findall(body):
            net = plain(net)
            if pin in OUTPUTS or pin.startswith("rd_out"):
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))
    if not cell:
        sys.exit(f"logic power: no cells in {path}")
    return cell, loads, outputs


def unit_of(name, master):
    if master.startswith("fakeram"):
        return "SRAM pins"
    unit = re.sub(r"\[\d+\]", "[]", name.split(".")[0])
    return unit if "." in name else "top level"


def main():
    parser = argparse.ArgumentParser(description="logic power by unit")
    parser.add_argument("--netlist", required=True)
    for run in RUNS:
        parser.add_argument(f"--{run}", required=True, metavar="INSTANCES")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cell, loads, outputs = read_netlist(args.netlist)
    runs = [read_power(getattr(args, run)) for run in RUNS]
    sys.setrecursionlimit(200000)

    # Units of the first registers on each net's fan-out
    reached = {}

    def net_units(net):
        if net in reached:
            return reached[net]
        reached[net] = frozenset()
        found = set()
        for name, _ in loads[net]:
            if cell[name].startswith(SEQUENTIAL):
                found.add(unit_of(name, cell[name]))
            else:
                for output in outputs[name]:
                    found |= net_units(output)
        if not loads[net]:
            found.add("ports or unread")
        reached[net] = frozenset(found)
        return reached[net]

    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, master in cell.items():
        if master.startswith(SEQUENTIAL) or name.startswith(("clkbuf", "clkload")):
            continue
        if name not in runs[2]:
            continue
        units = set()
        for output in outputs[name]:
            units |= net_units(output)
        key = " and ".join(sorted(units)) if len(units) <= 2 else "three units or more"
        part = parts[key]
        part[0] += 1
        for index, run in enumerate(runs, start=1):
            part[index] += run.get(name, 0.0)

    lines = ["Logic by the units of the registers it feeds, TT, mW", "",
             f"{'feeds':56s} {'cells':>6s} {'idle':>7s} {'partial':>8s} {'workload':>8s} {'a':>5s}"]
    total = [0, 0.0, 0.0, 0.0]
    for key, (count, idle, partial, workload) in sorted(parts.items(), key=lambda item: -item[1][2]):
        total = [total[0] + count, total[1] + idle, total[2] + partial, total[3] + workload]
        ratio = f"{(partial - idle) / (workload - idle):5.2f}" if workload - idle > 1e-6 else "    -"
        if partial >= 2e-6:
            lines.append(f"{key:56s} {count:6d} {idle * 1e3:7.3f} {partial * 1e3:8.3f} {workload * 1e3:8.3f} {ratio}")
    lines.append(f"{'total':56s} {total[0]:6d} {total[1] * 1e3:7.3f} {total[2] * 1e3:8.3f} {total[3] * 1e3:8.3f}")

    # Sinks that the clock pin reaches through buffers alone
    buffers = []
    sinks = collections.Counter()
    pending = ["clk"]
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            master = cell[name]
            if master.startswith("BUF") and pin == "A":
                buffers.append(name)
                pending.extend(outputs[name])
            else:
                kind = "clock gate" if master.startswith("ICG") else "flop" if master.startswith(("SDF", "DFF")) else master
                sinks[(unit_of(name, master), kind)] += 1
    if not buffers:
        sys.exit("logic power: the clock pin drives no buffer")
    lines += ["", "Raw-clock branch: sinks that the clock pin reaches through buffers alone", "",
              f"{'unit':40s} {'kind':12s} {'count':>5s}"]
    for (unit, kind), count in sorted(sinks.items()):
        lines.append(f"{unit:40s} {kind:12s} {count:5d}")
    power = [sum(run.get(name, 0.0) for name in buffers) * 1e3 for run in runs]
    lines.append(f"{len(buffers)} buffers, {sum(sinks.values())} sinks, buffers {power[0]:.3f} mW in every run")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
