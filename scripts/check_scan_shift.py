#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_shift.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_report  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402
from sim_netlist import simulation_netlist  # noqa: E402

CHAINS = 8
PATTERN_BITS = 96
SHIFT_PERIOD_NS = 10.0

# Two-state netlist build; unoptimized C++ builds the 60,000-cell netlist
# several times faster and still runs the short shift in seconds.
VERILATOR_OPTIONS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "--x-initial", "unique", "--x-assign", "unique", "--output-split", "4000",
                     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------
def is_scan_flop(cell):
    return cell.startswith("SDFH") or cell.startswith("SDFL")


def next_stage(netlist, net, chain):
    """Follows a net through buffers and inverters to the one shift input or
    scan output that it reaches. Returns (instance or port, inverters)."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverters = pending.pop()
        net = netlist.resolve(net)
        if net in seen:
            continue
        seen.add(net)
        for name in netlist.aliases(net):
            if name.startswith("scan_out[") and netlist.ports.get(name) == "output":
                reached.append((name, inverters))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cell(instance)
            if is_scan_flop(cell) and pin == "SI":
                reached.append((instance, inverters))
            elif re.match(r"^(BUF|HB)", cell) and pin == "A":
                pending.append((netlist.pin_net(instance, "Y"), inverters))
            elif re.match(r"^(INV|CKINV)", cell) and pin == "A":
                pending.append((netlist.pin_net(instance, "Y"), inverters + 1))
    if len(reached) != 1:
        names = ", ".join(name for name, _ in reached[:4]) or "nothing"
        raise ChainError(f"chain {chain}: {net} reaches {len(reached)} shift inputs or scan outputs ({names})")
    return reached[0]


def trace_chain(netlist, chain):
    port = f"scan_in[{chain}]"
    if netlist.ports.get(port) != "input":
        raise ChainError(f"no input port {port}")
    flops = []
    inverters = 0
    net = port
    visited = set()
    while True:
        stage, stage_inverters = next_stage(netlist, net, chain)
        inverters += stage_inverters
        if stage.startswith("scan_out["):
            if stage != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends at {stage}")
            return flops, inverters
        if stage in visited:
            raise ChainError(f"chain {chain} loops at {stage}")
        visited.add(stage)
        flops.append(stage)
        net = netlist.pin_net(stage, "QN")
        if net is None:
            raise ChainError(f"chain {chain}: {stage} has no QN net")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def cell_models(cells, sequential_cells, sram_model):
    """The kit's combinational models in place, with the project's own
    sequential models standing in for the kit's UDP-based file."""
    models = sorted(os.path.join(cells, name) for name in os.listdir(cells)
                    if re.match(r"asap7sc7p5t_(AO|OA|INVBUF|SIMPLE)_RVT_.*\.v$", name))
    if len(models) != 4:
        raise ChainError(f"expected four combinational model files in {cells}, found {len(models)}")
    return models + [os.path.join(cells, "empty.v"), sequential_cells, sram_model]


def run(command, log_path, work):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    return result.returncode


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--sequential-cells", required=True, help="own models of the sequential cells")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def check(args):
    os.makedirs(args.work, exist_ok=True)
    lines = []
    failed = False

    # chains
    netlist = Netlist(args.netlist)
    chains = [trace_chain(netlist, chain) for chain in range(CHAINS)]
    plusargs = []
    for chain, (flops, inverters) in enumerate(chains):
        inversion = (len(flops) + inverters) % 2
        lines.append(f"chain {chain}: {len(flops)} flops, {inverters} inverters between them, "
                     f"{'inverting' if inversion else 'non-inverting'}")
        if not flops:
            lines.append(f"chain {chain}: empty")
            failed = True
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversion}"]

    # build
    sim_netlist = os.path.join(args.work, "netlist_sim.v")
    simulation_netlist(args.netlist, sim_netlist)
    command = [args.verilator] + VERILATOR_OPTIONS + ["-j", str(args.threads),
               "--top-module", "scan_shift_tb", "-Mdir", "obj", "-o", "scan_shift_sim",
               os.path.abspath(args.harness), os.path.abspath(sim_netlist)]
    command += [os.path.abspath(model) for model in cell_models(args.cells, args.sequential_cells, args.sram_model)]
    if run(command, os.path.join(args.work, "build.log"), args.work) != 0:
        raise ChainError(f"simulation build failed, see {args.work}/build.log")

    # shift
    simulation = [os.path.abspath(os.path.join(args.work, "obj", "scan_shift_sim")), "+verilator+rand+reset+2",
                  f"+pattern_bits={PATTERN_BITS}", f"+period_ns={SHIFT_PERIOD_NS}"] + plusargs
    status = run(simulation, os.path.join(args.work, "run.log"), args.work)
    with open(os.path.join(args.work, "run.log")) as log:
        output = log.read()
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) length (\d+) errors (\d+) first_error (-?\d+)$", output, re.M):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    passed = status == 0 and re.search(r"^SCAN PASS$", output, re.M) is not None
    for chain in range(CHAINS):
        if chain not in results:
            lines.append(f"chain {chain}: no result, the simulation could not run")
            failed = True
            continue
        length, errors, first = results[chain]
        good = errors == 0 and length == len(chains[chain][0])
        failed |= not good
        lines.append(f"chain {chain}: {PATTERN_BITS} bits shifted through {length} flops, "
                     f"{errors} wrong at scan_out" + (f" (first at bit {first})" if errors else ""))
    if not passed:
        lines.append(f"simulation did not report SCAN PASS (exit {status}), see {args.work}/run.log")
        failed = True

    total = sum(len(flops) for flops, _ in chains)
    figure = f"scan_shift {'pass' if not failed else 'FAIL'}: {CHAINS} chains, {total} flops, " \
             f"shift at {1000.0 / SHIFT_PERIOD_NS:.0f} MHz on {os.path.basename(args.netlist)}"
    lines.append(figure)
    check_report.write(args.out, lines)
    return 1 if failed else 0


if __name__ == "__main__":
    check_report.run("scan_shift", check, arguments(),
                     (NetlistError, ChainError, OSError, subprocess.SubprocessError, KeyError, ValueError))
