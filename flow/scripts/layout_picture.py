import re
import klayout.db as db
import klayout.lay as lay

# Inputs come from klayout -rd placement=FILE -rd picture=FILE
placement = globals()["placement"]
picture = globals()["picture"]

# UNITS AND COLOURS
UNITS = [
    ("input", r"^u_(input|config|dispatch|reset)", 0x4e79a7),
    ("lane 0", r"^lane\\?\[0", 0xf28e2b),
    ("lane 1", r"^lane\\?\[1", 0xe15759),
    ("lane 2", r"^lane\\?\[2", 0x76b7b2),
    ("lane 3", r"^lane\\?\[3", 0x59a14f),
    ("lane 4", r"^lane\\?\[4", 0xedc948),
    ("staging", r"^u_staging", 0xb07aa1),
    ("dequantizer", r"^u_dequant", 0xff9da7),
    ("row transform", r"^u_idct_row", 0x9c755f),
    ("column transform", r"^u_idct_col", 0xbab0ac),
    ("predictor", r"^u_cfl", 0x8cd17d),
    ("segment buffer", r"^u_raster", 0x86bcb6),
    ("output", r"^u_output", 0xd37295),
    ("repair and scan", r".", 0x606060),
]

NAMES = ["die", "core", "keepout", "ram", "pin"] + [unit for unit, _, _ in UNITS]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("royan_crf")
layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(NAMES)}

# SHAPES
with open(placement) as handle:
    for line in handle:
        kind, name, x1, y1, x2, y2 = line.split()
        box = db.Box(int(x1), int(y1), int(x2), int(y2))
        if kind == "cell":
            kind = next(unit for unit, pattern, _ in UNITS if re.search(pattern, name))
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

styles = {
    "die": (0xffffff, 0x303030, 1),
    "core": (0xffffff, 0x808080, 1),
    "ram": (0x9a9a9a, 0x404040, 0),
    "keepout": (0xc0c0c0, 0xc0c0c0, 5),
    "pin": (0x000000, 0x000000, 0),
}
for unit, _, colour in UNITS:
    styles[unit] = (colour, colour, 0)

view.add_missing_layers()
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    name = NAMES[properties.source_layer - 1]
    fill, frame, dither = styles[name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.name = name
    view.set_layer_properties(entry, properties)
    entry.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 840)
