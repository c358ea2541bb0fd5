# Idle and quarter-load power ratios from bench activity

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim as g

NAME = "power_ratios"
RUNS = ("workload", "quarter", "idle")
SCOPE = "TOP/hbu_tb/dut"
STEADY = re.compile(r"steady window from (\d+) ns to (\d+) ns")
START = re.compile(r"measured window starts at (\d+) ns")
END = re.compile(r"measured window ends at (\d+) ns")
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
ORIGIN = re.compile(r"^([a-z]+)\s+(\d+)$")
SESSION = os.path.join(g.HERE, "power.tcl")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

parser = argparse.ArgumentParser(description="Standard-cell power of the idle, quarter and full-load runs.")
parser.add_argument("netlist", help="netlist that the bench runs on")
parser.add_argument("--odb", required=True, help="database of the same netlist, for the power analysis")
parser.add_argument("--spef", default="", help="extracted parasitics; without them, placement estimates")
parser.add_argument("--global-route", action="store_true", help="without --spef, estimate the wires from the database's global routes")
parser.add_argument("--cells", action="append", required=True, help="cell models written from the Liberty")
parser.add_argument("--libs", required=True, help="typical Liberty files, macros included")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--period-ns", type=float, default=1.25)
parser.add_argument("--idle-max-pct", type=float, default=15.0)
parser.add_argument("--quarter-max-pct", type=float, default=40.0)
parser.add_argument("--activity-min-pct", type=float, default=90.0)
parser.add_argument("--folder", default="build/gatesim/power")
parser.add_argument("--model-folder", help="where the Verilator model is built; default inside --folder")
parser.add_argument("--swap", metavar="RUN=OTHER", help="give RUN the activity of OTHER, to show a failure")
parser.add_argument("--drop", metavar="RUN", help="delete the activity of RUN before the analysis, to show a failure")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
args = parser.parse_args()

for path in (args.netlist, args.odb, args.sdc, *args.cells, *([args.spef] if args.spef else [])):
    if not os.path.exists(path):
        g.stop(NAME, f"no file {path}")
libs = args.libs.split()
for path in libs:
    if not os.path.exists(path):
        g.stop(NAME, f"no Liberty file {path}")
if not any("fakeram" in os.path.basename(path) for path in libs):
    g.stop(NAME, "no macro Liberty among --libs")
os.makedirs(args.folder, exist_ok=True)

# Check the models and build the bench on the netlist
g.check_models(NAME, args.netlist, args.cells)
sources = [os.path.join(g.HERE, "activity.vlt"), *g.model_files(args.cells), os.path.abspath(args.netlist),
           os.path.join(g.ROOT, "tb", "hbu_tb_pkg.sv"), os.path.join(g.ROOT, "tb", "hbu_tb.sv"),
           os.path.join(g.HERE, "activity_main.cpp")]

# Synthesis names most cells and nets with a leading underscore, which the
# simulator leaves out of traces unless told otherwise.
options = ["--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", *g.FAST_BUILD]
binary = g.verilate(NAME, args.model_folder or os.path.join(args.folder, "model"), "hbu_tb", sources, options)


def bench_passed(lines):
    own = [line for line in lines if not line.startswith(("- ", "FIGURE ", "activity: "))]
    return bool(own) and own[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)


def window(run, lines):
    for line in lines:
        match = STEADY.search(line)
        if match:
            return int(match.group(1)), int(match.group(2))
    starts = [int(match.group(1)) for match in map(START.search, lines) if match]
    ends = [int(match.group(1)) for match in map(END.search, lines) if match]
    if len(starts) != 1 or len(ends) != 1:
        g.stop(NAME, f"{run}: the bench printed no single measured window")
    return starts[0], ends[0]


def saif_duration_ps(path):
    with open(path) as channel:
        head = channel.read(4096)
    match = re.search(r"\(DURATION\s+(\d+)\)", head)
    scale = re.search(r"\(TIMESCALE\s+1\s*ps\)", head)
    if match is None or scale is None:
        g.stop(NAME, f"{path} gives no duration in ps")
    return int(match.group(1))


# Run each load twice
# The first run finds the bench's measured window, and the second records the
# activity inside it.
def plusargs(run):
    return ["+verilator+seed+1", f"+test={run}", f"+period_ns={args.period_ns}"]


results = g.run_together(NAME, [([binary, *plusargs(run)], os.path.join(args.folder, f"{run}.log"), None)
                                for run in RUNS], args.timeout)
windows = {}
for run, (status, lines, _) in zip(RUNS, results):
    if status != 0 or not bench_passed(lines):
        g.stop(NAME, f"{run}: the bench did not pass on the netlist, see {args.folder}/{run}.log")
    windows[run] = window(run, lines)
    g.say(NAME, f"{run}: bench passed, window {windows[run][0]} to {windows[run][1]} ns")
g.say(NAME, f"three bench runs took {max(seconds for _, _, seconds in results):.0f} s")

activity = {run: os.path.join(args.folder, f"{run}.saif") for run in RUNS}
jobs = []
for run in RUNS:
    if os.path.exists(activity[run]):
        os.remove(activity[run])
    first, last = windows[run]
    command = [binary, *plusargs(run), f"+saif={activity[run]}", f"+saif_from_ns={first}", f"+saif_to_ns={last}"]
    jobs.append((command, os.path.join(args.folder, f"{run}_activity.log"), None))
results = g.run_together(NAME, jobs, args.timeout)
for run, (status, lines, _) in zip(RUNS, results):
    first, last = windows[run]
    if status != 0 or not bench_passed(lines):
        g.stop(NAME, f"{run}: the recorded run failed, see {args.folder}/{run}_activity.log")
    if window(run, lines) != (first, last):
        g.stop(NAME, f"{run}: the recorded run moved its window to {window(run, lines)}")
    if not os.path.exists(activity[run]) or saif_duration_ps(activity[run]) != (last - first) * 1000:
        g.stop(NAME, f"{run}: {activity[run]} does not span the window")
    g.say(NAME, f"{run}: activity of {last - first} ns recorded, {os.path.getsize(activity[run]) / 1e6:.0f} MB")
g.say(NAME, f"three recorded runs took {max(seconds for _, _, seconds in results):.0f} s")

# Apply a fault of the activity files
if args.swap:
    run, _, other = args.swap.partition("=")
    if run not in RUNS or other not in RUNS:
        g.stop(NAME, f"--swap takes two of {', '.join(RUNS)}, not {args.swap}")
    activity[run] = activity[other]
    g.say(NAME, f"fault: {run} takes the activity of {other}")
if args.drop:
    if args.drop not in RUNS:
        g.stop(NAME, f"--drop takes one of {', '.join(RUNS)}, not {args.drop}")
    os.remove(activity[args.drop])
    g.say(NAME, f"fault: the activity of {args.drop} is deleted")

# Check that every activity file is there
for run in RUNS:
    if not os.path.exists(activity[run]):
        g.stop(NAME, f"{run}: no activity file {activity[run]}")


# Analyse each run alone
def read_power(run, report):
    lines = g.read(report).splitlines()
    if "power: done" not in lines:
        g.stop(NAME, f"{run}: the power session failed, see {report}")
    groups = {}
    parts = {}
    origins = {}
    section = None
    for line in lines:
        if line.startswith("power: "):
            section = line
            continue
        if section == "power: activity annotation":
            match = ORIGIN.match(line.strip())
            if match:
                origins[match.group(1)] = int(match.group(2))
        if section == "power: parts" and line.startswith("part "):
            fields = line.split()
            try:
                parts[fields[1].replace("_", " ")] = [float(value) * 1e3 for value in fields[2:6]]
            except (ValueError, IndexError):
                g.stop(NAME, f"{run}: unreadable part line '{line}' in {report}")
        if section == "power: power report":
            match = GROUP.match(line)
            if match:
                try:
                    groups[match.group(1)] = float(match.group(5))
                except ValueError:
                    g.stop(NAME, f"{run}: unreadable power line '{line}' in {report}")
    for group in ("Macro", "Pad", "Total"):
        if group not in groups:
            g.stop(NAME, f"{run}: no {group} power in {report}")
    pins = sum(origins.values())
    if pins == 0 or "saif" not in origins:
        g.stop(NAME, f"{run}: no pin annotated from the activity file, see {report}")
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    if len(parts) != 6:
        g.stop(NAME, f"{run}: the power split by part is missing from {report}")
    return {"cells_mw": cells * 1e3, "macros_mw": groups["Macro"] * 1e3, "parts": parts,
            "annotated_pct": 100.0 * origins["saif"] / pins, "pins": pins}


if args.spef:
    parasitics = f"parasitics from {args.spef}"
elif args.global_route:
    parasitics = "parasitics estimated from the global routes, no extraction"
else:
    parasitics = "parasitics estimated from placement, no extraction"
g.say(NAME, f"analysing {args.odb} at the typical corner, {parasitics}")
jobs = []
for run in RUNS:
    environment = dict(os.environ, PLATFORM_DIR=PLATFORM_DIR, POWER_ODB=args.odb, POWER_SPEF=args.spef, POWER_SDC=args.sdc,
                       POWER_LIBS=" ".join(libs), POWER_SCOPE=SCOPE, POWER_SAIF=activity[run],
                       POWER_PARASITICS="global_route" if args.global_route and not args.spef else "placement")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SESSION]
    jobs.append((command, os.path.join(args.folder, f"{run}_power.log"), environment))
results = g.run_together(NAME, jobs, args.timeout)
power = {}
for run, (status, _, _) in zip(RUNS, results):
    report = os.path.join(args.folder, f"{run}_power.log")
    if status != 0:
        g.stop(NAME, f"{run}: the power session exited with {status}, see {report}")
    power[run] = read_power(run, report)
    g.say(NAME, f"{run}: {power[run]['cells_mw']:.3f} mW in standard cells, {power[run]['macros_mw']:.3f} mW "
                f"in macros, {power[run]['annotated_pct']:.1f}% of {power[run]['pins']} pins annotated")
g.say(NAME, f"three power sessions took {max(seconds for _, _, seconds in results):.0f} s")

# Judge the ratios and the annotation
# The quarter-load limit counts the macros, whose full-load power dilutes the
# ratio, so the standard cells are also judged alone.
full = power["workload"]
if full["cells_mw"] <= 0 or full["macros_mw"] < 0:
    g.stop(NAME, f"workload: full-load power of {full['cells_mw']:.3f} mW cannot be a reference")
idle_pct = 100.0 * power["idle"]["cells_mw"] / full["cells_mw"]
quarter_pct = 100.0 * power["quarter"]["cells_mw"] / full["cells_mw"]
quarter_all_pct = (100.0 * (power["quarter"]["cells_mw"] + power["quarter"]["macros_mw"])
                   / (full["cells_mw"] + full["macros_mw"]))
verdicts = [
    ("idle to full load, standard cells", idle_pct, args.idle_max_pct, "max"),
    ("quarter to full load, standard cells", quarter_pct, args.quarter_max_pct, "max"),
    ("quarter to full load, standard cells and macros", quarter_all_pct, args.quarter_max_pct, "max"),
]
verdicts += [(f"{run} pins annotated from the activity", power[run]["annotated_pct"], args.activity_min_pct, "min")
             for run in RUNS]

lines = [f"Power at the typical corner, {parasitics}", f"Netlist {args.netlist}, database {args.odb}", "",
         f"{'run':<10} {'window ns':>15} {'cells mW':>10} {'macros mW':>10} {'annotated':>10}"]
for run in RUNS:
    first, last = windows[run]
    lines.append(f"{run:<10} {f'{first}-{last}':>15} {power[run]['cells_mw']:>10.3f} "
                 f"{power[run]['macros_mw']:>10.3f} {power[run]['annotated_pct']:>9.1f}%")
lines += ["", "Power by part, total mW (internal, switching and leakage)",
          f"{'part':<18} " + " ".join(f"{run:>10}" for run in RUNS)]
for part in power["workload"]["parts"]:
    lines.append(f"{part:<18} " + " ".join(f"{power[run]['parts'][part][3]:>10.3f}" for run in RUNS))
lines.append("")
failed = 0
for name, value, limit, kind in verdicts:
    passed = value <= limit if kind == "max" else value >= limit
    failed += not passed
    lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {value:.1f}% ({kind} {limit:g}%)")
with open(os.path.join(args.folder, "report.txt"), "w") as channel:
    channel.write("\n".join(lines) + "\n")
for line in lines:
    if line:
        g.say(NAME, line)
if failed:
    g.say(NAME, f"FAIL, {failed} of {len(verdicts)} targets missed")
    sys.exit(1)
g.say(NAME, f"PASS, report in {os.path.join(args.folder, 'report.txt')}")
