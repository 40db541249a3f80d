# GDS merge with cell layouts
import os
import sys

import pya

design = os.environ["DESIGN"]
final_dir = os.path.join(os.environ["BUILD_DIR"], "final")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_cell = "RM_IHPSG13_1P_64x64_c2_bm_bist"
cell_layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", sram_cell + ".gds"),
]

# Set up the DEF reader
# LEF paths are given in full, because the technology file finds them from the DEF's
# folder otherwise and the vias would go missing with only a warning. The map file puts
# pins on datatype 2 and their labels on datatype 25, as the kit's decks read them.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", sram_cell + ".lef"),
]

# Read the routed layout
layout = pya.Layout()
layout.read(os.path.join(final_dir, design + ".def"), options)
top = layout.cell(design)
print(f"gds: read {design}.def, {top.child_instances()} instances")

# Empty the cell abstracts
# Each cell that the DEF places holds its LEF shapes so far. Vias stay as they are.
placed = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA"):
        cell.clear()
        placed.add(cell.name)

# Read the cell layouts into the same cells
for path in cell_layouts:
    layout.read(path)
    print(f"gds: merged {os.path.basename(path)}")

# Drop cells the design does not use
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

# Drop layers without a GDS number
# Outlines, blockages and regions from the DEF reader have names only.
for index in layout.layer_indexes():
    if layout.get_info(index).layer < 0:
        layout.delete_layer(index)

# Check that every placed cell has a layout
empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
if empty:
    print(f"gds: {len(empty)} cells have no layout, first {empty[0]}")
    sys.exit(1)

# Write
# Fill is added to a copy of this layout, which becomes the final GDS.
output = os.path.join(final_dir, design + "_unfilled.gds")
layout.write(output)
print(f"gds: wrote {output}, {len(placed)} cell masters, {len(list(layout.layer_indexes()))} layers")
