# Layout picture

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.special_routing_suffix = ".SUPPLY"
options.lefdef_config.special_routing_datatype = 100

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Show cell outlines, the signal routing on M2 to M7 and the pins
# The supply rails and straps would cover everything else, so they stay hidden.
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
layout = view.cellview(0).layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index())
    routing = info.name in ("M2", "M3", "M4", "M5", "M6", "M7") and info.datatype == 0
    layer.visible = routing or info.name == "OUTLINE"
    if info.name == "OUTLINE":
        layer.frame_color = 0x909090
        layer.dither_pattern = 1

view.zoom_fit()
view.save_image(image_file, 1200, 1800)
print(f"wrote {image_file}")
