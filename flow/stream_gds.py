# ============================================================================
# stream_gds.py  Routed DEF to GDS with the kit's cell layouts
# ============================================================================

import os
import sys

import pya

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
# The platform's .lyt supplies the layer map. Its LEF path is relative and
# would be resolved from the DEF's folder, which drops every via with only a
# warning, so the LEFs are named here by absolute path.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    *(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")),
    os.path.join(lef_dir, "fakeram_256x128.lef"),
    os.path.join(lef_dir, "fakeram_256x64.lef"),
]
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions would land on a layer number that the kit
# does not use, so they are left out.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The reader fills each cell from its LEF outline and pins. Those are emptied
# so that the kit's GDS below gives every cell its real layout. Vias keep
# the geometry that the reader made for them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Only the design's own tree is written, which drops the unused kit cells.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAMs have no layout in the kit and stay empty black boxes. Any other
# empty cell is a fault.
missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and not cell.name.startswith("fakeram_")]
orphans = [cell.name for cell in result.each_cell()
           if cell.name != top and cell.parent_cells() == 0]
for name in missing:
    print(f"stream_gds: {name} has no layout in the kit's GDS")
for name in orphans:
    print(f"stream_gds: {name} is not placed under {top}")

result.write(gds_file)
print(f"stream_gds: {result.cells()} cells written to {gds_file}")
sys.exit(1 if missing or orphans else 0)
