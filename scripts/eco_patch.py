#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py : functional patch between two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import OUTPUT_PINS, Netlist  # noqa: E402

PREFIX = "eco1_"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
FLOP = re.compile(r"^(DFF|SDF)")
LAYOUT_INSTANCE = re.compile(r"^\s*(SDFH\w+|DFF\w+|ICG\w+|fakeram_256x128)\s+(\\\S+|\S+)\s*\(")


def register_name(instance):
    """The RTL register behind a synthesized flop: the type suffix goes."""
    return re.sub(r"\$_\w+_$", "", instance)


def kind(cell):
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("fakeram"):
        return "sram"
    if FLOP.match(cell):
        return "register"
    return "latch" if SEQUENTIAL.match(cell) else None


# Random leaf values, the same in both netlists by leaf name: an even
# share, and sparse and dense ones that reach wide AND and OR terms.
VECTOR_SHARES = ((0.5, 8192), (0.08, 4096), (0.92, 4096))
WIDTH = sum(bits for _, bits in VECTOR_SHARES)
MASK = (1 << WIDTH) - 1


def leaf_vector(leaf):
    draw = random.Random(repr(leaf))
    value = 0
    shift = 0
    for share, bits in VECTOR_SHARES:
        if share == 0.5:
            part = draw.getrandbits(bits)
        else:
            part = 0
            for bit in range(bits):
                if draw.random() < share:
                    part |= 1 << bit
        value |= part << shift
        shift += bits
    return value


def cell_functions(folder):
    """Boolean function of each output pin, by cell name without flavour."""
    functions = {}
    for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_R"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def input_pins(pins):
    return sorted((pin, net) for pin, net in pins.items() if pin.split("[")[0] not in OUTPUT_PINS)


# ----------------------------------------------------------------------------
# Structure of a netlist
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, path):
        self.netlist = Netlist(path)
        self.hashes = {}
        self.values = {}
        self.by_register = {}
        for name, (cell, _) in self.netlist.instances.items():
            if kind(cell):
                self.by_register[register_name(name)] = name

    def driver(self, net):
        net = self.netlist.resolve(net)
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) > 1:
            raise SystemExit(f"net {net} has {len(drivers)} drivers")
        return net, (drivers[0] if drivers else None)

    def leaf(self, net):
        """A cone leaf by name, or None for a gate of the cone."""
        net, driver = self.driver(net)
        if driver is None:
            if self.netlist.ports.get(net) == "input":
                return ("port", net)
            if re.match(r"^\d+'b[01]$", net):
                return ("constant", net)
            return ("undriven", net)
        instance, pin = driver
        cell = self.netlist.cell(instance)
        if kind(cell):
            return (kind(cell), register_name(instance), pin)
        return None

    # Hash of a net's fan-in cone: cell types and pins, leaves by name
    def cone_hash(self, net):
        net = self.netlist.resolve(net)
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.hashes:
                pending.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.hashes[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                pending.pop()
                continue
            instance, pin = self.driver(current)[1]
            cell, pins = self.netlist.instances[instance]
            inputs = [(name, self.netlist.resolve(source)) for name, source in input_pins(pins)]
            missing = [source for _, source in inputs if source not in self.hashes]
            if missing:
                pending.extend(missing)
                continue
            text = repr((cell, pin, [(name, self.hashes[source]) for name, source in inputs]))
            self.hashes[current] = hashlib.sha1(text.encode()).hexdigest()
            pending.pop()
        return self.hashes[net]

    # Value of a net on the random vectors
    def simulate(self, net, functions):
        net = self.netlist.resolve(net)
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.values[current] = MASK if leaf[1].endswith("1") else 0
                else:
                    self.values[current] = leaf_vector(leaf)
                pending.pop()
                continue
            instance, pin = self.driver(current)[1]
            cell, pins = self.netlist.instances[instance]
            inputs = [(name, self.netlist.resolve(source)) for name, source in input_pins(pins)]
            missing = [source for _, source in inputs if source not in self.values]
            if missing:
                pending.extend(missing)
                continue
            function = functions[re.sub(r"_ASAP7_75t_\w+$", "", cell)][pin]
            scope = {name: self.values[source] for name, source in inputs}
            scope["MASK"] = MASK
            self.values[current] = eval(function, {}, scope) & MASK
            pending.pop()
        return self.values[net]

    def cone_gates(self, *nets, stop=None):
        gates = set()
        pending = [self.netlist.resolve(net) for net in nets]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None or (stop and stop(current)):
                continue
            instance = self.driver(current)[1][0]
            gates.add(instance)
            for _, source in input_pins(self.netlist.instances[instance][1]):
                pending.append(self.netlist.resolve(source))
        return gates

    def clock_source(self, instance):
        net = self.netlist.pin_net(instance, "CLK")
        leaf = self.leaf(net) if net else None
        return leaf[1] if leaf else None

    # Endpoints: data inputs of registers, gate enables, SRAM inputs, outputs
    def endpoints(self):
        found = {}
        for name, (cell, pins) in self.netlist.instances.items():
            what = kind(cell)
            if what is None:
                continue
            for pin, net in input_pins(pins):
                if pin in ("CLK", "clk"):
                    continue
                found[(what, register_name(name), pin)] = (name, net)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[("port", port, "")] = (None, port)
        return found


# ----------------------------------------------------------------------------
# Proof of equal cones
# ----------------------------------------------------------------------------
def write_blif(path, design, endpoints, leaf_names, functions):
    covers = {}
    with open(path, "w") as out:
        out.write(".model cones\n")
        out.write(".inputs " + " ".join(leaf_names.values()) + "\n")
        out.write(".outputs " + " ".join(f"o{index:06d}" for index in range(len(endpoints))) + "\n")
        gates = design.cone_gates(*endpoints)

        def signal(net):
            net = design.netlist.resolve(net)
            leaf = design.leaf(net)
            return leaf_names[leaf] if leaf is not None else "n_" + re.sub(r"[^\w]", "_", net)

        for instance in sorted(gates):
            cell, pins = design.netlist.instances[instance]
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            inputs = [pin for pin, _ in input_pins(pins)]
            for pin, net in pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    continue
                key = (base, pin, tuple(inputs))
                if key not in covers:
                    rows = []
                    for value in range(1 << len(inputs)):
                        scope = {name: (value >> bit) & 1 for bit, name in enumerate(inputs)}
                        scope["MASK"] = 1
                        if eval(functions[base][pin], {}, scope) & 1:
                            rows.append("".join(str((value >> bit) & 1) for bit in range(len(inputs))))
                    covers[key] = rows
                names = [signal(source) for _, source in input_pins(pins)]
                out.write(".names " + " ".join(names + [signal(net)]) + "\n")
                for row in covers[key]:
                    out.write((row + " 1\n") if inputs else "1\n")
        for index, net in enumerate(endpoints):
            out.write(f".names {signal(net)} o{index:06d}\n1 1\n")
        out.write(".end\n")


# The miter pairs inputs and outputs by name in sorted order, hence the
# names of fixed width.
def cone_leaves(design, nets):
    sources = [source for gate in design.cone_gates(*nets)
               for _, source in input_pins(design.netlist.instances[gate][1])]
    return {leaf for leaf in map(design.leaf, nets + sources) if leaf is not None}


def abc(work, old, new, pairs, functions, script):
    keys = sorted(pairs)
    leaves = cone_leaves(old, [pairs[key][0] for key in keys]) | cone_leaves(new, [pairs[key][1] for key in keys])
    leaf_names = {leaf: f"l{index:06d}" for index, leaf in enumerate(sorted(leaves))}
    write_blif(f"{work}/old.blif", old, [pairs[key][0] for key in keys], leaf_names, functions)
    write_blif(f"{work}/new.blif", new, [pairs[key][1] for key in keys], leaf_names, functions)
    result = subprocess.run(["yosys-abc", "-c", script.format(work=work)], check=True, capture_output=True, text=True)
    return keys, result.stdout


def prove_equal(old, new, pairs, functions):
    """Keys of the endpoint pairs whose cones are proved equal."""
    proved = set()
    with tempfile.TemporaryDirectory() as work:
        # SAT sweep of all pairs at once
        keys, _ = abc(work, old, new, pairs, functions,
                      "miter -m {work}/old.blif {work}/new.blif; fraig; write_blif {work}/miter.blif")
        outputs = []
        constant = set()
        current = None
        rows = []
        with open(f"{work}/miter.blif") as miter:
            for line in miter.read().replace("\\\n", " ").split("\n"):
                words = line.split()
                if words[:1] == [".outputs"]:
                    outputs.extend(words[1:])
                elif outputs and words and not words[0].startswith("."):
                    rows.append(line)
                if words[:1] == [".names"] or words[:1] == [".end"]:
                    if current is not None and all(row.strip() == "0" for row in rows):
                        constant.add(current)
                    current = words[1] if len(words) == 2 else None
                    rows = []
        proved = {key for key, output in zip(keys, outputs) if output in constant}

        # The sweep gives up on restructured arithmetic, which the full
        # equivalence check of each pair alone still proves.
        for key in keys:
            if key not in proved:
                _, text = abc(work, old, new, {key: pairs[key]}, functions, "cec {work}/old.blif {work}/new.blif")
                if "Networks are equivalent" in text:
                    proved.add(key)
    return proved


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def layout_instances(path):
    names = {}
    with open(path) as netlist:
        for line in netlist:
            match = LAYOUT_INSTANCE.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                names[register_name(name)] = (name, match.group(1))
    return names


def db_name(name):
    """Instance and net names as the layout database keeps them."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;\"{}]", text) else text


class Patch:
    """Nets of the patched cones, as nets of the layout where they can be."""
    def __init__(self, new, layout, placed, functions):
        self.new = new
        self.layout = layout
        self.placed = placed
        self.functions = functions
        self.kept = {}

    # A net of the patched cones whose logic the layout has already is taken
    # from the layout: equal on the vectors, then proved. The match is made
    # on the layout's own netlist, since its repair remapped logic, and a
    # net of the release's synthesis may have kept its name but not its
    # function.
    def find_kept(self, endpoints):
        by_value = {}
        for net, drivers in self.placed.netlist.drivers.items():
            if len(drivers) == 1 and self.placed.leaf(net) is None:
                by_value.setdefault(hash(self.placed.simulate(net, self.functions)), []).append(net)
        candidates = {}
        for gate in self.new.cone_gates(*endpoints):
            for pin, net in self.new.netlist.instances[gate][1].items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    continue
                net = self.new.netlist.resolve(net)
                value = self.new.simulate(net, self.functions)
                matches = [placed_net for placed_net in by_value.get(hash(value), [])
                           if self.placed.values[placed_net] == value]
                if matches:
                    candidates[(net, matches[0])] = (matches[0], net)
        for net, placed_net in prove_equal(self.placed, self.new, candidates, self.functions):
            self.kept[net] = placed_net
        return len(candidates)

    def kept_net(self, net):
        return self.kept.get(self.new.netlist.resolve(net))

    def net_reference(self, net):
        net = self.new.netlist.resolve(net)
        leaf = self.new.leaf(net)
        if leaf is None:
            kept = self.kept_net(net)
            if kept is not None:
                return ("net", db_name(kept))
            return ("new", db_name(PREFIX + net))
        what = leaf[0]
        if what == "port":
            return ("port", net)
        if what in ("register", "gate", "sram", "latch"):
            if leaf[1] in self.layout:
                return ("pin", db_name(self.layout[leaf[1]][0]), leaf[2])
            return ("new", db_name(PREFIX + net))
        raise SystemExit(f"cone leaf {leaf} can't be taken into the layout")

    @staticmethod
    def reference_text(reference):
        return "{" + " ".join(tcl_word(word) for word in reference) + "}"

    def pin_list(self, pins):
        words = []
        for pin, net in sorted(pins.items()):
            words.append(tcl_word(pin))
            words.append(self.reference_text(self.net_reference(net)))
        return "{" + " ".join(words) + "}"


def scan_master(cell):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    if not match:
        raise SystemExit(f"no scan flop for {cell}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty views")
    parser.add_argument("--tcl", required=True, help="edit file to write")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    sys.setrecursionlimit(100000)
    old = Design(args.old)
    new = Design(args.new)
    layout = layout_instances(args.layout)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    # Compare
    # Synthesis restructures cones far from the change. A cone whose
    # structure differs but whose function is proved the same stays as it
    # is in the layout. Random vectors sort out the plain changes first;
    # they alone missed the new term of event_accumulator[0].
    functions = cell_functions(args.liberty)
    changed = []
    candidates = {}
    for key, (instance, net) in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            changed.append((key, "new"))
            continue
        old_net = old_endpoints[key][1]
        if new.cone_hash(net) == old.cone_hash(old_net):
            continue
        if new.simulate(net, functions) != old.simulate(old_net, functions):
            changed.append((key, "logic"))
        else:
            candidates[key] = (old_net, net)
    proved = prove_equal(old, new, candidates, functions)
    noise = sorted(proved)
    changed.extend((key, "logic") for key in candidates if key not in proved)
    changed.sort()
    removed = sorted(key for key in old_endpoints if key not in new_endpoints)

    clock_moves = []
    for register, instance in sorted(new.by_register.items()):
        if kind(new.netlist.cell(instance)) != "register" or register not in old.by_register:
            continue
        if new.clock_source(instance) != old.clock_source(old.by_register[register]):
            clock_moves.append(register)
    if clock_moves:
        raise SystemExit(f"registers that change their clock: {', '.join(clock_moves[:8])}")

    new_registers = sorted(name for name in new.by_register if name not in old.by_register)
    missing = sorted(name for name in old.by_register if name not in new.by_register)
    absent = sorted(name for name in old.by_register if name not in layout)
    if absent:
        raise SystemExit(f"{len(absent)} registers of the synthesis are not in the layout, such as {absent[0]}")

    # Cones
    # Only the new logic is copied: each cone stops at the nets whose logic
    # the layout has already, which keeps their repaired timing.
    patch = Patch(new, layout, Design(args.layout), functions)
    tried = patch.find_kept([new_endpoints[key][1] for key, _ in changed])
    gates = set()
    sizes = {}
    copied = {}
    for key, _ in changed:
        sizes[key] = len(new.cone_gates(new_endpoints[key][1]))
        cone = new.cone_gates(new_endpoints[key][1], stop=patch.kept_net)
        copied[key] = len(cone)
        gates |= cone
    kept_nets = sorted({patch.kept[net] for net in patch.kept
                        if any(net in new.netlist.instances[gate][1].values() for gate in gates)
                        or net in (new_endpoints[key][1] for key, _ in changed)})
    old_sizes = {key: len(old.cone_gates(old_endpoints[key][1])) for key, reason in changed if reason == "logic"}

    # Report
    by_reason = Counter(reason for _, reason in changed)
    by_register = Counter(key[1] for key, _ in changed)
    with open(args.report, "w") as out:
        out.write(f"endpoints: {len(new_endpoints)} in the patched synthesis, {len(old_endpoints)} before\n")
        out.write(f"changed endpoints: {len(changed)} ({by_reason['new']} new, {by_reason['logic']} with another function)"
                  f" on {len(by_register)} registers, gates and ports\n")
        out.write(f"restructured endpoints of the same function, kept: {len(noise)}"
                  f" ({len(set(key[1] for key in noise))} registers, gates and ports)\n")
        out.write(f"endpoints gone: {len(removed)}\n")
        out.write(f"registers and gates: {len(new_registers)} new, {len(missing)} gone\n")
        out.write(f"cone gates: {len(set().union(*(new.cone_gates(new_endpoints[key][1]) for key, _ in changed)))},"
                  f" {len(gates)} to copy, the others reached through {len(kept_nets)} nets of the layout"
                  f" ({tried} nets of equal value tried)\n")
        cells = Counter(re.sub(r"_ASAP7_75t_\w+$", "", new.netlist.cell(name)) for name in gates)
        out.write("copied cells: " + ", ".join(f"{cell} {count}" for cell, count in cells.most_common()) + "\n\n")
        out.write(f"{'endpoint':60s} {'reason':6s} {'cone':>6s} {'before':>6s} {'copied':>6s}\n")
        for key, reason in changed:
            name = f"{key[1]}/{key[2]}" if key[2] else key[1]
            before = old_sizes.get(key, "")
            out.write(f"{name:60s} {reason:6s} {sizes[key]:6d} {before!s:>6s} {copied[key]:6d}\n")
        for key in removed:
            name = f"{key[1]}/{key[2]}" if key[2] else key[1]
            out.write(f"{name:60s} gone\n")
        for name in new_registers:
            out.write(f"new {kind(new.netlist.cell(new.by_register[name]))}: {new.by_register[name]}\n")

    # Edit file
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from\n")
        out.write(f"# {args.old} and {args.new}\n")

        # cone gates: name, cell, pins
        out.write("set eco_gates {\n")
        for name in sorted(gates):
            cell, pins = new.netlist.instances[name]
            out.write(f"    {{{tcl_word(db_name(PREFIX + name))} {cell} {patch.pin_list(pins)}}}\n")
        out.write("}\n")

        # new registers and clock gates: name, cell, pins, clock source
        out.write("set eco_registers {\n")
        for register in new_registers:
            name = new.by_register[register]
            cell, pins = new.netlist.instances[name]
            what = kind(cell)
            if what == "register":
                cell = scan_master(cell)
            elif what != "gate":
                raise SystemExit(f"new {what} {name} is not handled")
            clock = new.clock_source(name)
            clock = layout[clock][0] if clock in layout else (new.by_register.get(clock, clock))
            data = {pin: net for pin, net in pins.items() if pin not in ("CLK", "SE")}
            out.write(f"    {{{tcl_word(db_name(name))} {cell} {what} {patch.pin_list(data)} {tcl_word(db_name(clock))}}}\n")
        out.write("}\n")

        # endpoint pins of existing registers, gates and ports: instance, pin, net
        out.write("set eco_endpoints {\n")
        for key, reason in changed:
            if reason == "new":
                continue
            what, register, pin = key
            net = new_endpoints[key][1]
            reference = patch.reference_text(patch.net_reference(net))
            target = "{port}" if what == "port" else tcl_word(db_name(layout[register][0]))
            out.write(f"    {{{target} {tcl_word(pin or register)} {reference}}}\n")
        out.write("}\n")

    print(open(args.report).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
