#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_revision.py : revision bits of the netlist read over APB
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist  # noqa: E402

BITS = 8
TIE_PIN = {"high": "H", "low": "L"}
TIE_CELL = {"high": "TIEHI", "low": "TIELO"}
TWIN = {"high": "low", "low": "high"}
CELLS = "eco2_revision_{level}{bit}"
BIT_NET = "eco2_revision_bit{bit}"


class NetlistError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="four-state simulator command, ending with its top option")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--netlist", required=True, help="layout netlist with the revision cells")
    parser.add_argument("--expect", required=True, type=lambda text: int(text, 0), help="ID value of the netlist")
    parser.add_argument("--flip", default=",".join(str(bit) for bit in range(BITS)),
                        help="comma-separated revision bits to move to the other tie cell")
    parser.add_argument("--source", help="revision_id.v whose REVISION parameter must match the expected ID")
    parser.add_argument("--cells", default=CELLS, help="tie cells of a bit, a pattern of {level} (high, low) and {bit}")
    parser.add_argument("--bit-net", default=BIT_NET,
                        help="net of a bit, a pattern of {bit}; empty for the net of the tie cell that drives it")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds allowed for one simulation")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="cell and memory models")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

def instance(text, name):
    statement_pattern = re.compile(rf"[ \t]*(\S+)[ \t]+{re.escape(name)}\s*\(([^;]*)\);")
    matches = []
    for found in re.finditer(rf"{re.escape(name)}\s*\(", text):
        line_start = text.rfind("\n", 0, found.start()) + 1
        match = statement_pattern.match(text, line_start)
        if match and match.start(2) > found.start():
            matches.append(match)
    if len(matches) != 1:
        raise NetlistError(f"{len(matches)} cells named {name}")
    match = matches[0]
    pins = dict(re.findall(r"\.(\w+)\(\s*([^\s()]*)\s*\)", match.group(2)))
    return match, match.group(1), pins


def verilog_name(name):
    """A hierarchical or bus name is written as an escaped identifier."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


def statement(cell, name, pins):
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items() if net)
    return f" {cell} {name} ({connections});"


def move_bit(text, bit, cell_pattern=CELLS, net_pattern=BIT_NET):
    """Moves the bit's net from its tie cell to the unused twin and returns the
    new text and the move, as a metal-only change of the revision would.
    Without a net pattern the bit's net is the one its tie cell drives."""
    net = verilog_name(net_pattern.format(bit=bit)) if net_pattern else None
    if net and not re.search(rf"^[ \t]*wire[ \t]+{re.escape(net)}[ \t]*;", text, re.M):
        raise NetlistError(f"no net {net}")

    cells = {}
    for level in ("high", "low"):
        name = cell_pattern.format(level=level, bit=bit)
        match, cell, pins = instance(text, verilog_name(name))
        if not cell.startswith(TIE_CELL[level]):
            raise NetlistError(f"{name} is a {cell}, not a {TIE_CELL[level]} cell")
        cells[level] = (name, match, cell, pins)

    if net is None:
        tied = [cells[level][3][TIE_PIN[level]] for level in cells if cells[level][3].get(TIE_PIN[level])]
        if len(tied) != 1:
            raise NetlistError(f"{len(tied)} tie cells of bit {bit} drive a net, one expected")
        net = tied[0]
        if not re.search(rf"^[ \t]*wire[ \t]+{re.escape(net)}[ \t]*;", text, re.M):
            raise NetlistError(f"no net {net}")

    drivers = [level for level in cells if cells[level][3].get(TIE_PIN[level]) == net]
    if not drivers:
        raise NetlistError(f"neither tie cell drives {net}")
    if len(drivers) > 1:
        raise NetlistError(f"both tie cells drive {net}")
    driver = drivers[0]
    twin = TWIN[driver]
    twin_name, _, _, twin_pins = cells[twin]
    if twin_pins.get(TIE_PIN[twin]):
        raise NetlistError(f"{twin_name}.{TIE_PIN[twin]} is not free, it drives {twin_pins[TIE_PIN[twin]]}")

    edits = []
    for level, pin_net in ((driver, None), (twin, net)):
        name, match, cell, pins = cells[level]
        pins = dict(pins)
        pins[TIE_PIN[level]] = pin_net
        edits.append((match.start(), match.end(), statement(cell, verilog_name(name), pins)))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    move = f"{cells[driver][0]}.{TIE_PIN[driver]} to {twin_name}.{TIE_PIN[twin]}"
    return text, move


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(args, label, netlist, expected):
    log_path = os.path.join(args.work, f"{label}.log")
    command = shlex.split(args.simulator) + ["revision_tb", args.harness, netlist] + args.files
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return False, f"could not run (no result in {args.timeout:.0f} s), see {log_path}"
    except OSError as error:
        return False, f"could not run ({error})"
    seconds = time.monotonic() - start
    with open(log_path) as log:
        output = log.read()

    reads = re.findall(r"^REVISION read ID ([0-9a-fA-FxXzZ]{8}) ready ([01])$", output, re.M)
    if status != 0 or len(reads) != 1:
        return False, f"could not run (exit {status}, {len(reads)} reads), see {log_path}"
    value, ready = reads[0]
    figure = f"read 0x{value.lower()} expected 0x{expected:08x}"
    if ready != "1":
        return False, f"{figure} FAIL, no ready, {seconds:.1f} s"
    if re.search(r"[xXzZ]", value):
        return False, f"{figure} FAIL, unknown bits, {seconds:.1f} s"
    passed = int(value, 16) == expected
    return passed, f"{figure} {'pass' if passed else 'FAIL'}, {seconds:.1f} s"


def flip_run(args, text, source, bit):
    label = f"bit{bit}"
    expected = args.expect ^ (1 << bit)
    try:
        flipped, move = move_bit(text, bit, args.cells, args.bit_net)
    except NetlistError as error:
        return False, f"{label} FAIL: {error}"
    netlist = os.path.join(args.work, f"revision_{label}.v")
    with open(netlist, "w") as netlist_file:
        netlist_file.write(f"// generated by scripts/check_revision.py from {source} with {move}; do not edit\n")
        netlist_file.write(flipped)
    passed, figure = simulate(args, label, netlist, expected)

    # A flipped copy is as large as the netlist, so only a failing one is kept.
    if passed:
        os.remove(netlist)
    return passed, f"{label} moved {move}: {figure}"


def source_revision(path):
    with open(path) as source:
        found = re.findall(r"\bREVISION\s*=\s*\d*'h([0-9a-fA-F_]+)", source.read())
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} REVISION parameters, one expected")
    return int(found[0].replace("_", ""), 16)


def check(args):
    bits = [int(bit) for bit in args.flip.split(",") if bit.strip()]
    if any(bit < 0 or bit >= BITS for bit in bits):
        raise ValueError(f"revision bits are 0 to {BITS - 1}, not {args.flip}")
    for path in [args.harness, args.netlist] + args.files + ([args.source] if args.source else []):
        if not os.path.isfile(path):
            raise OSError(f"no file {path}")
    args.harness = os.path.abspath(args.harness)
    args.files = [os.path.abspath(path) for path in args.files]
    os.makedirs(args.work, exist_ok=True)

    # netlist as it stands
    base = os.path.join(args.work, "revision_as_is.v")
    sim_netlist.simulation_netlist(args.netlist, base)
    with open(base) as netlist_file:
        text = netlist_file.read()
    text = text.split("\n", 1)[1]

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = [pool.submit(simulate, args, "as_is", base, args.expect)]
        runs += [pool.submit(flip_run, args, text, args.netlist, bit) for bit in bits]
        results = [run.result() for run in runs]
    results[0] = (results[0][0], f"as_is: {results[0][1]}")

    # The netlist alone cannot tell a stale expected ID, so the source is read too.
    if args.source:
        revision = source_revision(args.source)
        agrees = revision == args.expect & (1 << BITS) - 1
        results.insert(0, (agrees, f"source: REVISION 0x{revision:02x} in {args.source}, "
                                   f"expected ID 0x{args.expect:08x} {'pass' if agrees else 'FAIL'}"))

    lines = [line for _, line in results]
    passed = all(result for result, _ in results)
    lines.append("REVISION PASS" if passed else "REVISION FAIL")
    return lines, passed


def write(path, lines):
    report = "\n".join(lines) + "\n"
    print(report, end="")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write(report)


if __name__ == "__main__":
    options = arguments()
    try:
        report_lines, verdict = check(options)
    except (OSError, ValueError) as error:
        report_lines, verdict = [f"revision could not run ({error})", "REVISION FAIL"], False
    write(options.out, report_lines)
    sys.exit(0 if verdict else 1)
