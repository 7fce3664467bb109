import pya

picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("placement")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(["die", "blocked", "cell", "macro"], 1)}

with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        cell.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

# Cells are solid, macros and blocked areas hatched.
styles = {"die": (0x000000, 1), "blocked": (0x909090, 5), "cell": (0x3a6ea5, 0), "macro": (0xc87533, 9)}
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (color, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 900)
