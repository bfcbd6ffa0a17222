#!/usr/bin/env python3
"""Event latency on the netlist"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = ["primitives.v", "sky130_fd_sc_hd.v"]
BENCH = ["model/sed_model_pkg.sv", "tb/sed_tb_pkg.sv", "tb/sed_tb.sv"]
SRAM_MODEL = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
SHANKS = 4
LIMIT = 10


def say(text):
    print(f"event latency: {text}", flush=True)


# Hold back one shank's records by a few cycles
# The netlist's top is renamed, and a wrapper of the top's name delays
# evt_valid and evt_data while the record names the late shank.
def late_wrapper(netlist, work, shank, cycles):
    with open(netlist) as file:
        text = file.read()
    renamed, count = re.subn(r"^module sed_top\b", "module sed_top_netlist", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"no module sed_top in {netlist}")
    target = os.path.join(work, "sed_top_netlist.v")
    with open(target, "w") as file:
        file.write(renamed)
    wrapper = os.path.join(work, "sed_top_late_shank.sv")
    with open(wrapper, "w") as file:
        file.write(f"""// Strip whose shank {shank} records leave {cycles} cycles late, written by scripts/event_latency.py

module sed_top (
  input  logic clk, rst_n,
  input  logic [9:0] adc0_sample, adc1_sample, adc2_sample, adc3_sample,
  input  logic adc0_valid, adc1_valid, adc2_valid, adc3_valid,
  input  logic adc0_frame, adc1_frame, adc2_frame, adc3_frame,
  output logic [31:0] evt_data, output logic evt_valid,
  output logic [31:0] snip_data, output logic snip_valid, input logic snip_ready,
  input  logic pclk, presetn,
  input  logic [11:0] apb_paddr, input logic apb_psel, apb_penable, apb_pwrite,
  input  logic [31:0] apb_pwdata, output logic [31:0] apb_prdata,
  output logic apb_pready, apb_pslverr,
  input  logic scan_clk, scan_en, test_mode,
  input  logic [7:0] scan_in, output logic [7:0] scan_out,
  input  logic scan_apb_in, output logic scan_apb_out
);
  logic [31:0] data;
  logic valid;
  logic [32:0] late [{cycles}];

  sed_top_netlist strip (.*, .evt_data(data), .evt_valid(valid));

  always_ff @(posedge clk) begin
    late[0] <= {{valid && data[31:30] == 2'd{shank}, data}};
    for (int stage = 1; stage < {cycles}; stage++) late[stage] <= late[stage - 1];
  end
  assign evt_valid = (valid && data[31:30] != 2'd{shank}) || late[{cycles} - 1][32];
  assign evt_data = late[{cycles} - 1][32] ? late[{cycles} - 1][31:0] : data;
endmodule
""")
    return [target, wrapper]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="partition netlist, then the top's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--late-shank", type=int, help="bad case: hold back this shank's records")
    parser.add_argument("--late-cycles", type=int, default=4)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    needed = [os.path.join(models, model) for model in CELL_MODELS] + arguments.netlist + \
        [os.path.join(ROOT, path) for path in BENCH + [SRAM_MODEL]]
    for path in needed:
        if not os.path.isfile(path):
            say(f"FAIL: {path} is not there, so the bench cannot run")
            return 2
    netlists = list(arguments.netlist)
    if arguments.late_shank is not None:
        netlists[-1:] = late_wrapper(netlists[-1], arguments.work, arguments.late_shank, arguments.late_cycles)
        say(f"bad case: shank {arguments.late_shank} records held back {arguments.late_cycles} cycles")

    # Write the file list
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as file:
        for model in CELL_MODELS:
            file.write(f"-v {os.path.join(models, model)}\n")
        file.write(f"-v {os.path.join(ROOT, SRAM_MODEL)}\n")
        for path in [os.path.join(ROOT, BENCH[0]), os.path.join(ROOT, BENCH[1])] + netlists + [os.path.join(ROOT, BENCH[2])]:
            file.write(f"{path}\n")

    # Run the bench's latency test
    log = os.path.join(arguments.work, "latency.log")
    say(f"running +test=latency on {', '.join(netlists)}, log {log}")
    with open(log, "w") as file:
        status = subprocess.run([os.path.join(ROOT, "tools", "simulate.sh"), file_list, "sed_tb", "+test=latency"],
                                stdout=file, stderr=subprocess.STDOUT).returncode
    with open(log) as file:
        lines = [line.strip() for line in file]

    # Read the latency of each shank
    latency = {}
    for line in lines:
        match = re.search(r"shank (\d) event latency (-?\d+) to (-?\d+) cycles", line)
        if match:
            latency[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    failures = []
    for shank in range(SHANKS):
        if shank not in latency:
            failures.append(f"no latency reported for shank {shank}")
            continue
        low, high = latency[shank]
        say(f"shank {shank}: {low} to {high} cycles")
        if high < 0:
            failures.append(f"no record seen from shank {shank}")
        if low != high:
            failures.append(f"the latency of shank {shank} varies from {low} to {high} cycles")
        if high > LIMIT:
            failures.append(f"shank {shank} takes {high} cycles, over {LIMIT}")
    highs = {high for _, high in latency.values()}
    if len(highs) > 1:
        failures.append(f"the shanks differ: {', '.join(str(latency[shank][1]) for shank in sorted(latency))} cycles")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if "BENCH PASS" not in verdicts:
        failures.append(f"the bench did not pass ({verdicts[-1] if verdicts else 'no verdict'}, exit {status})")
    elif status != 0:
        failures.append(f"the simulator exited with {status}")

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say(f"FAIL: {len(failures)} faults, see {log}")
        return 1
    say(f"PASS: every shank {latency[0][1]} cycles, at most {LIMIT}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        say(f"FAIL: {error}")
        sys.exit(2)
