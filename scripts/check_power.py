#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_power.py : idle and partial-load standard-cell power shares
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_report  # noqa: E402
from check_scan_shift import VERILATOR_OPTIONS, cell_models  # noqa: E402
from sim_netlist import simulation_netlist  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

# Limits of the specification, as shares of the workload's power
MAX_SHARE = {"idle": 0.15, "partial": 0.40}
FULL_LOAD = "workload"
MIN_ANNOTATED = 0.95
SCOPE = "power_trace_tb/bench/dut"


class PowerError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", help="folder of earlier power reports (RUN.json or RUN.rpt.json); skips simulation")
    parser.add_argument("--netlist")
    parser.add_argument("--bench")
    parser.add_argument("--harness")
    parser.add_argument("--cells", help="folder of the kit's Verilog cell models")
    parser.add_argument("--sequential-cells")
    parser.add_argument("--sram-model")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--layout-tool", help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--sdc")
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--spef", default="", help="extracted parasitics of the corner; estimated when left out")
    parser.add_argument("--ideal-clock-ps", default="", help="ideal clocks with this transition, before the clock tree")
    parser.add_argument("--period-ns", default="0.904")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def run(command, log_path, cwd=None, env=None):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
def build(args):
    sim_netlist = os.path.join(args.work, "netlist_sim.v")
    simulation_netlist(args.netlist, sim_netlist)
    trace_config = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_trace.vlt")
    command = [args.verilator] + VERILATOR_OPTIONS
    command += ["--trace-saif", "--trace-underscore", "-j", str(args.threads), "--top-module", "power_trace_tb",
                "-Mdir", os.path.join(args.work, "obj"), "-o", "power_sim", trace_config,
                os.path.abspath(args.harness), os.path.abspath(args.bench), os.path.abspath(sim_netlist)]
    command += cell_models(args.cells, args.sequential_cells, args.sram_model)
    log = os.path.join(args.work, "build.log")
    if run(command, log) != 0:
        raise PowerError(f"simulation build failed, see {log}")
    return os.path.join(args.work, "obj", "power_sim")


def saif_name(name):
    return re.sub(r"([\[\]./$:\\])", r"\\\1", name)


def read_top_nets(path):
    """Net durations at the netlist's own level of a Verilator SAIF file."""
    nets = {}
    depth = 0
    scope = []
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)")
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                scope.append((stripped.split()[1], depth))
                depth += 1
            elif stripped.startswith("(NET") or stripped.startswith("(SAIFILE"):
                depth += 1
            elif stripped == ")":
                depth -= 1
                if scope and scope[-1][1] == depth:
                    scope.pop()
            else:
                match = entry.match(line)
                if match and "/".join(name for name, _ in scope) == SCOPE:
                    name = match.group(1).replace("\\", "")
                    nets[name] = tuple(int(match.group(index)) for index in range(3, 7))
    if not nets:
        raise PowerError(f"{path}: no nets under {SCOPE}")
    return nets


def write_saif(raw, netlist_path, target, start_ns, end_ns):
    """Writes the activity of every cell pin from the activity of its net.
    Verilator counts the duration and each net's time at 0 from the start of
    the run, not from the dump, so both are cut back to the window."""
    window_ps = int(round((end_ns - start_ns) * 1000.0))
    nets = read_top_nets(raw)
    netlist = Netlist(netlist_path)

    def durations(net):
        high, floating, unknown, toggles = nets[net]
        low = max(window_ps - high - floating - unknown, 0)
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB 0) (TC {toggles})"

    missing = 0
    with open(target, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "check_power.py")\n')
        saif.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {window_ps})\n")
        for name in SCOPE.split("/"):
            saif.write(f"(INSTANCE {name}\n")
        saif.write("(NET\n")
        for port in netlist.ports:
            if port in nets:
                saif.write(f"({saif_name(port)} {durations(port)})\n")
            else:
                missing += 1
        saif.write(")\n")
        for instance, (_, pins) in netlist.instances.items():
            entries = []
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if net in nets:
                    entries.append(f"({saif_name(pin)} {durations(net)})")
                elif not re.match(r"^\d+'[bh]", net):
                    missing += 1
            if entries:
                saif.write(f"(INSTANCE {saif_name(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        saif.write(")\n" * len(SCOPE.split("/")) + ")\n")
    return missing


def activity(args, binary, name):
    # Registers and memories start at zero, so the activity is the same in every run.
    base = [binary, "+verilator+rand+reset+0", f"+test={name}", f"+period_ns={args.period_ns}"]
    plain_log = os.path.join(args.work, f"{name}_window.log")
    status = run(base, plain_log, cwd=os.getcwd())
    with open(plain_log) as log:
        output = log.read()
    window = re.search(r"^TRACE bench_window (\S+) (\S+)$", output, re.M)
    if status != 0 or not re.search(r"^BENCH PASS$", output, re.M) or re.search(r"BENCH FAIL", output):
        raise PowerError(f"test={name} did not pass on the netlist, see {plain_log}")
    if window is None or float(window.group(1)) < 0 or float(window.group(2)) <= float(window.group(1)):
        raise PowerError(f"test={name} gave no window, see {plain_log}")
    start_ns, end_ns = float(window.group(1)), float(window.group(2))

    raw = os.path.join(args.work, f"{name}_raw.saif")
    trace_log = os.path.join(args.work, f"{name}_trace.log")
    status = run(base + [f"+trace_start_ns={start_ns:.3f}", f"+trace_end_ns={end_ns:.3f}", f"+trace_file={raw}"],
                 trace_log, cwd=os.getcwd())
    with open(trace_log) as log:
        output = log.read()
    if status != 0 or not re.search(r"^TRACE window ", output, re.M) or not os.path.exists(raw):
        raise PowerError(f"test={name} traced no window, see {trace_log}")
    saif = os.path.join(args.work, f"{name}.saif")
    missing = write_saif(raw, args.netlist, saif, start_ns, end_ns)
    os.remove(raw)
    return saif, start_ns, end_ns, missing


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def power(args, name, saif):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")
    report = os.path.join(args.work, f"{name}.rpt")
    for suffix in ("", ".json", ".annotation"):
        if os.path.exists(report + suffix):
            os.remove(report + suffix)
    environment = dict(os.environ, CHECK_CORNER=args.corner, CHECK_THREADS=str(args.threads), CHECK_SDC=args.sdc,
                       CHECK_DEF=args.def_file, CHECK_SPEF=args.spef, CHECK_ACTIVITY=saif, CHECK_SCOPE=SCOPE,
                       CHECK_REPORT=report, CHECK_IDEAL_CLOCK_PS=args.ideal_clock_ps)
    log = os.path.join(args.work, f"{name}_power.log")
    status = run(shlex.split(args.layout_tool) + [script], log, env=environment)
    if status != 0 or not os.path.exists(report + ".json"):
        raise PowerError(f"power of test={name} failed (exit {status}), see {log}")
    with open(report + ".annotation") as annotation:
        text = annotation.read()
    setting = f"parasitics {read_setting(report, 'parasitics')}, clocks {read_setting(report, 'clocks')}"
    return report + ".json", annotated_share(text, report + ".annotation"), setting


def annotated_share(text, path):
    counts = {}
    for match in re.finditer(r"^\s*([A-Za-z][\w ]*?)\s+(\d+)\s*$", text, re.M):
        counts[match.group(1).strip().lower()] = int(match.group(2))
    annotated = sum(value for key, value in counts.items() if key not in ("unannotated", "total"))
    total = counts.get("total", annotated + counts.get("unannotated", 0))
    if total == 0 or "unannotated" not in counts:
        raise PowerError(f"{path}: annotation counts not read")
    return (total - counts["unannotated"]) / total


def read_setting(path, key):
    with open(path) as report:
        for line in report:
            if line.startswith(key + " "):
                return line.split(None, 1)[1].strip()
    raise PowerError(f"{path}: no {key}")


def standard_cell_power(path):
    """Total power less the macro group, in watts."""
    with open(path) as report:
        data = json.load(report)
    groups = {name.lower(): float(values["total"]) for name, values in data.items()}
    if "total" not in groups or "macro" not in groups:
        raise PowerError(f"{path}: no total or macro group among {sorted(groups)}")
    return groups["total"] - groups["macro"], groups


def check(args):
    os.makedirs(args.work, exist_ok=True)
    names = [FULL_LOAD] + list(MAX_SHARE)
    reports = {}
    lines = []
    failed = False

    if args.reports:
        setting = f"reports from {args.reports}"
        for name in names:
            reports[name] = os.path.join(args.reports, f"{name}.json")
            if not os.path.exists(reports[name]):
                reports[name] = os.path.join(args.reports, f"{name}.rpt.json")
    else:
        for option in ("netlist", "bench", "harness", "cells", "sequential_cells", "sram_model", "layout_tool",
                       "def_file", "sdc"):
            if not getattr(args, option):
                raise PowerError(f"--{option.replace('_', '-')} is needed without --reports")
        binary = build(args)
        for name in names:
            saif, start_ns, end_ns, missing = activity(args, binary, name)
            reports[name], annotated, parasitics = power(args, name, saif)
            setting = f"corner {args.corner}, {parasitics}, activity from zero-start runs"
            lines.append(f"{name}: window {start_ns:.1f} to {end_ns:.1f} ns, {100.0 * annotated:.1f}% of pins "
                         f"annotated from the simulation, {missing} pins on nets that it did not trace")
            if annotated < MIN_ANNOTATED:
                lines.append(f"{name}: fewer than {100.0 * MIN_ANNOTATED:.0f}% of pins annotated")
                failed = True

    watts = {}
    for name in names:
        watts[name], groups = standard_cell_power(reports[name])
        lines.append(f"{name}: standard cells {1000.0 * watts[name]:.3f} mW "
                     f"(macros {1000.0 * groups['macro']:.3f} mW left out)")
    if watts[FULL_LOAD] <= 0.0:
        raise PowerError("no full-load power")

    figures = []
    for name, limit in MAX_SHARE.items():
        share = watts[name] / watts[FULL_LOAD]
        good = share <= limit
        failed |= not good
        figures.append(f"{name} {100.0 * share:.1f}% (at most {100.0 * limit:.0f}%)")
        lines.append(f"{name}_power_share {'pass' if good else 'FAIL'}: {100.0 * share:.1f}% of full load "
                     f"against at most {100.0 * limit:.0f}%")
    lines.append(f"power {'pass' if not failed else 'FAIL'}: {', '.join(figures)} of the workload's standard-cell "
                 f"power, {setting}")
    check_report.write(args.out, lines)
    return 1 if failed else 0


if __name__ == "__main__":
    check_report.run("power", check, arguments(),
                     (PowerError, NetlistError, OSError, subprocess.SubprocessError, ValueError, KeyError,
                      TypeError, AttributeError, json.JSONDecodeError))
