# klayout -zz -r flow/picture.py -rd design=DEF -rd lyt=TECH.lyt -rd lefs="TECH.lef CELLS.lef ..." -rd png=PNG -rd width=PIXELS
#   [-rd marked=PREFIX,PREFIX...]  cells whose names start so, such as an ECO's, each drawn with a ring round it
import os
import re

import pya

# registers by unit, other cells grey, macros dark, channels framed, TopMetal1 straps red
UNITS = [
    ("u_ingress", "#e6194b"),
    ("u_config", "#f58231"),
    ("g_bank[0]", "#3cb44b"),
    ("g_bank[1]", "#1f78b4"),
    ("g_bank[2]", "#911eb4"),
    ("g_bank[3]", "#f032e6"),
    ("u_lookup", "#ffd700"),
    ("u_drain", "#00b5b5"),
    ("u_seg_cache", "#9a6324"),
    ("u_seg_engine", "#800000"),
    ("u_status", "#808000"),
    ("u_bist", "#000075"),
]
OTHER_REGISTERS = "#606060"
CELLS = "#d0d0d0"
MACROS = "#505050"
CHANNELS = "#000000"
STRAPS = "#ff6060"
MARKED = "#000000"
MARK_RING_UM = 6
marked_prefixes = tuple(prefix for prefix in globals().get("marked", "").split(",") if prefix)
TOP_METAL1 = (126, 0)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = os.path.join(os.path.dirname(lyt), config.map_file)
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = True
config.instance_property_name = "name"

routed = pya.Layout()
routed.read(design, options)
top = routed.top_cell()

# the abstracts carry only pins, so each cell's box comes from its LEF size
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        for name, width_um, height_um in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S):
            sizes[name] = pya.Box(0, 0, round(float(width_um) / routed.dbu), round(float(height_um) / routed.dbu))

picture = pya.Layout()
picture.dbu = routed.dbu
canvas = picture.create_cell(top.name)
layers = {}


def layer(name, number):
    if name not in layers:
        layers[name] = picture.layer(number, 0, name)
    return layers[name]


def unit_of(name):
    name = name.replace("\\", "")
    bank = re.match(r"(g_bank\[\d+\])\.", name)
    return bank.group(1) if bank else name.split(".")[0]


known = [unit for unit, _ in UNITS]
macros = []
marked_count = 0
for instance in top.each_inst():
    cell = routed.cell(instance.cell_index)
    if cell.name not in sizes:
        continue
    box = sizes[cell.name].transformed(instance.trans)
    if cell.name.startswith("RM_IHPSG13"):
        macros.append((box, instance.cplx_trans.is_mirror()))
        canvas.shapes(layer("macros", 2)).insert(box)
        continue
    if cell.name.startswith("sg13g2_fill"):
        continue
    name = str(instance.property("name") or "")
    if marked_prefixes and name.replace("\\", "").startswith(marked_prefixes):
        ring = round(MARK_RING_UM / routed.dbu)
        halo = pya.Region(box.enlarged(ring, ring)) - pya.Region(box.enlarged(ring // 2, ring // 2))
        canvas.shapes(layer("marked", 6)).insert(halo)
        canvas.shapes(layer("marked", 6)).insert(box)
        marked_count += 1
        continue
    register = re.match(r"sg13g2_s?df", cell.name) is not None
    if register and unit_of(name) in known:
        target = layer(unit_of(name), 10 + known.index(unit_of(name)))
    elif register:
        target = layer("other registers", 8)
    else:
        target = layer("cells", 9)
    canvas.shapes(target).insert(box)

# a channel is the gap between the mirrored macro and the one above it in the same column
for lower, mirrored in macros:
    if not mirrored:
        continue
    above = [box for box, flipped in macros if not flipped and box.left == lower.left and box.bottom > lower.top]
    if above:
        upper = min(above, key=lambda box: box.bottom)
        canvas.shapes(layer("channels", 3)).insert(pya.Box(lower.left, lower.top, lower.right, upper.bottom))

straps = routed.find_layer(*TOP_METAL1)
if straps is not None:
    canvas.shapes(layer("TopMetal1", 4)).insert(pya.Region(top.begin_shapes_rec(straps)))
canvas.shapes(layer("die", 1)).insert(top.bbox())

# legend beside the die
die = top.bbox()
rows = [(unit, layer(unit, 10 + index)) for index, (unit, _) in enumerate(UNITS)]
if marked_count:
    rows.append(("marked: " + ", ".join(marked_prefixes), layer("marked", 6)))
step = die.height() // (len(UNITS) + 3)
for index, (text, target) in enumerate(rows):
    y = die.top - (index + 1) * step
    x = die.right + step // 2
    canvas.shapes(target).insert(pya.Box(x, y, x + step // 2, y + step // 2))
    label = pya.Text(text, pya.Trans(x + step * 3 // 4, y))
    label.size = step // 3
    canvas.shapes(layer("legend", 5)).insert(label)
canvas.shapes(layer("legend", 5)).insert(pya.Box(die.right + step // 4, die.top - (len(UNITS) + 2) * step, die.right + die.width() // 4, die.top))

view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.max_hier_levels = 1

colours = {"die": ("#000000", 1), "macros": (MACROS, 0), "channels": (CHANNELS, 1), "TopMetal1": (STRAPS, 0),
           "cells": (CELLS, 0), "other registers": (OTHER_REGISTERS, 0), "legend": ("#000000", 1),
           "marked": (MARKED, 0)}
colours.update({unit: (colour, 0) for unit, colour in UNITS})
order = ["cells", "other registers"] + known + ["macros", "channels", "TopMetal1", "marked", "die", "legend"]
view.clear_layers()
for name in order:
    if name not in layers:
        continue
    colour, pattern = colours[name]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(layers[name]).layer
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
pixels = int(width)
extent = canvas.bbox()
view.save_image(png, pixels, int(pixels * extent.height() / extent.width()) + 10)
print("picture: wrote %s, %d macros, %d cell layers, %d cells marked" % (png, len(macros), len(layers), marked_count))
if marked_prefixes and not marked_count:
    raise SystemExit("picture: no cell starts with %s" % ", ".join(marked_prefixes))
