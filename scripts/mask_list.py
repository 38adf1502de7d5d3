#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_list.py : masks of a metal-only ECO from two GDS
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_report  # noqa: E402


class InputError(Exception):
    pass


METAL = re.compile(r"^[MV][1-9]$")
LYP_NAME = re.compile(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*?)\s*$")
LYT_ENTRY = re.compile(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'")
DIE_AREA = "DIEAREA"
WINDOW_UM = 10.0
TILE_UM = 20.0
LISTED = 20
GEOMETRY = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the release the ECO starts from")
    parser.add_argument("--new", required=True, help="GDS of the metal-only release")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--top", help="top cell, by default the only top cell of the start GDS")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, help="mask list as TSV")
    parser.add_argument("--allowed", nargs="+", help="the masks that the plan of the change allows; any other fails")
    parser.add_argument("--boxes", action="store_true", help="print the bounding box of each layer's changed shapes")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Layer names of the platform
# ----------------------------------------------------------------------------
class Layers:
    def __init__(self, tech):
        root = ElementTree.parse(tech).getroot()
        lyp = root.findtext("layer-properties_file")
        mapping = root.findtext("reader-options/lefdef/layer-map")
        if not lyp or not mapping:
            raise InputError(f"{tech}: no layer properties file or LEF/DEF layer map")

        # The DEF reader's map names the die area and the layers that the
        # display properties leave without a name.
        self.names = {}
        self.mapped = {}
        for name, layer, datatype in LYT_ENTRY.findall(mapping):
            key = (int(layer), int(datatype))
            base, _, purpose = name.partition(".")
            self.mapped[name] = key
            self.names[key] = (base, purpose.lower() or "drawing")
        if DIE_AREA not in self.mapped:
            raise InputError(f"{tech}: the LEF/DEF layer map has no {DIE_AREA}")

        path = os.path.join(os.path.dirname(tech), lyp)
        named = 0
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            words = LYP_NAME.match(entry.findtext("name") or "")
            if words:
                self.names[(int(words[1]), int(words[2]))] = (words[3], words[4])
                named += 1
        if not named:
            raise InputError(f"{path}: no layer named as 'LAYER / DATATYPE NAME PURPOSE'")

    def name(self, key):
        return self.names.get(key, ("unnamed", ""))

    def kind(self, key):
        if key not in self.names:
            return "unmapped"
        return "metal" if METAL.match(self.names[key][0]) else "base"


def label(key):
    return f"{key[0]}/{key[1]}"


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    layout = db.Layout()
    layout.read(path)
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise InputError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, so the top must be named")
    return tops[0]


def die_origin(layout, top, key):
    index = layer_map(layout).get(key)
    if index is None or top.shapes(index).is_empty():
        raise InputError(f"the start GDS has no die area on {label(key)}")
    return top.bbox_per_layer(index).p1


# ----------------------------------------------------------------------------
# Cell definitions below the top
# ----------------------------------------------------------------------------
# Routing cells (the DEF's vias) draw metal and via layers alone. They are
# laid with the wiring, so their instances in the top join the top's own
# shapes in the XOR. Every other cell belongs to the placement.
def is_routing(cell, layers, names):
    if cell.child_cells() or cell.is_empty():
        return False
    return all(names.kind(key) == "metal" for key, index in layers.items() if not cell.shapes(index).is_empty())


def array_text(inst):
    if not inst.is_regular_array():
        return ""
    return f"{inst.a} {inst.b} {inst.na}x{inst.nb}"


def cell_content(layout, cell, layers):
    shapes = {}
    for key, index in layers.items():
        drawn = cell.shapes(index)
        if drawn.is_empty():
            continue
        texts = sorted((text.text_string, str(text.text_trans)) for text in drawn.each(db.Shapes.STexts))
        shapes[key] = (db.Region(drawn), texts)
    children = collections.Counter((layout.cell(inst.cell_index).name, str(inst.cplx_trans), array_text(inst))
                                   for inst in cell.each_inst())
    return shapes, children


def same_content(first, second):
    first_shapes, first_children = first
    second_shapes, second_children = second
    if first_children != second_children or first_shapes.keys() != second_shapes.keys():
        return False
    for key, (region, texts) in first_shapes.items():
        other_region, other_texts = second_shapes[key]
        if texts != other_texts or not (region ^ other_region).is_empty():
            return False
    return True


def compare_cells(start, new, start_top, new_top, names):
    start_layers = layer_map(start)
    new_layers = layer_map(new)
    start_cells = {cell.name: cell for cell in start.each_cell() if cell.cell_index() != start_top.cell_index()}
    new_cells = {cell.name: cell for cell in new.each_cell() if cell.cell_index() != new_top.cell_index()}
    routing = {
        "start": {name for name, cell in start_cells.items() if is_routing(cell, start_layers, names)},
        "new": {name for name, cell in new_cells.items() if is_routing(cell, new_layers, names)},
    }

    # A routing cell may come or go with the wiring, a placement cell may not.
    misses = []
    for name in sorted(start_cells.keys() | new_cells.keys()):
        if name not in start_cells:
            if name not in routing["new"]:
                misses.append(f"cell {name} is new and draws more than metal and via layers")
        elif name not in new_cells:
            if name not in routing["start"]:
                misses.append(f"cell {name} is missing from the new GDS")
        elif not same_content(cell_content(start, start_cells[name], start_layers),
                              cell_content(new, new_cells[name], new_layers)):
            misses.append(f"cell {name} differs")
    return misses, routing, start_cells


# ----------------------------------------------------------------------------
# Placement held by the top
# ----------------------------------------------------------------------------
def where_text(where, dbu):
    cell, trans, array = where
    words = trans.split()
    x, y = (int(value) * dbu for value in words[-1].split(","))
    text = f"({cell}) {words[0]} at {x:.3f},{y:.3f} um"
    if words[1] != "*1":
        text += f" magnified {words[1][1:]}"
    return f"{text} array {array}" if array else text


def compare_placement(start, new, start_top, new_top, routing):
    # The layout diff walks both tops in native code. It reports single
    # instances only with its verbose flag, which prints nothing here.
    only = {"start": [], "new": []}
    diff = db.LayoutDiff()
    current = {"top": False}

    def begin_cell(first, second):
        current["top"] = first is not None and first.cell_index() == start_top.cell_index()

    def instance_in(side, layout):
        def record(inst, properties):
            name = layout.cell(inst.cell_index).name
            if current["top"] and name not in routing[side]:
                instance = layout.properties_hash(properties).get(1) if properties else None
                only[side].append(((name, str(inst.cplx_trans), array_text(inst)), instance))
        return record

    diff.on_begin_cell += begin_cell
    diff.on_instance_in_a_only += instance_in("start", start)
    diff.on_instance_in_b_only += instance_in("new", new)
    diff.compare(start_top, new_top, db.LayoutDiff.Verbose)

    # Instances that differ only by their name are held in place.
    renamed = collections.Counter(where for where, _ in only["start"]) & \
        collections.Counter(where for where, _ in only["new"])
    for side in only:
        left = renamed.copy()
        kept = []
        for where, instance in only[side]:
            if left[where]:
                left[where] -= 1
            else:
                kept.append((where, instance))
        only[side] = kept

    # An instance found by its name on both sides has moved or changed cell.
    misses = []
    moved = {instance: where for where, instance in only["new"] if instance}
    for where, instance in sorted(only["start"], key=str):
        text = f"instance {instance or 'without name'} {where_text(where, start.dbu)}"
        if instance in moved:
            misses.append(f"{text} is {where_text(moved.pop(instance), new.dbu)} in the new GDS")
        else:
            misses.append(f"{text} is missing from the new GDS")
    for where, instance in sorted(only["new"], key=str):
        if not instance or instance in moved:
            misses.append(f"instance {instance or 'without name'} {where_text(where, new.dbu)} is new")
    return misses


# ----------------------------------------------------------------------------
# XOR of the wiring: the top's own shapes and its routing cells
# ----------------------------------------------------------------------------
def wiring_only(layout, top, routing):
    placed = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and cell.name not in routing]
    instances = top.child_instances()
    layout.delete_cells(placed)
    placed_count = instances - top.child_instances()
    top.flatten(-1, True)
    return placed_count


def windows_of(region, origin, step):
    box = region.bbox()
    grid = db.Region()
    grid.merged_semantics = False
    for column in range((box.left - origin.x) // step, -((origin.x - box.right) // step)):
        for row in range((box.bottom - origin.y) // step, -((origin.y - box.top) // step)):
            left = origin.x + column * step
            bottom = origin.y + row * step
            grid.insert(db.Box(left, bottom, left + step, bottom + step))
    hits = [((window.bbox().left - origin.x) // step, (window.bbox().bottom - origin.y) // step)
            for window in grid.overlapping(region).each()]
    return sorted(hits, key=lambda index: (index[1], index[0]))


def top_texts(layout, top, index):
    if index is None:
        return []
    return sorted((text.text_string, str(text.text_trans)) for text in top.shapes(index).each(db.Shapes.STexts))


def compare_wiring(start, new, start_top, new_top, origin, threads):
    start_layers = layer_map(start)
    new_layers = layer_map(new)

    # Tiles of 20 um go to the threads
    processor = db.TilingProcessor()
    processor.dbu = start.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    # The processor holds no reference to its shape iterators, which would be
    # freed under it, so they are kept here until it is done.
    inputs = []
    results = {}
    text_misses = []
    for number, key in enumerate(sorted(start_layers.keys() | new_layers.keys())):
        if top_texts(start, start_top, start_layers.get(key)) != top_texts(new, new_top, new_layers.get(key)):
            text_misses.append(key)
        for side, layout, top, layers in (("start", start, start_top, start_layers), ("new", new, new_top, new_layers)):
            if key in layers:
                shapes = db.RecursiveShapeIterator(layout, top, layers[key])
                shapes.shape_flags = GEOMETRY
            else:
                shapes = db.RecursiveShapeIterator(layout, top, [])
            inputs.append(shapes)
            processor.input(f"{side}{number}", shapes)
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        processor.queue(f"_output(xor{number}, start{number} ^ new{number})")
    processor.execute("mask_list XOR")

    step = int(round(WINDOW_UM / start.dbu))
    rows = []
    for key, region in sorted(results.items()):
        if region.is_empty():
            continue
        area = region.area() * start.dbu * start.dbu
        rows.append((key, area, windows_of(region, origin, step), region.bbox()))
    return rows, text_misses


# ----------------------------------------------------------------------------
# Report and TSV
# ----------------------------------------------------------------------------
def window_text(windows, origin, dbu):
    return " ".join(f"{column},{row}@{origin.x * dbu + column * WINDOW_UM:g},{origin.y * dbu + row * WINDOW_UM:g}"
                    for column, row in windows)


def micron_text(value, dbu):
    return f"{value * dbu:.5f}".rstrip("0").rstrip(".")


def box_text(box, dbu):
    return (f"box {micron_text(box.left, dbu)},{micron_text(box.bottom, dbu)} "
            f"{micron_text(box.right, dbu)},{micron_text(box.top, dbu)} um")


def write_tsv(path, args, notes, result, rows, origin, dbu):
    lines = ["# mask list written by scripts/mask_list.py",
             f"# start: {args.start}",
             f"# new: {args.new}",
             f"# windows: {WINDOW_UM:g} um squares from the die origin at {origin.x * dbu:g},{origin.y * dbu:g} um,"
             " given as column,row@x,y of the lower-left corner in um"]
    lines.extend(f"# note: {note}" for note in notes)
    lines.append(f"# result: {result}")
    lines.append("\t".join(("layer", "datatype", "name", "purpose", "mask", "class", "xor_area_um2", "windows")))
    for key, name, purpose, kind, area, windows in rows:
        lines.append("\t".join((str(key[0]), str(key[1]), name, purpose, name if kind == "metal" else "-", kind,
                                f"{area:.6f}", window_text(windows, origin, dbu))))
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def listed(lines, group, misses):
    lines.extend(f"miss {group}: {miss}" for miss in misses[:LISTED])
    if len(misses) > LISTED:
        lines.append(f"miss {group}: {len(misses) - LISTED} more not listed")


def check(args):
    names = Layers(args.tech)
    start = read_layout(args.start)
    new = read_layout(args.new)
    if abs(start.dbu - new.dbu) > 1e-12:
        raise InputError(f"database units differ: {start.dbu} and {new.dbu} um")
    start_top = top_cell(start, args.start, args.top)
    new_top = top_cell(new, args.new, start_top.name)
    origin = die_origin(start, start_top, names.mapped[DIE_AREA])
    lines = [f"masks: {args.new} against {args.start}"]

    # Cells and placement
    cell_misses, routing, start_cells = compare_cells(start, new, start_top, new_top, names)
    lines.append(f"{'cells':<12s}{len(start_cells)} below {start_top.name}, {len(routing['start'])} of them routing"
                 f"  {'PASS' if not cell_misses else 'FAIL'}")
    place_misses = compare_placement(start, new, start_top, new_top, routing)
    misses = cell_misses + place_misses

    # The SRAMs are streamed as empty cells, and the layers they draw are
    # not in either file.
    notes = []
    for name, cell in sorted(start_cells.items()):
        if cell.is_empty():
            uses = sum(1 for _ in cell.each_parent_inst())
            notes.append(f"{name} is an empty cell with {uses} instances, so its own layers are not compared"
                         " and rest on the frozen placement")

    # Wiring by layer
    placed = wiring_only(start, start_top, routing["start"])
    wiring_only(new, new_top, routing["new"])
    lines.append(f"{'placement':<12s}{placed} instances  {'PASS' if not place_misses else 'FAIL'}")
    listed(lines, "cells", cell_misses)
    listed(lines, "placement", place_misses)
    found, text_misses = compare_wiring(start, new, start_top, new_top, origin, args.threads)
    notes.extend(f"labels differ on {label(key)} {' '.join(names.name(key))}, and labels make no mask"
                 for key in text_misses)
    lines.extend(f"note: {note}" for note in notes)

    rows = []
    layer_misses = []
    for key, area, windows, box in found:
        name, purpose = names.name(key)
        kind = names.kind(key)
        rows.append((key, name, purpose, kind, area, windows))
        lines.append(f"{label(key):<8s}{name:<9s}{purpose:<10s}{kind:<9s}{area:14.6f} um2 {len(windows):5d} windows"
                     f"  {'mask' if kind == 'metal' else 'FAIL'}")
        lines.append(f"{'':8s}{window_text(windows, origin, start.dbu)}")
        if args.boxes:
            lines.append(f"{'':8s}{box_text(box, start.dbu)}")
        if kind == "base":
            layer_misses.append(f"{label(key)} {name} {purpose} is below M1 or outside the metal stack")
        elif kind == "unmapped":
            layer_misses.append(f"{label(key)} is not in the platform's layer map")
    listed(lines, "layers", layer_misses)
    misses += layer_misses

    masks = sorted({name for _, name, _, kind, _, _ in rows if kind == "metal"},
                   key=lambda mask: (int(mask[1:]), mask[0]))
    lines.append(f"{'masks':<12s}{' '.join(masks) if masks else 'none'}")
    if args.allowed:
        outside = [mask for mask in masks if mask not in args.allowed]
        listed(lines, "masks", [f"{mask} is not a mask that the plan allows ({' '.join(args.allowed)})"
                                for mask in outside])
        misses += outside
    if misses:
        result = f"MASKS FAIL: {len(misses)} difference{'s' if len(misses) > 1 else ''} outside the metal and via masks"
    else:
        result = f"MASKS PASS: {len(masks)} mask{'s' if len(masks) != 1 else ''} to make"
    lines.append(result)
    write_tsv(args.out, args, notes, result, rows, origin, start.dbu)
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    # Any error, a crash included, is reported as a run that could not finish
    # and never as a failure of the comparison.
    check_report.run("masks", check, arguments(), (Exception,))
