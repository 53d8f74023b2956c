import pya

# STYLES
# GDS layer or overlay layer, fill, frame and KLayout dither pattern (0 solid, 1 hollow, 5 light
# hatch), from the bottom up
styles = [
    ("7/0", 0xa8a8a8, 0xa8a8a8, 0),
    ("1001/0", 0xf0c8c0, 0xc83a2a, 0),
    ("1002/0", 0x2e8b3e, 0x2e8b3e, 5),
    ("70/0", 0x9a6cb8, 0x9a6cb8, 0),
    ("1000/0", 0x000000, 0x000000, 1),
]

# LAYOUT
# Only the gate layer shows the cells, so the standard-cell area reads as grey between the
# macros. Macro outlines and the M7 bands come from the database's boxes.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
scale = None
with open(boxes) as lines:
    scale = layout.dbu * float(lines.readline().split()[1])
    for line in lines:
        fields = line.split()
        layer = {"die": 1000, "macro": 1001, "band": 1002}.get(fields[0])
        if layer is None:
            continue
        corners = [round(int(value) / scale) for value in fields[1:5]]
        top.shapes(layout.layer(layer, 0)).insert(pya.Box(*corners))

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for source, fill, frame, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
pixels = int(globals().get("size", 1000))
view.save_image(image, pixels, pixels)
