# Floorplan

import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as s

flow_dir = os.environ["FLOW_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]

# Read the netlist
tech = Tech()
for lef in [os.environ["TECH_LEF"], *os.environ["SC_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.evalTclString(f"source {platform_dir}/liberty_suppressions.tcl")
for lib in [*os.environ["LIB_SEQ_SS"].split(), *os.environ["LIB_COMB_SS"].split(), *os.environ["MACRO_LIBS"].split()]:
    tech.readLiberty(lib)
design.readVerilog(f"{flow_dir}/synth.v")
design.link(os.environ["TOP"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def snap(value, grid=s.GRID):
    return math.ceil(value / grid - 1e-9) * grid


def master_area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def find_master(name):
    master = design.getDb().findMaster(name)
    if master is None:
        sys.exit(f"floorplan: no master {name}")
    return master


def tcl(command):
    design.evalTclString(command)


# Find the macros
macros = s.find_macros(block)
missing = [name for name in s.MACRO_MASTERS if name not in macros]
if missing:
    sys.exit(f"floorplan: no instance for {' '.join(missing)}")
for name, inst in macros.items():
    if inst.getMaster().getName() != s.MACRO_MASTERS[name]:
        sys.exit(f"floorplan: {name} is {inst.getMaster().getName()}, not {s.MACRO_MASTERS[name]}")
    print(f"floorplan: {name} is {inst.getName()}")
placed = {inst.getName() for inst in macros.values()}
others = [inst.getName() for inst in block.getInsts() if inst.isBlock() and inst.getName() not in placed]
if others:
    sys.exit(f"floorplan: macros not in the plan: {' '.join(others)}")

# Size the core
# Flops grow to their scan twins, and the tree and hold repair add cells that
# synthesis does not have, so both are counted before utilisation is applied.
cell_area = 0.0
macro_area = 0.0
scan_growth = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += master_area(master)
        continue
    cell_area += master_area(master)
    if master.getName().startswith("DFFHQN"):
        twin = find_master(master.getName().replace("DFFHQN", "SDFH"))
        scan_growth += master_area(twin) - master_area(master)
added_area = s.ADDED_CELLS * master_area(find_master(s.ADDED_CELL_MASTER))
needed = (cell_area + scan_growth + added_area + macro_area) / s.UTILISATION
core = s.CORE_SIDE or snap(math.sqrt(needed))
die = core + 2 * s.CORE_MARGIN
print(f"floorplan: cells {cell_area:.0f} um2, scan growth {scan_growth:.0f} um2, "
      f"added cells {added_area:.0f} um2, macros {macro_area:.0f} um2")
print(f"floorplan: core {core:.2f} um square, {math.sqrt(needed):.2f} um at {s.UTILISATION:.0%}, "
      f"die {die:.2f} um")

# Make the die, rows and tracks
margin = s.CORE_MARGIN
tcl(f"initialize_floorplan -site {s.SITE} -die_area {{0 0 {die:.3f} {die:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {margin + core:.3f} {margin + core:.3f}}}")
tcl(f"source {platform_dir}/openRoad/make_tracks.tcl")


def place_macro(name, x, y, orientation):
    tcl(f"place_macro -macro_name {{{macros[name].getName()}}} -location {{{margin + x:.3f} {margin + y:.3f}}} "
        f"-orientation {orientation}")
    box = macros[name].getBBox()
    print(f"floorplan: {name} {orientation} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")


def size(name):
    master = macros[name].getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


# Place the state banks
# The pins lie on the left edge of the master, so the west bank of each pair is
# mirrored.
bank_width, bank_height = size(s.STATE_BANKS[0])
north_y = core - bank_height
pair_width = 2 * bank_width + s.CHANNEL_WIDTH
# Keep tap rows beside the outer banks
outer = s.EDGE_CLEARANCE + 2 * s.KEEP_OUT
pair_x = [outer, core - outer - pair_width]
channels = []
for pair, x in enumerate(pair_x):
    west, east = s.STATE_BANKS[2 * pair], s.STATE_BANKS[2 * pair + 1]
    place_macro(west, x, north_y, "MY")
    place_macro(east, x + bank_width + s.CHANNEL_WIDTH, north_y, "R0")
    channels.append((x + bank_width, x + bank_width + s.CHANNEL_WIDTH))

# Place the candidate banks
# The two keep-outs stay between them, because bank 1's pin rd_out[0] lies
# 48 nm above its lower edge, and with bank 1 stacked directly on bank 0 every
# wire to that pin broke M4 spacing to bank 0.
cand_width, cand_height = size(s.CANDIDATE_BANKS[0])
for n, name in enumerate(s.CANDIDATE_BANKS):
    place_macro(name, 0.0, n * (cand_height + 2 * s.KEEP_OUT), "MY")

# Place the lane map
lane_width, lane_height = size(s.LANE_MAP)
place_macro(s.LANE_MAP, core / 2 - lane_width / 2, 0.0, "MY")

# Place the link RAM and commit bank
link_width, link_height = size(s.LINK_RAM)
centre_y = lane_height + 2 * s.KEEP_OUT
place_macro(s.LINK_RAM, core / 2 - link_width, centre_y, "R0")
place_macro(s.COMMIT_BANK, core / 2, centre_y, "MY")

for inst in macros.values():
    inst.setPlacementStatus("FIRM")

# Cut rows around the macros and add taps
tcl(f"cut_rows -halo_width_x {s.KEEP_OUT} -halo_width_y {s.KEEP_OUT} -row_min_width {s.ROW_MIN_WIDTH}")
tcl(f"tapcell -distance {s.TAP_DISTANCE} -tapcell_master {s.TAP_MASTER} -endcap_master {s.TAP_MASTER}")

# Keep room for hold buffers at the macro pins
# Fixed fillers reserve the strip, and the placement stage removes them before
# legalising. A partial placement blockage would serve too, but the placer
# charges its area to every fence and finds the fences full.
buffer_area = master_area(find_master(s.HOLD_BUFFER_MASTER))
filler = find_master(s.HOLD_ROOM_MASTER)
site = filler.getWidth()
fillers = 0
for name, inst in macros.items():
    inputs = [mterm for mterm in inst.getMaster().getMTerms()
              if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    box = inst.getBBox()
    height = box.getDY() / dbu
    width = len(inputs) * s.HOLD_BUFFERS_PER_INPUT * buffer_area / (height * s.HOLD_STRIP_FILL)
    width = snap(width, site / dbu)
    if inst.getOrient() == "MY":
        x0 = box.xMax() + um(s.KEEP_OUT)
        x1 = x0 + um(width)
    else:
        x1 = box.xMin() - um(s.KEEP_OUT)
        x0 = x1 - um(width)
    for row in block.getRows():
        row_box = row.getBBox()
        if row_box.yMin() < box.yMin() or row_box.yMax() > box.yMax():
            continue
        start = row_box.xMin() + -(-(max(x0, row_box.xMin()) - row_box.xMin()) // site) * site
        sites = (min(x1, row_box.xMax()) - start) // site
        taken = round(sites * s.HOLD_STRIP_FILL)
        for k in range(taken):
            room = odb.dbInst_create(block, filler, f"hold_room_{fillers}")
            room.setOrient(row.getOrient())
            room.setLocation(start + (k * sites // taken) * site, row_box.yMin())
            room.setPlacementStatus("FIRM")
            fillers += 1
    print(f"floorplan: {name} hold strip {width:.3f} um for {len(inputs)} inputs")
print(f"floorplan: {fillers} fillers reserve {s.HOLD_STRIP_FILL:.0%} of the strips")

# Fence the pass-through stages
row_height = block.getRows()[0].getSite().getHeight() / dbu
fence_x = {"tex_stage1": (0.0, s.FENCE_WIDTH), "tex_stage2": (core - s.FENCE_WIDTH, core)}
for region_name, prefix in s.TEX_STAGES.items():
    region = odb.dbRegion_create(block, region_name)
    region.setRegionType("EXCLUSIVE")
    x0, x1 = fence_x[region_name]
    bottom = snap(north_y, row_height)
    odb.dbBox_create(region, um(margin + x0), um(margin + bottom), um(margin + x1), um(margin + core))
    group = odb.dbGroup_create(region, region_name)
    members = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
    if not members:
        sys.exit(f"floorplan: no instances under {prefix}")
    member_names = {inst.getName() for inst in members}

    # Fence the stage's clock gates
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        gclk = inst.findITerm("GCLK").getNet()
        loads = [iterm.getInst().getName() for iterm in gclk.getITerms() if iterm.isInputSignal()] if gclk else []
        if loads and all(load in member_names for load in loads):
            members.append(inst)
    for inst in members:
        group.addInst(inst)
    print(f"floorplan: {region_name} holds {len(members)} instances")


# Place pins
def bterms(prefix):
    found = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(prefix)]
    return sorted(found, key=lambda bterm: bit_order(bterm.getName()))


def bit_order(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def bus(name, low, high):
    names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return [block.findBTerm(n) for n in names]


def place_row(pins, side, start, end, layers):
    """Spread pins evenly from start to end along one side, alternating layers."""
    pins = [pin for pin in pins if pin is not None]
    pitch = (end - start) / max(len(pins), 1)
    for n, pin in enumerate(pins):
        offset = margin + start + (n + 0.5) * pitch
        if side == "north":
            location = (offset, die)
        elif side == "south":
            location = (offset, 0.0)
        elif side == "west":
            location = (0.0, offset)
        else:
            location = (die, offset)
        layer = layers[n % len(layers)]
        tcl(f"place_pin -pin_name {{{pin.getName()}}} -layer {layer} "
            f"-location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary")
    print(f"floorplan: {len(pins)} pins on the {side} edge from {start:.1f} to {end:.1f} um")


# Silence the pin snapping note
tcl("suppress_message PPL 70")
vertical = s.VERTICAL_PIN_LAYERS
horizontal = s.HORIZONTAL_PIN_LAYERS

# Traversal state bits above their banks
for pair, (channel_west, channel_east) in enumerate(channels):
    middle = (channel_west + channel_east) / 2
    spans = [(channel_west - bank_width, middle), (middle, channel_east + bank_width)]
    for half, (start, end) in enumerate(spans):
        bank = 2 * pair + half
        low, high = 128 * bank, 128 * bank + 127
        place_row(bus("intake_data", low, high), "north", start, end, vertical[:1])
        place_row(bus("resume_data", low, high), "north", start, end, vertical[1:])

# Other traversal bits between the pairs
centre_start = channels[0][1] + bank_width
centre_end = channels[1][0] - bank_width
place_row([block.findBTerm("intake_valid"), block.findBTerm("intake_ready"), *bus("intake_data", 512, 671)],
          "north", centre_start, centre_end, vertical[:1])
place_row([block.findBTerm("resume_valid"), block.findBTerm("resume_ready"), *bus("resume_data", 512, 589)],
          "north", centre_start, centre_end, vertical[1:])

# Pass-through bus at the height of the north macro row
place_row(bterms("tex_in_"), "west", north_y, core, horizontal)
place_row(bterms("tex_out_"), "east", north_y, core, horizontal)

# Shader interfaces on the south edge, either side of the lane map
lane_west = core / 2 - lane_width / 2
place_row(bterms("dispatch_"), "south", cand_width + s.EDGE_CLEARANCE, lane_west, vertical)
place_row(bterms("verdict_"), "south", lane_west + lane_width, core - s.EDGE_CLEARANCE, vertical)

# Clocks, resets, test and register port on the east edge below the bus
# The core clock's pin is the highest, about level with the middle of its
# sinks, so its trunk runs straight west with one buffer on the way.
east_pins = [bterm for bterm in bterms("reg_") if bterm.getName() not in ("reg_clk", "reg_rst_n")]
east_pins += [block.findBTerm(name) for name in ("reg_rst_n", "reg_clk")]
east_pins += bterms("scan_out") + bterms("scan_in")
east_pins += [block.findBTerm(name) for name in ("test_mode", "scan_en", "rst_n", "clk")]
place_row(east_pins, "east", s.EDGE_CLEARANCE, north_y - s.EDGE_CLEARANCE, horizontal)

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED")]
if unplaced:
    sys.exit(f"floorplan: pins left unplaced: {' '.join(unplaced[:10])}")

# Connect supplies
tcl("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
tcl("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
tcl("global_connect")

design.writeDb(f"{flow_dir}/floorplan.odb")
print(f"floorplan: wrote {flow_dir}/floorplan.odb")
