#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_list_cases.py : changed copies of a release GDS for mask_list.py
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

FLOP = "SDFHx1_ASAP7_75t_R"
VIA = "VIA_VIA12"
SHIFT_UM = 0.216
GATE = (7, 0)
M2 = (20, 0)
V1 = (21, 0)
M2_PITCH_UM = 0.036
UPPER = {"M4": (40, 0), "M6": (60, 0)}


def micron(layout, value):
    return int(round(value / layout.dbu))


def box(layout, left, bottom, right, top):
    return db.Box(micron(layout, left), micron(layout, bottom), micron(layout, right), micron(layout, top))


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)
    print(f"mask_list_cases: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--upper", choices=sorted(UPPER), default="M4", help="layer of the upper-metal copy")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.start)
    top = layout.top_cell()
    flop = layout.cell(FLOP)
    via = layout.cell(VIA)
    if flop is None or via is None:
        sys.exit(f"mask_list_cases: {args.start} has no {FLOP} or no {VIA}")
    os.makedirs(args.out, exist_ok=True)

    # Move cell: the first scan flop in file order, four sites east
    moved = next(inst for inst in top.each_inst() if inst.cell_index == flop.cell_index())
    name = moved.property(1)
    if not name:
        sys.exit(f"mask_list_cases: the first {FLOP} has no instance name")
    start_trans = moved.trans
    moved.transform(db.Trans(micron(layout, SHIFT_UM), 0))
    write(layout, os.path.join(args.out, "move_cell.gds"))
    with open(os.path.join(args.out, "move_cell.instance"), "w") as out:
        out.write(name + "\n")
    moved.trans = start_trans

    # Base layer: a gate stripe drawn in the top, in window 5,6
    gate = top.shapes(layout.layer(*GATE)).insert(box(layout, 52.0, 61.0, 52.016, 61.5))
    write(layout, os.path.join(args.out, "base_layer.gds"))
    top.shapes(layout.layer(*GATE)).erase(gate)

    # Upper metal: a wire beside cluster c02 on a layer that the plan does
    # not allow
    upper_layer = layout.layer(*UPPER[args.upper])
    upper = top.shapes(upper_layer).insert(box(layout, 24.0, 218.0, 26.0, 218.024))
    write(layout, os.path.join(args.out, "upper_metal.gds"))
    top.shapes(upper_layer).erase(upper)

    # Metal only: an M2 wire with a V1 cut in window 10,12, the first M2
    # wire of 1 to 5 um one track north, and a second VIA12 on an
    # existing one, which leaves the geometry as it was.
    m2 = top.shapes(layout.layer(*M2))
    wire = next(shape for shape in m2.each()
                if shape.is_path() and micron(layout, 1.0) <= shape.bbox().width() <= micron(layout, 5.0))
    wire.transform(db.Trans(0, micron(layout, M2_PITCH_UM)))
    m2.insert(box(layout, 101.0, 120.0, 103.0, 120.018))
    top.shapes(layout.layer(*V1)).insert(box(layout, 101.0, 120.0, 101.018, 120.018))
    twin = next(inst for inst in top.each_inst() if inst.cell_index == via.cell_index())
    top.insert(db.CellInstArray(via.cell_index(), twin.trans))
    write(layout, os.path.join(args.out, "metal_only.gds"))


if __name__ == "__main__":
    main()
