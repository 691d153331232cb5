# ============================================================================
# gds_single.py  Top GDS with each library cell drawn once
# ============================================================================

# The flow's merge reads the kit's cells and the tile's stream into one
# layout, and cells of the same name add up. Every standard cell under a
# tile then holds its shapes twice, and a via cell that the top and the tile
# both generate under one name but draw differently holds both drawings.
# Each shared cell is split here: the tile's drawing is taken off it, an
# identical remainder stays as the one copy, and a different remainder stays
# as the top's cell while the tile's drawing moves to a cell of its own under
# the tile.

import os
import sys

import klayout.db as db


def shape_keys(layout, cell):
    keys = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            key = (info.layer, info.datatype, str(shape))
            keys[key] = keys.get(key, 0) + 1
    return keys


def take_off(layout, cell, keys):
    left = dict(keys)
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = cell.shapes(layer)
        doomed = []
        for shape in shapes.each():
            key = (info.layer, info.datatype, str(shape))
            if left.get(key, 0) > 0:
                left[key] -= 1
                doomed.append(shape)
        for shape in doomed:
            shapes.erase(shape)
    return sum(left.values())


def copy_shapes(layout, cell, source_layout, source_cell):
    for layer in source_layout.layer_indexes():
        target = layout.layer(source_layout.get_info(layer))
        cell.shapes(target).insert(source_cell.shapes(layer))


merged_path = os.environ["GDS_MERGED"]
tile_path = os.environ["GDS_TILE"]
out_path = os.environ["GDS_OUT"]
top_name = os.environ.get("GDS_TOP", "btr_top")

tile = db.Layout()
tile.read(tile_path)
layout = db.Layout()
layout.read(merged_path)
if layout.dbu != tile.dbu:
    sys.exit(f"gds-single: FAIL  database units differ ({layout.dbu} and {tile.dbu})")

single = 0
split = {}
for cell in list(layout.each_cell()):
    if cell.name in (top_name, "btr_tile"):
        continue
    source = tile.cell(cell.name)
    if source is None:
        continue
    if source.child_cells():
        sys.exit(f"gds-single: FAIL  {cell.name} of the tile's stream has child cells")
    tile_keys = shape_keys(tile, source)
    missing = take_off(layout, cell, tile_keys)
    if missing:
        sys.exit(f"gds-single: FAIL  {cell.name} lacks {missing} shapes of the tile's drawing")
    remainder = shape_keys(layout, cell)
    if not remainder:
        copy_shapes(layout, cell, tile, source)
        continue
    if remainder == tile_keys:
        single += 1
        continue
    own = layout.create_cell(f"btr_tile_{cell.name}")
    copy_shapes(layout, own, tile, source)
    split[cell.cell_index()] = own.cell_index()

# The tile's instances of a split cell move to the tile's own drawing
tile_cells = [layout.cell("btr_tile")] + [layout.cell(index) for index in layout.cell("btr_tile").called_cells()]
for parent in tile_cells:
    for instance in list(parent.each_inst()):
        if instance.cell_index in split:
            instance.cell_index = split[instance.cell_index]

# Every cell under the tile must now match the tile's own stream
mismatched = []
for index in layout.cell("btr_tile").called_cells():
    name = layout.cell(index).name
    source_name = name[len("btr_tile_"):] if index in split.values() else name
    other = tile.cell(source_name)
    if other is None or shape_keys(layout, layout.cell(index)) != shape_keys(tile, other):
        mismatched.append(name)
if mismatched:
    sys.exit(f"gds-single: FAIL  {len(mismatched)} cells under the tile differ from its stream, first {mismatched[0]}")

layout.write(out_path)
print(f"gds-single: PASS  {single} doubled cells drawn once, {len(split)} cells split between top and tile")
