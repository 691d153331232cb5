#!/usr/bin/env python3
# ============================================================================
# ir_per_rail.py  Static IR drop per rail at 1.25 times peak
# ============================================================================

import argparse
import json
import os
import re
import sys

PEAK_FACTOR = 1.25
TILE_LIMIT_PCT = 0.6
TOP_LIMIT_PCT = 1.8
COMBINED_LIMIT_PCT = 3.0

# The tile's own supply pin is VDD, which the top connects to VDD_BT.
TILE_RAILS = {"VDD": "VDD_BT", "VSS": "VSS"}
TOP_RAILS = {"VDD": "VDD", "VDD_BT": "VDD_BT", "VSS": "VSS"}
FIGURE = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


def drops(path, rails):
    with open(path) as handle:
        report = json.load(handle)
    items = report["checks"]["ir"]["items"]
    found = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name.split("/", 1)[1]
        match = FIGURE.match(item.get("text", ""))
        if net in rails and match:
            found[rails[net]] = float(match.group(1))
    return report.get("top"), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="report.json of a tile sign-off run")
    parser.add_argument("--top", required=True, help="report.json of a top sign-off run")
    parser.add_argument("--plant", action="store_true")
    args = parser.parse_args()

    misses = []
    tile = {}
    top = {}
    for path, rails, level, table in ((args.tile, TILE_RAILS, "btr_tile", tile),
                                      (args.top, TOP_RAILS, "btr_top", top)):
        try:
            name, found = drops(path, rails)
        except FileNotFoundError:
            misses.append("%s is missing" % path)
            continue
        except (KeyError, TypeError, ValueError) as error:
            misses.append("%s: no IR figures (%s: %s)" % (path, type(error).__name__, error))
            continue
        if name != level:
            misses.append("%s signs off %s, not %s" % (path, name, level))
        table.update(found)

    # Planted miss: the tile VSS figure raised to 0.7 %
    if args.plant and "VSS" in tile:
        tile["VSS"] = 0.7

    print("  %-7s %10s %10s %14s %14s" % ("rail", "tile peak", "top peak", "sum at peak", "sum at 1.25x"))
    for rail in ("VDD_BT", "VDD", "VSS"):
        tile_drop = tile.get(rail, 0.0 if rail == "VDD" else None)
        top_drop = top.get(rail)
        if tile_drop is None or top_drop is None:
            misses.append("%s: %s figure missing" % (rail, "tile" if tile_drop is None else "top"))
            text = ["-" if value is None else "%.3f %%" % value for value in (tile_drop, top_drop)]
            print("  %-7s %10s %10s %14s %14s" % (rail, text[0], text[1], "-", "-"))
            continue
        total = tile_drop + top_drop
        scaled = PEAK_FACTOR * total
        print("  %-7s %8.3f %% %8.3f %% %12.3f %% %12.3f %%" % (rail, tile_drop, top_drop, total, scaled))
        if tile_drop > TILE_LIMIT_PCT:
            misses.append("%s tile %.3f %% over %.1f %%" % (rail, tile_drop, TILE_LIMIT_PCT))
        if top_drop > TOP_LIMIT_PCT:
            misses.append("%s top %.3f %% over %.1f %%" % (rail, top_drop, TOP_LIMIT_PCT))
        if scaled > COMBINED_LIMIT_PCT:
            misses.append("%s %.3f %% at 1.25x peak over %.1f %%" % (rail, scaled, COMBINED_LIMIT_PCT))

    for miss in misses:
        print("  miss: %s" % miss)
    print("ir_per_rail: %s tile at most %.1f %%, top at most %.1f %% at peak, sum at most %.1f %% at %.2fx peak"
          % ("FAIL" if misses else "PASS", TILE_LIMIT_PCT, TOP_LIMIT_PCT, COMBINED_LIMIT_PCT, PEAK_FACTOR))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
