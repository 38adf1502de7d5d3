#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff_sdc.py : hand-off SDC timed alone, against the sign-off
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import signal
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_report  # noqa: E402

TOLERANCE_PS = 1.0
KINDS = (("setup", "setup_slack"), ("hold", "hold_slack"))

# Text that ties an SDC to files or installs outside the hand-off
FORBIDDEN = [
    (re.compile(r"(?<![-\w])(source|read_sdc|include)\b"), "reads another file"),
    (re.compile(r"(?:^|[\s\"'{\[(=])/(opt|usr|work|var|home)(?:/|\b)"), "names an absolute path"),
    (re.compile(r"\$env|::env"), "reads the environment"),
]

# The kit's clock gates pass the falling clock edge under a condition of
# their enables, and OpenSTA drops every other arc from CLK to GCLK, the
# rising one too, once case analysis makes that condition true. Shift mode
# holds scan_en at 1, so the rising edge would stop at every clock gate. The
# session reads run-time copies of the kit's sequential views with that
# condition taken off the arc, which leaves every delay as it is.
GATE_CONDITION = re.compile(r'(timing \(\) \{\s*related_pin : "CLK";\s*)sdf_cond : "\(ENA\) \| \(~ENA & SE\)";\s*'
                            r'(timing_sense : positive_unate;\s*timing_type : combinational_fall;\s*)'
                            r'when : "\(ENA\) \+ \(!ENA \* SE\)";\s*')
GATE_CELL = re.compile(r"^\s*cell \(ICG\w+\)", re.M)

# Physical-only cells have no Liberty view and no signal pins, so the netlist
# reader makes black boxes of them.
PHYSICAL_CELL = re.compile(r"module (FILLER\w*|TAPCELL\w*|DECAP\w*) not found")


class CouldNotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed scan-inserted netlist of the hand-off")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the hand-off at the corner")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, the hand-off SDC of a mode")
    parser.add_argument("--modes", default="func,shift", help="modes that must be given")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--top", default="harq_combiner")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for each session")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--figures-out", help="also write the measured slacks as a report.json")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def sdc_files(args):
    files = {}
    for item in args.sdc:
        mode, separator, path = item.partition("=")
        if not separator or not mode or not path:
            raise CouldNotRun(f"--sdc {item} is not MODE=FILE")
        files[mode] = path
    missing = [mode for mode in args.modes.split(",") if mode not in files]
    if missing:
        raise CouldNotRun(f"no SDC given for mode {', '.join(missing)}")
    return files


def signoff_figures(path, modes, corner):
    if not os.path.isfile(path):
        raise CouldNotRun(f"no sign-off report {path}")
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    wanted = {}
    for mode in modes:
        for kind, stem in KINDS:
            key = f"{stem}_{mode}_{corner}_ns"
            value = figures.get(key)
            if not isinstance(value, (int, float)) or not math.isfinite(value):
                raise CouldNotRun(f"{path} has no figure {key}")
            wanted[mode, kind] = float(value)
    return wanted


def liberty_files(corner):
    if "FLOW_HOME" not in os.environ:
        raise CouldNotRun("FLOW_HOME is not set")
    nldm = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = [os.path.join(nldm, "fakeram_256x128.lib")]
    for flavour in ("LVT", "RVT", "SLVT"):
        files += [os.path.join(nldm, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}")
                  for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                      ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
    return files


def sequential_copies(corner, folder):
    nldm = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    os.makedirs(folder, exist_ok=True)
    notes = []
    for flavour in ("LVT", "RVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"
        with open(os.path.join(nldm, name)) as view:
            text = view.read()
        gates = len(GATE_CELL.findall(text))
        text, changed = GATE_CONDITION.subn(r"\1\2", text)
        if gates == 0 or changed != gates:
            raise CouldNotRun(f"{name}: the clock gate condition was taken off {changed} arcs of {gates} clock gates")
        with open(os.path.join(folder, name), "w") as copy:
            copy.write(text)
        notes.append(f"{name}: condition taken off the falling CLK to GCLK arc of {gates} clock gates")
    return notes


def forbidden_lines(path):
    found = []
    with open(path, errors="replace") as sdc:
        for number, line in enumerate(sdc, 1):
            for pattern, reason in FORBIDDEN:
                if pattern.search(line):
                    found.append(f"{path}:{number}: {reason}: {line.strip()[:160]}")
                    break
    return found


# ----------------------------------------------------------------------------
# Timing session of one mode
# ----------------------------------------------------------------------------
def session(args, mode, sdc):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_sdc.tcl")
    report = os.path.join(args.work, f"{mode}.rpt")
    paths = os.path.join(args.work, f"{mode}_paths.rpt")
    log = os.path.join(args.work, f"{mode}.log")
    for old in (report, paths):
        if os.path.exists(old):
            os.remove(old)

    environment = dict(os.environ, CHECK_SEQ_DIR=os.path.abspath(os.path.join(args.work, "liberty")),
                       CHECK_CORNER=args.corner, CHECK_THREADS=str(args.threads),
                       CHECK_NETLIST=os.path.abspath(args.netlist), CHECK_SPEF=os.path.abspath(args.spef),
                       CHECK_SDC=os.path.abspath(sdc), CHECK_TOP=args.top, CHECK_REPORT=report, CHECK_PATHS=paths)
    command = [args.sta, "-no_init", "-no_splash", "-exit", script]
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CouldNotRun(f"{mode}: the timing session ran over {args.timeout:.0f} s, see {log}")

    problems = session_messages(log, mode)
    if status != 0:
        problems.append(f"{mode}: the timing session ended with status {status}, see {log}")
    if problems:
        raise CouldNotRun("; ".join(problems))
    result = read_slacks(report, mode)
    result["paths"] = paths
    return result


def session_messages(log, mode):
    """Messages past the Liberty read that make the session's figures unusable."""
    phase = "views"
    problems = []
    finished = False
    with open(log, errors="replace") as text:
        for line in text:
            line = line.strip()
            if line.startswith("handoff phase "):
                phase = line.split()[2]
                finished |= phase == "done"
            elif line.startswith("handoff sdc_error "):
                problems.append(f"{mode}: the SDC was refused: {line[len('handoff sdc_error '):]}")
            elif phase == "views" and line.startswith("Error"):
                problems.append(f"{mode}: {line}")
            elif phase != "views" and re.match(r"(Warning|Error)\b", line):
                if phase == "design" and PHYSICAL_CELL.search(line):
                    continue
                where = "in the SDC" if phase == "sdc" else f"while reading the {phase}"
                problems.append(f"{mode}: {where}: {line}")
    if not finished and not problems:
        problems.append(f"{mode}: the timing session stopped before its end, see {log}")
    return problems


def read_slacks(path, mode):
    if not os.path.isfile(path):
        raise CouldNotRun(f"{mode}: no session report {path}")
    values = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    try:
        scale = float(values["time_unit_s"]) / 1e-9
        clocks = int(values["clocks"])
        slacks = {kind: float(values[stem]) * scale for kind, stem in KINDS}
        clock_pins = int(values["clock_pins"])
        unclocked = int(values["unclocked_pins"])
    except (KeyError, ValueError) as error:
        raise CouldNotRun(f"{mode}: unparsed session report {path} ({error})")
    if clocks == 0 or clock_pins == 0:
        raise CouldNotRun(f"{mode}: {clocks} clocks and {clock_pins} register clock pins in the session")
    for kind, slack in slacks.items():
        if not math.isfinite(slack) or abs(slack) > 1e6:
            raise CouldNotRun(f"{mode}: no constrained {kind} path (worst slack {slack})")
    return {"slacks": slacks, "clock_pins": clock_pins, "unclocked": unclocked, "first": values["unclocked_first"]}


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(args):
    os.makedirs(args.work, exist_ok=True)
    if args.figures_out and os.path.exists(args.figures_out):
        os.remove(args.figures_out)
    sdcs = sdc_files(args)
    modes = list(sdcs)
    for path in [args.netlist, args.spef] + list(sdcs.values()) + liberty_files(args.corner):
        if not os.path.isfile(path):
            raise CouldNotRun(f"no file {path}")
    signoff = signoff_figures(args.report, modes, args.corner)

    lines = sequential_copies(args.corner, os.path.join(args.work, "liberty"))
    failed = False
    measured = {}

    # Files and installs named in the text
    # An SDC that would read another file is never run, because the session
    # would then time that file's constraints and not the hand-off's own.
    skipped = []
    for mode in modes:
        found = forbidden_lines(sdcs[mode])
        if found:
            failed = True
            skipped.append(mode)
            lines += [f"{mode}: forbidden line {entry}" for entry in found]
            lines.append(f"{mode}: no timing session was started, because the SDC has forbidden lines")

    # Worst slacks in a bare session
    unrun = []
    unclocked_modes = []
    for mode in modes:
        if mode in skipped:
            continue
        try:
            result = session(args, mode, sdcs[mode])
        except CouldNotRun as error:
            unrun.append(str(error))
            continue
        for kind, slack in result["slacks"].items():
            measured[mode, kind] = slack
        lines.append(f"{mode}: worst paths in {result['paths']}")
        if result["unclocked"]:
            failed = True
            unclocked_modes.append(mode)
            lines.append(f"{mode}: {result['unclocked']} of {result['clock_pins']} register clock pins get no "
                         f"rising clock edge (first {result['first']})")

    # Table
    header = f"{'mode':<7}{'kind':<7}{'hand-off ns':>13}{'sign-off ns':>13}{'diff ps':>10}  verdict"
    table = [f"Worst slack at {args.corner}, hand-off session against the sign-off run "
             f"({args.report}), within {TOLERANCE_PS:.0f} ps:", header, "-" * len(header)]
    for mode in modes:
        for kind, _ in KINDS:
            wanted = signoff[mode, kind]
            if (mode, kind) not in measured:
                table.append(f"{mode:<7}{kind:<7}{'-':>13}{wanted:>13.6f}{'-':>10}  not measured")
                continue
            got = measured[mode, kind]
            difference = round((got - wanted) * 1000.0, 3) + 0.0
            good = abs(difference) <= TOLERANCE_PS
            failed |= not good
            table.append(f"{mode:<7}{kind:<7}{got:>13.6f}{wanted:>13.6f}{difference:>+10.3f}  "
                         f"{'pass' if good else 'FAIL'}")

    if args.figures_out and measured:
        figures = {f"{stem}_{mode}_{args.corner}_ns": round(measured[mode, kind], 6)
                   for mode in modes for kind, stem in KINDS if (mode, kind) in measured}
        with open(args.figures_out, "w") as out:
            json.dump({"figures": figures, "note": "written by scripts/check_handoff_sdc.py"}, out, indent=1)

    lines += table
    if unrun:
        failed = True
        lines += [f"could not run: {reason}" for reason in unrun]
    verdict = "pass" if not failed else "FAIL"
    if unrun:
        verdict += ": could not run"
    else:
        reasons = []
        if skipped:
            reasons.append(f"forbidden lines in {', '.join(skipped)}")
        if unclocked_modes:
            reasons.append(f"registers without a rising clock edge in {', '.join(unclocked_modes)}")
        if any(line.endswith("FAIL") for line in table):
            reasons.append(f"slack differs from the sign-off by more than {TOLERANCE_PS:.0f} ps")
        if reasons:
            verdict += ": " + ", ".join(reasons)
    lines.append(f"handoff_sdc {verdict}")
    check_report.write(args.out, lines)
    return 1 if failed else 0


if __name__ == "__main__":
    check_report.run("handoff_sdc", check, arguments(),
                     (CouldNotRun, OSError, subprocess.SubprocessError, ValueError, KeyError))
