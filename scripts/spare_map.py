# ============================================================================
# spare_map.py : picture of a level's spare clusters and ID cells
# ============================================================================
# Run as klayout -zz -r spare_map.py -rd map_file=MAP -rd picture_file=PNG
# [-rd width=PIXELS], on the map that spare_list.py writes. Spares that an
# ECO used are drawn in green over their cluster.
import pya

width = int(globals().get("width", "480"))

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
level = die = None
macros, clusters, revisions, used = [], [], [], []
with open(map_file) as handle:
    for number, line in enumerate(handle, start=1):
        words = line.split()
        try:
            if words[0] == "level":
                level = words[1]
            elif words[0] == "die":
                die = [float(value) for value in words[1:5]]
            elif words[0] in ("macro", "cluster", "revision", "used"):
                entry = (words[1], [float(value) for value in words[2:6]])
                if len(entry[1]) != 4:
                    raise ValueError
                {"macro": macros, "cluster": clusters, "revision": revisions, "used": used}[words[0]].append(entry)
            else:
                raise ValueError
        except (IndexError, ValueError, KeyError):
            raise RuntimeError(f"{map_file} line {number} cannot be read: {line.strip()}")
if level is None or die is None or not (clusters or revisions):
    raise RuntimeError(f"{map_file} lacks the level, the die or any cluster")

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# A cluster is about 4.5 by 1.6 um, so each is drawn as a mark of at least
# MARK um around its cells to stay visible on the whole die.
MARK = 6.0 if die[2] - die[0] < 150 else 9.0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_map")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cluster_layer = layout.layer(3, 0)
revision_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)
used_layer = layout.layer(6, 0)


def mark(box, size=MARK):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    half_x = max(box[2] - box[0], size) / 2
    half_y = max(box[3] - box[1], size) / 2
    return pya.DBox(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)


top.shapes(die_layer).insert(pya.DBox(*die))
for name, box in macros:
    top.shapes(macro_layer).insert(pya.DBox(*box))
for layer, prefix, entries in ((cluster_layer, "", clusters), (revision_layer, "ID ", revisions)):
    for label, box in entries:
        outline = mark(box)
        label = prefix + label
        top.shapes(layer).insert(outline)
        text = pya.DText(label, outline.right + 1, outline.center().y)
        text.valign = 1
        top.shapes(text_layer).insert(text)

# A used spare's mark is half the size of a cluster's, and marks that overlap
# show as one
for name, box in used:
    top.shapes(used_layer).insert(mark(box, MARK / 2))

title = f"{level}: {len(clusters)} spare clusters" + (", ID cells" if revisions else "")
if used:
    title += f", {len(used)} spare{'' if len(used) == 1 else 's'} used (green)"
top.shapes(text_layer).insert(pya.DText(title, die[0], die[3] + 4))

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "6")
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


add_layer(die_layer, 0xffffff, 0x000000, 1, 2)
add_layer(macro_layer, 0xd8d8d8, 0x808080, 0)
add_layer(cluster_layer, 0xe03020, 0xa01010, 0)
add_layer(revision_layer, 0x2050d0, 0x103080, 0)
add_layer(used_layer, 0x20b040, 0x107020, 0)
add_layer(text_layer, 0x000000, 0x000000, 0)

view.max_hier()
box = pya.DBox(die[0] - 5, die[1] - 5, die[2] + 30, die[3] + 16)
height = int(round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture_file, width, height)
print(f"picture {picture_file}: {width} x {height} pixels, {len(clusters)} clusters, "
      f"{len(revisions)} ID groups" + (f", {len(used)} used" if used else ""))
