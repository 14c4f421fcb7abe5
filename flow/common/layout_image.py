# Run as: klayout -zz -r flow/common/layout_image.py -rd boxes=FILE -rd out=FILE.png
import tempfile

import pya

WIDTH = 640
STYLE = {"die": (3, 0x404040, 1), "cell": (2, 0x3070c0, 0), "macro": (1, 0xc05030, 0)}

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("placement")
for line in open(boxes):
    kind, *corners = line.split()
    layer = picture.layer(STYLE[kind][0], 0)
    top.shapes(layer).insert(pya.DBox(*map(float, corners)))

# The view draws a layout it has read itself, so the picture goes through a scratch file.
scratch = tempfile.NamedTemporaryFile(suffix=".gds")
picture.write(scratch.name)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch.name, True)
view.clear_layers()
for number, colour, pattern in sorted(STYLE.values(), reverse=True):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
view.save_image(out, WIDTH, int(WIDTH * box.height() / box.width()))
