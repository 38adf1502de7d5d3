#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets of a placed layout
# ----------------------------------------------------------------------------
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

Exits 1 on any violation, and also when an input cannot be read.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# Targets of the specification
TARGET_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
MAX_ASPECT = 1.3
MAX_PLACED_UTILIZATION = 0.60
SRAM = "fakeram_256x128"
SRAM_COUNT = 8
ENGINES = 4
CHAINS = 8
APB_CHAIN = 7
CHAIN_SPREAD = 0.05
TOP_SIGNAL_LAYER = 7
CLOCK_PIN_WINDOW = 10.0
ROW_HEIGHT = 0.270

# Pin edges by interface
PIN_EDGES = [
    (r"^(llr_|desc_)", "west"),
    (r"^soft_", "east"),
    (r"^apb_", "north"),
    (r"^(clk|rst_n)$", "west"),
    (r"^scan_", "south"),
]

# Orientations by row: pins toward the channel, address and control toward the spine
PAIR_ORIENT = {"south": ("FN", "N"), "north": ("S", "FS")}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.items.append(text)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_settings(path):
    settings = {}
    with open(path) as script:
        for line in script:
            match = re.match(r"^\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    return settings


def def_statements(path):
    """Yields (section, words) for each statement of a DEF file."""
    section = None
    buffer = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and words[-1] == ";":
                section = words[0]
                continue
            if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            buffer.extend(words)
            if buffer[-1] == ";" or (section is None and line.rstrip().endswith(";")):
                yield section, buffer
                buffer = []


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.signal_layers = set()
        for section, words in def_statements(path):
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    self.rows.append((float(words[3]), float(words[4]), words[5], int(words[7]), float(words[11])))
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words)
            elif section == "NETS":
                self.read_net(words)

    def read_component(self, words):
        name, master = words[1], words[2]
        place = None
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            for key in ("PLACED", "FIXED", "FIRM"):
                if key in words:
                    at = words.index(key)
                    place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
        self.components[name] = (master, place)

    def read_pin(self, words):
        name = words[1]
        layer = None
        place = None
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 2]), float(words[at + 3]))
        self.pins[name] = (layer, place)

    def read_net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections
        for word_index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and word_index + 1 < len(words):
                self.signal_layers.add(words[word_index + 1])

    def um(self, value):
        return value / self.units


def core_box(layout):
    lx = min(row[0] for row in layout.rows)
    ly = min(row[1] for row in layout.rows)
    ux = max(row[0] + row[3] * row[4] for row in layout.rows)
    uy = max(row[1] for row in layout.rows) + ROW_HEIGHT * layout.units
    return tuple(layout.um(value) for value in (lx, ly, ux, uy))


def utilization(layout, sizes, core):
    area = 0.0
    for master, place in layout.components.values():
        if master.startswith("TAPCELL") or master not in sizes:
            continue
        width, height = sizes[master]
        area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_outline(failures, layout, sizes, settings, floorplan):
    core = core_box(layout)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = max(width, height) / min(width, height)
    failures.check(aspect <= MAX_ASPECT, f"aspect ratio {aspect:.3f} (at most {MAX_ASPECT})")
    failures.check(abs(settings.get("utilization", 0) - TARGET_UTILIZATION) < 1e-6,
                   f"flow's starting utilization {settings.get('utilization')} ({TARGET_UTILIZATION})")
    if floorplan is not None:
        start = utilization(floorplan, sizes, core_box(floorplan))
        failures.check(abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"starting utilization {start:.3f} ({TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE})")
    placed = utilization(layout, sizes, core)
    failures.check(placed <= MAX_PLACED_UTILIZATION, f"placed utilization {placed:.3f} (at most {MAX_PLACED_UTILIZATION})")
    return core


def bank_index(name):
    match = re.search(r"\[(\d+)\]", name) or re.search(r"(\d+)", name)
    return int(match.group(1)) if match else -1


def check_macros(failures, layout, sizes, settings, core):
    macros = {name: (master, place) for name, (master, place) in layout.components.items() if master == SRAM}
    failures.check(len(macros) == SRAM_COUNT, f"{len(macros)} SRAMs ({SRAM_COUNT})")
    width, height = sizes[SRAM]
    channel = settings.get("channel", 24.0)
    rows = defaultdict(list)
    for name, (master, place) in macros.items():
        if place is None:
            failures.check(False, f"{name} is placed")
            continue
        x, y = layout.um(place[0]), layout.um(place[1])
        if abs(y - core[1]) < 0.01:
            rows["south"].append((x, name, place[2]))
        elif abs(y + height - core[3]) < 0.01:
            rows["north"].append((x, name, place[2]))
        else:
            failures.check(False, f"{name} stands flush with the south or north core edge")
    for row, members in sorted(rows.items()):
        members.sort()
        failures.check(len(members) == 4, f"{len(members)} SRAMs in the {row} row (4)")
        for first in range(0, len(members) - 1, 2):
            (x0, name0, orient0), (x1, name1, orient1) = members[first], members[first + 1]
            wanted = PAIR_ORIENT[row]
            failures.check((orient0, orient1) == wanted,
                           f"{row} pair {name0} {DEF_ORIENT.get(orient0, orient0)}, {name1} {DEF_ORIENT.get(orient1, orient1)}: "
                           f"pins face the channel, address toward the spine ({DEF_ORIENT[wanted[0]]}, {DEF_ORIENT[wanted[1]]})")
            gap = x1 - (x0 + width)
            failures.check(abs(gap - channel) < 0.1, f"{row} channel between {name0} and {name1} is {gap:.2f} um ({channel})")
            banks = (bank_index(name0), bank_index(name1))
            failures.check(banks[0] % ENGINES == banks[1] % ENGINES,
                           f"banks {banks[0]} and {banks[1]} of one channel share an engine")
    return macros


def check_keepouts(failures, layout, sizes, settings, macros):
    halo = settings.get("macro_halo", 0.0)
    width, height = sizes[SRAM]
    boxes = []
    for master, place in macros.values():
        if place:
            x, y = layout.um(place[0]), layout.um(place[1])
            boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    intruders = []
    for name, (master, place) in layout.components.items():
        if master == SRAM or place is None or master.startswith("TAPCELL") or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        x, y = layout.um(place[0]), layout.um(place[1])
        for box in boxes:
            if x < box[2] - 1e-3 and x + cell_width > box[0] + 1e-3 and y < box[3] - 1e-3 and y + cell_height > box[1] + 1e-3:
                intruders.append(name)
                break
    failures.check(not intruders, f"{len(intruders)} cells inside an SRAM halo of {halo} um" +
                   (f", such as {intruders[0]}" if intruders else ""))


def check_pins(failures, layout, core, macros):
    die = tuple(layout.um(value) for value in layout.die)
    first_macro = min((layout.um(place[0]) for master, place in macros.values() if place), default=die[2])
    middle = (die[1] + die[3]) / 2
    wrong = []
    for name, (layer, place) in layout.pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = next((edge for pattern, edge in PIN_EDGES if re.search(pattern, base)), None)
        if wanted is None or layer in ("M9",) or base in ("VDD", "VSS"):
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = layout.um(place[0]), layout.um(place[1])
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if edge != wanted:
            wrong.append(f"{name} on the {edge} edge ({wanted})")
        elif base in ("clk", "rst_n") and abs(y - middle) > CLOCK_PIN_WINDOW:
            wrong.append(f"{name} {y - middle:+.1f} um from mid-height")
        elif base.startswith("scan_") and x >= first_macro:
            wrong.append(f"{name} east of the first SRAM")
    failures.check(not wrong, f"{len(wrong)} pins off their edge" + (f", such as {wrong[0]}" if wrong else ""))


def check_chains(failures, layout):
    pin_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    masters = {name: master for name, (master, place) in layout.components.items()}
    plain = [name for name, master in masters.items() if re.match(r"^DFF", master)]
    failures.check(not plain, f"{len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}

    def clock_port(net):
        for _ in range(16):
            ports = [pin for instance, pin in layout.nets.get(net, []) if instance == "PIN"]
            if ports:
                return ports[0]
            drivers = [(instance, pin) for instance, pin in layout.nets.get(net, [])
                       if instance != "PIN" and pin in ("GCLK", "Y")]
            if not drivers:
                return None
            instance, pin = drivers[0]
            net = pin_net.get((instance, "CLK" if pin == "GCLK" else "A"))
        return None

    seen = set()
    lengths = {}
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        ended = False
        while net is not None and len(flops) <= len(scan_flops):
            # The next shift input, through buffers and inverters that repair added
            loads = []
            frontier = [net]
            visited = set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for instance, pin in layout.nets.get(current, []):
                    if instance == "PIN" and pin == f"scan_out[{chain}]":
                        ended = True
                    elif pin == "SI" and instance in scan_flops:
                        loads.append(instance)
                    elif pin == "A" and re.match(r"^(BUF|INV|HB)", masters.get(instance, "")):
                        following = pin_net.get((instance, "Y"))
                        if following:
                            frontier.append(following)
            if ended or len(loads) != 1:
                break
            flops.append(loads[0])
            net = pin_net.get((loads[0], "QN"))
        failures.check(ended and flops, f"chain {chain} runs from scan_in to scan_out through {len(flops)} flops")
        lengths[chain] = len(flops)
        domains = {clock_port(pin_net.get((flop, "CLK"))) for flop in flops}
        wanted = {"apb_pclk"} if chain == APB_CHAIN else {"clk"}
        failures.check(not flops or domains == wanted, f"chain {chain} holds flops of {sorted(map(str, domains))} ({sorted(wanted)})")
        seen.update(flops)
    missing = scan_flops - seen
    failures.check(not missing, f"{len(missing)} scan flops in no chain" + (f", such as {sorted(missing)[0]}" if missing else ""))
    core = [lengths[chain] for chain in range(CHAINS) if chain != APB_CHAIN]
    if core and max(core):
        spread = (max(core) - min(core)) / max(core)
        failures.check(spread <= CHAIN_SPREAD, f"core chains from {min(core)} to {max(core)} flops (spread {spread:.3f}, at most {CHAIN_SPREAD})")


def check_layers(failures, layout, setup):
    with open(setup) as script:
        text = script.read()
    match = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", text)
    failures.check(match is not None and int(match.group(2)) <= TOP_SIGNAL_LAYER,
                   f"signal layers {match.group(0).split()[-1] if match else 'not set'} (at most M{TOP_SIGNAL_LAYER})")
    high = sorted(layer for layer in layout.signal_layers if re.match(r"^M(\d+)$", layer) and int(layer[1:]) > TOP_SIGNAL_LAYER)
    failures.check(not high, f"signal wires on {', '.join(high) if high else 'no layer'} above M{TOP_SIGNAL_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--settings", default="flow/floorplan.tcl")
    parser.add_argument("--setup", default="flow/setup.tcl")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + [os.path.join(platform, f"{SRAM}.lef")]
    sizes, _ = read_lef_sizes(lefs)
    settings = read_settings(arguments.settings)
    layout = Layout(arguments.placed)
    floorplan = Layout(arguments.floorplan) if arguments.floorplan else None

    failures = Failures()
    core = check_outline(failures, layout, sizes, settings, floorplan)
    macros = check_macros(failures, layout, sizes, settings, core)
    check_keepouts(failures, layout, sizes, settings, macros)
    check_pins(failures, layout, core, macros)
    check_chains(failures, layout)
    check_layers(failures, layout, arguments.setup)

    if failures.items:
        print(f"FLOORPLAN CHECK FAILED: {len(failures.items)} violations")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FLOORPLAN CHECK FAILED: cannot read the inputs ({error})")
        sys.exit(1)
