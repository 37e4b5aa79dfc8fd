import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"
top_name = os.environ["DESIGN_TOP"]

# LAYOUT FROM THE DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in
                                   ("sg13g2_tech.lef", "sg13g2_stdcell.lef", sram + ".lef")]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(top_name)

# CELL LAYOUTS
# The DEF brings each cell as an empty frame; the kit's GDS fills it.
for name in ("sg13g2_stdcell.gds", sram + ".gds"):
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", name))
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.cell_index() != top.cell_index():
            target.clear()
            target.copy_tree(cell)

# Every cell that the DEF places must now hold shapes; inside the SRAM some
# array cells are empty by design.
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
if empty:
    print(f"gds_merge: FAIL, {len(empty)} cells have no layout, such as {empty[0]}")
    sys.exit(1)

flat = pya.Layout()
flat.dbu = layout.dbu
flat.create_cell(top_name).copy_tree(top)
flat.write(os.environ["GDS_OUT"])
print(f"gds_merge: wrote {os.environ['GDS_OUT']} with {len(list(top.called_cells()))} cells below {top_name}")
