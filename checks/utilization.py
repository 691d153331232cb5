#!/usr/bin/env python3
# ============================================================================
# utilization.py  Tile utilization and top channel widths
# ============================================================================

import argparse
import math
import os
import re
import sys

import layout_db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET_PCT = 62.0
TOLERANCE_PCT = 2.0
CHANNEL_LIMIT_UM = 12.0
TILE = re.compile(r"^u_tile_g(\d+)$")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")


# ----------------------------------------------------------------------------
# Tile utilization
# ----------------------------------------------------------------------------

def core_of(design):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    if len(design.rows) < 2:
        raise layout_db.ParseError("fewer than two rows in the tile DEF")
    row_height = abs(float(design.rows[1][4]) - float(design.rows[0][4])) / design.dbu
    widths = [int(row[7]) * int(row[9]) * float(row[11]) / design.dbu for row in design.rows]
    return sum(widths) * row_height, len(widths), max(widths), row_height


def tile_utilization(def_path, macros, plant):
    design = layout_db.read_def(def_path, want_nets=False)
    cell_area = 0.0
    cells = 0
    for component in design.components.values():
        if NOT_COUNTED.match(component.master):
            continue
        macro = macros[component.master]
        cell_area += macro.width * macro.height
        cells += 1
    # Planted miss: twice the cell area
    if plant:
        cell_area *= 2
    core_area, rows, core_width, row_height = core_of(design)
    utilization = 100.0 * cell_area / core_area

    # Even row count, so every placed copy starts on a VSS rail
    rows_at_target = 2 * math.ceil(cell_area / (TARGET_PCT / 100.0 * core_width * row_height) / 2)
    at_target = 100.0 * cell_area / (rows_at_target * row_height * core_width)
    return {"cells": cells, "cell_area": cell_area, "core_area": core_area, "rows": rows,
            "utilization": utilization, "rows_at_target": rows_at_target,
            "at_target": at_target, "step": utilization * 2 / rows}


# ----------------------------------------------------------------------------
# Top channels
# ----------------------------------------------------------------------------

def channels(def_path, macros, plant):
    design = layout_db.read_def(def_path, want_nets=False)
    boxes = []
    for name, component in design.components.items():
        if TILE.match(name):
            if component.x is None:
                raise layout_db.ParseError("%s is not placed" % name)
            # Planted miss: tile 3 moved 5 um west
            if plant and name == "u_tile_g3":
                component.x -= 5000
            boxes.append(component.box(macros[component.master], design.dbu))
    if len(boxes) != 8:
        raise layout_db.ParseError("%d tiles in %s, 8 expected" % (len(boxes), def_path))
    boxes.sort()
    die_west = design.die[0] / design.dbu
    die_east = design.die[2] / design.dbu

    gaps = [("west edge", boxes[0][0] - die_west)]
    for index in range(1, len(boxes)):
        gaps.append(("g%d-g%d" % (index - 1, index), boxes[index][0] - boxes[index - 1][2]))
    gaps.append(("east edge", die_east - boxes[-1][2]))
    rows = {round(box[1], 3) for box in boxes}
    return gaps, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default=os.path.join(ROOT, "build/btr_tile/final/btr_tile.def"))
    parser.add_argument("--top", default=None)
    parser.add_argument("--tile-lef", default=os.path.join(ROOT, "build/btr_tile/views/btr_tile.lef"))
    parser.add_argument("--plant", action="store_true")
    args = parser.parse_args()

    top = args.top or layout_db.latest_def(ROOT, "btr_top")
    try:
        macros = layout_db.read_lefs(layout_db.default_lefs([args.tile_lef]))
        tile = tile_utilization(args.tile, macros, args.plant)
        gaps, rows = channels(top, macros, args.plant)
    except Exception as error:
        print("utilization: FAIL %s: %s" % (type(error).__name__, error))
        return 1

    print("  tile      %d cells, %.2f um2 over a core of %.2f um2 (%d rows)"
          % (tile["cells"], tile["cell_area"], tile["core_area"], tile["rows"]))
    print("  tile      one step of two rows moves utilization by %.2f points, "
          "%d rows would give %.2f %%"
          % (tile["step"], tile["rows_at_target"], tile["at_target"]))
    for name, gap in gaps:
        print("  channel   %-10s %8.3f um" % (name, gap))

    utilization_ok = abs(tile["utilization"] - TARGET_PCT) <= TOLERANCE_PCT
    widest = max(gap for _, gap in gaps)
    narrowest = min(gap for _, gap in gaps)
    channels_ok = widest <= CHANNEL_LIMIT_UM and narrowest >= 0.0 and len(rows) == 1
    passed = utilization_ok and channels_ok
    print("utilization: %s tile %.2f %% (%.0f +- %.0f points), widest channel %.3f um "
          "(at most %.0f um), narrowest %.3f um, tiles in %d row"
          % ("PASS" if passed else "FAIL", tile["utilization"], TARGET_PCT, TOLERANCE_PCT,
             widest, CHANNEL_LIMIT_UM, narrowest, len(rows)))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
