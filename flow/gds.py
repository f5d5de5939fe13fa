import glob
import os
import sys

import klayout.db as db

build = os.environ["BUILD_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "jtx_link"

# TECHNOLOGY AND LEFS
# The platform's technology file names its LEF relative to the DEF's folder, so every LEF is given by its
# full path here, or the signal vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs.append(os.path.join(platform, "lef", "fakeram7_256x32.lef"))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)

# CELL LAYOUTS
# The cells from the LEFs are emptied and filled again from the kit's GDS, so they stay instances.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for name in cell_files:
    layout.read(name)

# The SRAM has no layout in the kit and stays an empty cell with its LEF outline.
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.name != "fakeram7_256x32":
        empty.append(cell.name)
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:10]))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit("orphan cells: " + " ".join(orphans[:10]))
result.write(os.path.join(build, "final.gds"))
print("gds: %d cells, written to final.gds" % result.cells())
