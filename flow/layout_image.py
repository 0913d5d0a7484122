"""Renders a picture of the routed layout of tse from its GDS."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds_file, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()

# Wells, diffusion, pins and the supply layers hide the signal wiring at this scale, so only the signal metals are
# shown, solid. The kit names each entry "number / datatype name purpose".
colours = {"M2": 0x3050ff, "M3": 0x20c040, "M4": 0xff3030, "M5": 0xffa000, "M6": 0xd040d0, "M7": 0x00d0d0}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    node.visible = len(words) >= 5 and words[3] in colours and words[4] == "drawing"
    if node.visible:
        node.dither_pattern = 0
        node.fill_color = colours[words[3]]
        node.frame_color = colours[words[3]]
    iterator.next()

layout = view.active_cellview().layout()
box = layout.top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png_file, args.width, height)
print(f"layout_image: wrote {args.png_file} ({args.width} x {height})")
