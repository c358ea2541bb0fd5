# Scan chain cut for the fault run

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim as g

NAME = "cut_chain"
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
FOLLOW = ("BUF", "HB", "INV")
BACKSLASH = "\\"

parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain cut in its middle.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5)
args = parser.parse_args()

if not os.path.exists(args.netlist):
    g.stop(NAME, f"no netlist {args.netlist}")
text = g.read(args.netlist)

# Index every instance by the nets on its pins
instances = []
loads = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {}
    for pin in PIN.finditer(body):
        if pin.group(2) is not None:
            pins[pin.group(1)] = (pin.group(2).strip(), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
    instances.append((master, name, pins))
    for pin, (net, _, _) in pins.items():
        loads.setdefault(net, []).append((len(instances) - 1, pin))

# Walk the chain from its scan input
# Hold buffers and inverters may stand between one flop's QN and the next SI,
# so the search passes through them, breadth first.
def next_flop(net):
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop(0)
        if current in visited:
            continue
        visited.add(current)
        for index, pin in loads.get(current, []):
            if instances[index][0].startswith("SDF") and pin == "SI":
                return index
        for index, pin in loads.get(current, []):
            if instances[index][0].startswith(FOLLOW) and pin == "A" and "Y" in instances[index][2]:
                pending.append(instances[index][2]["Y"][0])
    return None


chain = []
flop = next_flop(f"scan_in[{args.chain}]")
while flop is not None and flop not in chain and "QN" in instances[flop][2]:
    chain.append(flop)
    flop = next_flop(instances[flop][2]["QN"][0])
if len(chain) < 3:
    g.stop(NAME, f"found {len(chain)} flops on chain {args.chain} from scan_in[{args.chain}]")

# Feed the middle flop its own QN
master, name, pins = instances[chain[len(chain) // 2]]
old, start, end = pins["SI"]
own = pins["QN"][0]
replacement = own + " " if own.startswith("\\") else own
text = text[:start] + replacement + text[end:]
with open(args.output, "w") as channel:
    channel.write(text)
g.say(NAME, f"cut chain {args.chain} of {len(chain)} flops at flop {len(chain) // 2} ({name.lstrip(BACKSLASH)}), "
            f"whose SI takes its own QN in place of {old}")
g.say(NAME, f"wrote {args.output}")
