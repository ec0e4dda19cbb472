"""Draws a GDS as a small PNG: klayout -zz -r layout_picture.py -rd gds=IN -rd out=OUT.png [-rd width=800]."""

import pya

# Metal layers of the IHP SG13G2 stream, lowest first, with their colours
LAYERS = [
    ("Metal1", 8, 0, 0x3050a0),
    ("Metal2", 10, 0, 0xb03030),
    ("Metal3", 30, 0, 0x30a040),
    ("Metal4", 50, 0, 0xc09020),
    ("Metal5", 67, 0, 0x8050c0),
    ("TopMetal1", 126, 0, 0x808080),
]

source = globals()["gds"]
target = globals()["out"]
width = int(globals().get("width", "800"))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source, False)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(target, width, height, 0, 2, 0, box, False)
print(f"wrote {target}: {width} x {height} pixels")
