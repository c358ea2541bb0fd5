# GDS stream

import os
import re
import sys

import klayout.db as kdb

flow_dir = os.environ["FLOW_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
top = os.environ["TOP"]
def_file = f"{flow_dir}/final.def"
gds_file = f"{flow_dir}/final.gds"

# Macros without layout
EMPTY_ALLOWED = re.compile(r"fakeram")

# Load the platform's technology and layer map
tech = kdb.Technology()
tech.load(f"{platform_dir}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefdef = options.lefdef_config

# Name the LEFs by absolute path
# The platform's .lyt names its technology LEF relative to the DEF's folder, and
# a DEF read from anywhere else loses its vias with only a warning.
lefdef.lef_files = [os.environ["TECH_LEF"], *os.environ["SC_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]
for lef in lefdef.lef_files:
    if not os.path.exists(lef):
        sys.exit(f"gds: no LEF {lef}")

# Leave out blockages and fences
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

print(f"gds: reading {def_file}", flush=True)
layout = kdb.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    sys.exit(f"gds: {def_file} has no cell {top}")

# Empty the cells that came from LEF
# Each is filled again from the kit's GDS, while the vias that the DEF's own
# rules made keep their geometry.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the standard-cell layouts
cell_gds = []
for lef in os.environ["SC_LEFS"].split():
    name = os.path.basename(lef).replace("_1x", "").replace(".lef", ".gds")
    cell_gds.append(f"{platform_dir}/gds/{name}")
for gds in cell_gds:
    if not os.path.exists(gds):
        sys.exit(f"gds: no cell layout {gds}")
    print(f"gds: merging {gds}", flush=True)
    layout.read(gds)

# Keep only the top cell's tree
stream = kdb.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top_index))

# Check every cell
errors = 0
empty = []
for cell in stream.each_cell():
    if cell.name == top:
        continue
    if cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
    if cell.is_empty():
        if EMPTY_ALLOWED.search(cell.name):
            empty.append(cell.name)
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
for name in empty:
    print(f"gds: {name} stays empty, as the kit has no layout for it")

# Check that the vias came through
# A lost technology LEF leaves the via layers empty.
top_cell = stream.top_cell()
via_layers = {f"V{n}": stream.find_layer(21 if n == 1 else 10 * n + 5, 0) for n in range(1, 8)}
cuts = dict.fromkeys(via_layers, 0)
for inst in top_cell.each_inst():
    if not inst.cell.name.startswith("VIA_"):
        continue
    for name, index in via_layers.items():
        if index is not None and not inst.cell.shapes(index).is_empty():
            cuts[name] += inst.size()
for name, count in cuts.items():
    print(f"gds: {name} {count} vias")
    if count == 0:
        print(f"gds: ERROR no vias on {name}")
        errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, {gds_file} not written")
stream.write(gds_file)
print(f"gds: wrote {gds_file}")
