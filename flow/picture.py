import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
png_file = sys.argv[2]
lef_files = sys.argv[3:]

# placed block without signal routing, macros drawn from their LEF outlines
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.instance_property_name = "name"
options.lefdef_config = config
block = db.Layout()
block.read(def_file, options)
top = block.top_cell()

# core from the rows
row_boxes = []
with open(def_file) as text:
    for line in text:
        if line.startswith("COMPONENTS"):
            break
        field = line.split()
        if field[:1] == ["ROW"]:
            x = int(field[3])
            y = int(field[4])
            row_boxes.append((x, y, x + int(field[7]) * int(field[11])))
if not row_boxes:
    sys.exit(f"{def_file}: no ROW statements")
row_starts = sorted({box[1] for box in row_boxes})
row_height = min(upper - lower for lower, upper in zip(row_starts, row_starts[1:]))
core = db.Box(min(box[0] for box in row_boxes), row_starts[0],
              max(box[2] for box in row_boxes), row_starts[-1] + row_height)
die = top.bbox()

# Synthesis keeps instance names only on registers, so each tile of cells
# takes the unit that owns most of its registers.
units = [
    ("u_fill", "#4e79a7"),
    ("u_intake", "#f28e2b"),
    ("u_align", "#e15759"),
    ("u_align.g_lane", "#76b7b2"),
    ("u_build", "#59a14f"),
    ("u_rate", "#edc948"),
    ("u_ctrl", "#b07aa1"),
    ("u_result", "#ff9da7"),
    ("u_ring", "#9c755f"),
    ("u_mbist", "#6b6ecf"),
    ("u_tap", "#d37295"),
]
physical_cells = ("FILLER", "DECAP", "TAPCELL")


def unit_of(name):
    matches = [prefix for prefix, _ in units if re.match(re.escape(prefix) + r"\b", name)]
    return max(matches, key=len, default=None)


# tiles of ten rows
tile = 10 * row_height
columns = die.width() // tile + 1
occupied = set()
tile_registers = {}
macros = []
spares = {}
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    box = instance.bbox()
    if box.height() > row_height:
        macros.append((name.rsplit(".", 1)[0], box))
        continue
    if instance.cell.name.startswith(physical_cells):
        continue
    group = re.match(r"(spare_g\d+)\.", name)
    if group:
        spares[group.group(1)] = spares.get(group.group(1), db.Box()) + box
    index = (box.center().y // tile) * columns + box.center().x // tile
    occupied.add(index)
    unit = unit_of(name)
    if unit:
        counts = tile_registers.setdefault(index, {})
        counts[unit] = counts.get(unit, 0) + 1
if len(macros) == 0 or len(tile_registers) == 0:
    sys.exit(f"{def_file}: no macros or no named registers")

# picture layout
picture = db.Layout()
picture.dbu = block.dbu
canvas = picture.create_cell("picture")
styles = []


def layer(color, pattern, frame=None, width=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, color, frame or color, pattern, width))
    return index


mesh_layer = layer("#ffffff", 1, "#c8b890")
unit_layers = {prefix: layer(color, 0) for prefix, color in units}
other_layer = layer("#c8c8c8", 0)
band_layer = layer("#6f8fbf", 5)
macro_layer = layer("#eeeeee", 0, "#404040", 2)
outline_layer = layer("#000000", 1, "#000000", 2)
core_layer = layer("#000000", 1, "#808080", 1)
spare_layer = layer("#000000", 0, "#000000", 1)
# The view marks each text origin in the frame colour, so that is white.
text_layer = layer("#202020", 0, "#ffffff")

for index in occupied:
    corner = db.Point((index % columns) * tile, (index // columns) * tile)
    box = db.Box(corner, corner + db.Vector(tile, tile)) & core
    counts = tile_registers.get(index)
    target = unit_layers[max(counts, key=counts.get)] if counts else other_layer
    canvas.shapes(target).insert(box)

for info in block.layer_infos():
    source = block.layer(info)
    if info.name in ("M8", "M9"):
        for strap in top.shapes(source).each():
            if strap.is_path():
                points = list(strap.path.each_point())
                canvas.shapes(mesh_layer).insert(db.Edge(points[0], points[-1]))
    elif info.name == "M7.BLK":
        canvas.shapes(band_layer).insert(top.shapes(source))

# spare groups, drawn at least 3 um across
least = int(1.5 / picture.dbu)
for box in spares.values():
    centre = box.center()
    half_x = max(box.width() // 2, least)
    half_y = max(box.height() // 2, least)
    canvas.shapes(spare_layer).insert(db.Box(centre.x - half_x, centre.y - half_y,
                                             centre.x + half_x, centre.y + half_y))

canvas.shapes(outline_layer).insert(die)
canvas.shapes(core_layer).insert(core)

# macro names
for name, box in macros:
    canvas.shapes(macro_layer).insert(box)
    label = db.Text(name, db.Trans(box.center()))
    label.size = min(int(3.5 / picture.dbu), box.width() * 9 // (8 * len(name)))
    label.halign = db.Text.HAlignCenter
    label.valign = db.Text.VAlignCenter
    canvas.shapes(text_layer).insert(label)

# legend below the die
entries = [(prefix, unit_layers[prefix]) for prefix, _ in units]
entries += [("other logic", other_layer), ("macro", macro_layer),
            ("M7 band", band_layer), ("power mesh", mesh_layer)]
if spares:
    entries.append(("spare group", spare_layer))
swatch = int(3.5 / picture.dbu)
pitch_x = die.width() // 5
pitch_y = int(6.0 / picture.dbu)
for number, (label_text, target) in enumerate(entries):
    x = die.left + (number % 5) * pitch_x
    y = die.bottom - int(8.0 / picture.dbu) - (number // 5) * pitch_y
    canvas.shapes(target).insert(db.Box(x, y, x + swatch, y + swatch))
    label = db.Text(label_text, db.Trans(x + swatch * 3 // 2, y + swatch // 2))
    label.size = swatch
    label.valign = db.Text.VAlignCenter
    canvas.shapes(text_layer).insert(label)

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("text-color", "#202020")
view.show_layout(picture, False)
view.clear_layers()
for number, color, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = int(3.0 / picture.dbu)
frame_box = canvas.bbox().enlarged(margin, margin)
width_px = 800
height_px = round(width_px * frame_box.height() / frame_box.width())
view.save_image_with_options(png_file, width_px, height_px, 0, 2, 0,
                             db.DBox(frame_box) * picture.dbu, False)
