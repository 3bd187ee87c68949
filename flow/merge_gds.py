# GDS of the final layout: its DEF, with the kit's cell layouts merged in
# Run as: klayout -zz -r flow/merge_gds.py -rd platform=DIR -rd def_file=FILE -rd gds=FILE [-rd macros=NAMES]

import glob
import os
import sys

import pya

# Layers, datatypes and units come from the platform's technology file.
# Its LEF paths would count from the DEF's folder, so all LEFs are given
# here with absolute paths. A release on other memories names them with
# -rd macros="NAME NAME".
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
try:
    memories = macros.split()
except NameError:
    memories = ["fakeregfile_128x64", "fakeram_256x64"]
lefs = [os.path.join(platform, "lef", name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
] + [memory + ".lef" for memory in memories]]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
# Cells are left empty, to be filled from the kit's GDS
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The kit's cell layouts, LVT and SLVT
library = pya.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LS]*_220121a.gds"))):
    if "_SRAM_" not in path:
        library.read(path)

# Each cell that the design places takes its layout from the library. The
# memories have no layout in the kit and stay empty, as black boxes.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if library.has_cell(cell.name):
        cell.copy_tree(library.cell(cell.name))
    elif cell.name.startswith("fake"):
        continue
    elif cell.is_empty():
        empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# No timestamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print("wrote %s: %d cells under %s" % (gds, len(list(top.called_cells())), top.name))
