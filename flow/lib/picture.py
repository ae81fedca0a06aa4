# Layout picture of a placed or routed DEF

import os
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["FLOW_BUILD"]
stage = os.environ["FLOW_PICTURE_STAGE"]
output = sys.argv[1]

# read the cell boxes that the flow listed
boxes = open(f"{build}/{stage}_boxes.txt").read().split("\n")
die = [float(value) for value in boxes[0].split()[1:]]

# colour each instance by its unit, macros apart
units = ["u_comp", "u_rot", "u_lmem", "u_seq", "g_lane", "u_out", "u_axin", "u_cfg", "u_ring", "u_clkrst"]
colours = ["#1f77b4", "#2ca02c", "#9467bd", "#ff7f0e", "#d62728", "#8c564b", "#e377c2", "#17becf", "#bcbd22", "#7f7f7f"]
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("pdsc")
layers = {unit: picture.layer(index + 1, 0) for index, unit in enumerate(units)}
other = picture.layer(20, 0)
macro = picture.layer(30, 0)
outline = picture.layer(40, 0)
canvas.shapes(outline).insert(db.DBox(*die))
for line in boxes[1:]:
    if not line:
        continue
    name, master, *corners = line.split()
    box = db.DBox(*[float(value) for value in corners])
    if master.startswith("fake"):
        canvas.shapes(macro).insert(box)
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    unit = next((unit for unit in units if name.startswith(unit)), None)
    canvas.shapes(layers[unit] if unit else other).insert(box)
print(f"picture: {len(boxes) - 1} instances")

counts = {unit: canvas.shapes(layers[unit]).size() for unit in units}
print("picture: cells per unit " + ", ".join(f"{unit} {count}" for unit, count in counts.items()))

# render with one colour per unit
shapes = f"{build}/{stage}_picture.oas"
picture.write(shapes)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(shapes, True)
view.max_hier()

# colour the default layer list, one colour per unit
styles = {outline: ("#000000", 1), other: ("#aaaaaa", 0), macro: ("#404040", 5)}
styles.update({layers[unit]: (colour, 0) for unit, colour in zip(units, colours)})
by_number = {picture.get_info(index).layer: style for index, style in styles.items()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    colour, dither = by_number[properties.source_layer]
    properties.fill_color = 0xff000000 | int(colour[1:], 16)
    properties.frame_color = 0xff000000 | int(colour[1:], 16)
    properties.dither_pattern = dither
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(output, 900, 620)
print(f"picture: wrote {output}")
