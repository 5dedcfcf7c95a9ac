import sys

import klayout.db as db
import klayout.lay as lay

# one rectangle a line: kind x0 y0 x1 y1, in microns
shapes_file, image_file = sys.argv[1], sys.argv[2]

colors = {
    "tile": 0x3060c0,
    "sram": 0x30a050,
    "cell": 0xb0b0b0,
    "tap": 0x606060,
    "M1": 0x8080ff,
    "M2": 0x4060ff,
    "M3": 0x30c060,
    "M4": 0xff9020,
    "M5": 0xe04040,
    "M6": 0xc040c0,
    "M7": 0x40c0c0,
    "pin": 0xff4040,
    "clock": 0xffd000,
    "bump_vdd": 0xff8000,
    "bump_vss": 0x8040ff,
    "die": 0xffffff,
    "spare": 0xff40ff,
    "revision": 0x00ffff,
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}

with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(db.DBox(*map(float, box)))

die = top.dbbox()
scale = 1800 / max(die.width(), die.height())
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colors).index(kind) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    # Bumps and the die are drawn as outlines, everything else filled.
    properties.dither_pattern = 1 if kind.startswith("bump") or kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, round(die.width() * scale), round(die.height() * scale))
