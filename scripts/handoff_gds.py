#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py  Merged GDS of the top, checked and handed off
# ============================================================================

import argparse
import collections
import shutil
import sys

import klayout.db as db

TOP = "btr_top"
TILE = "btr_tile"
SRAM = "fakeram7_256x34"
COPIES = 8
LABEL_DATATYPE = 2
LAYER_NUMBERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def shape_counts(layout, cell):
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        total = 0
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def instances_of(layout, cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.size()
    return counts


def lef_pins(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name].append((layer, tuple(float(value) for value in words[1:5])))
    return size, pins


def labels(layout, cell):
    found = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            found[text.string].append((info.layer, text.x * layout.dbu, text.y * layout.dbu))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged GDS of the top")
    parser.add_argument("--tile", required=True, help="GDS of the tile alone")
    parser.add_argument("--lef", help="abstract of the top, whose pins must have labels")
    parser.add_argument("--out", help="hand-off copy, written once the checks pass")
    args = parser.parse_args()

    misses = []
    notes = []
    layout = db.Layout()
    layout.read(args.gds)
    tile = db.Layout()
    tile.read(args.tile)

    # ------------------------------------------------------------------------
    # Hierarchy
    # ------------------------------------------------------------------------
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        misses.append("top cells %s, %s expected" % (tops, TOP))
        print_result(misses, notes)
        return 1
    top = layout.cell(TOP)
    placed = instances_of(layout, top)
    for name in (TILE, SRAM):
        if placed[name] != COPIES:
            misses.append("%d instances of %s, %d expected" % (placed[name], name, COPIES))

    if layout.cell(TILE) is None:
        misses.append("no %s cell" % TILE)
    elif shape_counts(layout, layout.cell(TILE)) != shape_counts(tile, tile.top_cell()):
        misses.append("%s differs from the tile's own stream in its shape counts" % TILE)

    sram = layout.cell(SRAM)
    if sram is None:
        misses.append("no %s cell" % SRAM)
    elif sram.is_empty():
        notes.append("%s holds no shapes, since the kit ships its abstract alone" % SRAM)

    # ------------------------------------------------------------------------
    # Outline and pin labels
    # ------------------------------------------------------------------------
    box = top.dbbox()
    notes.append("outline (%.3f, %.3f) to (%.3f, %.3f) um" % (box.left, box.bottom, box.right, box.top))
    if args.lef:
        size, pins = lef_pins(args.lef)
        if size is None:
            misses.append("%s has no SIZE" % args.lef)
        elif abs(box.right - size[0]) > 1e-3 or abs(box.top - size[1]) > 1e-3:
            misses.append("outline ends at (%.3f, %.3f), the abstract's size is %s" % (box.right, box.top, size))
        found = labels(layout, top)
        unlabelled = []
        for name, shapes in pins.items():
            if name in ("VDD", "VDD_BT", "VSS"):
                continue
            hit = False
            for layer, (x1, y1, x2, y2) in shapes:
                for number, x, y in found.get(name, []):
                    if number == LAYER_NUMBERS.get(layer) and x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3:
                        hit = True
            if not hit:
                unlabelled.append(name)
        if unlabelled:
            misses.append("%d pins of the abstract have no label on their shape, first %s"
                          % (len(unlabelled), unlabelled[0]))
        notes.append("%d signal pins of the abstract labelled on their shapes"
                     % (len([name for name in pins if name not in ("VDD", "VDD_BT", "VSS")]) - len(unlabelled)))

    if not misses and args.out:
        shutil.copyfile(args.gds, args.out)
        notes.append("copied to %s" % args.out)
    print_result(misses, notes)
    return 1 if misses else 0


def print_result(misses, notes):
    for note in notes:
        print("  note: %s" % note)
    for miss in misses:
        print("  miss: %s" % miss)
    print("handoff-gds: %s" % ("FAIL" if misses else "PASS"))


if __name__ == "__main__":
    sys.exit(main())
