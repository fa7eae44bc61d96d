# Layout picture

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()

# Hide M8, M9 and their vias, whose straps cover the floorplan
hidden = {(75, 0), (80, 0), (85, 0), (90, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if (properties.source_layer, properties.source_datatype) in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, 1200, 780)
print(f"layout_image: wrote {png}")
