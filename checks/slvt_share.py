#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  Share of SLVT cells per level
# ============================================================================

import argparse
import os
import sys

import layout_db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_PCT = 35.0
TILE_COPIES = 8


def count(def_path, plant=False):
    design = layout_db.read_def(def_path, want_nets=False)
    cells = 0
    slvt = 0
    for component in design.components.values():
        master = component.master
        if not master.endswith(("_R", "_L", "_SL")):
            continue
        if layout_db.PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        # Planted miss: every second tile cell counted as SLVT
        if plant and cells % 2 == 0:
            master = master.rsplit("_", 1)[0] + "_SL"
        if master.endswith("_SL"):
            slvt += 1
    if cells == 0:
        raise layout_db.ParseError("%s holds no standard cells" % def_path)
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default=os.path.join(ROOT, "build/btr_tile/final/btr_tile.def"))
    parser.add_argument("--top", default=None)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--plant", action="store_true")
    args = parser.parse_args()

    top = args.top or layout_db.latest_def(ROOT, "btr_top")
    try:
        tile_cells, tile_slvt = count(args.tile, args.plant)
        top_cells, top_slvt = count(top)
    except Exception as error:
        print("slvt_share: FAIL %s: %s" % (type(error).__name__, error))
        return 1

    # The tile is placed eight times, so the whole engine counts it eight times.
    all_cells = top_cells + TILE_COPIES * tile_cells
    all_slvt = top_slvt + TILE_COPIES * tile_slvt
    shares = [("btr_tile", tile_cells, tile_slvt, args.tile),
              ("btr_top", top_cells, top_slvt, top),
              ("engine", all_cells, all_slvt, "top + 8 tiles")]

    passed = True
    for level, cells, slvt, source in shares:
        share = 100.0 * slvt / cells
        passed = passed and share <= args.limit
        print("  %-9s %7d cells %7d SLVT %6.2f %%  %s"
              % (level, cells, slvt, share, os.path.relpath(source, ROOT) if "/" in source else source))

    worst = max(100.0 * slvt / cells for _, cells, slvt, _ in shares)
    print("slvt_share: %s worst share %.2f %% (at most %.0f %%), logic cells only"
          % ("PASS" if passed else "FAIL", worst, args.limit))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
