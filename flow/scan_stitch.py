# Scan stitching

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as s

flow_dir = os.environ["FLOW_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{flow_dir}/global_place.odb")
block = design.getBlock()


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF"))


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def is_inverter(inst):
    return inst.getMaster().getName().startswith("INV")


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


# Find each flop's clock
domain = {}
for clock in sorted(set(s.CHAIN_CLOCKS.values())):
    pending = [block.findBTerm(clock).getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = iterm.getMTerm().getName()
            if is_flop(inst) and name == "CLK":
                domain[inst.getName()] = clock
            elif inst.getMaster().getName().startswith("ICG") and name == "CLK":
                pending.append(inst.findITerm("GCLK").getNet())
            elif is_buffer(inst) or is_inverter(inst):
                pending += [out.getNet() for out in outputs(inst)]

flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
unclocked = [inst.getName() for inst in flops if inst.getName() not in domain]
if unclocked:
    sys.exit(f"scan_stitch: {len(unclocked)} scan flops on no chain clock, first {unclocked[0]}")


# Find the first stages of synchronizers
# A flop whose D comes straight from a flop of the other clock is a crossing's
# first stage, and no chain may end on one.
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if is_buffer(inst) or is_inverter(inst):
                return driver(inst.findITerm("A").getNet())
            return inst
    return None


first_stages = set()
for inst in flops:
    net = inst.findITerm("D").getNet()
    source = driver(net) if net is not None else None
    if source is not None and is_flop(source) and domain.get(source.getName()) not in (None, domain[inst.getName()]):
        first_stages.add(inst.getName())
print(f"scan_stitch: {len(first_stages)} flops receive a clock crossing")


def location(inst):
    x, y = inst.getLocation()
    return x, y


def serpentine(members, rows):
    """Order flops along rows of equal count, alternating direction."""
    members = sorted(members, key=lambda inst: location(inst)[1])
    per_row = -(-len(members) // rows)
    ordered = []
    for row in range(rows):
        band = sorted(members[row * per_row:(row + 1) * per_row], key=lambda inst: location(inst)[0])
        ordered += band if row % 2 == 0 else band[::-1]
    return ordered


def split(members, count):
    """Cut an ordered list into count pieces whose sizes differ by one at most."""
    size, extra = divmod(len(members), count)
    pieces = []
    start = 0
    for n in range(count):
        end = start + size + (1 if n < extra else 0)
        pieces.append(members[start:end])
        start = end
    return pieces


# Order the chains by location
chains = {}
core_chains = sorted(chain for chain, clock in s.CHAIN_CLOCKS.items() if clock == "clk")
core_flops = [inst for inst in flops if domain[inst.getName()] == "clk"]
side = int(round(len(core_chains) ** 0.5))
bands = split(sorted(core_flops, key=lambda inst: location(inst)[1]), side)
regions = []
for band in bands:
    regions += split(sorted(band, key=lambda inst: location(inst)[0]), side)
for chain, region in zip(core_chains, regions):
    chains[chain] = serpentine(region, 8)
for chain, clock in s.CHAIN_CLOCKS.items():
    if clock != "clk":
        chains[chain] = serpentine([inst for inst in flops if domain[inst.getName()] == clock], 2)

# Keep synchronizer first stages off the chain ends
for chain, members in chains.items():
    if members and members[-1].getName() in first_stages:
        for n in range(len(members) - 2, -1, -1):
            if members[n].getName() not in first_stages:
                members.append(members.pop(n))
                break


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    return bterm


# Stitch
# SDFH has only QN, so each chain inverts at every flop.
tie_nets = set()
for chain, members in sorted(chains.items()):
    if not members:
        sys.exit(f"scan_stitch: chain {chain} has no flops")
    scan_in = port_net(f"{s.SCAN_IN}[{chain}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{s.SCAN_IN}[{chain}]")
        scan_in.connect(net)
    for inst in members:
        si = inst.findITerm("SI")
        si.disconnect()
        si.connect(net)
        net = inst.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{inst.getName()}_QN")
            inst.findITerm("QN").connect(net)

    # Replace the tie-low driver of scan_out
    scan_out = port_net(f"{s.SCAN_OUT}[{chain}]")
    if scan_out.getNet() is not None:
        tie_nets.add(scan_out.getNet().getName())
        scan_out.disconnect()
    scan_out.connect(net)
    print(f"scan_stitch: chain {chain} on {s.CHAIN_CLOCKS[chain]}: {len(members)} flops, "
          f"{members[0].getName()} to {members[-1].getName()}")

# Remove unused tie cells
for name in tie_nets:
    net = block.findNet(name)
    if net is None or net.getBTerms():
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads:
        continue
    for iterm in net.getITerms():
        odb.dbInst_destroy(iterm.getInst())
    odb.dbNet_destroy(net)
    print(f"scan_stitch: removed tie cell on {name}")

design.writeDb(f"{flow_dir}/scan_stitch.odb")
print(f"scan_stitch: wrote {flow_dir}/scan_stitch.odb")
