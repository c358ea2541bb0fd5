# Clock tree report

import argparse
import json
import os
import statistics
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
MACRO_MASTERS = ("fakeram",)

# Measure each corner in a session of its own
# OpenSTA gives a pin's arrival over all loaded corners at once.
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")

def measure(database, corner, sdc, spef, folder):
    output = os.path.join(folder, f"clock_{corner}.tsv")
    log = os.path.join(folder, f"clock_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, CLOCK_DATABASE=database, CLOCK_CORNER=corner, CLOCK_SDC=sdc,
                       CLOCK_SPEF=spef or "", CLOCK_OUTPUT=output)
    with open(log, "w") as channel:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", SESSION],
                                stdout=channel, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.exists(output):
        sys.exit(f"clock_report: the {corner} session failed, see {log}")
    rows = []
    with open(output) as channel:
        for line in channel:
            name, master, clock, early, late, slew = line.rstrip("\n").split("\t")
            try:
                rows.append((name, master, clock, float(early), float(late), float(slew)))
            except ValueError:
                sys.exit(f"clock_report: {corner}: no arrival at {name} ({early}, {late})")
    return rows


parser = argparse.ArgumentParser(description="Clock skew and insertion at the flops")
parser.add_argument("database")
parser.add_argument("--spef", help="parasitics; without them, placement estimates")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--skew-ps", type=float, default=40.0)
parser.add_argument("--insertion-ps", type=float, default=350.0)
parser.add_argument("--corners", default=",".join(CORNERS))
parser.add_argument("--folder", default="build/checks/clock_report")
parser.add_argument("--json", help="write the figures here")
args = parser.parse_args()

for path in (args.database, args.sdc, args.spef):
    if path and not os.path.exists(path):
        sys.exit(f"clock_report: no file {path}")
os.makedirs(args.folder, exist_ok=True)

# Judge each clock at each corner
# A flop's arrival is taken midway between its early and late arrival, so the
# derates for on-chip variation do not count as skew.
failures = []
figures = {}
print(f"clock_report: {args.database}, limits skew {args.skew_ps:.0f} ps, insertion {args.insertion_ps:.0f} ps")
print(f"{'clock':8} {'corner':6} {'flops':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8} "
      f"{'slew ps':>8} {'macros ps':>16}")
for corner in args.corners.split(","):
    print(f"clock_report: measuring {corner}", flush=True)
    rows = measure(os.path.abspath(args.database), corner, os.path.abspath(args.sdc),
                   os.path.abspath(args.spef) if args.spef else None, args.folder)
    clocks = sorted({row[2] for row in rows})
    if not clocks:
        failures.append(f"{corner}: no clock reaches a flop")
    for clock in clocks:
        flops = {row[0]: (row[3] + row[4]) / 2 * 1e12 for row in rows
                 if row[2] == clock and not row[1].startswith(MACRO_MASTERS) and not row[1].startswith("ICG")}
        macros = [(row[3] + row[4]) / 2 * 1e12 for row in rows if row[2] == clock and row[1].startswith(MACRO_MASTERS)]
        slews = [row[5] * 1e12 for row in rows if row[2] == clock and not row[1].startswith(MACRO_MASTERS)]
        if not flops:
            failures.append(f"{clock} {corner}: reaches no flop")
            continue
        first = min(flops, key=flops.get)
        last = max(flops, key=flops.get)
        mean = statistics.mean(flops.values())
        skew = flops[last] - flops[first]
        macro_span = f"{min(macros) - mean:+.0f} to {max(macros) - mean:+.0f}" if macros else "-"
        print(f"{clock:8} {corner:6} {len(flops):6d} {flops[first]:8.1f} {mean:8.1f} {flops[last]:8.1f} "
              f"{skew:8.1f} {max(slews):8.1f} {macro_span:>16}")
        figures[f"{clock}_{corner}"] = {"flops": len(flops), "mean_ps": mean, "skew_ps": skew,
                                        "insertion_ps": flops[last], "slew_ps": max(slews),
                                        "first": first, "last": last}
        if skew > args.skew_ps:
            failures.append(f"{clock} {corner}: skew {skew:.1f} ps over {args.skew_ps:.0f} ps, "
                            f"from {first} to {last}")
        if flops[last] > args.insertion_ps:
            failures.append(f"{clock} {corner}: insertion {flops[last]:.1f} ps over {args.insertion_ps:.0f} ps at {last}")

if args.json:
    with open(args.json, "w") as channel:
        json.dump(figures, channel, indent=2)

for failure in failures:
    print(f"clock_report: FAIL {failure}")
if failures:
    print("CLOCK REPORT FAIL")
    sys.exit(1)
print("CLOCK REPORT PASS")
