#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : where the idle, partial-load and workload power goes
# ----------------------------------------------------------------------------
# Reads the per-instance power of the three runs (power_breakdown.tcl on the
# activity files of the power check), groups the standard cells by part and
# unit, and splits the partial-load share into the idle floor and the rest:
#   partial = idle + a * (workload - idle)
# so that the share falls to a limit L only when the idle floor is at most
#   (L - a) * (workload - idle) / (1 - L).
# An analysis for the run records, not a check: it fails only when it cannot
# read its inputs.
import argparse
import collections
import re
import sys

RUNS = ("idle", "partial", "workload")


class BreakdownError(Exception):
    pass


def read_run(path):
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, ref, tag, power = fields
            try:
                cells[name] = (ref, tag, float(power))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed power: {power}")
    if not cells:
        raise BreakdownError(f"{path}: no instance")
    if not any(tag == "root" for _, tag, _ in cells.values()):
        raise BreakdownError(f"{path}: no ungated clock tree buffer marked")
    return cells


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"((?:u_|g_)[A-Za-z0-9_]+)(?:\[\d+\])?", name)
    if not match:
        return None
    unit = match.group(1)
    return {"g_bank": "bank ports", "g_engine": "combine engines"}.get(unit, unit[2:] if unit.startswith("u_") else unit)


def group_of(name, ref, tag):
    if ref.startswith("fakeram"):
        return None
    if tag == "root":
        return "clock tree, ungated part"
    plain = name.replace("\\", "")
    if plain.startswith(("clkbuf", "clkload")):
        return "clock tree, behind gates"
    if ref.startswith("ICG"):
        return "clock gates"
    unit = unit_of(name)
    if ref.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return f"flops: {unit or 'other'}"
    if unit:
        return f"logic: {unit}"
    return "logic and repair buffers without a unit name"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for run in RUNS:
        parser.add_argument(f"--{run}", required=True, help=f"per-instance power of test={run}")
    parser.add_argument("--limit", type=float, default=40.0, help="partial-load limit, percent of full load")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        data = {run: read_run(getattr(args, run)) for run in RUNS}
    except BreakdownError as error:
        print(f"power_breakdown could not run: {error}")
        return 2
    names = set(data["workload"])
    if any(set(data[run]) != names for run in RUNS):
        print("power_breakdown could not run: the three runs list different instances")
        return 2

    groups = collections.defaultdict(lambda: {run: 0.0 for run in RUNS})
    counts = collections.Counter()
    for name in names:
        ref, tag, _ = data["workload"][name]
        group = group_of(name, ref, tag)
        if group is None:
            continue
        counts[group] += 1
        for run in RUNS:
            groups[group][run] += data[run][name][2]

    total = {run: sum(g[run] for g in groups.values()) for run in RUNS}
    idle, partial, workload = (total[run] * 1e3 for run in RUNS)
    activity = (partial - idle) / (workload - idle)
    limit = args.limit / 100.0
    floor_limit = (limit - activity) * (workload - idle) / (1.0 - limit)

    lines = ["Standard-cell power by part, TT, mW (SRAM macros left out)", ""]
    # a of each part: its share of the work between idle and full load
    def part_activity(values):
        span = values["workload"] - values["idle"]
        return f"{max((values['partial'] - values['idle']) / span, 0.0):6.2f}" if span > 1e-6 else "     -"

    lines.append(f"{'part':48s} {'cells':>7s} {'idle':>8s} {'partial':>8s} {'workload':>9s} {'a':>6s}")
    for group, values in sorted(groups.items(), key=lambda item: -item[1]["partial"]):
        if max(values.values()) < 5e-7:
            continue
        lines.append(f"{group:48s} {counts[group]:7d} {values['idle']*1e3:8.3f} "
                     f"{values['partial']*1e3:8.3f} {values['workload']*1e3:9.3f} {part_activity(values)}")
    lines.append(f"{'total':48s} {sum(counts.values()):7d} {idle:8.3f} {partial:8.3f} {workload:9.3f} "
                 f"{part_activity({run: total[run] for run in RUNS})}")
    sinks = collections.Counter()
    for name, (ref, tag, _) in data["workload"].items():
        if tag == "sink":
            sinks["clock gates" if ref.startswith("ICG") else
                  "flops" if ref.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")) else ref] += 1
    lines += ["",
              "cells on the ungated clock tree: " + ", ".join(f"{count} {kind}" for kind, count in sorted(sinks.items())),
              f"idle share {100*idle/workload:.1f}%, partial share {100*partial/workload:.1f}%",
              f"partial = idle + a * (workload - idle) with a = {activity:.3f}",
              f"idle floor at which the partial share meets {args.limit:.0f}% with the same a: "
              f"{floor_limit:.3f} mW (now {idle:.3f} mW)"]
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
