# Memory test with a stuck bit in one macro

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "gatesim"))
import gatesim as g

NAME = "bist_fault"
RESULT = re.compile(r"BIST ([0-9a-f]{8})")

# Macros in the order of their bits in BIST 24:16
MACROS = [
    ("u_state_store.g_state[0].u_state_bank.u_macro", "state bank 0"),
    ("u_state_store.g_state[1].u_state_bank.u_macro", "state bank 1"),
    ("u_state_store.g_state[2].u_state_bank.u_macro", "state bank 2"),
    ("u_state_store.g_state[3].u_state_bank.u_macro", "state bank 3"),
    ("u_state_store.u_cand_bank0.u_macro", "candidate bank 0"),
    ("u_state_store.u_cand_bank1.u_macro", "candidate bank 1"),
    ("u_state_store.u_commit_bank.u_macro", "commit bank"),
    ("u_state_store.u_link_ram.u_macro", "link RAM"),
    ("u_return.u_lane_map.u_macro", "lane map"),
]

parser = argparse.ArgumentParser(description="Run the bench's bist run, then the same run with a stuck bit in one macro.")
parser.add_argument("--netlist", help="flat netlist to run on; without it, the RTL")
parser.add_argument("--cells", action="append", default=[], help="cell models written from the Liberty, for a netlist")
parser.add_argument("--instance", required=True, help="macro instance below the top, as in the RTL")
parser.add_argument("--address", type=int, default=131)
parser.add_argument("--bit", type=int, default=77)
parser.add_argument("--value", type=int, choices=(0, 1), default=0)
parser.add_argument("--period-ns", type=float, default=1.25)
parser.add_argument("--folder", default="build/bist_fault")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the two runs together")
args = parser.parse_args()

args.folder = os.path.abspath(args.folder)
os.makedirs(args.folder, exist_ok=True)
names = [instance for instance, _ in MACROS]
planted_name = dict(MACROS).get(args.instance, f"no macro ({args.instance})")

# Build the bench on the RTL or on the netlist
options = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--x-initial", "unique", "--x-assign", "unique"]
bench = [os.path.join(g.ROOT, "tb", "hbu_tb_pkg.sv"), os.path.join(g.ROOT, "tb", "hbu_tb.sv")]
if args.netlist:
    for path in (args.netlist, *args.cells):
        if not os.path.exists(path):
            g.stop(NAME, f"no file {path}")
    if not args.cells:
        g.stop(NAME, "a netlist needs --cells")
    g.check_models(NAME, args.netlist, args.cells)
    sources = [*g.model_files(args.cells), os.path.abspath(args.netlist), *bench]
    options += g.FAST_BUILD
    level = f"the netlist {args.netlist}"
else:
    with open(os.path.join(g.ROOT, "design.json")) as channel:
        rtl = [os.path.join(g.ROOT, path) for path in json.load(channel)["files"]]
    sources = [g.FAULT_PACKAGE, os.path.join(g.ROOT, "tb", "hbu_cell_models.sv"), *g.MACRO_MODELS, *rtl, *bench]
    level = "the RTL"
binary = g.verilate(NAME, os.path.join(args.folder, "model"), "hbu_tb", sources, options)

# Run the good and the faulty test
run = [binary, "+verilator+seed+1", "+test=bist", f"+period_ns={args.period_ns}"]
fault = [f"+stuck_instance={args.instance}", f"+stuck_address={args.address}", f"+stuck_bit={args.bit}",
         f"+stuck_value={args.value}"]
good_log = os.path.join(args.folder, "good.log")
fault_log = os.path.join(args.folder, "fault.log")
g.say(NAME, f"running the bist run on {level}, without and with bit {args.bit} of word {args.address} "
            f"stuck at {args.value} in {planted_name}")
os.chdir(g.ROOT)
results = g.run_together(NAME, [(run, good_log, None), (run + fault, fault_log, None)], args.timeout)
(good_status, good_lines, good_seconds), (_, fault_lines, fault_seconds) = results
g.say(NAME, f"runs took {good_seconds:.0f} s and {fault_seconds:.0f} s, logs in {args.folder}")


def bench_passed(lines):
    own = [line for line in lines if not line.startswith(("- ", "FIGURE "))]
    return bool(own) and own[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)


def failing_macros(value):
    return [names[i] for i in range(len(MACROS)) if value >> (16 + i) & 1]


def describe(value):
    failing = [dict(MACROS)[name] for name in failing_macros(value)]
    return ", ".join(failing) if failing else "every macro good"


# Judge the good run
good_results = [line for line in good_lines if "good memories: BIST" in line]
for line in good_results:
    g.say(NAME, f"good run: {line}")
if good_status != 0 or not bench_passed(good_lines):
    failed = next((line for line in good_lines if "BENCH FAIL" in line), "no BENCH PASS")
    g.stop(NAME, f"the bist run failed on good memories: {failed}")
if len(good_results) != 1 or RESULT.search(good_results[0]) is None:
    g.stop(NAME, f"the bist run printed no single result on good memories, see {good_log}")
good_value = int(RESULT.search(good_results[0]).group(1), 16)
g.say(NAME, f"good run: BENCH PASS, BIST {good_value:08x}, {describe(good_value)}")

# Judge the run with the stuck bit
# The bench stops at the first memory test whose result is not a pass, and its
# failure line carries the BIST register as read.
planted = [line for line in fault_lines if line.startswith("fault: ")]
for line in planted:
    g.say(NAME, f"fault run: {line}")
if bench_passed(fault_lines):
    g.stop(NAME, f"the bench passed and the memory test reported every macro good, with the stuck bit planted "
                 f"in {len(planted)} instances")
failure = next((line for line in fault_lines if "BENCH FAIL" in line), None)
if failure is None:
    g.stop(NAME, f"the run with the stuck bit ended without BENCH PASS or BENCH FAIL, see {fault_log}")
g.say(NAME, f"fault run: {failure}")
match = RESULT.search(failure)
if match is None:
    g.stop(NAME, "the bench failed before any memory test gave a result")
value = int(match.group(1), 16)
if not value >> 1 & 1 or value >> 2 & 1:
    g.stop(NAME, f"BIST reads {value:08x}, which is not a finished test with a failure")
if not failing_macros(value):
    g.stop(NAME, f"BIST reads {value:08x}: every macro good, with the stuck bit in {planted_name}")
if len(planted) != 1:
    g.stop(NAME, f"the stuck bit was planted in {len(planted)} instances, not one")
if failing_macros(value) != [args.instance]:
    g.stop(NAME, f"BIST reads {value:08x}: {describe(value)} failing, not {planted_name} alone")
g.say(NAME, f"PASS, BIST reads {value:08x} on {level}: {planted_name} (bit {16 + names.index(args.instance)}) "
            f"failing and every other macro good")
