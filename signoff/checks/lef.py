# Abstract of the block against its GDS, the final DEF and the floorplan
# Run as: klayout -zz -r signoff/checks/lef.py -rd platform=DIR -rd lef=FILE
#   -rd gds=FILE -rd def_file=FILE

import os
import re
import sys

import pya

faults = []


def fault(message):
    faults.append(message)
    print("  fault: " + message)


def figure(name, value):
    print("  %-34s %s" % (name, value))


def nanometres(text):
    return int(round(float(text) * 1000))


# The floorplan: edge and layer of every port, and the supply straps
EDGES = [
    ("west", "M4", ["sym_in[*]"]),
    ("east", "M4", ["sym_out[*]"]),
    ("north", "M5", ["clk", "rst_n", "adv_en", "ring_clk", "ring_rst_n", "ring_in_valid",
                     "ring_in_data[*]", "ring_out_valid", "ring_out_data[*]", "ring_node_id[*]"]),
    ("south", "M5", ["scan_en", "test_mode", "scan_in[*]", "scan_out[*]"]),
]
CLOCKS = {"clk", "ring_clk"}
# The core clock and the advance enable enter at the middle of the north
# edge, within a tenth of the width
MIDDLE = ["clk", "adv_en"]
MIDDLE_SHARE = 0.1
SUPPLY_LAYER = "M9"
SUPPLY_PITCH = 21600
OBSTRUCTED = ["M%d" % level for level in range(1, 9)]


def planned_edge(name):
    for edge, layer, patterns in EDGES:
        for pattern in patterns:
            if re.fullmatch(re.escape(pattern).replace(r"\*", r"\d+"), name):
                return edge, layer
    return None, None


# LEF: size, pins with direction, use and shapes, and obstructions
def read_lef(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    tokens = text.split()
    macro = {"pins": {}, "obs": {}}
    index = 0
    pin = None
    pin_name = None
    section = None
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macro["name"] = tokens[index + 1]
            index += 2
            continue
        if word == "SIZE":
            macro["size"] = (nanometres(tokens[index + 1]), nanometres(tokens[index + 3]))
            index += 5
            continue
        if word == "PIN":
            pin_name = tokens[index + 1]
            pin = {"shapes": [], "direction": None, "use": "SIGNAL"}
            macro["pins"][pin_name] = pin
            section = "pin"
            index += 2
            continue
        if word == "OBS":
            section = "obs"
            index += 1
            continue
        if word == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if section == "pin" and following == pin_name:
                section = None
                index += 2
                continue
            if section == "obs" and following == macro.get("name"):
                section = None
            index += 1
            continue
        if word == "DIRECTION" and section == "pin":
            pin["direction"] = tokens[index + 1]
        elif word == "USE" and section == "pin":
            pin["use"] = tokens[index + 1]
        elif word == "LAYER":
            layer = tokens[index + 1]
        elif word == "RECT":
            box = tuple(nanometres(value) for value in tokens[index + 1:index + 5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(box)
            else:
                raise ValueError("a RECT outside a pin or obstruction")
            index += 6
            continue
        index += 1
    if "size" not in macro:
        raise ValueError("%s has no macro with a size" % path)
    return macro


# DEF: die and pins, with each port's shapes placed
ORIENTATIONS = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FW": pya.Trans.M45, "FS": pya.Trans.M0, "FE": pya.Trans.M135}


def read_def(path):
    die = None
    scale = None
    pins = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000.0 / int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(int(round(value * scale)) for value in values[:4])
            elif line.startswith("PINS "):
                text = ""
                for inner in lines:
                    if inner.startswith("END PINS"):
                        break
                    text += inner
                for statement in text.split(";"):
                    if statement.strip():
                        name, pin = read_def_pin(statement.split(), scale)
                        pins[name] = pin
                break
    if die is None or not pins:
        raise ValueError("%s has no die area or no pins" % path)
    return die, pins


def read_def_pin(tokens, scale):
    name = tokens[1]
    pin = {"shapes": [], "direction": None, "use": "SIGNAL"}
    ports = [[[], None]]
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif word == "USE":
            pin["use"] = tokens[index + 1]
        elif word == "PORT":
            if ports[-1][0]:
                ports.append([[], None])
        elif word == "LAYER":
            layer = tokens[index + 1]
            at = tokens.index("(", index)
            values = [int(tokens[at + 1]), int(tokens[at + 2]), int(tokens[at + 5]), int(tokens[at + 6])]
            ports[-1][0].append((layer, values))
            index = at + 8
            continue
        elif word in ("FIXED", "PLACED", "COVER"):
            ports[-1][1] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 6
            continue
        index += 1
    for shapes, place in ports:
        if place is None:
            raise ValueError("pin %s is not placed" % name)
        x, y, orientation = place
        trans = pya.Trans(ORIENTATIONS[orientation], x, y)
        for layer, values in shapes:
            box = trans * pya.Box(*values)
            pin["shapes"].append((layer, tuple(int(round(value * scale)) for value in
                                               (box.left, box.bottom, box.right, box.top))))
    return name, pin


def region_of(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(pya.Box(*box))
    region.merge()
    return region


# Inputs
lef_path, gds_path, def_path = lef, gds, def_file
for path in (lef_path, gds_path, def_path):
    if not os.path.exists(path):
        print("CHECK lef: FAIL, %s does not exist" % path)
        sys.exit(1)

layer_map = {}
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(
        os.path.join(platform, "KLayout", "asap7.lyt")).read()):
    layer_map[name] = (int(number), int(datatype))

macro = read_lef(lef_path)
die, def_pins = read_def(def_path)
layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu_nm = layout.dbu * 1000


def gds_box(box):
    return tuple(int(round(value * dbu_nm)) for value in (box.left, box.bottom, box.right, box.top))


def gds_layer(name):
    number, datatype = layer_map[name]
    return layout.find_layer(number, datatype)


# Outline
print("Outline")
width, height = macro["size"]
die_box = (0, 0, width, height)
figure("LEF size (um)", "%.3f x %.3f" % (width / 1000, height / 1000))
if die != die_box:
    fault("the DEF's die %s is not the LEF's outline %s" % (die, die_box))
outline_layer = gds_layer("DIEAREA")
if outline_layer is None:
    fault("the GDS has no die outline")
else:
    outline = top.dbbox_per_layer(outline_layer)
    if gds_box(top.bbox_per_layer(outline_layer)) != die_box:
        fault("the GDS outline %s is not the LEF's" % outline)

# Pins against the DEF
print("Pins")
lef_pins = macro["pins"]
figure("pins (LEF, DEF)", "%d, %d" % (len(lef_pins), len(def_pins)))
for name in sorted(set(def_pins) - set(lef_pins)):
    fault("port %s of the DEF is missing from the LEF" % name)
for name in sorted(set(lef_pins) - set(def_pins)):
    fault("pin %s of the LEF is not a port of the DEF" % name)
for name in sorted(set(lef_pins) & set(def_pins)):
    ours, theirs = lef_pins[name], def_pins[name]
    if ours["direction"] != theirs["direction"]:
        fault("%s is %s in the LEF and %s in the DEF" % (name, ours["direction"], theirs["direction"]))
    use = "CLOCK" if name in CLOCKS and theirs["use"] == "SIGNAL" else theirs["use"]
    if ours["use"] != use:
        fault("%s is used as %s in the LEF, not %s" % (name, ours["use"], use))
    if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
        fault("the shapes of %s differ: LEF %s, DEF %s" % (name, sorted(ours["shapes"]), sorted(theirs["shapes"])))

# Pins against the GDS: each label lies in a pin shape of its layer, and
# every pin shape is the LEF's
gds_pins = {}
unlabelled = {}
for level in range(1, 10):
    layer = "M%d" % level
    pin_layer = gds_layer(layer + ".PIN")
    label_layer = gds_layer(layer + ".LABEL")
    if pin_layer is None:
        continue
    shapes = [gds_box(shape.box) for shape in top.shapes(pin_layer).each() if shape.is_box()]
    labelled = set()
    if label_layer is not None:
        for shape in top.shapes(label_layer).each():
            if not shape.is_text():
                continue
            point = shape.text.trans.disp
            x, y = int(round(point.x * dbu_nm)), int(round(point.y * dbu_nm))
            inside = [box for box in shapes if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not inside:
                fault("label %s on %s lies in no pin shape" % (shape.text.string, layer))
            for box in inside:
                gds_pins.setdefault(shape.text.string, set()).add((layer, box))
                labelled.add(box)
    for box in shapes:
        if box not in labelled:
            unlabelled.setdefault(layer, set()).add(box)
for name in sorted(set(gds_pins) - set(lef_pins)):
    fault("label %s of the GDS is no pin of the LEF" % name)
for name, pin in sorted(lef_pins.items()):
    shapes = set(pin["shapes"])
    if pin["use"] in ("POWER", "GROUND"):
        # The GDS labels one strap of each supply; the others must be pins
        # of the same shape
        if not gds_pins.get(name, set()) <= shapes or name not in gds_pins:
            fault("supply %s has no labelled pin shape of the LEF in the GDS" % name)
        for layer, box in shapes - gds_pins.get(name, set()):
            if box not in unlabelled.get(layer, set()):
                fault("supply pin %s %s %s is no pin shape in the GDS" % (name, layer, box))
            else:
                unlabelled[layer].discard(box)
    elif gds_pins.get(name, set()) != shapes:
        fault("the shapes of %s differ: LEF %s, GDS %s" % (name, sorted(shapes), sorted(gds_pins.get(name, set()))))
for layer, boxes in sorted(unlabelled.items()):
    if boxes:
        fault("%d pin shapes on %s of the GDS belong to no pin of the LEF" % (len(boxes), layer))

# Floorplan: edges, layers and lane order
print("Floorplan")


def pin_edge(box):
    left, bottom, right, top_y = box
    if left == 0:
        return "west"
    if right == width:
        return "east"
    if top_y == height:
        return "north"
    if bottom == 0:
        return "south"
    return "inside"


counts = {}
for name, pin in sorted(lef_pins.items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    edge, layer = planned_edge(name)
    if edge is None:
        fault("pin %s has no edge in the plan" % name)
        continue
    for shape_layer, box in pin["shapes"]:
        actual = pin_edge(box)
        counts[actual] = counts.get(actual, 0) + 1
        if actual != edge:
            fault("pin %s is on the %s edge, not %s" % (name, actual, edge))
        if shape_layer != layer:
            fault("pin %s is on %s, not %s" % (name, shape_layer, layer))
figure("pins by edge", ", ".join("%s %d" % item for item in sorted(counts.items())))
for name in MIDDLE:
    if name not in lef_pins:
        continue
    box = lef_pins[name]["shapes"][0][1]
    offset = (box[0] + box[2]) / 2 - width / 2
    figure("%s from the middle (um)" % name, "%+.3f" % (offset / 1000))
    if abs(offset) > MIDDLE_SHARE * width:
        fault("%s lies %.1f um from the middle of the north edge" % (name, offset / 1000))

orders = {}
for bus in ("sym_in", "sym_out"):
    places = []
    for bit in range(256):
        pin = lef_pins.get("%s[%d]" % (bus, bit))
        if pin is None:
            fault("%s[%d] is missing" % (bus, bit))
            continue
        box = pin["shapes"][0][1]
        places.append(((box[1] + box[3]) / 2, bit))
    order = [bit for _, bit in sorted(places)]
    lanes = [bit // 16 for bit in order]
    if lanes != sorted(lanes):
        fault("the lanes of %s do not rise from lane 0 at the south end" % bus)
    orders[bus] = order
    figure("%s lane 0 and 15 at y (um)" % bus, "%.3f, %.3f" % (
        min(y for y, bit in places if bit // 16 == 0) / 1000,
        max(y for y, bit in places if bit // 16 == 15) / 1000))
if orders.get("sym_in") != orders.get("sym_out"):
    fault("sym_in and sym_out are not in the same order")

# Supply straps on M9 at the grid's pitch, the two supplies alternating
straps = []
for name, pin in lef_pins.items():
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    for layer, box in pin["shapes"]:
        if layer != SUPPLY_LAYER:
            fault("supply %s has a pin on %s, not %s" % (name, layer, SUPPLY_LAYER))
        straps.append(((box[0] + box[2]) / 2, name))
straps.sort()
for supply in ("VDD", "VSS"):
    centres = [x for x, name in straps if name == supply]
    steps = {round(b - a) for a, b in zip(centres, centres[1:])}
    figure("%s straps, pitch (um)" % supply, "%d, %s" % (len(centres), ", ".join("%.1f" % (s / 1000) for s in sorted(steps))))
    if not centres or steps - {SUPPLY_PITCH}:
        fault("%s straps are not at the %.1f um pitch" % (supply, SUPPLY_PITCH / 1000))
if any(a[1] == b[1] for a, b in zip(straps, straps[1:])):
    fault("the supply straps do not alternate")

# Obstructions: each layer below the supplies is covered but for a hole
# around each of its pins, and no pin lies under them
print("Obstructions")
die_region = region_of([die_box])
for layer in OBSTRUCTED:
    if layer not in macro["obs"]:
        fault("%s has no obstruction" % layer)
        continue
    covered = region_of(macro["obs"][layer])
    pins_here = [box for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
    pin_region = region_of(pins_here)
    if not (covered & pin_region).is_empty():
        fault("the obstruction on %s covers pins" % layer)
    if not (covered - die_region).is_empty():
        fault("the obstruction on %s leaves the outline" % layer)
    holes = die_region - covered
    widest = 0
    for hole in holes.each():
        inside = [box for box in pins_here if pya.Box(*box).inside(hole.bbox())]
        if len(inside) != 1:
            fault("a hole in the %s obstruction at %s holds %d pins" % (layer, hole.bbox(), len(inside)))
            continue
        pin = pya.Box(*inside[0])
        widest = max(widest, pin.left - hole.bbox().left, hole.bbox().right - pin.right,
                     pin.bottom - hole.bbox().bottom, hole.bbox().top - pin.top)
    figure("%s holes, widest margin (nm)" % layer, "%d, %d" % (holes.count(), widest))
    if widest > 100:
        fault("a hole in the %s obstruction reaches %d nm beyond its pin" % (layer, widest))
for layer in sorted(set(macro["obs"]) - set(OBSTRUCTED)):
    fault("%s is obstructed, while only M1 to M8 should be" % layer)

# Metal of the GDS: inside the outline, within a hole only the pin's own
# wire, and on M9 only the supply pins
print("Metal")
to_nm = pya.ICplxTrans(dbu_nm)
for level in range(1, 10):
    layer = "M%d" % level
    index = gds_layer(layer)
    if index is None:
        fault("the GDS has no layer %s" % layer)
        continue
    extent = top.bbox_per_layer(index)
    if not extent.empty() and not pya.Box(*gds_box(extent)).inside(pya.Box(*die_box)):
        fault("metal on %s reaches beyond the outline" % layer)
    if layer in macro["obs"] and not (die_region - region_of(macro["obs"][layer])).is_empty():
        holes = die_region - region_of(macro["obs"][layer])
        pins_here = region_of([box for pin in lef_pins.values()
                               for shape_layer, box in pin["shapes"] if shape_layer == layer])
        stray = 0
        for hole in holes.each():
            box = hole.bbox()
            probe = pya.Box(*(int(round(value / dbu_nm)) for value in (box.left, box.bottom, box.right, box.top)))
            metal = pya.Region(top.begin_shapes_rec_touching(index, probe)).transformed(to_nm) & pya.Region(hole)
            for piece in metal.each_merged():
                if (pya.Region(piece) & pins_here).is_empty():
                    stray += 1
        figure("%s metal in holes" % layer, "%d pieces away from their pin" % stray)
        if stray:
            fault("%d pieces of metal on %s lie in obstruction holes away from their pin" % (stray, layer))
    if layer == SUPPLY_LAYER:
        supply = region_of([box for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND")
                            for shape_layer, box in pin["shapes"] if shape_layer == layer])
        metal = pya.Region(top.begin_shapes_rec(index)).transformed(to_nm)
        outside = metal - supply
        figure("M9 metal outside the supply pins", "%d pieces" % outside.count())
        if not outside.is_empty():
            fault("%d pieces of metal on %s lie outside the supply pins" % (outside.count(), layer))

if faults:
    print("CHECK lef: FAIL, %d %s" % (len(faults), "fault" if len(faults) == 1 else "faults"))
    sys.exit(1)
print("CHECK lef: PASS")
