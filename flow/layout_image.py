"""Renders a picture of the routed layout of tse from its GDS."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--spares", help="DEF whose spare groups (components spare_gNN_*) are marked")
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

# Spare groups
# Each group is drawn as a white box 1.5 um around its cells, on a layer of its own above the wiring.
if args.spares:
    groups = {}
    units = 1000
    section = ""
    with open(args.spares) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                section = "components"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = ""
            elif section and words[:1] == ["-"] and words[1].startswith("spare_g") and "(" in words:
                start = words.index("(")
                x, y = int(words[start + 1]), int(words[start + 2])
                group = "_".join(words[1].split("_")[:2])
                groups.setdefault(group, []).append((x / units, y / units))
    if not groups:
        raise SystemExit(f"layout_image: no spare groups in {args.spares}")
    marks = layout.layer(db.LayerInfo(1000, 0, "spare groups"))
    for points in groups.values():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        layout.top_cell().shapes(marks).insert(db.DBox(min(xs) - 1.5, min(ys) - 1.5, max(xs) + 2.5, max(ys) + 1.8))
    node = lay.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.fill_color = 0xffffff
    node.frame_color = 0x000000
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    print(f"layout_image: marked {len(groups)} spare groups")

box = layout.top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png_file, args.width, height)
print(f"layout_image: wrote {args.png_file} ({args.width} x {height})")
