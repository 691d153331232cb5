# ============================================================================
# netlist.py  Reader of flat gate-level Verilog netlists
# ============================================================================

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"\\\S+|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[A-Za-z_][\w$]*|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        high, low = int(tokens[index + 1]), int(tokens[index + 3])
        return (high, low), close + 1
    return None, index


def bits_of(module, name, bit_range=None):
    declared = module.ranges.get(name)
    if bit_range is None:
        bit_range = declared
    if bit_range is None:
        return [name]
    high, low = bit_range
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def parse_expression(module, tokens):
    """Bits of a connection, most significant first; constants give None."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
        elif "'" in token:
            width = int(token.split("'")[0] or 1)
            bits.extend([None] * width)
            index += 1
        elif token.startswith("\\"):
            bits.append(net_name(token))
            index += 1
        elif token[0].isalpha() or token[0] == "_":
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                close = tokens.index("]", index + 1)
                inner = tokens[index + 2:close]
                if ":" in inner:
                    bits.extend(bits_of(module, token, (int(inner[0]), int(inner[2]))))
                else:
                    bits.append(f"{token}[{inner[0]}]")
                index = close + 1
            else:
                bits.extend(bits_of(module, token))
                index += 1
        else:
            index += 1
    return bits


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                yield current
            yield ["endmodule"]
            current = []
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)


def read(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for statement in statements(text):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif keyword == "endmodule":
                module = None
            elif module is None:
                raise ValueError(f"{path}: statement outside a module: {' '.join(statement[:8])}")
            elif keyword in ("input", "output", "inout", "wire"):
                bit_range, index = parse_range(statement, 1)
                for token in statement[index:]:
                    if token == ",":
                        continue
                    name = net_name(token)
                    if bit_range:
                        module.ranges[name] = bit_range
                    if keyword != "wire":
                        module.directions[name] = keyword
                        module.ports.append(name)
            elif keyword == "assign":
                equal = statement.index("=")
                left = parse_expression(module, statement[1:equal])
                right = parse_expression(module, statement[equal + 1:])
                module.assigns.extend(zip(left, right))
            elif len(statement) > 2 and statement[2] == "(" or statement[1] == "#":
                parse_instance(module, statement)
            else:
                raise ValueError(f"{path}: cannot parse in {module.name}: {' '.join(statement[:8])}")
        if module is not None:
            raise ValueError(f"{path}: module {module.name} has no endmodule")
    return modules


def parse_instance(module, statement):
    cell = statement[0]
    index = 1
    if statement[index] == "#":
        depth = 0
        index += 1
        while True:
            if statement[index] == "(":
                depth += 1
            elif statement[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        index += 1
    name = net_name(statement[index])
    pins = {}
    index += 2
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            depth = 0
            start = index + 2
            end = start
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = parse_expression(module, statement[start + 1:end])
            index = end + 1
        else:
            index += 1
    module.instances[name] = (cell, pins)


def pin_direction(modules, cell, pin):
    if cell in modules:
        return modules[cell].directions.get(pin, "input")
    return "output" if pin in OUTPUT_PINS else "input"


def connectivity(modules, module):
    """Drivers and loads of every bit net of one module."""
    loads = {}
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            direction = pin_direction(modules, cell, pin)
            if cell in modules:
                port_bits = bits_of(modules[cell], pin)
            else:
                port_bits = [pin] * len(bits)
            for net, port_bit in zip(bits, port_bits):
                if net is None:
                    continue
                if direction == "output":
                    drivers[net] = (name, port_bit)
                else:
                    loads.setdefault(net, []).append((name, port_bit))
    for left, right in module.assigns:
        if right is not None:
            loads.setdefault(right, []).append(("=", left))
            drivers[left] = ("=", right)
    return drivers, loads
