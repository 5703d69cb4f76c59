# small picture of a routed GDS, metal layers only
# usage: klayout -zz -r scripts/gds_png.py -rd gds=FILE.gds -rd png=FILE.png [-rd width=640] [-rd layers=20,30,40,50,60]
import pya

width = int(globals().get("width", 640))
shown = [int(number) for number in globals().get("layers", "20,30,40,50,60,70,80,90").split(",")]
colours = [0x4A90D9, 0x7BC47F, 0xE3A13B, 0xC0392B, 0x8E44AD, 0x16A085, 0x2C3E50, 0xD35400]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
layout = view.active_cellview().layout()
for index, number in enumerate(shown):
    if layout.find_layer(number, 0) is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colours[index % len(colours)]
    properties.frame_color = colours[index % len(colours)]
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
