# Placement picture by unit

import pya

# Units in data-flow order, with their colours and legend names
units = [
    ("ingest", 0xbcbd22, "window ingest"),
    ("window_banks", 0x1f77b4, "window banks"),
    ("crossbar", 0xff7f0e, "crossbar, bi prediction"),
    ("current_block", 0xd62728, "current block"),
    ("lanes", 0x2ca02c, "SATD lanes"),
    ("search_control", 0x9467bd, "search control, vectors"),
    ("cost_unit", 0x8c564b, "cost unit"),
    ("viterbi", 0xe377c2, "Viterbi search"),
    ("result_output", 0x17becf, "result output"),
    ("ahb_crossings", 0x303030, "AHB slave, crossings"),
]
lane_colours = [0x2ca02c, 0xa8e6a0, 0x166016, 0x8fc23a]
# Buffers of nets too wide to name a unit
other_colour = 0xc8c8c8

# Read the boxes
boxes = []
with open(units_file) as handle:
    for line in handle:
        unit, kind, x0, y0, x1, y1 = line.split()
        boxes.append((unit, kind, float(x0), float(y0), float(x1), float(y1)))
print(f"Read {len(boxes)} boxes from {units_file}")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
view = pya.LayoutView()
view.show_layout(layout, False)

def add_layer(number, fill, frame, dither):
    index = layout.layer(number, 0)
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
    return index

def lighter(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]

# Add one layer for the cells and one for the macros of each unit
# Layers drawn later cover earlier ones, so the outline and the text come last.
solid = 0
hollow = 1
hatched = 5
keepout_layer = add_layer(1, 0x909090, 0x606060, hatched)
cell_layers = {}
macro_layers = {}
for number, (unit, colour, _) in enumerate(units):
    macro_layers[unit] = add_layer(100 + number, lighter(colour, 0.55), colour, solid)
    cell_layers[unit] = add_layer(200 + number, colour, colour, solid)
lane_layers = [add_layer(250 + shade, colour, colour, solid) for shade, colour in enumerate(lane_colours)]
other_layer = add_layer(300, other_colour, other_colour, solid)
die_layer = add_layer(2, 0x000000, 0x000000, hollow)
text_layer = add_layer(3, 0x000000, 0x000000, solid)

# Find the centre of each lane
lane_sums = {}
for unit, kind, x0, y0, x1, y1 in boxes:
    if unit.startswith("lane_"):
        total = lane_sums.setdefault(int(unit[5:]), [0.0, 0.0, 0])
        total[0] += x0 + x1
        total[1] += y0 + y1
        total[2] += 2
lane_centres = {lane: (x_sum / count, y_sum / count) for lane, (x_sum, y_sum, count) in lane_sums.items()}

# Give neighbouring lanes different greens
# Lanes whose centres lie closer than the reach below count as neighbours, whatever their index.
neighbour_reach = 75.0
lane_shades = {}
for lane, (x, y) in sorted(lane_centres.items()):
    taken = {shade for other, shade in lane_shades.items()
             if (lane_centres[other][0] - x) ** 2 + (lane_centres[other][1] - y) ** 2 < neighbour_reach ** 2}
    lane_shades[lane] = min(set(range(len(lane_colours))) - taken, default=0)

# Draw the die, the keep-out, the macros and the cells
die = None
for unit, kind, x0, y0, x1, y1 in boxes:
    box = pya.DBox(x0, y0, x1, y1)
    if unit == "die":
        die = box
        top.shapes(die_layer).insert(box)
    elif unit == "keepout":
        top.shapes(keepout_layer).insert(box)
    elif kind == "macro":
        top.shapes(macro_layers.get(unit, other_layer)).insert(box)
    elif unit.startswith("lane_"):
        top.shapes(lane_layers[lane_shades[int(unit[5:])]]).insert(box)
    else:
        top.shapes(cell_layers.get(unit, other_layer)).insert(box)

# Number the lanes at their centres
generator = pya.TextGenerator.default_generator()

def write(text, x, y, height):
    label = generator.text(text, layout.dbu, height / generator.dheight())
    label.move(round(x / layout.dbu), round(y / layout.dbu))
    top.shapes(text_layer).insert(label)

for lane, (x, y) in sorted(lane_centres.items()):
    write(str(lane), x - 2.5, y - 3.5, 7.0)

# Write the legend to the right of the die
text_height = 7.0
step = 1.75 * text_height
legend_x = die.right + 10.0
legend_y = die.top - text_height
for number, (unit, colour, name) in enumerate(units):
    y = legend_y - number * step
    if unit == "lanes":
        name = f"{name} 0 to {max(lane_centres)}"
        stripe = text_height / len(lane_layers)
        for shade, layer in enumerate(lane_layers):
            x = legend_x + shade * stripe
            top.shapes(layer).insert(pya.DBox(x, y, x + stripe, y + text_height))
    else:
        top.shapes(cell_layers[unit]).insert(pya.DBox(legend_x, y, legend_x + text_height, y + text_height))
    write(name, legend_x + 1.6 * text_height, y, text_height)
y = legend_y - len(units) * step - 0.5 * step
top.shapes(macro_layers["window_banks"]).insert(pya.DBox(legend_x, y, legend_x + text_height, y + text_height))
write("macros, lighter shade", legend_x + 1.6 * text_height, y, text_height)
y -= step
top.shapes(other_layer).insert(pya.DBox(legend_x, y, legend_x + text_height, y + text_height))
write("wide fan-out buffers", legend_x + 1.6 * text_height, y, text_height)
y -= step
top.shapes(keepout_layer).insert(pya.DBox(legend_x, y, legend_x + text_height, y + text_height))
write("keep-out", legend_x + 1.6 * text_height, y, text_height)

# Save the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
frame = top.dbbox().enlarged(4.0, 4.0)
# The width suits the README's column, where the legend must stay legible.
width = 800
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out_file, width, height, 0, 2, 0, frame, False)
print(f"Wrote {out_file} ({width} x {height})")
