import pya

# One layer per unit, filled, so the floorplan reads at a glance.
colours = {
    "other": 0xd8d8d8,
    "macro": 0x404040,
    "u_queue_manager": 0x1f77b4,
    "u_scheduler": 0xd62728,
    "u_tag_allocator": 0xff7f0e,
    "u_flit_packer": 0x2ca02c,
    "g_tracker": 0x9467bd,
    "u_completion_merge": 0x8c564b,
    "u_config_sync": 0xe377c2,
    "u_apb_registers": 0x17becf,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0)

die = None
with open(units) as table:
    for line in table:
        unit, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            die = box
            continue
        top.shapes(layers.get(unit, layers["other"])).insert(box)

layout_file = png + ".oas"
layout.write(layout_file)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("draw-cell-frames", "false")
view.load_layout(layout_file, True)
view.max_hier()
names = list(colours)
for layer in view.each_layer():
    unit = names[layer.source_layer - 1]
    layer.fill_color = colours[unit]
    layer.frame_color = colours[unit]
    layer.dither_pattern = 0
    layer.width = 0

view.zoom_box(die.enlarged(2.0, 2.0))
width = 2400
view.save_image(png, width, int(width * (die.height() + 4.0) / (die.width() + 4.0)))
