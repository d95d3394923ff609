import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, png_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
styles = {
    "die": (0x000000, 0xffffff, 0, 1),
    "core": (0x808080, 0xffffff, 0, 1),
    "cell": (0x1f77b4, 0x1f77b4, 0, 1),
    "macro": (0x8c564b, 0xe8d9c8, 0, 2),
    "soft": (0x2ca02c, 0x2ca02c, 9, 1),
    "hard": (0xd62728, 0xd62728, 9, 1),
    "pin": (0xff7f0e, 0xff7f0e, 0, 3),
    "patch": (0xd62728, 0xd62728, 0, 2),
}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
for line in open(shapes_path):
    kind, *values = line.split()
    x0, y0, x1, y1 = (float(value) for value in values)
    if kind in ("pin", "patch"):
        x0, y0, x1, y1 = x0 - 4, y0 - 4, x1 + 4, y1 + 4
    top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, (frame, fill, dither, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(png_path, width_px, height_px)
