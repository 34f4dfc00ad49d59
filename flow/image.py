# Placed layout picture
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
colours = {"die": "#000000", "band": "#f0c040", "cell": "#5080c0", "slvt": "#d04040", "macro": "#404040"}
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours)}

# Read the outlines
with open(boxes) as stream:
    for line in stream:
        kind, *corners = line.split()
        x_low, y_low, x_high, y_high = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x_low, y_low, x_high, y_high))

# Draw and save
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind)}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if kind in ("die", "band") else 0
    properties.transparent = kind == "band"
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.max_hier()
view.save_image(image, 1600, 1000)
print("Wrote", image)
