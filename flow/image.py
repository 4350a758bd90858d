import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Cell and macro outlines only, so that the spread of the cells stays readable.
for layer in view.each_layer():
    layer.visible = layer.source.upper().startswith("OUTLINE")
    layer.dither_pattern = 1
    layer.frame_color = 0x406080

top = view.active_cellview().layout().top_cell()
box = top.dbbox()
view.zoom_box(box.enlarged(1.0, 1.0))
width = 4000
view.save_image(png, width, int(width * (box.height() + 2.0) / (box.width() + 2.0)))
