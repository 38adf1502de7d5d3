#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_damage.py : DEF or netlist copy with pins moved
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DamageError(Exception):
    pass


def split_pin(text):
    inst, slash, pin = text.rpartition("/")
    if not slash or not inst or not pin:
        raise DamageError(f"{text} is not INSTANCE/PIN")
    return inst, pin


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def damage_def(lines, moves, frees, shifts):
    # Net header lines and the connections on them
    section = None
    current = None
    in_header = False
    net_line = {}
    pin_at = {}
    for number, line in enumerate(lines):
        text = line.strip()
        words = text.split()
        if section is None:
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if text.startswith("END "):
            section = None
            continue
        if section != "NETS":
            continue
        if text.startswith("- "):
            current = words[1].replace("\\", "")
            net_line[current] = number
            in_header = True
        if in_header and current is not None:
            header = re.split(r"[+;]", text, maxsplit=1)[0]
            for found in CONNECTION.finditer(header):
                key = (found.group(1).replace("\\", ""), found.group(2))
                pin_at[key] = (current, number, found.group(0))
            if "+" in text or ";" in text:
                in_header = False
        if text.endswith(";"):
            current = None

    # Pins off their nets, then onto the nets of their references
    targets = []
    for pin, reference in moves:
        if reference not in pin_at:
            raise DamageError(f"{'/'.join(reference)} is on no net")
        targets.append((pin, pin_at[reference][0]))
    for pin in [pin for pin, _ in moves] + frees:
        if pin in pin_at:
            _, number, token = pin_at[pin]
            lines[number] = lines[number].replace(" " + token, "", 1)
        elif pin in frees:
            raise DamageError(f"{'/'.join(pin)} is on no net")
    for (inst, pin), net in targets:
        token = pin_at[(inst, pin)][2] if (inst, pin) in pin_at else f"( {def_name(inst)} {pin} )"
        number = net_line[net]
        head = re.match(r"(\s*-\s+\S+)", lines[number])
        lines[number] = head.group(1) + " " + token + lines[number][head.end():]

    # Cells shifted along their row
    for inst, step in shifts:
        pattern = re.compile(rf"^(\s*-\s+{re.escape(def_name(inst))}\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)")
        hits = [number for number, line in enumerate(lines) if pattern.match(line)]
        if len(hits) != 1:
            raise DamageError(f"{len(hits)} placed components named {inst}")
        lines[hits[0]] = pattern.sub(lambda found: found.group(1) + str(int(found.group(2)) + step), lines[hits[0]])
    return lines


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def cell_statement(text, inst):
    pattern = re.compile(rf"^[ \t]*\S+[ \t]+{re.escape(verilog_name(inst))}\s*\(([^;]*)\);", re.M)
    hits = list(pattern.finditer(text))
    if len(hits) != 1:
        raise DamageError(f"{len(hits)} cells named {inst}")
    return hits[0]


def damage_netlist(text, moves, frees, shifts):
    if shifts:
        raise DamageError("a netlist has no places to shift")
    nets = {}
    for pin, reference in moves:
        found = cell_statement(text, reference[0])
        pins = dict(re.findall(r"\.(\w+)\(\s*([^\s()]*)\s*\)", found.group(1)))
        if not pins.get(reference[1]):
            raise DamageError(f"{'/'.join(reference)} is on no net")
        nets[pin] = pins[reference[1]]
    for (inst, pin), net in list(nets.items()) + [(pin, None) for pin in frees]:
        found = cell_statement(text, inst)
        pins = dict(re.findall(r"\.(\w+)\(\s*([^\s()]*)\s*\)", found.group(1)))
        if net is None and not pins.get(pin):
            raise DamageError(f"{inst}/{pin} is on no net")
        pins[pin] = net
        connections = ", ".join(f".{name}({value})" for name, value in pins.items() if value)
        head = text[found.start():found.start(1) - 1].rstrip()
        text = text[:found.start()] + f"{head} ({connections});" + text[found.end():]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="DEF or Verilog netlist")
    parser.add_argument("out")
    parser.add_argument("--move", nargs=2, action="append", default=[], metavar=("PIN", "REFERENCE"),
                        help="INSTANCE/PIN leaves its net for the net that REFERENCE is on in the source")
    parser.add_argument("--free", action="append", default=[], help="INSTANCE/PIN leaves its net")
    parser.add_argument("--shift", nargs=2, action="append", default=[], metavar=("INSTANCE", "DBU"),
                        help="moves a placed DEF component along x")
    args = parser.parse_args()

    try:
        moves = [(split_pin(pin), split_pin(reference)) for pin, reference in args.move]
        frees = [split_pin(pin) for pin in args.free]
        shifts = [(inst, int(step)) for inst, step in args.shift]
        with open(args.source) as source:
            text = source.read()
        if args.source.endswith(".def"):
            lines = damage_def(text.splitlines(keepends=True), moves, frees, shifts)
            output = f"# written by tests/cases/pin_damage.py from {args.source}\n" + "".join(lines)
        else:
            output = f"// written by tests/cases/pin_damage.py from {args.source}\n" + \
                     damage_netlist(text, moves, frees, shifts)
    except (DamageError, OSError, ValueError) as error:
        sys.exit(f"pin_damage: {error}")
    with open(args.out, "w") as out:
        out.write(output)


if __name__ == "__main__":
    main()
