# Picture of release 1.1's layout with the ECO's cells marked
# klayout -zz -r eco/picture.py -rd def_file=FILE -rd lef_dir=DIR -rd png=FILE

import re

import pya

# Marks are drawn larger than the cells, which are too small to see at the
# picture's scale
mark = 1.6
kinds = [
    ("cell", 0xd0d0d0, "cells of release 1.0"),
    ("memory", 0x909090, "memories"),
    ("gate", 0xd62728, "new gates"),
    ("flop", 0x1f77b4, "new flops"),
    ("buffer", 0x2ca02c, "new scan buffers"),
]
new_flops = re.compile(r"shadow_squelch|xfer_squelch|cfg_squelch|locked_delay")

# Memory outlines from their LEF
sizes = {}
for name in ("fakeram_256x64", "fakeregfile_128x64"):
    with open(f"{lef_dir}/{name}.lef") as lef:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
        sizes[name] = (float(found.group(1)), float(found.group(2)))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pnc_eco")
layer_of = {}
for number, (kind, _, _) in enumerate(kinds, start=1):
    layer_of[kind] = layout.layer(number, 0)
outline = layout.layer(100, 0)
legend = layout.layer(101, 0)

with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (float(v) / units for v in re.search(
    r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
die = pya.DBox(x0, y0, x1, y1)
top.shapes(outline).insert(pya.DPath([die.p1, pya.DPoint(die.left, die.top), die.p2,
                                      pya.DPoint(die.right, die.bottom), die.p1], 0.3))

components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
counts = {kind: 0 for kind, _, _ in kinds}
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
    x, y = float(x) / units, float(y) / units
    name = name.replace("\\", "")
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layer_of["memory"]).insert(pya.DBox(x, y, x + width, y + height))
        counts["memory"] += 1
        continue
    if name.startswith("eco_") and master.startswith("BUF"):
        kind = "buffer"
    elif name.startswith("eco_"):
        kind = "gate"
    elif new_flops.search(name):
        kind = "flop"
    else:
        top.shapes(layer_of["cell"]).insert(pya.DBox(x, y, x + 0.3, y + 0.27))
        counts["cell"] += 1
        continue
    counts[kind] += 1
    top.shapes(layer_of[kind]).insert(pya.DBox(x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2))

# Legend right of the die, with the counts
step = die.height() / (len(kinds) + 1)
for row, (kind, _, label) in enumerate(kinds):
    y = die.top - (row + 1) * step
    top.shapes(layer_of[kind]).insert(pya.DBox(die.right + 4, y, die.right + 10, y + step * 0.6))
    top.shapes(legend).insert(pya.DText(f"{label} ({counts[kind]})", die.right + 12, y + step * 0.3))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("pnc_eco"), index)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")

for number, (kind, colour, _) in enumerate(kinds, start=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = 0x000000 if kind in ("gate", "flop", "buffer") else colour
    node.dither_pattern = 0
    node.width = 1 if kind in ("gate", "flop", "buffer") else 0
    view.insert_layer(view.end_layers(), node)
for number in (100, 101):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(pya.DBox(die.left - 2, die.bottom - 2, die.right + 62, die.top + 2))
width = 900
view.save_image(png, width, int(width * (die.height() + 4) / (die.width() + 64)))
print("marked:", ", ".join(f"{kind} {counts[kind]}" for kind, _, _ in kinds))
