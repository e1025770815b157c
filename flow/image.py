# ============================================================================
# image.py : layout picture from picture.py's boxes, drawn by KLayout
# ============================================================================
# klayout -zz -r image.py -rd boxes=X.boxes -rd out=X.png

import pya

STYLE = {                 # layer, fill, frame, dither
    "die":        (1, 0xffffff, 0x303030, 1),
    "cell":       (2, 0xb8c8dc, 0x8da2bd, 0),
    "buffer":     (3, 0x8fd18f, 0x5aa05a, 0),
    "flop":       (4, 0x6f8fc8, 0x4a68a0, 0),
    "hist":       (5, 0xe8c27a, 0x9a7430, 0),
    "ring":       (6, 0xc9a0dc, 0x7e5494, 0),
    "macro_pins": (7, 0x202020, 0x202020, 0),
    "port":       (8, 0xe02020, 0xe02020, 0),
    "over":       (9, 0xff2020, 0xff2020, 0),
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
index = {kind: layout.layer(pya.LayerInfo(style[0], 0)) for kind, style in STYLE.items()}

with open(boxes) as handle:  # noqa: F821
    for line in handle:
        kind, *values = line.split()
        points = [float(v) / layout.dbu for v in values]
        if kind == "die":
            polygon = pya.Polygon([pya.Point(int(points[i]), int(points[i + 1])) for i in range(0, len(points), 2)])
            top.shapes(index[kind]).insert(polygon)
        else:
            top.shapes(index[kind]).insert(pya.Box(*(int(p) for p in points)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, fill, frame, dither) in STYLE.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1400, 1400)  # noqa: F821
print(f"image: {out}")  # noqa: F821
