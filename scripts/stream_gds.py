import os
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
memories = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# The platform's technology leaves its LEF list empty and would resolve one
# from the DEF's folder, so the LEFs are named here with full paths.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", memory + ".lef") for memory in memories]

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# cells from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for memory in memories:
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", memory + ".gds"))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top.name
         and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_")]
orphans = [cell.name for cell in result.top_cells() if cell.name != top.name]
if empty or orphans:
    sys.exit(f"cells without layout {empty[:10]}, cells outside the top {orphans[:10]}")
result.write(output)
print(f"wrote {output}: {sum(1 for _ in result.each_cell())} cells")
