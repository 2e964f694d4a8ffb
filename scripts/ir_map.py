# ============================================================================
# ir_map.py : picture of a level's binned static drop
# ============================================================================
# Run as klayout -zz -r ir_map.py -rd map_file=MAP -rd picture_file=PNG
# [-rd width=PIXELS] [-rd title=TEXT], on the map that ir_drop.py writes.
import pya

width = int(globals().get("width", "480"))
title = globals().get("title", "VDD drop")

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
die = None
supply = limit = bin_um = None
slices, drops, worst = [], [], None
with open(map_file) as handle:
    for number, line in enumerate(handle, start=1):
        words = line.split()
        try:
            if words[0] == "die":
                die = [float(value) for value in words[1:5]]
            elif words[0] == "supply":
                supply = float(words[1])
            elif words[0] == "limit":
                limit = float(words[1])
            elif words[0] == "bin":
                bin_um = float(words[1])
            elif words[0] == "slice":
                slices.append((words[1], [float(value) for value in words[2:6]], float(words[6])))
            elif words[0] == "drop":
                drops.append((int(words[1]), int(words[2]), float(words[3])))
            elif words[0] == "worst":
                worst = [float(value) for value in words[1:4]]
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise RuntimeError(f"{map_file} line {number} cannot be read: {line.strip()}")
if None in (die, supply, limit, bin_um, worst) or not drops or not slices:
    raise RuntimeError(f"{map_file} lacks the die, supply, limit, bin, worst point, slices or drops")

# ----------------------------------------------------------------------------
# Colour bands
# ----------------------------------------------------------------------------
# Eight bands up to the limit and one above it
BANDS = 8
COLOURS = [0x2040a0, 0x2070d0, 0x20a0c0, 0x30b070, 0x90c030, 0xe0c020, 0xf08020, 0xe03020, 0xa000a0]
step = limit / BANDS


def band(percent):
    return min(int(percent / step), BANDS)


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
band_layers = [layout.layer(10 + index, 0) for index in range(BANDS + 1)]
die_layer = layout.layer(1, 0)
slice_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
mark_layer = layout.layer(4, 0)

for column, row, percent in drops:
    top.shapes(band_layers[band(percent)]).insert(
        pya.DBox(column * bin_um, row * bin_um, (column + 1) * bin_um, (row + 1) * bin_um))

top.shapes(die_layer).insert(pya.DBox(*die))
for name, box, percent in slices:
    outline = pya.DBox(*box)
    top.shapes(slice_layer).insert(outline)
    for text, rise in ((name, 40), (f"pin {percent:.2f}%", 25)):
        label = pya.DText(text, outline.center().x, outline.center().y + rise)
        label.halign = 1
        top.shapes(text_layer).insert(label)

# The worst point, ringed so that a one-row band shows at this scale
x, y, percent = worst
top.shapes(mark_layer).insert(pya.DBox(x - 4, y - 4 + 2, x + 4, y + 4 + 2))
top.shapes(text_layer).insert(pya.DText(f"worst {percent:.2f}%", x + 2, y + 12))

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
legend_x = die[2] + 10
legend_h = (die[3] - die[1]) / 24
for index in range(BANDS + 1):
    low_y = die[1] + 40 + index * legend_h * 1.4
    top.shapes(band_layers[index]).insert(pya.DBox(legend_x, low_y, legend_x + 12, low_y + legend_h))
    label = f"{index * step:.2f}-{(index + 1) * step:.2f}%" if index < BANDS else f"over {limit:g}%"
    top.shapes(text_layer).insert(pya.DText(label, legend_x + 16, low_y + legend_h / 2))
for index, text in enumerate((title, f"% of {supply:g} V", f"{bin_um:g} um bins")):
    top.shapes(text_layer).insert(pya.DText(text, legend_x, die[3] - 20 - 16 * index))

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "8")
view.set_config("text-color", "#000000")
view.set_config("bitmap-oversampling", "1")
view.clear_layers()


def add_layer(layer, fill, frame, pattern_index, width_px=1):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern_index
    properties.width = width_px
    view.insert_layer(view.end_layers(), properties)


for index, layer in enumerate(band_layers):
    add_layer(layer, COLOURS[index], COLOURS[index], 0)
add_layer(die_layer, 0xffffff, 0x000000, 1, 2)
add_layer(slice_layer, 0xffffff, 0x404040, 1, 1)
add_layer(mark_layer, 0xffffff, 0xa000a0, 1, 2)
add_layer(text_layer, 0x000000, 0x000000, 0)

view.max_hier()
view.zoom_box(pya.DBox(die[0] - 5, die[1] - 5, die[2] + 130, die[3] + 5))
box = view.box()
height = int(round(width * box.height() / box.width()))
view.save_image(picture_file, width, height)
print(f"picture {picture_file}: {width} x {height} pixels, {len(drops)} bins, bands of {step:.3f}%")
