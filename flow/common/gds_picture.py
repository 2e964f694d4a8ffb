# ============================================================================
# gds_picture.py : picture of a merged GDS without the upper supply mesh
# ============================================================================
# Run as klayout -zz -r gds_picture.py -rd NAME=VALUE for: gds_file,
# picture_file, lef_files (for the sizes of the empty SRAM cells),
# empty_cells, and optionally width (pixels), frames (instance names drawn
# as outlines with their labels, space-separated) and design.
import re

import pya

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
BOUNDARY = (100, 0)
DIE_AREA = (235, 5)
MACRO    = (240, 0)
FRAME    = (241, 0)
PIN      = (242, 0)
PIN_LAYERS = [(40, 251), (50, 251), (60, 251), (70, 251)]
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL).*")

width  = int(globals().get("width", "500"))
frames = globals().get("frames", "").split()

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if "design" in globals() and top.name != design:
    raise RuntimeError(f"top cell {top.name}, expected {design}")

# ----------------------------------------------------------------------------
# SRAM outlines
# ----------------------------------------------------------------------------
# The kit has no SRAM layout, so their cells are empty in the GDS. For the
# picture only, each is given a box of its abstract's size.
sizes = {}
for path in lef_files.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

macro_layer = layout.layer(*MACRO)
pattern = re.compile(empty_cells)
filled = 0
for cell in layout.each_cell():
    if pattern.fullmatch(cell.name):
        if cell.name not in sizes:
            raise RuntimeError(f"no abstract size for {cell.name}")
        width_um, height_um = sizes[cell.name]
        cell.shapes(macro_layer).insert(pya.DBox(0, 0, width_um, height_um))
        filled += 1
if filled == 0:
    raise RuntimeError(f"no cell matches {empty_cells}")

# ----------------------------------------------------------------------------
# Fill, decap and tap cells
# ----------------------------------------------------------------------------
# Taken out so that the cell outlines show where the logic stands.
removed = 0
for cell in layout.each_cell():
    doomed = [instance for instance in cell.each_inst() if PHYSICAL.fullmatch(instance.cell.name)]
    for instance in doomed:
        instance.delete()
    removed += len(doomed)

# ----------------------------------------------------------------------------
# Own pins
# ----------------------------------------------------------------------------
# Only the top cell's pins, since the blocks' supply pins cover their area.
# They are drawn a micron wider all round, or they vanish at this scale.
pins = pya.Region()
for layer in PIN_LAYERS:
    pins.insert(top.shapes(layout.layer(*layer)))
if pins.is_empty():
    raise RuntimeError(f"{top.name} has no pins on {PIN_LAYERS}")
top.shapes(layout.layer(*PIN)).insert(pins.sized(round(1.0 / layout.dbu)))

# ----------------------------------------------------------------------------
# Instance frames
# ----------------------------------------------------------------------------
frame_layer = layout.layer(*FRAME)
found = set()
for instance in top.each_inst():
    name = instance.property(1) or ""
    for wanted in frames:
        if wanted == name or wanted == instance.cell.name:
            box = instance.dbbox()
            top.shapes(frame_layer).insert(box)
            top.shapes(frame_layer).insert(pya.DText(name or instance.cell.name, box.center().x, box.center().y))
            found.add(wanted)
missing = [wanted for wanted in frames if wanted not in found]
if missing:
    raise RuntimeError(f"no instance for frames {missing}")

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
# Only the cell outlines, the SRAMs, the pins and the frames are drawn: the
# M8 and M9 straps would cover the whole die at this scale.
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "8")
view.set_config("text-color", "#000000")
view.set_config("bitmap-oversampling", "1")
view.clear_layers()


def add_layer(layer, fill, frame, pattern_index, transparent=False):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern_index
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


add_layer(BOUNDARY, 0xb8c8d8, 0xb8c8d8, 0)
add_layer(MACRO, 0x3060a0, 0x203050, 0)
add_layer(PIN, 0xd02020, 0xd02020, 0)
add_layer(FRAME, 0xffffff, 0x000000, 1)
add_layer(DIE_AREA, 0xffffff, 0x404040, 1)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image(picture_file, width, height)
print(f"picture {picture_file}: {width} x {height} pixels, {filled} SRAM cells outlined, "
      f"{removed} fill, decap and tap instances left out")
