#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of every chain in a netlist
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess

from cell_models import macro_models, write_models
from check_report import Report

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--cycles", type=int, default=4096)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--damage", help="sed script applied to a copy of the netlist")
args = parser.parse_args()

report = Report("scan_shift", args.report)
report.note(f"netlist {args.netlist}")
report.need_file(args.netlist)
if args.damage:
    report.need_file(args.damage)
os.makedirs(args.work, exist_ok=True)
netlist = os.path.join(args.work, "netlist.v")
if args.damage:
    with open(netlist, "w") as output:
        subprocess.run(["sed", "-f", args.damage, args.netlist], stdout=output, check=True)
else:
    shutil.copyfile(args.netlist, netlist)

# The simulator refuses an instance named like a net, as the clock tree
# builder names its leaf buffers, so such instances get a suffix.
text = open(netlist).read()
wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
text = re.sub(r"^(\s*\w+\s+)(\S+)(\s*\()",
              lambda match: match.group(1) + match.group(2) + "_cell" + match.group(3)
              if match.group(2) in wires else match.group(0), text, flags=re.M)
with open(netlist, "w") as output:
    output.write(text)

# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------
try:
    models = write_models(text, args.work, ["AO", "OA", "INVBUF", "SIMPLE"]) + macro_models(text)
except OSError as error:
    report.fail(str(error))
    report.finish()

# With the kit's flop models, flops behind clock gates took two stages on
# one edge and some chains read as broken. These models update 50 ps after
# the edge, so that no flop sees the new value of its neighbour.
sequential = {
    r"DFFHQNx\d":  ("QN", "D, CLK", "posedge", "~D"),
    r"DFFHQx\d":   ("Q", "D, CLK", "posedge", "D"),
    r"DFFLQNx\d":  ("QN", "D, CLK", "negedge", "~D"),
    r"DFFLQx\d":   ("Q", "D, CLK", "negedge", "D"),
    r"SDFHx\d":    ("QN", "D, SE, SI, CLK", "posedge", "~(SE ? SI : D)"),
    r"SDFLx\d":    ("QN", "D, SE, SI, CLK", "negedge", "~(SE ? SI : D)"),
}
cells = sorted(set(re.findall(r"^\s*((?:DFF|SDF|ICG)\w+_ASAP7_75t_[A-Z]+)\s", text, re.M)))
cell_file = os.path.join(args.work, "sequential_cells.v")
with open(cell_file, "w") as output:
    output.write("`timescale 1ns/1ps\n")
    for cell in cells:
        base = cell.split("_")[0]
        if base.startswith("ICG"):
            output.write(f"module {cell} (output GCLK, input ENA, SE, CLK);\n"
                         "  reg open;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n"
                         "  assign GCLK = CLK & open;\n"
                         "endmodule\n")
            continue
        for pattern, (pin, inputs, edge, value) in sequential.items():
            if re.fullmatch(pattern, base):
                output.write(f"module {cell} (output reg {pin}, input {inputs});\n"
                             f"  always @({edge} CLK) {pin} <= #0.05 {value};\n"
                             "endmodule\n")
                break
        else:
            report.fail(f"no simulation model for {cell}")
            report.finish()
models.append(cell_file)

# ----------------------------------------------------------------------------
# Scan flops in the netlist
# ----------------------------------------------------------------------------
scan_flops = len(re.findall(r"^\s*SDF[HL]x\d+_ASAP7_75t_[A-Z]+\s", text, re.M))
report.figure("scan_flops", scan_flops)
if scan_flops == 0:
    report.fail("the netlist holds no scan flop")
    report.finish()

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
build = os.path.join(args.work, "obj")
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-PINMISSING", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
           "--x-assign", "unique", "--x-initial", "unique",
           "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
           "-Mdir", build, testbench, netlist, *models]
with open(os.path.join(args.work, "build.log"), "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0:
    report.fail(f"the simulator build exited {status}, see {args.work}/build.log")
    report.finish()

run_log = os.path.join(args.work, "run.log")
try:
    with open(run_log, "w") as log:
        status = subprocess.run([os.path.join(build, "Vscan_shift_tb"), f"+cycles={args.cycles}",
                                 "+verilator+rand+reset+2", "+verilator+seed+7"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
except subprocess.TimeoutExpired:
    report.fail("the simulation ran past 600 s")
    report.finish()
if status != 0:
    report.fail(f"the simulation exited {status}, see {run_log}")
    report.finish()

# ----------------------------------------------------------------------------
# Bit streams
# ----------------------------------------------------------------------------
inputs = [[] for _ in range(args.chains)]
outputs = [[] for _ in range(args.chains)]
done = False
line_pattern = re.compile(rf"^SHIFT (\d+) ([01]{{{args.chains}}}) ([01]{{{args.chains}}})$")
for line in open(run_log):
    line = line.rstrip("\n")
    if line.startswith("- ") or line.strip() == "":
        continue
    if line == "SHIFT DONE":
        done = True
        continue
    match = line_pattern.match(line)
    if not match or int(match.group(1)) != len(inputs[0]):
        report.fail(f"unparsed simulation line: {line[:80]}")
        report.finish()
    for chain in range(args.chains):
        inputs[chain].append(int(match.group(2)[args.chains - 1 - chain]))
        outputs[chain].append(int(match.group(3)[args.chains - 1 - chain]))
if not done or len(inputs[0]) != args.cycles:
    report.fail(f"the simulation stopped after {len(inputs[0])} of {args.cycles} cycles")
    report.finish()

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Output bit t equals input bit t - length + 1, inverted once a stage. At
# least 256 bits must agree, so that a chance match is ruled out.
window = 256
lengths = {}
for chain in range(args.chains):
    stream_in = inputs[chain]
    stream_out = outputs[chain]
    found = []
    for lag in range(0, args.cycles - window):
        inverted = (lag + 1) % 2
        if all(stream_out[t] == stream_in[t - lag] ^ inverted for t in range(lag, args.cycles)):
            found.append(lag + 1)
    if len(found) == 1:
        lengths[chain] = found[0]
        report.note(f"chain {chain:2d}: {found[0]} flops")
    else:
        report.note(f"chain {chain:2d}: broken, the input pattern never reaches scan_out[{chain}]"
                    if not found else f"chain {chain:2d}: several lengths match ({found[:4]})")

report.figure("chains_shifting", len(lengths))
report.figure("chained_flops", sum(lengths.values()))
if lengths:
    report.figure("chain_length_min", min(lengths.values()))
    report.figure("chain_length_max", max(lengths.values()))
report.check(len(lengths) == args.chains,
             f"{len(lengths)} of {args.chains} chains shift a pattern through")
report.check(sum(lengths.values()) == scan_flops,
             f"{sum(lengths.values())} flops in the chains, {scan_flops} scan flops in the netlist")
report.finish()
