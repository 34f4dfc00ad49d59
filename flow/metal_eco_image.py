# Picture of a metal-only ECO's area
import pya

# Metal layers of the kit's GDS and the edited nets' colour
metals = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
colours = {"M1": "#c8c8c8", "M2": "#a8c8e8", "M3": "#a8e0b0", "M4": "#e8d8a0",
           "M5": "#d8b8e0", "M6": "#b0e0e0", "M7": "#e0c0b0"}
edited_colour = "#e01010"

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
edited_layer = layout.layer(1000, 0, "edited")

# Draw the edited nets over the layout
x_low = y_low = float("inf")
x_high = y_high = float("-inf")
with open(shapes) as stream:
    for line in stream:
        name, layer, *corners = line.split()
        left, bottom, right, top_edge = (float(value) for value in corners)
        top.shapes(edited_layer).insert(pya.DBox(left, bottom, right, top_edge))
        x_low, y_low = min(x_low, left), min(y_low, bottom)
        x_high, y_high = max(x_high, right), max(y_high, top_edge)
if x_low == float("inf"):
    raise SystemExit("image: no edited metal in " + shapes)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, number in metals.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(colours[name][1:], 16)
    properties.frame_color = int(colours[name][1:], 16)
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "1000/0"
properties.fill_color = int(edited_colour[1:], 16)
properties.frame_color = int(edited_colour[1:], 16)
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Zoom to the edited nets with a margin of 3 um
view.zoom_box(pya.DBox(x_low - 3.0, y_low - 3.0, x_high + 3.0, y_high + 3.0))
view.save_image(image, 1200, 900)
print(f"image: wrote {image}")
