import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]

# UNIT COLORS
colors = {
    "macro": 0x404040,
    "lanes[0]": 0x1f77b4,
    "lanes[1]": 0x17becf,
    "lanes[2]": 0x9edae5,
    "u_detect": 0xd62728,
    "u_profile": 0x9467bd,
    "u_ingress": 0x2ca02c,
    "u_sched": 0xbcbd22,
    "u_regs": 0xff7f0e,
    "u_bridge": 0x8c564b,
    "pin": 0x000000,
}
other = 0xc7c7c7

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pucch_det")
layers = {}
die = None
with open(boxes_path) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        box = db.DBox(*[float(value) for value in corners])
        if unit == "die":
            die = box
            continue
        unit = unit.replace("\\", "").split(".")[0]
        if unit.startswith("u_bank"):
            unit = "u_ingress"
        key = unit if unit in colors else "other"
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        if key == "pin":
            box = box.enlarged(0.3, 0.3)
        top.shapes(layers[key]).insert(box)
outline = layout.layer(100, 0)
top.shapes(outline).insert(die)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for key, layer in list(layers.items()) + [("outline", outline)]:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    color = colors.get(key, other) if key != "outline" else 0x000000
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if key == "outline" else 0
    props.width = 2 if key == "outline" else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1400, 720)
