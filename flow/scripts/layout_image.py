import pya

# LAYOUT
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# CELL INTERIORS
# Device layers and M1 (GDS layers below 20) are hidden, so that the routing stays readable
for node in view.each_layer():
    if node.source_layer < 20:
        node.visible = False
view.zoom_fit()
pixels = int(globals().get("size", 2000))
view.save_image(image, pixels, pixels)
