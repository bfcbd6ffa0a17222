"""Cells, nets and clock structure of the strip for the power breakdown"""

import fnmatch
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


class PowerError(Exception):
    pass


def say(prefix, text):
    print(f"{prefix}: {text}", flush=True)


# Liberty cells
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False
        self.edge_energy = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_buffer(self):
        if len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return False
        function = self.functions.get(self.outputs()[0], "").replace(" ", "")
        pin = self.inputs()[0]
        return function in (pin, f"({pin})", f"!{pin}", f"(!{pin})")

    def is_mux(self):
        return len(self.outputs()) == 1 and re.search(r"[&*].*[|+]", self.functions.get(self.outputs()[0], "")) \
            and len(self.inputs()) == 3


GROUP = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;")
VALUES = re.compile(r"^\s*values\s*\(\s*\"([^\"]*)\"\s*\)\s*;")
BUS_MEMBERS = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
STRING = re.compile(r"\"[^\"]*\"")


def read_liberty(paths):
    """Pins, functions and kinds of every cell in the files"""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise PowerError(f"{path} is not there")
        stack = []
        cell = None
        pins = []
        bus_direction = None
        table = None
        with open(path) as file:
            for number, line in enumerate(file, 1):
                bare = STRING.sub("", line)
                opens, closes = bare.count("{"), bare.count("}")
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind == "memory" and cell:
                        cell.macro = True
                    elif kind == "bus" and cell:
                        pins = [name]
                        bus_direction = None
                    elif kind == "pin" and cell:
                        members = BUS_MEMBERS.match(name)
                        if members:
                            high, low = int(members.group(2)), int(members.group(3))
                            step = -1 if high >= low else 1
                            pins = [f"{members.group(1)}[{index}]" for index in range(high, low + step, step)]
                            for pin in pins:
                                if bus_direction:
                                    cell.directions[pin] = bus_direction
                        else:
                            pins = [name]
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell:
                        cell.sequential = True
                    elif kind in ("rise_power", "fall_power") and cell and "internal_power" in stack \
                            and "pin" in stack:
                        table = (kind.split("_")[0], name)
                    stack.append(kind)
                    opens -= 1
                else:
                    attribute = ATTRIBUTE.match(line)
                    values = VALUES.match(line)
                    top = stack[-1] if stack else ""
                    if values and table and top.endswith("_power") and cell:
                        edge, template = table
                        for pin in pins:
                            cell.edge_energy.setdefault(pin, []).append((edge, template, values.group(1)))
                    elif attribute and cell is not None:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif key == "direction" and top == "bus":
                            bus_direction = value
                            for pin in pins:
                                cell.directions[pin] = value
                        elif key == "direction" and top == "pin":
                            for pin in pins:
                                cell.directions[pin] = value
                        elif key == "clock" and top == "pin" and value == "true":
                            cell.clock_pins.update(pins)
                        elif key == "function" and top == "pin":
                            for pin in pins:
                                cell.functions[pin] = value
                stack.extend(["?"] * opens)
                for _ in range(closes):
                    if not stack:
                        raise PowerError(f"{path}:{number}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind.endswith("_power"):
                        table = None
        if stack:
            raise PowerError(f"{path}: {len(stack)} groups are not closed")
    return cells


def clock_pin_energy(cell, pin):
    """Energy of one rise and of one fall at a macro's clock pin, in the Liberty's pJ"""
    energy = {}
    for edge in ("rise", "fall"):
        found = set()
        for kind, template, values in cell.edge_energy.get(pin, []):
            if kind != edge:
                continue
            if template != "scalar":
                raise PowerError(f"{cell.name}/{pin}: {edge} energy is a table ({template}), which the split cannot read")
            found.add(float(values))
        if len(found) != 1:
            raise PowerError(f"{cell.name}/{pin}: {len(found)} different {edge} energies, "
                             "so the clock pin's share cannot be split off")
        energy[edge] = found.pop()
    return energy["rise"], energy["fall"]


class Design:
    """The flat strip: cells, their pins' nets, and which pin drives each net"""

    def __init__(self, netlists, top, cells):
        for path in netlists:
            if not os.path.isfile(path):
                raise PowerError(f"{path} is not there")
        try:
            modules = netlist.read_modules(netlists)
            self.flat = netlist.Flat(modules, top)
        except netlist.NetlistError as error:
            raise PowerError(f"netlist: {error}")
        self.top = modules[top]
        self.library = cells
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        missing = sorted({cell for cell, _ in self.flat.cells.values() if cell not in cells})
        if missing:
            raise PowerError(f"{len(missing)} cells have no Liberty view, for example {missing[:3]}")
        for name, (cell_name, pins) in self.flat.cells.items():
            cell = cells[cell_name]
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise PowerError(f"{name}: pin {pin} is not in the Liberty view of {cell_name}")
                if net.startswith("1'b"):
                    continue
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.top.port_bits("input"):
            self.drivers.setdefault(self.flat.find(port), (None, port))
        for port in self.top.port_bits("output"):
            self.loads.setdefault(self.flat.find(port), []).append((None, port))

    def level(self, name):
        return name.split("/")[0] if "/" in name else ""

    def local(self, name):
        return name.split("/", 1)[1] if "/" in name else name

    def output_net(self, name):
        cell, pins = self.cells[name]
        for pin in cell.outputs():
            if pin in pins and not pins[pin].startswith("1'b"):
                return pins[pin]
        return None


def read_settings(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path} is not there")
    with open(path, "rb") as file:
        try:
            return tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            raise PowerError(f"{path}: {error}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)
