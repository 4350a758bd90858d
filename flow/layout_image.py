import pya

# The routed GDS with the kit's layer colours, cells shown to the top level
# so that wires and macros read at this scale.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if top is None:
    raise SystemExit(f"{gds} has no single top cell")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("draw-cell-frames", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Only the routing layers are drawn, each in one flat colour, with the upper
# layers on top. The cells' own layers would hide the wiring at this scale.
metals = {20: 0x9ecae1, 30: 0xa1d99b, 40: 0xfdae6b, 50: 0xbcbddc, 60: 0xe6550d, 70: 0x3182bd}
for layer in view.each_layer():
    source = layer.source_layer
    layer.visible = source in metals
    if source in metals:
        layer.fill_color = metals[source]
        layer.frame_color = metals[source]
        layer.dither_pattern = 0
        layer.width = 0

box = top.dbbox()
if box.empty():
    raise SystemExit(f"{gds} is empty")
view.zoom_box(box.enlarged(2.0, 2.0))
width = 2400
view.save_image(png, width, int(width * (box.height() + 4.0) / (box.width() + 4.0)))
print(f"{png}: {box.width():.2f} x {box.height():.2f} um")
