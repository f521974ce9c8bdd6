import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "khdr_top"
block_name = "khdr_part"
final = os.environ.get("GDS_FOLDER", "build/top/final")
block = os.environ.get("GDS_BLOCK_FOLDER", "build/part/final")
block_gds = os.path.join(block, "khdr_part.gds")
block_lef = os.path.abspath(os.path.join(block, "khdr_part.lef"))

# layer map and reader settings from the platform, LEF paths given in full so that the vias are kept
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [block_lef]
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.path.join(final, top_name + ".def"), options)
top = layout.cell(top_name)

# cells and the partition keep only their names here, and take their drawing from the kit's GDS and the partition's own
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)
layout.read(block_gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# the partition's fake macros have no drawing in the kit, so they stay empty boxes; any other empty cell is an error
errors = []
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)", cell.name):
        errors.append("cell %s has no drawing" % cell.name)
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append("cell %s is placed nowhere" % cell.name)
if merged.cell(block_name) is None or merged.cell(block_name).is_empty():
    errors.append("the %s drawing was not merged" % block_name)
for error in errors:
    print("ERROR " + error)
if errors:
    sys.exit(1)

merged.write(os.path.join(final, top_name + ".gds"))
print("wrote %s with %d cells" % (os.path.join(final, top_name + ".gds"), merged.cells()))
