#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py : spare cells and revision bits against plan
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_report  # noqa: E402
from spare_plan import keep_outs  # noqa: E402


class InputError(Exception):
    pass


SRAM = "fakeram_256x128"
BUFFER = re.compile(r"^(BUF|HB)")
CHAIN_CELL = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDFH")
TIE = re.compile(r"^TIE(HI|LO)")
SPECIAL = re.compile(r"^(-$|chain$|was:|to:|port:)")
READ_REGISTER = "u_apb_regs.read_data[{bit}]"
SPARE_PREFIX = "eco2_spare_"
REVISION_PREFIX = "eco2_revision_"
REVISION_BITS = 8
SAMPLE_UM = 1.0
MAX_HOPS = 64


def unescape(name):
    return name.replace("\\", "")


def pin_list(pins):
    return ", ".join(f"{inst}/{pin}" for inst, pin in pins) or "none"


# ----------------------------------------------------------------------------
# LEF: sizes, sites and pin directions
# ----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        properties = False
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = {"size": None, "pins": {}, "class": None}
                    macros[words[1]] = macro
                    pin = None
                elif words[0] == "SITE" and len(words) > 1 and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "CLASS" and macro is not None and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN" and macro is not None and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif site is not None and words[1] == site:
                        site = None
                    elif macro is not None and len(words) > 1 and macros.get(words[1]) is macro:
                        macro = None
    if not macros:
        raise InputError(f"no MACRO in {' '.join(paths)}")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return macros, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_use = {}
        self.pin_net = {}

    def connect(self, net, inst, pin):
        self.nets[net].append((inst, pin))
        key = (inst, pin)
        if key in self.pin_net and self.pin_net[key] != net:
            raise InputError(f"pin {inst}/{pin} on both {self.pin_net[key]} and {net}")
        self.pin_net[key] = net


def net_header(layout, text, current):
    """Reads the connections of a net statement up to its first '+' or ';'."""
    cut = len(text)
    for mark in ("+", ";"):
        position = text.find(mark)
        if position >= 0:
            cut = min(cut, position)
    for inst, pin in CONNECTION.findall(text[:cut]):
        layout.connect(current, unescape(inst), unescape(pin))
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    if use:
        layout.net_use[current] = use.group(1)
    return cut < len(text)


def read_def(path, components=True):
    """Reads a DEF; with components False its COMPONENTS are skipped."""
    layout = Layout()
    declared = {}
    counted = {"COMPONENTS": 0, "PINS": 0, "NETS": 0}
    section = None
    statement = []
    current = None
    in_header = False
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                words = text.split()
                if words[0] in counted:
                    if len(words) < 3 or not words[1].isdigit():
                        raise InputError(f"{path}: section line not read: {text[:80]}")
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "UNITS" and text.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: DIEAREA not read: {text[:80]}")
                    layout.die = numbers
                elif words[0] == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise InputError(f"{path}: ROW not read: {text[:80]}")
                    layout.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                        int(words[11])))
                continue
            if text.startswith("END "):
                if text.split()[1] == section:
                    if statement:
                        raise InputError(f"{path}: {section} ends inside a statement")
                    section = None
                    current = None
                continue

            # Components
            if section == "COMPONENTS":
                if not components:
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                body = " ".join(statement)
                statement = []
                words = body.split()
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}: component not read: {body[:80]}")
                placed = PLACEMENT.search(body)
                place = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
                layout.components[unescape(words[1])] = (words[2], place)
                counted["COMPONENTS"] += 1

            # Ports
            elif section == "PINS":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                body = " ".join(statement)
                statement = []
                words = body.split()
                if len(words) < 2 or words[0] != "-":
                    raise InputError(f"{path}: pin not read: {body[:80]}")
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
                layout.ports[unescape(words[1])] = direction.group(1) if direction else None
                counted["PINS"] += 1

            # Nets: the connections and USE of each, the routing skipped
            elif section == "NETS":
                if text.startswith("- "):
                    words = text.split(None, 2)
                    current = unescape(words[1])
                    if current in layout.nets:
                        raise InputError(f"{path}: net {current} twice")
                    layout.nets[current] = []
                    counted["NETS"] += 1
                    in_header = not net_header(layout, words[2] if len(words) > 2 else "", current)
                    if text.endswith(";"):
                        current = None
                    continue
                if current is None:
                    raise InputError(f"{path}: net line outside a net: {text[:80]}")
                if in_header:
                    in_header = not net_header(layout, text, current)
                elif "+ USE " in text:
                    net_header(layout, text, current)
                if text.endswith(";"):
                    current = None

    for key in counted:
        if key == "COMPONENTS" and not components:
            continue
        if key not in declared:
            raise InputError(f"{path}: no {key} section")
        if declared[key] != counted[key]:
            raise InputError(f"{path}: {key} declares {declared[key]} and holds {counted[key]}")
    if section is not None:
        raise InputError(f"{path}: {section} section not ended")
    if components:
        for key, value in (("UNITS DISTANCE MICRONS", layout.dbu), ("DIEAREA", layout.die)):
            if value is None:
                raise InputError(f"{path}: no {key}")
        if not layout.rows:
            raise InputError(f"{path}: no ROW")
    return layout


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
FACTS = ("distance_um", "distance_outside_channels_um", "tolerance_um", "revision")


def read_plan(path, revision_in_plan=True):
    """Without revision_in_plan the bit cells are the netlist's own, so the
    plan holds neither their rows nor a '# revision' line."""
    facts = {}
    clusters = {}
    rows = []
    header = None
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            text = line.rstrip("\n")
            where = f"{path}:{number}"
            if not text.strip():
                continue
            if text.startswith("#"):
                words = text[1:].split()
                if words and words[0] in FACTS:
                    if len(words) != 2:
                        raise InputError(f"{where}: fact not read: {text}")
                    facts[words[0]] = int(words[1], 16) if words[0] == "revision" else float(words[1])
                elif words and words[0] == "cluster":
                    if len(words) != 5:
                        raise InputError(f"{where}: cluster not read: {text}")
                    clusters[words[1]] = (float(words[2]), float(words[3]))
                continue
            fields = text.split("\t")
            if header is None:
                if fields != ["instance", "cell", "cluster", "x_um", "y_um", "pins"]:
                    raise InputError(f"{where}: header row expected, found: {text[:80]}")
                header = fields
                continue
            if len(fields) != 6:
                raise InputError(f"{where}: {len(fields)} fields, 6 expected")
            instance, cell, cluster, x, y, pin_text = fields
            if cluster not in clusters:
                raise InputError(f"{where}: cluster {cluster} not declared")
            if abs(float(x) - clusters[cluster][0]) > 0.005 or abs(float(y) - clusters[cluster][1]) > 0.005:
                raise InputError(f"{where}: place of {instance} is not the centre of {cluster}")
            pins = []
            for item in pin_text.split(";"):
                pin, equals, value = item.partition("=")
                if not equals or not pin or not value:
                    raise InputError(f"{where}: pin not read: {item}")
                pins.append((pin, value))
            rows.append({"instance": instance, "cell": cell, "cluster": cluster, "pins": pins})
    for fact in FACTS:
        if fact not in facts and (revision_in_plan or fact != "revision"):
            raise InputError(f"{path}: no '# {fact}' line")
    if not revision_in_plan:
        if "revision" in facts or any(row["cluster"] == "revision" for row in rows):
            raise InputError(f"{path}: revision rows or a '# revision' line, but the bit cells are named as "
                             f"the netlist's own")
    if header is None or not rows:
        raise InputError(f"{path}: no cell rows")
    names = [row["instance"] for row in rows]
    if len(set(names)) != len(names):
        raise InputError(f"{path}: an instance is planned twice")
    return facts, clusters, rows


def read_connections(path):
    moves = []
    header = None
    seen = set()
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            text = line.rstrip("\n")
            where = f"{path}:{number}"
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if header is None:
                if fields != ["instance", "pin", "from", "to"]:
                    raise InputError(f"{where}: header row expected, found: {text[:80]}")
                header = fields
                continue
            if len(fields) != 4 or not all(fields):
                raise InputError(f"{where}: {len(fields)} fields, 4 expected")
            instance, pin, before, after = fields
            if (instance, pin) in seen:
                raise InputError(f"{where}: {instance}/{pin} is listed twice")
            if before == after:
                raise InputError(f"{where}: {instance}/{pin} stays on {before}")
            seen.add((instance, pin))
            moves.append({"instance": instance, "pin": pin, "from": None if before == "-" else before,
                          "to": None if after == "-" else after})
    if not moves:
        raise InputError(f"{path}: no pin rows")
    return moves


def read_revision(text):
    """A revision value, or the REVISION parameter of a Verilog source."""
    if not os.path.isfile(text):
        return int(text, 0)
    with open(text) as source:
        found = re.findall(r"\bREVISION\s*=\s*\d*'h([0-9a-fA-F_]+)", source.read())
    if len(found) != 1:
        raise InputError(f"{text}: {len(found)} REVISION parameters, one expected")
    return int(found[0].replace("_", ""), 16)


def moved_plan(rows, moves, macros):
    """The plan with the listed pins on their new nets; a moved cell's
    'inputs' entry is written out pin by pin first."""
    by_instance = {}
    for move in moves:
        by_instance.setdefault(move["instance"], {})[move["pin"]] = move
    result = []
    for row in rows:
        listed = by_instance.get(row["instance"])
        if not listed:
            result.append(row)
            continue
        pins = []
        for pin, value in row["pins"]:
            if pin == "inputs":
                pins.extend((name, value) for name in macros[row["cell"]]["pins"]
                            if macros[row["cell"]]["pins"][name] == "INPUT")
            else:
                pins.append((pin, value))
        planned = dict(pins)
        for pin in listed:
            if pin not in macros[row["cell"]]["pins"]:
                raise InputError(f"connections: {pin} is not a pin of {row['cell']} ({row['instance']})")
            if pin not in planned:
                pins.append((pin, "-"))
        pins = [(pin, listed[pin]["to"] or "-") if pin in listed else (pin, value) for pin, value in pins]
        result.append(dict(row, pins=pins, before=planned))
    return result


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.drivers = {}
        self.loads = {}
        unknown = sorted({cell for cell, _ in layout.components.values() if cell not in macros})
        if unknown:
            raise InputError(f"{len(unknown)} cells of the DEF not in the LEF files, such as {unknown[0]}")
        for net, pins in layout.nets.items():
            drivers = []
            loads = []
            for inst, pin in pins:
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    drivers.append((inst, pin))
                elif direction == "INPUT":
                    loads.append((inst, pin))
            self.drivers[net] = drivers
            self.loads[net] = loads
        self.register_names = {}
        for name in layout.components:
            if "$" in name:
                self.register_names.setdefault(name.split("$")[0], []).append(name)

    def cell(self, inst):
        return self.layout.components[inst][0]

    def direction(self, inst, pin):
        """Direction as seen from the net: a top input port drives it."""
        if inst == "PIN":
            port = self.layout.ports.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port)
        if inst not in self.layout.components:
            raise InputError(f"net pin on an unknown instance {inst}")
        pins = self.macros[self.cell(inst)]["pins"]
        if pin not in pins:
            raise InputError(f"pin {pin} is not a pin of {self.cell(inst)} ({inst})")
        return pins[pin]

    def pins_of(self, cell, direction):
        return [pin for pin, kind in self.macros[cell]["pins"].items() if kind == direction]

    def resolve(self, name):
        """An instance of the plan, by its own name or the register it names."""
        if name in self.layout.components:
            return name
        found = self.register_names.get(name, [])
        return found[0] if len(found) == 1 else None

    def net_of(self, inst, pin):
        return self.layout.pin_net.get((inst, pin))

    def sequential(self, inst):
        """Registers, latches, clock gates and macros, where a trace stops."""
        cell = self.cell(inst)
        return "CLK" in self.macros[cell]["pins"] or self.macros[cell]["class"] == "BLOCK"

    def single_input(self, inst):
        inputs = self.pins_of(self.cell(inst), "INPUT")
        return self.net_of(inst, inputs[0]) if len(inputs) == 1 else None

    def back_to(self, net, through, goal):
        """Follows net back through cells matching through until goal(net,
        driver) holds; returns the reason it stopped, or None when it held."""
        for _ in range(MAX_HOPS):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"{net} has {len(drivers)} drivers"
            if goal(net, drivers[0]):
                return None
            inst, pin = drivers[0]
            if inst == "PIN" or not through.match(self.cell(inst)):
                return f"{net} is driven by {inst}/{pin}"
            net = self.single_input(inst)
            if net is None:
                return f"{inst} has no input net"
        return f"more than {MAX_HOPS} cells back from {net}"

    def forward(self, net, through):
        """Nets reached from net through cells matching through, with the
        loads found on them."""
        seen = {net}
        pending = [net]
        loads = []
        while pending:
            current = pending.pop()
            for inst, pin in self.loads.get(current, []):
                loads.append((inst, pin))
                if inst == "PIN" or not through(inst):
                    continue
                for output in self.pins_of(self.cell(inst), "OUTPUT"):
                    following = self.net_of(inst, output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        pending.append(following)
        return seen, loads


def cell_centre(macros, cell, place, dbu):
    x, y, orient = place
    width, height = macros[cell]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu + width / 2, y / dbu + height / 2


# ----------------------------------------------------------------------------
# Pin rules
# ----------------------------------------------------------------------------
def check_pin(graph, start, row, pin, value, inst, driver_of, kept=None):
    """Returns the miss of one planned pin, or None. With kept, the nets of
    the start database by pin, a 'was:' pin keeps its start net."""
    net = graph.net_of(inst, pin)
    cell = row["cell"]
    where = f"{inst}/{pin}"

    if value == "-":
        return None if net is None else f"{where} is on {net}, planned free"

    if value == "chain":
        if net is None:
            return f"{where} is on no net, planned in the scan chain"
        if pin == "SI":
            stop = graph.back_to(net, CHAIN_CELL, lambda _, driver: driver[0] not in ("PIN", inst)
                                 and driver[1] == "QN" and SCAN_FLOP.match(graph.cell(driver[0])))
            return None if stop is None else f"{where} is not driven by a scan flop QN ({stop})"
        _, loads = graph.forward(net, lambda load: CHAIN_CELL.match(graph.cell(load)) is not None)
        if any(load != "PIN" and load != inst and load_pin == "SI" and SCAN_FLOP.match(graph.cell(load))
               for load, load_pin in loads):
            return None
        return f"{where} reaches no scan flop SI"

    if value.startswith("was:") and kept is not None:
        old = kept.get((inst, pin))
        return None if net == old else f"{where} is on {net or 'no net'}, on {old or 'no net'} in the start database"

    if value.startswith("was:"):
        target = value[4:]
        old = start.get(target)
        if net is None:
            return f"{where} is on no net, planned on {old} (was {target})"
        stop = graph.back_to(net, BUFFER, lambda current, _: current == old)
        return None if stop is None else f"{where} is on {net}, not on {old} that drove {target} ({stop})"

    if value.startswith("to:"):
        target_inst, _, target_pin = value[3:].rpartition("/")
        resolved = graph.resolve(target_inst)
        if resolved is None:
            return f"{where}: {target_inst} not found"
        target_net = graph.net_of(resolved, target_pin)
        if net is None or target_net is None:
            return f"{where} does not drive {value[3:]} (no net)"
        stop = graph.back_to(target_net, BUFFER, lambda _, driver: driver == (inst, pin))
        return None if stop is None else f"{value[3:]} is not driven by {where} ({stop})"

    if value.startswith("port:"):
        port = value[5:]
        port_net = graph.net_of("PIN", port)
        if port_net is None:
            return f"{where}: port {port} is on no net"
        reached, _ = graph.forward(port_net, lambda load: BUFFER.match(graph.cell(load)) is not None)
        if net in reached:
            return None
        return f"{where} is on {net}, not on port {port} or behind its input buffer"

    # A named net
    if net != value:
        return f"{where} is on {net or 'no net'}, planned on {value}"
    if pin == "CLK" and graph.layout.net_use.get(net) != "CLOCK":
        return f"{where}: {net} is not a clock net"
    direction = graph.macros[cell]["pins"][pin]
    drivers = graph.drivers.get(net, [])
    if direction == "OUTPUT":
        if drivers != [(inst, pin)]:
            return f"{net} is driven by {pin_list(drivers)}, planned {where} alone"
    elif net in driver_of:
        planned_inst, planned_pin, planned_row = driver_of[net]
        if TIE.match(planned_row["cell"]) and planned_row["cluster"] != row["cluster"]:
            return f"{where} is tied by {planned_inst} of another cluster"
        if drivers != [(planned_inst, planned_pin)]:
            return f"{net} on {where} is driven by {pin_list(drivers)}, planned {planned_inst}/{planned_pin}"
    return None


# ----------------------------------------------------------------------------
# Groups of the report, each returning its line and its misses
# ----------------------------------------------------------------------------
def check_instances(layout, macros, clusters, rows, tolerance):
    found = []
    present = wrong_cell = unplaced = far = 0
    farthest = 0.0
    centres = {}
    for row in rows:
        inst = row["instance"]
        if inst not in layout.components:
            found.append(f"{inst} is missing")
            continue
        present += 1
        cell, place = layout.components[inst]
        if cell != row["cell"]:
            wrong_cell += 1
            found.append(f"{inst} is {cell}, planned {row['cell']}")
        if place is None:
            unplaced += 1
            found.append(f"{inst} is not placed")
            continue
        centre = cell_centre(macros, cell, place, layout.dbu)
        centres[inst] = centre
        target = clusters[row["cluster"]]
        step = abs(centre[0] - target[0]) + abs(centre[1] - target[1])
        farthest = max(farthest, step)
        if step > tolerance:
            far += 1
            found.append(f"{inst} stands {step:.2f} um from the centre of {row['cluster']} "
                         f"(tolerance {tolerance:g} um)")
    text = (f"{len(rows)} planned, {present} present, {wrong_cell} of another cell, {unplaced} unplaced, "
            f"{far} beyond {tolerance:g} um (farthest {farthest:.2f} um)")
    return text, found, centres


def check_pins(graph, rows, start, start_nets, kept=None, new_nets=None, fresh=(SPARE_PREFIX, REVISION_PREFIX),
               start_label="release 1.2"):
    """With kept, the pins of the start database, planned nets must be nets of
    the start database or the new nets of the listed moves. Otherwise a net
    named with a prefix of fresh must be new and every other one must exist."""
    macros = graph.macros
    driver_of = {}
    for row in rows:
        for pin, value in row["pins"]:
            if pin != "inputs" and macros[row["cell"]]["pins"][pin] == "OUTPUT" and not SPECIAL.match(value):
                driver_of[value] = (row["instance"], pin, row)
    found = []
    planned_pins = 0
    for row in rows:
        inst = row["instance"]
        if graph.layout.components.get(inst, (None,))[0] != row["cell"]:
            continue
        for pin, value in row["pins"]:
            if pin == "inputs":
                pins = [(name, value) for name in graph.pins_of(row["cell"], "INPUT")]
            else:
                pins = [(pin, value)]
            for name, net in pins:
                planned_pins += 1
                miss = check_pin(graph, start, row, name, net, inst, driver_of, kept)
                if miss:
                    found.append(miss)
                if kept is not None:
                    if not SPECIAL.match(net) and net not in start_nets and net not in new_nets:
                        found.append(f"{inst}/{name}: {net} is neither a net of the start database nor listed new")
                elif net.startswith(fresh) and net in start_nets:
                    found.append(f"{inst}/{name}: {net} already existed in {start_label}")
                elif not SPECIAL.match(net) and not net.startswith(fresh) and net not in start_nets:
                    found.append(f"{inst}/{name}: {net} is not a net of {start_label}")
    return f"{planned_pins} planned pins of the present cells, {len(found)} not as planned", found


def bit_twins(cells, bit):
    """Tie-high and tie-low cell of a bit named by the netlist's pattern,
    each with its output pin."""
    return [(cells.format(bit=bit, level="high"), "H"), (cells.format(bit=bit, level="low"), "L")]


def netlist_bit(graph, macros, bit, twins):
    """The net of a bit whose cells are the netlist's own, which is the
    output net of the one twin that drives loads, or None; and the misses of
    the pair. The twins must abut in one row, so that a flip needs only the
    short wire between their outputs."""
    layout = graph.layout
    found = []
    for (name, _), kind in zip(twins, ("TIEHI", "TIELO")):
        if name not in layout.components:
            found.append(f"bit {bit}: {name} is missing")
        elif not graph.cell(name).startswith(kind):
            found.append(f"bit {bit}: {name} is {graph.cell(name)}, not a {kind} cell")
        elif layout.components[name][1] is None:
            found.append(f"bit {bit}: {name} is not placed")
    if found:
        return None, found

    (high, _), (low, _) = twins
    (high_x, high_y, _), (low_x, low_y, _) = layout.components[high][1], layout.components[low][1]
    high_width = round(macros[graph.cell(high)]["size"][0] * layout.dbu)
    low_width = round(macros[graph.cell(low)]["size"][0] * layout.dbu)
    if high_y != low_y or (high_x + high_width != low_x and low_x + low_width != high_x):
        found.append(f"bit {bit}: {high} at ({high_x} {high_y}) and {low} at ({low_x} {low_y}) do not abut in one row")

    nets = [graph.net_of(*twin) for twin in twins]
    loaded = [net for net in nets if net is not None and graph.loads[net]]
    if len(loaded) != 1:
        found.append(f"bit {bit}: {len(loaded)} of its tie cells drive loads, one expected")
        return None, found
    return loaded[0], found


def check_revision(graph, rows, planned_revision, cells=None):
    """With cells, a pattern of {level} and {bit}, the bit cells are the
    netlist's own and the plan holds none of them."""
    layout = graph.layout
    found = []
    if cells:
        bits = list(range(REVISION_BITS))
    else:
        bits = sorted({int(row["instance"][len("eco2_revision_high"):]) for row in rows
                       if re.match(r"^eco2_revision_high\d+$", row["instance"])})
    if planned_revision >> len(bits):
        raise InputError(f"revision 0x{planned_revision:02x} needs more than the {len(bits)} bits of the plan")
    by_name = {row["instance"]: row for row in rows}
    revision = 0
    known = True
    for bit in bits:
        if cells:
            twins = bit_twins(cells, bit)
            planned, other = (twins[0], twins[1]) if planned_revision >> bit & 1 else (twins[1], twins[0])
            net, misses = netlist_bit(graph, graph.macros, bit, twins)
            found.extend(misses)
            if net is None:
                known = False
                continue
        else:
            net = f"eco2_revision_bit{bit}"
            twins = [(f"eco2_revision_high{bit}", "H"), (f"eco2_revision_low{bit}", "L")]
            in_plan = [twin for twin in twins if twin[0] in by_name and (twin[1], net) in by_name[twin[0]]["pins"]]
            if len(in_plan) != 1:
                raise InputError(f"plan: bit {bit} has {len(in_plan)} tie cells on {net}")
            planned, other = (twins[0], twins[1]) if planned_revision >> bit & 1 else (twins[1], twins[0])
            if in_plan[0] != planned:
                found.append(f"bit {bit}: the plan ties {net} to {pin_list(in_plan)}, "
                             f"revision 0x{planned_revision:02x} needs {pin_list([planned])}")
            if net not in layout.nets:
                found.append(f"bit {bit}: no net {net}")
                known = False
                continue

        # Tie cell
        drivers = graph.drivers[net]
        if len(drivers) != 1 or drivers[0][0] == "PIN" or not TIE.match(graph.cell(drivers[0][0])):
            found.append(f"bit {bit}: {net} is driven by {pin_list(drivers)}, one tie cell expected")
            known = False
            continue
        if drivers[0] != planned:
            found.append(f"bit {bit}: {net} is driven by {pin_list(drivers)}, planned {pin_list([planned])}")
        other_net = graph.net_of(*other) if other[0] in layout.components else None
        if other_net is not None and other_net != net:
            found.append(f"bit {bit}: {pin_list([other])} is on {other_net}, planned free")
        if graph.cell(drivers[0][0]).startswith("TIEHI"):
            revision |= 1 << bit

        # Registers reached
        # Every port, macro pin or register pin reached other than the read
        # data register's D is a miss, not only another register's D.
        register = graph.resolve(READ_REGISTER.format(bit=bit))
        _, loads = graph.forward(net, lambda load: not graph.sequential(load))
        ends = sorted({(inst, pin) for inst, pin in loads if inst == "PIN" or graph.sequential(inst)})
        if register is None or (register, "D") not in ends:
            found.append(f"bit {bit}: {net} does not reach {READ_REGISTER.format(bit=bit)}/D")
        others = [end for end in ends if end != (register, "D")]
        if others:
            more = f" and {len(others) - 4} more" if len(others) > 4 else ""
            found.append(f"bit {bit}: {net} also reaches {pin_list(others[:4])}{more}")

    if not known:
        return f"not known, {len(bits)} bits traced (plan 0x{planned_revision:02x})", found
    if revision != planned_revision:
        found.append(f"the tie cells read 0x{revision:02x}, planned 0x{planned_revision:02x}")
    return f"0x{revision:02x} read from the tie cells of {len(bits)} bits (plan 0x{planned_revision:02x})", found


def row_points(layout, sites):
    samples = []
    for site, x, y, count_x, count_y, step_x in layout.rows:
        if site not in sites:
            raise InputError(f"site {site} of the rows not in the LEF files")
        if count_y != 1:
            raise InputError(f"a row of {count_y} sites high is not read")
        start_x = x / layout.dbu
        end_x = (x + count_x * step_x) / layout.dbu
        xs = numpy.append(numpy.arange(start_x, end_x, SAMPLE_UM), end_x)
        middle = y / layout.dbu + sites[site][1] / 2
        samples.append(numpy.column_stack((xs, numpy.full(len(xs), middle))))
    return numpy.concatenate(samples)


def keep_out_boxes(layout, macros):
    """SRAM halos, channels and channel mouths, as the plan derives them."""
    if SRAM not in macros:
        raise InputError(f"no {SRAM} in the LEF files")
    srams = {
        "dbu": layout.dbu,
        "die": layout.die,
        "components": {name: (cell, place[0], place[1]) for name, (cell, place) in layout.components.items()
                       if cell == SRAM and place is not None},
    }
    try:
        halos, channels = keep_outs(srams, macros[SRAM]["size"])
    except SystemExit as error:
        raise InputError(str(error))
    return halos, channels


def check_keep_outs(layout, macros, rows):
    """No spare stands, even in part, in an SRAM halo, a channel or a mouth."""
    halos, channels = keep_out_boxes(layout, macros)
    found = []
    for row in rows:
        inst = row["instance"]
        if inst not in layout.components or layout.components[inst][1] is None:
            continue
        cell, (x, y, orient) = layout.components[inst]
        width, height = macros[cell]["size"]
        box = (x / layout.dbu, y / layout.dbu, x / layout.dbu + width, y / layout.dbu + height)
        for kind, boxes in (("an SRAM halo", halos), ("a channel or mouth", channels)):
            for other in boxes:
                if box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]:
                    found.append(f"{inst} stands in {kind} ({other[0]:.2f}, {other[1]:.2f}, {other[2]:.2f}, {other[3]:.2f})")
                    break
    return f"{len(rows)} planned cells against {len(halos)} halos and {len(channels)} channels and mouths", found


def channel_boxes(layout, macros):
    if SRAM not in macros:
        raise InputError(f"no {SRAM} in the LEF files")
    srams = {
        "dbu": layout.dbu,
        "die": layout.die,
        "components": {name: (cell, place[0], place[1]) for name, (cell, place) in layout.components.items()
                       if cell == SRAM and place is not None},
    }
    try:
        _, channels = keep_outs(srams, macros[SRAM]["size"])
    except SystemExit as error:
        raise InputError(str(error))
    return channels


def check_distance(layout, macros, sites, clusters, rows, centres, facts):
    # The revision cluster holds no spare cells, so it is not one of the centres.
    found = []
    members = {}
    for row in rows:
        if row["cluster"] != "revision" and row["instance"] in centres:
            members.setdefault(row["cluster"], []).append(centres[row["instance"]])
    placed = []
    for name in sorted(cluster for cluster in clusters if cluster != "revision"):
        if name not in members:
            found.append(f"cluster {name} has no placed cell")
            continue
        points = members[name]
        placed.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    if not placed:
        raise InputError("no spare cluster has a placed cell")

    # Row points and their nearest centre
    points = row_points(layout, sites)
    nearest = numpy.full(len(points), numpy.inf)
    for x, y in placed:
        nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
    in_channel = numpy.zeros(len(points), dtype=bool)
    for box in channel_boxes(layout, macros):
        in_channel |= ((points[:, 0] >= box[0]) & (points[:, 0] <= box[2])
                       & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3]))
    outside = numpy.where(in_channel, -1.0, nearest)

    # Figures against the limits
    reach = float(nearest.max())
    reach_outside = max(0.0, float(outside.max()))
    limit = facts["distance_um"]
    limit_outside = facts["distance_outside_channels_um"]
    if reach > limit:
        worst = points[int(numpy.argmax(nearest))]
        found.append(f"row point ({worst[0]:.2f}, {worst[1]:.2f}) is {reach:.2f} um from the nearest cluster "
                     f"(limit {limit:g} um)")
    if reach_outside > limit_outside:
        worst = points[int(numpy.argmax(outside))]
        found.append(f"row point ({worst[0]:.2f}, {worst[1]:.2f}) outside the channels is {reach_outside:.2f} um "
                     f"from the nearest cluster (limit {limit_outside:g} um)")
    text = (f"{len(points)} row points of {len(layout.rows)} rows within {reach:.2f} um of {len(placed)} "
            f"cluster centres as placed (limit {limit:g} um), {reach_outside:.2f} um outside the channels "
            f"(limit {limit_outside:g} um)")
    return text, found


def check_threshold(layout, rows, spare_prefix=SPARE_PREFIX, bit_cells=()):
    """Spares and bit cells of the plan, and bit cells named apart from it."""
    found = []
    checked = 0
    names = [row["instance"] for row in rows
             if row["instance"].startswith((spare_prefix, REVISION_PREFIX + "high", REVISION_PREFIX + "low"))]
    for inst in names + list(bit_cells):
        if inst not in layout.components:
            continue
        checked += 1
        cell = layout.components[inst][0]
        if cell.endswith("_SL"):
            found.append(f"{inst} is SLVT ({cell})")
    return f"{len(found)} of {checked} spare and bit cells SLVT", found


# ----------------------------------------------------------------------------
# Metal-only change on the start database
# ----------------------------------------------------------------------------
MOST_LISTED = 10


def capped(found, items, text):
    found.extend(text(item) for item in items[:MOST_LISTED])
    if len(items) > MOST_LISTED:
        found.append(f"and {len(items) - MOST_LISTED} more like the above")


def check_moves(graph, start, rows, moves):
    """Each listed pin was on its 'from' net in the start database. Pins of
    unplanned cells are also held to their 'to' net here, the planned ones in
    the pins group."""
    layout = graph.layout
    by_name = {row["instance"]: row for row in rows}
    driver_of = {}
    for row in rows:
        for pin, value in row["pins"]:
            if pin != "inputs" and graph.macros[row["cell"]]["pins"][pin] == "OUTPUT" and not SPECIAL.match(value):
                driver_of[value] = (row["instance"], pin)
    found = []
    for move in moves:
        inst, pin = move["instance"], move["pin"]
        where = f"{inst}/{pin}"
        if inst not in layout.components or inst not in start.components:
            found.append(f"{where}: {inst} is not in both databases")
            continue
        before = start.pin_net.get((inst, pin))
        if before != move["from"]:
            found.append(f"{where} is on {before or 'no net'} in the start database, "
                         f"listed from {move['from'] or 'none'}")
        row = by_name.get(inst)
        if row is not None:
            planned = row["before"].get(pin, "-")
            if not SPECIAL.match(planned) and planned != (move["from"] or "-"):
                found.append(f"{where} is listed from {move['from'] or 'none'}, the spare plan has {planned}")
            continue
        after = layout.pin_net.get((inst, pin))
        if after != move["to"]:
            found.append(f"{where} is on {after or 'no net'}, listed to {move['to'] or 'none'}")
        elif after in driver_of and graph.drivers.get(after) != [driver_of[after]]:
            found.append(f"{after} on {where} is driven by {pin_list(graph.drivers.get(after, []))}, "
                         f"planned {pin_list([driver_of[after]])}")
    cells = len({move["instance"] for move in moves})
    planned = sum(1 for move in moves if move["instance"] in by_name)
    text = (f"{len(moves)} listed pins of {cells} cells, {planned} on planned cells, "
            f"{len(found)} not as listed")
    return text, found


def placed(component):
    cell, place = component
    return f"{cell} at ({place[0]} {place[1]}) {place[2]}" if place else f"{cell} unplaced"


def check_unchanged(layout, start, moves):
    """Cells, places and every unlisted pin as in the start database."""
    found = []
    added = sorted(set(layout.components) - set(start.components))
    removed = sorted(set(start.components) - set(layout.components))
    changed = sorted(name for name in set(layout.components) & set(start.components)
                     if layout.components[name] != start.components[name])
    capped(found, added, lambda name: f"{name} is new")
    capped(found, removed, lambda name: f"{name} is gone")
    capped(found, changed, lambda name: f"{name} is {placed(layout.components[name])}, "
                                        f"{placed(start.components[name])} before")

    listed = {(move["instance"], move["pin"]) for move in moves}
    pins = set(layout.pin_net) | set(start.pin_net)
    moved = sorted(key for key in pins - listed if layout.pin_net.get(key) != start.pin_net.get(key))
    capped(found, moved, lambda key: f"{key[0]}/{key[1]} is on {layout.pin_net.get(key) or 'no net'}, "
                                     f"on {start.pin_net.get(key) or 'no net'} before and not listed")

    new_nets = {move["to"] for move in moves if move["to"] and move["to"] not in start.nets}
    added_nets = set(layout.nets) - set(start.nets)
    capped(found, sorted(added_nets - new_nets), lambda net: f"net {net} is new and not listed")
    capped(found, sorted(new_nets - added_nets), lambda net: f"listed net {net} is not in the database")
    capped(found, sorted(set(start.nets) - set(layout.nets)), lambda net: f"net {net} is gone")
    text = (f"{len(layout.components)} cells, {len(pins) - len(listed)} unlisted pins and {len(start.nets)} nets "
            f"against the start database, {len(added_nets)} nets added, {len(found)} differences")
    return text, found


def check_inputs(graph, rows, moves):
    """Every input of a planned cell or listed pin has one driver."""
    layout = graph.layout
    pins = set()
    for row in rows:
        if layout.components.get(row["instance"], (None,))[0] == row["cell"]:
            pins.update((row["instance"], pin) for pin in graph.pins_of(row["cell"], "INPUT"))
    for move in moves:
        if move["instance"] in layout.components and graph.direction(move["instance"], move["pin"]) == "INPUT":
            pins.add((move["instance"], move["pin"]))
    found = []
    for inst, pin in sorted(pins):
        net = graph.net_of(inst, pin)
        if net is None:
            found.append(f"{inst}/{pin} floats (no net)")
        elif len(graph.drivers[net]) != 1:
            found.append(f"{inst}/{pin} is on {net} with {len(graph.drivers[net])} drivers")
    return f"{len(pins)} inputs of planned cells and listed pins, {len(found)} without one driver", found


def clock_source(graph, net):
    """The port at the root of a clock net, through buffers and clock gates,
    and the gates passed."""
    gates = []
    for _ in range(MAX_HOPS):
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return None, gates
        inst, pin = drivers[0]
        if inst == "PIN":
            return pin, gates
        if "CLK" in graph.macros[graph.cell(inst)]["pins"]:
            gates.append(inst)
            net = graph.net_of(inst, "CLK")
        else:
            net = graph.single_input(inst)
        if net is None:
            return None, gates
    return None, gates


def unused_spares(graph, rows, moves, spare_prefix=SPARE_PREFIX):
    """Spare cells of each cluster that no listed pin touches."""
    used = {move["instance"] for move in moves}
    clusters = {}
    for row in rows:
        if row["cluster"] == "revision" or TIE.match(row["cell"]):
            continue
        clusters.setdefault(row["cluster"], []).append(row)
    lines = []
    for cluster, members in sorted(clusters.items()):
        prefix = f"{spare_prefix}{cluster}_"
        free = [row for row in members if row["instance"] not in used]
        names = []
        for row in free:
            name = row["instance"][len(prefix):] if row["instance"].startswith(prefix) else row["instance"]
            if "CLK" in graph.macros[row["cell"]]["pins"]:
                net = graph.net_of(row["instance"], "CLK")
                source, gates = clock_source(graph, net) if net else (None, [])
                gated = f" through {' and '.join(gates)}" if gates else ""
                name += f" (on {net or 'no net'} from {source or 'no port'}{gated})"
            names.append(name)
        lines.append(f"unused {cluster:<6s}{len(free)} of {len(members)}: {', '.join(names) or 'none'}")
    return lines


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF with the spares")
    parser.add_argument("--start", required=True, help="release 1.2, or the DEF a listed change starts from")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--connections", nargs="+",
                        help="pin moves of metal-only changes in order; the last is the change on the start DEF")
    parser.add_argument("--revision", help="revision the tie cells read, or a source with its REVISION parameter")
    parser.add_argument("--spare-prefix", default=SPARE_PREFIX, help="prefix of the spare cells and their tie nets")
    parser.add_argument("--revision-cells",
                        help="bit cells of the netlist itself, a pattern of {level} (high, low) and {bit}; the plan "
                             "then holds no revision rows and --revision gives the revision")
    parser.add_argument("--start-label", default="release 1.2", help="name of the start DEF in the report")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def start_nets_of(path, rows):
    """Nets of release 1.2: all names, and the net of each 'was:' pin."""
    wanted = set()
    for row in rows:
        for _, value in row["pins"]:
            if value.startswith("was:"):
                target_inst, _, target_pin = value[4:].rpartition("/")
                wanted.add((target_inst, target_pin))
    layout = read_def(path, components=False)
    found = {}
    for (inst, pin), net in layout.pin_net.items():
        for name in {inst, inst.split("$")[0]}:
            if (name, pin) in wanted:
                found.setdefault((name, pin), []).append(net)
    start = {}
    for inst, pin in wanted:
        nets = found.get((inst, pin), [])
        if len(nets) != 1:
            raise InputError(f"{path}: {len(nets)} nets on {inst}/{pin}, one expected")
        start[f"{inst}/{pin}"] = nets[0]
    return start, set(layout.nets)


def check(args):
    for path in [args.plan, args.def_path, args.start] + args.lef + (args.connections or []):
        if not os.path.isfile(path):
            raise InputError(f"no file {path}")
    if args.revision_cells:
        if args.revision is None:
            raise InputError("--revision-cells needs --revision, since the plan holds no revision")
        for field in ("{bit}", "{level}"):
            if field not in args.revision_cells:
                raise InputError(f"--revision-cells {args.revision_cells} has no {field}")
    facts, clusters, rows = read_plan(args.plan, revision_in_plan=not args.revision_cells)
    revision = facts["revision"] if args.revision is None else read_revision(args.revision)
    macros, sites = read_lefs(args.lef)
    for row in rows:
        if row["cell"] not in macros:
            raise InputError(f"planned cell {row['cell']} not in the LEF files")
        for pin, value in row["pins"]:
            if pin != "inputs" and pin not in macros[row["cell"]]["pins"]:
                raise InputError(f"plan: {pin} is not a pin of {row['cell']} ({row['instance']})")
            if value == "chain" and pin not in ("SI", "QN"):
                raise InputError(f"plan: {row['instance']}/{pin} is 'chain', which only SI and QN can be")
    # A metal-only change starts from the final database of the spares, so
    # 'was:' pins keep their start nets instead of tracing an older release.
    # Earlier changes are part of the start database, so their moves are
    # taken into the plan before the last change is checked against it.
    moves = []
    all_moves = []
    for path in args.connections or []:
        if moves:
            rows = moved_plan(rows, moves, macros)
        moves = read_connections(path)
        all_moves.extend(moves)
    if moves:
        rows = moved_plan(rows, moves, macros)
        start_layout = read_def(args.start)
        start, start_nets = {}, set(start_layout.nets)
    else:
        start, start_nets = start_nets_of(args.start, rows)
    layout = read_def(args.def_path)
    graph = Graph(layout, macros)

    source = f"{args.plan} and {' then '.join(args.connections)}" if moves else args.plan
    lines = [f"spares: {args.def_path} against {source}"]
    misses = []

    def group(label, text, found):
        lines.append(f"{label:<12s}{text}  {'PASS' if not found else 'FAIL'}")
        misses.extend(f"miss {label}: {miss}" for miss in found)

    text, found, centres = check_instances(layout, macros, clusters, rows, facts["tolerance_um"])
    group("instances", text, found)
    if moves:
        new_nets = {move["to"] for move in moves if move["to"] and move["to"] not in start_nets}
        group("pins", *check_pins(graph, rows, start, start_nets, start_layout.pin_net, new_nets))
        group("moves", *check_moves(graph, start_layout, rows, moves))
        group("unchanged", *check_unchanged(layout, start_layout, moves))
        group("inputs", *check_inputs(graph, rows, moves))
    else:
        fresh = (args.spare_prefix,) if args.revision_cells else (args.spare_prefix, REVISION_PREFIX)
        group("pins", *check_pins(graph, rows, start, start_nets, fresh=fresh, start_label=args.start_label))
    group("revision", *check_revision(graph, rows, revision, args.revision_cells))
    group("distance", *check_distance(layout, macros, sites, clusters, rows, centres, facts))
    group("keep-outs", *check_keep_outs(layout, macros, rows))
    bit_cells = [name for bit in range(REVISION_BITS) for name, _ in bit_twins(args.revision_cells, bit)] \
        if args.revision_cells else []
    group("threshold", *check_threshold(layout, rows, args.spare_prefix, bit_cells))

    if moves:
        lines.extend(unused_spares(graph, rows, all_moves, args.spare_prefix))
    lines.extend(misses)
    lines.append("SPARES PASS" if not misses else f"SPARES FAIL: {len(misses)} misses")
    check_report.write(args.out, lines)
    return 0 if not misses else 1


if __name__ == "__main__":
    check_report.run("spares", check, arguments(), (InputError, OSError, ValueError, IndexError, KeyError))
