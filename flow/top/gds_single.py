# ============================================================================
# gds_single.py  Top GDS with each library cell drawn once
# ============================================================================

# The flow's merge reads the kit's cells and the tile's stream into one
# layout, and cells of the same name add up, so every standard cell and
# common via cell under a tile holds its shapes twice. Each cell that the
# tile's stream defines is drawn again here from that stream alone.

import os
import sys

import klayout.db as db


def redraw(layout, cell, source_layout, source_cell):
    cell.clear_shapes()
    for layer in source_layout.layer_indexes():
        info = source_layout.get_info(layer)
        target = layout.layer(info)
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

redrawn = 0
for cell in layout.each_cell():
    if cell.name in (top_name, "btr_tile"):
        continue
    source = tile.cell(cell.name)
    if source is None:
        continue
    if source.child_cells():
        sys.exit(f"gds-single: FAIL  {cell.name} of the tile's stream has child cells")
    redraw(layout, cell, tile, source)
    redrawn += 1

# Every cell under the tile must now match the tile's own stream
mismatched = []
for index in layout.cell("btr_tile").called_cells():
    name = layout.cell(index).name
    other = tile.cell(name)
    if other is None:
        mismatched.append(name)
        continue
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        other_layer = tile.find_layer(info)
        ours = layout.cell(index).shapes(layer).size()
        theirs = other.shapes(other_layer).size() if other_layer is not None else 0
        if ours != theirs:
            mismatched.append(name)
            break
if mismatched:
    sys.exit(f"gds-single: FAIL  {len(mismatched)} cells under the tile differ from its stream, first {mismatched[0]}")

layout.write(out_path)
print(f"gds-single: PASS  {redrawn} cells drawn again from the tile stream")
