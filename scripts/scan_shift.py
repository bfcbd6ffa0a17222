#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import re
import subprocess
import sys

# Keep the source folder free of compiled files
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CELL_MODELS = ["primitives.v", "sky130_fd_sc_hd.v"]
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|bufbuf)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$")
LATCHES = re.compile(r"sky130_fd_sc_hd__dlx(tn|tp)_\d+$")
TIES = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
HALF_PERIOD = 25.0
SPARE_CYCLES = 64


def say(text):
    print(f"scan shift: {text}", flush=True)


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins and "CLK" in pins


# Chains of each level as (name, input port bit, output port bit)
# With an instance to observe, the core chains end at its scan outputs and the apb chain is left out.
def chains_of(top, chain_count, observe=None):
    prefix = f"{observe}/" if observe else ""
    chains = [(f"chain {index}", f"scan_in[{index}]", f"{prefix}scan_out[{index}]") for index in range(chain_count)]
    if "scan_apb_in" in top.ports and not observe:
        chains.append(("apb chain", "scan_apb_in", "scan_apb_out"))
    return chains


def trace(flat, chain_in, chain_out):
    """Flops from the output back to the input, with the parity of inversions"""
    net = flat.find(chain_out)
    flops = []
    inverted = 0
    seen = set()
    while True:
        if net == flat.find(chain_in):
            return list(reversed(flops)), inverted, None
        if net in seen:
            return flops, inverted, f"loops back at net {net}"
        seen.add(net)
        if net.startswith("1'b"):
            return flops, inverted, f"tied to {net[3:]}"
        if net not in flat.drivers:
            return flops, inverted, f"net {net} has no driver"
        name, pin = flat.drivers[net]
        cell, pins = flat.cells[name]
        if is_scan_flop(pins) and pin == "Q":
            flops.append(name)
            net = pins["SCD"]
        elif LATCHES.match(cell) and pin == "Q":
            net = pins["D"]
        elif BUFFERS.match(cell):
            net = pins["A"]
        elif INVERTERS.match(cell):
            inverted ^= 1
            net = pins["A"]
        elif TIES.match(cell):
            return flops, inverted, f"tied to a constant by {name}"
        else:
            return flops, inverted, f"runs into {name} ({cell}, pin {pin})"


def write_bench(path, top, chains, cycles, seed):
    controls = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1"}
    # Both root muxes pass scan_clk in test mode, so the functional clocks stay low
    clock_port = "scan_clk" if "scan_clk" in top.ports else "clk"
    chain_inputs = {chain_in: index for index, (_, chain_in, _) in enumerate(chains)}
    chain_outputs = {chain_out: index for index, (_, _, chain_out) in enumerate(chains)}
    lines = ["// Scan shift bench, written by scripts/scan_shift.py", "", "`timescale 1ns / 1ps", "",
             "module scan_shift_tb;", f"  localparam int CHAINS = {len(chains)};",
             f"  localparam int CYCLES = {cycles};", f"  localparam real QUARTER = {HALF_PERIOD / 2};", "",
             "  logic clock = 1'b0;", "  logic [CHAINS-1:0] chain_in = '0;", "  wire [CHAINS-1:0] chain_out;",
             "  logic [31:0] lfsr [CHAINS];", ""]
    connections = []
    for port in top.ports:
        bits = top.bits(port)
        if top.directions[port] == "output":
            parts = [f"chain_out[{chain_outputs[bit]}]" if bit in chain_outputs else "" for bit in bits]
            if any(parts):
                missing = [bit for bit, part in zip(bits, parts) if not part]
                if missing:
                    raise netlist.NetlistError(f"output {port} is only partly a chain output")
                connections.append(f".{port}({{{', '.join(parts)}}})")
            else:
                connections.append(f".{port}()")
            continue
        values = []
        for bit in bits:
            if bit in chain_inputs:
                values.append(f"chain_in[{chain_inputs[bit]}]")
            elif port == clock_port:
                values.append("clock")
            else:
                values.append(controls.get(port, "1'b0"))
        connections.append(f".{port}({{{', '.join(values)}}})")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]
    for chain_out, index in chain_outputs.items():
        if "/" in chain_out:
            lines.append(f"  assign chain_out[{index}] = dut.{chain_out.replace('/', '.')};")
    lines += ["",
              "  // Shift a pseudo-random stream into every chain",
              "  // The stream changes after the rising edge and the outputs are sampled late in the low",
              "  // phase, after the lock-up latches have opened.",
              "  initial begin",
              f"    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h{seed:08x} ^ (32'h9e3779b9 * (chain + 1));",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      #(QUARTER);",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};",
              "        chain_in[chain] = lfsr[chain][0];",
              "      end",
              "      #(QUARTER) clock = 1'b0;",
              "      #(QUARTER) $display(\"shift %0d %b %b\", cycle, chain_in, chain_out);",
              "      #(QUARTER) clock = 1'b1;",
              "    end",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end",
              "",
              "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def lag_of(inputs, outputs, chain, inverted, lags):
    """The smallest lag at which the output follows the input to the end"""
    for lag in lags:
        if all(outputs[cycle][chain] == str(int(inputs[cycle - lag][chain]) ^ inverted)
               for cycle in range(lag, len(outputs))):
            return lag
    return None


def break_chain(source, target, flop):
    """Tie a flop's scan input back to its own output, as before stitching"""
    with open(source) as file:
        text = file.read()
    escaped = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else flop
    start = text.find(" " + escaped + " ")
    if start < 0:
        raise netlist.NetlistError(f"no instance {flop} in {source}")
    end = text.index(";", start)
    body = text[start:end]
    q_net = re.search(r"\.Q\((.*?)\)(,|\s*\)$)", body, re.S).group(1)
    broken = re.sub(r"\.SCD\((.*?)\)(?=,|\s*\)$)", lambda match: f".SCD({q_net})", body, count=1, flags=re.S)
    if broken == body:
        raise netlist.NetlistError(f"{flop} has no scan input to break")
    with open(target, "w") as file:
        file.write(text[:start] + broken + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist, top last")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--sram-model", help="simulation model of the memory macro")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--observe", help="end the core chains at this instance's scan outputs")
    parser.add_argument("--break-chain", type=int, help="write a copy of the last netlist with this chain cut, and check it")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    for path in arguments.netlist:
        if not os.path.isfile(path):
            say(f"FAIL: netlist {path} is missing")
            return 2
    models = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    for model in CELL_MODELS:
        if not os.path.isfile(os.path.join(models, model)):
            say(f"FAIL: cell model {model} is missing from {models}")
            return 2

    # Read the netlists
    say(f"reading {', '.join(arguments.netlist)}")
    modules = netlist.read_modules(arguments.netlist)
    flat = netlist.Flat(modules, arguments.top)
    chains = chains_of(flat.top, arguments.chains, arguments.observe)
    netlists = list(arguments.netlist)

    # Cut a chain for the bad case
    if arguments.break_chain is not None:
        _, chain_in, chain_out = chains[arguments.break_chain]
        flops, _, problem = trace(flat, chain_in, chain_out)
        if problem or not flops:
            say(f"FAIL: chain {arguments.break_chain} is not whole to begin with ({problem})")
            return 2
        victim = flops[len(flops) // 2]
        broken = os.path.join(arguments.work, os.path.basename(netlists[-1]))
        break_chain(netlists[-1], broken, victim)
        say(f"cut chain {arguments.break_chain} at {victim} ({len(flops) // 2 + 1} of {len(flops)}), netlist {broken}")
        netlists[-1] = broken
        flat = netlist.Flat(netlist.read_modules(netlists), arguments.top)

    # Trace every chain through the netlist
    failures = []
    traced = []
    on_chain = set()
    for name, chain_in, chain_out in chains:
        flops, inverted, problem = trace(flat, chain_in, chain_out)
        if problem:
            failures.append(f"{name} is broken: from {chain_out} back it {problem}, after {len(flops)} flops")
            say(f"{name}: BROKEN, {problem}")
            traced.append((None, 0))
            continue
        say(f"{name}: {chain_in} to {chain_out} through {len(flops)} flops{', inverted' if inverted else ''}")
        traced.append((len(flops), inverted))
        repeated = on_chain.intersection(flops)
        if repeated:
            failures.append(f"{name} shares {len(repeated)} flops with another chain")
        on_chain.update(flops)
    # Short of the top's own outputs, only the flops inside the partitions must be on the chains
    cells = {name: value for name, value in flat.cells.items() if "/" in name or not arguments.observe}
    scan_flops = {name for name, (_, pins) in cells.items() if is_scan_flop(pins)}
    plain_flops = [name for name, (cell, _) in cells.items() if re.search(r"__e?df\w*_\d+$", cell)]
    off_chain = scan_flops - on_chain
    say(f"{len(scan_flops)} scan flops, {len(on_chain)} of them on a chain, {len(plain_flops)} flops without scan")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain, for example {sorted(off_chain)[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan input, for example {sorted(plain_flops)[0]}")

    # Simulate the shift
    known = [length for length, _ in traced if length]
    longest = max(known + [len(scan_flops) // max(len(chains), 1)])
    cycles = longest + SPARE_CYCLES
    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    write_bench(bench, flat.top, chains, cycles, arguments.seed)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as file:
        for model in CELL_MODELS:
            file.write(f"-v {os.path.join(models, model)}\n")
        if arguments.sram_model:
            file.write(f"-v {arguments.sram_model}\n")
        for path in netlists:
            file.write(f"{path}\n")
        file.write(f"{bench}\n")
    log = os.path.join(arguments.work, "simulation.log")
    say(f"shifting {cycles} cycles through {len(chains)} chains, log {log}")
    simulator = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tools", "simulate.sh")
    with open(log, "w") as file:
        status = subprocess.run([simulator, file_list, "scan_shift_tb"], stdout=file, stderr=subprocess.STDOUT).returncode
    inputs, outputs = [], []
    with open(log) as file:
        lines = file.read().splitlines()
    for line in lines:
        match = re.fullmatch(r"shift (\d+) ([01xz]+) ([01xz]+)", line.strip())
        if match:
            if int(match.group(1)) != len(inputs):
                say(f"FAIL: cycle {match.group(1)} out of order in {log}")
                return 2
            inputs.append(match.group(2)[::-1])
            outputs.append(match.group(3)[::-1])
    if status != 0 or "shift done" not in [line.strip() for line in lines] or len(outputs) != cycles:
        say(f"FAIL: the simulation did not run to its end (exit {status}, {len(outputs)} of {cycles} cycles), see {log}")
        return 2

    # Compare each chain's output with its input
    for index, (name, _, chain_out) in enumerate(chains):
        length, inverted = traced[index]
        found = lag_of(inputs, outputs, index, inverted, range(1, cycles - SPARE_CYCLES // 2))
        if length is None:
            seen = "comes out after %d cycles" % found if found else "never comes out"
            say(f"{name}: the pattern {seen}")
            if not found:
                failures.append(f"{name}: the pattern never reaches {chain_out}")
            continue
        if found == length:
            say(f"{name}: the pattern comes out after {found} cycles, as the chain length")
        else:
            seen = f"after {found} cycles" if found else "never"
            say(f"{name}: the pattern comes out {seen}, not after the chain length {length}")
            failures.append(f"{name}: pattern out {seen}, chain length {length}")

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say(f"FAIL: {len(failures)} faults in {len(chains)} chains of {arguments.top}")
        return 1
    scope = f" up to {arguments.observe}" if arguments.observe else ""
    say(f"PASS: {len(chains)} chains of {arguments.top}{scope}, {len(on_chain)} flops, every pattern out after its chain length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.NetlistError as error:
        say(f"FAIL: {error}")
        sys.exit(2)
