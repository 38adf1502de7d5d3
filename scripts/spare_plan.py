# ----------------------------------------------------------------------------
# spare_plan.py : spare clusters and revision bit cells of a plan
# ----------------------------------------------------------------------------
import argparse
import collections
import math
import os
import re
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Netlist, is_physical  # noqa: E402

# ----------------------------------------------------------------------------
# Plan settings
# ----------------------------------------------------------------------------
HALO_UM = 3.5
MOUTH_DEPTH_UM = 16.0
MOUTH_SIDE_UM = 8.0
EDGE_UM = 2.0
CLEARANCE_UM = 2.0
SAMPLE_UM = 2.0
MEASURE_UM = 1.0
SPARE_SHARE = 0.01
GATES_PER_CLUSTER = 12
FLOPS_PER_CLUSTER = 2
FUNCTIONS_PER_CLUSTER = 8
CONTROL_UNITS = ["u_apb_regs", "u_core_ctrl", "u_desc_unit", "u_buffer_reader", "u_engine_dispatch", "u_llr_input"]
DENSE_UNITS = ["u_apb_regs", "u_core_ctrl", "u_desc_unit", "u_buffer_reader"]
CLUSTERS_PER_DENSE_UNIT = 2
FLOP_CELL = "SDFHx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
REVISION = 0x02
TOLERANCE_UM = 15.0
MAX_FANOUT = 32
TIES_PER_CLUSTER = 2

# Buffers, delay cells and adders are left out of the mix: none of the fixes
# that the spares are for needs a count or a buffer.
NOT_IN_MIX = re.compile(r"^(BUF|HB|FA|HA|TIE|ICG|SDF|DFF|fakeram)")

# Revision read path: the address decode of ID, its select and a multiplexer
# for each bit in front of the read data register
REVISION_GATES = [
    ("eco2_revision_or_low", "OR5x1_ASAP7_75t_R"),
    ("eco2_revision_or_high", "OR5x1_ASAP7_75t_R"),
    ("eco2_revision_zero", "NOR2x1_ASAP7_75t_R"),
    ("eco2_revision_select", "AND2x2_ASAP7_75t_R"),
    ("eco2_revision_select_inv", "INVx1_ASAP7_75t_R"),
] + [(f"eco2_revision_mux{bit}", "AO22x1_ASAP7_75t_R") for bit in range(8)]


def function_of(cell):
    match = re.match(r"^([A-Za-z0-9]+?)(x\d+p?\d*f?|xp\d+)_ASAP7", cell)
    return match.group(1) if match else cell


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_def(path):
    layout = {"rows": [], "components": {}, "nets": {}}
    section = None
    current = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                layout["die"] = numbers
            elif text.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(text.split()[3])
            elif text.startswith("ROW "):
                words = text.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout["rows"].append((y, x, x + count * step))
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                words = text.split()
                name = words[1].replace("\\", "")
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not placed:
                    raise SystemExit(f"spare_plan: component {name} has no place on its first line")
                layout["components"][name] = (words[2], int(placed.group(1)), int(placed.group(2)))
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                    layout["nets"][current] = []
                    text = text[len(text.split()[0]) + len(text.split()[1]) + 2:]
                if current is not None and not text.startswith(("+", "NEW")):
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                        layout["nets"][current].append((inst.replace("\\", ""), pin))
                if text.startswith("+"):
                    current = None
    for key in ("die", "dbu"):
        if key not in layout:
            raise SystemExit(f"spare_plan: no {key} in {path}")
    return layout


def read_macro_size(lef_path, name):
    text = open(lef_path).read()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        raise SystemExit(f"spare_plan: no size of {name} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def keep_outs(layout, macro_size):
    dbu = layout["dbu"]
    width, height = macro_size
    macros = []
    for name, (cell, x, y) in layout["components"].items():
        if cell == "fakeram_256x128":
            macros.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    if len(macros) != 8:
        raise SystemExit(f"spare_plan: {len(macros)} SRAMs in the layout, 8 expected")
    boxes = [(box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM) for box in macros]

    # The channels between the facing macros of each row, with their mouths
    die_height = layout["die"][3] / dbu
    channels = []
    for south in (True, False):
        row = sorted(box for box in macros if (box[1] < die_height / 2) == south)
        for first, second in ((row[0], row[1]), (row[2], row[3])):
            x1, x2 = first[2], second[0]
            if south:
                spine_edge = first[3] + HALO_UM
                channels.append((x1, first[1], x2, spine_edge))
                channels.append((x1 - MOUTH_SIDE_UM, spine_edge, x2 + MOUTH_SIDE_UM, spine_edge + MOUTH_DEPTH_UM))
            else:
                spine_edge = first[1] - HALO_UM
                channels.append((x1, spine_edge, x2, first[3]))
                channels.append((x1 - MOUTH_SIDE_UM, spine_edge - MOUTH_DEPTH_UM, x2 + MOUTH_SIDE_UM, spine_edge))
    return boxes, channels


def row_samples(layout, step=SAMPLE_UM):
    dbu = layout["dbu"]
    samples = []
    for y, x1, x2 in layout["rows"]:
        count = max(1, int((x2 - x1) / dbu / step))
        for index in range(count + 1):
            samples.append((x1 / dbu + (x2 - x1) / dbu * index / count, y / dbu + 0.135))
    return samples


# ----------------------------------------------------------------------------
# Netlist counts
# ----------------------------------------------------------------------------
def control_functions(netlist):
    """Functions of the gates in the fan-in cones of the control units' registers."""
    owner = {}
    for name, (cell, pins) in netlist.instances.items():
        if not cell.startswith(("SDFH", "DFF")):
            continue
        unit = name.split(".")[0]
        if unit not in CONTROL_UNITS:
            continue
        pending = [pins.get("D")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None:
                continue
            net = netlist.resolve(net)
            if net in seen:
                continue
            seen.add(net)
            for driver, _ in netlist.drivers.get(net, []):
                cell = netlist.cell(driver)
                if cell.startswith(("SDFH", "DFF", "fakeram", "ICG")) or driver in owner:
                    continue
                owner[driver] = unit
                pending.extend(net_in for pin, net_in in netlist.instances[driver][1].items() if pin != "Y")
    counts = collections.Counter()
    cells = collections.defaultdict(collections.Counter)
    for driver in owner:
        cell = netlist.cell(driver)
        counts[function_of(cell)] += 1
        cells[function_of(cell)][re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1
    return counts, cells


def cluster_mix(counts, cells):
    ranked = [(function, count) for function, count in counts.most_common() if not NOT_IN_MIX.match(function)]
    top = ranked[:FUNCTIONS_PER_CLUSTER]
    total = sum(count for _, count in top)
    shares = [(function, GATES_PER_CLUSTER * count / total) for function, count in top]
    slots = {function: int(share) for function, share in shares}
    left = GATES_PER_CLUSTER - sum(slots.values())
    for function, share in sorted(shares, key=lambda item: (int(item[1]) - item[1], item[0]))[:left]:
        slots[function] += 1
    mix = []
    for function, _ in top:
        if not slots[function]:
            continue
        usable = [name for name, _ in cells[function].most_common() if not re.search(r"xp\d|x1p", name)]
        if not usable:
            raise SystemExit(f"spare_plan: no usable drive of {function}")
        mix.append((function, usable[0] + "_ASAP7_75t_R", slots[function]))
    return top, mix


def plan_mix(path):
    """The gate mix of an earlier plan's cluster_mix line, so that a second
    design gets the same clusters."""
    found = None
    with open(path) as source:
        for line in source:
            if line.startswith("# cluster_mix "):
                found = dict(item.rsplit("=", 1) for item in line.split()[2:])
    if found is None:
        raise SystemExit(f"spare_plan: no cluster_mix line in {path}")
    fixed = {FLOP_CELL: FLOPS_PER_CLUSTER, TIE_LOW: TIES_PER_CLUSTER}
    for cell, slots in fixed.items():
        if int(found.pop(cell, 0)) != slots:
            raise SystemExit(f"spare_plan: {path} has another count of {cell} than {slots}")
    mix = [(function_of(cell), cell, int(slots)) for cell, slots in found.items()]
    if sum(slots for _, _, slots in mix) != GATES_PER_CLUSTER:
        raise SystemExit(f"spare_plan: the mix of {path} does not fill {GATES_PER_CLUSTER} gate slots")
    return mix


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
def register_places(layout, prefix):
    dbu = layout["dbu"]
    places = []
    for name, (cell, x, y) in layout["components"].items():
        if cell.startswith("SDFH") and name.startswith(prefix + "."):
            places.append((x / dbu, y / dbu))
    if not places:
        raise SystemExit(f"spare_plan: no register of {prefix}")
    return places


def two_means(places):
    """Two centres of a unit's registers, split along its longer side."""
    xs = [place[0] for place in places]
    ys = [place[1] for place in places]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(places, key=lambda place: place[axis])
    halves = [ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]]
    return [(sum(p[0] for p in half) / len(half), sum(p[1] for p in half) / len(half)) for half in halves]


def choose_clusters(layout, samples, blocked, channels, count, seeds):
    """Seeds first, then the row point outside the channels that lies farthest
    from any cluster, until the count is reached. Channel rows are reached
    from outside them and are measured, not chosen."""
    points = numpy.array(samples)
    free = numpy.ones(len(samples), dtype=bool)
    margin = CLEARANCE_UM
    for box in blocked:
        free &= ~((points[:, 0] >= box[0] - margin) & (points[:, 0] <= box[2] + margin)
                  & (points[:, 1] >= box[1] - margin) & (points[:, 1] <= box[3] + margin))
    die = [value / layout["dbu"] for value in layout["die"]]
    free &= (points[:, 0] >= die[0] + EDGE_UM) & (points[:, 0] <= die[2] - EDGE_UM)
    free &= (points[:, 1] >= die[1] + EDGE_UM) & (points[:, 1] <= die[3] - EDGE_UM)
    candidates = points[free]
    in_channel = numpy.zeros(len(samples), dtype=bool)
    for box in channels:
        in_channel |= (points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3])

    def reach(place):
        return numpy.abs(points[:, 0] - place[0]) + numpy.abs(points[:, 1] - place[1])

    def nearest_candidate(point):
        steps = numpy.abs(candidates[:, 0] - point[0]) + numpy.abs(candidates[:, 1] - point[1])
        return tuple(float(value) for value in candidates[int(numpy.argmin(steps))])

    clusters = []
    nearest = numpy.full(len(samples), numpy.inf)
    for seed, tag in seeds:
        place = nearest_candidate(seed)
        clusters.append((place, tag))
        nearest = numpy.minimum(nearest, reach(place))
    while len(clusters) < count:
        far = int(numpy.argmax(numpy.where(in_channel, -1.0, nearest)))
        place = nearest_candidate(samples[far])
        clusters.append((place, "cover"))
        nearest = numpy.minimum(nearest, reach(place))
    return clusters, nearest.tolist(), in_channel.tolist()


# ----------------------------------------------------------------------------
# Named nets for the spare flops
# ----------------------------------------------------------------------------
def clock_leaves(layout):
    """Leaf nets that clock registers, each with its sinks' centre, load count
    and clock port, for the core clock behind a clock gate and for the APB
    clock without one."""
    dbu = layout["dbu"]
    components = layout["components"]
    driver_of = {}
    input_of = {}
    port_of = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_of[net] = pin
                continue
            if inst not in components:
                continue
            cell = components[inst][0]
            if pin in ("GCLK", "Y"):
                driver_of[net] = (inst, cell)
            if pin in ("A", "CLK") and re.match(r"^(BUF|INV|CKINV|ICG)", cell):
                input_of[inst] = net

    def source(net):
        gated = False
        for _ in range(64):
            if net in port_of:
                return gated, port_of[net]
            if net not in driver_of:
                return gated, None
            inst, cell = driver_of[net]
            if not re.match(r"^(BUF|INV|CKINV|ICG)", cell) or inst not in input_of:
                return gated, None
            gated = gated or cell.startswith("ICG")
            net = input_of[inst]
        return gated, None

    leaves = []
    for net, pins in layout["nets"].items():
        sinks = [components[inst] for inst, pin in pins
                 if pin == "CLK" and inst in components and components[inst][0].startswith("SDFH")]
        if not sinks:
            continue
        gated, port = source(net)
        if (port == "clk" and gated) or (port == "apb_pclk" and not gated):
            centre = (sum(s[1] for s in sinks) / len(sinks) / dbu, sum(s[2] for s in sinks) / len(sinks) / dbu)
            leaves.append((net, centre, len(pins) - 1))
    return leaves


def enable_nets(layout):
    dbu = layout["dbu"]
    components = layout["components"]
    found = []
    for net, pins in layout["nets"].items():
        sinks = [components[inst] for inst, pin in pins if pin == "SE" and inst in components
                 and components[inst][0].startswith("SDFH")]
        if sinks:
            centre = (sum(s[1] for s in sinks) / len(sinks) / dbu, sum(s[2] for s in sinks) / len(sinks) / dbu)
            found.append((net, centre, len(pins) - 1))
    return found


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def lef_inputs(path):
    inputs = {}
    for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
        inputs[macro] = re.findall(r"PIN (\w+)\s+DIRECTION INPUT", body)
    return inputs


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the start database")
    parser.add_argument("--netlist", required=True, help="final netlist of the start database")
    parser.add_argument("--lef", required=True, help="LEF of the SRAM")
    parser.add_argument("--cell-lef", required=True, help="LEF of the cells of the spares")
    parser.add_argument("--start-hash", required=True, help="hash of the start DEF, for the header")
    parser.add_argument("--start-label", default="the final database of release 1.2",
                        help="what the start DEF is, for the header")
    parser.add_argument("--title", default="ECO 2 spare clusters and revision bit cells", help="header title")
    parser.add_argument("--spare-prefix", default="eco2_spare_", help="prefix of the spare cells and tie nets")
    parser.add_argument("--mix-from", help="earlier plan whose cluster mix is taken instead of the netlist's")
    parser.add_argument("--revision-in-netlist", action="store_true",
                        help="the netlist holds the revision bit cells and read path, so the plan leaves them out")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def revision_rows(row, read_registers, revision_place):
    """Rows of the revision bit cells of ECO 2 and their read path."""
    for bit in range(8):
        value = (REVISION >> bit) & 1
        high_pins = f"H=eco2_revision_bit{bit}" if value else "H=-"
        low_pins = "L=-" if value else f"L=eco2_revision_bit{bit}"
        row(f"eco2_revision_high{bit}", TIE_HIGH, "revision", revision_place, high_pins)
        row(f"eco2_revision_low{bit}", TIE_LOW, "revision", revision_place, low_pins)
    for name, cell in REVISION_GATES:
        if name == "eco2_revision_or_low":
            pins = ";".join(f"{pin}=port:apb_paddr[{bit}]" for pin, bit in zip("ABCDE", range(2, 7))) + ";Y=eco2_revision_or_low_net"
        elif name == "eco2_revision_or_high":
            pins = ";".join(f"{pin}=port:apb_paddr[{bit}]" for pin, bit in zip("ABCDE", range(7, 12))) + ";Y=eco2_revision_or_high_net"
        elif name == "eco2_revision_zero":
            pins = "A=eco2_revision_or_low_net;B=eco2_revision_or_high_net;Y=eco2_revision_zero_net"
        elif name == "eco2_revision_select":
            pins = f"A=eco2_revision_zero_net;B=was:{read_registers[0]}/D;Y=eco2_revision_select_net"
        elif name == "eco2_revision_select_inv":
            pins = "A=eco2_revision_select_net;Y=eco2_revision_select_inv_net"
        else:
            bit = int(name[-1])
            pins = (f"A1=eco2_revision_select_net;A2=eco2_revision_bit{bit};"
                    f"B1=eco2_revision_select_inv_net;B2=was:{read_registers[bit]}/D;Y=to:{read_registers[bit]}/D")
        row(name, cell, "revision", revision_place, pins)


def main():
    args = arguments()
    layout = read_def(args.def_path)
    netlist = Netlist(args.netlist)
    placed = sum(1 for cell, _ in netlist.instances.values() if not is_physical(cell))

    counts, cells = control_functions(netlist)
    top, mix = cluster_mix(counts, cells)
    if args.mix_from:
        mix = plan_mix(args.mix_from)
    cluster_cells = sum(slots for _, _, slots in mix) + FLOPS_PER_CLUSTER + TIES_PER_CLUSTER
    count = round(SPARE_SHARE * placed / cluster_cells)

    halos, channels = keep_outs(layout, read_macro_size(args.lef, "fakeram_256x128"))
    samples = row_samples(layout)
    seeds = []
    for unit in DENSE_UNITS:
        for centre in two_means(register_places(layout, unit)):
            seeds.append((centre, unit))
    clusters, nearest, in_channel = choose_clusters(layout, samples, halos + channels, channels, count, seeds)
    # The reach is measured again on a finer sampling of the rows than the
    # one that chose the places.
    points = numpy.array(row_samples(layout, MEASURE_UM))
    nearest = numpy.full(len(points), numpy.inf)
    for place, _ in clusters:
        nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - place[0]) + numpy.abs(points[:, 1] - place[1]))
    in_channel = numpy.zeros(len(points), dtype=bool)
    for box in channels:
        in_channel |= (points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3])
    reach = float(nearest.max())
    reach_outside = float(nearest[~in_channel].max())

    if not args.revision_in_netlist:
        read_registers = {}
        for name, (cell, x, y) in layout["components"].items():
            match = re.match(r"^u_apb_regs\.read_data\[([0-7])\]", name)
            if match:
                read_registers[int(match.group(1))] = name
        read_places = [(layout["components"][name][1] / layout["dbu"], layout["components"][name][2] / layout["dbu"])
                       for name in read_registers.values()]
        if len(read_places) != 8:
            raise SystemExit(f"spare_plan: {len(read_places)} read data registers of bits 0 to 7 found, 8 expected")
        revision_seed = (sum(p[0] for p in read_places) / 8, sum(p[1] for p in read_places) / 8)
        grown = [(box[0] - CLEARANCE_UM, box[1] - CLEARANCE_UM, box[2] + CLEARANCE_UM, box[3] + CLEARANCE_UM)
                 for box in halos + channels]
        usable = [sample for sample in samples if not any(inside(sample, box) for box in grown)]
        revision_place = min(usable, key=lambda sample: (distance(sample, revision_seed), sample))

    leaves = clock_leaves(layout)
    enables = enable_nets(layout)
    if not leaves or not enables:
        raise SystemExit("spare_plan: no gated clock leaf or scan enable net found")

    lines = []
    lines.append(f"# {os.path.basename(args.out)} : {args.title}")
    lines.append(f"# Generated by scripts/spare_plan.py from {args.start_label} "
                 f"({os.path.basename(args.def_path)} {args.start_hash}); do not edit by hand.")
    lines.append(f"# placed_cells {placed}")
    lines.append(f"# control_functions " + " ".join(f"{function}={number}" for function, number in top))
    if args.mix_from:
        lines.append(f"# cluster_mix_from {args.mix_from}")
    lines.append(f"# cluster_mix " + " ".join(f"{cell}={slots}" for _, cell, slots in mix)
                 + f" {FLOP_CELL}={FLOPS_PER_CLUSTER} {TIE_LOW}={TIES_PER_CLUSTER}")
    lines.append(f"# clusters {len(clusters)} of {cluster_cells} cells, {len(clusters) * cluster_cells} spare cells")
    lines.append(f"# distance_um {math.ceil(reach)}")
    lines.append(f"# distance_outside_channels_um {math.ceil(reach_outside)}")
    lines.append(f"# tolerance_um {TOLERANCE_UM:g}")
    if not args.revision_in_netlist:
        lines.append(f"# revision 0x{REVISION:02x}")
    for index, box in enumerate(channels):
        lines.append(f"# keepout channel{index} {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}")
    for index, (place, tag) in enumerate(clusters, start=1):
        lines.append(f"# cluster c{index:02d} {place[0]:.2f} {place[1]:.2f} {tag}")
    if not args.revision_in_netlist:
        lines.append(f"# cluster revision {revision_place[0]:.2f} {revision_place[1]:.2f} u_apb_regs")
    lines.append("instance\tcell\tcluster\tx_um\ty_um\tpins")

    def row(instance, cell, cluster, place, pins):
        lines.append(f"{instance}\t{cell}\t{cluster}\t{place[0]:.2f}\t{place[1]:.2f}\t{pins}")

    # Each cluster's inputs are shared between its tie cells, so that no tie
    # net comes near the fanout bound. A flop's clock and shift enable go to
    # the nearest net of its kind that stays within the fanout bound.
    inputs_of = lef_inputs(args.cell_lef)
    added = collections.Counter()

    def nearest_net(nets, place, taken):
        usable = [item for item in nets if item[2] + added[item[0]] < MAX_FANOUT and item[0] not in taken]
        return min(usable, key=lambda item: (distance(item[1], place), item[0]))[0]

    for index, (place, tag) in enumerate(clusters, start=1):
        cluster = f"c{index:02d}"
        ties = [f"{args.spare_prefix}{cluster}_tie{tie}" for tie in range(TIES_PER_CLUSTER)]
        load = [0] * TIES_PER_CLUSTER
        gates = []
        for function, cell, slots in mix:
            for slot in range(slots):
                gates.append((f"{args.spare_prefix}{cluster}_{function.lower()}{slot}", cell))
        flops = [f"{args.spare_prefix}{cluster}_flop{flop}" for flop in range(FLOPS_PER_CLUSTER)]
        tie_of = {}
        for name, cell in sorted(gates, key=lambda gate: -len(inputs_of[gate[1]])):
            tie = load.index(min(load))
            tie_of[name] = tie
            load[tie] += len(inputs_of[cell])
        for name in flops:
            tie = load.index(min(load))
            tie_of[name] = tie
            load[tie] += 1
        for tie, name in enumerate(ties):
            row(name, TIE_LOW, cluster, place, f"L={name}_net")
        for name, cell in gates:
            row(name, cell, cluster, place, f"inputs={ties[tie_of[name]]}_net;Y=-")
        clocks = []
        for name in flops:
            clock = nearest_net(leaves, place, clocks)
            clocks.append(clock)
            added[clock] += 1
            enable = nearest_net(enables, place, [])
            added[enable] += 1
            row(name, FLOP_CELL, cluster, place,
                f"CLK={clock};D={ties[tie_of[name]]}_net;SE={enable};SI=chain;QN=chain")

    if not args.revision_in_netlist:
        revision_rows(row, read_registers, revision_place)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare_plan: {len(clusters)} clusters of {cluster_cells} cells, rows within {math.ceil(reach)} um "
          f"({math.ceil(reach_outside)} um outside the channels), {placed} placed cells")


if __name__ == "__main__":
    main()
