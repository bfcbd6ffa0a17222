#!/usr/bin/env python3
"""Power of the strip by unit, kind and class of cycle"""

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_design  # noqa: E402
from power_design import PowerError  # noqa: E402

CLASSES = ["frame", "backlog", "idle"]
KINDS = ["ungated registers", "state file gates", "state file registers", "other gates",
         "registers behind other gates", "clock tree", "logic"]
MEMORY_KINDS = ["clock pin clk0 (writes)", "clock pin clk1 (reads)", "rest"]


def say(text):
    power_design.say("power breakdown", text)


def majority(votes):
    if not votes:
        return None
    counts = collections.Counter(votes)
    best = max(counts.values())
    return sorted(unit for unit, count in counts.items() if count == best)[0]


class Structure:
    """Kind and unit of every cell, found from the netlist and the Liberty views"""

    def __init__(self, design, settings):
        self.design = design
        self.kind = {}
        self.unit = {}
        self.by_structure = []
        self.gates = {}
        units = settings["units"]
        self.patterns = {"partition": units["partition"], "top": units["top"]}
        self.state_file = settings["kinds"]["state_file_registers"]
        self.clock_network(settings["kinds"]["clock_ports"])
        self.name_units()
        self.gate_kinds()
        self.logic_units()

    def level_kind(self, name):
        return "partition" if self.design.level(name) else "top"

    def named_unit(self, name):
        local = self.design.local(name)
        for pattern, unit in self.patterns[self.level_kind(name)]:
            if power_design.matches(local, [pattern]):
                return unit
        return None

    def clock_network(self, ports):
        """Cells from the clock ports to clock pins, and the gate that each one sits behind"""
        design = self.design
        roots = [design.flat.find(port) for port in design.top.port_bits() if power_design.matches(port, ports)]
        if not roots:
            raise PowerError(f"no port matches the clock ports {ports}")

        # Reach forward from the roots through every cell but registers and macros
        reached = {}
        queue = collections.deque((net, None) for net in roots)
        seen_nets = set(roots)
        self.clock_sinks = collections.defaultdict(list)
        while queue:
            net, gate = queue.popleft()
            for name, pin in design.loads.get(net, []):
                if name is None:
                    continue
                cell, pins = design.cells[name]
                if cell.sequential or cell.macro:
                    if pin in cell.clock_pins:
                        self.clock_sinks[name].append((pin, gate))
                    continue
                if cell.clock_gate and pin not in cell.clock_pins:
                    continue
                if name in reached:
                    continue
                reached[name] = gate
                inner = name if cell.clock_gate else gate
                for output in cell.outputs():
                    out = pins.get(output)
                    if out and not out.startswith("1'b") and out not in seen_nets:
                        seen_nets.add(out)
                        queue.append((out, inner))

        # Keep the cells whose outputs reach a clock pin
        useful = set()
        changed = True
        while changed:
            changed = False
            for name in reached:
                if name in useful:
                    continue
                for load, pin in ((load, pin) for load, pin in design.loads.get(design.output_net(name) or "", [])
                                  if load is not None):
                    cell = design.cells[load][0]
                    if ((cell.sequential or cell.macro) and pin in cell.clock_pins) or load in useful:
                        useful.add(name)
                        changed = True
                        break
        self.network = {name: reached[name] for name in useful}
        if not self.network:
            raise PowerError("no cell drives a clock pin from the clock ports")

    def name_units(self):
        for name, (cell, _) in self.design.cells.items():
            if cell.macro:
                self.kind[name] = "memory"
                self.unit[name] = "memories"
                continue
            unit = self.named_unit(name)
            if unit:
                self.unit[name] = unit

    def gate_kinds(self):
        design = self.design
        behind = collections.defaultdict(list)
        for name, sinks in self.clock_sinks.items():
            gates = {gate for _, gate in sinks}
            # A memory has a clock pin, and since release 1.1 a gate, for each port
            if design.cells[name][0].macro:
                continue
            if len(gates) > 1:
                raise PowerError(f"{name} takes its clocks through {len(gates)} different gates")
            gate = gates.pop()
            if gate is not None:
                behind[gate].append(name)
        for name, gate in self.network.items():
            cell = design.cells[name][0]
            if cell.clock_gate or not (cell.is_buffer() or cell.is_mux()):
                self.gates.setdefault(name, [])
        for gate in self.gates:
            self.gates[gate] = behind.get(gate, [])

        # A gate is a site gate when most registers behind it are the state file's
        state_gates = set()
        for gate, registers in self.gates.items():
            state = sum(power_design.matches(design.local(name), self.state_file) for name in registers)
            if registers and state * 2 > len(registers):
                state_gates.add(gate)
            units = [self.unit[name] for name in registers if name in self.unit]
            if gate not in self.unit or units:
                self.unit[gate] = majority(units) or self.unit.get(gate) or "clock tree"
        for name, gate in self.network.items():
            if name in self.gates:
                self.kind[name] = "state file gates" if name in state_gates else "other gates"
            elif gate is not None:
                self.kind[name] = "state file gates" if gate in state_gates else "other gates"
                self.unit[name] = self.unit[gate]
            else:
                self.kind[name] = "clock tree"
                self.unit.setdefault(name, "clock tree")
        for name, sinks in self.clock_sinks.items():
            if design.cells[name][0].macro:
                continue
            gate = sinks[0][1]
            if gate is None:
                self.kind[name] = "ungated registers"
            elif gate in state_gates:
                self.kind[name] = "state file registers"
            else:
                self.kind[name] = "registers behind other gates"
        for name, (cell, _) in design.cells.items():
            if cell.sequential and name not in self.kind:
                raise PowerError(f"register {name} has no clock from the clock ports")

    def logic_units(self):
        """Units of unnamed cells: first by what they feed, then by what feeds them"""
        design = self.design
        for name in design.cells:
            self.kind.setdefault(name, "logic")
        open_cells = [name for name in design.cells if name not in self.unit]
        for name in open_cells:
            if design.cells[name][0].sequential:
                self.by_structure.append(name)

        def loads_of(name):
            net = design.output_net(name)
            level = design.level(name)
            found = []
            for load, pin in design.loads.get(net, []) if net else []:
                if load is None or design.level(load) != level:
                    continue
                cell = design.cells[load][0]
                if cell.macro:
                    continue
                found.append(load)
            return found

        def drivers_of(name):
            cell, pins = design.cells[name]
            level = design.level(name)
            found = []
            for pin in cell.inputs():
                net = pins.get(pin)
                if not net or net.startswith("1'b"):
                    continue
                driver = design.drivers.get(net, (None, None))[0]
                if driver and design.level(driver) == level and not design.cells[driver][0].macro:
                    found.append(driver)
            return found

        pending = set(open_cells)
        for direction in (loads_of, drivers_of):
            neighbours = {name: direction(name) for name in pending}
            waiting = {name: sum(1 for other in neighbours[name] if other in pending) for name in pending}
            users = collections.defaultdict(list)
            for name in pending:
                for other in neighbours[name]:
                    if other in pending:
                        users[other].append(name)
            ready = collections.deque(name for name in pending if waiting[name] == 0)
            done = set()
            while ready or len(done) < len(pending):
                if not ready:
                    # A loop through latches or gates: take any cell that is left
                    ready.append(next(name for name in pending if name not in done))
                name = ready.popleft()
                if name in done:
                    continue
                done.add(name)
                unit = majority([self.unit[other] for other in neighbours[name] if other in self.unit])
                if unit:
                    self.unit[name] = unit
                for user in users[name]:
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
            pending = {name for name in pending if name not in self.unit}

        # Cells between levels, memories and ports take the name of what they join
        for name in sorted(pending):
            cell, pins = design.cells[name]
            level = design.level(name)
            neighbours = set()
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                ends = design.loads.get(net, []) + [design.drivers.get(net, (None, None))]
                for other, other_pin in ends:
                    if other == name:
                        continue
                    if other is None:
                        neighbours.add("ports" if other_pin else "")
                    elif design.cells[other][0].macro:
                        neighbours.add("memory pins")
                    elif design.level(other) != level:
                        neighbours.add("partition pins")
            for unit in ("memory pins", "partition pins", "ports"):
                if unit in neighbours:
                    self.unit[name] = unit
                    break
            else:
                self.unit[name] = "unassigned"

        # Chains of such cells take the unit of their neighbours in the chain
        left = {name for name in pending if self.unit[name] == "unassigned"}
        while left:
            assigned = {}
            for name in left:
                votes = [self.unit[other] for other in loads_of(name) + drivers_of(name)
                         if other not in left and other in self.unit]
                if votes:
                    assigned[name] = majority(votes)
            if not assigned:
                break
            self.unit.update(assigned)
            left -= set(assigned)
        self.unassigned = sorted(left)


def read_power(path, cells):
    """Power of every cell in one class, in watts"""
    if not os.path.isfile(path):
        raise PowerError(f"{path} is not there")
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise PowerError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            power[fields[0]] = values
    missing = [name for name in cells if name not in power]
    extra = [name for name in power if name not in cells]
    if missing or extra:
        raise PowerError(f"{path}: {len(missing)} cells of the netlist are missing and {len(extra)} are unknown, "
                         f"for example {(missing + extra)[:3]}")
    return power


def memory_clock_toggles(path, memories):
    """Toggles of each memory's clock pins in one class, from its SAIF"""
    found = {}
    wanted = {power_design.saif_name(name.split("/")[-1]): name for name in memories}
    with open(path) as file:
        for line in file:
            match = re.match(r"\(INSTANCE (\S+) \(NET (.*)\)\)$", line.strip())
            if match and match.group(1) in wanted:
                pins = dict(re.findall(r"\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)", match.group(2)))
                found[wanted[match.group(1)]] = {pin: int(count) for pin, count in pins.items()}
    if set(found) != set(memories):
        raise PowerError(f"{path} lacks the pins of {sorted(set(memories) - set(found))[:3]}")
    return found


def table(title, header, rows, note=None):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title, ""]
    line = "  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                     for index, cell in enumerate(header))
    lines += [line, "-" * len(line)]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                               for index, cell in enumerate(row)))
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="partition netlist, then the top's")
    parser.add_argument("--top", default="sed_top")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--activity", required=True, help="folder of the class activities")
    parser.add_argument("--power", required=True, help="folder of the class power reports")
    parser.add_argument("--limits", required=True, help="limits with the fixed power of each memory")
    parser.add_argument("--source", default="", help="what the figures come from, for the table's heading")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        settings = power_design.read_settings(arguments.settings)
        cells = power_design.read_liberty(arguments.liberty)
        design = power_design.Design(arguments.netlist, arguments.top, cells)
        say(f"{len(design.cells)} cells in {len(arguments.netlist)} netlists")
        structure = Structure(design, settings)
        gates = structure.gates
        say(f"clock network: {len(structure.network)} cells, {len(gates)} gates, "
            f"{sum(1 for kind in structure.kind.values() if kind == 'state file gates')} cells in state file gate groups")
        if structure.by_structure:
            say(f"{len(structure.by_structure)} registers match no unit name and take the unit of their neighbours, "
                f"for example {structure.by_structure[:3]}")
        if structure.unassigned:
            say(f"{len(structure.unassigned)} cells reach no unit, for example {structure.unassigned[:3]}")

        cycles_path = os.path.join(arguments.activity, "cycles.json")
        if not os.path.isfile(cycles_path):
            raise PowerError(f"{cycles_path} is not there")
        with open(cycles_path) as file:
            cycles = json.load(file)
        workload_ps = cycles["classes"]["workload"]["time_ps"]
        memories = [name for name, (cell, _) in design.cells.items() if cell.macro]

        # Energy of every cell in each class, in nJ
        energy = {}
        for name in CLASSES + ["workload"]:
            seconds = cycles["classes"][name]["time_ps"] * 1e-12
            power = read_power(os.path.join(arguments.power, f"{name}.tsv"), design.cells)
            energy[name] = {cell: values[3] * seconds * 1e9 for cell, values in power.items()}
            say(f"{name}: {sum(energy[name].values()):.1f} nJ over {seconds * 1e6:.1f} us")

        # The classes must add up to the whole run
        whole = sum(energy["workload"].values())
        parts = sum(sum(energy[name].values()) for name in CLASSES)
        gap = 100.0 * (parts - whole) / whole
        say(f"the classes add up to {parts:.1f} nJ against {whole:.1f} nJ for the whole run ({gap:+.2f}%)")
        if abs(gap) > float(settings["checks"]["max_class_sum_gap_pct"]):
            raise PowerError(f"the classes differ from the whole run by {gap:+.2f}%")

        # Memory clock pins from their toggles and the Liberty's energy per edge
        rows = []
        for name in CLASSES + ["workload"]:
            toggles = memory_clock_toggles(cycles["classes"][name]["saif"], memories)
            for memory in memories:
                cell = design.cells[memory][0]
                total = energy[name][memory]
                pins = 0.0
                for index, pin in enumerate(sorted(cell.clock_pins)):
                    rise, fall = power_design.clock_pin_energy(cell, pin)
                    part = toggles[memory].get(pin, 0) / 2.0 * (rise + fall) * 1e-3
                    pins += part
                    rows.append((name, memory, "memory", "memories", MEMORY_KINDS[index], part))
                if pins > total * 1.01:
                    raise PowerError(f"{memory}: its clock pins take {pins:.1f} nJ of its {total:.1f} nJ in {name}")
                rows.append((name, memory, "memory", "memories", "rest", total - pins))
            for cell, value in energy[name].items():
                if cell in memories:
                    continue
                level = design.level(cell) or "top"
                rows.append((name, cell, level, structure.unit[cell], structure.kind[cell], value))

        # Sums by level, unit, kind and class
        sums = collections.defaultdict(float)
        for name, cell, level, unit, kind, value in rows:
            group = "partition" if level.startswith("u_shank") else level
            sums[(name, level, unit, kind)] += value
            sums[(name, group + "*", unit, kind)] += value
        partitions = sorted({level for _, _, level, _, _, _ in rows if level.startswith("u_shank")})
        run_s = workload_ps * 1e-12

        def mw(value):
            return f"{value / run_s * 1e-9 * 1e3:.3f}"

        def total(name, level, unit=None, kind=None):
            return sum(value for (cls, lev, un, ki), value in sums.items()
                       if cls == name and lev == level and (unit is None or un == unit) and (kind is None or ki == kind))

        os.makedirs(arguments.out, exist_ok=True)
        out = []
        source = f" ({arguments.source})" if arguments.source else ""
        out.append(f"Power breakdown at the workload, tt{source}\n"
                   f"{cycles['cycles']} cycles of {cycles['period_ps'] / 1000:.3f} ns, "
                   f"{workload_ps / 1e6:.1f} us; mW are averaged over the whole run.\n")

        # By level and kind
        header = ["level", "kind", "mW"] + [f"{name} mW" for name in CLASSES]
        body = []
        count = len(partitions)
        for kind in KINDS:
            body.append(["partition (mean of four)", kind, mw(total("workload", "partition*", kind=kind) / count)] +
                        [mw(total(name, "partition*", kind=kind) / count) for name in CLASSES])
        body.append(["partition (mean of four)", "total", mw(total("workload", "partition*") / count)] +
                    [mw(total(name, "partition*") / count) for name in CLASSES])
        for level in partitions:
            body.append([level, "total", mw(total("workload", level))] + [mw(total(name, level)) for name in CLASSES])
        for kind in KINDS:
            body.append(["top", kind, mw(total("workload", "top", kind=kind))] +
                        [mw(total(name, "top", kind=kind)) for name in CLASSES])
        body.append(["top", "total", mw(total("workload", "top"))] + [mw(total(name, "top")) for name in CLASSES])
        for kind in MEMORY_KINDS:
            body.append(["memories (eight)", kind, mw(total("workload", "memory", kind=kind))] +
                        [mw(total(name, "memory", kind=kind)) for name in CLASSES])
        body.append(["memories (eight)", "total", mw(total("workload", "memory"))] +
                    [mw(total(name, "memory")) for name in CLASSES])
        allowance = power_design.read_settings(arguments.limits).get("power", {}).get("macro_mw", {})
        macro_cells = {design.cells[memory][0].name for memory in memories}
        if not macro_cells <= set(allowance):
            raise PowerError(f"{arguments.limits} gives no fixed power for {sorted(macro_cells - set(allowance))}")
        fixed = sum(float(allowance[design.cells[memory][0].name]) for memory in memories)
        cells_total = sum(total("workload", level) for level in partitions + ["top", "memory"])
        body.append(["strip", "cells and memories", mw(cells_total)] +
                    [mw(sum(total(name, level) for level in partitions + ["top", "memory"])) for name in CLASSES])
        body.append(["strip", "with the limits' fixed power of the memories",
                     f"{float(mw(cells_total)) + fixed:.3f}", "", "", ""])
        out.append(table("By level and kind", header, body))

        # Each memory's clock pins
        body = []
        for memory in memories:
            body.append([memory] + [mw(sum(value for name, cell, _, _, kind_, value in rows
                                           if name == "workload" and cell == memory and kind_ == kind))
                                    for kind in MEMORY_KINDS])
        out.append(table("Memories", ["memory"] + [f"{kind} mW" for kind in MEMORY_KINDS], body))

        # By unit
        for level, label, divisor in (("partition*", "Partition units (mean of four)", count),
                                      ("top", "Top units", 1)):
            units = sorted({unit for (cls, lev, unit, kind) in sums if lev == level and cls == "workload"},
                           key=lambda unit: -total("workload", level, unit))
            header = ["unit"] + [f"{kind} mW" for kind in KINDS] + ["total mW"] + [f"{name} mW" for name in CLASSES]
            body = []
            for unit in units:
                body.append([unit] + [mw(total("workload", level, unit, kind) / divisor) for kind in KINDS] +
                            [mw(total("workload", level, unit) / divisor)] +
                            [mw(total(name, level, unit) / divisor) for name in CLASSES])
            body.append(["total"] + [mw(total("workload", level, kind=kind) / divisor) for kind in KINDS] +
                        [mw(total("workload", level) / divisor)] +
                        [mw(total(name, level) / divisor) for name in CLASSES])
            out.append(table(label, header, body))

        # By class
        header = ["class", "cycles", "time us", "energy nJ", "mW over the run", "mW in the class",
                  "requests waiting, cycles"]
        body = []
        for name in CLASSES + ["workload"]:
            joules = sum(energy[name].values())
            seconds = cycles["classes"][name]["time_ps"] * 1e-12
            body.append([name, cycles["classes"][name]["cycles"], f"{seconds * 1e6:.1f}", f"{joules:.1f}",
                         mw(joules), f"{joules * 1e-9 / seconds * 1e3:.3f}" if seconds else "-",
                         cycles["waiting_cycles"].get(name, sum(cycles["waiting_cycles"].values()))])
        out.append(table("By class of cycle (cells and memories, without the fixed memory allowance)", header, body,
                         f"Frame: the {cycles['beats']} beats at the ADC ports and {cycles['tail_cycles']} cycles "
                         "behind each. Backlog: other cycles in which the extractor or the output register holds a "
                         "snippet. Idle: the rest, reset included."))

        # Gates
        body = []
        for kind in ("state file gates", "other gates"):
            groups = [gate for gate in gates if structure.kind[gate] == kind]
            registers = sum(len(gates[gate]) for gate in groups)
            body.append([kind, len(groups), registers])
        out.append(table("Clock gates found in the netlists", ["kind", "gates", "registers behind them"], body))
        # Targets of the workload
        targets = settings.get("targets")
        if not targets:
            raise PowerError(f"{arguments.settings} gives no [targets]")
        measured = [(f"{level}", "partition_mw", total("workload", level)) for level in partitions]
        measured.append(("top's own cells", "top_mw", total("workload", "top")))
        measured.append(("memories, from their Liberty view", "memories_mw", total("workload", "memory")))
        measured.append(("strip, with the fixed power of the memories", "strip_mw", None))
        body = []
        missed = []
        for label, key, value in measured:
            if key not in targets:
                raise PowerError(f"{arguments.settings} gives no target {key}")
            figure = float(mw(cells_total)) + fixed if value is None else float(mw(value))
            verdict = "met" if figure <= float(targets[key]) else "missed"
            if verdict == "missed":
                missed.append(f"{label} {figure:.3f} mW over {float(targets[key]):.3f} mW")
            body.append([label, f"{figure:.3f}", f"{float(targets[key]):.3f}", verdict])
        out.append(table("Targets", ["part", "mW", "at most mW", "verdict"], body))
        text = "\n".join(out)
        with open(os.path.join(arguments.out, "breakdown.txt"), "w") as file:
            file.write(text)
        with open(os.path.join(arguments.out, "breakdown.csv"), "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["class", "level", "unit", "kind", "energy_nj", "mw_over_run"])
            for (name, level, unit, kind), value in sorted(sums.items()):
                if not level.endswith("*"):
                    writer.writerow([name, level, unit, kind, f"{value:.4f}", mw(value)])
        with open(os.path.join(arguments.out, "cells.tsv"), "w") as file:
            file.write("instance\tlevel\tunit\tkind\n")
            for cell in design.cells:
                file.write(f"{cell}\t{design.level(cell) or 'top'}\t{structure.unit[cell]}\t{structure.kind[cell]}\n")
        print(text)
        say(f"tables in {arguments.out}/breakdown.txt and breakdown.csv")
        if missed:
            raise PowerError("target missed: " + "; ".join(missed))
        say("PASS")
    except PowerError as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
