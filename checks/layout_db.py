# ============================================================================
# layout_db.py  DEF and LEF readers for the layout checks
# ============================================================================

import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram7_256x34.lef"]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROTATED = {"E", "W", "FE", "FW"}


class ParseError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.macro_class = ""
        self.pin_direction = {}
        self.pin_use = {}

    def power_pins(self):
        return [pin for pin, use in self.pin_use.items() if use == "POWER"]

    def ground_pins(self):
        return [pin for pin, use in self.pin_use.items() if use == "GROUND"]


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = None
        self.y = None
        self.orient = None

    def box(self, macro, dbu):
        width = macro.width
        height = macro.height
        if self.orient in ROTATED:
            width, height = height, width
        x0 = self.x / dbu
        y0 = self.y / dbu
        return (x0, y0, x0 + width, y0 + height)


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.special_nets = {}
        self.nets = {}


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def default_lefs(extra=()):
    paths = [os.path.join(KIT_LEF_DIR, name) for name in KIT_LEFS]
    return paths + list(extra)


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ParseError("LEF %s is missing" % path)
        read_lef(path, macros)
    return macros


def read_lef(path, macros):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
                pin = None
            elif macro is None:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == macro.name:
                if macro.width is None:
                    raise ParseError("%s: macro %s has no SIZE" % (path, macro.name))
                macro = None
            elif keyword == "SIZE" and pin is None:
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif keyword == "CLASS" and pin is None:
                macro.macro_class = words[1]
            elif keyword == "PIN":
                pin = words[1]
                macro.pin_direction[pin] = "INOUT"
                macro.pin_use[pin] = "SIGNAL"
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                macro.pin_direction[pin] = words[1]
            elif keyword == "USE" and pin is not None:
                macro.pin_use[pin] = words[1]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def connections(tokens, where):
    pairs = []
    index = 0
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(":
            raise ParseError("%s: unexpected '%s'" % (where, tokens[index]))
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ParseError("%s: bad connection" % where)
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return pairs


def read_def(path, want_nets=True):
    if not os.path.isfile(path):
        raise ParseError("DEF %s is missing" % path)

    design = Design()
    section = None
    statement = []
    statement_line = 0
    in_routing = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            where = "%s:%d" % (os.path.basename(path), number)

            if section is None:
                keyword = words[0]
                if keyword == "DESIGN":
                    design.name = words[1]
                elif keyword == "UNITS":
                    design.dbu = float(words[3])
                elif keyword == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    if len(numbers) != 4:
                        raise ParseError("%s: die area is not a rectangle" % where)
                    design.die = tuple(numbers)
                elif keyword == "ROW":
                    design.rows.append(words)
                elif keyword in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = keyword
                elif keyword in ("PINS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES",
                                 "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS"):
                    section = "skip " + keyword
                continue

            if words[0] == "END" and len(words) > 1 and section.endswith(words[1]):
                section = None
                continue
            if section.startswith("skip") or (section == "NETS" and not want_nets):
                continue

            # Geometry after the first '+' of a net is skipped line by line, so
            # that a routed top does not have to be held in memory.
            if in_routing:
                if words[-1] == ";":
                    in_routing = False
                continue

            if words[0] == "-":
                if statement:
                    raise ParseError("%s: statement from line %d not closed" % (where, statement_line))
                statement_line = number
            elif not statement:
                raise ParseError("%s: unparsed line '%s'" % (where, line.strip()[:60]))
            statement.extend(words)

            closed = statement[-1] == ";"
            if section != "COMPONENTS" and "+" in statement:
                cut = statement.index("+")
                in_routing = not closed
                closed = True
                statement = statement[:cut]
            elif closed:
                statement = statement[:-1]
            if not closed:
                continue

            if section == "COMPONENTS":
                add_component(design, statement, where)
            else:
                name = statement[1]
                pairs = connections(statement[2:], where)
                if section == "SPECIALNETS":
                    design.special_nets[name] = pairs
                else:
                    design.nets[name] = pairs
            statement = []

    if section is not None:
        raise ParseError("%s: section %s not closed" % (path, section))
    if design.dbu is None or design.die is None:
        raise ParseError("%s: no UNITS or DIEAREA" % path)
    return design


def add_component(design, words, where):
    if len(words) < 3:
        raise ParseError("%s: short component" % where)
    component = Component(words[1], words[2])
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise ParseError("%s: unexpected '%s' in component" % (where, words[index]))
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise ParseError("%s: bad location" % where)
            component.status = key
            component.x = float(words[index + 3])
            component.y = float(words[index + 4])
            component.orient = words[index + 6]
            index += 7
        elif key == "UNPLACED":
            component.status = key
            index += 2
        else:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    design.components[component.name] = component


def overlap(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def latest_def(root, level):
    routed = os.path.join(root, "build", level, "final", level + ".def")
    placed = os.path.join(root, "build", level, "place", level + ".def")
    if os.path.isfile(routed):
        return routed
    return placed

