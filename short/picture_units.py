# Picture of release 1.6's cells coloured by unit, with the unit regions
# and the spare cells, each drawn 1 um larger than it is so that it shows
# klayout -zz -r short/picture_units.py -rd unit_map=FILE -rd png=FILE

import pya

colours = [
    ("input", 0x1f77b4, "input strip"),
    ("tone_sum", 0xaec7e8, "final sum"),
    ("tone_filter", 0xff7f0e, "tone filter"),
    ("pll", 0xd62728, "PLL"),
    ("interp", 0x9467bd, "interpolator"),
    ("slice_0", 0x2ca02c, "slice 0"),
    ("slice_1", 0x17becf, "slice 1"),
    ("slice_2", 0xbcbd22, "slice 2"),
    ("slice_3", 0x8c564b, "slice 3"),
    ("delay_0", 0x98df8a, "delay line 0"),
    ("delay_1", 0x9edae5, "delay line 1"),
    ("delay_2", 0xdbdb8d, "delay line 2"),
    ("delay_3", 0xc49c94, "delay line 3"),
    ("history", 0xe377c2, "history recorder"),
    ("ring", 0x7f7f7f, "ring node"),
    ("control", 0x000000, "control"),
    ("clock_tree", 0xffd700, "clock tree"),
    ("none", 0xff00ff, "no unit"),
    ("memory", 0xc0c0c0, "memories"),
    ("spare", 0x00ff00, "spare cells"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pnc_units")
layer_of = {}
for number, (unit, _, _) in enumerate(colours, start=1):
    layer_of[unit] = layout.layer(number, 0)
outline = layout.layer(100, 0)
legend = layout.layer(101, 0)
region_layer = layout.layer(102, 0)


def box(x0, y0, x1, y1):
    return pya.DBox(float(x0), float(y0), float(x1), float(y1))


def frame(shape, width):
    return pya.DPath([shape.p1, pya.DPoint(shape.left, shape.top), shape.p2,
                      pya.DPoint(shape.right, shape.bottom), shape.p1], width)


with open(unit_map) as lines:
    for line in lines:
        label, x0, y0, x1, y1 = line.split()
        if label == "die":
            die = box(x0, y0, x1, y1)
            top.shapes(outline).insert(frame(die, 0.3))
        elif label.startswith("region:"):
            area = box(x0, y0, x1, y1)
            top.shapes(region_layer).insert(frame(area, 0.35))
            top.shapes(legend).insert(pya.DText(label.split(":")[1], area.left + 1, area.top - 2))
        elif label == "spare":
            top.shapes(layer_of[label]).insert(box(x0, y0, x1, y1).enlarged(0.5, 0.5))
        else:
            top.shapes(layer_of[label]).insert(box(x0, y0, x1, y1))

# Legend right of the die
step = die.height() / (len(colours) + 1)
for row, (unit, _, text) in enumerate(colours):
    y = die.top - (row + 1) * step
    swatch = pya.DBox(die.right + 4, y, die.right + 10, y + step * 0.6)
    top.shapes(layer_of[unit]).insert(swatch)
    top.shapes(legend).insert(pya.DText(text, die.right + 12, y + step * 0.3))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("pnc_units"), index)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "2.5")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")

for number, (unit, colour, _) in enumerate(colours, start=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
for number in (100, 101, 102):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 2 if number == 102 else 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(pya.DBox(die.left - 2, die.bottom - 2, die.right + 48, die.top + 2))
width = 900
view.save_image(png, width, int(width * (die.height() + 4) / (die.width() + 50)))
