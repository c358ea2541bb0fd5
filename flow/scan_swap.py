# Scan swap

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as s

flow_dir = os.environ["FLOW_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{flow_dir}/pdn.odb")
block = design.getBlock()
db = design.getDb()

scan_enable = block.findBTerm(s.SCAN_ENABLE).getNet()
if scan_enable is None:
    sys.exit(f"scan_swap: port {s.SCAN_ENABLE} drives no net")


def is_reset_sync(inst):
    return any(inst.getName().startswith(prefix) for prefix in s.RESET_SYNCS)


# Swap each flop for its scan twin
# SI is tied to the flop's own QN until stitching, because a shared tie net
# would pull every flop towards one cell in global placement.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
swapped = 0
for inst in flops:
    if is_reset_sync(inst):
        continue
    name = inst.getName()
    twin = db.findMaster(inst.getMaster().getName().replace("DFFHQN", "SDFH"))
    if twin is None:
        sys.exit(f"scan_swap: no scan twin for {inst.getMaster().getName()}")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    group = inst.getGroup()
    odb.dbInst_destroy(inst)

    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    if nets["QN"] is not None:
        scan_flop.findITerm("SI").connect(nets["QN"])
    if group is not None:
        group.addInst(scan_flop)
    swapped += 1
kept = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
print(f"scan_swap: swapped {swapped} flops, kept {len(kept)} reset synchronizer flops")

# Check the flops left off scan
others = [inst.getName() for inst in kept if not is_reset_sync(inst)]
if others:
    sys.exit(f"scan_swap: {len(others)} flops have no scan twin, first {others[0]}")

# Open every clock gate in shift
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
for gate in gates:
    se = gate.findITerm("SE")
    se.disconnect()
    se.connect(scan_enable)
print(f"scan_swap: {len(gates)} clock gates enabled by {s.SCAN_ENABLE}")

# Drop unused tie cells
removed = 0
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    net = inst.findITerm("L" if inst.getMaster().getName().startswith("TIELO") else "H").getNet()
    if net is None or (len(net.getITerms()) == 1 and len(net.getBTerms()) == 0):
        if net is not None:
            odb.dbNet_destroy(net)
        odb.dbInst_destroy(inst)
        removed += 1
print(f"scan_swap: removed {removed} idle tie cells")

design.evalTclString("global_connect")
design.writeDb(f"{flow_dir}/scan_swap.odb")
print(f"scan_swap: wrote {flow_dir}/scan_swap.odb")
