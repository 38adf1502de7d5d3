#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_x.py : four-state reset simulation of the control outputs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_report  # noqa: E402

OUTPUTS = 23
REGISTERS = 3


def group_names(names):
    counts = {}
    for name in names:
        base = name.split("[")[0]
        counts[base] = counts.get(base, 0) + 1
    return ", ".join(base if count == 1 and base in names else f"{base} ({count} bits)" for base, count in counts.items())


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="four-state simulator command, ending with its top option")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--label", required=True, help="what is simulated, for the figure (rtl, netlist)")
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusarg", action="append", default=[], help="a plusarg of the harness, such as +core_half_ns=0.4069")
    parser.add_argument("files", nargs="+")
    return parser.parse_args()


def check(args):
    for path in [args.harness] + args.files:
        if not os.path.isfile(path):
            raise OSError(f"no file {path}")
    command = shlex.split(args.simulator) + ["reset_x_tb", args.harness] + args.files + args.plusarg
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    with open(args.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(args.log) as log:
        output = log.read()

    lines = [line for line in output.splitlines() if line.startswith("RESET_X unknown")]
    summary = re.search(r"^RESET_X outputs (\d+) samples (\d+) unknown (\d+)$", output, re.M)
    registers = re.search(r"^RESET_X registers (\d+) unknown (\d+)$", output, re.M)
    identity = re.search(r"^RESET_X read ID ([0-9a-fxzXZ]{8})$", output, re.M)
    verdict = re.findall(r"^RESET_X (PASS|FAIL)$", output, re.M)
    if summary is None or registers is None or len(verdict) != 1 or int(summary.group(1)) != OUTPUTS \
            or int(summary.group(2)) == 0 or int(registers.group(1)) != REGISTERS or identity is None:
        lines.append(f"simulation could not run or gave no result (exit {status}), see {args.log}")
        unknown = None
        passed = False
    else:
        unknown = int(summary.group(3))
        unknown_registers = int(registers.group(2))
        passed = status == 0 and verdict[0] == "PASS" and unknown == 0 and unknown_registers == 0
    names = group_names([line.split()[2] for line in lines if line.startswith("RESET_X unknown")])
    figure = (f"{unknown} of {OUTPUTS} control output bits and {unknown_registers} of {REGISTERS} register reads"
              f" unknown after reset, ID read 0x{identity.group(1)}") if unknown is not None else "no result"
    lines.append(f"reset_x_{args.label} {'pass' if passed else 'FAIL'}: {figure}" + (f" ({names})" if names else ""))

    check_report.write(args.out, lines)
    return 0 if passed else 1


if __name__ == "__main__":
    options = arguments()
    check_report.run(f"reset_x_{options.label}", check, options, (OSError, subprocess.SubprocessError, ValueError))
