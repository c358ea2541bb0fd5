# Scan chain faults for the fault run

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

parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain cut in its middle, "
                                             "or with the scan inputs of two chains swapped.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--swap-with", type=int, metavar="CHAIN",
                    help="swap the SI nets of the middle flop of --chain and the flop at the same depth of CHAIN")
args = parser.parse_args()
if args.swap_with == args.chain:
    g.stop(NAME, f"chain {args.chain} cannot swap with itself")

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


def walk(number):
    members = []
    flop = next_flop(f"scan_in[{number}]")
    while flop is not None and flop not in members and "QN" in instances[flop][2]:
        members.append(flop)
        flop = next_flop(instances[flop][2]["QN"][0])
    if len(members) < 3:
        g.stop(NAME, f"found {len(members)} flops on chain {number} from scan_in[{number}]")
    return members


def connect(text, changes):
    """Put new nets on pins, given as (start, end, net) spans of the text."""
    for start, end, net in sorted(changes, reverse=True):
        text = text[:start] + (net + " " if net.startswith(BACKSLASH) else net) + text[end:]
    return text


chain = walk(args.chain)

# Swap the scan inputs of two flops at equal depth
# Each chain then runs into the other's tail, so both end on the wrong
# scan_out while the total of flops stays the same.
if args.swap_with is not None:
    other = walk(args.swap_with)
    depth = min(len(chain), len(other)) // 2
    first, second = instances[chain[depth]], instances[other[depth]]
    _, first_start, first_end = first[2]["SI"]
    _, second_start, second_end = second[2]["SI"]
    text = connect(text, [(first_start, first_end, second[2]["SI"][0]), (second_start, second_end, first[2]["SI"][0])])
    with open(args.output, "w") as channel:
        channel.write(text)
    g.say(NAME, f"swapped the SI nets of flop {depth} of chain {args.chain} ({first[1].lstrip(BACKSLASH)}) "
                f"and flop {depth} of chain {args.swap_with} ({second[1].lstrip(BACKSLASH)})")
    g.say(NAME, f"wrote {args.output}")
    sys.exit(0)

# Feed the middle flop its own QN
master, name, pins = instances[chain[len(chain) // 2]]
old, start, end = pins["SI"]
text = connect(text, [(start, end, pins["QN"][0])])
with open(args.output, "w") as channel:
    channel.write(text)
g.say(NAME, f"cut chain {args.chain} of {len(chain)} flops at flop {len(chain) // 2} ({name.lstrip(BACKSLASH)}), "
            f"whose SI takes its own QN in place of {old}")
g.say(NAME, f"wrote {args.output}")
