import re
import klayout.db as db
import klayout.lay as lay

# Inputs come from klayout -zz -r layout_picture.py -rd placement=FILE -rd picture=FILE
placement = globals()["placement"]
picture = globals()["picture"]

# UNITS AND COLOURS
# Cells that a repair or the tree builder added are named by the step and a
# number, also inside a unit, and are drawn apart from the units because
# they sit where their nets run.
CLOCK_TREE = r"^(clk|delaybuf|ram_clk)"
BUFFERS = r"^((hold|wire|split|rebuffer|place|clone|input|output|max_cap|max_length|load_slew)\d+|scan_(in|out)_buffer_\d+)$"

UNITS = [
    ("input", r"^u_(input|reset)/", 0x1f4e9c),
    ("configuration", r"^u_config/", 0x66a3e0),
    ("dispatch", r"^u_dispatch/", 0x7f3b08),
    ("lane 0", r"^lane\\?\[0", 0xf28e2b),
    ("lane 1", r"^lane\\?\[1", 0xd62728),
    ("lane 2", r"^lane\\?\[2", 0xf1ce63),
    ("lane 3", r"^lane\\?\[3", 0x2ca02c),
    ("lane 4", r"^lane\\?\[4", 0x8c564b),
    ("staging", r"^u_staging/", 0x9467bd),
    ("dequantizer", r"^u_dequant/", 0xff9da7),
    ("row transform", r"^u_idct_row/", 0xc49c6b),
    ("column transform", r"^u_idct_col/", 0x9edae5),
    ("predictor", r"^u_cfl/", 0x8cd17d),
    ("segment buffer", r"^u_raster/", 0x17becf),
    ("output", r"^u_output/", 0xe377c2),
    ("clock tree", CLOCK_TREE, 0x000000),
    ("repair and port buffers", r".", 0x8c8c8c),
]

RAM_FILL = 0xe6e6e6
KEEPOUT = 0xb0b0b0

# PIN GROUPS
PINS = [
    ("s_axis_* input stream", r"^s_axis_", 0x1f4e9c),
    ("m_axis_* output stream", r"^m_axis_", 0xc0392b),
    ("clk, rst_n, scan_en, scan_in, scan_out", r"^(clk|rst_n|scan_)", 0x000000),
    ("other pins", r".", 0x000000),
]


def unit_of(name):
    leaf = re.split(r"(?<!\\)/", name)[-1]
    if re.search(CLOCK_TREE, leaf):
        return "clock tree"
    if re.search(BUFFERS, leaf):
        return "repair and port buffers"
    return next(unit for unit, pattern, _ in UNITS if re.search(pattern, name))


def ram_label(name):
    index = re.search(r"\[(\d+)\\?\]|word(\d+)", name)
    number = next(group for group in index.groups() if group) if index else ""
    if name.startswith("u_staging/"):
        return ["staging", f"RAM {number}"], False
    if name.startswith("u_raster/"):
        return ["segment buffer", f"RAM {number}"], True
    return [name.split("/")[0], "RAM"], False


# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("royan_crf")
styles = []
layers = {}


def layer(name, fill, frame, dither, width=1):
    layers[name] = layout.layer(len(styles) + 1, 0, name)
    styles.append((name, fill, frame, dither, width))


# Drawn in this order, so that later layers lie on top.
layer("die", 0xffffff, 0x303030, 1, 2)
layer("core", 0xffffff, 0x909090, 1, 1)
for unit, _, colour in UNITS:
    layer(unit, colour, colour, 0)
layer("keepout", KEEPOUT, KEEPOUT, 5)
layer("ram", RAM_FILL, 0x202020, 0, 3)
for group, _, colour in PINS:
    layer(group, colour, colour, 0)
layer("swatch", 0xffffff, 0x303030, 1)
layer("text", 0xffffff, 0xffffff, 1)

shapes = {"ram": [], "pin": [], "keepout": []}
used = set()
with open(placement) as handle:
    for line in handle:
        kind, name, x1, y1, x2, y2 = line.split()
        box = db.Box(int(x1), int(y1), int(x2), int(y2))
        if kind == "cell":
            unit = unit_of(name)
            used.add(unit)
            top.shapes(layers[unit]).insert(box)
        elif kind in ("die", "core"):
            top.shapes(layers[kind]).insert(box)
            if kind == "die":
                die = box
        else:
            shapes[kind].append((name, box))

for _, box in shapes["keepout"]:
    top.shapes(layers["keepout"]).insert(box)

# TEXT
# Labels are texts drawn by the view in its plain stroke font. Each is drawn
# four times, a fraction of a letter apart, to thicken the strokes enough
# to read once the picture is scaled down. The view marks each text's
# origin with a dot in the layer's colour, so the text layer is white and
# the letters take their colour from the view's text colour.
LETTER = 4000
SPACING = 1.5 * LETTER


def text(string, x, y, size=LETTER, vertical=False, align=db.HAlign.HAlignCenter):
    rotation = db.Trans.R90 if vertical else db.Trans.R0
    offset = size // 20
    for dx, dy in ((0, 0), (offset, 0), (0, offset), (offset, offset)):
        label = db.Text(string, db.Trans(rotation, x + dx, y + dy))
        label.size = size
        label.halign = align
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(label)


def lines(strings, x, y, size=LETTER, vertical=False):
    for number, string in enumerate(strings):
        offset = int((number - (len(strings) - 1) / 2) * 1.5 * size)
        if vertical:
            text(string, x + offset, y, size, vertical=True)
        else:
            text(string, x, y - offset, size)


# RAMS
# The segment buffer RAMs are narrow, so their labels run up the RAM.
for name, box in shapes["ram"]:
    top.shapes(layers["ram"]).insert(box)
    label, vertical = ram_label(name)
    size = 3200 if vertical else LETTER
    lines(label, box.center().x, box.center().y, size, vertical)

# PINS
# A pin is drawn as a mark outside the die, long enough to be seen, and each
# group is labelled beside its edge.
MARK = 2500
groups = {}
for name, box in shapes["pin"]:
    group, _, _ = next(item for item in PINS if re.search(item[1], name))
    if box.left <= die.left:
        edge, mark = "west", db.Box(die.left - MARK, box.bottom - 60, die.left, box.top + 60)
    elif box.right >= die.right:
        edge, mark = "east", db.Box(die.right, box.bottom - 60, die.right + MARK, box.top + 60)
    elif box.bottom <= die.bottom:
        edge, mark = "south", db.Box(box.left - 60, die.bottom - MARK, box.right + 60, die.bottom)
    else:
        edge, mark = "north", db.Box(box.left - 60, die.top, box.right + 60, die.top + MARK)
    top.shapes(layers[group]).insert(mark)
    groups[(group, edge)] = groups.get((group, edge), db.Box()) + box

GAP = MARK + int(1.3 * LETTER)
for (group, edge), span in groups.items():
    centre = span.center()
    if edge == "west":
        text(group, die.left - GAP, centre.y, vertical=True)
    elif edge == "east":
        text(group, die.right + GAP, centre.y, vertical=True)
    elif edge == "south":
        text(group, centre.x, die.bottom - GAP)
    else:
        text(group, centre.x, die.top + GAP)

# LEGEND
# Columns are as wide as their longest title, at an estimated 0.9 letter
# heights a character.
entries = [(unit, unit) for unit, _, _ in UNITS if unit in used]
entries += [("ram", "RAM"), ("keepout", "keep-out")]
COLUMNS = 4
rows = (len(entries) + COLUMNS - 1) // COLUMNS
legend_top = die.bottom - GAP - 2 * SPACING
x = die.left
for column in range(COLUMNS):
    titles = entries[column * rows:(column + 1) * rows]
    for row, (name, title) in enumerate(titles):
        y = int(legend_top - row * SPACING)
        swatch = db.Box(x, y - LETTER // 2, x + 2 * LETTER, y + LETTER // 2)
        top.shapes(layers[name]).insert(swatch)
        top.shapes(layers["swatch"]).insert(swatch)
        text(title, swatch.right + LETTER // 2, y, align=db.HAlign.HAlignLeft)
    legend_right = x + int(max(len(title) for _, title in titles) * 0.9 * LETTER + 3 * LETTER)
    x = legend_right + 2 * LETTER

# VIEW
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

for number, (name, fill, frame, dither, width) in enumerate(styles, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.max_hier()

# Texts have no extent of their own, so the picture's frame is set here.
MARGIN = GAP + 2 * LETTER
right = max(die.right + MARGIN, legend_right)
frame = db.Box(die.left - MARGIN, int(legend_top - rows * SPACING - LETTER), right, die.top + LETTER)
width = 1600
height = round(width * frame.height() / frame.width())
view.save_image_with_options(picture, width, height, 0, 3, 0, frame.to_dtype(layout.dbu))
