#!/usr/bin/env python3
"""Workload activity by class of cycle"""

import argparse
import json
import os
import re
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_design  # noqa: E402
from power_design import PowerError  # noqa: E402

CLASSES = ["frame", "backlog", "idle"]
CHUNK = 1 << 26
BASE = 95


def say(text):
    power_design.say("power activity", text)


def id_key(text):
    key = 0
    for position, character in enumerate(text.encode()):
        key += (character - 32) * BASE ** position
    return key


def bit_names(name, width, index):
    if width == 1:
        return [name + (index or "")]
    match = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", index or "")
    if not match:
        raise PowerError(f"vector {name} of {width} bits has no range")
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(bits) != width:
        raise PowerError(f"vector {name}{index} does not hold {width} bits")
    return bits


class Dump:
    """The dump's signals within the design and their changes"""

    def __init__(self, path, scope, design):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise PowerError(f"the dump {path} is missing or empty")
        self.path = path
        self.design = design
        self.net_index = {}
        self.nets = []
        self.scalar_keys = []
        self.scalar_nets = []
        self.vectors = {}
        self.timescale = None
        self.codes = set()
        children = {name for cell, name, _ in design.top.instances if cell in design.flat.modules}
        stack = []
        found_scope = False
        with open(path, "rb") as file:
            for number, raw in enumerate(file, 1):
                line = raw.decode(errors="replace").strip()
                if line.startswith("$enddefinitions"):
                    self.body = file.tell()
                    break
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    text = " ".join(words[1:]) if len(words) > 1 else ""
                    if "$end" not in text:
                        text += " " + file.readline().decode().strip()
                    match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                    if not match:
                        raise PowerError(f"line {number}: cannot read the time scale '{text}'")
                    unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                    self.timescale = int(match.group(1)) * unit
                elif words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var":
                    path_name = ".".join(stack)
                    if path_name == scope:
                        prefix = ""
                    elif path_name.startswith(scope + ".") and path_name[len(scope) + 1:] in children:
                        prefix = path_name[len(scope) + 1:] + "/"
                    else:
                        continue
                    found_scope = True
                    if words[-1] != "$end" or len(words) < 6:
                        raise PowerError(f"line {number}: cannot read '{line}'")
                    width, code, name = int(words[2]), words[3], words[4]
                    index = words[5] if len(words) > 6 else None
                    if name.startswith("\\"):
                        name = name[1:]
                    nets = []
                    for bit in bit_names(name, width, index):
                        net = design.flat.find(prefix + bit)
                        nets.append(net if (net in design.drivers or net in design.loads) else None)
                    self.add(code, nets)
                elif words[0] in ("$date", "$version", "$comment"):
                    while "$end" not in line:
                        line = file.readline().decode(errors="replace")
            else:
                raise PowerError("the dump has no $enddefinitions line")
        if not found_scope:
            raise PowerError(f"the dump has no scope {scope}")
        if self.timescale is None:
            raise PowerError("the dump gives no time scale")
        order = np.argsort(np.array(self.scalar_keys, dtype=np.int64), kind="stable")
        self.keys = np.array(self.scalar_keys, dtype=np.int64)[order]
        self.key_nets = np.array(self.scalar_nets, dtype=np.int64)[order]
        if len(self.keys) and np.any(self.keys[1:] == self.keys[:-1]):
            # Codes that appear twice are the same signal, so the first stands
            unique = np.concatenate([[True], self.keys[1:] != self.keys[:-1]])
            self.keys, self.key_nets = self.keys[unique], self.key_nets[unique]
        self.longest = max((len(code) for code in self.codes), default=1)

    def add(self, code, nets):
        indices = []
        for net in nets:
            if net is None:
                indices.append(-1)
                continue
            if net not in self.net_index:
                self.net_index[net] = len(self.nets)
                self.nets.append(net)
                indices.append(self.net_index[net])
            else:
                # A net already dumped under another name is counted once
                indices.append(-1)
        self.codes.add(code)
        if len(nets) == 1:
            self.scalar_keys.append(id_key(code))
            self.scalar_nets.append(indices[0])
        else:
            self.vectors[code] = indices

    def changes(self, wanted=None):
        """Chunks of (net index, value, time in ps, order) for every change, 0 and 1 as such and 2 for x or z"""
        if wanted is not None:
            wanted = np.asarray(sorted(wanted), dtype=np.int64)
        time = 0
        line_base = 0
        powers = np.array([BASE ** position for position in range(self.longest)], dtype=np.int64)
        with open(self.path, "rb") as file:
            file.seek(self.body)
            rest = b""
            while True:
                block = file.read(CHUNK)
                if not block and not rest:
                    break
                block = rest + block
                if block and not block.endswith(b"\n"):
                    cut = block.rfind(b"\n") + 1
                    if cut == 0 and len(block) < CHUNK:
                        block, rest = block + b"\n", b""
                    else:
                        block, rest = block[:cut], block[cut:]
                else:
                    rest = b""
                if not block:
                    continue
                result, time = self.parse(block, time, line_base, powers, wanted)
                line_base += result[4]
                yield result[:4]

    def parse(self, block, time, line_base, powers, wanted):
        data = np.frombuffer(block, dtype=np.uint8)
        ends = np.flatnonzero(data == 10)
        starts = np.empty_like(ends)
        starts[0] = 0
        starts[1:] = ends[:-1] + 1
        lengths = ends - starts
        keep = lengths > 0
        starts, lengths = starts[keep], lengths[keep]
        first = data[starts]
        lines = len(starts)
        order = np.arange(lines, dtype=np.int64) + line_base

        # Times of each line
        stamps = np.flatnonzero(first == ord("#"))
        values = np.zeros(len(stamps), dtype=np.int64)
        digits = lengths[stamps] - 1
        if len(stamps) and (digits.min() < 1 or digits.max() > 18):
            bad = stamps[(digits < 1) | (digits > 18)][0]
            raise PowerError(f"unparsed line '{self.text(block, starts[bad], lengths[bad])}'")
        for position in range(int(digits.max()) if len(stamps) else 0):
            live = digits > position
            character = data[np.minimum(starts[stamps] + 1 + position, len(data) - 1)].astype(np.int64) - 48
            if np.any(live & ((character < 0) | (character > 9))):
                bad = stamps[live & ((character < 0) | (character > 9))][0]
                raise PowerError(f"unparsed line '{self.text(block, starts[bad], lengths[bad])}'")
            values = np.where(live, values * 10 + character, values)
        if len(values) and (np.any(np.diff(values) < 0) or values[0] < time):
            raise PowerError("the dump's times run backwards")
        stamp_of_line = np.full(lines, -1, dtype=np.int64)
        stamp_of_line[stamps] = np.arange(len(stamps))
        stamp_of_line = np.maximum.accumulate(stamp_of_line)
        times = np.where(stamp_of_line >= 0, values[np.maximum(stamp_of_line, 0)] if len(values) else time, time)
        last_time = int(values[-1]) if len(values) else time

        # Scalar changes
        scalar = np.isin(first, np.frombuffer(b"01xXzZ", dtype=np.uint8))
        rows = np.flatnonzero(scalar)
        code_lengths = lengths[rows] - 1
        if len(rows) and (code_lengths.min() < 1 or code_lengths.max() > self.longest):
            bad = rows[(code_lengths < 1) | (code_lengths > self.longest)][0]
            raise PowerError(f"unparsed line '{self.text(block, starts[bad], lengths[bad])}'")
        keys = np.zeros(len(rows), dtype=np.int64)
        for position in range(self.longest):
            live = code_lengths > position
            character = data[np.minimum(starts[rows] + 1 + position, len(data) - 1)].astype(np.int64) - 32
            keys += np.where(live, character * powers[position], 0)
        slot = np.searchsorted(self.keys, keys)
        slot = np.minimum(slot, len(self.keys) - 1)
        known = self.keys[slot] == keys
        if not np.all(known):
            bad = rows[~known][0]
            raise PowerError(f"unparsed line '{self.text(block, starts[bad], lengths[bad])}': unknown code")
        nets = self.key_nets[slot]
        states = np.where(first[rows] == ord("0"), 0, np.where(first[rows] == ord("1"), 1, 2)).astype(np.int8)
        event_times = times[rows]
        event_order = order[rows]

        # Vector changes, bit by bit
        vector_rows = np.flatnonzero((first == ord("b")) | (first == ord("B")))
        extra_nets, extra_states, extra_times, extra_order = [], [], [], []
        for row in vector_rows:
            words = self.text(block, starts[row], lengths[row]).split()
            if len(words) != 2 or words[1] not in self.vectors or not re.fullmatch(r"[bB][01xXzZ]+", words[0]):
                raise PowerError(f"unparsed line '{self.text(block, starts[row], lengths[row])}'")
            bits = self.vectors[words[1]]
            value = words[0][1:].lower()
            pad = value[0] if value[0] in "xz" else "0"
            value = value.rjust(len(bits), pad)[-len(bits):]
            for net, bit in zip(bits, value):
                if net >= 0:
                    extra_nets.append(net)
                    extra_states.append(0 if bit == "0" else 1 if bit == "1" else 2)
                    extra_times.append(times[row])
                    extra_order.append(order[row])

        # Anything else must be a keyword of the dump's own
        other = ~scalar & (first != ord("#")) & (first != ord("b")) & (first != ord("B"))
        for row in np.flatnonzero(other):
            text = self.text(block, starts[row], lengths[row]).strip()
            if text not in ("$dumpvars", "$end", "$dumpall"):
                raise PowerError(f"unparsed line '{text}'")

        if extra_nets:
            nets = np.concatenate([nets, np.array(extra_nets, dtype=np.int64)])
            states = np.concatenate([states, np.array(extra_states, dtype=np.int8)])
            event_times = np.concatenate([event_times, np.array(extra_times, dtype=np.int64)])
            event_order = np.concatenate([event_order, np.array(extra_order, dtype=np.int64)])
        use = nets >= 0
        if wanted is not None:
            use &= np.isin(nets, wanted)
        return (nets[use], states[use], event_times[use] * self.timescale, event_order[use], lines), last_time

    @staticmethod
    def text(block, start, length):
        return block[start:start + length].decode(errors="replace")


def last_values(dump, wanted):
    """Every change of a few nets, as sorted times and values per net"""
    found = {net: ([], []) for net in wanted}
    end = 0
    for nets, states, times, order in dump.changes(wanted):
        for net in wanted:
            mask = nets == net
            found[net][0].append(times[mask])
            found[net][1].append(states[mask])
        if len(times):
            end = max(end, int(times.max()))
    series = {}
    for net, (times, states) in found.items():
        times = np.concatenate(times) if times else np.zeros(0, dtype=np.int64)
        states = np.concatenate(states) if states else np.zeros(0, dtype=np.int8)
        series[net] = (times, states)
    return series, end


def sample(series, at):
    """Value of a signal just before each time, 2 where unknown"""
    times, states = series
    index = np.searchsorted(times, at, side="left") - 1
    return np.where(index >= 0, states[np.maximum(index, 0)], 2)


def register_outputs(design, patterns, what):
    nets = []
    for name, (cell, pins) in design.cells.items():
        if cell.sequential and power_design.matches(name, patterns):
            for pin in cell.outputs():
                if pins.get(pin) and not pins[pin].startswith("1'b"):
                    nets.append(pins[pin])
    if not nets:
        raise PowerError(f"no register matches {what} {patterns}")
    return sorted(set(nets))


def port_nets(design, patterns, what):
    nets = [design.flat.find(port) for port in design.top.port_bits() if power_design.matches(port, patterns)]
    if not nets:
        raise PowerError(f"no port matches {what} {patterns}")
    return sorted(set(nets))


def classify(dump, design, settings, log_edges):
    """Class of every clock cycle"""
    clock = port_nets(design, [settings["clock"]], "the clock")[0]
    beats = port_nets(design, settings["beat_ports"], "the beat ports")
    busy = register_outputs(design, settings["busy_registers"], "the busy registers")
    if settings.get("busy_ports"):
        busy += port_nets(design, settings["busy_ports"], "the busy ports")
    waiting = register_outputs(design, settings["waiting_registers"], "the waiting registers")
    wanted = {clock} | set(beats) | set(busy) | set(waiting)
    missing = [net for net in wanted if net not in dump.net_index]
    if missing:
        raise PowerError(f"the dump lacks the class signals {missing[:4]}")
    series, end = last_values(dump, [dump.net_index[net] for net in wanted])
    named = {net: series[dump.net_index[net]] for net in wanted}

    # Rising edges of the clock port
    times, states = named[clock]
    previous = np.concatenate([[2], states[:-1]])
    edges = times[(states == 1) & (previous == 0)]
    if len(edges) < 2:
        raise PowerError("the clock has fewer than two rising edges in the dump")
    if log_edges and len(edges) < log_edges - 2:
        raise PowerError(f"the dump ends after {len(edges)} clock edges, but the bench ran {log_edges}")
    period = float(np.median(np.diff(edges)))
    end = max(end, int(edges[-1]))

    # Beats at the ADC ports, taken by the edge that samples them
    beat = np.zeros(len(edges), dtype=bool)
    for net in beats:
        beat |= sample(named[net], edges) == 1
    tail = int(settings["tail_cycles"])
    frame = np.convolve(beat.astype(np.int64), np.ones(tail + 1, dtype=np.int64))[:len(edges)] > 0

    # Work of the snippet path, as the registers hold it through each cycle
    following = np.concatenate([edges[1:], [end + 1]])
    working = np.zeros(len(edges), dtype=bool)
    for net in busy:
        working |= sample(named[net], following) == 1
    waits = np.zeros(len(edges), dtype=bool)
    for net in waiting:
        waits |= sample(named[net], following) == 1

    classes = np.where(frame, 0, np.where(working, 1, 2))
    return {
        "edges": edges, "classes": classes, "period": period, "beats": int(beat.sum()),
        "waiting": {name: int(np.sum(waits & (classes == index))) for index, name in enumerate(CLASSES)},
        "end": end,
    }


class Accumulator:
    """Toggles and time high or unknown of every net in each class"""

    def __init__(self, count, edges, classes, end):
        self.bounds = np.concatenate([[0], edges, [end]]).astype(np.float64)
        self.segment_class = np.concatenate([[2], classes]).astype(np.int64)
        lengths = np.diff(self.bounds)
        self.cumulative = []
        for index in range(len(CLASSES)):
            share = np.where(self.segment_class == index, lengths, 0.0)
            self.cumulative.append(np.concatenate([[0.0], np.cumsum(share)]))
        self.durations = [cumulative[-1] for cumulative in self.cumulative]
        self.end = end
        self.state = np.full(count, 2, dtype=np.int8)
        self.seen = np.zeros(count, dtype=bool)
        self.toggles = np.zeros((len(CLASSES), count), dtype=np.int64)
        self.high = np.zeros((len(CLASSES), count), dtype=np.float64)
        self.unknown = np.zeros((len(CLASSES), count), dtype=np.float64)

    def class_time(self, index, times):
        segment = np.clip(np.searchsorted(self.bounds, times, side="right") - 1, 0, len(self.segment_class) - 1)
        inside = np.where(self.segment_class[segment] == index, times - self.bounds[segment], 0.0)
        return self.cumulative[index][segment] + inside

    def add(self, nets, states, times, order):
        if len(nets) == 0:
            return
        sort = np.argsort(nets * (order.max() + 1) + order, kind="stable") if len(nets) else nets
        nets, states, times = nets[sort], states[sort], times[sort].astype(np.float64)

        # Keep only the last value of a net within one time step
        last = np.ones(len(nets), dtype=bool)
        last[:-1] = (nets[1:] != nets[:-1]) | (times[1:] != times[:-1])
        nets, states, times = nets[last], states[last], times[last]

        first = np.ones(len(nets), dtype=bool)
        first[1:] = nets[1:] != nets[:-1]
        previous = np.empty_like(states)
        previous[1:] = states[:-1]
        previous[first] = self.state[nets[first]]
        final = np.ones(len(nets), dtype=bool)
        final[:-1] = nets[1:] != nets[:-1]
        self.state[nets[final]] = states[final]
        self.seen[nets] = True

        toggle = (previous < 2) & (states < 2) & (previous != states)
        rise = (states == 1) & (previous != 1)
        fall = (previous == 1) & (states != 1)
        into_unknown = (states == 2) & (previous != 2)
        out_of_unknown = (previous == 2) & (states != 2)
        segment = np.clip(np.searchsorted(self.bounds, times, side="right") - 1, 0, len(self.segment_class) - 1)
        event_class = self.segment_class[segment]
        count = len(self.state)
        for index in range(len(CLASSES)):
            here = toggle & (event_class == index)
            self.toggles[index] += np.bincount(nets[here], minlength=count)
            at = self.class_time(index, times)
            self.high[index] += np.bincount(nets, weights=at * (fall.astype(np.float64) - rise), minlength=count)
            self.unknown[index] += np.bincount(nets, weights=at * (out_of_unknown.astype(np.float64) - into_unknown),
                                               minlength=count)

    def finish(self):
        for index in range(len(CLASSES)):
            at = self.cumulative[index][-1]
            self.high[index] += np.where(self.state == 1, at, 0.0)
            # Every net is unknown from time 0 until its first value
            self.unknown[index] += np.where(self.state == 2, at, 0.0)


def write_saif(path, design, dump, toggles, high, unknown, duration, scope, counts):
    """One class as SAIF, every connected pin with its net's activity"""
    duration = int(round(duration))

    def entry(pin, net):
        if net.startswith("1'b"):
            level = net[-1] == "1"
            return f"({power_design.saif_name(pin)} (T0 {0 if level else duration}) (T1 {duration if level else 0}) (TX 0) (TC 0))"
        index = dump.net_index.get(net)
        if index is None or not dump_seen[index]:
            return None
        one = int(round(high[index]))
        x = int(round(unknown[index]))
        return f"({power_design.saif_name(pin)} (T0 {max(duration - one - x, 0)}) (T1 {one}) (TX {x}) (TC {int(toggles[index])}))"

    dump_seen = counts["seen"]
    levels = {}
    for name, (cell, pins) in design.cells.items():
        level = design.level(name)
        levels.setdefault(level, []).append((design.local(name), pins))
    annotated = missing = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "power_activity.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    for part in scope.split("."):
        lines.append(f"(INSTANCE {power_design.saif_name(part)}")
    lines.append("(NET")
    for port in design.top.port_bits():
        text = entry(port, design.flat.find(port))
        if text:
            lines.append(text)
            annotated += 1
        else:
            missing += 1
    lines.append(")")
    for level in sorted(levels):
        if level:
            lines.append(f"(INSTANCE {power_design.saif_name(level)}")
        for local, pins in levels[level]:
            entries = []
            for pin, net in pins.items():
                text = entry(pin, net)
                if text:
                    entries.append(text)
                    annotated += 1
                else:
                    missing += 1
            if entries:
                lines.append(f"(INSTANCE {power_design.saif_name(local)} (NET " + " ".join(entries) + "))")
        if level:
            lines.append(")")
    lines.extend([")"] * len(scope.split(".")))
    lines.append(")")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return annotated, missing


def bench_edges(log):
    """Edges that the bench reports at its end, and whether it passed"""
    if not os.path.isfile(log):
        raise PowerError(f"the simulation log {log} is not there")
    edges = 0
    passed = False
    with open(log, errors="replace") as file:
        for line in file:
            match = re.search(r"\bedge (\d+):", line)
            if match:
                edges = max(edges, int(match.group(1)))
            if line.strip() == "BENCH PASS":
                passed = True
            if "BENCH FAIL" in line:
                passed = False
    return edges, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="the simulation's log")
    parser.add_argument("--scope", required=True, help="the design's scope in the dump, dotted")
    parser.add_argument("--netlist", action="append", required=True, help="partition netlist, then the top's")
    parser.add_argument("--top", default="sed_top")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--max-missing", type=float, required=True,
                        help="share of pins, in percent, that may lack activity")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        settings = power_design.read_settings(arguments.settings)["classes"]
        edges_run, passed = bench_edges(arguments.log)
        if not passed:
            raise PowerError(f"the workload did not pass, see {arguments.log}")
        say(f"reading {len(arguments.liberty)} Liberty files and {len(arguments.netlist)} netlists")
        design = power_design.Design(arguments.netlist, arguments.top, power_design.read_liberty(arguments.liberty))
        say(f"{len(design.cells)} cells, {len(design.drivers)} driven nets")
        dump = Dump(arguments.vcd, arguments.scope, design)
        say(f"dump {arguments.vcd}: {len(dump.nets)} nets of the design under {arguments.scope}")

        say("classifying the cycles")
        cycles = classify(dump, design, settings, edges_run)
        classes = cycles["classes"]
        counts = {name: int(np.sum(classes == index)) for index, name in enumerate(CLASSES)}
        say(f"{len(classes)} cycles of {cycles['period'] / 1000:.3f} ns: " +
            ", ".join(f"{name} {counts[name]}" for name in CLASSES))

        say("counting every net's toggles in each class")
        accumulator = Accumulator(len(dump.nets), cycles["edges"], classes, cycles["end"])
        read = 0
        for nets, states, times, order in dump.changes():
            accumulator.add(nets, states, times, order)
            read += len(nets)
        accumulator.finish()
        say(f"{read} changes read, the dump ends at {cycles['end'] / 1000:.1f} ns")

        os.makedirs(arguments.out, exist_ok=True)
        report = {"vcd": arguments.vcd, "end_ps": cycles["end"], "period_ps": cycles["period"],
                  "cycles": len(classes), "beats": cycles["beats"], "tail_cycles": int(settings["tail_cycles"]),
                  "classes": {}, "waiting_cycles": cycles["waiting"]}
        pins_total = None
        for index, name in enumerate(CLASSES + ["workload"]):
            if name == "workload":
                toggles = accumulator.toggles.sum(axis=0)
                high = accumulator.high.sum(axis=0)
                unknown = accumulator.unknown.sum(axis=0)
                duration = sum(accumulator.durations)
                cycle_count = len(classes)
            else:
                toggles, high = accumulator.toggles[index], accumulator.high[index]
                unknown, duration = accumulator.unknown[index], accumulator.durations[index]
                cycle_count = counts[name]
            path = os.path.join(arguments.out, f"{name}.saif")
            annotated, missing = write_saif(path, design, dump, toggles, high, unknown, duration, arguments.scope,
                                            {"seen": accumulator.seen})
            pins_total = annotated + missing
            report["classes"][name] = {"cycles": cycle_count, "time_ps": duration, "saif": path,
                                       "pins": annotated, "pins_without_activity": missing}
            say(f"{name}: {cycle_count} cycles, {duration / 1000:.1f} ns, wrote {path}")
        share = 100.0 * report["classes"]["workload"]["pins_without_activity"] / max(pins_total, 1)
        report["pins_without_activity_pct"] = share
        with open(os.path.join(arguments.out, "cycles.json"), "w") as file:
            json.dump(report, file, indent=1)
        limit = arguments.max_missing
        if share > limit:
            raise PowerError(f"{share:.2f}% of the pins have no activity in the dump, over {limit}%")
        say(f"{share:.2f}% of the pins have no activity in the dump (at most {limit}%)")
        say("PASS")
    except PowerError as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
