# Picture of the power grid, from the grid map
# klayout -zz -r flow/picture_power.py -rd grid_map=FILE -rd png=FILE

import pya

# Lower layers first, so that M9 lies on top
colours = [
    ("M5", 0xa6cee3, 0x1f78b4),
    ("M6", 0xb2df8a, 0x33a02c),
    ("M7", 0xfdbf6f, 0xff7f00),
    ("M8", 0xcab2d6, 0x6a3d9a),
    ("M9", 0xfb9a99, 0xe31a1c),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pnc_grid")
layer_of = {}
for number, (name, _, _) in enumerate(colours, start=1):
    layer_of[("VDD", name)] = layout.layer(number, 0)
    layer_of[("VSS", name)] = layout.layer(number, 1)
memory = layout.layer(99, 0)
outline = layout.layer(100, 0)
legend = layout.layer(101, 0)

with open(grid_map) as lines:
    for line in lines:
        label, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if label == "die":
            die = box
            top.shapes(outline).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                  pya.DPoint(box.right, box.bottom), box.p1], 0.3))
        elif label == "memory":
            top.shapes(memory).insert(box)
        else:
            supply, name = label.split(":")
            top.shapes(layer_of[(supply, name)]).insert(box)

# Legend right of the die: VDD in the light shade, VSS in the dark one
step = die.height() / (2 * len(colours) + 2)
row = 0
for name, _, _ in reversed(colours):
    for supply in ("VDD", "VSS"):
        row += 1
        y = die.top - row * step
        top.shapes(layer_of[(supply, name)]).insert(pya.DBox(die.right + 4, y, die.right + 10, y + step * 0.6))
        top.shapes(legend).insert(pya.DText(f"{supply} {name}", die.right + 12, y + step * 0.3))
row += 1
y = die.top - row * step
top.shapes(memory).insert(pya.DBox(die.right + 4, y, die.right + 10, y + step * 0.6))
top.shapes(legend).insert(pya.DText("memories", die.right + 12, y + step * 0.3))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("pnc_grid"), index)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")


def show(source, fill, frame, pattern):
    node = pya.LayerPropertiesNode()
    node.source = f"{source}@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


show("99/0", 0xd9d9d9, 0x808080, 0)
for number, (_, light, dark) in enumerate(colours, start=1):
    show(f"{number}/0", light, light, 0)
    show(f"{number}/1", dark, dark, 0)
show("100/0", 0x000000, 0x000000, 1)
show("101/0", 0x000000, 0x000000, 1)

view.max_hier()
view.zoom_box(pya.DBox(die.left - 2, die.bottom - 2, die.right + 40, die.top + 2))
width = 900
view.save_image(png, width, int(width * (die.height() + 4) / (die.width() + 42)))
