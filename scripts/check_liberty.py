#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty.py : block timing models against the routed database
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_report  # noqa: E402

# The flow's settings read files relative to the top of the repository.
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Tolerance of the hand-off specification
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02

CORNERS = {"SS": "slow", "FF": "fast"}

# Ports compared, with the clock of their arcs
# The raw resets are left out. Their only timing is the bound on the reset
# synchronizer inputs, an exception that the model does not carry.
PORTS = [
    ("llr_tdata[0]", "input", "clk"),
    ("desc_valid", "input", "clk"),
    ("soft_tready", "input", "clk"),
    ("scan_in[0]", "input", "clk"),
    ("llr_tready", "output", "clk"),
    ("soft_tdata[0]", "output", "clk"),
    ("apb_pwdata[0]", "input", "apb_pclk"),
    ("apb_prdata[0]", "output", "apb_pclk"),
    ("scan_out[7]", "output", "apb_pclk"),
]
ARCS = {"input": ("setup", "hold"), "output": ("late", "early")}

# Lines of the session SDC that are left out
# The model is timed without driving cells and without the on-chip variation
# derates of the whole design, as flow/views.tcl writes it. The port delays
# give way to a zero delay on each compared port, because the timer can crash
# after a port delay with a reference pin is replaced.
DROPPED_COMMANDS = ("set_driving_cell", "set_input_delay", "set_output_delay")
DESIGN_DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+[\d.]+\s+-(cell|net)_delay\s*$")


class Unmeasured(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--db", required=True, help="final routed database")
    parser.add_argument("--lib", action="append", default=[], required=True, help="CORNER=FILE, block timing model")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, extracted parasitics")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each timer session")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def corner_files(items, option):
    files = {}
    for item in items:
        corner, separator, path = item.partition("=")
        if not separator or corner not in CORNERS:
            raise ValueError(f"{option} {item}: expected CORNER=FILE with CORNER one of {', '.join(CORNERS)}")
        files[corner] = path
    return files


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    stream = list(tokens(open(path).read()))
    position = 0

    def statements(group):
        nonlocal position
        while position < len(stream) and stream[position] != "}":
            name = stream[position]
            if stream[position + 1] == ":":
                end = stream.index(";", position)
                group.attributes[name] = " ".join(stream[position + 2:end])
                position = end + 1
                continue
            if stream[position + 1] != "(":
                raise ValueError(f"{path}: unexpected '{stream[position + 1]}' after {name}")
            end = stream.index(")", position)
            values = [token for token in stream[position + 2:end] if token != ","]
            position = end + 1
            if position < len(stream) and stream[position] == "{":
                child = Group(name, values)
                position += 1
                statements(child)
                if position >= len(stream):
                    raise ValueError(f"{path}: group {name} is not closed")
                position += 1
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(values)
                if position < len(stream) and stream[position] == ";":
                    position += 1

    top = Group("file", [])
    statements(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(strings, what):
    try:
        return [float(value) for text in strings for value in text.split(",")]
    except ValueError:
        raise Unmeasured(f"unparsed number in {what}")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and point > axis[upper]:
        upper += 1
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Model:
    def __init__(self, path):
        self.path = path
        self.library = parse_liberty(path)
        time_unit = self.library.attributes.get("time_unit")
        load_unit = self.library.complex.get("capacitive_load_unit", [None])[0]
        if time_unit != "1ps" or load_unit != ["1", "fF"]:
            raise ValueError(f"{path}: units {time_unit} and {load_unit}, not 1ps and 1 fF")
        self.templates = {group.names[0]: group for group in self.library.find("lu_table_template")}
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells")
        self.pins = {}
        for group in cells[0].groups:
            for pin in [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []:
                self.pins[pin.names[0]] = pin

    def arc(self, port, clock, kind):
        if port not in self.pins:
            raise Unmeasured(f"no pin {port} in the Liberty")
        timing_type = {"setup": "setup_rising", "hold": "hold_rising"}.get(kind, "rising_edge")
        found = [group for group in self.pins[port].find("timing")
                 if group.attributes.get("related_pin") == clock and group.attributes.get("timing_type") == timing_type]
        # The model holds early output times in a second arc that carries an
        # sdf_cond, as its header says.
        if kind == "late":
            found = [group for group in found if "sdf_cond" not in group.attributes]
        elif kind == "early":
            found = [group for group in found if "sdf_cond" in group.attributes]
        if len(found) != 1:
            raise Unmeasured(f"{len(found)} {timing_type} arcs of {port} against {clock} for {kind}")
        return found[0]

    def value(self, port, clock, kind, edge, conditions):
        arc = self.arc(port, clock, kind)
        name = f"{edge}_constraint" if kind in ("setup", "hold") else f"cell_{edge}"
        tables = arc.find(name)
        if len(tables) != 1:
            raise Unmeasured(f"no {name} table in the {kind} arc of {port}")
        table = tables[0]
        what = f"{port} {kind} {name}"
        values = table.complex.get("values")
        if not values:
            raise Unmeasured(f"no values in {what}")
        if table.names[0] == "scalar":
            return numbers(values[0], what)[0]
        template = self.templates.get(table.names[0])
        if template is None:
            raise Unmeasured(f"no template {table.names[0]} for {what}")
        axes = []
        for index in (1, 2):
            variable = template.attributes.get(f"variable_{index}")
            if variable is None:
                break
            if variable not in conditions:
                raise Unmeasured(f"{what} is indexed by {variable}")
            points = table.complex.get(f"index_{index}") or template.complex.get(f"index_{index}")
            if not points:
                raise Unmeasured(f"no index_{index} for {what}")
            axes.append((numbers(points[0], what), conditions[variable]))
        rows = [numbers([row], what) for row in values[0]]
        if len(rows) != (len(axes[0][0]) if len(axes) == 2 else 1) or \
                any(len(row) != len(axes[-1][0]) for row in rows):
            raise Unmeasured(f"table of {what} does not fit its index")
        if len(axes) == 1:
            return interpolate(axes[0][0], rows[0], axes[0][1])
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
        return interpolate(axes[0][0], column, axes[0][1])


# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------
def session_sdc(source, target):
    with open(source) as sdc:
        lines = re.sub(r"\\\n", " ", sdc.read()).split("\n")
    kept = [line for line in lines if not line.strip().startswith(DROPPED_COMMANDS)]
    if len(kept) == len(lines):
        raise ValueError(f"{source}: none of {', '.join(DROPPED_COMMANDS)} found")
    derates = [line for line in kept if DESIGN_DERATE.match(line)]
    if len(derates) != 4:
        raise ValueError(f"{source}: {len(derates)} design-wide derates found, not the 4 of the model's session")
    kept = [line for line in kept if not DESIGN_DERATE.match(line)]
    with open(target, "w") as sdc:
        sdc.write("\n".join(kept))


def path_figure(port, kind, text):
    if "No paths found" in text:
        raise Unmeasured(f"no timed path for {port} {kind}")
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    if not start or not end or port not in (start.group(1), end.group(1)):
        raise Unmeasured(f"the path reported for {port} {kind} is not the port's")
    number = r"(-?\d+\.\d+)"
    edges = re.findall(rf"^\s*{number}\s+{number}\s+clock \S+ \((?:rise|fall) edge\)", text, re.M)
    uncertainty = re.search(rf"^\s*{number}\s+{number}\s+clock uncertainty", text, re.M)
    arrival = re.search(rf"^\s*{number}\s+data arrival time", text, re.M)
    required = re.search(rf"^\s*{number}\s+data required time", text, re.M)
    if len(edges) != 2 or not arrival or not required:
        raise Unmeasured(f"unparsed path report for {port} {kind}")
    launch = float(edges[0][1])
    capture = float(edges[1][1])
    data = float(arrival.group(1)) - launch
    # The model leaves clock uncertainty to the clocks of the level above, so
    # it is taken back out of the requirement. The report has no such line
    # for a clock without uncertainty.
    needed = float(required.group(1)) - (float(uncertainty.group(1)) if uncertainty else 0.0) - capture
    return {"setup": data - needed, "hold": needed - data}.get(kind, data)


def read_session(path):
    facts = {"units": {}, "clock_slew": {}, "port_slew": {}, "port_load": {}, "paths": {}}
    with open(path) as report:
        lines = report.read().split("\n")
    if "complete" not in lines:
        raise Unmeasured(f"{path} is incomplete")
    at = 0
    while at < len(lines):
        words = lines[at].split()
        at += 1
        if not words:
            continue
        if words[0] == "begin":
            end = lines.index("end", at)
            facts["paths"][tuple(words[1:4])] = "\n".join(lines[at:end])
            at = end + 1
        elif words[0] == "unit":
            facts["units"][words[1]] = words[2]
        elif words[0] == "unannotated":
            facts["unannotated"] = (int(words[1]), int(words[3]))
        elif words[0] == "clock_slew":
            facts["clock_slew"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "port_slew":
            facts["port_slew"][(words[1], words[2])] = (float(words[3]), float(words[4]))
        elif words[0] == "port_load":
            facts["port_load"][words[1]] = float(words[2])
    if facts["units"] != {"time": "1ps", "capacitance": "1fF"}:
        raise Unmeasured(f"timer units {facts['units']}, not 1ps and 1fF")
    if "unannotated" not in facts:
        raise Unmeasured("no parasitic annotation count")
    # Unconnected outputs (CON of the adders) have no parasitics. A file of
    # another layout would leave most nets bare.
    unannotated, nets = facts["unannotated"]
    if unannotated > 0.01 * nets:
        raise Unmeasured(f"{unannotated} of {nets} nets have no parasitics")
    return facts


def run_session(args, corner, spef, sdc):
    work = os.path.join(args.work, corner)
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "ports.rpt")
    log = os.path.join(work, "session.log")
    if os.path.exists(report):
        os.remove(report)
    ports = " ".join(f"{{{port}}} {direction} {clock}" for port, direction, clock in PORTS)
    script = os.path.join(REPOSITORY, "scripts", "check_liberty.tcl")
    environment = dict(os.environ, FLOW_CORNER=CORNERS[corner], FLOW_BUILD=os.path.abspath(work),
                       FLOW_THREADS=str(args.threads), CHECK_DB=os.path.abspath(args.db),
                       CHECK_SDC=os.path.abspath(sdc), CHECK_SPEF=os.path.abspath(spef),
                       CHECK_PORTS=ports, CHECK_REPORT=os.path.abspath(report))
    started = time.monotonic()
    with open(log, "w") as log_file:
        try:
            status = subprocess.run(shlex.split(args.layout_tool) + [script], env=environment, cwd=REPOSITORY,
                                    stdout=log_file, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Unmeasured(f"timer session timed out after {args.timeout:.0f} s, see {log}")
    if status != 0 or not os.path.exists(report):
        raise Unmeasured(f"timer session failed (exit {status}), see {log}")
    return read_session(report), time.monotonic() - started


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def conditions(facts, port, direction, clock, kind, edge):
    side = 0 if kind in ("hold", "early") else 1
    if clock not in facts["clock_slew"]:
        raise Unmeasured(f"no slew at the port of clock {clock}")
    clock_slew = facts["clock_slew"][clock][side]
    if direction == "input":
        if (port, edge) not in facts["port_slew"]:
            raise Unmeasured(f"no slew at {port}")
        return {"related_pin_transition": clock_slew,
                "constrained_pin_transition": facts["port_slew"][(port, edge)][side]}
    if port not in facts["port_load"]:
        raise Unmeasured(f"no load at {port}")
    return {"input_net_transition": clock_slew, "total_output_net_capacitance": facts["port_load"][port]}


def compare(corner, model, facts):
    rows = []
    for port, direction, clock in PORTS:
        for kind in ARCS[direction]:
            for edge in ("rise", "fall"):
                label = f"{kind} {edge}"
                try:
                    timer = path_figure(port, kind, facts["paths"].get((port, kind, edge), "No paths found"))
                    liberty = model.value(port, clock, kind, edge,
                                          conditions(facts, port, direction, clock, kind, edge))
                except Unmeasured as reason:
                    rows.append((corner, port, label, None, None, None, f"could not run ({reason})"))
                    continue
                difference = liberty - timer
                allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(timer))
                verdict = "pass" if abs(difference) <= allowed else "FAIL"
                rows.append((corner, port, label, liberty, timer, difference, verdict))
    return rows


def figure(value):
    return f"{round(value, 2) + 0.0:9.2f}" if value is not None else f"{'-':>9}"


def check(args):
    libs = corner_files(args.lib, "--lib")
    spefs = corner_files(args.spef, "--spef")
    os.makedirs(args.work, exist_ok=True)
    for path in (args.db, args.sdc):
        if not os.path.isfile(path):
            raise Unmeasured(f"{path} is missing")
    sdc = os.path.join(args.work, "func_session.sdc")
    session_sdc(args.sdc, sdc)

    rows = []
    notes = []
    unrun = []
    for corner in (corner for corner in CORNERS if corner in libs):
        try:
            for path in (libs[corner], spefs.get(corner)):
                if not path or not os.path.isfile(path):
                    raise Unmeasured(f"{path or 'the SPEF'} of {corner} is missing")
            model = Model(libs[corner])
            facts, seconds = run_session(args, corner, spefs[corner], sdc)
        except (Unmeasured, ValueError, OSError) as reason:
            unrun.append(f"{corner} ({reason})")
            continue
        rows += compare(corner, model, facts)
        slews = ", ".join(f"{clock} {values[1]:.1f} ps" for clock, values in sorted(facts["clock_slew"].items()))
        port_slew = max((max(values) for values in facts["port_slew"].values()), default=0.0)
        loads = ", ".join(f"{port} {load:g} fF" for port, load in facts["port_load"].items())
        notes.append(f"{corner} conditions: clock port slews {slews}, input port slews at most {port_slew:.1f} ps, "
                     f"output loads {loads}")
        notes.append(f"{corner} timer session: {seconds:.0f} s, {facts['unannotated'][0]} of "
                     f"{facts['unannotated'][1]} nets without parasitics")

    header = f"{'corner':6} {'port':14} {'arc':11} {'Liberty':>9} {'timer':>9} {'diff':>9}  verdict"
    lines = [header, "-" * len(header)]
    for corner, port, label, liberty, timer, difference, verdict in rows:
        values = " ".join(figure(value) for value in (liberty, timer, difference))
        lines.append(f"{corner:6} {port:14} {label:11} {values}  {verdict}")
    lines += [""] + notes
    failed = [row for row in rows if row[6] == "FAIL"]
    unmeasured = [row for row in rows if row[6].startswith("could not run")]
    compared = len(rows) - len(unmeasured)
    worst = max((abs(row[5]) for row in rows if row[5] is not None), default=0.0)
    for corner in unrun:
        lines.append(f"liberty FAIL: could not run at {corner}")
    if unmeasured:
        lines.append(f"liberty FAIL: could not run for {len(unmeasured)} of {len(rows)} arcs")
    good = not failed and not unmeasured and not unrun
    lines.append(f"liberty {'pass' if good else 'FAIL'}: {compared - len(failed)} of "
                 f"{compared} arcs agree within {TOLERANCE_PS:.0f} ps or {TOLERANCE_SHARE:.0%} of the timer, "
                 f"worst difference {worst:.1f} ps (setup and hold without clock uncertainty, "
                 f"clock to output from the clock port)")
    check_report.write(args.out, lines)
    return 0 if good else 1


if __name__ == "__main__":
    check_report.run("liberty", check, arguments(), (OSError, subprocess.SubprocessError, ValueError, KeyError,
                                                     IndexError, Unmeasured))
