#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_wiring_picture.py : wiring a metal-only ECO changed
# ----------------------------------------------------------------------------
"""Draws, over the cells of a window, the wiring that differs between two
DEF files: wires and vias taken out in blue, added in red, and the wiring
that the changed nets keep in dark grey."""

import argparse
import re

from eco_picture import write_png

BACKGROUND = (255, 255, 255)
CELL = (205, 205, 205)
FILL = (238, 238, 238)
KEPT_WIRE = (110, 110, 110)
OLD_WIRE = (40, 110, 220)
NEW_WIRE = (220, 30, 30)
VIA = (0, 0, 0)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    places = {}
    for name, cell, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        places[name] = (cell, int(x), int(y))
    body = text.split("\nNETS", 1)[1].split("\nEND NETS")[0]
    nets = {match.group(1): match.group(2)
            for match in re.finditer(r"\n\s*- (\S+)(.*?;)(?=\n\s*- |\Z)", body + "\n    - ", re.S)}
    return units, places, nets


def segments(entry):
    """Wire segments and via points of a net's routed wiring."""
    wires, vias = [], []
    routed = entry.split("+ ROUTED", 1)
    if len(routed) < 2:
        return wires, vias
    for path in re.split(r"\bNEW\b", routed[1]):
        layer = path.split()[0] if path.split() else ""
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path)
        last = None
        resolved = []
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            resolved.append(last)
        for start, end in zip(resolved, resolved[1:]):
            wires.append((layer, start, end))
        if re.search(r"\bVIA\w+", path) and resolved:
            vias.append(resolved[-1])
    return wires, vias


def main():
    parser = argparse.ArgumentParser(description="Draws the wiring that changed between two layouts.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=3.0, help="um around the changed wiring")
    parser.add_argument("--scale", type=float, default=40.0, help="pixels per um")
    parser.add_argument("--lef", nargs="+", required=True, help="cell views, for the cell widths")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        for cell, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[cell] = (float(width), float(height))

    units, start_places, start_nets = read_def(args.start)
    _, places, nets = read_def(args.final)
    changed = sorted(name for name in nets if start_nets.get(name) != nets[name])
    if not changed:
        raise SystemExit("eco_wiring_picture: no net changed")

    removed, added, kept = set(), set(), set()
    removed_vias, added_vias = set(), set()
    for name in changed:
        old_wires, old_vias = segments(start_nets.get(name, ""))
        new_wires, new_vias = segments(nets[name])
        removed |= set(old_wires) - set(new_wires)
        added |= set(new_wires) - set(old_wires)
        kept |= set(old_wires) & set(new_wires)
        removed_vias |= set(old_vias) - set(new_vias)
        added_vias |= set(new_vias) - set(old_vias)
    xs = [point[0] for _, a, b in removed | added for point in (a, b)]
    ys = [point[1] for _, a, b in removed | added for point in (a, b)]
    margin = int(args.margin * units)
    left, right, bottom, top = min(xs) - margin, max(xs) + margin, min(ys) - margin, max(ys) + margin
    scale = args.scale / units
    width, height = int((right - left) * scale) + 1, int((top - bottom) * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill_box(x1, y1, x2, y2, colour):
        for row in range(max(0, int((top - y2) * scale)), min(height, int((top - y1) * scale) + 1)):
            for column in range(max(0, int((x1 - left) * scale)), min(width, int((x2 - left) * scale) + 1)):
                pixels[row * width + column] = colour

    for name, (cell, x, y) in places.items():
        if cell.startswith("fakeram") or cell not in sizes:
            continue
        cell_width, cell_height = (int(value * units) for value in sizes[cell])
        if x > right or y > top or x + cell_width < left or y + cell_height < bottom:
            continue
        colour = FILL if cell.startswith(("FILLER", "TAPCELL", "DECAP")) else CELL
        fill_box(x + 6, y + 6, x + cell_width - 6, y + cell_height - 6, colour)

    for wires, colour, half in ((kept, KEPT_WIRE, 9), (removed, OLD_WIRE, 12), (added, NEW_WIRE, 9)):
        for _, (x1, y1), (x2, y2) in wires:
            fill_box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, colour)
    for vias, colour in ((removed_vias, OLD_WIRE), (added_vias, VIA)):
        for x, y in vias:
            fill_box(x - 14, y - 14, x + 14, y + 14, colour)

    write_png(args.out, pixels, width, height)
    print(f"eco_wiring_picture: {len(changed)} nets, {len(removed)} wires taken out, {len(added)} added, window {left / units:.2f} {bottom / units:.2f} "
          f"{right / units:.2f} {top / units:.2f} um, {args.out}")


if __name__ == "__main__":
    main()
