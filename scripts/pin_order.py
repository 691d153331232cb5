#!/usr/bin/env python3
# ============================================================================
# pin_order.py  Pin order table of the top from its DEF
# ============================================================================

import argparse
import hashlib
import itertools
import re
import sys
import textwrap

GROUPS = 8
CAPTURE_BITS = 1632
SEED_BITS = 32
REPAIR_BITS = 47
SUPPLIES = {"VDD", "VDD_BT", "VSS"}
EDGE_SLACK_UM = 1.0

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
INDEXED = re.compile(r"^(\w+)\[(\d+)\]$")


class Pin:
    def __init__(self, name):
        self.name = name
        self.layer = None
        self.box = None
        self.place = None
        self.edge = None

    def centre(self):
        x1, y1, x2, y2 = self.box
        return ((x1 + x2) / 2, (y1 + y2) / 2)


def turn(box, orient):
    x1, y1, x2, y2 = box
    if orient == "N":
        return box
    if orient == "S":
        return (-x2, -y2, -x1, -y1)
    if orient == "FN":
        return (-x2, y1, -x1, y2)
    if orient == "FS":
        return (x1, -y2, x2, -y1)
    raise ValueError("pin orientation %s is not handled" % orient)


def read_pins(path):
    dbu = None
    die = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = UNITS.match(line)
                if match:
                    dbu = int(match.group(1))
                match = DIE.match(line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            match = PIN.match(line)
            if match:
                current = Pin(match.group(1))
                pins.append(current)
                continue
            if current is None:
                continue
            match = SHAPE.search(line)
            if match and current.layer is None:
                current.layer = match.group(1)
                current.box = tuple(int(value) for value in match.groups()[1:])
            match = PLACE.search(line)
            if match and current.place is None:
                current.place = (int(match.group(2)), int(match.group(3)), match.group(4))
    if dbu is None or die is None or not inside:
        raise ValueError("%s has no UNITS, DIEAREA or PINS section" % path)
    for pin in pins:
        if pin.box is None or pin.place is None:
            raise ValueError("pin %s has no shape or place" % pin.name)
        x, y, orient = pin.place
        x1, y1, x2, y2 = turn(pin.box, orient)
        pin.box = ((x + x1) / dbu, (y + y1) / dbu, (x + x2) / dbu, (y + y2) / dbu)
    return [value / dbu for value in die], pins


def edge_of(pin, die):
    x, y = pin.centre()
    gaps = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > EDGE_SLACK_UM:
        raise ValueError("pin %s lies %.3f um inside the die" % (pin.name, gaps[edge]))
    return edge


def north_key(pin):
    match = INDEXED.match(pin.name)
    base, index = (match.group(1), int(match.group(2))) if match else (pin.name, 0)
    capture = {"cap_data": CAPTURE_BITS, "cap_valid": 1, "seed": SEED_BITS}
    repair = {"seed_valid": 1, "rmap": REPAIR_BITS, "rmap_valid": 1}
    if base in capture:
        return (index // capture[base], 0, base)
    if base in repair:
        return (index // repair[base], 1, base)
    if base in ("sof", "seed_pass"):
        return (GROUPS / 2 - 0.5, 0, base)
    raise ValueError("north pin %s belongs to no group" % pin.name)


def interface_order(group, lane):
    if lane == 0 and group == int(group):
        names = ["cap_data[%d]" % (group * CAPTURE_BITS + bit) for bit in range(CAPTURE_BITS)]
        names.append("cap_valid[%d]" % group)
        names += ["seed[%d]" % (group * SEED_BITS + bit) for bit in range(SEED_BITS)]
        return names
    if lane == 1:
        names = ["seed_valid[%d]" % group]
        names += ["rmap[%d]" % (group * REPAIR_BITS + bit) for bit in range(REPAIR_BITS)]
        names.append("rmap_valid[%d]" % group)
        return names
    return ["sof", "seed_pass[0]", "seed_pass[1]", "seed_pass[2]"]


def north_order(pins):
    lanes = {}
    for pin in pins:
        group, lane, _ = north_key(pin)
        lanes.setdefault((group, lane), []).append(pin)
    ordered = []
    for key in sorted(lanes):
        row = sorted(lanes[key], key=lambda pin: pin.centre()[0])
        expected = interface_order(*key)
        found = [pin.name for pin in row]
        for place, (name, wanted) in enumerate(itertools.zip_longest(found, expected)):
            if name != wanted:
                raise ValueError("north pin %d of group %s, lane %d is %s where the bond interface has %s"
                                 % (place, key[0], key[1], name or "missing", wanted or "none"))
        ordered += row
    return ordered


def number(value):
    return "{:,.3f}".format(value)


def table(rows, headers):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(words):
    return textwrap.wrap(words, 79) + [""]


def rows_of(pins, start):
    rows = []
    for count, pin in enumerate(pins, start):
        x, y = pin.centre()
        x1, _, x2, _ = pin.box
        rows.append([str(count), "``%s``" % pin.name, pin.edge, pin.layer, number(x), number(y), number(x2 - x1)])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_path)
        signals = [pin for pin in pins if pin.name not in SUPPLIES]
        for pin in signals:
            pin.edge = edge_of(pin, die)
        edges = {}
        for pin in signals:
            edges.setdefault(pin.edge, []).append(pin)
        if set(edges) - {"north", "south"}:
            raise ValueError("pins on the %s edge" % ", ".join(sorted(set(edges) - {"north", "south"})))
        north = north_order(edges.get("north", []))
        south = sorted(edges.get("south", []), key=lambda pin: pin.centre()[0])
    except (OSError, ValueError) as error:
        print("pin-order: FAIL  %s" % error)
        return 1

    with open(args.def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    headers = ["Order", "Port", "Edge", "Layer", "Centre x (um)", "Centre y (um)", "Width (um)"]
    size = "%s by %s um" % tuple(number(value).rstrip("0").rstrip(".") for value in (die[2] - die[0], die[3] - die[1]))
    text = [
        ".. Generated by scripts/pin_order.py from the routed DEF of btr_top (sha256 %s)" % digest[:16],
        "",
        "==================",
        "Weka-BTR Pin Order",
        "==================",
        "",
    ]
    text += paragraph("The routed ``btr_top`` is %s and has %s signal pins, %s on its north edge and %s on "
                      "its south edge. No pin lies on the east or west edge. The centre is given from the "
                      "die's south-west corner, and the width is the pin's extent along its edge. The supply "
                      "pins are given in Weka-BTR Integration Notes, section 7."
                      % (size, "{:,}".format(len(signals)), "{:,}".format(len(north)), "{:,}".format(len(south))))
    text += ["1 North edge", "============", ""]
    text += paragraph("The north pins are listed below group by group from west to east, in the bond "
                      "interface's order. Each group gives its capture and seed pins on M3 and M5 first and "
                      "then its repair map pins on M7, each lane from west to east. ``sof`` and ``seed_pass`` "
                      "stand between groups 3 and 4.")
    text += table(rows_of(north, 1), headers)
    text += ["", "2 South edge", "============", ""]
    text += paragraph("The south pins are listed below from west to east.")
    text += table(rows_of(south, len(north) + 1), headers)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("pin-order: PASS  %d north and %d south pins in order, %s" % (len(north), len(south), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
