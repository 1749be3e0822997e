# Picture of a placed level from flow/picture.tcl's boxes, cells coloured by
# the first level of their hierarchy. Run with klayout:
#   klayout -zz -r flow/picture.py -rd tsv=boxes.tsv -rd png=out.png -rd width=900
import re

import pya

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f,
           0xbcbd22, 0x17becf, 0x393b79, 0xad494a, 0x637939, 0x843c39, 0x7b4173, 0x3182bd]


def group_of(name):
    """First level of the hierarchy, with generate indices dropped (channel[3] stays apart)."""
    clean = name.replace("\\", "")
    head = re.split(r"[/.]", clean, maxsplit=1)[0]
    if head == clean or head.startswith("_") or re.match(r"(input|output|place|rebuffer|split|clone|wire|max_length|hold)\d", head):
        return "top level"
    return head


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
shapes = []
for line in open(tsv):
    kind, name, x1, y1, x2, y2 = line.rstrip("\n").split("\t")
    box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
    if kind == "cell":
        key = group_of(name)
    else:
        key = kind
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    top.shapes(layers[key]).insert(box)
    if kind == "macro":
        shapes.append((name, box))

label = layout.layer(200, 0, "labels")
for name, box in shapes:
    top.shapes(label).insert(pya.DText(name, pya.DTrans(box.center())))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
index = view.show_layout(layout, False)
view.clear_layers()
cells = [key for key in layers if key not in ("die", "macro", "pin", "blockage")]
for position, key in enumerate(sorted(layers)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[key]).layer}/0@1"
    node.name = key
    if key == "die":
        node.frame_color = 0x000000
        node.dither_pattern = 1
        node.width = 2
    elif key == "macro":
        node.frame_color = 0x000000
        node.fill_color = 0xc8c8c8
        node.dither_pattern = 0
        node.width = 2
    elif key == "blockage":
        node.frame_color = 0xff0000
        node.fill_color = 0xff0000
        node.dither_pattern = 5
    elif key == "pin":
        node.frame_color = 0x000000
        node.fill_color = 0x000000
        node.dither_pattern = 0
    else:
        colour = COLOURS[cells.index(key) % len(COLOURS)]
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
text = pya.LayerPropertiesNode()
text.source = "200/0@1"
text.frame_color = 0x000000
view.insert_layer(view.end_layers(), text)
view.max_hier()
view.zoom_fit()
die = top.dbbox()
pixels_wide = int(width)
view.save_image(png, pixels_wide, int(pixels_wide * die.height() / die.width()) + 1)
print(f"picture.py: {png}, groups: {', '.join(sorted(cells))}")
