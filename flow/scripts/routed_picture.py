import klayout.db as db
import klayout.lay as lay

# Inputs come from klayout -zz -r routed_picture.py -rd gds=FILE -rd picture=FILE
gds = globals()["gds"]
picture = globals()["picture"]

# LAYERS AND COLOURS
# Signal layers from M2 up, with the power straps on M5 to M7 among them.
LAYERS = [
    ("M2", 20, 0x4e79a7),
    ("M3", 30, 0x59a14f),
    ("M4", 40, 0xf28e2b),
    ("M5", 50, 0xe15759),
    ("M6", 60, 0x76b7b2),
    ("M7", 70, 0xb07aa1),
    ("BOUNDARY", 100, 0x303030),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()
view.clear_layers()

for name, number, colour in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if name != "BOUNDARY" else 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(picture, 1600, 830)
