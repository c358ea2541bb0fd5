# Floorplan and scan check

import argparse
import os
import shutil
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    # OpenDB lives inside OpenROAD, so a plain interpreter hands over to it
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("floorplan_check: openroad is not installed")
    os.execv(openroad, [openroad, "-python", "-exit", "-no_init", os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import settings as s

parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
parser.add_argument("odb", help="placed database")
parser.add_argument("--rotate", metavar="INSTANCE", action="append", default=[],
                    help="turn this macro by 180 degrees before checking, to show that the check fails")
parser.add_argument("--move-pin", metavar="PORT", action="append", default=[],
                    help="move this pin to the opposite edge before checking, to show that the check fails")
args = parser.parse_args()

if not os.path.exists(args.odb):
    sys.exit(f"floorplan_check: no database {args.odb}")
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

failures = []


def report(name, passed, detail):
    print(f"floorplan_check: {'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


def width(box):
    return box.getDX() if hasattr(box, "getDX") else box.dx()


def height(box):
    return box.getDY() if hasattr(box, "getDY") else box.dy()


def area(box):
    return width(box) * height(box) / dbu / dbu


def overlap(a, b):
    x = min(a[2], b[2]) - max(a[0], b[0])
    y = min(a[3], b[3]) - max(a[1], b[1])
    return max(x, 0) * max(y, 0)


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def side_of(box):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


# Apply the requested faults
for name in args.rotate:
    inst = s.find_macros(block).get(name) or block.findInst(name)
    if inst is None:
        sys.exit(f"floorplan_check: no instance {name}")
    x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R180")
    inst.setLocation(x, y)
    print(f"floorplan_check: fault: {name} turned to R180")
for name in args.move_pin:
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"floorplan_check: no port {name}")
    for bpin in bterm.getBPins():
        shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
        for box in list(bpin.getBoxes()):
            odb.dbBox_destroy(box)
        for layer, x0, y0, x1, y1 in shapes:
            odb.dbBox_create(bpin, layer, x0, die.yMax() - y1, x1, die.yMax() - y0)
    print(f"floorplan_check: fault: {name} moved to the opposite edge")

insts = list(block.getInsts())
macros = s.find_macros(block)

# Utilisation
used = sum(area(inst.getBBox()) for inst in insts if inst.getMaster().getType() != "CORE_SPACER")
utilisation = used / area(core)
report("utilisation", abs(utilisation - s.UTILISATION) <= 0.06,
       f"{utilisation:.1%} of {area(core):.0f} um2 for a target of {s.UTILISATION:.0%}")
square = abs(width(core) - height(core)) <= s.GRID * dbu
report("outline", square, f"core {um(width(core)):.2f} by {um(height(core)):.2f} um, "
       f"die {um(width(die)):.2f} by {um(height(die)):.2f} um")

# Placement
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
report("placed", not unplaced, f"{len(insts)} instances, {len(unplaced)} unplaced")

# Macros
missing = [name for name in s.MACRO_MASTERS if name not in macros]
wrong = [name for name, master in s.MACRO_MASTERS.items()
         if name in macros and macros[name].getMaster().getName() != master]
planned = {inst.getName() for inst in macros.values()}
extra = [inst.getName() for inst in insts if inst.isBlock() and inst.getName() not in planned]
report("macros", not (missing or wrong or extra),
       f"{len(macros)} found, missing {missing or 'none'}, wrong master {wrong or 'none'}, "
       f"not in the plan {extra or 'none'}")

grid = block.getTech().getManufacturingGrid()
for name, inst in sorted(macros.items()):
    box = inst.getBBox()
    orient = inst.getOrient()
    report(f"orientation {name}", orient in s.ORIENTATIONS, f"{orient}")
    report(f"grid {name}", box.xMin() % grid == 0 and box.yMin() % grid == 0,
           f"origin ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) um")

    # Flush with the core edge or well clear of it
    gaps = {
        "west": box.xMin() - core.xMin(),
        "east": core.xMax() - box.xMax(),
        "south": box.yMin() - core.yMin(),
        "north": core.yMax() - box.yMax(),
    }
    bad = {side: um(gap) for side, gap in gaps.items() if gap != 0 and gap < s.EDGE_CLEARANCE * dbu}
    report(f"edge clearance {name}", not bad,
           ", ".join(f"{side} {um(gap):.2f}" for side, gap in gaps.items()) + " um")

    # Pin edge facing free core
    master = inst.getMaster()
    pin_edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        for mpin in mterm.getMPins():
            for pin_box in mpin.getGeometry():
                pin_edges.add("west" if pin_box.xMin() == 0 else "east" if pin_box.xMax() == master.getWidth() else "other")
    edge = {"R0": "west", "MY": "east"}.get(orient, "other") if pin_edges == {"west"} else "other"
    depth = int((s.KEEP_OUT + 4.0) * dbu)
    if edge == "west":
        front = (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax())
    elif edge == "east":
        front = (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax())
    else:
        front = None
    blocked = []
    if front is not None:
        if front[0] < core.xMin() or front[2] > core.xMax():
            blocked.append("core edge")
        blocked += [other for other, other_inst in macros.items()
                    if other != name and overlap(front, box_of(other_inst)) > 0]
    report(f"facing {name}", front is not None and not blocked,
           f"pins on the {edge} edge" + (f", blocked by {', '.join(blocked)}" if blocked else ""))

    # Keep-out ring free of cells other than taps
    ring = int(s.KEEP_OUT * dbu)
    halo = (box.xMin() - ring, box.yMin() - ring, box.xMax() + ring, box.yMax() + ring)
    intruders = [other.getName() for other in insts
                 if not other.isBlock() and other.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP")
                 and not other.getName().startswith(("TAP_", "PHY_"))
                 and overlap(halo, box_of(other)) > 0]
    report(f"keep-out {name}", not intruders,
           f"{len(intruders)} cells within {s.KEEP_OUT} um" + (f", first {intruders[0]}" if intruders else ""))

    # Room for hold buffers in front of the pins
    inputs = [mterm for mterm in master.getMTerms() if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL"]
    buffer = block.getDb().findMaster(s.HOLD_BUFFER_MASTER)
    needed = len(inputs) * s.HOLD_BUFFERS_PER_INPUT * buffer.getWidth() * buffer.getHeight() / dbu / dbu
    if front is not None:
        strip_width = needed / (um(box.getDY()) * s.HOLD_STRIP_FILL)
        if edge == "west":
            strip = (box.xMin() - ring - int(strip_width * dbu), box.yMin(), box.xMin() - ring, box.yMax())
        else:
            strip = (box.xMax() + ring, box.yMin(), box.xMax() + ring + int(strip_width * dbu), box.yMax())
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1]) / dbu / dbu
        filled = sum(overlap(strip, box_of(other)) for other in insts if not other.isBlock()) / dbu / dbu
        free = strip_area - filled
        report(f"hold room {name}", free >= needed,
               f"{free:.1f} um2 free beside the pins for {len(inputs)} inputs, {needed:.1f} um2 needed")

# Macros must not overlap
boxes = sorted((name, box_of(inst)) for name, inst in macros.items())
overlaps = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:] if overlap(box_a, box_b) > 0]
report("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")

# State banks face each other across their channels
banks = [macros.get(name) for name in s.STATE_BANKS]
if all(banks):
    pairs_ok = []
    for pair in range(2):
        west, east = banks[2 * pair], banks[2 * pair + 1]
        channel = um(east.getBBox().xMin() - west.getBBox().xMax())
        pairs_ok.append(west.getOrient() == "MY" and east.getOrient() == "R0"
                        and abs(channel - s.CHANNEL_WIDTH) < 1.0)
        report(f"channel {pair}", pairs_ok[-1],
               f"{west.getOrient()} and {east.getOrient()}, {channel:.2f} um apart")
north_y = min(bank.getBBox().yMin() for bank in banks if bank) if any(banks) else core.yMax()

# Fences
for region_name, prefix in s.TEX_STAGES.items():
    region = block.findRegion(region_name)
    if region is None:
        report(f"fence {region_name}", False, "no region")
        continue
    fence = region.getBoundaries()[0]
    fence_box = (fence.xMin(), fence.yMin(), fence.xMax(), fence.yMax())
    members = [inst for inst in insts if inst.getName().startswith(prefix) and inst.getMaster().getName().startswith("SDF")]
    outside = [inst.getName() for inst in members if overlap(fence_box, box_of(inst)) < area(inst.getBBox()) * dbu * dbu]
    report(f"fence {region_name}", region.getRegionType() == "EXCLUSIVE" and members and not outside,
           f"{len(members)} flops, {len(outside)} outside the fence")

# Pin sides
prefixes = sorted(s.PIN_SIDES, key=len, reverse=True)
wrong_side = []
wrong_layer = []
top_layer = block.getTech().findLayer(s.TOP_SIGNAL_LAYER).getRoutingLevel()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    expected = next((s.PIN_SIDES[prefix] for prefix in prefixes if name.startswith(prefix)), None)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_layer:
                wrong_layer.append(name)
            side = side_of(box)
            height_ok = True
            if name.startswith("tex_"):
                height_ok = box.yMin() >= north_y
            elif expected == "east":
                height_ok = box.yMax() <= north_y
            if side != expected or not height_ok:
                wrong_side.append(f"{name} on the {side}")
report("pin sides", not wrong_side,
       f"{block.getBTerms().__len__()} ports" + (f", {len(wrong_side)} misplaced, first {wrong_side[0]}" if wrong_side else ""))

# Traversal state bits above their banks
misordered = []
if all(banks):
    for n, bank in enumerate(banks):
        box = bank.getBBox()
        channel_side = box.xMax() if bank.getOrient() == "MY" else box.xMin()
        span = (min(box.xMin(), channel_side) - int(s.CHANNEL_WIDTH * dbu), max(box.xMax(), channel_side) + int(s.CHANNEL_WIDTH * dbu))
        for bus in ("intake_data", "resume_data"):
            for bit in range(128 * n, 128 * n + 128):
                bterm = block.findBTerm(f"{bus}[{bit}]")
                if bterm is None:
                    continue
                x = bterm.getBBox().xCenter()
                if not span[0] <= x <= span[1]:
                    misordered.append(f"{bus}[{bit}]")
report("bank order", not misordered,
       f"state bits of each bank above it and its channel" + (f", {len(misordered)} elsewhere, first {misordered[0]}" if misordered else ""))

# Routing layers
report("layers", not wrong_layer and block.getMaxRoutingLayer() <= top_layer,
       f"signal routing up to level {block.getMaxRoutingLayer()}, {s.TOP_SIGNAL_LAYER} is level {top_layer}, "
       f"{len(wrong_layer)} pins above it")
high_wires = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_layer:
            high_wires.append(net.getName())
            break
report("signal wires", not high_wires, f"{len(high_wires)} signal nets above {s.TOP_SIGNAL_LAYER}")


# Scan chains
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB", "INV"))


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF"))


def loads_through_buffers(net):
    """Input pins and ports that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        found += [bterm for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
            else:
                found.append(iterm)
    return found


def clock_of(flop):
    net = flop.findITerm("CLK").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        source = inst.findITerm(pin)
        net = source.getNet() if source is not None else None
    return None


def driving_flop(net):
    while net is not None:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if is_flop(inst):
            return inst
        if not is_buffer(inst):
            return None
        net = inst.findITerm("A").getNet()
    return None


on_chain = set()
lengths = {}
chain_problems = []
for chain, clock in sorted(s.CHAIN_CLOCKS.items()):
    bterm = block.findBTerm(f"{s.SCAN_IN}[{chain}]")
    net = bterm.getNet() if bterm else None
    flops = []
    end = None
    while net is not None and end is None:
        targets = [load for load in loads_through_buffers(net)
                   if (isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI")
                   or (isinstance(load, odb.dbBTerm) and load.getName() == f"{s.SCAN_OUT}[{chain}]")]
        if len(targets) != 1:
            chain_problems.append(f"chain {chain} branches or breaks after {len(flops)} flops")
            break
        target = targets[0]
        if isinstance(target, odb.dbBTerm):
            end = target
            break
        flop = target.getInst()
        if flop.getName() in on_chain or len(flops) > len(insts):
            chain_problems.append(f"chain {chain} loops at {flop.getName()}")
            break
        flops.append(flop)
        on_chain.add(flop.getName())
        net = flop.findITerm("QN").getNet()
    lengths[chain] = len(flops)
    if end is None:
        continue
    clocks = {clock_of(flop) for flop in flops}
    if clocks != {clock}:
        chain_problems.append(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}, not {clock}")
    if flops:
        last = flops[-1]
        source = driving_flop(last.findITerm("D").getNet())
        if source is not None and clock_of(source) != clock:
            chain_problems.append(f"chain {chain} ends on the crossing's first stage {last.getName()}")
report("chains", not chain_problems and len(lengths) == len(s.CHAIN_CLOCKS),
       f"{len(lengths)} chains, lengths {' '.join(str(lengths[c]) for c in sorted(lengths))}"
       + (f"; {chain_problems[0]}" if chain_problems else ""))

core_lengths = [lengths[c] for c, clock in s.CHAIN_CLOCKS.items() if clock == "clk" and c in lengths]
spread = max(core_lengths) - min(core_lengths) if core_lengths else 0
report("chain balance", core_lengths and spread <= s.CHAIN_BALANCE,
       f"clk chains from {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops")

off_chain = [inst.getName() for inst in insts if is_flop(inst) and inst.getName() not in on_chain]
not_sync = [name for name in off_chain if not name.startswith(tuple(s.RESET_SYNCS))]
report("scan coverage", not not_sync,
       f"{len(on_chain)} flops on chains, {len(off_chain)} off them"
       + (f", first that is no reset synchronizer {not_sync[0]}" if not_sync else ", all reset synchronizers"))

# Summary
if failures:
    print(f"floorplan_check: {len(failures)} checks failed: {', '.join(failures)}")
    sys.exit(1)
print("floorplan_check: all checks passed")
