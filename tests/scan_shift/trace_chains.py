#!/usr/bin/env python3
# ============================================================================
# trace_chains.py  Scan chains traced through a netlist
# ============================================================================

import argparse
import sys

import netlist

PASS_CELLS = ("BUF", "HB", "CKBUF")
INVERT_CELLS = ("INV", "CKINV")

# Each level ends its own chains in an AND with scan_en, and the top also
# clamps the tile outputs with AND gates, so ANDs inside a tile are followed
# only when they are its scan output gates.
OUTPUT_GATE = "scan_out_gate_"


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.tables = {}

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

    def ends(self, path, net, inverted):
        """Scan inputs and top output ports reached from a net through buffers."""
        found = []
        stack = [(path, net, inverted)]
        seen = set()
        while stack:
            path, net, inverted = stack.pop()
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
                    stack.append((path[:-1], self.port_net(parent, path[-1], net), inverted))
                elif base == "scan_out":
                    found.append(("port", path, net, inverted))

            for instance, pin in loads.get(net, []):
                if instance == "=":
                    stack.append((path, pin, inverted))
                    continue
                cell, pins = module.instances[instance]
                if cell in self.modules:
                    stack.append((path + (instance,), pin, inverted))
                elif cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", path + (instance,), pins["QN"][0], inverted))
                elif pin == "A" and cell.startswith(PASS_CELLS):
                    stack.append((path, pins["Y"][0], inverted))
                elif pin == "A" and cell.startswith(INVERT_CELLS):
                    stack.append((path, pins["Y"][0], not inverted))
                elif cell.startswith("AND2") and (not path or instance.startswith(OUTPUT_GATE)):
                    stack.append((path, pins["Y"][0], inverted))
        return found

    def chain(self, index):
        path = ()
        net = f"scan_in[{index}]"
        inverted = False
        flops = []
        while len(flops) < 100000:
            found = self.ends(path, net, inverted)
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {'.'.join(where)} {end}" for kind, where, end, _ in found[:4])
                return flops, inverted, f"{len(found)} successors after {len(flops)} flops ({kinds})"
            kind, where, end, inverted = found[0]
            if kind == "port":
                if end != f"scan_out[{index}]":
                    return flops, inverted, f"ends at {end}"
                return flops, inverted, None
            # The flop's own output is the inverse of what it took in
            flops.append(".".join(where))
            path = where[:-1]
            net = end
            inverted = not inverted
        return flops, inverted, "does not end"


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
    parser.add_argument("--table", help="chain table for the testbench")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlists)
    tracer = Tracer(modules, arguments.top)
    broken = 0
    over = 0
    lines = []
    for index in range(arguments.chains):
        flops, inverted, problem = tracer.chain(index)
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
    print(f"traced {arguments.chains} chains, {broken} broken, {over} over {arguments.limit} flops")
    return 1 if broken or over else 0


if __name__ == "__main__":
    sys.exit(main())
