# Picture of a routed level from its GDS: the five metal layers, met1 at the
# bottom. Run with klayout:
#   klayout -zz -r flow/layout_picture.py -rd gds=6_final.gds -rd png=out.png -rd width=1000
import pya

METALS = [
    ("met1", 68, 0x4a6fe3),
    ("met2", 69, 0xd0486a),
    ("met3", 70, 0x2ca02c),
    ("met4", 71, 0xe8a317),
    ("met5", 72, 0x7f3fbf),
]
BOUNDARY = (235, 4)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
view.clear_layers()

node = pya.LayerPropertiesNode()
node.source = f"{BOUNDARY[0]}/{BOUNDARY[1]}@1"
node.name = "boundary"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
for name, number, colour in METALS:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/20@1"
    node.name = name
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
top = view.cellview(index).cell
box = top.dbbox()
pixels_wide = int(width)
view.save_image(png, pixels_wide, int(pixels_wide * box.height() / box.width()) + 1)
print(f"layout_picture.py: {png} from {gds}")
