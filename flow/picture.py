# Layout picture

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Show the cells' M1, the macros' M4, the M7 straps and the pins
view.set_config("text-visible", "false")
for layer in view.each_layer():
    name = layer.source_name or layer.name
    layer.visible = name.startswith(("M1", "M4", "M7")) or "PIN" in name or "OUTLINE" in name
    if name.startswith("M7"):
        layer.dither_pattern = 1

view.zoom_fit()
view.save_image(image_file, 1200, 1800)
print(f"wrote {image_file}")
