# Layout picture with the changed cells marked

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.special_routing_suffix = ".SUPPLY"
options.lefdef_config.special_routing_datatype = 100

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Draw each changed cell as a box on a layer of its own
# A cell is under a micron wide, so each box is grown to 1.5 um to stay
# visible in a picture of the whole block.
colors = {"eco_added": 0xFFE00000, "eco_removed": 0xFF0050E0}
counts = {}
for number, name in enumerate(colors):
    index = layout.layer(pya.LayerInfo(1000 + number, 0, name))
    counts[name] = 0
    for line in open(marks_file):
        fields = line.split()
        if not fields or "eco_" + fields[0] != name:
            continue
        left, bottom, right, upper = (float(value) for value in fields[1:5])
        middle_x, middle_y = (left + right) / 2, (bottom + upper) / 2
        half_x, half_y = max((right - left) / 2, 0.75), max((upper - bottom) / 2, 0.75)
        top.shapes(index).insert(pya.DBox(middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y))
        counts[name] += 1
view.add_missing_layers()

# Show cell outlines, the signal routing on M2 to M7 and the marks
# The supply rails and straps would cover everything else, so they stay hidden.
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index())
    routing = info.name in ("M2", "M3", "M4", "M5", "M6", "M7") and info.datatype == 0
    layer.visible = routing or info.name == "OUTLINE" or info.name in colors
    if info.name == "OUTLINE":
        layer.frame_color = 0x909090
        layer.dither_pattern = 1
    if info.name in colors:
        layer.fill_color = colors[info.name]
        layer.frame_color = colors[info.name]
        layer.dither_pattern = 0

view.zoom_fit()
view.save_image(image_file, 1200, 1800)
print(f"wrote {image_file}: {counts['eco_added']} added and {counts['eco_removed']} removed cells marked")
