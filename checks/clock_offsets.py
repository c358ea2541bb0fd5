# Clock offsets from global routing to extraction
import argparse
import os
import statistics
import subprocess
import sys

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_offsets.tcl")

parser = argparse.ArgumentParser(description="Offset of each top-level branch from global-route to extracted arrivals at SS")
parser.add_argument("--routed", required=True, help="database with global routes")
parser.add_argument("--extracted", required=True, help="database that the SPEF was extracted from")
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--folder", default="build/checks/clock_offsets")
args = parser.parse_args()

for path in (args.routed, args.extracted, args.spef, args.sdc):
    if not os.path.exists(path):
        sys.exit(f"clock_offsets: no file {path}")
os.makedirs(args.folder, exist_ok=True)


# Measure one database in a session of its own
def measure(label, database, spef):
    output = os.path.join(args.folder, f"{label}.tsv")
    log = os.path.join(args.folder, f"{label}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, OFFSET_DATABASE=database, OFFSET_SPEF=spef, OFFSET_SDC=args.sdc, OFFSET_OUTPUT=output)
    print(f"clock_offsets: measuring {label}", flush=True)
    with open(log, "w") as channel:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", SESSION],
                                stdout=channel, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.exists(output):
        sys.exit(f"clock_offsets: the {label} session failed, see {log}")
    arrivals = {}
    with open(output) as channel:
        for line in channel:
            pin, branch, arrival = line.rstrip("\n").split("\t")
            try:
                arrivals[pin] = (branch, float(arrival))
            except ValueError:
                sys.exit(f"clock_offsets: {label}: no arrival at {pin} ({arrival})")
    if not arrivals:
        sys.exit(f"clock_offsets: {label}: no flop found below the trunk")
    return arrivals


routed = measure("global_route", args.routed, "")
extracted = measure("extracted", args.extracted, args.spef)
missing = [pin for pin in routed if pin not in extracted]
if missing:
    sys.exit(f"clock_offsets: {len(missing)} flops of the global route have no extracted arrival, first {missing[0]}")

# Group by the global route's branches
branches = {}
for pin, (branch, arrival) in routed.items():
    branches.setdefault(branch, []).append((arrival, extracted[pin][1]))

print(f"{'branch':24} {'flops':>6} {'routed max':>11} {'extracted max':>14} {'offset mean':>12} {'min':>7} {'max':>7}")
for branch in sorted(branches):
    pairs = branches[branch]
    offsets = [routed_arrival - extracted_arrival for routed_arrival, extracted_arrival in pairs]
    print(f"{branch:24} {len(pairs):6d} {max(a for a, _ in pairs):11.1f} {max(e for _, e in pairs):14.1f} "
          f"{statistics.mean(offsets):12.1f} {min(offsets):7.1f} {max(offsets):7.1f}")
every = [a - e for pairs in branches.values() for a, e in pairs]
print(f"{'all':24} {len(every):6d} {max(a for _, a in routed.values()):11.1f} "
      f"{max(e for _, e in extracted.values()):14.1f} {statistics.mean(every):12.1f} {min(every):7.1f} {max(every):7.1f}")
