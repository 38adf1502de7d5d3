#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock_tree.py : core clock insertion delay and skew per corner
# ----------------------------------------------------------------------------

import argparse
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_report  # noqa: E402

# Limits of the specification
MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0
SRAMS = 8


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--def", dest="def_file", help="placed or final DEF")
    parser.add_argument("--netlist", help="netlist alone, without placement, when no DEF is given")
    parser.add_argument("--top", default="harq_combiner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, extracted parasitics")
    parser.add_argument("--srams", type=int, default=SRAMS, help="SRAM clock pins expected")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_report(path):
    values = {}
    with open(path) as report:
        for line in report:
            words = line.split(None, 1)
            if len(words) == 2:
                values[words[0]] = words[1].strip()
    for key in ("corner", "parasitics", "sinks", "macro_sinks", "insertion_max_ps", "skew_ps", "latest_pin",
                "nominal_insertion_max_ps", "nominal_skew_ps"):
        if key not in values:
            raise ValueError(f"{path}: no {key}")
    return values


def check(args):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
    spef = dict(item.split("=", 1) for item in args.spef)
    os.makedirs(args.work, exist_ok=True)
    lines = []
    failed = False
    worst_insertion = 0.0
    worst_skew = 0.0
    unmeasured = []

    for corner in args.corners.split(","):
        report = os.path.join(args.work, f"clock_tree_{corner}.rpt")
        log = os.path.join(args.work, f"clock_tree_{corner}.log")
        if os.path.exists(report):
            os.remove(report)
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_THREADS=str(args.threads), CHECK_SDC=args.sdc,
                           CHECK_CLOCK=args.clock, CHECK_REPORT=report, CHECK_DEF=args.def_file or "",
                           CHECK_NETLIST=args.netlist or "", CHECK_TOP=args.top, CHECK_SPEF=spef.get(corner, ""))
        with open(log, "w") as log_file:
            status = subprocess.run(shlex.split(args.layout_tool) + [script], env=environment,
                                    stdout=log_file, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(report):
            lines.append(f"{corner}: timing run failed (exit {status}), see {log}")
            unmeasured.append(corner)
            failed = True
            continue
        values = read_report(report)
        insertion = float(values["insertion_max_ps"].split()[0])
        skew = float(values["skew_ps"])
        sinks = int(values["sinks"])
        macros = int(values["macro_sinks"])
        worst_insertion = max(worst_insertion, insertion)
        worst_skew = max(worst_skew, skew)
        good = insertion <= MAX_INSERTION_PS and skew <= MAX_SKEW_PS and macros == args.srams and sinks > macros
        failed |= not good
        lines.append(f"{corner}: insertion {insertion:.1f} ps, skew {skew:.1f} ps over {sinks} clock pins "
                     f"({macros} SRAM), latest {values['latest_pin']}, earliest {values.get('earliest_pin', '?')}, "
                     f"parasitics {values['parasitics']}")
        lines.append(f"{corner}: without derates insertion {float(values['nominal_insertion_max_ps']):.1f} ps, "
                     f"skew {float(values['nominal_skew_ps']):.1f} ps")
        if macros != args.srams:
            lines.append(f"{corner}: {macros} SRAM clock pins found, {args.srams} expected")

    if unmeasured:
        lines.append(f"clock_tree FAIL: could not run at corners {', '.join(unmeasured)}")
    lines.append(f"clock_tree {'pass' if not failed else 'FAIL'}: insertion {worst_insertion:.0f} ps against at most "
                 f"{MAX_INSERTION_PS:.0f} ps, skew {worst_skew:.0f} ps against at most {MAX_SKEW_PS:.0f} ps, "
                 f"worst over corners {args.corners.replace(',', ', ')} (late arrivals with the SDC's derates)")
    check_report.write(args.out, lines)
    return 1 if failed else 0


if __name__ == "__main__":
    check_report.run("clock_tree", check, arguments(), (OSError, subprocess.SubprocessError, ValueError, KeyError))
