import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# DEF with the platform's layer map
# LEF paths are given in full, because the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"),
]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts from the kit
# The cells that the DEF reader made from the LEF are emptied first, so that the kit's GDS fills them. Via cells
# are the design's own and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in (os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
            os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds")):
    layout.read(gds)

# only the design's tree
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)
placed = [merged.cell(index) for index in merged_top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    raise RuntimeError("no layout for %d placed cells, such as %s" % (len(empty), empty[0]))
merged.write(gds_file)
print("%s: %d cells placed, %d in the tree" % (gds_file, len(placed), merged.cells()))
