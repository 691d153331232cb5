#!/usr/bin/env python3
# ============================================================================
# clamps_domains.py  Tile output clamps and power domains of the top
# ============================================================================

import argparse
import os
import re
import sys

import layout_db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE = re.compile(r"^u_tile_g(\d+)$")
CLAMP_GATE = re.compile(r"^AND2x2_ASAP7_75t_(R|L|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
ALWAYS_ON = "VDD"
SWITCHED = "VDD_BT"
GROUND = "VSS"


def verdict(passed, text):
    print("clamps_domains: %s %s" % ("PASS" if passed else "FAIL", text))
    return 0 if passed else 1


def net_drivers(design, macros):
    driver = {}
    pin_net = {}
    for net, pairs in design.nets.items():
        for instance, pin in pairs:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                driver.setdefault(net, []).append((instance, pin))
                continue
            macro = macros[design.components[instance].master]
            if macro.pin_direction.get(pin) == "OUTPUT":
                driver.setdefault(net, []).append((instance, pin))
    return driver, pin_net


def trace_enable(design, macros, driver, pin_net, start):
    net = start
    for _ in range(64):
        sources = driver.get(net, [])
        if len(sources) != 1:
            return None, "net %s has %d drivers" % (net, len(sources))
        instance, pin = sources[0]
        if instance == "PIN":
            return None, "net %s comes from port %s" % (net, pin)
        if TILE.match(instance):
            return None, "net %s comes from tile %s" % (net, instance)
        master = design.components[instance].master
        if REGISTER.match(master):
            return instance, None
        if not PASS_THROUGH.match(master):
            return None, "net %s passes %s (%s)" % (net, instance, master)
        inputs = [name for name, direction in macros[master].pin_direction.items()
                  if direction == "INPUT"]
        if len(inputs) != 1:
            return None, "%s has %d inputs" % (instance, len(inputs))
        net = pin_net.get((instance, inputs[0]))
        if net is None:
            return None, "%s input is open" % instance
    return None, "no register within 64 stages of %s" % start


# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------

def check_clamps(design, macros, misses, figures):
    driver, pin_net = net_drivers(design, macros)
    registers = set()
    clamped = 0
    open_outputs = 0

    tiles = sorted(name for name in design.components if TILE.match(name))
    for tile in tiles:
        group = TILE.match(tile).group(1)
        macro = macros[design.components[tile].master]
        for pin, direction in sorted(macro.pin_direction.items()):
            if direction != "OUTPUT" or macro.pin_use[pin] != "SIGNAL":
                continue
            net = pin_net.get((tile, pin))
            if net is None:
                open_outputs += 1
                continue
            loads = [pair for pair in design.nets[net] if pair != (tile, pin)]
            if len(loads) != 1:
                misses.append(("load count", "%s/%s has %d loads" % (tile, pin, len(loads))))
                continue
            instance, load_pin = loads[0]
            master = design.components[instance].master if instance != "PIN" else "port"
            if not instance.startswith("u_clamp_g%s." % group):
                kind = "buffered" if PASS_THROUGH.match(master) else "clamp merged into logic"
                misses.append((kind, "%s/%s loads %s (%s)" % (tile, pin, instance, master)))
                continue
            if not CLAMP_GATE.match(master):
                misses.append(("clamp resized", "%s/%s loads %s (%s)" % (tile, pin, instance, master)))
                continue
            others = [name for name, direction in macros[master].pin_direction.items()
                      if direction == "INPUT" and name != load_pin]
            enable_net = pin_net.get((instance, others[0]))
            if enable_net is None:
                misses.append(("enable", "%s enable is open" % instance))
                continue
            register, reason = trace_enable(design, macros, driver, pin_net, enable_net)
            if register is None:
                misses.append(("enable", "%s enable: %s" % (instance, reason)))
                continue
            registers.add(register)
            clamped += 1

    figures["tiles"] = len(tiles)
    figures["clamped"] = clamped
    figures["open_outputs"] = open_outputs
    figures["enable_registers"] = len(registers)
    if len(tiles) != 8:
        misses.append(("tiles", "%d tile instances, 8 expected" % len(tiles)))


# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

def supply_map(design):
    supplies = {}
    wildcards = {}
    for net, pairs in design.special_nets.items():
        for instance, pin in pairs:
            if instance == "*":
                wildcards.setdefault(pin, set()).add(net)
            elif instance != "PIN":
                supplies.setdefault((instance, pin), set()).add(net)
    return supplies, wildcards


def check_domains(design, macros, misses, figures):
    tile_boxes = {}
    for name, component in design.components.items():
        if TILE.match(name):
            tile_boxes[name] = component.box(macros[component.master], design.dbu)

    supplies, wildcards = supply_map(design)
    overlaps = 0
    wrong_supply = 0
    checked = 0

    for name, component in design.components.items():
        macro = macros[component.master]
        is_tile = name in tile_boxes
        if component.x is None:
            misses.append(("unplaced", "%s is not placed" % name))
            continue

        if not is_tile:
            box = component.box(macro, design.dbu)
            for tile, tile_box in tile_boxes.items():
                if layout_db.overlap(box, tile_box):
                    overlaps += 1
                    misses.append(("over a tile", "%s overlaps %s" % (name, tile)))

        wanted_power = SWITCHED if is_tile else ALWAYS_ON
        for pin, wanted in ([(pin, wanted_power) for pin in macro.power_pins()]
                            + [(pin, GROUND) for pin in macro.ground_pins()]):
            nets = set(supplies.get((name, pin), set())) | wildcards.get(pin, set())
            checked += 1
            if nets != {wanted}:
                wrong_supply += 1
                found = ",".join(sorted(nets)) or "nothing"
                misses.append(("supply", "%s/%s on %s, not %s" % (name, pin, found, wanted)))

    figures["cells"] = len(design.components)
    figures["overlaps"] = overlaps
    figures["supply_pins"] = checked
    figures["wrong_supply"] = wrong_supply
    for net in (ALWAYS_ON, SWITCHED, GROUND):
        if net not in design.special_nets:
            misses.append(("supply", "special net %s is missing" % net))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def plant(design):
    # Move the first clamp gate of group 0 into tile 0, hang a second load on
    # its tile net and tie its power pin to VDD_BT, so each part has a known miss.
    tile = design.components["u_tile_g0"]
    gate = sorted(name for name in design.components if name.startswith("u_clamp_g0."))[0]
    design.components[gate].x = tile.x + 1000
    design.components[gate].y = tile.y + 1000
    for net, pairs in design.nets.items():
        if (gate, "A") in pairs:
            pairs.append(("PIN", "planted_load"))
            break
    design.special_nets[SWITCHED].append((gate, "VDD"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default=None)
    parser.add_argument("--tile-lef", default=os.path.join(ROOT, "build/btr_tile/views/btr_tile.lef"))
    parser.add_argument("--plant", action="store_true")
    args = parser.parse_args()

    def_path = args.def_path or layout_db.latest_def(ROOT, "btr_top")
    misses = []
    figures = {}
    try:
        macros = layout_db.read_lefs(layout_db.default_lefs([args.tile_lef]))
        design = layout_db.read_def(def_path)
        unknown = sorted({c.master for c in design.components.values()} - set(macros))
        if unknown:
            return verdict(False, "%s: no LEF for %s" % (def_path, " ".join(unknown[:5])))
        if args.plant:
            plant(design)
        check_clamps(design, macros, misses, figures)
        check_domains(design, macros, misses, figures)
    except Exception as error:
        return verdict(False, "%s: %s: %s" % (def_path, type(error).__name__, error))

    kinds = {}
    for kind, text in misses:
        kinds.setdefault(kind, []).append(text)
    for kind, texts in sorted(kinds.items()):
        print("  %-24s %5d  e.g. %s" % (kind, len(texts), "; ".join(texts[:3])))
    summary = ("%s, %d tiles, %d outputs clamped by one AND2x2 each, %d open, "
               "%d enable registers, %d cells, %d over a tile, "
               "%d of %d supply pins wrong (DEF special net connections)"
               % (os.path.relpath(def_path, ROOT), figures.get("tiles", 0),
                  figures.get("clamped", 0), figures.get("open_outputs", 0),
                  figures.get("enable_registers", 0), figures.get("cells", 0),
                  figures.get("overlaps", 0), figures.get("wrong_supply", 0),
                  figures.get("supply_pins", 0)))
    return verdict(not misses, summary)


if __name__ == "__main__":
    sys.exit(main())
