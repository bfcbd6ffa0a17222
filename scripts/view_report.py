#!/usr/bin/env python3
"""Port arcs of a Liberty view and pin plan of a LEF abstract, for the documents"""

import argparse
import re
import sys
from collections import defaultdict

SUPPLIES = {"VPWR", "VGND", "VDD", "VSS"}

# Port groups of each level, first match wins
GROUPS = {
    "sed_shank": [
        ("adc_*", r"adc_"), ("hist_w_*", r"hist_w_"), ("evt_w_*", r"evt_w_"),
        ("hist_e_*", r"hist_e_"), ("evt_e_*", r"evt_e_"), ("cfg_e_*", r"cfg_e_"), ("cfg_w_*", r"cfg_w_"),
        ("scan_in", r"scan_in\["), ("scan_out", r"scan_out\["), ("scan_en", r"scan_en$"),
        ("test_mode", r"test_mode$"), ("rst_n", r"rst_n$"), ("clk", r"clk$")],
    "sed_top": [
        ("adc", r"adc\d_"), ("snip_ready", r"snip_ready$"), ("stream out", r"(evt_|snip_data|snip_valid)"),
        ("apb in", r"apb_(paddr|psel|penable|pwrite|pwdata)"), ("apb out", r"apb_(prdata|pready|pslverr)"),
        ("scan_in", r"scan_in\["), ("scan_out", r"scan_out\["), ("scan_apb_in", r"scan_apb_in$"),
        ("scan_apb_out", r"scan_apb_out$"), ("scan_en", r"scan_en$"), ("test_mode", r"test_mode$"),
        ("rst_n", r"rst_n$"), ("presetn", r"presetn$"), ("clk", r"clk$"), ("pclk", r"pclk$"),
        ("scan_clk", r"scan_clk$")],
}


class ReadError(Exception):
    pass


def group_of(level, pin):
    for label, pattern in GROUPS[level]:
        if re.match(pattern, pin):
            return label
    raise ReadError(f"port {pin} belongs to no group of {level}")


# Liberty reader
# Every statement is a group, a simple attribute or a complex attribute, and
# anything else stops the report.
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ReadError(f"line {line}: cannot read '{text[position:position + 20]}'")
        value = match.group(0)
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            yield value, line
        line += value.count("\n")
        position = match.end()


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def peek():
        if index >= len(stream):
            raise ReadError("the file ends inside a group")
        return stream[index][0]

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ReadError("the file ends inside a group")
        value, line = stream[index]
        if expected is not None and value != expected:
            raise ReadError(f"line {line}: '{expected}' expected, '{value}' found")
        index += 1
        return value

    def group_body():
        items = []
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = []
                while peek() != ";":
                    value.append(take())
                take(";")
                items.append((name, " ".join(value).strip('"'), None))
                continue
            take("(")
            arguments = []
            while peek() != ")":
                value = take()
                if value != ",":
                    arguments.append(value.strip('"'))
            take(")")
            if peek() == "{":
                take("{")
                items.append((name, arguments, group_body()))
                take("}")
            else:
                if peek() == ";":
                    take(";")
                items.append((name, arguments, None))
        return items

    name = take()
    take("(")
    library = take().strip('"')
    take(")")
    take("{")
    body = group_body()
    take("}")
    if index != len(stream):
        raise ReadError(f"line {stream[index][1]}: text after the library group")
    return name, library, body


def numbers(values, where):
    result = []
    for row in values:
        for field in row.split(","):
            try:
                result.append(float(field))
            except ValueError:
                raise ReadError(f"{where}: '{field}' is not a number")
    return result


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    for left in range(len(axis) - 1):
        if point <= axis[left + 1]:
            break
    span = axis[left + 1] - axis[left]
    share = (point - axis[left]) / span if span else 0.0
    return values[left] + share * (values[left + 1] - values[left])


def table_value(template, table, point, where):
    variables, indices = template
    indices = list(indices)
    values = None
    for name, arguments, body in table:
        if name.startswith("index_"):
            indices[int(name[6:]) - 1] = numbers(arguments, where)
        elif name == "values":
            values = numbers(arguments, where)
    if values is None:
        raise ReadError(f"{where}: table without values")
    for variable in variables:
        if variable not in point:
            raise ReadError(f"{where}: no operating point for {variable}")
    if len(variables) == 1:
        if len(values) != len(indices[0]):
            raise ReadError(f"{where}: {len(values)} values for {len(indices[0])} indices")
        return interpolate(indices[0], values, point[variables[0]])
    rows, columns = indices[0], indices[1]
    if len(values) != len(rows) * len(columns):
        raise ReadError(f"{where}: {len(values)} values for {len(rows)} x {len(columns)} indices")
    across = [interpolate(columns, values[row * len(columns):(row + 1) * len(columns)], point[variables[1]])
              for row in range(len(rows))]
    return interpolate(rows, across, point[variables[0]])


def cell_pins(body):
    """Name, body and enclosing bus (or None) of every pin of the library's one cell"""
    cells = [item for item in body if item[0] == "cell"]
    if len(cells) != 1:
        raise ReadError(f"{len(cells)} cells in the library, one expected")
    members = []
    for name, group_arguments, group in cells[0][2]:
        if name == "pin":
            members.append((group_arguments[0], group, None))
        elif name == "bus":
            members += [(member[1][0], member[2], group) for member in group if member[0] == "pin"]
    return members


def liberty_report(arguments):
    with open(arguments.file) as file:
        _, library, body = parse_liberty(file.read())
    point = {"related_pin_transition": arguments.clock_slew, "constrained_pin_transition": arguments.data_slew,
             "input_net_transition": arguments.clock_slew, "total_output_net_capacitance": arguments.load}

    # Read the table templates
    templates = {}
    for name, template_arguments, template in body:
        if name != "lu_table_template":
            continue
        variables = [value for key, value, _ in template if key.startswith("variable_")]
        indices = [numbers(value, template_arguments[0]) for key, value, _ in template if key.startswith("index_")]
        templates[template_arguments[0]] = (variables, indices)

    # Walk every timing arc of every pin
    arcs = defaultdict(list)
    pins = defaultdict(set)
    for pin, pin_body, _ in cell_pins(body):
        if pin in SUPPLIES:
            continue
        for kind_name, _, timing in pin_body:
            if kind_name != "timing":
                continue
            attributes = {key: value for key, value, sub in timing if sub is None and isinstance(value, str)}
            kind = attributes.get("timing_type")
            if kind is None:
                raise ReadError(f"pin {pin}: timing group without timing_type")
            if kind in ("min_pulse_width", "minimum_period"):
                continue
            key = (group_of(arguments.level, pin), attributes.get("related_pin", "-"), kind)
            for table_name, table_arguments, table in timing:
                if table is None or "transition" in table_name:
                    continue
                if table_arguments[0] == "scalar":
                    continue
                if table_arguments[0] not in templates:
                    raise ReadError(f"pin {pin}: unknown template {table_arguments[0]}")
                where = f"pin {pin} {kind} {table_name}"
                arcs[key].append(table_value(templates[table_arguments[0]], table, point, where))
                pins[key].add(pin)
    if not arcs:
        raise ReadError("no timing arcs")

    print(f"view: {library}, {arguments.clock_slew} ns on clock pins, {arguments.data_slew} ns on data pins, "
          f"{arguments.load} pF load")
    print(f"{'Ports':14} {'Clock':9} {'Arc':20} {'Pins':>5} {'Least':>8} {'Most':>8}")
    for key in sorted(arcs):
        group, related, kind = key
        values = arcs[key]
        print(f"{group:14} {related:9} {kind:20} {len(pins[key]):5d} {min(values):8.3f} {max(values):8.3f}")


# LEF reader
def read_lef(path):
    with open(path) as file:
        lines = file.read().splitlines()
    size = None
    pins = {}
    name = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if line.startswith("SIZE "):
            match = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", line)
            if not match:
                raise ReadError(f"line {number}: cannot read '{line}'")
            size = tuple(map(float, match.groups()))
        elif line.startswith("PIN "):
            name = line.split()[1]
            pins[name] = []
        elif name and line == f"END {name}":
            if not pins[name]:
                raise ReadError(f"line {number}: pin {name} has no shape")
            name = None
        elif name and line.startswith("LAYER "):
            layer = line.split()[1]
        elif name and line.startswith("RECT "):
            match = re.fullmatch(r"RECT(\s+-?[\d.]+){4}\s*;", line)
            if not match:
                raise ReadError(f"line {number}: cannot read '{line}'")
            pins[name].append((layer, *map(float, line.split()[1:5])))
    if size is None:
        raise ReadError("no SIZE statement")
    if name:
        raise ReadError(f"pin {name} has no END")
    return size, pins


def side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0.001:
        return "west"
    if x1 >= width - 0.001:
        return "east"
    if y0 <= 0.001:
        return "south"
    if y1 >= height - 0.001:
        return "north"
    return "inside"


def lef_report(arguments):
    (width, height), pins = read_lef(arguments.file)
    signals = {name: shapes for name, shapes in pins.items() if name not in SUPPLIES}
    print(f"abstract: {arguments.file}, {width:.2f} x {height:.2f} um, {len(signals)} signal pins")

    # Signal pins by group
    centres = {}
    groups = defaultdict(list)
    for name, shapes in signals.items():
        layer, x0, y0, x1, y1 = shapes[0]
        centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2, layer, side(shapes[0], width, height))
        groups[group_of(arguments.level, name)].append(name)
    print(f"{'Ports':14} {'Pins':>5} {'Side':12} {'Layer':6} {'x from':>9} {'x to':>9} {'y from':>9} {'y to':>9}")
    for group, names in sorted(groups.items()):
        xs = [centres[name][0] for name in names]
        ys = [centres[name][1] for name in names]
        sides = ",".join(sorted({centres[name][3] for name in names}))
        layers = ",".join(sorted({centres[name][2] for name in names}))
        print(f"{group:14} {len(names):5d} {sides:12} {layers:6} {min(xs):9.2f} {max(xs):9.2f} "
              f"{min(ys):9.2f} {max(ys):9.2f}")

    # Steps between neighbouring pins on each side
    for where in ("west", "east", "south", "north"):
        along = 1 if where in ("west", "east") else 0
        values = sorted(centre[along] for centre in centres.values() if centre[3] == where)
        steps = sorted({round(b - a, 2) for a, b in zip(values, values[1:])})
        if steps:
            print(f"side {where}: {len(values)} pins, steps {', '.join(f'{step:.2f}' for step in steps[:6])}")

    # Pins that face their partner across the channel
    if arguments.level == "sed_shank":
        partners = 0
        misaligned = []
        for name, (x, y, layer, where) in centres.items():
            if where != "west":
                continue
            partner = re.sub(r"^(hist|evt)_w_", r"\1_e_", name)
            partner = partner.replace("cfg_w_", "cfg_e_").replace("scan_in[", "scan_out[")
            if partner not in centres:
                continue
            partners += 1
            if abs(centres[partner][1] - y) > 0.001:
                misaligned.append(name)
        print(f"west pins with an east partner: {partners}, at another y: {len(misaligned)} "
              f"{' '.join(misaligned[:5])}")

    # Supply pins, by layer and shape size
    for net in sorted(SUPPLIES & pins.keys()):
        kinds = defaultdict(list)
        for layer, x0, y0, x1, y1 in pins[net]:
            kinds[layer, round(x1 - x0, 2), round(y1 - y0, 2)].append(((x0 + x1) / 2, (y0 + y1) / 2))
        for (layer, shape_width, shape_height), places in sorted(kinds.items()):
            text = [f"supply {net}: {len(places):3d} on {layer}, {shape_width:.2f} x {shape_height:.2f}"]
            for axis, label in ((0, "x"), (1, "y")):
                values = sorted({round(place[axis], 3) for place in places})
                steps = sorted({round(b - a, 2) for a, b in zip(values, values[1:])})
                text.append(f"{label} {values[0]:.2f} to {values[-1]:.2f}"
                            + (f" in steps of {', '.join(f'{step:.2f}' for step in steps[:3])}" if steps else ""))
            print(", ".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("liberty", "lef"))
    parser.add_argument("file")
    parser.add_argument("--level", choices=sorted(GROUPS), required=True)
    parser.add_argument("--clock-slew", type=float, default=0.1, help="ns on the clock pin")
    parser.add_argument("--data-slew", type=float, default=0.1, help="ns on the data pin")
    parser.add_argument("--load", type=float, default=0.02, help="pF on every output")
    arguments = parser.parse_args()
    try:
        if arguments.kind == "liberty":
            liberty_report(arguments)
        else:
            lef_report(arguments)
    except (OSError, ReadError) as error:
        print(f"view report: FAILED on {arguments.file}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
