# Design targets on a database

import argparse
import collections
import os
import re
import shutil
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    # OpenDB lives inside OpenROAD, so a plain interpreter hands over to it
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("targets: openroad is not installed")
    os.execv(openroad, [openroad, "-python", "-exit", "-no_init", "-threads", "4",
                        os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import settings as s

parser = argparse.ArgumentParser(description="Hold a placed or routed database to the utilization, "
                                             "clock-gating and SLVT targets, and count its cells.")
parser.add_argument("odb", help="placed or routed database")
parser.add_argument("--folder", default="build/checks/targets", help="where report.txt goes")
parser.add_argument("--clocks", default="clk,reg_clk", help="clock ports to trace from")
parser.add_argument("--utilization-tolerance", type=float, default=0.06,
                    help="allowed distance from the planned utilization")
parser.add_argument("--gated-min-pct", type=float, default=92.0)
parser.add_argument("--slvt-max-pct", type=float, default=float(os.environ.get("SLVT_MAX_PCT", 25)))
parser.add_argument("--add-macros", type=int, default=0, metavar="COUNT",
                    help="place this many more copies of the largest macro, to show that the check fails")
parser.add_argument("--bypass-enables", type=int, default=0, metavar="COUNT",
                    help="bypass the clock gates of the enables that alone gate the most flops, "
                         "to show that the check fails")
parser.add_argument("--swap-to-slvt", type=float, default=0.0, metavar="FRACTION",
                    help="swap this fraction of the other cells to SLVT, to show that the check fails")
args = parser.parse_args()

# Read the database and the cell functions
# Functions come from the Liberty, so the clock trace does not depend on cell
# or instance names.
if not os.path.isfile(args.odb):
    sys.exit(f"targets: no database {args.odb}")
libraries = os.environ.get("LIB_SEQ_SS", "").split() + os.environ.get("LIB_COMB_SS", "").split()
if not libraries:
    sys.exit("targets: LIB_SEQ_SS and LIB_COMB_SS name no Liberty files; run through make")
missing = [path for path in libraries if not os.path.isfile(path)]
if missing:
    sys.exit(f"targets: no Liberty file {missing[0]}")

print(f"targets: reading {args.odb}", flush=True)
tech = Tech()
design = Design(tech)
try:
    design.readDb(args.odb)
except RuntimeError as error:
    sys.exit(f"targets: cannot read {args.odb}: {error}")
block = design.getBlock()
if block is None:
    sys.exit(f"targets: {args.odb} holds no block")
print(f"targets: reading {len(libraries)} Liberty files", flush=True)
if os.environ.get("PLATFORM_DIR"):
    design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/liberty_suppressions.tcl")
for path in libraries:
    design.evalTclString(f"read_liberty {path}")

db = block.getDb()
dbu = block.getDbUnitsPerMicron()
failures = []
lines = []


def report(name, passed, detail):
    line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
    print(f"targets: {line}", flush=True)
    lines.append(line)
    if not passed:
        failures.append(name)


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def flavor(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
    return match.group(1) if match else "other"


PHYSICAL = {"CORE_SPACER": "fill", "CORE_WELLTAP": "tap", "ENDCAP": "endcap"}
FUNCTIONS = ("flop", "gate", "buffer", "inverter", "logic")
FLAVORS = ("L", "R", "SL", "other")
function_of = {}


def kind(master):
    """Function of a master: macro, tap, fill, endcap, gate, flop, buffer, inverter or logic."""
    name = master.getName()
    if name not in function_of:
        if master.isBlock():
            function_of[name] = "macro"
        elif master.getType() in PHYSICAL:
            function_of[name] = "decap" if name.startswith("DECAP") else PHYSICAL[master.getType()]
        elif name.startswith("ICG"):
            function_of[name] = "gate"
        elif design.isSequential(master):
            function_of[name] = "flop"
        elif design.isBuffer(master):
            function_of[name] = "buffer"
        elif design.isInverter(master):
            function_of[name] = "inverter"
        else:
            function_of[name] = "logic"
    return function_of[name]


def output_net(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()), None)


insts = list(block.getInsts())
unknown = [master for master in {inst.getMaster().getName(): inst.getMaster() for inst in insts}.values()
           if not master.isBlock() and master.getType() not in PHYSICAL and design.evalTclString(
               f"llength [get_lib_cells -quiet */{master.getName()}]").strip() == "0"]
if unknown:
    sys.exit(f"targets: no Liberty cell for {len(unknown)} masters, first {unknown[0].getName()}")


def tied(net):
    """True when a net has no driver or only a cell without inputs, such as a tie cell."""
    if net is None:
        return True
    if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return False
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return all(not any(iterm.isInputSignal() for iterm in inst.getITerms()) for inst in drivers)


def trace_clocks():
    """Follow each clock port through buffers, inverters and clock gates.

    Gives the gates on the way to each flop's clock pin, the tree cells met, the
    macro clock pins, and the pins of any other cell that a clock reaches.
    """
    paths = {}
    tree = collections.Counter()
    macro_pins = collections.Counter()
    strays = []
    idle_gates = set()
    for port in args.clocks.split(","):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"targets: no clock port {port}")
        pending = [(bterm.getNet(), ())]
        seen = set()
        while pending:
            net, gates = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                function = kind(inst.getMaster())
                is_clock_pin = iterm.getMTerm().getSigType() == "CLOCK"
                below = output_net(inst)
                if function in ("buffer", "inverter") and below is not None:
                    tree[function] += 1
                    pending.append((below, gates))
                elif function == "gate" and is_clock_pin and below is not None:
                    tree[function] += 1
                    # A gate whose enable is tied never stops the clock, so it does not count
                    if tied(inst.findITerm("ENA").getNet()):
                        idle_gates.add(inst.getName())
                        pending.append((below, gates))
                    else:
                        pending.append((below, gates + (inst,)))
                elif function == "flop" and is_clock_pin:
                    paths[inst.getName()] = gates
                elif function == "macro" and is_clock_pin:
                    macro_pins["gated" if gates else "ungated"] += 1
                else:
                    strays.append(f"{port} reaches {inst.getName()}/{iterm.getMTerm().getName()}")
    return paths, tree, macro_pins, strays, idle_gates


# Apply the requested faults
if args.add_macros:
    largest = max((inst.getMaster() for inst in insts if inst.isBlock()), key=area)
    core = block.getCoreArea()
    for number in range(args.add_macros):
        copy = odb.dbInst_create(block, largest, f"fault_macro_{number}")
        copy.setLocation(core.xMin(), core.yMin())
        copy.setPlacementStatus("PLACED")
    print(f"targets: fault: {args.add_macros} more {largest.getName()} placed in the core")

# Bypass the largest gate enables
# Gates are grouped by enable net, because the clock tree splits a gate into
# clones that share its enable.
if args.bypass_enables:
    paths = trace_clocks()[0]
    sole = collections.Counter(gates[0].findITerm("ENA").getNet().getName() for gates in paths.values() if len(gates) == 1)
    for enable, count in sole.most_common(args.bypass_enables):
        clones = [iterm.getInst() for iterm in block.findNet(enable).getITerms()
                  if kind(iterm.getInst().getMaster()) == "gate" and iterm.getMTerm().getName() == "ENA"]
        for inst in clones:
            source = inst.findITerm("CLK").getNet()
            for iterm in list(inst.findITerm("GCLK").getNet().getITerms()):
                if iterm.isInputSignal():
                    iterm.disconnect()
                    iterm.connect(source)
        print(f"targets: fault: enable {enable} bypassed at {len(clones)} clock gates, the only gate of {count} flops")

# Swap cells to SLVT
if args.swap_to_slvt:
    candidates = [inst for inst in insts if kind(inst.getMaster()) in FUNCTIONS and flavor(inst.getMaster()) in ("L", "R")]
    swapped = 0
    for index, inst in enumerate(candidates):
        if int((index + 1) * args.swap_to_slvt) == int(index * args.swap_to_slvt):
            continue
        twin = db.findMaster(re.sub(r"_(L|R)$", "_SL", inst.getMaster().getName()))
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"targets: fault: {swapped} of {len(candidates)} LVT and RVT cells swapped to SLVT")
insts = list(block.getInsts())

# Count cells by function and flavor
counts = collections.Counter()
areas = collections.Counter()
for inst in insts:
    master = inst.getMaster()
    function = kind(master)
    counts[function, flavor(master)] += 1
    areas[function] += area(master)
cells = sum(counts[function, tag] for function in FUNCTIONS for tag in FLAVORS)
flops = sum(counts["flop", tag] for tag in FLAVORS)
if cells == 0 or flops == 0:
    sys.exit(f"targets: {args.odb} holds {cells} standard cells and {flops} flops")
print(f"targets: {cells} standard cells, {flops} flops", flush=True)

# Utilization
# Fill and decap do not count, and the band is the floorplan check's.
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
standard = sum(areas[function] for function in FUNCTIONS)
used = standard + areas["tap"] + areas["macro"]
utilization = used / core_area
low, high = s.UTILISATION - args.utilization_tolerance, s.UTILISATION + args.utilization_tolerance
report("utilization", low <= utilization <= high,
       f"{utilization:.1%} of the {core_area:.0f} um2 core (standard cells {standard:.0f}, taps {areas['tap']:.0f}, "
       f"macros {areas['macro']:.0f} um2), planned {s.UTILISATION:.0%}, allowed {low:.0%} to {high:.0%}")

# Clock-gating share
# Flops that no clock port reaches count as not gated.
print("targets: tracing the clock nets", flush=True)
paths, tree, macro_pins, strays, idle_gates = trace_clocks()
all_flops = [inst.getName() for inst in insts if kind(inst.getMaster()) == "flop"]
gated = [name for name in all_flops if paths.get(name)]
ungated = [name for name in all_flops if paths.get(name) == ()]
unreached = [name for name in all_flops if name not in paths]
gated_pct = 100.0 * len(gated) / len(all_flops)
report("clock gating", gated_pct >= args.gated_min_pct,
       f"{len(gated)} of {len(all_flops)} flops behind a gate ({gated_pct:.1f}%, at least {args.gated_min_pct:.0f}%), "
       f"{len(ungated)} clocked without one, {len(unreached)} not reached from {args.clocks.replace(',', ' or ')}"
       + (f", {len(strays)} clock pins on other cells" if strays else ""))

# SLVT share
# Taps, fill and decap are left out, as synthesis counts the share.
slvt = sum(counts[function, "SL"] for function in FUNCTIONS)
slvt_pct = 100.0 * slvt / cells
report("slvt share", slvt_pct <= args.slvt_max_pct,
       f"{slvt} of {cells} standard cells ({slvt_pct:.1f}%, at most {args.slvt_max_pct:.0f}%)")

# Write the report
os.makedirs(args.folder, exist_ok=True)
path = os.path.join(args.folder, "report.txt")
with open(path, "w") as channel:
    channel.write(f"Targets of {block.getName()} in {args.odb}\n\n")
    channel.write("\n".join(lines) + "\n\n")

    channel.write("Area (um2)\n")
    for label, value in (("core", core_area), ("standard cells", standard), ("taps", areas["tap"]),
                         ("macros", areas["macro"]), ("fill and decap, not counted", areas["fill"] + areas["decap"])):
        channel.write(f"  {label:28} {value:10.1f}\n")
    channel.write("\n")

    channel.write("Cells by function and flavor\n")
    channel.write(f"  {'':12}" + "".join(f"{tag:>8}" for tag in FLAVORS) + f"{'total':>8}\n")
    names = {"flop": "flops", "gate": "clock gates", "buffer": "buffers", "inverter": "inverters", "logic": "other logic"}
    for function in FUNCTIONS:
        row = [counts[function, tag] for tag in FLAVORS]
        channel.write(f"  {names[function]:12}" + "".join(f"{value:8d}" for value in row) + f"{sum(row):8d}\n")
    row = [sum(counts[function, tag] for function in FUNCTIONS) for tag in FLAVORS]
    channel.write(f"  {'cells':12}" + "".join(f"{value:8d}" for value in row) + f"{sum(row):8d}\n")
    channel.write(f"  {'share':12}" + "".join(f"{100.0 * value / cells:7.1f}%" for value in row) + "\n")
    for function in ("tap", "fill", "decap", "endcap", "macro"):
        channel.write(f"  {function + 's':12}{sum(counts[function, tag] for tag in FLAVORS):40d}\n")
    channel.write("\n")

    channel.write("Clock trees\n")
    channel.write(f"  buffers {tree['buffer']}, inverters {tree['inverter']}, clock gates {tree['gate']} "
                  f"({len(idle_gates)} with a tied enable)\n")
    channel.write(f"  macro clock pins {macro_pins['gated']} behind a gate, {macro_pins['ungated']} not\n")
    groups = collections.Counter(name.rsplit(".", 1)[0] if "." in name else "(top)" for name in ungated + unreached)
    channel.write("  flops not behind a gate, by hierarchy:\n")
    for group, count in groups.most_common():
        channel.write(f"    {count:6d}  {group}\n")
    for stray in strays:
        channel.write(f"  {stray}\n")
print(f"targets: report written to {path}")

# Summary
if failures:
    print(f"targets: {len(failures)} targets failed: {', '.join(failures)}")
    sys.exit(1)
print("targets: all targets met")
