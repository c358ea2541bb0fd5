# Scan shift simulation

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim as g

sys.path.insert(0, os.path.join(g.ROOT, "flow"))
import settings as s

NAME = "scan_shift"
CHAINS = len(s.CHAIN_CLOCKS)
INSTANCE = re.compile(r"^([ \t]*)([A-Za-z_][A-Za-z0-9_$]*)([ \t]+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)([ \t]*\()(.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\\\S+|[^(){}\s,]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;",
                         re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
SIMULATED = re.compile(r"^scan_shift: chain (\d+) simulated: (.*)$")
WHOLE = re.compile(r"(\d+) flops, (?:walking one from scan_in\[(\d+)\]|(no walking one)), "
                   r"scan_out (true|inverted), (\d+) of (\d+) bits wrong$")
BROKEN = re.compile(r"(no marker within \d+ cycles|scan_out left its flushed value in \d+ cycles, first in cycle \d+)$")
KEYWORDS = {"module", "endmodule", "assign", "wire", "input", "output", "inout"}
BACKSLASH = "\\"

parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and flush patterns through it.")
parser.add_argument("netlist")
parser.add_argument("--cells", action="append", required=True, help="cell models written from the Liberty")
parser.add_argument("--folder", default="build/gatesim/scan_shift")
parser.add_argument("--model-folder", help="where the Verilator model is built; default inside --folder")
parser.add_argument("--spread", type=int, default=1, help="most flops by which two chains on clk may differ")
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

# Index the netlist
# Nets joined by an assign are one net here, so a port driven through an
# assign is still found at the end of its chain.
text = g.read(args.netlist)
alias = {}


def net_of(name):
    while name in alias:
        name = alias[name]
    return name


for left, right in ASSIGN.findall(text):
    left, right = net_of(left.strip()), net_of(right.strip())
    if left != right:
        alias[left] = right

cells = []
loads = {}
drivers = {}
for match in INSTANCE.finditer(text):
    master, name = match.group(2), match.group(4).strip()
    if master in KEYWORDS:
        continue
    pins = {pin: net_of(net.strip()) for pin, net in PIN.findall(match.group(6)) if net}
    cells.append((master, name.lstrip(BACKSLASH), pins))
    for pin, net in pins.items():
        loads.setdefault(net, []).append((len(cells) - 1, pin))
        if pin in ("Y", "QN", "Q", "GCLK"):
            drivers[net] = (len(cells) - 1, pin)
scan_outputs = {}
for chain in range(CHAINS):
    scan_outputs.setdefault(net_of(f"{s.SCAN_OUT}[{chain}]"), []).append(chain)


def is_flop(index):
    return cells[index][0].startswith(("SDF", "DFF"))


def is_buffer(index):
    return cells[index][0].startswith(("BUF", "HB", "INV"))


if len(cells) != sum(counts.values()):
    g.stop(NAME, f"read {len(cells)} instances with their pins but counted {sum(counts.values())}")
flops = [index for index in range(len(cells)) if is_flop(index)]
g.say(NAME, f"indexed {len(cells)} instances, {len(flops)} flops and {len(alias)} assigns")

# Find each flop's clock
clock_of = {}
for clock in sorted(set(s.CHAIN_CLOCKS.values())):
    pending = [net_of(clock)]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for index, pin in loads.get(net, []):
            master, _, pins = cells[index]
            if is_flop(index) and pin == "CLK":
                clock_of.setdefault(index, set()).add(clock)
            elif master.startswith("ICG") and pin == "CLK" and "GCLK" in pins:
                pending.append(pins["GCLK"])
            elif is_buffer(index) and pin == "A" and "Y" in pins:
                pending.append(pins["Y"])


def clock_name(index):
    return "+".join(sorted(clock_of.get(index, []))) or "no clock"


# Trace each chain from its scan input
# Hold buffers and inverters may stand between one flop's QN and the next SI,
# so the search passes through them and counts the inverters.
def scan_loads(net):
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inverters = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        found += [("port", chain, inverters) for chain in scan_outputs.get(current, [])]
        for index, pin in loads.get(current, []):
            pins = cells[index][2]
            if is_flop(index) and pin == "SI":
                found.append(("flop", index, inverters))
            elif is_buffer(index) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inverters + cells[index][0].startswith("INV")))
    return found


traces = {}
on_chain = set()
for chain in range(CHAINS):
    members = []
    inverters = 0
    end = None
    problem = None
    net = net_of(f"{s.SCAN_IN}[{chain}]")
    while end is None and problem is None:
        targets = scan_loads(net)
        place = f"after {len(members)} flops at {cells[members[-1]][1] if members else net}"
        if not targets:
            problem = f"the trace breaks {place}"
            break
        if len(targets) > 1:
            problem = f"the trace branches to {len(targets)} scan inputs {place}"
            break
        kind, target, inversions = targets[0]
        inverters += inversions
        if kind == "port":
            end = target
        elif target in on_chain:
            problem = f"the trace comes to {cells[target][1]} a second time {place}"
        elif "QN" not in cells[target][2]:
            problem = f"the trace stops at {cells[target][1]}, whose QN is open"
        else:
            members.append(target)
            on_chain.add(target)
            net = cells[target][2]["QN"]
    traces[chain] = {"flops": members, "inverted": (len(members) + inverters) % 2 == 1, "end": end,
                     "problem": problem, "inverters": inverters}
lengths = [len(trace["flops"]) for trace in traces.values()]
g.say(NAME, f"traced {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")


# Hold each chain to the scan plan
def crossing_source(index):
    """The flop of another clock that drives a flop's D through buffers, if any."""
    net = cells[index][2].get("D")
    while net in drivers:
        source, _ = drivers[net]
        if is_flop(source):
            return source if clock_of.get(source) != clock_of.get(index) else None
        if not is_buffer(source):
            return None
        net = cells[source][2].get("A")
    return None


reasons = {chain: [] for chain in range(CHAINS)}
for chain, trace in traces.items():
    clock = s.CHAIN_CLOCKS[chain]
    if trace["problem"]:
        reasons[chain].append(trace["problem"])
    elif trace["end"] != chain:
        reasons[chain].append(f"{s.SCAN_IN}[{chain}] reaches {s.SCAN_OUT}[{trace['end']}] "
                              f"after {len(trace['flops'])} flops")
    strangers = [index for index in trace["flops"] if clock_of.get(index) != {clock}]
    if strangers:
        reasons[chain].append(f"{len(strangers)} flops not on {clock}, first {cells[strangers[0]][1]} "
                              f"on {clock_name(strangers[0])}")
    if trace["flops"] and trace["end"] is not None:
        source = crossing_source(trace["flops"][-1])
        if source is not None:
            reasons[chain].append(f"the chain ends on {cells[trace['flops'][-1]][1]}, the first stage of "
                                  f"a crossing from {clock_name(source)}")

plan = []
core = {chain: len(trace["flops"]) for chain, trace in traces.items()
        if s.CHAIN_CLOCKS[chain] == "clk" and not reasons[chain]}
if core:
    shortest = min(core, key=core.get)
    longest = max(core, key=core.get)
    spread = core[longest] - core[shortest]
    plan.append((spread <= args.spread,
                 f"{len(core)} whole chains on clk of {core[shortest]} (chain {shortest}) to {core[longest]} "
                 f"(chain {longest}) flops, {spread} apart, at most {args.spread} allowed"))
else:
    plan.append((False, "no whole chain on clk"))

resets = tuple(s.RESET_SYNCS)
for chain, clock in sorted(s.CHAIN_CLOCKS.items()):
    if clock == "clk":
        continue
    own = {index for index in flops if clock_of.get(index) == {clock} and not cells[index][1].startswith(resets)}
    missing = sorted(own - set(traces[chain]["flops"]))
    plan.append((not missing and bool(own),
                 f"chain {chain} holds {len(own) - len(missing)} of the {len(own)} flops on {clock} "
                 f"outside the reset synchronizers" + (f", first missing {cells[missing[0]][1]}" if missing else "")))

off_chain = [index for index in flops if index not in on_chain]
strays = [index for index in off_chain if not cells[index][1].startswith(resets)]
plan.append((not strays, f"{len(off_chain)} flops on no chain, {len(off_chain) - len(strays)} of them in the reset "
                         f"synchronizers" + (f", first other {cells[strays[0]][1]}" if strays else "")))
unclocked = [index for index in flops if len(clock_of.get(index, ())) != 1]
plan.append((not unclocked, f"{len(flops) - len(unclocked)} of {len(flops)} flops on exactly one of the chain clocks"
                            + (f", first other {cells[unclocked[0]][1]} on {clock_name(unclocked[0])}"
                               if unclocked else "")))

# Rename instances that share a name with a net
# Verilator refuses an instance and a net of one name, so the simulation reads
# a renamed copy.
declared = set(name.strip() for name in DECLARATION.findall(text))
taken = declared | {match.group(4).strip() for match in INSTANCE.finditer(text)}
renamed = 0


def rename(match):
    global renamed
    name = match.group(4).strip()
    if match.group(2) in KEYWORDS or name not in declared:
        return match.group(0)
    number = 0
    new = f"{name}_cell"
    while new in taken:
        number += 1
        new = f"{name}_cell{number}"
    taken.add(new)
    renamed += 1
    return "".join((*match.group(1, 2, 3), new, *match.group(5, 6), ");"))


simulated_netlist = os.path.join(args.folder, "netlist.v")
with open(simulated_netlist, "w") as channel:
    channel.write(INSTANCE.sub(rename, text))
g.say(NAME, f"renamed {renamed} instances that share a name with a net, in {simulated_netlist}")

# Build the testbench on the netlist
sources = [*g.model_files(args.cells), os.path.abspath(simulated_netlist), os.path.join(g.HERE, "scan_shift_tb.sv")]
options = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--x-initial", "unique", "--x-assign", "unique", *g.FAST_BUILD]
binary = g.verilate(NAME, args.model_folder or os.path.join(args.folder, "model"), "scan_shift_tb", sources, options)

# Run the shift
log = os.path.join(args.folder, "run.log")
g.say(NAME, f"shifting in test_mode with scan_en high, log in {log}")
status, lines, seconds = g.simulate(NAME, [binary, "+verilator+seed+1", f"+limit={scan_flops + 1}", "+period_ns=10"],
                                    log, args.timeout)
for line in lines:
    if line.startswith(f"{NAME}: ") and not SIMULATED.match(line):
        print(line, flush=True)
g.say(NAME, f"simulation took {seconds:.1f} s")
if status != 0:
    g.stop(NAME, f"the simulation exited with {status}, see {log}")
if f"{NAME}: simulated {CHAINS} chains" not in lines:
    g.stop(NAME, f"the testbench did not finish, see {log}")

# Compare each scan output with the trace that ends on it
into = {trace["end"]: chain for chain, trace in traces.items() if trace["end"] is not None}
simulated = {}
for line in lines:
    match = SIMULATED.match(line)
    if match:
        simulated[int(match.group(1))] = match.group(2)
bits = 0
for chain in range(CHAINS):
    trace = traces.get(into.get(chain))
    result = simulated.get(chain)
    whole = WHOLE.match(result) if result else None
    if result is None:
        reasons[chain].append("no simulation result")
    elif BROKEN.match(result):
        reasons[chain].append(f"simulation: {result}")
    elif whole is None:
        reasons[chain].append(f"unparsed simulation result '{result}'")
    else:
        length, origin, _, polarity, wrong, compared = whole.groups()
        length, wrong, compared = int(length), int(wrong), int(compared)
        bits += compared
        if trace is None:
            reasons[chain].append(f"simulated {length} flops, but no traced chain ends on {s.SCAN_OUT}[{chain}]")
        elif length != len(trace["flops"]):
            traced = len(trace["flops"])
            reasons[chain].append(f"simulated {length} flops, traced {traced}, "
                                  f"{abs(length - traced)} {'more' if length > traced else 'fewer'}")
        elif (polarity == "inverted") != trace["inverted"]:
            reasons[chain].append(f"scan_out {polarity}, but {length} flops and {trace['inverters']} inverters "
                                  f"leave it {'inverted' if trace['inverted'] else 'true'}")
        if origin is None:
            reasons[chain].append(f"no walking one reached {s.SCAN_OUT}[{chain}]")
        elif int(origin) != chain:
            reasons[chain].append(f"{s.SCAN_OUT}[{chain}] carries the patterns of {s.SCAN_IN}[{origin}]")
        if wrong:
            reasons[chain].append(f"{wrong} of {compared} bits wrong")

# Report each chain and the plan
for chain in range(CHAINS):
    trace = traces[chain]
    clock = s.CHAIN_CLOCKS[chain]
    if reasons[chain]:
        g.say(NAME, f"FAIL chain {chain} on {clock}: {'; '.join(reasons[chain])}")
    else:
        g.say(NAME, f"PASS chain {chain} on {clock}: {len(trace['flops'])} flops traced and simulated, "
                    f"scan_out {'inverted' if trace['inverted'] else 'true'}")
for holds, rule in plan:
    g.say(NAME, f"{'PASS' if holds else 'FAIL'} plan: {rule}")

failed = [chain for chain in range(CHAINS) if reasons[chain]]
broken_plan = [rule for holds, rule in plan if not holds]
if failed or broken_plan:
    g.say(NAME, f"FAIL, {len(failed)} of {CHAINS} chains and {len(broken_plan)} of {len(plan)} plan rules")
    sys.exit(1)
g.say(NAME, f"PASS, {CHAINS} chains traced and flushed, all {scan_flops} scan flops on them, {bits} bits compared")
