#!/usr/bin/env python3
# ============================================================================
# trace_chains.py  Scan chains traced through a netlist
# ============================================================================

import argparse
import re
import sys

import netlist

PASS_CELLS = ("BUF", "HB", "CKBUF")
INVERT_CELLS = ("INV", "CKINV")

# Each level ends its own chains in an AND with scan_en, and the top also
# clamps the tile outputs with AND gates, so ANDs inside a tile are followed
# only when they are its scan output gates.
OUTPUT_GATE = "scan_out_gate_"

# The bypass select is an AO21 with the port and the closed clamp on its AND
# inputs and the clamped tile chain on B. A select is known by its group's
# clamp inverter on one AND input, and its name is checked apart.
CLOSED = re.compile(r"scan_bypass_closed_g(\d+)")
AND_PINS = ("A1", "A2")
TILE_CHAINS = 4


class Tracer:
    def __init__(self, modules, top, clamps, own_chains):
        self.modules = modules
        self.top = top
        self.clamps = clamps
        self.own_chains = own_chains
        self.tables = {}
        self.notes = []
        self.closed = self.closed_nets()

    def table(self, name):
        if name not in self.tables:
            self.tables[name] = netlist.connectivity(self.modules, self.modules[name])
        return self.tables[name]

    def module_at(self, path):
        name = self.top
        for instance in path:
            name = self.modules[name].instances[instance][0]
        return name

    def port_net(self, parent, instance, port_bit):
        cell, pins = self.modules[parent].instances[instance]
        base = port_bit.split("[")[0]
        port_bits = netlist.bits_of(self.modules[cell], base)
        return dict(zip(port_bits, pins.get(base, []))).get(port_bit)

    def closed_nets(self):
        """Group of every top net that carries a clamp inverter output."""
        _, loads = self.table(self.top)
        found = {}
        stack = []
        for name, (cell, pins) in self.modules[self.top].instances.items():
            match = CLOSED.fullmatch(name)
            if match:
                stack.append((pins["Y"][0], int(match.group(1))))
        while stack:
            net, group = stack.pop()
            if net is None or net in found:
                continue
            found[net] = group
            for instance, pin in loads.get(net, []):
                if instance == "=":
                    stack.append((pin, group))
                    continue
                cell, pins = self.modules[self.top].instances[instance]
                if pin == "A" and cell.startswith(PASS_CELLS):
                    stack.append((pins["Y"][0], group))
        return found

    def select_group(self, pins):
        """Group of a bypass select, None for any other AO21."""
        groups = {self.closed.get(pins.get(pin, [None])[0]) for pin in AND_PINS} - {None}
        return groups.pop() if len(groups) == 1 else None

    def ends(self, path, net, inverted):
        """Scan inputs and top output ports reached from a net through buffers."""
        found = []
        stack = [(path, net, inverted, ())]
        seen = set()
        while stack:
            path, net, inverted, selects = stack.pop()
            if net is None or (path, net) in seen:
                continue
            seen.add((path, net))
            name = self.module_at(path)
            module = self.modules[name]
            _, loads = self.table(name)

            base = net.split("[")[0]
            if module.directions.get(base) == "output":
                if path:
                    parent = self.module_at(path[:-1])
                    stack.append((path[:-1], self.port_net(parent, path[-1], net), inverted, selects))
                elif base == "scan_out":
                    found.append(("port", path, net, inverted, selects))

            for instance, pin in loads.get(net, []):
                if instance == "=":
                    stack.append((path, pin, inverted, selects))
                    continue
                cell, pins = module.instances[instance]
                if cell in self.modules:
                    # Closed clamps leave the tiles unpowered
                    if self.clamps == "open":
                        stack.append((path + (instance,), pin, inverted, selects))
                elif cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", path + (instance,), pins["QN"][0], inverted, selects))
                elif pin == "A" and cell.startswith(PASS_CELLS):
                    stack.append((path, pins["Y"][0], inverted, selects))
                elif pin == "A" and cell.startswith(INVERT_CELLS):
                    stack.append((path, pins["Y"][0], not inverted, selects))
                elif cell.startswith("AND2") and (not path or instance.startswith(OUTPUT_GATE)):
                    stack.append((path, pins["Y"][0], inverted, selects))
                elif not path and cell.startswith("AO21"):
                    # Only B is live with the clamps open, only the port with them closed
                    group = self.select_group(pins)
                    if self.clamps == "open":
                        live = pin == "B"
                    else:
                        live = pin in AND_PINS and net not in self.closed
                    if group is not None and live:
                        stack.append((path, pins["Y"][0], inverted, selects + ((instance, group),)))
        return found

    def chain(self, index):
        path = ()
        net = f"scan_in[{index}]"
        inverted = False
        flops = []
        passed = []
        while len(flops) < 100000:
            found = self.ends(path, net, inverted)
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {'.'.join(where)} {end}" for kind, where, end, _, _ in found[:4])
                return flops, inverted, f"{len(found)} successors after {len(flops)} flops ({kinds})"
            kind, where, end, inverted, selects = found[0]
            passed.extend(selects)
            if kind == "port":
                if end != f"scan_out[{index}]":
                    return flops, inverted, f"ends at {end}"
                problem = self.check_selects(index, passed)
                return flops, inverted, problem
            # The flop's own output is the inverse of what it took in
            flops.append(where)
            path = where[:-1]
            net = end
            inverted = not inverted
        return flops, inverted, "does not end"

    def check_selects(self, index, passed):
        """Every tile chain of the top passes the select of its own group, once."""
        names = ", ".join(f"{instance} of group {group}" for instance, group in passed)
        if self.own_chains is None or index < self.own_chains:
            return f"passes bypass select {names}" if passed else None
        group = (index - self.own_chains) // TILE_CHAINS
        if [found for _, found in passed] != [group]:
            return f"passes {names or 'no bypass select'}, not that of group {group}"
        name = f"scan_bypass_select_{index}"
        if passed[0][0] != name:
            return f"passes {passed[0][0]} as its select, not {name}"
        return None


def port_drivers(modules, top, port_bit):
    """Cells and assigns that drive one output bit of the top."""
    module = modules[top]
    found = []
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if port_bit in bits and netlist.pin_direction(modules, cell, pin) == "output":
                found.append(f"{name}.{pin}")
    found += [f"assign from {right}" for left, right in module.assigns if left == port_bit]
    return found


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains from scan_in[i] to scan_out[i]")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, default=1600)
    parser.add_argument("--clamps", choices=("open", "closed"), default="open",
                        help="state of the tile clamps, closed passes every tile by")
    parser.add_argument("--own-chains", type=int,
                        help="chains of the top itself, each later one passes its tile's bypass select")
    parser.add_argument("--table", help="chain table for the testbench")
    parser.add_argument("--flops", help="list of the flops of every chain, in shift order")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlists)
    tracer = Tracer(modules, arguments.top, arguments.clamps, arguments.own_chains)
    broken = 0
    over = 0
    lines = []
    members = []
    for index in range(arguments.chains):
        flops, inverted, problem = tracer.chain(index)
        members += [f"{index} {'/'.join(where[:-1]) or '-'} {where[-1]}" for where in flops]
        # A net left behind under the port's name merges with the port in a
        # written netlist, so the port gains a second driver.
        drivers = port_drivers(modules, arguments.top, f"scan_out[{index}]")
        if problem is None and len(drivers) != 1:
            problem = f"scan_out[{index}] has {len(drivers)} drivers ({', '.join(drivers[:3])})"
        length = len(flops)
        if problem:
            state = "broken: " + problem
        elif length > arguments.limit:
            state = f"over {arguments.limit}"
            over += 1
        else:
            state = "ok"
        print(f"chain {index:2d}  {length:5d} flops  {'inverting' if inverted else 'true     '}  {state}")
        broken += problem is not None
        lines.append(f"{length if not problem else 0:04x}_{int(inverted)}")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("// generated by tests/scan_shift/trace_chains.py\n")
            handle.write("\n".join(lines) + "\n")
    if arguments.flops:
        with open(arguments.flops, "w") as handle:
            handle.write("\n".join(members) + "\n")
    for note in tracer.notes:
        print(note)
    clamps = f" with the clamps {arguments.clamps}" if arguments.own_chains is not None else ""
    print(f"traced {arguments.chains} chains{clamps}, {broken} broken, {over} over {arguments.limit} flops")
    return 1 if broken or over else 0


if __name__ == "__main__":
    sys.exit(main())
