import pya

# KINDS AND COLOURS
# Layer number, colour and KLayout dither pattern (0 solid, 1 hollow, 5 light hatch)
kinds = {
    "die": (1, 0x000000, 1),
    "band": (2, 0x30a040, 5),
    "cell": (3, 0x9a9a9a, 0),
    "scan": (4, 0x2a62c8, 0),
    "macro": (5, 0xc83a2a, 0),
    "blockage": (6, 0xe08000, 1),
    "port": (7, 0x000000, 0),
}

# PICTURE LAYOUT
picture = pya.Layout()
canvas = picture.create_cell("placement")
layer = {kind: picture.layer(number, 0) for kind, (number, colour, pattern) in kinds.items()}
with open(boxes) as lines:
    picture.dbu = 1.0 / float(lines.readline().split()[1])
    for line in lines:
        kind, x1, y1, x2, y2 = line.split()
        canvas.shapes(layer[kind]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for kind, (number, colour, pattern) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
pixels = int(globals().get("size", 1600))
view.save_image(image, pixels, pixels)
