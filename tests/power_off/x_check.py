#!/usr/bin/env python3
# ============================================================================
# x_check.py  Always-on registers that go unknown with the tiles off
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
PASS_CELLS = ("BUF", "HB", "CKBUF", "INV", "CKINV")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_vcd(path, wanted):
    """Returns the selected bits with their first value and the bits that went unknown later."""
    scope = []
    bits_of_code = {}
    first = {}
    went_unknown = {}
    time = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "$scope":
                scope.append(words[2])
            elif head == "$upscope":
                scope.pop()
            elif head == "$var":
                kind, size, code, name = words[1], int(words[2]), words[3], clean(words[4])
                bits = []
                if size == 1:
                    bits = [name + (words[5] if words[5] != "$end" else "")]
                else:
                    match = re.match(r"\[(\d+):(\d+)\]", words[5])
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                path_bits = []
                for bit in bits:
                    full = ".".join(scope[2:] + [bit])
                    path_bits.append(full if wanted(scope[2:], kind, bit) else None)
                if any(path_bits):
                    bits_of_code.setdefault(code, []).append(path_bits)
            elif head.startswith("#"):
                time = int(head[1:])
            elif head.startswith("$") and head != "$dumpoff":
                continue
            elif head == "$dumpoff":
                break
            else:
                if head[0] in "bB":
                    value, code = head[1:], words[1]
                elif head[0] in "01xXzZ":
                    value, code = head[0], head[1:]
                else:
                    continue
                for path_bits in bits_of_code.get(code, []):
                    value = value.rjust(len(path_bits), "0" if value[0] in "01" else value[0])
                    for bit, level in zip(path_bits, value.lower()):
                        if bit is None:
                            continue
                        if bit not in first:
                            first[bit] = level
                        elif level in "xz" and bit not in went_unknown and first[bit] not in "xz":
                            went_unknown[bit] = time
    return first, went_unknown


def flop_nets(modules, top):
    module = modules[top]
    nets = set()
    for name, (cell, pins) in module.instances.items():
        if SEQUENTIAL.match(cell):
            for pin in ("QN", "Q", "GCLK"):
                nets.update(bit for bit in pins.get(pin, []) if bit)
    return nets


def clamp_faults(modules, top):
    """A tile output that is used must load one AND gate enabled by a top register."""
    module = modules[top]
    drivers, loads = netlist.connectivity(modules, module)
    faults = []
    clamped = 0
    for name, (cell, pins) in module.instances.items():
        if not name.startswith("u_tile_g") or cell not in modules:
            continue
        for port, bits in pins.items():
            if modules[cell].directions.get(port) != "output":
                continue
            for net in bits:
                users = loads.get(net, [])
                if not users:
                    continue
                if len(users) != 1 or not module.instances[users[0][0]][0].startswith("AND2"):
                    faults.append(f"{name}.{port} net {net}: loads {users[:3]}")
                    continue
                gate, pin = users[0]
                other = module.instances[gate][1]["B" if pin == "A" else "A"][0]
                for _ in range(32):
                    source = drivers.get(other)
                    if source is None or source[0] == "=":
                        break
                    source_cell = module.instances[source[0]][0]
                    if not source_cell.startswith(PASS_CELLS):
                        break
                    other = module.instances[source[0]][1]["A"][0]
                if source is None or source[0] == "=" or not SEQUENTIAL.match(module.instances[source[0]][0]):
                    faults.append(f"{name}.{port} clamp {gate}: enable {other} not from a top register")
                else:
                    clamped += 1
    return faults, clamped


def main():
    parser = argparse.ArgumentParser(description="Check a power-off window dump for unknown registers")
    parser.add_argument("vcd")
    parser.add_argument("--top-netlist", help="flat top netlist; without it the RTL registers are checked")
    parser.add_argument("--tile-netlist")
    arguments = parser.parse_args()

    faults = []
    clamped = None
    if arguments.top_netlist:
        files = [arguments.top_netlist] + ([arguments.tile_netlist] if arguments.tile_netlist else [])
        modules = netlist.read(files)
        nets = flop_nets(modules, "btr_top")
        faults, clamped = clamp_faults(modules, "btr_top")

        def wanted(scope, kind, bit):
            return not scope and bit in nets
    else:
        def wanted(scope, kind, bit):
            inside = ".".join(scope)
            return (kind == "reg" and bit != "notifier"
                    and "u_tile_g" not in inside and "u_sram" not in inside)

    first, went_unknown = read_vcd(arguments.vcd, wanted)
    already = sum(1 for level in first.values() if level in "xz")
    print(f"{len(first)} register bits outside the tiles, {already} unknown before the drop, "
          f"{len(went_unknown)} went unknown")
    for bit, time in sorted(went_unknown.items(), key=lambda item: item[1])[:20]:
        print(f"  unknown at {time}: {bit}")
    if clamped is not None:
        print(f"{clamped} tile outputs clamped by a top register, {len(faults)} not")
    for fault in faults[:20]:
        print(f"  clamp: {fault}")
    if not first:
        print("no registers found in the dump")
        return 1
    return 1 if went_unknown or faults else 0


if __name__ == "__main__":
    sys.exit(main())
