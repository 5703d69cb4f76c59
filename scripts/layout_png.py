# draws the boxes of scripts/layout_dump.tcl into a small PNG, coloured by category
# usage: klayout -zz -r scripts/layout_png.py -rd boxes=FILE.txt -rd png=FILE.png
import pya

colours = {
    "die": 0xFFFFFF,
    "logic": 0xB0B0B0,
    "flop": 0x808080,
    "array": 0x4A90D9,
    "store": 0x7BC47F,
    "commit": 0xE3A13B,
    "macro": 0xC0392B,
    "lane": 0xEEF3FA,
    "sram": 0xC0392B,
    "clock": 0x2E7D32,
}
order = ["die", "lane", "logic", "flop", "store", "commit", "array", "clock", "macro", "sram"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(order)}

with open(boxes) as listing:
    for line in listing:
        category, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        top.shapes(layers[category]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "TOP"
for name in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(name) + 1}/0"
    properties.fill_color = colours[name]
    properties.frame_color = 0x000000 if name in ("die", "macro", "lane", "sram") else colours[name]
    properties.dither_pattern = 1 if name in ("die", "lane") else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(globals().get("width", "640")), int(globals().get("height", "640")))
