# Picture of release 1.5's change over release 1.4's layout: the spare
# cells, those the change uses, and the change's new wiring by layer
# klayout -zz -r eco/metal/picture.py -rd def_file=FINAL_DEF -rd route_def=ROUTE_DEF
#   -rd nets=NETS_TXT -rd spares=SPARES_TXT -rd lef_dir=DIR -rd png=FILE -rd zoom_png=FILE

import re

import pya

mark = 1.2
kinds = [
    ("cell", 0xdcdcdc, "cells of release 1.4"),
    ("memory", 0xa0a0a0, "memories"),
    ("spare", 0x9ecae1, "spare cells left"),
    ("used", 0xd62728, "spare cells used"),
    ("M2", 0x2ca02c, "new wiring, M2"),
    ("M3", 0xff7f0e, "new wiring, M3"),
    ("M4", 0x9467bd, "new wiring, M4"),
]

sizes = {}
for name in ("fakeram_256x64", "fakeregfile_128x64"):
    with open(f"{lef_dir}/{name}.lef") as lef:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
        sizes[name] = (float(found.group(1)), float(found.group(2)))

with open(spares) as handle:
    used = {line.split()[0] for line in handle if line.strip()}
with open(nets) as handle:
    changed = {line.split()[1] for line in handle if line.strip()}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pnc_metal")
layer_of = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(kinds, start=1)}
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

# Cells
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
counts = {kind: 0 for kind, _, _ in kinds}
used_boxes = []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
    x, y = float(x) / units, float(y) / units
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layer_of["memory"]).insert(pya.DBox(x, y, x + width, y + height))
        counts["memory"] += 1
    elif name in used:
        box = pya.DBox(x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2)
        top.shapes(layer_of["used"]).insert(box)
        used_boxes.append(box)
        counts["used"] += 1
    elif name.startswith("spare_") and not master.startswith("TIE"):
        top.shapes(layer_of["spare"]).insert(pya.DBox(x - mark / 3, y - mark / 3, x + mark / 3, y + mark / 3))
        counts["spare"] += 1
    else:
        top.shapes(layer_of["cell"]).insert(pya.DBox(x, y, x + 0.25, y + 0.22))
        counts["cell"] += 1

# New wiring: the change's routes in the scratch copy, which are exactly
# the wires that the change adds
with open(route_def) as handle:
    route = handle.read()
section = route[route.index("\nNETS"):route.index("\nEND NETS")]
wire_box = pya.DBox()
lengths = {"M2": 0.0, "M3": 0.0, "M4": 0.0}
for entry in section.split(";"):
    found = re.match(r"\s*- (\S+) ", entry)
    if not found or found.group(1) not in changed:
        continue
    for layer, rest in re.findall(r"(?:\+ ROUTED|NEW) (M\d) (.*)", entry):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
        if len(points) < 2 or layer not in lengths:
            continue
        (ax, ay), (bx, by) = points[:2]
        ax, ay = float(ax) / units, float(ay) / units
        bx = ax if bx == "*" else float(bx) / units
        by = ay if by == "*" else float(by) / units
        path = pya.DPath([pya.DPoint(ax, ay), pya.DPoint(bx, by)], 0.25)
        top.shapes(layer_of[layer]).insert(path)
        counts[layer] += 1
        lengths[layer] += abs(bx - ax) + abs(by - ay)
        wire_box += path.bbox()

# Legend right of the die, with the counts and lengths
step = die.height() / (len(kinds) + 1)
for row, (kind, _, label) in enumerate(kinds):
    y = die.top - (row + 1) * step
    top.shapes(layer_of[kind]).insert(pya.DBox(die.right + 4, y, die.right + 10, y + step * 0.6))
    amount = f"{lengths[kind]:.1f} um" if kind in lengths else str(counts[kind])
    top.shapes(legend).insert(pya.DText(f"{label} ({amount})", die.right + 12, y + step * 0.3))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("pnc_metal"), index)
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
    node.frame_color = 0x000000 if kind == "used" else colour
    node.dither_pattern = 0
    node.width = 1 if kind == "used" else 0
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

around = pya.DBox(wire_box)
for box in used_boxes:
    around += box
view.zoom_box(around.enlarged(4, 4))
view.save_image(zoom_png, 900, int(900 * around.height() / around.width()) + 1)
print("spares used %d, left %d; new wiring M2 %.1f um, M3 %.1f um, M4 %.1f um" % (
    counts["used"], counts["spare"], lengths["M2"], lengths["M3"], lengths["M4"]))
