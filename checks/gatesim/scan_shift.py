# Scan shift simulation

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim as g

NAME = "scan_shift"
CHAINS = 17
CHAIN_LINE = re.compile(r"^scan_shift: (PASS|FAIL) chain (\d+) on (\w+): (?:(\d+) flops)?")

parser = argparse.ArgumentParser(description="Flush patterns through every scan chain of a netlist.")
parser.add_argument("netlist")
parser.add_argument("--cells", action="append", required=True, help="cell models written from the Liberty")
parser.add_argument("--folder", default="build/gatesim/scan_shift")
parser.add_argument("--model-folder", help="where the Verilator model is built; default inside --folder")
parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
args = parser.parse_args()

for path in (args.netlist, *args.cells):
    if not os.path.exists(path):
        g.stop(NAME, f"no file {path}")
os.makedirs(args.folder, exist_ok=True)

# Count the flops and check the models
counts = g.check_models(NAME, args.netlist, args.cells)
scan_flops = sum(count for master, count in counts.items() if master.startswith("SDF"))
other_flops = sum(count for master, count in counts.items() if master.startswith("DFF"))
if scan_flops == 0:
    g.stop(NAME, f"{args.netlist} holds no scan flops")
g.say(NAME, f"{scan_flops} scan flops and {other_flops} flops without scan in {args.netlist}")

# Build the testbench on the netlist
sources = [*g.model_files(args.cells), os.path.abspath(args.netlist), os.path.join(g.HERE, "scan_shift_tb.sv")]
options = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--x-initial", "unique", "--x-assign", "unique", *g.FAST_BUILD]
binary = g.verilate(NAME, args.model_folder or os.path.join(args.folder, "model"), "scan_shift_tb", sources, options)

# Shift with a bound of every scan flop on one chain
log = os.path.join(args.folder, "run.log")
g.say(NAME, f"shifting in test_mode with scan_en high, log in {log}")
status, lines, seconds = g.simulate(NAME, [binary, "+verilator+seed+1", f"+limit={scan_flops + 1}", "+period_ns=10"],
                                    log, args.timeout)
for line in lines:
    if line.startswith(f"{NAME}: "):
        print(line, flush=True)
g.say(NAME, f"simulation took {seconds:.1f} s")
if status != 0:
    g.stop(NAME, f"the simulation exited with {status}, see {log}")

# Judge every chain and the flop count
chains = {}
for line in lines:
    match = CHAIN_LINE.match(line)
    if match:
        length = int(match.group(4)) if match.group(4) else None
        chains[int(match.group(2))] = (match.group(1), match.group(3), length)
failures = []
missing = [chain for chain in range(CHAINS) if chain not in chains]
if missing:
    failures.append(f"no result for chains {', '.join(map(str, missing))}")
failed = sorted(chain for chain, (verdict, _, _) in chains.items() if verdict != "PASS")
if failed:
    failures.append(f"the testbench failed chain{'s' if len(failed) > 1 else ''} {', '.join(map(str, failed))}")
elif f"{NAME}: PASS, all {CHAINS} chains" not in lines:
    failures.append("the testbench gave no verdict")
lengths = [length for _, _, length in chains.values() if length is not None]
stitched = sum(lengths)
if not missing and len(lengths) == CHAINS and stitched != scan_flops:
    failures.append(f"the chains hold {stitched} flops but the netlist has {scan_flops} scan flops")

if lengths:
    g.say(NAME, f"{len(lengths)} chains timed, of {min(lengths)} to {max(lengths)} flops, {stitched} in all")
if failures:
    for failure in failures:
        g.say(NAME, f"FAIL {failure}")
    g.say(NAME, "FAIL")
    sys.exit(1)
g.say(NAME, f"PASS, {CHAINS} chains flushed and all {scan_flops} scan flops on them")
